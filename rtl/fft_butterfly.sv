module fft_butterfly
  import trd_pkg::*;
(
  input  logic              clk,
  input  logic [31:0]       top_data,
  input  logic [31:0]       bottom_data,
  input  logic [MULT_W-1:0] twiddle_cos,
  input  logic [MULT_W-1:0] twiddle_sin,
  output logic [31:0]       sum_data,
  output logic [31:0]       product_data
);

  localparam int PRODUCT_W = MULT_W + 17;

  // half of the twiddle's scale, for rounding the halved product
  localparam logic signed [PRODUCT_W-1:0] PRODUCT_HALF = PRODUCT_W'(1) <<< (MULT_W - 1);

  logic signed [15:0] top_i;
  logic signed [15:0] top_q;
  logic signed [15:0] bottom_i;
  logic signed [15:0] bottom_q;

  logic signed [16:0] add_i;
  logic signed [16:0] add_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [MULT_W-1:0] cos_operand;
  logic signed [MULT_W-1:0] sin_operand;

  logic signed [15:0] half_i;
  logic signed [15:0] half_q;
  logic signed [PRODUCT_W-1:0] product_ic;
  logic signed [PRODUCT_W-1:0] product_qs;
  logic signed [PRODUCT_W-1:0] product_qc;
  logic signed [PRODUCT_W-1:0] product_is;

  logic signed [PRODUCT_W-1:0] rotated_i;
  logic signed [PRODUCT_W-1:0] rotated_q;

  // the twiddle inputs are registers of the caller, in step with the difference
  assign cos_operand = twiddle_cos;
  assign sin_operand = twiddle_sin;

  assign top_i = top_data[31:16];
  assign top_q = top_data[15:0];
  assign bottom_i = bottom_data[31:16];
  assign bottom_q = bottom_data[15:0];

  // sum and difference
  always_ff @(posedge clk) begin
    add_i <= 17'(top_i) + 17'(bottom_i);
    add_q <= 17'(top_q) + 17'(bottom_q);
    diff_i <= 17'(top_i) - 17'(bottom_i);
    diff_q <= 17'(top_q) - 17'(bottom_q);
  end

  // halved sum and twiddle products
  // The rounding half of each rotated sum rides on one of its products.
  always_ff @(posedge clk) begin
    half_i <= 16'((add_i + 17'sd1) >>> 1);
    half_q <= 16'((add_q + 17'sd1) >>> 1);
    product_ic <= PRODUCT_W'(diff_i) * PRODUCT_W'(cos_operand) + PRODUCT_HALF;
    product_qs <= PRODUCT_W'(diff_q) * PRODUCT_W'(sin_operand);
    product_qc <= PRODUCT_W'(diff_q) * PRODUCT_W'(cos_operand) + PRODUCT_HALF;
    product_is <= PRODUCT_W'(diff_i) * PRODUCT_W'(sin_operand);
  end

  // (a - b)(cos - j sin) / 2, rounded
  assign rotated_i = product_ic + product_qs;
  assign rotated_q = product_qc - product_is;

  assign sum_data = {half_i, half_q};
  assign product_data = {rotated_i[MULT_W+15:MULT_W], rotated_q[MULT_W+15:MULT_W]};

endmodule
