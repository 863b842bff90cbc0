// Symbol input

module symbol_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear_done,
    input  logic [63:0] s_sym_tdata,
    input  logic [7:0]  s_sym_tkeep,
    input  logic [2:0]  s_sym_tuser,
    input  logic        s_sym_tlast,
    input  logic        s_sym_tvalid,
    output logic        s_sym_tready,
    output logic [1:0]  window_valid,
    output logic [3:0]  window_symbols,
    output logic [9:0]  window_history,
    output logic        window_tag,
    output logic        window_first,
    output logic [1:0]  window_last,
    input  logic [1:0]  issue_count,
    output logic [5:0]  event_symbols,
    output logic        event_block
);

    // Find the last valid byte
    logic [2:0] last_byte;

    always_comb begin
        last_byte = 3'd0;
        for (int i = 1; i < 8; i++) begin
            if (s_sym_tkeep[i]) begin
                last_byte = 3'(i);
            end
        end
    end

    // Index the last symbol of the beat
    logic [4:0] beat_end;

    assign beat_end = s_sym_tlast ? {last_byte, s_sym_tuser[2:1] - 2'd1} : 5'd31;

    // Track the block that the next beat belongs to
    logic beat_accept;
    logic block_open;
    logic block_tag;
    logic beat_tag;

    assign beat_accept = s_sym_tvalid & s_sym_tready;
    assign beat_tag = block_open ? block_tag : s_sym_tuser[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_open <= 1'b0;
            block_tag <= 1'b0;
        end else if (beat_accept) begin
            block_open <= ~s_sym_tlast;
            block_tag <= beat_tag;
        end
    end

    // Capture beats from the port into a buffer of two entries
    logic [63:0] entry_symbols [2];
    logic [4:0]  entry_end [2];
    logic        entry_first [2];
    logic        entry_last [2];
    logic        entry_tag [2];
    logic [1:0]  entry_valid;
    logic [1:0]  entry_free;
    logic        write_entry;

    always_ff @(posedge clk) begin
        if (beat_accept) begin
            entry_symbols[write_entry] <= s_sym_tdata;
        end
    end

    // Reset the entry flags, which select the fetch and its last flag even while the entry is empty
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < 2; entry++) begin
                entry_end[entry] <= 5'd0;
                entry_first[entry] <= 1'b0;
                entry_last[entry] <= 1'b0;
                entry_tag[entry] <= 1'b0;
            end
        end else if (beat_accept) begin
            entry_end[write_entry] <= beat_end;
            entry_first[write_entry] <= ~block_open;
            entry_last[write_entry] <= s_sym_tlast;
            entry_tag[write_entry] <= beat_tag;
        end
    end

    // Count the symbols and blocks accepted, one cycle after the beat
    logic beat_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_entry <= 1'b0;
            beat_written <= 1'b0;
        end else begin
            write_entry <= write_entry ^ beat_accept;
            beat_written <= beat_accept;
        end
    end

    assign event_symbols = beat_written ? 6'(entry_end[~write_entry]) + 6'd1 : 6'd0;
    assign event_block = beat_written & entry_last[~write_entry];

    // Fetch the two symbols behind the window
    logic       fetch_entry;
    logic [4:0] fetch_index;
    logic [4:0] following_index;
    logic       other_entry;
    logic       fetch_at_end;
    logic [1:0] fetch_symbol [2];
    logic [1:0] fetch_valid;
    logic [1:0] fetch_first;
    logic [1:0] fetch_last;
    logic [1:0] fetch_tag;

    assign other_entry = ~fetch_entry;
    assign fetch_at_end = fetch_index == entry_end[fetch_entry];
    assign following_index = fetch_index + 5'd1;

    assign fetch_symbol[0] = entry_symbols[fetch_entry][2 * fetch_index +: 2];
    assign fetch_valid[0] = entry_valid[fetch_entry];
    assign fetch_first[0] = entry_first[fetch_entry] & (fetch_index == 5'd0);
    assign fetch_last[0] = entry_last[fetch_entry] & fetch_at_end;
    assign fetch_tag[0] = entry_tag[fetch_entry];

    // Take the second symbol from the next beat at a beat end
    always_comb begin
        if (fetch_at_end) begin
            fetch_symbol[1] = entry_symbols[other_entry][1:0];
            fetch_valid[1] = entry_valid[other_entry];
            fetch_first[1] = entry_first[other_entry];
            fetch_last[1] = entry_last[other_entry] & (entry_end[other_entry] == 5'd0);
            fetch_tag[1] = entry_tag[other_entry];
        end else begin
            fetch_symbol[1] = entry_symbols[fetch_entry][2 * following_index +: 2];
            fetch_valid[1] = entry_valid[fetch_entry];
            fetch_first[1] = 1'b0;
            fetch_last[1] = entry_last[fetch_entry] & (following_index == entry_end[fetch_entry]);
            fetch_tag[1] = entry_tag[fetch_entry];
        end
    end

    // Window of symbols n and n+1
    logic [1:0] window_symbol [2];
    logic [1:0] window_first_flag;
    logic [1:0] window_tag_flag;
    logic [1:0] remain;
    logic [1:0] take;

    assign remain = (window_valid[1] ? 2'd2 : {1'b0, window_valid[0]}) - issue_count;

    always_comb begin
        case (remain)
            2'd0:    take = fetch_valid[1] ? 2'd2 : {1'b0, fetch_valid[0]};
            2'd1:    take = {1'b0, fetch_valid[0]};
            default: take = 2'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 2'b00;
        end else begin
            window_valid[0] <= (remain != 2'd0) | fetch_valid[0];
            window_valid[1] <= (remain == 2'd2) | ((remain == 2'd1) & fetch_valid[0]) | ((remain == 2'd0) & fetch_valid[1]);
        end
    end

    always_ff @(posedge clk) begin
        case (remain)
            2'd0: begin
                window_symbol[0] <= fetch_symbol[0];
                window_first_flag[0] <= fetch_first[0];
                window_last[0] <= fetch_last[0];
                window_tag_flag[0] <= fetch_tag[0];
                window_symbol[1] <= fetch_symbol[1];
                window_first_flag[1] <= fetch_first[1];
                window_last[1] <= fetch_last[1];
                window_tag_flag[1] <= fetch_tag[1];
            end
            2'd1: begin
                if (issue_count[0]) begin
                    window_symbol[0] <= window_symbol[1];
                    window_first_flag[0] <= window_first_flag[1];
                    window_last[0] <= window_last[1];
                    window_tag_flag[0] <= window_tag_flag[1];
                end
                window_symbol[1] <= fetch_symbol[0];
                window_first_flag[1] <= fetch_first[0];
                window_last[1] <= fetch_last[0];
                window_tag_flag[1] <= fetch_tag[0];
            end
            default: begin
            end
        endcase
    end

    assign window_symbols = {window_symbol[1], window_symbol[0]};
    assign window_first = window_first_flag[0];
    assign window_tag = window_tag_flag[0];

    // Shift issued symbols into the history, clearing it at a block end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_history <= 10'd0;
        end else if (issue_count == 2'd1) begin
            window_history <= window_last[0] ? 10'd0 : {window_symbol[0], window_history[9:2]};
        end else if (issue_count == 2'd2) begin
            window_history <= window_last[1] ? 10'd0 : {window_symbol[1], window_symbol[0], window_history[9:4]};
        end
    end

    // Advance the fetch position and free the beats left behind
    logic       fetch_entry_next;
    logic [4:0] fetch_index_next;

    always_comb begin
        fetch_entry_next = fetch_entry;
        fetch_index_next = fetch_index;
        entry_free = 2'b00;
        if (take == 2'd1) begin
            if (fetch_at_end) begin
                fetch_entry_next = other_entry;
                fetch_index_next = 5'd0;
                entry_free[fetch_entry] = 1'b1;
            end else begin
                fetch_index_next = following_index;
            end
        end else if (take == 2'd2) begin
            if (fetch_at_end) begin
                entry_free[fetch_entry] = 1'b1;
                if (entry_end[other_entry] == 5'd0) begin
                    fetch_index_next = 5'd0;
                    entry_free[other_entry] = 1'b1;
                end else begin
                    fetch_entry_next = other_entry;
                    fetch_index_next = 5'd1;
                end
            end else if (following_index == entry_end[fetch_entry]) begin
                fetch_entry_next = other_entry;
                fetch_index_next = 5'd0;
                entry_free[fetch_entry] = 1'b1;
            end else begin
                fetch_index_next = fetch_index + 5'd2;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_entry <= 1'b0;
            fetch_index <= 5'd0;
        end else begin
            fetch_entry <= fetch_entry_next;
            fetch_index <= fetch_index_next;
        end
    end

    // Mark written and freed entries
    logic [1:0] entry_valid_next;

    always_comb begin
        entry_valid_next = entry_valid & ~entry_free;
        if (beat_accept) begin
            entry_valid_next[write_entry] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
        end else begin
            entry_valid <= entry_valid_next;
        end
    end

    // Accept a beat only while an entry is free
    logic ready_next;

    assign ready_next = clear_done & ~(&entry_valid_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_sym_tready <= 1'b0;
        end else begin
            s_sym_tready <= ready_next;
        end
    end

endmodule
