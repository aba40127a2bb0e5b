`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = `CAPTURE_CHAINS;
  localparam real PERIOD = 40.0;

  logic              tclk = 0;
  logic              scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [255:0]      inputs [];

  // functional inputs, one random value for each pattern
`ifdef CAPTURE_TOP
  logic        rst_n;
  logic [7:0]  smp_data;
  logic        smp_valid;
  logic [31:0] cmd_data;
  logic        cmd_valid;
  logic        meas_ready;
  logic [43:0] input_bits;

  assign {rst_n, smp_data, smp_valid, cmd_data, cmd_valid, meas_ready} = input_bits;

  // the functional clocks stay low, since test_mode passes tclk to both trees
  harebell_trk dut (
    .cclk       (1'b0),
    .rst_n      (rst_n),
    .sclk       (1'b0),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (),
    .meas_data  (),
    .meas_valid (),
    .meas_ready (meas_ready),
    .tclk       (tclk),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic [31:0] sbus_data;
  logic        sbus_valid;
  logic        sbus_first;
  logic        sbus_last;
  logic [2:0]  sbus_slot;
  logic [7:0]  grp_enable_mask;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic [3:0]  cfg_gen;
  logic        cfg_gen_check;
  logic        res_ready;
  logic [92:0] input_bits;

  assign {sbus_data, sbus_valid, sbus_first, sbus_last, sbus_slot, grp_enable_mask, cfg_valid, cfg_addr,
          cfg_data, cfg_gen, cfg_gen_check, res_ready} = input_bits;

  // in the block test_mode holds the partition's reset inactive, and it
  // reaches the partition's own port as well
  trk_group dut (
    .cclk            (tclk),
    .rst_n           (1'b1),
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
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  int    patterns;
  string inputs_file;

  initial begin
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("inputs=%s", inputs_file))
      $fatal(1, "the bench needs +patterns and +inputs");
    inputs = new[patterns];
    $readmemb(inputs_file, inputs);
  end

`ifdef CAPTURE_RTL

  // RTL run, from the chains' load to one edge
  int           variants;
  int           registers;
  logic [`CAPTURE_WIDTH-1:0] state [];
  string        state_file;
  string        expected_file;
  int           expected;

  `include "capture_rtl.svh"

  initial begin
    #1;
    if (!$value$plusargs("variants=%d", variants) || !$value$plusargs("registers=%d", registers) ||
        !$value$plusargs("state=%s", state_file) || !$value$plusargs("expected=%s", expected_file))
      $fatal(1, "the bench needs +variants, +registers, +state and +expected");
    state = new[patterns * registers];
    $readmemb(state_file, state);
    expected = $fopen(expected_file, "w");
    scan_en = 0;

    for (int pattern = 0; pattern < patterns; pattern++) begin
      input_bits = inputs[pattern][$bits(input_bits)-1:0];
      for (int variant = 0; variant < variants; variant++) begin
        load_state(pattern, variant);
        hold_unknown();
        #(PERIOD / 2) tclk = 1;
        #(PERIOD / 4) release_unknown();
        save_state(expected, pattern, variant);
        #(PERIOD / 4) tclk = 0;
      end
    end
    $fclose(expected);
    $display("CAPTURE RTL DONE after %0d patterns of %0d variants", patterns, variants);
    $finish;
  end

`else

  // Each pattern is shifted in while the one before is shifted out, with one
  // capture edge between. Each scan_out bit is read before the shift edge that
  // moves it on.
  int                longest;
  logic [CHAINS-1:0] load [];
  string             load_file;
  string             unload_file;
  int                unload;

  `include "capture_netlist.svh"

  initial begin
    #1;
    if (!$value$plusargs("longest=%d", longest) || !$value$plusargs("load=%s", load_file) ||
        !$value$plusargs("unload=%s", unload_file))
      $fatal(1, "the bench needs +longest, +load and +unload");
    load = new[patterns * longest];
    $readmemb(load_file, load);
    unload = $fopen(unload_file, "w");

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns)
        input_bits = inputs[pattern][$bits(input_bits)-1:0];
      for (int shift = 0; shift < longest; shift++) begin
        scan_in = pattern < patterns ? load[pattern * longest + shift] : '0;
        #(PERIOD / 4) scan_en = 1;
        #(PERIOD / 4);
        if (pattern > 0)
          $fdisplay(unload, "%b", scan_out);
        tclk = 1;
        #(PERIOD / 2) tclk = 0;
      end
      if (pattern < patterns) begin
        #(PERIOD / 4) scan_en = 0;
        hold_unknown();
        #(PERIOD / 4) tclk = 1;
        #(PERIOD / 2) tclk = 0;
        release_unknown();
      end
    end
    $fclose(unload);
    $display("CAPTURE NETLIST DONE after %0d patterns", patterns);
    $finish;
  end

`endif

endmodule
