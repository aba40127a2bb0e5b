diff --git a/rtl/grp_chan_sets.sv b/rtl/grp_chan_sets.sv
index 22fda73..0b25c48 100644
--- a/rtl/grp_chan_sets.sv
+++ b/rtl/grp_chan_sets.sv
@@ -12,7 +12,8 @@ module grp_chan_sets (
   input  logic                advance1,
   input  logic                advance2,
   input  logic                advance4,
-  input  logic [20:0][31:0]   state_next,
+  input  logic [21:0][31:0]   state_next,
+  input  logic [21:0][31:0]   state_keep,
   input  logic [12:0][31:0]   acc_next,
   input  logic [4*32-1:0]     power_next,
   input  logic [3:0]          power_run_write,
@@ -30,12 +31,15 @@ module grp_chan_sets (
   input  logic                derive_shadow,
   input  logic                derive_step,
   input  logic [31:0]         derive_data,
+  input  logic                epoch_config_run,
+  input  logic                epoch_config_shadow,
+  input  logic                epoch_load,
   input  logic                acc_load,
   input  logic [3:0]          acc_load_word,
   input  logic [31:0]         acc_load_data,
 
-  output logic [20:0][31:0]   run_state,
-  output logic [20:0][31:0]   shadow_state,
+  output logic [21:0][31:0]   run_state,
+  output logic [21:0][31:0]   shadow_state,
   output logic [12:0][31:0]   run_acc,
   output logic [12:0][31:0]   shadow_acc
 );
@@ -77,17 +81,40 @@ module grp_chan_sets (
     assign run_derive    = DERIVED && derive_run && (derive_step == (w == 20));
     assign shadow_derive = DERIVED && derive_shadow && (derive_step == (w == 20));
 
-    always_ff @(posedge cclk or negedge rst_n) begin
-      if (!rst_n) begin
-        run_q <= '0;
-      end else if (exchange || exchange_all) begin
-        run_q <= shadow_q;
-      end else if (advance) begin
-        run_q <= state_next[w] & MASK;
-      end else if (run_config) begin
-        run_q <= config_data & MASK;
-      end else if (run_derive) begin
-        run_q <= derive_data;
+    // the P registers step bit by bit, since the epoch halt keeps some of them
+    logic [31:0] stepped;
+
+    if ((w >= 13) && (w <= 16)) begin : g_kept
+      assign stepped = ((state_next[w] & ~state_keep[w]) | (run_q & state_keep[w])) & MASK;
+
+      for (genvar b = 0; b < 32; b++) begin : g_bit
+        always_ff @(posedge cclk or negedge rst_n) begin
+          if (!rst_n) begin
+            run_q[b] <= 1'b0;
+          end else if (exchange || exchange_all) begin
+            run_q[b] <= shadow_q[b];
+          end else if (advance) begin
+            if (!state_keep[w][b]) run_q[b] <= state_next[w][b] & MASK[b];
+          end else if (run_config) begin
+            run_q[b] <= config_data[b] & MASK[b];
+          end
+        end
+      end
+    end else begin : g_plain
+      assign stepped = state_next[w] & MASK;
+
+      always_ff @(posedge cclk or negedge rst_n) begin
+        if (!rst_n) begin
+          run_q <= '0;
+        end else if (exchange || exchange_all) begin
+          run_q <= shadow_q;
+        end else if (advance) begin
+          run_q <= state_next[w] & MASK;
+        end else if (run_config) begin
+          run_q <= config_data & MASK;
+        end else if (run_derive) begin
+          run_q <= derive_data;
+        end
       end
     end
 
@@ -95,7 +122,7 @@ module grp_chan_sets (
       if (!rst_n) begin
         shadow_q <= '0;
       end else if (exchange) begin
-        shadow_q <= advance ? (state_next[w] & MASK) : run_q;
+        shadow_q <= advance ? stepped : run_q;
       end else if (exchange_all) begin
         shadow_q <= run_q;
       end else if (shadow_config) begin
@@ -111,6 +138,38 @@ module grp_chan_sets (
     assign shadow_state[w] = shadow_q;
   end
 
+  // channel word 19, P_EPOCH, kept as index 21 beside the derived words
+  logic [29:0] run_epoch_q, shadow_epoch_q;
+
+  always_ff @(posedge cclk or negedge rst_n) begin
+    if (!rst_n) begin
+      run_epoch_q <= '0;
+    end else if (exchange2 || exchange_all) begin
+      run_epoch_q <= shadow_epoch_q;
+    end else if (advance2) begin
+      run_epoch_q <= state_next[21][29:0];
+    end else if (epoch_config_run) begin
+      run_epoch_q <= config_data[29:0];
+    end
+  end
+
+  always_ff @(posedge cclk or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow_epoch_q <= '0;
+    end else if (exchange2) begin
+      shadow_epoch_q <= advance2 ? state_next[21][29:0] : run_epoch_q;
+    end else if (exchange_all) begin
+      shadow_epoch_q <= run_epoch_q;
+    end else if (epoch_config_shadow) begin
+      shadow_epoch_q <= config_data[29:0];
+    end else if (epoch_load) begin
+      shadow_epoch_q <= shadow_load_data[29:0];
+    end
+  end
+
+  assign run_state[21]    = {2'b00, run_epoch_q};
+  assign shadow_state[21] = {2'b00, shadow_epoch_q};
+
   // IE to QL are sums 0 to 5, RE, IM, EP and LP 6 to 9, and the window sums 10 to 12 in pairs
   for (genvar k = 0; k <= 12; k++) begin : g_acc
     localparam bit POWER = (k >= 6) && (k <= 9);
diff --git a/rtl/grp_p_gen.sv b/rtl/grp_p_gen.sv
index cad66aa..f992906 100644
--- a/rtl/grp_p_gen.sv
+++ b/rtl/grp_p_gen.sv
@@ -18,12 +18,15 @@ module grp_p_gen #(
   input  logic [23:0]        p_x2,
   input  logic [23:0]        p_count1,
   input  logic [23:0]        p_count2,
+  input  logic [29:0]        p_epoch,
   input  logic [7:0]         window_count,
   input  logic [7:0]         window_length,
   output logic [24:0]        p_x1_next,
   output logic [23:0]        p_x2_next,
   output logic [23:0]        p_count1_next,
   output logic [23:0]        p_count2_next,
+  output logic [29:0]        p_epoch_next,
+  output logic [3:0]         p_keep,
   output logic [7:0]         window_count_next,
 
   output logic [LANES-1:0]   early,
@@ -81,7 +84,7 @@ module grp_p_gen #(
   end
 
   // registers X1A, X1B, X2A, X2B
-  localparam logic [11:0] START [4] = '{12'h124, 12'h2aa, 12'ha49, 12'h2aa};
+  localparam logic [11:0] START [4] = '{12'h248, 12'h554, 12'h925, 12'h554};
   localparam logic [11:0] TAPS  [4] = '{12'b1100_1010_0000, 12'b1111_1001_0011,
                                         12'b1111_1101_1101, 12'b1001_1000_1110};
   localparam logic [11:0] LAST  [4] = '{12'd4091, 12'd4092, 12'd4091, 12'd4092};
@@ -101,25 +104,77 @@ module grp_p_gen #(
   assign chip_count[2] = p_count2[11:0];
   assign chip_count[3] = p_count2[23:12];
 
+  // epoch halts, for this step and the next one, from the counts before the step
+  localparam logic [11:0] LAST_CYCLE = 12'd3749;
+  localparam logic [5:0]  LAST_HOLD  = 6'd37;
+
+  logic [11:0] x1_cycles, x2_cycles;
+  logic [5:0]  x2_hold;
+  logic        x1_last_cycle, x2_last_cycle, x1a_end, x2a_end, x2_hold_end;
+  logic [3:0]  hold_now, hold_next;
+
+  assign x1_cycles     = p_epoch[11:0];
+  assign x2_cycles     = p_epoch[23:12];
+  assign x2_hold       = p_epoch[29:24];
+  assign x1_last_cycle = (x1_cycles == LAST_CYCLE);
+  assign x2_last_cycle = (x2_cycles == LAST_CYCLE);
+  assign x1a_end       = (chip_count[0] == LAST[0]);
+  assign x2a_end       = (chip_count[2] == LAST[2]);
+  assign x2_hold_end   = (x2_hold == LAST_HOLD);
+
+  always_comb begin
+    hold_now[0]  = 1'b0;
+    hold_now[1]  = x1_last_cycle && (chip_count[0] >= 12'd3748) && !x1a_end;
+    hold_now[2]  = x2_last_cycle && x2a_end && !x2_hold_end;
+    hold_now[3]  = x2_last_cycle && (chip_count[2] >= 12'd3748) && !(x2a_end && x2_hold_end);
+    hold_next[0] = 1'b0;
+    hold_next[1] = x1_last_cycle && (chip_count[0] >= 12'd3747) && (chip_count[0] <= 12'd4089);
+    hold_next[2] = x2_last_cycle && ((chip_count[2] == 12'd4090) || (x2a_end && x2_hold <= 6'd35));
+    hold_next[3] = x2_last_cycle && (((chip_count[2] >= 12'd3747) && (chip_count[2] <= 12'd4090)) ||
+                                     (x2a_end && x2_hold <= 6'd35));
+  end
+
   always_comb begin
     for (int r = 0; r < 4; r++) begin
-      logic at_end, before_end;
-      at_end      = (chip_count[r] == LAST[r]);
-      before_end  = (chip_count[r] == LAST[r] - 12'd1);
-      out_now[r]  = shift_reg[r][11];
-      out_next[r] = at_end ? START[r][11] : shift_reg[r][10];
-      out_after[r] = before_end ? START[r][11] : at_end ? START[r][10] : shift_reg[r][9];
+      logic at_end, before_end, once, twice;
+      at_end     = (chip_count[r] == LAST[r]);
+      before_end = (chip_count[r] == LAST[r] - 12'd1);
+      once       = at_end ? START[r][11] : shift_reg[r][10];
+      twice      = before_end ? START[r][11] : at_end ? START[r][10] : shift_reg[r][9];
+      out_now[r] = shift_reg[r][11];
+      if (hold_now[r]) begin
+        out_next[r]  = shift_reg[r][11];
+        out_after[r] = hold_next[r] ? shift_reg[r][11] : once;
+      end else begin
+        out_next[r]  = once;
+        out_after[r] = hold_next[r] ? once : twice;
+      end
       reg_next[r]   = at_end ? START[r] : {shift_reg[r][10:0], ^(shift_reg[r] & TAPS[r])};
       count_next[r] = at_end ? 12'd0 : chip_count[r] + 12'd1;
     end
   end
 
+  logic [11:0] x1_cycles_next, x2_cycles_next;
+  logic [5:0]  x2_hold_next;
+
+  always_comb begin
+    x1_cycles_next = x1_cycles;
+    x2_cycles_next = x2_cycles;
+    x2_hold_next   = x2_hold;
+    if (x1a_end) x1_cycles_next = x1_last_cycle ? 12'd0 : x1_cycles + 12'd1;
+    if (x2a_end && !hold_now[2]) x2_cycles_next = x2_last_cycle ? 12'd0 : x2_cycles + 12'd1;
+    if (x2_last_cycle && x2a_end) x2_hold_next = x2_hold_end ? 6'd0 : x2_hold + 6'd1;
+  end
+
   logic prev, cur, next, after_next;
   assign prev       = p_x1[24];
   assign cur        = ^out_now;
   assign next       = ^out_next;
   assign after_next = ^out_after;
 
+  // a register that the halt keeps takes no step: its word bits are not written
+  assign p_keep = step_q ? hold_now : 4'd0;
+
   // window count
   logic [7:0] window_inc, window_target;
   assign window_inc    = window_count + 8'd1;
@@ -131,12 +186,14 @@ module grp_p_gen #(
     p_x2_next         = p_x2;
     p_count1_next     = p_count1;
     p_count2_next     = p_count2;
+    p_epoch_next      = p_epoch;
     window_count_next = window_count;
     if (step_q) begin
       p_x1_next         = {cur, reg_next[1], reg_next[0]};
       p_x2_next         = {reg_next[3], reg_next[2]};
       p_count1_next     = {count_next[1], count_next[0]};
       p_count2_next     = {count_next[3], count_next[2]};
+      p_epoch_next      = {x2_hold_next, x2_cycles_next, x1_cycles_next};
       window_count_next = window_end ? 8'd0 : window_inc;
     end
   end
diff --git a/rtl/grp_slot_ctrl.sv b/rtl/grp_slot_ctrl.sv
index 810a80e..a7ec606 100644
--- a/rtl/grp_slot_ctrl.sv
+++ b/rtl/grp_slot_ctrl.sv
@@ -48,6 +48,9 @@ module grp_slot_ctrl #(
   output logic                config_shadow,
   output logic [4:0]          config_word,
   output logic [31:0]         config_data,
+  output logic                epoch_config_run,
+  output logic                epoch_config_shadow,
+  output logic                epoch_load,
   output logic                shadow_load,
   output logic [4:0]          shadow_load_word,
   output logic [31:0]         shadow_load_data,
@@ -55,7 +58,7 @@ module grp_slot_ctrl #(
   output logic [3:0]          acc_load_word,
   output logic [31:0]         acc_load_data,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [20:0][31:0]   shadow_state,
+  input  logic [21:0][31:0]   shadow_state,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [12:0][31:0]   shadow_acc,
 
@@ -400,6 +403,17 @@ module grp_slot_ctrl #(
     read_word  = READ_ORDER[turn_step[4:0]];
   end
 
+  // word 19 is read last, at step 19
+  logic epoch_read_issue, epoch_read_suppress, epoch_issued;
+  assign epoch_read_issue    = turn_active && turn_has_target && (turn_step == 6'd19);
+  assign epoch_read_suppress = config_execute && (shadow_chan == config_chan_q) && (config_word_q == 5'd19);
+
+  always_ff @(posedge cclk or negedge rst_n) begin
+    if (!rst_n) epoch_issued <= 1'b0;
+    else if (turn_start) epoch_issued <= 1'b0;
+    else if (epoch_read_issue) epoch_issued <= 1'b1;
+  end
+
   // a configuration write to the prefetched channel goes straight into the shadow set once
   // its word has been read or is in flight, and the read is dropped at whatever stage it is
   assign config_to_shadow = config_execute && (shadow_chan == config_chan_q) &&
@@ -424,10 +438,11 @@ module grp_slot_ctrl #(
       track_c_word      <= '0;
       issued            <= '0;
     end else begin
-      state_read_enable <= read_issue && !read_suppress;
+      state_read_enable <= (read_issue && !read_suppress) || (epoch_read_issue && !epoch_read_suppress);
       if (read_issue) state_read_addr <= {turn_target, read_word};
-      track_a_valid <= read_issue && !read_suppress;
-      track_a_word  <= read_word;
+      else if (epoch_read_issue) state_read_addr <= {turn_target, 5'd19};
+      track_a_valid <= (read_issue && !read_suppress) || (epoch_read_issue && !epoch_read_suppress);
+      track_a_word  <= epoch_read_issue ? 5'd19 : read_word;
       track_b_valid <= track_a_valid && !(config_to_shadow && track_a_word == config_word_q);
       track_b_word  <= track_a_word;
       track_c_valid <= track_b_valid && !(config_to_shadow && track_b_word == config_word_q);
@@ -443,6 +458,26 @@ module grp_slot_ctrl #(
   end
 
   assign shadow_load      = track_c_valid && !(config_to_shadow && track_c_word == config_word_q);
+
+  // Word 19 has a path of its own into the sets, so that the paths of the other
+  // words stay as they were; a host write to the prefetched channel drops the
+  // read of the word that is in flight, as for the others.
+  logic epoch_to_shadow, epoch_read_dropped;
+
+  assign epoch_to_shadow = config_execute && (shadow_chan == config_chan_q) && (config_word_q == 5'd19) &&
+                           ((shadow_kind == CLEAN) ||
+                            (shadow_kind == LOADING && (epoch_issued || epoch_read_issue)));
+
+  always_ff @(posedge cclk or negedge rst_n) begin
+    if (!rst_n) epoch_read_dropped <= 1'b0;
+    else if (turn_start) epoch_read_dropped <= 1'b0;
+    else if (epoch_to_shadow) epoch_read_dropped <= 1'b1;
+  end
+
+  assign epoch_load          = track_c_valid && (track_c_word == 5'd19) && !epoch_read_dropped && !epoch_to_shadow;
+  assign epoch_config_shadow = epoch_to_shadow;
+  assign epoch_config_run    = config_execute && (run_kind == CLEAN) && (run_chan == config_chan_q) &&
+                               (config_word_q == 5'd19);
   assign shadow_load_word = track_c_word;
   assign shadow_load_data = state_capture;
 
@@ -479,6 +514,10 @@ module grp_slot_ctrl #(
                  !turn_written[back_word];
   end
 
+  // word 19 is written back last, at step 12
+  logic epoch_back_issue;
+  assign epoch_back_issue = turn_active && turn_write_back && (turn_step == 6'd12) && !turn_written[19];
+
   always_ff @(posedge cclk or negedge rst_n) begin
     if (!rst_n) begin
       state_write_enable <= 1'b0;
@@ -486,11 +525,15 @@ module grp_slot_ctrl #(
       state_write_data   <= '0;
       state_write_mask   <= '0;
     end else begin
-      state_write_enable <= back_issue || config_execute;
+      state_write_enable <= back_issue || epoch_back_issue || config_execute;
       if (back_issue) begin
         state_write_addr <= {turn_old, back_word};
         state_write_data <= back_data;
         state_write_mask <= ENGINE_MASK[back_index];
+      end else if (epoch_back_issue) begin
+        state_write_addr <= {turn_old, 5'd19};
+        state_write_data <= shadow_state[21];
+        state_write_mask <= 32'h3fff_ffff;
       end else if (config_execute) begin
         state_write_addr <= {config_chan_q, config_word_q};
         state_write_data <= config_data_q;
@@ -671,7 +714,7 @@ module grp_slot_ctrl #(
   end
 
   assign ready_block = quiet || !mask_steady || exchange1 || wave || turn_start || swap_now ||
-                       (turn_active && turn_step < 6'd12) || (guard != $bits(guard)'(START_GUARD)) ||
+                       (turn_active && turn_step < 6'd13) || (guard != $bits(guard)'(START_GUARD)) ||
                        (in_valid && beat_index >= 7'(BEATS - QUIET_BEATS));
 
   always_ff @(posedge cclk or negedge rst_n) begin
diff --git a/rtl/trk_group.sv b/rtl/trk_group.sv
index 0199684..21d2562 100644
--- a/rtl/trk_group.sv
+++ b/rtl/trk_group.sv
@@ -72,6 +72,7 @@ module trk_group #(
   logic             epoch;
 
   logic             config_run, config_shadow, shadow_load, acc_load;
+  logic             epoch_config_run, epoch_config_shadow, epoch_load;
   logic [4:0]       config_word, shadow_load_word;
   logic [3:0]       acc_load_word;
   logic [31:0]      config_data, shadow_load_data, acc_load_data;
@@ -96,7 +97,7 @@ module trk_group #(
   logic [2:0]       written_channel, abandon_channel;
   logic [7:0]       result_busy;
 
-  logic [20:0][31:0] run_state, shadow_state, state_next;
+  logic [21:0][31:0] run_state, shadow_state, state_next;
   logic [12:0][31:0] run_acc, shadow_acc, acc_next;
 
   grp_slot_ctrl #(
@@ -140,6 +141,9 @@ module trk_group #(
     .shadow_load           (shadow_load),
     .shadow_load_word      (shadow_load_word),
     .shadow_load_data      (shadow_load_data),
+    .epoch_config_run      (epoch_config_run),
+    .epoch_config_shadow   (epoch_config_shadow),
+    .epoch_load            (epoch_load),
     .acc_load              (acc_load),
     .acc_load_word         (acc_load_word),
     .acc_load_data         (acc_load_data),
@@ -218,6 +222,7 @@ module trk_group #(
     .advance2           (beat2),
     .advance4           (beat4),
     .state_next         (state_next),
+    .state_keep         (state_keep),
     .acc_next           (acc_next),
     .power_next         (power_next),
     .power_run_write    (power_run_write),
@@ -233,6 +238,9 @@ module trk_group #(
     .derive_shadow      (derive_write_shadow),
     .derive_step        (derive_step),
     .derive_data        (derive_data),
+    .epoch_config_run   (epoch_config_run),
+    .epoch_config_shadow(epoch_config_shadow),
+    .epoch_load         (epoch_load),
     .acc_load           (acc_load),
     .acc_load_word      (acc_load_word),
     .acc_load_data      (acc_load_data),
@@ -267,6 +275,9 @@ module trk_group #(
   logic [24:0]        ca_state_next, p_x1_next;
   logic [9:0]         ca_count_next;
   logic [23:0]        p_x2_next, p_count1_next, p_count2_next;
+  logic [29:0]        p_epoch_next;
+  logic [3:0]         p_keep;
+  logic [21:0][31:0]  state_keep;
   logic [7:0]         window_count_next;
   logic [LANES-1:0]   ca_early, ca_prompt, ca_late;
   logic [LANES-1:0]   p_early, p_prompt, p_late, new_window;
@@ -328,12 +339,15 @@ module trk_group #(
     .p_x2              (run_state[14][23:0]),
     .p_count1          (run_state[15][23:0]),
     .p_count2          (run_state[16][23:0]),
+    .p_epoch           (run_state[21][29:0]),
     .window_count      (run_state[18][23:16]),
     .window_length     (run_state[17][31:24]),
     .p_x1_next         (p_x1_next),
     .p_x2_next         (p_x2_next),
     .p_count1_next     (p_count1_next),
     .p_count2_next     (p_count2_next),
+    .p_epoch_next      (p_epoch_next),
+    .p_keep            (p_keep),
     .window_count_next (window_count_next),
     .early             (p_early),
     .prompt            (p_prompt),
@@ -355,6 +369,16 @@ module trk_group #(
     state_next[15] = 32'(p_count1_next);
     state_next[16] = 32'(p_count2_next);
     state_next[18] = {8'd0, window_count_next, int_count_next};
+    state_next[21] = 32'(p_epoch_next);
+  end
+
+  // bits of X1B, X2A and X2B and of their counts that an epoch halt keeps
+  always_comb begin
+    state_keep     = '0;
+    state_keep[13] = {8'd0, {12{p_keep[1]}}, 12'd0};
+    state_keep[14] = {8'd0, {12{p_keep[3]}}, {12{p_keep[2]}}};
+    state_keep[15] = {8'd0, {12{p_keep[1]}}, 12'd0};
+    state_keep[16] = {8'd0, {12{p_keep[3]}}, {12{p_keep[2]}}};
   end
 
   // samples and carrier phases follow the code stages
