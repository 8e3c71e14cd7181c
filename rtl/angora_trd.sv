module angora_trd (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,
  input  logic        sat_clk,
  input  logic        sat_rst_n,
  input  logic        sat_frame,
  input  logic [11:0] sat_symbol,
  input  logic        sat_valid,
  output logic [31:0] sb_tdata,
  output logic [15:0] sb_tuser,
  output logic        sb_tvalid,
  output logic        sb_tlast,
  input  logic        sb_tready,
  input  logic [7:0]  cfg_tdata,
  input  logic        cfg_tvalid,
  input  logic        cfg_tlast,
  output logic        cfg_tready,
  output logic [7:0]  sts_tdata,
  output logic        sts_tvalid,
  output logic        sts_tlast,
  input  logic        sts_tready,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic        clk;
  logic        rst_n;
  logic        adc_clk_muxed;
  logic        adc_rst_sync_n;
  logic        sat_clk_muxed;
  logic        sat_rst_sync_n;

  // front end
  logic        fifo_rd_en;
  logic        fifo_avail;
  logic [23:0] fifo_data;
  logic        adc_restart;
  logic [7:0]  adc_drops;
  logic        mix_valid;
  logic [15:0] mix_i;
  logic [15:0] mix_q;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;

  // acquisition and transform
  logic        corr_valid;
  logic        corr_real;
  logic        corr_track;
  logic [10:0] corr_pos;
  logic [15:0] corr_i;
  logic [15:0] corr_q;
  logic        acq_restart;
  logic        count_hold;
  logic [10:0] lock_swap_pos;
  logic [6:0]  track_backoff;
  logic [6:0]  track_window;
  logic        acq_active;
  logic        acq_abort;
  logic        lock_pulse;
  logic [13:0] lock_angle;
  logic        locked;
  logic [15:0] peak_metric;
  logic [10:0] peak_pos;
  logic        fft_start;
  logic        fft_done;
  logic        fft_rd_en;
  logic [9:0]  fft_rd_top;
  logic [9:0]  fft_rd_bottom;
  logic [31:0] fft_rd_top_data;
  logic [31:0] fft_rd_bottom_data;
  logic        fft_wr_en;
  logic [9:0]  fft_wr_top;
  logic [9:0]  fft_wr_bottom;
  logic [31:0] fft_wr_top_data;
  logic [31:0] fft_wr_bottom_data;
  logic [12:0] transform_cycles;
  logic        sym_ready;
  logic        sym_ref_load;
  logic        det_rd_en;
  logic [9:0]  det_rd_index;
  logic [31:0] det_rd_data;
  logic        det_done;

  // detection, loops and alignment
  logic        err_valid;
  logic        loop_update;
  logic [13:0] err_cpe;
  logic [13:0] err_timing;
  logic        symbol_locked;
  logic [23:0] loop_freq;
  logic [19:0] loop_drift;
  logic        soft_valid;
  logic [7:0]  soft_data;
  logic        sym_begin;
  logic        sym_end;
  logic [11:0] sym_rx_index;
  logic        sym_coherent;
  logic        marker_valid;
  logic [11:0] marker_index;
  logic [7:0]  marker_drops;
  logic [7:0]  symbol_drops;
  logic [15:0] symbols_sent;
  logic [7:0]  late_count;
  logic [7:0]  overflow_count;

  // configuration
  logic        cfg_enable;
  logic        cfg_detect_mode;
  logic [23:0] cfg_nco_start;
  logic [15:0] cfg_lock_threshold;
  logic [3:0]  cfg_loss_count;
  logic [6:0]  cfg_backoff;
  logic [6:0]  cfg_window;
  logic [3:0]  cfg_cpe_kp;
  logic [3:0]  cfg_cpe_ki;
  logic [3:0]  cfg_tim_kp;
  logic [3:0]  cfg_tim_ki;
  logic [3:0]  cfg_soft_shift;
  logic [1:0]  cfg_smooth;
  logic [19:0] cfg_farrow_drift;
  logic        cfg_acquire;

  // SRAM ports
  logic        tbuf_a0_wr_en;
  logic [8:0]  tbuf_a0_wr_addr;
  logic [31:0] tbuf_a0_wr_data;
  logic        tbuf_a0_rd_en;
  logic [8:0]  tbuf_a0_rd_addr;
  logic [31:0] tbuf_a0_rd_data;
  logic        tbuf_a1_wr_en;
  logic [8:0]  tbuf_a1_wr_addr;
  logic [31:0] tbuf_a1_wr_data;
  logic        tbuf_a1_rd_en;
  logic [8:0]  tbuf_a1_rd_addr;
  logic [31:0] tbuf_a1_rd_data;
  logic        tbuf_b0_wr_en;
  logic [8:0]  tbuf_b0_wr_addr;
  logic [31:0] tbuf_b0_wr_data;
  logic        tbuf_b0_rd_en;
  logic [8:0]  tbuf_b0_rd_addr;
  logic [31:0] tbuf_b0_rd_data;
  logic        tbuf_b1_wr_en;
  logic [8:0]  tbuf_b1_wr_addr;
  logic [31:0] tbuf_b1_wr_data;
  logic        tbuf_b1_rd_en;
  logic [8:0]  tbuf_b1_rd_addr;
  logic [31:0] tbuf_b1_rd_data;
  logic        ref0_wr_en;
  logic [8:0]  ref0_wr_addr;
  logic [31:0] ref0_wr_data;
  logic        ref0_rd_en;
  logic [8:0]  ref0_rd_addr;
  logic [31:0] ref0_rd_data;
  logic        ref1_wr_en;
  logic [8:0]  ref1_wr_addr;
  logic [31:0] ref1_wr_data;
  logic        ref1_rd_en;
  logic [8:0]  ref1_rd_addr;
  logic [31:0] ref1_rd_data;
  logic        aln0_wr_en;
  logic [8:0]  aln0_wr_addr;
  logic [31:0] aln0_wr_data;
  logic        aln0_rd_en;
  logic [8:0]  aln0_rd_addr;
  logic [31:0] aln0_rd_data;
  logic        aln1_wr_en;
  logic [8:0]  aln1_wr_addr;
  logic [31:0] aln1_wr_data;
  logic        aln1_rd_en;
  logic [8:0]  aln1_rd_addr;
  logic [31:0] aln1_rd_data;

  // clock muxes
  trd_clock_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  trd_clock_mux u_adc_clk_mux (
    .clk       (adc_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_clk_muxed)
  );

  trd_clock_mux u_sat_clk_mux (
    .clk       (sat_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (sat_clk_muxed)
  );

  // reset synchronizers
  trd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  trd_reset_sync u_adc_reset_sync (
    .clk       (adc_clk_muxed),
    .rst_in_n  (adc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_sync_n)
  );

  trd_reset_sync u_sat_reset_sync (
    .clk       (sat_clk_muxed),
    .rst_in_n  (sat_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sat_rst_sync_n)
  );

  // front end
  adc_fifo u_adc_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_clk     (adc_clk_muxed),
    .adc_rst_n   (adc_rst_sync_n),
    .test_mode   (test_mode),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .adc_valid   (adc_valid),
    .fifo_rd_en  (fifo_rd_en),
    .fifo_avail  (fifo_avail),
    .fifo_data   (fifo_data),
    .adc_restart (adc_restart),
    .adc_drops   (adc_drops)
  );

  nco_mixer u_nco_mixer (
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_data     (fifo_data),
    .cfg_nco_start (cfg_nco_start),
    .loop_freq     (loop_freq),
    .mix_valid     (mix_valid),
    .mix_i         (mix_i),
    .mix_q         (mix_q)
  );

  farrow u_farrow (
    .clk              (clk),
    .rst_n            (rst_n),
    .fifo_avail       (fifo_avail),
    .fifo_rd_en       (fifo_rd_en),
    .mix_valid        (mix_valid),
    .mix_i            (mix_i),
    .mix_q            (mix_q),
    .cfg_farrow_drift (cfg_farrow_drift),
    .loop_drift       (loop_drift),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q)
  );

  // acquisition and transform
  cp_sync u_cp_sync (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .adc_restart        (adc_restart),
    .cfg_enable         (cfg_enable),
    .cfg_backoff        (cfg_backoff),
    .cfg_window         (cfg_window),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_loss_count     (cfg_loss_count),
    .cfg_acquire        (cfg_acquire),
    .corr_valid         (corr_valid),
    .corr_real          (corr_real),
    .corr_track         (corr_track),
    .corr_pos           (corr_pos),
    .corr_i             (corr_i),
    .corr_q             (corr_q),
    .acq_restart        (acq_restart),
    .count_hold         (count_hold),
    .lock_swap_pos      (lock_swap_pos),
    .track_backoff      (track_backoff),
    .track_window       (track_window),
    .acq_active         (acq_active),
    .acq_abort          (acq_abort),
    .lock_pulse         (lock_pulse),
    .lock_angle         (lock_angle),
    .locked             (locked),
    .peak_metric        (peak_metric),
    .peak_pos           (peak_pos)
  );

  tbuf_ctrl u_tbuf_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .acq_restart        (acq_restart),
    .count_hold         (count_hold),
    .lock_pulse         (lock_pulse),
    .lock_swap_pos      (lock_swap_pos),
    .track_backoff      (track_backoff),
    .track_window       (track_window),
    .corr_valid         (corr_valid),
    .corr_real          (corr_real),
    .corr_track         (corr_track),
    .corr_pos           (corr_pos),
    .corr_i             (corr_i),
    .corr_q             (corr_q),
    .fft_start          (fft_start),
    .fft_done           (fft_done),
    .fft_rd_en          (fft_rd_en),
    .fft_rd_top         (fft_rd_top),
    .fft_rd_bottom      (fft_rd_bottom),
    .fft_rd_top_data    (fft_rd_top_data),
    .fft_rd_bottom_data (fft_rd_bottom_data),
    .fft_wr_en          (fft_wr_en),
    .fft_wr_top         (fft_wr_top),
    .fft_wr_bottom      (fft_wr_bottom),
    .fft_wr_top_data    (fft_wr_top_data),
    .fft_wr_bottom_data (fft_wr_bottom_data),
    .sym_ready          (sym_ready),
    .sym_ref_load       (sym_ref_load),
    .det_rd_en          (det_rd_en),
    .det_rd_index       (det_rd_index),
    .det_rd_data        (det_rd_data),
    .det_done           (det_done),
    .tbuf_a0_wr_en      (tbuf_a0_wr_en),
    .tbuf_a0_wr_addr    (tbuf_a0_wr_addr),
    .tbuf_a0_wr_data    (tbuf_a0_wr_data),
    .tbuf_a0_rd_en      (tbuf_a0_rd_en),
    .tbuf_a0_rd_addr    (tbuf_a0_rd_addr),
    .tbuf_a0_rd_data    (tbuf_a0_rd_data),
    .tbuf_a1_wr_en      (tbuf_a1_wr_en),
    .tbuf_a1_wr_addr    (tbuf_a1_wr_addr),
    .tbuf_a1_wr_data    (tbuf_a1_wr_data),
    .tbuf_a1_rd_en      (tbuf_a1_rd_en),
    .tbuf_a1_rd_addr    (tbuf_a1_rd_addr),
    .tbuf_a1_rd_data    (tbuf_a1_rd_data),
    .tbuf_b0_wr_en      (tbuf_b0_wr_en),
    .tbuf_b0_wr_addr    (tbuf_b0_wr_addr),
    .tbuf_b0_wr_data    (tbuf_b0_wr_data),
    .tbuf_b0_rd_en      (tbuf_b0_rd_en),
    .tbuf_b0_rd_addr    (tbuf_b0_rd_addr),
    .tbuf_b0_rd_data    (tbuf_b0_rd_data),
    .tbuf_b1_wr_en      (tbuf_b1_wr_en),
    .tbuf_b1_wr_addr    (tbuf_b1_wr_addr),
    .tbuf_b1_wr_data    (tbuf_b1_wr_data),
    .tbuf_b1_rd_en      (tbuf_b1_rd_en),
    .tbuf_b1_rd_addr    (tbuf_b1_rd_addr),
    .tbuf_b1_rd_data    (tbuf_b1_rd_data)
  );

  fft_engine u_fft_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .acq_restart        (acq_restart),
    .fft_start          (fft_start),
    .fft_done           (fft_done),
    .fft_rd_en          (fft_rd_en),
    .fft_rd_top         (fft_rd_top),
    .fft_rd_bottom      (fft_rd_bottom),
    .fft_rd_top_data    (fft_rd_top_data),
    .fft_rd_bottom_data (fft_rd_bottom_data),
    .fft_wr_en          (fft_wr_en),
    .fft_wr_top         (fft_wr_top),
    .fft_wr_bottom      (fft_wr_bottom),
    .fft_wr_top_data    (fft_wr_top_data),
    .fft_wr_bottom_data (fft_wr_bottom_data),
    .transform_cycles   (transform_cycles)
  );

  // detection, loops and alignment
  detector u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_coherent   (cfg_detect_mode),
    .cfg_soft_shift (cfg_soft_shift),
    .cfg_smooth     (cfg_smooth),
    .acq_abort      (acq_abort),
    .locked         (locked),
    .sym_ready      (sym_ready),
    .sym_ref_load   (sym_ref_load),
    .det_rd_en      (det_rd_en),
    .det_rd_index   (det_rd_index),
    .det_rd_data    (det_rd_data),
    .det_done       (det_done),
    .ref0_wr_en     (ref0_wr_en),
    .ref0_wr_addr   (ref0_wr_addr),
    .ref0_wr_data   (ref0_wr_data),
    .ref0_rd_en     (ref0_rd_en),
    .ref0_rd_addr   (ref0_rd_addr),
    .ref0_rd_data   (ref0_rd_data),
    .ref1_wr_en     (ref1_wr_en),
    .ref1_wr_addr   (ref1_wr_addr),
    .ref1_wr_data   (ref1_wr_data),
    .ref1_rd_en     (ref1_rd_en),
    .ref1_rd_addr   (ref1_rd_addr),
    .ref1_rd_data   (ref1_rd_data),
    .err_valid      (err_valid),
    .err_cpe        (err_cpe),
    .err_timing     (err_timing),
    .sym_locked     (symbol_locked),
    .soft_valid     (soft_valid),
    .soft_data      (soft_data),
    .sym_begin      (sym_begin),
    .sym_end        (sym_end),
    .sym_rx_index   (sym_rx_index),
    .sym_coherent   (sym_coherent)
  );

  // The loops learn only from symbols that leave locked: detected while locked, so that a lost repeater cannot pull
  // them away, and against a good reference with no timing step, so that a jump of the path cannot either.
  assign loop_update = err_valid && symbol_locked;

  pilot_loop u_pilot_loop (
    .clk        (clk),
    .rst_n      (rst_n),
    .acq_active (acq_active),
    .lock_pulse (lock_pulse),
    .lock_angle (lock_angle),
    .err_valid  (loop_update),
    .err_cpe    (err_cpe),
    .err_timing (err_timing),
    .cfg_cpe_kp (cfg_cpe_kp),
    .cfg_cpe_ki (cfg_cpe_ki),
    .cfg_tim_kp (cfg_tim_kp),
    .cfg_tim_ki (cfg_tim_ki),
    .loop_freq  (loop_freq),
    .loop_drift (loop_drift)
  );

  aligner u_aligner (
    .clk            (clk),
    .rst_n          (rst_n),
    .acq_abort      (acq_abort),
    .locked         (symbol_locked),
    .soft_valid     (soft_valid),
    .soft_data      (soft_data),
    .sym_begin      (sym_begin),
    .sym_end        (sym_end),
    .sym_rx_index   (sym_rx_index),
    .sym_coherent   (sym_coherent),
    .marker_valid   (marker_valid),
    .marker_index   (marker_index),
    .aln0_wr_en     (aln0_wr_en),
    .aln0_wr_addr   (aln0_wr_addr),
    .aln0_wr_data   (aln0_wr_data),
    .aln0_rd_en     (aln0_rd_en),
    .aln0_rd_addr   (aln0_rd_addr),
    .aln0_rd_data   (aln0_rd_data),
    .aln1_wr_en     (aln1_wr_en),
    .aln1_wr_addr   (aln1_wr_addr),
    .aln1_wr_data   (aln1_wr_data),
    .aln1_rd_en     (aln1_rd_en),
    .aln1_rd_addr   (aln1_rd_addr),
    .aln1_rd_data   (aln1_rd_data),
    .sb_tdata       (sb_tdata),
    .sb_tuser       (sb_tuser),
    .sb_tvalid      (sb_tvalid),
    .sb_tlast       (sb_tlast),
    .sb_tready      (sb_tready),
    .symbol_drops   (symbol_drops),
    .symbols_sent   (symbols_sent),
    .late_count     (late_count),
    .overflow_count (overflow_count)
  );

  sat_if u_sat_if (
    .clk          (clk),
    .rst_n        (rst_n),
    .sat_clk      (sat_clk_muxed),
    .sat_rst_n    (sat_rst_sync_n),
    .sat_frame    (sat_frame),
    .sat_symbol   (sat_symbol),
    .sat_valid    (sat_valid),
    .marker_valid (marker_valid),
    .marker_index (marker_index),
    .marker_drops (marker_drops)
  );

  // configuration and status
  cfg_port u_cfg_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_tdata          (cfg_tdata),
    .cfg_tvalid         (cfg_tvalid),
    .cfg_tlast          (cfg_tlast),
    .cfg_tready         (cfg_tready),
    .sts_tdata          (sts_tdata),
    .sts_tvalid         (sts_tvalid),
    .sts_tlast          (sts_tlast),
    .sts_tready         (sts_tready),
    .locked             (locked),
    .acq_active         (acq_active),
    .loop_freq          (loop_freq),
    .loop_drift         (loop_drift),
    .peak_metric        (peak_metric),
    .peak_pos           (peak_pos),
    .symbols_sent       (symbols_sent),
    .adc_drops          (adc_drops),
    .marker_drops       (marker_drops),
    .symbol_drops       (symbol_drops),
    .late_count         (late_count),
    .overflow_count     (overflow_count),
    .transform_cycles   (transform_cycles),
    .cfg_enable         (cfg_enable),
    .cfg_detect_mode    (cfg_detect_mode),
    .cfg_nco_start      (cfg_nco_start),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_loss_count     (cfg_loss_count),
    .cfg_backoff        (cfg_backoff),
    .cfg_window         (cfg_window),
    .cfg_cpe_kp         (cfg_cpe_kp),
    .cfg_cpe_ki         (cfg_cpe_ki),
    .cfg_tim_kp         (cfg_tim_kp),
    .cfg_tim_ki         (cfg_tim_ki),
    .cfg_soft_shift     (cfg_soft_shift),
    .cfg_smooth         (cfg_smooth),
    .cfg_farrow_drift   (cfg_farrow_drift),
    .cfg_acquire        (cfg_acquire)
  );

  // memories
  trd_sram u_tbuf_a0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (tbuf_a0_wr_en),
    .wr_addr   (tbuf_a0_wr_addr),
    .wr_data   (tbuf_a0_wr_data),
    .rd_en     (tbuf_a0_rd_en),
    .rd_addr   (tbuf_a0_rd_addr),
    .rd_data   (tbuf_a0_rd_data)
  );

  trd_sram u_tbuf_a1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (tbuf_a1_wr_en),
    .wr_addr   (tbuf_a1_wr_addr),
    .wr_data   (tbuf_a1_wr_data),
    .rd_en     (tbuf_a1_rd_en),
    .rd_addr   (tbuf_a1_rd_addr),
    .rd_data   (tbuf_a1_rd_data)
  );

  trd_sram u_tbuf_b0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (tbuf_b0_wr_en),
    .wr_addr   (tbuf_b0_wr_addr),
    .wr_data   (tbuf_b0_wr_data),
    .rd_en     (tbuf_b0_rd_en),
    .rd_addr   (tbuf_b0_rd_addr),
    .rd_data   (tbuf_b0_rd_data)
  );

  trd_sram u_tbuf_b1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (tbuf_b1_wr_en),
    .wr_addr   (tbuf_b1_wr_addr),
    .wr_data   (tbuf_b1_wr_data),
    .rd_en     (tbuf_b1_rd_en),
    .rd_addr   (tbuf_b1_rd_addr),
    .rd_data   (tbuf_b1_rd_data)
  );

  trd_sram u_ref0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (ref0_wr_en),
    .wr_addr   (ref0_wr_addr),
    .wr_data   (ref0_wr_data),
    .rd_en     (ref0_rd_en),
    .rd_addr   (ref0_rd_addr),
    .rd_data   (ref0_rd_data)
  );

  trd_sram u_ref1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (ref1_wr_en),
    .wr_addr   (ref1_wr_addr),
    .wr_data   (ref1_wr_data),
    .rd_en     (ref1_rd_en),
    .rd_addr   (ref1_rd_addr),
    .rd_data   (ref1_rd_data)
  );

  trd_sram u_aln0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (aln0_wr_en),
    .wr_addr   (aln0_wr_addr),
    .wr_data   (aln0_wr_data),
    .rd_en     (aln0_rd_en),
    .rd_addr   (aln0_rd_addr),
    .rd_data   (aln0_rd_data)
  );

  trd_sram u_aln1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (aln1_wr_en),
    .wr_addr   (aln1_wr_addr),
    .wr_data   (aln1_wr_data),
    .rd_en     (aln1_rd_en),
    .rd_addr   (aln1_rd_addr),
    .rd_data   (aln1_rd_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
