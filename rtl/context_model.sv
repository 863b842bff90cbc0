// Context model

module context_model (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  window_valid,
    input  logic [3:0]  window_symbols,
    input  logic [9:0]  window_history,
    input  logic        window_tag,
    input  logic        window_first,
    input  logic [1:0]  window_last,
    output logic [1:0]  issue_count,
    input  logic        record_ready,
    output logic [1:0]  record_valid,
    output logic [63:0] record_data,
    output logic        clear_done,
    output logic        event_conflict
);

    localparam logic [31:0] UNIFORM_WORD = {2'b00, 10'd768, 10'd512, 10'd256};

    // Move one cumulative count toward its bound
    // (C-k)>>4 is taken as (C>>4) less the bit [C mod 16 < k], and the rising
    // side alike, so the correction stays in the low nibble. The new count is
    // then {C[9:4], low} + {4{falling}, ~C[9:4]} + falling, formed as carry-select
    // so that the correction and the low carry run beside the upper sum.
    function automatic logic [9:0] moved_count(
        input logic [9:0] count,
        input logic [1:0] k,
        input logic       falling
    );
        logic [3:0] low;
        logic [3:0] low_fixed;
        logic [4:0] low_sum;
        logic [5:0] high_sum;
        logic [5:0] high_sum_carry;
        low = count[3:0];
        if (falling) begin
            low_fixed = low + 4'(low < 4'(k));
        end else begin
            low_fixed = low - 4'(low > 4'(k) + 4'd12);
        end
        low_sum = {1'b0, low_fixed} + {1'b0, ~count[7:4]} + 5'(falling);
        high_sum = count[9:4] + {{4{falling}}, ~count[9:8]};
        high_sum_carry = count[9:4] + {{4{falling}}, ~count[9:8]} + 6'd1;
        return {low_sum[4] ? high_sum_carry : high_sum, low_sum[3:0]};
    endfunction

    // Sweep the uniform word into every bank after reset
    logic [8:0] clear_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_address <= 9'd0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_address <= clear_address + 9'd1;
            clear_done <= &clear_address;
        end
    end

    // Form the contexts of symbols n and n+1
    logic [1:0] issue_bank [2];
    logic [3:0] issue_bank_onehot [2];
    logic [8:0] issue_address [2];

    assign issue_bank[0] = window_history[9:8] ^ window_history[7:6] ^ window_history[5:4] ^ window_history[3:2] ^ window_history[1:0];
    assign issue_bank[1] = window_symbols[1:0] ^ window_history[9:8] ^ window_history[7:6] ^ window_history[5:4] ^ window_history[3:2];
    assign issue_address[0] = {window_tag, window_history[9:2]};
    assign issue_address[1] = {window_tag, window_symbols[1:0], window_history[9:4]};

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            issue_bank_onehot[j] = 4'b0001 << issue_bank[j];
        end
    end

    // Issue a pair unless it shares a bank or crosses a block end
    logic       pair_available;
    logic       bank_conflict;
    logic [1:0] issue_valid;

    assign pair_available = window_valid[0] & window_valid[1] & ~window_last[0];
    assign bank_conflict = issue_bank[0] == issue_bank[1];
    assign issue_valid[0] = record_ready & window_valid[0];
    assign issue_valid[1] = record_ready & pair_available & ~bank_conflict;
    assign issue_count = {issue_valid[1], issue_valid[0] & ~issue_valid[1]};
    assign event_conflict = record_ready & pair_available & bank_conflict;

    // Read stage registers
    logic       read_valid [2];
    logic [8:0] read_address [2];
    logic [3:0] read_bank [2];
    logic [1:0] read_symbol [2];
    logic [2:0] read_falling [2];
    logic [3:0] select_bank [2];
    logic       read_first;
    logic [1:0] read_last;

    // Update stage registers
    logic        update_valid [2];
    logic [8:0]  update_address [2];
    logic [3:0]  update_bank [2];
    logic [31:0] update_word [2];
    logic [31:0] bypass_word [2];

    // Compare with the contexts issued one and two cycles ago
    logic [1:0] hit_recent [2];
    logic [1:0] hit_older [2];
    logic [3:0] select_bank_next [2];
    logic [1:0] select_older_next [2];

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            for (int k = 0; k < 2; k++) begin
                hit_recent[j][k] = read_valid[k] & (|(read_bank[k] & issue_bank_onehot[j])) & (read_address[k] == issue_address[j]);
                hit_older[j][k] = update_valid[k] & (|(update_bank[k] & issue_bank_onehot[j])) & (update_address[k] == issue_address[j]);
            end
            select_older_next[j] = (|hit_recent[j]) ? 2'b00 : hit_older[j];
            select_bank_next[j] = ((|hit_recent[j]) | (|hit_older[j])) ? 4'b0000 : issue_bank_onehot[j];
        end
    end

    // Drive the read ports, skipping any read that a bypass replaces
    logic [3:0] bank_read_enable;
    logic [8:0] bank_read_address [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_read_enable[b] = (issue_valid[0] & select_bank_next[0][b]) | (issue_valid[1] & select_bank_next[1][b]);
            bank_read_address[b] = issue_bank_onehot[0][b] ? issue_address[0] : issue_address[1];
        end
    end

    // Register the issued symbols
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid[0] <= 1'b0;
            read_valid[1] <= 1'b0;
        end else begin
            read_valid[0] <= issue_valid[0];
            read_valid[1] <= issue_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            read_address[j] <= issue_address[j];
            read_bank[j] <= issue_bank_onehot[j];
            select_bank[j] <= select_bank_next[j];
        end
        read_symbol[0] <= window_symbols[1:0];
        read_symbol[1] <= window_symbols[3:2];
        read_falling[0] <= {window_symbols[1:0] == 2'd3, window_symbols[1], window_symbols[1:0] != 2'd0};
        read_falling[1] <= {window_symbols[3:2] == 2'd3, window_symbols[3], window_symbols[3:2] != 2'd0};
        read_first <= window_first;
        read_last <= window_last;
    end

    // Select the word from a bank or from the bypass register
    logic [31:0] bank_read_data [4];
    logic [31:0] selected_word [2];
    logic [31:0] moved_word [2];

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            selected_word[j] = bypass_word[j];
            for (int b = 0; b < 4; b++) begin
                selected_word[j] = selected_word[j] | (bank_read_data[b] & {32{select_bank[j][b]}});
            end
        end
    end

    // Update the distribution, passing the spare bits through
    always_comb begin
        for (int j = 0; j < 2; j++) begin
            moved_word[j][31:30] = selected_word[j][31:30];
            moved_word[j][29:20] = moved_count(selected_word[j][29:20], 2'd3, read_falling[j][2]);
            moved_word[j][19:10] = moved_count(selected_word[j][19:10], 2'd2, read_falling[j][1]);
            moved_word[j][9:0] = moved_count(selected_word[j][9:0], 2'd1, read_falling[j][0]);
        end
    end

    // Register the updates and the words for the records
    logic [29:0] record_word [2];
    logic [1:0]  record_symbol [2];
    logic        record_first;
    logic [1:0]  record_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid[0] <= 1'b0;
            update_valid[1] <= 1'b0;
            record_valid <= 2'b00;
        end else begin
            update_valid[0] <= read_valid[0];
            update_valid[1] <= read_valid[1];
            record_valid <= {read_valid[1], read_valid[0]};
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            update_address[j] <= read_address[j];
            update_bank[j] <= read_bank[j];
            update_word[j] <= moved_word[j];
            record_word[j] <= selected_word[j][29:0];
            record_symbol[j] <= read_symbol[j];
        end
        record_first <= read_first;
        record_last <= read_last;
    end

    // Pick the bypass word for the next read cycle
    // The t-1 source is the update being formed in this cycle and the t-2
    // source is the update register, so the selection is done here, ahead of
    // the read data, and the read cycle only merges one register with the banks.
    logic [31:0] bypass_word_next [2];

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            bypass_word_next[j] = 32'd0;
            for (int k = 0; k < 2; k++) begin
                bypass_word_next[j] = bypass_word_next[j] | (moved_word[k] & {32{hit_recent[j][k]}});
                bypass_word_next[j] = bypass_word_next[j] | (update_word[k] & {32{select_older_next[j][k]}});
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            bypass_word[j] <= bypass_word_next[j];
        end
    end

    // Write back the updates, or the uniform word during the clear sweep
    logic [3:0]  bank_write_enable;
    logic [8:0]  bank_write_address [4];
    logic [31:0] bank_write_data [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (!clear_done) begin
                bank_write_enable[b] = 1'b1;
                bank_write_address[b] = clear_address;
                bank_write_data[b] = UNIFORM_WORD;
            end else begin
                bank_write_enable[b] = (update_valid[0] & update_bank[0][b]) | (update_valid[1] & update_bank[1][b]);
                bank_write_address[b] = update_bank[0][b] ? update_address[0] : update_address[1];
                bank_write_data[b] = update_bank[0][b] ? update_word[0] : update_word[1];
            end
        end
    end

    // Form the records
    logic [9:0]  record_cum [2];
    logic [10:0] record_upper [2];
    logic [10:0] record_freq [2];

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            case (record_symbol[j])
                2'd0: begin
                    record_cum[j] = 10'd0;
                    record_upper[j] = {1'b0, record_word[j][9:0]};
                end
                2'd1: begin
                    record_cum[j] = record_word[j][9:0];
                    record_upper[j] = {1'b0, record_word[j][19:10]};
                end
                2'd2: begin
                    record_cum[j] = record_word[j][19:10];
                    record_upper[j] = {1'b0, record_word[j][29:20]};
                end
                default: begin
                    record_cum[j] = record_word[j][29:20];
                    record_upper[j] = 11'd1024;
                end
            endcase
            record_freq[j] = record_upper[j] - {1'b0, record_cum[j]};
        end
    end

    assign record_data[31:0] = {9'd0, 1'b0, record_last[0], record_first, record_freq[0][9:0], record_cum[0]};
    assign record_data[63:32] = {9'd0, 1'b0, record_last[1], 1'b0, record_freq[1][9:0], record_cum[1]};

    // Banks
    sram_512x32 u_bank0 (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (bank_write_enable[0]),
        .port0_write      (1'b1),
        .port0_mask       (4'hF),
        .port0_address    (bank_write_address[0]),
        .port0_write_data (bank_write_data[0]),
        .port0_read_data  (),
        .port1_enable     (bank_read_enable[0]),
        .port1_address    (bank_read_address[0]),
        .port1_read_data  (bank_read_data[0])
    );

    sram_512x32 u_bank1 (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (bank_write_enable[1]),
        .port0_write      (1'b1),
        .port0_mask       (4'hF),
        .port0_address    (bank_write_address[1]),
        .port0_write_data (bank_write_data[1]),
        .port0_read_data  (),
        .port1_enable     (bank_read_enable[1]),
        .port1_address    (bank_read_address[1]),
        .port1_read_data  (bank_read_data[1])
    );

    sram_512x32 u_bank2 (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (bank_write_enable[2]),
        .port0_write      (1'b1),
        .port0_mask       (4'hF),
        .port0_address    (bank_write_address[2]),
        .port0_write_data (bank_write_data[2]),
        .port0_read_data  (),
        .port1_enable     (bank_read_enable[2]),
        .port1_address    (bank_read_address[2]),
        .port1_read_data  (bank_read_data[2])
    );

    sram_512x32 u_bank3 (
        .clk              (clk),
        .scan_en          (scan_en),
        .port0_enable     (bank_write_enable[3]),
        .port0_write      (1'b1),
        .port0_mask       (4'hF),
        .port0_address    (bank_write_address[3]),
        .port0_write_data (bank_write_data[3]),
        .port0_read_data  (),
        .port1_enable     (bank_read_enable[3]),
        .port1_address    (bank_read_address[3]),
        .port1_read_data  (bank_read_data[3])
    );

endmodule
