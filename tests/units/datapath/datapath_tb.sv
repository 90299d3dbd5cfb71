module datapath_tb #(
  parameter int LAGS = 8
);

  localparam int PASSES = 64 / LAGS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  int           cycle = 0;

  logic         snap_valid = 1'b0;
  logic [255:0] snap_data = '0;
  logic         arm = 1'b0;
  logic         win_write;
  logic [8:0]   win_write_addr;
  logic [127:0] win_write_data;
  logic         filling;
  logic         fill_done;
  logic [15:0]  drop_count;

  logic         window_read;
  logic [8:0]   window_read_addr;
  logic [127:0] window_read_data;

  logic         covariance_start = 1'b0;
  logic         covariance_read;
  logic [8:0]   covariance_read_addr;
  logic         covariance_done;
  logic         store_read = 1'b0;
  logic [7:0]   store_read_entry = '0;
  logic [63:0]  store_read_data;

  logic         weight_write = 1'b0;
  logic [1:0]   weight_beam = '0;
  logic [3:0]   weight_channel = '0;
  logic [15:0]  weight_data = '0;
  logic [1023:0] weights;
  logic         pass_start = 1'b0;
  logic [3:0]   pass_index = '0;
  logic         beam_read;
  logic [8:0]   beam_read_addr;
  logic         beam_valid;
  logic [7:0]   beam_index;
  logic [19:0]  beam_re [4];
  logic [19:0]  beam_im [4];

  logic [31:0]  header = '0;
  logic [31:0]  threshold = '0;
  logic         acquisition_start = 1'b0;
  logic         correlator_done;
  logic [31:0]  peak_power [4];
  logic [5:0]   peak_offset [4];
  logic [3:0]   detected;

  logic [255:0] window_words [256];
  logic [15:0]  weight_words [64];
  string        folder;
  int           log_file;
  int           errors = 0;

  dfa_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .snap_valid(snap_valid),
    .snap_data(snap_data),
    .arm(arm),
    .drop_clear(1'b0),
    .win_write(win_write),
    .win_write_addr(win_write_addr),
    .win_write_data(win_write_data),
    .filling(filling),
    .fill_done(fill_done),
    .drop_count(drop_count)
  );

  // the two readers are never active together, so their requests are ORed
  assign window_read = covariance_read | beam_read;
  assign window_read_addr = covariance_read_addr | beam_read_addr;

  dfa_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .write(win_write),
    .write_addr(win_write_addr),
    .write_data(win_write_data),
    .read(window_read),
    .read_addr(window_read_addr),
    .read_data(window_read_data)
  );

  dfa_covariance u_covariance (
    .clk(clk),
    .rst_n(rst_n),
    .start(covariance_start),
    .window_read(covariance_read),
    .window_read_addr(covariance_read_addr),
    .window_read_data(window_read_data),
    .done(covariance_done),
    .store_read(store_read),
    .store_read_entry(store_read_entry),
    .store_read_data(store_read_data)
  );

  dfa_beam u_beam (
    .clk(clk),
    .rst_n(rst_n),
    .weight_write(weight_write),
    .weight_beam(weight_beam),
    .weight_channel(weight_channel),
    .weight_data(weight_data),
    .weights(weights),
    .pass_start(pass_start),
    .window_read(beam_read),
    .window_read_addr(beam_read_addr),
    .window_read_data(window_read_data),
    .beam_valid(beam_valid),
    .beam_index(beam_index),
    .beam_re_0(beam_re[0]),
    .beam_re_1(beam_re[1]),
    .beam_re_2(beam_re[2]),
    .beam_re_3(beam_re[3]),
    .beam_im_0(beam_im[0]),
    .beam_im_1(beam_im[1]),
    .beam_im_2(beam_im[2]),
    .beam_im_3(beam_im[3])
  );

  dfa_correlator #(
    .LAGS(LAGS)
  ) u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .header(header),
    .threshold(threshold),
    .acquisition_start(acquisition_start),
    .pass_start(pass_start),
    .pass_index(pass_index),
    .beam_valid(beam_valid),
    .beam_index(beam_index),
    .beam_re_0(beam_re[0]),
    .beam_re_1(beam_re[1]),
    .beam_re_2(beam_re[2]),
    .beam_re_3(beam_re[3]),
    .beam_im_0(beam_im[0]),
    .beam_im_1(beam_im[1]),
    .beam_im_2(beam_im[2]),
    .beam_im_3(beam_im[3]),
    .done(correlator_done),
    .peak_power_0(peak_power[0]),
    .peak_power_1(peak_power[1]),
    .peak_power_2(peak_power[2]),
    .peak_power_3(peak_power[3]),
    .peak_offset_0(peak_offset[0]),
    .peak_offset_1(peak_offset[1]),
    .peak_offset_2(peak_offset[2]),
    .peak_offset_3(peak_offset[3]),
    .detected(detected)
  );

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic fail(input string what);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // beam output monitor
  int pass_number = -1;
  int pass_start_cycle [16];
  int last_valid_cycle = -1;
  int beam_count = 0;
  int done_cycle = -1;
  int done_pulses = 0;

  always @(negedge clk) begin
    if (rst_n && beam_valid) begin
      int pass_of_value;
      pass_of_value = (beam_index == 8'd255 && cycle - pass_start_cycle[pass_number] < 64) ? pass_number - 1 : pass_number;
      if (last_valid_cycle >= 0 && cycle - last_valid_cycle != 16) begin
        fail($sformatf("beam_valid %0d cycles after the previous one", cycle - last_valid_cycle));
      end
      last_valid_cycle = cycle;
      if (beam_index == 8'd0) begin
        $fdisplay(log_file, "FIGURE beam_latency %0d", cycle - pass_start_cycle[pass_of_value]);
      end
      $fdisplay(log_file, "BEAM %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", pass_of_value, beam_index,
                $signed(beam_re[0]), $signed(beam_im[0]), $signed(beam_re[1]), $signed(beam_im[1]),
                $signed(beam_re[2]), $signed(beam_im[2]), $signed(beam_re[3]), $signed(beam_im[3]));
      beam_count++;
    end
    if (rst_n && correlator_done) begin
      done_pulses++;
      done_cycle = cycle;
    end
  end

  // read latency, window read port to operand registers
  // the operand registers reach no port, so they are read by name inside dfa_beam. The
  // latency is the one count d at which every operand d+j cycles after a read is channel j.
  localparam int LATENCY_LOW = 1;
  localparam int LATENCY_HIGH = 6;

  int read_word [int];
  int latency_compares [LATENCY_LOW:LATENCY_HIGH];
  int latency_mismatches [LATENCY_LOW:LATENCY_HIGH];
  int operand_weight_errors = 0;

  always @(negedge clk) begin
    if (rst_n && beam_read && window_read) begin
      read_word[cycle] = int'(window_read_addr);
    end
    for (int d = LATENCY_LOW; d <= LATENCY_HIGH; d++) begin
      for (int j = 0; j < 8; j++) begin
        if (rst_n && read_word.exists(cycle - d - j)) begin
          int word;
          logic [15:0] sample;
          bit differs;
          word = read_word[cycle - d - j];
          sample = window_words[word >> 1][128 * (word & 1) + 16 * j +: 16];
          differs = 1'b0;
          for (int b = 0; b < 4; b++) begin
            differs |= u_beam.operand_sample[b] !== sample;
            if (d == 3 && u_beam.operand_weight[b] !== weight_words[16 * b + 8 * (word & 1) + j]) begin
              operand_weight_errors++;
              if (operand_weight_errors <= 5) begin
                fail($sformatf("beam %0d weight operand %h, 3 cycles after the read of word %0d, expected channel %0d weight %h",
                               b, u_beam.operand_weight[b], word, 8 * (word & 1) + j, weight_words[16 * b + 8 * (word & 1) + j]));
              end
            end
          end
          latency_compares[d]++;
          if (differs) begin
            latency_mismatches[d]++;
          end
        end
      end
    end
    if (read_word.exists(cycle - LATENCY_HIGH - 8)) begin
      read_word.delete(cycle - LATENCY_HIGH - 8);
    end
  end

  task automatic report_read_latency();
    int measured;
    int agreeing;
    agreeing = 0;
    measured = -1;
    for (int d = LATENCY_LOW; d <= LATENCY_HIGH; d++) begin
      $fdisplay(log_file, "READLATENCY %0d %0d %0d", d, latency_compares[d], latency_mismatches[d]);
      if (latency_compares[d] > 0 && latency_mismatches[d] == 0) begin
        agreeing++;
        measured = d;
      end
    end
    if (agreeing != 1) begin
      fail($sformatf("read latency undecided: %0d counts from %0d to %0d match every read", agreeing, LATENCY_LOW, LATENCY_HIGH));
      measured = -1;
    end
    if (operand_weight_errors > 0) begin
      fail($sformatf("%0d weight operands differ 3 cycles after their read", operand_weight_errors));
    end
    $fdisplay(log_file, "FIGURE read_latency %0d", measured);
  endtask

  // lag sums in full as they complete, read inside the correlator because a
  // peak keeps only bits 26 to 11 of them
  int acquisition_number = 0;

  always @(negedge clk) begin
    if (rst_n && u_correlator.complete[0]) begin
      $fdisplay(log_file, "LAGSUM %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", acquisition_number,
                u_correlator.complete_offset,
                $signed(u_correlator.sum_re[0][LAGS-2]), $signed(u_correlator.sum_im[0][LAGS-2]),
                $signed(u_correlator.sum_re[1][LAGS-2]), $signed(u_correlator.sum_im[1][LAGS-2]),
                $signed(u_correlator.sum_re[2][LAGS-2]), $signed(u_correlator.sum_im[2][LAGS-2]),
                $signed(u_correlator.sum_re[3][LAGS-2]), $signed(u_correlator.sum_im[3][LAGS-2]));
    end
  end

  initial begin
    int start_cycle;
    int seed;
    int order [136];

    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL datapath_tb: no +case folder");
      $finish;
    end
    if (!$value$plusargs("header=%h", header) || !$value$plusargs("threshold=%h", threshold)) begin
      $display("FAIL datapath_tb: no +header or +threshold");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/window.hex"}, window_words);
    $readmemh({folder, "/weights.hex"}, weight_words);
    log_file = $fopen({folder, "/sim.log"}, "w");
    $fdisplay(log_file, "LAGS %0d", LAGS);

    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // fill, snapshots two or three cycles apart
    arm = 1'b1;
    next_cycle();
    arm = 1'b0;
    for (int k = 0; k < 256; k++) begin
      snap_valid = 1'b1;
      snap_data = window_words[k];
      next_cycle();
      snap_valid = 1'b0;
      snap_data = '0;
      repeat (1 + ($urandom % 4 == 0)) next_cycle();
    end
    while (filling) begin
      next_cycle();
    end
    repeat (3) next_cycle();
    if (drop_count != 0) begin
      fail($sformatf("%0d drops during fill", drop_count));
    end

    // covariance
    covariance_start = 1'b1;
    start_cycle = cycle;
    next_cycle();
    covariance_start = 1'b0;
    while (!covariance_done) begin
      next_cycle();
      if (cycle - start_cycle > 9000) begin
        fail("covariance done missing");
        break;
      end
    end
    $fdisplay(log_file, "FIGURE covariance_cycles %0d", cycle - start_cycle);
    next_cycle();
    if (covariance_done) begin
      fail("covariance done longer than one cycle");
    end

    // store, back to back in entry order: data of the read sampled at edge t is valid after edge t+3
    for (int e = 0; e < 139; e++) begin
      store_read = e < 136;
      store_read_entry = 8'(e);
      next_cycle();
      if (e >= 3) begin
        $fdisplay(log_file, "COV %0d %0d %0d", e - 3, $signed(store_read_data[31:0]), $signed(store_read_data[63:32]));
      end
    end
    store_read = 1'b0;

    // store again, shuffled with gaps, data held until the next read
    for (int e = 0; e < 136; e++) begin
      order[e] = e;
    end
    order.shuffle();
    for (int n = 0; n < 136; n++) begin
      store_read = 1'b1;
      store_read_entry = 8'(order[n]);
      next_cycle();
      store_read = 1'b0;
      repeat (3 + $urandom % 3) next_cycle();
      $fdisplay(log_file, "COVAGAIN %0d %0d %0d", order[n], $signed(store_read_data[31:0]), $signed(store_read_data[63:32]));
    end

    // weights in a shuffled order
    for (int n = 0; n < 64; n++) begin
      order[n] = n;
    end
    for (int n = 63; n > 0; n--) begin
      int m;
      int t;
      m = $urandom % (n + 1);
      t = order[n];
      order[n] = order[m];
      order[m] = t;
    end
    for (int n = 0; n < 64; n++) begin
      weight_write = 1'b1;
      weight_beam = 2'(order[n] >> 4);
      weight_channel = 4'(order[n]);
      weight_data = weight_words[order[n]];
      next_cycle();
    end
    weight_write = 1'b0;
    next_cycle();
    for (int n = 0; n < 64; n++) begin
      if (weights[16*n +: 16] !== weight_words[n]) begin
        fail($sformatf("weight %0d reads %h", n, weights[16*n +: 16]));
      end
    end

    // two acquisitions of passes, one pass every 4096 cycles, after a random gap;
    // the second shows that acquisition_start clears the peaks
    for (int acquisition = 0; acquisition < 2; acquisition++) begin
      acquisition_number = acquisition;
      repeat ($urandom % 37) next_cycle();
      acquisition_start = 1'b1;
      next_cycle();
      acquisition_start = 1'b0;
      done_cycle = -1;
      done_pulses = 0;
      beam_count = 0;
      last_valid_cycle = -1;
      next_cycle();
      for (int p = 0; p < PASSES; p++) begin
        pass_start = 1'b1;
        pass_index = 4'(p);
        pass_number = p;
        pass_start_cycle[p] = cycle;
        next_cycle();
        pass_start = 1'b0;
        repeat (4095) begin
          next_cycle();
          if (correlator_done) begin
            fail("correlator done during a pass");
          end
        end
      end
      while (done_cycle < 0 && cycle - pass_start_cycle[PASSES - 1] < 8192) begin
        next_cycle();
      end
      repeat (20) next_cycle();
      if (done_pulses != 1) begin
        fail($sformatf("%0d correlator done pulses", done_pulses));
      end
      if (beam_count != 256 * PASSES) begin
        fail($sformatf("%0d beam values, expected %0d", beam_count, 256 * PASSES));
      end
      if (window_read_addr != 0 || window_read) begin
        fail("window read request left active");
      end
      $fdisplay(log_file, "FIGURE correlator_done %0d", done_cycle - pass_start_cycle[PASSES - 1]);
      for (int b = 0; b < 4; b++) begin
        $fdisplay(log_file, "PEAK %0d %0d %0d %0d %0d", acquisition, b, peak_power[b], peak_offset[b], detected[b]);
      end
    end
    report_read_latency();
    $fdisplay(log_file, "ERRORS %0d", errors);
    $fdisplay(log_file, "END");
    $fclose(log_file);
    $display("datapath_tb: %0d errors", errors);
    $finish;
  end

endmodule
