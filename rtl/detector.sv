module detector
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_coherent,
  input  logic [3:0]  cfg_soft_shift,
  input  logic [1:0]  cfg_smooth,

  input  logic        acq_abort,
  input  logic        locked,
  input  logic        sym_ready,
  input  logic        sym_ref_load,

  output logic        det_rd_en,
  output logic [9:0]  det_rd_index,
  input  logic [31:0] det_rd_data,
  output logic        det_done,

  output logic        ref0_wr_en,
  output logic [8:0]  ref0_wr_addr,
  output logic [31:0] ref0_wr_data,
  output logic        ref0_rd_en,
  output logic [8:0]  ref0_rd_addr,
  input  logic [31:0] ref0_rd_data,
  output logic        ref1_wr_en,
  output logic [8:0]  ref1_wr_addr,
  output logic [31:0] ref1_wr_data,
  output logic        ref1_rd_en,
  output logic [8:0]  ref1_rd_addr,
  input  logic [31:0] ref1_rd_data,

  output logic        err_valid,
  output logic [13:0] err_cpe,
  output logic [13:0] err_timing,
  output logic        sym_locked,

  output logic        soft_valid,
  output logic [7:0]  soft_data,
  output logic        sym_begin,
  output logic        sym_end,
  output logic [11:0] sym_rx_index,
  output logic        sym_coherent
);

  localparam int LAST_CARRIER = USED_CARRIERS - 1;
  localparam int FIRST_BIN = FFT_N - USED_CARRIERS / 2;
  localparam int DROP_BITS = 16 - MULT_W;
  localparam int ROUND_HALF = (DROP_BITS > 0) ? (1 << (DROP_BITS - 1)) : 0;
  localparam int PRODUCT_W = 2 * MULT_W;
  localparam int D_W = PRODUCT_W + 1;
  localparam int S_W = PRODUCT_W + 2;
  localparam int T_W = S_W + 1;
  localparam int PILOT_GAIN = MULT_W - 8;
  localparam int CPE_W = MULT_W + 6;
  localparam int TIMING_W = PRODUCT_W + 7;
  localparam int ANGLE_IN_W = PRODUCT_W + 8;
  localparam int STAGES = 9;
  // largest timing step against the reference that a symbol may show and still count as detected in lock: 4.5
  // samples, at 2 pi x 18 / 1,024 a sample between pilots 18 carriers apart, or 288 of the 16,384 angle units
  localparam logic [13:0] TIMING_STEP_LIMIT = 14'd1296;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    CPE,
    TIMING
  } state_t;

  function automatic logic signed [MULT_W-1:0] round_operand(input logic [15:0] value);
    logic signed [16:0] rounded;
    rounded = $signed({value[15], value}) + 17'(ROUND_HALF);
    return rounded[DROP_BITS +: MULT_W];
  endfunction

  function automatic logic signed [MULT_W-1:0] saturate_operand(input logic signed [T_W-1:0] value);
    logic signed [MULT_W-1:0] limit;
    if (value[T_W-1:MULT_W-1] == {(T_W-MULT_W+1){value[T_W-1]}}) begin
      return value[MULT_W-1:0];
    end
    limit = {value[T_W-1], {(MULT_W-1){~value[T_W-1]}}};
    return limit;
  endfunction

  function automatic logic [3:0] soft_bit(input logic signed [MULT_W-1:0] value);
    logic signed [MULT_W:0] halved;
    halved = ($signed({value[MULT_W-1], value}) + 1) >>> 1;
    if (halved > 7) begin
      return 4'd7;
    end
    if (halved < -8) begin
      return 4'd8;
    end
    return halved[3:0];
  endfunction

  state_t      state;
  logic        start;
  logic        timing_agrees;
  logic        symbol_good;
  logic        reference_good;
  logic        issuing;
  logic [9:0]  carrier;
  logic [9:0]  bin;
  logic [4:0]  carrier_mod18;
  logic [1:0]  block_mod4;
  logic [5:0]  pilot_count;
  logic        is_pilot;
  logic        is_signalling;
  logic        is_pair;
  logic        clock_enable;
  logic        gclk;

  logic        ref_load;
  logic        coherent;
  logic        coherent_last;
  logic        mode_pending;
  logic        mode_changed;
  logic [3:0]  soft_shift;
  logic [1:0]  smooth;
  logic [4:0]  pilot_shift;
  logic [4:0]  pilot_shift_next;

  logic [STAGES:1] stage_valid;
  logic [3:1]  stage_parity;
  logic [STAGES:1] stage_pilot;
  logic [STAGES:1] stage_signalling;
  logic [STAGES:1] stage_pair;
  logic [9:0]  write_carrier;

  logic [3:0]  pair_step;
  logic [3:0]  multiply_step;
  logic [3:0]  accumulate_step;
  logic        pipeline_empty;

  logic        cordic_start;
  logic        cordic_done;
  logic [13:0] cordic_angle_out;
  logic signed [ANGLE_IN_W-1:0] cordic_x;
  logic signed [ANGLE_IN_W-1:0] cordic_y;

  // datapath, gated clock
  logic [31:0] ref_word;
  logic signed [MULT_W-1:0] operand_x_re;
  logic signed [MULT_W-1:0] operand_x_im;
  logic signed [MULT_W-1:0] operand_r_re;
  logic signed [MULT_W-1:0] operand_r_im;
  logic signed [PRODUCT_W-1:0] product_ac;
  logic signed [PRODUCT_W-1:0] product_bd;
  logic signed [PRODUCT_W-1:0] product_bc;
  logic signed [PRODUCT_W-1:0] product_ad;
  logic signed [D_W-1:0] d_re;
  logic signed [D_W-1:0] d_im;
  logic signed [S_W-1:0] s_sum;
  logic signed [S_W-1:0] s_diff;
  logic signed [MULT_W-1:0] e_sum;
  logic signed [MULT_W-1:0] e_diff;
  logic [31:0] x_hold [5:9];
  logic [31:0] r_hold [5:8];

  logic [4:0]  shift_amount;
  logic signed [T_W-1:0] t_sum;
  logic signed [T_W-1:0] t_diff;
  logic        q_sum_negative;
  logic        q_diff_negative;
  logic signed [15:0] x8_re;
  logic signed [15:0] x8_im;
  logic signed [15:0] r8_re;
  logic signed [15:0] r8_im;
  logic signed [15:0] rq_re_source;
  logic signed [15:0] rq_im_source;
  logic        rq_re_negative;
  logic        rq_im_negative;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [16:0] step_re;
  logic signed [16:0] step_im;
  logic signed [15:0] smooth_re;
  logic signed [15:0] smooth_im;
  logic [31:0] new_reference;

  logic signed [MULT_W-1:0] pilot_prev_sum;
  logic signed [MULT_W-1:0] pilot_prev_diff;
  logic signed [MULT_W-1:0] pair_a;
  logic signed [MULT_W-1:0] pair_b;
  logic signed [MULT_W-1:0] pair_c;
  logic signed [MULT_W-1:0] pair_d;
  logic signed [MULT_W-1:0] multiply_left;
  logic signed [MULT_W-1:0] multiply_right;
  logic signed [PRODUCT_W-1:0] pair_product;
  logic signed [CPE_W-1:0] cpe_sum_re;
  logic signed [CPE_W-1:0] cpe_sum_im;
  logic signed [TIMING_W-1:0] timing_sum_re;
  logic signed [TIMING_W-1:0] timing_sum_im;
  logic [11:0] rx_index;

  // clock gate
  assign clock_enable = sym_ready || state != IDLE;

  trd_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // carrier sequence
  assign start = state == IDLE && sym_ready && !acq_abort;
  assign issuing = state == READ;
  assign is_pilot = carrier_mod18 == 5'd0;
  assign is_signalling = carrier_mod18 == 5'd9 && block_mod4 == 2'd0;
  assign is_pair = is_pilot && pilot_count != 6'd0 && pilot_count != 6'(USED_CARRIERS / 36);

  assign det_rd_en = issuing;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      det_rd_index[i] = bin[9 - i];
    end
  end

  // mode and scaling per symbol
  assign mode_changed = cfg_coherent != coherent_last;
  assign pilot_shift_next = (5'd1 + 5'(cfg_soft_shift) > 5'(PILOT_GAIN))
                          ? 5'd1 + 5'(cfg_soft_shift) - 5'(PILOT_GAIN) : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherent_last <= 1'b0;
      mode_pending <= 1'b0;
      ref_load <= 1'b0;
      coherent <= 1'b0;
      soft_shift <= '0;
      smooth <= '0;
      pilot_shift <= '0;
    end else begin
      coherent_last <= cfg_coherent;
      if (start) begin
        mode_pending <= 1'b0;
        ref_load <= sym_ref_load || mode_pending || mode_changed;
        coherent <= cfg_coherent;
        soft_shift <= cfg_soft_shift;
        smooth <= cfg_smooth;
        pilot_shift <= pilot_shift_next;
      end else if (mode_changed) begin
        mode_pending <= 1'b1;
      end
    end
  end

  // control
  assign pipeline_empty = stage_valid == '0 && pair_step == '0 && multiply_step == '0
                       && accumulate_step == '0;
  assign cordic_start = (state == DRAIN && pipeline_empty && !ref_load)
                     || (state == CPE && cordic_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      carrier <= '0;
      bin <= '0;
      carrier_mod18 <= '0;
      block_mod4 <= '0;
      pilot_count <= '0;
      det_done <= 1'b0;
      sym_begin <= 1'b0;
      sym_end <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      det_done <= 1'b0;
      sym_begin <= 1'b0;
      sym_end <= 1'b0;
      err_valid <= 1'b0;
      if (acq_abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= READ;
              carrier <= '0;
              bin <= 10'(FIRST_BIN);
              carrier_mod18 <= '0;
              block_mod4 <= '0;
              pilot_count <= '0;
              sym_begin <= !(sym_ref_load || mode_pending || mode_changed);
            end
          end
          READ: begin
            carrier <= carrier + 10'd1;
            bin <= (bin == 10'(FFT_N - 1)) ? 10'd1 : bin + 10'd1;
            if (carrier_mod18 == 5'd17) begin
              carrier_mod18 <= '0;
              block_mod4 <= block_mod4 + 2'd1;
            end else begin
              carrier_mod18 <= carrier_mod18 + 5'd1;
            end
            if (is_pilot) begin
              pilot_count <= pilot_count + 6'd1;
            end
            if (carrier == 10'(LAST_CARRIER)) begin
              state <= DRAIN;
              det_done <= 1'b1;
            end
          end
          DRAIN: begin
            if (pipeline_empty) begin
              state <= ref_load ? IDLE : CPE;
            end
          end
          CPE: begin
            if (cordic_done) begin
              state <= TIMING;
            end
          end
          TIMING: begin
            if (cordic_done) begin
              state <= IDLE;
              err_valid <= 1'b1;
              sym_end <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // carrier tags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_parity <= '0;
      stage_pilot <= '0;
      stage_signalling <= '0;
      stage_pair <= '0;
      write_carrier <= '0;
      pair_step <= '0;
      multiply_step <= '0;
      accumulate_step <= '0;
    end else if (acq_abort) begin
      stage_valid <= '0;
      pair_step <= '0;
      multiply_step <= '0;
      accumulate_step <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issuing};
      stage_parity <= {stage_parity[2:1], carrier[0]};
      stage_pilot <= {stage_pilot[STAGES-1:1], is_pilot};
      stage_signalling <= {stage_signalling[STAGES-1:1], is_signalling};
      stage_pair <= {stage_pair[STAGES-1:1], is_pair};
      if (start) begin
        write_carrier <= '0;
      end else if (stage_valid[9]) begin
        write_carrier <= write_carrier + 10'd1;
      end
      pair_step <= {pair_step[2:0], stage_valid[9] && stage_pair[9] && !ref_load};
      multiply_step <= pair_step;
      accumulate_step <= multiply_step;
    end
  end

  // reference reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref0_rd_en <= 1'b0;
      ref1_rd_en <= 1'b0;
    end else begin
      ref0_rd_en <= issuing && !ref_load && !carrier[0] && !acq_abort;
      ref1_rd_en <= issuing && !ref_load && carrier[0] && !acq_abort;
    end
  end

  always_ff @(posedge clk) begin
    ref0_rd_addr <= carrier[9:1];
    ref1_rd_addr <= carrier[9:1];
  end

  // bank select after capture
  always_ff @(posedge gclk) begin
    ref_word <= stage_parity[3] ? ref1_rd_data : ref0_rd_data;
  end

  // operand rounding
  always_ff @(posedge gclk) begin
    operand_x_re <= round_operand(det_rd_data[31:16]);
    operand_x_im <= round_operand(det_rd_data[15:0]);
    operand_r_re <= round_operand(ref_word[31:16]);
    operand_r_im <= round_operand(ref_word[15:0]);
    x_hold[5] <= det_rd_data;
    r_hold[5] <= ref_word;
  end

  // d = x conj(r)
  always_ff @(posedge gclk) begin
    product_ac <= operand_x_re * operand_r_re;
    product_bd <= operand_x_im * operand_r_im;
    product_bc <= operand_x_im * operand_r_re;
    product_ad <= operand_x_re * operand_r_im;
    x_hold[6] <= x_hold[5];
    r_hold[6] <= r_hold[5];
  end

  always_ff @(posedge gclk) begin
    d_re <= D_W'(product_ac) + D_W'(product_bd);
    d_im <= D_W'(product_bc) - D_W'(product_ad);
    x_hold[7] <= x_hold[6];
    r_hold[7] <= r_hold[6];
  end

  always_ff @(posedge gclk) begin
    s_sum <= S_W'(d_re) + S_W'(d_im);
    s_diff <= S_W'(d_re) - S_W'(d_im);
    x_hold[8] <= x_hold[7];
    r_hold[8] <= r_hold[7];
  end

  // pilots are kept 2^(MULT_W - 8) above the soft-bit scale for the angle sums
  assign shift_amount = stage_pilot[8] ? pilot_shift : 5'(soft_shift);
  assign t_sum = $signed({s_sum, 1'b0}) >>> shift_amount;
  assign t_diff = $signed({s_diff, 1'b0}) >>> shift_amount;
  assign q_sum_negative = s_sum[S_W-1] && !stage_pilot[8];
  assign q_diff_negative = s_diff[S_W-1] && !stage_pilot[8];
  assign x8_re = x_hold[8][31:16];
  assign x8_im = x_hold[8][15:0];
  assign r8_re = r_hold[8][31:16];
  assign r8_im = r_hold[8][15:0];

  always_ff @(posedge gclk) begin
    e_sum <= saturate_operand(t_sum);
    e_diff <= saturate_operand(t_diff);
    rq_re_source <= (q_sum_negative == q_diff_negative) ? r8_re : r8_im;
    rq_im_source <= (q_sum_negative == q_diff_negative) ? r8_im : r8_re;
    rq_re_negative <= q_diff_negative;
    rq_im_negative <= q_sum_negative;
    if (q_diff_negative) begin
      diff_re <= 17'(x8_re) + 17'((q_sum_negative == q_diff_negative) ? r8_re : r8_im);
    end else begin
      diff_re <= 17'(x8_re) - 17'((q_sum_negative == q_diff_negative) ? r8_re : r8_im);
    end
    if (q_sum_negative) begin
      diff_im <= 17'(x8_im) + 17'((q_sum_negative == q_diff_negative) ? r8_im : r8_re);
    end else begin
      diff_im <= 17'(x8_im) - 17'((q_sum_negative == q_diff_negative) ? r8_im : r8_re);
    end
    x_hold[9] <= x_hold[8];
  end

  // reference update
  assign step_re = diff_re >>> smooth;
  assign step_im = diff_im >>> smooth;
  assign smooth_re = rq_re_negative ? 16'(step_re) - rq_re_source : 16'(step_re) + rq_re_source;
  assign smooth_im = rq_im_negative ? 16'(step_im) - rq_im_source : 16'(step_im) + rq_im_source;
  assign new_reference = (coherent && !ref_load) ? {smooth_re, smooth_im} : x_hold[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref0_wr_en <= 1'b0;
      ref1_wr_en <= 1'b0;
    end else begin
      ref0_wr_en <= stage_valid[9] && !write_carrier[0] && !acq_abort;
      ref1_wr_en <= stage_valid[9] && write_carrier[0] && !acq_abort;
    end
  end

  always_ff @(posedge gclk) begin
    ref0_wr_addr <= write_carrier[9:1];
    ref1_wr_addr <= write_carrier[9:1];
    ref0_wr_data <= new_reference;
    ref1_wr_data <= new_reference;
  end

  // soft bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= stage_valid[9] && !stage_pilot[9] && !stage_signalling[9] && !ref_load && !acq_abort;
    end
  end

  always_ff @(posedge gclk) begin
    soft_data <= {soft_bit(e_diff), soft_bit(e_sum)};
  end

  // signalling bits, lsb first
  always_ff @(posedge gclk) begin
    if (start) begin
      rx_index <= '0;
    end else if (stage_valid[7] && stage_signalling[7]) begin
      rx_index <= {d_re[D_W-1], rx_index[11:1]};
    end
  end

  // pilot sums
  always_ff @(posedge gclk) begin
    if (start) begin
      cpe_sum_re <= '0;
      cpe_sum_im <= '0;
    end else if (stage_valid[9] && stage_pilot[9] && !ref_load) begin
      cpe_sum_re <= cpe_sum_re + CPE_W'(e_sum);
      cpe_sum_im <= cpe_sum_im + CPE_W'(e_diff);
    end
  end

  // timing pairs, one multiplier over four cycles
  always_ff @(posedge gclk) begin
    if (stage_valid[9] && stage_pilot[9]) begin
      pilot_prev_sum <= e_sum;
      pilot_prev_diff <= e_diff;
    end
    if (stage_valid[9] && stage_pair[9]) begin
      pair_a <= pilot_prev_sum;
      pair_b <= pilot_prev_diff;
      pair_c <= e_sum;
      pair_d <= e_diff;
    end
  end

  always_ff @(posedge gclk) begin
    multiply_left <= (pair_step[0] || pair_step[3]) ? pair_a : pair_b;
    multiply_right <= (pair_step[0] || pair_step[2]) ? pair_c : pair_d;
    pair_product <= multiply_left * multiply_right;
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      timing_sum_re <= '0;
      timing_sum_im <= '0;
    end else if (accumulate_step[0] || accumulate_step[1]) begin
      timing_sum_re <= timing_sum_re + TIMING_W'(pair_product);
    end else if (accumulate_step[2]) begin
      timing_sum_im <= timing_sum_im + TIMING_W'(pair_product);
    end else if (accumulate_step[3]) begin
      timing_sum_im <= timing_sum_im - TIMING_W'(pair_product);
    end
  end

  // pilot angles
  assign cordic_x = (state == CPE) ? ANGLE_IN_W'(timing_sum_re) : ANGLE_IN_W'(cpe_sum_re);
  assign cordic_y = (state == CPE) ? ANGLE_IN_W'(timing_sum_im) : ANGLE_IN_W'(cpe_sum_im);

  cordic_angle u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (cordic_start),
    .cancel (acq_abort),
    .x_in   (cordic_x),
    .y_in   (cordic_y),
    .done   (cordic_done),
    .angle  (cordic_angle_out)
  );

  // the sums hold (1 + j) conj(d), so the common phase is pi/4 minus their angle
  always_ff @(posedge clk) begin
    if (state == CPE && cordic_done) begin
      err_cpe <= 14'd2048 - cordic_angle_out;
    end
    if (state == TIMING && cordic_done) begin
      err_timing <= cordic_angle_out;
    end
  end

  // A symbol ends with its pilot errors. One whose pilots turn by more than the limit against the reference was
  // detected across a timing step, so its decisions and its errors have no meaning. A symbol is good when cp_sync
  // is locked and its pilots agree, and it leaves locked only if its reference was good too: one detected against
  // a symbol whose lap missed, or that the check held (a jump inside that symbol's transform window), is no better.
  // A reference-loading symbol is good when cp_sync is locked as its detection starts.
  assign timing_agrees = err_timing <= TIMING_STEP_LIMIT || err_timing >= 14'd0 - TIMING_STEP_LIMIT;
  assign symbol_good = locked && timing_agrees;
  assign sym_locked = symbol_good && reference_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_good <= 1'b0;
    end else if (start && (sym_ref_load || mode_pending || mode_changed)) begin
      reference_good <= locked;
    end else if (sym_end) begin
      reference_good <= symbol_good;
    end
  end

  // symbol results
  always_ff @(posedge gclk) begin
    if (state == DRAIN && pipeline_empty && !ref_load) begin
      sym_rx_index <= rx_index;
      sym_coherent <= coherent;
    end
  end

  always @(posedge clk) begin
    if (rst_n && (ref0_wr_en && ref0_rd_en)) begin
      assert (ref0_wr_addr != ref0_rd_addr)
      else $error("reference bank 0 read and write meet");
    end
    if (rst_n && (ref1_wr_en && ref1_rd_en)) begin
      assert (ref1_wr_addr != ref1_rd_addr)
      else $error("reference bank 1 read and write meet");
    end
  end

endmodule
