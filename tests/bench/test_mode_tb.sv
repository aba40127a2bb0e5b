`timescale 1ns/1ps

module test_mode_tb;
  import trk_model_pkg::*;

  localparam real SCLK_HALF_NS = 12.2185;
  localparam real TCLK_HALF_NS = 20.0;
  localparam real TCLK_NS = 2 * TCLK_HALF_NS;
  localparam real WATCHDOG_NS = 2_000_000;

  localparam int REG_ID = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_CHAN_ENABLE = 2;
  localparam int REG_LOOP_ENABLE = 3;
  localparam int REG_LOOP_GAINS = 4;
  localparam word_t ID_VALUE = 32'h4842_5401;

  // ports
  logic        cclk = 0;
  logic        rst_n = 1;
  logic        sclk = 0;
  logic [7:0]  smp_data = 0;
  logic        smp_valid = 0;
  logic [31:0] cmd_data = 0;
  logic        cmd_valid = 0;
  logic        cmd_ready;
  logic [63:0] meas_data;
  logic        meas_valid;
  logic        meas_ready = 1;
  logic        tclk = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  harebell_trk dut (
    .cclk       (cclk),
    .rst_n      (rst_n),
    .sclk       (sclk),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .meas_data  (meas_data),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string test = "contents";
  real period_ns = 8.333;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0t MISMATCH %s", $realtime, message);
  endfunction

  // clocks, each parked low when stopped
  bit cclk_on = 1;
  bit sclk_on = 1;
  bit tclk_on = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) if (cclk_on || cclk) cclk = ~cclk;
  end

  initial forever #(SCLK_HALF_NS) if (sclk_on || sclk) sclk = ~sclk;
  initial forever #(TCLK_HALF_NS) if (tclk_on || tclk) tclk = ~tclk;

  // what the block's two clock trees carry
  wire host_clock = test_mode ? tclk : cclk;
  wire sample_clock = test_mode ? tclk : sclk;

  // mode changes
  task automatic stop_clocks();
    cclk_on = 0;
    sclk_on = 0;
    tclk_on = 0;
    wait (!cclk && !sclk && !tclk);
    #20;
  endtask

  task automatic enter_test_mode();
    stop_clocks();
    test_mode = 1;
    #20;
    tclk_on = 1;
  endtask

  // The reset acts once test_mode falls and must reach every register before
  // the clocks restart, since the enable registers still hold what test mode
  // left in them. Leaving without the reset is outside the specified order.
  // It is used after capture-mode cycles with no shift, where every register
  // still holds a functional state, so that what test mode left in the
  // registers reaches the ports.
  task automatic leave_test_mode(input bit with_reset);
    stop_clocks();
    if (with_reset) rst_n = 0;
    #20;
    test_mode = 0;
    #100;
    cclk_on = 1;
    sclk_on = 1;
    if (with_reset) begin
      repeat (4) @(posedge cclk);
      @(negedge cclk);
      rst_n = 1;
      wait_ready();
    end
  endtask

  // stops the clocks after the host clock's edge at a given time
  task automatic stop_after(input realtime edge_time);
    if ($realtime > edge_time + 1) fail($sformatf("test mode must be left after the edge at %0t, which has passed", edge_time));
    #(edge_time + 1 - $realtime);
  endtask

  // nothing is judged before the first reset, from whatever start state
  bit started = 0;

  // commands, each word with the time of the edge that accepted it
  word_t command_words [$];
  int accepted = 0;
  realtime accept_time [$];
  int last_pushed;

  always @(posedge host_clock) begin
    if (started && cmd_valid && cmd_ready) begin
      void'(command_words.pop_front());
      accept_time.push_back($realtime);
      accepted++;
    end
    if (command_words.size() > 0) begin
      cmd_valid <= 1;
      cmd_data <= command_words[0];
    end else begin
      cmd_valid <= 0;
      cmd_data <= 0;
    end
  end

  function automatic int push_word(input word_t word);
    command_words.push_back(word);
    last_pushed = accepted + command_words.size() - 1;
    return last_pushed;
  endfunction

  task automatic wait_accepted(input int serial);
    while (accepted <= serial) @(posedge host_clock);
    #1;
  endtask

  task automatic wait_commands();
    while (command_words.size() > 0) @(posedge host_clock);
    #1;
  endtask

  task automatic wait_ready();
    while (!cmd_ready) @(posedge host_clock);
  endtask

  task automatic write_reg(input int index, input word_t value);
    void'(push_word((32'h1 << 28) | 32'(index)));
    void'(push_word(value));
  endtask

  task automatic write_channel(input int channel, input int word, input word_t value);
    void'(push_word((32'h3 << 28) | (32'(channel) << 8) | 32'(word)));
    void'(push_word(value));
  endtask

  function automatic int read_command(input int index);
    return push_word((32'h2 << 28) | 32'(index));
  endfunction

  // measurement stream
  logic [63:0] meas_words [$];

  always @(posedge host_clock)
    if (started && (rst_n || test_mode) && meas_valid && meas_ready) meas_words.push_back(meas_data);

  task automatic next_word(output logic [63:0] word, input string what);
    realtime limit = $realtime + 20000;
    while (meas_words.size() == 0 && $realtime < limit) @(posedge host_clock);
    #1;
    if (meas_words.size() == 0) begin
      fail($sformatf("no measurement word for %s", what));
      word = 'x;
      return;
    end
    word = meas_words.pop_front();
  endtask

  task automatic expect_word(input logic [63:0] expected, input string what);
    logic [63:0] word;
    next_word(word, what);
    if (word !== expected) fail($sformatf("%s: measurement word %016x, expected %016x", what, word, expected));
  endtask

  function automatic logic [63:0] register_record(input int index, input word_t value);
    return {value, 4'h2, 20'd0, 8'(index)};
  endfunction

  // indices past the last register, which read as 0
  function automatic int unused_index(input int n);
    return 12 + (37 * n + 5) % 244;
  endfunction

  // results
  typedef struct {
    result_t words;
    int channel;
    int generation;
    bit overrun;
  } record_t;

  task automatic next_result(output record_t record, input string what);
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      next_word(word, what);
      record.words[2 * k] = word[31:0];
      record.words[2 * k + 1] = word[63:32];
      if (k == 0 && word[31:28] != 4'h1) fail($sformatf("%s: word %016x starts no result", what, word));
    end
    record.channel = int'(record.words[0][20:16]);
    record.generation = int'(record.words[0][27:24]);
    record.overrun = record.words[0][23];
  endtask

  task automatic check_result(input record_t record, input result_t expected, input string what);
    for (int w = 1; w < 16; w++)
      if (record.words[w] != expected[w])
        fail($sformatf("%s: channel %0d word %0d is %08x, expected %08x", what, record.channel, w, record.words[w],
                       expected[w]));
  endtask

  // samples, one at every edge of the sample clock while any wait
  bit [7:0] sample_queue [$];
  realtime last_sample_edge = 0;

  always @(posedge sample_clock) begin
    if (sample_queue.size() > 0) begin
      smp_valid <= 1;
      smp_data <= sample_queue.pop_front();
      last_sample_edge = $realtime;
    end else begin
      smp_valid <= 0;
      smp_data <= 0;
    end
  end

  function automatic void make_block(input int block, output block_t samples);
    for (int k = 0; k < 256; k++) begin
      word_t mixed = 32'(block) * 32'h9e37_79b9 ^ 32'(k) * 32'h85eb_ca6b;
      mixed ^= mixed >> 15;
      mixed *= 32'h2c1b_3c6d;
      samples[k] = mixed[23:16];
    end
  endfunction

  task automatic feed_block(input block_t samples);
    for (int k = 0; k < 256; k++) sample_queue.push_back(samples[k]);
  endtask

  task automatic wait_samples();
    while (sample_queue.size() > 0) @(posedge sample_clock);
    #1;
  endtask

  // ring words, the first sample in the low byte
  function automatic word_t block_word(input block_t samples, input int word);
    return {samples[4 * word + 3], samples[4 * word + 2], samples[4 * word + 1], samples[4 * word]};
  endfunction

  function automatic void set_block_word(ref block_t samples, input int word, input word_t value);
    for (int k = 0; k < 4; k++) samples[4 * word + k] = value[8 * k +: 8];
  endfunction

  // channel images
  word_t random_state = 32'h2545_f491;

  function automatic word_t next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // a channel that closes a result at every block, with its engine words in range
  function automatic void make_image(output word_t image [32]);
    for (int w = 0; w < 32; w++) image[w] = next_random();
    image[CODE_RATE] = 32'h3e00_0000 | (next_random() & 32'h00ff_ffff);
    image[P_RESID] = (next_random() & 32'h000f_ffff) - 32'h0008_0000;
    image[CA_STATE] = {7'd0, image[CA_STATE][24], 4'(next_random() % 10), image[CA_STATE][19:0]};
    image[CA_COUNT] = next_random() % 1023;
    image[P_X1] = image[P_X1] & 32'h01ff_ffff;
    image[P_X2] = image[P_X2] & 32'h00ff_ffff;
    image[P_COUNT1] = {8'd0, 12'(next_random() % 4093), 12'(next_random() % 4092)};
    image[P_COUNT2] = {8'd0, 12'(next_random() % 4093), 12'(next_random() % 4092)};
    image[INT_CONFIG] = {8'(2 + next_random() % 6), 8'd0, 16'd1};
    image[INT_STATE] = 0;
    image[P_EPOCH] = {2'd0, 6'(next_random() % 38), 12'(next_random() % 3750), 12'(next_random() % 3750)};
  endfunction

  task automatic write_image(input int channel, input word_t image [32]);
    for (int w = 0; w < 32; w++) write_channel(channel, w, image[w]);
  endtask

  // reset in functional mode, with the sclk domain settled before samples start
  task automatic reset_block();
    cclk_on = 1;
    sclk_on = 1;
    #(3 * period_ns);
    rst_n = 0;
    repeat (4) @(posedge cclk);
    started = 1;
    meas_words.delete();
    @(negedge cclk);
    rst_n = 1;
    wait_ready();
    repeat (8) @(posedge sclk);
  endtask

  task automatic capture_reset();
    logic [63:0] word;
    void'(push_word(32'h4 << 28));
    wait_commands();
    repeat (100) @(posedge host_clock);
    for (int n = 0; n < 20; n++) begin
      void'(read_command(REG_STATUS));
      next_word(word, "STATUS after a capture reset");
      if (!word[32]) break;
    end
    if (word[32]) fail("the capture reset does not end");
    repeat (8) @(posedge sample_clock);
  endtask

  // Contents kept. Two channels of each partition are written alike, and the
  // first runs two blocks in functional mode. In test mode the second is
  // written with other words, enabled through two blocks and read, so that a
  // state macro written in test mode would change it. Left in the order, with
  // the reset, the second channel must give the first one's results from the
  // same blocks.
  localparam int FIRST_CHANNEL [4] = '{1, 4, 6, 3};
  localparam int SECOND_CHANNEL [4] = '{6, 0, 2, 7};

  task automatic collect_results(input int count, input word_t enables, ref record_t records [$], input string what);
    for (int n = 0; n < count; n++) begin
      record_t record;
      next_result(record, $sformatf("%s, result %0d", what, n));
      if (!enables[record.channel] || record.generation != 0 || record.overrun)
        fail($sformatf("%s: result header %08x", what, record.words[0]));
      records.push_back(record);
    end
  endtask

  // each channel's results in order, against the model started from its image
  task automatic check_model(input record_t records [$], input word_t images [32][32], input block_t blocks [2],
                             input string what);
    trk_channel model [32];
    int seen [32];
    foreach (records[n]) begin
      int c = records[n].channel;
      result_t expected;
      if (model[c] == null) begin
        model[c] = new();
        model[c].load(images[c]);
      end
      if (seen[c] >= 2 || !model[c].run_block(blocks[seen[c]], expected)) begin
        fail($sformatf("%s: channel %0d closes no result at block %0d in the model", what, c, seen[c]));
        continue;
      end
      check_result(records[n], expected, $sformatf("%s, block %0d", what, seen[c]));
      seen[c]++;
    end
  endtask

  task automatic run_contents();
    word_t images [32][32];
    word_t first = 0;
    word_t second = 0;
    block_t blocks [2];
    record_t first_pass [$];
    record_t second_pass [$];

    reset_block();
    for (int g = 0; g < 4; g++) begin
      int one = 8 * g + FIRST_CHANNEL[g];
      int other = 8 * g + SECOND_CHANNEL[g];
      make_image(images[one]);
      images[other] = images[one];
      write_image(one, images[one]);
      write_image(other, images[other]);
      first[one] = 1;
      second[other] = 1;
    end
    make_block(11, blocks[0]);
    make_block(12, blocks[1]);

    // first pass
    write_reg(REG_CHAN_ENABLE, first);
    wait_commands();
    repeat (100) @(posedge host_clock);
    feed_block(blocks[0]);
    feed_block(blocks[1]);
    collect_results(8, first, first_pass, "first pass");
    write_reg(REG_CHAN_ENABLE, 0);
    wait_commands();
    repeat (100) @(posedge host_clock);

    // test mode
    enter_test_mode();
    for (int g = 0; g < 4; g++)
      for (int w = 0; w < 20; w++) write_channel(8 * g + SECOND_CHANNEL[g], w, ~images[8 * g + SECOND_CHANNEL[g]][w]);
    write_reg(REG_CHAN_ENABLE, second);
    for (int index = 0; index < 4; index++) void'(read_command(index));
    wait_commands();
    repeat (100) @(posedge host_clock);
    feed_block(blocks[1]);
    feed_block(blocks[0]);
    for (int g = 0; g < 4; g++)
      for (int w = 0; w < 20; w += 3)
        write_channel(8 * g + SECOND_CHANNEL[g], w, images[8 * g + SECOND_CHANNEL[g]][w] ^ 32'h0f0f_0f0f);
    wait_samples();
    repeat (1500) @(posedge host_clock);
    write_reg(REG_CHAN_ENABLE, 0);
    wait_commands();
    repeat (200) @(posedge host_clock);
    leave_test_mode(1);
    meas_words.delete();

    // second pass
    repeat (8) @(posedge sclk);
    write_reg(REG_CHAN_ENABLE, second);
    wait_commands();
    repeat (100) @(posedge host_clock);
    feed_block(blocks[0]);
    feed_block(blocks[1]);
    collect_results(8, second, second_pass, "second pass");

    check_model(first_pass, images, blocks, "first pass");
    check_model(second_pass, images, blocks, "second pass");
    for (int g = 0; g < 4; g++) begin
      record_t earlier [$];
      record_t later [$];
      foreach (first_pass[n]) if (first_pass[n].channel == 8 * g + FIRST_CHANNEL[g]) earlier.push_back(first_pass[n]);
      foreach (second_pass[n]) if (second_pass[n].channel == 8 * g + SECOND_CHANNEL[g]) later.push_back(second_pass[n]);
      if (earlier.size() != 2 || later.size() != 2) begin
        fail($sformatf("partition %0d: %0d and %0d results in the two passes", g, earlier.size(), later.size()));
        continue;
      end
      for (int b = 0; b < 2; b++)
        for (int w = 1; w < 16; w++)
          if (later[b].words[w] != earlier[b].words[w])
            fail($sformatf("channel %0d block %0d word %0d is %08x after test mode, and was %08x on channel %0d before",
                           later[b].channel, b, w, later[b].words[w], earlier[b].words[w], earlier[b].channel));
    end
  endtask

  // Dump buffer. A register record read in test mode leaves through the
  // buffer's bypass, and the read data register takes it in the cycle after
  // the read, so the word is the record XOR the pins of that cycle. After an
  // isolated read the buffer is idle (write 0, enable 0, the address one past
  // the word). With back-to-back reads the next record is being written there
  // (write 1, enable 1). The write data are the last record read, whichever
  // word is read.
  function automatic logic [63:0] dump_bypass(input logic [63:0] data, input bit write, input bit enable,
                                              input int address);
    return data ^ {53'd0, write, enable, 9'(address)};
  endfunction

  task automatic run_dump();
    word_t gains = 32'h5a3c_96e1;
    word_t loops = 32'ha5c3_3c5a;
    logic [63:0] last_functional;
    int serial;
    int words;

    reset_block();
    write_reg(REG_LOOP_GAINS, gains);
    write_reg(REG_LOOP_ENABLE, loops);

    // the read pointer is taken close to 256, so that the test-mode words
    // cross every address bit
    for (int n = 0; n < 250; n++) void'(read_command(n % 3 == 1 ? REG_ID : REG_LOOP_GAINS));
    for (int n = 0; n < 250; n++)
      expect_word(register_record(n % 3 == 1 ? REG_ID : REG_LOOP_GAINS, n % 3 == 1 ? ID_VALUE : gains),
                  $sformatf("functional read %0d", n));
    last_functional = register_record(REG_LOOP_GAINS, gains);
    words = 250;

    enter_test_mode();

    // isolated reads
    for (int n = 0; n < 24; n++) begin
      int index = n % 4 == 0 ? REG_ID : n % 4 == 1 ? REG_LOOP_GAINS : n % 4 == 2 ? REG_LOOP_ENABLE : unused_index(n);
      word_t value = index == REG_ID ? ID_VALUE : index == REG_LOOP_GAINS ? gains : index == REG_LOOP_ENABLE ? loops : 0;
      void'(read_command(index));
      expect_word(dump_bypass(register_record(index, value), 0, 0, words + 1), $sformatf("test-mode read %0d", n));
      words++;
    end

    // back-to-back reads
    for (int n = 0; n < 12; n++) void'(read_command(n % 2 == 0 ? REG_LOOP_ENABLE : unused_index(n + 40)));
    for (int n = 0; n < 12; n++) begin
      int index = n % 2 == 0 ? REG_LOOP_ENABLE : unused_index(n + 40);
      int next_index = n % 2 == 1 ? REG_LOOP_ENABLE : unused_index(n + 41);
      logic [63:0] record = register_record(index, index == REG_LOOP_ENABLE ? loops : 0);
      logic [63:0] next_record = register_record(next_index, next_index == REG_LOOP_ENABLE ? loops : 0);
      expect_word(n < 11 ? dump_bypass(next_record, 1, 1, words + 1) : dump_bypass(record, 0, 0, words + 1),
                  $sformatf("back-to-back test-mode read %0d", n));
      words++;
    end

    // With the stream held, two words wait at the output and the rest in the
    // buffer. Once the host takes them again the buffer is read in pairs, and
    // the first of each pair is captured while the second is read (write 0,
    // enable 1).
    meas_ready = 0;
    for (int n = 0; n < 7; n++) begin
      void'(read_command(n % 2 == 0 ? REG_LOOP_GAINS : unused_index(n + 80)));
      repeat (20) @(posedge host_clock);
    end
    #1;
    meas_ready = 1;
    for (int n = 0; n < 7; n++) begin
      int index = n % 2 == 0 || n >= 2 ? REG_LOOP_GAINS : unused_index(n + 80);
      bit paired = n >= 2 && n % 2 == 0 && n < 6;
      expect_word(dump_bypass(register_record(index, index == REG_LOOP_GAINS ? gains : 0), 0, paired, words + 1),
                  $sformatf("held test-mode read %0d", n));
      words++;
    end

    // A read at the last test-mode edge. The macro stays idle, so the first
    // functional edge takes the word that it read last in functional mode.
    serial = read_command(REG_LOOP_ENABLE);
    wait_accepted(serial);
    stop_after(accept_time[serial] + 2 * TCLK_NS);
    leave_test_mode(0);
    expect_word(last_functional, "read across leaving test mode");

    // functional again, without a reset
    for (int n = 0; n < 8; n++) void'(read_command(REG_LOOP_GAINS));
    for (int n = 0; n < 8; n++)
      expect_word(register_record(REG_LOOP_GAINS, gains), $sformatf("functional read after test mode %0d", n));
  endtask

  // State SRAM. A channel enabled in test mode is read into the shadow set
  // through the bypass while the write port holds the last configuration
  // write. Left without a reset, the set keeps those words, and a result
  // closed in functional mode returns five of them (L1_INTEG, L1_BASE,
  // CODE_RATE, L2_RESID, P_RESID). The prefetch reads a word a cycle, so each
  // word is captured with the address of the read after it.
  //
  // With a stop step, test mode is left in the middle of the prefetch. Reads
  // up to that step came through the bypass and the reads after it come from
  // the macro. The word read at that step is taken at the first functional
  // edge from a macro that did not read in test mode, so it is the word that
  // the macro read last, word 19 of a prefetch in functional mode.
  localparam int CHANNEL_IN_GROUP [4] = '{7, 2, 5, 0};
  localparam int WRITE_CHANNEL [4] = '{1, 6, 3, 4};
  localparam int WRITE_WORD [4] = '{21, 10, 26, 5};
  localparam word_t WRITE_VALUE [4] = '{32'h3c5a_96e1, 32'hc3a5_691e, 32'h0ff0_5aa5, 32'hf00f_a55a};
  localparam int READ_ORDER [20] = '{1, 5, 17, 2, 3, 6, 8, 12, 0, 4, 7, 9, 10, 11, 13, 14, 15, 16, 18, 19};
  localparam int RESULT_WORD [5] = '{L1_INTEG, L1_BASE, CODE_RATE, L2_RESID, P_RESID};
  // edges from the acceptance of the enable to the macro's edge of the first prefetch read
  localparam int PREFETCH_EDGE = 5;
  localparam int STATE_STOP_STEP = 5;

  function automatic word_t state_bypass(input int group, input int following);
    bit [17:0] control = {1'b0, 3'(WRITE_CHANNEL[group]), 5'(WRITE_WORD[group]), 1'b1,
                          3'(CHANNEL_IN_GROUP[group]), 5'(following)};
    return WRITE_VALUE[group] ^ 32'hffff_ffff ^ {14'd0, control};
  endfunction

  function automatic int read_step(input int word);
    foreach (READ_ORDER[s]) if (READ_ORDER[s] == word) return s;
    return -1;
  endfunction

  task automatic run_state(input bit stop);
    word_t images [4][32];
    word_t enables = 0;
    block_t samples;
    record_t record;

    reset_block();
    for (int g = 0; g < 4; g++) begin
      make_image(images[g]);
      write_image(8 * g + CHANNEL_IN_GROUP[g], images[g]);
      enables[8 * g + CHANNEL_IN_GROUP[g]] = 1;
    end
    if (stop) begin
      write_reg(REG_CHAN_ENABLE, enables);
      wait_commands();
      repeat (100) @(posedge host_clock);
      write_reg(REG_CHAN_ENABLE, 0);
    end
    wait_commands();
    repeat (20) @(posedge host_clock);

    // the configuration writes must land before the prefetch starts
    enter_test_mode();
    for (int g = 0; g < 4; g++) write_channel(8 * g + WRITE_CHANNEL[g], WRITE_WORD[g], WRITE_VALUE[g]);
    wait_commands();
    repeat (100) @(posedge host_clock);
    write_reg(REG_CHAN_ENABLE, enables);
    if (stop) begin
      wait_accepted(last_pushed);
      stop_after(accept_time[last_pushed] + (PREFETCH_EDGE + STATE_STOP_STEP) * TCLK_NS);
    end else begin
      wait_commands();
      repeat (100) @(posedge host_clock);
    end
    leave_test_mode(0);

    // a one-block integration from count 0, so that the first slot closes
    for (int g = 0; g < 4; g++) begin
      write_channel(8 * g + CHANNEL_IN_GROUP[g], INT_CONFIG, {8'd4, 8'd0, 16'd1});
      write_channel(8 * g + CHANNEL_IN_GROUP[g], INT_STATE, 0);
    end
    wait_commands();
    make_block(1, samples);
    feed_block(samples);
    for (int n = 0; n < 4; n++) begin
      int g;
      next_result(record, $sformatf("result %0d", n));
      g = record.channel / 8;
      if (record.channel % 8 != CHANNEL_IN_GROUP[g] || record.generation != int'(stop) || record.overrun) begin
        fail($sformatf("result header %08x", record.words[0]));
        continue;
      end
      for (int k = 0; k < 5; k++) begin
        int step = read_step(RESULT_WORD[k]);
        word_t expected = !stop || step < STATE_STOP_STEP ? state_bypass(g, READ_ORDER[step + 1]) :
                          step == STATE_STOP_STEP ? images[g][P_EPOCH] : images[g][RESULT_WORD[k]];
        if (record.words[11 + k] != expected)
          fail($sformatf("channel %0d word %0d reads %08x after the prefetch, expected %08x", record.channel,
                         RESULT_WORD[k], record.words[11 + k], expected));
      end
    end
  endtask

  // Ring. After a capture reset, a block captured in test mode lands where a
  // functional block was written before, and its replay is left in the middle
  // of the slot. Words read in test mode come through the bypass, with the
  // write port holding the block's last word at word 63 and the read port
  // already at the next word. The word read at the last test-mode edge is
  // taken at the first functional edge from a macro that did not read it, so
  // it is the functional block's word 63, which the macro read last. The rest
  // come from the macro.
  localparam int RING_SLOT = 3;
  // edges from the last sample of a block to the macro's edge of word 0 of its replay
  localparam int REPLAY_EDGE = 9;
  localparam int RING_STOP_WORD = 40;

  task automatic run_ring();
    word_t images [4][32];
    trk_channel model [4];
    word_t enables = 0;
    block_t written;
    block_t test_block;
    block_t seen;
    word_t last_word;
    record_t record;
    result_t expected;

    reset_block();
    for (int g = 0; g < 4; g++) begin
      make_image(images[g]);
      write_image(8 * g + RING_SLOT, images[g]);
      enables[8 * g + RING_SLOT] = 1;
      model[g] = new();
      model[g].load(images[g]);
    end
    write_reg(REG_CHAN_ENABLE, enables);
    wait_commands();
    repeat (100) @(posedge host_clock);

    // ring block 0, written and replayed in functional mode
    make_block(21, written);
    feed_block(written);
    for (int n = 0; n < 4; n++) begin
      next_result(record, $sformatf("functional block, result %0d", n));
      void'(model[record.channel / 8].run_block(written, expected));
      check_result(record, expected, "functional block");
    end
    capture_reset();

    // ring block 0 again, in test mode
    make_block(22, test_block);
    last_word = block_word(test_block, 63);
    enter_test_mode();
    feed_block(test_block);
    wait_samples();
    stop_after(last_sample_edge + (REPLAY_EDGE + RING_STOP_WORD) * TCLK_NS);
    leave_test_mode(0);

    for (int j = 0; j < 64; j++)
      set_block_word(seen, j, j < RING_STOP_WORD ? last_word ^ {12'd0, 1'b0, 9'd63, 1'b1, 9'(j + 1)} :
                              j == RING_STOP_WORD ? block_word(written, 63) : block_word(written, j));
    for (int n = 0; n < 4; n++) begin
      next_result(record, $sformatf("block across leaving test mode, result %0d", n));
      void'(model[record.channel / 8].run_block(seen, expected));
      check_result(record, expected, "block across leaving test mode");
    end
  endtask

  // Accumulator SRAM. A channel that closes a result at every block runs one
  // block in test mode, on samples that the ring's bypass makes. Its turnover
  // writes zero sums, the result's power and the open windows while it
  // prefetches the channel's open sums through the bypass, each word captured
  // with the write issued one step later and the next read. Left without a
  // reset, the channel's words are written anew, and the next functional block
  // must close a result that starts from those sums.
  //
  // With stop set, test mode is left at the edge that reads open word 9 and
  // writes open word 10. Word 9 is then the word that the macro read last in
  // functional mode, the result's P_RESID that the result reader took last.
  // Word 10 is still the functional block's first window word, and words 11
  // and 12 are read after their functional write-back. The result area,
  // written in test mode, still holds the functional block's result, which
  // the reader sends again.
  localparam int ACC_SLOT = 5;
  // edges from the last sample of the block to the read of open word 9
  localparam int ACC_STOP_EDGE = 109;
  localparam int ACC_STOP_WORD = 9;

  // addresses within the channel: the result area in bit 4, the word below
  function automatic word_t acc_bypass(input word_t data, input bit write, input bit [4:0] write_word,
                                       input bit read, input bit [4:0] read_word);
    bit [17:0] control = {write, 3'(ACC_SLOT), write_word, read, 3'(ACC_SLOT), read_word};
    return ~data ^ {14'd0, control};
  endfunction

  function automatic word_t window_word(input trk_channel channel, input int k);
    return {16'(channel.window[2 * k + 1]), 16'(channel.window[2 * k])};
  endfunction

  task automatic run_accumulator(input bit stop);
    word_t images [4][32];
    word_t anew [4][32];
    trk_channel model [4];
    trk_channel before_test [4];
    record_t first_records [4];
    result_t test_results [4];
    word_t enables = 0;
    block_t first_block;
    block_t test_block;
    block_t seen;
    block_t last_block;
    word_t last_word;
    word_t header = {4'd1, 4'd0, 1'b0, 4'd0, 3'(ACC_SLOT), 16'd0};
    record_t record;
    result_t expected;

    reset_block();
    for (int g = 0; g < 4; g++) begin
      make_image(images[g]);
      make_image(anew[g]);
      write_image(8 * g + ACC_SLOT, images[g]);
      enables[8 * g + ACC_SLOT] = 1;
      model[g] = new();
      model[g].load(images[g]);
    end
    write_reg(REG_CHAN_ENABLE, enables);
    wait_commands();
    repeat (100) @(posedge host_clock);

    make_block(31, first_block);
    feed_block(first_block);
    for (int n = 0; n < 4; n++) begin
      next_result(record, $sformatf("functional block, result %0d", n));
      first_records[record.channel / 8] = record;
      void'(model[record.channel / 8].run_block(first_block, expected));
      check_result(record, expected, "functional block");
    end

    // ring block 1, captured and read in test mode
    make_block(32, test_block);
    last_word = block_word(test_block, 63);
    for (int j = 0; j < 64; j++)
      set_block_word(seen, j, last_word ^ (j < 63 ? {12'd0, 1'b0, 9'h07f, 1'b1, 9'h040 + 9'(j + 1)} :
                                                    {12'd0, 1'b0, 9'h07f, 1'b0, 9'h07f}));
    for (int g = 0; g < 4; g++) begin
      before_test[g] = model[g].copy();
      void'(model[g].run_block(seen, test_results[g]));
    end
    enter_test_mode();
    feed_block(test_block);
    wait_samples();
    if (stop) stop_after(last_sample_edge + ACC_STOP_EDGE * TCLK_NS);
    else repeat (600) @(posedge host_clock);
    leave_test_mode(0);

    if (stop)
      for (int n = 0; n < 4; n++) begin
        next_result(record, $sformatf("result sent after leaving test mode, %0d", n));
        for (int w = 0; w < 16; w++)
          if (record.words[w] != first_records[record.channel / 8].words[w])
            fail($sformatf("result sent after leaving test mode: channel %0d word %0d is %08x, the result area held %08x",
                           record.channel, w, record.words[w], first_records[record.channel / 8].words[w]));
      end
    else meas_words.delete();

    for (int g = 0; g < 4; g++)
      for (int w = 0; w < 20; w++) write_channel(8 * g + ACC_SLOT, w, anew[g][w]);
    wait_commands();
    repeat (200) @(posedge host_clock);
    make_block(33, last_block);
    feed_block(last_block);
    for (int n = 0; n < 4; n++) begin
      int g;
      word_t open_sums [13];
      next_result(record, $sformatf("block after test mode, result %0d", n));
      g = record.channel / 8;
      if (record.channel % 8 != ACC_SLOT || record.generation != 0 || record.overrun) begin
        fail($sformatf("block after test mode: result header %08x", record.words[0]));
        continue;
      end

      // the open sums as prefetched
      for (int w = 0; w < 4; w++) open_sums[w] = acc_bypass(0, 1, 5'(w + 2), 1, 5'(w + 1));
      open_sums[4] = acc_bypass(test_results[g][7], 1, {1'b1, 4'd7}, 1, 5'd5);
      open_sums[5] = acc_bypass(test_results[g][8], 1, {1'b1, 4'd8}, 0, 5'd5);
      for (int w = 6; w < 8; w++) open_sums[w] = acc_bypass(0, 1, 5'(w + 2), 1, 5'(w + 1));
      for (int w = 8; w < 11; w++) open_sums[w] = acc_bypass(window_word(model[g], w - 8), 1, 5'(w + 2), 1, 5'(w + 1));
      open_sums[11] = acc_bypass(header, 1, {1'b1, 4'd0}, 1, 5'd12);
      open_sums[12] = acc_bypass(header, 0, {1'b1, 4'd0}, 0, 5'd12);
      if (stop) begin
        open_sums[ACC_STOP_WORD] = images[g][P_RESID];
        open_sums[10] = window_word(before_test[g], 0);
        for (int w = 11; w < 13; w++) open_sums[w] = window_word(model[g], w - 10);
      end

      model[g].load(anew[g]);
      for (int k = 0; k < 6; k++) model[g].l1[k] = int'(open_sums[k]);
      for (int k = 0; k < 4; k++) model[g].power[k] = int'(open_sums[6 + k]);
      for (int k = 0; k < 3; k++) begin
        model[g].window[2 * k] = shortint'(open_sums[10 + k][15:0]);
        model[g].window[2 * k + 1] = shortint'(open_sums[10 + k][31:16]);
      end
      void'(model[g].run_block(last_block, expected));
      check_result(record, expected, "block after test mode, from the prefetched sums");
    end
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "contents": run_contents();
      "dump": run_dump();
      "state": run_state(0);
      "state_stop": run_state(1);
      "ring": run_ring();
      "accumulator": run_accumulator(0);
      "accumulator_stop": run_accumulator(1);
      default: fail($sformatf("no test %s", test));
    endcase
    #100;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
