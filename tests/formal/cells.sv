// Kit cell models for the proofs

// Integrated clock gate, as the kit's Liberty states it: latch M0 takes GATE | SCE while CLK is low, and
// GCLK = CLK & M0
module sky130_fd_sc_hd__sdlclkp_2 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

// Reverse buffer without its macro: its read data is left undriven, and the proofs make it free in every step,
// so they hold for any record that the buffer returns
module sram_512x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        port0_enable,
    input  logic        port0_write,
    input  logic [3:0]  port0_mask,
    input  logic [8:0]  port0_address,
    input  logic [31:0] port0_write_data,
    output logic [31:0] port0_read_data,
    input  logic        port1_enable,
    input  logic [8:0]  port1_address,
    output logic [31:0] port1_read_data
);
endmodule
