`timescale 1ns/1ps

module contents_tb;

  localparam real CCLK_PERIOD = 8.333;
  localparam real SCLK_PERIOD = 24.437;
  localparam real TCLK_PERIOD = 40.0;
  localparam real SETTLE = 200.0;

`ifdef CONTENTS_PARTITION
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 8;
`endif

  logic              cclk = 0;
  logic              sclk = 0;
  logic              tclk = 0;
  logic              rst_n = 0;
  logic              test_mode = 0;
  logic              scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit                cclk_on = 0;
  bit                sclk_on = 0;

  // functional clocks, each stopping low
  always begin
    #(CCLK_PERIOD / 2);
    if (cclk_on || cclk) cclk = ~cclk;
  end

  always begin
    #(SCLK_PERIOD / 2);
    if (sclk_on || sclk) sclk = ~sclk;
  end

`ifdef CONTENTS_PARTITION
  logic [31:0] sbus_data = '0;
  logic        sbus_valid = 0;
  logic        sbus_first = 0;
  logic        sbus_last = 0;
  logic [2:0]  sbus_slot = '0;
  logic [7:0]  grp_enable_mask = '0;
  logic        cfg_valid = 0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic [3:0]  cfg_gen = '0;
  logic        cfg_gen_check = 0;
  logic        res_ready = 0;

  // The partition's clock and reset as the top makes them: tclk through the
  // root mux in test mode, and rst_n through the top's synchronizer and group
  // reset register, asserted at once and released on the third cclk edge, with
  // test_mode ORed in before and after.
  logic       group_clock;
  logic       block_reset_n;
  logic [2:0] reset_stages;
  logic       group_rst_n;

  assign group_clock   = test_mode ? tclk : cclk;
  assign block_reset_n = rst_n | test_mode;

  always @(posedge group_clock or negedge block_reset_n)
    if (!block_reset_n) reset_stages <= '0;
    else reset_stages <= {reset_stages[1:0], 1'b1};

  assign group_rst_n = reset_stages[2] | test_mode;

  trk_group dut (
    .cclk            (group_clock),
    .rst_n           (group_rst_n),
    .sbus_data       (sbus_data),
    .sbus_valid      (sbus_valid),
    .sbus_first      (sbus_first),
    .sbus_last       (sbus_last),
    .sbus_slot       (sbus_slot),
    .grp_enable_mask (grp_enable_mask),
    .grp_idle        (),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_gen         (cfg_gen),
    .cfg_gen_check   (cfg_gen_check),
    .cfg_ready       (),
    .res_valid       (),
    .res_data        (),
    .res_tag         (),
    .res_ready       (res_ready),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  task automatic idle_inputs();
    {sbus_data, sbus_valid, sbus_first, sbus_last, sbus_slot, grp_enable_mask, cfg_valid, cfg_addr, cfg_data,
     cfg_gen, cfg_gen_check, res_ready} = '0;
  endtask

  task automatic random_inputs();
    {sbus_data, sbus_valid, sbus_first, sbus_last, sbus_slot, grp_enable_mask} = {$urandom, $urandom};
    {cfg_valid, cfg_addr, cfg_data, cfg_gen, cfg_gen_check, res_ready} = {$urandom, $urandom};
  endtask
`else
  logic [7:0]  smp_data = '0;
  logic        smp_valid = 0;
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 0;
  logic        meas_ready = 1;

  harebell_trk dut (
    .cclk       (cclk),
    .rst_n      (rst_n),
    .sclk       (sclk),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (),
    .meas_data  (),
    .meas_valid (),
    .meas_ready (meas_ready),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task automatic idle_inputs();
    {smp_data, smp_valid, cmd_data, cmd_valid} = '0;
    meas_ready = 1;
  endtask

  // Commands are drawn mostly from register writes (channel enables, loop
  // enables and gains) and channel writes, so that the RTL, which has no
  // chains, runs its channels and drives the memories' enables.
  task automatic random_inputs();
    {smp_data, cmd_data, cmd_valid, meas_ready} = {$urandom, $urandom};
    smp_valid = $urandom_range(3) != 0;
    case ($urandom_range(3))
      0: cmd_data[31:28] = 4'd1;
      1: {cmd_data[31:28], cmd_data[7:0]} = {4'd1, 8'(2 + $urandom_range(2))};
      2: cmd_data[31:28] = 4'd3;
      default: ;
    endcase
  endtask
`endif

  // the word of each address in each session
  int session = 0;

  function automatic logic [63:0] word(int index, int address);
    logic [63:0] value;
    value = {16'(session + 1), 16'(index + 1), 32'(address)} * 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 29)) * 64'hbf58_4476_d1ce_4e5b;
    return value ^ (value >> 32);
  endfunction

  // macro paths, fill tasks, read-back and test-mode monitors, made per level
  bit testing = 0;
  bit watching = 0;

  `include "contents_macros.svh"

  task automatic start_clocks();
    cclk_on = 1;
    sclk_on = 1;
  endtask

  task automatic stop_clocks();
    cclk_on = 0;
    sclk_on = 0;
    #(SCLK_PERIOD);
    if (cclk !== 1'b0 || sclk !== 1'b0 || tclk !== 1'b0) $fatal(1, "the clocks did not stop low");
  endtask

  task automatic tclk_cycle();
    #(TCLK_PERIOD / 4) tclk = 1;
    #(TCLK_PERIOD / 2) tclk = 0;
    #(TCLK_PERIOD / 4);
  endtask

  int    sessions;
  int    shifts;
  int    captures;
  int    patterns;
  string level;
  bit    keep_reset;
  int    shift_cycles = 0;
  int    capture_cycles = 0;
  int    compared [MACROS];
  int    unwritten [MACROS];
  int    changed [MACROS];
  int    unknown [MACROS];
  int    earlier;

  // the ungated enables in test mode, where they could be found
  function automatic string enable_text(int index);
    if (!enables_known[index]) return "enables not traced";
    return $sformatf("ungated read enable high at %0d and write enable at %0d of %0d tclk edges, at the exits%s",
                     read_high[index], write_high[index], shift_cycles + capture_cycles, exit_state[index]);
  endfunction

  // read-back from each model's memory array
  task automatic compare(input bit after_test);
    for (int index = 0; index < MACROS; index++) begin
      int differing = 0;
      for (int address = 0; address < macro_depth[index]; address++) begin
        logic [63:0] expected;
        logic [63:0] stored_word;
        expected = word(index, address);
        if (macro_width[index] < 64) expected &= (64'd1 << macro_width[index]) - 1;
        stored_word = stored(index, address);
        if (after_test) compared[index]++;
        if (stored_word !== expected) begin
          differing++;
          if (!after_test) unwritten[index]++;
          else if ($isunknown(stored_word)) unknown[index]++;
          else changed[index]++;
          if (after_test && differing <= 2)
            $display("session %0d, %s address %0d: %h, written %h", session, macro_name[index], address,
                     stored_word, expected);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("level=%s", level) || !$value$plusargs("sessions=%d", sessions) ||
        !$value$plusargs("shifts=%d", shifts) || !$value$plusargs("captures=%d", captures) ||
        !$value$plusargs("patterns=%d", patterns))
      $fatal(1, "the bench needs +level, +sessions, +shifts, +captures and +patterns");
    keep_reset = !$test$plusargs("no_reset");
    idle_inputs();
    start_clocks();

    for (session = 0; session < sessions; session++) begin
      // functional mode, in reset
      rst_n = 0;
      repeat (20) @(posedge cclk);

      // Every word is written through the macro's own write port in functional
      // mode, its pins forced at the macro and released when the macro is full.
      // This is done in reset because the partitions' clock gates are open only
      // there or while their channels run.
      for (int index = 0; index < MACROS; index++)
        fork
          automatic int macro = index;
          fill(macro);
        join_none
      wait fork;
      $display("%t: session %0d, every word written", $realtime, session);

      @(negedge cclk) rst_n = 1;
      repeat (200) @(posedge cclk);
      compare(0);

      // into test mode: clocks stopped low, test_mode set, tclk started
      watching = 1;
      stop_clocks();
      #(SETTLE) test_mode = 1;
      #(SETTLE) testing = 1;

      // each pattern is a full load at scan_en 1 and a few capture edges at
      // scan_en 0, and a last load is left in the chains
      for (int pattern = 0; pattern <= patterns; pattern++) begin
        scan_en = 1;
        for (int shift = 0; shift < shifts; shift++) begin
          scan_in = CHAINS'($urandom);
          random_inputs();
          tclk_cycle();
          shift_cycles++;
        end
        if (pattern == patterns) break;
        scan_en = 0;
        for (int capture = 0; capture < captures; capture++) begin
          random_inputs();
          tclk_cycle();
          capture_cycles++;
        end
      end
      sample_exit();
      testing = 0;
      $display("%t: session %0d, test cycles done", $realtime, session);

      // out of test mode, with or without the reset
      scan_en = 0;
      scan_in = '0;
      idle_inputs();
      #(SETTLE);
      if (keep_reset) begin
        rst_n = 0;
        #(SETTLE) test_mode = 0;
        #(SETTLE) start_clocks();
        repeat (20) @(posedge cclk);
        @(negedge cclk) rst_n = 1;
      end else begin
        test_mode = 0;
        #(SETTLE) start_clocks();
      end
      repeat (200) @(posedge cclk);
      earlier = changed.sum() + unknown.sum();
      compare(1);
      $display("CONTENTS SESSION %0d: %0d words differ", session, changed.sum() + unknown.sum() - earlier);
    end

    $display("CONTENTS %s: %0d sessions of %0d patterns, %0d shift and %0d capture cycles at tclk, exit %s", level,
             sessions, patterns, shift_cycles, capture_cycles, keep_reset ? "with reset" : "without reset");
    for (int index = 0; index < MACROS; index++) begin
      if (unwritten[index] != 0)
        $display("CONTENTS WRITE %s: %0d of %0d words not written", macro_name[index], unwritten[index],
                 macro_depth[index] * sessions);
      $display("CONTENTS MACRO %s: %0d compared, %0d changed, %0d unknown; in test mode %0d clock edges, %0d with an enable not low; %0d clock edges with an enable unknown; %s",
               macro_name[index], compared[index], changed[index], unknown[index], clock_edges[index],
               pin_faults[index], unknown_enables[index], enable_text(index));
    end
    $display("CONTENTS DONE");
    $finish;
  end

endmodule
