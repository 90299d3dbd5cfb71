module dfa_angle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [23:0] a,
  input  logic signed [23:0] d,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  output logic               done,
  output logic signed [17:0] c,
  output logic signed [17:0] sigma_re,
  output logic signed [17:0] sigma_im,
  output logic signed [23:0] app,
  output logic signed [23:0] aqq
);

  localparam logic signed [17:0] KQ16 = 18'sd107922;
  localparam logic signed [17:0] INVK2Q16 = 18'sd24167;
  localparam logic signed [31:0] INVK20 = 32'sd636751;
  localparam logic signed [27:0] HALFPI = 28'sd52707179;
  localparam logic signed [17:0] ONE_Q16 = 18'sd65536;
  localparam logic signed [26:0] LIMIT_HIGH = 27'sd8388607;
  localparam logic signed [26:0] LIMIT_LOW = -27'sd8388607;

  // step numbers, counted from the start cycle
  localparam logic [6:0] STEP_KX = 7'd4;
  localparam logic [6:0] STEP_RUN1_LAST = 7'd24;
  localparam logic [6:0] STEP_RUN1_SWAP = 7'd25;
  localparam logic [6:0] STEP_RUN2_LAST = 7'd49;
  localparam logic [6:0] STEP_RUN2_SWAP = 7'd50;
  localparam logic [6:0] STEP_MAGNITUDE_OPERAND = 7'd51;
  localparam logic [6:0] STEP_MAGNITUDE = 7'd54;
  localparam logic [6:0] STEP_DIAGONAL = 7'd55;
  localparam logic [6:0] STEP_SATURATE = 7'd56;
  localparam logic [6:0] STEP_RUN3_LAST = 7'd74;
  localparam logic [6:0] STEP_SINE = 7'd75;
  localparam logic [6:0] STEP_SIGMA_IM_OPERAND = 7'd76;
  localparam logic [6:0] STEP_SIGMA_RE = 7'd78;
  localparam logic [6:0] STEP_LAST = 7'd79;

  logic               busy;
  logic [6:0]         step;
  logic [4:0]         iteration;
  logic [4:0]         iteration_next;
  logic               shift_enable;
  logic               rotation_mode;
  logic               zero_b;
  logic signed [23:0] a_held;
  logic signed [23:0] d_held;
  logic signed [24:0] sum_ad;
  logic signed [24:0] difference_ad;

  // step decodes
  logic               iterating;
  logic               following;
  logic               run1_swap;
  logic               run2_last;
  logic               run2_swap;
  logic               load_first;
  logic               load_magnitude;
  logic               load_sine;
  logic               load_sigma_im;
  logic               take_kx;
  logic               take_magnitude;
  logic               take_diagonal;
  logic               take_saturation;
  logic               take_sigma_re;
  logic               last;

  // shift amount copies, one per datapath half
  logic [4:0]         x_shift_high;
  logic [4:0]         x_shift_low;
  logic [4:0]         y_shift_high_inverse;
  logic [4:0]         y_shift_low_inverse;
  logic [4:0]         u_shift_high;
  logic [4:0]         u_shift_low;
  logic [4:0]         w_shift_high_inverse;
  logic [4:0]         w_shift_low_inverse;

  logic signed [31:0] x;
  logic signed [31:0] y;
  logic signed [27:0] z;
  logic signed [23:0] u;
  logic signed [23:0] w;

  logic signed [31:0] x_start;
  logic signed [31:0] y_start;
  logic signed [23:0] u_start;
  logic signed [23:0] w_start;
  logic signed [31:0] b_re_scaled;
  logic signed [31:0] b_im_scaled;

  logic signed [27:0] arctangent_next;
  logic signed [27:0] arctangent;
  logic               turn_positive;
  logic signed [31:0] x_next;
  logic signed [31:0] y_next;
  logic signed [27:0] z_next;
  logic signed [23:0] u_next;
  logic signed [23:0] w_next;

  // shared multiplier, operands split into parts
  logic signed [17:0] multiplier_a;
  logic signed [29:0] multiplier_b;
  logic signed [8:0]  a_upper;
  logic signed [9:0]  a_lower;
  logic signed [9:0]  b_upper;
  logic signed [10:0] b_middle;
  logic signed [10:0] b_lower;
  logic signed [20:0] partial_upper_upper;
  logic signed [20:0] partial_upper_middle;
  logic signed [20:0] partial_upper_lower;
  logic signed [20:0] partial_lower_upper;
  logic signed [20:0] partial_lower_middle;
  logic signed [20:0] partial_lower_lower;
  logic signed [47:0] product;
  logic [30:0]        product_scaled;
  logic signed [29:0] run2_magnitude;

  logic signed [27:0] kx;
  logic signed [27:0] magnitude;
  logic signed [26:0] diagonal_p_sum;
  logic signed [26:0] diagonal_q_sum;
  logic signed [23:0] app_held;
  logic signed [23:0] aqq_held;
  logic signed [17:0] cosine;
  logic signed [17:0] sigma_re_held;
  logic signed [31:0] cosine_sum;
  logic signed [31:0] sine_sum;

  // run 1 start with the pre-rotation of b into the right half-plane
  assign b_re_scaled = 32'(b_re) <<< 2;
  assign b_im_scaled = 32'(b_im) <<< 2;

  always_comb begin
    x_start = b_re_scaled;
    y_start = b_im_scaled;
    u_start = INVK20[23:0];
    w_start = '0;
    if (b_re[23]) begin
      u_start = '0;
      if (!b_im[23]) begin
        x_start = b_im_scaled;
        y_start = -b_re_scaled;
        w_start = -INVK20[23:0];
      end else begin
        x_start = -b_im_scaled;
        y_start = b_re_scaled;
        w_start = INVK20[23:0];
      end
    end
  end

  // angle table, looked up a cycle ahead
  always_comb begin
    case (iteration_next)
      5'd0: arctangent_next = 28'sd26353589;
      5'd1: arctangent_next = 28'sd15557432;
      5'd2: arctangent_next = 28'sd8220120;
      5'd3: arctangent_next = 28'sd4172661;
      5'd4: arctangent_next = 28'sd2094428;
      5'd5: arctangent_next = 28'sd1048235;
      5'd6: arctangent_next = 28'sd524245;
      5'd7: arctangent_next = 28'sd262139;
      5'd8: arctangent_next = 28'sd131071;
      5'd9: arctangent_next = 28'sd65536;
      5'd10: arctangent_next = 28'sd32768;
      5'd11: arctangent_next = 28'sd16384;
      5'd12: arctangent_next = 28'sd8192;
      5'd13: arctangent_next = 28'sd4096;
      5'd14: arctangent_next = 28'sd2048;
      5'd15: arctangent_next = 28'sd1024;
      5'd16: arctangent_next = 28'sd512;
      5'd17: arctangent_next = 28'sd256;
      5'd18: arctangent_next = 28'sd128;
      5'd19: arctangent_next = 28'sd64;
      5'd20: arctangent_next = 28'sd32;
      5'd21: arctangent_next = 28'sd16;
      5'd22: arctangent_next = 28'sd8;
      5'd23: arctangent_next = 28'sd4;
      default: arctangent_next = '0;
    endcase
  end

  // runs 1 and 2 vector on the sign of y, run 3 rotates on the sign of z
  assign turn_positive = rotation_mode ? z[27] : !y[31];

  dfa_cordic_step u_step (
    .turn_positive(turn_positive),
    .x(x),
    .y(y),
    .u(u),
    .w(w),
    .x_shift_high(x_shift_high),
    .x_shift_low(x_shift_low),
    .y_shift_high_inverse(y_shift_high_inverse),
    .y_shift_low_inverse(y_shift_low_inverse),
    .u_shift_high(u_shift_high),
    .u_shift_low(u_shift_low),
    .w_shift_high_inverse(w_shift_high_inverse),
    .w_shift_low_inverse(w_shift_low_inverse),
    .x_next(x_next),
    .y_next(y_next),
    .u_next(u_next),
    .w_next(w_next)
  );

  assign z_next = turn_positive ? z + arctangent : z - arctangent;

  // sequence
  always_comb begin
    iteration_next = iteration;
    if (start) begin
      iteration_next = '0;
    end else if (iterating) begin
      if (iteration == 5'd23) begin
        iteration_next = '0;
      end else begin
        iteration_next = iteration + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 7'd1;
    end else if (busy) begin
      step <= step + 7'd1;
      if (last) begin
        busy <= 1'b0;
      end
    end
  end

  // step decodes, registered a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterating <= 1'b0;
      following <= 1'b0;
      run1_swap <= 1'b0;
      run2_last <= 1'b0;
      run2_swap <= 1'b0;
      load_first <= 1'b0;
      load_magnitude <= 1'b0;
      load_sine <= 1'b0;
      load_sigma_im <= 1'b0;
      take_kx <= 1'b0;
      take_magnitude <= 1'b0;
      take_diagonal <= 1'b0;
      take_saturation <= 1'b0;
      take_sigma_re <= 1'b0;
      last <= 1'b0;
      rotation_mode <= 1'b0;
    end else begin
      iterating <= start || (busy && step < STEP_RUN3_LAST && step != STEP_RUN1_SWAP - 7'd1
                             && step != STEP_RUN2_SWAP - 7'd1);
      following <= shift_enable;
      run1_swap <= busy && !start && (step == STEP_RUN1_SWAP - 7'd1);
      run2_last <= busy && !start && (step == STEP_RUN2_LAST - 7'd1);
      run2_swap <= busy && !start && (step == STEP_RUN2_SWAP - 7'd1);
      load_first <= start;
      load_magnitude <= busy && !start && (step == STEP_MAGNITUDE_OPERAND - 7'd1);
      load_sine <= busy && !start && (step == STEP_SINE - 7'd1);
      load_sigma_im <= busy && !start && (step == STEP_SIGMA_IM_OPERAND - 7'd1);
      take_kx <= busy && !start && (step == STEP_KX - 7'd1);
      take_magnitude <= busy && !start && (step == STEP_MAGNITUDE - 7'd1);
      take_diagonal <= busy && !start && (step == STEP_DIAGONAL - 7'd1);
      take_saturation <= busy && !start && (step == STEP_SATURATE - 7'd1);
      take_sigma_re <= busy && !start && (step == STEP_SIGMA_RE - 7'd1);
      last <= busy && !start && (step == STEP_LAST - 7'd1);
      if (start) begin
        rotation_mode <= 1'b0;
      end else if (run2_last) begin
        rotation_mode <= 1'b1;
      end
    end
  end

  // Each datapath half shifts by its own copy of the iteration to keep the select fanout low. The
  // copies differ in polarity, reset value or enable, so that synthesis does not merge them. The
  // low x copy loads only while the iteration changes, and the u and w copies stop after run 1.
  assign shift_enable = start || (busy && step < STEP_RUN1_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration <= '0;
      x_shift_high <= '1;
      x_shift_low <= '0;
      y_shift_high_inverse <= '1;
      y_shift_low_inverse <= '0;
      u_shift_high <= '0;
      u_shift_low <= '1;
      w_shift_high_inverse <= '1;
      w_shift_low_inverse <= '0;
      arctangent <= '0;
    end else begin
      iteration <= iteration_next;
      x_shift_high <= iteration_next;
      if (start || iterating) begin
        x_shift_low <= iteration_next;
      end
      y_shift_high_inverse <= ~iteration_next;
      y_shift_low_inverse <= ~iteration_next;
      if (shift_enable) begin
        u_shift_high <= iteration_next;
        u_shift_low <= iteration_next;
        w_shift_high_inverse <= ~iteration_next;
        w_shift_low_inverse <= ~iteration_next;
      end
      arctangent <= arctangent_next;
    end
  end

  // Datapath 1 runs all three, datapath 2 follows run 1 and then holds the phase factor. The start
  // values of runs 2 and 3 are set in a cycle of their own after each run, from the registers, so
  // that the iteration's sum drives only its own register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      u <= '0;
      w <= '0;
    end else if (start) begin
      x <= x_start;
      y <= y_start;
      z <= '0;
      u <= u_start;
      w <= w_start;
    end else if (iterating) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      if (following) begin
        u <= u_next;
        w <= w_next;
      end
    end else if (run1_swap) begin
      z <= '0;
      if (kx[27]) begin
        x <= x <<< 1;
        y <= -32'(kx);
        z <= HALFPI;
      end else begin
        x <= 32'(kx);
        y <= x <<< 1;
      end
    end else if (run2_swap) begin
      x <= INVK20;
      y <= '0;
      z <= z >>> 1;
    end
  end

  // shared multiplier: KQ16 scaling, INVK2Q16 scaling, then the two sigma products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_held <= '0;
      d_held <= '0;
      zero_b <= 1'b0;
      sum_ad <= '0;
      difference_ad <= '0;
      multiplier_a <= '0;
      multiplier_b <= '0;
      run2_magnitude <= '0;
    end else if (start) begin
      a_held <= a;
      d_held <= d;
      // sum and difference are taken from the operand registers in the start cycle, so that the
      // multiplier operand below is only a select between registers
      sum_ad <= 25'(a) + 25'(d);
      difference_ad <= 25'(a) - 25'(d);
      zero_b <= (b_re == '0) && (b_im == '0);
    end else if (busy) begin
      if (load_first) begin
        multiplier_a <= KQ16;
        multiplier_b <= 30'(difference_ad) <<< 2;
      end
      if (run2_swap) begin
        run2_magnitude <= x[29:0];
      end
      if (load_magnitude) begin
        multiplier_a <= INVK2Q16;
        multiplier_b <= run2_magnitude;
      end
      if (load_sine) begin
        multiplier_a <= sine_sum[21:4];
        multiplier_b <= 30'(u);
      end
      if (load_sigma_im) begin
        multiplier_b <= 30'(w);
      end
    end
  end

  // partial products of the operand parts, then their sum
  assign a_upper = multiplier_a[17:9];
  assign a_lower = {1'b0, multiplier_a[8:0]};
  assign b_upper = multiplier_b[29:20];
  assign b_middle = {1'b0, multiplier_b[19:10]};
  assign b_lower = {1'b0, multiplier_b[9:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_upper_upper <= '0;
      partial_upper_middle <= '0;
      partial_upper_lower <= '0;
      partial_lower_upper <= '0;
      partial_lower_middle <= '0;
      partial_lower_lower <= '0;
    end else begin
      partial_upper_upper <= 21'(a_upper * b_upper);
      partial_upper_middle <= 21'(a_upper * b_middle);
      partial_upper_lower <= 21'(a_upper * b_lower);
      partial_lower_upper <= 21'(a_lower * b_upper);
      partial_lower_middle <= 21'(a_lower * b_middle);
      partial_lower_lower <= 21'(a_lower * b_lower);
    end
  end

  assign product = (48'(partial_upper_upper) <<< 29) + (48'(partial_upper_middle) <<< 19)
                 + (48'(partial_upper_lower) <<< 9) + (48'(partial_lower_upper) <<< 20)
                 + (48'(partial_lower_middle) <<< 10) + 48'(partial_lower_lower);

  // the rounding half is added where a result is taken, as the bit below its lowest bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_scaled <= '0;
    end else begin
      product_scaled <= product[45:15];
    end
  end

  // scaled results
  assign cosine_sum = x + 32'sd8;
  assign sine_sum = y + 32'sd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kx <= '0;
      magnitude <= '0;
      diagonal_p_sum <= '0;
      diagonal_q_sum <= '0;
      app_held <= '0;
      aqq_held <= '0;
      cosine <= '0;
      sigma_re_held <= '0;
    end else if (busy) begin
      if (take_kx) begin
        kx <= product_scaled[28:1] + 28'(product_scaled[0]);
      end
      if (take_magnitude) begin
        magnitude <= product_scaled[30:3] + 28'(product_scaled[2]);
      end
      if (take_diagonal) begin
        diagonal_p_sum <= (27'(sum_ad) + 27'(magnitude)) >>> 1;
        diagonal_q_sum <= (27'(sum_ad) - 27'(magnitude)) >>> 1;
      end
      if (take_saturation) begin
        if (diagonal_p_sum > LIMIT_HIGH) begin
          app_held <= LIMIT_HIGH[23:0];
        end else if (diagonal_p_sum < LIMIT_LOW) begin
          app_held <= LIMIT_LOW[23:0];
        end else begin
          app_held <= diagonal_p_sum[23:0];
        end
        if (diagonal_q_sum > LIMIT_HIGH) begin
          aqq_held <= LIMIT_HIGH[23:0];
        end else if (diagonal_q_sum < LIMIT_LOW) begin
          aqq_held <= LIMIT_LOW[23:0];
        end else begin
          aqq_held <= diagonal_q_sum[23:0];
        end
      end
      if (load_sine) begin
        cosine <= cosine_sum[21:4];
      end
      if (take_sigma_re) begin
        sigma_re_held <= product_scaled[22:5] + 18'(product_scaled[4]);
      end
    end
  end

  // results hold until the next run ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      c <= ONE_Q16;
      sigma_re <= '0;
      sigma_im <= '0;
      app <= '0;
      aqq <= '0;
    end else begin
      done <= last;
      if (last) begin
        if (zero_b) begin
          c <= ONE_Q16;
          sigma_re <= '0;
          sigma_im <= '0;
          app <= a_held;
          aqq <= d_held;
        end else begin
          c <= cosine;
          sigma_re <= sigma_re_held;
          sigma_im <= product_scaled[22:5] + 18'(product_scaled[4]);
          app <= app_held;
          aqq <= aqq_held;
        end
      end
    end
  end

  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n) !(start && busy))
    else $error("angle start while busy");
  a_magnitude_range: assert property (@(posedge clk) disable iff (!rst_n)
    !run2_swap || (x[31:29] == {3{x[29]}}))
    else $error("run 2 magnitude exceeds the multiplier operand");
  a_step_decodes: assert property (@(posedge clk) disable iff (!rst_n)
    (last == (busy && step == STEP_LAST)) && (run2_last == (busy && step == STEP_RUN2_LAST))
    && (run1_swap == (busy && step == STEP_RUN1_SWAP)) && (run2_swap == (busy && step == STEP_RUN2_SWAP))
    && (iterating == (busy && step <= STEP_RUN3_LAST && step != STEP_RUN1_SWAP && step != STEP_RUN2_SWAP)))
    else $error("angle step decode out of step");

endmodule

// One iteration of both datapaths. Synthesis keeps it as a block of its own, so that its logic is
// mapped for delay and not relaxed to the longest path of the whole core.
module dfa_cordic_step (
  input  logic               turn_positive,
  input  logic signed [31:0] x,
  input  logic signed [31:0] y,
  input  logic signed [23:0] u,
  input  logic signed [23:0] w,
  input  logic [4:0]         x_shift_high,
  input  logic [4:0]         x_shift_low,
  input  logic [4:0]         y_shift_high_inverse,
  input  logic [4:0]         y_shift_low_inverse,
  input  logic [4:0]         u_shift_high,
  input  logic [4:0]         u_shift_low,
  input  logic [4:0]         w_shift_high_inverse,
  input  logic [4:0]         w_shift_low_inverse,
  output logic signed [31:0] x_next,
  output logic signed [31:0] y_next,
  output logic signed [23:0] u_next,
  output logic signed [23:0] w_next
);

  logic signed [31:0] x_shifted_high;
  logic signed [31:0] x_shifted_low;
  logic signed [31:0] y_shifted_high;
  logic signed [31:0] y_shifted_low;
  logic signed [23:0] u_shifted_high;
  logic signed [23:0] u_shifted_low;
  logic signed [23:0] w_shifted_high;
  logic signed [23:0] w_shifted_low;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;
  logic signed [23:0] u_shifted;
  logic signed [23:0] w_shifted;

  // each half of a datapath shifted by its own copy of the iteration
  assign x_shifted_high = x >>> x_shift_high;
  assign x_shifted_low = x >>> x_shift_low;
  assign y_shifted_high = y >>> (~y_shift_high_inverse);
  assign y_shifted_low = y >>> (~y_shift_low_inverse);
  assign u_shifted_high = u >>> u_shift_high;
  assign u_shifted_low = u >>> u_shift_low;
  assign w_shifted_high = w >>> (~w_shift_high_inverse);
  assign w_shifted_low = w >>> (~w_shift_low_inverse);
  assign x_shifted = {x_shifted_high[31:16], x_shifted_low[15:0]};
  assign y_shifted = {y_shifted_high[31:16], y_shifted_low[15:0]};
  assign u_shifted = {u_shifted_high[23:12], u_shifted_low[11:0]};
  assign w_shifted = {w_shifted_high[23:12], w_shifted_low[11:0]};

  assign x_next = turn_positive ? x + y_shifted : x - y_shifted;
  assign y_next = turn_positive ? y - x_shifted : y + x_shifted;
  assign u_next = turn_positive ? u + w_shifted : u - w_shifted;
  assign w_next = turn_positive ? w - u_shifted : w + u_shifted;

endmodule
