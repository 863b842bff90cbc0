// Proof that coding_lane only multiplies operands under which mutant 14 cannot change the quotient
//
// The lane's inputs, the reverse buffer's records, the clock and the reset pin are free in every step
// (multiclock), after a first reset over two clock edges, with scan_en low. The lane's reset comes from the
// pin through the block's reset synchronizer with test_mode low, as in functional operation, so each reset
// spans two clock edges at least. While the lane is in reset its gate is open and what it multiplies is
// replaced, after the reset, by the three fresh slots with which return_unpacker first fills the state ring.
//
// The reciprocal port follows a table of any contents with entry 0 at 0, as the filler writes it: in the cycle
// after a read, its data is the entry of the address read, as the slices give it once the fill is done
// (s_ret takes no record before that). Whenever the lane is out of reset after the first edge, the operands at
// the renormalize stage, from which the divide stage takes its rows and shift, are then of one of two kinds:
//   - a reciprocal of 0, with any shift, or
//   - a frequency f of 1 to 1023 with shift ceil(log2 f), the table's entry f, and a state below f * 2^22.
// With the table of the specification, product_margin.py shows that for both kinds the product stays more
// than 2^24 below a multiple of 2^(32+s), and product.sby that mutant 14 changes the quotient only within 8
// of one.

module lane_operands (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        lane_enable,
    input  logic        buffer_write,
    input  logic [8:0]  buffer_write_address,
    input  logic [31:0] buffer_write_record,
    input  logic [8:0]  read_address,
    input  logic        read_valid,
    input  logic        read_fresh,
    input  logic        read_flush,
    input  logic [31:0] reciprocal_data
);

    logic        lane_reset_n;
    logic        reciprocal_enable;
    logic [9:0]  reciprocal_address;
    logic        word_valid;
    logic [15:0] word;
    logic        flush;
    logic [31:0] flush_state;

    reset_synchronizer u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .rst_n_out (lane_reset_n)
    );

    coding_lane u_lane (
        .clk                  (clk),
        .rst_n                (lane_reset_n),
        .scan_en              (scan_en),
        .lane_enable          (lane_enable),
        .buffer_write         (buffer_write),
        .buffer_write_address (buffer_write_address),
        .buffer_write_record  (buffer_write_record),
        .read_address         (read_address),
        .read_valid           (read_valid),
        .read_fresh           (read_fresh),
        .read_flush           (read_flush),
        .reciprocal_enable    (reciprocal_enable),
        .reciprocal_address   (reciprocal_address),
        .reciprocal_data      (reciprocal_data),
        .word_valid           (word_valid),
        .word                 (word),
        .flush                (flush),
        .flush_state          (flush_state)
    );

    // ceil(log2 f), and 10 for frequency 0 as the lane forms it
    function automatic logic [3:0] shift_of(input logic [9:0] frequency);
        logic [3:0] shift;
        shift = 4'd0;
        for (int i = 0; i < 10; i++) begin
            if (frequency > (10'd1 << i)) begin
                shift = 4'(i + 1);
            end
        end
        return (frequency == 10'd0) ? 4'd10 : shift;
    endfunction

    // Count the first clock edges
    logic [1:0] edges = 2'd0;

    always_ff @(posedge clk) begin
        if (edges != 2'd3) begin
            edges <= edges + 2'd1;
        end
    end

    // Functional operation: scan_en low, as sign-off's [[inserted]] holds it
    always_comb begin
        if (edges < 2'd2) begin
            assume (!rst_n);
        end
        assume (!scan_en);
    end

    // The table's slices: a table of any contents, which nothing writes, with entry 0 at 0; the data of a
    // read comes in the next cycle
    logic [31:0] table_entries [1024];
    logic        table_read;
    logic [9:0]  table_address;

    always_comb begin
        assume (table_entries[0] == 32'd0);
    end

    always_ff @(posedge clk) begin
        table_read <= reciprocal_enable;
        table_address <= reciprocal_address;
    end

    always_comb begin
        if (table_read) begin
            assume (reciprocal_data == table_entries[table_address]);
        end
    end

    // The operands of the multiply
    always_comb begin
        if (edges != 2'd0 && lane_reset_n) begin
            assert (u_lane.renorm_reciprocal == 32'd0
                    || (u_lane.renorm_frequency != 10'd0
                        && u_lane.renorm_shift == shift_of(u_lane.renorm_frequency)
                        && u_lane.renorm_reciprocal == table_entries[u_lane.renorm_frequency]
                        && (u_lane.renorm_emit || u_lane.renorm_fresh)));
            assert (u_lane.renorm_reciprocal == 32'd0 || u_lane.renormalized < ({22'd0, u_lane.renorm_frequency} << 22));
        end
    end

    // The lookup stage and the reciprocal held across a stall
    always_comb begin
        if (edges != 2'd0 && lane_reset_n) begin
            if (u_lane.lookup_read) begin
                assert (u_lane.lookup_shift == shift_of(u_lane.lookup_frequency));
                assert (u_lane.lookup_emit || u_lane.lookup_fresh);
                assert (u_lane.reciprocal_read_done || u_lane.reciprocal_hold == table_entries[u_lane.lookup_frequency]);
                assert (!u_lane.reciprocal_read_done || (table_read && table_address == u_lane.lookup_frequency));
            end
        end
    end

    // Reachable: a real record with a nonzero reciprocal is renormalized with a word out, and one is held
    // across a stall
    always_comb begin
        cover (edges == 2'd3 && u_lane.renorm_reciprocal != 32'd0 && word_valid);
        cover (edges == 2'd3 && u_lane.lookup_read && !u_lane.reciprocal_read_done && !lane_enable);
    end

endmodule
