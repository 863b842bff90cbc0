// Proof that lane_product_rows' four rows add up to state * (2^32 + reciprocal) modulo 2^64
//
// A multiplier is too hard for a SAT solver as a whole, so the proof checks the steps of the radix-4 Booth
// multiplier one by one, each a sum of a few terms, for every state and reciprocal:
//   (1) Booth row i, with its negation bit from row 17 and less the 2^(33+2i) that its inverted top bit adds,
//       equals d_i * state * 4^i, where d_i in -2..2 is the digit of multiplier bits 2i+2..2i;
//   (2) row 17 is the sign correction, -(2^33 + 2^35 + ... + 2^63), with the negation bits in bits 2i, where
//       the correction is 0;
//   (3) the digits recode the multiplier: the sum of d_i * 4^i is 2^32 + reciprocal;
//   (4) every 3:2 compressor of the four carry-save levels keeps the sum of its three rows.
// Added up, (1) and (2) make the sum of the 18 rows the sum of d_i * state * 4^i, which by (3) is
// state * (2^32 + reciprocal), and by (4) the four output rows keep that sum, all modulo 2^64.
//
// CHECKS selects the parts: bit 0 (1), bit 1 (2), bit 2 (3), and bits 3 to 6 the compressors of levels 1 to 4.
// Each level's compressors are proved with the level before them cut free, which covers every value of it.

module product_rows #(
    parameter logic [6:0] CHECKS = 7'h7F
) (
    input  logic [31:0] state,
    input  logic [31:0] reciprocal
);

    logic [3:0][63:0] rows;

    lane_product_rows u_rows (
        .state      (state),
        .reciprocal (reciprocal),
        .rows       (rows)
    );

    // Digit of three multiplier bits, and its product with the state, modulo 2^64
    function automatic logic signed [63:0] digit(input logic [2:0] bits);
        case (bits)
            3'b001, 3'b010: return 64'sd1;
            3'b011: return 64'sd2;
            3'b100: return -64'sd2;
            3'b101, 3'b110: return -64'sd1;
            default: return 64'sd0;
        endcase
    endfunction

    function automatic logic [63:0] digit_product(input logic [2:0] bits, input logic [31:0] x);
        case (bits)
            3'b001, 3'b010: return {32'd0, x};
            3'b011: return {31'd0, x, 1'b0};
            3'b100: return -{31'd0, x, 1'b0};
            3'b101, 3'b110: return -{32'd0, x};
            default: return 64'd0;
        endcase
    endfunction

    logic [34:0] multiplier;
    logic [63:0] negation_bits;
    logic [63:0] recoded;

    assign multiplier = {1'b0, 1'b1, reciprocal, 1'b0};

    always_comb begin
        negation_bits = 64'd0;
        recoded = 64'd0;
        for (int i = 0; i < 17; i++) begin
            negation_bits[2*i] = 1'b1;
            recoded = recoded + 64'(digit(multiplier[2*i+2 -: 3]) <<< (2 * i));
        end
    end

    // (1) every Booth row
    always_comb begin
        if (CHECKS[0]) begin
            for (int i = 0; i < 17; i++) begin
                assert (u_rows.level0[i] + (64'(u_rows.level0[17][2*i]) << (2 * i)) - (64'd1 << (33 + 2 * i))
                        == digit_product(multiplier[2*i+2 -: 3], state) << (2 * i));
            end
        end
    end

    // (2) the negation row: -(2^33 + 2^35 + ... + 2^63) modulo 2^64 is 0x5555_5556_0000_0000
    localparam logic [63:0] SIGN_CORRECTION = 64'h5555_5556_0000_0000;

    always_comb begin
        if (CHECKS[1]) begin
            assert ((u_rows.level0[17] & ~negation_bits) == SIGN_CORRECTION);
            assert ((SIGN_CORRECTION & negation_bits) == 64'd0);
        end
    end

    // (3) the recoding
    always_comb begin
        if (CHECKS[2]) begin
            assert (recoded == {31'd0, 1'b1, reciprocal});
        end
    end

    // (4) every 3:2 compressor, level by level, and the two rows that pass level 3
    always_comb begin
        if (CHECKS[3]) begin
            for (int g = 0; g < 6; g++) begin
                assert (u_rows.level0[3*g] + u_rows.level0[3*g+1] + u_rows.level0[3*g+2]
                        == u_rows.level1[2*g] + u_rows.level1[2*g+1]);
            end
        end
        if (CHECKS[4]) begin
            for (int g = 0; g < 4; g++) begin
                assert (u_rows.level1[3*g] + u_rows.level1[3*g+1] + u_rows.level1[3*g+2]
                        == u_rows.level2[2*g] + u_rows.level2[2*g+1]);
            end
        end
        if (CHECKS[5]) begin
            for (int g = 0; g < 2; g++) begin
                assert (u_rows.level2[3*g] + u_rows.level2[3*g+1] + u_rows.level2[3*g+2]
                        == u_rows.level3[2*g] + u_rows.level3[2*g+1]);
            end
            assert (u_rows.level3[4] == u_rows.level2[6]);
            assert (u_rows.level3[5] == u_rows.level2[7]);
        end
        if (CHECKS[6]) begin
            for (int g = 0; g < 2; g++) begin
                assert (u_rows.level3[3*g] + u_rows.level3[3*g+1] + u_rows.level3[3*g+2] == rows[2*g] + rows[2*g+1]);
            end
        end
    end

endmodule
