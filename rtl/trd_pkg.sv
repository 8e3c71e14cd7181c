package trd_pkg;

  // shared multiplier width
  parameter int MULT_W = 14;

  // symbol geometry
  parameter int FFT_N = 1024;
  parameter int CP_LEN = 128;
  parameter int SYMBOL_LEN = FFT_N + CP_LEN;
  parameter int USED_CARRIERS = 864;
  parameter int WORDS_PER_SYMBOL = 201;

  // read latency from det_rd_en to det_rd_data
  parameter int TBUF_RD_LATENCY = 4;

endpackage
