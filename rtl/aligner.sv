module aligner
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acq_abort,
  input  logic        locked,

  input  logic        soft_valid,
  input  logic [7:0]  soft_data,
  input  logic        sym_begin,
  input  logic        sym_end,
  input  logic [11:0] sym_rx_index,
  input  logic        sym_coherent,

  input  logic        marker_valid,
  input  logic [11:0] marker_index,

  output logic        aln0_wr_en,
  output logic [8:0]  aln0_wr_addr,
  output logic [31:0] aln0_wr_data,
  output logic        aln0_rd_en,
  output logic [8:0]  aln0_rd_addr,
  input  logic [31:0] aln0_rd_data,
  output logic        aln1_wr_en,
  output logic [8:0]  aln1_wr_addr,
  output logic [31:0] aln1_wr_data,
  output logic        aln1_rd_en,
  output logic [8:0]  aln1_rd_addr,
  input  logic [31:0] aln1_rd_data,

  output logic [31:0] sb_tdata,
  output logic [15:0] sb_tuser,
  output logic        sb_tvalid,
  output logic        sb_tlast,
  input  logic        sb_tready,

  output logic [7:0]  symbol_drops,
  output logic [15:0] symbols_sent,
  output logic [7:0]  late_count,
  output logic [7:0]  overflow_count
);

  localparam int BUFFER_WORDS = 1024;
  localparam int LAST_WORD = WORDS_PER_SYMBOL - 1;
  localparam int QUEUE_DEPTH = 8;
  localparam int MARKERS = 4;
  localparam int OUT_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    PACK,
    DROP
  } pack_state_t;

  // index flywheel
  logic [11:0] flywheel;
  logic        flywheel_loaded;
  logic        flywheel_coherent;
  logic [11:0] last_rx_index;
  logic        last_rx_valid;
  logic [11:0] predicted_index;
  logic [11:0] symbol_index;
  logic        flywheel_reload;

  // packer
  pack_state_t pack_state;
  logic [1:0]  pair_count;
  logic [23:0] partial_word;
  logic [10:0] write_ptr;
  logic [10:0] commit_ptr;
  logic [7:0]  word_count;
  logic [10:0] committed_unread;
  logic        word_done;
  logic        buffer_full;
  logic        write_word;
  logic        commit;
  logic        overflow_request;
  logic [10:0] written_ptr;

  // queue of committed symbols
  logic [15:0] queue_tuser [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_release;
  logic [3:0]  queue_tail;
  logic        waiting;
  logic [11:0] waiting_index;
  logic [11:0] marker_history [MARKERS];
  logic [MARKERS-1:0] marker_seen;
  logic [MARKERS-1:0] marker_equal;
  logic [MARKERS-1:0] marker_later;
  logic [11:0] marker_distance [MARKERS];
  logic        matched;
  logic        late;
  logic        release_now;

  // stream
  logic [10:0] read_ptr;
  logic [7:0]  beat;
  logic        issue;
  logic [3:1]  flight_valid;
  logic [3:1]  flight_bank;
  logic [3:1]  flight_first;
  logic [3:1]  flight_last;
  logic [1:0]  in_flight;
  logic [31:0] arriving_data;
  logic [31:0] fifo_data [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] fifo_first;
  logic [OUT_DEPTH-1:0] fifo_last;
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic        out_free;
  logic        load_from_fifo;
  logic        load_from_read;
  logic        push_fifo;
  logic        load_first;
  logic        take;

  // flywheel
  assign predicted_index = flywheel + 12'd1;
  assign flywheel_reload = !flywheel_loaded || sym_coherent != flywheel_coherent
                        || (sym_rx_index != predicted_index && last_rx_valid
                            && sym_rx_index == last_rx_index + 12'd1);
  assign symbol_index = flywheel_reload ? sym_rx_index : predicted_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flywheel <= '0;
      flywheel_loaded <= 1'b0;
      flywheel_coherent <= 1'b0;
      last_rx_index <= '0;
      last_rx_valid <= 1'b0;
    end else if (acq_abort) begin
      flywheel_loaded <= 1'b0;
      last_rx_valid <= 1'b0;
    end else if (sym_end) begin
      flywheel <= symbol_index;
      flywheel_loaded <= 1'b1;
      flywheel_coherent <= sym_coherent;
      last_rx_index <= sym_rx_index;
      last_rx_valid <= 1'b1;
    end
  end

  // packer
  assign committed_unread = commit_ptr - read_ptr;
  assign buffer_full = write_ptr[10] != read_ptr[10] && write_ptr[9:0] == read_ptr[9:0];
  assign word_done = pack_state == PACK && soft_valid && pair_count == 2'd3;
  assign write_word = word_done && !buffer_full && !acq_abort;
  // commit on sym_end, which comes after the 201st word with the index and the pilot errors
  assign commit = pack_state == PACK && sym_end && word_count == 8'(WORDS_PER_SYMBOL) && !acq_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_state <= IDLE;
      pair_count <= '0;
      write_ptr <= '0;
      commit_ptr <= '0;
      word_count <= '0;
      overflow_request <= 1'b0;
      symbol_drops <= '0;
    end else begin
      overflow_request <= 1'b0;
      if (acq_abort) begin
        pack_state <= IDLE;
        write_ptr <= commit_ptr;
      end else if (sym_begin) begin
        pack_state <= PACK;
        pair_count <= '0;
        word_count <= '0;
        write_ptr <= commit_ptr;
        overflow_request <= committed_unread > 11'(BUFFER_WORDS - WORDS_PER_SYMBOL);
      end else if (sym_end) begin
        pack_state <= IDLE;
        if (commit) begin
          commit_ptr <= write_ptr;
        end else begin
          write_ptr <= commit_ptr;
          if (pack_state != IDLE && symbol_drops != 8'hff) begin
            symbol_drops <= symbol_drops + 8'd1;
          end
        end
      end else if (pack_state == PACK && soft_valid) begin
        pair_count <= pair_count + 2'd1;
        if (word_done) begin
          if (buffer_full) begin
            pack_state <= DROP;
            write_ptr <= commit_ptr;
          end else begin
            write_ptr <= write_ptr + 11'd1;
            word_count <= word_count + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid) begin
      partial_word <= {soft_data, partial_word[23:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aln0_wr_en <= 1'b0;
      aln1_wr_en <= 1'b0;
    end else begin
      aln0_wr_en <= write_word && !write_ptr[0];
      aln1_wr_en <= write_word && write_ptr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      aln0_wr_addr <= write_ptr[9:1];
      aln1_wr_addr <= write_ptr[9:1];
      aln0_wr_data <= {soft_data, partial_word};
      aln1_wr_data <= {soft_data, partial_word};
      written_ptr <= write_ptr;
    end
  end

  // marker matching on the oldest waiting symbol
  assign waiting = queue_release != queue_tail;
  assign waiting_index = queue_tuser[queue_release[2:0]][11:0];

  always_comb begin
    for (int i = 0; i < MARKERS; i++) begin
      marker_distance[i] = marker_history[i] - waiting_index;
      marker_equal[i] = marker_seen[i] && marker_distance[i] == 12'd0;
      marker_later[i] = marker_seen[i] && marker_distance[i] != 12'd0 && !marker_distance[i][11];
    end
  end

  assign matched = |marker_equal;
  assign late = !matched && |marker_later;
  assign release_now = waiting && (matched || late || overflow_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen <= '0;
    end else begin
      if (marker_valid) begin
        marker_seen <= {(release_now ? marker_seen[MARKERS-2:0] & marker_later[MARKERS-2:0]
                                     : marker_seen[MARKERS-2:0]), 1'b1};
      end else if (release_now) begin
        marker_seen <= marker_seen & marker_later;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (marker_valid) begin
      marker_history[0] <= marker_index;
      for (int i = 1; i < MARKERS; i++) begin
        marker_history[i] <= marker_history[i - 1];
      end
    end
  end

  // queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_release <= '0;
      queue_tail <= '0;
    end else begin
      if (commit) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (release_now) begin
        queue_release <= queue_release + 4'd1;
      end
      if (issue && beat == 8'(LAST_WORD)) begin
        queue_head <= queue_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      queue_tuser[queue_tail[2:0]] <= {locked, sym_coherent, 2'b00, symbol_index};
    end
    if (release_now) begin
      queue_tuser[queue_release[2:0]][13:12] <= {!matched && !late, late};
    end
  end

  // stream reads, at most OUT_DEPTH words in flight or queued
  assign in_flight = 2'(flight_valid[1]) + 2'(flight_valid[2]) + 2'(flight_valid[3]);
  assign issue = queue_head != queue_release && 3'(in_flight) + fifo_count < 3'(OUT_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      beat <= '0;
      aln0_rd_en <= 1'b0;
      aln1_rd_en <= 1'b0;
      flight_valid <= '0;
    end else begin
      aln0_rd_en <= issue && !read_ptr[0];
      aln1_rd_en <= issue && read_ptr[0];
      flight_valid <= {flight_valid[2:1], issue};
      if (issue) begin
        read_ptr <= read_ptr + 11'd1;
        beat <= (beat == 8'(LAST_WORD)) ? 8'd0 : beat + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    aln0_rd_addr <= read_ptr[9:1];
    aln1_rd_addr <= read_ptr[9:1];
    flight_bank <= {flight_bank[2:1], read_ptr[0]};
    flight_first <= {flight_first[2:1], beat == 8'd0};
    flight_last <= {flight_last[2:1], beat == 8'(LAST_WORD)};
  end

  // bank select after capture
  assign arriving_data = flight_bank[3] ? aln1_rd_data : aln0_rd_data;

  // output fifo and register
  assign take = sb_tvalid && sb_tready;
  assign out_free = !sb_tvalid || sb_tready;
  assign fifo_empty = fifo_count == 3'd0;
  assign load_from_fifo = out_free && !fifo_empty;
  assign load_from_read = out_free && fifo_empty && flight_valid[3];
  assign push_fifo = flight_valid[3] && !load_from_read;
  assign load_first = load_from_fifo ? fifo_first[fifo_read[1:0]] : flight_first[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push_fifo) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (load_from_fifo) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 3'(push_fifo) - 3'(load_from_fifo);
    end
  end

  always_ff @(posedge clk) begin
    if (push_fifo) begin
      fifo_data[fifo_write[1:0]] <= arriving_data;
      fifo_first[fifo_write[1:0]] <= flight_first[3];
      fifo_last[fifo_write[1:0]] <= flight_last[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_tvalid <= 1'b0;
      sb_tdata <= '0;
      sb_tlast <= 1'b0;
      sb_tuser <= '0;
    end else if (out_free) begin
      sb_tvalid <= load_from_fifo || load_from_read;
      if (load_from_fifo) begin
        sb_tdata <= fifo_data[fifo_read[1:0]];
        sb_tlast <= fifo_last[fifo_read[1:0]];
      end else if (load_from_read) begin
        sb_tdata <= arriving_data;
        sb_tlast <= flight_last[3];
      end
      if ((load_from_fifo || load_from_read) && load_first) begin
        sb_tuser <= queue_tuser[queue_head[2:0]];
      end
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_sent <= '0;
      late_count <= '0;
      overflow_count <= '0;
    end else if (take && sb_tlast) begin
      if (symbols_sent != 16'hffff) begin
        symbols_sent <= symbols_sent + 16'd1;
      end
      if (sb_tuser[12] && late_count != 8'hff) begin
        late_count <= late_count + 8'd1;
      end
      if (sb_tuser[13] && overflow_count != 8'hff) begin
        overflow_count <= overflow_count + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && issue) begin
      assert (committed_unread != 11'd0 && committed_unread <= 11'(BUFFER_WORDS))
      else $error("stream reads an uncommitted word");
    end
    if (rst_n && (aln0_wr_en || aln1_wr_en)) begin
      assert (11'(written_ptr - read_ptr) < 11'(BUFFER_WORDS))
      else $error("packer overwrites an unread word");
    end
    if (rst_n && commit) begin
      assert (4'(queue_tail - queue_head) < 4'(QUEUE_DEPTH))
      else $error("symbol queue overflow");
    end
    if (rst_n && push_fifo) begin
      assert (fifo_count < 3'(OUT_DEPTH))
      else $error("stream fifo overflow");
    end
  end

endmodule
