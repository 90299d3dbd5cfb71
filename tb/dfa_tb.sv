`timescale 1ns/1ps

module dfa_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] HEADER = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;
  localparam logic [11:0] CONFIG = 12'h018;
  localparam logic [11:0] DROP_COUNT = 12'h01C;
  localparam logic [11:0] SWEEP_CYCLES = 12'h020;
  localparam logic [11:0] PASS_CYCLES = 12'h024;
  localparam logic [11:0] ACQ_COUNT = 12'h028;
  localparam logic [11:0] INFO = 12'h02C;

  localparam int COVARIANCE_CYCLES = 8704;
  localparam int PASS_LENGTH = 4096;
  localparam int SWEEP_LIMIT = 16000;
  localparam int BEATS = 11;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_MINIMUM = 100.0;

  // load, weights and pass drain are not fixed by the specification, so the
  // upper bounds on the port intervals allow this many cycles beyond the fixed parts
  localparam int OVERHEAD_CYCLES = 2048;

  localparam string RESET_CASE = "sweeps_one";

  // clk cycle after the last snapshot for the core resets in the middle of the load's store reads.
  // The specification leaves the load timing free, so STATUS is read just before each of them.
  localparam int LOAD_RESET_CYCLE = COVARIANCE_CYCLES + 176;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         snap_valid = 1'b0;
  logic [255:0] snap_data = '0;
  logic [191:0] bcast_in = '0;
  logic [191:0] bcast_out;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic         res_ready = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dfa dut (
    .clk(clk),
    .rst_n(rst_n),
    .snap_valid(snap_valid),
    .snap_data(snap_data),
    .bcast_in(bcast_in),
    .bcast_out(bcast_out),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 8.695;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  bit pclk_stopped = 1'b0;

  // pclk is offset by a non-integer phase so that its edges drift against clk
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = pclk_stopped ? 1'b0 : ~pclk;
  end

  // bookkeeping
  int checks = 0;
  int errors = 0;
  longint passthrough_checks = 0;
  int passthrough_errors = 0;
  longint cycle = 0;
  bit monitor_on = 1'b0;
  string test_name = "";
  int seed = 1;
  string case_root = "tests/cases";
  longint watchdog_cycles = 400000;
  int lags = 0;
  int passes = 0;
  int max_sweep_figure = -1;
  int max_pass_figure = -1;
  bit timing_strict = 1'b1;
  bit drops_allowed = 1'b0;
  bit irq_enabled = 1'b0;

  bit finished = 1'b0;

  // $finish ends the run only after the current time step, so a second call prints nothing
  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("checks %0d, pass-through cycles checked %0d, errors %0d", checks, passthrough_checks, errors + passthrough_errors);
    if (errors == 0 && passthrough_errors == 0 && checks > 0 && passthrough_checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok && !finished) begin
      errors++;
      $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle, what);
      if (errors >= 25) finish_bench();
    end
  endfunction

  function automatic void fatal(string what);
    if (finished) return;
    errors++;
    $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle, what);
    finish_bench();
  endfunction

  // test cases from the model
  logic [255:0] window_memory [0:1023];
  logic [128:0] expected_memory [0:43];
  string case_name [4];
  logic [31:0] case_header [4];
  logic [31:0] case_threshold [4];
  int case_sweeps_minus_one [4];
  int case_shift_offset [4];
  int figure_sweep [4];
  int figure_pass [4];
  int figure_shift [4];
  int next_slot = 0;

  // pass-through bus, checked in every cycle of every run
  logic [191:0] bcast_history [2];
  int bcast_depth = 0;

  always @(negedge clk) begin
    bcast_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) fatal($sformatf("watchdog: %0d cycles exceeded in test %s", watchdog_cycles, test_name));
    if (bcast_depth >= 2) begin
      passthrough_checks++;
      if (bcast_out !== bcast_history[1]) begin
        passthrough_errors++;
        if (passthrough_errors <= 5) $display("ERROR %0.3f ns, clk cycle %0d: bcast_out %h, expected %h", $realtime, cycle, bcast_out, bcast_history[1]);
      end
    end
    bcast_history[1] = bcast_history[0];
    bcast_history[0] = bcast_in;
    if (bcast_depth < 2) bcast_depth++;
  end

  // result stream
  typedef struct packed {
    logic        last;
    logic [127:0] data;
    logic [15:0] number;
    logic [7:0]  beat;
    logic [15:0] acquisition;
    logic        derived;
  } beat_t;

  beat_t expected_queue [$];
  int ready_mode = 0;
  int ready_low_left = 0;
  bit stalled = 1'b0;
  logic [128:0] stalled_beat;
  bit core_reset_previous = 1'b0;
  int acquisition_count = 0;
  int dut_number = 0;
  longint arm_cycle [64];
  longint first_snapshot [64];
  longint last_snapshot [64];
  longint first_weight [64];
  longint last_weight [64];
  longint first_result [64];
  longint last_result [64];
  longint offered_weight [64];
  longint transfer_before_weights [64];
  longint last_transfer = -1;
  int sweep_reference = -1;
  int acquisition_slot [64];
  int acquisition_number [64];
  int weight_beats_seen [64];

  always @(negedge clk) begin
    case (ready_mode)
      0: res_ready = 1'b1;
      1: begin
        if (ready_low_left > 0) begin
          res_ready = 1'b0;
          ready_low_left--;
        end else if ($urandom % 12 == 0) begin
          res_ready = 1'b0;
          ready_low_left = $urandom % 3;
        end else begin
          res_ready = 1'b1;
        end
      end
      default: res_ready = 1'b0;
    endcase
  end

  // the window built by the bench, where the packet follows from the specification and not
  // from the model: channel 0 carries +1 or -1, channel 1 a constant 100, the rest nothing
  function automatic void check_weak_channel_beat(beat_t item, logic [127:0] data, logic last);
    int beat = int'(item.beat);
    string where = $sformatf("weak channel beat %0d", beat);
    check(last === (beat == 7 || beat == 10), $sformatf("%s: res_last %b", where, last));
    if (beat < 8) begin
      for (int j = 0; j < 8; j++) begin
        int beam = beat >> 1;
        int channel = 8 * (beat & 1) + j;
        int weight_i = int'($signed(data[16 * j +: 8]));
        int weight_q = int'($signed(data[16 * j + 8 +: 8]));
        int expected_i = 0;
        if ((beam == 0 && channel == 1) || (beam >= 2 && channel == beam)) expected_i = 127;
        if (beam == 1 && channel == 0) expected_i = -127;
        if (expected_i != 0) check(weight_i == expected_i, $sformatf("%s: beam %0d channel %0d weight I %0d, expected %0d", where, beam, channel, weight_i, expected_i));
        else check(weight_i >= -1 && weight_i <= 1, $sformatf("%s: beam %0d channel %0d weight I %0d, expected 0", where, beam, channel, weight_i));
        check(weight_q >= -1 && weight_q <= 1, $sformatf("%s: beam %0d channel %0d weight Q %0d, expected 0", where, beam, channel, weight_q));
      end
    end else if (beat == 8) begin
      check(data[31:0] == 32'h0000_3210, $sformatf("%s: columns and shift %08h, expected columns 0 to 3 and shift 0", where, data[31:0]));
      check(data[55:32] >= 24'd2557440 && data[55:32] <= 24'd2562560, $sformatf("%s: eigenvalue 0 is %0d, expected 2560000 within 0.1%%", where, data[55:32]));
      check(data[79:56] >= 24'd240 && data[79:56] <= 24'd272, $sformatf("%s: eigenvalue 1 is %0d, expected about 256", where, data[79:56]));
      check(data[127:80] == '0, $sformatf("%s: eigenvalues 2 and 3 are %h, expected 0", where, data[127:80]));
    end else if (beat == 9) begin
      check(data[31:0] == 32'd628849, $sformatf("%s: peak power 0 is %0d, expected 793 squared", where, data[31:0]));
      for (int b = 1; b < 4; b++) check(data[32 * b +: 32] <= 32'd200, $sformatf("%s: peak power %0d is %0d, expected near 0", where, b, data[32 * b +: 32]));
    end else begin
      check(data[7:0] == 8'h40, $sformatf("%s: beam 0 offset and detection %02h, expected offset 0 detected", where, data[7:0]));
      for (int b = 1; b < 4; b++) check(data[8 * b + 6 +: 2] == 2'b00, $sformatf("%s: beam %0d detected", where, b));
      check(data[47:32] == item.number && data[127:48] == '0, $sformatf("%s: %h, acquisition number %0d", where, data[127:32], item.number));
    end
  endfunction

  function automatic void take_beat();
    beat_t item;
    logic [127:0] expected_data;
    if (expected_queue.size() == 0) begin
      check(1'b0, $sformatf("unexpected result beat %h last %b", res_data, res_last));
      return;
    end
    item = expected_queue.pop_front();
    expected_data = item.data;
    if (item.beat == 10) expected_data[47:32] = item.number;
    if (item.derived) check_weak_channel_beat(item, res_data, res_last);
    else check(res_data === expected_data && res_last === item.last,
          $sformatf("acquisition %0d (%s) beat %0d: got last %b data %h, expected last %b data %h",
                    item.acquisition, case_name[acquisition_slot[item.acquisition]], item.beat,
                    res_last, res_data, item.last, expected_data));
    if (item.beat < 8) weight_beats_seen[item.acquisition]++;
    last_transfer = cycle;
    if (item.beat == 0) first_weight[item.acquisition] = cycle;
    if (item.beat == 7) last_weight[item.acquisition] = cycle;
    if (item.beat == 8) first_result[item.acquisition] = cycle;
    if (item.beat == 10) last_result[item.acquisition] = cycle;
  endfunction

  // after a core reset the idle engine keeps res_last at its reset value until it sends a beat
  bit idle_after_core_reset = 1'b0;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (!rst_n) begin
        if (core_reset_previous && res_valid !== 1'b0) check(1'b0, "res_valid high during core reset");
        stalled = 1'b0;
        idle_after_core_reset = 1'b1;
      end else begin
        if (res_valid === 1'b1) idle_after_core_reset = 1'b0;
        else if (idle_after_core_reset && res_last !== 1'b0) check(1'b0, "res_last left 0 after a core reset before any beat");
        if (stalled) check(res_valid === 1'b1 && {res_last, res_data} === stalled_beat, "stalled result beat changed or withdrawn");
        if (res_valid === 1'b1 && expected_queue.size() > 0 && expected_queue[0].beat == 0
            && offered_weight[expected_queue[0].acquisition] < 0) begin
          offered_weight[expected_queue[0].acquisition] = cycle;
          transfer_before_weights[expected_queue[0].acquisition] = last_transfer;
        end
          if (res_valid === 1'b1 && res_ready) take_beat();
        stalled = res_valid === 1'b1 && !res_ready;
        stalled_beat = {res_last, res_data};
      end
    end
    core_reset_previous = !rst_n;
  end

  always @(negedge rst_n) begin
    if (monitor_on) begin
      expected_queue.delete();
      stalled = 1'b0;
      dut_number = 0;
    end
  end

  // APB outputs during presetn
  int presetn_low_edges = 0;

  always @(negedge pclk) begin
    if (monitor_on && presetn_low_edges >= 1)
      check(pready === 1'b0 && pslverr === 1'b0 && prdata === 32'd0 && irq === 1'b0,
            $sformatf("APB outputs not zero during presetn: pready %b pslverr %b prdata %h irq %b", pready, pslverr, prdata, irq));
    presetn_low_edges = presetn ? 0 : presetn_low_edges + 1;
  end

  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  // the APB outputs belong to the pclk domain in func mode, so they may change
  // only on a rising pclk edge or when presetn falls
  realtime pclk_rise = -1.0;
  int apb_timing_errors = 0;

  always @(posedge pclk) pclk_rise = $realtime;

  always @(pready or pslverr or prdata or irq) begin
    if (monitor_on && presetn === 1'b1 && test_mode === 1'b0 && !(pclk === 1'b1 && $realtime == pclk_rise)) begin
      apb_timing_errors++;
      check(1'b0, $sformatf("APB output changed away from a rising pclk edge (last at %0.3f ns): pready %b pslverr %b prdata %h irq %b",
                            pclk_rise, pready, pslverr, prdata, irq));
      if (apb_timing_errors >= 5) finish_bench();
    end
  end

  // APB master, one process for every transfer to keep the generated code small
  int apb_setups = 0;
  int apb_requests = 0;
  int apb_done = 0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0] request_strobe;
  bit request_now;
  logic [31:0] response_rdata;
  bit response_error;
  bit response_aborted;
  int response_waits;

  initial forever begin
    wait (apb_requests != apb_done);
    response_rdata = '0;
    response_error = 1'b0;
    response_aborted = 1'b0;
    response_waits = 0;
    if (!request_now) @(negedge pclk);
    while (!presetn) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_write ? request_wdata : $urandom;
    pstrb = request_write ? request_strobe : 4'h0;
    pprot = 3'($urandom);
    apb_setups++;
    @(negedge pclk);
    if (!presetn) begin
      response_aborted = 1'b1;
    end else begin
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          response_aborted = 1'b1;
          break;
        end
        if (pready === 1'b1) begin
          response_rdata = prdata;
          response_error = pslverr;
          break;
        end
        response_waits++;
        if (response_waits > 400) fatal($sformatf("APB transfer to %03h hung", request_address));
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom);
    paddr = 12'($urandom);
    pwdata = $urandom;
    pstrb = 4'($urandom);
    apb_done++;
  end

  // capture mode runs the APB domain on clk and passes presetn straight through, so with pclk
  // stopped irq returns on the third clk edge after presetn rises. test_mode is driven from this
  // module process because Verilator did not update the logic behind it when a class task wrote it.
  int test_mode_requests = 0;
  int test_mode_done = 0;

  initial forever begin
    wait (test_mode_requests != test_mode_done);
    pclk_stopped = 1'b1;
    #(PCLK_PERIOD);
    @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    presetn = 1'b0;
    repeat (2) @(negedge clk);
    check(irq === 1'b0, "irq high with presetn low in capture mode");
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    check(irq === 1'b1, "irq not back four clk cycles after presetn in capture mode with pclk stopped");
    test_mode = 1'b0;
    pclk_stopped = 1'b0;
    repeat (4) @(negedge pclk);
    check(irq === 1'b1, "irq after leaving capture mode");
    test_mode_done++;
  end

  // snapshots
  bit sender_stop = 1'b0;
  int junk_sent = 0;

  class Bench;

    function automatic longint parse_number(string text);
      longint value = 0;
      int count;
      bit decimal = 1'b1;
      if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
        count = $sscanf(text.substr(2, text.len() - 1), "%h", value);
        return value;
      end
      for (int i = 0; i < text.len(); i++) if (text[i] < "0" || text[i] > "9") decimal = 1'b0;
      if (decimal) count = $sscanf(text, "%d", value);
      else count = $sscanf(text, "%h", value);
      return value;
    endfunction

    // next line that holds data, comments and blank lines skipped
    function automatic bit next_line(int fd, output string line);
      line = "";
      while (!$feof(fd)) begin
        if ($fgets(line, fd) == 0) return 1'b0;
        while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" || line[line.len() - 1] == " "))
          line = line.substr(0, line.len() - 2);
        if (line.len() == 0) continue;
        if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
        if (line[0] == "#") continue;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic int open_file(string path);
      int fd = $fopen(path, "r");
      if (fd == 0) fatal({"cannot open ", path});
      return fd;
    endfunction

    function automatic int load_case(string name);
      int slot = next_slot;
      string directory = {case_root, "/", name};
      int fd;
      int count;
      string line;
      string key;
      string value;
      logic [255:0] snapshot;
      logic last;
      logic [127:0] data;
      next_slot = (next_slot + 1) % 4;
      case_name[slot] = name;
      case_header[slot] = '0;
      case_threshold[slot] = '1;
      case_sweeps_minus_one[slot] = -1;
      case_shift_offset[slot] = -1;
      figure_sweep[slot] = -1;
      figure_pass[slot] = -1;
      figure_shift[slot] = -1;

      fd = open_file({directory, "/config.txt"});
      if (fd == 0) return slot;
      while (next_line(fd, line)) begin
        count = $sscanf(line, "%s %s", key, value);
        if (count != 2) continue;
        if (key == "header") case_header[slot] = 32'(parse_number(value));
        else if (key == "threshold") case_threshold[slot] = 32'(parse_number(value));
        else if (key == "sweeps_minus_one") case_sweeps_minus_one[slot] = int'(parse_number(value));
        else if (key == "shift_offset") case_shift_offset[slot] = int'(parse_number(value));
      end
      $fclose(fd);
      if (case_sweeps_minus_one[slot] < 0 || case_shift_offset[slot] < 0) begin
        fatal({"incomplete config.txt in ", directory});
        return slot;
      end

      fd = open_file({directory, "/figures.txt"});
      if (fd == 0) return slot;
      while (next_line(fd, line)) begin
        count = $sscanf(line, "%s %s", key, value);
        if (count != 2) continue;
        if (key == "sweep_cycles") figure_sweep[slot] = int'(parse_number(value));
        else if (key == "pass_cycles") figure_pass[slot] = int'(parse_number(value));
        else if (key == "applied_shift") figure_shift[slot] = int'(parse_number(value));
      end
      $fclose(fd);
      if (figure_sweep[slot] < 0 || figure_pass[slot] < 0 || figure_shift[slot] < 0) begin
        fatal({"incomplete figures.txt in ", directory});
        return slot;
      end

      fd = open_file({directory, "/window.hex"});
      if (fd == 0) return slot;
      for (int k = 0; k < 256; k++) begin
        count = next_line(fd, line) ? $sscanf(line, "%h", snapshot) : 0;
        if (count != 1) begin
          fatal($sformatf("%s/window.hex: snapshot %0d missing", directory, k));
          return slot;
        end
        window_memory[slot * 256 + k] = snapshot;
      end
      if (next_line(fd, line)) fatal({directory, "/window.hex: more than 256 snapshots"});
      $fclose(fd);

      fd = open_file({directory, "/expected.hex"});
      if (fd == 0) return slot;
      for (int b = 0; b < BEATS; b++) begin
        count = next_line(fd, line) ? $sscanf(line, "%h %h", last, data) : 0;
        if (count != 2) begin
          fatal($sformatf("%s/expected.hex: beat %0d missing", directory, b));
          return slot;
        end
        expected_memory[slot * BEATS + b] = {last, data};
      end
      if (next_line(fd, line)) fatal({directory, "/expected.hex: more than one acquisition"});
      $fclose(fd);

      check(expected_memory[slot * BEATS + 8][20:16] == 5'(figure_shift[slot]),
            {name, ": applied shift in expected.hex and figures.txt differ"});
      $display("case %s: header %08h threshold %08h sweeps %0d shift offset %0d, sweep figure %0d, pass figure %0d, applied shift %0d",
               name, case_header[slot], case_threshold[slot], case_sweeps_minus_one[slot] + 1, case_shift_offset[slot],
               figure_sweep[slot], figure_pass[slot], figure_shift[slot]);
      return slot;
    endfunction

    function automatic logic [31:0] config_word(int slot);
      return {20'd0, 4'(case_shift_offset[slot]), 4'd0, 4'(case_sweeps_minus_one[slot])};
    endfunction

    function automatic longint acquisition_budget(int slot);
      return 512 + COVARIANCE_CYCLES + (case_sweeps_minus_one[slot] + 1) * SWEEP_LIMIT + passes * PASS_LENGTH + 3 * OVERHEAD_CYCLES;
    endfunction

    function automatic void set_watchdog(longint budget);
      watchdog_cycles = cycle + budget + budget / 4 + 20000;
      $display("watchdog at clk cycle %0d", watchdog_cycles);
    endfunction

    function automatic int expect_acquisition(int slot);
      int id = acquisition_count;
      beat_t item;
      acquisition_count++;
      if (id >= 64) fatal("too many acquisitions");
      acquisition_slot[id] = slot;
      acquisition_number[id] = dut_number;
      arm_cycle[id] = cycle;
      first_snapshot[id] = -1;
      last_snapshot[id] = -1;
      first_weight[id] = -1;
      offered_weight[id] = -1;
      transfer_before_weights[id] = -1;
      last_weight[id] = -1;
      first_result[id] = -1;
      last_result[id] = -1;
      weight_beats_seen[id] = 0;
      for (int b = 0; b < BEATS; b++) begin
        item.last = expected_memory[slot * BEATS + b][128];
        item.data = expected_memory[slot * BEATS + b][127:0];
        item.number = 16'(dut_number);
        item.beat = 8'(b);
        item.derived = 1'b0;
        item.acquisition = 16'(id);
        expected_queue.push_back(item);
      end
      dut_number++;
      return id;
    endfunction

    task automatic wait_result(int id);
      longint deadline = cycle + acquisition_budget(acquisition_slot[id]) + 100000;
      while (last_result[id] < 0) begin
        @(posedge clk);
        if (cycle > deadline) fatal($sformatf("acquisition %0d (%s): no result packet by clk cycle %0d", id, case_name[acquisition_slot[id]], deadline));
      end
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                                input bit start_now, output logic [31:0] rdata, output bit error, output bit aborted, output int waits);
      if (apb_requests != apb_done) fatal("two APB transfers at once in the bench");
      request_write = write;
      request_address = address;
      request_wdata = wdata;
      request_strobe = strobe;
      request_now = start_now;
      apb_requests++;
      wait (apb_done == apb_requests);
      rdata = response_rdata;
      error = response_error;
      aborted = response_aborted;
      waits = response_waits;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int waits;
      apb_transfer(1'b1, address, data, strobe, 1'b0, rdata, error, aborted, waits);
      check(!error && !aborted, $sformatf("write %08h to %03h: pslverr %b aborted %b", data, address, error, aborted));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      int waits;
      apb_transfer(1'b0, address, 32'd0, 4'h0, 1'b0, data, error, aborted, waits);
      check(!error && !aborted, $sformatf("read of %03h: pslverr %b aborted %b", address, error, aborted));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      check(data === expected, $sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    // a read that may end with pslverr until the core reset flag clears
    task automatic reg_read_retry(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      int waits;
      for (int attempt = 0; attempt < 40; attempt++) begin
        apb_transfer(1'b0, address, 32'd0, 4'h0, 1'b0, data, error, aborted, waits);
        if (error) check(data === 32'd0, $sformatf("read of %03h ended with pslverr and prdata %08h", address, data));
        if (!error && !aborted) return;
      end
      fatal($sformatf("read of %03h still fails 40 transfers after a reset", address));
    endtask

    function automatic logic [31:0] info_value();
      return {16'hDFA0, 8'(passes), 8'(lags)};
    endfunction

    task automatic check_reset_values(string what, int drop_low = 0, int drop_high = 0);
      logic [31:0] data;
      reg_expect(CTRL, 32'd0, what);
      reg_expect(STATUS, 32'd0, what);
      reg_expect(IRQ_STATUS, 32'd0, what);
      reg_expect(IRQ_ENABLE, 32'd0, what);
      reg_expect(HEADER, 32'd0, what);
      reg_expect(THRESHOLD, 32'hFFFF_FFFF, what);
      reg_expect(CONFIG, 32'h0000_0005, what);
      reg_read(DROP_COUNT, data);
      check(data >= 32'(drop_low) && data <= 32'(drop_high),
            $sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", what, data, drop_low, drop_high));
      reg_expect(SWEEP_CYCLES, 32'd0, what);
      reg_expect(PASS_CYCLES, 32'd0, what);
      reg_expect(ACQ_COUNT, 32'd0, what);
      reg_expect(INFO, info_value(), what);
      check(irq === 1'b0, {what, ": irq high after reset"});
    endtask

    task automatic send_window(int slot, int id, bit junk);
      for (int k = 0; k < 256; k++) begin
        @(negedge clk);
        if (sender_stop) break;
        snap_valid = 1'b1;
        snap_data = window_memory[slot * 256 + k];
        if (id >= 0 && k == 0) first_snapshot[id] = cycle;
        if (id >= 0 && k == 255) last_snapshot[id] = cycle;
        @(negedge clk);
        if (sender_stop) break;
        snap_valid = junk;
        snap_data = {8{$urandom}};
        if (junk) junk_sent++;
      end
      if (!sender_stop) @(negedge clk);
      snap_valid = 1'b0;
    endtask

    task automatic send_one_snapshot();
      @(negedge clk);
      snap_valid = 1'b1;
      snap_data = {8{$urandom}};
      @(negedge clk);
      snap_valid = 1'b0;
    endtask

    task automatic write_config(int slot);
      reg_write(HEADER, case_header[slot]);
      reg_write(THRESHOLD, case_threshold[slot]);
      reg_write(CONFIG, config_word(slot));
    endtask

    task automatic wait_status(logic [31:0] mask, logic [31:0] value, int polls, string what, output logic [31:0] status);
      for (int i = 0; i < polls; i++) begin
        reg_read(STATUS, status);
        if ((status & mask) == value) return;
      end
      fatal($sformatf("%s: STATUS %08h after %0d reads, waiting for %08h under mask %08h", what, status, polls, value, mask));
    endtask

    task automatic wait_phase(int phase, longint limit, string what, int gap = 64);
      logic [31:0] status;
      longint deadline = cycle + limit;
      forever begin
        reg_read(STATUS, status);
        if (int'(status[4:2]) == phase) return;
        if (cycle > deadline) fatal($sformatf("%s: phase %0d not reached, STATUS %08h", what, phase, status));
        repeat (gap) @(negedge clk);
      end
    endtask

    // arm with START and check the filling state before any snapshot
    task automatic start_acquisition(int slot, bit continuous, output int id);
      logic [31:0] status;
      write_config(slot);
      reg_write(CTRL, continuous ? 32'h3 : 32'h1);
      id = expect_acquisition(slot);
      reg_read(STATUS, status);
      check(status[4:0] == 5'b00111, $sformatf("STATUS %08h after START, expected busy, filling, phase 1", status));
    endtask

    // No phase but the sweeps depends on the sweep count, so the interval from the last snapshot to
    // the offer of the first weight beat grows by exactly one sweep per added sweep. It is compared
    // with the run's first acquisition whose output had emptied before its covariance could end.
    function automatic void sweep_from_ports(int id, logic [31:0] sweep_register);
      int slot = acquisition_slot[id];
      int reference = sweep_reference;
      longint sweeps = case_sweeps_minus_one[slot] + 1;
      longint interval = offered_weight[id] - last_snapshot[id];
      longint reference_sweeps;
      longint added;
      longint per_sweep;
      string name = case_name[slot];
      if (last_snapshot[id] < 0 || offered_weight[id] < 0 || transfer_before_weights[id] >= last_snapshot[id] + COVARIANCE_CYCLES) return;
      if (reference < 0) begin
        sweep_reference = id;
        return;
      end
      reference_sweeps = case_sweeps_minus_one[acquisition_slot[reference]] + 1;
      added = interval - (offered_weight[reference] - last_snapshot[reference]);
      $display("acquisition %0d (%s): last snapshot to first weight beat offered %0d cycles at sweep count %0d, against %0d at sweep count %0d in acquisition %0d",
               id, name, interval, sweeps, interval - added, reference_sweeps, reference);
      if (sweeps == reference_sweeps) begin
        check(added == 0, $sformatf("%s: last snapshot to first weight beat %0d cycles longer than in acquisition %0d with the same sweep count",
                                    name, added, reference));
        return;
      end
      per_sweep = added / (sweeps - reference_sweeps);
      $display("acquisition %0d (%s): one sweep %0d cycles at the ports", id, name, per_sweep);
      check(added == per_sweep * (sweeps - reference_sweeps) && per_sweep == longint'(figure_sweep[slot]) && per_sweep <= SWEEP_LIMIT,
            $sformatf("%s: %0d added cycles over %0d added sweeps at the ports, model %0d a sweep, limit %0d",
                      name, added, sweeps - reference_sweeps, figure_sweep[slot], SWEEP_LIMIT));
      check(per_sweep == longint'(sweep_register), $sformatf("%s: one sweep %0d cycles at the ports, SWEEP_CYCLES %0d", name, per_sweep, sweep_register));
    endfunction

    task automatic post_acquisition(int id);
      int slot = acquisition_slot[id];
      longint sweeps = case_sweeps_minus_one[slot] + 1;
      longint fill_end = last_snapshot[id] + 1;
      longint to_weights = first_weight[id] - fill_end;
      longint minimum_weights = COVARIANCE_CYCLES + sweeps * figure_sweep[slot];
      longint weights_to_results = first_result[id] - first_weight[id];
      longint gap = first_result[id] - last_weight[id];
      longint minimum_results = passes * PASS_LENGTH;
      logic [31:0] data;
      string name = case_name[slot];

      $display("acquisition %0d (%s): arm to first weight beat %0d cycles, last snapshot to first weight beat %0d (fixed part %0d), first weight beat to first result beat %0d, last weight beat to first result beat %0d (fixed part %0d)",
               id, name, first_weight[id] - arm_cycle[id], to_weights, minimum_weights, weights_to_results, gap, minimum_results);
      check(first_snapshot[id] >= 0 && last_snapshot[id] >= 0 && first_weight[id] >= 0 && last_result[id] >= 0, {name, ": incomplete timing record"});
      check(to_weights >= minimum_weights, $sformatf("%s: weights %0d cycles after the last snapshot, below covariance plus sweeps %0d", name, to_weights, minimum_weights));
      check(weights_to_results >= minimum_results, $sformatf("%s: result packet %0d cycles after the weight packet, below %0d passes of 4096", name, weights_to_results, passes));
      if (timing_strict) begin
        check(first_weight[id] - arm_cycle[id] <= (first_snapshot[id] - arm_cycle[id]) + 512 + minimum_weights + OVERHEAD_CYCLES,
              $sformatf("%s: arm to weights %0d cycles, more than fill, covariance, sweeps and %0d", name, first_weight[id] - arm_cycle[id], OVERHEAD_CYCLES));
        check(gap <= minimum_results + OVERHEAD_CYCLES,
              $sformatf("%s: weight packet to result packet gap %0d cycles, more than passes and %0d", name, gap, OVERHEAD_CYCLES));
      end

      reg_read(SWEEP_CYCLES, data);
      $display("acquisition %0d (%s): SWEEP_CYCLES %0d, model %0d", id, name, data, figure_sweep[slot]);
      check(data == 32'(figure_sweep[slot]) && data <= SWEEP_LIMIT, $sformatf("%s: SWEEP_CYCLES %0d, model %0d", name, data, figure_sweep[slot]));
      if (int'(data) > max_sweep_figure) max_sweep_figure = int'(data);
      sweep_from_ports(id, data);
      reg_read(PASS_CYCLES, data);
      check(data == 32'(figure_pass[slot]) && data <= PASS_LENGTH, $sformatf("%s: PASS_CYCLES %0d, model %0d", name, data, figure_pass[slot]));
      if (int'(data) > max_pass_figure) max_pass_figure = int'(data);
      reg_expect(ACQ_COUNT, 32'(acquisition_number[id] + 1), {name, ": ACQ_COUNT"});
      if (!drops_allowed) reg_expect(DROP_COUNT, 32'd0, {name, ": DROP_COUNT"});
      if (irq_enabled) begin
        reg_expect(IRQ_STATUS, 32'd1, {name, ": IRQ_STATUS after the result packet"});
        check(irq === 1'b1, {name, ": irq low after the result packet"});
        reg_write(IRQ_STATUS, 32'd1);
        repeat (6) @(negedge pclk);
        check(irq === 1'b0, {name, ": irq high after IRQ_STATUS was cleared"});
        reg_expect(IRQ_STATUS, 32'd0, {name, ": IRQ_STATUS after clearing"});
      end
    endtask

    task automatic wait_idle(string what);
      logic [31:0] status;
      wait_status(32'h3F, 32'h00, 400, what, status);
    endtask

    // back-to-back acquisitions, where continuous mode writes the next configuration
    // while the previous acquisition runs so that it takes effect at the re-arm
    task automatic run_sequence(string names [$], bit continuous);
      int slot;
      int next;
      int id = -1;
      int previous = -1;
      int n = names.size();
      logic [31:0] status;
      slot = load_case(names[0]);
      next = slot;
      for (int i = 0; i < n; i++) begin
        if (i == 0 || !continuous) begin
          start_acquisition(slot, continuous, id);
        end else begin
          wait_result(previous);
          wait_status(32'h2, 32'h2, 40, "re-arm in continuous mode", status);
          id = expect_acquisition(slot);
        end
        fork
          send_window(slot, id, 1'b0);
          begin
            if (continuous && previous >= 0) post_acquisition(previous);
            if (continuous && i + 1 < n) begin
              next = load_case(names[i + 1]);
              write_config(next);
            end else if (continuous) begin
              reg_write(CTRL, 32'h0);
            end
          end
        join
        if (!continuous) begin
          wait_result(id);
          post_acquisition(id);
          if (i + 1 < n) next = load_case(names[i + 1]);
        end
        slot = next;
        previous = id;
      end
      if (continuous) begin
        wait_result(id);
        post_acquisition(id);
      end
      wait_idle("after the last acquisition");
    endtask

    function automatic longint budget_of(string names [$]);
      longint total = 0;
      int slot;
      foreach (names[i]) begin
        slot = load_case(names[i]);
        total += acquisition_budget(slot);
      end
      return total;
    endfunction

    // resets
    task automatic initial_reset();
      logic [31:0] data;
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (6) @(negedge pclk);
      monitor_on = 1'b1;
      presetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge pclk);
      reg_read_retry(INFO, data);
      lags = int'(data[7:0]);
      passes = int'(data[15:8]);
      $display("INFO %08h: LAGS %0d, %0d passes", data, lags, passes);
      check(data[31:16] == 16'hDFA0, "INFO identifier");
      check((lags == 4 || lags == 8 || lags == 16) && passes * lags == 64, $sformatf("LAGS %0d with %0d passes", lags, passes));
      if (passes == 0) fatal("no pass count in INFO");
      check_reset_values("reset values");
    endtask

    task automatic core_reset_pulse(real length);
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    endtask

    // a core reset that also carries an APB read and write, with res_valid and irq watched
    task automatic core_reset_in_traffic(string what, real length);
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      real started;
      sender_stop = 1'b0;
      rst_n = 1'b0;
      started = $realtime;
      $display("%s: rst_n low at clk cycle %0d", what, cycle);
      repeat (2) @(negedge pclk);
      apb_transfer(1'b0, HEADER, 32'd0, 4'h0, 1'b0, data, error, aborted, waits);
      check(error === 1'b1 && data === 32'd0, $sformatf("%s: read during core reset ended with pslverr %b prdata %h", what, error, data));
      apb_transfer(1'b1, HEADER, 32'h1357_9BDF, 4'hF, 1'b0, data, error, aborted, waits);
      check(error === 1'b1 && data === 32'd0, $sformatf("%s: write during core reset ended with pslverr %b prdata %h", what, error, data));
      while ($realtime - started < length) @(negedge pclk);
      check(irq === 1'b0, {what, ": irq high during core reset"});
      check(res_valid === 1'b0, {what, ": res_valid high during core reset"});
      sender_stop = 1'b1;
      @(negedge pclk);
      rst_n = 1'b1;
    endtask

    // first APB access and first snapshot right after the core reset ends
    task automatic after_core_reset(string what);
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      fork
        begin
          apb_transfer(1'b0, THRESHOLD, 32'd0, 4'h0, 1'b1, data, error, aborted, waits);
          check((!error && data === 32'hFFFF_FFFF) || (error && data === 32'd0),
                $sformatf("%s: first read after core reset, pslverr %b prdata %h", what, error, data));
        end
        send_one_snapshot();
      join
      sender_stop = 1'b0;
      reg_read_retry(THRESHOLD, data);
      check(data === 32'hFFFF_FFFF, $sformatf("%s: THRESHOLD %08h after core reset", what, data));
      check_reset_values({what, ", registers after core reset"}, 0, 1);
      repeat (8) @(negedge clk);
      reg_read(DROP_COUNT, data);
      send_one_snapshot();
      repeat (4) @(negedge pclk);
      reg_expect(DROP_COUNT, data + 1, {what, ": a snapshot while idle is dropped and counted"});
      reg_write(DROP_COUNT, 32'd0);
      reg_expect(DROP_COUNT, 32'd0, {what, ": DROP_COUNT cleared"});
    endtask

    // tests
    task automatic test_workload();
      string names [$] = '{"workload_a", "workload_b", "workload_c"};
      set_watchdog(budget_of(names));
      ready_mode = 1;
      reg_write(IRQ_ENABLE, 32'd1);
      irq_enabled = 1'b1;
      run_sequence(names, 1'b1);
      reg_expect(ACQ_COUNT, 32'd3, "ACQ_COUNT after the workload");
      reg_expect(DROP_COUNT, 32'd0, "DROP_COUNT after the workload");
    endtask

    task automatic test_cases(string names [$], bit continuous);
      set_watchdog(budget_of(names));
      ready_mode = 1;
      reg_write(IRQ_ENABLE, 32'd1);
      irq_enabled = 1'b1;
      run_sequence(names, continuous);
    endtask

    task automatic whole_acquisition(int slot, string what);
      int id;
      start_acquisition(slot, 1'b0, id);
      send_window(slot, id, 1'b0);
      wait_result(id);
      post_acquisition(id);
      wait_idle(what);
    endtask

    // a core reset cut after the phase is read back, so it falls in that phase
    task automatic reset_in_phase(int phase, longint phase_seen, string what);
      logic [31:0] status;
      reg_read(STATUS, status);
      check(int'(status[4:2]) == phase, $sformatf("%s: STATUS %08h just before the reset, expected phase %0d", what, status, phase));
      $display("%s: %0d clk cycles after phase %0d was first read", what, cycle - phase_seen, phase);
      core_reset_in_traffic(what, 300.0);
      after_core_reset(what);
    endtask

    // a core reset on a given clk cycle, with the phase read back shortly before it
    task automatic reset_on_cycle(int phase, longint reset_cycle, string what);
      logic [31:0] status;
      while (cycle < reset_cycle - 64) @(negedge clk);
      reg_read(STATUS, status);
      check(int'(status[4:2]) == phase, $sformatf("%s: STATUS %08h before the reset, expected phase %0d", what, status, phase));
      if (cycle >= reset_cycle) fatal($sformatf("%s: STATUS read until clk cycle %0d, past the reset cycle %0d", what, cycle, reset_cycle));
      while (cycle < reset_cycle) @(negedge clk);
      core_reset_in_traffic(what, 300.0);
      after_core_reset(what);
    endtask

    // The units must leave reset on the third or fourth clk edge after rst_n rises, counting an
    // edge that meets the rise, since that edge may or may not take it. A rise half a cycle before
    // an edge gives the early release in simulation and one that meets an edge the late one, so
    // together they catch a release stage missing or added.
    string rise_name [2] = '{"between clk edges", "with a clk edge"};

    task automatic release_edge(bit with_edge, int offer_edge, ref string counted);
      logic [31:0] data;
      string where = $sformatf("release edge, rst_n rising %s, snapshot on clk edge %0d after it", rise_name[with_edge], offer_edge);
      rst_n = 1'b0;
      #(RESET_MINIMUM);
      @(negedge clk);
      snap_data = {8{$urandom}};
      snap_valid = offer_edge == 1;
      if (with_edge) begin
        @(posedge clk);
        rst_n <= 1'b1;
      end else begin
        rst_n = 1'b1;
      end
      for (int edge_number = 2; edge_number <= offer_edge + 1; edge_number++) begin
        @(negedge clk);
        snap_valid = edge_number == offer_edge;
      end
      reg_read_retry(DROP_COUNT, data);
      counted = {counted, data == 32'd1 ? "1" : "0"};
      if (offer_edge <= 3) check(data === 32'd0, $sformatf("%s: DROP_COUNT %0d, expected 0 with the units still in reset", where, data));
      else if (offer_edge >= 5) check(data === 32'd1, $sformatf("%s: DROP_COUNT %0d, expected 1 with the units out of reset", where, data));
      else check(data === 32'd0 || data === 32'd1, $sformatf("%s: DROP_COUNT %0d, expected 0 or 1", where, data));
    endtask

    task automatic test_reset_core();
      int slot;
      int id;
      logic [31:0] status;
      longint phase_seen;
      string counted;
      slot = load_case(RESET_CASE);
      set_watchdog(7 * acquisition_budget(slot));

      // during fill
      ready_mode = 1;
      start_acquisition(slot, 1'b0, id);
      fork
        send_window(slot, id, 1'b0);
        begin
          repeat (60 + $urandom % 300) @(negedge clk);
          core_reset_in_traffic("reset during fill", 400.0);
          after_core_reset("reset during fill");
        end
      join

      // during sweeps
      start_acquisition(slot, 1'b1, id);
      send_window(slot, id, 1'b0);
      wait_phase(4, COVARIANCE_CYCLES + 4000, "reset during sweeps");
      repeat ($urandom % 12000) @(negedge clk);
      core_reset_in_traffic("reset during sweeps", 300.0);
      after_core_reset("reset during sweeps");

      // during passes, with weight beats held in the output FIFO
      start_acquisition(slot, 1'b0, id);
      send_window(slot, id, 1'b0);
      wait (weight_beats_seen[id] >= 4);
      ready_mode = 2;
      wait_phase(6, (case_sweeps_minus_one[slot] + 1) * SWEEP_LIMIT + OVERHEAD_CYCLES, "reset during passes");
      reg_read(STATUS, status);
      check(status[5] == 1'b1, $sformatf("STATUS %08h: RESULT_PENDING clear while weight beats wait", status));
      repeat (100 + $urandom % (passes * PASS_LENGTH / 2)) @(negedge clk);
      core_reset_in_traffic("reset during passes", 300.0);
      ready_mode = 1;
      after_core_reset("reset during passes");
      repeat (200) @(negedge clk);
      whole_acquisition(slot, "after the reset during passes");

      // during covariance, with the lanes' accumulators and parked sums in use
      start_acquisition(slot, 1'b0, id);
      send_window(slot, id, 1'b0);
      wait_phase(2, 2000, "reset during covariance");
      phase_seen = cycle;
      repeat ($urandom % (COVARIANCE_CYCLES - 1000)) @(negedge clk);
      reset_in_phase(2, phase_seen, "reset during covariance");
      whole_acquisition(slot, "after the reset during covariance");

      // during load, with store reads in flight; the load phase lasts 390 cycles
      start_acquisition(slot, 1'b0, id);
      send_window(slot, id, 1'b0);
      repeat (COVARIANCE_CYCLES - 400) @(negedge clk);
      wait_phase(3, 2000, "reset during load", 0);
      phase_seen = cycle;
      repeat ($urandom % 250) @(negedge clk);
      reset_in_phase(3, phase_seen, "reset during load");

      // during the load's store reads again, on two cycles one apart, so that each register that is
      // set in every second cycle of the reads is set at one of the two resets
      for (int late = 0; late < 2; late++) begin
        start_acquisition(slot, 1'b0, id);
        send_window(slot, id, 1'b0);
        reset_on_cycle(3, last_snapshot[id] + LOAD_RESET_CYCLE + late,
                       $sformatf("reset during load, clk cycle %0d after the last snapshot", LOAD_RESET_CYCLE + late));
      end

      // clean acquisition, then irq falls with a core reset alone
      reg_write(IRQ_ENABLE, 32'd1);
      whole_acquisition(slot, "after the reset during load");
      repeat (8) @(negedge pclk);
      check(irq === 1'b1, "irq low after the clean acquisition");
      reg_expect(IRQ_STATUS, 32'd1, "IRQ_STATUS after the clean acquisition");
      core_reset_in_traffic("reset with irq high", 300.0);
      after_core_reset("reset with irq high");

      // release edge, one snapshot on each of the first six edges in turn
      for (int with_edge = 0; with_edge < 2; with_edge++) begin
        counted = "";
        for (int offer_edge = 1; offer_edge <= 6; offer_edge++) release_edge(1'(with_edge), offer_edge, counted);
        $display("release edge, rst_n rising %s: snapshots on clk edges 1 to 6 counted %s", rise_name[with_edge], counted);
      end
    endtask

    task automatic test_reset_apb();
      int slot;
      int id;
      logic [31:0] data;
      logic [31:0] second;
      logic [31:0] header_before;
      bit error;
      bit aborted;
      int waits;
      slot = load_case(RESET_CASE);
      set_watchdog(2 * acquisition_budget(slot));
      ready_mode = 1;
      reg_write(IRQ_ENABLE, 32'd1);
      irq_enabled = 1'b1;
      start_acquisition(slot, 1'b0, id);
      send_window(slot, id, 1'b0);
      wait_phase(4, COVARIANCE_CYCLES + 4000, "presetn during sweeps");
      header_before = case_header[slot];

      // presetn in the middle of a write, then an access in the first pclk cycle after it
      fork
        apb_transfer(1'b1, HEADER, ~header_before, 4'hF, 1'b0, data, error, aborted, waits);
        begin
          repeat (3) @(negedge pclk);
          presetn = 1'b0;
          repeat (5 + $urandom % 4) @(negedge pclk);
        end
      join
      check(aborted, "write interrupted by presetn was not aborted");
      presetn = 1'b1;
      apb_transfer(1'b0, HEADER, 32'd0, 4'h0, 1'b1, data, error, aborted, waits);
      check(!error && !aborted && (data === header_before || data === ~header_before),
            $sformatf("first read after presetn: pslverr %b aborted %b HEADER %08h (before %08h)", error, aborted, data, header_before));
      $display("first access after presetn took %0d wait states", waits);
      reg_read(HEADER, second);
      check(second === data, $sformatf("HEADER changed from %08h to %08h after presetn", data, second));
      reg_expect(IRQ_ENABLE, 32'd1, "IRQ_ENABLE kept through presetn");

      // presetn during passes while idle on APB
      wait_phase(6, (case_sweeps_minus_one[slot] + 1) * SWEEP_LIMIT + OVERHEAD_CYCLES, "presetn during passes");
      repeat (3) @(negedge pclk);
      presetn = 1'b0;
      repeat (5) @(negedge pclk);
      presetn = 1'b1;
      reg_read(STATUS, data);
      check(data[4:0] == 5'b11001, $sformatf("STATUS %08h after presetn during passes", data));

      wait_result(id);
      post_acquisition(id);
      wait_idle("after the acquisition");

      // irq returns after presetn, the done flag lives in the core
      start_acquisition(slot, 1'b0, id);
      send_window(slot, id, 1'b0);
      wait_result(id);
      repeat (8) @(negedge pclk);
      check(irq === 1'b1, "irq low after the second acquisition");
      presetn = 1'b0;
      repeat (6) @(negedge pclk);
      presetn = 1'b1;
      repeat (8) @(negedge pclk);
      check(irq === 1'b1, "irq did not return after presetn");
      post_acquisition(id);
      reg_expect(ACQ_COUNT, 32'd2, "ACQ_COUNT kept through presetn");
    endtask

    task automatic test_reset_both();
      int slot;
      int id;
      longint target;
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      bit continuous;
      slot = load_case(RESET_CASE);
      set_watchdog(4 * acquisition_budget(slot));

      // each partial acquisition starts from the reset before it
      for (int round = 0; round < 3; round++) begin
        continuous = 1'($urandom);
        ready_mode = 1 + $urandom % 2;
        target = $urandom % (acquisition_budget(slot) - 2 * OVERHEAD_CYCLES);
        $display("round %0d: continuous %0d, res_ready mode %0d, both resets %0d cycles after START", round, continuous, ready_mode, target);
        start_acquisition(slot, continuous, id);
        target += cycle;
        fork
          send_window(slot, id, 1'b0);
          begin
            while (cycle < target) begin
              reg_read(STATUS, data);
              if (data[0] == 1'b0 && target - cycle > 20000) target = cycle + $urandom % 64;
            end
            fork
              apb_transfer(1'b0, STATUS, 32'd0, 4'h0, 1'b0, data, error, aborted, waits);
              begin
                #($urandom % 200);
                $display("round %0d: both resets at clk cycle %0d, STATUS %08h before", round, cycle, data);
                rst_n = 1'b0;
                presetn = 1'b0;
                sender_stop = 1'b1;
                #(RESET_MINIMUM);
                rst_n = 1'b1;
                presetn = 1'b1;
              end
            join
          end
        join
        sender_stop = 1'b0;
        ready_mode = 1;
        repeat (4) @(negedge pclk);
        reg_read_retry(STATUS, data);
        check_reset_values($sformatf("round %0d, after both resets", round), 0, 0);
      end

      // clean acquisition
      reg_write(IRQ_ENABLE, 32'd1);
      irq_enabled = 1'b1;
      start_acquisition(slot, 1'b0, id);
      send_window(slot, id, 1'b0);
      wait_result(id);
      post_acquisition(id);
      wait_idle("after the clean acquisition");
    endtask

    // one reset pulse placed in a chosen pclk cycle of a HEADER read or write
    task automatic reset_in_transfer(bit write, bit apb_domain, int offset_cycles, real offset_ns);
      logic [31:0] old_value = 32'h5A00_C300 ^ 32'(offset_cycles * 97 + write * 13 + apb_domain * 7);
      logic [31:0] new_value = ~old_value;
      logic [31:0] data;
      logic [31:0] readback;
      bit error;
      bit aborted;
      int waits;
      int setups;
      bit written;
      string what = $sformatf("%s in pclk cycle %0d (+%0.1f ns) of a %s", apb_domain ? "presetn" : "rst_n", offset_cycles, offset_ns, write ? "write" : "read");

      reg_write(HEADER, old_value);
      setups = apb_setups;
      fork
        apb_transfer(write, HEADER, new_value, 4'hF, 1'b0, data, error, aborted, waits);
        begin
          wait (apb_setups != setups);
          #(offset_cycles * PCLK_PERIOD + offset_ns);
          if (apb_domain) presetn = 1'b0;
          else rst_n = 1'b0;
          #(RESET_MINIMUM);
          if (apb_domain) begin
            @(negedge pclk);
            presetn = 1'b1;
          end else begin
            rst_n = 1'b1;
          end
        end
      join

      $display("%s: %s, prdata %08h", what, aborted ? "aborted" : error ? "pslverr" : "OKAY", data);

      // a core reset clears HEADER, and only an OKAY write may have landed after it
      if (!apb_domain) begin
        written = write && !error;
        check(!aborted, {what, ": transfer aborted"});
        if (error) check(data === 32'd0, $sformatf("%s: pslverr with prdata %08h", what, data));
        else if (!write) check(data === old_value || data === 32'd0, $sformatf("%s: OKAY with prdata %08h, HEADER was %08h", what, data, old_value));
        apb_transfer(1'b0, HEADER, 32'd0, 4'h0, 1'b0, readback, error, aborted, waits);
        check(readback === 32'd0 || (!error && written && readback === new_value),
              $sformatf("%s: first read after the reset, pslverr %b prdata %08h", what, error, readback));
        reg_read_retry(HEADER, readback);
        check(readback === 32'd0 || (written && readback === new_value), $sformatf("%s: HEADER %08h after the reset", what, readback));
        reg_expect(THRESHOLD, 32'hFFFF_FFFF, {what, ": THRESHOLD after core reset"});
      end else begin
        if (!aborted && !error && !write) check(data === old_value, $sformatf("%s: read returned %08h, HEADER was %08h", what, data, old_value));
        check(!error, {what, ": pslverr"});
        apb_transfer(1'b0, HEADER, 32'd0, 4'h0, 1'b1, readback, error, aborted, waits);
        check(!error && !aborted, $sformatf("%s: first read after presetn, pslverr %b", what, error));
        if (write) check(readback === old_value || readback === new_value, $sformatf("%s: HEADER %08h is neither %08h nor %08h", what, readback, old_value, new_value));
        else check(readback === old_value, $sformatf("%s: HEADER %08h after an interrupted read, expected %08h", what, readback, old_value));
        reg_expect(HEADER, readback, {what, ": HEADER stable"});
      end
    endtask

    task automatic test_reset_cycles();
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      int length;
      set_watchdog(200000);
      reg_write(HEADER, 32'h0BAD_F00D);
      apb_transfer(1'b0, HEADER, 32'd0, 4'h0, 1'b0, data, error, aborted, waits);
      length = waits + 2;
      $display("a HEADER read spans %0d pclk cycles", length);
      for (int write = 0; write < 2; write++) begin
        for (int k = 0; k <= length + 1; k++) begin
          reset_in_transfer(write[0], 1'b0, k, 3.1);
          reset_in_transfer(write[0], 1'b0, k, 13.7);
        end
      end
      for (int write = 0; write < 2; write++) begin
        for (int k = 0; k <= length + 1; k++) begin
          reset_in_transfer(write[0], 1'b1, k, 7.9);
        end
      end
      core_reset_pulse(RESET_MINIMUM);
      reg_read_retry(HEADER, data);
      check_reset_values("after the reset sweep", 0, 0);
      reg_write(HEADER, 32'hCAFE_0001);
      reg_write(THRESHOLD, 32'h1234_5678);
      reg_expect(HEADER, 32'hCAFE_0001, "HEADER after the reset sweep");
      reg_expect(THRESHOLD, 32'h1234_5678, "THRESHOLD after the reset sweep");
    endtask

    task automatic test_backpressure();
      string names [$] = '{"offbroadside", "workload_b"};
      int first;
      int second;
      int first_id;
      int second_id;
      int held_sent = 0;
      logic [31:0] status;
      logic [31:0] data;
      longint held_limit;
      set_watchdog(budget_of(names) + 200000);
      first = load_case(names[0]);
      second = load_case(names[1]);
      ready_mode = 1;
      drops_allowed = 1'b1;
      timing_strict = 1'b0;

      start_acquisition(first, 1'b1, first_id);
      send_window(first, first_id, 1'b0);
      write_config(second);
      reg_expect(DROP_COUNT, 32'd0, "DROP_COUNT after a clean fill");

      // snapshots while the window is held, one every cycle until the passes or the limit
      held_limit = 70000;
      fork
        begin
          while (!sender_stop && held_sent < held_limit) begin
            @(negedge clk);
            if (sender_stop) break;
            snap_valid = 1'b1;
            snap_data = {8{32'(held_sent)}};
            held_sent++;
          end
          if (!sender_stop) @(negedge clk);
          snap_valid = 1'b0;
        end
        begin
          wait_phase(6, (case_sweeps_minus_one[first] + 1) * SWEEP_LIMIT + COVARIANCE_CYCLES + OVERHEAD_CYCLES, "held window");
          sender_stop = 1'b1;
        end
      join
      sender_stop = 1'b0;
      repeat (4) @(negedge pclk);
      reg_read(DROP_COUNT, data);
      $display("%0d snapshots sent while the window was held, DROP_COUNT %0d", held_sent, data);
      check(data == 32'(held_sent > 65535 ? 65535 : held_sent), $sformatf("DROP_COUNT %0d after %0d held snapshots", data, held_sent));
      if (held_sent <= 65535) $display("note: saturation of DROP_COUNT not reached");
      reg_write(DROP_COUNT, 32'hFFFF_FFFF);
      reg_expect(DROP_COUNT, 32'd0, "DROP_COUNT write clears");

      // hold res_ready low over the end of the first acquisition and the fill of the second
      wait (last_weight[first_id] >= 0);
      ready_mode = 2;
      wait_status(32'h3E, 32'h26, passes * PASS_LENGTH / 16 + 500, "re-arm while the result packet waits", status);
      second_id = expect_acquisition(second);
      junk_sent = 0;
      send_window(second, second_id, 1'b1);
      repeat (4) @(negedge pclk);
      reg_expect(DROP_COUNT, 32'(junk_sent), "DROP_COUNT after snapshots on consecutive cycles");
      check(junk_sent == 256, "junk count");
      check(last_result[first_id] < 0, "result packet left while res_ready was low");
      reg_read(STATUS, status);
      check(status[5] == 1'b1 && status[4:2] == 3'd2, $sformatf("STATUS %08h while the result packet waits during covariance", status));
      reg_write(CTRL, 32'h0);
      repeat (500) @(negedge clk);
      ready_mode = 1;
      wait_result(first_id);
      drops_allowed = 1'b1;
      post_acquisition(first_id);
      reg_write(DROP_COUNT, 32'd0);
      drops_allowed = 1'b0;
      timing_strict = 1'b1;
      wait_result(second_id);
      post_acquisition(second_id);
      wait_idle("after both acquisitions");
      reg_expect(ACQ_COUNT, 32'd2, "ACQ_COUNT after backpressure");
    endtask

    task automatic test_mode_irq();
      test_mode_requests++;
      wait (test_mode_done == test_mode_requests);
    endtask

    task automatic test_apb();
      logic [11:0] registers [12] = '{CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, HEADER, THRESHOLD, CONFIG, DROP_COUNT,
                                        SWEEP_CYCLES, PASS_CYCLES, ACQ_COUNT, INFO};
      logic [31:0] values [12];
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      bit aborted;
      int waits;
      int x;
      int y;
      int first_id;
      int second_id;
      int last_phase;
      bit [7:0] phases_seen;
      x = load_case("workload_c");
      y = load_case(RESET_CASE);
      set_watchdog(acquisition_budget(x) + acquisition_budget(y) + 100000);
      ready_mode = 1;

      // known values in the RW registers
      reg_write(HEADER, 32'h9E37_79B9);
      reg_write(THRESHOLD, 32'h0001_2345);
      reg_write(CONFIG, 32'h0000_0A03);
      reg_write(IRQ_ENABLE, 32'd0);
      foreach (values[r]) values[r] = 32'd0;
      values[4] = 32'h9E37_79B9;
      values[5] = 32'h0001_2345;
      values[6] = 32'h0000_0A03;
      values[11] = info_value();

      // misaligned and unmapped addresses, including aliases of every register
      for (int r = 0; r < 12; r++) begin
        for (int a = 0; a < 9; a++) begin
          address = a < 3 ? registers[r] + 12'(a + 1) : registers[r] | (12'h040 << (a - 3));
          apb_transfer(1'b1, address, 32'hFFFF_FFFF, 4'hF, 1'b0, data, error, aborted, waits);
          check(error && data === 32'd0, $sformatf("write to %03h: pslverr %b prdata %08h", address, error, data));
          apb_transfer(1'b0, address, 32'd0, 4'h0, 1'b0, data, error, aborted, waits);
          check(error && data === 32'd0, $sformatf("read of %03h: pslverr %b prdata %08h", address, error, data));
        end
      end
      foreach (registers[r]) reg_expect(registers[r], values[r], "after misaligned and unmapped writes");

      // byte strobes
      reg_write(HEADER, 32'h0);
      reg_write(HEADER, 32'hA1B2_C3D4, 4'b0001);
      reg_expect(HEADER, 32'h0000_00D4, "HEADER byte 0");
      reg_write(HEADER, 32'hA1B2_C3D4, 4'b0100);
      reg_expect(HEADER, 32'h00B2_00D4, "HEADER byte 2");
      reg_write(HEADER, 32'h5566_7788, 4'b1010);
      reg_expect(HEADER, 32'h55B2_77D4, "HEADER bytes 1 and 3");
      reg_write(HEADER, 32'hFFFF_FFFF, 4'b0000);
      reg_expect(HEADER, 32'h55B2_77D4, "HEADER with no strobe");
      reg_write(THRESHOLD, 32'h0, 4'b0101);
      reg_expect(THRESHOLD, 32'h0000_2300, "THRESHOLD bytes 0 and 2");
      reg_write(THRESHOLD, 32'hFFFF_FFFF);
      reg_expect(THRESHOLD, 32'hFFFF_FFFF, "THRESHOLD all ones");
      reg_write(THRESHOLD, 32'h0, 4'b0101);
      reg_expect(THRESHOLD, 32'hFF00_FF00, "THRESHOLD bytes 0 and 2 cleared");
      reg_write(CONFIG, 32'h0);
      reg_write(CONFIG, 32'hFFFF_FFFF, 4'b0001);
      reg_expect(CONFIG, 32'h0000_000F, "CONFIG byte 0");
      reg_write(CONFIG, 32'hFFFF_FFFF, 4'b0010);
      reg_expect(CONFIG, 32'h0000_0F0F, "CONFIG byte 1");
      reg_write(CONFIG, 32'h0, 4'b0001);
      reg_expect(CONFIG, 32'h0000_0F00, "CONFIG byte 0 cleared");
      reg_write(CONFIG, 32'hFFFF_FFFF, 4'b1100);
      reg_expect(CONFIG, 32'h0000_0F00, "CONFIG upper bytes hold no field");
      reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(IRQ_ENABLE, 32'd1, "IRQ_ENABLE");
      reg_write(IRQ_ENABLE, 32'h0, 4'b1110);
      reg_expect(IRQ_ENABLE, 32'd1, "IRQ_ENABLE without byte 0");
      reg_write(IRQ_ENABLE, 32'h0, 4'b0001);
      reg_expect(IRQ_ENABLE, 32'd0, "IRQ_ENABLE cleared");
      reg_write(CTRL, 32'h3, 4'b1110);
      reg_expect(CTRL, 32'd0, "CTRL without byte 0");
      reg_expect(STATUS, 32'd0, "no START without byte 0");
      reg_write(CTRL, 32'h2);
      reg_expect(CTRL, 32'h2, "CTRL CONTINUOUS alone");
      reg_expect(STATUS, 32'd0, "CONTINUOUS alone does not arm");
      reg_write(CTRL, 32'h0);
      reg_expect(CTRL, 32'h0, "CTRL cleared");

      // read-only registers ignore writes without error
      reg_write(STATUS, 32'hFFFF_FFFF);
      reg_write(SWEEP_CYCLES, 32'hFFFF_FFFF);
      reg_write(PASS_CYCLES, 32'hFFFF_FFFF);
      reg_write(ACQ_COUNT, 32'hFFFF_FFFF);
      reg_write(INFO, 32'h0);
      reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
      reg_write(DROP_COUNT, 32'hFFFF_FFFF);
      reg_expect(STATUS, 32'd0, "STATUS after a write");
      reg_expect(SWEEP_CYCLES, 32'd0, "SWEEP_CYCLES after a write");
      reg_expect(PASS_CYCLES, 32'd0, "PASS_CYCLES after a write");
      reg_expect(ACQ_COUNT, 32'd0, "ACQ_COUNT after a write");
      reg_expect(INFO, info_value(), "INFO after a write");
      reg_expect(IRQ_STATUS, 32'd0, "IRQ_STATUS after a write");
      reg_expect(DROP_COUNT, 32'd0, "DROP_COUNT after a write");

      // START while busy, and a new configuration during the acquisition
      reg_write(IRQ_ENABLE, 32'd1);
      irq_enabled = 1'b1;
      start_acquisition(x, 1'b0, first_id);
      fork
        send_window(x, first_id, 1'b0);
        begin
          repeat (200) @(negedge clk);
          reg_write(CTRL, 32'h1);
          reg_read(STATUS, status);
          check(status[4:0] == 5'b00111, $sformatf("STATUS %08h after START during fill", status));
        end
      join
      write_config(y);
      reg_write(CTRL, 32'h1);
      reg_expect(HEADER, case_header[y], "HEADER written during the acquisition");
      reg_expect(THRESHOLD, case_threshold[y], "THRESHOLD written during the acquisition");
      reg_expect(CONFIG, config_word(y), "CONFIG written during the acquisition");

      // counters while the engine runs
      last_phase = 1;
      phases_seen = '0;
      while (last_result[first_id] < 0) begin
        reg_read(STATUS, status);
        if (last_result[first_id] >= 0 || status[0] == 1'b0) break;
        phases_seen[status[4:2]] = 1'b1;
        check(status[0] == 1'b1 && int'(status[4:2]) >= last_phase,
              $sformatf("STATUS %08h during the acquisition, previous phase %0d", status, last_phase));
        last_phase = int'(status[4:2]);
        reg_read(SWEEP_CYCLES, data);
        check(data <= SWEEP_LIMIT, $sformatf("SWEEP_CYCLES %0d while running", data));
        reg_read(PASS_CYCLES, data);
        check(data <= PASS_LENGTH, $sformatf("PASS_CYCLES %0d while running", data));
        reg_read(ACQ_COUNT, data);
        check(data == 32'd0 || last_phase == 7, $sformatf("ACQ_COUNT %0d while the first acquisition runs", data));
        repeat (500 + $urandom % 1500) @(negedge clk);
      end
      check(phases_seen[2] && phases_seen[4] && phases_seen[6], $sformatf("phases seen while running %b", phases_seen));
      wait_result(first_id);

      // done flag semantics before post_acquisition clears it
      irq_enabled = 1'b0;
      repeat (8) @(negedge pclk);
      reg_expect(IRQ_STATUS, 32'd1, "IRQ_STATUS after the first acquisition");
      check(irq === 1'b1, "irq after the first acquisition");
      reg_write(IRQ_STATUS, 32'd0);
      reg_expect(IRQ_STATUS, 32'd1, "IRQ_STATUS after writing 0");
      reg_write(IRQ_ENABLE, 32'd0);
      repeat (6) @(negedge pclk);
      check(irq === 1'b0, "irq with IRQ_ENABLE clear");
      reg_expect(IRQ_STATUS, 32'd1, "IRQ_STATUS kept with IRQ_ENABLE clear");
      reg_write(IRQ_ENABLE, 32'd1);
      repeat (6) @(negedge pclk);
      check(irq === 1'b1, "irq back with IRQ_ENABLE set");
      test_mode_irq();
      irq_enabled = 1'b1;
      post_acquisition(first_id);
      wait_idle("after the first acquisition");

      // the second acquisition runs on the configuration written during the first
      reg_write(CTRL, 32'h1);
      second_id = expect_acquisition(y);
      reg_read(STATUS, status);
      check(status[4:0] == 5'b00111, $sformatf("STATUS %08h after the second START", status));
      send_window(y, second_id, 1'b0);
      wait_result(second_id);
      post_acquisition(second_id);
      wait_idle("after the second acquisition");
      reg_expect(ACQ_COUNT, 32'd2, "ACQ_COUNT after two acquisitions");
    endtask

    // rank two with a weak channel: the one rotation turns V[0][1] to about -1.0, whose 8-bit weight
    // must clamp to -127 and not wrap to -128
    task automatic test_weak_channel();
      int slot = next_slot;
      int id;
      logic [31:0] status;
      logic [255:0] snapshot;
      next_slot = (next_slot + 1) % 4;
      case_name[slot] = "weak_channel";
      case_header[slot] = 32'd0;
      case_threshold[slot] = 32'd628849;
      case_sweeps_minus_one[slot] = 0;
      case_shift_offset[slot] = 0;
      figure_sweep[slot] = 15000;
      figure_pass[slot] = PASS_LENGTH;
      figure_shift[slot] = 0;
      for (int k = 0; k < 256; k++) begin
        snapshot = '0;
        snapshot[7:0] = (k % 2 == 0 || k == 251 || k == 253) ? 8'sd1 : -8'sd1;
        snapshot[23:16] = 8'd100;
        window_memory[slot * 256 + k] = snapshot;
      end
      set_watchdog(acquisition_budget(slot));
      start_acquisition(slot, 1'b0, id);
      for (int b = 0; b < BEATS; b++) expected_queue[expected_queue.size() - BEATS + b].derived = 1'b1;
      send_window(slot, id, 1'b0);
      wait_result(id);
      post_acquisition(id);
      wait_idle("after the weak channel");

      // a core reset while idle, with the last weight beat of this acquisition left in the
      // first FIFO entry, which the read pointer addresses after the reset
      core_reset_pulse(RESET_MINIMUM);
      reg_read_retry(STATUS, status);
      check(status === 32'd0, $sformatf("STATUS %08h after the core reset that follows the weak channel", status));
      repeat (20) @(negedge clk);
    endtask

    task automatic run();
      string names [$];
      bit continuous = 1'b0;
      for (int i = 0; i < 64; i++) last_result[i] = -1;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

      // the run's own seed makes it repeat whatever seed the simulator is given,
      // and nearby seeds give correlated first draws, so the seed is spread first
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(32'(seed) * 32'h9E37_79B1 + 32'h7F4A_7C15));
      void'($value$plusargs("cases=%s", case_root));
      $display("test %s, seed %0d, clk period %0.3f ns, cases from %s", test_name, seed, period_ns, case_root);
      initial_reset();
      case (test_name)
        "workload": test_workload();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_both": test_reset_both();
        "reset_cycles": test_reset_cycles();
        "rank1": begin
          names = '{"rank1_max_off0", "rank1_max_offmax"};
          continuous = 1'b1;
        end
        "weak": names = '{"weak_off0", "weak_offmax"};
        "backpressure": test_backpressure();
        "apb": test_apb();
        "special": begin
          names = '{"zero", "uncorrelated", "offbroadside"};
          continuous = 1'b1;
        end
        "sweeps": names = '{"sweeps_one", "sweeps_max"};
        default: fatal({"unknown test ", test_name});
      endcase
      if (names.size() > 0) test_cases(names, continuous);
      if (test_name == "special") test_weak_channel();
      if (max_sweep_figure >= 0) $display("FIGURE sweep_cycles %0d", max_sweep_figure);
      if (max_pass_figure >= 0) $display("FIGURE pass_cycles %0d", max_pass_figure);
      repeat (20) @(negedge clk);
      finish_bench();
    endtask

  endclass

  initial begin
    Bench bench = new();
    bench.run();
  end

endmodule
