module cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  cfg_tdata,
  input  logic        cfg_tvalid,
  input  logic        cfg_tlast,
  output logic        cfg_tready,
  output logic [7:0]  sts_tdata,
  output logic        sts_tvalid,
  output logic        sts_tlast,
  input  logic        sts_tready,
  input  logic        locked,
  input  logic        acq_active,
  input  logic [23:0] loop_freq,
  input  logic [19:0] loop_drift,
  input  logic [15:0] peak_metric,
  input  logic [10:0] peak_pos,
  input  logic [15:0] symbols_sent,
  input  logic [7:0]  adc_drops,
  input  logic [7:0]  marker_drops,
  input  logic [7:0]  symbol_drops,
  input  logic [7:0]  late_count,
  input  logic [7:0]  overflow_count,
  input  logic [12:0] transform_cycles,
  output logic        cfg_enable,
  output logic        cfg_detect_mode,
  output logic [23:0] cfg_nco_start,
  output logic [15:0] cfg_lock_threshold,
  output logic [3:0]  cfg_loss_count,
  output logic [6:0]  cfg_backoff,
  output logic [6:0]  cfg_window,
  output logic [3:0]  cfg_cpe_kp,
  output logic [3:0]  cfg_cpe_ki,
  output logic [3:0]  cfg_tim_kp,
  output logic [3:0]  cfg_tim_ki,
  output logic [3:0]  cfg_soft_shift,
  output logic [1:0]  cfg_smooth,
  output logic [19:0] cfg_farrow_drift,
  output logic        cfg_acquire
);

  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [7:0] CMD_ACQUIRE = 8'h03;
  localparam logic [7:0] RSP_READ = 8'h82;
  localparam logic [7:0] RSP_ERROR = 8'hff;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_NCO_START = 8'h01;
  localparam logic [7:0] REG_ACQ = 8'h02;
  localparam logic [7:0] REG_TRACK = 8'h03;
  localparam logic [7:0] REG_LOOP = 8'h04;
  localparam logic [7:0] REG_DETECT = 8'h05;
  localparam logic [7:0] REG_FARROW_DRIFT = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FREQUENCY = 8'h11;
  localparam logic [7:0] REG_DRIFT = 8'h12;
  localparam logic [7:0] REG_PEAK = 8'h13;
  localparam logic [7:0] REG_SYMBOLS = 8'h14;
  localparam logic [7:0] REG_DROPS = 8'h15;
  localparam logic [7:0] REG_FLAGS = 8'h16;
  localparam logic [7:0] REG_TRANSFORM = 8'h17;

  logic        ready_q;
  logic        take;
  logic        beat_q;
  logic        beat_last_q;
  logic [7:0]  beat_data_q;
  logic [2:0]  count;
  logic [7:0]  command;
  logic [7:0]  address;
  logic [23:0] data;
  logic        write_done;
  logic        read_done;
  logic        acquire_done;
  logic        error_done;
  logic [31:0] read_value;
  logic        acquire_q;
  logic        busy_q;
  logic [47:0] response;
  logic [2:0]  remaining;
  logic        last_q;

  logic        enable_q;
  logic        detect_mode_q;
  logic [23:0] nco_start_q;
  logic [15:0] lock_threshold_q;
  logic [3:0]  loss_count_q;
  logic [6:0]  backoff_q;
  logic [6:0]  window_q;
  logic [15:0] loop_gains_q;
  logic [3:0]  soft_shift_q;
  logic [1:0]  smooth_q;
  logic [19:0] farrow_drift_q;

  // input beat register
  // the ports reach the parser through one register, since the pins stand far from this unit
  assign take = cfg_tvalid && ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
      beat_last_q <= 1'b0;
    end else begin
      beat_q <= take;
      beat_last_q <= cfg_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data_q <= cfg_tdata;
    end
  end

  // packet parser
  assign write_done = beat_q && beat_last_q && command == CMD_WRITE && count == 3'd5;
  assign read_done = beat_q && beat_last_q && command == CMD_READ && count == 3'd1;
  assign acquire_done = beat_q && beat_last_q && count == 3'd0 && beat_data_q == CMD_ACQUIRE;
  assign error_done = beat_q && beat_last_q && !write_done && !read_done && !acquire_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      command <= '0;
      address <= '0;
    end else if (beat_q) begin
      if (beat_last_q) begin
        count <= '0;
      end else if (count != 3'd7) begin
        count <= count + 3'd1;
      end
      if (count == 3'd0) begin
        command <= beat_data_q;
      end
      if (count == 3'd1) begin
        address <= beat_data_q;
      end
    end
  end

  // data bytes 0 to 2; byte 3 is beyond every register field
  always_ff @(posedge clk) begin
    if (beat_q) begin
      data <= {beat_data_q, data[23:8]};
    end
  end

  // register bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      detect_mode_q <= 1'b0;
      nco_start_q <= '0;
      lock_threshold_q <= 16'h0080;
      loss_count_q <= 4'd4;
      backoff_q <= 7'd16;
      window_q <= 7'd8;
      loop_gains_q <= 16'h6352;
      soft_shift_q <= 4'ha;
      smooth_q <= 2'd1;
      farrow_drift_q <= '0;
    end else if (write_done) begin
      case (address)
        REG_CONTROL: begin
          enable_q <= data[0];
          detect_mode_q <= data[1];
        end
        REG_NCO_START: nco_start_q <= data[23:0];
        REG_ACQ: begin
          lock_threshold_q <= data[15:0];
          loss_count_q <= data[19:16];
        end
        REG_TRACK: begin
          backoff_q <= data[6:0];
          window_q <= data[14:8];
        end
        REG_LOOP: loop_gains_q <= data[15:0];
        REG_DETECT: begin
          soft_shift_q <= data[3:0];
          smooth_q <= data[5:4];
        end
        REG_FARROW_DRIFT: farrow_drift_q <= data[19:0];
        default: ;
      endcase
    end
  end

  // acquisition on command, or on a write that changes the tracking window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_q <= 1'b0;
    end else if (acquire_done) begin
      acquire_q <= 1'b1;
    end else if (write_done && address == REG_TRACK) begin
      acquire_q <= (data[6:0] != backoff_q) || (data[14:8] != window_q);
    end else begin
      acquire_q <= 1'b0;
    end
  end

  // read data; the address is the packet's last byte
  always_comb begin
    read_value = '0;
    case (beat_data_q)
      REG_CONTROL: read_value = {30'd0, detect_mode_q, enable_q};
      REG_NCO_START: read_value = {8'd0, nco_start_q};
      REG_ACQ: read_value = {12'd0, loss_count_q, lock_threshold_q};
      REG_TRACK: read_value = {17'd0, window_q, 1'b0, backoff_q};
      REG_LOOP: read_value = {16'd0, loop_gains_q};
      REG_DETECT: read_value = {26'd0, smooth_q, soft_shift_q};
      REG_FARROW_DRIFT: read_value = {12'd0, farrow_drift_q};
      REG_STATUS: read_value = {29'd0, detect_mode_q, acq_active, locked};
      REG_FREQUENCY: read_value = {8'd0, loop_freq};
      REG_DRIFT: read_value = {12'd0, loop_drift};
      REG_PEAK: read_value = {5'd0, peak_pos, peak_metric};
      REG_SYMBOLS: read_value = {16'd0, symbols_sent};
      REG_DROPS: read_value = {8'd0, symbol_drops, marker_drops, adc_drops};
      REG_FLAGS: read_value = {16'd0, overflow_count, late_count};
      REG_TRANSFORM: read_value = {19'd0, transform_cycles};
      default: read_value = '0;
    endcase
  end

  // status packets; no request is taken while a response is pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      busy_q <= 1'b0;
      remaining <= '0;
      last_q <= 1'b0;
    end else if (read_done) begin
      ready_q <= 1'b0;
      busy_q <= 1'b1;
      remaining <= 3'd5;
      last_q <= 1'b0;
    end else if (error_done) begin
      ready_q <= 1'b0;
      busy_q <= 1'b1;
      remaining <= 3'd1;
      last_q <= 1'b0;
    end else if (take && cfg_tlast) begin
      ready_q <= 1'b0;
    end else if (busy_q && sts_tready) begin
      if (last_q) begin
        ready_q <= 1'b1;
        busy_q <= 1'b0;
      end else begin
        remaining <= remaining - 3'd1;
        last_q <= (remaining == 3'd1);
      end
    end else if (!busy_q) begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      response <= {read_value, beat_data_q, RSP_READ};
    end else if (error_done) begin
      response <= {32'd0, (count == 3'd0) ? beat_data_q : command, RSP_ERROR};
    end else if (busy_q && sts_tready) begin
      response <= {8'd0, response[47:8]};
    end
  end

  assign cfg_tready = ready_q;
  assign sts_tvalid = busy_q;
  assign sts_tdata = response[7:0];
  assign sts_tlast = last_q;

  assign cfg_enable = enable_q;
  assign cfg_detect_mode = detect_mode_q;
  assign cfg_nco_start = nco_start_q;
  assign cfg_lock_threshold = lock_threshold_q;
  assign cfg_loss_count = loss_count_q;
  assign cfg_backoff = backoff_q;
  assign cfg_window = window_q;
  assign cfg_cpe_kp = loop_gains_q[3:0];
  assign cfg_cpe_ki = loop_gains_q[7:4];
  assign cfg_tim_kp = loop_gains_q[11:8];
  assign cfg_tim_ki = loop_gains_q[15:12];
  assign cfg_soft_shift = soft_shift_q;
  assign cfg_smooth = smooth_q;
  assign cfg_farrow_drift = farrow_drift_q;
  assign cfg_acquire = acquire_q;

endmodule
