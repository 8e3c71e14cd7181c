module tbuf_ctrl
  import trd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  input  logic        acq_restart,
  input  logic        count_hold,
  input  logic        lock_pulse,
  input  logic [10:0] lock_swap_pos,
  input  logic [6:0]  track_backoff,
  input  logic [6:0]  track_window,

  output logic        corr_valid,
  output logic        corr_real,
  output logic        corr_track,
  output logic [10:0] corr_pos,
  output logic [15:0] corr_i,
  output logic [15:0] corr_q,

  output logic        fft_start,
  input  logic        fft_done,
  input  logic        fft_rd_en,
  input  logic [9:0]  fft_rd_top,
  input  logic [9:0]  fft_rd_bottom,
  output logic [31:0] fft_rd_top_data,
  output logic [31:0] fft_rd_bottom_data,
  input  logic        fft_wr_en,
  input  logic [9:0]  fft_wr_top,
  input  logic [9:0]  fft_wr_bottom,
  input  logic [31:0] fft_wr_top_data,
  input  logic [31:0] fft_wr_bottom_data,

  output logic        sym_ready,
  output logic        sym_ref_load,
  input  logic        det_rd_en,
  input  logic [9:0]  det_rd_index,
  output logic [31:0] det_rd_data,
  input  logic        det_done,

  output logic        tbuf_a0_wr_en,
  output logic [8:0]  tbuf_a0_wr_addr,
  output logic [31:0] tbuf_a0_wr_data,
  output logic        tbuf_a0_rd_en,
  output logic [8:0]  tbuf_a0_rd_addr,
  input  logic [31:0] tbuf_a0_rd_data,

  output logic        tbuf_a1_wr_en,
  output logic [8:0]  tbuf_a1_wr_addr,
  output logic [31:0] tbuf_a1_wr_data,
  output logic        tbuf_a1_rd_en,
  output logic [8:0]  tbuf_a1_rd_addr,
  input  logic [31:0] tbuf_a1_rd_data,

  output logic        tbuf_b0_wr_en,
  output logic [8:0]  tbuf_b0_wr_addr,
  output logic [31:0] tbuf_b0_wr_data,
  output logic        tbuf_b0_rd_en,
  output logic [8:0]  tbuf_b0_rd_addr,
  input  logic [31:0] tbuf_b0_rd_data,

  output logic        tbuf_b1_wr_en,
  output logic [8:0]  tbuf_b1_wr_addr,
  output logic [31:0] tbuf_b1_wr_data,
  output logic        tbuf_b1_rd_en,
  output logic [8:0]  tbuf_b1_rd_addr,
  input  logic [31:0] tbuf_b1_rd_data
);

  localparam logic [10:0] LAP_LAST = 11'(SYMBOL_LEN - 1);
  // first fill index of a lap, (0 - CP_LEN) mod FFT_N
  localparam logic [9:0] LAP_FIRST_INDEX = 10'(FFT_N - CP_LEN);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_TRANSFORM,
    PHASE_DETECT
  } phase_t;

  // lap state
  logic        sample;
  logic        count_sample;
  logic [10:0] lap_pos;
  logic [9:0]  fill_index;
  logic        fill_buffer;
  logic        tracking;
  logic        swap_pending;
  logic [10:0] swap_pos;
  logic        swap;
  logic [10:0] written;
  logic        prev_window;
  logic [9:0]  prev_offset;
  logic        prev_transform;
  logic        ref_pending;
  phase_t      phase;
  logic        transform_due;

  // correlator read request
  logic        corr_read;
  logic        corr_from_prev;
  logic        corr_buffer;
  logic [9:0]  corr_index;
  logic [10:0] window_end;
  logic [10:0] transform_pos;

  // correlator read pipeline
  logic [2:0]  corr_valid_pipe;
  logic [2:0]  corr_real_pipe;
  logic [2:0]  corr_track_pipe;
  logic [10:0] corr_pos_pipe [3];
  logic [1:0]  corr_bank_pipe [3];

  // fill write stage
  logic        fill_valid;
  logic [1:0]  fill_bank;
  logic [8:0]  fill_word;
  logic [31:0] fill_data;

  // previous-buffer read pipeline, shared by transform and detector
  logic        prev_buffer;
  logic        prev_top_bank;
  logic        det_read;
  logic        prev_buffer_pipe [3];
  logic        prev_top_bank_pipe [3];

  // per SRAM, numbered {buffer, bank}: a0, a1, b0, b1
  logic [3:0]  corr_hit;
  logic [3:0]  transform_hit;
  logic [3:0]  det_hit;
  logic [3:0]  fill_hit;
  logic [3:0]  write_back_hit;
  logic [8:0]  read_word [4];
  logic        write_bank_top;
  logic [3:0]  rd_en;
  logic [8:0]  rd_addr [4];
  logic [3:0]  wr_en;
  logic [8:0]  wr_addr [4];
  logic [31:0] wr_data [4];
  logic [31:0] rd_data [4];

  assign sample = smp_valid && !acq_restart;
  assign count_sample = smp_valid && !count_hold;
  assign swap = sample && ((tracking && lap_pos == LAP_LAST) || (swap_pending && lap_pos == swap_pos));
  assign window_end = 11'(track_backoff) + 11'(track_window);
  assign transform_pos = window_end + 11'd4;
  assign transform_due = sample && tracking && prev_transform && lap_pos == transform_pos;

  // lap position, fill index and buffer roles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lap_pos <= 11'd0;
      fill_index <= 10'd0;
      fill_buffer <= 1'b0;
      tracking <= 1'b0;
      swap_pending <= 1'b0;
      swap_pos <= 11'd0;
      written <= 11'd0;
      prev_window <= 1'b0;
      prev_offset <= 10'd0;
      prev_transform <= 1'b0;
      ref_pending <= 1'b0;
    end else if (acq_restart) begin
      // an entry pulse drops its sample from the buffers, but f counts it
      if (count_sample) begin
        lap_pos <= (lap_pos == LAP_LAST) ? 11'd0 : lap_pos + 11'd1;
      end
      tracking <= 1'b0;
      swap_pending <= 1'b0;
      written <= 11'd0;
      prev_window <= 1'b0;
      prev_transform <= 1'b0;
      ref_pending <= 1'b0;
    end else begin
      if (lock_pulse) begin
        swap_pending <= 1'b1;
        swap_pos <= lock_swap_pos;
        ref_pending <= 1'b1;
      end
      if (sample) begin
        lap_pos <= (lap_pos == LAP_LAST) ? 11'd0 : lap_pos + 11'd1;
        fill_index <= fill_index + 10'd1;
        written <= written + 11'(!written[10]);
      end
      if (swap) begin
        lap_pos <= 11'd0;
        fill_index <= LAP_FIRST_INDEX;
        fill_buffer <= !fill_buffer;
        tracking <= 1'b1;
        swap_pending <= 1'b0;
        prev_window <= 1'b1;
        // the first window after lock was written circularly, so its delay reads start at the oldest sample
        prev_offset <= swap_pending ? fill_index + 10'd1 : 10'd0;
        prev_transform <= tracking;
      end
      if (transform_due) begin
        prev_transform <= 1'b0;
        ref_pending <= 1'b0;
      end
    end
  end

  // transform and detection of the previous buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      fft_start <= 1'b0;
      sym_ready <= 1'b0;
      sym_ref_load <= 1'b0;
    end else begin
      fft_start <= 1'b0;
      sym_ready <= 1'b0;
      if (acq_restart) begin
        phase <= PHASE_IDLE;
      end else if (transform_due) begin
        phase <= PHASE_TRANSFORM;
        fft_start <= 1'b1;
        sym_ref_load <= ref_pending;
      end else if (phase == PHASE_TRANSFORM && fft_done) begin
        phase <= PHASE_DETECT;
        sym_ready <= 1'b1;
      end else if (phase == PHASE_DETECT && det_done) begin
        phase <= PHASE_IDLE;
      end
    end
  end

  // correlator delay read: fill buffer ahead of its write, or the previous buffer early in a lap
  always_comb begin
    corr_read = written[10];
    corr_from_prev = 1'b0;
    if (tracking) begin
      corr_from_prev = !lap_pos[10] && prev_window && lap_pos < window_end;
      corr_read = lap_pos[10] || corr_from_prev;
    end
  end

  assign corr_buffer = corr_from_prev ? !fill_buffer : fill_buffer;
  assign corr_index = corr_from_prev ? lap_pos[9:0] + prev_offset : fill_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid_pipe <= '0;
      corr_valid <= 1'b0;
    end else if (acq_restart) begin
      corr_valid_pipe <= '0;
      corr_valid <= 1'b0;
    end else begin
      corr_valid_pipe <= {corr_valid_pipe[1:0], sample};
      corr_valid <= corr_valid_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    corr_real_pipe <= {corr_real_pipe[1:0], corr_read};
    corr_track_pipe <= {corr_track_pipe[1:0], tracking};
    corr_pos_pipe[0] <= lap_pos;
    corr_bank_pipe[0] <= {corr_buffer, ^corr_index};
    for (int k = 1; k < 3; k++) begin
      corr_pos_pipe[k] <= corr_pos_pipe[k-1];
      corr_bank_pipe[k] <= corr_bank_pipe[k-1];
    end
  end

  // fill write, a cycle after the delay read of the same index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= sample;
    end
  end

  always_ff @(posedge clk) begin
    fill_bank <= {fill_buffer, ^fill_index};
    fill_word <= fill_index[9:1];
    fill_data <= {smp_i, smp_q};
  end

  // port-1 users of each SRAM
  assign prev_buffer = !fill_buffer;
  assign det_read = det_rd_en && phase == PHASE_DETECT;
  assign prev_top_bank = fft_rd_en ? ^fft_rd_top : ^det_rd_index;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      corr_hit[s] = sample && corr_read && s[1] == corr_buffer && s[0] == ^corr_index;
      transform_hit[s] = fft_rd_en && s[1] == prev_buffer;
      det_hit[s] = det_read && s[1] == prev_buffer && s[0] == ^det_rd_index;
      read_word[s] = (s[0] == ^fft_rd_top) ? fft_rd_top[9:1] : fft_rd_bottom[9:1];
      if (det_hit[s]) begin
        read_word[s] = det_rd_index[9:1];
      end
      if (corr_hit[s]) begin
        read_word[s] = corr_index[9:1];
      end
    end
  end

  // port-0 writers of each SRAM
  assign write_bank_top = ^fft_wr_top;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fill_hit[s] = fill_valid && fill_bank == 2'(s);
      write_back_hit[s] = fft_wr_en && s[1] == prev_buffer;
    end
  end

  // registers at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      wr_en <= '0;
    end else begin
      rd_en <= corr_hit | transform_hit | det_hit;
      wr_en <= fill_hit | write_back_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      rd_addr[s] <= read_word[s];
      if (fill_hit[s]) begin
        wr_addr[s] <= fill_word;
        wr_data[s] <= fill_data;
      end else if (s[0] == write_bank_top) begin
        wr_addr[s] <= fft_wr_top[9:1];
        wr_data[s] <= fft_wr_top_data;
      end else begin
        wr_addr[s] <= fft_wr_bottom[9:1];
        wr_data[s] <= fft_wr_bottom_data;
      end
    end
  end

  // bank select after the capture flops
  always_ff @(posedge clk) begin
    prev_buffer_pipe[0] <= prev_buffer;
    prev_top_bank_pipe[0] <= prev_top_bank;
    for (int k = 1; k < 3; k++) begin
      prev_buffer_pipe[k] <= prev_buffer_pipe[k-1];
      prev_top_bank_pipe[k] <= prev_top_bank_pipe[k-1];
    end
    {corr_i, corr_q} <= rd_data[corr_bank_pipe[2]];
    fft_rd_top_data <= rd_data[{prev_buffer_pipe[2], prev_top_bank_pipe[2]}];
    fft_rd_bottom_data <= rd_data[{prev_buffer_pipe[2], !prev_top_bank_pipe[2]}];
    corr_real <= corr_real_pipe[2];
    corr_track <= corr_track_pipe[2];
    corr_pos <= corr_pos_pipe[2];
  end

  assign det_rd_data = fft_rd_top_data;

  // SRAM pins
  assign rd_data[0] = tbuf_a0_rd_data;
  assign rd_data[1] = tbuf_a1_rd_data;
  assign rd_data[2] = tbuf_b0_rd_data;
  assign rd_data[3] = tbuf_b1_rd_data;

  assign tbuf_a0_wr_en = wr_en[0];
  assign tbuf_a0_wr_addr = wr_addr[0];
  assign tbuf_a0_wr_data = wr_data[0];
  assign tbuf_a0_rd_en = rd_en[0];
  assign tbuf_a0_rd_addr = rd_addr[0];

  assign tbuf_a1_wr_en = wr_en[1];
  assign tbuf_a1_wr_addr = wr_addr[1];
  assign tbuf_a1_wr_data = wr_data[1];
  assign tbuf_a1_rd_en = rd_en[1];
  assign tbuf_a1_rd_addr = rd_addr[1];

  assign tbuf_b0_wr_en = wr_en[2];
  assign tbuf_b0_wr_addr = wr_addr[2];
  assign tbuf_b0_wr_data = wr_data[2];
  assign tbuf_b0_rd_en = rd_en[2];
  assign tbuf_b0_rd_addr = rd_addr[2];

  assign tbuf_b1_wr_en = wr_en[3];
  assign tbuf_b1_wr_addr = wr_addr[3];
  assign tbuf_b1_wr_data = wr_data[3];
  assign tbuf_b1_rd_en = rd_en[3];
  assign tbuf_b1_rd_addr = rd_addr[3];

  // one port-1 user and one port-0 writer per SRAM, and never a read and write of one word
  for (genvar s = 0; s < 4; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0({corr_hit[s], transform_hit[s], det_hit[s]}))
    else $error("SRAM %0d port 1 has more than one user", s);

    assert property (@(posedge clk) disable iff (!rst_n) !(fill_hit[s] && write_back_hit[s]))
    else $error("SRAM %0d port 0 has two writers", s);

    assert property (@(posedge clk) disable iff (!rst_n) !(rd_en[s] && wr_en[s] && rd_addr[s] == wr_addr[s]))
    else $error("SRAM %0d read and write of word %0d in one cycle", s, rd_addr[s]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) fft_rd_en |-> phase == PHASE_TRANSFORM)
  else $error("transform read outside its phase");

  assert property (@(posedge clk) disable iff (!rst_n) swap |-> phase == PHASE_IDLE)
  else $error("buffer swap before detection ended");

endmodule
