// Reciprocal product rows

module lane_product_rows (
    input  logic [31:0]      state,
    input  logic [31:0]      reciprocal,
    output logic [3:0][63:0] rows
);

    // Negative Booth rows carry an inverted top bit in place of their sign
    // extension. This constant takes back the 2^(33+2i) that each one adds.
    function automatic logic [63:0] sign_correction();
        logic [63:0] total;
        total = '0;
        for (int i = 0; i < 16; i++) begin
            total = total + (64'd1 << (33 + 2 * i));
        end
        return -total;
    endfunction

    localparam logic [63:0] SIGN_CORRECTION = sign_correction();

    // recode the 33-bit reciprocal into radix-4 digits
    logic [34:0] multiplier;

    assign multiplier = {1'b0, 1'b1, reciprocal, 1'b0};

    // form one row per digit and a row of negation bits
    logic [17:0][63:0] level0;

    always_comb begin
        level0[17] = SIGN_CORRECTION;
        for (int i = 0; i < 17; i++) begin
            logic        one;
            logic        two;
            logic        negative;
            logic [32:0] magnitude;
            logic [33:0] field;
            one = multiplier[2*i+1] ^ multiplier[2*i];
            two = (multiplier[2*i+2] & ~multiplier[2*i+1] & ~multiplier[2*i])
                | (~multiplier[2*i+2] & multiplier[2*i+1] & multiplier[2*i]);
            negative = multiplier[2*i+2] & ~(multiplier[2*i+1] & multiplier[2*i]);
            magnitude = ({33{one}} & {1'b0, state}) | ({33{two}} & {state, 1'b0});
            field = {~negative, magnitude ^ {33{negative}}};
            level0[i] = 64'(field) << (2 * i);
            level0[17][2*i] = negative;
        end
    end

    // compress 18 rows to 4 in four carry-save levels
    logic [11:0][63:0] level1;
    logic [7:0][63:0]  level2;
    logic [5:0][63:0]  level3;

    always_comb begin
        for (int g = 0; g < 6; g++) begin
            level1[2*g] = level0[3*g] ^ level0[3*g+1] ^ level0[3*g+2];
            level1[2*g+1] = ((level0[3*g] & level0[3*g+1]) | (level0[3*g] & level0[3*g+2])
                          | (level0[3*g+1] & level0[3*g+2])) << 1;
        end
        for (int g = 0; g < 4; g++) begin
            level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
            level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2])
                          | (level1[3*g+1] & level1[3*g+2])) << 1;
        end
        for (int g = 0; g < 2; g++) begin
            level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
            level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2])
                          | (level2[3*g+1] & level2[3*g+2])) << 1;
        end
        level3[4] = level2[6];
        level3[5] = level2[7];
        for (int g = 0; g < 2; g++) begin
            rows[2*g] = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
            rows[2*g+1] = ((level3[3*g] & level3[3*g+1]) | (level3[3*g] & level3[3*g+2])
                        | (level3[3*g+1] & level3[3*g+2])) << 1;
        end
    end

endmodule
