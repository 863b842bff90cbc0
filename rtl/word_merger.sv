// Coded word merger

module word_merger #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lane_enable,
    input  logic        lane0_word_valid,
    input  logic [15:0] lane0_word,
    input  logic        lane0_flush,
    input  logic [31:0] lane0_flush_state,
    input  logic        lane1_word_valid,
    input  logic [15:0] lane1_word,
    input  logic        lane1_flush,
    input  logic [31:0] lane1_flush_state,
    output logic        merger_room,
    output logic [31:0] m_code_tdata,
    output logic [3:0]  m_code_tkeep,
    output logic        m_code_tlast,
    output logic        m_code_tvalid,
    input  logic        m_code_tready
);

    localparam int RING = 6 / LANES;
    localparam int DEPTH = 16;

    // The lanes see merger_room one cycle late and may then write twice more,
    // up to four words each time, so room is kept for eight. Words leaving in
    // the same cycle are not counted, which keeps m_code_tready off this path.
    localparam int ROOM_LIMIT = DEPTH - 8;

    // collect this cycle's words in coding order
    logic [3:0][15:0] incoming;
    logic [2:0]       incoming_count;
    logic             flush_event;
    logic             group_end;
    logic [2:0]       flush_slot;

    assign flush_event = lane_enable & lane0_flush;
    assign group_end = flush_slot == 3'(RING - 1);

    always_comb begin
        incoming = '0;
        incoming_count = '0;
        if (flush_event) begin
            // each flushed state goes out low half first
            if (LANES == 2) begin
                incoming[0] = lane1_flush_state[15:0];
                incoming[1] = lane1_flush_state[31:16];
                incoming[2] = lane0_flush_state[15:0];
                incoming[3] = lane0_flush_state[31:16];
                incoming_count = 3'd4;
            end else begin
                incoming[0] = lane0_flush_state[15:0];
                incoming[1] = lane0_flush_state[31:16];
                incoming_count = 3'd2;
            end
        end else if (lane_enable) begin
            // lane 1 holds the higher symbol of the pair
            if (LANES == 2 && lane1_word_valid) begin
                incoming[0] = lane1_word;
                incoming[1] = lane0_word;
                incoming_count = 3'd1 + 3'(lane0_word_valid);
            end else begin
                incoming[0] = lane0_word;
                incoming_count = 3'(lane0_word_valid);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_slot <= '0;
        end else if (flush_event) begin
            flush_slot <= group_end ? 3'd0 : flush_slot + 3'd1;
        end
    end

    // word queue, each entry a word and a block-end flag
    logic [DEPTH-1:0][15:0] entry_word;
    logic [DEPTH-1:0]       entry_last;
    logic [3:0]             head;
    logic [3:0]             tail;
    logic [4:0]             count;

    always_ff @(posedge clk) begin
        for (int e = 0; e < DEPTH; e++) begin
            logic [3:0] position;
            position = 4'(e) - tail;
            if (position < 4'(incoming_count)) begin
                entry_word[e] <= incoming[position[1:0]];
                entry_last[e] <= group_end & flush_event & (position == 4'(incoming_count) - 4'd1);
            end
        end
    end

    // form a beat of two words, or one if it closes the block
    logic        take;
    logic        single;
    logic        pair;
    logic [3:0]  head_next;
    logic [1:0]  pop_count;
    logic [4:0]  count_next;
    logic [4:0]  count_written;

    assign head_next = head + 4'd1;
    assign take = ~m_code_tvalid | m_code_tready;
    assign single = (count != '0) & entry_last[head];
    assign pair = (count >= 5'd2) & ~entry_last[head];
    assign pop_count = take ? {pair, single} : 2'd0;
    assign count_written = count + 5'(incoming_count);
    assign count_next = count_written - 5'(pop_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            count <= '0;
            merger_room <= 1'b1;
        end else begin
            head <= head + 4'(pop_count);
            tail <= tail + 4'(incoming_count);
            count <= count_next;
            merger_room <= count_written <= 5'(ROOM_LIMIT);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_code_tdata <= '0;
            m_code_tkeep <= '0;
            m_code_tlast <= 1'b0;
            m_code_tvalid <= 1'b0;
        end else if (take) begin
            m_code_tvalid <= single | pair;
            if (single) begin
                m_code_tdata <= {entry_word[head], 16'd0};
                m_code_tkeep <= 4'b1100;
                m_code_tlast <= 1'b1;
            end else if (pair) begin
                m_code_tdata <= {entry_word[head], entry_word[head_next]};
                m_code_tkeep <= 4'b1111;
                m_code_tlast <= entry_last[head_next];
            end
        end
    end

    // The room rule above keeps the queue from overflowing, and both lanes
    // flush in the same slots.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (count + 5'(incoming_count) <= 5'(DEPTH) + 5'(pop_count))
            else $error("word_merger: queue overflow");
            assert (LANES == 1 || !lane_enable || lane1_flush == lane0_flush)
            else $error("word_merger: lanes out of step");
        end
    end

endmodule
