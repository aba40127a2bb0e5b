diff --git a/tb/harebell_trk_tb.sv b/tb/harebell_trk_tb.sv
index b5aba8b..216cf6b 100644
--- a/tb/harebell_trk_tb.sv
+++ b/tb/harebell_trk_tb.sv
@@ -77,7 +77,7 @@ module harebell_trk_tb;
   );
 
   string test = "workload";
-  string case_dir = "tests/cases";
+  string case_dir;
   int seed = 1;
   real period_ns = 8.333;
   int errors = 0;
@@ -88,6 +88,18 @@ module harebell_trk_tb;
     if (errors <= 40) $display("%0t MISMATCH %s", $time, message);
   endfunction
 
+  // The cases are read from the tree this file stands in, so that a patched copy of the
+  // bench under build/ reads the patched cases beside it and not the frozen ones.
+  function automatic string cases_beside(input string bench_file);
+    int cut = bench_file.len();
+    int slashes = 0;
+    while (cut > 0 && slashes < 2) begin
+      cut--;
+      if (bench_file[cut] == "/") slashes++;
+    end
+    return slashes == 2 ? {bench_file.substr(0, cut), "tests/cases"} : "tests/cases";
+  endfunction
+
   // clocks
   bit sclk_running = 1;
 
@@ -111,16 +123,19 @@ module harebell_trk_tb;
 
   // case files
   word_t sample_words [4096];
-  word_t config_words [1024];
-  word_t crosscheck_words [4096];
+  word_t config_words [2048];
+  word_t crosscheck_words [16384];
 
   function automatic bit [7:0] sample_at(input longint index);
     word_t packed_word = sample_words[(index >> 2) & 4095];
     return packed_word[8 * (index & 3) +: 8];
   endfunction
 
+  // word 19 of the release 1.1 channel files is random, so each P_EPOCH field is brought into its range
   function automatic void channel_image(input int channel, output word_t image [32]);
     for (int w = 0; w < 32; w++) image[w] = config_words[32 * channel + w];
+    image[P_EPOCH] = {image[P_EPOCH][31:30], 6'(image[P_EPOCH][29:24] % 38),
+                      12'(image[P_EPOCH][23:12] % 3750), 12'(image[P_EPOCH][11:0] % 3750)};
   endfunction
 
   // samples: every complete block is logged with its data and the cycle it was complete
@@ -244,7 +259,7 @@ module harebell_trk_tb;
       end
       KIND_CHAN_DATA: begin
         host_image[entry.a][entry.b] = entry.data;
-        if (chan_enable[entry.a] && entry.b < 19) begin
+        if (chan_enable[entry.a] && entry.b < 20) begin
           trk_tracker tracker = current_tracker(entry.a);
           if (tracker != null) tracker.add_write(entry.b, entry.data, 0, at, at + PORT_MAX, 1);
         end
@@ -289,7 +304,7 @@ module harebell_trk_tb;
   endtask
 
   task automatic setup_channel(input int channel, input word_t image [32]);
-    for (int w = 0; w < 19; w++) write_channel(channel, w, image[w]);
+    for (int w = 0; w < 20; w++) write_channel(channel, w, image[w]);
   endtask
 
   function automatic int issue_read(input int index, input bit expect_valid, input word_t expect_value);
@@ -334,6 +349,7 @@ module harebell_trk_tb;
   logic [63:0] record [8];
   longint last_record_cycle = 0;
   int result_count = 0;
+  int overrun_count = 0;
 
   bit stream_held = 0;
 
@@ -374,6 +390,10 @@ module harebell_trk_tb;
     return null;
   endfunction
 
+  // RE of every result of one channel, for a run that checks its prompt power
+  int power_channel = -1;
+  int prompt_re [$];
+
   function automatic void take_result(input longint at);
     result_t actual;
     int channel;
@@ -392,8 +412,10 @@ module harebell_trk_tb;
     gen = int'(actual[0][27:24]);
     overrun = actual[0][23];
     result_count++;
+    if (overrun) overrun_count++;
     if (actual[0][22:21] != 0 || actual[0][15:0] != 0)
       fail($sformatf("result header %08x has stray bits", actual[0]));
+    if (channel == power_channel) prompt_re.push_back(int'(actual[7]));
     tracker = tracker_of(channel, gen);
     if (tracker == null) begin
       fail($sformatf("result of channel %0d generation %0d, which the bench never enabled", channel, gen));
@@ -562,14 +584,15 @@ module harebell_trk_tb;
     end
   endtask
 
-  // SystemVerilog model against the Python model's records
-  task automatic model_crosscheck();
-    trk_channel channels [32];
+  // SystemVerilog model against the Python model's records: the results of count channels
+  // over the blocks of the sample file, with or without the loop filter, and their words after them
+  task automatic model_crosscheck(input int count, input bit loops);
+    trk_channel channels [64];
     int length = int'(crosscheck_words[1]);
     word_t gains = crosscheck_words[0];
     int offset = 2;
     int bad = 0;
-    for (int c = 0; c < 32; c++) begin
+    for (int c = 0; c < count; c++) begin
       word_t image [32];
       channel_image(c, image);
       channels[c] = new();
@@ -577,28 +600,28 @@ module harebell_trk_tb;
     end
     for (int b = 0; b < length; b++) begin
       block_t data;
-      int index [32][5];
-      word_t value [32][5];
-      bit closed [32];
+      int index [64][5];
+      word_t value [64][5];
+      bit closed [64];
       for (int k = 0; k < 256; k++) data[k] = sample_at(256 * b + k);
-      for (int c = 0; c < 32; c++) begin
+      for (int c = 0; c < count; c++) begin
         result_t result;
         closed[c] = channels[c].run_block(data, result);
         if (closed[c] != crosscheck_words[offset][0]) bad++;
         for (int w = 1; w < 16; w++)
           if (closed[c] && result[w] != crosscheck_words[offset + 1 + w]) bad++;
-        if (closed[c]) loop_writes(result, gains, index[c], value[c]);
+        if (closed[c] && loops) loop_writes(result, gains, index[c], value[c]);
         offset += 17;
       end
-      for (int c = 0; c < 32; c++)
-        if (closed[c])
+      for (int c = 0; c < count; c++)
+        if (closed[c] && loops)
           for (int n = 0; n < 5; n++) channels[c].words[index[c][n]] = value[c][n];
     end
-    for (int c = 0; c < 32; c++)
-      for (int w = 0; w < 19; w++)
-        if (channels[c].words[w] != crosscheck_words[offset + 19 * c + w]) bad++;
+    for (int c = 0; c < count; c++)
+      for (int w = 0; w < 20; w++)
+        if (channels[c].words[w] != crosscheck_words[offset + 20 * c + w]) bad++;
     if (bad) fail($sformatf("the bench model differs from the Python model in %0d words", bad));
-    else $display("model crosscheck: %0d blocks of 32 channels equal to the Python model", length);
+    else $display("model crosscheck: %0d blocks of %0d channels equal to the Python model", length, count);
   endtask
 
   // first beat of a block relative to the cycle it was complete, seen through BUSY_CYCLES,
@@ -736,7 +759,7 @@ module harebell_trk_tb;
     int block_delta;
     int wait_cycles_per_block;
 
-    model_crosscheck();
+    model_crosscheck(32, 1);
     begin_run(1);
     // loops stay open on the longer integrations, where the block a loop write
     // lands in can stay hidden from the records
@@ -794,31 +817,34 @@ module harebell_trk_tb;
     return value;
   endfunction
 
-  // one engine word written at every offset across a channel's slot and the next
-  task automatic run_cfg_offsets();
-    int rounds = 7;
+  // a value of word 19 that turns the halt of X1B (even rounds) or of X2B (odd rounds) on or off,
+  // with the other fields and bits 31:30 at random
+  function automatic word_t epoch_flip(input int channel, input int round);
+    word_t value = host_image[channel][P_EPOCH];
+    bit [11:0] cycles = round % 2 ? value[23:12] : value[11:0];
+    cycles = cycles == 12'd3749 ? 12'($urandom % 3749) : 12'd3749;
+    if (round % 2) value[23:12] = cycles;
+    else value[11:0] = cycles;
+    value[31:24] = {2'($urandom), 6'($urandom % 38)};
+    return value;
+  endfunction
+
+  // channel words written at every offset from the slot before a channel's own to the end of
+  // the slot after it, 32 a round: engine and other words of the channel, or word 19 alone
+  task automatic offset_writes(input int rounds, input bit epoch_only);
     int order [32];
     longint target [32];
-    int write_slot [$];
-    longint write_accept [$];
-    int write_block [$];
-    int unresolved = 0;
     int words [14] = '{L1_PHASE, CA_STATE, L2_PHASE, P_X2, CODE_FRAC, P_FRAC, INT_STATE,
                        P_X1, P_COUNT1, L1_RATE, L2_BASE, P_COUNT2, L2_RESID, P_RESID};
 
-    begin_run(1);
-    setup_from_cases(32'hffff_ffff, 1, 0);
-    set_enable(32'hffff_ffff);
-    wait_commands();
-    wait_blocks(1);
-    measure_replay();
-
     for (int r = 0; r < rounds; r++) begin
       int index;
       wait_next_block(index);
-      // offsets from the slot before the channel's own to the end of the slot after it
       for (int c = 0; c < 32; c++) begin
-        int d = ((r * 32 + c) * 13) % (3 * (slot_beats + swap_gap));
+        // Word 19 takes the channels by slot and then by partition, so that the first channel
+        // of every partition is written while it waits in the running set for the next block.
+        int step = epoch_only ? r * 32 + 4 * (c % 8) + c / 8 : r * 32 + c;
+        int d = (step * 13) % (3 * (slot_beats + swap_gap));
         target[c] = blocks.complete[index] + 751 + replay_offset + (slot_beats + swap_gap) * (c % 8 - 1) + d;
         order[c] = c;
       end
@@ -831,20 +857,38 @@ module harebell_trk_tb;
           end
       for (int k = 0; k < 32; k++) begin
         int c = order[k];
-        int word = words[(r + c) % 14];
-        word_t value = new_value(c, word);
+        int word = epoch_only ? P_EPOCH : words[(r + c) % 14];
+        word_t value = epoch_only ? epoch_flip(c, r) : new_value(c, word);
         while (cycle < target[c] - 2) @(posedge cclk);
         if (trace) $display("%0d write channel %0d word %0d value %08x", cycle, c, word, value);
         write_channel(c, word, value);
       end
     end
+  endtask
+
+  // one engine word written at every offset across a channel's slot and the next
+  task automatic run_cfg_offsets();
+    begin_run(1);
+    setup_from_cases(32'hffff_ffff, 1, 0);
+    set_enable(32'hffff_ffff);
+    wait_commands();
+    wait_blocks(1);
+    measure_replay();
+    offset_writes(7, 0);
     wait_blocks(3);
     drain();
     final_checks(1);
+    check_write_blocks(180);
+  endtask
 
-    // a write is used by the first slot of its channel that starts after it: a write
-    // accepted no later than another one, to the same slot or a later one, is never
-    // used by a later block; and no write waits for a block that was not yet complete
+  // a write is used by the first slot of its channel that starts after it: a write
+  // accepted no later than another one, to the same slot or a later one, is never
+  // used by a later block; and no write waits for a block that was not yet complete
+  task automatic check_write_blocks(input int least);
+    int write_slot [$];
+    longint write_accept [$];
+    int write_block [$];
+    int unresolved = 0;
     for (int c = 0; c < 32; c++) begin
       foreach (trackers[c][t]) begin
         trk_tracker tracker = trackers[c][t];
@@ -874,7 +918,7 @@ module harebell_trk_tb;
                          write_slot[a], write_accept[a], write_block[a], write_slot[b], write_accept[b], write_block[b]));
     end
     $display("%0d writes resolved, %0d left undecided by the records", write_block.size(), unresolved);
-    if (write_block.size() < 180) fail("too few writes resolved");
+    if (write_block.size() < least) fail("too few writes resolved");
   endtask
 
   task automatic write_at(input longint at, input int channel, input int word);
@@ -1071,7 +1115,7 @@ module harebell_trk_tb;
   task automatic run_slow_code();
     word_t mask = 32'h6666_6666;
     begin_run(0);
-    $readmemh({case_dir, "/slow_samples.hex"}, sample_words);
+    $readmemh({case_dir, "/slow_samples_12.hex"}, sample_words);
     $readmemh({case_dir, "/slow_channels.hex"}, config_words);
     source_index = 0;
     setup_from_cases(mask, 0, 0);
@@ -1393,10 +1437,186 @@ module harebell_trk_tb;
     final_checks(1);
   endtask
 
+  // writes to the unused words 20 to 31 keep the channel's partition busy, so no block starts
+  // and the ring fills; the stored blocks are then replayed back to back
+  task automatic hold_replay(input int channel, input int cycles);
+    longint hold_end = cycle + cycles;
+    int count = 0;
+    while (cycle < hold_end) begin
+      if (cmd_queue.size() < 8) begin
+        write_channel(channel, 20 + count % 12, $urandom);
+        count++;
+      end
+      @(posedge cclk);
+    end
+  endtask
+
+  // results overrun while the loop filter reads them, loops closed. Blocks of one slot replayed
+  // back to back close results faster than they leave, so a half-read result is abandoned. In
+  // the second part each write to the empty partition 3 holds the configuration port until the
+  // partition has woken, so both write sets fill and the abandoned result has its L1_INTEG
+  // write made and its L1_RATE write waiting.
+  task automatic run_loop_cut();
+    int wake_at [3] = '{142, 155, 168};
+    int wake_chan [3] = '{29, 30, 30};
+    int overruns;
+    longint base;
+
+    begin_run(1);
+    write_reg(LOOP_GAINS, crosscheck_words[0]);
+    write_reg(LOOP_ENABLE, 32'h0101_0101);
+    setup_from_cases(32'h0101_0101, 1, 0);
+    set_enable(32'h0101_0101);
+    wait_commands();
+    hold_replay(31, 4000);
+    wait_blocks(4);
+    drain();
+    final_checks(1);
+    overruns = overrun_count;
+    if (overruns == 0) fail("no result overrun in the replay of the stored blocks");
+
+    begin_run(1);
+    write_reg(LOOP_GAINS, crosscheck_words[0]);
+    write_reg(LOOP_ENABLE, 32'h0001_0101);
+    setup_from_cases(32'h0001_0101, 1, 0);
+    set_enable(32'h0001_0101);
+    wait_commands();
+    hold_replay(31, 4000);
+
+    // cycles after the hold
+    base = cycle;
+    foreach (wake_at[k]) begin
+      while (cycle < base + wake_at[k]) @(posedge cclk);
+      write_channel(wake_chan[k], 20 + k, $urandom);
+    end
+    wait_blocks(4);
+    drain();
+    final_checks(1);
+    if (overrun_count == overruns) fail("no result overrun while the configuration port was held");
+    $display("%0d results overrun", overrun_count);
+  endtask
+
   function automatic longint cycle_of_last_read();
     return read_accept[read_serial - 1];
   endfunction
 
+  // images first to first + count - 1 of the channel file in the channels given, run from the
+  // first sample of the sample file on
+  task automatic run_images(input int first, input int count, input int channels [$], input int blocks_run);
+    word_t mask = 0;
+    begin_run(0);
+    source_index = 0;
+    for (int k = 0; k < count; k++) begin
+      word_t image [32];
+      channel_image(first + k, image);
+      setup_channel(channels[k], image);
+      mask[channels[k]] = 1;
+    end
+    set_enable(mask);
+    wait_commands();
+    start_epoch();
+    wait_blocks(blocks_run);
+    drain();
+    final_checks(1);
+  endtask
+
+  // PRN 7 from 400 P chips before the fourth X1 epoch of the week, through X1B's halt, the
+  // X1 epoch, X2's halts and the X2 epoch 155 chips after the X1 epoch, on L2 samples of the
+  // case generator's own P code. Its prompt chips agree with every sample, so each block's
+  // RE is 4 windows of 64 samples with WIP = 576 and WQP = 192. A replica that loses the code
+  // leaves RE near noise (at most 27 % of that in the model without halts), so half of it is
+  // the floor. Three other channels run near their own epochs on the same samples.
+  task automatic run_p_epochs();
+    int channels [$] = '{0, 9, 18, 27};
+    int floor_re = 4 * (576 * 576 - 192 * 192) / 2;
+    int lowest;
+    $readmemh({case_dir, "/p_epoch_samples.hex"}, sample_words);
+    $readmemh({case_dir, "/p_epoch_channels.hex"}, config_words);
+    $readmemh({case_dir, "/p_epoch_check.hex"}, crosscheck_words);
+    model_crosscheck(4, 0);
+    power_channel = 0;
+    prompt_re.delete();
+    run_images(0, 4, channels, 20);
+    lowest = prompt_re.size() > 0 ? prompt_re[0] : 0;
+    foreach (prompt_re[n]) begin
+      if (prompt_re[n] < lowest) lowest = prompt_re[n];
+      if (prompt_re[n] < floor_re)
+        fail($sformatf("channel 0 result %0d: RE %0d, below %0d, the replica has left the code", n, prompt_re[n],
+                       floor_re));
+    end
+    if (prompt_re.size() < 18) fail($sformatf("channel 0 sent %0d results over 20 blocks", prompt_re.size()));
+    $display("%0d results of PRN 7, lowest RE %0d of %0d", prompt_re.size(), lowest, 2 * floor_re);
+    power_channel = -1;
+  endtask
+
+  // X2 in its final state at each of its 38 chips (positions 0 to 37) when a channel is
+  // enabled, at 4 P chips a block so that blocks also end inside the final state
+  task automatic run_x2_final_enables();
+    int all [$];
+    int rest [$] = '{0, 9, 18, 27, 4, 13};
+    for (int c = 0; c < 32; c++) all.push_back(c);
+    $readmemh({case_dir, "/samples.hex"}, sample_words);
+    $readmemh({case_dir, "/x2_final_channels.hex"}, config_words);
+    $readmemh({case_dir, "/x2_final_check.hex"}, crosscheck_words);
+    model_crosscheck(38, 0);
+    run_images(0, 32, all, 12);
+    run_images(32, 6, rest, 12);
+  endtask
+
+  // blocks that end inside X1B's halt (with X2B's), inside X2B's halt alone, and inside the
+  // added chips of X2, where both X2A and X2B are held, at 64 and 4 P chips a block
+  task automatic run_halt_block_ends();
+    int all [$];
+    for (int c = 0; c < 32; c++) all.push_back(c);
+    $readmemh({case_dir, "/samples.hex"}, sample_words);
+    $readmemh({case_dir, "/halt_channels.hex"}, config_words);
+    $readmemh({case_dir, "/halt_check.hex"}, crosscheck_words);
+    model_crosscheck(32, 0);
+    run_images(0, 32, all, 14);
+  endtask
+
+  // word 19 written at every offset across a channel's slot and the next. The channels run at
+  // 8 P chips a block with their X1A and X2A counts where the halts of X1B and X2B fall, so
+  // that each write turns one of them on or off. Then the other engine words are written between
+  // blocks to the first channel of each partition while it waits in the running set for the
+  // next block. The word 19 writes leave X1B of that channel held, so a write that reaches a
+  // count or register word by mistake changes its code at once.
+  task automatic run_p_epoch_writes();
+    int engine_words [11] = '{CA_STATE, L1_PHASE, L2_PHASE, CODE_FRAC, CA_COUNT, P_FRAC, P_X1, P_X2,
+                              P_COUNT1, P_COUNT2, INT_STATE};
+    $readmemh({case_dir, "/samples.hex"}, sample_words);
+    $readmemh({case_dir, "/channels.hex"}, config_words);
+    begin_run(1);
+    for (int c = 0; c < 32; c++) begin
+      word_t image [32];
+      channel_image(c, image);
+      image[CODE_RATE] = 1 << 27;
+      image[P_RESID] = 0;
+      image[P_COUNT1][23:0] = {12'(3990 + c), 12'(3760 + c)};
+      image[P_COUNT2][23:0] = {12'(3900 + c), 12'(3780 + c)};
+      image[P_EPOCH][23:0] = {12'(c % 2 ? 3749 : c), 12'(c % 3 || c % 8 == 0 ? 3749 : c)};
+      image[INT_CONFIG] = {8'd2, 7'd0, 17'd1};
+      setup_channel(c, image);
+    end
+    set_enable(32'hffff_ffff);
+    wait_commands();
+    wait_blocks(1);
+    measure_replay();
+    offset_writes(7, 1);
+
+    for (int k = 0; k < 11; k++) begin
+      int index;
+      wait_next_block(index);
+      for (int p = 0; p < 4; p++)
+        write_at(slot_start(index, -1) + 751 + 8 + 16 * p, 8 * p, engine_words[(k + 3 * p) % 11]);
+    end
+
+    wait_blocks(3);
+    drain();
+    final_checks(1);
+    check_write_blocks(180);
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": run_workload();
@@ -1411,6 +1631,20 @@ module harebell_trk_tb;
       "capture_reset": run_capture_reset();
       "dump_full": run_dump_full();
       "regs": run_regs();
+      "p_epochs": run_p_epochs();
+      "x2_final_enables": run_x2_final_enables();
+      "halt_block_ends": run_halt_block_ends();
+      "p_epoch_writes": run_p_epoch_writes();
+      "loop_cut": run_loop_cut();
+      // the runs of release 1.2 in one, for a design file that is short of runs; loop_cut
+      // goes first, as it takes the case files that every run starts with
+      "p_code": begin
+        run_loop_cut();
+        run_p_epochs();
+        run_x2_final_enables();
+        run_halt_block_ends();
+        run_p_epoch_writes();
+      end
       default: fail($sformatf("no run named %s", name));
     endcase
   endtask
@@ -1419,12 +1653,13 @@ module harebell_trk_tb;
     longint limit_ns = 3_000_000;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    case_dir = cases_beside(`__FILE__);
     void'($value$plusargs("casedir=%s", case_dir));
     trace = $test$plusargs("trace");
     void'($urandom(seed));
     $readmemh({case_dir, "/samples.hex"}, sample_words);
     $readmemh({case_dir, "/channels.hex"}, config_words);
-    $readmemh({case_dir, "/crosscheck.hex"}, crosscheck_words);
+    $readmemh({case_dir, "/crosscheck_12.hex"}, crosscheck_words);
     fork
       begin
         #(limit_ns * 1ns);
diff --git a/tb/trk_model_pkg.sv b/tb/trk_model_pkg.sv
index 4d30504..d82614a 100644
--- a/tb/trk_model_pkg.sv
+++ b/tb/trk_model_pkg.sv
@@ -21,13 +21,14 @@ package trk_model_pkg;
   localparam int P_COUNT2   = 16;
   localparam int INT_CONFIG = 17;
   localparam int INT_STATE  = 18;
+  localparam int P_EPOCH    = 19;
 
   localparam int L2_AIDING = 51067;
 
-  // X1A, X1B, X2A, X2B
+  // X1A, X1B, X2A, X2B; a start value lists the first chips, stage 12 first
   localparam int P_PERIOD [4] = '{4092, 4093, 4092, 4093};
-  localparam bit [11:0] P_START [4] = '{12'b000100100100, 12'b001010101010,
-                                        12'b101001001001, 12'b001010101010};
+  localparam bit [11:0] P_START [4] = '{12'b001001001000, 12'b010101010100,
+                                        12'b100100100101, 12'b010101010100};
   localparam bit [11:0] P_FEEDBACK [4] = '{12'b110010100000, 12'b111110010011,
                                            12'b111111011101, 12'b100110001110};
 
@@ -74,6 +75,23 @@ package trk_model_pkg;
     return {r[10:0], ^(r & P_FEEDBACK[n])};
   endfunction
 
+  // epochs: the last X1A (X2A) cycle, the X1A (X2A) count at the final chip of X1B (X2B)
+  // in it, and the chips that X2 adds in its final state
+  localparam int LAST_CYCLE = 3749;
+  localparam int HALT_FROM = 3748;
+  localparam int X2_ADDED = 37;
+
+  // registers that keep their state at this chip, from the state before it
+  function automatic bit [3:0] p_holds(input int counts [4], input int x1_cycle, input int x2_cycle,
+                                       input int position);
+    bit x2_final = x2_cycle == LAST_CYCLE && counts[2] == P_PERIOD[2] - 1;
+    bit [3:0] holds = '0;
+    holds[1] = x1_cycle == LAST_CYCLE && counts[0] >= HALT_FROM && counts[0] < P_PERIOD[0] - 1;
+    holds[2] = x2_final && position != X2_ADDED;
+    holds[3] = x2_cycle == LAST_CYCLE && counts[2] >= HALT_FROM && !(x2_final && position == X2_ADDED);
+    return holds;
+  endfunction
+
   function automatic int replica(input bit chip);
     return chip ? -1 : 1;
   endfunction
@@ -148,6 +166,9 @@ package trk_model_pkg;
       bit [11:0] regs [4];
       int counts [4];
       bit p_prev = words[P_X1][24];
+      int x1_cycle = int'(words[P_EPOCH][11:0]);
+      int x2_cycle = int'(words[P_EPOCH][23:12]);
+      int position = int'(words[P_EPOCH][29:24]);
       bit [15:0] int_count = words[INT_STATE][15:0];
       bit [7:0] window_count = words[INT_STATE][23:16];
       int epochs = 0;
@@ -178,6 +199,7 @@ package trk_model_pkg;
         bit nxt;
         bit p_cur;
         bit p_next;
+        bit [3:0] holds;
         int re;
         int rp;
         int rl;
@@ -206,11 +228,13 @@ package trk_model_pkg;
         l1[5] += lq * rl;
 
         // P taps
+        holds = p_holds(counts, x1_cycle, x2_cycle, position);
         p_cur = 0;
         p_next = 0;
         for (int n = 0; n < 4; n++) begin
           p_cur ^= regs[n][11];
-          p_next ^= counts[n] == P_PERIOD[n] - 1 ? P_START[n][11] : regs[n][10];
+          if (holds[n]) p_next ^= regs[n][11];
+          else p_next ^= counts[n] == P_PERIOD[n] - 1 ? P_START[n][11] : regs[n][10];
         end
         re = replica(p_frac[31] ? p_next : p_cur);
         rp = replica(p_cur);
@@ -247,7 +271,14 @@ package trk_model_pkg;
         p_frac = {1'b0, p_frac[31:0]} + {1'b0, p_step};
         if (p_frac[32]) begin
           p_prev = p_cur;
+          if (x2_cycle == LAST_CYCLE && counts[2] == P_PERIOD[2] - 1)
+            position = position == X2_ADDED ? 0 : (position + 1) % 64;
+          if (counts[2] == P_PERIOD[2] - 1 && !holds[2])
+            x2_cycle = x2_cycle == LAST_CYCLE ? 0 : (x2_cycle + 1) % 4096;
+          if (counts[0] == P_PERIOD[0] - 1)
+            x1_cycle = x1_cycle == LAST_CYCLE ? 0 : (x1_cycle + 1) % 4096;
           for (int n = 0; n < 4; n++) begin
+            if (holds[n]) continue;
             if (counts[n] == P_PERIOD[n] - 1) begin
               regs[n] = P_START[n];
               counts[n] = 0;
@@ -278,6 +309,7 @@ package trk_model_pkg;
       words[P_X2][23:0] = {regs[3], regs[2]};
       words[P_COUNT1][23:0] = {12'(counts[1]), 12'(counts[0])};
       words[P_COUNT2][23:0] = {12'(counts[3]), 12'(counts[2])};
+      words[P_EPOCH] = {2'b00, 6'(position), 12'(x2_cycle), 12'(x1_cycle)};
 
       // integration count
       advance = epoch_mode ? epochs : 1;
@@ -333,7 +365,7 @@ package trk_model_pkg;
 
   function automatic bit engine_word(input int word);
     return word inside {L1_PHASE, L2_PHASE, CODE_FRAC, CA_STATE, CA_COUNT, P_FRAC, P_X1, P_X2, P_COUNT1, P_COUNT2,
-                        INT_STATE};
+                        INT_STATE, P_EPOCH};
   endfunction
 
   // blocks as captured, in order, with the cclk cycle at which each was complete
