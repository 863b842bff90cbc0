// Record packer

module record_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  record_valid,
    input  logic [63:0] record_data,
    output logic        record_ready,
    output logic [63:0] m_rec_tdata,
    output logic        m_rec_tlast,
    output logic        m_rec_tvalid,
    input  logic        m_rec_tready
);

    // Queue depth and the fill level up to which the model may issue.
    // The model issues three cycles ahead of the queue write and one cycle
    // can add two beats, so four entries stay free for records in flight.
    // While m_rec_tready is high the queue holds at most one beat.
    localparam int DEPTH = 5;
    localparam int READY_LEVEL = 1;

    localparam logic [22:0] PAD_RECORD = 23'h40_0000;

    // Records carry no information above bit 22
    logic [22:0] record [2];

    assign record[0] = record_data[22:0];
    assign record[1] = record_data[54:32];

    // Pair the records of a block, holding an even record until its partner
    logic        pending_valid;
    logic [22:0] pending_record;
    logic [45:0] beat [2];
    logic [1:0]  beat_count;
    logic        pending_valid_next;

    always_comb begin
        beat[1] = {PAD_RECORD, record[1]};
        if (pending_valid) begin
            beat[0] = {record[0], pending_record};
            beat_count = !record_valid[0] ? 2'd0 : (record_valid[1] & record[1][21]) ? 2'd2 : 2'd1;
            pending_valid_next = !record_valid[0] | (record_valid[1] & ~record[1][21]);
        end else begin
            beat[0] = record_valid[1] ? {record[1], record[0]} : {PAD_RECORD, record[0]};
            beat_count = {1'b0, record_valid[0] & (record_valid[1] | record[0][21])};
            pending_valid_next = record_valid[0] & ~record_valid[1] & ~record[0][21];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= pending_valid_next;
        end
    end

    // Hold the record that waits for its partner
    always_ff @(posedge clk) begin
        if (record_valid[0]) begin
            pending_record <= pending_valid ? record[1] : record[0];
        end
    end

    // Beat queue
    logic [45:0] queue [DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  write_pointer_second;
    logic [2:0]  read_pointer;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic        port_free;
    logic        queue_pop;
    logic        queue_bypass;
    logic        queue_advance;

    function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
        return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
    endfunction

    assign write_pointer_second = next_pointer(write_pointer);

    always_ff @(posedge clk) begin
        if (beat_count != 2'd0) begin
            queue[write_pointer] <= beat[0];
        end
        if (beat_count == 2'd2) begin
            queue[write_pointer_second] <= beat[1];
        end
    end

    // Load the port register from the queue head, or from the new beat when
    // the queue is empty. The new beat is still written and counts as read.
    assign port_free = ~m_rec_tvalid | m_rec_tready;
    assign queue_pop = (queue_count != 3'd0) & port_free;
    assign queue_bypass = (queue_count == 3'd0) & port_free & (beat_count != 2'd0);
    assign queue_advance = queue_pop | queue_bypass;
    assign queue_count_next = queue_count + 3'(beat_count) - 3'(queue_advance);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            queue_count <= 3'd0;
            record_ready <= 1'b0;
        end else begin
            if (beat_count == 2'd1) begin
                write_pointer <= write_pointer_second;
            end else if (beat_count == 2'd2) begin
                write_pointer <= next_pointer(write_pointer_second);
            end
            if (queue_advance) begin
                read_pointer <= next_pointer(read_pointer);
            end
            queue_count <= queue_count_next;
            record_ready <= queue_count_next <= 3'(READY_LEVEL);
        end
    end

    // Port register
    logic [45:0] head;
    logic [45:0] port_beat;

    assign head = queue[read_pointer];
    assign port_beat = queue_pop ? head : beat[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_rec_tdata <= 64'd0;
            m_rec_tlast <= 1'b0;
            m_rec_tvalid <= 1'b0;
        end else if (queue_advance) begin
            m_rec_tdata <= {9'd0, port_beat[45:23], 9'd0, port_beat[22:0]};
            m_rec_tlast <= port_beat[44] | port_beat[21];
            m_rec_tvalid <= 1'b1;
        end else if (m_rec_tready) begin
            m_rec_tvalid <= 1'b0;
        end
    end

endmodule
