// Proof that mutant 109, the counter clock gate's enable held open by record_out_step[1], changes no output
// of register_bank
//
// The original and the mutant share every input, with the clock, both resets of the bank and every input
// free in each step (multiclock). After a first reset, every flop of the two copies must agree in every
// step, so their outputs agree too. The mutant opens the gate in cycles where no counter steps, so the
// counters add zero on its extra edges.

module counter_gate (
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

    // The bank starts in reset, held over two clock edges as the specification's minimum of three cycles
    // allows, so both gates' latches open during it. The read snapshot has no reset: both copies start with the
    // same one, which no step before the first edge can change.
    always_comb begin
        if (edges < 2'd2) begin
            assume (!rst_n);
        end
        if (edges == 2'd0) begin
            assume (original.read_data == mutant.read_data);
        end
    end

    // Every flop of the bank agrees between the copies. The low bit of each record step is never set.
    always_comb begin
        assert (original.record_out_step[0] == 1'b0);
        assert (original.record_back_step[0] == 1'b0);
        assert (original.u_request_sync.stage1 == mutant.u_request_sync.stage1);
        assert (original.u_request_sync.stage2 == mutant.u_request_sync.stage2);
        assert (original.guard_count == mutant.guard_count);
        assert (original.ready == mutant.ready);
        assert (original.acknowledge == mutant.acknowledge);
        assert (original.scratch == mutant.scratch);
        assert (original.freeze == mutant.freeze);
        assert (original.read_data == mutant.read_data);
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
        assert (original.stall_cycles == mutant.stall_cycles);
    end

    // The outputs, which the flops above already decide
    always_comb begin
        assert (original_acknowledge == mutant_acknowledge);
        assert (original_read_data == mutant_read_data);
        assert (original_ready == mutant_ready);
    end


    // Reachable: the mutant's gate gives an edge that the original's does not, counters step, a counter is
    // read, and a clear lands
    always_comb begin
        cover (edges == 2'd3 && mutant.counter_clk && !original.counter_clk);
        cover (edges == 2'd3 && original.records_out == 32'd2 && mutant.counter_clk && !original.counter_clk);
        cover (original_acknowledge && request_address == 8'h13 && original_read_data == 32'd2);
        cover (edges == 2'd3 && original.stall_cycles == 32'd1 && original.counter_clear);
    end

endmodule
