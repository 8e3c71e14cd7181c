module cordic_vector #(
  parameter int IN_W = 23
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [IN_W-1:0] x_in,
  input  logic [IN_W-1:0] y_in,
  output logic            done,
  output logic [13:0]     angle
);

  // two guard bits of growth, the gain of 1.647 and the negation of the most negative input
  localparam int WORK_W = IN_W + 2;
  localparam int ITERATIONS = 14;

  logic                     busy;
  logic                     shift_phase;
  logic [3:0]               step;
  logic signed [WORK_W-1:0] x;
  logic signed [WORK_W-1:0] y;
  logic signed [WORK_W-1:0] x_shifted;
  logic signed [WORK_W-1:0] y_shifted;
  logic signed [15:0]       z;
  logic signed [15:0]       arc;
  logic signed [WORK_W-1:0] x_start;
  logic signed [WORK_W-1:0] y_start;

  // atan(2^-i), with pi = 32,768
  always_comb begin
    case (step)
      4'd0: arc = 16'sd8192;
      4'd1: arc = 16'sd4836;
      4'd2: arc = 16'sd2555;
      4'd3: arc = 16'sd1297;
      4'd4: arc = 16'sd651;
      4'd5: arc = 16'sd326;
      4'd6: arc = 16'sd163;
      4'd7: arc = 16'sd81;
      4'd8: arc = 16'sd41;
      4'd9: arc = 16'sd20;
      4'd10: arc = 16'sd10;
      4'd11: arc = 16'sd5;
      4'd12: arc = 16'sd3;
      default: arc = 16'sd1;
    endcase
  end

  assign x_start = WORK_W'($signed(x_in));
  assign y_start = WORK_W'($signed(y_in));

  // a left-half vector is turned by pi first
  // Each step takes two cycles, one to shift and one to add, to keep the barrel shifter out of the adder's stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      shift_phase <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        shift_phase <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        shift_phase <= !shift_phase;
        if (!shift_phase) begin
          step <= step + 4'd1;
          if (step == 4'(ITERATIONS - 1)) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_start[WORK_W-1] ? -x_start : x_start;
      y <= x_start[WORK_W-1] ? -y_start : y_start;
      z <= x_start[WORK_W-1] ? 16'sh8000 : 16'sh0000;
    end else if (busy && shift_phase) begin
      x_shifted <= x >>> step;
      y_shifted <= y >>> step;
    end else if (busy) begin
      if (y[WORK_W-1]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arc;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arc;
      end
    end
  end

  // pi = 8,192, rounded
  assign angle = 14'((z + 16'sd2) >>> 2);

endmodule
