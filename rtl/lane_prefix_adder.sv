// Parallel-prefix adder

module lane_prefix_adder #(
    parameter int WIDTH = 64
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    // Sklansky tree. The carries are written out so that synthesis keeps a
    // logarithmic depth instead of mapping a ripple chain.
    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0]  propagate;
    logic [WIDTH-1:0]  generate_bit;
    logic [LEVELS:0][WIDTH-1:0] group_generate;
    logic [LEVELS:0][WIDTH-1:0] group_propagate;

    assign propagate = a ^ b;

    // fold the carry-in into bit 0
    always_comb begin
        generate_bit = a & b;
        generate_bit[0] = (a[0] & b[0]) | (propagate[0] & carry_in);
    end

    // combine groups level by level
    assign group_generate[0] = generate_bit;
    assign group_propagate[0] = propagate;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            localparam int SOURCE = ((i >> level) << level) - 1;

            if ((i & (1 << level)) != 0) begin : g_combine
                assign group_generate[level+1][i] = group_generate[level][i]
                                                  | (group_propagate[level][i] & group_generate[level][SOURCE]);
                assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][SOURCE];
            end else begin : g_pass
                assign group_generate[level+1][i] = group_generate[level][i];
                assign group_propagate[level+1][i] = group_propagate[level][i];
            end
        end
    end

    // form the sum from the carry into each bit
    always_comb begin
        sum[0] = propagate[0] ^ carry_in;
        for (int i = 1; i < WIDTH; i++) begin
            sum[i] = propagate[i] ^ group_generate[LEVELS][i-1];
        end
    end

    assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
