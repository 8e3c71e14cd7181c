module adc_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        test_mode,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,
  input  logic        fifo_rd_en,
  output logic        fifo_avail,
  output logic [23:0] fifo_data,
  output logic        adc_restart,
  output logic [7:0]  adc_drops
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  (* keep *) logic [23:0] head_entry;
  (* keep *) logic [23:0] next_entry;
  logic              core_rst_adc_n;
  logic              write_rst_n;
  logic [11:0]       adc_i_q;
  logic [11:0]       adc_q_q;
  logic              adc_valid_q;
  logic [PTR_W-1:0]  wr_bin;
  logic [PTR_W-1:0]  wr_bin_next;
  logic [PTR_W-1:0]  wr_gray;
  logic [PTR_W-1:0]  rd_gray_adc;
  logic [PTR_W-1:0]  rd_bin_adc;
  logic              write_ready;
  logic              full;
  logic              write;
  logic [23:0]       entries [DEPTH];
  logic              drop;
  logic              drop_settled;
  logic [7:0]        drop_bin;
  logic [7:0]        drop_bin_next;
  logic [7:0]        drop_gray;
  logic [PTR_W-1:0]  rd_bin;
  logic [PTR_W-1:0]  rd_bin_plus;
  logic [PTR_W-1:0]  rd_bin_next;
  logic [PTR_W-1:0]  rd_gray;
  logic [PTR_W-1:0]  wr_gray_core;
  logic [PTR_W-1:0]  wr_bin_core_next;
  logic [PTR_W-1:0]  wr_bin_core;
  logic              adc_ready_core;
  logic              adc_ready_prev;
  logic              restart_q;
  logic              avail_q;
  logic [23:0]       data_q;
  logic [7:0]        drop_gray_core;
  logic [7:0]        drop_bin_core;
  logic [7:0]        drops_q;

  // write side reset: ADC reset or core reset
  trd_reset_sync u_core_reset_sync (
    .clk       (adc_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_adc_n)
  );

  assign write_rst_n = adc_rst_n & core_rst_adc_n;

  // ADC input registers
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_i_q <= '0;
      adc_q_q <= '0;
      adc_valid_q <= 1'b0;
    end else begin
      adc_i_q <= adc_i;
      adc_q_q <= adc_q;
      adc_valid_q <= adc_valid;
    end
  end

  // write pointer and full
  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_sync
    trd_sync u_sync (
      .clk   (adc_clk),
      .rst_n (write_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_adc[i])
    );
  end

  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_bin
    assign rd_bin_adc[i] = ^rd_gray_adc[PTR_W-1:i];
  end

  assign full = (wr_bin[PTR_W-2:0] == rd_bin_adc[PTR_W-2:0]) && (wr_bin[PTR_W-1] != rd_bin_adc[PTR_W-1]);
  assign write = adc_valid_q && write_ready && !full;
  assign wr_bin_next = wr_bin + PTR_W'(1);

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ready <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      write_ready <= 1'b1;
      if (write) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge adc_clk) begin
    if (write) begin
      entries[wr_bin[PTR_W-2:0]] <= {adc_i_q, adc_q_q};
    end
  end

  // drop counter, kept through a core reset so that held samples count
  // The core reset clears write_ready, wr_bin and the read pointer's copy at any time against adc_clk, so the
  // drop decision passes a synchronizer before the counter takes it. Each flop of the counter then sees one
  // settled enable, and a sample at the reset edge counts once or not at all.
  assign drop = adc_valid_q && (!write_ready || full);

  trd_sync u_drop_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (drop),
    .q     (drop_settled)
  );

  assign drop_bin_next = drop_bin + 8'd1;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      drop_bin <= '0;
      drop_gray <= '0;
    end else if (drop_settled) begin
      drop_bin <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // core side
  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_sync
    trd_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_core[i])
    );
  end

  trd_sync u_adc_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (adc_rst_n),
    .q     (adc_ready_core)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_bin
    assign wr_bin_core_next[i] = ^wr_gray_core[PTR_W-1:i];
  end

  // fifo_rd_en comes late from the interpolator's loop, so it only selects between precomputed values
  assign rd_bin_plus = rd_bin + PTR_W'(1);
  assign rd_bin_next = fifo_rd_en ? rd_bin_plus : rd_bin;

  // the read side empties while the ADC side is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin_core <= '0;
      rd_bin <= '0;
      rd_gray <= '0;
      avail_q <= 1'b0;
      adc_ready_prev <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      adc_ready_prev <= adc_ready_core;
      restart_q <= adc_ready_prev && !adc_ready_core;
      if (!adc_ready_core) begin
        wr_bin_core <= '0;
        rd_bin <= '0;
        rd_gray <= '0;
        avail_q <= 1'b0;
      end else begin
        wr_bin_core <= wr_bin_core_next;
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        if (fifo_rd_en) begin
          avail_q <= (rd_bin_plus != wr_bin_core);
        end else begin
          avail_q <= (rd_bin != wr_bin_core);
        end
      end
    end
  end

  // both candidates are read before the late read enable picks one
  assign head_entry = entries[rd_bin[PTR_W-2:0]];
  assign next_entry = entries[rd_bin_plus[PTR_W-2:0]];

  always_ff @(posedge clk) begin
    if (fifo_rd_en) begin
      data_q <= next_entry;
    end else begin
      data_q <= head_entry;
    end
  end

  assign fifo_avail = avail_q;
  assign fifo_data = data_q;
  assign adc_restart = restart_q;

  // drop count into core
  for (genvar i = 0; i < 8; i++) begin : g_drop_sync
    trd_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_gray[i]),
      .q     (drop_gray_core[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_drop_bin
    assign drop_bin_core[i] = ^drop_gray_core[7:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_q <= '0;
    end else begin
      drops_q <= drop_bin_core;
    end
  end

  assign adc_drops = drops_q;

  always @(posedge clk) begin
    assert (!(fifo_rd_en && !fifo_avail))
    else $error("FIFO read while empty");
  end

endmodule
