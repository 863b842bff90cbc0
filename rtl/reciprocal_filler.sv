// Reciprocal table filler

module reciprocal_filler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        write_enable,
    output logic [9:0]  write_address,
    output logic [31:0] write_data,
    output logic        fill_done
);

    // Each entry takes sixteen divide steps and one write step. The write step
    // of entry f also loads the remainder for entry f+1, and the reset state is
    // the write step of entry 0, whose quotient and remainder are both zero.
    localparam logic [4:0] WRITE_STEP = 5'd16;

    logic        gated_clk;
    logic [4:0]  step;
    logic [9:0]  divisor;
    logic [9:0]  remainder;
    logic [31:0] quotient;

    // Open the gate during reset, so a power-up reset still meets a clock edge
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (~fill_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // set up the next divisor
    logic [9:0] next_divisor;
    logic [9:0] next_below;
    logic [3:0] next_shift;
    logic [10:0] next_power;
    logic [9:0] next_remainder;

    assign next_divisor = divisor + 10'd1;
    assign next_below = next_divisor - 10'd1;

    always_comb begin
        next_shift = 4'd0;
        for (int i = 0; i < 10; i++) begin
            if (next_below[i]) begin
                next_shift = 4'(i + 1);
            end
        end
    end

    // The quotient's bit 32 is always one, so the division starts from
    // 2^s - f, the remainder after that bit.
    assign next_power = 11'd1 << next_shift;
    assign next_remainder = 10'(next_power - {1'b0, next_divisor});

    // divide two quotient bits a step
    logic [10:0] double_first;
    logic        bit_first;
    logic [9:0]  remainder_first;
    logic [10:0] double_second;
    logic        bit_second;
    logic [9:0]  remainder_second;

    assign double_first = {remainder, 1'b0};
    assign bit_first = double_first >= {1'b0, divisor};
    assign remainder_first = bit_first ? 10'(double_first - {1'b0, divisor}) : double_first[9:0];
    assign double_second = {remainder_first, 1'b0};
    assign bit_second = double_second >= {1'b0, divisor};
    assign remainder_second = bit_second ? 10'(double_second - {1'b0, divisor}) : double_second[9:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= WRITE_STEP;
            divisor <= '0;
            remainder <= '0;
            quotient <= '0;
            fill_done <= 1'b0;
        end else if (step == WRITE_STEP) begin
            step <= '0;
            divisor <= next_divisor;
            remainder <= next_remainder;
            quotient <= '0;
            fill_done <= divisor == 10'd1023;
        end else begin
            step <= step + 5'd1;
            remainder <= remainder_second;
            quotient <= {quotient[29:0], bit_first, bit_second};
        end
    end

    // round up unless the division was exact
    assign write_enable = (step == WRITE_STEP) && !fill_done;
    assign write_address = divisor;
    assign write_data = quotient + {31'd0, remainder != 10'd0};

endmodule
