// rANS encoder

module rans_enc #(
    parameter int LANES = 2,
    parameter logic [5:0] RING_NODE_ID = 6'h0A
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic [63:0] s_sym_tdata,
    input  logic [7:0]  s_sym_tkeep,
    input  logic [2:0]  s_sym_tuser,
    input  logic        s_sym_tlast,
    input  logic        s_sym_tvalid,
    output logic        s_sym_tready,
    output logic [63:0] m_rec_tdata,
    output logic        m_rec_tlast,
    output logic        m_rec_tvalid,
    input  logic        m_rec_tready,
    input  logic [63:0] s_ret_tdata,
    input  logic        s_ret_tlast,
    input  logic        s_ret_tvalid,
    output logic        s_ret_tready,
    output logic [31:0] m_code_tdata,
    output logic [3:0]  m_code_tkeep,
    output logic        m_code_tlast,
    output logic        m_code_tvalid,
    input  logic        m_code_tready,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data
);

    logic        core_reset_n;
    logic        ring_reset_n;

    logic [1:0]  window_valid;
    logic [3:0]  window_symbols;
    logic [9:0]  window_history;
    logic        window_tag;
    logic        window_first;
    logic [1:0]  window_last;
    logic [1:0]  issue_count;
    logic        record_ready;
    logic [1:0]  record_valid;
    logic [63:0] record_data;
    logic        clear_done;
    logic [5:0]  event_symbols;
    logic        event_block;
    logic        event_conflict;

    logic        fill_done;
    logic        buffer_write;
    logic [8:0]  buffer_write_address;
    logic [31:0] buffer_write_record0;
    logic [31:0] buffer_write_record1;
    logic        merger_room;
    logic        lane_enable;
    logic [8:0]  read_address;
    logic        read_valid;
    logic        read_fresh;
    logic        read_flush;

    logic        lane0_reciprocal_enable;
    logic [9:0]  lane0_reciprocal_address;
    logic [31:0] lane0_reciprocal_data;
    logic        lane0_word_valid;
    logic [15:0] lane0_word;
    logic        lane0_flush;
    logic [31:0] lane0_flush_state;
    logic        lane1_reciprocal_enable;
    logic [9:0]  lane1_reciprocal_address;
    logic [31:0] lane1_reciprocal_data;
    logic        lane1_word_valid;
    logic [15:0] lane1_word;
    logic        lane1_flush;
    logic [31:0] lane1_flush_state;

    logic        ring_request;
    logic        ring_request_write;
    logic [7:0]  ring_request_address;
    logic [31:0] ring_request_data;
    logic        ring_acknowledge;
    logic [31:0] ring_read_data;
    logic        core_ready;

    // Synchronize the resets
    reset_synchronizer u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    reset_synchronizer u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 8'h00;

    // Forward pass
    symbol_input u_symbol_input (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .clear_done     (clear_done),
        .s_sym_tdata    (s_sym_tdata),
        .s_sym_tkeep    (s_sym_tkeep),
        .s_sym_tuser    (s_sym_tuser),
        .s_sym_tlast    (s_sym_tlast),
        .s_sym_tvalid   (s_sym_tvalid),
        .s_sym_tready   (s_sym_tready),
        .window_valid   (window_valid),
        .window_symbols (window_symbols),
        .window_history (window_history),
        .window_tag     (window_tag),
        .window_first   (window_first),
        .window_last    (window_last),
        .issue_count    (issue_count),
        .event_symbols  (event_symbols),
        .event_block    (event_block)
    );

    context_model u_model (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .window_valid   (window_valid),
        .window_symbols (window_symbols),
        .window_history (window_history),
        .window_tag     (window_tag),
        .window_first   (window_first),
        .window_last    (window_last),
        .issue_count    (issue_count),
        .record_ready   (record_ready),
        .record_valid   (record_valid),
        .record_data    (record_data),
        .clear_done     (clear_done),
        .event_conflict (event_conflict)
    );

    record_packer u_record_packer (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .record_valid (record_valid),
        .record_data  (record_data),
        .record_ready (record_ready),
        .m_rec_tdata  (m_rec_tdata),
        .m_rec_tlast  (m_rec_tlast),
        .m_rec_tvalid (m_rec_tvalid),
        .m_rec_tready (m_rec_tready)
    );

    // Reverse pass
    reciprocal_table u_reciprocal (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .fill_done     (fill_done),
        .read0_enable  (lane0_reciprocal_enable),
        .read0_address (lane0_reciprocal_address),
        .read0_data    (lane0_reciprocal_data),
        .read1_enable  (lane1_reciprocal_enable),
        .read1_address (lane1_reciprocal_address),
        .read1_data    (lane1_reciprocal_data)
    );

    return_unpacker #(
        .LANES (LANES)
    ) u_return_unpacker (
        .clk                  (clk),
        .rst_n                (core_reset_n),
        .fill_done            (fill_done),
        .s_ret_tdata          (s_ret_tdata),
        .s_ret_tlast          (s_ret_tlast),
        .s_ret_tvalid         (s_ret_tvalid),
        .s_ret_tready         (s_ret_tready),
        .buffer_write         (buffer_write),
        .buffer_write_address (buffer_write_address),
        .buffer_write_record0 (buffer_write_record0),
        .buffer_write_record1 (buffer_write_record1),
        .merger_room          (merger_room),
        .lane_enable          (lane_enable),
        .read_address         (read_address),
        .read_valid           (read_valid),
        .read_fresh           (read_fresh),
        .read_flush           (read_flush)
    );

    coding_lane #(
        .LANES (LANES)
    ) u_lane0 (
        .clk                  (clk),
        .rst_n                (core_reset_n),
        .scan_en              (scan_en),
        .lane_enable          (lane_enable),
        .buffer_write         (buffer_write),
        .buffer_write_address (buffer_write_address),
        .buffer_write_record  (buffer_write_record0),
        .read_address         (read_address),
        .read_valid           (read_valid),
        .read_fresh           (read_fresh),
        .read_flush           (read_flush),
        .reciprocal_enable    (lane0_reciprocal_enable),
        .reciprocal_address   (lane0_reciprocal_address),
        .reciprocal_data      (lane0_reciprocal_data),
        .word_valid           (lane0_word_valid),
        .word                 (lane0_word),
        .flush                (lane0_flush),
        .flush_state          (lane0_flush_state)
    );

    // Build the second lane only for two lanes
    if (LANES == 2) begin : second_lane
        coding_lane #(
            .LANES (LANES)
        ) u_lane1 (
            .clk                  (clk),
            .rst_n                (core_reset_n),
            .scan_en              (scan_en),
            .lane_enable          (lane_enable),
            .buffer_write         (buffer_write),
            .buffer_write_address (buffer_write_address),
            .buffer_write_record  (buffer_write_record1),
            .read_address         (read_address),
            .read_valid           (read_valid),
            .read_fresh           (read_fresh),
            .read_flush           (read_flush),
            .reciprocal_enable    (lane1_reciprocal_enable),
            .reciprocal_address   (lane1_reciprocal_address),
            .reciprocal_data      (lane1_reciprocal_data),
            .word_valid           (lane1_word_valid),
            .word                 (lane1_word),
            .flush                (lane1_flush),
            .flush_state          (lane1_flush_state)
        );
    end else begin : single_lane
        assign lane1_reciprocal_enable = 1'b0;
        assign lane1_reciprocal_address = 10'd0;
        assign lane1_word_valid = 1'b0;
        assign lane1_word = 16'd0;
        assign lane1_flush = 1'b0;
        assign lane1_flush_state = 32'd0;
    end

    word_merger #(
        .LANES (LANES)
    ) u_word_merger (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .lane_enable       (lane_enable),
        .lane0_word_valid  (lane0_word_valid),
        .lane0_word        (lane0_word),
        .lane0_flush       (lane0_flush),
        .lane0_flush_state (lane0_flush_state),
        .lane1_word_valid  (lane1_word_valid),
        .lane1_word        (lane1_word),
        .lane1_flush       (lane1_flush),
        .lane1_flush_state (lane1_flush_state),
        .merger_room       (merger_room),
        .m_code_tdata      (m_code_tdata),
        .m_code_tkeep      (m_code_tkeep),
        .m_code_tlast      (m_code_tlast),
        .m_code_tvalid     (m_code_tvalid),
        .m_code_tready     (m_code_tready)
    );

    // Register ring
    ring_node #(
        .RING_NODE_ID (RING_NODE_ID)
    ) u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_reset_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .core_ready      (core_ready),
        .request         (ring_request),
        .request_write   (ring_request_write),
        .request_address (ring_request_address),
        .request_data    (ring_request_data),
        .acknowledge     (ring_acknowledge),
        .read_data       (ring_read_data)
    );

    register_bank u_registers (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .request         (ring_request),
        .request_write   (ring_request_write),
        .request_address (ring_request_address),
        .request_data    (ring_request_data),
        .acknowledge     (ring_acknowledge),
        .read_data       (ring_read_data),
        .ready           (core_ready),
        .clear_done      (clear_done),
        .fill_done       (fill_done),
        .event_symbols   (event_symbols),
        .event_block     (event_block),
        .event_conflict  (event_conflict),
        .m_rec_tvalid    (m_rec_tvalid),
        .m_rec_tready    (m_rec_tready),
        .s_ret_tvalid    (s_ret_tvalid),
        .s_ret_tready    (s_ret_tready),
        .m_code_tvalid   (m_code_tvalid),
        .m_code_tready   (m_code_tready),
        .m_code_tkeep    (m_code_tkeep)
    );

endmodule
