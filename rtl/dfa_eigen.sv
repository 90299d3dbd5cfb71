module dfa_eigen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  sweeps_minus_one,
  input  logic [3:0]  shift_offset,
  output logic        store_read,
  output logic [7:0]  store_read_entry,
  input  logic [63:0] store_read_data,
  output logic        sweep_mark,
  output logic        weight_write,
  output logic [1:0]  weight_beam,
  output logic [3:0]  weight_channel,
  output logic [15:0] weight_data,
  output logic        done,
  output logic [23:0] eigenvalue_0,
  output logic [23:0] eigenvalue_1,
  output logic [23:0] eigenvalue_2,
  output logic [23:0] eigenvalue_3,
  output logic [3:0]  column_0,
  output logic [3:0]  column_1,
  output logic [3:0]  column_2,
  output logic [3:0]  column_3,
  output logic [4:0]  applied_shift
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_SWEEP = 3'd2;
  localparam logic [2:0] PHASE_SELECT = 3'd3;
  localparam logic [2:0] PHASE_WEIGHTS = 3'd4;

  // load schedule, in cycles of load_count
  localparam logic [8:0] TRACE_READS_END = 9'd32;
  localparam logic [8:0] LENGTH_READY = 9'd38;
  localparam logic [8:0] MAIN_READS_FIRST = 9'd38;
  localparam logic [8:0] SHIFT_READY = 9'd39;
  localparam logic [8:0] ROUND_READY = 9'd40;
  localparam logic [8:0] MAIN_READS_END = 9'd310;
  localparam logic [8:0] LOAD_LAST = 9'd389;

  // rotation slot, in cycles of slot_cycle
  localparam logic [6:0] SLOT_LAST = 7'd124;
  localparam logic [6:0] A_READS_FIRST = 7'd1;
  localparam logic [6:0] V_READS_FIRST = 7'd3;
  localparam logic [3:0] ANGLE_GROUP = 4'd3;
  localparam logic [3:0] A_GROUP_LAST = 4'd14;
  localparam logic [6:0] ANGLE_START_CYCLE = 7'd19;
  localparam logic [6:0] ANGLE_DONE_CYCLE = 7'd99;
  localparam logic [6:0] STREAM_WRITES_END = 7'd80;
  localparam logic [6:0] READ_A_PP_CYCLE = 7'd14;
  localparam logic [6:0] READ_A_QQ_CYCLE = 7'd15;
  localparam logic [6:0] READ_B_RE_CYCLE = 7'd16;
  localparam logic [6:0] READ_B_IM_CYCLE = 7'd17;

  localparam int ANGLE_LATENCY = 80;
  localparam int LANE_LATENCY = 5;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_STREAM = 2'd1;
  localparam logic [1:0] READ_ANGLE = 2'd2;
  localparam logic [1:0] READ_SELECT = 2'd3;
  localparam logic [1:0] READ_WEIGHT = 2'd2;

  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_LOAD = 2'd1;
  localparam logic [1:0] WRITE_DIAGONAL = 2'd2;
  localparam logic [1:0] WRITE_LANE = 2'd3;

  localparam logic signed [23:0] ONE_Q22 = 24'sd4194304;
  localparam logic signed [32:0] LIMIT_HIGH = 33'sd8388607;
  localparam logic signed [32:0] LIMIT_LOW = -33'sd8388607;

  function automatic logic [3:0] lowest_index(input logic [15:0] mask);
    lowest_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_index = 4'(i);
      end
    end
  endfunction

  function automatic logic [7:0] quantize(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    logic signed [9:0] scaled;
    rounded = 25'(value) + 25'sd16384;
    scaled = rounded[24:15];
    if (scaled > 10'sd127) begin
      quantize = 8'sd127;
    end else if (scaled < -10'sd127) begin
      quantize = -8'sd127;
    end else begin
      quantize = scaled[7:0];
    end
  endfunction

  logic [2:0]         phase;
  logic [3:0]         sweeps_last;
  logic [3:0]         offset;

  // matrix stores
  logic               a_write;
  logic [8:0]         a_write_addr;
  logic signed [23:0] a_write_data;
  logic [1:0]         a_write_source;
  logic               a_read;
  logic [8:0]         a_read_addr;
  logic [31:0]        a_read_port;
  logic signed [23:0] a_data;
  logic               v_write;
  logic [8:0]         v_write_addr;
  logic signed [23:0] v_write_data;
  logic               v_write_init;
  logic               v_read;
  logic [8:0]         v_read_addr;
  logic [31:0]        v_read_port;
  logic signed [23:0] v_data;

  // load
  logic [8:0]         load_count;
  logic [8:0]         init_count;
  logic               init_active;
  logic [4:0]         store_pipe;
  logic [63:0]        store_data;
  logic [7:0]         diagonal_entry;
  logic [7:0]         entry_count;
  logic [27:0]        trace;
  logic [4:0]         trace_length;
  logic [4:0]         trace_length_held;
  logic [4:0]         shift;
  logic [4:0]         shift_next;
  logic [20:0]        round_constant;
  logic signed [32:0] load_sum;
  logic signed [32:0] load_scaled;
  logic signed [23:0] load_value;
  logic [31:0]        load_q_held;
  logic               load_i_ready;
  logic               load_q_ready;
  logic [3:0]         load_row;
  logic [3:0]         load_column;

  // sweep control
  logic [6:0]         slot_cycle;
  logic [3:0]         pair_p;
  logic [3:0]         pair_q;
  logic [3:0]         next_p;
  logic [3:0]         next_q;
  logic               prologue;
  logic               stream_on;
  logic [3:0]         sweep_count;
  logic               pair_last;
  logic               shares_index;
  logic [3:0]         first_k;
  logic [15:0]        excluded;
  logic [3:0]         slot_k;
  logic [15:0]        slot_mask;

  // stream reads
  logic [6:0]         a_index;
  logic [3:0]         a_group;
  logic [1:0]         a_word;
  logic               a_window;
  logic [3:0]         read_k;
  logic [15:0]        read_mask;
  logic [3:0]         read_other;
  logic [8:0]         stream_a_addr;
  logic               stream_a_negate;
  logic [8:0]         angle_addr;
  logic [6:0]         v_index;
  logic               v_window;
  logic [1:0]         a_pipe_kind [3];
  logic [1:0]         a_pipe_word [3];
  logic               a_pipe_negate [3];
  logic [1:0]         v_pipe_kind [3];
  logic [1:0]         v_pipe_word [3];
  logic signed [23:0] a_data_signed;
  logic signed [23:0] a_x_re;
  logic signed [23:0] a_x_im;
  logic signed [23:0] a_y_re;
  logic signed [23:0] a_y_im;
  logic signed [23:0] v_x_re;
  logic signed [23:0] v_x_im;
  logic signed [23:0] v_y_re;
  logic signed [23:0] v_y_im;

  // lane
  logic               a_present_x;
  logic               a_present_y;
  logic               v_present_x;
  logic               v_present_y;
  logic               lane_in_valid;
  logic signed [17:0] lane_s_re;
  logic signed [23:0] lane_x_re;
  logic signed [23:0] lane_x_im;
  logic signed [23:0] lane_y_re;
  logic signed [23:0] lane_y_im;
  logic               lane_out_valid;
  logic signed [23:0] lane_out_re;
  logic signed [23:0] lane_out_im;
  logic [4:0]         tag_a_x;
  logic [4:0]         tag_a_y;
  logic [4:0]         tag_v_x;
  logic [4:0]         tag_v_y;

  // stream writes
  logic [3:0]         write_k;
  logic [15:0]        write_mask;
  logic signed [23:0] a_hold_re;
  logic signed [23:0] a_hold_im;
  logic [1:0]         a_tail;
  logic [7:0]         write_x_position;
  logic [7:0]         write_y_position;
  logic               write_x_negate;
  logic               write_y_negate;
  logic signed [23:0] v_hold_re;
  logic signed [23:0] v_hold_im;
  logic [1:0]         v_tail;
  logic [3:0]         v_write_row;

  // angle
  logic               angle_start;
  logic               angle_done;
  logic signed [23:0] angle_a;
  logic signed [23:0] angle_d;
  logic signed [23:0] angle_b_re;
  logic signed [17:0] angle_c;
  logic signed [17:0] angle_sigma_re;
  logic signed [17:0] angle_sigma_im;
  logic signed [23:0] angle_app;
  logic signed [23:0] angle_aqq;
  logic signed [17:0] sigma_re_negated;

  // selection and weights
  logic [4:0]         select_count;
  logic [3:0]         select_k;
  logic signed [23:0] best_value [4];
  logic [3:0]         best_index [4];
  logic [3:0]         best_valid;
  logic [3:0]         ahead;
  logic [7:0]         weight_count;
  logic [3:0]         weight_column;
  logic [7:0]         weight_re;
  logic [5:0]         weight_index;

  // matrix a keeps entry (i, j) with i <= j at {part, i, j}, and matrix v keeps v[k][j] at {part, k, j}
  dfa_sram_2p512x32 u_matrix_a (
    .clk(clk),
    .write_enable(a_write),
    .write_addr(a_write_addr),
    .write_data({{8{a_write_data[23]}}, a_write_data}),
    .read_enable(a_read),
    .read_addr(a_read_addr),
    .read_data(a_read_port)
  );

  dfa_sram_2p512x32 u_matrix_v (
    .clk(clk),
    .write_enable(v_write),
    .write_addr(v_write_addr),
    .write_data({{8{v_write_data[23]}}, v_write_data}),
    .read_enable(v_read),
    .read_addr(v_read_addr),
    .read_data(v_read_port)
  );

  // macro outputs are registered with nothing in front
  always_ff @(posedge clk) begin
    a_data <= a_read_port[23:0];
    v_data <= v_read_port[23:0];
  end

  // phase control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      sweeps_last <= '0;
      offset <= '0;
      load_count <= '0;
      slot_cycle <= '0;
      pair_p <= '0;
      pair_q <= '0;
      prologue <= 1'b0;
      sweep_count <= '0;
      sweep_mark <= 1'b0;
      select_count <= '0;
      weight_count <= '0;
    end else begin
      sweep_mark <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_LOAD;
            sweeps_last <= sweeps_minus_one;
            offset <= shift_offset;
            load_count <= '0;
          end
        end
        PHASE_LOAD: begin
          load_count <= load_count + 9'd1;
          if (load_count == LOAD_LAST) begin
            phase <= PHASE_SWEEP;
            slot_cycle <= '0;
            prologue <= 1'b1;
            pair_p <= 4'd14;
            pair_q <= 4'd15;
            sweep_count <= '0;
          end
        end
        PHASE_SWEEP: begin
          slot_cycle <= slot_cycle + 7'd1;
          if (slot_cycle == SLOT_LAST) begin
            slot_cycle <= '0;
            pair_p <= next_p;
            pair_q <= next_q;
            prologue <= 1'b0;
            sweep_mark <= pair_last;
            if (pair_last && !prologue) begin
              sweep_count <= sweep_count + 4'd1;
              if (sweep_count == sweeps_last) begin
                phase <= PHASE_SELECT;
                select_count <= '0;
              end
            end
          end
        end
        PHASE_SELECT: begin
          select_count <= select_count + 5'd1;
          if (select_count == 5'd19) begin
            phase <= PHASE_WEIGHTS;
            weight_count <= '0;
          end
        end
        PHASE_WEIGHTS: begin
          if (!weight_count[7]) begin
            weight_count <= weight_count + 8'd1;
          end
          if (done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // load: trace from the diagonal, then every entry scaled, rounded and saturated
  always_comb begin
    trace_length = '0;
    for (int i = 0; i < 28; i++) begin
      if (trace[i]) begin
        trace_length = 5'(i + 1);
      end
    end
  end

  // the length is registered a cycle before the shift is taken, because the leading-one search
  // and the shift arithmetic together missed setup at the slow corner
  always_ff @(posedge clk) begin
    if (phase == PHASE_LOAD && load_count == LENGTH_READY) begin
      trace_length_held <= trace_length;
    end
  end

  assign shift_next = ((trace_length_held > 5'd22) ? (trace_length_held - 5'd22) : 5'd0) + 5'(offset);
  assign load_scaled = load_sum >>> shift;

  always_comb begin
    if (load_scaled > LIMIT_HIGH) begin
      load_value = LIMIT_HIGH[23:0];
    end else if (load_scaled < LIMIT_LOW) begin
      load_value = LIMIT_LOW[23:0];
    end else begin
      load_value = load_scaled[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read <= 1'b0;
      store_read_entry <= '0;
      store_pipe <= '0;
      store_data <= '0;
      diagonal_entry <= '0;
      entry_count <= '0;
      trace <= '0;
      shift <= '0;
      applied_shift <= '0;
      round_constant <= '0;
      load_sum <= '0;
      load_q_held <= '0;
      load_i_ready <= 1'b0;
      load_q_ready <= 1'b0;
    end else begin
      store_read <= 1'b0;
      store_pipe <= {store_pipe[3:0], store_read};
      if (store_pipe[3]) begin
        store_data <= store_read_data;
      end
      load_i_ready <= 1'b0;
      load_q_ready <= load_i_ready;
      if (phase == PHASE_IDLE) begin
        diagonal_entry <= '0;
        entry_count <= '0;
        trace <= '0;
      end
      if (phase == PHASE_LOAD) begin
        // read every second cycle to match the two writes of each entry. The data is registered
        // four cycles after the request, which also holds if the store answers one cycle early, and
        // used a cycle later because the store sits far from this block.
        if (load_count < TRACE_READS_END && !load_count[0]) begin
          store_read <= 1'b1;
          store_read_entry <= diagonal_entry;
          diagonal_entry <= diagonal_entry + 8'd16 - 8'(load_count[4:1]);
        end
        if (load_count >= MAIN_READS_FIRST && load_count < MAIN_READS_END && !load_count[0]) begin
          store_read <= 1'b1;
          store_read_entry <= entry_count;
          entry_count <= entry_count + 8'd1;
        end
        if (store_pipe[4]) begin
          if (load_count < MAIN_READS_FIRST) begin
            trace <= trace + store_data[27:0];
          end else begin
            load_sum <= 33'($signed(store_data[31:0])) + 33'(round_constant);
            load_q_held <= store_data[63:32];
            load_i_ready <= 1'b1;
          end
        end
        if (load_count == SHIFT_READY) begin
          shift <= shift_next;
          applied_shift <= shift_next;
        end
        if (load_count == ROUND_READY) begin
          round_constant <= (shift == 5'd0) ? 21'd0 : (21'd1 << (shift - 5'd1));
        end
      end
      if (load_i_ready) begin
        load_sum <= 33'($signed(load_q_held)) + 33'(round_constant);
      end
    end
  end

  // sweep pair order and the slot's first group
  assign pair_last = (pair_p == 4'd14) && (pair_q == 4'd15);
  assign stream_on = !prologue;

  always_comb begin
    if (pair_q != 4'd15) begin
      next_p = pair_p;
      next_q = pair_q + 4'd1;
    end else if (pair_p != 4'd14) begin
      next_p = pair_p + 4'd1;
      next_q = pair_p + 4'd2;
    end else begin
      next_p = 4'd0;
      next_q = 4'd1;
    end
  end

  // the group that writes the next pair's off-diagonal entry streams first
  assign shares_index = (pair_q != 4'd15) || (pair_p == 4'd13);
  assign first_k = (pair_q != 4'd15) ? pair_q + 4'd1 : 4'd14;
  assign excluded = (16'd1 << pair_p) | (16'd1 << pair_q);
  assign slot_k = shares_index ? first_k : lowest_index(~excluded);
  assign slot_mask = ~excluded & ~(16'd1 << slot_k);

  // read schedule: a groups of four words from cycle 1, group 3 reads the next angle operands
  assign a_index = slot_cycle - A_READS_FIRST;
  assign a_group = a_index[5:2];
  assign a_word = a_index[1:0];
  assign a_window = (slot_cycle >= A_READS_FIRST) && (a_index < 7'd64);
  assign v_index = slot_cycle - V_READS_FIRST;
  assign v_window = (slot_cycle >= V_READS_FIRST) && (v_index < 7'd64);

  assign read_other = a_word[1] ? pair_q : pair_p;
  assign stream_a_negate = a_word[0] && (read_k > read_other);

  always_comb begin
    if (read_k < read_other) begin
      stream_a_addr = {a_word[0], read_k, read_other};
    end else begin
      stream_a_addr = {a_word[0], read_other, read_k};
    end
    case (a_word)
      2'd0: angle_addr = {1'b0, next_p, next_p};
      2'd1: angle_addr = {1'b0, next_q, next_q};
      2'd2: angle_addr = {1'b0, next_p, next_q};
      default: angle_addr = {1'b1, next_p, next_q};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read <= 1'b0;
      a_read_addr <= '0;
      v_read <= 1'b0;
      v_read_addr <= '0;
      read_k <= '0;
      read_mask <= '0;
      for (int i = 0; i < 3; i++) begin
        a_pipe_kind[i] <= READ_NONE;
        a_pipe_word[i] <= '0;
        a_pipe_negate[i] <= 1'b0;
        v_pipe_kind[i] <= READ_NONE;
        v_pipe_word[i] <= '0;
      end
    end else begin
      a_read <= 1'b0;
      a_pipe_kind[0] <= READ_NONE;
      a_pipe_word[0] <= a_word;
      a_pipe_negate[0] <= 1'b0;
      v_read <= 1'b0;
      v_pipe_kind[0] <= READ_NONE;
      v_pipe_word[0] <= v_index[1:0];
      for (int i = 1; i < 3; i++) begin
        a_pipe_kind[i] <= a_pipe_kind[i - 1];
        a_pipe_word[i] <= a_pipe_word[i - 1];
        a_pipe_negate[i] <= a_pipe_negate[i - 1];
        v_pipe_kind[i] <= v_pipe_kind[i - 1];
        v_pipe_word[i] <= v_pipe_word[i - 1];
      end

      if (phase == PHASE_SWEEP) begin
        if (slot_cycle == '0) begin
          read_k <= slot_k;
          read_mask <= slot_mask;
        end
        if (a_window && a_group == ANGLE_GROUP) begin
          a_read <= 1'b1;
          a_read_addr <= angle_addr;
          a_pipe_kind[0] <= READ_ANGLE;
        end
        if (a_window && stream_on && a_group != ANGLE_GROUP && a_group <= A_GROUP_LAST) begin
          a_read <= 1'b1;
          a_read_addr <= stream_a_addr;
          a_pipe_kind[0] <= READ_STREAM;
          a_pipe_negate[0] <= stream_a_negate;
          if (a_word == 2'd3 && a_group != A_GROUP_LAST) begin
            read_k <= lowest_index(read_mask);
            read_mask <= read_mask & ~(16'd1 << lowest_index(read_mask));
          end
        end
        if (v_window && stream_on) begin
          v_read <= 1'b1;
          v_read_addr <= {v_index[0], v_index[5:2], v_index[1] ? pair_q : pair_p};
          v_pipe_kind[0] <= READ_STREAM;
        end
      end

      if (phase == PHASE_SELECT && select_count < 5'd16) begin
        a_read <= 1'b1;
        a_read_addr <= {1'b0, select_count[3:0], select_count[3:0]};
        a_pipe_kind[0] <= READ_SELECT;
      end

      if (phase == PHASE_WEIGHTS && !weight_count[7]) begin
        v_read <= 1'b1;
        v_read_addr <= {weight_count[0], weight_count[4:1], weight_column};
        v_pipe_kind[0] <= READ_WEIGHT;
        v_pipe_word[0] <= {1'b0, weight_count[0]};
      end
    end
  end

  // operand capture with the conjugate taken on arrival
  assign a_data_signed = a_pipe_negate[2] ? -a_data : a_data;

  always_ff @(posedge clk) begin
    if (a_pipe_kind[2] == READ_STREAM) begin
      case (a_pipe_word[2])
        2'd0: a_x_re <= a_data_signed;
        2'd1: a_x_im <= a_data_signed;
        2'd2: a_y_re <= a_data_signed;
        default: a_y_im <= a_data_signed;
      endcase
    end
    if (a_pipe_kind[2] == READ_ANGLE) begin
      case (a_pipe_word[2])
        2'd0: angle_a <= a_data;
        2'd1: angle_d <= a_data;
        2'd2: angle_b_re <= a_data;
        default: ;
      endcase
    end
    if (v_pipe_kind[2] == READ_STREAM) begin
      case (v_pipe_word[2])
        2'd0: v_x_re <= v_data;
        2'd1: v_x_im <= v_data;
        2'd2: v_y_re <= v_data;
        default: v_y_im <= v_data;
      endcase
    end
  end

  // the angle unit's start is a register of its own: the read pipeline advances every cycle, so
  // stage 1 decoded a cycle ahead gives the same cycle as stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_start <= 1'b0;
    end else begin
      angle_start <= (a_pipe_kind[1] == READ_ANGLE) && (a_pipe_word[1] == 2'd3);
    end
  end

  dfa_angle u_angle (
    .clk(clk),
    .rst_n(rst_n),
    .start(angle_start),
    .a(angle_a),
    .d(angle_d),
    .b_re(angle_b_re),
    .b_im(a_data),
    .done(angle_done),
    .c(angle_c),
    .sigma_re(angle_sigma_re),
    .sigma_im(angle_sigma_im),
    .app(angle_app),
    .aqq(angle_aqq)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sigma_re_negated <= '0;
    end else if (angle_done) begin
      sigma_re_negated <= -angle_sigma_re;
    end
  end

  // lane slots in each four cycles: a x', a y', v x', v y'
  assign a_present_x = (a_pipe_kind[2] == READ_STREAM) && (a_pipe_word[2] == 2'd3);
  assign v_present_x = (v_pipe_kind[2] == READ_STREAM) && (v_pipe_word[2] == 2'd3);
  assign lane_in_valid = a_present_x || a_present_y || v_present_x || v_present_y;

  always_comb begin
    lane_s_re = sigma_re_negated;
    lane_x_re = v_y_re;
    lane_x_im = v_y_im;
    lane_y_re = v_x_re;
    lane_y_im = v_x_im;
    if (a_present_x) begin
      lane_s_re = angle_sigma_re;
      lane_x_re = a_x_re;
      lane_x_im = a_x_im;
      lane_y_re = a_y_re;
      lane_y_im = a_data_signed;
    end else if (a_present_y) begin
      lane_x_re = a_y_re;
      lane_x_im = a_y_im;
      lane_y_re = a_x_re;
      lane_y_im = a_x_im;
    end else if (v_present_x) begin
      lane_s_re = angle_sigma_re;
      lane_x_re = v_x_re;
      lane_x_im = v_x_im;
      lane_y_re = v_y_re;
      lane_y_im = v_data;
    end
  end

  dfa_rotate u_rotate (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(lane_in_valid),
    .c(angle_c),
    .s_re(lane_s_re),
    .s_im(angle_sigma_im),
    .x_re(lane_x_re),
    .x_im(lane_x_im),
    .y_re(lane_y_re),
    .y_im(lane_y_im),
    .out_valid(lane_out_valid),
    .out_re(lane_out_re),
    .out_im(lane_out_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_present_y <= 1'b0;
      v_present_y <= 1'b0;
      tag_a_x <= '0;
      tag_a_y <= '0;
      tag_v_x <= '0;
      tag_v_y <= '0;
    end else begin
      a_present_y <= a_present_x;
      v_present_y <= v_present_x;
      tag_a_x <= {tag_a_x[3:0], a_present_x};
      tag_a_y <= {tag_a_y[3:0], a_present_y};
      tag_v_x <= {tag_v_x[3:0], v_present_x};
      tag_v_y <= {tag_v_y[3:0], v_present_y};
    end
  end

  // write positions of the group leaving the lane
  always_comb begin
    if (write_k < pair_p) begin
      write_x_position = {write_k, pair_p};
    end else begin
      write_x_position = {pair_p, write_k};
    end
    if (write_k < pair_q) begin
      write_y_position = {write_k, pair_q};
    end else begin
      write_y_position = {pair_q, write_k};
    end
  end

  assign write_x_negate = write_k > pair_p;
  assign write_y_negate = write_k > pair_q;

  // matrix a writes: load, new diagonal and cleared pair first, then the lane results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_write <= 1'b0;
      a_write_addr <= '0;
      a_write_data <= '0;
      a_write_source <= WRITE_NONE;
      a_hold_re <= '0;
      a_hold_im <= '0;
      a_tail <= '0;
      write_k <= '0;
      write_mask <= '0;
      load_row <= '0;
      load_column <= '0;
    end else begin
      a_write <= 1'b0;
      a_write_source <= WRITE_NONE;
      if (phase == PHASE_IDLE) begin
        load_row <= '0;
        load_column <= '0;
      end
      if (phase == PHASE_SWEEP && slot_cycle == '0) begin
        write_k <= slot_k;
        write_mask <= slot_mask;
      end

      if (load_i_ready || load_q_ready) begin
        a_write <= 1'b1;
        a_write_source <= WRITE_LOAD;
        a_write_addr <= {load_q_ready, load_row, load_column};
        a_write_data <= load_value;
        if (load_q_ready) begin
          if (load_column == 4'd15) begin
            load_row <= load_row + 4'd1;
            load_column <= load_row + 4'd1;
          end else begin
            load_column <= load_column + 4'd1;
          end
        end
      end else if (phase == PHASE_SWEEP && stream_on && slot_cycle >= 7'd1 && slot_cycle <= 7'd4) begin
        a_write <= 1'b1;
        a_write_source <= WRITE_DIAGONAL;
        case (slot_cycle[2:0])
          3'd1: begin
            a_write_addr <= {1'b0, pair_p, pair_p};
            a_write_data <= angle_app;
          end
          3'd2: begin
            a_write_addr <= {1'b0, pair_q, pair_q};
            a_write_data <= angle_aqq;
          end
          3'd3: begin
            a_write_addr <= {1'b0, pair_p, pair_q};
            a_write_data <= '0;
          end
          default: begin
            a_write_addr <= {1'b1, pair_p, pair_q};
            a_write_data <= '0;
          end
        endcase
      end else if (tag_a_x[4]) begin
        a_write <= 1'b1;
        a_write_source <= WRITE_LANE;
        a_write_addr <= {1'b0, write_x_position};
        a_write_data <= lane_out_re;
        a_hold_im <= lane_out_im;
      end else if (tag_a_y[4]) begin
        a_write <= 1'b1;
        a_write_source <= WRITE_LANE;
        a_write_addr <= {1'b1, write_x_position};
        a_write_data <= write_x_negate ? -a_hold_im : a_hold_im;
        a_hold_re <= lane_out_re;
        a_hold_im <= lane_out_im;
        a_tail <= 2'd1;
      end else if (a_tail == 2'd1) begin
        a_write <= 1'b1;
        a_write_source <= WRITE_LANE;
        a_write_addr <= {1'b0, write_y_position};
        a_write_data <= a_hold_re;
        a_tail <= 2'd2;
      end else if (a_tail == 2'd2) begin
        a_write <= 1'b1;
        a_write_source <= WRITE_LANE;
        a_write_addr <= {1'b1, write_y_position};
        a_write_data <= write_y_negate ? -a_hold_im : a_hold_im;
        a_tail <= 2'd0;
        write_k <= lowest_index(write_mask);
        write_mask <= write_mask & ~(16'd1 << lowest_index(write_mask));
      end
    end
  end

  // matrix v writes: identity first, then the lane results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_write <= 1'b0;
      v_write_addr <= '0;
      v_write_data <= '0;
      v_write_init <= 1'b0;
      v_hold_re <= '0;
      v_hold_im <= '0;
      v_tail <= '0;
      v_write_row <= '0;
      init_count <= '0;
      init_active <= 1'b0;
    end else begin
      v_write <= 1'b0;
      v_write_init <= 1'b0;
      if (phase == PHASE_IDLE && start) begin
        init_count <= '0;
        init_active <= 1'b1;
      end
      if (phase == PHASE_SWEEP && slot_cycle == '0) begin
        v_write_row <= '0;
      end

      if (init_active) begin
        v_write <= 1'b1;
        v_write_init <= 1'b1;
        v_write_addr <= init_count;
        v_write_data <= (!init_count[8] && init_count[7:4] == init_count[3:0]) ? ONE_Q22 : '0;
        init_count <= init_count + 9'd1;
        if (init_count == 9'd511) begin
          init_active <= 1'b0;
        end
      end else if (tag_v_x[4]) begin
        v_write <= 1'b1;
        v_write_addr <= {1'b0, v_write_row, pair_p};
        v_write_data <= lane_out_re;
        v_hold_im <= lane_out_im;
      end else if (tag_v_y[4]) begin
        v_write <= 1'b1;
        v_write_addr <= {1'b1, v_write_row, pair_p};
        v_write_data <= v_hold_im;
        v_hold_re <= lane_out_re;
        v_hold_im <= lane_out_im;
        v_tail <= 2'd1;
      end else if (v_tail == 2'd1) begin
        v_write <= 1'b1;
        v_write_addr <= {1'b0, v_write_row, pair_q};
        v_write_data <= v_hold_re;
        v_tail <= 2'd2;
      end else if (v_tail == 2'd2) begin
        v_write <= 1'b1;
        v_write_addr <= {1'b1, v_write_row, pair_q};
        v_write_data <= v_hold_im;
        v_tail <= 2'd0;
        v_write_row <= v_write_row + 4'd1;
      end
    end
  end

  // top four diagonal entries, inserted in index order so that ties keep the lower index
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead[i] = best_valid[i] && (best_value[i] >= a_data);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_k <= '0;
      best_valid <= '0;
      for (int i = 0; i < 4; i++) begin
        best_value[i] <= '0;
        best_index[i] <= '0;
      end
    end else begin
      if (phase == PHASE_SELECT && select_count == '0) begin
        select_k <= '0;
        best_valid <= '0;
      end
      if (a_pipe_kind[2] == READ_SELECT) begin
        select_k <= select_k + 4'd1;
        if (!ahead[0]) begin
          best_value[0] <= a_data;
          best_index[0] <= select_k;
          best_valid[0] <= 1'b1;
        end
        for (int i = 1; i < 4; i++) begin
          if (!ahead[i]) begin
            if (ahead[i - 1]) begin
              best_value[i] <= a_data;
              best_index[i] <= select_k;
              best_valid[i] <= 1'b1;
            end else begin
              best_value[i] <= best_value[i - 1];
              best_index[i] <= best_index[i - 1];
              best_valid[i] <= best_valid[i - 1];
            end
          end
        end
      end
    end
  end

  assign eigenvalue_0 = best_value[0];
  assign eigenvalue_1 = best_value[1];
  assign eigenvalue_2 = best_value[2];
  assign eigenvalue_3 = best_value[3];
  assign column_0 = best_index[0];
  assign column_1 = best_index[1];
  assign column_2 = best_index[2];
  assign column_3 = best_index[3];

  // weights, beam-major
  assign weight_column = best_index[weight_count[6:5]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_re <= '0;
      weight_index <= '0;
      weight_write <= 1'b0;
      weight_beam <= '0;
      weight_channel <= '0;
      weight_data <= '0;
      done <= 1'b0;
    end else begin
      weight_write <= 1'b0;
      done <= weight_write && (weight_beam == 2'd3) && (weight_channel == 4'd15);
      if (phase == PHASE_SELECT) begin
        weight_index <= '0;
      end
      if (v_pipe_kind[2] == READ_WEIGHT) begin
        if (!v_pipe_word[2][0]) begin
          weight_re <= quantize(v_data);
        end else begin
          weight_write <= 1'b1;
          weight_beam <= weight_index[5:4];
          weight_channel <= weight_index[3:0];
          weight_data <= {quantize(v_data), weight_re};
          weight_index <= weight_index + 6'd1;
        end
      end
    end
  end

  // no address is read in the cycle it is written
  a_matrix_a_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(a_write && a_read && a_write_addr == a_read_addr))
    else $error("matrix a read and write of one address in one cycle");
  a_matrix_v_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(v_write && v_read && v_write_addr == v_read_addr))
    else $error("matrix v read and write of one address in one cycle");

  // the load's writes precede every read
  a_load_before_reads: assert property (@(posedge clk) disable iff (!rst_n)
    !(a_write_source == WRITE_LOAD && phase != PHASE_LOAD) && !(a_read && phase == PHASE_LOAD))
    else $error("matrix a load overlaps its reads");
  a_identity_before_reads: assert property (@(posedge clk) disable iff (!rst_n)
    !(v_read && (init_active || v_write_init)))
    else $error("matrix v read before the identity is written");

  // a slot's writes end well before the next slot reads
  a_stream_writes_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_SWEEP && a_write && slot_cycle > STREAM_WRITES_END))
    else $error("matrix a written late in the slot");
  a_stream_v_writes_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_SWEEP && v_write && !v_write_init && slot_cycle > STREAM_WRITES_END))
    else $error("matrix v written late in the slot");

  // the next pair's operands are written at least one cycle before the angle unit reads them
  a_operand_pp_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_SWEEP && a_write && slot_cycle >= READ_A_PP_CYCLE && a_write_addr == {1'b0, next_p, next_p}))
    else $error("next a_pp written after its read");
  a_operand_qq_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_SWEEP && a_write && slot_cycle >= READ_A_QQ_CYCLE && a_write_addr == {1'b0, next_q, next_q}))
    else $error("next a_qq written after its read");
  a_operand_b_re_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_SWEEP && a_write && slot_cycle >= READ_B_RE_CYCLE && a_write_addr == {1'b0, next_p, next_q}))
    else $error("next b real part written after its read");
  a_operand_b_im_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_SWEEP && a_write && slot_cycle >= READ_B_IM_CYCLE && a_write_addr == {1'b1, next_p, next_q}))
    else $error("next b imaginary part written after its read");

  // the shift and its rounding half are set before the first entry of the main reads arrives
  a_round_before_use: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_LOAD && store_pipe[4] && load_count >= MAIN_READS_FIRST && load_count <= ROUND_READY))
    else $error("main read data before the load shift and rounding are set");

  // lane and angle latencies
  // the gated clock stops in reset, so the forward check looks only inside the sweeps
  a_lane_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !lane_out_valid || $past(lane_in_valid, LANE_LATENCY))
    else $error("lane result without its operands");
  a_lane_delivery: assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_SWEEP && $past(lane_in_valid, LANE_LATENCY)) || lane_out_valid)
    else $error("lane latency");
  a_lane_results: assert property (@(posedge clk) disable iff (!rst_n)
    lane_out_valid == (tag_a_x[4] || tag_a_y[4] || tag_v_x[4] || tag_v_y[4]))
    else $error("lane result without a writer");
  a_lane_slots: assert property (@(posedge clk) disable iff (!rst_n)
    (2'(a_present_x) + 2'(a_present_y) + 2'(v_present_x) + 2'(v_present_y)) <= 2'd1)
    else $error("two lane operands in one cycle");
  a_angle_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !angle_done || $past(angle_start, ANGLE_LATENCY))
    else $error("angle latency");
  a_angle_start_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !angle_start || (phase == PHASE_SWEEP && slot_cycle == ANGLE_START_CYCLE))
    else $error("angle start out of its cycle");
  a_angle_done_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !angle_done || (phase == PHASE_SWEEP && slot_cycle == ANGLE_DONE_CYCLE))
    else $error("angle result out of its cycle");

endmodule
