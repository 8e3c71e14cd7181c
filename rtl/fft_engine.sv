module fft_engine
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acq_restart,
  input  logic        fft_start,
  output logic        fft_done,
  output logic        fft_rd_en,
  output logic [9:0]  fft_rd_top,
  output logic [9:0]  fft_rd_bottom,
  input  logic [31:0] fft_rd_top_data,
  input  logic [31:0] fft_rd_bottom_data,
  output logic        fft_wr_en,
  output logic [9:0]  fft_wr_top,
  output logic [9:0]  fft_wr_bottom,
  output logic [31:0] fft_wr_top_data,
  output logic [31:0] fft_wr_bottom_data,
  output logic [12:0] transform_cycles
);

  // a stage issues 512 reads, then waits for its last write-back
  localparam int WRITE_DELAY = 6;
  localparam logic [9:0] STAGE_LAST = 10'(512 + WRITE_DELAY - 1);
  // two more cycles in the last stage, so that the first detector read comes after the last write
  localparam logic [9:0] TRANSFORM_LAST = 10'(512 + WRITE_DELAY + 1);

  logic        running;
  logic [3:0]  stage;
  logic [9:0]  count;
  logic [12:0] cycle_count;
  logic        stage_end;
  logic        transform_end;

  logic [8:0]  pair_mask;
  logic [9:0]  pair_span;
  logic [9:0]  issue_top;

  logic [WRITE_DELAY-1:0] write_valid;
  logic [9:0]  write_top [WRITE_DELAY];
  logic [9:0]  write_bottom [WRITE_DELAY];

  logic        gated_clk;

  logic [8:0]  twiddle_exponent;
  logic [8:0]  sin_index;
  logic [8:0]  cos_index;
  logic        cos_negative;
  logic [8:0]  sin_index_q;
  logic [8:0]  cos_index_q;
  logic        cos_negative_index;
  logic        cos_negative_entry;
  logic [MULT_W-2:0] sin_entry;
  logic [MULT_W-2:0] cos_entry;
  logic [MULT_W-2:0] sin_magnitude;
  logic [MULT_W-2:0] cos_magnitude;
  logic [MULT_W-1:0] twiddle_cos;
  logic [MULT_W-1:0] twiddle_sin;

  logic [31:0] sum_data;
  logic [31:0] product_data;

  // stage and butterfly counters
  assign stage_end = (count == STAGE_LAST) && (stage != 4'd9);
  assign transform_end = (count == TRANSFORM_LAST) && (stage == 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage <= 4'd0;
      count <= 10'd0;
      cycle_count <= 13'd0;
      fft_done <= 1'b0;
      transform_cycles <= 13'd0;
    end else begin
      fft_done <= 1'b0;
      if (acq_restart) begin
        running <= 1'b0;
      end else if (fft_start) begin
        running <= 1'b1;
        stage <= 4'd0;
        count <= 10'd0;
        cycle_count <= 13'd1;
      end else if (running) begin
        cycle_count <= cycle_count + 13'd1;
        count <= count + 10'd1;
        if (stage_end) begin
          stage <= stage + 4'd1;
          count <= 10'd0;
        end
        if (transform_end) begin
          running <= 1'b0;
          fft_done <= 1'b1;
          transform_cycles <= cycle_count;
        end
      end
    end
  end

  // pair addresses: a zero inserted into the butterfly number at the span bit
  assign pair_mask = 9'h1ff >> stage;
  assign pair_span = {1'b0, pair_mask} + 10'd1;
  assign issue_top = {count[8:0] & ~pair_mask, 1'b0} | {1'b0, count[8:0] & pair_mask};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_rd_en <= 1'b0;
    end else begin
      fft_rd_en <= running && !count[9] && !acq_restart;
    end
  end

  always_ff @(posedge clk) begin
    fft_rd_top <= issue_top;
    fft_rd_bottom <= issue_top | pair_span;
  end

  // write-back follows the read by a fixed delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else if (acq_restart) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[WRITE_DELAY-2:0], fft_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    write_top[0] <= fft_rd_top;
    write_bottom[0] <= fft_rd_bottom;
    for (int k = 1; k < WRITE_DELAY; k++) begin
      write_top[k] <= write_top[k-1];
      write_bottom[k] <= write_bottom[k-1];
    end
  end

  assign fft_wr_en = write_valid[WRITE_DELAY-1];
  assign fft_wr_top = write_top[WRITE_DELAY-1];
  assign fft_wr_bottom = write_bottom[WRITE_DELAY-1];

  // datapath clock
  trd_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (running),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // twiddle pipeline, ready with the difference as multiplier operand
  // exponent (k << stage), quarter-wave indices, table, sign
  assign sin_index = twiddle_exponent[8] ? -twiddle_exponent : twiddle_exponent;
  assign cos_index = twiddle_exponent[8] ? twiddle_exponent - 9'd256 : 9'd256 - twiddle_exponent;
  assign cos_negative = twiddle_exponent > 9'd256;

  fft_twiddle_rom u_sin_rom (
    .index (sin_index_q),
    .value (sin_entry)
  );

  fft_twiddle_rom u_cos_rom (
    .index (cos_index_q),
    .value (cos_entry)
  );

  always_ff @(posedge gated_clk) begin
    twiddle_exponent <= (write_top[0][8:0] & pair_mask) << stage;
    sin_index_q <= sin_index;
    cos_index_q <= cos_index;
    cos_negative_index <= cos_negative;
    sin_magnitude <= sin_entry;
    cos_magnitude <= cos_entry;
    cos_negative_entry <= cos_negative_index;
    twiddle_sin <= {1'b0, sin_magnitude};
    twiddle_cos <= cos_negative_entry ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  end

  fft_butterfly u_butterfly (
    .clk          (gated_clk),
    .top_data     (fft_rd_top_data),
    .bottom_data  (fft_rd_bottom_data),
    .twiddle_cos  (twiddle_cos),
    .twiddle_sin  (twiddle_sin),
    .sum_data     (sum_data),
    .product_data (product_data)
  );

  assign fft_wr_top_data = sum_data;
  assign fft_wr_bottom_data = product_data;

  assert property (@(posedge clk) disable iff (!rst_n) fft_start |-> !running)
  else $error("transform started while one runs");

endmodule
