`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam int BITS = 64;
  localparam real PERIOD = 40.0;

  logic              tclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: tclk alone, scan enable and test mode high, resets released
`ifdef SCAN_TOP
  harebell_trk dut (
    .cclk       (1'b0),
    .rst_n      (1'b1),
    .sclk       (1'b0),
    .smp_data   ('0),
    .smp_valid  (1'b0),
    .cmd_data   ('0),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .meas_data  (),
    .meas_valid (),
    .meas_ready (1'b0),
    .tclk       (tclk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  trk_group dut (
    .cclk            (tclk),
    .rst_n           (1'b1),
    .sbus_data       ('0),
    .sbus_valid      (1'b0),
    .sbus_first      (1'b0),
    .sbus_last       (1'b0),
    .sbus_slot       ('0),
    .grp_enable_mask ('0),
    .grp_idle        (),
    .cfg_valid       (1'b0),
    .cfg_addr        ('0),
    .cfg_data        ('0),
    .cfg_gen         ('0),
    .cfg_gen_check   (1'b0),
    .cfg_ready       (),
    .res_valid       (),
    .res_data        (),
    .res_tag         (),
    .res_ready       (1'b0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  int arrived [CHAINS];
  int first_miss [CHAINS];
  logic missed_value [CHAINS];
  bit pattern [CHAINS][];
  int longest = 0;

  // Each chain takes its own random pattern. After shift m the chain's last flop
  // holds the bit driven before shift m - length + 1, which must be the bit that
  // scan_out shows, inverted where the chain passes an odd number of inverters.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      longest = length[chain] > longest ? length[chain] : longest;
      first_miss[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + BITS];
      for (int bit_index = 0; bit_index < longest + BITS; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1);
    end

    for (int shift = 0; shift < longest + BITS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][shift];
      #(PERIOD / 2) tclk = 1;
      #(PERIOD / 2) tclk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = shift + 1 - length[chain];
        if (bit_index >= 0 && bit_index < BITS) begin
          if (scan_out[chain] === (pattern[chain][bit_index] ^ invert[chain]))
            arrived[chain]++;
          else if (first_miss[chain] < 0) begin
            first_miss[chain] = bit_index;
            missed_value[chain] = scan_out[chain];
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_miss[chain] < 0)
        $display("chain %0d: %0d flops, %0d of %0d bits arrived in order", chain, length[chain],
                 arrived[chain], BITS);
      else
        $display("chain %0d: %0d flops, %0d of %0d bits arrived in order, first miss at bit %0d (%b)",
                 chain, length[chain], arrived[chain], BITS, first_miss[chain], missed_value[chain]);
    end
    if (arrived.sum() == CHAINS * BITS)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

endmodule
