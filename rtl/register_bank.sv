// Configuration registers and counters

module register_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [31:0] request_data,
    output logic        acknowledge,
    output logic [31:0] read_data,
    output logic        ready,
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

    localparam logic [31:0] IDENTITY = 32'h5241_4E53;
    localparam logic [31:0] REVISION = 32'd1;
    localparam logic [2:0] GUARD_CYCLES = 3'd7;

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_REVISION = 8'h01;
    localparam logic [7:0] ADDRESS_SCRATCH = 8'h02;
    localparam logic [7:0] ADDRESS_COUNT_CONTROL = 8'h03;
    localparam logic [7:0] ADDRESS_STATUS = 8'h04;
    localparam logic [7:0] ADDRESS_SYMBOLS_IN = 8'h10;
    localparam logic [7:0] ADDRESS_BLOCKS_IN = 8'h11;
    localparam logic [7:0] ADDRESS_CONFLICT_CYCLES = 8'h12;
    localparam logic [7:0] ADDRESS_RECORDS_OUT = 8'h13;
    localparam logic [7:0] ADDRESS_RECORDS_BACK = 8'h14;
    localparam logic [7:0] ADDRESS_WORDS_OUT = 8'h15;
    localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h16;

    logic        request_sync;
    logic [2:0]  guard_count;
    logic        access;
    logic        counter_clear;
    logic [31:0] scratch;
    logic        freeze;
    logic [31:0] register_value;

    logic [5:0]  symbol_step;
    logic        block_step;
    logic        conflict_step;
    logic [1:0]  record_out_step;
    logic [1:0]  record_back_step;
    logic [1:0]  word_step;
    logic        stall_step;
    logic        count_enable;
    logic        counter_clk;

    logic [31:0] symbols_in;
    logic [31:0] blocks_in;
    logic [31:0] conflict_cycles;
    logic [31:0] records_out;
    logic [31:0] records_back;
    logic [31:0] words_out;
    logic [31:0] stall_cycles;

    // Synchronize the ring request
    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Hold off requests after reset
    // An acknowledge cut by the reset may still be in the ring synchronizer, and
    // the ring then takes the snapshot and drops its request. The wait outlasts
    // that, so the snapshot never changes under the capture and the request is
    // not served twice. The ring takes ready as the core's reset state.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_count <= 3'd0;
            ready <= 1'b0;
        end else begin
            if (guard_count != GUARD_CYCLES) begin
                guard_count <= guard_count + 3'd1;
            end
            ready <= (guard_count == GUARD_CYCLES);
        end
    end

    // Serve the request and acknowledge it
    assign access = request_sync && !acknowledge && ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Write the configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch <= 32'd0;
            freeze <= 1'b0;
        end else if (access && request_write) begin
            if (request_address == ADDRESS_SCRATCH) begin
                scratch <= request_data;
            end
            if (request_address == ADDRESS_COUNT_CONTROL) begin
                freeze <= request_data[1];
            end
        end
    end

    assign counter_clear = access && request_write && (request_address == ADDRESS_COUNT_CONTROL)
                           && request_data[0];

    // Select the register to read
    always_comb begin
        case (request_address)
            ADDRESS_ID: register_value = IDENTITY;
            ADDRESS_REVISION: register_value = REVISION;
            ADDRESS_SCRATCH: register_value = scratch;
            ADDRESS_COUNT_CONTROL: register_value = {30'd0, freeze, 1'b0};
            ADDRESS_STATUS: register_value = {30'd0, fill_done, clear_done};
            ADDRESS_SYMBOLS_IN: register_value = symbols_in;
            ADDRESS_BLOCKS_IN: register_value = blocks_in;
            ADDRESS_CONFLICT_CYCLES: register_value = conflict_cycles;
            ADDRESS_RECORDS_OUT: register_value = records_out;
            ADDRESS_RECORDS_BACK: register_value = records_back;
            ADDRESS_WORDS_OUT: register_value = words_out;
            ADDRESS_STALL_CYCLES: register_value = stall_cycles;
            default: register_value = 32'd0;
        endcase
    end

    // Take the read snapshot
    // No reset, so a core reset between acknowledge and capture cannot tear it.
    always_ff @(posedge clk) begin
        if (access && !request_write) begin
            read_data <= register_value;
        end
    end

    // Register the counter events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_step <= 6'd0;
            block_step <= 1'b0;
            conflict_step <= 1'b0;
            record_out_step <= 2'd0;
            record_back_step <= 2'd0;
            word_step <= 2'd0;
            stall_step <= 1'b0;
        end else begin
            symbol_step <= event_symbols;
            block_step <= event_block;
            conflict_step <= event_conflict;
            record_out_step <= {m_rec_tvalid && m_rec_tready, 1'b0};
            record_back_step <= {s_ret_tvalid && s_ret_tready, 1'b0};
            if (m_code_tvalid && m_code_tready) begin
                word_step <= (m_code_tkeep == 4'b1100) ? 2'd1 : 2'd2;
            end else begin
                word_step <= 2'd0;
            end
            stall_step <= (m_rec_tvalid && !m_rec_tready) || (m_code_tvalid && !m_code_tready);
        end
    end

    // Gate the counter clock
    // Freeze stops the clock, and a clear opens it even while frozen. The gate is
    // also open during reset, so the counters see a clock edge while rst_n is low
    // even when the reset arrives without a falling edge (a power-up start).
    assign count_enable = !rst_n
                          || counter_clear
                          || (!freeze && ((symbol_step != 6'd0) || block_step || conflict_step
                                          || record_out_step[1] || record_back_step[1]
                                          || (word_step != 2'd0) || stall_step));

    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    // Count the events
    register_counter #(
        .STEP_WIDTH (6)
    ) u_symbols_in (
        .clk   (counter_clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .step  (symbol_step),
        .count (symbols_in)
    );

    register_counter #(
        .STEP_WIDTH (1)
    ) u_blocks_in (
        .clk   (counter_clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .step  (block_step),
        .count (blocks_in)
    );

    register_counter #(
        .STEP_WIDTH (1)
    ) u_conflict_cycles (
        .clk   (counter_clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .step  (conflict_step),
        .count (conflict_cycles)
    );

    register_counter #(
        .STEP_WIDTH (2)
    ) u_records_out (
        .clk   (counter_clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .step  (record_out_step),
        .count (records_out)
    );

    register_counter #(
        .STEP_WIDTH (2)
    ) u_records_back (
        .clk   (counter_clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .step  (record_back_step),
        .count (records_back)
    );

    register_counter #(
        .STEP_WIDTH (2)
    ) u_words_out (
        .clk   (counter_clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .step  (word_step),
        .count (words_out)
    );

    register_counter #(
        .STEP_WIDTH (1)
    ) u_stall_cycles (
        .clk   (counter_clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .step  (stall_step),
        .count (stall_cycles)
    );

endmodule
