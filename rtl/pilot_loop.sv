module pilot_loop
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acq_active,
  input  logic        lock_pulse,
  input  logic [13:0] lock_angle,

  input  logic        err_valid,
  input  logic [13:0] err_cpe,
  input  logic [13:0] err_timing,

  input  logic [3:0]  cfg_cpe_kp,
  input  logic [3:0]  cfg_cpe_ki,
  input  logic [3:0]  cfg_tim_kp,
  input  logic [3:0]  cfg_tim_ki,

  output logic [23:0] loop_freq,
  output logic [19:0] loop_drift
);

  localparam int FRACTION = 8;
  localparam int CPE_INT_W = 16;
  localparam int TIM_INT_W = 19;
  localparam int CPE_W = CPE_INT_W + FRACTION;
  localparam int TIM_W = TIM_INT_W + FRACTION;

  logic               error_valid;
  logic               step_valid;
  logic signed [13:0] cpe_error;
  logic signed [14:0] timing_error;
  logic signed [CPE_W-1:0] cpe_step;
  logic signed [TIM_W-1:0] timing_step;
  logic signed [13:0] cpe_proportional;
  logic signed [14:0] timing_proportional;
  logic signed [CPE_W-1:0] cpe_integrator;
  logic signed [TIM_W-1:0] timing_integrator;
  logic signed [CPE_W:0] cpe_sum;
  logic signed [TIM_W:0] timing_sum;
  logic signed [13:0] frac;
  logic signed [16:0] cpe_output;
  logic signed [CPE_INT_W-1:0] cpe_integer;
  logic signed [TIM_INT_W-1:0] timing_integer;

  // the timing loop runs on the negated error, because a positive drift moves the window later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      cpe_error <= '0;
      timing_error <= '0;
    end else begin
      error_valid <= err_valid && !acq_active;
      if (err_valid) begin
        cpe_error <= err_cpe;
        timing_error <= -$signed({err_timing[13], err_timing});
      end
    end
  end

  // gains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      cpe_step <= '0;
      timing_step <= '0;
      cpe_proportional <= '0;
      timing_proportional <= '0;
    end else begin
      step_valid <= error_valid;
      if (error_valid) begin
        cpe_step <= CPE_W'($signed({cpe_error, {FRACTION{1'b0}}})) >>> cfg_cpe_ki;
        timing_step <= TIM_W'($signed({timing_error, {FRACTION{1'b0}}})) >>> cfg_tim_ki;
        cpe_proportional <= cpe_error >>> cfg_cpe_kp;
        timing_proportional <= timing_error >>> cfg_tim_kp;
      end
    end
  end

  // integrators, saturating
  assign cpe_sum = (CPE_W + 1)'(cpe_integrator) + (CPE_W + 1)'(cpe_step);
  assign timing_sum = (TIM_W + 1)'(timing_integrator) + (TIM_W + 1)'(timing_step);
  assign cpe_integer = cpe_integrator[CPE_W-1:FRACTION];
  assign timing_integer = timing_integrator[TIM_W-1:FRACTION];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpe_integrator <= '0;
      frac <= '0;
    end else if (lock_pulse) begin
      cpe_integrator <= '0;
      frac <= frac + cpe_integer[13:0] + lock_angle;
    end else if (step_valid) begin
      if (cpe_sum[CPE_W] != cpe_sum[CPE_W-1]) begin
        cpe_integrator <= {cpe_sum[CPE_W], {(CPE_W-1){~cpe_sum[CPE_W]}}};
      end else begin
        cpe_integrator <= cpe_sum[CPE_W-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_integrator <= '0;
    end else if (step_valid) begin
      if (timing_sum[TIM_W] != timing_sum[TIM_W-1]) begin
        timing_integrator <= {timing_sum[TIM_W], {(TIM_W-1){~timing_sum[TIM_W]}}};
      end else begin
        timing_integrator <= timing_sum[TIM_W-1:0];
      end
    end
  end

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpe_output <= '0;
      loop_freq <= '0;
      loop_drift <= '0;
    end else begin
      cpe_output <= 17'(cpe_proportional) + 17'(cpe_integer);
      loop_freq <= 24'(cpe_output) + 24'(frac);
      loop_drift <= 20'(timing_proportional) + 20'(timing_integer);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!$isunknown({cpe_integrator, timing_integrator}))
      else $error("pilot loop integrator unknown");
    end
  end

endmodule
