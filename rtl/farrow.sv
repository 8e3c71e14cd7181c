module farrow
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_avail,
  output logic        fifo_rd_en,
  input  logic        mix_valid,
  input  logic [15:0] mix_i,
  input  logic [15:0] mix_q,
  input  logic [19:0] cfg_farrow_drift,
  input  logic [19:0] loop_drift,
  output logic        smp_valid,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q
);

  localparam int F = MULT_W - 1;
  localparam int K_W = 20;
  localparam int H_W = 21;
  localparam int P_W = H_W + MULT_W;
  localparam int SPACING = 6;
  localparam int TICK_DEPTH = 14;
  localparam int DEPTH = 16;
  localparam int Y6_W = 20;

  logic [19:0]               loop_drift_q;
  logic [19:0]               drift_q;
  logic [19:0]               accumulator_q;
  logic [21:0]               sum;
  logic                      drop;
  logic                      stuff;
  logic                      tick;
  logic [2:0]                tick_wait;
  logic                      tick_ready;
  logic                      mu_valid_q;
  logic                      mu_output_q;
  logic [F-1:0]              mu_tick_q;
  logic [TICK_DEPTH:2]       tick_pipe;
  logic [DEPTH:2]            output_pipe;
  logic [F-1:0]              held_mu;
  logic [F-1:0]              step_mu;
  logic signed [15:0]        line [2][4];
  logic signed [15:0]        mix [2];
  logic signed [15:0]        y [2];
  logic                      smp_valid_q;

  // drift, loop term registered on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_drift_q <= '0;
      drift_q <= '0;
    end else begin
      loop_drift_q <= loop_drift;
      drift_q <= cfg_farrow_drift + loop_drift_q;
    end
  end

  // fractional-delay accumulator and drop/stuff decision
  assign sum = {2'b00, accumulator_q} + {{2{drift_q[19]}}, drift_q};
  assign drop = !sum[21] && sum[20];
  assign stuff = sum[21];
  assign tick = fifo_avail && tick_ready;
  assign fifo_rd_en = tick && !stuff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
    end else if (tick) begin
      accumulator_q <= sum[19:0];
    end
  end

  // ticks at least SPACING cycles apart, so one multiplier per rail serves the three Horner steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_wait <= '0;
      tick_ready <= 1'b1;
    end else if (tick) begin
      tick_wait <= 3'(SPACING - 1);
      tick_ready <= 1'b0;
    end else if (tick_wait != 3'd0) begin
      tick_wait <= tick_wait - 3'd1;
      tick_ready <= (tick_wait == 3'd1);
    end
  end

  // decision registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_valid_q <= 1'b0;
      mu_output_q <= 1'b0;
    end else begin
      mu_valid_q <= tick;
      mu_output_q <= tick && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      mu_tick_q <= sum[19:20-F];
    end
  end

  // tick stages: bit k is the tick of k cycles ago, after the decision registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pipe <= '0;
      output_pipe <= '0;
    end else begin
      tick_pipe <= {tick_pipe[TICK_DEPTH-1:2], mu_valid_q};
      output_pipe <= {output_pipe[DEPTH-1:2], mu_output_q};
    end
  end

  // A tick's mu and coefficients are held in registers that load at fixed stages. Ticks are at least six
  // cycles apart, so each register holds its value for the six cycles after its load.
  always_ff @(posedge clk) begin
    if (tick_pipe[4]) begin
      held_mu <= mu_tick_q;
    end
    if (tick_pipe[8]) begin
      step_mu <= held_mu;
    end
  end

  // four-sample delay line per rail, written a fixed latency after each read
  assign mix[0] = mix_i;
  assign mix[1] = mix_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 4; k++) begin
          line[r][k] <= '0;
        end
      end
    end else if (mix_valid) begin
      for (int r = 0; r < 2; r++) begin
        line[r][0] <= mix[r];
        for (int k = 1; k < 4; k++) begin
          line[r][k] <= line[r][k-1];
        end
      end
    end
  end

  // cubic Lagrange through x[n-3..n] at x[n-2] + mu, by Horner's rule on six times the coefficients,
  // 6y = 6b + mu (k1 + mu (k2 + mu k3)), then y = 6y * 87381 / 2^19
  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic signed [15:0]      a;
    logic signed [15:0]      b;
    logic signed [15:0]      c;
    logic signed [15:0]      d;
    logic signed [16:0]      d_minus_a;
    logic signed [16:0]      b_minus_c;
    logic signed [18:0]      a_plus_c_minus_2b;
    logic signed [17:0]      twice_c_minus_b;
    logic signed [17:0]      twice_a_plus_d;
    logic signed [15:0]      b_p1;
    logic signed [K_W-1:0]   k2_q;
    logic signed [K_W-1:0]   k1_q;
    logic signed [K_W-1:0]   k0_q;
    logic signed [H_W-1:0]   operand;
    logic signed [P_W-1:0]   product;
    logic signed [K_W-1:0]   addend;
    logic signed [H_W-1:0]   horner;
    logic signed [Y6_W-1:0]  sixfold;
    logic signed [Y6_W+6:0]  times_85;
    logic signed [Y6_W+17:0] times_87381;

    assign a = line[r][3];
    assign b = line[r][2];
    assign c = line[r][1];
    assign d = line[r][0];

    always_ff @(posedge clk) begin
      if (tick_pipe[7]) begin
        d_minus_a <= 17'(d) - 17'(a);
        b_minus_c <= 17'(b) - 17'(c);
        a_plus_c_minus_2b <= 19'(a) + 19'(c) - (19'(b) <<< 1);
        twice_c_minus_b <= (18'(c) <<< 1) - 18'(b);
        twice_a_plus_d <= (18'(a) <<< 1) + 18'(d);
        b_p1 <= b;
      end
    end

    always_ff @(posedge clk) begin
      if (tick_pipe[8]) begin
        k2_q <= K_W'(a_plus_c_minus_2b) + (K_W'(a_plus_c_minus_2b) <<< 1);
        k1_q <= K_W'(twice_c_minus_b) + (K_W'(twice_c_minus_b) <<< 1) - K_W'(twice_a_plus_d);
        k0_q <= (K_W'(b_p1) <<< 2) + (K_W'(b_p1) <<< 1);
      end
    end

    // Horner steps: products in cycles 9, 11 and 13 after the tick, sums in 10, 12 and 14
    always_comb begin
      if (tick_pipe[10]) begin
        addend = k2_q;
      end else if (tick_pipe[12]) begin
        addend = k1_q;
      end else begin
        addend = k0_q;
      end
    end

    assign horner = H_W'(addend) + $signed(product[F+H_W-1:F]) + H_W'(product[F-1]);

    // k3 is the first multiplier operand
    always_ff @(posedge clk) begin
      if (tick_pipe[8]) begin
        operand <= H_W'(d_minus_a) + H_W'(b_minus_c) + (H_W'(b_minus_c) <<< 1);
      end else if (tick_pipe[10] || tick_pipe[12]) begin
        operand <= horner;
      end
      product <= P_W'(operand) * P_W'($signed({1'b0, step_mu}));
      if (tick_pipe[14]) begin
        sixfold <= Y6_W'(horner);
      end
    end

    // divide by six, rounding half up
    always_ff @(posedge clk) begin
      times_85 <= ((Y6_W+7)'(sixfold) <<< 6) + ((Y6_W+7)'(sixfold) <<< 4) + ((Y6_W+7)'(sixfold) <<< 2)
                  + (Y6_W+7)'(sixfold);
    end

    assign times_87381 = ((Y6_W+18)'(times_85) <<< 10) + ((Y6_W+18)'(times_85) <<< 2) + (Y6_W+18)'(sixfold)
                         + (Y6_W+18)'(262144);

    always_ff @(posedge clk) begin
      if (output_pipe[DEPTH]) begin
        y[r] <= times_87381[Y6_W+14:19];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= output_pipe[DEPTH];
    end
  end

  assign smp_valid = smp_valid_q;
  assign smp_i = y[0];
  assign smp_q = y[1];

  always @(posedge clk) begin
    assert (!mix_valid || tick_pipe[6])
    else $error("mixer output without a read six cycles earlier");
  end

endmodule
