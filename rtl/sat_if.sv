module sat_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sat_clk,
  input  logic        sat_rst_n,
  input  logic        sat_frame,
  input  logic [11:0] sat_symbol,
  input  logic        sat_valid,
  output logic        marker_valid,
  output logic [11:0] marker_index,
  output logic [7:0]  marker_drops
);

  logic        frame_q;
  logic        valid_q;
  logic [11:0] symbol_q;
  logic        req_q;
  logic        req_hold_q;
  logic [11:0] index_q;
  logic        ack_sat;
  logic        idle;
  logic        drop;
  logic [7:0]  drop_bin;
  logic [7:0]  drop_bin_next;
  logic [7:0]  drop_gray;
  logic        req_core;
  logic        req_seen_q;
  logic        ack_q;
  logic        take;
  logic        marker_valid_q;
  logic [11:0] marker_index_q;
  logic [7:0]  drop_gray_core;
  logic [7:0]  drop_bin_core;
  logic [7:0]  drops_q;

  // marker sampler
  always_ff @(posedge sat_clk or negedge sat_rst_n) begin
    if (!sat_rst_n) begin
      frame_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      frame_q <= sat_frame;
      valid_q <= sat_valid;
    end
  end

  always_ff @(posedge sat_clk) begin
    symbol_q <= sat_symbol;
  end

  // request side of the handshake
  trd_sync u_ack_sync (
    .clk   (sat_clk),
    .rst_n (sat_rst_n),
    .d     (ack_q),
    .q     (ack_sat)
  );

  assign idle = !req_q && !ack_sat;
  assign drop = frame_q && valid_q && !idle;

  always_ff @(posedge sat_clk or negedge sat_rst_n) begin
    if (!sat_rst_n) begin
      req_q <= 1'b0;
    end else if (frame_q && valid_q && idle) begin
      req_q <= 1'b1;
    end else if (ack_sat) begin
      req_q <= 1'b0;
    end
  end

  // The index keeps its value through a sat_clk reset, because a request cut short by that reset can still be
  // taken. Its load also waits for req_hold_q, which the reset leaves alone, so that req_q and ack_sat clearing
  // at the reset's edge cannot open the load while a pending index is still to be taken.
  always_ff @(posedge sat_clk) begin
    req_hold_q <= req_q;
  end

  always_ff @(posedge sat_clk) begin
    if (frame_q && valid_q && idle && !req_hold_q) begin
      index_q <= symbol_q;
    end
  end

  // drop counter
  assign drop_bin_next = drop_bin + 8'd1;

  always_ff @(posedge sat_clk or negedge sat_rst_n) begin
    if (!sat_rst_n) begin
      drop_bin <= '0;
      drop_gray <= '0;
    end else if (drop) begin
      drop_bin <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // acknowledge side
  // the request synchronizer runs through a core reset, so the history flop can load the pending request
  trd_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_q),
    .q     (req_core)
  );

  assign take = req_core && !req_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q <= 1'b1;
      ack_q <= 1'b0;
      marker_valid_q <= 1'b0;
    end else begin
      req_seen_q <= req_core;
      ack_q <= req_core;
      marker_valid_q <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_index_q <= '0;
    end else if (take) begin
      marker_index_q <= index_q;
    end
  end

  assign marker_valid = marker_valid_q;
  assign marker_index = marker_index_q;

  // drop count into core
  for (genvar i = 0; i < 8; i++) begin : g_drop_sync
    trd_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_gray[i]),
      .q     (drop_gray_core[i])
    );
    assign drop_bin_core[i] = ^drop_gray_core[7:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_q <= '0;
    end else begin
      drops_q <= drop_bin_core;
    end
  end

  assign marker_drops = drops_q;

endmodule
