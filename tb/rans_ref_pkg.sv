// Encoder reference for the testbench

package rans_ref_pkg;

  localparam longint unsigned STATE_LOW = 64'h1_0000;
  localparam logic [31:0] PAD_RECORD = 32'h0040_0000;
  localparam int CONTEXTS = 2048;

  // Seeded generator
  class generator;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'hD129_0C3B_4E07_5A15 + 64'h2545_F491_4F6C_DD1D;
    endfunction

    function longint unsigned next();
      longint unsigned mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int below(int bound);
      longint unsigned value;
      value = next() % longint'(bound);
      return int'(value);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[31:0];
    endfunction
  endclass

  // One block and what the reference expects of it
  class block;
    int number;
    bit tag;
    logic [1:0] symbols[$];
    logic [31:0] records[$];
    logic [15:0] words[$];
    logic [31:0] received[$];
    int conflicts;
    int same_bank_pairs;
    int near_top_freq1;
    int near_top_freq1006;
    real closest_freq1;
    real closest_freq1006;

    function int length();
      return symbols.size();
    endfunction

    function int padded();
      return (symbols.size() + 1) & ~1;
    endfunction
  endclass

  // Adaptive context model
  class context_model;
    int count[CONTEXTS][5];

    function new();
      clear();
    endfunction

    function void clear();
      for (int index = 0; index < CONTEXTS; index++) begin
        count[index][0] = 0;
        count[index][1] = 256;
        count[index][2] = 512;
        count[index][3] = 768;
        count[index][4] = 1024;
      end
    endfunction

    function void copy(context_model other);
      count = other.count;
    endfunction

    static function logic [1:0] bank_of(logic [1:0] history[5]);
      return history[0] ^ history[1] ^ history[2] ^ history[3] ^ history[4];
    endfunction

    // Index a context by bank, then tag and the four newest symbols
    static function int index_of(bit tag, logic [1:0] history[5]);
      logic [10:0] index;
      index = {bank_of(history), tag, history[0], history[1], history[2], history[3]};
      return int'(index);
    endfunction

    function void update(int index, int symbol);
      for (int k = 1; k <= 3; k++) begin
        if (k <= symbol)
          count[index][k] = count[index][k] - ((count[index][k] - k) >> 4);
        else
          count[index][k] = count[index][k] + ((1020 + k - count[index][k]) >> 4);
      end
    endfunction

    // Produce the records of a block and advance the model
    function void code_block(block item);
      logic [1:0] history[5];
      logic [1:0] banks[$];
      int length;
      int position;

      length = item.symbols.size();
      history = '{default: 2'd0};
      item.records.delete();
      for (int n = 0; n < length; n++) begin
        int index;
        int symbol;
        int cumulative;
        int frequency;
        logic [9:0] cum_field;
        logic [9:0] freq_field;

        index = index_of(item.tag, history);
        symbol = int'(item.symbols[n]);
        cumulative = count[index][symbol];
        frequency = count[index][symbol + 1] - cumulative;
        if (frequency < 1 || frequency > 1006)
          $display("BENCH FAIL reference model: frequency %0d out of range", frequency);
        cum_field = cumulative[9:0];
        freq_field = frequency[9:0];
        item.records.push_back({9'd0, 1'b0, n == length - 1, n == 0, freq_field, cum_field});
        banks.push_back(bank_of(history));
        update(index, symbol);
        for (int age = 4; age > 0; age--)
          history[age] = history[age - 1];
        history[0] = item.symbols[n];
      end
      if (length % 2 == 1)
        item.records.push_back(PAD_RECORD);

      // Count the issue stage's forced single issues
      item.conflicts = 0;
      item.same_bank_pairs = 0;
      for (int n = 0; n + 1 < length; n++)
        if (banks[n] == banks[n + 1])
          item.same_bank_pairs++;
      position = 0;
      while (position < length) begin
        if (position + 1 < length && banks[position] != banks[position + 1]) begin
          position += 2;
        end else begin
          if (position + 1 < length)
            item.conflicts++;
          position += 1;
        end
      end
    endfunction

    // Decode a block from its stored stream and advance the model
    function string decode(bit tag, int length, logic [15:0] stream[$], ref logic [1:0] symbols[$]);
      longint unsigned state[6];
      logic [1:0] history[5];
      int position;

      symbols.delete();
      if (stream.size() < 12)
        return $sformatf("stream of %0d words is shorter than the 12-word flush", stream.size());
      for (int lane_state = 0; lane_state < 6; lane_state++)
        state[lane_state] = {32'd0, stream[2 * lane_state], stream[2 * lane_state + 1]};
      position = 12;
      history = '{default: 2'd0};
      for (int n = 0; n < length; n++) begin
        longint unsigned x;
        int index;
        int slot;
        int symbol;
        int cumulative;
        int frequency;

        x = state[n % 6];
        index = index_of(tag, history);
        slot = int'(x & 64'd1023);
        symbol = 0;
        while (symbol < 3 && count[index][symbol + 1] <= slot)
          symbol++;
        cumulative = count[index][symbol];
        frequency = count[index][symbol + 1] - cumulative;
        x = longint'(frequency) * (x >> 10) + longint'(slot) - longint'(cumulative);
        if (x < STATE_LOW) begin
          if (position >= stream.size())
            return $sformatf("stream ran out at symbol %0d of %0d", n, length);
          x = (x << 16) | {48'd0, stream[position]};
          position++;
        end
        state[n % 6] = x;
        symbols.push_back(symbol[1:0]);
        update(index, symbol);
        for (int age = 4; age > 0; age--)
          history[age] = history[age - 1];
        history[0] = symbol[1:0];
      end
      if (position != stream.size())
        return $sformatf("%0d of %0d words left unread", stream.size() - position, stream.size());
      for (int lane_state = 0; lane_state < 6; lane_state++)
        if (state[lane_state] != STATE_LOW)
          return $sformatf("state %0d ends at 0x%0h, not 0x10000", lane_state, state[lane_state]);
      return "";
    endfunction
  endclass

  // Code a block's records with six interleaved states, last record first
  function automatic void encode(block item);
    longint unsigned state[6];
    item.words.delete();
    item.near_top_freq1 = 0;
    item.near_top_freq1006 = 0;
    item.closest_freq1 = 1.0;
    item.closest_freq1006 = 1.0;
    for (int lane_state = 0; lane_state < 6; lane_state++)
      state[lane_state] = STATE_LOW;
    for (int n = item.records.size() - 1; n >= 0; n--) begin
      logic [31:0] record;
      longint unsigned x;
      longint unsigned frequency;
      longint unsigned cumulative;
      longint unsigned top;
      real distance;

      record = item.records[n];
      if (record[22])
        continue;
      cumulative = {54'd0, record[9:0]};
      frequency = {54'd0, record[19:10]};
      top = frequency << 22;
      x = state[n % 6];

      // Note how close the state comes to its bound, on either side, at the extreme frequencies
      distance = real'(x >= top ? x - top : top - x) / real'(top);
      if (frequency == 1 || frequency == 1006) begin
        if (frequency == 1 && distance < item.closest_freq1)
          item.closest_freq1 = distance;
        if (frequency == 1006 && distance < item.closest_freq1006)
          item.closest_freq1006 = distance;
        if (distance < 0.001) begin
          if (frequency == 1)
            item.near_top_freq1++;
          else
            item.near_top_freq1006++;
        end
      end
      if (x >= top) begin
        item.words.push_back(x[15:0]);
        x = x >> 16;
      end

      x = (x / frequency) * 1024 + (x % frequency) + cumulative;
      if (x >= 64'h1_0000_0000)
        $display("BENCH FAIL reference model: state 0x%0h exceeds 32 bits", x);
      state[n % 6] = x;
    end
    for (int lane_state = 5; lane_state >= 0; lane_state--) begin
      item.words.push_back(state[lane_state][15:0]);
      item.words.push_back(state[lane_state][31:16]);
    end
  endfunction

endpackage
