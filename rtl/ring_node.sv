// Register ring node

module ring_node #(
    parameter logic [5:0] RING_NODE_ID = 6'h0A
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    input  logic        core_ready,
    output logic        request,
    output logic        request_write,
    output logic [7:0]  request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    localparam logic [1:0] TYPE_REPLY = 2'b10;
    localparam logic [1:0] TYPE_ERROR = 2'b11;
    localparam logic [2:0] WRITE_LENGTH = 3'd6;
    localparam logic [2:0] READ_LENGTH = 3'd2;
    localparam logic [2:0] LAST_REPLY_BYTE = 3'd5;
    localparam logic [2:0] LONG_PACKET = 3'd7;

    typedef enum logic [2:0] {
        IDLE,
        LAUNCH,
        REQUEST,
        RELEASE,
        REPLY
    } state_t;

    state_t      state;
    logic        in_valid;
    logic [7:0]  in_data;
    logic [2:0]  byte_index;
    logic        forward_packet;
    logic        accept_packet;
    logic        header;
    logic        own_request;
    logic        forward_byte;
    logic        packet_end;
    logic        request_complete;
    logic        acknowledge_sync;
    logic        core_ready_sync;
    logic        reply_error;
    logic [2:0]  reply_count;
    logic        reply_start;
    logic        sending;
    logic        out_reply;
    logic        reply_active;
    logic [7:0]  reply_byte;

    // Synchronize the acknowledge and the core state
    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_core_ready_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    // Register the ring input
    // The valid flag resets high and the byte index into a long packet, so the
    // node starts inside a dropped packet and reads nothing as a header until
    // it has sampled a real idle cycle.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b1;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // Decode the header
    assign header = in_valid && (byte_index == 3'd0);
    assign own_request = !in_data[7] && (in_data[5:0] == RING_NODE_ID);

    // Track the position in the packet
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_index <= LONG_PACKET;
        end else if (!in_valid) begin
            byte_index <= 3'd0;
        end else if (byte_index != LONG_PACKET) begin
            byte_index <= byte_index + 3'd1;
        end
    end

    // Classify the packet at its header
    // A packet that starts while a reply is on the output is dropped whole,
    // because the ring has no backpressure and the two cannot share the link.
    // A request for this node is dropped the same way: the state is back at
    // IDLE while the last reply byte is still on the output.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            forward_packet <= 1'b0;
            accept_packet <= 1'b0;
        end else if (header) begin
            forward_packet <= !own_request && !reply_active;
            accept_packet <= own_request && (state == IDLE) && !reply_active;
        end
    end

    assign forward_byte = header ? (!own_request && !reply_active) : (in_valid && forward_packet);

    // Capture the request fields
    // These registers cross to the core and have no reset, so a reset on either
    // side can never change a request that the core may still be taking.
    always_ff @(posedge ring_clk) begin
        if (header && own_request && (state == IDLE) && !reply_active) begin
            request_write <= !in_data[6];
        end
        if (accept_packet && in_valid && (byte_index == 3'd1)) begin
            request_address <= in_data;
        end
        for (int i = 0; i < 4; i++) begin
            if (accept_packet && in_valid && (byte_index == 3'(i + 2))) begin
                request_data[8*i +: 8] <= in_data;
            end
        end
        if ((state == REQUEST) && acknowledge_sync && !request_write) begin
            request_data <= read_data;
        end
    end

    // Detect a complete request for this node
    assign packet_end = !in_valid && (byte_index != 3'd0);
    assign request_complete = accept_packet && packet_end
                              && (byte_index == (request_write ? WRITE_LENGTH : READ_LENGTH));

    // Run the crossing and the reply
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            reply_error <= 1'b0;
            reply_count <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_complete) begin
                        reply_error <= !core_ready_sync;
                        if (core_ready_sync) begin
                            state <= LAUNCH;
                        end else begin
                            state <= REPLY;
                        end
                    end
                end
                LAUNCH: begin
                    if (!acknowledge_sync) begin
                        request <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (acknowledge_sync) begin
                        request <= 1'b0;
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!acknowledge_sync) begin
                        state <= REPLY;
                    end
                end
                // REPLY; an unused code, which only a scan shift can load, stays
                // until a ring reset, since sending needs the REPLY code
                default: begin
                    if (sending) begin
                        if (reply_count == LAST_REPLY_BYTE) begin
                            reply_count <= 3'd0;
                            state <= IDLE;
                        end else begin
                            reply_count <= reply_count + 3'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Start the reply on an idle input and an idle output
    assign reply_start = (state == REPLY) && (reply_count == 3'd0) && !in_valid && !ring_out_valid;
    assign sending = reply_start || ((state == REPLY) && (reply_count != 3'd0));
    assign reply_active = sending || out_reply;

    // Select the reply byte
    always_comb begin
        case (reply_count)
            3'd0: reply_byte = {reply_error ? TYPE_ERROR : TYPE_REPLY, RING_NODE_ID};
            3'd1: reply_byte = request_address;
            3'd2: reply_byte = reply_error ? 8'h00 : request_data[7:0];
            3'd3: reply_byte = reply_error ? 8'h00 : request_data[15:8];
            3'd4: reply_byte = reply_error ? 8'h00 : request_data[23:16];
            default: reply_byte = reply_error ? 8'h00 : request_data[31:24];
        endcase
    end

    // Drive the ring output
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'h00;
            out_reply <= 1'b0;
        end else begin
            ring_out_valid <= forward_byte || sending;
            ring_out_data <= sending ? reply_byte : (forward_byte ? in_data : 8'h00);
            out_reply <= sending;
        end
    end

endmodule
