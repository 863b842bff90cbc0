// Coding lane

module coding_lane #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        lane_enable,
    input  logic        buffer_write,
    input  logic [8:0]  buffer_write_address,
    input  logic [31:0] buffer_write_record,
    input  logic [8:0]  read_address,
    input  logic        read_valid,
    input  logic        read_fresh,
    input  logic        read_flush,
    output logic        reciprocal_enable,
    output logic [9:0]  reciprocal_address,
    input  logic [31:0] reciprocal_data,
    output logic        word_valid,
    output logic [15:0] word,
    output logic        flush,
    output logic [31:0] flush_state
);

    localparam int RING = 6 / LANES;
    localparam logic [31:0] INITIAL_STATE = 32'h0001_0000;

    // Every stage below runs on the gated clock, so the whole lane advances
    // only in cycles with lane_enable set. The gate also opens during reset,
    // so a reset that arrives without a falling edge (a power-up start) still
    // meets a clock edge.
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // reverse buffer
    logic        buffer_read;
    logic [31:0] buffer_data;

    assign buffer_read = lane_enable & read_valid;

    sram_512x32 u_reverse_buffer (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (buffer_write),
        .port0_write      (buffer_write),
        .port0_mask       (4'b1111),
        .port0_address    (buffer_write_address),
        .port0_write_data (buffer_write_record),
        .port0_read_data  (),
        .port1_enable     (buffer_read),
        .port1_address    (read_address),
        .port1_read_data  (buffer_data)
    );

    // The macro drives its output only in the cycle after a read. Hold the
    // record on the free-running clock so that a stall in that cycle loses nothing.
    logic        buffer_read_done;
    logic [20:0] record_hold;
    logic [20:0] record_fields;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_read_done <= 1'b0;
        end else begin
            buffer_read_done <= buffer_read;
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_read_done) begin
            record_hold <= {buffer_data[22], buffer_data[19:0]};
        end
    end

    assign record_fields = buffer_read_done ? {buffer_data[22], buffer_data[19:0]} : record_hold;

    // fetch stage
    logic fetch_valid;
    logic fetch_fresh;
    logic fetch_flush;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_fresh <= 1'b0;
            fetch_flush <= 1'b0;
        end else begin
            fetch_valid <= read_valid;
            fetch_fresh <= read_fresh;
            fetch_flush <= read_flush;
        end
    end

    // record stage
    logic       record_valid;
    logic       record_fresh;
    logic       record_flush;
    logic       record_pad;
    logic [9:0] record_frequency;
    logic [9:0] record_cumulative;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_fresh <= 1'b0;
            record_flush <= 1'b0;
        end else begin
            record_valid <= fetch_valid;
            record_fresh <= fetch_fresh;
            record_flush <= fetch_flush;
        end
    end

    always_ff @(posedge gated_clk) begin
        record_pad <= record_fields[20];
        record_frequency <= record_fields[19:10];
        record_cumulative <= record_fields[9:0];
    end

    // look up the reciprocal of each real record
    logic record_real;

    assign record_real = record_valid & ~record_pad;
    assign reciprocal_enable = lane_enable & record_real;
    assign reciprocal_address = record_frequency;

    // derive s = ceil(log2 freq)
    logic [9:0] frequency_below;
    logic [3:0] record_shift;

    assign frequency_below = record_frequency - 10'd1;

    always_comb begin
        record_shift = 4'd0;
        for (int i = 0; i < 10; i++) begin
            if (frequency_below[i]) begin
                record_shift = 4'(i + 1);
            end
        end
    end

    // lookup stage
    // A bubble is coded as frequency 1024 and cumulative count 0, whose
    // reciprocal is 2^32 and shift is 10, so it returns its state unchanged.
    logic       lookup_read;
    logic       lookup_fresh;
    logic       lookup_flush;
    logic       lookup_emit;
    logic [9:0] lookup_frequency;
    logic [3:0] lookup_shift;
    logic [9:0] lookup_gap;
    logic [9:0] lookup_cumulative;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_read <= 1'b0;
            lookup_fresh <= 1'b0;
            lookup_flush <= 1'b0;
            lookup_emit <= 1'b0;
        end else begin
            lookup_read <= record_real;
            lookup_fresh <= record_fresh;
            lookup_flush <= record_flush;
            lookup_emit <= record_real & ~record_fresh;
        end
    end

    always_ff @(posedge gated_clk) begin
        lookup_frequency <= record_frequency;
        lookup_shift <= record_real ? record_shift : 4'd10;
        lookup_gap <= record_real ? 10'(11'd1024 - {1'b0, record_frequency}) : 10'd0;
        lookup_cumulative <= record_real ? record_cumulative : 10'd0;
    end

    // hold the reciprocal across a stall, like the record
    logic        reciprocal_read_done;
    logic [31:0] reciprocal_hold;
    logic [31:0] reciprocal_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal_read_done <= 1'b0;
        end else begin
            reciprocal_read_done <= reciprocal_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (reciprocal_read_done) begin
            reciprocal_hold <= reciprocal_data;
        end
    end

    always_comb begin
        if (!lookup_read) begin
            reciprocal_value = '0;
        end else if (reciprocal_read_done) begin
            reciprocal_value = reciprocal_data;
        end else begin
            reciprocal_value = reciprocal_hold;
        end
    end

    // renormalize stage inputs
    logic        renorm_fresh;
    logic        renorm_flush;
    logic        renorm_emit;
    logic [9:0]  renorm_frequency;
    logic [31:0] renorm_reciprocal;
    logic [3:0]  renorm_shift;
    logic [9:0]  renorm_gap;
    logic [9:0]  renorm_cumulative;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            renorm_fresh <= 1'b0;
            renorm_flush <= 1'b0;
            renorm_emit <= 1'b0;
        end else begin
            renorm_fresh <= lookup_fresh;
            renorm_flush <= lookup_flush;
            renorm_emit <= lookup_emit;
        end
    end

    always_ff @(posedge gated_clk) begin
        renorm_frequency <= lookup_frequency;
        renorm_reciprocal <= reciprocal_value;
        renorm_shift <= lookup_shift;
        renorm_gap <= lookup_gap;
        renorm_cumulative <= lookup_cumulative;
    end

    // state ring
    logic [31:0] state;
    logic [31:0] ring_tail;

    if (LANES == 2) begin : g_ring
        assign ring_tail = state;
    end else begin : g_ring
        logic [RING-4:0][31:0] waiting;

        always_ff @(posedge gated_clk) begin
            waiting[0] <= state;
            for (int i = 1; i < RING - 3; i++) begin
                waiting[i] <= waiting[i-1];
            end
        end

        assign ring_tail = waiting[RING-4];
    end

    // renormalize against x_max = freq << 22, which only needs x[31:22] >= freq
    logic        emit;
    logic        at_limit;
    logic [31:0] shifted;
    logic [31:0] renormalized;

    lane_prefix_adder #(
        .WIDTH (10)
    ) u_limit_compare (
        .a         (ring_tail[31:22]),
        .b         (~renorm_frequency),
        .carry_in  (1'b1),
        .sum       (),
        .carry_out (at_limit)
    );

    assign emit = renorm_emit & at_limit;
    assign shifted = emit ? {16'd0, ring_tail[31:16]} : ring_tail;
    assign renormalized = renorm_fresh ? INITIAL_STATE : shifted;

    assign word_valid = emit;
    assign word = ring_tail[15:0];
    assign flush = renorm_flush;
    assign flush_state = ring_tail;

    // start the reciprocal multiply
    logic [3:0][63:0] product_rows;

    lane_product_rows u_product_rows (
        .state      (renormalized),
        .reciprocal (renorm_reciprocal),
        .rows       (product_rows)
    );

    // divide stage
    logic [3:0][63:0] divide_rows;
    logic [9:0]       divide_low;
    logic [3:0]       divide_shift;
    logic [9:0]       divide_gap;
    logic [9:0]       divide_cumulative;

    always_ff @(posedge gated_clk) begin
        divide_rows <= product_rows;
        divide_low <= renormalized[9:0];
        divide_shift <= renorm_shift;
        divide_gap <= renorm_gap;
        divide_cumulative <= renorm_cumulative;
    end

    // add the product rows
    logic [31:0] product_high;

    lane_product_sum u_product_sum (
        .rows (divide_rows),
        .high (product_high)
    );

    // finish q = product >> (32 + s)
    logic [21:0] quotient;

    assign quotient = 22'(product_high >> divide_shift);

    // update stage
    logic [21:0] update_quotient;
    logic [9:0]  update_low;
    logic [9:0]  update_gap;
    logic [9:0]  update_cumulative;

    always_ff @(posedge gated_clk) begin
        update_quotient <= quotient;
        update_low <= divide_low;
        update_gap <= divide_gap;
        update_cumulative <= divide_cumulative;
    end

    // x + cum + q*(1024-freq) equals q*1024 + (x mod freq) + cum, whose low
    // ten bits cannot carry because (x mod freq) + cum stays below 1024. The
    // upper bits are therefore the quotient itself.
    logic [9:0] update_sum;

    assign update_sum = update_low + update_cumulative + update_quotient[9:0] * update_gap;

    always_ff @(posedge gated_clk) begin
        state <= {update_quotient, update_sum};
    end

endmodule
