`timescale 1ns/1ps

module fourstate_tb;

  // long enough for lock and the first released symbol of the traffic case
  localparam int RUN_CYCLES = 160000;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic sat_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #6.4 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #15.259 adc_clk = ~adc_clk;
  end

  initial begin
    #7.7;
    forever #12.5 sat_clk = ~sat_clk;
  end

  logic core_rst_n;
  logic adc_rst_n = 1'b0;
  logic sat_rst_n = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic adc_valid = 1'b0;
  logic sat_frame = 1'b0;
  logic [11:0] sat_symbol = '0;
  logic sat_valid = 1'b1;
  logic [31:0] sb_tdata;
  logic [15:0] sb_tuser;
  logic sb_tvalid;
  logic sb_tlast;
  logic sb_tready = 1'b1;
  logic [7:0] cfg_tdata = '0;
  logic cfg_tvalid = 1'b0;
  logic cfg_tlast = 1'b0;
  logic cfg_tready;
  logic [7:0] sts_tdata;
  logic sts_tvalid;
  logic sts_tlast;
  logic sts_tready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  angora_trd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .sat_clk(sat_clk),
    .sat_rst_n(sat_rst_n),
    .sat_frame(sat_frame),
    .sat_symbol(sat_symbol),
    .sat_valid(sat_valid),
    .sb_tdata(sb_tdata),
    .sb_tuser(sb_tuser),
    .sb_tvalid(sb_tvalid),
    .sb_tlast(sb_tlast),
    .sb_tready(sb_tready),
    .cfg_tdata(cfg_tdata),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tlast(cfg_tlast),
    .cfg_tready(cfg_tready),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .sts_tlast(sts_tlast),
    .sts_tready(sts_tready),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int beats = 0;
  bit checking = 0;
  bit skip_core_reset = 0;

  // samples from a real case, so the receive chain moves
  logic [31:0] samples[$];
  int sample_count = 0;
  int adc_phase = 0;

  initial begin
    int fd;
    string line;
    logic [31:0] value;
    fd = $fopen("tests/cases/traffic/input.hex", "r");
    if (fd == 0) begin
      $error("cannot read tests/cases/traffic/input.hex");
    end else begin
      while ($fgets(line, fd) > 0) begin
        if (line.len() > 0 && line[0] != "/" && $sscanf(line, "%h", value) == 1) begin
          samples.push_back(value);
        end
      end
      $fclose(fd);
    end
  end

  localparam int FIRST_SAMPLE = 650;
  localparam logic [11:0] FIRST_INDEX = 12'h07b;
  int marker_due = -1;

  always @(posedge adc_clk) begin
    adc_valid <= 1'b0;
    adc_phase = (adc_phase + 1) % 8;
    if (adc_rst_n && adc_phase == 0 && sample_count < samples.size()) begin
      adc_valid <= 1'b1;
      adc_i <= samples[sample_count][23:12];
      adc_q <= samples[sample_count][11:0];
      if ((sample_count - FIRST_SAMPLE - 600) % 1152 == 1151 && sample_count > FIRST_SAMPLE + 600) begin
        marker_due = (sample_count - FIRST_SAMPLE - 600) / 1152;
      end
      sample_count++;
    end
  end

  always @(posedge sat_clk) begin
    sat_frame <= 1'b0;
    if (marker_due >= 0) begin
      sat_frame <= 1'b1;
      sat_symbol <= FIRST_INDEX + 12'(marker_due);
      marker_due = -1;
    end
  end

  // control outputs are judged from reset on, data outputs whenever their valid is high
  always @(posedge core_clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({cfg_tready, sb_tvalid, sb_tlast, sts_tvalid, sts_tlast, scan_out})) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: unknown control output: cfg_tready %b sb_tvalid %b sb_tlast %b sts_tvalid %b sts_tlast %b scan_out %b",
                   cycle, cfg_tready, sb_tvalid, sb_tlast, sts_tvalid, sts_tlast, scan_out);
        end
      end
      if (sb_tvalid === 1'b1 && sb_tready === 1'b1) begin
        beats++;
      end
      if (sb_tvalid === 1'b1 && $isunknown({sb_tdata, sb_tuser})) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: unknown soft-bit beat: sb_tdata %h sb_tuser %h", cycle, sb_tdata, sb_tuser);
        end
      end
      if (sts_tvalid === 1'b1 && $isunknown(sts_tdata)) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: unknown status byte %h", cycle, sts_tdata);
        end
      end
    end
  end

  task automatic send_packet(logic [7:0] bytes[$]);
    int waited;
    for (int i = 0; i < bytes.size(); i++) begin
      @(posedge core_clk);
      #1;
      cfg_tdata = bytes[i];
      cfg_tlast = i == bytes.size() - 1;
      cfg_tvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge core_clk);
        #1;
        waited++;
      end while (cfg_tready !== 1'b1 && waited < 2000);
      if (waited >= 2000) begin
        errors++;
        $display("cycle %0d: configuration byte not taken", cycle);
        break;
      end
    end
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
  endtask

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    core_rst_n = skip_core_reset;

    // every domain in reset, then the core released last
    repeat (4) @(posedge core_clk);
    #1.3 checking = 1;
    #137.3 adc_rst_n = 1'b1;
    #41.1 sat_rst_n = 1'b1;
    #77.7 core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // a write and two reads
    send_packet('{8'h01, 8'h04, 8'h52, 8'h63, 8'h00, 8'h00});
    send_packet('{8'h02, 8'h17});
    send_packet('{8'h02, 8'h10});
    while (cycle < RUN_CYCLES && errors < 10) begin
      @(posedge core_clk);
    end
    if ($isunknown({sb_tdata, sb_tuser, sts_tdata})) begin
      $display("note: data outputs unknown while idle: sb_tdata %h sb_tuser %h sts_tdata %h", sb_tdata, sb_tuser,
               sts_tdata);
    end
    $display("%0d core cycles, %0d samples, %0d soft-bit beats, %0d unknown outputs", cycle, sample_count, beats,
             errors);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
