module tb_angle;

  localparam int LATENCY = 80;

  logic               clk;
  logic               rst_n;
  logic               start;
  logic signed [23:0] a;
  logic signed [23:0] d;
  logic signed [23:0] b_re;
  logic signed [23:0] b_im;
  logic               done;
  logic signed [17:0] c;
  logic signed [17:0] sigma_re;
  logic signed [17:0] sigma_im;
  logic signed [23:0] app;
  logic signed [23:0] aqq;

  dfa_angle dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .a(a),
    .d(d),
    .b_re(b_re),
    .b_im(b_im),
    .done(done),
    .c(c),
    .sigma_re(sigma_re),
    .sigma_im(sigma_im),
    .app(app),
    .aqq(aqq)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    #100000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string path;
    int handle;
    int fields;
    int cycles;
    int index;
    int corrupt;
    int passed;
    int failed;
    int va;
    int vd;
    int vb_re;
    int vb_im;
    int vc;
    int vs_re;
    int vs_im;
    int vapp;
    int vaqq;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "angle_vectors.txt";
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end

    rst_n = 1'b0;
    start = 1'b0;
    a = '0;
    d = '0;
    b_re = '0;
    b_im = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    passed = 0;
    failed = 0;
    index = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d %d %d %d %d %d\n", va, vd, vb_re, vb_im, vc, vs_re, vs_im, vapp, vaqq);
      if (fields != 9) begin
        break;
      end
      if (index == corrupt) begin
        vc = vc + 1;
      end
      start = 1'b1;
      a = va[23:0];
      d = vd[23:0];
      b_re = vb_re[23:0];
      b_im = vb_im[23:0];
      @(negedge clk);
      start = 1'b0;
      a = 'x;
      d = 'x;
      b_re = 'x;
      b_im = 'x;
      cycles = 1;
      while (!done && cycles < 200) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles != LATENCY || c != vc || sigma_re != vs_re || sigma_im != vs_im || app != vapp || aqq != vaqq) begin
        failed++;
        if (failed <= 10) begin
          $display("mismatch %0d: a %0d d %0d b %0d %0d: got c %0d s %0d %0d app %0d aqq %0d after %0d cycles, expected c %0d s %0d %0d app %0d aqq %0d",
                   index, va, vd, vb_re, vb_im, c, sigma_re, sigma_im, app, aqq, cycles, vc, vs_re, vs_im, vapp, vaqq);
        end
      end else begin
        passed++;
      end
      index++;
    end
    $fclose(handle);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
