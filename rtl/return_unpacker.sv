// Record return unpacker

module return_unpacker #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fill_done,
    input  logic [63:0] s_ret_tdata,
    input  logic        s_ret_tlast,
    input  logic        s_ret_tvalid,
    output logic        s_ret_tready,
    output logic        buffer_write,
    output logic [8:0]  buffer_write_address,
    output logic [31:0] buffer_write_record0,
    output logic [31:0] buffer_write_record1,
    input  logic        merger_room,
    output logic        lane_enable,
    output logic [8:0]  read_address,
    output logic        read_valid,
    output logic        read_fresh,
    output logic        read_flush
);

    localparam int REGION_BITS = (LANES == 2) ? 2 : 1;
    localparam int REGIONS = 1 << REGION_BITS;
    localparam int OFFSET_BITS = 9 - REGION_BITS;
    localparam int RING = 6 / LANES;

    // A slot reaches the renormalize stage four slots after it leaves here,
    // so a flush is followed by four more slots to push it there.
    localparam int DRAIN = 4;

    localparam int FIRST_BIT = 20;
    localparam int PAD_BIT = 22;

    // register the return port
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_valid;

    // With one lane a beat is written in two cycles, and the port register
    // keeps it for the second one because s_ret_tready is low in between.
    always_ff @(posedge clk) begin
        if (LANES == 2 || s_ret_tready) begin
            beat_data <= s_ret_tdata;
            beat_last <= s_ret_tlast;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= s_ret_tvalid & s_ret_tready;
        end
    end

    // region bookkeeping
    logic [REGION_BITS-1:0] fill_region;
    logic [OFFSET_BITS-1:0] fill_offset;
    logic                   fill_end;
    logic                   second_phase;
    logic [REGIONS-1:0]     region_full;
    logic [REGIONS-1:0]     region_end;
    logic [OFFSET_BITS-1:0] region_top [REGIONS];

    logic                   write;
    logic                   chunk_close;
    logic [OFFSET_BITS-1:0] chunk_top;
    logic                   chunk_end;

    // write each beat into the region being filled
    if (LANES == 2) begin : g_write
        assign write = beat_valid;
        assign chunk_close = beat_valid & beat_last;
        assign chunk_top = fill_offset;
        assign buffer_write_record0 = beat_data[31:0];
        assign buffer_write_record1 = beat_data[63:32];
    end else begin : g_write
        logic pad_second;

        assign pad_second = beat_data[32+PAD_BIT];
        assign write = beat_valid | (second_phase & ~pad_second);
        assign chunk_close = second_phase & beat_last;
        assign chunk_top = pad_second ? fill_offset - 1'b1 : fill_offset;
        assign buffer_write_record0 = second_phase ? beat_data[63:32] : beat_data[31:0];
        assign buffer_write_record1 = '0;
    end

    assign buffer_write = write;
    assign buffer_write_address = {fill_region, fill_offset};
    assign chunk_end = fill_end | (beat_valid & beat_data[FIRST_BIT]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_phase <= 1'b0;
        end else begin
            second_phase <= (LANES == 1) & beat_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_region <= '0;
            fill_offset <= '0;
            fill_end <= 1'b0;
        end else if (chunk_close) begin
            fill_region <= fill_region + 1'b1;
            fill_offset <= '0;
            fill_end <= 1'b0;
        end else begin
            if (write) begin
                fill_offset <= fill_offset + 1'b1;
            end
            fill_end <= chunk_end;
        end
    end

    always_ff @(posedge clk) begin
        if (chunk_close) begin
            region_top[fill_region] <= chunk_top;
        end
    end

    // track full regions
    logic                   slot_full;
    logic                   slot_last;
    logic [REGIONS-1:0]     close_mask;
    logic [REGIONS-1:0]     free_mask;
    logic [REGIONS-1:0]     full_next;
    logic [REGION_BITS-1:0] fill_region_next;

    assign close_mask = chunk_close ? REGIONS'(1) << fill_region : '0;
    assign free_mask = (lane_enable & slot_last) ? REGIONS'(1) << read_address[8:OFFSET_BITS] : '0;
    assign full_next = (region_full | close_mask) & ~free_mask;
    assign fill_region_next = fill_region + REGION_BITS'(chunk_close);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_full <= '0;
            region_end <= '0;
        end else begin
            region_full <= full_next;
            if (chunk_close) begin
                region_end[fill_region] <= chunk_end;
            end
        end
    end

    // accept a beat only if its region is sure to be free
    logic                   ready_next;
    logic [REGION_BITS-1:0] following_region;

    assign following_region = fill_region_next + 1'b1;

    // With two lanes the beat arriving in this cycle is not yet visible and may
    // close the chunk, so the region after it must be free as well.
    if (LANES == 2) begin : g_ready
        assign ready_next = fill_done & ~full_next[fill_region_next] & ~full_next[following_region];
    end else begin : g_ready
        logic [REGION_BITS-1:0] target_region;

        assign target_region = (beat_valid & beat_last) ? following_region : fill_region_next;
        assign ready_next = fill_done & ~s_ret_tready & ~full_next[target_region];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_ret_tready <= 1'b0;
        end else begin
            s_ret_tready <= ready_next;
        end
    end

    // read sequencer
    logic [REGION_BITS-1:0] read_region;
    logic [OFFSET_BITS-1:0] read_offset;
    logic                   reading;
    logic [2:0]             init_count;
    logic [3:0]             flush_count;
    logic                   flush_slot;

    logic                   load;
    logic [OFFSET_BITS-1:0] offset_now;
    logic                   region_last;
    logic                   block_last;
    logic                   record_ready;

    assign load = lane_enable | ~slot_full;
    assign offset_now = reading ? read_offset : region_top[read_region];
    assign region_last = offset_now == '0;
    assign block_last = region_last & region_end[read_region];

    // A block must code without bubbles, or its records would meet the wrong
    // states. During a flush its first region therefore starts only if it can
    // cover every remaining flush and drain slot, so it also never ends there.
    logic flush_covered;

    assign flush_slot = flush_count > 4'(DRAIN);
    assign flush_covered = (flush_count == '0) | (OFFSET_BITS'(flush_count - 1'b1) <= region_top[read_region]);
    assign record_ready = region_full[read_region] & (reading | flush_covered);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_full <= 1'b0;
            slot_last <= 1'b0;
            read_address <= '0;
            read_valid <= 1'b0;
            read_fresh <= 1'b0;
            read_flush <= 1'b0;
            read_region <= '0;
            read_offset <= '0;
            reading <= 1'b0;
            init_count <= 3'(RING);
            flush_count <= '0;
        end else if (load) begin
            slot_last <= 1'b0;
            read_valid <= 1'b0;
            if (init_count != '0) begin
                // fill the state ring with 2^16 after reset
                slot_full <= 1'b1;
                read_fresh <= 1'b1;
                read_flush <= 1'b0;
                init_count <= init_count - 1'b1;
            end else if (record_ready) begin
                // issue the next record, highest entry first
                slot_full <= 1'b1;
                slot_last <= region_last;
                read_address <= {read_region, offset_now};
                read_valid <= 1'b1;
                read_fresh <= flush_slot;
                read_flush <= flush_slot;
                if (block_last) begin
                    flush_count <= 4'(RING + DRAIN);
                end else if (flush_count != '0) begin
                    flush_count <= flush_count - 1'b1;
                end
                if (region_last) begin
                    read_region <= read_region + 1'b1;
                    reading <= 1'b0;
                end else begin
                    read_offset <= offset_now - 1'b1;
                    reading <= 1'b1;
                end
            end else if (flush_count != '0) begin
                // flush a state or drain with a bubble
                slot_full <= 1'b1;
                read_fresh <= flush_slot;
                read_flush <= flush_slot;
                flush_count <= flush_count - 1'b1;
            end else begin
                slot_full <= 1'b0;
                read_fresh <= 1'b0;
                read_flush <= 1'b0;
            end
        end
    end

    // advance the lanes while a slot waits and the merger has room
    logic slot_full_next;

    always_comb begin
        slot_full_next = slot_full;
        if (load) begin
            slot_full_next = (init_count != '0) | record_ready | (flush_count != '0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_enable <= 1'b0;
        end else begin
            lane_enable <= slot_full_next & merger_room;
        end
    end

endmodule
