// Reciprocal table

module reciprocal_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        fill_done,
    input  logic        read0_enable,
    input  logic [9:0]  read0_address,
    output logic [31:0] read0_data,
    input  logic        read1_enable,
    input  logic [9:0]  read1_address,
    output logic [31:0] read1_data
);

    logic        fill_write;
    logic [9:0]  fill_address;
    logic [31:0] fill_data;

    reciprocal_filler u_filler (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (fill_write),
        .write_address (fill_address),
        .write_data    (fill_data),
        .fill_done     (fill_done)
    );

    // hand port 0 from the filler to lane 0 at the end of the fill
    logic       port0_enable;
    logic [9:0] port0_address;

    assign port0_enable = fill_done ? read0_enable : fill_write;
    assign port0_address = fill_done ? read0_address : fill_address;

    sram_1024x8 u_slice0 (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (port0_enable),
        .port0_write      (~fill_done),
        .port0_address    (port0_address),
        .port0_write_data (fill_data[7:0]),
        .port0_read_data  (read0_data[7:0]),
        .port1_enable     (read1_enable),
        .port1_address    (read1_address),
        .port1_read_data  (read1_data[7:0])
    );

    sram_1024x8 u_slice1 (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (port0_enable),
        .port0_write      (~fill_done),
        .port0_address    (port0_address),
        .port0_write_data (fill_data[15:8]),
        .port0_read_data  (read0_data[15:8]),
        .port1_enable     (read1_enable),
        .port1_address    (read1_address),
        .port1_read_data  (read1_data[15:8])
    );

    sram_1024x8 u_slice2 (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (port0_enable),
        .port0_write      (~fill_done),
        .port0_address    (port0_address),
        .port0_write_data (fill_data[23:16]),
        .port0_read_data  (read0_data[23:16]),
        .port1_enable     (read1_enable),
        .port1_address    (read1_address),
        .port1_read_data  (read1_data[23:16])
    );

    sram_1024x8 u_slice3 (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (port0_enable),
        .port0_write      (~fill_done),
        .port0_address    (port0_address),
        .port0_write_data (fill_data[31:24]),
        .port0_read_data  (read0_data[31:24]),
        .port1_enable     (read1_enable),
        .port1_address    (read1_address),
        .port1_read_data  (read1_data[31:24])
    );

endmodule
