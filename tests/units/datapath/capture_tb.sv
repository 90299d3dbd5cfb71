module capture_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         snap_valid = 1'b0;
  logic [255:0] snap_data = '0;
  logic         arm = 1'b0;
  logic         drop_clear = 1'b0;
  logic         win_write;
  logic [8:0]   win_write_addr;
  logic [127:0] win_write_data;
  logic         filling;
  logic         fill_done;
  logic [15:0]  drop_count;
  logic         read = 1'b0;
  logic [8:0]   read_addr = '0;
  logic [127:0] read_data;

  int           cycle = 0;
  int           errors = 0;
  int           checks = 0;

  logic [255:0] sent_data [256];
  int           sent_cycle [256];
  int           sent_count;
  int           lower_cycle [256];
  int           upper_cycle [256];
  int           macro_lower_cycle [256];
  int           macro_upper_cycle [256];
  int           fill_done_cycle;
  int           fill_done_pulses;

  dfa_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .snap_valid(snap_valid),
    .snap_data(snap_data),
    .arm(arm),
    .drop_clear(drop_clear),
    .win_write(win_write),
    .win_write_addr(win_write_addr),
    .win_write_data(win_write_data),
    .filling(filling),
    .fill_done(fill_done),
    .drop_count(drop_count)
  );

  dfa_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .write(win_write),
    .write_addr(win_write_addr),
    .write_data(win_write_data),
    .read(read),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [255:0] random_snapshot();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // a half written at the write port or at the macros
  task automatic record_write(input logic [8:0] word, input logic [127:0] data, input bit at_macros);
    int k;
    string where;
    k = word[8:1];
    where = at_macros ? " at the macros" : "";
    if (word[0]) begin
      if (at_macros) macro_upper_cycle[k] = cycle;
      else upper_cycle[k] = cycle;
      check(data == sent_data[k][255:128], $sformatf("upper half of snapshot %0d%s", k, where));
    end else begin
      if (at_macros) macro_lower_cycle[k] = cycle;
      else lower_cycle[k] = cycle;
      check(data == sent_data[k][127:0], $sformatf("lower half of snapshot %0d%s", k, where));
    end
  endtask

  // writes at the macro pins of the four banks
  logic [3:0]   bank_write;
  logic [8:0]   bank_addr [4];
  logic [127:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : bank_pins
    assign bank_write[b] = u_window.bank[b].u_sram.u_macro.A_MEN && u_window.bank[b].u_sram.u_macro.A_WEN;
    assign bank_addr[b] = u_window.bank[b].u_sram.u_macro.A_ADDR;
    assign bank_data[32*b +: 32] = u_window.bank[b].u_sram.u_macro.A_DIN;
  end

  always @(negedge clk) begin
    if (rst_n && bank_write != 4'b0000) begin
      check(bank_write == 4'b1111 && bank_addr[1] == bank_addr[0] && bank_addr[2] == bank_addr[0] && bank_addr[3] == bank_addr[0],
            $sformatf("banks written apart: enables %b, word %0d", bank_write, bank_addr[0]));
      record_write(bank_addr[0], bank_data, 1'b1);
    end
  end

  // write monitor, sampled mid-cycle
  always @(negedge clk) begin
    if (rst_n && win_write) begin
      record_write(win_write_addr, win_write_data, 1'b0);
    end
    if (rst_n && fill_done) begin
      fill_done_pulses++;
      fill_done_cycle = cycle;
    end
  end

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic pulse_arm();
    arm = 1'b1;
    next_cycle();
    arm = 1'b0;
  endtask

  // present snapshots with a given spacing; records the accepted ones
  task automatic send(input int count, input int spacing, input bit expect_accept_all);
    for (int n = 0; n < count; n++) begin
      logic [255:0] value;
      value = random_snapshot();
      snap_valid = 1'b1;
      snap_data = value;
      if (expect_accept_all) begin
        sent_data[sent_count] = value;
        sent_cycle[sent_count] = cycle;
        sent_count++;
      end
      next_cycle();
      snap_valid = 1'b0;
      snap_data = random_snapshot();
      for (int s = 1; s < spacing; s++) begin
        next_cycle();
      end
    end
  endtask

  task automatic check_fill(input string name);
    int delay [4];
    int shortest [4];
    int longest [4];
    for (int i = 0; i < 4; i++) begin
      shortest[i] = 1 << 30;
      longest[i] = -(1 << 30);
    end
    for (int k = 0; k < 256; k++) begin
      delay = '{lower_cycle[k] - sent_cycle[k], upper_cycle[k] - sent_cycle[k],
                macro_lower_cycle[k] - sent_cycle[k], macro_upper_cycle[k] - sent_cycle[k]};
      for (int i = 0; i < 4; i++) begin
        shortest[i] = delay[i] < shortest[i] ? delay[i] : shortest[i];
        longest[i] = delay[i] > longest[i] ? delay[i] : longest[i];
      end
      check(lower_cycle[k] == sent_cycle[k] + 1, $sformatf("%s: snapshot %0d lower half in cycle %0d, sent %0d", name, k, lower_cycle[k], sent_cycle[k]));
      check(upper_cycle[k] == sent_cycle[k] + 2, $sformatf("%s: snapshot %0d upper half in cycle %0d, sent %0d", name, k, upper_cycle[k], sent_cycle[k]));
      check(macro_lower_cycle[k] == sent_cycle[k] + 1,
            $sformatf("%s: snapshot %0d lower half at the macros in cycle %0d, sent %0d", name, k, macro_lower_cycle[k], sent_cycle[k]));
      check(macro_upper_cycle[k] == sent_cycle[k] + 2,
            $sformatf("%s: snapshot %0d upper half at the macros in cycle %0d, sent %0d", name, k, macro_upper_cycle[k], sent_cycle[k]));
    end
    $display("fill %s: half 0 written %0d to %0d and half 1 %0d to %0d cycles after snap_valid at the write port, %0d to %0d and %0d to %0d at the macros",
             name, shortest[0], longest[0], shortest[1], longest[1], shortest[2], longest[2], shortest[3], longest[3]);
    check(fill_done_pulses == 1, $sformatf("%s: %0d fill_done pulses", name, fill_done_pulses));
    check(fill_done_cycle == sent_cycle[255] + 3, $sformatf("%s: fill_done in cycle %0d", name, fill_done_cycle));
    check(!filling, $sformatf("%s: still filling", name));
  endtask

  // read the window back through the read port, address registered here
  task automatic check_window(input string name);
    for (int w = 0; w < 512; w++) begin
      read = 1'b1;
      read_addr = 9'(w);
      next_cycle();
      read = 1'b0;
      read_addr = '0;
      next_cycle();
      check(read_data == (w[0] ? sent_data[w >> 1][255:128] : sent_data[w >> 1][127:0]),
            $sformatf("%s: window word %0d", name, w));
    end
  endtask

  task automatic reset_records();
    sent_count = 0;
    fill_done_pulses = 0;
    fill_done_cycle = -1;
    for (int k = 0; k < 256; k++) begin
      lower_cycle[k] = -1;
      upper_cycle[k] = -1;
      macro_lower_cycle[k] = -1;
      macro_upper_cycle[k] = -1;
    end
  endtask

  initial begin

    // valid held high in reset is not counted
    snap_valid = 1'b1;
    repeat (5) next_cycle();
    check(drop_count == 0, "drop counted in reset");
    snap_valid = 1'b0;
    rst_n = 1'b1;
    repeat (3) next_cycle();
    check(drop_count == 0, "drop after reset with valid low");

    // fill with a snapshot every other cycle
    reset_records();
    pulse_arm();
    check(filling, "filling after arm");
    send(256, 2, 1'b1);
    repeat (4) next_cycle();
    check_fill("every other cycle");
    check(drop_count == 0, $sformatf("every other cycle: %0d drops", drop_count));
    check_window("every other cycle");

    // not filling: every valid is dropped
    send(10, 1, 1'b0);
    next_cycle();
    check(drop_count == 10, $sformatf("not filling: %0d drops, expected 10", drop_count));

    // drop_clear alone
    drop_clear = 1'b1;
    next_cycle();
    drop_clear = 1'b0;
    next_cycle();
    check(drop_count == 0, "drop_clear alone");

    // drop_clear in the cycle of a drop: the registered valid of the next cycle is the drop
    snap_valid = 1'b1;
    next_cycle();
    snap_valid = 1'b0;
    drop_clear = 1'b1;
    next_cycle();
    drop_clear = 1'b0;
    next_cycle();
    check(drop_count == 1, $sformatf("drop with drop_clear: %0d, expected 1", drop_count));

    // valid every cycle while filling: every second one is dropped
    drop_clear = 1'b1;
    next_cycle();
    drop_clear = 1'b0;
    reset_records();
    pulse_arm();
    for (int n = 0; n < 512; n++) begin
      logic [255:0] value;
      value = random_snapshot();
      snap_valid = 1'b1;
      snap_data = value;
      if (n % 2 == 0) begin
        sent_data[sent_count] = value;
        sent_cycle[sent_count] = cycle;
        sent_count++;
      end
      next_cycle();
    end
    snap_valid = 1'b0;
    repeat (4) next_cycle();
    check_fill("every cycle");
    check(drop_count == 256, $sformatf("every cycle: %0d drops, expected 256", drop_count));
    check_window("every cycle");

    // mixed spacing of 2 and 3 cycles with a reset in the middle of a fill
    drop_clear = 1'b1;
    next_cycle();
    drop_clear = 1'b0;
    reset_records();
    pulse_arm();
    send(40, 3, 1'b1);
    snap_valid = 1'b1;
    rst_n = 1'b0;
    repeat (3) next_cycle();
    check(!filling && drop_count == 0 && !win_write, "state in reset");
    rst_n = 1'b1;
    snap_valid = 1'b0;
    next_cycle();
    check(drop_count == 0, "reset release with valid low");
    reset_records();
    pulse_arm();
    for (int n = 0; n < 256; n++) begin
      send(1, (n % 3 == 0) ? 3 : 2, 1'b1);
    end
    repeat (4) next_cycle();
    check_fill("spacing 2 and 3 after reset");
    check(drop_count == 0, "spacing 2 and 3: drops");
    check_window("spacing 2 and 3 after reset");

    // saturation
    snap_valid = 1'b1;
    repeat (65540) next_cycle();
    snap_valid = 1'b0;
    next_cycle();
    check(drop_count == 16'hffff, $sformatf("saturation: %0d", drop_count));
    snap_valid = 1'b1;
    drop_clear = 1'b1;
    next_cycle();
    drop_clear = 1'b0;
    next_cycle();
    snap_valid = 1'b0;
    next_cycle();
    check(drop_count == 16'd2, $sformatf("clear at saturation with drops around it: %0d, expected 2", drop_count));

    $display("capture_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS capture_tb");
    end else begin
      $display("FAIL capture_tb");
    end
    $finish;
  end

endmodule
