`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20ns;
  localparam int REPORT_LIMIT = 4;

  // chain lengths from the stitch report
  `include "chain_lengths.svh"

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  angora_trd dut (
    .core_clk(1'b0), .core_rst_n(1'b1),
    .adc_clk(1'b0), .adc_rst_n(1'b1), .adc_i(12'd0), .adc_q(12'd0), .adc_valid(1'b0),
    .sat_clk(1'b0), .sat_rst_n(1'b1), .sat_frame(1'b0), .sat_symbol(12'd0), .sat_valid(1'b0),
    .sb_tdata(), .sb_tuser(), .sb_tvalid(), .sb_tlast(), .sb_tready(1'b0),
    .cfg_tdata(8'd0), .cfg_tvalid(1'b0), .cfg_tlast(1'b0), .cfg_tready(),
    .sts_tdata(), .sts_tvalid(), .sts_tlast(), .sts_tready(1'b0),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out));

  // Each chain gets its own xorshift stream, so a run is the same in every simulator.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int longest;
  int cycles;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures;
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $fatal(1, "chain %0d has no length", chain);
      end
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // Every chain is filled once and then read out once while new data follows it.
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;

      // after this edge the last flop holds the bit sent length - 1 edges earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent_cycle;
        sent_cycle = cycle + 1 - CHAIN_LENGTH[chain];
        if (sent_cycle >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][sent_cycle]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][sent_cycle]);
            end
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d checked %0d mismatches %0d", chain, CHAIN_LENGTH[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHAIN_LENGTH[chain]) begin
        failures++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0) begin
      $fatal(1, "scan shift failed on %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
