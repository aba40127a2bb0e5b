module port_monitor (
  input logic             cclk,
  input logic             rst_n,
  input logic             sclk,
  input logic [7:0]       smp_data,
  input logic             smp_valid,
  input logic [31:0]      cmd_data,
  input logic             cmd_valid,
  input logic             cmd_ready,
  input logic [63:0]      meas_data,
  input logic             meas_valid,
  input logic             meas_ready,
  input logic             tclk,
  input logic             test_mode,
  input logic             scan_en,
  input logic [7:0]       scan_in,
  input logic [7:0]       scan_out,

  input logic [3:0]       group_rst_n,
  input logic [3:0]       gate_next,
  input logic [3:0]       gate_enable,
  input logic [3:0]       grp_idle,
  input logic [3:0][7:0]  group_mask,
  input logic [3:0][31:0] group_sbus_data,
  input logic [3:0]       group_sbus_valid,
  input logic [3:0]       group_sbus_first,
  input logic [3:0]       group_sbus_last,
  input logic [3:0][2:0]  group_sbus_slot,
  input logic [3:0]       cfg_valid,
  input logic [7:0]       cfg_addr,
  input logic [31:0]      cfg_data,
  input logic [3:0]       cfg_gen,
  input logic             cfg_gen_check,
  input logic [3:0]       cfg_ready,
  input logic [3:0]       res_valid,
  input logic [3:0][31:0] res_data,
  input logic [3:0][3:0]  res_tag,
  input logic [3:0]       res_ready,
  input logic [3:0][1:0]  group_scan_out,
  input logic             record_valid,
  input logic [63:0]      record_data,
  input logic             record_first,
  input logic             record_last,
  input logic             record_abort,
  input logic             loop_write_valid,
  input logic [4:0]       loop_write_channel,
  input logic [4:0]       loop_write_word,
  input logic [31:0]      loop_write_data,
  input logic [3:0]       loop_write_gen,
  input logic             loop_write_taken
);

  string path;
  int record;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("ports_record=%s", path)) path = "ports.txt";
    record = $fopen(path, "w");
    $fdisplay(record, "fields rst_n sclk smp_data smp_valid cmd_data cmd_valid cmd_ready meas_data meas_valid",
              " meas_ready tclk test_mode scan_en scan_in scan_out group_rst_n gate_next gate_enable grp_idle",
              " group_mask group_sbus_data group_sbus_valid group_sbus_first group_sbus_last group_sbus_slot",
              " cfg_valid cfg_addr cfg_data cfg_gen cfg_gen_check cfg_ready res_valid res_data res_tag res_ready",
              " group_scan_out record_valid record_data record_first record_last record_abort loop_write_valid",
              " loop_write_channel loop_write_word loop_write_data loop_write_gen loop_write_taken");
  end

  // values before the edge, as the flops see them
  always @(posedge cclk) begin
    $fdisplay(record, "%0d %b %b %h %b %h %b %b %h %b %b %b %b %b %h %h %b %b %b %b %h %h %b %b %b %h %b %h %h %h %b %b %b %h %h %b %h %b %h %b %b %b %b %h %h %h %h %b",
              cycle, rst_n, sclk, smp_data, smp_valid, cmd_data, cmd_valid, cmd_ready, meas_data, meas_valid,
              meas_ready, tclk, test_mode, scan_en, scan_in, scan_out, group_rst_n, gate_next, gate_enable, grp_idle,
              group_mask, group_sbus_data, group_sbus_valid, group_sbus_first, group_sbus_last, group_sbus_slot,
              cfg_valid, cfg_addr, cfg_data, cfg_gen, cfg_gen_check, cfg_ready, res_valid, res_data, res_tag, res_ready,
              group_scan_out, record_valid, record_data, record_first, record_last, record_abort, loop_write_valid,
              loop_write_channel, loop_write_word, loop_write_data, loop_write_gen, loop_write_taken);
    cycle <= cycle + 1;
  end

  final begin
    $fdisplay(record, "end %0d", cycle);
    $fclose(record);
  end

endmodule

bind harebell_trk port_monitor u_port_monitor (.*);
