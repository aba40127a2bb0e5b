// bound into the sequencer: cycles from a complete block waiting with no block in replay
// to the first beat of its replay, and the longest of them
module replay_wait_probe (
  input logic cclk,
  input logic rst_n,
  input logic block_waiting,
  input logic block_skip,
  input logic beat_valid
);
  int waited = -1;
  int longest = 0;
  int blocks = 0;

  always @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= -1;
    end else if (waited >= 0) begin
      if (beat_valid) begin
        if (waited > longest) longest <= waited;
        blocks <= blocks + 1;
        waited <= -1;
      end else if (block_skip) begin
        waited <= -1;
      end else begin
        waited <= waited + 1;
      end
    end else if (block_waiting && !block_skip) begin
      waited <= 1;
    end
  end

  final $display("REPLAY WAIT longest %0d cycles over %0d blocks", longest, blocks);
endmodule

bind trk_sequencer replay_wait_probe u_replay_wait_probe (.*);
