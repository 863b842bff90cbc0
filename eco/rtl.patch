--- a/rtl/context_model.sv
+++ b/rtl/context_model.sv
@@ -21,29 +21,53 @@
     localparam logic [31:0] UNIFORM_WORD = {2'b00, 10'd768, 10'd512, 10'd256};
 
     // Move one cumulative count toward its bound
-    // (C-k)>>4 is taken as (C>>4) less the bit [C mod 16 < k], and the rising
-    // side alike, so the correction stays in the low nibble. The new count is
-    // then {C[9:4], low} + {4{falling}, ~C[9:4]} + falling, formed as carry-select
+    // (C-k)>>s is taken as (C>>s) less the bit [C mod 2^s < k], and the rising
+    // side alike. For shifts of 2, 3 and 4 the correction changes only C[1:0]
+    // and never carries, so the three corrections and the three shifted
+    // operands are formed side by side and the one-hot shift picks one of each
+    // ahead of the carry chain. The new count is then
+    // {C[9:2], low} + {s{falling}, ~C[9:s]} + falling, formed as carry-select
     // so that the correction and the low carry run beside the upper sum.
     function automatic logic [9:0] moved_count(
         input logic [9:0] count,
         input logic [1:0] k,
-        input logic       falling
+        input logic       falling,
+        input logic [2:0] shift
     );
-        logic [3:0] low;
-        logic [3:0] low_fixed;
+        logic [9:0] shifted [3];
+        logic [2:0] falling_fix;
+        logic [2:0] rising_fix;
+        logic [9:0] operand;
+        logic       fix;
+        logic [1:0] low_fixed;
         logic [4:0] low_sum;
         logic [5:0] high_sum;
         logic [5:0] high_sum_carry;
-        low = count[3:0];
+
+        // Form the operand and correction of each shift
+        shifted[0] = {{2{falling}}, ~count[9:2]};
+        shifted[1] = {{3{falling}}, ~count[9:3]};
+        shifted[2] = {{4{falling}}, ~count[9:4]};
+        falling_fix[0] = count[1:0] < k;
+        falling_fix[1] = count[2:0] < 3'(k);
+        falling_fix[2] = count[3:0] < 4'(k);
+        rising_fix[0] = count[1:0] > k;
+        rising_fix[1] = count[2:0] > 3'(k) + 3'd4;
+        rising_fix[2] = count[3:0] > 4'(k) + 4'd12;
+
+        // Pick those of the given shift
+        operand = ({10{shift[0]}} & shifted[0]) | ({10{shift[1]}} & shifted[1]) | ({10{shift[2]}} & shifted[2]);
+        fix = |((falling ? falling_fix : rising_fix) & shift);
+
+        // Add in one carry chain
         if (falling) begin
-            low_fixed = low + 4'(low < 4'(k));
+            low_fixed = count[1:0] + 2'(fix);
         end else begin
-            low_fixed = low - 4'(low > 4'(k) + 4'd12);
+            low_fixed = count[1:0] - 2'(fix);
         end
-        low_sum = {1'b0, low_fixed} + {1'b0, ~count[7:4]} + 5'(falling);
-        high_sum = count[9:4] + {{4{falling}}, ~count[9:8]};
-        high_sum_carry = count[9:4] + {{4{falling}}, ~count[9:8]} + 6'd1;
+        low_sum = {1'b0, count[3:2], low_fixed} + {1'b0, operand[3:0]} + 5'(falling);
+        high_sum = count[9:4] + operand[9:4];
+        high_sum_carry = count[9:4] + operand[9:4] + 6'd1;
         return {low_sum[4] ? high_sum_carry : high_sum, low_sum[3:0]};
     endfunction
 
@@ -172,13 +196,26 @@
         end
     end
 
-    // Update the distribution, passing the spare bits through
+    // Decode the update count into a one-hot shift of 2, 3 or 4
+    // The count saturates at 2 and the clear sweep writes 0, so 3 is never
+    // stored. It is taken as 2 all the same.
+    logic [2:0] shift_onehot [2];
+
+    always_comb begin
+        for (int j = 0; j < 2; j++) begin
+            shift_onehot[j][0] = selected_word[j][31:30] == 2'd0;
+            shift_onehot[j][1] = selected_word[j][31:30] == 2'd1;
+            shift_onehot[j][2] = selected_word[j][31];
+        end
+    end
+
+    // Update the distribution and count the update
     always_comb begin
         for (int j = 0; j < 2; j++) begin
-            moved_word[j][31:30] = selected_word[j][31:30];
-            moved_word[j][29:20] = moved_count(selected_word[j][29:20], 2'd3, read_falling[j][2]);
-            moved_word[j][19:10] = moved_count(selected_word[j][19:10], 2'd2, read_falling[j][1]);
-            moved_word[j][9:0] = moved_count(selected_word[j][9:0], 2'd1, read_falling[j][0]);
+            moved_word[j][31:30] = shift_onehot[j][0] ? 2'd1 : 2'd2;
+            moved_word[j][29:20] = moved_count(selected_word[j][29:20], 2'd3, read_falling[j][2], shift_onehot[j]);
+            moved_word[j][19:10] = moved_count(selected_word[j][19:10], 2'd2, read_falling[j][1], shift_onehot[j]);
+            moved_word[j][9:0] = moved_count(selected_word[j][9:0], 2'd1, read_falling[j][0], shift_onehot[j]);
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
