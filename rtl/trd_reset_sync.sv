module trd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_async_n;
  logic sync_q1;
  logic sync_q2;

  // test_mode keeps both flops and every downstream reset released
  assign rst_async_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  assign rst_out_n = sync_q2 | test_mode;

endmodule
