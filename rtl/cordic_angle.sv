module cordic_angle
  import trd_pkg::*;
#(
  parameter int IN_W = 2 * MULT_W + 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   cancel,
  input  logic signed [IN_W-1:0] x_in,
  input  logic signed [IN_W-1:0] y_in,
  output logic                   done,
  output logic [13:0]            angle
);

  localparam int WORK_W = 20;
  localparam int ITERATIONS = 14;
  localparam int ANGLE_W = 16;

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE
  } state_t;

  state_t                    state;
  logic [5:0]                left_shifts;
  logic [3:0]                step;
  logic signed [IN_W-1:0]    norm_x;
  logic signed [IN_W-1:0]    norm_y;
  logic signed [WORK_W-1:0]  work_x;
  logic signed [WORK_W-1:0]  work_y;
  logic signed [ANGLE_W-1:0] work_z;
  logic signed [WORK_W-1:0]  shifted_x;
  logic signed [WORK_W-1:0]  shifted_y;
  logic [ANGLE_W-1:0]        arctangent;
  logic                      fits_work;
  logic                      fits_half;
  logic signed [WORK_W-1:0]  start_x;
  logic signed [WORK_W-1:0]  start_y;

  // arctangent of 2^-step, pi = 32,768
  always_comb begin
    case (step)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      default: arctangent = 16'd1;
    endcase
  end

  // range of the normalized vector
  assign fits_work = (norm_x[IN_W-1:WORK_W-3] == {(IN_W-WORK_W+3){norm_x[IN_W-1]}})
                   && (norm_y[IN_W-1:WORK_W-3] == {(IN_W-WORK_W+3){norm_y[IN_W-1]}});
  assign fits_half = (norm_x[IN_W-1:WORK_W-4] == {(IN_W-WORK_W+4){norm_x[IN_W-1]}})
                   && (norm_y[IN_W-1:WORK_W-4] == {(IN_W-WORK_W+4){norm_y[IN_W-1]}});

  // fold the left half plane by pi
  assign start_x = norm_x[IN_W-1] ? -norm_x[WORK_W-1:0] : norm_x[WORK_W-1:0];
  assign start_y = norm_x[IN_W-1] ? -norm_y[WORK_W-1:0] : norm_y[WORK_W-1:0];

  assign shifted_x = work_x >>> step;
  assign shifted_y = work_y >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      left_shifts <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (cancel) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= NORMALIZE;
              left_shifts <= '0;
            end
          end
          NORMALIZE: begin
            if (fits_work && !(fits_half && left_shifts != 6'(IN_W))) begin
              state <= ROTATE;
              step <= '0;
            end
            if (fits_work && fits_half && left_shifts != 6'(IN_W)) begin
              left_shifts <= left_shifts + 6'd1;
            end
          end
          ROTATE: begin
            step <= step + 4'd1;
            if (step == 4'(ITERATIONS - 1)) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // normalization into the work range
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      norm_x <= x_in;
      norm_y <= y_in;
    end else if (state == NORMALIZE) begin
      if (!fits_work) begin
        norm_x <= norm_x >>> 1;
        norm_y <= norm_y >>> 1;
      end else if (fits_half && left_shifts != 6'(IN_W)) begin
        norm_x <= norm_x <<< 1;
        norm_y <= norm_y <<< 1;
      end
    end
  end

  // vectoring iterations
  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      work_x <= start_x;
      work_y <= start_y;
      work_z <= norm_x[IN_W-1] ? 16'sh8000 : 16'sh0000;
    end else if (state == ROTATE) begin
      if (!work_y[WORK_W-1]) begin
        work_x <= work_x + shifted_y;
        work_y <= work_y - shifted_x;
        work_z <= work_z + $signed(arctangent);
      end else begin
        work_x <= work_x - shifted_y;
        work_y <= work_y + shifted_x;
        work_z <= work_z - $signed(arctangent);
      end
    end
  end

  assign angle = 14'((work_z + 16'sd2) >>> 2);

endmodule
