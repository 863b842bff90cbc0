--- a/tb/rans_ref_pkg.sv
+++ b/tb/rans_ref_pkg.sv
@@ -6,6 +6,10 @@
   localparam logic [31:0] PAD_RECORD = 32'h0040_0000;
   localparam int CONTEXTS = 2048;
 
+  // Reachable frequency of each symbol under the revision-2 update, found by a search of every word reachable from reset
+  localparam int FREQUENCY_LEAST[4] = '{16, 1, 1, 16};
+  localparam int FREQUENCY_MOST[4] = '{1006, 991, 991, 1006};
+
   // Seeded generator
   class generator;
     longint unsigned state;
@@ -51,6 +55,9 @@
     logic [1:0] symbols[$];
     logic [31:0] records[$];
     logic [15:0] words[$];
+    int contexts[$];
+    int update_numbers[$];
+    int issue_cycles[$];
     logic [31:0] received[$];
     int conflicts;
     int same_bank_pairs;
@@ -71,6 +78,7 @@
   // Adaptive context model
   class context_model;
     int count[CONTEXTS][5];
+    int updates[CONTEXTS];
 
     function new();
       clear();
@@ -83,11 +91,13 @@
         count[index][2] = 512;
         count[index][3] = 768;
         count[index][4] = 1024;
+        updates[index] = 0;
       end
     endfunction
 
     function void copy(context_model other);
       count = other.count;
+      updates = other.updates;
     endfunction
 
     static function logic [1:0] bank_of(logic [1:0] history[5]);
@@ -101,13 +111,17 @@
       return int'(index);
     endfunction
 
+    // The spare bits hold the update count saturated at 2, which picks a shift of 2, 3 or 4
     function void update(int index, int symbol);
+      int shift;
+      shift = updates[index] == 0 ? 2 : updates[index] == 1 ? 3 : 4;
       for (int k = 1; k <= 3; k++) begin
         if (k <= symbol)
-          count[index][k] = count[index][k] - ((count[index][k] - k) >> 4);
+          count[index][k] = count[index][k] - ((count[index][k] - k) >> shift);
         else
-          count[index][k] = count[index][k] + ((1020 + k - count[index][k]) >> 4);
+          count[index][k] = count[index][k] + ((1020 + k - count[index][k]) >> shift);
       end
+      updates[index]++;
     endfunction
 
     // Produce the records of a block and advance the model
@@ -116,10 +130,14 @@
       logic [1:0] banks[$];
       int length;
       int position;
+      int cycle;
 
       length = item.symbols.size();
       history = '{default: 2'd0};
       item.records.delete();
+      item.contexts.delete();
+      item.update_numbers.delete();
+      item.issue_cycles.delete();
       for (int n = 0; n < length; n++) begin
         int index;
         int symbol;
@@ -132,12 +150,14 @@
         symbol = int'(item.symbols[n]);
         cumulative = count[index][symbol];
         frequency = count[index][symbol + 1] - cumulative;
-        if (frequency < 1 || frequency > 1006)
-          $display("BENCH FAIL reference model: frequency %0d out of range", frequency);
+        if (frequency < FREQUENCY_LEAST[symbol] || frequency > FREQUENCY_MOST[symbol])
+          $display("BENCH FAIL reference model: frequency %0d of symbol %0d out of range", frequency, symbol);
         cum_field = cumulative[9:0];
         freq_field = frequency[9:0];
         item.records.push_back({9'd0, 1'b0, n == length - 1, n == 0, freq_field, cum_field});
         banks.push_back(bank_of(history));
+        item.contexts.push_back(index);
+        item.update_numbers.push_back(updates[index] + 1);
         update(index, symbol);
         for (int age = 4; age > 0; age--)
           history[age] = history[age - 1];
@@ -146,21 +166,25 @@
       if (length % 2 == 1)
         item.records.push_back(PAD_RECORD);
 
-      // Count the issue stage's forced single issues
+      // Count the issue stage's forced single issues and give each symbol its issue cycle
       item.conflicts = 0;
       item.same_bank_pairs = 0;
       for (int n = 0; n + 1 < length; n++)
         if (banks[n] == banks[n + 1])
           item.same_bank_pairs++;
       position = 0;
+      cycle = 0;
       while (position < length) begin
+        item.issue_cycles.push_back(cycle);
         if (position + 1 < length && banks[position] != banks[position + 1]) begin
+          item.issue_cycles.push_back(cycle);
           position += 2;
         end else begin
           if (position + 1 < length)
             item.conflicts++;
           position += 1;
         end
+        cycle++;
       end
     endfunction
 
--- a/tb/rans_enc_tb.sv
+++ b/tb/rans_enc_tb.sv
@@ -219,12 +219,36 @@
     return remaining > 32 ? 32 : remaining;
   endfunction
 
+  // Context reuses inside a block, by the update number that the reuse follows (1, 2, 3 or later) and by its
+  // distance in issue cycles (1, 2, or 3 and more). The distance follows the issue rule, so it holds only while
+  // the source has no gaps.
+  int reuse_hits[4][3];
+
+  function automatic void tally_reuses(block item);
+    int previous[int];
+    for (int n = 0; n < item.length(); n++) begin
+      int index;
+      index = item.contexts[n];
+      if (previous.exists(index)) begin
+        int earlier;
+        int number;
+        int distance;
+        earlier = previous[index];
+        number = item.update_numbers[earlier];
+        distance = item.issue_cycles[n] - item.issue_cycles[earlier];
+        reuse_hits[(number < 4 ? number : 4) - 1][(distance < 3 ? distance : 3) - 1]++;
+      end
+      previous[index] = n;
+    end
+  endfunction
+
   // Start a block by running the reference and expecting its records
   function automatic void start_block(block item);
     item.number = blocks_started;
     blocks_started++;
     source_model.code_block(item);
     encode(item);
+    tally_reuses(item);
     item.received.delete();
     record_queue.push_back(item);
   endfunction
@@ -944,7 +968,7 @@
 
   task automatic check_identity();
     expect_register(REG_ID, 32'h5241_4E53, "ID");
-    expect_register(REG_REVISION, 32'd1, "REVISION");
+    expect_register(REG_REVISION, 32'd2, "REVISION");
   endtask
 
   // Symbol generators
@@ -1940,6 +1964,186 @@
     end
   endtask
 
+  // Copy a block for sending again
+  function automatic block resend(input block item);
+    block copy;
+    copy = new_block(item.tag);
+    copy.symbols = item.symbols;
+    return copy;
+  endfunction
+
+  // Fresh contexts warm up on their first three updates, so each update number is reused one, two and more cycles
+  // later, when the count reaches the read through the bypass, the write-back register or the bank.
+  task automatic run_warmup();
+    logic [1:0] unit[$];
+    block sent[$];
+    int missing;
+    $display("[%s] fresh contexts reused one, two and more cycles after each of their updates", test_name);
+
+    // Carry one context's count across block ends
+    unit = '{2'd0};
+    sent.push_back(repeat_block(1'b1, unit, 0, 1));
+    sent.push_back(repeat_block(1'b1, unit, 0, 1));
+    sent.push_back(repeat_block(1'b1, unit, 0, 2));
+    sent.push_back(repeat_block(1'b1, unit, 0, 3));
+
+    // Reuse a context in the next cycle with runs of one symbol
+    for (int tag = 0; tag < 2; tag++)
+      for (int symbol = 0; symbol < 4; symbol++) begin
+        unit = '{2'(symbol)};
+        sent.push_back(repeat_block(1'(tag), unit, 0, 24));
+      end
+
+    // Reuse each context two cycles later with four different symbols in turn
+    unit = '{2'd0, 2'd1, 2'd2, 2'd3};
+    sent.push_back(repeat_block(1'b0, unit, 0, 40));
+    unit = '{2'd2, 2'd0, 2'd3, 2'd1};
+    sent.push_back(repeat_block(1'b1, unit, 0, 40));
+
+    // Alternate one and two cycles with three different symbols in turn
+    unit = '{2'd1, 2'd3, 2'd2};
+    sent.push_back(repeat_block(1'b0, unit, 0, 30));
+    unit = '{2'd0, 2'd2, 2'd1};
+    sent.push_back(repeat_block(1'b1, unit, 0, 30));
+
+    // Reuse contexts from the bank with a longer period
+    unit = '{2'd3, 2'd3, 2'd0, 2'd1, 2'd1, 2'd2, 2'd0, 2'd2};
+    sent.push_back(repeat_block(1'b0, unit, 0, 64));
+    unit = '{2'd1, 2'd0, 2'd0, 2'd3, 2'd2, 2'd2, 2'd1, 2'd3};
+    sent.push_back(repeat_block(1'b1, unit, 0, 64));
+
+    foreach (sent[i])
+      enqueue(sent[i]);
+    wait_done("warm-up");
+
+    // Every update number must have been reused at every distance
+    missing = 0;
+    for (int number = 0; number < 4; number++) begin
+      $display("[%s] reuses after update %s: %0d one cycle later, %0d two cycles later, %0d three or more", test_name,
+               pick(number == 3, "4 or later", $sformatf("%0d", number + 1)), reuse_hits[number][0], reuse_hits[number][1], reuse_hits[number][2]);
+      for (int distance = 0; distance < 3; distance++)
+        if (reuse_hits[number][distance] == 0)
+          missing++;
+    end
+    if (missing > 0)
+      fail($sformatf("%0d of the 12 pairs of update number and reuse distance were never sent", missing));
+    check_counters("after the warm-up");
+
+    // A core reset clears every count, so the same blocks warm up again from zero
+    core_reset(3);
+    foreach (sent[i])
+      enqueue(resend(sent[i]));
+    wait_done("warm-up after a core reset");
+    check_counters("after the warm-up again");
+    check_identity();
+  endtask
+
+  // Drive a fresh context with a run of one symbol until its word holds still, then send each other symbol once in
+  // it, each followed by the run until the word is back
+  function automatic block range_block(input bit tag, input logic [1:0] symbol, input context_model model, output int number);
+    block item;
+    logic [1:0] history[5];
+    logic [1:0] run[5];
+    int target;
+    int fixed[4];
+    int previous_word[4];
+    bit settled;
+    item = new_block(tag);
+    history = '{default: 2'd0};
+    run = '{default: symbol};
+    target = context_model::index_of(tag, run);
+    settled = 1'b0;
+    number = 0;
+    for (int probe = -1; probe < 4; probe++) begin
+      if (probe == int'(symbol))
+        continue;
+      if (probe >= 0) begin
+        model.update(context_model::index_of(tag, history), probe);
+        item.symbols.push_back(2'(probe));
+        for (int age = 4; age > 0; age--)
+          history[age] = history[age - 1];
+        history[0] = 2'(probe);
+      end
+      for (int attempt = 0; attempt < 400; attempt++) begin
+        bit in_run;
+        bit on_fixed;
+        int index;
+        in_run = 1'b1;
+        for (int age = 0; age < 5; age++)
+          in_run &= history[age] == symbol;
+        on_fixed = in_run && settled;
+        for (int k = 1; k <= 3; k++)
+          on_fixed &= model.count[target][k] == fixed[k];
+        if (on_fixed)
+          break;
+
+        // Send the run's symbol and note the update that first leaves the word as it was
+        index = context_model::index_of(tag, history);
+        for (int k = 1; k <= 3; k++)
+          previous_word[k] = model.count[index][k];
+        model.update(index, int'(symbol));
+        if (in_run && !settled) begin
+          settled = 1'b1;
+          for (int k = 1; k <= 3; k++)
+            settled &= model.count[target][k] == previous_word[k];
+          fixed = previous_word;
+          number = model.updates[target] - 1;
+        end
+        item.symbols.push_back(symbol);
+        for (int age = 4; age > 0; age--)
+          history[age] = history[age - 1];
+        history[0] = symbol;
+      end
+    end
+    return item;
+  endfunction
+
+  task automatic run_range();
+    block sent[$];
+    context_model trial_model;
+    int least_seen[4];
+    int most_seen[4];
+    int missing;
+    $display("[%s] every symbol's frequency at both ends of its reachable range", test_name);
+    trial_model = new();
+    trial_model.copy(source_model);
+    for (int tag = 0; tag < 2; tag++)
+      for (int symbol = 0; symbol < 4; symbol++) begin
+        block item;
+        int number;
+        item = range_block(1'(tag), 2'(symbol), trial_model, number);
+        $display("[%s] tag %0d: a run of symbol %0d leaves its context word unchanged after update %0d, in a block of %0d symbols",
+                 test_name, tag, symbol, number, item.length());
+        sent.push_back(item);
+        enqueue(item);
+      end
+    wait_done("frequency range");
+
+    // Count the records that the design sent at each end
+    least_seen = '{default: 0};
+    most_seen = '{default: 0};
+    foreach (sent[i])
+      for (int n = 0; n < sent[i].length(); n++) begin
+        int symbol;
+        int frequency;
+        symbol = int'(sent[i].symbols[n]);
+        frequency = int'(sent[i].received[n][19:10]);
+        if (frequency == FREQUENCY_LEAST[symbol])
+          least_seen[symbol]++;
+        if (frequency == FREQUENCY_MOST[symbol])
+          most_seen[symbol]++;
+      end
+    missing = 0;
+    for (int symbol = 0; symbol < 4; symbol++) begin
+      $display("[%s] symbol %0d: %0d records at frequency %0d and %0d at %0d", test_name, symbol,
+               least_seen[symbol], FREQUENCY_LEAST[symbol], most_seen[symbol], FREQUENCY_MOST[symbol]);
+      missing += (least_seen[symbol] == 0) + (most_seen[symbol] == 0);
+    end
+    if (missing > 0)
+      fail($sformatf("%0d of the 8 ends of the symbols' frequency ranges were never sent", missing));
+    check_counters("after the frequency range");
+  endtask
+
   // Compare the checksums with those stored for the run's test and seed
   task automatic check_checksums();
     string path;
@@ -1960,7 +2164,7 @@
     end
 
     if (!$value$plusargs("checksums=%s", path))
-      path = "tests/cases/checksums.txt";
+      path = "tests/cases/checksums_rev2.txt";
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("cannot read the stored checksums from %s", path));
@@ -2064,6 +2268,8 @@
           "both_resets": run_both_resets();
           "mixed": run_mixed();
           "reply_window": run_reply_window();
+          "warmup": run_warmup();
+          "range": run_range();
           default: fail($sformatf("no test named %s", tests[i]));
         endcase
     end
