// 1024x8 two-port SRAM wrapper

module sram_1024x8 (
    input  logic       clk,
    input  logic       scan_en,
    input  logic       port0_enable,
    input  logic       port0_write,
    input  logic [9:0] port0_address,
    input  logic [7:0] port0_write_data,
    output logic [7:0] port0_read_data,
    input  logic       port1_enable,
    input  logic [9:0] port1_address,
    output logic [7:0] port1_read_data
);

    // deselect both ports during scan shift
    logic port0_select_n;
    logic port1_select_n;

    assign port0_select_n = ~port0_enable | scan_en;
    assign port1_select_n = ~port1_enable | scan_en;

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (port0_select_n),
        .web0   (~port0_write),
        .wmask0 (1'b1),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (port0_read_data),
        .clk1   (clk),
        .csb1   (port1_select_n),
        .addr1  (port1_address),
        .dout1  (port1_read_data)
    );

    // The macro leaves a read of the word being written undefined.
    always_ff @(posedge clk) begin
        if (!scan_en && port0_enable && port0_write && port1_enable) begin
            assert (port0_address != port1_address)
            else $error("sram_1024x8: read and write meet on address %0d", port0_address);
        end
    end

endmodule
