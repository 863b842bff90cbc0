--- a/rtl/context_model.sv
+++ b/rtl/context_model.sv
@@ -47,6 +47,51 @@
         return {low_sum[4] ? high_sum_carry : high_sum, low_sum[3:0]};
     endfunction
 
+    // Move one count by the warm-up shift of 2 or 3
+    // The correction changes only C[1:0] and never carries, as for the shift
+    // of 4.
+    function automatic logic [9:0] warm_count(
+        input logic [9:0] count,
+        input logic [1:0] k,
+        input logic       falling,
+        input logic       shift_three
+    );
+        logic [9:0] operand;
+        logic       fix;
+        logic [1:0] low_fixed;
+
+        // Pick the operand and correction of the shift
+        if (shift_three) begin
+            operand = {{3{falling}}, ~count[9:3]};
+            fix = falling ? count[2:0] < 3'(k) : count[2:0] > 3'(k) + 3'd4;
+        end else begin
+            operand = {{2{falling}}, ~count[9:2]};
+            fix = falling ? count[1:0] < k : count[1:0] > k;
+        end
+
+        // Add with the correction in the low bits
+        low_fixed = falling ? count[1:0] + 2'(fix) : count[1:0] - 2'(fix);
+        return {count[9:2], low_fixed} + operand + 10'(falling);
+    endfunction
+
+    // Rebuild a count that is read during warm-up
+    // Only the clear sweep and the update write a word. A count read with
+    // u = 0 therefore still holds its reset value, and one read with u = 1
+    // holds one of the two results of the first update, which end in 000001
+    // (falling) and 111111 (rising). The warm-up update is formed from the
+    // rebuilt count, so that it depends on u[0], bit 1 and the direction only
+    // and the ECO stays small.
+    function automatic logic [9:0] warm_start(
+        input logic [9:0] count,
+        input logic [1:0] k,
+        input logic       updated
+    );
+        logic [9:0] reset_count;
+
+        reset_count = UNIFORM_WORD[10 * (k - 1) +: 10];
+        return updated ? warm_count(reset_count, k, ~count[1], 1'b0) : reset_count;
+    endfunction
+
     // Sweep the uniform word into every bank after reset
     logic [8:0] clear_address;
 
@@ -161,7 +206,7 @@
     // Select the word from a bank or from the bypass register
     logic [31:0] bank_read_data [4];
     logic [31:0] selected_word [2];
-    logic [31:0] moved_word [2];
+    (* keep *) logic [31:0] moved_word [2];
 
     always_comb begin
         for (int j = 0; j < 2; j++) begin
@@ -172,13 +217,41 @@
         end
     end
 
-    // Update the distribution, passing the spare bits through
+    // Update the distribution and count the update
+    // The update count u in bits 31:30 picks the shift (0: 2, 1: 3, 2: 4). The
+    // shift of 4 keeps the revision-1 adders on nets of their own, and u[1]
+    // then picks between them and the warm-up result in one select per bit.
+    // The count saturates at 2 and 3 is never stored, so u[1] alone selects
+    // the shift of 4. The select's inputs and output keep their names through
+    // synthesis, so that the ECO synthesis can map the select apart.
+    (* keep *) logic [29:0] settled_word [2];
+    (* keep *) logic [29:0] warm_word [2];
+    (* keep *) logic        warmed_up [2];
+
     always_comb begin
         for (int j = 0; j < 2; j++) begin
-            moved_word[j][31:30] = selected_word[j][31:30];
-            moved_word[j][29:20] = moved_count(selected_word[j][29:20], 2'd3, read_falling[j][2]);
-            moved_word[j][19:10] = moved_count(selected_word[j][19:10], 2'd2, read_falling[j][1]);
-            moved_word[j][9:0] = moved_count(selected_word[j][9:0], 2'd1, read_falling[j][0]);
+            warmed_up[j] = selected_word[j][31];
+            settled_word[j][29:20] = moved_count(selected_word[j][29:20], 2'd3, read_falling[j][2]);
+            settled_word[j][19:10] = moved_count(selected_word[j][19:10], 2'd2, read_falling[j][1]);
+            settled_word[j][9:0] = moved_count(selected_word[j][9:0], 2'd1, read_falling[j][0]);
+            for (int c = 0; c < 3; c++) begin
+                warm_word[j][10 * c +: 10] = warm_count(warm_start(selected_word[j][10 * c +: 10], 2'(c + 1), selected_word[j][30]),
+                    2'(c + 1), read_falling[j][c], selected_word[j][30]);
+            end
+            moved_word[j][29:0] = warmed_up[j] ? settled_word[j] : warm_word[j];
+            moved_word[j][31:30] = selected_word[j][31:30] == 2'd0 ? 2'd1 : 2'd2;
+        end
+    end
+
+    // Check that a word read during warm-up holds a count that can be rebuilt
+    always_ff @(posedge clk) begin
+        for (int j = 0; j < 2; j++) begin
+            if (rst_n && clear_done && read_valid[j] && !selected_word[j][31]) begin
+                for (int c = 0; c < 3; c++) begin
+                    assert (selected_word[j][10 * c +: 10] == warm_start(selected_word[j][10 * c +: 10], 2'(c + 1), selected_word[j][30]))
+                        else $error("context_model: word %h read during warm-up holds an unreachable count", selected_word[j]);
+                end
+            end
         end
     end
 
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -26,7 +26,7 @@
 );
 
     localparam logic [31:0] IDENTITY = 32'h5241_4E53;
-    localparam logic [31:0] REVISION = 32'd1;
+    localparam logic [31:0] REVISION = 32'd2;
     localparam logic [2:0] GUARD_CYCLES = 3'd7;
 
     localparam logic [7:0] ADDRESS_ID = 8'h00;
