module nco_mixer
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rd_en,
  input  logic [23:0] fifo_data,
  input  logic [23:0] cfg_nco_start,
  input  logic [23:0] loop_freq,
  output logic        mix_valid,
  output logic [15:0] mix_i,
  output logic [15:0] mix_q
);

  localparam int TABLE_BITS = 8;
  localparam int TABLE_SIZE = 1 << TABLE_BITS;
  localparam int MAG_W = MULT_W - 1;
  localparam int PROD_W = 12 + MULT_W;
  localparam int SHIFT = MULT_W - 4;
  localparam int KEEP_W = PROD_W - SHIFT + 1;

  // quarter-wave sine at the centres of the table steps, so both ends of the quarter mirror cleanly
  function automatic logic [MAG_W-1:0] sine_entry(input int k);
    longint one;
    longint pi;
    longint x;
    longint x2;
    longint r;
    longint amplitude;
    one = 64'sd1 << 30;
    pi = 64'sd3373259426;
    x = (pi * (2 * k + 1)) / (4 * TABLE_SIZE);
    x2 = (x * x) >>> 30;
    r = one;
    for (int n = 7; n >= 1; n--) begin
      r = one - ((x2 * r) >>> 30) / (2 * n * (2 * n + 1));
    end
    r = (x * r) >>> 30;
    amplitude = (64'sd1 << (MULT_W - 1)) - 1;
    return MAG_W'((r * amplitude + (64'sd1 << 29)) >>> 30);
  endfunction

  function automatic logic [TABLE_SIZE*MAG_W-1:0] sine_table();
    logic [TABLE_SIZE*MAG_W-1:0] table_bits;
    for (int k = 0; k < TABLE_SIZE; k++) begin
      table_bits[k*MAG_W +: MAG_W] = sine_entry(k);
    end
    return table_bits;
  endfunction

  localparam logic [TABLE_SIZE*MAG_W-1:0] SINE = sine_table();

  logic [23:0]               loop_freq_q;
  logic [23:0]               freq_q;
  logic [23:0]               phase_q;
  logic                      valid_a;
  logic [9:0]                phase_a;
  logic signed [11:0]        sample_i_a;
  logic signed [11:0]        sample_q_a;
  logic [TABLE_BITS-1:0]     sin_index;
  logic [TABLE_BITS-1:0]     cos_index;
  logic                      valid_b;
  logic [MAG_W-1:0]          lut_sin_mag;
  logic [MAG_W-1:0]          lut_cos_mag;
  logic                      lut_sin_neg;
  logic                      lut_cos_neg;
  logic signed [11:0]        sample_i_b;
  logic signed [11:0]        sample_q_b;
  logic                      valid_c;
  logic signed [MULT_W-1:0]  sin_c;
  logic signed [MULT_W-1:0]  cos_c;
  logic signed [11:0]        sample_i_c;
  logic signed [11:0]        sample_q_c;
  logic                      valid_d;
  logic signed [PROD_W-1:0]  i_cos_d;
  logic signed [PROD_W-1:0]  q_sin_d;
  logic signed [PROD_W-1:0]  q_cos_d;
  logic signed [PROD_W-1:0]  i_sin_d;
  logic signed [PROD_W-1:0]  sum_i;
  logic signed [PROD_W-1:0]  sum_q;
  logic                      valid_e;
  logic signed [KEEP_W-1:0]  sum_i_e;
  logic signed [KEEP_W-1:0]  sum_q_e;
  logic                      valid_f;
  logic [15:0]               mix_i_f;
  logic [15:0]               mix_q_f;

  // frequency word, loop term registered on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_freq_q <= '0;
      freq_q <= '0;
    end else begin
      loop_freq_q <= loop_freq;
      freq_q <= cfg_nco_start + loop_freq_q;
    end
  end

  // phase accumulator, advanced once per sample read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (fifo_rd_en) begin
      phase_q <= phase_q + freq_q;
    end
  end

  // sample capture with its phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
    end else begin
      valid_a <= fifo_rd_en;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd_en) begin
      phase_a <= phase_q[23:14];
      sample_i_a <= fifo_data[23:12];
      sample_q_a <= fifo_data[11:0];
    end
  end

  // table lookup; cos is sin one quadrant on
  assign sin_index = phase_a[8] ? ~phase_a[7:0] : phase_a[7:0];
  assign cos_index = phase_a[8] ? phase_a[7:0] : ~phase_a[7:0];

  always_ff @(posedge clk) begin
    lut_sin_mag <= SINE[sin_index*MAG_W +: MAG_W];
    lut_cos_mag <= SINE[cos_index*MAG_W +: MAG_W];
    lut_sin_neg <= phase_a[9];
    lut_cos_neg <= phase_a[9] ^ phase_a[8];
    sample_i_b <= sample_i_a;
    sample_q_b <= sample_q_a;
  end

  // multiplier operands
  always_ff @(posedge clk) begin
    if (lut_sin_neg) begin
      sin_c <= -$signed({1'b0, lut_sin_mag});
    end else begin
      sin_c <= $signed({1'b0, lut_sin_mag});
    end
    if (lut_cos_neg) begin
      cos_c <= -$signed({1'b0, lut_cos_mag});
    end else begin
      cos_c <= $signed({1'b0, lut_cos_mag});
    end
    sample_i_c <= sample_i_b;
    sample_q_c <= sample_q_b;
  end

  // products
  always_ff @(posedge clk) begin
    i_cos_d <= sample_i_c * cos_c;
    q_sin_d <= sample_q_c * sin_c;
    q_cos_d <= sample_q_c * cos_c;
    i_sin_d <= sample_i_c * sin_c;
  end

  // (i + jq)(cos - j sin); the magnitude stays below 2^(PROD_W-1), so the sums cannot wrap
  assign sum_i = i_cos_d + q_sin_d;
  assign sum_q = q_cos_d - i_sin_d;

  always_ff @(posedge clk) begin
    sum_i_e <= sum_i[PROD_W-1:SHIFT-1];
    sum_q_e <= sum_q[PROD_W-1:SHIFT-1];
  end

  // scale to 8 times the ADC value, rounding half up
  always_ff @(posedge clk) begin
    if (valid_e) begin
      mix_i_f <= sum_i_e[KEEP_W-1:1] + 16'(sum_i_e[0]);
      mix_q_f <= sum_q_e[KEEP_W-1:1] + 16'(sum_q_e[0]);
    end
  end

  assign mix_valid = valid_f;
  assign mix_i = mix_i_f;
  assign mix_q = mix_q_f;

endmodule
