`timescale 1ns/1ps

module angora_trd_tb;

  // symbol geometry
  localparam int SYMBOL_LEN = 1152;
  localparam int WORDS = 201;
  localparam int SOFT_BITS = 8 * WORDS;
  localparam int ADC_CYCLES_PER_SAMPLE = 8;

  // soft-bit comparison tolerance, for runs where the model cannot follow the block exactly
  localparam int MAX_ERASURES = 8;
  localparam real MAX_MEAN_SOFT_ERROR = 0.3;

  // register map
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

  localparam int TRANSFORM_LIMIT = 5200;
  localparam int TRANSFORM_CYCLES = 5182;

  // lock figures against the model
  localparam int INTERPOLATOR_LATENCY = 2;
  localparam int COUNT_TOLERANCE = 2;
  localparam real METRIC_TOLERANCE = 0.0005;
  localparam real FREQUENCY_TOLERANCE = 2.0;
  localparam real RELOCK_METRIC_TOLERANCE = 0.015;
  localparam real RELOCK_FREQUENCY_TOLERANCE = 4.0;
  localparam real OFFSET_FREQUENCY_TOLERANCE = 40.0;
  localparam int LOCK_SEEN_WITHIN = 24;
  localparam int CLEAN_LOCK_TOLERANCE = 1;
  localparam int CLEAN_SYMBOLS = 40;
  localparam int HOLD_READS = 100;
  localparam real WORD_PER_HZ = 16777216.0 / 4.096e6;

  // FIFO bursts
  localparam int FIFO_DEPTH = 16;
  localparam int TICK_CYCLES = 6;

  // clocks
  real core_period = 12.8;
  real adc_period = 30.518;
  real sat_period = 25.0;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic sat_clk = 1'b0;
  logic scan_clk = 1'b0;

  // the functional clocks stop low while clocks_stopped is set, so that test_mode can change
  bit clocks_stopped = 0;
  bit scan_running = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (!clocks_stopped || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(adc_period / 2.0);
      if (!clocks_stopped || adc_clk) adc_clk = ~adc_clk;
    end
  end

  initial begin
    #7.7;
    forever begin
      #(sat_period / 2.0);
      if (!clocks_stopped || sat_clk) sat_clk = ~sat_clk;
    end
  end

  initial begin
    forever begin
      #20.0;
      if (scan_running || scan_clk) scan_clk = ~scan_clk;
    end
  end

  // ports
  logic core_rst_n = 1'b0;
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

  // failures
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 60) begin
      $display("[%0.3f us] check failed: %s", $realtime / 1000.0, what);
    end
  endfunction

  function automatic void note(string what);
    $display("[%0.3f us] %s", $realtime / 1000.0, what);
  endfunction

  // vectors
  string test_name = "workload";
  string case_name = "";
  string case_dir;
  logic [31:0] samples[$];
  logic [31:0] symbols[$];
  logic [31:0] expected_bits[$];
  logic [31:0] model_soft[$];
  int position_of[int];
  bit model_has_soft[$];

  typedef struct {
    int count;
    real metric;
    real frequency;
    int decided;
  } lock_figures_t;

  lock_figures_t model_locks[$];
  real offset_word = 0.0;

  int first_sample = -1;
  int jump_sample = -1;
  int jump_length = 0;
  int jump2_sample = -1;
  int jump2_length = 0;
  int symbol_start[$];
  int symbol_end[$];

  function automatic bit is_hex_digit(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  function automatic int read_hex(string path, ref logic [31:0] words[$]);
    int fd;
    string line;
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && is_hex_digit(line[0]) && $sscanf(line, "%h", value) == 1) begin
        words.push_back(value);
      end
    end
    $fclose(fd);
    return words.size();
  endfunction

  // case.txt holds "key = value" lines for people; the bench takes the symbol timing from it
  function automatic bit case_text(string key, output string value);
    int fd;
    string line;
    string name;
    int equals;
    value = "";
    fd = $fopen({case_dir, "/case.txt"}, "r");
    if (fd == 0) begin
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      equals = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "=") begin
          equals = i;
          break;
        end
      end
      if (equals > 0 && line[0] != "#") begin
        name = "";
        for (int i = 0; i < equals; i++) begin
          if (line[i] != " " && line[i] != "\t") begin
            name = {name, string'(line[i])};
          end
        end
        if (name == key) begin
          int first = equals + 1;
          int last = line.len() - 1;
          while (first <= last && line[first] == " ") begin
            first++;
          end
          while (last >= first && (line[last] == "\n" || line[last] == " " || line[last] == "\r")) begin
            last--;
          end
          value = line.substr(first, last);
          $fclose(fd);
          return 1;
        end
      end
    end
    $fclose(fd);
    return 0;
  endfunction

  function automatic bit case_value(string key, output int value);
    string text;
    value = 0;
    return case_text(key, text) && $sscanf(text, "%d", value) == 1;
  endfunction

  // FREQUENCY and DRIFT of the model, each from the sample count at which it holds
  typedef struct {
    int from_sample;
    logic [23:0] frequency;
    logic [19:0] drift;
  } loop_word_t;

  loop_word_t loop_words[$];
  int loop_checks = 0;

  function automatic void split_words(string text, ref string words[$]);
    string word = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(text[i])};
      end
    end
  endfunction

  task automatic load_case();
    int count;
    bit any;
    string jump;
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    if (read_hex({case_dir, "/input.hex"}, samples) <= 0) begin
      fail({"cannot read ", case_dir, "/input.hex"});
    end
    if (read_hex({case_dir, "/symbols.hex"}, symbols) <= 0) begin
      fail({"cannot read ", case_dir, "/symbols.hex"});
    end
    count = read_hex({case_dir, "/bits.hex"}, expected_bits);
    if (count != WORDS * symbols.size()) begin
      fail($sformatf("%s/bits.hex holds %0d words, expected %0d", case_dir, count, WORDS * symbols.size()));
    end
    count = read_hex({case_dir, "/soft.hex"}, model_soft);
    if (count != WORDS * symbols.size()) begin
      fail($sformatf("%s/soft.hex holds %0d words, expected %0d", case_dir, count, WORDS * symbols.size()));
    end
    for (int position = 0; position < symbols.size(); position++) begin
      if (!position_of.exists(int'(symbols[position][11:0]))) begin
        position_of[int'(symbols[position][11:0])] = position;
      end
      any = 0;
      for (int w = 0; w < WORDS; w++) begin
        if (model_soft.size() > position * WORDS + w && model_soft[position * WORDS + w] != 0) begin
          any = 1;
        end
      end
      model_has_soft.push_back(any);
    end
    if (!case_value("feed_adc_edge", feed_adc_edge)) begin
      fail({case_dir, "/case.txt gives no feed_adc_edge"});
      feed_adc_edge = -1;
    end
    if (!case_value("symbol0_first_sample", first_sample)) begin
      fail({case_dir, "/case.txt gives no symbol0_first_sample"});
      first_sample = 0;
    end
    jump_sample = -1;
    if (case_text("timing_jump", jump) && jump != "none"
        && $sscanf(jump, "%d samples of delay from input sample %d", jump_length, jump_sample) != 2) begin
      fail({case_dir, "/case.txt: timing_jump not understood: ", jump});
      jump_sample = -1;
    end
    jump2_sample = -1;
    if (case_text("second_timing_jump", jump)
        && ($sscanf(jump, "%d samples of delay from input sample %d", jump2_length, jump2_sample) != 2
            || jump_sample < 0 || jump2_sample <= jump_sample)) begin
      fail({case_dir, "/case.txt: second_timing_jump not understood: ", jump});
      jump2_sample = -1;
    end
    begin
      real offset_hz;
      if (!case_text("frequency_offset_hz", jump) || $sscanf(jump, "%f", offset_hz) != 1) begin
        fail({case_dir, "/case.txt gives no frequency_offset_hz"});
        offset_hz = 0.0;
      end
      offset_word = offset_hz * WORD_PER_HZ;
    end
    for (int number = 0; case_text($sformatf("lock_%0d", number), jump); number++) begin
      lock_figures_t figures;
      int peak;
      if ($sscanf(jump, "peak at sample %d, count %d, metric %f, frequency word %f, decided after sample %d", peak,
                  figures.count, figures.metric, figures.frequency, figures.decided) != 5) begin
        fail({case_dir, $sformatf("/case.txt: lock_%0d not understood: ", number), jump});
      end else begin
        model_locks.push_back(figures);
      end
    end
    if (model_locks.size() == 0) begin
      fail({case_dir, "/case.txt gives no lock figures"});
    end
    corrupted_position = -1;
    if (case_text("corrupted_index", jump)) begin
      int sent_index;
      int true_index;
      if ($sscanf(jump, "symbol %d carries 0x%h in place of 0x%h", corrupted_position, sent_index, true_index) != 3
          || corrupted_position < 0 || corrupted_position >= symbols.size()
          || true_index != int'(symbols[corrupted_position][11:0])) begin
        fail({case_dir, "/case.txt: corrupted_index not understood: ", jump});
        corrupted_position = -1;
      end else begin
        corrupted_sent = sent_index;
        note($sformatf("symbol %0d carries index 0x%03h in place of 0x%03h", corrupted_position, sent_index,
                       true_index));
      end
    end else if (corrupted_index_needed) begin
      fail({case_dir, "/case.txt gives no corrupted_index"});
    end
    index_jump_position = -1;
    if (case_text("index_jump", jump)) begin
      int index;
      int previous;
      if ($sscanf(jump, "symbol %d carries 0x%h after 0x%h", index_jump_position, index, previous) != 3
          || index_jump_position < 1 || index_jump_position >= symbols.size()
          || index != int'(symbols[index_jump_position][11:0])
          || previous != int'(symbols[index_jump_position - 1][11:0])
          || index == ((previous + 1) & 12'hfff)) begin
        fail({case_dir, "/case.txt: index_jump not understood: ", jump});
        index_jump_position = -1;
      end else begin
        note($sformatf("symbol %0d carries index 0x%03h after 0x%03h", index_jump_position, index, previous));
      end
    end else if (index_jump_needed) begin
      fail({case_dir, "/case.txt gives no index_jump"});
    end

    // The flywheel counts one a symbol and takes the received index only when it follows the one received before.
    // Started before the first corrupted or jumping index, it gives every later symbol the index that it must
    // leave with.
    flywheel_index.delete();
    for (int position = 0; position < symbols.size(); position++) begin
      int received = position == corrupted_position ? corrupted_sent : int'(symbols[position][11:0]);
      int previous = position - 1 == corrupted_position ? corrupted_sent
                     : position > 0 ? int'(symbols[position - 1][11:0]) : -1;
      int predicted = position > 0 ? (flywheel_index[position - 1] + 1) & 12'hfff : received;
      flywheel_index.push_back(received == predicted || received == ((previous + 1) & 12'hfff) ? received
                               : predicted);
      if (flywheel_index[position] != int'(symbols[position][11:0])) begin
        if (position_of.exists(flywheel_index[position])) begin
          fail($sformatf("%s: symbol %0d would leave as 0x%03h, the index of symbol %0d", case_dir, position,
                         flywheel_index[position], position_of[flywheel_index[position]]));
        end else begin
          position_of[flywheel_index[position]] = position;
        end
      end
    end
    if (!case_text("bit_errors_expected", jump)) begin
      fail({case_dir, "/case.txt gives no bit_errors_expected"});
    end else if (jump != "none") begin
      string words[$];
      split_words(jump, words);
      foreach (words[i]) begin
        int position;
        if ($sscanf(words[i], "%d", position) != 1) begin
          fail({case_dir, "/case.txt: bit_errors_expected not understood: ", jump});
        end else begin
          bit_errors_allowed[position] = 1;
        end
      end
    end
    if (!case_text("loop_words", jump)) begin
      fail({case_dir, "/case.txt gives no loop_words"});
    end else begin
      string words[$];
      split_words(jump, words);
      foreach (words[i]) begin
        loop_word_t word;
        if ($sscanf(words[i], "%d:%h:%h", word.from_sample, word.frequency, word.drift) != 3) begin
          fail({case_dir, "/case.txt: loop word not understood: ", words[i]});
        end else begin
          loop_words.push_back(word);
        end
      end
    end
    note($sformatf("%0d loop words from the model, first sample %0d", loop_words.size(),
                   loop_words.size() > 0 ? loop_words[0].from_sample : -1));
    for (int position = 0; position < symbols.size(); position++) begin
      int start = first_sample + position * SYMBOL_LEN;
      if (jump_sample >= 0 && start + SYMBOL_LEN > jump_sample) begin
        start += jump_length;
      end
      if (jump2_sample >= 0 && start + SYMBOL_LEN > jump2_sample) begin
        start += jump2_length;
      end
      symbol_start.push_back(start);
      symbol_end.push_back(start + SYMBOL_LEN - 1);
    end
    note($sformatf("case %s: %0d samples, %0d symbols from index 0x%03h, symbol 0 at sample %0d%s%s", case_name,
                   samples.size(), symbols.size(), symbols.size() > 0 ? symbols[0][11:0] : 12'h0, first_sample,
                   jump_sample >= 0 ? $sformatf(", jump of %0d at sample %0d", jump_length, jump_sample) : "",
                   jump2_sample >= 0 ? $sformatf(", jump of %0d at sample %0d", jump2_length, jump2_sample) : ""));
  endtask

  // Soft bits must equal the model's wherever it follows the block bit for bit: from a feed that starts on the
  // model's ADC edge, until a reset or a register write that the model does not know of.
  bit soft_exact = 1;
  bit model_valid = 1;
  int soft_mismatches = 0;
  bit bit_errors_allowed[int];

  // soft-bit comparison rule
  function automatic void compare_symbol(input int position, input logic [31:0] words[WORDS], input bit use_soft,
                                         output int bit_errors, output int erasures, output real soft_error,
                                         output bit soft_compared, output bit pass);
    int total_difference = 0;
    bit_errors = 0;
    erasures = 0;
    soft_error = 0.0;
    soft_compared = use_soft && model_has_soft[position];
    soft_mismatches = 0;
    for (int w = 0; w < WORDS; w++) begin
      logic [31:0] expected = expected_bits[position * WORDS + w];
      logic [31:0] reference = model_soft[position * WORDS + w];
      for (int n = 0; n < 8; n++) begin
        logic signed [3:0] value = words[w][4 * n +: 4];
        logic signed [3:0] model = reference[4 * n +: 4];
        if (value == 0) begin
          erasures++;
        end else if ((value < 0) != expected[4 * n]) begin
          bit_errors++;
        end
        total_difference += (value > model) ? int'(value) - int'(model) : int'(model) - int'(value);
        soft_mismatches += value != model;
      end
    end
    if (soft_compared) begin
      soft_error = real'(total_difference) / SOFT_BITS;
    end
    pass = bit_errors == 0 && erasures <= MAX_ERASURES && (!soft_compared || soft_error <= MAX_MEAN_SOFT_ERROR);
    // where the model itself decides some bits wrongly, its soft bits alone are the reference
    if (soft_compared && soft_exact && model_valid) begin
      pass = (bit_errors == 0 || bit_errors_allowed.exists(position)) && soft_mismatches == 0;
    end
  endfunction

  // index order modulo 4,096
  function automatic bit index_later(int a, int b);
    int distance = (a - b) & 12'hfff;
    return distance >= 1 && distance < 2048;
  endfunction

  // run settings
  int marker_delay = 600;
  bit corrupted_index_needed = 0;
  int corrupted_position = -1;
  int corrupted_sent = -1;
  bit index_jump_needed = 0;
  int index_jump_position = -1;
  int flywheel_index[$];
  int drain_samples = 1400;
  bit case_coherent = 0;
  bit ready_random = 0;
  bit ready_hold_low = 0;
  bit sts_ready_random = 0;
  bit sts_ready_hold_low = 0;
  bit cfg_gaps = 0;
  bit unlocked_allowed = 0;
  bit overflow_allowed = 0;
  int allowed_missing = 0;
  bit check_tail = 1;
  bit check_adc_drops = 1;
  bit check_symbol_drops = 1;
  int expected_marker_drops = 0;
  bit read_transform = 0;
  bit acquisition_time_check = 0;
  bit clean_signal = 0;
  int transform_max = -1;

  // loop words held from the last locked symbol before a clean signal's timing jump until the next lock, which is
  // lock 1 after the first jump and lock 2 after the second
  bit hold_check = 0;
  bit hold_valid = 0;
  int hold_until_locks = 2;
  int hold_reads = 0;
  logic [23:0] held_frequency;
  logic [19:0] held_drift;
  int transform_reads = 0;

  // sample feed
  int sample_count = 0;
  bit feeding = 0;
  bit force_sample = 0;
  int adc_phase = 0;
  int adc_edges = 0;
  int core_edges = 0;
  int feed_adc_edge = -1;
  int samples_in_core_reset = 0;
  bit feed_hold = 0;
  int burst_left = 0;
  realtime symbol_start_time[int];
  realtime symbol_end_time[int];
  realtime contiguous_from = 0.0;
  event sample_tick;

  // The write side is held from the fall of core_rst_n to the third adc_clk edge after the core reset's release,
  // which comes on the second core_clk edge after core_rst_n rises. A sample taken on one adc_clk edge is written
  // or dropped on the next.
  bit sample_driven = 0;
  bit sample_taken = 0;
  bit write_held = 0;
  int core_release_edges = 0;
  int release_edges = 0;
  int held_drops = 0;

  always @(negedge core_rst_n) begin
    write_held = 1;
    core_release_edges = 0;
    release_edges = 0;
  end

  always @(posedge core_clk) begin
    if (write_held && core_rst_n && core_release_edges < 2) begin
      core_release_edges++;
    end
  end

  typedef struct {
    int at;
    int index;
    bit valid;
    int gap;
    bit deliberate_drop;
    int position;
  } planned_marker_t;

  planned_marker_t marker_plan[$];

  function automatic void plan_markers();
    planned_marker_t entry;
    marker_plan.delete();
    for (int position = 0; position < symbols.size(); position++) begin
      int delay = marker_delay;
      entry.index = int'(symbols[position][11:0]);
      entry.valid = 1;
      entry.gap = 64;
      entry.deliberate_drop = 0;
      entry.position = position;
      if (test_name == "markers") begin
        case (position)
          5: delay = -100;
          6: delay = 280;
          7: delay = 340;
          8: delay = -1000000;
          default: delay = position >= symbols.size() - 3 ? -1000000 : marker_delay;
        endcase
        if (position == 9) begin
          planned_marker_t fake = entry;
          fake.at = symbol_end[position] + 200;
          fake.index = int'(symbols[symbols.size() - 2][11:0]);
          fake.valid = 0;
          marker_plan.push_back(fake);
        end
      end
      if (delay > -1000000) begin
        entry.at = symbol_end[position] + delay;
        marker_plan.push_back(entry);
      end
      if (test_name == "markers" && position == 10) begin
        planned_marker_t burst = entry;
        burst.index = int'(symbols[11][11:0]);
        burst.gap = 2;
        burst.deliberate_drop = 1;
        burst.position = 11;
        marker_plan.push_back(burst);
      end
    end
    marker_plan.sort(m) with (m.at);
  endfunction

  typedef struct {
    int index;
    bit valid;
    int gap;
    bit deliberate_drop;
  } marker_t;

  marker_t marker_queue[$];

  function automatic void queue_marker(int index, bit valid, int gap, bit deliberate_drop);
    marker_t m;
    m.index = index;
    m.valid = valid;
    m.gap = gap;
    m.deliberate_drop = deliberate_drop;
    marker_queue.push_back(m);
  endfunction

  realtime last_core_edge = 0.0;

  always @(posedge core_clk) begin
    core_edges++;
    last_core_edge = $realtime;
  end

  always @(posedge adc_clk) begin
    if (sample_taken && write_held) begin
      held_drops++;
    end
    sample_taken = sample_driven;
    sample_driven = 0;
    if (write_held && core_release_edges == 2) begin
      release_edges++;
      write_held = release_edges < 3;
    end
    adc_valid <= 1'b0;
    adc_edges++;
    adc_phase = (adc_phase + 1) % ADC_CYCLES_PER_SAMPLE;
    if (force_sample) begin
      adc_phase = 0;
      force_sample = 0;
    end
    if (feed_hold && adc_phase == 0) begin
      adc_phase = ADC_CYCLES_PER_SAMPLE - 1;
    end
    if (burst_left > 0) begin
      adc_valid <= 1'b1;
      sample_driven = 1;
      adc_i <= '0;
      adc_q <= '0;
      burst_left--;
    end
    if (feeding && adc_phase == 0) begin
      if (sample_count < samples.size()) begin
        adc_valid <= 1'b1;
        sample_driven = 1;
        adc_i <= samples[sample_count][23:12];
        adc_q <= samples[sample_count][11:0];
        if (!core_rst_n) begin
          samples_in_core_reset++;
        end
      end
      for (int position = 0; position < symbols.size(); position++) begin
        if (sample_count == symbol_start[position]) begin
          symbol_start_time[position] = $realtime;
        end
        if (sample_count == symbol_end[position]) begin
          symbol_end_time[position] = $realtime;
        end
      end
      while (marker_plan.size() > 0 && marker_plan[0].at <= sample_count) begin
        queue_marker(marker_plan[0].index, marker_plan[0].valid, marker_plan[0].gap, marker_plan[0].deliberate_drop);
        void'(marker_plan.pop_front());
      end
      sample_count++;
      ->sample_tick;
    end
  end

  task automatic wait_sample(int n);
    while (sample_count < n) begin
      @(sample_tick);
    end
  endtask

  // satellite side
  typedef struct {
    realtime time_sent;
    int index;
    bit valid;
    bit deliberate_drop;
    bit in_reset;
  } sent_marker_t;

  sent_marker_t sent_markers[$];
  int sat_idle = 1000;
  event marker_sent;

  always @(posedge sat_clk) begin
    sat_frame <= 1'b0;
    sat_valid <= 1'b1;
    sat_idle++;
    if (marker_queue.size() > 0 && sat_idle >= marker_queue[0].gap) begin
      marker_t m;
      sent_marker_t record;
      m = marker_queue.pop_front();
      sat_frame <= 1'b1;
      sat_symbol <= m.index[11:0];
      sat_valid <= m.valid;
      sat_idle = 0;
      record.time_sent = $realtime;
      record.index = m.index;
      record.valid = m.valid;
      record.deliberate_drop = m.deliberate_drop;
      record.in_reset = !sat_rst_n || !core_rst_n;
      sent_markers.push_back(record);
      ->marker_sent;
    end
  end

  // reset windows, for judging markers near them
  realtime reset_edges[$];

  always @(negedge core_rst_n or posedge core_rst_n or negedge sat_rst_n or posedge sat_rst_n) begin
    if ($realtime > 1000.0) begin
      reset_edges.push_back($realtime);
    end
  end

  function automatic bit near_reset(realtime t);
    foreach (reset_edges[i]) begin
      if (t > reset_edges[i] - 2000.0 && t < reset_edges[i] + 2000.0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // soft-bit stream ready
  always @(posedge core_clk) begin
    if (ready_hold_low) begin
      sb_tready <= 1'b0;
    end else if (ready_random) begin
      sb_tready <= $urandom_range(3) != 0;
    end else begin
      sb_tready <= 1'b1;
    end
    if (sts_ready_hold_low) begin
      sts_tready <= 1'b0;
    end else if (sts_ready_random) begin
      sts_tready <= $urandom_range(1) != 0;
    end else begin
      sts_tready <= 1'b1;
    end
  end

  // released symbols
  typedef struct {
    realtime time_first;
    int index;
    int position;
    bit late;
    bit overflow;
    bit coherent;
    bit locked;
    bit pass_rule;
    int core_epoch;
  } release_t;

  release_t releases[$];
  int core_epoch = 0;
  int beat_count = 0;
  int beats_taken = 0;
  logic [31:0] beat_words[WORDS];
  logic [15:0] packet_user;
  bit user_changed = 0;
  realtime packet_time;
  event symbol_released;

  logic sb_valid_q = 1'b0;
  logic sb_ready_q = 1'b0;
  logic [31:0] sb_data_q;
  logic [15:0] sb_user_q;
  logic sb_last_q;

  // detector mode history, for the coherent flag
  realtime mode_change_time[$];
  bit mode_after_change[$];
  bit detect_mode = 0;

  function automatic bit expected_mode(realtime t);
    bit mode = 0;
    foreach (mode_change_time[i]) begin
      if (mode_change_time[i] <= t) begin
        mode = mode_after_change[i];
      end
    end
    return mode;
  endfunction

  function automatic bit mode_changed_between(realtime from_time, realtime to_time);
    foreach (mode_change_time[i]) begin
      if (mode_change_time[i] > from_time && mode_change_time[i] < to_time && i > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void finish_symbol();
    release_t r;
    int bit_errors;
    int erasures;
    real soft_error;
    bit soft_compared;
    bit pass_rule;
    string flags;
    r.time_first = packet_time;
    r.index = int'(packet_user[11:0]);
    r.late = packet_user[12];
    r.overflow = packet_user[13];
    r.coherent = packet_user[14];
    r.locked = packet_user[15];
    r.core_epoch = core_epoch;
    r.position = -1;
    r.pass_rule = 0;
    if (!position_of.exists(r.index)) begin
      fail($sformatf("symbol with index 0x%03h, which the case never sent", r.index));
    end else begin
      r.position = position_of[r.index];
      if (r.locked && (!symbol_end_time.exists(r.position) || symbol_end_time[r.position] > packet_time)) begin
        fail($sformatf("symbol 0x%03h left before its last sample was sent", r.index));
      end
      // the model follows the coherent run's change of mode, so its soft bits hold on both sides of it
      compare_symbol(r.position, beat_words, r.coherent == case_coherent || (soft_exact && model_valid), bit_errors,
                     erasures, soft_error, soft_compared, pass_rule);
      r.pass_rule = pass_rule;
      flags = r.locked ? "locked" : "unlocked";
      if (r.late) begin
        flags = {flags, ", late"};
      end
      if (r.overflow) begin
        flags = {flags, ", overflow"};
      end
      if (r.coherent) begin
        flags = {flags, ", coherent"};
      end
      note($sformatf("symbol 0x%03h (position %0d, %s): %0d bit errors, %0d erasures, %s", r.index,
                     r.position, flags, bit_errors, erasures,
                     !soft_compared ? "soft bits not compared" : soft_exact && model_valid
                     ? $sformatf("%0d soft bits differ from the model", soft_mismatches)
                     : $sformatf("soft error %0.3f LSB", soft_error)));
      if (clean_signal && jump_sample >= 0 && r.locked && r.position >= 0 && r.position + 1 < symbol_end.size()
          && symbol_end[r.position] < jump_sample && symbol_end[r.position + 1] >= jump_sample) begin
        hold_check = 1;
      end
      if (clean_signal && jump2_sample >= 0 && r.locked && r.position >= 0 && r.position + 1 < symbol_end.size()
          && symbol_end[r.position] < jump2_sample && symbol_end[r.position + 1] >= jump2_sample) begin
        hold_check = 1;
        hold_valid = 0;
        hold_until_locks = 3;
      end
      if (!r.locked && !unlocked_allowed && !(clean_signal && jump_sample >= 0 && symbol_end[r.position] >= jump_sample))
      begin
        fail($sformatf("symbol 0x%03h left without the locked flag", r.index));
      end
      if (r.locked && !pass_rule) begin
        fail($sformatf("symbol 0x%03h differs from the model (%0d bit errors, %0d erasures, %s)", r.index, bit_errors,
                       erasures, soft_exact && model_valid ? $sformatf("%0d soft bits differ", soft_mismatches)
                       : $sformatf("soft error %0.3f LSB", soft_error)));
      end
      if (symbol_end_time.exists(r.position)) begin
        realtime detected = symbol_end_time[r.position];
        if (!mode_changed_between(detected - SYMBOL_LEN * 244.14, packet_time)
            && r.coherent != expected_mode(detected)) begin
          fail($sformatf("symbol 0x%03h has coherent flag %0d in detector mode %0d", r.index, r.coherent,
                         expected_mode(detected)));
        end
      end
    end
    releases.push_back(r);
    ->symbol_released;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (sb_tvalid) begin
        fail("sb_tvalid high during core reset");
      end
      if (sts_tvalid) begin
        fail("sts_tvalid high during core reset");
      end
      if (cfg_tready) begin
        fail("cfg_tready high during core reset");
      end
      if (beat_count > 0) begin
        note($sformatf("symbol 0x%03h cut by the core reset after %0d beats", packet_user[11:0], beat_count));
      end
      beat_count = 0;
      sb_valid_q = 1'b0;
    end else begin
      if (sb_valid_q && !sb_ready_q) begin
        if (!sb_tvalid) begin
          fail("sb_tvalid fell before its beat was taken");
        end else if (sb_tdata != sb_data_q || sb_tuser != sb_user_q || sb_tlast != sb_last_q) begin
          fail("sb_tdata, sb_tuser or sb_tlast changed while the beat waited for sb_tready");
        end
      end
      if (sb_tvalid && sb_tready) begin
        beats_taken++;
        if (beat_count == 0) begin
          user_changed = 0;
          packet_user = sb_tuser;
          packet_time = $realtime;
        end else if (sb_tuser != packet_user && !user_changed) begin
          user_changed = 1;
          fail($sformatf("sb_tuser changed within a symbol at beat %0d (0x%04h, then 0x%04h)", beat_count,
                         packet_user, sb_tuser));
        end
        beat_words[beat_count] = sb_tdata;
        beat_count++;
        if (sb_tlast != (beat_count == WORDS)) begin
          fail($sformatf("sb_tlast is %0d on beat %0d of a symbol", sb_tlast, beat_count));
        end
        if (sb_tlast || beat_count == WORDS) begin
          if (beat_count == WORDS) begin
            finish_symbol();
          end
          beat_count = 0;
        end
      end
      sb_valid_q = sb_tvalid;
      sb_ready_q = sb_tready;
      sb_data_q = sb_tdata;
      sb_user_q = sb_tuser;
      sb_last_q = sb_tlast;
    end
  end

  // status stream
  typedef struct {
    int length;
    logic [7:0] data[8];
  } response_t;

  response_t responses[$];
  response_t partial;
  event response_done;
  logic sts_valid_q = 1'b0;
  logic sts_ready_q = 1'b0;
  logic [7:0] sts_data_q;
  logic sts_last_q;

  function automatic int response_length(logic [7:0] command);
    case (command)
      8'h82: return 6;
      8'hff: return 2;
      default: return 0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      partial.length = 0;
      sts_valid_q = 1'b0;
    end else begin
      if (sts_valid_q && !sts_ready_q) begin
        if (!sts_tvalid) begin
          fail("sts_tvalid fell before its byte was taken");
        end else if (sts_tdata != sts_data_q || sts_tlast != sts_last_q) begin
          fail("sts_tdata or sts_tlast changed while the byte waited for sts_tready");
        end
      end
      if (sts_tvalid && !sts_tready && cfg_tready) begin
        fail("cfg_tready high while a response waits for sts_tready");
      end
      if (sts_tvalid && sts_tready) begin
        int length;
        if (partial.length < 8) begin
          partial.data[partial.length] = sts_tdata;
        end
        partial.length++;
        length = response_length(partial.data[0]);
        if (length == 0) begin
          fail($sformatf("status packet starts with 0x%02h", partial.data[0]));
        end else if (sts_tlast != (partial.length == length)) begin
          fail($sformatf("sts_tlast is %0d on byte %0d of a 0x%02h packet", sts_tlast, partial.length,
                         partial.data[0]));
        end
        if (sts_tlast || (length > 0 && partial.length == length) || partial.length == 8) begin
          responses.push_back(partial);
          partial.length = 0;
          ->response_done;
        end
      end
      sts_valid_q = sts_tvalid;
      sts_ready_q = sts_tready;
      sts_data_q = sts_tdata;
      sts_last_q = sts_tlast;
    end
  end

  // configuration packets
  bit cfg_busy = 0;
  int backoff = 16;
  bit cfg_first_byte_ready = 0;

  // bench inputs change 1 ns after the clock edge, and the monitor counts the bytes taken
  int cfg_taken = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && cfg_tvalid && cfg_tready) begin
      cfg_taken++;
    end
  end

  task automatic send_bytes(logic [7:0] bytes[$], output bit ok);
    int waited;
    int target;
    ok = 1;
    @(posedge core_clk);
    #1;
    for (int i = 0; i < bytes.size(); i++) begin
      if (cfg_gaps && i > 0) begin
        while ($urandom_range(2) == 0) begin
          cfg_tvalid = 1'b0;
          @(posedge core_clk);
          #1;
        end
      end
      cfg_tdata = bytes[i];
      cfg_tlast = i == bytes.size() - 1;
      cfg_tvalid = 1'b1;
      target = cfg_taken + 1;
      waited = 0;
      do begin
        @(posedge core_clk);
        #1;
        waited++;
      end while (cfg_taken < target && waited < 40000);
      if (cfg_taken < target) begin
        fail($sformatf("configuration byte %0d (0x%02h) not taken in 40,000 cycles", i, bytes[i]));
        ok = 0;
        break;
      end
    end
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
  endtask

  task automatic wait_response(output response_t response, output bit ok);
    int waited = 0;
    while (responses.size() == 0 && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    ok = responses.size() > 0;
    if (ok) begin
      response = responses.pop_front();
    end else begin
      response.length = 0;
    end
  endtask

  task automatic lock_port();
    while (cfg_busy) begin
      @(posedge core_clk);
    end
    cfg_busy = 1;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    bit ok;
    lock_port();
    send_bytes('{8'h01, address, value[7:0], value[15:8], value[23:16], value[31:24]}, ok);
    if (address == REG_TRACK) begin
      backoff = int'(value[6:0]);
    end
    if (address == REG_CONTROL) begin
      mode_change_time.push_back($realtime);
      mode_after_change.push_back(value[1]);
      detect_mode = value[1];
    end
    cfg_busy = 0;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    bit ok;
    response_t response;
    lock_port();
    send_bytes('{8'h02, address}, ok);
    value = 32'hdead_beef;
    if (ok) begin
      wait_response(response, ok);
      if (!ok) begin
        fail($sformatf("no response to the read of register 0x%02h", address));
      end else if (response.length != 6 || response.data[0] != 8'h82 || response.data[1] != address) begin
        fail($sformatf("read of register 0x%02h answered with %0d bytes starting 0x%02h 0x%02h", address,
                       response.length, response.data[0], response.data[1]));
      end else begin
        value = {response.data[5], response.data[4], response.data[3], response.data[2]};
      end
    end
    cfg_busy = 0;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
                     expected, mask));
    end
  endtask

  // a malformed packet must be answered with 0xff and its first byte
  task automatic expect_error_packet(logic [7:0] bytes[$], string what);
    bit ok;
    response_t response;
    lock_port();
    send_bytes(bytes, ok);
    if (ok) begin
      wait_response(response, ok);
      if (!ok) begin
        fail({what, ": no error packet"});
      end else if (response.length != 2 || response.data[0] != 8'hff || response.data[1] != bytes[0]) begin
        fail($sformatf("%s: answered with %0d bytes starting 0x%02h 0x%02h", what, response.length,
                       response.data[0], response.data[1]));
      end
    end
    cfg_busy = 0;
  endtask

  // transform cycles after each released symbol
  initial begin
    forever begin
      logic [31:0] value;
      @(symbol_released);
      if (read_transform && core_rst_n) begin
        read_register(REG_TRANSFORM, value);
        if (value != 32'hdead_beef) begin
          transform_reads++;
          if (int'(value[12:0]) > transform_max) begin
            transform_max = int'(value[12:0]);
          end
          if (value != TRANSFORM_CYCLES) begin
            fail($sformatf("TRANSFORM reads %0d, a transform takes %0d cycles", value, TRANSFORM_CYCLES));
          end
        end
      end
    end
  end

  // figures at each lock
  typedef enum {COUNT_UNKNOWN, COUNT_FROM_RESET, COUNT_FROM_SWAP} count_rule_t;

  count_rule_t count_rule = COUNT_FROM_RESET;
  int count_origin = 0;
  int locks_seen = 0;
  int locks_judged = 0;
  int drift_reads = 0;
  bit drift_moved = 0;

  function automatic int count_distance(int a, int b);
    int distance = (a - b) % SYMBOL_LEN;
    if (distance < 0) begin
      distance += SYMBOL_LEN;
    end
    return distance >= SYMBOL_LEN / 2 ? distance - SYMBOL_LEN : distance;
  endfunction

  function automatic bit near_count(int a, int b, int tolerance);
    return count_distance(a, b) <= tolerance && count_distance(a, b) >= -tolerance;
  endfunction

  function automatic int wrap_count(int count);
    return count_distance(count, 0) < 0 ? count_distance(count, 0) + SYMBOL_LEN : count_distance(count, 0);
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // The first acquisition counts positions from the core reset, so the interpolator's latency adds to the
  // model's count; a later one keeps counting from the last swap and sees no such shift.
  function automatic void judge_lock(logic [31:0] peak, logic [31:0] frequency_word);
    int position = int'(peak[26:16]);
    int metric = int'(peak[15:0]);
    real frequency = real'($signed(frequency_word[23:0]));
    string what = $sformatf("lock %0d at sample %0d (PEAK position %0d metric %0d, FREQUENCY %0.0f)", locks_seen,
                            sample_count, position, metric, frequency);
    note(what);
    if (model_valid && locks_seen < model_locks.size()) begin
      lock_figures_t expected = model_locks[locks_seen];
      bit first = locks_seen == 0;
      int count = expected.count + (first ? INTERPOLATOR_LATENCY - count_origin : 0);
      int decided = expected.decided + (first ? count_origin : INTERPOLATOR_LATENCY);
      real metric_tolerance = (first ? METRIC_TOLERANCE : RELOCK_METRIC_TOLERANCE) * expected.metric;
      real frequency_tolerance = first ? FREQUENCY_TOLERANCE : RELOCK_FREQUENCY_TOLERANCE;
      int count_tolerance = COUNT_TOLERANCE;
      // the bit-exact model gives the registers' own figures
      if (soft_exact) begin
        metric_tolerance = 0.0;
        frequency_tolerance = 0.0;
        count_tolerance = 0;
      end
      locks_judged++;
      if (!near_count(position, count, count_tolerance)) begin
        fail($sformatf("%s: position %0d, the model's is %0d", what, position, wrap_count(count)));
      end
      if (magnitude(real'(metric) - expected.metric) > metric_tolerance) begin
        fail($sformatf("%s: metric %0d, the model's is %0.1f", what, metric, expected.metric));
      end
      if (magnitude(frequency - expected.frequency) > frequency_tolerance) begin
        fail($sformatf("%s: FREQUENCY %0.0f, the model's is %0.1f", what, frequency, expected.frequency));
      end
      // A search that starts elsewhere on the data may start again once, so only the exact model fixes its end.
      if (sample_count < decided || sample_count > decided + (soft_exact ? LOCK_SEEN_WITHIN : SYMBOL_LEN)) begin
        fail($sformatf("%s: the search ends after sample %0d", what, decided));
      end
    end else begin
      locks_judged++;
      if (magnitude(frequency - offset_word) > OFFSET_FREQUENCY_TOLERANCE) begin
        fail($sformatf("%s: FREQUENCY %0.0f, the carrier offset is %0.1f", what, frequency, offset_word));
      end
      // a symbol's last sample, from the reset or from the last swap at B samples before it
      if (count_rule != COUNT_UNKNOWN) begin
        int count = count_rule == COUNT_FROM_RESET ? symbol_end[0] - count_origin + INTERPOLATOR_LATENCY : backoff - 1;
        if (!near_count(position, count, COUNT_TOLERANCE + 1)) begin
          fail($sformatf("%s: position %0d, a symbol ends at %0d", what, position, wrap_count(count)));
        end
      end
    end

    // A clean signal locks once, within a few samples of a symbol's last sample, and again only after a timing jump.
    if (clean_signal && (jump_sample < 0 || sample_count < jump_sample)) begin
      int count = symbol_end[0] - count_origin + INTERPOLATOR_LATENCY;
      if (locks_seen > 0) begin
        fail($sformatf("%s: a clean signal lost lock", what));
      end else if (!near_count(position, count, CLEAN_LOCK_TOLERANCE)) begin
        fail($sformatf("%s: position %0d, a symbol ends at %0d", what, position, wrap_count(count)));
      end
    end
    if (clean_signal && jump2_sample >= 0 && sample_count >= jump_sample && sample_count < jump2_sample
        && locks_seen > 1) begin
      fail($sformatf("%s: a clean signal lost lock between its timing jumps", what));
    end
    locks_seen++;
  endfunction

  // The loops' words must equal the model's wherever the model follows the run, except within a sample of a change.
  function automatic void check_loop_words(int first, int last, logic [23:0] frequency, logic [19:0] drift);
    int current = -1;
    if (!soft_exact || !model_valid) begin
      return;
    end
    foreach (loop_words[i]) begin
      if (loop_words[i].from_sample >= first - 1 && loop_words[i].from_sample <= last + 1) begin
        return;
      end
      if (loop_words[i].from_sample < first) begin
        current = i;
      end
    end
    if (current < 0) begin
      return;
    end
    loop_checks++;
    if (frequency != loop_words[current].frequency || drift != loop_words[current].drift) begin
      fail($sformatf("FREQUENCY 0x%06h and DRIFT 0x%05h between samples %0d and %0d, the model's are 0x%06h and 0x%05h",
                     frequency, drift, first, last, loop_words[current].frequency, loop_words[current].drift));
    end
  endfunction

  // A read that a new lock overtakes is left out.
  task automatic check_held_loops(logic [31:0] status_before);
    logic [31:0] drift;
    logic [31:0] frequency;
    logic [31:0] status_after;
    read_register(REG_DRIFT, drift);
    read_register(REG_FREQUENCY, frequency);
    read_register(REG_STATUS, status_after);
    if (!core_rst_n || (status_before[1] && !status_after[1])) begin
      return;
    end
    if (!hold_valid) begin
      held_frequency = frequency[23:0];
      held_drift = drift[19:0];
      hold_valid = 1;
      note($sformatf("loops held from sample %0d: FREQUENCY 0x%06h, DRIFT 0x%05h", sample_count, held_frequency,
                     held_drift));
    end else if (frequency[23:0] != held_frequency || drift[19:0] != held_drift) begin
      fail($sformatf("FREQUENCY 0x%06h and DRIFT 0x%05h at sample %0d, held at 0x%06h and 0x%05h since the jump",
                     frequency[23:0], drift[19:0], sample_count, held_frequency, held_drift));
    end
    hold_reads++;
  endtask

  // STATUS is polled every eight samples, well inside the B + W samples between a lock and the first tracked peak
  initial begin
    bit acquiring = 1;
    forever begin
      logic [31:0] status;
      logic [31:0] peak;
      logic [31:0] frequency;
      wait_sample(sample_count + 8);
      if (!core_rst_n) begin
        acquiring = 1;
        continue;
      end
      read_register(REG_STATUS, status);
      if (status == 32'hdead_beef || !core_rst_n) begin
        continue;
      end
      if (acquiring && !status[1]) begin
        read_register(REG_PEAK, peak);
        read_register(REG_FREQUENCY, frequency);
        judge_lock(peak, frequency);
      end
      acquiring = status[1];
      if (hold_check && locks_seen < hold_until_locks) begin
        check_held_loops(status);
      end
      if (status[1:0] == 2'b01 && sample_count % 64 < 8) begin
        logic [31:0] drift;
        logic [31:0] loop_frequency;
        int read_from;
        read_from = sample_count;
        read_register(REG_DRIFT, drift);
        read_register(REG_FREQUENCY, loop_frequency);
        drift_reads++;
        drift_moved |= drift[19:0] != 0;
        if (core_rst_n) begin
          check_loop_words(read_from, sample_count, loop_frequency[23:0], drift[19:0]);
        end
      end
    end
  end

  // counters at the start of the current core epoch
  logic [31:0] drops_before = '0;

  task automatic start_up();
    #137.3 adc_rst_n = 1'b1;
    #41.1 sat_rst_n = 1'b1;
    #77.7 core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
  endtask

  // The model times its loop updates from the ADC edge of the first sample, so the feed starts on the edge that
  // case.txt names.
  task automatic start_feed();
    int case_backoff;
    int case_window;
    int case_soft_shift;
    int case_smooth;
    plan_markers();
    if (case_value("backoff", case_backoff) && case_value("window", case_window)
        && (case_backoff != 16 || case_window != 8)) begin
      write_register(REG_TRACK, {17'd0, 7'(case_window), 1'b0, 7'(case_backoff)});
    end
    if (case_value("soft_shift", case_soft_shift) && case_value("smooth", case_smooth)
        && (case_soft_shift != 10 || case_smooth != 1)) begin
      write_register(REG_DETECT, {26'd0, 2'(case_smooth), 4'(case_soft_shift)});
    end
    if (feed_adc_edge < 0 || adc_edges >= feed_adc_edge) begin
      if (soft_exact) begin
        fail($sformatf("the feed starts after ADC edge %0d, past the model's first sample on edge %0d", adc_edges,
                       feed_adc_edge));
      end
      soft_exact = 0;
    end else begin
      wait (adc_edges == feed_adc_edge - 1);
    end
    feeding = 1;
  endtask

  // the middle of a released symbol's beats, or a time-out
  task automatic wait_mid_traffic(int symbols_first);
    int waited = 0;
    while (releases.size() < symbols_first) begin
      @(symbol_released);
    end
    while (beat_count < 90 && waited < 30000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("mid-traffic point: beat %0d of the symbol in flight", beat_count));
  endtask

  // runs
  task automatic run_workload();
    case_name = "workload";
    read_transform = 1;
    load_case();
    start_up();
    write_register(REG_TRACK, 32'h0000_0f10);
    start_feed();
    wait_sample(samples.size() + drain_samples);
  endtask

  task automatic run_acquisition();
    case_name = test_name;
    acquisition_time_check = 1;
    corrupted_index_needed = test_name == "acq_r0";
    index_jump_needed = test_name == "acq_r0";
    ready_random = test_name == "acq_r1_p1900";
    load_case();
    start_up();
    start_feed();
    wait_sample(samples.size() + drain_samples);
  endtask

  task automatic run_handoff();
    case_name = "handoff";
    unlocked_allowed = 1;
    allowed_missing = -1;
    check_symbol_drops = 0;
    load_case();
    start_up();
    start_feed();
    wait_sample(samples.size() + drain_samples);
  endtask

  task automatic run_coherent();
    case_name = "coherent";
    case_coherent = 1;
    allowed_missing = 1;
    load_case();
    start_up();
    write_register(REG_CONTROL, 32'h0000_0003);
    start_feed();
    for (int waited = 0; releases.size() < 2 && sample_count < samples.size() - 4 * SYMBOL_LEN; waited++) begin
      @(sample_tick);
    end
    note("detector mode changes to differential");
    write_register(REG_CONTROL, 32'h0000_0001);
    expect_register(REG_STATUS, 32'h4, 32'h0, "STATUS after the change to differential");
    wait_sample(samples.size() + drain_samples);
  endtask

  task automatic run_reset_core();
    bit ok;
    logic [31:0] drops_after;
    int samples_before;
    case_name = "workload";
    ready_random = 1;
    check_adc_drops = 0;
    allowed_missing = 0;
    load_case();
    start_up();
    start_feed();
    wait_mid_traffic(1);
    write_register(REG_ACQ, 32'h0005_0080);
    read_register(REG_DROPS, drops_before);

    // marker in flight, then the reset in the middle of a configuration packet
    // Samples are held back around both reset edges, so that every sample is plainly inside or outside the reset
    // and the drop count is exact.
    lock_port();
    feed_hold = 1;
    queue_marker(int'(symbols[symbols.size() - 3][11:0]), 1, 64, 0);
    @(marker_sent);
    repeat (2) @(posedge sat_clk);
    repeat (3) @(posedge adc_clk);
    @(posedge core_clk);
    #1;
    cfg_tdata = 8'h02;
    cfg_tlast = 1'b0;
    cfg_tvalid = 1'b1;
    samples_before = samples_in_core_reset;
    #3.3 core_rst_n = 1'b0;
    note("core reset asserted");
    model_valid = 0;
    cfg_tvalid = 1'b0;
    feed_hold = 0;
    queue_marker(int'(symbols[symbols.size() - 2][11:0]), 1, 64, 0);
    repeat (150) @(posedge core_clk);
    feed_hold = 1;
    @(posedge adc_clk);
    @(posedge core_clk);
    core_epoch++;

    // a configuration byte waits in the first cycle after the reset
    #1;
    cfg_tdata = 8'h02;
    cfg_tlast = 1'b0;
    cfg_tvalid = 1'b1;
    #4.1 core_rst_n = 1'b1;
    contiguous_from = $realtime;
    count_origin = sample_count;
    count_rule = COUNT_FROM_RESET;
    note("core reset released");
    fork
      begin
        repeat (4) @(posedge adc_clk);
        feed_hold = 0;
      end
    join_none
    begin
      response_t response;
      int waited = 0;
      int target = cfg_taken + 1;
      do begin
        @(posedge core_clk);
        #1;
        waited++;
      end while (cfg_taken < target && waited < 1000);
      cfg_tvalid = 1'b0;
      if (cfg_taken < target) begin
        fail("the configuration byte waiting after the core reset was never taken");
      end else begin
        send_bytes('{REG_ACQ}, ok);
        send_bytes('{8'h02, REG_CONTROL}, ok);
        wait_response(response, ok);
        if (!ok || response.length != 6 || response.data[1] != REG_ACQ
            || {response.data[5], response.data[4], response.data[3], response.data[2]} != 32'h0004_0080) begin
          fail("read of ACQ started in the first cycle after the core reset did not return its reset value");
        end
        wait_response(response, ok);
        if (!ok || response.length != 6 || response.data[1] != REG_CONTROL || response.data[2] != 8'h01) begin
          fail("read of CONTROL after the core reset did not return its reset value");
        end
      end
      cfg_busy = 0;
    end
    read_register(REG_DROPS, drops_after);
    begin
      int counted = (drops_after[7:0] - drops_before[7:0]) & 8'hff;
      int sent = samples_in_core_reset - samples_before;
      note($sformatf("ADC samples sent during the core reset %0d, counted as dropped %0d", sent, counted));
      if (counted != sent) begin
        fail($sformatf("ADC drop count rose by %0d over a core reset that %0d samples met", counted, sent));
      end
    end
    core_reset_sweep();
    wait_sample(samples.size() + drain_samples);
  endtask

  // Core resets in traffic whose edges fall near the samples' edges, on either side. The fall is placed a number
  // of adc_clk edges after a sample is sent, then 0.3 ns after that edge, 0.3 ns before the next or mid-cycle. The
  // rise is placed so that the write side is released on a chosen adc_clk edge after a sample is sent: the
  // eighth puts the next sample's write on the last held edge, the seventh on the first free one.
  task automatic core_reset_sweep();
    localparam int RESETS = 6;
    localparam real NEAR = 0.3;
    int fall_edges[RESETS] = '{1, 2, 0, 1, 4, 7};
    int fall_where[RESETS] = '{1, 0, 0, 0, 2, 1};
    int release_edge[RESETS] = '{8, 7, 8, 7, 4, 8};
    int held_samples[RESETS] = '{2, 3, 2, 4, 3, 2};
    for (int i = 0; i < RESETS; i++) begin
      logic [31:0] drops_earlier;
      logic [31:0] drops_later;
      realtime release_at;
      realtime rise_at;
      int expected;
      int counted;
      read_register(REG_DROPS, drops_earlier);
      expected = held_drops;
      lock_port();
      @(sample_tick);
      repeat (fall_edges[i]) @(posedge adc_clk);
      #(fall_where[i] == 0 ? NEAR : fall_where[i] == 1 ? adc_period - NEAR : adc_period / 2.0);
      core_rst_n = 1'b0;
      model_valid = 0;
      core_epoch++;

      // the core reset is released on the second core_clk edge after the rise, and the write side on the first
      // adc_clk edge after that
      repeat (held_samples[i]) @(sample_tick);
      release_at = $realtime + release_edge[i] * adc_period;
      rise_at = last_core_edge;
      while (rise_at + core_period < release_at - NEAR) begin
        rise_at += core_period;
      end
      rise_at += NEAR - 2.0 * core_period;
      if (rise_at > $realtime) begin
        #(rise_at - $realtime);
      end else begin
        fail($sformatf("core reset %0d: its release is due before the sample that it follows", i));
      end
      core_rst_n = 1'b1;
      contiguous_from = $realtime;
      count_origin = sample_count;
      count_rule = COUNT_FROM_RESET;
      repeat (4) @(sample_tick);
      cfg_busy = 0;
      read_register(REG_DROPS, drops_later);
      expected = held_drops - expected;
      counted = (drops_later[7:0] - drops_earlier[7:0]) & 8'hff;
      note($sformatf("core reset %0d: %0d samples met the held write side, ADC drop count rose by %0d", i, expected,
                     counted));
      if (counted != expected) begin
        fail($sformatf("ADC drop count rose by %0d over core reset %0d, in which %0d samples met the held write side",
                       counted, i, expected));
      end
    end
  endtask

  // an ADC reset alone in mid-traffic, with a sample in the first adc_clk cycle after it
  task automatic reset_adc_in_traffic();
    wait_mid_traffic(1);
    @(posedge adc_clk);
    #5.2 adc_rst_n = 1'b0;
    note("ADC reset asserted");
    model_valid = 0;
    count_rule = COUNT_UNKNOWN;
    repeat (40) @(posedge adc_clk);
    #2.9 adc_rst_n = 1'b1;
    force_sample = 1;
    contiguous_from = $realtime;
    note("ADC reset released, a sample follows in the first cycle");
    repeat (2000) @(posedge core_clk);
    expect_register(REG_STATUS, 32'h3, 32'h2, "STATUS after the ADC reset");
  endtask

  task automatic run_reset_sat();
    int position;
    case_name = "phase_step";
    ready_random = 1;
    load_case();
    start_up();
    start_feed();
    wait_mid_traffic(1);
    position = releases[0].position + 1;
    if (position + 2 >= symbols.size()) begin
      fail("traffic case too short for the satellite reset");
      position = symbols.size() - 3;
    end
    wait_sample(symbol_end[position] + marker_delay - 20);
    marker_plan = marker_plan.find(m) with (m.position != position + 1);
    @(marker_sent);
    @(posedge sat_clk);
    #1.7 sat_rst_n = 1'b0;
    note("satellite reset asserted, with a marker in flight");
    queue_marker(int'(symbols[position + 2][11:0]), 1, 4, 0);
    repeat (30) @(posedge sat_clk);
    #3.3 sat_rst_n = 1'b1;
    marker_queue.push_front('{index: int'(symbols[position + 1][11:0]), valid: 1, gap: 0, deliberate_drop: 0});
    note("satellite reset released, a marker follows in the first cycle");
    wait_sample(samples.size() + drain_samples);
  endtask

  task automatic run_backpressure();
    int first_position;
    case_name = "clean_b29_w3";
    clean_signal = 1;
    overflow_allowed = 1;
    allowed_missing = -2;
    load_case();
    start_up();
    start_feed();
    while (beats_taken < 50) begin
      @(posedge core_clk);
    end
    ready_hold_low = 1;
    first_position = position_of.exists(int'(packet_user[11:0])) ? position_of[int'(packet_user[11:0])] : 5;
    note($sformatf("sb_tready held low from beat %0d of symbol 0x%03h", beat_count, packet_user[11:0]));
    if (first_position + 7 >= symbols.size()) begin
      fail("case too short to fill the alignment buffer");
    end
    wait_sample(symbol_end[first_position + 6 < symbols.size() ? first_position + 6 : symbols.size() - 1] + 500);
    ready_hold_low = 0;
    note("sb_tready released");
    wait_sample(samples.size() + drain_samples);
  endtask

  task automatic run_markers();
    case_name = "clean_b16_w8";
    clean_signal = 1;
    overflow_allowed = 1;
    expected_marker_drops = 1;
    load_case();
    if (symbols.size() < 15) begin
      fail("case too short for the marker run");
    end
    start_up();
    start_feed();
    wait_sample(samples.size() + 900);
    note("a later index releases the symbols still waiting");
    queue_marker(int'((symbols[symbols.size() - 1][11:0] + 3) & 12'hfff), 1, 64, 0);
    wait_sample(samples.size() + drain_samples);
  endtask

  task automatic run_packets();
    logic [31:0] value;
    logic [31:0] earlier[8];
    logic [7:0] unused[7] = '{8'h07, 8'h08, 8'h0f, 8'h18, 8'h20, 8'h80, 8'hfe};
    logic [31:0] masks[7] = '{32'h3, 32'hff_ffff, 32'hf_ffff, 32'h7f7f, 32'hffff, 32'h3f, 32'hf_ffff};
    logic [31:0] resets[7] = '{32'h1, 32'h0, 32'h4_0080, 32'h0810, 32'h6352, 32'h1a, 32'h0};
    logic [31:0] patterns[7][2] = '{'{32'hffff_fffe, 32'h0000_0001}, '{32'hffff_ffff, 32'h00a5_5a3c},
                                    '{32'hffff_ffff, 32'h000a_5a5a}, '{32'h0000_3f40, 32'h0000_0102},
                                    '{32'hffff_ffff, 32'h0000_a5c3}, '{32'hffff_ffff, 32'h0000_0015},
                                    '{32'hffff_ffff, 32'h0005_a5a5}};
    case_name = "traffic";
    soft_exact = 0;
    check_tail = 0;
    allowed_missing = -1;
    check_symbol_drops = 0;
    load_case();
    start_up();

    // reset values
    for (int r = 0; r < 7; r++) begin
      expect_register(8'(r), 32'hffff_ffff, resets[r], "reset value");
    end
    expect_register(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS after reset");
    expect_register(REG_FREQUENCY, 32'hffff_ffff, 32'h0, "FREQUENCY after reset");
    expect_register(REG_DRIFT, 32'hffff_ffff, 32'h0, "DRIFT after reset");
    expect_register(REG_SYMBOLS, 32'hffff_ffff, 32'h0, "SYMBOLS after reset");
    expect_register(REG_DROPS, 32'hffff_ffff, 32'h0, "DROPS after reset");
    expect_register(REG_FLAGS, 32'hffff_ffff, 32'h0, "FLAGS after reset");

    // every writable register, with gaps in the packets
    cfg_gaps = 1;
    for (int r = 0; r < 7; r++) begin
      for (int n = 0; n < 2; n++) begin
        write_register(8'(r), patterns[r][n]);
        expect_register(8'(r), 32'hffff_ffff, patterns[r][n] & masks[r], "write and read back");
      end
      write_register(8'(r), resets[r]);
    end
    cfg_gaps = 0;
    expect_register(REG_STATUS, 32'h4, 32'h0, "STATUS detector mode after the restore");

    // read-only and unused registers
    for (int r = 0; r < 8; r++) begin
      read_register(8'h10 + 8'(r), earlier[r]);
      write_register(8'h10 + 8'(r), ~earlier[r]);
      expect_register(8'h10 + 8'(r), 32'hffff_ffff, earlier[r], "read-only register after a write");
    end
    foreach (unused[i]) begin
      write_register(unused[i], 32'hffff_ffff);
      expect_register(unused[i], 32'hffff_ffff, 32'h0, "unused register");
    end

    // malformed packets
    expect_error_packet('{8'h00}, "command 0x00");
    expect_error_packet('{8'h55, 8'h01}, "command 0x55");
    expect_error_packet('{8'h82, 8'h10}, "command 0x82");
    expect_error_packet('{8'h01, REG_LOOP, 8'h11, 8'h22, 8'h33}, "write of five bytes");
    expect_error_packet('{8'h01, REG_LOOP, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55}, "write of seven bytes");
    expect_register(REG_LOOP, 32'hffff_ffff, 32'h6352, "LOOP after malformed writes");
    expect_error_packet('{8'h02}, "read of one byte");
    expect_error_packet('{8'h02, REG_LOOP, 8'h00}, "read of three bytes");
    expect_error_packet('{8'h03, 8'h00}, "acquire of two bytes");
    expect_register(REG_DETECT, 32'hffff_ffff, 32'h1a, "DETECT after malformed packets");

    // responses wait for sts_tready and keep their order
    sts_ready_hold_low = 1;
    fork
      begin
        bit ok;
        lock_port();
        send_bytes('{8'h02, REG_LOOP}, ok);
        send_bytes('{8'h02, REG_ACQ}, ok);
        send_bytes('{8'h02, REG_TRACK}, ok);
      end
      begin
        repeat (300) @(posedge core_clk);
        sts_ready_hold_low = 0;
        sts_ready_random = 1;
      end
    join
    begin
      response_t response;
      bit ok;
      logic [7:0] order[3] = '{REG_LOOP, REG_ACQ, REG_TRACK};
      logic [31:0] values[3] = '{32'h6352, 32'h4_0080, 32'h0810};
      for (int n = 0; n < 3; n++) begin
        wait_response(response, ok);
        if (!ok || response.length != 6 || response.data[1] != order[n]
            || {response.data[5], response.data[4], response.data[3], response.data[2]} != values[n]) begin
          fail($sformatf("response %0d under sts_tready backpressure is not the read of register 0x%02h", n,
                         order[n]));
        end
      end
      cfg_busy = 0;
    end
    sts_ready_random = 0;

    // A burst at the full adc_clk rate overfills the FIFO before the case starts. ENABLE is low until the FIFO
    // has drained, so f must not count the burst's samples.
    write_register(REG_CONTROL, 32'h0000_0000);
    fifo_burst();
    repeat (4 * FIFO_DEPTH * TICK_CYCLES) @(posedge core_clk);
    write_register(REG_CONTROL, 32'h0000_0001);

    // a TRACK write of the same values keeps the lock
    start_feed();
    while (releases.size() < 1 && sample_count < samples.size()) begin
      @(sample_tick);
    end
    if (releases.size() == 0) begin
      fail("no symbol released before the TRACK writes");
    end
    expect_register(REG_STATUS, 32'h3, 32'h1, "STATUS before the TRACK writes");
    write_register(REG_TRACK, 32'h0000_0810);
    repeat (20) @(posedge core_clk);
    expect_register(REG_STATUS, 32'h3, 32'h1, "STATUS after a TRACK write of the same values");

    // A new WINDOW restarts acquisition while the next symbol waits, committed, for its marker. The symbol must
    // keep waiting through the abort and leave on its own marker.
    begin
      int held = releases[releases.size() - 1].position + 1;
      int released_before;
      bit left = 0;
      if (held + 2 >= symbols.size()) begin
        fail("traffic case too short for the TRACK write");
        held = symbols.size() - 3;
      end
      marker_plan = marker_plan.find(m) with (m.position != held);
      wait_sample(symbol_end[held] - backoff + 1024 + 60);
      released_before = releases.size();
      write_register(REG_TRACK, 32'h0000_0710);
      model_valid = 0;
      count_rule = COUNT_FROM_SWAP;
      note($sformatf("WINDOW changed to 7 while symbol 0x%03h waits for its marker", symbols[held][11:0]));
      repeat (20) @(posedge core_clk);
      expect_register(REG_STATUS, 32'h3, 32'h2, "STATUS after a TRACK write that changes WINDOW");
      wait_sample(sample_count + 200);
      for (int i = released_before; i < releases.size(); i++) begin
        if (releases[i].position == held) begin
          fail($sformatf("symbol 0x%03h left before its marker, on the acquisition entry", releases[i].index));
        end
      end
      queue_marker(int'(symbols[held][11:0]), 1, 64, 0);
      wait_sample(sample_count + 100);
      for (int i = released_before; i < releases.size(); i++) begin
        left |= releases[i].position == held;
      end
      if (!left) begin
        fail($sformatf("symbol 0x%03h did not leave on its marker after the acquisition entry", symbols[held][11:0]));
      end
    end

    // the acquire command, once locked again
    begin
      logic [31:0] status = '0;
      while (status[1:0] != 2'b01 && sample_count < samples.size()) begin
        wait_sample(sample_count + 32);
        read_register(REG_STATUS, status);
      end
      note("locked again");
    end
    expect_register(REG_STATUS, 32'h3, 32'h1, "STATUS before the acquire command");
    begin
      bit ok;
      lock_port();
      send_bytes('{8'h03}, ok);
      repeat (200) @(posedge core_clk);
      if (responses.size() != 0) begin
        fail("the acquire command was answered");
        responses.delete();
      end
      cfg_busy = 0;
    end
    expect_register(REG_STATUS, 32'h3, 32'h2, "STATUS after the acquire command");
    wait_sample(sample_count + 1200);
  endtask

  int expected_adc_drops = 0;

  task automatic fifo_burst();
    localparam int BURST = 48;
    logic [31:0] drops_earlier;
    logic [31:0] drops_later;
    int dropped;
    int reads;
    read_register(REG_DROPS, drops_earlier);
    @(posedge adc_clk);
    burst_left = BURST;
    wait (burst_left == 0);
    repeat (64) @(posedge core_clk);
    read_register(REG_DROPS, drops_later);
    dropped = (drops_later[7:0] - drops_earlier[7:0]) & 8'hff;

    // reads during the burst are at most one a tick
    reads = int'((BURST - 1) * adc_period / (TICK_CYCLES * core_period)) + 2;
    note($sformatf("burst of %0d samples: %0d dropped, at least %0d and at most %0d allowed", BURST, dropped,
                   BURST - FIFO_DEPTH - reads, BURST - FIFO_DEPTH));
    if (dropped < BURST - FIFO_DEPTH - reads || dropped > BURST - FIFO_DEPTH) begin
      fail($sformatf("a burst of %0d samples dropped %0d", BURST, dropped));
    end
    expected_adc_drops += dropped;
  endtask

  // test mode, where every flop runs on scan_clk; inputs change and are judged on its falling edge
  task automatic scan_read(logic [7:0] address, output logic [31:0] value, output bit ok);
    logic [7:0] request[2] = '{8'h02, address};
    logic [7:0] response[$];
    int waited = 0;
    ok = 1;
    value = 32'hdead_beef;
    foreach (request[i]) begin
      @(negedge scan_clk);
      cfg_tdata = request[i];
      cfg_tlast = i == 1;
      cfg_tvalid = 1'b1;
      while (!cfg_tready && waited < 400) begin
        @(negedge scan_clk);
        waited++;
      end
      @(posedge scan_clk);
    end
    @(negedge scan_clk);
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
    if (waited >= 400) begin
      ok = 0;
      return;
    end
    while (response.size() < 6 && waited < 400) begin
      if (sts_tvalid) begin
        response.push_back(sts_tdata);
      end
      @(negedge scan_clk);
      waited++;
    end
    if (response.size() != 6 || response[0] != 8'h82 || response[1] != address) begin
      ok = 0;
      return;
    end
    value = {response[5], response[4], response[3], response[2]};
  endtask

  task automatic run_test_mode();
    localparam int BURST = 64;
    logic [31:0] drops_earlier;
    logic [31:0] drops_later;
    bit ok;
    int dropped;
    read_register(REG_DROPS, drops_earlier);

    // clocks stop while test_mode changes
    clocks_stopped = 1;
    #100;
    test_mode = 1'b1;
    #10;
    scan_running = 1;
    note("test mode, scan_en low");
    scan_read(REG_DROPS, drops_later, ok);
    if (!ok || drops_later != drops_earlier) begin
      fail($sformatf("DROPS read in test mode gives 0x%08h, 0x%08h before it", drops_later, drops_earlier));
    end

    // a sample on every scan_clk cycle overfills the FIFO
    @(negedge scan_clk);
    adc_valid = 1'b1;
    repeat (BURST) @(negedge scan_clk);
    adc_valid = 1'b0;
    repeat (100) @(negedge scan_clk);
    scan_read(REG_DROPS, drops_later, ok);
    dropped = (drops_later[7:0] - drops_earlier[7:0]) & 8'hff;
    note($sformatf("burst of %0d samples in test mode: %0d dropped", BURST, dropped));
    if (!ok) begin
      fail("no response to the read of DROPS in test mode");
    end else if (dropped < BURST - FIFO_DEPTH - BURST / TICK_CYCLES - 2 || dropped > BURST - FIFO_DEPTH) begin
      fail($sformatf("a burst of %0d samples in test mode dropped %0d", BURST, dropped));
    end

    scan_running = 0;
    #100;
    test_mode = 1'b0;
    #10;
    clocks_stopped = 0;
  endtask

  // end-of-run checks
  task automatic check_markers();
    foreach (releases[i]) begin
      release_t r = releases[i];
      realtime own = -1.0;
      realtime own_definite = -1.0;
      realtime later = -1.0;
      realtime window_start;
      if (r.position < 0 || !symbol_start_time.exists(r.position)) begin
        continue;
      end
      window_start = symbol_start_time[r.position];
      foreach (sent_markers[m]) begin
        sent_marker_t s = sent_markers[m];
        if (!s.valid || s.in_reset || s.time_sent > r.time_first) begin
          continue;
        end
        if (s.index == r.index && own < 0 && s.time_sent >= window_start) begin
          own = s.time_sent;
          if (!s.deliberate_drop && !near_reset(s.time_sent)) begin
            own_definite = s.time_sent;
          end
        end
        if (index_later(s.index, r.index) && later < 0 && s.time_sent >= window_start - SYMBOL_LEN * 244.14) begin
          later = s.time_sent;
        end
      end
      if (r.overflow && !overflow_allowed) begin
        fail($sformatf("symbol 0x%03h left with the overflow flag", r.index));
      end
      if (r.late && later < 0) begin
        fail($sformatf("symbol 0x%03h left late with no later marker sent (a marker the satellite side never sent)",
                       r.index));
      end
      if (r.late && own_definite >= 0 && (later < 0 || own_definite < later - 2000.0)) begin
        fail($sformatf("symbol 0x%03h left late although its own marker was sent first", r.index));
      end
      if (!r.late && !r.overflow && own < 0) begin
        fail($sformatf("symbol 0x%03h left without flags before its marker was sent", r.index));
      end
    end
  endtask

  // index flywheel against a corrupted received index and a jump of the transmitted index
  task automatic check_flywheel();
    int left = 0;
    int jumped = 0;
    foreach (releases[i]) begin
      release_t r = releases[i];
      int expected = -1;
      realtime marker_time = -1.0;
      if (!r.locked) begin
        continue;
      end

      // a symbol leaves on its marker, 600 samples after its own last sample and before the next one's
      foreach (symbol_end_time[position]) begin
        if (symbol_end_time[position] <= r.time_first) begin
          expected = position;
        end
      end
      if (expected < 0) begin
        fail($sformatf("symbol 0x%03h left before any symbol was complete", r.index));
        continue;
      end
      if (r.index != flywheel_index[expected]) begin
        fail($sformatf("symbol %0d left with index 0x%03h, the flywheel gives 0x%03h and its markers carry 0x%03h",
                       expected, r.index, flywheel_index[expected], symbols[expected][11:0]));
      end

      // the first symbol after the jump keeps the counted index, so its marker is later and it leaves late
      if (expected == index_jump_position) begin
        jumped++;
        if (!r.late || r.overflow) begin
          fail($sformatf("symbol 0x%03h after the index jump left with flags late %0d, overflow %0d", r.index,
                         r.late, r.overflow));
        end
      end
      if (expected != corrupted_position) begin
        continue;
      end

      left++;
      if (r.late || r.overflow) begin
        fail($sformatf("symbol 0x%03h with the corrupted index left with the %s flag", r.index,
                       r.late ? "late" : "overflow"));
      end
      foreach (sent_markers[m]) begin
        if (sent_markers[m].valid && sent_markers[m].index == int'(symbols[expected][11:0])
            && sent_markers[m].time_sent <= r.time_first) begin
          marker_time = sent_markers[m].time_sent;
        end
      end
      if (marker_time < 0) begin
        fail($sformatf("symbol 0x%03h with the corrupted index left before its marker", r.index));
      end else if (r.time_first - marker_time > 100 * ADC_CYCLES_PER_SAMPLE * adc_period) begin
        fail($sformatf("symbol 0x%03h with the corrupted index left %0.0f ns after its marker", r.index,
                       r.time_first - marker_time));
      end else begin
        note($sformatf("symbol 0x%03h with the corrupted index left %0.0f ns after its marker", r.index,
                       r.time_first - marker_time));
      end
    end
    if (corrupted_position >= 0 && left != 1) begin
      fail($sformatf("symbol %0d with the corrupted index left %0d times with the locked flag", corrupted_position,
                     left));
    end
    if (index_jump_position >= 0 && jumped != 1) begin
      fail($sformatf("symbol %0d after the index jump left %0d times with the locked flag", index_jump_position,
                     jumped));
    end
  endtask

  task automatic check_releases();
    int first_position = 1 << 30;
    int last_position = -1;
    int missing = 0;
    int seen[int];
    int late_count = 0;
    int overflow_count = 0;
    int epoch_count = 0;
    int tail_position = -1;
    int before_jump = 0;
    int after_jump = 0;
    int after_jump2 = 0;
    logic [31:0] value;

    foreach (releases[i]) begin
      release_t r = releases[i];
      if (r.core_epoch == core_epoch) begin
        epoch_count++;
        late_count += r.late;
        overflow_count += r.overflow;
      end
      if (r.position < 0 || !r.locked) begin
        continue;
      end
      if (seen.exists(r.position)) begin
        fail($sformatf("symbol 0x%03h left twice", r.index));
      end
      seen[r.position] = 1;
      if (jump_sample >= 0) begin
        if (symbol_end[r.position] < jump_sample) begin
          before_jump++;
        end else if (symbol_start[r.position] > jump_sample) begin
          after_jump++;
        end
      end
      if (jump2_sample >= 0 && symbol_start[r.position] > jump2_sample) begin
        after_jump2++;
      end
      if (symbol_start_time.exists(r.position) && symbol_start_time[r.position] > contiguous_from) begin
        if (r.position < first_position) begin
          first_position = r.position;
        end
        if (r.position > last_position) begin
          last_position = r.position;
        end
      end
    end
    for (int position = 0; position < symbols.size(); position++) begin
      if (symbol_end[position] + 16 <= samples.size()) begin
        tail_position = position;
      end
    end
    if (last_position < 0) begin
      fail("no locked symbol left");
    end else begin
      // symbols from a timing jump on are lost with the lock
      for (int position = first_position; position <= last_position; position++) begin
        if (!seen.exists(position) && (jump_sample < 0 || symbol_end[position] < jump_sample)) begin
          missing++;
        end
      end
      note($sformatf("positions %0d to %0d left, %0d missing, last complete position %0d", first_position,
                     last_position, missing, tail_position));
      if (allowed_missing >= 0 && missing != allowed_missing) begin
        fail($sformatf("%0d symbols missing between the first and the last released, expected %0d", missing,
                       allowed_missing));
      end
      if (check_tail && last_position < tail_position) begin
        fail($sformatf("output stopped: the last symbol left is position %0d of %0d", last_position, tail_position));
      end
      if (clean_signal) begin
        int tracked_last = last_position;
        while (jump_sample >= 0 && tracked_last >= first_position && symbol_end[tracked_last] >= jump_sample) begin
          tracked_last--;
        end
        if (tracked_last - first_position + 1 < CLEAN_SYMBOLS) begin
          fail($sformatf("a clean signal tracked over %0d symbols, fewer than %0d", tracked_last - first_position + 1,
                         CLEAN_SYMBOLS));
        end
      end
    end
    if (jump_sample >= 0) begin
      note($sformatf("locked symbols: %0d before the jump, %0d after it", before_jump, after_jump));
      if (before_jump < 1 || after_jump < 2) begin
        fail("no relock after the timing jump");
      end
      if (jump2_sample >= 0 && after_jump2 < 2) begin
        fail("no relock after the second timing jump");
      end
      if (clean_signal && locks_seen != (jump2_sample >= 0 ? 3 : 2)) begin
        fail($sformatf("%0d locks seen, expected one before the timing jumps and one after each", locks_seen));
      end
      if (clean_signal) begin
        note($sformatf("loops read %0d times between the last locked symbol before the jump and the next lock",
                       hold_reads));
        if (hold_reads < HOLD_READS) begin
          fail($sformatf("loops read %0d times through the timing jump, fewer than %0d", hold_reads, HOLD_READS));
        end
      end
    end

    if (acquisition_time_check && last_position >= 0) begin
      int earliest = -1;
      int latest = -1;
      for (int position = 0; position < symbols.size(); position++) begin
        if (earliest < 0 && symbol_end[position] - 16 > 2 * SYMBOL_LEN) begin
          earliest = position + 2;
        end
        if (latest < 0 && symbol_end[position] - 16 > 2 * SYMBOL_LEN + 100) begin
          latest = position + 2;
        end
      end
      note($sformatf("first released position %0d, acquisition allows %0d to %0d", first_position, earliest, latest));
      if (first_position < earliest || first_position > latest) begin
        fail($sformatf("first released symbol at position %0d, outside %0d to %0d", first_position, earliest,
                       latest));
      end
    end

    if (locks_judged == 0) begin
      fail("STATUS never showed a lock");
    end

    // the timing loop learns from every locked symbol, and its noisy error cannot leave DRIFT at zero for long
    begin
      int locked_symbols = 0;
      foreach (releases[i]) begin
        locked_symbols += releases[i].locked;
      end
      note($sformatf("DRIFT read %0d times while locked, %0s; %0d reads of FREQUENCY and DRIFT equal to the model's",
                     drift_reads, drift_moved ? "moved" : "never moved", loop_checks));
      if (soft_exact && model_valid && locked_symbols >= 2 && loop_checks == 0) begin
        fail("no read of FREQUENCY and DRIFT could be held to the model");
      end
      if (locked_symbols >= 6 && !drift_moved) begin
        fail($sformatf("DRIFT stayed zero over %0d locked symbols", locked_symbols));
      end
    end

    read_register(REG_SYMBOLS, value);
    if (value[15:0] != epoch_count) begin
      fail($sformatf("SYMBOLS reads %0d, %0d symbols left since the core reset", value[15:0], epoch_count));
    end
    read_register(REG_FLAGS, value);
    if (value[7:0] != late_count || value[15:8] != overflow_count) begin
      fail($sformatf("FLAGS reads %0d late and %0d overflow, the stream showed %0d and %0d", value[7:0],
                     value[15:8], late_count, overflow_count));
    end
    read_register(REG_DROPS, value);
    note($sformatf("DROPS: %0d ADC samples, %0d markers, %0d symbols", value[7:0], value[15:8], value[23:16]));
    if (check_adc_drops && value[7:0] != expected_adc_drops) begin
      fail($sformatf("%0d ADC samples dropped, expected %0d", value[7:0], expected_adc_drops));
    end
    if (test_name != "reset_sat" && test_name != "reset_core" && value[15:8] != expected_marker_drops) begin
      fail($sformatf("%0d markers counted as dropped, expected %0d", value[15:8], expected_marker_drops));
    end
    if (allowed_missing == -2) begin
      if (value[23:16] == 0) begin
        fail("backpressure dropped no symbol");
      end
      if (missing != value[23:16]) begin
        fail($sformatf("%0d symbols missing from the stream, DROPS counts %0d", missing, value[23:16]));
      end
    end else if (check_symbol_drops && value[23:16] != 0) begin
      fail($sformatf("%0d symbols counted as dropped", value[23:16]));
    end
    if (test_name != "packets") begin
      read_register(REG_STATUS, value);
      if (value[2:0] != {detect_mode, 2'b01}) begin
        fail($sformatf("STATUS reads 0x%0h at the end, expected locked in detector mode %0d", value[2:0],
                       detect_mode));
      end
    end
  endtask

  // The sixth symbol starts packing once its transform is done, about 290 samples after its last sample.
  localparam int OVERFLOW_WITHIN = 400;

  // Acquisition as in acq_r513_m1900, then the aligner's buffer fills with sb_tready high. Markers are held back
  // from the start, so every committed symbol waits, and the packer, starting the sixth, must release the oldest
  // with the overflow flag.
  task automatic run_overflow_ready();
    planned_marker_t held[$];
    release_t oldest;
    int first;
    int overflows = 0;
    case_name = "acq_r513_m1900";
    acquisition_time_check = 1;
    overflow_allowed = 1;
    load_case();
    start_up();
    start_feed();
    held = marker_plan;
    marker_plan.delete();
    while (releases.size() == 0 && sample_count < samples.size()) begin
      @(sample_tick);
    end
    if (releases.size() == 0) begin
      fail("no symbol left while the markers were held back");
      return;
    end

    // the oldest leaves once the sixth symbol starts packing, and not before
    oldest = releases[0];
    first = oldest.position;
    if (first < 0 || first + 6 >= symbols.size()) begin
      fail($sformatf("case too short for the overflow: the first symbol left is position %0d", first));
      return;
    end
    if (!oldest.overflow || oldest.late || !oldest.locked) begin
      fail($sformatf("symbol 0x%03h left first with flags late %0d, overflow %0d, locked %0d", oldest.index,
                     oldest.late, oldest.overflow, oldest.locked));
    end
    if (!symbol_end_time.exists(first + 5) || oldest.time_first < symbol_end_time[first + 5]) begin
      fail($sformatf("symbol 0x%03h left before the sixth waiting symbol (position %0d) had ended", oldest.index,
                     first + 5));
    end else begin
      real after = (oldest.time_first - symbol_end_time[first + 5]) / (ADC_CYCLES_PER_SAMPLE * adc_period);
      note($sformatf("symbol 0x%03h left first, %0.0f samples after the end of position %0d", oldest.index, after,
                     first + 5));
      if (after > OVERFLOW_WITHIN) begin
        fail($sformatf("symbol 0x%03h left more than %0d samples after the sixth waiting symbol ended",
                       oldest.index, OVERFLOW_WITHIN));
      end
    end

    // markers resume, those already due at once and in order
    foreach (held[i]) begin
      if (held[i].position <= first) begin
        continue;
      end
      if (held[i].at <= sample_count) begin
        queue_marker(held[i].index, held[i].valid, held[i].gap, held[i].deliberate_drop);
      end else begin
        marker_plan.push_back(held[i]);
      end
    end
    wait_sample(samples.size() + drain_samples);

    // one overflow, and every later symbol leaves on its own marker
    foreach (releases[i]) begin
      overflows += releases[i].overflow;
      if (i > 0 && (releases[i].overflow || releases[i].late)) begin
        fail($sformatf("symbol 0x%03h left after the overflow with the %s flag", releases[i].index,
                       releases[i].late ? "late" : "overflow"));
      end
    end
    note($sformatf("%0d symbols left, %0d with the overflow flag", releases.size(), overflows));
  endtask

  // Two acquisitions lock on noise at a low threshold, each followed by an acquire command. The third, at the
  // usual threshold, is cut short by another command before it decides, and the fourth finds the signal at its
  // offset. These locks are judged against the model. An ADC reset in the traffic that follows then enters
  // acquisition once more.
  task automatic run_acq_noise();
    string text;
    int threshold = 0;
    int acquire_at[3] = '{0, 0, 0};
    int acquire_edge[3] = '{0, 0, 0};
    int locks_before[3] = '{1, 2, 2};
    int first_released = -1;
    int first_seen = 1 << 30;
    logic [31:0] frequency;
    case_name = "acq_noise";
    check_adc_drops = 0;
    check_symbol_drops = 0;
    load_case();
    if (!case_value("noise_threshold", threshold) || !case_text("acquire_commands", text)
        || $sscanf(text, "after samples %d %d %d, taken on core edges %d %d %d", acquire_at[0], acquire_at[1],
                   acquire_at[2], acquire_edge[0], acquire_edge[1], acquire_edge[2]) != 6
        || !case_text("released_symbols", text) || $sscanf(text, "%d", first_released) != 1) begin
      fail({case_dir, "/case.txt: noise_threshold, acquire_commands or released_symbols not understood"});
    end
    if (model_locks.size() != 3) begin
      fail($sformatf("%s/case.txt gives %0d locks, expected two on noise and one on the signal", case_dir,
                     model_locks.size()));
    end
    start_up();
    write_register(REG_ACQ, 32'h0004_0000 | threshold);
    start_feed();

    // noise locks, then a search on noise cut short
    for (int n = 0; n < 3; n++) begin
      wait_sample(acquire_at[n] - ACQUIRE_LEAD);
      if (locks_seen != locks_before[n]) begin
        fail($sformatf("%0d locks by sample %0d, expected %0d on noise", locks_seen, sample_count, locks_before[n]));
      end
      send_acquire(acquire_edge[n], n == 1);
      note($sformatf("acquire command taken on core edge %0d, sample %0d", acquire_edge[n], sample_count));
    end
    reset_adc_in_traffic();
    wait_sample(samples.size() + drain_samples);

    // the NCO stays on the carrier offset, and soft bits leave from the model's first symbol
    if (locks_seen != 4) begin
      fail($sformatf("%0d locks seen, expected two on noise, one on the signal and one after the ADC reset",
                     locks_seen));
    end
    read_register(REG_FREQUENCY, frequency);
    note($sformatf("FREQUENCY %0d at the end, the carrier offset is %0.1f", $signed(frequency[23:0]), offset_word));
    if (magnitude(real'($signed(frequency[23:0])) - offset_word) > OFFSET_FREQUENCY_TOLERANCE) begin
      fail($sformatf("FREQUENCY %0d at the end, the carrier offset is %0.1f", $signed(frequency[23:0]),
                     offset_word));
    end
    foreach (releases[i]) begin
      if (releases[i].locked && releases[i].position >= 0 && releases[i].position < first_seen) begin
        first_seen = releases[i].position;
      end
    end
    if (first_seen < (1 << 30) && first_seen != first_released) begin
      fail($sformatf("first released symbol at position %0d, the model's is %0d", first_seen, first_released));
    end
  endtask

  // The model restarts acquisition on the core edge that case.txt gives, so the command goes alone on the port,
  // its byte taken on exactly that edge. The threshold goes back to 0x80 just before the second command.
  localparam int ACQUIRE_LEAD = 16;

  task automatic send_acquire(int take_edge, bit usual_threshold);
    bit ok;
    lock_port();
    if (usual_threshold) begin
      send_bytes('{8'h01, REG_ACQ, 8'h80, 8'h00, 8'h04, 8'h00}, ok);
    end
    if (core_edges >= take_edge - 2) begin
      fail($sformatf("port free on core edge %0d, too late for the acquire command on edge %0d", core_edges,
                     take_edge));
    end
    wait (core_edges == take_edge - 2);
    send_bytes('{8'h03}, ok);
    cfg_busy = 0;
  endtask

  // watchdog
  realtime watchdog_ns = 20.0e6;

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, watchdog_ns / 1.0e6));
    $display("BENCH FAIL (%0d checks failed)", errors);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    mode_change_time.push_back(0.0);
    mode_after_change.push_back(0);
    note({"run ", test_name});
    case (test_name)
      "workload": run_workload();
      "acq_r0", "acq_r1_p1900": run_acquisition();
      "handoff": run_handoff();
      "coherent": run_coherent();
      "reset_core": run_reset_core();
      "reset_sat": run_reset_sat();
      "backpressure": run_backpressure();
      "markers": run_markers();
      "packets": run_packets();
      "overflow_ready": run_overflow_ready();
      "acq_noise": run_acq_noise();
      default: fail({"unknown run ", test_name});
    endcase
    feeding = 0;
    repeat (20) @(posedge core_clk);
    if (beat_count != 0) begin
      fail($sformatf("symbol 0x%03h unfinished at the end, %0d beats", packet_user[11:0], beat_count));
    end
    if (releases.size() == 0) begin
      fail("no symbol left the block");
    end
    check_markers();
    check_releases();
    if (corrupted_position >= 0 || index_jump_position >= 0) begin
      check_flywheel();
    end
    if (test_name == "packets") begin
      run_test_mode();
    end
    if (read_transform) begin
      $display("FIGURE transform_cycles %0d", transform_max);
      if (transform_reads == 0 || transform_max <= 0) begin
        fail("TRANSFORM never read a transform");
      end else if (transform_max > TRANSFORM_LIMIT) begin
        fail($sformatf("a transform took %0d cycles, over %0d", transform_max, TRANSFORM_LIMIT));
      end
    end
    note($sformatf("%0d symbols left, %0d checks failed", releases.size(), errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d checks failed)", errors);
    end
    $finish;
  end

endmodule
