// Proof of where mutant 14, bit 2 of row 1 held at 1 in the first carry-save majority of lane_product_sum,
// can change the lane's quotient
//
// For every four rows and every shift s of 0 to 15: the original gives bits 63:32 of the rows' sum modulo
// 2^64, and the mutant's quotient, 22 bits of high >> s as the lane takes it, differs from the original's only
// where the sum modulo 2^(32+s) is at least 2^(32+s) - 8. The mutant adds 8 to the sum where the majority
// would be 0, so only a sum that close below a multiple of 2^(32+s) carries into the quotient.

module product_sum (
    input  logic [3:0][63:0] rows,
    input  logic [3:0]       shift
);

    logic [31:0] original_high;
    logic [31:0] mutant_high;

    lane_product_sum original (
        .rows (rows),
        .high (original_high)
    );

    lane_product_sum_mutant mutant (
        .rows (rows),
        .high (mutant_high)
    );

    logic [63:0] product;
    logic [63:0] below;
    logic [21:0] original_quotient;
    logic [21:0] mutant_quotient;

    assign product = rows[0] + rows[1] + rows[2] + rows[3];
    assign below = product & ((64'd1 << (32 + shift)) - 64'd1);
    assign original_quotient = 22'(original_high >> shift);
    assign mutant_quotient = 22'(mutant_high >> shift);

    always_comb begin
        assert (original_high == product[63:32]);
        if (mutant_quotient != original_quotient) begin
            assert (below >= (64'd1 << (32 + shift)) - 64'd8);
        end
    end

    // Reachable: the mutant changes the quotient
    always_comb begin
        cover (mutant_quotient != original_quotient);
    end

endmodule
