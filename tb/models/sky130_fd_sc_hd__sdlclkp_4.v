module sky130_fd_sc_hd__sdlclkp_4 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
`ifdef USE_POWER_PINS
  ,
  input  wire VPWR,
  input  wire VGND,
  input  wire VPB,
  input  wire VNB
`endif
);

  reg enable_q;

  // enable latch, open while CLK is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_q <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
