module trd_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic [31:0] macro_dout1;
  logic [31:0] dout0_unused;
  logic [31:0] rd_data_q;

  // both ports idle in test mode
  assign write_select_n = ~wr_en | test_mode;
  assign read_select_n = ~rd_en | test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (dout0_unused),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

  // read capture
  always_ff @(posedge clk) begin
    rd_data_q <= macro_dout1;
  end

  assign rd_data = rd_data_q;

  always @(posedge clk) begin
    if (!test_mode && wr_en && rd_en) begin
      assert (wr_addr != rd_addr)
      else $error("read and write of address %0d in one cycle", wr_addr);
    end
  end

endmodule
