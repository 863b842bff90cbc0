// Event counter

module register_counter #(
    parameter int STEP_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic [STEP_WIDTH-1:0] step,
    output logic [31:0]           count
);

    // Clear wins over a step in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else if (clear) begin
            count <= 32'd0;
        end else begin
            count <= count + 32'(step);
        end
    end

endmodule
