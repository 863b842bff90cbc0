// Reciprocal product sum

module lane_product_sum (
    input  logic [3:0][63:0] rows,
    output logic [31:0]      high
);

    // compress four rows to two
    logic [2:0][63:0] level4;
    logic [1:0][63:0] level5;

    always_comb begin
        level4[0] = rows[0] ^ rows[1] ^ rows[2];
        level4[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
        level4[2] = rows[3];
        level5[0] = level4[0] ^ level4[1] ^ level4[2];
        level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    end

    // Only bits 63:32 of the product are kept. The true product stays below
    // 2^(54+s), so the bits lost above 63 are zero.
    logic [63:0] product;

    lane_prefix_adder #(
        .WIDTH (64)
    ) u_adder (
        .a         (level5[0]),
        .b         (level5[1]),
        .carry_in  (1'b0),
        .sum       (product),
        .carry_out ()
    );

    assign high = product[63:32];

endmodule
