// Encoder testbench

`timescale 1ns/1ps

module rans_enc_tb;
  import rans_ref_pkg::*;

  // The bench cannot read the design's parameters, so it states the lane count here. The one-lane
  // test (tests/one_lane.sh) defines BENCH_ONE_LANE to build the design and the bench with one lane.
`ifdef BENCH_ONE_LANE
  localparam int LANES = 1;
`else
  localparam int LANES = 2;
`endif
  localparam logic [5:0] NODE = 6'h0A;
  localparam real RING_PERIOD = 50.0;
  localparam int IMAGE_BYTES = 65536;
  localparam int CHUNK_BEATS = 128;
  localparam int CLEAR_CYCLES = 512;
  localparam int FILL_CYCLES_LEAST = 1023 * 16;
  localparam int FILL_CYCLES_MOST = 25000;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_REVISION = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [7:0] REG_COUNT_CONTROL = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_COUNTERS = 8'h10;
  localparam int COUNTERS = 7;
  localparam int SYMBOLS_IN = 0;
  localparam int BLOCKS_IN = 1;
  localparam int CONFLICT_CYCLES = 2;
  localparam int RECORDS_OUT = 3;
  localparam int RECORDS_BACK = 4;
  localparam int WORDS_OUT = 5;
  localparam int STALL_CYCLES = 6;

  // Ring outcomes
  localparam int RING_OK = 0;
  localparam int RING_ERROR = 1;
  localparam int RING_NONE = 2;

  // Clocks
  real core_period = 13.333;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Design ports
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [63:0] s_sym_tdata = 64'd0;
  logic [7:0]  s_sym_tkeep = 8'd0;
  logic [2:0]  s_sym_tuser = 3'd0;
  logic        s_sym_tlast = 1'b0;
  logic        s_sym_tvalid = 1'b0;
  logic        s_sym_tready;
  logic [63:0] m_rec_tdata;
  logic        m_rec_tlast;
  logic        m_rec_tvalid;
  logic        m_rec_tready = 1'b0;
  logic [63:0] s_ret_tdata = 64'd0;
  logic        s_ret_tlast = 1'b0;
  logic        s_ret_tvalid = 1'b0;
  logic        s_ret_tready;
  logic [31:0] m_code_tdata;
  logic [3:0]  m_code_tkeep;
  logic        m_code_tlast;
  logic        m_code_tvalid;
  logic        m_code_tready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

`ifdef BENCH_ONE_LANE
  rans_enc #(.LANES(1)) dut (
`else
  rans_enc dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_sym_tdata(s_sym_tdata),
    .s_sym_tkeep(s_sym_tkeep),
    .s_sym_tuser(s_sym_tuser),
    .s_sym_tlast(s_sym_tlast),
    .s_sym_tvalid(s_sym_tvalid),
    .s_sym_tready(s_sym_tready),
    .m_rec_tdata(m_rec_tdata),
    .m_rec_tlast(m_rec_tlast),
    .m_rec_tvalid(m_rec_tvalid),
    .m_rec_tready(m_rec_tready),
    .s_ret_tdata(s_ret_tdata),
    .s_ret_tlast(s_ret_tlast),
    .s_ret_tvalid(s_ret_tvalid),
    .s_ret_tready(s_ret_tready),
    .m_code_tdata(m_code_tdata),
    .m_code_tkeep(m_code_tkeep),
    .m_code_tlast(m_code_tlast),
    .m_code_tvalid(m_code_tvalid),
    .m_code_tready(m_code_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  generator sequence_random;
  generator source_random;
  generator record_random;
  generator return_random;
  generator code_random;
  generator ring_random;
  int source_gap_percent = 0;
  int record_stall_percent = 0;
  int return_gap_percent = 0;
  int code_stall_percent = 0;
  bit junk_fields = 1'b0;
  bit source_hold = 1'b0;
  bit quiet_progress = 1'b0;

  // Failure report
  longint core_cycle = 0;
  longint ring_cycle = 0;

  bit failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL [%s] at %0t ps, core cycle %0d, ring cycle %0d: %s", test_name, $time, core_cycle, ring_cycle, message);
    $finish;
  endtask

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // Reference models and queues
  context_model source_model;
  context_model decoder_model;
  block source_queue[$];
  block record_queue[$];
  block return_queue[$];
  block code_queue[$];
  block source_block;
  bit source_active = 1'b0;
  int source_beat = 0;
  int blocks_started = 0;
  int blocks_done = 0;
  longint symbols_done = 0;
  int odd_streams = 0;
  int even_streams = 0;

  // Counter mirror
  longint unsigned tally[COUNTERS];
  longint unsigned same_bank_pairs = 0;
  bit counting = 1'b1;
  bit conflicts_exact = 1'b1;
  bit tally_exact = 1'b1;
  logic [31:0] scratch_mirror = 32'd0;

  function automatic void tally_add(int index, int amount);
    if (counting)
      tally[index] += longint'(amount);
  endfunction

  function automatic void tally_clear();
    for (int index = 0; index < COUNTERS; index++)
      tally[index] = 0;
    same_bank_pairs = 0;
    conflicts_exact = 1'b1;
    tally_exact = 1'b1;
  endfunction

  // Reset bookkeeping
  longint core_release_cycle = 0;
  longint symbol_ready_cycle = -1;
  longint return_ready_cycle = -1;
  bit core_started = 1'b0;
  bit ring_started = 1'b0;
  int core_resets = 0;
  int ring_resets = 0;

  // Throughput measurement
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint accepted_symbols = 0;
  longint waiting_cycles = 0;
  longint waiting_symbols = 0;

  // Beat geometry
  function automatic int beats_of(block item);
    return (item.length() + 31) / 32;
  endfunction

  function automatic int beat_symbols(block item, int beat);
    int remaining;
    remaining = item.length() - 32 * beat;
    return remaining > 32 ? 32 : remaining;
  endfunction

  // Start a block by running the reference and expecting its records
  function automatic void start_block(block item);
    item.number = blocks_started;
    blocks_started++;
    source_model.code_block(item);
    encode(item);
    item.received.delete();
    record_queue.push_back(item);
  endfunction

  // Symbol source
  always @(posedge clk) begin : symbol_source
    if (!rst_n) begin
      s_sym_tvalid <= 1'b0;
      source_active = 1'b0;
      source_beat = 0;
    end else begin
      if (s_sym_tvalid && s_sym_tready) begin
        int count;
        count = beat_symbols(source_block, source_beat);
        tally_add(SYMBOLS_IN, count);
        accepted_symbols += count;
        if (first_accept_cycle < 0)
          first_accept_cycle = core_cycle;
        last_accept_cycle = core_cycle;
        source_beat++;
        if (source_beat == beats_of(source_block)) begin
          tally_add(BLOCKS_IN, 1);
          tally_add(CONFLICT_CYCLES, source_block.conflicts);
          if (counting)
            same_bank_pairs += source_block.same_bank_pairs;
          source_active = 1'b0;
          source_beat = 0;
        end
      end

      // Offer the next beat unless one is held
      if (!(s_sym_tvalid && !s_sym_tready)) begin
        if (!source_active && source_queue.size() > 0 && !source_hold) begin
          source_block = source_queue.pop_front();
          source_active = 1'b1;
          start_block(source_block);
        end
        if (source_active && !source_random.chance(source_gap_percent)) begin
          logic [63:0] data;
          logic [7:0] keep;
          logic [2:0] user;
          int count;
          bit last;

          count = beat_symbols(source_block, source_beat);
          last = source_beat == beats_of(source_block) - 1;
          data = junk_fields ? {source_random.word(), source_random.word()} : 64'd0;
          for (int i = 0; i < count; i++)
            data[2 * i +: 2] = source_block.symbols[32 * source_beat + i];
          keep = last ? 8'((1 << ((count + 3) / 4)) - 1) : 8'hFF;
          user = junk_fields ? 3'(source_random.below(8)) : 3'd0;
          if (source_beat == 0)
            user[0] = source_block.tag;
          if (last)
            user[2:1] = 2'(count % 4);
          s_sym_tdata <= data;
          s_sym_tkeep <= keep;
          s_sym_tuser <= user;
          s_sym_tlast <= last;
          s_sym_tvalid <= 1'b1;
        end else begin
          if (source_active && source_beat > 0)
            conflicts_exact = 1'b0;
          s_sym_tvalid <= 1'b0;
          if (junk_fields) begin
            s_sym_tdata <= {source_random.word(), source_random.word()};
            s_sym_tuser <= 3'(source_random.below(8));
          end
        end
      end
    end
  end

  // Ready patterns with bursts
  int record_stall_run = 0;
  int code_stall_run = 0;

  function automatic bit ready_now(generator random, int percent, ref int run);
    if (run > 0) begin
      run--;
      return 1'b0;
    end
    if (percent == 0)
      return 1'b1;
    if (random.chance(percent)) begin
      if (random.chance(6))
        run = random.between(2, 40);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Record sink
  int record_beat = 0;
  logic record_waiting = 1'b0;
  logic [64:0] record_held = 65'd0;

  always @(posedge clk) begin : record_sink
    if (!rst_n) begin
      m_rec_tready <= 1'b0;
      record_beat = 0;
      record_waiting = 1'b0;
      record_stall_run = 0;
    end else begin
      if (record_waiting && !(m_rec_tvalid && {m_rec_tlast, m_rec_tdata} == record_held))
        fail($sformatf("m_rec changed while waiting for ready: held %h, now valid %b %h", record_held, m_rec_tvalid, {m_rec_tlast, m_rec_tdata}));
      if (m_rec_tvalid && m_rec_tready) begin
        block item;
        logic [31:0] low;
        logic [31:0] high;
        bit last;

        if (record_queue.size() == 0) begin
          fail($sformatf("m_rec beat %h with no block in flight", m_rec_tdata));
          record_queue.push_back(new_block(1'b0));
          record_queue[0].records = '{32'd0, 32'd0};
        end
        item = record_queue[0];
        low = item.records[2 * record_beat];
        high = item.records[2 * record_beat + 1];
        last = record_beat == item.padded() / 2 - 1;
        if (m_rec_tdata[31:0] !== low)
          fail($sformatf("block %0d record %0d: expected %h, seen %h", item.number, 2 * record_beat, low, m_rec_tdata[31:0]));
        if (m_rec_tdata[63:32] !== high)
          fail($sformatf("block %0d record %0d: expected %h, seen %h", item.number, 2 * record_beat + 1, high, m_rec_tdata[63:32]));
        if (m_rec_tlast !== last)
          fail($sformatf("block %0d record beat %0d of %0d: m_rec_tlast is %b", item.number, record_beat, item.padded() / 2, m_rec_tlast));
        item.received.push_back(m_rec_tdata[31:0]);
        item.received.push_back(m_rec_tdata[63:32]);
        tally_add(RECORDS_OUT, 2);
        record_beat++;
        if (last) begin
          void'(record_queue.pop_front());
          return_queue.push_back(item);
          code_queue.push_back(item);
          record_beat = 0;
        end
      end
      record_waiting = m_rec_tvalid && !m_rec_tready;
      record_held = {m_rec_tlast, m_rec_tdata};
      m_rec_tready <= ready_now(record_random, record_stall_percent, record_stall_run);
    end
  end

  // Record return, highest chunk first
  block return_block;
  bit return_active = 1'b0;
  int return_chunk = 0;
  int return_beat = 0;

  function automatic int chunk_end(block item, int chunk);
    int beats;
    beats = item.padded() / 2;
    return (CHUNK_BEATS * chunk + CHUNK_BEATS - 1 < beats - 1) ? CHUNK_BEATS * chunk + CHUNK_BEATS - 1 : beats - 1;
  endfunction

  always @(posedge clk) begin : record_return
    if (!rst_n) begin
      s_ret_tvalid <= 1'b0;
      return_active = 1'b0;
    end else begin
      if (s_ret_tvalid && s_ret_tready) begin
        tally_add(RECORDS_BACK, 2);
        if (return_beat == chunk_end(return_block, return_chunk)) begin
          if (return_chunk == 0) begin
            return_active = 1'b0;
          end else begin
            return_chunk--;
            return_beat = CHUNK_BEATS * return_chunk;
          end
        end else begin
          return_beat++;
        end
      end

      // Offer the next beat unless one is held
      if (!(s_ret_tvalid && !s_ret_tready)) begin
        if (!return_active && return_queue.size() > 0) begin
          return_block = return_queue.pop_front();
          return_active = 1'b1;
          return_chunk = (return_block.padded() / 2 - 1) / CHUNK_BEATS;
          return_beat = CHUNK_BEATS * return_chunk;
        end
        if (return_active && !return_random.chance(return_gap_percent)) begin
          s_ret_tdata <= {return_block.received[2 * return_beat + 1], return_block.received[2 * return_beat]};
          s_ret_tlast <= return_beat == chunk_end(return_block, return_chunk);
          s_ret_tvalid <= 1'b1;
        end else begin
          s_ret_tvalid <= 1'b0;
          s_ret_tdata <= {return_random.word(), return_random.word()};
          s_ret_tlast <= return_random.chance(50);
        end
      end
    end
  end

  // Coded word sink, storing beats downward
  logic [7:0] image[IMAGE_BYTES];
  int image_pointer = IMAGE_BYTES;
  int code_beat = 0;
  logic code_waiting = 1'b0;
  logic [36:0] code_held = 37'd0;

  task automatic finish_block(block item);
    logic [15:0] stream[$];
    logic [1:0] decoded[$];
    string problem;
    int words;
    int start;

    words = item.words.size();
    start = image_pointer + (words % 2 == 1 ? 2 : 0);
    for (int k = 0; k < words; k++)
      stream.push_back({image[start + 2 * k + 1], image[start + 2 * k]});
    for (int k = 0; k < words; k++)
      if (stream[k] !== item.words[words - 1 - k])
        fail($sformatf("block %0d image word %0d is %h, expected %h", item.number, k, stream[k], item.words[words - 1 - k]));
    problem = decoder_model.decode(item.tag, item.length(), stream, decoded);
    if (problem != "")
      fail($sformatf("block %0d does not decode from the stored image: %s", item.number, problem));
    for (int n = 0; n < item.length(); n++)
      if (decoded[n] !== item.symbols[n])
        fail($sformatf("block %0d decodes symbol %0d as %0d, sent %0d", item.number, n, decoded[n], item.symbols[n]));
    if (words % 2 == 1)
      odd_streams++;
    else
      even_streams++;
    blocks_done++;
    symbols_done += item.length();
    if (!quiet_progress || blocks_done % 50 == 0)
      $display("[%s] block %0d coded and decoded: tag %0d, %0d symbols, %0d words, cycle %0d", test_name, item.number, item.tag, item.length(), words, core_cycle);
  endtask

  always @(posedge clk) begin : code_sink
    if (!rst_n) begin
      m_code_tready <= 1'b0;
      code_beat = 0;
      code_waiting = 1'b0;
      code_stall_run = 0;
    end else begin
      if (code_waiting && !(m_code_tvalid && {m_code_tlast, m_code_tkeep, m_code_tdata} == code_held))
        fail($sformatf("m_code changed while waiting for ready: held %h, now valid %b %h", code_held, m_code_tvalid, {m_code_tlast, m_code_tkeep, m_code_tdata}));
      if (m_code_tvalid && m_code_tready) begin
        block item;
        int words;
        int beats;
        logic [31:0] expected;
        logic [3:0] keep;
        bit last;

        if (code_queue.size() == 0) begin
          fail($sformatf("m_code beat %h with no block waiting", m_code_tdata));
          code_queue.push_back(new_block(1'b0));
          code_queue[0].words = '{16'd0, 16'd0};
        end
        item = code_queue[0];
        words = item.words.size();
        beats = (words + 1) / 2;
        if (code_beat == 0) begin
          image_pointer = IMAGE_BYTES;
          for (int i = IMAGE_BYTES - 4 * beats - 8; i < IMAGE_BYTES; i++)
            image[i] = 8'hA5;
        end
        if (2 * code_beat + 1 < words) begin
          expected = {item.words[2 * code_beat], item.words[2 * code_beat + 1]};
          keep = 4'b1111;
        end else begin
          expected = {item.words[2 * code_beat], 16'd0};
          keep = 4'b1100;
        end
        last = code_beat == beats - 1;
        if (m_code_tdata !== expected || m_code_tkeep !== keep)
          fail($sformatf("block %0d code beat %0d of %0d (words %0d and %0d): expected %h keep %b, seen %h keep %b",
                         item.number, code_beat, beats, 2 * code_beat, 2 * code_beat + 1, expected, keep, m_code_tdata, m_code_tkeep));
        if (m_code_tlast !== last)
          fail($sformatf("block %0d code beat %0d of %0d: m_code_tlast is %b", item.number, code_beat, beats, m_code_tlast));
        image_pointer -= 4;
        for (int i = 0; i < 4; i++)
          if (m_code_tkeep[i])
            image[image_pointer + i] = m_code_tdata[8 * i +: 8];
        tally_add(WORDS_OUT, m_code_tkeep == 4'b1100 ? 1 : 2);
        code_beat++;
        if (last) begin
          finish_block(item);
          void'(code_queue.pop_front());
          code_beat = 0;
        end
      end
      code_waiting = m_code_tvalid && !m_code_tready;
      code_held = {m_code_tlast, m_code_tkeep, m_code_tdata};
      m_code_tready <= ready_now(code_random, code_stall_percent, code_stall_run);
    end
  end

  // Port rules during reset, readiness after it, stalls and the coding wait
  always @(posedge clk) begin : core_watch
    if (!rst_n) begin
      if (core_started && (s_sym_tready || s_ret_tready || m_rec_tvalid || m_code_tvalid || m_rec_tdata != 64'd0 || m_rec_tlast ||
                           m_code_tdata != 32'd0 || m_code_tkeep != 4'd0 || m_code_tlast))
        fail($sformatf("in core reset the core outputs must be low: s_sym_tready %b s_ret_tready %b m_rec %b %b %h m_code %b %b %b %h",
                       s_sym_tready, s_ret_tready, m_rec_tvalid, m_rec_tlast, m_rec_tdata, m_code_tvalid, m_code_tlast, m_code_tkeep, m_code_tdata));
      core_release_cycle = core_cycle + 1;
      symbol_ready_cycle = -1;
      return_ready_cycle = -1;
    end else begin
      if ((m_rec_tvalid && !m_rec_tready) || (m_code_tvalid && !m_code_tready))
        tally_add(STALL_CYCLES, 1);
      if (s_sym_tready && symbol_ready_cycle < 0) begin
        symbol_ready_cycle = core_cycle;
        if (core_cycle - core_release_cycle < CLEAR_CYCLES)
          fail($sformatf("s_sym_tready rose %0d cycles after reset, before a %0d-cycle clear sweep could end", core_cycle - core_release_cycle, CLEAR_CYCLES));
        if (core_resets < 4)
          $display("[%s] s_sym_tready rose %0d cycles after core reset", test_name, core_cycle - core_release_cycle);
      end
      if (s_ret_tready && return_ready_cycle < 0) begin
        return_ready_cycle = core_cycle;
        if (core_cycle - core_release_cycle < FILL_CYCLES_LEAST)
          fail($sformatf("s_ret_tready rose %0d cycles after reset, before the reciprocal fill could end", core_cycle - core_release_cycle));
        if (core_resets < 4)
          $display("[%s] s_ret_tready rose %0d cycles after core reset (reciprocal fill)", test_name, core_cycle - core_release_cycle);
      end
      if (return_active && return_ready_cycle < 0 && core_cycle - core_release_cycle > FILL_CYCLES_MOST)
        fail($sformatf("s_ret_tready still low %0d cycles after core reset", core_cycle - core_release_cycle));
      if (return_ready_cycle >= 0 && code_queue.size() > 0) begin
        waiting_cycles++;
      end
    end
  end

  // Fold the ports into checksums from reset release. scan_out is left out, because the flow rewires it to the chains.
  longint unsigned core_checksum = 64'hCBF2_9CE4_8422_2325;
  longint unsigned ring_checksum = 64'hCBF2_9CE4_8422_2325;

  function automatic longint unsigned fold(longint unsigned sum, longint unsigned value);
    return (sum ^ value) * 64'h0000_0100_0000_01B3;
  endfunction

  always @(posedge clk) begin : core_fold
    if (rst_n && core_started) begin
      core_checksum = fold(core_checksum, m_rec_tdata);
      core_checksum = fold(core_checksum, {m_code_tdata, 20'd0, m_code_tkeep, 2'd0, m_code_tlast, m_code_tvalid,
                                           m_rec_tlast, m_rec_tvalid, s_ret_tready, s_sym_tready});
    end
  end

  // Ring traffic
  typedef struct {
    logic valid;
    logic [7:0] data;
    bit forward;
    bit request;
    bit first;
  } ring_slot;

  typedef struct {
    longint cycle;
    logic [7:0] data;
  } ring_expectation;

  typedef struct {
    logic [7:0] bytes[$];
    longint start;
  } ring_packet;

  ring_slot ring_transmit[$];
  ring_expectation ring_forwarded[$];
  logic [7:0] reply_bytes[$];
  longint reply_start = 0;
  ring_packet reply_queue[$];
  int ring_pending = 0;
  int request_headers = 0;
  bit request_started = 1'b0;
  bit ring_cut = 1'b0;
  longint ring_guard_end = 0;
  int ring_previous_kind = 0;
  int forwarded_packets = 0;
  longint forwarded_last_cycle = -10;
  longint ring_header_cycle = -1;

  always @(posedge ring_clk) begin : ring_port
    longint sampled;
    int kind;
    ring_slot slot;

    ring_cycle = ring_cycle + 1;
    sampled = ring_cycle - 1;

    // Watch ring_out
    kind = 0;
    if (!ring_rst_n) begin
      if (ring_started && (ring_out_valid || ring_out_data != 8'd0))
        fail($sformatf("ring_out is %b %h in ring reset; both must be low", ring_out_valid, ring_out_data));
    end else begin
      if (ring_started)
        ring_checksum = fold(ring_checksum, {55'd0, ring_out_valid, ring_out_data});
      if (ring_forwarded.size() > 0 && ring_forwarded[0].cycle == sampled) begin
        if (!ring_out_valid || ring_out_data !== ring_forwarded[0].data)
          fail($sformatf("forwarded byte %h expected on ring_out in ring cycle %0d (2 cycles after its input); seen valid %b data %h",
                         ring_forwarded[0].data, sampled, ring_out_valid, ring_out_data));
        void'(ring_forwarded.pop_front());
        kind = 1;
        forwarded_last_cycle = sampled;
      end else if (ring_forwarded.size() > 0 && ring_forwarded[0].cycle < sampled) begin
        fail("ring bench lost track of the forwarded bytes");
      end else if (ring_out_valid) begin
        if (reply_bytes.size() == 0)
          reply_start = sampled;
        reply_bytes.push_back(ring_out_data);
        kind = 2;
      end
      if (kind == 0 && reply_bytes.size() > 0) begin
        ring_packet packet;
        packet.bytes = reply_bytes;
        packet.start = reply_start;
        if (ring_pending == 0) begin
          string text;
          text = "";
          foreach (reply_bytes[i])
            text = {text, $sformatf(" %h", reply_bytes[i])};
          fail($sformatf("unexpected packet on ring_out:%s", text));
        end
        ring_pending--;
        reply_queue.push_back(packet);
        reply_bytes.delete();
      end
      if (kind != 0 && ring_previous_kind != 0 && kind != ring_previous_kind)
        fail("a reply and a forwarded packet abut on ring_out without an idle cycle");
    end
    ring_previous_kind = kind;

    // Drive ring_in
    if (ring_transmit.size() > 0) begin
      slot = ring_transmit.pop_front();
    end else begin
      slot.valid = 1'b0;
      slot.data = 8'd0;
      slot.forward = 1'b0;
      slot.request = 1'b0;
      slot.first = 1'b0;
    end
    ring_in_valid <= slot.valid;
    ring_in_data <= slot.valid ? slot.data : 8'(ring_random.below(256));
    if (slot.valid) begin
      if (slot.first) begin
        ring_cut = !ring_rst_n || ring_cycle < ring_guard_end;
        ring_header_cycle = ring_cycle;
      end
      if (!ring_rst_n)
        ring_cut = 1'b1;
      if (slot.forward && !ring_cut)
        ring_forwarded.push_back('{ring_cycle + 2, slot.data});
      if (slot.first && slot.request) begin
        request_headers++;
        request_started = 1'b1;
      end
    end
  end

  // Queue a packet and the idle cycle behind it
  task automatic ring_queue(input logic [7:0] bytes[$], input bit forward, input bit request, input int idle = 1);
    foreach (bytes[i])
      ring_transmit.push_back('{1'b1, bytes[i], forward, request, i == 0});
    repeat (idle)
      ring_transmit.push_back('{1'b0, 8'd0, 1'b0, 1'b0, 1'b0});
  endtask

  // Bracketed counter values, taken as a request leaves and as its reply lands
  longint unsigned tally_before[COUNTERS];
  longint unsigned tally_after[COUNTERS];

  // One ring request, waiting for its reply
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] value, input int timeout = 150);
    logic [7:0] packet[$];
    ring_packet reply;
    int waited;

    while (ring_transmit.size() > 0)
      @(posedge ring_clk);
    if (reply_queue.size() != 0)
      fail("a stale reply is queued");
    if (write)
      packet = '{{2'b00, NODE}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    else
      packet = '{{2'b01, NODE}, address};
    ring_pending = 1;
    request_started = 1'b0;
    tally_before = tally;
    ring_queue(packet, 1'b0, 1'b1);
    while (ring_transmit.size() > 0)
      @(posedge ring_clk);
    waited = 0;
    while (reply_queue.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    tally_after = tally;
    value = 32'd0;
    status = RING_NONE;
    if (reply_queue.size() == 0) begin
      ring_pending = 0;
    end else begin
      reply = reply_queue.pop_front();
      if (reply.bytes.size() != 6)
        fail($sformatf("reply to %s of register %h has %0d bytes", pick(write, "write", "read"), address, reply.bytes.size()));
      if (reply.bytes[0][5:0] !== NODE || reply.bytes[0][7] !== 1'b1)
        fail($sformatf("reply header %h is neither a reply nor an error reply of node %h", reply.bytes[0], NODE));
      if (reply.bytes[1] !== address)
        fail($sformatf("reply names register %h, request was for %h", reply.bytes[1], address));
      value = {reply.bytes[5], reply.bytes[4], reply.bytes[3], reply.bytes[2]};
      if (reply.bytes[0][6]) begin
        if (value !== 32'd0)
          fail($sformatf("error reply for register %h carries data %h", address, value));
        status = RING_ERROR;
      end else begin
        if (write && value !== data)
          fail($sformatf("reply to the write of %h to register %h carries %h", data, address, value));
        status = RING_OK;
      end
    end
  endtask

  function automatic string pick(input bit choice, input string first, input string second);
    if (choice)
      return first;
    return second;
  endfunction

  function automatic string outcome_name(input int status);
    if (status == RING_OK)
      return "a reply";
    if (status == RING_ERROR)
      return "an error reply";
    return "no reply";
  endfunction

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    int status;
    ring_access(1'b0, address, 32'd0, status, value);
    if (status != RING_OK)
      fail($sformatf("read of register %h got %s", address, outcome_name(status)));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != RING_OK)
      fail($sformatf("write of register %h got %s", address, outcome_name(status)));
    if (address == REG_SCRATCH)
      scratch_mirror = data;
  endtask

  // Read once the core answers, riding out error replies just after a reset
  task automatic ring_read_settled(input logic [7:0] address, output logic [31:0] value);
    int status;
    int attempt;
    status = RING_NONE;
    attempt = 0;
    while (status != RING_OK) begin
      if (attempt == 20)
        fail($sformatf("register %h never answered after the reset", address));
      if (attempt > 0)
        repeat (4) @(posedge ring_clk);
      ring_access(1'b0, address, 32'd0, status, value);
      attempt++;
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (register %h) reads %h, expected %h", what, address, value, expected));
  endtask

  // Resets
  task automatic flush_core();
    record_queue.delete();
    return_queue.delete();
    code_queue.delete();
    source_model.clear();
    decoder_model.clear();
    tally_clear();
    counting = 1'b1;
    scratch_mirror = 32'd0;
    core_resets++;
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    flush_core();
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_forwarded.delete();
    reply_bytes.delete();
    ring_cut = 1'b1;
    if (request_started)
      ring_pending = 0;
    ring_resets++;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_guard_end = ring_cycle + 6;
  endtask

  // Reset the core in the middle of a cycle for a number of clock periods
  task automatic core_reset(input int cycles = 3);
    @(posedge clk);
    #(core_period * 0.4);
    core_reset_assert();
    #(core_period * cycles);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles = 3);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.4);
    ring_reset_assert();
    #(RING_PERIOD * cycles);
    ring_reset_release();
  endtask

  // Waits
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic bit traffic_idle();
    return source_queue.size() == 0 && !source_active && record_queue.size() == 0 &&
           return_queue.size() == 0 && !return_active && code_queue.size() == 0;
  endfunction

  // Wait until every queued block is coded, with a watchdog on progress
  task automatic wait_done(input string what, input longint limit = 400000);
    longint start;
    longint last_progress;
    int last_done;
    start = core_cycle;
    last_progress = core_cycle;
    last_done = blocks_done;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (blocks_done != last_done || s_sym_tvalid && s_sym_tready || m_rec_tvalid && m_rec_tready || s_ret_tvalid && s_ret_tready || m_code_tvalid && m_code_tready) begin
        last_done = blocks_done;
        last_progress = core_cycle;
      end
      if (core_cycle - last_progress > 30000 || core_cycle - start > limit)
        fail($sformatf("%s stalled: %0d blocks to send, %0d awaiting records, %0d to return, %0d awaiting code; s_sym_tready %b m_rec_tvalid %b s_ret_tready %b m_code_tvalid %b",
                       what, source_queue.size() + source_active, record_queue.size(), return_queue.size() + return_active,
                       code_queue.size(), s_sym_tready, m_rec_tvalid, s_ret_tready, m_code_tvalid));
    end
    core_wait(20);
  endtask

  // Compare every counter with the bench's own tally at a quiet point
  task automatic check_counters(input string where);
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      logic [31:0] expected;
      ring_read(REG_COUNTERS + 8'(index), value);
      expected = tally[index][31:0];
      if (index == CONFLICT_CYCLES) begin
        if (value > same_bank_pairs[31:0])
          fail($sformatf("%s: CONFLICT_CYCLES is %0d, above the %0d same-bank neighbours sent", where, value, same_bank_pairs));
        if (conflicts_exact && value !== expected)
          fail($sformatf("%s: CONFLICT_CYCLES is %0d; with symbols always available the issue rule gives %0d", where, value, expected));
      end else if (tally_exact && value !== expected) begin
        fail($sformatf("%s: counter %h is %0d, expected %0d", where, REG_COUNTERS + 8'(index), value, expected));
      end
    end
    $display("[%s] %s: counters agree (symbols %0d, blocks %0d, conflicts %0d, records out %0d, back %0d, words %0d, stalls %0d)",
             test_name, where, tally[SYMBOLS_IN], tally[BLOCKS_IN], tally[CONFLICT_CYCLES], tally[RECORDS_OUT],
             tally[RECORDS_BACK], tally[WORDS_OUT], tally[STALL_CYCLES]);
  endtask

  // Read a counter in traffic, whose snapshot lies between the tallies at request and reply
  task automatic check_counter_in_traffic(input int index);
    logic [31:0] value;
    ring_read(REG_COUNTERS + 8'(index), value);
    if (index != CONFLICT_CYCLES && tally_exact &&
        (longint'(value) < longint'(tally_before[index]) || longint'(value) > longint'(tally_after[index])))
      fail($sformatf("counter %h reads %0d in traffic, outside %0d..%0d", REG_COUNTERS + 8'(index), value, tally_before[index], tally_after[index]));
  endtask

  // A ready that rose before the request implies its STATUS bit
  task automatic check_status();
    logic [31:0] value;
    bit symbol_ready;
    bit return_ready;
    symbol_ready = symbol_ready_cycle >= 0;
    return_ready = return_ready_cycle >= 0;
    ring_read(REG_STATUS, value);
    if (value[31:2] !== 30'd0 || symbol_ready && !value[0] || return_ready && !value[1])
      fail($sformatf("STATUS reads %h after s_sym_tready %s and s_ret_tready %s risen", value,
                     pick(symbol_ready, "had", "had not"), pick(return_ready, "had", "had not")));
    $display("[%s] STATUS reads %h", test_name, value);
  endtask

  // Every register holds its reset value
  task automatic check_reset_values(input string where);
    logic [31:0] value;
    check_identity();
    expect_register(REG_SCRATCH, 32'd0, $sformatf("SCRATCH %s", where));
    expect_register(REG_COUNT_CONTROL, 32'd0, $sformatf("COUNT_CONTROL %s", where));
    for (int index = 0; index < COUNTERS; index++)
      expect_register(REG_COUNTERS + 8'(index), 32'd0, $sformatf("a counter %s", where));
    check_status();
  endtask

  task automatic check_identity();
    expect_register(REG_ID, 32'h5241_4E53, "ID");
    expect_register(REG_REVISION, 32'd1, "REVISION");
  endtask

  // Symbol generators
  function automatic block new_block(input bit tag);
    block item;
    item = new();
    item.tag = tag;
    return item;
  endfunction

  function automatic block base_block(input int length);
    block item;
    logic [1:0] symbol;
    item = new_block(1'b0);
    symbol = 2'(sequence_random.below(4));
    for (int n = 0; n < length; n++) begin
      if (n == 0 || !sequence_random.chance(35))
        symbol = 2'(sequence_random.below(4));
      item.symbols.push_back(symbol);
    end
    return item;
  endfunction

  function automatic logic [1:0] quality_level();
    int draw;
    draw = sequence_random.below(100);
    if (draw < 5)
      return 2'd0;
    if (draw < 15)
      return 2'd1;
    if (draw < 30)
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic block quality_block(input int length);
    block item;
    logic [1:0] symbol;
    item = new_block(1'b1);
    symbol = quality_level();
    for (int n = 0; n < length; n++) begin
      if (n == 0 || !sequence_random.chance(75))
        symbol = quality_level();
      item.symbols.push_back(symbol);
    end
    return item;
  endfunction

  function automatic block random_block(input int length);
    block item;
    int kind;
    kind = sequence_random.below(3);
    if (kind == 0)
      return base_block(length);
    if (kind == 1)
      return quality_block(length);
    item = new_block(sequence_random.chance(50));
    for (int n = 0; n < length; n++)
      item.symbols.push_back(2'(sequence_random.below(4)));
    return item;
  endfunction

  function automatic block repeat_block(input bit tag, input logic [1:0] unit[$], input int prefix, input int length);
    block item;
    item = new_block(tag);
    for (int n = 0; n < prefix; n++)
      item.symbols.push_back(2'(sequence_random.below(4)));
    for (int n = 0; item.length() < length; n++)
      item.symbols.push_back(unit[n % unit.size()]);
    return item;
  endfunction

  function automatic void enqueue(block item);
    source_queue.push_back(item);
  endfunction

  // Tests
  task automatic run_workload();
    int pairs;
    real input_rate;
    real coding_rate;
    real figure;
    if (!$value$plusargs("pairs=%d", pairs))
      pairs = 8;
    $display("[%s] %0d base and %0d quality blocks, DMA always ready", test_name, pairs, pairs);
    for (int i = 0; i < pairs; i++) begin
      int length;
      length = sequence_random.between(1024, 8192);
      enqueue(base_block(length));
      enqueue(quality_block(length));
    end
    wait_done("workload", 2000000);
    input_rate = real'(accepted_symbols) / real'(last_accept_cycle - first_accept_cycle + 1);
    coding_rate = real'(symbols_done) / real'(waiting_cycles);
    figure = input_rate / LANES < coding_rate / LANES ? input_rate / LANES : coding_rate / LANES;
    $display("[%s] s_sym took %0d symbols in %0d cycles (%f a cycle); %0d symbols were coded in %0d cycles with a block waiting (%f a cycle)",
             test_name, accepted_symbols, last_accept_cycle - first_accept_cycle + 1, input_rate, symbols_done, waiting_cycles, coding_rate);
    $display("FIGURE symbols_per_lane_cycle %0.4f", figure);
    check_counters("after the workload");
    check_identity();
  endtask

  task automatic run_tandem();
    logic [1:0] unit[$];
    $display("[%s] tandem repeats of period 2, 3 and 4, and single-symbol runs", test_name);

    // Repeat A C G T from a block start, so contexts recur two cycles after their update
    for (int tag = 0; tag < 2; tag++) begin
      unit = '{2'd0, 2'd1, 2'd2, 2'd3};
      enqueue(repeat_block(1'(tag), unit, 0, 400));
    end
    for (int i = 0; i < 36; i++) begin
      int period;
      period = 2 + i % 3;
      unit.delete();
      for (int k = 0; k < period; k++)
        unit.push_back(2'(sequence_random.below(4)));
      if (period > 2 && sequence_random.chance(70)) begin
        unit[0] = 2'(sequence_random.below(4));
        unit[1] = unit[0] + 2'd1;
        unit[2] = unit[0] + 2'd2;
        if (period == 4)
          unit[3] = unit[0] + 2'd3;
      end
      enqueue(repeat_block(sequence_random.chance(50), unit, sequence_random.below(8), sequence_random.between(40, 700)));
    end

    // Runs of one symbol conflict on every pair
    for (int symbol = 0; symbol < 4; symbol++)
      for (int tag = 0; tag < 2; tag++) begin
        unit = '{2'(symbol)};
        enqueue(repeat_block(1'(tag), unit, sequence_random.below(3), sequence_random.between(100, 300)));
      end

    // Change period inside a block
    for (int i = 0; i < 12; i++) begin
      block item;
      item = new_block(sequence_random.chance(50));
      while (item.length() < 600) begin
        int period;
        int span;
        period = sequence_random.between(1, 4);
        span = sequence_random.between(5, 60);
        unit.delete();
        for (int k = 0; k < period; k++)
          unit.push_back(2'(sequence_random.below(4)));
        for (int n = 0; n < span; n++)
          item.symbols.push_back(unit[n % period]);
      end
      enqueue(item);
    end
    wait_done("tandem repeats");
    check_counters("after the tandem repeats");
  endtask

  // Make the last symbol's bank zero by choosing the symbol before it
  function automatic void end_on_bank_zero(block item);
    int length;
    logic [1:0] others;
    length = item.length();
    if (length < 2)
      return;
    others = 2'd0;
    for (int back = 3; back <= 6; back++)
      if (length - back >= 0)
        others ^= item.symbols[length - back];
    item.symbols[length - 2] = others;
  endfunction

  task automatic run_short();
    logic [1:0] example[$];
    $display("[%s] blocks of 1 to 9 symbols, odd lengths, and blocks ending on bank 0", test_name);
    junk_fields = 1'b1;
    quiet_progress = 1'b1;
    example = '{2'd0, 2'd0, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd2};
    for (int round = 0; round < 3; round++)
      for (int length = 1; length <= 9; length++)
        for (int tag = 0; tag < 2; tag++) begin
          block item;
          item = random_block(length);
          item.tag = 1'(tag);
          enqueue(item);
        end
    for (int i = 0; i < 8; i++) begin
      block item;
      item = new_block(1'(i % 2));
      item.symbols = example;
      enqueue(item);
      enqueue(random_block(sequence_random.between(1, 12)));
    end
    for (int i = 0; i < 60; i++) begin
      block item;
      item = random_block(sequence_random.between(2, 40));
      end_on_bank_zero(item);
      enqueue(item);
    end
    for (int i = 0; i < 30; i++)
      enqueue(random_block(2 * sequence_random.between(5, 150) + 1));
    wait_done("short blocks");
    if (odd_streams == 0 || even_streams == 0)
      fail($sformatf("short blocks gave %0d odd and %0d even word counts; both are needed", odd_streams, even_streams));
    $display("[%s] %0d streams of odd length ended with tkeep 1100, %0d were even", test_name, odd_streams, even_streams);
    check_counters("after the short blocks");
  endtask

  task automatic run_chunks();
    int lengths[$];
    lengths = '{255, 256, 257, 511, 512, 513, 1028, 254, 258, 510, 514, 1027, 1029, 1, 2, 127, 128, 129, 767, 768, 769, 1024, 2048, 2049, 4095};
    $display("[%s] chunk edges with backpressure", test_name);
    record_stall_percent = 10;
    return_gap_percent = 20;
    code_stall_percent = 20;
    foreach (lengths[i])
      enqueue(random_block(lengths[i]));
    wait_done("chunk edges");
    check_counters("after the chunk edges");
  endtask

  // Drive contexts to the extreme frequencies, then pick a tail that brings states near their bound
  function automatic block extreme_body(input bit tag, input context_model model);
    block item;
    logic [1:0] history[5];
    logic [1:0] pattern[$];
    int repeats;
    item = new_block(tag);
    history = '{default: 2'd0};
    repeats = 0;
    while (item.length() < 2400) begin
      int index;
      logic [1:0] symbol;

      // Saturate a context with runs of 0 or 3, or with a short period
      if (repeats == 0) begin
        pattern.delete();
        if (sequence_random.chance(60)) begin
          pattern.push_back(sequence_random.chance(50) ? 2'd0 : 2'd3);
        end else begin
          repeat (sequence_random.between(2, 4))
            pattern.push_back(2'(sequence_random.below(4)));
        end
        repeats = sequence_random.between(150, 400);
      end
      index = context_model::index_of(tag, history);
      symbol = pattern[repeats % pattern.size()];

      // Now and then send a symbol whose frequency has fallen to 1
      if (repeats < 250 && sequence_random.chance(20))
        for (int candidate = 0; candidate < 4; candidate++)
          if (model.count[index][candidate + 1] - model.count[index][candidate] == 1)
            symbol = 2'(candidate);
      model.update(index, int'(symbol));
      item.symbols.push_back(symbol);
      for (int age = 4; age > 0; age--)
        history[age] = history[age - 1];
      history[0] = symbol;
      repeats--;
    end
    return item;
  endfunction

  task automatic run_extremes();
    int blocks;
    int freq1;
    int freq1006;
    real closest1;
    real closest1006;
    $display("[%s] frequencies 1 and 1006 with states near x_max", test_name);
    closest1 = 1.0;
    closest1006 = 1.0;
    freq1 = 0;
    freq1006 = 0;
    source_hold = 1'b1;
    blocks = 8;
    for (int i = 0; i < blocks; i++) begin
      block body;
      block best;
      context_model trial_model;
      real best_score;
      bit found;
      trial_model = new();
      trial_model.copy(source_model);
      body = extreme_body(1'(i % 2), trial_model);
      found = 1'b0;
      best_score = 2.0;
      for (int trial = 0; trial < 96; trial++) begin
        block candidate;
        real score;
        candidate = new_block(body.tag);
        candidate.symbols = body.symbols;
        repeat (sequence_random.between(6, 18))
          candidate.symbols.push_back(2'(sequence_random.below(4)));

        // End on a frequency-1 symbol and, six later, a frequency-16 symbol with cum 0. Coded first from 0x10000, that
        // record leaves exactly 2^22, the bound of the frequency-1 record.
        repeat (120)
          candidate.symbols.push_back(2'd3);
        candidate.symbols.push_back(sequence_random.chance(50) ? 2'd1 : 2'd2);
        repeat (5)
          candidate.symbols.push_back(2'd3);
        candidate.symbols.push_back(2'd0);
        trial_model.copy(source_model);
        trial_model.code_block(candidate);
        encode(candidate);
        score = candidate.closest_freq1006;
        if (candidate.closest_freq1 == 0.0 && score < best_score) begin
          found = 1'b1;
          best_score = score;
          best = candidate;
        end
      end
      if (!found)
        fail("no candidate block put a frequency-1 state exactly on x_max");
      enqueue(best);

      // Advance the model that the source uses through the chosen block
      source_hold = 1'b0;
      while (source_queue.size() != 0 || source_active)
        @(posedge clk);
      source_hold = 1'b1;
      freq1 += best.near_top_freq1;
      freq1006 += best.near_top_freq1006;
      if (best.closest_freq1 < closest1)
        closest1 = best.closest_freq1;
      if (best.closest_freq1006 < closest1006)
        closest1006 = best.closest_freq1006;
      begin
        int ones;
        int tops;
        ones = 0;
        tops = 0;
        foreach (best.records[k]) begin
          ones += best.records[k][19:10] == 10'd1;
          tops += best.records[k][19:10] == 10'd1006;
        end
        $display("[%s] extreme block %0d: %0d records at frequency 1 and %0d at 1006; states come within %e and %e of x_max",
                 test_name, i, ones, tops, best.closest_freq1, best.closest_freq1006);
      end
    end
    source_hold = 1'b0;
    wait_done("extreme frequencies");
    if (closest1 != 0.0 || freq1006 == 0)
      fail($sformatf("the extreme blocks came within %e of x_max at frequency 1 and had %0d records at 1006 within 0.1%%", closest1, freq1006));
    $display("[%s] %0d records at frequency 1 and %0d at 1006 came within 0.1%% of x_max; closest %e and %e",
             test_name, freq1, freq1006, closest1, closest1006);
    check_counters("after the extreme frequencies");
  endtask

  task automatic run_backpressure();
    $display("[%s] random backpressure on every stream, counters read in traffic", test_name);
    junk_fields = 1'b1;
    source_gap_percent = 25;
    record_stall_percent = 35;
    return_gap_percent = 30;
    code_stall_percent = 35;
    for (int i = 0; i < 40; i++)
      enqueue(random_block(sequence_random.chance(20) ? sequence_random.between(1, 40) : sequence_random.between(200, 2500)));
    while (!traffic_idle()) begin
      check_counter_in_traffic(sequence_random.below(COUNTERS));
      ring_wait(sequence_random.between(1, 30));
    end
    wait_done("backpressure");
    check_counters("after the backpressure");
  endtask

  // Drive a foreign packet and expect it forwarded unchanged
  task automatic ring_foreign(input logic [7:0] bytes[$]);
    while (ring_cycle + longint'(ring_transmit.size()) < ring_guard_end)
      @(posedge ring_clk);
    ring_queue(bytes, 1'b1, 1'b0);
    forwarded_packets++;
  endtask

  function automatic logic [5:0] other_node();
    logic [5:0] node;
    node = 6'(ring_random.below(64));
    if (node == NODE)
      node = node ^ 6'h01;
    return node;
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    int status;
    logic [7:0] packet[$];
    $display("[%s] every register, forwarding, short packets and refused requests", test_name);
    check_reset_values("after reset");

    // Scratch patterns
    for (int i = 0; i < 8; i++) begin
      pattern = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0000_0000 : i == 2 ? 32'h8000_0001 : ring_random.word();
      ring_write(REG_SCRATCH, pattern);
      expect_register(REG_SCRATCH, pattern, "SCRATCH");
    end

    // Writes to read-only and unused registers change nothing
    begin
      logic [7:0] addresses[$];
      addresses = '{REG_ID, REG_REVISION, REG_STATUS, 8'h05, 8'h0F, 8'h10, 8'h13, 8'h16, 8'h17, 8'h20, 8'h7F, 8'hFF};
      foreach (addresses[i]) begin
        ring_write(addresses[i], ring_random.word());
      end
      check_identity();
      expect_register(REG_SCRATCH, scratch_mirror, "SCRATCH after writes elsewhere");
      for (int address = 5; address < 256; address += (address < 8'h20 ? 1 : 23)) begin
        if (address >= 8'h10 && address <= 8'h16)
          continue;
        expect_register(8'(address), 32'd0, "an unused register");
      end
    end

    // Traffic for the counters, then every counter at a quiet point
    for (int i = 0; i < 6; i++)
      enqueue(random_block(sequence_random.between(100, 900)));
    wait_done("register traffic");
    check_status();
    ring_read(REG_STATUS, value);
    if (value !== 32'd3)
      fail($sformatf("STATUS reads %h after the fill", value));
    check_counters("quiet point");

    // Freeze holds the counters, clear zeroes them
    ring_write(REG_COUNT_CONTROL, 32'd2);
    expect_register(REG_COUNT_CONTROL, 32'd2, "COUNT_CONTROL with freeze");
    counting = 1'b0;
    for (int i = 0; i < 3; i++)
      enqueue(random_block(sequence_random.between(100, 600)));
    wait_done("frozen traffic");
    check_counters("frozen counters");
    ring_write(REG_COUNT_CONTROL, 32'd1);
    tally_clear();
    counting = 1'b1;
    expect_register(REG_COUNT_CONTROL, 32'd0, "COUNT_CONTROL after clear");
    check_counters("cleared counters");
    for (int i = 0; i < 3; i++)
      enqueue(random_block(sequence_random.between(100, 600)));
    wait_done("traffic after clear");
    check_counters("counting again");

    // Clear with freeze while the stall counter counts every cycle
    record_stall_percent = 100;
    enqueue(random_block(300));
    while (!m_rec_tvalid)
      @(posedge clk);
    core_wait(50);
    ring_write(REG_COUNT_CONTROL, 32'd3);
    counting = 1'b0;
    tally_clear();
    core_wait(40);
    check_counters("clear and freeze in the same cycle as a stall");
    ring_write(REG_COUNT_CONTROL, 32'd0);
    record_stall_percent = 0;
    tally_exact = 1'b0;
    counting = 1'b1;
    wait_done("traffic after the stall");
    ring_write(REG_COUNT_CONTROL, 32'd1);
    tally_clear();
    check_counters("second clear");

    // Foreign packets of every type and length pass unchanged
    for (int i = 0; i < 24; i++) begin
      packet.delete();
      packet.push_back({2'(i % 4), other_node()});
      repeat (i % 8)
        packet.push_back(8'(ring_random.below(256)));
      ring_foreign(packet);
      repeat (ring_random.below(3))
        ring_transmit.push_back('{1'b0, 8'd0, 1'b0, 1'b0, 1'b0});
    end
    ring_foreign('{{2'b10, NODE}, REG_SCRATCH, 8'h11, 8'h22, 8'h33, 8'h44});
    ring_foreign('{{2'b11, NODE}, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00});
    while (ring_transmit.size() > 0)
      @(posedge ring_clk);
    ring_wait(8);
    if (ring_forwarded.size() != 0)
      fail("forwarded bytes are still awaited");
    $display("[%s] %0d packets for other nodes were forwarded unchanged", test_name, forwarded_packets);

    // A read with another node's packet right behind it
    for (int i = 0; i < 4; i++) begin
      int waited;
      ring_pending = 1;
      request_started = 1'b0;
      ring_queue('{{2'b01, NODE}, REG_ID}, 1'b0, 1'b1);
      ring_foreign('{{2'b00, other_node()}, 8'h02, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
      waited = 0;
      while ((reply_queue.size() == 0 || ring_forwarded.size() != 0) && waited < 150) begin
        @(posedge ring_clk);
        waited++;
      end
      if (reply_queue.size() == 0)
        fail("the read with a packet behind it got no reply");
      if (reply_queue[0].start <= forwarded_last_cycle)
        fail("the reply came ahead of the packet that followed its request");
      if (reply_queue[0].bytes.size() != 6 || reply_queue[0].bytes[0] !== {2'b10, NODE} || reply_queue[0].bytes[1] !== REG_ID ||
          {reply_queue[0].bytes[5], reply_queue[0].bytes[4], reply_queue[0].bytes[3], reply_queue[0].bytes[2]} !== 32'h5241_4E53)
        fail("the read with a packet behind it got a wrong reply");
      void'(reply_queue.pop_front());
      ring_wait(10);
    end

    // A second request while the first is pending is discarded
    for (int i = 0; i < 3; i++) begin
      pattern = ring_random.word();
      ring_pending = 1;
      ring_queue('{{2'b01, NODE}, REG_REVISION}, 1'b0, 1'b1);
      ring_queue('{{2'b00, NODE}, REG_SCRATCH, pattern[7:0], pattern[15:8], pattern[23:16], pattern[31:24]}, 1'b0, 1'b1);
      ring_wait(200);
      if (reply_queue.size() != 1 || reply_queue[0].bytes[1] !== REG_REVISION)
        fail($sformatf("two requests back to back gave %0d replies; only the first is served", reply_queue.size()));
      void'(reply_queue.pop_front());
      expect_register(REG_SCRATCH, scratch_mirror, "SCRATCH after a discarded write");
    end

    // Short packets for this node are dropped, for other nodes forwarded as they are
    pattern = ring_random.word();
    for (int cut = 1; cut < 6; cut++) begin
      packet = '{{2'b00, NODE}, REG_SCRATCH, pattern[7:0], pattern[15:8], pattern[23:16], pattern[31:24]};
      packet = packet[0:cut - 1];
      ring_queue(packet, 1'b0, 1'b0, 3);
      ring_wait(40);
      expect_register(REG_SCRATCH, scratch_mirror, "SCRATCH after a short write");
    end
    ring_queue('{{2'b01, NODE}}, 1'b0, 1'b0, 3);
    ring_wait(40);
    packet = '{{2'b00, other_node()}, REG_SCRATCH, 8'h12};
    ring_foreign(packet);
    ring_foreign('{{2'b01, other_node()}});
    ring_wait(40);

    // Requests while the core is held in reset get error replies
    @(posedge clk);
    #(core_period * 0.4);
    core_reset_assert();
    core_wait(30);
    ring_access(1'b0, REG_ID, 32'd0, status, value);
    if (status != RING_ERROR)
      fail("a read while the core is in reset did not get an error reply");
    ring_access(1'b1, REG_SCRATCH, 32'h1234_5678, status, value);
    if (status != RING_ERROR)
      fail("a write while the core is in reset did not get an error reply");
    ring_pending = 1;
    ring_queue('{{2'b01, NODE}, REG_REVISION}, 1'b0, 1'b1);
    ring_queue('{{2'b01, NODE}, REG_ID}, 1'b0, 1'b1);
    ring_wait(200);
    if (reply_queue.size() != 1 || reply_queue[0].bytes[0] !== {2'b11, NODE} || reply_queue[0].bytes[1] !== REG_REVISION)
      fail($sformatf("two requests in core reset gave %0d replies; the first needs one error reply", reply_queue.size()));
    void'(reply_queue.pop_front());
    rst_n = 1'b1;
    core_wait(10);
    ring_read_settled(REG_SCRATCH, value);
    if (value !== 32'd0)
      fail($sformatf("SCRATCH reads %h after a write refused in core reset", value));
    check_identity();
  endtask

  // Packet bytes as text
  function automatic string bytes_text(input logic [7:0] bytes[$]);
    string text;
    text = "";
    foreach (bytes[i])
      text = {text, $sformatf("%s%h", pick(i == 0, "", " "), bytes[i])};
    return text;
  endfunction

  function automatic bit same_bytes(input logic [7:0] seen[$], input logic [7:0] expected[$]);
    if (seen.size() != expected.size())
      return 1'b0;
    foreach (seen[i])
      if (seen[i] !== expected[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait for an idle ring, then for a ring cycle at a fixed phase of the core clock
  // Four ring cycles span fifteen core cycles at the default clocks, so a request sent on a multiple of four meets
  // the crossing in the same phase every time and its reply comes after the same number of ring cycles.
  task automatic ring_settle();
    while (ring_transmit.size() > 0 || reply_bytes.size() > 0 || reply_queue.size() > 0)
      @(posedge ring_clk);
    ring_wait(8);
    while (ring_cycle % 4 != 0)
      @(posedge ring_clk);
  endtask

  // A write of SCRATCH for this node with its header from one cycle before to five cycles after the reply header of a read
  task automatic run_reply_window();
    logic [7:0] read_packet[$];
    logic [31:0] value;
    ring_packet reply;
    int latency;
    $display("[%s] writes for this node with their header from 1 cycle before to 5 cycles after a reply header", test_name);
    ring_read_settled(REG_SCRATCH, value);
    read_packet = '{{2'b01, NODE}, REG_SCRATCH};

    // Time a read from its header on ring_in to its reply header on ring_out
    ring_write(REG_SCRATCH, busy_word());
    ring_settle();
    ring_pending = 1;
    ring_queue(read_packet, 1'b0, 1'b1);
    while (ring_transmit.size() > 0)
      @(posedge ring_clk);
    for (int waited = 0; reply_queue.size() == 0 && waited < 150; waited++)
      @(posedge ring_clk);
    if (reply_queue.size() == 0)
      fail("the read of SCRATCH on an idle ring got no reply");
    reply = reply_queue.pop_front();
    latency = int'(reply.start - ring_header_cycle);
    if (!same_bytes(reply.bytes, '{{2'b10, NODE}, REG_SCRATCH, scratch_mirror[7:0], scratch_mirror[15:8], scratch_mirror[23:16], scratch_mirror[31:24]}))
      fail($sformatf("the read of SCRATCH got the reply %s, SCRATCH holds %h", bytes_text(reply.bytes), scratch_mirror));
    $display("[%s] on an idle ring the reply header leaves %0d ring cycles after the read header", test_name, latency);

    for (int offset = -1; offset <= 5; offset++) begin
      logic [31:0] previous;
      logic [31:0] data;
      logic [7:0] write_packet[$];
      string extra;
      longint write_header;
      longint reply_header;

      // Give SCRATCH and the write distinct values at each offset
      previous = busy_word();
      previous[7:0] = 8'hA1 + 8'(offset);
      data = busy_word();
      data[7:0] = 8'h51 + 8'(offset);
      ring_write(REG_SCRATCH, previous);
      write_packet = '{{2'b00, NODE}, REG_SCRATCH, data[7:0], data[15:8], data[23:16], data[31:24]};

      // Send the read, then the write after a gap that puts its header at the offset
      ring_settle();
      ring_pending = 2;
      ring_queue(read_packet, 1'b0, 1'b1, latency + offset - 2);
      ring_queue(write_packet, 1'b0, 1'b1);
      while (ring_transmit.size() > 0)
        @(posedge ring_clk);
      write_header = ring_header_cycle;
      ring_wait(2 * latency + 40);
      ring_pending = 0;

      // Check the read's reply and where the write header landed
      if (reply_queue.size() == 0)
        fail($sformatf("offset %0d: the read got no reply", offset));
      reply = reply_queue.pop_front();
      reply_header = reply.start;
      if (write_header - reply.start != longint'(offset))
        fail($sformatf("offset %0d: the write header reached ring_in in ring cycle %0d, %0d cycles after the reply header in cycle %0d; the reply did not keep the %0d-cycle latency measured",
                       offset, write_header, write_header - reply.start, reply.start, latency));
      if (!same_bytes(reply.bytes, '{{2'b10, NODE}, REG_SCRATCH, previous[7:0], previous[15:8], previous[23:16], previous[31:24]}))
        fail($sformatf("offset %0d: the read got %s on ring_out, SCRATCH held %h", offset, bytes_text(reply.bytes), previous));

      // Expect one reply to the write after its last byte at offset 5, and nothing from it before
      if (offset == 5) begin
        if (reply_queue.size() != 1)
          fail($sformatf("offset %0d: the write got %0d packets on ring_out, expected one reply", offset, reply_queue.size()));
        reply = reply_queue.pop_front();
        if (!same_bytes(reply.bytes, '{{2'b10, NODE}, REG_SCRATCH, data[7:0], data[15:8], data[23:16], data[31:24]}))
          fail($sformatf("offset %0d: the write of %h got %s on ring_out", offset, data, bytes_text(reply.bytes)));
        if (reply.start <= write_header + 6)
          fail($sformatf("offset %0d: the reply to the write started in ring cycle %0d, before the ring was idle after the write", offset, reply.start));
        expect_register(REG_SCRATCH, data, $sformatf("SCRATCH after a write %0d cycles after the reply header", offset));
        scratch_mirror = data;
        if (!failed)
          $display("[%s] offset %0d: write header in ring cycle %0d, reply header in %0d; written, and answered from cycle %0d",
                   test_name, offset, write_header, reply_header, reply.start);
      end else begin
        extra = "";
        while (reply_queue.size() > 0) begin
          reply = reply_queue.pop_front();
          extra = {extra, $sformatf(" (%s) from ring cycle %0d", bytes_text(reply.bytes), reply.start)};
        end
        ring_read(REG_SCRATCH, value);
        if (extra != "" || value !== previous)
          fail($sformatf("offset %0d: a write with its header %0d cycles after the reply header was not dropped: SCRATCH reads %h, was %h, write data %h; further packets on ring_out:%s",
                         offset, offset, value, previous, data, pick(extra == "", " none", extra)));
        else
          $display("[%s] offset %0d: write header in ring cycle %0d, reply header in %0d; dropped with no access, reply or forwarded byte",
                   test_name, offset, write_header, reply_header);
      end
    end
  endtask

  // Draw a word with no zero byte
  function automatic logic [31:0] busy_word();
    logic [31:0] word;
    word = ring_random.word();
    for (int i = 0; i < 4; i++)
      if (word[8 * i +: 8] == 8'd0)
        word[8 * i +: 8] = 8'h5A;
    return word;
  endfunction

  // Send a block and wait until its records are out, so SYMBOLS_IN holds still
  task automatic settle_symbols(input int length);
    while (!s_sym_tready)
      @(posedge clk);
    enqueue(random_block(length));
    while (!(source_queue.size() == 0 && !source_active && record_queue.size() == 0))
      @(posedge clk);
    core_wait(20);
  endtask

  // Time one undisturbed access, from queueing to reply, in core cycles
  task automatic access_span(input bit write, input logic [7:0] address, output int span);
    longint start;
    int status;
    logic [31:0] value;
    @(posedge ring_clk);
    start = core_cycle;
    ring_access(write, address, write ? scratch_mirror : 32'd0, status, value);
    if (status != RING_OK)
      fail("the undisturbed access failed");
    span = int'(core_cycle - start);
  endtask

  // Sweep a core reset (0), a ring reset (1) or both (2) over every core cycle of a ring access
  task automatic sweep(input int which, input bit write);
    int span;
    int outcomes[3];
    string name;
    logic [31:0] expected_count;
    name = pick(which == 0, "core reset", pick(which == 1, "ring reset", "both resets"));
    outcomes = '{0, 0, 0};
    if (!write) begin
      settle_symbols(421);
      expected_count = tally[SYMBOLS_IN][31:0];
    end
    access_span(write, write ? REG_SCRATCH : REG_COUNTERS + SYMBOLS_IN, span);
    $display("[%s] %s over each of %0d core cycles of a ring %s", test_name, name, span + 8, pick(write, "write", "counter read"));
    for (int offset = 0; offset < span + 8; offset++) begin
      logic [31:0] previous;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] after;
      int status;
      bit core_hit;

      previous = scratch_mirror;
      data = busy_word();
      core_hit = which != 1;
      @(posedge ring_clk);
      fork
        ring_access(write, write ? REG_SCRATCH : REG_COUNTERS + SYMBOLS_IN, data, status, value, 120);
        begin
          repeat (offset) @(posedge clk);
          #(core_period * 0.4);
          if (which != 1)
            core_reset_assert();
          if (which != 0)
            ring_reset_assert();
          fork
            begin
              if (which != 1) begin
                #(core_period * 3);
                rst_n = 1'b1;
              end
            end
            begin
              if (which != 0) begin
                #(RING_PERIOD * 3);
                ring_reset_release();
              end
            end
          join
        end
      join
      outcomes[status]++;
      if (which == 0 && status == RING_NONE)
        fail($sformatf("offset %0d: a request across a core reset got no reply", offset));
      if (which == 1 && status == RING_ERROR)
        fail($sformatf("offset %0d: a ring reset alone gave an error reply", offset));
      ring_wait(8);
      if (write) begin
        ring_read_settled(REG_SCRATCH, after);
        if (core_hit) begin
          if (after !== 32'd0 && after !== data)
            fail($sformatf("offset %0d: SCRATCH reads %h after writing %h across a reset; only 0 or the data may stand", offset, after, data));
          if (status == RING_ERROR && after !== 32'd0)
            fail($sformatf("offset %0d: the write got an error reply but SCRATCH reads %h", offset, after));
        end else begin
          if (after !== previous && after !== data)
            fail($sformatf("offset %0d: SCRATCH reads %h after writing %h over %h across a ring reset", offset, after, data, previous));
          if (status == RING_OK && after !== data)
            fail($sformatf("offset %0d: the write was answered but SCRATCH reads %h", offset, after));
        end
        scratch_mirror = after;
        expect_register(REG_COUNT_CONTROL, 32'd0, "COUNT_CONTROL after the swept write");
      end else begin
        if (status == RING_OK && value !== expected_count && !(core_hit && value === 32'd0))
          fail($sformatf("offset %0d: SYMBOLS_IN reads %h across a %s; only %h%s may stand", offset, value, name, expected_count, pick(core_hit, " or 0", "")));
        if (core_hit) begin
          settle_symbols(421);
          expected_count = tally[SYMBOLS_IN][31:0];
        end else begin
          expect_register(REG_COUNTERS + SYMBOLS_IN, expected_count, "SYMBOLS_IN after the swept read");
        end
      end
    end
    $display("[%s] %s sweep over the %s: %0d answered, %0d refused, %0d unanswered", test_name, name, pick(write, "write", "counter read"),
             outcomes[RING_OK], outcomes[RING_ERROR], outcomes[RING_NONE]);
  endtask

  // A packet cut by a ring reset whose tail is a whole write of SCRATCH
  task automatic cut_packets();
    logic [7:0] packet[$];
    logic [31:0] value;
    for (int offset = 0; offset < 16; offset++) begin
      packet = '{{2'b10, other_node()}, 8'h33, {2'b00, NODE}, REG_SCRATCH, 8'h0A, 8'h02, 8'h5A, 8'hC3, 8'h96, 8'h0F};
      packet = {packet, '{{2'b00, NODE}, REG_SCRATCH, 8'hDE, 8'hAD, 8'hBE, 8'hEF}};
      @(posedge ring_clk);
      fork
        ring_queue(packet, 1'b0, 1'b0, 2);
        begin
          ring_wait(offset);
          #(RING_PERIOD * 0.4);
          ring_reset_assert();
          #(RING_PERIOD * 3);
          ring_reset_release();
        end
      join
      ring_wait(40);
      ring_read(REG_SCRATCH, value);
      if (value !== scratch_mirror)
        fail($sformatf("a packet cut by a ring reset %0d cycles in wrote SCRATCH = %h", offset, value));
    end
    $display("[%s] packets cut by a ring reset wrote nothing", test_name);
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    int status;
    $display("[%s] ring resets in ring accesses, cut packets and traffic", test_name);
    ring_write(REG_SCRATCH, busy_word());
    sweep(1, 1'b1);
    sweep(1, 1'b0);
    cut_packets();

    // An access in the first ring cycle after a ring reset is served or dropped whole
    for (int i = 0; i < 4; i++) begin
      logic [31:0] data;
      data = busy_word();
      ring_reset(3 + i);
      ring_access(1'b1, REG_SCRATCH, data, status, value);
      ring_read(REG_SCRATCH, value);
      if (status == RING_OK && value !== data || status == RING_NONE && value !== scratch_mirror && value !== data)
        fail($sformatf("a write in the first cycle after a ring reset left SCRATCH = %h (answered %0d)", value, status));
      scratch_mirror = value;
    end

    // Ring resets in traffic leave the streams and counters alone
    for (int i = 0; i < 20; i++)
      enqueue(random_block(sequence_random.between(50, 1500)));
    record_stall_percent = 10;
    code_stall_percent = 10;
    for (int i = 0; i < 6; i++) begin
      core_wait(sequence_random.between(500, 4000));
      ring_reset(sequence_random.between(3, 8));
      ring_wait(8);
      check_counter_in_traffic(SYMBOLS_IN);
    end
    wait_done("traffic across ring resets");
    check_counters("after ring resets in traffic");
    expect_register(REG_SCRATCH, scratch_mirror, "SCRATCH after ring resets");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int status;
    $display("[%s] core resets in ring accesses and in traffic", test_name);
    sweep(0, 1'b1);
    sweep(0, 1'b0);

    // Core resets in a block on s_sym, in a return on s_ret and in a coded stream on m_code
    for (int i = 0; i < 3; i++) begin
      string where;
      for (int k = 0; k < 6; k++)
        enqueue(random_block(sequence_random.between(300, 3000)));
      where = pick(i == 0, "a block on s_sym", pick(i == 1, "a return on s_ret", "a stream on m_code"));
      while (!(i == 0 && source_active && source_beat > 2 ||
               i == 1 && return_active && s_ret_tvalid && s_ret_tready ||
               i == 2 && code_beat > 2))
        @(posedge clk);
      core_wait(sequence_random.below(3));
      $display("[%s] core reset in %s, %0d blocks coded so far", test_name, where, blocks_done);
      core_reset(3 + i);

      // The source offers a beat in the first cycle after the reset, and a ring request follows at once
      ring_access(1'b0, REG_SCRATCH, 32'd0, status, value);
      if (status == RING_OK && value !== 32'd0)
        fail($sformatf("SCRATCH reads %h right after a core reset", value));
      for (int k = 0; k < 2; k++)
        enqueue(random_block(sequence_random.between(100, 1500)));
      wait_done("traffic after a core reset");
      check_counters($sformatf("after a core reset in %s", where));
    end
  endtask

  task automatic run_both_resets();
    logic [31:0] value;
    $display("[%s] both resets at minimum length, together and alone", test_name);
    check_reset_values("after the first reset");
    for (int i = 0; i < 10; i++)
      enqueue(random_block(sequence_random.between(100, 2500)));
    code_stall_percent = 15;

    // Both together at random points of traffic
    for (int i = 0; i < 2; i++) begin
      core_wait(sequence_random.between(100, 4000));
      fork
        core_reset(3);
        begin
          #(core_period * 0.4 + 0.001);
          ring_reset(3);
        end
      join
      ring_wait(8);
      ring_read_settled(REG_SCRATCH, value);
      if (value !== 32'd0)
        fail($sformatf("SCRATCH reads %h after both resets", value));
      for (int k = 0; k < 3; k++)
        enqueue(random_block(sequence_random.between(100, 1500)));
    end
    sweep(2, 1'b1);
    sweep(2, 1'b0);
    for (int k = 0; k < 6; k++)
      enqueue(random_block(sequence_random.between(100, 2000)));
    wait_done("traffic after both resets");
    check_counters("after both resets");
    check_identity();

    // With test_mode high the pin releases the core directly, two edges ahead of the synchronizer
    begin
      longint delay[2];
      for (int bypass = 0; bypass < 2; bypass++) begin
        test_mode = 1'(bypass);
        core_reset(3);
        while (symbol_ready_cycle < 0)
          @(posedge clk);
        delay[bypass] = symbol_ready_cycle - core_release_cycle;
      end
      test_mode = 1'b0;
      $display("[%s] s_sym_tready rose %0d cycles after a core reset, %0d with test_mode high", test_name, delay[0], delay[1]);
      if (delay[1] != delay[0] - 2)
        fail($sformatf("with test_mode high s_sym_tready rose %0d cycles after reset, not two fewer than the %0d without it", delay[1], delay[0]));
      check_reset_values("after a reset with test_mode high");
    end
  endtask

  task automatic run_mixed();
    logic [31:0] value;
    logic [7:0] packet[$];
    int core_budget;
    $display("[%s] random blocks, backpressure, ring traffic and resets together", test_name);
    junk_fields = 1'b1;
    quiet_progress = 1'b1;
    core_budget = 2;
    for (int phase = 0; phase < 6; phase++) begin
      source_gap_percent = sequence_random.chance(50) ? 0 : sequence_random.between(5, 40);
      record_stall_percent = sequence_random.chance(40) ? 0 : sequence_random.between(5, 50);
      return_gap_percent = sequence_random.chance(40) ? 0 : sequence_random.between(5, 50);
      code_stall_percent = sequence_random.chance(40) ? 0 : sequence_random.between(5, 50);
      $display("[%s] phase %0d: gaps %0d%% on s_sym and %0d%% on s_ret, stalls %0d%% on m_rec and %0d%% on m_code", test_name, phase,
               source_gap_percent, return_gap_percent, record_stall_percent, code_stall_percent);
      for (int k = 0; k < 8; k++)
        enqueue(random_block(sequence_random.chance(25) ? sequence_random.between(1, 64) : sequence_random.between(65, 3000)));
      while (!traffic_idle()) begin
        int action;
        action = sequence_random.below(100);
        if (action < 35) begin
          check_counter_in_traffic(sequence_random.below(COUNTERS));
        end else if (action < 55) begin
          ring_write(REG_SCRATCH, ring_random.word());
          expect_register(REG_SCRATCH, scratch_mirror, "SCRATCH in traffic");
        end else if (action < 75) begin
          packet.delete();
          packet.push_back({2'(ring_random.below(4)), other_node()});
          repeat (ring_random.below(8))
            packet.push_back(8'(ring_random.below(256)));
          ring_foreign(packet);
        end else if (action < 82) begin
          ring_reset(sequence_random.between(3, 6));
          ring_wait(8);
        end else if (action < 84 && core_budget > 0 && (source_active && source_beat > 0 || code_beat > 0)) begin
          core_budget--;
          $display("[%s] core reset in traffic, %0d blocks coded so far", test_name, blocks_done);
          core_reset(sequence_random.between(3, 6));
          enqueue(random_block(sequence_random.between(100, 2000)));
        end
        core_wait(sequence_random.between(20, 600));
      end
      wait_done("mixed traffic");
      check_counters($sformatf("after phase %0d", phase));
      expect_register(REG_SCRATCH, scratch_mirror, "SCRATCH after a phase");
    end
  endtask

  // Compare the checksums with those stored for the run's test and seed
  task automatic check_checksums();
    string path;
    string line;
    string name;
    int number;
    int file;
    longint unsigned core_line;
    longint unsigned ring_line;
    longint unsigned core_stored;
    longint unsigned ring_stored;
    int found;

    // Print the entry instead when the stored file is being renewed (tests/renew_checksums.sh)
    if ($test$plusargs("checksums_renew")) begin
      $display("CHECKSUM_ENTRY %s %0d %016h %016h", test_name, seed, core_checksum, ring_checksum);
      return;
    end

    if (!$value$plusargs("checksums=%s", path))
      path = "tests/cases/checksums.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the stored checksums from %s", path));
      return;
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d %h %h", name, number, core_line, ring_line) != 4) begin
        $fclose(file);
        fail($sformatf("%s has an unreadable line: %s", path, line));
        return;
      end
      if (name == test_name && number == seed) begin
        found++;
        core_stored = core_line;
        ring_stored = ring_line;
      end
    end
    $fclose(file);

    if (found > 1)
      fail($sformatf("%s holds %0d entries for test %s seed %0d", path, found, test_name, seed));
    else if (found == 0)
      fail($sformatf("%s holds no checksums for test %s seed %0d (core %016h, ring %016h)", path, test_name, seed, core_checksum, ring_checksum));
    else if (core_checksum !== core_stored || ring_checksum !== ring_stored)
      fail($sformatf("test %s seed %0d: core checksum %016h, stored %016h; ring checksum %016h, stored %016h",
                     test_name, seed, core_checksum, core_stored, ring_checksum, ring_stored));
    else
      $display("[%s] checksums match those stored in %s", test_name, path);
  endtask

  // Run
  initial begin : sequencer
    longint unsigned run_seed;
    int reset_cycles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_seed = longint'(seed);
    sequence_random = new(run_seed * 8 + 1);
    source_random = new(run_seed * 8 + 2);
    record_random = new(run_seed * 8 + 3);
    return_random = new(run_seed * 8 + 4);
    code_random = new(run_seed * 8 + 5);
    ring_random = new(run_seed * 8 + 6);
    source_model = new();
    decoder_model = new();
    tally_clear();
    $display("[%s] seed %0d, core clock %0.3f ns, ring clock %0.1f ns, %0d lanes", test_name, seed, core_period, RING_PERIOD, LANES);

    // Assert both resets, at their minimum lengths unless a run asks for more
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 3;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        #(core_period * 0.4);
        #(core_period * reset_cycles);
        rst_n = 1'b1;
        core_started = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #(RING_PERIOD * 0.4);
        #(RING_PERIOD * reset_cycles);
        ring_reset_release();
        ring_started = 1'b1;
      end
    join
    ring_wait(8);

    // Run the tests of a comma-separated list in turn
    begin
      string tests[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (tests[i])
        case (tests[i])
          "workload": run_workload();
          "tandem": run_tandem();
          "short": run_short();
          "chunks": run_chunks();
          "extremes": run_extremes();
          "backpressure": run_backpressure();
          "registers": run_registers();
          "ring_reset": run_ring_reset();
          "core_reset": run_core_reset();
          "both_resets": run_both_resets();
          "mixed": run_mixed();
          "reply_window": run_reply_window();
          default: fail($sformatf("no test named %s", tests[i]));
        endcase
    end

    $display("[%s] %0d blocks, %0d symbols coded and decoded, %0d core resets, %0d ring resets, %0d packets forwarded",
             test_name, blocks_done, symbols_done, core_resets, ring_resets, forwarded_packets);
    $display("CHECKSUM %s_core %016h", test_name, core_checksum);
    $display("CHECKSUM %s_ring %016h", test_name, ring_checksum);
    check_checksums();

    // Hold back the verdict after a failure, because Verilator runs on to the end of the time step after $finish
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    longint limit_ns;
    if (!$value$plusargs("limit_ns=%d", limit_ns))
      limit_ns = 20_000_000;
    #(real'(limit_ns));
    fail($sformatf("watchdog: no verdict after %0d ns", limit_ns));
  end

endmodule
