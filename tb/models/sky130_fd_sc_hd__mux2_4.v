module sky130_fd_sc_hd__mux2_4 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
`ifdef USE_POWER_PINS
  ,
  input  wire VPWR,
  input  wire VGND,
  input  wire VPB,
  input  wire VNB
`endif
);

  assign X = S ? A1 : A0;

endmodule
