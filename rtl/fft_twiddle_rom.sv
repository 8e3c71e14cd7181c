module fft_twiddle_rom
  import trd_pkg::*;
(
  input  logic [8:0]        index,
  output logic [MULT_W-2:0] value
);

  typedef logic [MULT_W-2:0] table_t [0:256];

  // fixed-point angle scale and pi in it
  localparam int ANGLE_BITS = 30;
  localparam longint ANGLE_PI = 64'sd3373259426;

  // round(2^(MULT_W-1) sin(pi k / 512)) for k = 0 to 256, by Taylor series
  // The peak entry is held one below 2^(MULT_W-1) so that it fits MULT_W signed bits.
  function automatic table_t sine_table();
    table_t entries;
    longint angle;
    longint term;
    longint total;
    longint scaled;
    for (int k = 0; k <= 256; k++) begin
      angle = (ANGLE_PI * k) / 512;
      term = angle;
      total = angle;
      for (int n = 1; n < 12; n++) begin
        term = (((term * angle) >>> ANGLE_BITS) * angle) >>> ANGLE_BITS;
        term = -term / ((2 * n) * (2 * n + 1));
        total = total + term;
      end
      scaled = ((total <<< (MULT_W - 1)) + (64'sd1 <<< (ANGLE_BITS - 1))) >>> ANGLE_BITS;
      if (scaled > (64'sd1 <<< (MULT_W - 1)) - 1) begin
        scaled = (64'sd1 <<< (MULT_W - 1)) - 1;
      end
      entries[k] = scaled[MULT_W-2:0];
    end
    return entries;
  endfunction

  localparam table_t SINE = sine_table();

  // quarter wave, where bit 8 marks index 256
  assign value = index[8] ? SINE[256] : SINE[{1'b0, index[7:0]}];

endmodule
