module cp_sync
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        adc_restart,

  input  logic        cfg_enable,
  input  logic [6:0]  cfg_backoff,
  input  logic [6:0]  cfg_window,
  input  logic [15:0] cfg_lock_threshold,
  input  logic [3:0]  cfg_loss_count,
  input  logic        cfg_acquire,

  input  logic        corr_valid,
  input  logic        corr_real,
  input  logic        corr_track,
  input  logic [10:0] corr_pos,
  input  logic [15:0] corr_i,
  input  logic [15:0] corr_q,

  output logic        acq_restart,
  output logic        count_hold,
  output logic [10:0] lock_swap_pos,
  output logic [6:0]  track_backoff,
  output logic [6:0]  track_window,

  output logic        acq_active,
  output logic        acq_abort,
  output logic        lock_pulse,
  output logic [13:0] lock_angle,
  output logic        locked,
  output logic [15:0] peak_metric,
  output logic [10:0] peak_pos
);

  // operand rounding to MULT_W bits, and product scaling to 16 bits
  localparam int ROUND_SHIFT = 16 - MULT_W;
  localparam int ROUND_HALF = (ROUND_SHIFT > 0) ? (1 << (ROUND_SHIFT - 1)) : 0;
  localparam logic signed [16:0] OPERAND_LIMIT = 17'((1 << (MULT_W - 2)) - 1);
  localparam int PRODUCT_W = 2 * MULT_W;
  localparam int PRODUCT_SHIFT = 2 * MULT_W - 18;
  localparam logic signed [PRODUCT_W-1:0] PRODUCT_HALF = PRODUCT_W'(1) <<< (PRODUCT_SHIFT - 1);
  localparam int LINE_DEPTH = CP_LEN;
  localparam int LINE_SECTIONS = 8;
  localparam int SECTION_DEPTH = LINE_DEPTH / LINE_SECTIONS;
  localparam int SUM_W = 23;
  localparam int METRIC_W = SUM_W;
  localparam int SELECT_W = SUM_W + 2;
  localparam logic [10:0] SEARCH_LAST = 11'(SYMBOL_LEN - 1);
  localparam logic [7:0]  PEAK_AGE = 8'(CP_LEN);
  localparam logic [6:0]  BACKOFF_MIN = 7'd6;
  localparam logic [6:0]  WINDOW_MIN = 7'd5;

  typedef enum logic {
    MODE_ACQUIRE,
    MODE_TRACK
  } mode_t;

  // entry to acquisition
  logic        start_pending;
  logic        enable_q;
  logic        loss;
  logic        entry;

  // operands
  logic signed [MULT_W-1:0] sample_i;
  logic signed [MULT_W-1:0] sample_q;
  logic signed [MULT_W-1:0] delayed_i;
  logic signed [MULT_W-1:0] delayed_q;
  logic signed [MULT_W-1:0] operand_i;
  logic signed [MULT_W-1:0] operand_q;
  logic signed [MULT_W-1:0] partner_i;
  logic signed [MULT_W-1:0] partner_q;
  logic        operand_valid;
  logic        operand_real;
  logic        operand_track;
  logic [10:0] operand_pos;

  // products
  logic        product_valid;
  logic        product_real;
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] square_i;
  logic signed [PRODUCT_W-1:0] square_q;
  logic signed [PRODUCT_W-1:0] partner_square_i;
  logic signed [PRODUCT_W-1:0] partner_square_q;
  logic signed [PRODUCT_W:0]   product_re_full;
  logic signed [PRODUCT_W:0]   product_im_full;
  logic signed [PRODUCT_W:0]   power_full;
  logic signed [PRODUCT_W:0]   partner_power_full;

  logic        scaled_valid;
  logic [LINE_SECTIONS-1:0] line_clk;
  logic        scaled_real;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic [15:0] power;
  logic [15:0] partner_power;
  logic [16:0] pair_power;

  // delay line and moving sum
  logic signed [15:0] section_in_re [LINE_SECTIONS+1];
  logic signed [15:0] section_in_im [LINE_SECTIONS+1];
  logic [15:0] section_in_power [LINE_SECTIONS+1];
  logic [7:0]  line_count;
  logic [7:0]  real_count;
  logic [7:0]  real_count_next;
  logic        delta_valid;
  logic        delta_eligible;
  logic signed [16:0] delta_re;
  logic signed [16:0] delta_im;
  logic signed [16:0] delta_power;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic [SUM_W-1:0] sum_power;
  logic        sum_valid;
  logic        sum_eligible;
  logic        sum_track;
  logic [10:0] sum_pos;

  // reference level
  logic [25:0] energy;
  logic signed [16:0] energy_delta;

  // magnitude
  logic        mag_valid;
  logic [SUM_W-2:0] mag_abs_re;
  logic [SUM_W-2:0] mag_abs_im;
  logic signed [SUM_W-1:0] mag_re;
  logic signed [SUM_W-1:0] mag_im;
  logic [SUM_W-1:0] mag_power;
  logic        order_valid;
  logic [SUM_W-2:0] larger;
  logic [SUM_W-2:0] smaller;
  logic [SUM_W-1:0] order_power;
  logic [SUM_W-1:0] blended;
  logic [SUM_W-1:0] close_magnitude;
  logic        metric_valid;
  logic [METRIC_W-1:0] metric;
  logic signed [SELECT_W-1:0] select;

  // peak search
  mode_t       mode;
  logic [10:0] window_low;
  logic [10:0] window_high;
  logic        acquire_position;
  logic        track_position;
  logic        search_first;
  logic        search_last;
  logic        search_restart;
  logic [10:0] search_count;
  logic        better;
  logic [7:0]  best_age;
  logic [7:0]  best_age_next;
  logic        best_early;
  logic        best_early_next;
  logic        best_old;
  logic [METRIC_W-1:0] best_metric;
  logic signed [SELECT_W-1:0] best_select;
  logic [10:0] best_pos;
  logic signed [SUM_W-1:0] best_re;
  logic signed [SUM_W-1:0] best_im;
  logic        search_end;

  // decision
  logic        deciding;
  logic        decide_track;
  logic [METRIC_W-1:0] decide_metric;
  logic [10:0] decide_pos;
  logic        decide_low;
  logic        decide_high;
  logic        edge_peak;
  logic [16:0] threshold_bits;
  logic [15:0] threshold_level;
  logic [31:0] threshold_product;
  logic signed [SELECT_W-1:0] decide_select;
  logic signed [SELECT_W-1:0] passed_select;
  logic [7:0]  floor_bits;
  logic [22:0] floor_product;
  logic signed [SELECT_W+1:0] floor_margin;
  logic        floor_met;
  logic        angle_done;
  logic [13:0] angle;
  logic        peak_passed;
  logic [3:0]  misses;
  logic [10:0] swap_pos;

  // window limits
  // B is held at 6 or more and W between 5 and B - 1, so the window never reaches f below 0. A narrower
  // window would lose lock on a clean signal, whose peak moves by several samples from lap to lap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_backoff <= 7'd16;
      track_window <= 7'd8;
    end else begin
      track_backoff <= (cfg_backoff < BACKOFF_MIN) ? BACKOFF_MIN : cfg_backoff;
      if (cfg_window < WINDOW_MIN) begin
        track_window <= WINDOW_MIN;
      end else if (cfg_window >= track_backoff) begin
        track_window <= track_backoff - 7'd1;
      end else begin
        track_window <= cfg_window;
      end
    end
  end

  assign window_low = 11'(track_backoff) - 11'd1 - 11'(track_window);
  assign window_high = 11'(track_backoff) - 11'd1 + 11'(track_window);

  // entry: reset, ADC restart, command, loss of lock, receiver disabled
  assign entry = start_pending || adc_restart || cfg_acquire || loss || (enable_q && !cfg_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b1;
      enable_q <= 1'b0;
      acq_abort <= 1'b0;
      acq_restart <= 1'b1;
      count_hold <= 1'b1;
    end else begin
      start_pending <= 1'b0;
      enable_q <= cfg_enable;
      acq_abort <= entry;
      acq_restart <= entry || !cfg_enable;
      count_hold <= !cfg_enable;
    end
  end

  // The interpolator overshoots full scale by up to a quarter, so each rounded operand is held within
  // 2^(MULT_W - 2) - 1, whose square with its partner's still fits a 16-bit product.
  function automatic logic signed [MULT_W-1:0] operand_of(logic [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'($signed(value)) + 17'(ROUND_HALF)) >>> ROUND_SHIFT;
    if (rounded > OPERAND_LIMIT) begin
      return MULT_W'(OPERAND_LIMIT);
    end
    if (rounded < -OPERAND_LIMIT) begin
      return MULT_W'(-OPERAND_LIMIT);
    end
    return MULT_W'(rounded);
  endfunction

  // current sample, rounded and held for its delayed partner
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_i <= operand_of(smp_i);
      sample_q <= operand_of(smp_q);
    end
  end

  assign delayed_i = operand_of(corr_i);
  assign delayed_q = operand_of(corr_q);

  // valid chain up to the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      delta_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (acq_restart) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      delta_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= corr_valid;
      product_valid <= operand_valid;
      scaled_valid <= product_valid;
      delta_valid <= scaled_valid;
      sum_valid <= delta_valid;
    end
  end

  // operands, with a zero partner outside the delay reads
  always_ff @(posedge clk) begin
    if (corr_valid) begin
      operand_i <= sample_i;
      operand_q <= sample_q;
      partner_i <= corr_real ? delayed_i : '0;
      partner_q <= corr_real ? delayed_q : '0;
      operand_real <= corr_real;
      operand_track <= corr_track;
      operand_pos <= corr_pos;
    end
  end

  // r[n] conj(r[n - 1,024]) and |r[n]|^2
  // The rounding half of each scaled sum is folded into one of its products.
  always_ff @(posedge clk) begin
    product_ii <= operand_i * partner_i + PRODUCT_HALF;
    product_qq <= operand_q * partner_q;
    product_qi <= operand_q * partner_i + PRODUCT_HALF;
    product_iq <= operand_i * partner_q;
    square_i <= operand_i * operand_i + PRODUCT_HALF;
    square_q <= operand_q * operand_q;
    partner_square_i <= partner_i * partner_i + PRODUCT_HALF;
    partner_square_q <= partner_q * partner_q;
    product_real <= operand_real;
  end

  assign product_re_full = (PRODUCT_W + 1)'(product_ii) + (PRODUCT_W + 1)'(product_qq);
  assign product_im_full = (PRODUCT_W + 1)'(product_qi) - (PRODUCT_W + 1)'(product_iq);
  assign power_full = (PRODUCT_W + 1)'(square_i) + (PRODUCT_W + 1)'(square_q);
  assign partner_power_full = (PRODUCT_W + 1)'(partner_square_i) + (PRODUCT_W + 1)'(partner_square_q);

  always_ff @(posedge clk) begin
    scaled_re <= 16'(product_re_full >>> PRODUCT_SHIFT);
    scaled_im <= 16'(product_im_full >>> PRODUCT_SHIFT);
    power <= 16'(power_full >>> PRODUCT_SHIFT);
    partner_power <= 16'(partner_power_full >>> PRODUCT_SHIFT);
    scaled_real <= product_real;
  end

  // product and power delay line
  // The line is never cleared. Its tail is subtracted only once 128 products have entered since the last
  // entry to acquisition, which is the same as clearing it, without a clear on 6,144 flops.
  // The line shifts once a sample, so its 6,144 flops run on gated clocks rather than behind enables.
  // One gate for each section of the line keeps every gated branch of the clock tree shallow.
  assign pair_power = 17'(power) + 17'(partner_power);
  assign section_in_re[0] = scaled_re;
  assign section_in_im[0] = scaled_im;
  assign section_in_power[0] = pair_power[16:1];

  for (genvar section = 0; section < LINE_SECTIONS; section++) begin : g_line
    logic signed [15:0] line_re [SECTION_DEPTH];
    logic signed [15:0] line_im [SECTION_DEPTH];
    logic [15:0] line_power [SECTION_DEPTH];

    trd_clock_gate u_line_gate (
      .clk     (clk),
      .enable  (scaled_valid),
      .scan_en (scan_en),
      .gclk    (line_clk[section])
    );

    always_ff @(posedge line_clk[section]) begin
      line_re[0] <= section_in_re[section];
      line_im[0] <= section_in_im[section];
      line_power[0] <= section_in_power[section];
      for (int k = 1; k < SECTION_DEPTH; k++) begin
        line_re[k] <= line_re[k-1];
        line_im[k] <= line_im[k-1];
        line_power[k] <= line_power[k-1];
      end
    end

    assign section_in_re[section+1] = line_re[SECTION_DEPTH-1];
    assign section_in_im[section+1] = line_im[SECTION_DEPTH-1];
    assign section_in_power[section+1] = line_power[SECTION_DEPTH-1];
  end

  assign real_count_next = real_count + 8'(scaled_real && !real_count[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 8'd0;
      real_count <= 8'd0;
    end else if (acq_restart) begin
      line_count <= 8'd0;
      real_count <= 8'd0;
    end else if (scaled_valid) begin
      line_count <= line_count + 8'(!line_count[7]);
      real_count <= real_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      delta_re <= 17'(scaled_re) - (line_count[7] ? 17'(section_in_re[LINE_SECTIONS]) : 17'sd0);
      delta_im <= 17'(scaled_im) - (line_count[7] ? 17'(section_in_im[LINE_SECTIONS]) : 17'sd0);
      delta_power <= 17'(section_in_power[0]) - (line_count[7] ? 17'(section_in_power[LINE_SECTIONS]) : 17'd0);
      delta_eligible <= real_count_next[7];
      energy_delta <= 17'(power) - 17'(energy[25:10]);
    end
  end

  // moving sums, the single-cycle loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_power <= '0;
    end else if (acq_restart) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_power <= '0;
    end else if (delta_valid) begin
      sum_re <= sum_re + SUM_W'(delta_re);
      sum_im <= sum_im + SUM_W'(delta_im);
      sum_power <= sum_power + SUM_W'(delta_power);
    end
  end

  // Samples come at most one in four cycles, so the operand stage still holds this sample's position here.
  always_ff @(posedge clk) begin
    if (delta_valid) begin
      sum_eligible <= delta_eligible;
      sum_track <= operand_track;
      sum_pos <= operand_pos;
    end
  end

  // leaky average of |r|^2 over 1,024 samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (delta_valid) begin
      energy <= energy + 26'($signed(energy_delta));
    end
  end

  // magnitude, max + min / 2, and the selection metric
  // A peak is chosen by |S| less the mean power of both windows, which on a clean signal is largest exactly at
  // the symbol's end, where |S| alone is flat over several samples. |S| is taken there as the larger of max and
  // 7/8 max + min / 2, within 3% at any angle, since an error of the magnitude scales the power term against it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      order_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else if (acq_restart) begin
      mag_valid <= 1'b0;
      order_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      mag_valid <= sum_valid;
      order_valid <= mag_valid;
      metric_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    mag_abs_re <= (SUM_W - 1)'(sum_re[SUM_W-2:0] ^ {(SUM_W - 1){sum_re[SUM_W-1]}});
    mag_abs_im <= (SUM_W - 1)'(sum_im[SUM_W-2:0] ^ {(SUM_W - 1){sum_im[SUM_W-1]}});
    if (sum_valid) begin
      mag_re <= sum_re;
      mag_im <= sum_im;
    end
    mag_power <= sum_power;
    larger <= (mag_abs_re >= mag_abs_im) ? mag_abs_re : mag_abs_im;
    smaller <= (mag_abs_re >= mag_abs_im) ? mag_abs_im : mag_abs_re;
    order_power <= mag_power;
    metric <= METRIC_W'(larger) + METRIC_W'(smaller >> 1);
    select <= $signed({2'b00, close_magnitude}) - $signed({2'b00, order_power});
  end

  assign blended = SUM_W'(larger) - SUM_W'(larger >> 3) + SUM_W'(smaller >> 1);
  assign close_magnitude = (blended > SUM_W'(larger)) ? blended : SUM_W'(larger);

  // peak search: at least 1,152 positions in acquisition, the window around B - 1 in tracking
  // An acquisition peak counts only with 128 searched positions on each side of it. One among the first 128 may
  // be the falling side of an earlier symbol end, so the search starts again once 128 positions have followed it.
  assign acquire_position = metric_valid && mode == MODE_ACQUIRE && sum_eligible && !deciding;
  assign track_position = metric_valid && mode == MODE_TRACK && sum_track && sum_pos >= window_low
                          && sum_pos <= window_high;
  assign search_first = acquire_position ? (search_count == 11'd0) : (sum_pos == window_low);
  assign better = search_first || select > best_select;
  assign best_age_next = better ? 8'd0 : best_age + 8'(best_age != PEAK_AGE);
  assign best_early_next = better ? search_count < 11'(CP_LEN) : best_early;
  assign best_old = best_age_next == PEAK_AGE;
  assign search_last = acquire_position ? (search_count == SEARCH_LAST && best_old) : (sum_pos == window_high);
  assign search_restart = acquire_position && best_early_next && best_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_count <= 11'd0;
      search_end <= 1'b0;
      best_age <= 8'd0;
      best_early <= 1'b0;
    end else begin
      search_end <= 1'b0;
      if (acq_restart || lock_pulse) begin
        search_count <= 11'd0;
      end else if (acquire_position || track_position) begin
        if (search_last || search_restart) begin
          search_count <= 11'd0;
        end else if (search_count != SEARCH_LAST) begin
          search_count <= search_count + 11'd1;
        end
        search_end <= search_last;
      end
      if (acquire_position) begin
        best_age <= best_age_next;
        best_early <= best_early_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((acquire_position || track_position) && better) begin
      best_metric <= metric;
      best_select <= select;
      best_pos <= sum_pos;
      best_re <= mag_re;
      best_im <= mag_im;
    end
  end

  // decision: threshold test by shift and add, and the peak angle
  // The threshold is shifted out above a marker bit, so the multiply stops by itself after 16 steps.
  cordic_vector #(
    .IN_W (SUM_W)
  ) u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (search_end),
    .x_in  (best_re),
    .y_in  (best_im),
    .done  (angle_done),
    .angle (angle)
  );

  always_ff @(posedge clk) begin
    if (search_end) begin
      decide_metric <= best_metric;
      decide_pos <= best_pos;
      decide_low <= best_pos == window_low;
      decide_high <= best_pos == window_high;
      decide_track <= mode == MODE_TRACK;
      threshold_bits <= {cfg_lock_threshold, 1'b1};
      threshold_level <= energy[25:10];
      threshold_product <= '0;
      decide_select <= best_select;
      floor_bits <= {track_window + 7'd4, 1'b1};
      floor_product <= '0;
    end else begin
      if (threshold_bits != 17'h10000) begin
        threshold_bits <= {threshold_bits[15:0], 1'b0};
        threshold_product <= {threshold_product[30:0], 1'b0} + (threshold_bits[16] ? 32'(threshold_level) : 32'd0);
      end
      if (floor_bits != 8'h80) begin
        floor_bits <= {floor_bits[6:0], 1'b0};
        floor_product <= {floor_product[21:0], 1'b0} + (floor_bits[7] ? 23'(threshold_level) : 23'd0);
      end
    end
  end

  // A tracked peak on either edge of the window misses, so that the loops hold from the first lap after a slip.
  assign edge_peak = decide_track && (decide_low || decide_high);

  // A tracked peak whose M lies more than (W + 4) E below that of the last peak that passed misses too. Sums that
  // straddle a timing jump lose more matching products than an echo shorter than W takes, wherever the peak lies.
  assign floor_margin = (SELECT_W + 2)'(decide_select) - (SELECT_W + 2)'(passed_select)
                        + (SELECT_W + 2)'(floor_product);
  assign floor_met = !decide_track || !floor_margin[SELECT_W+1];

  // |S| >= LOCK_THRESHOLD / 256 x 128 E, as 2 |S| >= LOCK_THRESHOLD x E
  assign peak_passed = {8'd0, decide_metric, 1'b0} >= threshold_product && !edge_peak && floor_met;
  assign swap_pos = (decide_pos >= 11'(track_backoff)) ? decide_pos - 11'(track_backoff)
                    : decide_pos + 11'(SYMBOL_LEN) - 11'(track_backoff);

  // acquisition and tracking state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_ACQUIRE;
      deciding <= 1'b0;
      acq_active <= 1'b1;
      lock_pulse <= 1'b0;
      lock_angle <= 14'd0;
      lock_swap_pos <= 11'd0;
      locked <= 1'b0;
      loss <= 1'b0;
      misses <= 4'd0;
      peak_metric <= 16'd0;
      peak_pos <= 11'd0;
      passed_select <= '0;
    end else begin
      lock_pulse <= 1'b0;
      loss <= 1'b0;
      if (acq_restart) begin
        mode <= MODE_ACQUIRE;
        deciding <= 1'b0;
        acq_active <= 1'b1;
        locked <= 1'b0;
        misses <= 4'd0;
      end else begin
        if (search_end) begin
          deciding <= 1'b1;
        end
        if (angle_done && deciding) begin
          deciding <= 1'b0;
          peak_metric <= (decide_metric[METRIC_W-1:4] > (METRIC_W - 4)'(16'hffff)) ? 16'hffff
                         : 16'(decide_metric[METRIC_W-1:4]);
          peak_pos <= decide_pos;
          if (peak_passed) begin
            passed_select <= decide_select;
          end
          if (!decide_track) begin
            if (peak_passed) begin
              mode <= MODE_TRACK;
              acq_active <= 1'b0;
              lock_pulse <= 1'b1;
              lock_angle <= angle;
              lock_swap_pos <= swap_pos;
            end
          end else begin
            if (peak_passed) begin
              locked <= 1'b1;
              misses <= 4'd0;
            end else begin
              locked <= 1'b0;
              misses <= misses + 4'd1;
              loss <= (5'(misses) + 5'd1 >= 5'(cfg_loss_count));
            end
          end
        end
      end
    end
  end

  // sample spacing that the position hold above relies on
  assert property (@(posedge clk) disable iff (!rst_n) smp_valid |-> !($past(smp_valid) || $past(smp_valid, 2)
                                                                      || $past(smp_valid, 3)))
  else $error("samples closer than four cycles");

endmodule
