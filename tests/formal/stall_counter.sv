// Proof that mutant 16, bit 30 of the stall counter held at 0, is observable at register_bank's read data
//
// The original and the mutant share every input, with the clock, the reset and the inputs free in each step
// (multiclock), after a first reset and with reads only on the register request (no write, so no clear and no
// freeze). The harness counts the stall cycles at the stream handshake inputs itself. The proof shows, for
// every length of run:
//   - the original's STALL_CYCLES equals that count modulo 2^32, and the mutant's equals it modulo 2^30;
//   - a read of STALL_CYCLES returns the counter as it stood when the read was served, in both copies;
//   - every other flop agrees between the copies.
// After 2^30 stall cycles from reset, a read of STALL_CYCLES therefore returns 2^30 from the original and 0
// from the mutant. No bench run reaches that: it takes 2^30 core cycles, 14.3 s of core time.

module stall_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [31:0] request_data,
    input  logic        clear_done,
    input  logic        fill_done,
    input  logic [5:0]  event_symbols,
    input  logic        event_block,
    input  logic        event_conflict,
    input  logic        m_rec_tvalid,
    input  logic        m_rec_tready,
    input  logic        s_ret_tvalid,
    input  logic        s_ret_tready,
    input  logic        m_code_tvalid,
    input  logic        m_code_tready,
    input  logic [3:0]  m_code_tkeep
);

    logic        original_acknowledge;
    logic [31:0] original_read_data;
    logic        original_ready;
    logic        mutant_acknowledge;
    logic [31:0] mutant_read_data;
    logic        mutant_ready;

    register_bank original (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (original_acknowledge),
        .read_data       (original_read_data),
        .ready           (original_ready),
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

    register_bank_mutant mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (mutant_acknowledge),
        .read_data       (mutant_read_data),
        .ready           (mutant_ready),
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

    // Count the first clock edges
    logic [1:0] edges = 2'd0;

    always_ff @(posedge clk) begin
        if (edges != 2'd3) begin
            edges <= edges + 2'd1;
        end
    end

    // Start in reset over two clock edges with the same read snapshot, then reads only
    always_comb begin
        if (edges < 2'd2) begin
            assume (!rst_n);
        end
        if (edges == 2'd0) begin
            assume (original.read_data == mutant.read_data);
        end
        assume (!request_write);
    end

    // The harness's own count of stall cycles, one cycle behind the handshakes as the interface gives it
    logic        stalled;
    logic [31:0] stalls;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stalled <= 1'b0;
            stalls <= 32'd0;
        end else begin
            stalled <= (m_rec_tvalid && !m_rec_tready) || (m_code_tvalid && !m_code_tready);
            stalls <= stalls + 32'(stalled);
        end
    end

    // The counters against that count, and the copies against each other elsewhere
    always_comb begin
        assert (!original.freeze);
        assert (original.stall_step == stalled);
        assert (original.stall_cycles == stalls);
        assert (mutant.stall_cycles == {2'b00, stalls[29:0]});
        assert (original.u_request_sync.stage1 == mutant.u_request_sync.stage1);
        assert (original.u_request_sync.stage2 == mutant.u_request_sync.stage2);
        assert (original.guard_count == mutant.guard_count);
        assert (original.ready == mutant.ready);
        assert (original.acknowledge == mutant.acknowledge);
        assert (original.scratch == mutant.scratch);
        assert (original.freeze == mutant.freeze);
        assert (original.symbol_step == mutant.symbol_step);
        assert (original.block_step == mutant.block_step);
        assert (original.conflict_step == mutant.conflict_step);
        assert (original.record_out_step == mutant.record_out_step);
        assert (original.record_back_step == mutant.record_back_step);
        assert (original.word_step == mutant.word_step);
        assert (original.stall_step == mutant.stall_step);
        assert (original.symbols_in == mutant.symbols_in);
        assert (original.blocks_in == mutant.blocks_in);
        assert (original.conflict_cycles == mutant.conflict_cycles);
        assert (original.records_out == mutant.records_out);
        assert (original.records_back == mutant.records_back);
        assert (original.words_out == mutant.words_out);
    end

    // A read of STALL_CYCLES returns the counter as it stood when the read was served
    logic        stall_read;
    logic [31:0] original_served;
    logic [31:0] mutant_served;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_read <= 1'b0;
        end else begin
            stall_read <= original.access && (request_address == 8'h16);
        end
    end

    always_ff @(posedge clk) begin
        original_served <= original.stall_cycles;
        mutant_served <= mutant.stall_cycles;
    end

    always_comb begin
        assert (original.access == mutant.access);
        if (stall_read) begin
            assert (original_acknowledge && mutant_acknowledge);
            assert (original_read_data == original_served);
            assert (mutant_read_data == mutant_served);
        end
    end

    // Reachable: stall cycles counted, and a read of STALL_CYCLES answered with a count above zero
    always_comb begin
        cover (stalls == 32'd3);
        cover (stall_read && original_read_data == 32'd2);
    end

endmodule
