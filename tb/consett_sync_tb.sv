// Self-checking top-level testbench of the resynchronization correlator.
module consett_sync_tb;
  import consett_sync_tb_pkg::*;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        wake = 1'b0;
  logic [63:0] corr_data;
  logic        corr_valid;
  logic        corr_ready = 1'b0;
  logic        irq;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [13:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        bist_en = 1'b0;
  logic [4:0]  bist_men = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_bm = '0;
  logic [31:0] bist_dout;

  consett_sync dut (.*);

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_period = 7.233;
  real         pclk_period = PCLK_PERIOD_NS;
  real         pclk_drift_ppm = 0.0;
  real         test_drive;      // test inputs change this long after a clk edge
  real         stream_drive;    // stream and ready inputs change a little later
  real         apb_drive;
  longint      watchdog_cycles = 400_000;
  int          error_count = 0;
  longint      cycle = 0;
  bit          checks_on = 1'b0;

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // CHECKING
  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void check_value(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, wanted));
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // CLOCKS
  task automatic run_clk();
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  endtask

  // The APB clock wanders by a random walk of a few ppm every 2,048 edges.
  task automatic run_pclk(real phase);
    real edge_time;
    int  edges;
    edge_time = phase;
    edges = 0;
    #(phase);
    forever begin
      edges = edges + 1;
      if (edges % 2048 == 0) begin
        pclk_drift_ppm = pclk_drift_ppm + real'(random_range(-20, 20));
        if (pclk_drift_ppm > 150.0)
          pclk_drift_ppm = 150.0;
        if (pclk_drift_ppm < -150.0)
          pclk_drift_ppm = -150.0;
        pclk_period = PCLK_PERIOD_NS * (1.0 + pclk_drift_ppm * 1.0e-6);
      end
      edge_time = edge_time + pclk_period / 2.0;
      #(edge_time - $realtime);
      pclk = ~pclk;
    end
  endtask

  task automatic next_clk();
    @(posedge clk);
    #(test_drive);
  endtask

  task automatic wait_clk(longint count);
    repeat (count) @(posedge clk);
    #(test_drive);
  endtask

  task automatic next_pclk();
    @(posedge pclk);
    #(apb_drive);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
    #(apb_drive);
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // RESETS
  // The core takes rst_n at clk edges, so the monitor counts the edges since the level that
  // the last edge sampled began
  logic rst_n_level = 1'b0;
  int   rst_n_edges = 0;
  logic ready_before_fall = 1'b0;

  always @(posedge clk)
    if (rst_n !== rst_n_level) begin
      rst_n_level = rst_n;
      rst_n_edges = 1;
    end else if (rst_n_edges < 1000)
      rst_n_edges = rst_n_edges + 1;

  function automatic real reset_length();
    real clk_length;
    real pclk_length;
    clk_length = RESET_CLK_PERIODS * clk_period;
    pclk_length = RESET_PCLK_PERIODS * pclk_period;
    return (clk_length > pclk_length ? clk_length : pclk_length) + 0.001;
  endfunction

  // The APB master is reset with presetn, so psel falls with it.
  task automatic pulse_reset(bit core, bit apb);
    if (core)
      rst_n = 1'b0;
    if (apb) begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
    end
    #(reset_length());
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  // STREAM AND RECORD STATE
  logic [31:0] config_words [0:CONFIG_DEPTH-1];
  logic [8:0]  stream_samples [0:STREAM_DEPTH-1];
  logic [31:0] expected [0:EXPECTED_LINES-1];
  int          config_pairs;
  int          stream_length;
  string       case_name;
  logic [31:0] case_ctrl;
  logic [31:0] case_segments;
  logic [31:0] case_span;
  logic [31:0] case_seg_start0;
  logic [31:0] case_sec_distance;
  int          case_groups;
  int          case_passes;
  int          case_gap;
  bit          case_skipped;

  bit          stream_on = 1'b0;
  int          stream_gap = 1;     // 0 gives random gaps
  int          stream_limit = 0;
  int          stream_wait = 0;
  int          stream_accepted = 0;
  bit          beat_taken = 1'b0;
  longint      capture_end_cycle = -1;
  bit          ready_random = 1'b0;

  int          records_presented = 0;
  int          records_taken = 0;
  longint      record_rise_cycle = -1;
  logic [63:0] record_rise_data;
  logic [63:0] record_taken_data;
  bit          record_held = 1'b0;
  logic [63:0] record_held_data;
  logic        corr_valid_before = 1'b0;

  logic [31:0] bist_expected [0:15];
  bit          bist_expected_valid [0:15];
  int          bist_reads_checked = 0;

  // CLK-DOMAIN MONITOR
  always @(negedge clk) begin
    beat_taken = s_axis_tvalid && s_axis_tready && rst_n;
    if (beat_taken) begin
      stream_accepted = stream_accepted + 1;
      if (stream_accepted == CAPTURE_SAMPLES)
        capture_end_cycle = cycle;
    end

    if (checks_on) begin
      if (!rst_n_level && rst_n_edges >= RST_N_CLEAR_EDGE) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is not 0 at edge %0d after rst_n fell", rst_n_edges));
        if (corr_valid !== 1'b0)
          fail($sformatf("corr_valid is not 0 at edge %0d after rst_n fell", rst_n_edges));
        if (irq !== 1'b0)
          fail($sformatf("irq is not 0 at edge %0d after rst_n fell", rst_n_edges));
      end else if (!rst_n_level && s_axis_tready !== ready_before_fall)
        fail($sformatf("s_axis_tready changed at edge %0d after rst_n fell, before the core's clear", rst_n_edges));
      else if (rst_n_level && rst_n_edges >= RST_N_READY_EDGE && s_axis_tready !== 1'b1)
        fail($sformatf("s_axis_tready is not 1 at edge %0d after rst_n rose", rst_n_edges));
      else if (rst_n_level && rst_n_edges < RST_N_READY_EDGE && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is 1 at edge %0d after rst_n rose", rst_n_edges));
      if (rst_n) begin
        if (record_held && corr_valid !== 1'b1)
          fail("corr_valid fell without a cycle of corr_ready");
        else if (record_held && corr_data !== record_held_data)
          fail($sformatf("corr_data changed while waiting for corr_ready: 0x%016h to 0x%016h", record_held_data, corr_data));
      end
    end
    if (rst_n_level)
      ready_before_fall = s_axis_tready;

    if (corr_valid === 1'b1 && corr_valid_before !== 1'b1) begin
      records_presented = records_presented + 1;
      record_rise_cycle = cycle;
      record_rise_data = corr_data;
    end
    if (corr_valid === 1'b1 && corr_ready) begin
      records_taken = records_taken + 1;
      record_taken_data = corr_data;
    end
    record_held = rst_n && corr_valid === 1'b1 && !corr_ready;
    record_held_data = corr_data;
    corr_valid_before = corr_valid;

    if (bist_expected_valid[cycle % 16]) begin
      bist_expected_valid[cycle % 16] = 1'b0;
      bist_reads_checked = bist_reads_checked + 1;
      if (bist_dout !== bist_expected[cycle % 16])
        fail($sformatf("bist_dout 0x%08h, expected 0x%08h", bist_dout, bist_expected[cycle % 16]));
    end
  end

  // STREAM AND READY DRIVER
  function automatic int next_gap();
    int choice;
    if (stream_gap > 0)
      return stream_gap;
    choice = random_range(0, 99);
    if (choice < 70)
      return 1;
    if (choice < 90)
      return random_range(2, 4);
    return random_range(5, 80);
  endfunction

  function automatic logic [7:0] stream_sample(int position);
    if (position < stream_length)
      return stream_samples[position][7:0];
    return 8'(random_word());
  endfunction

  always @(posedge clk) begin
    #(stream_drive);
    if (!stream_on) begin
      s_axis_tvalid = 1'b0;
      stream_wait = 0;
    end else if (!(s_axis_tvalid && !beat_taken)) begin
      if (beat_taken)
        stream_wait = next_gap() - 1;
      beat_taken = 1'b0;
      if (stream_accepted < stream_limit && stream_wait <= 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream_sample(stream_accepted);
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 8'(random_word());
        if (stream_wait > 0)
          stream_wait = stream_wait - 1;
      end
    end
    if (ready_random)
      corr_ready = random_word() % 4 == 0;
  end

  task automatic stream_start(int gap, int limit);
    stream_accepted = 0;
    stream_gap = gap;
    stream_limit = limit;
    stream_wait = 0;
    capture_end_cycle = -1;
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
  endtask

  // APB MASTER
  bit          apb_completed;
  bit          apb_error;
  int          apb_access_cycles;
  logic [31:0] reference_shadow [0:REFERENCE_WORDS-1];
  bit          reference_known [0:REFERENCE_WORDS-1];

  // Every task call is inlined by the simulator, so one process performs all transfers
  // and the callers only post a request.
  bit          apb_pending = 1'b0;
  bit          apb_request_write;
  logic [13:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_response_data;

  task automatic apb_transfer(bit write, logic [13:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    wait (!apb_pending);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_response_data;
  endtask

  initial forever begin
    bit done;
    int access_cycles;
    int word;
    wait (apb_pending);
    apb_response_data = '0;
    apb_completed = 1'b0;
    apb_error = 1'b0;
    apb_access_cycles = 0;
    done = 1'b0;
    access_cycles = 0;
    next_pclk();
    if (presetn) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_write ? apb_request_wdata : random_word();
      next_pclk();
    end
    if (presetn && psel) begin
      penable = 1'b1;
      while (!done && access_cycles < 64) begin
        @(negedge pclk);
        if (!presetn || !psel)
          break;
        access_cycles = access_cycles + 1;
        if (pready === 1'b1) begin
          done = 1'b1;
          apb_response_data = prdata;
          apb_error = pslverr === 1'b1;
          if (pslverr !== 1'b0 && pslverr !== 1'b1)
            fail($sformatf("pslverr unknown at 0x%04h", apb_request_address));
        end
      end
      next_pclk();
      if (presetn) begin
        psel = 1'b0;
        penable = 1'b0;
        pwdata = random_word();
        paddr = 14'(random_word());
      end
      if (!done && presetn)
        fail($sformatf("APB access to 0x%04h got no pready in 64 cycles", apb_request_address));
      if (done && access_cycles > PREADY_LIMIT)
        fail($sformatf("APB access to 0x%04h took %0d access cycles", apb_request_address, access_cycles));
    end
    apb_completed = done;
    apb_access_cycles = access_cycles;
    if (done && apb_request_write && !apb_error && apb_request_address >= ADDR_REFERENCE
        && apb_request_address < ADDR_REFERENCE + 4 * REFERENCE_WORDS) begin
      word = int'(apb_request_address - ADDR_REFERENCE) / 4;
      reference_shadow[word] = apb_request_wdata;
      reference_known[word] = 1'b1;
    end
    apb_pending = 1'b0;
  end

  task automatic apb_read(logic [13:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, '0, data);
    error = apb_error || !apb_completed;
  endtask

  task automatic apb_write(logic [13:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
    error = apb_error || !apb_completed;
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of 0x%04h refused", address));
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h refused", data, address));
  endtask

  task automatic expect_register(logic [13:0] address, logic [31:0] wanted, string name);
    logic [31:0] data;
    read_register(address, data);
    check_value($sformatf("%s (0x%04h)", name, address), data, wanted);
  endtask

  task automatic expect_refused_read(logic [13:0] address, string why);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error)
      fail($sformatf("read of 0x%04h %s was not refused", address, why));
    check_value($sformatf("refused read of 0x%04h %s", address, why), data, 32'h0);
  endtask

  task automatic expect_refused_write(logic [13:0] address, logic [31:0] data, string why);
    bit error;
    apb_write(address, data, error);
    if (!error)
      fail($sformatf("write to 0x%04h %s was not refused", address, why));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if ((status & ~STATUS_USED) != 0)
      fail($sformatf("STATUS unused bits set: 0x%08h", status));
    if (status[STATUS_BUSY] != (status[3:1] != 0))
      fail($sformatf("STATUS BUSY %0d does not match STATE %0d", status[STATUS_BUSY], status[3:1]));
    if (status[3:1] == 3'd7)
      fail("STATUS STATE 7 is not a state");
  endtask

  task automatic expect_status_bit(int bit_index, bit wanted, string name);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] != wanted)
      fail($sformatf("STATUS %s is %0d, expected %0d (STATUS 0x%08h)", name, status[bit_index], wanted, status));
  endtask

  task automatic expect_idle(string when);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_BUSY] || status[3:1] != STATE_IDLE)
      fail($sformatf("block not idle %s (STATUS 0x%08h)", when, status));
  endtask

  task automatic clear_status(int bit_index);
    write_register(ADDR_STATUS, 32'h1 << bit_index);
  endtask

  task automatic expect_irq(bit wanted, string when);
    wait_clk(4);
    @(negedge clk);
    if (irq !== wanted)
      fail($sformatf("irq is %b, expected %0d %s", irq, wanted, when));
  endtask

  // CASE FILES
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    logic [13:0] address;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    if (!file_exists({folder, "config.mem"}) || !file_exists({folder, "stream.mem"}) || !file_exists({folder, "expected.mem"})) begin
      fail($sformatf("case %s is missing", name));
      return 1'b0;
    end

    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_words[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "config.mem"}, config_words);
    config_pairs = -1;
    for (int i = 0; i + 1 < CONFIG_DEPTH; i += 2)
      if (config_words[i] == 32'h0000_FFFF) begin
        config_pairs = i / 2;
        break;
      end
    if (config_pairs < 0) begin
      fail($sformatf("case %s: config.mem has no end marker", name));
      return 1'b0;
    end

    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_samples[i] = 9'h100;
    $readmemh({folder, "stream.mem"}, stream_samples);
    stream_length = 0;
    while (stream_length < STREAM_DEPTH && !stream_samples[stream_length][8])
      stream_length = stream_length + 1;

    for (int i = 0; i < EXPECTED_LINES; i++)
      expected[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "expected.mem"}, expected);
    if (expected[EXPECTED_LINES - 1] > 1) begin
      fail($sformatf("case %s: expected.mem is short", name));
      return 1'b0;
    end

    case_ctrl = '0;
    case_segments = '0;
    case_span = '0;
    case_seg_start0 = '0;
    case_sec_distance = '0;
    for (int i = 0; i < config_pairs; i++) begin
      address = config_words[2 * i][13:0];
      if (address == ADDR_CTRL)
        case_ctrl = config_words[2 * i + 1];
      if (address == ADDR_SEGMENTS)
        case_segments = config_words[2 * i + 1];
      if (address == ADDR_SPAN)
        case_span = config_words[2 * i + 1];
      if (address == ADDR_SEG_START)
        case_seg_start0 = config_words[2 * i + 1];
      if (address == ADDR_SEC_DISTANCE)
        case_sec_distance = config_words[2 * i + 1] & register_mask(ADDR_SEC_DISTANCE);
    end
    case_groups = int'(expected[68]);
    case_passes = int'(expected[69]);
    case_gap = int'(expected[70]);
    case_skipped = expected[71][0];
    if (case_gap < 1)
      case_gap = 1;
    return 1'b1;
  endfunction

  function automatic longint search_estimate();
    longint segments;
    segments = longint'(case_segments[3:0]);
    return longint'(case_groups) * (9 * segments + longint'(case_passes - 1) * 8 * segments);
  endfunction

  task automatic program_case(bit write_reference, bit verify);
    logic [13:0] address;
    logic [31:0] data;
    for (int i = 0; i < config_pairs; i++) begin
      address = config_words[2 * i][13:0];
      data = config_words[2 * i + 1];
      if (address >= ADDR_REFERENCE && !write_reference)
        continue;
      write_register(address, data);
    end
    if (verify)
      verify_configuration(write_reference);
  endtask

  task automatic verify_configuration(bit with_reference);
    logic [13:0] address;
    logic [31:0] data;
    for (int i = 0; i < config_pairs; i++) begin
      address = config_words[2 * i][13:0];
      data = config_words[2 * i + 1];
      if (address == ADDR_CTRL)
        continue;
      if (address >= ADDR_REFERENCE && !with_reference)
        continue;
      expect_register(address, data & register_mask(address), $sformatf("%s configuration", case_name));
    end
  endtask

  // CASE RUN
  typedef enum int {READY_HOLD, READY_EARLY, READY_RANDOM} ready_mode_t;

  typedef struct {
    bit          by_command;        // COMMAND.START instead of wake
    bit          irq_off;           // clear the case's IRQ_EN
    bit          random_gaps;
    bit          sustained;         // keep streaming until the record
    bit          write_reference;
    bit          verify;
    ready_mode_t ready_mode;
    int          first_beat_delay;  // idle cycles between the wake cycle and the first beat
    int          poll_cycles;       // STATUS poll interval while waiting, 0 for none
    bit          figures;
    bit          expect_wake_ignored;
    bit          keep_record;       // leave the record waiting and DONE set
  } case_options_t;

  function automatic case_options_t default_options();
    case_options_t options;
    options.by_command = 1'b0;
    options.irq_off = 1'b0;
    options.random_gaps = 1'b0;
    options.sustained = 1'b0;
    options.write_reference = 1'b1;
    options.verify = 1'b1;
    options.ready_mode = READY_HOLD;
    options.first_beat_delay = 3;
    options.poll_cycles = 1500;
    options.figures = 1'b0;
    options.expect_wake_ignored = 1'b0;
    options.keep_record = 1'b0;
    return options;
  endfunction

  logic [31:0] running_ctrl;
  int          presented_at_start;
  int          taken_at_start;
  int          states_seen;
  bit          sample_count_exact;

  task automatic begin_case_body(string name, case_options_t options, output bit ok);
    logic [31:0] status;
    int polls;
    ok = load_case(name);
    if (!ok)
      return;
    stream_stop();
    ready_random = 1'b0;
    corr_ready = 1'b0;
    program_case(options.write_reference, options.verify);
    running_ctrl = case_ctrl & ~CTRL_ARM;
    if (options.irq_off)
      running_ctrl = running_ctrl & ~CTRL_IRQ_EN;
    presented_at_start = records_presented;
    taken_at_start = records_taken;
    states_seen = 0;
    sample_count_exact = !options.sustained && !case_ctrl[1];
    if (options.ready_mode == READY_EARLY)
      corr_ready = 1'b1;
    if (options.ready_mode == READY_RANDOM)
      ready_random = 1'b1;

    if (!options.by_command) begin
      write_register(ADDR_CTRL, running_ctrl | CTRL_ARM);
      next_clk();
      wake = 1'b1;
      next_clk();
      wake = 1'b0;
      if (options.first_beat_delay > 0)
        wait_clk(options.first_beat_delay);
    end else begin
      write_register(ADDR_CTRL, running_ctrl);
      write_register(ADDR_COMMAND, COMMAND_START);
      polls = 0;
      do begin
        read_status(status);
        polls = polls + 1;
      end while (!status[STATUS_BUSY] && polls < 8);
      if (!status[STATUS_BUSY])
        fail($sformatf("case %s: COMMAND.START did not start a capture (STATUS 0x%08h)", name, status));
      next_clk();
    end
    stream_start(options.random_gaps ? 0 : case_gap, options.sustained ? STREAM_DEPTH : CAPTURE_SAMPLES + 16);
  endtask

  task automatic wait_capture_beats(int beats);
    longint deadline;
    deadline = cycle + longint'(beats) * 100 + 1000;
    while (stream_accepted < beats && cycle < deadline)
      next_clk();
    if (stream_accepted < beats)
      fail($sformatf("stream stalled at beat %0d", stream_accepted));
  endtask

  task automatic wait_search_fraction(int numerator, int denominator);
    wait_capture_beats(CAPTURE_SAMPLES);
    wait_clk(search_estimate() * numerator / denominator + 4);
  endtask

  task automatic poll_progress(bit sec_enabled);
    logic [31:0] status;
    logic [31:0] count;
    int count_before;
    int state;
    read_status(status);
    state = int'(status[3:1]);
    if (records_presented == presented_at_start && state != STATE_IDLE)
      states_seen = states_seen | (1 << state);
    if (!sec_enabled && state >= STATE_WAIT && state <= STATE_SECONDARY)
      fail($sformatf("state %0d reached with the secondary check off", state));
    count_before = stream_accepted;
    read_register(ADDR_SAMPLE_COUNT, count);
    if ((count & ~32'h1_FFFF) != 0)
      fail($sformatf("SAMPLE_COUNT unused bits set: 0x%08h", count));
    if (!sec_enabled && stream_accepted < 32'h2_0000 && records_presented == presented_at_start)
      if (int'(count) < count_before || int'(count) > stream_accepted)
        fail($sformatf("SAMPLE_COUNT %0d outside the beats accepted during the read (%0d to %0d)", count, count_before, stream_accepted));
  endtask

  // The count stops after stream sample P - 4, the second capture's first
  task automatic expect_second_count();
    logic [31:0] count;
    int t_peak;
    int wanted;
    t_peak = int'(expected[0][11:0]);
    wanted = t_peak + int'(case_sec_distance) - 3;
    read_register(ADDR_SAMPLE_COUNT, count);
    if (count !== 32'(wanted))
      fail($sformatf("case %s: SAMPLE_COUNT %0d after the second capture, expected P - 3 = %0d (t_peak %0d, SEC_DISTANCE %0d)",
                     case_name, count, wanted, t_peak, case_sec_distance));
    else if (stream_gap > 0)
      $display("case %s: SAMPLE_COUNT %0d, P - 3 with a stream gap of %0d cycles", case_name, count, stream_gap);
    else
      $display("case %s: SAMPLE_COUNT %0d, P - 3 with random gaps", case_name, count);
  endtask

  task automatic finish_case_body(case_options_t options);
    logic [63:0] wanted;
    logic [31:0] data;
    logic [31:0] status;
    longint deadline;
    longint search_cycles;
    int latency_limit;
    bit sec_enabled;
    int taken_before;

    sec_enabled = case_ctrl[1];
    deadline = cycle + longint'(stream_length + 64) * longint'(options.random_gaps ? 8 : case_gap)
             + search_estimate() * 2 + 40000;
    while (records_presented == presented_at_start && cycle < deadline) begin
      if (options.poll_cycles > 0) begin
        poll_progress(sec_enabled);
        wait_clk(options.poll_cycles);
      end else
        wait_clk(64);
    end
    if (records_presented == presented_at_start) begin
      fail($sformatf("case %s: no record after %0d cycles (%0d beats accepted)", case_name, deadline, stream_accepted));
      stream_stop();
      return;
    end
    if (options.sustained)
      stream_stop();
    wait_clk(1);

    // RECORD
    wanted = {expected[0], expected[1]};
    if (record_rise_data !== wanted) begin
      fail($sformatf("case %s: record 0x%016h, expected 0x%016h", case_name, record_rise_data, wanted));
      $display("  seen:     %s", record_fields(record_rise_data));
      $display("  expected: %s", record_fields(wanted));
    end else
      $display("case %s: record 0x%016h matches (%s)", case_name, record_rise_data, record_fields(record_rise_data));
    if (records_presented != presented_at_start + 1)
      fail($sformatf("case %s: %0d records presented", case_name, records_presented - presented_at_start));

    // SEARCH LENGTH
    search_cycles = record_rise_cycle - capture_end_cycle;
    latency_limit = case_segments[3:0] == 4'd1 ? ONE_SEGMENT_RECORD_LATENCY : RECORD_LATENCY;
    if (!sec_enabled && search_cycles > search_estimate() + latency_limit)
      fail($sformatf("case %s: record %0d cycles after the capture, over %0d window reads and %0d cycles",
                     case_name, search_cycles, search_estimate(), latency_limit));

    if (options.figures) begin
      $display("FIGURE search_cycles %0d", search_cycles);
      $display("FIGURE search_passes %0d", case_groups * case_passes);
      $display("cycles per pass %0.2f over %0d groups", real'(search_cycles) / real'(case_groups * case_passes), case_groups);
      if (search_cycles > 90 * case_groups * case_passes)
        fail($sformatf("search took %0d cycles, over the budget of 90 cycles for each of %0d passes", search_cycles, case_groups * case_passes));
    end

    if (sec_enabled) begin
      if (case_skipped && (states_seen & (1 << STATE_SECOND_CAPTURE)) != 0)
        fail("second capture seen in a case whose check is skipped");
      if (!case_skipped && (states_seen & (1 << STATE_SECOND_CAPTURE)) == 0 && options.poll_cycles > 0 && case_gap > 1)
        fail("second capture never seen in STATUS");
    end

    // REGISTERS
    expect_register(ADDR_RESULT_LO, expected[1], $sformatf("%s RESULT_LO", case_name));
    expect_register(ADDR_RESULT_HI, expected[0], $sformatf("%s RESULT_HI", case_name));
    for (int h = 0; h < HYPOTHESES; h++) begin
      expect_register(ADDR_PEAK_TABLE + 14'(16 * h), expected[2 + 4 * h], $sformatf("%s BEST_METRIC[%0d]", case_name, h));
      expect_register(ADDR_PEAK_TABLE + 14'(16 * h + 4), expected[3 + 4 * h], $sformatf("%s BEST_OFFSET[%0d]", case_name, h));
      expect_register(ADDR_PEAK_TABLE + 14'(16 * h + 8), expected[4 + 4 * h], $sformatf("%s SECOND_METRIC[%0d]", case_name, h));
      expect_register(ADDR_PEAK_TABLE + 14'(16 * h + 12), expected[5 + 4 * h], $sformatf("%s SECOND_OFFSET[%0d]", case_name, h));
    end
    expect_register(ADDR_SEC_A, expected[66], $sformatf("%s SEC_A", case_name));
    expect_register(ADDR_SEC_B, expected[67], $sformatf("%s SEC_B", case_name));
    expect_register(ADDR_CTRL, running_ctrl, $sformatf("%s CTRL after the search (ARM cleared)", case_name));
    if (sample_count_exact)
      expect_register(ADDR_SAMPLE_COUNT, 32'(stream_accepted), $sformatf("%s SAMPLE_COUNT", case_name));
    if (sec_enabled && !case_skipped)
      expect_second_count();

    read_status(status);
    @(negedge clk);
    if (status[STATUS_BUSY] || status[3:1] != STATE_IDLE)
      fail($sformatf("%s: block not idle after the record (STATUS 0x%08h)", case_name, status));
    if (!status[STATUS_DONE])
      fail($sformatf("%s: DONE not set after the record (STATUS 0x%08h)", case_name, status));
    if (status[STATUS_BIST_ABORT] || status[STATUS_CONFIG_ERROR])
      fail($sformatf("%s: unexpected STATUS 0x%08h", case_name, status));
    if (status[STATUS_WAKE_IGNORED] != options.expect_wake_ignored)
      fail($sformatf("%s: WAKE_IGNORED %0d, expected %0d", case_name, status[STATUS_WAKE_IGNORED], options.expect_wake_ignored));
    if (options.ready_mode == READY_HOLD && !status[STATUS_RECORD_PENDING])
      fail($sformatf("%s: RECORD_PENDING not set with the record waiting (STATUS 0x%08h)", case_name, status));
    if (irq !== running_ctrl[3])
      fail($sformatf("%s: irq %b with IRQ_EN %0d and DONE set", case_name, irq, running_ctrl[3]));

    if (options.keep_record)
      return;

    // HAND-OVER
    taken_before = taken_at_start;
    if (options.ready_mode == READY_HOLD) begin
      next_clk();
      corr_ready = 1'b1;
      next_clk();
      corr_ready = 1'b0;
    end
    deadline = cycle + 20000;
    while (records_taken == taken_before && cycle < deadline)
      next_clk();
    ready_random = 1'b0;
    corr_ready = 1'b0;
    if (records_taken != taken_before + 1)
      fail($sformatf("%s: record not taken once (%0d)", case_name, records_taken - taken_before));
    if (record_taken_data !== wanted)
      fail($sformatf("%s: record taken 0x%016h, expected 0x%016h", case_name, record_taken_data, wanted));
    wait_clk(2);
    @(negedge clk);
    if (corr_valid !== 1'b0)
      fail($sformatf("%s: corr_valid still high after the record was taken", case_name));
    expect_status_bit(STATUS_RECORD_PENDING, 1'b0, "RECORD_PENDING after the record was taken");

    clear_status(STATUS_DONE);
    if (options.expect_wake_ignored)
      clear_status(STATUS_WAKE_IGNORED);
    read_status(status);
    if (status[STATUS_DONE] || status[STATUS_WAKE_IGNORED])
      fail($sformatf("%s: W1C left STATUS 0x%08h", case_name, status));
    expect_irq(1'b0, "after DONE was cleared");
  endtask

  // Begin and finish run in one server process for the same reason as the APB
  // transfers: inlined at every call they would make the build very large.
  typedef enum int {JOB_IDLE, JOB_BEGIN, JOB_FINISH} case_job_t;
  case_job_t     case_job = JOB_IDLE;
  string         job_name;
  case_options_t job_options;
  bit            job_ok;

  initial forever begin
    wait (case_job != JOB_IDLE);
    if (case_job == JOB_BEGIN)
      begin_case_body(job_name, job_options, job_ok);
    else
      finish_case_body(job_options);
    case_job = JOB_IDLE;
  end

  task automatic begin_case(string name, case_options_t options, output bit ok);
    job_name = name;
    job_options = options;
    case_job = JOB_BEGIN;
    wait (case_job == JOB_IDLE);
    ok = job_ok;
  endtask

  task automatic finish_case(case_options_t options);
    job_options = options;
    case_job = JOB_FINISH;
    wait (case_job == JOB_IDLE);
  endtask

  task automatic run_case(string name, case_options_t options);
    bit ok;
    begin_case(name, options, ok);
    if (ok)
      finish_case(options);
  endtask

  task automatic expect_no_record(string why, longint cycles);
    int count_before;
    count_before = records_presented;
    wait_clk(cycles);
    if (records_presented != count_before)
      fail($sformatf("a record appeared %s", why));
  endtask

  // COMMON CHECKS
  logic [13:0] config_addresses [0:15];

  task automatic fill_config_addresses();
    config_addresses[0] = ADDR_CTRL;
    config_addresses[1] = ADDR_SEGMENTS;
    config_addresses[2] = ADDR_SPAN;
    config_addresses[3] = ADDR_NOMINAL;
    config_addresses[4] = ADDR_SEC_DISTANCE;
    for (int s = 0; s < SEGMENT_REGISTERS; s++)
      config_addresses[5 + s] = ADDR_SEG_START + 14'(4 * s);
  endtask

  logic [13:0] reset_check_addresses [0:31];
  int          reset_check_count;

  task automatic fill_reset_check_addresses();
    reset_check_count = 0;
    for (int i = 0; i < 16; i++) begin
      reset_check_addresses[reset_check_count] = config_addresses[i];
      reset_check_count = reset_check_count + 1;
    end
    reset_check_addresses[16] = ADDR_STATUS;
    reset_check_addresses[17] = ADDR_SAMPLE_COUNT;
    reset_check_addresses[18] = ADDR_RESULT_LO;
    reset_check_addresses[19] = ADDR_RESULT_HI;
    reset_check_addresses[20] = ADDR_SEC_A;
    reset_check_addresses[21] = ADDR_SEC_B;
    reset_check_addresses[22] = ADDR_PEAK_TABLE;
    reset_check_addresses[23] = ADDR_PEAK_TABLE + 14'h0F4;
    reset_check_addresses[24] = ADDR_PEAK_TABLE + 14'h0F8;
    reset_check_addresses[25] = ADDR_COMMAND;
    reset_check_count = 26;
  endtask

  task automatic expect_core_reset_values(string when);
    expect_register(ADDR_ID, ID_VALUE, {"ID ", when});
    for (int i = 0; i < reset_check_count; i++)
      expect_register(reset_check_addresses[i], 32'h0, {"reset value ", when});
  endtask

  // Writes a reference word and reports whether the write was performed; a
  // refusal must leave the old value.
  task automatic reference_write_outcome(int word, logic [31:0] value, output bit performed, output bit cut);
    apb_write(reference_address(word), value, performed);
    performed = !performed;
    cut = !apb_completed;
  endtask

  task automatic check_reference_word(int word, logic [31:0] old, logic [31:0] updated, bit performed, bit cut, string what);
    logic [31:0] data;
    read_register(reference_address(word), data);
    if (cut) begin
      if (data !== old && data !== updated)
        fail($sformatf("%s: REFERENCE[%0d] is 0x%08h, neither old 0x%08h nor new 0x%08h", what, word, data, old, updated));
    end else if (performed) begin
      if (data !== updated)
        fail($sformatf("%s: write acknowledged but REFERENCE[%0d] is 0x%08h, not 0x%08h", what, word, data, updated));
    end else if (data !== old)
      fail($sformatf("%s: refused write changed REFERENCE[%0d] to 0x%08h (old 0x%08h)", what, word, data, old));
    reference_shadow[word] = data;
    reference_known[word] = 1'b1;
  endtask

  task automatic set_reference_word(int word, logic [31:0] value);
    bit error;
    for (int attempt = 0; attempt < 3; attempt++) begin
      apb_write(reference_address(word), value, error);
      if (!error)
        return;
    end
    fail($sformatf("REFERENCE[%0d] write refused three times", word));
  endtask

  // An access in the first APB cycle after a reset ends: a write to a free
  // reference word when idle, else a read of ID.
  task automatic first_access_after(string which, bit idle);
    logic [31:0] old;
    logic [31:0] updated;
    logic [31:0] data;
    bit performed;
    bit cut;
    bit error;
    int word;
    string outcome;
    if (idle) begin
      word = random_range(192, 199);
      old = reference_shadow[word];
      updated = random_word();
      reference_write_outcome(word, updated, performed, cut);
      wait_pclk(4);
      check_reference_word(word, old, updated, performed, cut, {"first access after ", which});
      outcome = performed ? "performed" : "refused";
      $display("first access after %s: reference write %s", which, outcome);
    end else begin
      apb_read(ADDR_ID, data, error);
      if (error)
        check_value({"refused first read after ", which}, data, 32'h0);
      else
        check_value({"first read after ", which}, data, ID_VALUE);
      outcome = error ? "refused" : "performed";
      $display("first access after %s: ID read %s", which, outcome);
    end
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    case_options_t options;
    $display("run workload covers DR-4 and DR-5 (313-group search with the peak at the span's upper end, cycles per pass)");
    options = default_options();
    options.sustained = 1'b1;
    options.poll_cycles = 6000;
    options.figures = 1'b1;
    run_case("workload", options);
    if (case_groups != 313)
      fail($sformatf("workload searched %0d groups, the +-0.65 ms span is 313", case_groups));
  endtask

  // RUN: SPAN ENDS AND THE LARGEST SPAN
  task automatic test_span();
    case_options_t options;
    $display("run span covers DR-4 (peak at the lower end of the 313-group span, 324-group span)");
    options = default_options();
    options.poll_cycles = 20000;
    options.ready_mode = READY_RANDOM;
    run_case("span_low", options);
    options.ready_mode = READY_EARLY;
    options.by_command = 1'b1;
    run_case("span_324", options);
    if (case_groups != 324)
      fail($sformatf("span_324 searched %0d groups", case_groups));
  endtask

  // RUN: FREQUENCY
  task automatic test_frequency();
    case_options_t options;
    logic [63:0] record;
    $display("run frequency covers DR-1 (two-segment LTE-M, one-segment flag, rule and search length) and DR-2 (hypothesis 0, segment 5), full-scale metrics, half the twiddle table, and one-LSB errors of every twiddle entry");
    options = default_options();
    options.by_command = 1'b1;
    run_case("ltem_two", options);
    record = {expected[0], expected[1]};
    if (!record[15] || record[27:16] == 0 || !case_ctrl[2] || case_segments[3:0] != 2)
      fail("ltem_two does not expect a measured non-zero frequency from two per-segment-tap segments");
    if (records_taken > 0 && (!record_taken_data[15] || record_taken_data[27:16] == 0))
      fail("ltem_two record does not carry a measured frequency");

    options = default_options();
    run_case("one_segment", options);
    record = {expected[0], expected[1]};
    if (record[15] || record[27:16] != 0 || record[31:28] != 8 || case_passes != 1)
      fail("one_segment does not expect FREQ_VALID 0 at hypothesis 8 in one pass");
    if (record_rise_data[15] !== 1'b0)
      fail("one_segment record has FREQ_VALID set");

    options = default_options();
    run_case("one_segment_zero", options);
    record = {expected[0], expected[1]};
    if (record[31:28] != 8 || record[15])
      fail("one_segment_zero does not expect hypothesis 8 with every metric 0");

    options = default_options();
    options.ready_mode = READY_RANDOM;
    run_case("hyp0_cover", options);
    if (case_segments[3:0] < 6 || !case_segments[21])
      fail("hyp0_cover does not use a negated segment 5");

    // Only this case sets metric bits 13 to 16, and no input can set a higher one
    options = default_options();
    options.sustained = 1'b1;
    options.poll_cycles = 0;
    run_case("full_scale", options);
    if (expected[2 + 4 * 8] < 32'h0001_0000 || (expected[67] & 32'h00FF_FFFF) < 32'h0001_0000 || expected[0][14] !== 1'b1)
      fail("full_scale does not expect metric bit 16 from the search and from sequence B");

    // TWIDDLE ENTRIES
    // The PHASE values of twiddle_b and of twiddle_a, which the bist run uses, reach all 256
    // entries between them.
    options = default_options();
    options.by_command = 1'b1;
    options.poll_cycles = 0;
    run_case("twiddle_b", options);
    if (case_segments[3:0] != 11 || expected[1][31:28] != 8)
      fail("twiddle_b does not expect hypothesis 8 over eleven segments");

    // ONE-LSB TWIDDLE ERRORS
    // Each twiddle_lsb case gives all eleven segments one PHASE, so that every hypothesis turns
    // all its segment sums by one entry. Between them the cases give every entry to some
    // hypothesis, and an entry one LSB off in either part changes the expected words of some
    // case (the model's check of twiddle errors).
    for (int n = 0; n < TWIDDLE_LSB_CASES; n++) begin
      options = default_options();
      options.poll_cycles = 0;
      run_case($sformatf("twiddle_lsb_%02d", n), options);
      if (case_segments[3:0] != 11)
        fail($sformatf("twiddle_lsb_%02d does not search eleven segments", n));
    end
    if (file_exists($sformatf("tests/cases/twiddle_lsb_%02d/expected.mem", TWIDDLE_LSB_CASES)))
      fail($sformatf("more than %0d twiddle_lsb cases, and the bench runs %0d", TWIDDLE_LSB_CASES, TWIDDLE_LSB_CASES));
  endtask

  // RUN: SECONDARY CHECK
  task automatic test_secondary();
    case_options_t options;
    $display("run secondary covers DR-3 (one beat per 72 cycles, passed position skips the check)");
    options = default_options();
    options.sustained = 1'b1;
    options.poll_cycles = 20000;
    run_case("sec_rate72", options);
    if (case_gap != 72 || case_skipped)
      fail("sec_rate72 is not a check at one beat per 72 cycles");
    options.poll_cycles = 3000;
    options.by_command = 1'b1;
    run_case("sec_b_far", options);
    if (!expected[0][14])
      fail("sec_b_far does not expect sequence B");

    // Both secondary results hold a finished check here, so rst_n must clear them
    wait_clk(20);
    pulse_reset(1'b1, 1'b0);
    wait_pclk(8);
    expect_core_reset_values("after rst_n following a secondary check");
    options.by_command = 1'b0;
    options.ready_mode = READY_EARLY;
    run_case("sec_skipped", options);
    if (!case_skipped || !expected[0][13])
      fail("sec_skipped does not expect the check skipped");
  endtask

  // RUN: STREAM AND RECORD HANDSHAKES
  task automatic test_handshake();
    case_options_t options;
    logic [31:0] status;
    bit ok;
    int taken_before;
    $display("run handshake covers no design-review finding (stream gaps, record held, starts while busy)");

    // RANDOM GAPS, RECORD HELD
    options = default_options();
    options.random_gaps = 1'b1;
    options.keep_record = 1'b1;
    run_case("noise_ties", options);
    taken_before = records_taken;
    write_register(ADDR_CTRL, running_ctrl | CTRL_ARM);
    next_clk();
    wake = 1'b1;
    next_clk();
    wake = 1'b0;
    wait_clk(1000);
    read_status(status);
    if (!status[STATUS_WAKE_IGNORED] || status[STATUS_BUSY] || !status[STATUS_RECORD_PENDING])
      fail($sformatf("wake with a record waiting: STATUS 0x%08h", status));
    clear_status(STATUS_WAKE_IGNORED);
    write_register(ADDR_COMMAND, COMMAND_START);
    wait_clk(200);
    read_status(status);
    if (!status[STATUS_WAKE_IGNORED] || status[STATUS_BUSY] || !status[STATUS_RECORD_PENDING])
      fail($sformatf("START with a record waiting: STATUS 0x%08h", status));
    wait_clk(2000);
    @(negedge clk);
    if (corr_valid !== 1'b1 || records_taken != taken_before)
      fail("record lost while corr_ready was held low");
    next_clk();
    corr_ready = 1'b1;
    next_clk();
    corr_ready = 1'b0;
    wait_clk(2);
    if (records_taken != taken_before + 1)
      fail("held record not taken by one cycle of corr_ready");
    clear_status(STATUS_WAKE_IGNORED);
    clear_status(STATUS_DONE);
    write_register(ADDR_CTRL, running_ctrl);
    expect_status_bit(STATUS_RECORD_PENDING, 1'b0, "RECORD_PENDING after hand-over");
    expect_irq(1'b0, "after the held record");

    // FIRST BEAT IN THE CYCLE AFTER WAKE, WAKE AND START WHILE BUSY
    options = default_options();
    options.first_beat_delay = 0;
    options.ready_mode = READY_EARLY;
    options.expect_wake_ignored = 1'b1;
    options.poll_cycles = 0;
    begin_case("small", options, ok);
    if (ok) begin
      wait_capture_beats(1000);
      next_clk();
      wake = 1'b1;
      next_clk();
      wake = 1'b0;
      wait_clk(50);
      expect_status_bit(STATUS_WAKE_IGNORED, 1'b1, "WAKE_IGNORED after wake during capture");
      clear_status(STATUS_WAKE_IGNORED);
      wait_search_fraction(1, 3);
      write_register(ADDR_COMMAND, COMMAND_START);
      read_status(status);
      if (!status[STATUS_WAKE_IGNORED] || status[3:1] != STATE_SEARCH)
        fail($sformatf("START during the search: STATUS 0x%08h", status));
      finish_case(options);
    end

    // START BY COMMAND, RANDOM READY
    options = default_options();
    options.by_command = 1'b1;
    options.random_gaps = 1'b1;
    options.ready_mode = READY_RANDOM;
    run_case("small", options);
  endtask

  // RUN: APB REGISTER MAP AND REFUSALS
  task automatic test_apb();
    case_options_t options;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [13:0] unmapped [0:9];
    bit error;
    bit ok;
    $display("run apb covers no design-review finding (register map, refusals, reference memory, ABORT)");

    // RESET VALUES
    expect_core_reset_values("after reset");
    expect_register(ADDR_COMMAND, 32'h0, "COMMAND");
    for (int h = 0; h < HYPOTHESES; h++)
      for (int i = 0; i < 4; i++)
        expect_register(ADDR_PEAK_TABLE + 14'(16 * h + 4 * i), 32'h0, "peak table after reset");

    // READ-WRITE BITS
    for (int i = 1; i < 16; i++) begin
      write_register(config_addresses[i], 32'hFFFF_FFFF);
      expect_register(config_addresses[i], register_mask(config_addresses[i]), "all ones");
      value = random_word();
      write_register(config_addresses[i], value);
      expect_register(config_addresses[i], value & register_mask(config_addresses[i]), "random");
    end
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0000_000E, "CTRL all ones but ARM");
    write_register(ADDR_CTRL, CTRL_ARM);
    expect_register(ADDR_CTRL, CTRL_ARM, "CTRL ARM");
    write_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL cleared");
    expect_idle("after ARM without wake");

    // LOW ADDRESS BITS
    write_register(ADDR_NOMINAL | 14'h3, 32'h0000_0123);
    expect_register(ADDR_NOMINAL, 32'h0000_0123, "NOMINAL written with paddr bits 1..0 set");
    expect_register(ADDR_NOMINAL | 14'h1, 32'h0000_0123, "NOMINAL read with paddr bit 0 set");

    // READ-ONLY REGISTERS
    apb_write(ADDR_ID, 32'h0, error);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_RESULT_LO, 32'hFFFF_FFFF, error);
    expect_register(ADDR_RESULT_LO, 32'h0, "RESULT_LO after a write");
    apb_write(ADDR_SAMPLE_COUNT, 32'hFFFF_FFFF, error);
    expect_register(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a write");
    apb_write(ADDR_PEAK_TABLE + 14'h44, 32'hFFFF_FFFF, error);
    expect_register(ADDR_PEAK_TABLE + 14'h44, 32'h0, "BEST_OFFSET[4] after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after writing ones");
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after ABORT while idle");
    expect_register(ADDR_COMMAND, 32'h0, "COMMAND after a write");

    // UNMAPPED ADDRESSES
    unmapped[0] = 14'h02C;
    unmapped[1] = 14'h038;
    unmapped[2] = 14'h03C;
    unmapped[3] = 14'h06C;
    unmapped[4] = 14'h0FC;
    unmapped[5] = 14'h200;
    unmapped[6] = 14'h0FFC;
    unmapped[7] = 14'h1400;
    unmapped[8] = 14'h2000;
    unmapped[9] = 14'h3FFC;
    write_register(ADDR_NOMINAL, 32'h0000_0456);
    for (int i = 0; i < 10; i++) begin
      expect_refused_read(unmapped[i], "outside the map");
      expect_refused_write(unmapped[i], 32'hFFFF_FFFF, "outside the map");
    end
    expect_register(ADDR_NOMINAL, 32'h0000_0456, "NOMINAL after unmapped writes");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");

    // REFERENCE MEMORY
    for (int w = 0; w < REFERENCE_WORDS; w++)
      write_register(reference_address(w), random_word());
    for (int w = 0; w < REFERENCE_WORDS; w++)
      expect_register(reference_address(w), reference_shadow[w], $sformatf("REFERENCE[%0d]", w));
    expect_register(reference_address(5) | 14'h2, reference_shadow[5], "REFERENCE[5] with paddr bit 1 set");

    // CONFIGURATION ERRORS
    test_config_errors();

    // REFUSALS WHILE BUSY
    options = default_options();
    options.expect_wake_ignored = 1'b1;
    options.poll_cycles = 0;
    begin_case("small", options, ok);
    if (ok) begin
      wait_capture_beats(1000);
      read_status(status);
      if (status[3:1] != STATE_CAPTURE || !status[STATUS_BUSY])
        fail($sformatf("STATUS during capture 0x%08h", status));
      check_busy_refusals("during capture");
      write_register(ADDR_COMMAND, COMMAND_START);
      expect_status_bit(STATUS_WAKE_IGNORED, 1'b1, "WAKE_IGNORED after START during capture");
      clear_status(STATUS_WAKE_IGNORED);
      expect_status_bit(STATUS_WAKE_IGNORED, 1'b0, "WAKE_IGNORED cleared while busy");
      wait_search_fraction(1, 4);
      read_status(status);
      if (status[3:1] != STATE_SEARCH || !status[STATUS_BUSY])
        fail($sformatf("STATUS during search 0x%08h", status));
      check_busy_refusals("during search");
      write_register(ADDR_COMMAND, COMMAND_START);
      finish_case(options);
      expect_register(reference_address(200), reference_shadow[200], "REFERENCE[200] after refused writes");
    end

    // ABORT
    options = default_options();
    options.poll_cycles = 0;
    options.verify = 1'b0;
    begin_case("small", options, ok);
    if (ok) begin
      wait_capture_beats(2000);
      write_register(ADDR_COMMAND, COMMAND_ABORT);
      expect_idle("after ABORT during capture");
      stream_stop();
      expect_no_record("after ABORT during capture", search_estimate() + 6000);
      read_status(status);
      if (status[STATUS_DONE])
        fail("DONE set after ABORT");
    end
    begin_case("small", options, ok);
    if (ok) begin
      wait_search_fraction(1, 2);
      write_register(ADDR_COMMAND, COMMAND_ABORT);
      expect_idle("after ABORT during search");
      expect_no_record("after ABORT during search", search_estimate() + 2000);
      expect_register(ADDR_STATUS, 32'h0, "STATUS after ABORT during search");
    end
    options.keep_record = 1'b1;
    options.irq_off = 1'b1;
    run_case("small", options);
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_clk(100);
    @(negedge clk);
    if (corr_valid !== 1'b1 || corr_data !== {expected[0], expected[1]})
      fail("ABORT removed a waiting record");
    expect_status_bit(STATUS_RECORD_PENDING, 1'b1, "RECORD_PENDING after ABORT");
    @(negedge clk);
    if (irq !== 1'b0)
      fail("irq set with IRQ_EN 0");
    write_register(ADDR_CTRL, running_ctrl | CTRL_IRQ_EN);
    expect_irq(1'b1, "after IRQ_EN was set with DONE set");
    write_register(ADDR_STATUS, 32'h0);
    expect_irq(1'b1, "after writing zeros to STATUS");
    clear_status(STATUS_DONE);
    expect_irq(1'b0, "after DONE was cleared");
    next_clk();
    corr_ready = 1'b1;
    next_clk();
    corr_ready = 1'b0;
    expect_status_bit(STATUS_RECORD_PENDING, 1'b0, "RECORD_PENDING after hand-over");
    write_register(ADDR_CTRL, 32'h0);

    // NORMAL RUN AFTER THE REFUSALS
    options = default_options();
    options.by_command = 1'b1;
    run_case("small", options);
  endtask

  task automatic check_busy_refusals(string when);
    logic [31:0] nominal;
    read_register(ADDR_NOMINAL, nominal);
    expect_refused_write(ADDR_NOMINAL, ~nominal, when);
    expect_refused_write(ADDR_CTRL, 32'h0, when);
    expect_refused_write(ADDR_SPAN, 32'h0, when);
    expect_refused_write(ADDR_SEG_START + 14'h14, 32'h0, when);
    expect_register(ADDR_NOMINAL, nominal, {"NOMINAL after a refused write ", when});
    expect_register(ADDR_CTRL, running_ctrl, {"CTRL after a refused write ", when});
    expect_refused_read(reference_address(3), when);
    expect_refused_write(reference_address(200), ~reference_shadow[200], when);
    expect_refused_write(reference_address(0), 32'h0, when);
  endtask

  // Each bad configuration must set CONFIG_ERROR and leave the block idle.
  task automatic config_error_case(string name, logic [31:0] ctrl, logic [31:0] segments, logic [31:0] span,
                                   logic [31:0] start0, logic [31:0] start2, bit by_wake);
    logic [31:0] status;
    write_register(ADDR_SEGMENTS, segments);
    write_register(ADDR_SPAN, span);
    write_register(ADDR_SEG_START, start0);
    write_register(ADDR_SEG_START + 14'h8, start2);
    if (by_wake) begin
      write_register(ADDR_CTRL, ctrl | CTRL_ARM);
      next_clk();
      wake = 1'b1;
      next_clk();
      wake = 1'b0;
    end else begin
      write_register(ADDR_CTRL, ctrl);
      write_register(ADDR_COMMAND, COMMAND_START);
    end
    wait_clk(20);
    read_status(status);
    if (!status[STATUS_CONFIG_ERROR] || status[STATUS_BUSY])
      fail($sformatf("%s: STATUS 0x%08h, expected CONFIG_ERROR and idle", name, status));
    if (status[STATUS_BUSY]) begin
      write_register(ADDR_COMMAND, COMMAND_ABORT);
      wait_clk(20);
    end
    expect_irq(ctrl[3], {"with CONFIG_ERROR, ", name});
    clear_status(STATUS_CONFIG_ERROR);
    expect_status_bit(STATUS_CONFIG_ERROR, 1'b0, {"CONFIG_ERROR after W1C, ", name});
    expect_irq(1'b0, {"after CONFIG_ERROR was cleared, ", name});
    wait_clk(CAPTURE_SAMPLES / 4);
    expect_idle({"after ", name});
  endtask

  task automatic test_config_errors();
    string       names [0:7];
    logic [31:0] ctrls [0:7];
    logic [31:0] segments [0:7];
    logic [31:0] spans [0:7];
    logic [31:0] start0 [0:7];
    logic [31:0] start2 [0:7];
    names[0] = "SEG_COUNT 0";
    ctrls[0] = CTRL_IRQ_EN;
    segments[0] = 32'h0;
    spans[0] = 32'h0001_0000;
    start0[0] = 32'h0;
    start2[0] = 32'h0;
    names[1] = "SEG_COUNT 12";
    ctrls[1] = CTRL_IRQ_EN;
    segments[1] = 32'hC;
    spans[1] = 32'h0001_0000;
    start0[1] = 32'h0;
    start2[1] = 32'h0;
    names[2] = "GROUPS 0";
    ctrls[2] = 32'h0;
    segments[2] = 32'h1;
    spans[2] = 32'h0000_0000;
    start0[2] = 32'h0;
    start2[2] = 32'h0;
    names[3] = "GROUPS 325";
    ctrls[3] = CTRL_IRQ_EN;
    segments[3] = 32'h1;
    spans[3] = 32'h0145_0000;
    start0[3] = 32'h0;
    start2[3] = 32'h0;
    names[4] = "per-segment taps with 3 segments";
    ctrls[4] = CTRL_IRQ_EN | CTRL_PER_SEGMENT_TAPS;
    segments[4] = 32'h3;
    spans[4] = 32'h0001_0000;
    start0[4] = 32'h0;
    start2[4] = 32'h0;
    names[5] = "last group beyond 3955";
    ctrls[5] = CTRL_IRQ_EN;
    segments[5] = 32'h1;
    spans[5] = 32'h0001_0F74;
    start0[5] = 32'h0;
    start2[5] = 32'h0;
    names[6] = "segment 2 beyond 3955";
    ctrls[6] = CTRL_IRQ_EN;
    segments[6] = 32'h3;
    spans[6] = 32'h0002_076E;
    start0[6] = 32'h0;
    start2[6] = 32'h0000_07FF;
    names[7] = "secondary with a start above 1388";
    ctrls[7] = CTRL_IRQ_EN | CTRL_SEC_EN;
    segments[7] = 32'h1;
    spans[7] = 32'h0001_0000;
    start0[7] = 32'h0000_056D;
    start2[7] = 32'h0;

    write_register(ADDR_NOMINAL, 32'h0);
    write_register(ADDR_SEC_DISTANCE, 32'h1E00);
    for (int i = 0; i < 8; i++)
      config_error_case(names[i], ctrls[i], segments[i], spans[i], start0[i], start2[i], i % 3 == 1);
    write_register(ADDR_SEG_START + 14'h8, 32'h0);
    write_register(ADDR_CTRL, 32'h0);
  endtask

  // RUN: BIST
  logic [31:0] bist_model [0:BIST_MEMORIES-1][0:255];

  task automatic bist_request(logic [4:0] men, bit write, logic [7:0] address, logic [31:0] data, logic [31:0] mask);
    logic [31:0] merged;
    next_clk();
    bist_men = men;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_din = write ? data : 32'(random_word());
    bist_bm = write ? mask : 32'(random_word());
    if (write) begin
      for (int m = 0; m < BIST_MEMORIES; m++)
        if (men[m])
          bist_model[m][address] = (bist_model[m][address] & ~mask) | (data & mask);
    end else begin
      merged = '0;
      for (int m = 0; m < BIST_MEMORIES; m++)
        if (men[m])
          merged = merged | bist_model[m][address];
      bist_expected[(cycle + 3) % 16] = merged;
      bist_expected_valid[(cycle + 3) % 16] = 1'b1;
    end
  endtask

  task automatic bist_idle();
    next_clk();
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic test_bist();
    case_options_t options;
    logic [31:0] status;
    logic [7:0] addresses [0:11];
    bit ok;
    int checked_before;
    longint record_delay;
    int bist_leads [0:4] = '{30, 20, 14, 7, 5};
    $display("run bist covers DR-7 (bist_en during a search, BIST accesses, normal case after on the other half of the twiddle table, bist_en in each step of the correction)");

    // BIST_EN DURING A SEARCH
    options = default_options();
    options.poll_cycles = 0;
    begin_case("small", options, ok);
    if (ok) begin
      wait_search_fraction(1, 3);
      bist_en = 1'b1;
      wait_clk(20);
      read_status(status);
      if (!status[STATUS_BIST_ABORT] || status[STATUS_BUSY] || status[STATUS_DONE])
        fail($sformatf("bist_en during the search: STATUS 0x%08h", status));
      expect_irq(1'b1, "with BIST_ABORT");
      expect_no_record("after bist_en aborted the search", search_estimate() + 1000);
      clear_status(STATUS_BIST_ABORT);
      expect_irq(1'b0, "after BIST_ABORT was cleared");
      stream_stop();
    end

    // STARTS AND REFERENCE ACCESS REFUSED WHILE BIST IS ENABLED
    write_register(ADDR_COMMAND, COMMAND_START);
    wait_clk(20);
    read_status(status);
    if (!status[STATUS_WAKE_IGNORED] || status[STATUS_BUSY])
      fail($sformatf("START with bist_en high: STATUS 0x%08h", status));
    clear_status(STATUS_WAKE_IGNORED);
    write_register(ADDR_CTRL, running_ctrl | CTRL_ARM);
    next_clk();
    wake = 1'b1;
    next_clk();
    wake = 1'b0;
    wait_clk(20);
    read_status(status);
    if (!status[STATUS_WAKE_IGNORED] || status[STATUS_BUSY])
      fail($sformatf("wake with bist_en high: STATUS 0x%08h", status));
    clear_status(STATUS_WAKE_IGNORED);
    expect_refused_read(reference_address(4), "while BIST is enabled");
    expect_refused_write(reference_address(4), 32'h0, "while BIST is enabled");

    // BIST ACCESSES
    addresses[0] = 8'h00;
    addresses[1] = 8'hFF;
    addresses[2] = 8'h55;
    addresses[3] = 8'hAA;
    // Walking ones, so that a stuck address bit aliases two written words
    for (int i = 4; i < 12; i++)
      addresses[i] = 8'(1 << (i - 4));
    for (int m = 0; m < BIST_MEMORIES; m++)
      for (int i = 0; i < 12; i++)
        bist_request(5'(1 << m), 1'b1, addresses[i], random_word(), 32'hFFFF_FFFF);
    bist_request(5'b10001, 1'b1, 8'h3C, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    bist_request(5'b00110, 1'b1, 8'h3C, 32'h0F0F_F0F0, 32'hFFFF_FFFF);
    bist_request(5'b01000, 1'b1, 8'h3C, 32'h1234_5678, 32'hFFFF_FFFF);
    bist_request(5'b00001, 1'b1, addresses[2], 32'hFFFF_FFFF, 32'h0000_FF00);
    bist_request(5'b10000, 1'b1, addresses[3], 32'h0000_0000, 32'hF0F0_0F0F);
    checked_before = bist_reads_checked;
    for (int m = 0; m < BIST_MEMORIES; m++)
      for (int i = 0; i < 12; i++)
        bist_request(5'(1 << m), 1'b0, addresses[i], '0, '0);
    for (int m = 0; m < BIST_MEMORIES; m++)
      bist_request(5'(1 << m), 1'b0, 8'h3C, '0, '0);
    bist_request(5'b11111, 1'b0, 8'h3C, '0, '0);
    bist_request(5'b00011, 1'b0, addresses[0], '0, '0);
    bist_idle();
    wait_clk(6);
    if (bist_reads_checked != checked_before + 5 * 12 + 5 + 2)
      fail($sformatf("%0d BIST reads checked, expected %0d", bist_reads_checked - checked_before, 5 * 12 + 7));

    // START IN THE CYCLE BIST_EN RISES
    next_clk();
    bist_en = 1'b0;
    wait_clk(20);
    write_register(ADDR_CTRL, running_ctrl | CTRL_ARM);
    next_clk();
    wake = 1'b1;
    bist_en = 1'b1;
    next_clk();
    wake = 1'b0;
    wait_clk(20);
    read_status(status);
    if (status[STATUS_BUSY] || !status[STATUS_WAKE_IGNORED])
      fail($sformatf("wake in the cycle bist_en rose: STATUS 0x%08h", status));
    clear_status(STATUS_WAKE_IGNORED);
    write_register(ADDR_CTRL, running_ctrl);
    next_clk();
    bist_en = 1'b0;
    wait_clk(20);

    // NORMAL CASE AFTER BIST
    options = default_options();
    run_case("twiddle_a", options);

    // BIST_EN DURING THE SELECTION AND THE CORRECTION
    // A search started by wake takes the same cycles in every run, so the case above gives
    // the cycle of the record, and each run below raises bist_en a set number of cycles
    // before it: in the hypothesis scan, the neighbour reads, the frequency division, the
    // split's load and the split.
    record_delay = record_rise_cycle - capture_end_cycle;
    options.write_reference = 1'b0;
    options.verify = 1'b0;
    for (int i = 0; i < 5; i++) begin
      begin_case("twiddle_a", options, ok);
      if (!ok)
        break;
      wait_capture_beats(CAPTURE_SAMPLES);
      while (cycle < capture_end_cycle + record_delay - longint'(bist_leads[i]))
        next_clk();
      bist_en = 1'b1;
      expect_no_record($sformatf("after bist_en rose %0d cycles before the record", bist_leads[i]), 40);
      read_status(status);
      if (!status[STATUS_BIST_ABORT] || status[STATUS_BUSY] || status[STATUS_DONE])
        fail($sformatf("bist_en %0d cycles before the record: STATUS 0x%08h", bist_leads[i], status));
      expect_irq(1'b1, "with BIST_ABORT from the correction");
      clear_status(STATUS_BIST_ABORT);
      next_clk();
      bist_en = 1'b0;
      stream_stop();
      wait_clk(20);
    end
    expect_idle("after bist_en during the correction");
  endtask

  // RUN: CORE RESET ALONE
  task automatic reset_with_access(bit core, bit apb, bit access_during);
    logic [31:0] data;
    bit error;
    int first_access_cycles;
    #(real'(random_range(1, 997)) * 0.013);
    fork
      pulse_reset(core, apb);
      if (access_during) begin
        #(4.0 * pclk_period);
        apb_read(ADDR_ID, data, error);
        first_access_cycles = apb_access_cycles;
        if (!error)
          fail("access during rst_n was not refused");
        check_value("read during rst_n", data, 32'h0);
        if (apb_completed && first_access_cycles != 1)
          fail($sformatf("access during rst_n took %0d access cycles, expected pready in the first", first_access_cycles));
      end
    join
  endtask

  task automatic test_reset_core();
    case_options_t options;
    logic [31:0] status;
    logic [31:0] old;
    logic [31:0] updated;
    bit ok;
    bit performed;
    bit cut;
    $display("run reset_core covers DR-6 (rst_n alone mid-capture, mid-search, with a record and during an access)");
    options = default_options();
    options.poll_cycles = 0;

    // DURING CAPTURE
    begin_case("small", options, ok);
    if (ok) begin
      wait_capture_beats(1500);
      reset_with_access(1'b1, 1'b0, 1'b1);
      first_access_after("rst_n during capture", 1'b1);
      expect_core_reset_values("after rst_n during capture");
      expect_no_record("after rst_n during capture", search_estimate() + 3000);
      stream_stop();
    end

    // DURING SEARCH, MEMORIES KEEP THEIR CONTENTS
    options.verify = 1'b0;
    begin_case("small", options, ok);
    if (ok) begin
      wait_search_fraction(1, 3);
      stream_stop();
      reset_with_access(1'b1, 1'b0, 1'b0);
      first_access_after("rst_n during search", 1'b1);
      expect_no_record("after rst_n during search", search_estimate() + 1000);
      expect_idle("after rst_n during search");
    end
    options = default_options();
    options.write_reference = 1'b0;
    run_case("small", options);

    // WITH A RECORD WAITING AND IRQ HIGH
    options = default_options();
    options.keep_record = 1'b1;
    options.poll_cycles = 0;
    options.write_reference = 1'b0;
    run_case("small", options);
    @(negedge clk);
    if (irq !== 1'b1 || corr_valid !== 1'b1)
      fail("record and irq not waiting before rst_n");
    next_clk();
    stream_start(1, STREAM_DEPTH);
    wait_clk(4);
    pulse_reset(1'b1, 1'b0);
    stream_stop();
    expect_no_record("after rst_n removed the waiting record", 2000);
    @(negedge clk);
    if (corr_valid !== 1'b0 || irq !== 1'b0)
      fail("record or irq back after rst_n");
    expect_core_reset_values("after rst_n with a record waiting");

    // DURING AN ACCESS WAITING FOR THE CORE
    for (int phase = 0; phase < 4; phase++) begin
      old = reference_shadow[230 + phase];
      updated = random_word();
      fork
        reference_write_outcome(230 + phase, updated, performed, cut);
        begin
          @(posedge pclk);
          #((2.0 + 0.25 * phase) * pclk_period);
          pulse_reset(1'b1, 1'b0);
        end
      join
      if (!apb_completed)
        fail("access during rst_n did not end");
      wait_pclk(12);
      check_reference_word(230 + phase, old, updated, performed, 1'b0, "write during rst_n");
    end

    // NORMAL CASE AFTER
    options = default_options();
    options.by_command = 1'b1;
    options.write_reference = 1'b0;
    run_case("small", options);
  endtask

  // RUN: APB RESET ALONE
  task automatic test_reset_apb();
    case_options_t options;
    logic [31:0] old;
    logic [31:0] updated;
    logic [31:0] data;
    bit ok;
    bit performed;
    bit cut;
    $display("run reset_apb covers DR-6 (presetn alone during an access, mid-capture, mid-search, with a record)");

    // DURING AN ACCESS
    write_register(ADDR_NOMINAL, 32'h0000_0111);
    for (int phase = 0; phase < 6; phase++) begin
      old = reference_shadow[220 + phase];
      updated = random_word();
      fork
        reference_write_outcome(220 + phase, updated, performed, cut);
        begin
          @(posedge pclk);
          #((1.0 + 0.5 * phase + 0.1) * pclk_period);
          pulse_reset(1'b0, 1'b1);
        end
      join
      wait_pclk(4);
      check_reference_word(220 + phase, old, updated, performed, cut, "write cut by presetn");
    end
    for (int phase = 0; phase < 4; phase++) begin
      read_register(ADDR_NOMINAL, old);
      updated = 32'(random_range(0, 4095));
      fork
        apb_write(ADDR_NOMINAL, updated, ok);
        begin
          @(posedge pclk);
          #((1.3 + 0.7 * phase) * pclk_period);
          pulse_reset(1'b0, 1'b1);
        end
      join
      wait_pclk(4);
      read_register(ADDR_NOMINAL, data);
      if (data !== old && data !== updated)
        fail($sformatf("NOMINAL 0x%08h after presetn cut a write, neither old 0x%08h nor new 0x%08h", data, old, updated));
    end
    write_register(ADDR_NOMINAL, 32'h0);

    // MID-CAPTURE AND MID-SEARCH
    options = default_options();
    options.poll_cycles = 0;
    begin_case("small", options, ok);
    if (ok) begin
      wait_capture_beats(2000);
      #(real'(random_range(1, 997)) * 0.013);
      pulse_reset(1'b0, 1'b1);
      first_access_after("presetn during capture", 1'b0);
      wait_search_fraction(1, 2);
      pulse_reset(1'b0, 1'b1);
      first_access_after("presetn during search", 1'b0);
      finish_case(options);
      verify_configuration(1'b1);
    end

    // WITH A RECORD WAITING
    options.keep_record = 1'b1;
    options.verify = 1'b0;
    run_case("small", options);
    pulse_reset(1'b0, 1'b1);
    first_access_after("presetn with a record waiting", 1'b1);
    expect_status_bit(STATUS_RECORD_PENDING, 1'b1, "RECORD_PENDING after presetn");
    expect_status_bit(STATUS_DONE, 1'b1, "DONE after presetn");
    @(negedge clk);
    if (corr_valid !== 1'b1 || corr_data !== {expected[0], expected[1]})
      fail("record changed by presetn");
    if (irq !== 1'b1)
      fail("irq dropped by presetn");
    next_clk();
    corr_ready = 1'b1;
    next_clk();
    corr_ready = 1'b0;
    clear_status(STATUS_DONE);
    verify_configuration(1'b1);

    // NORMAL CASE AFTER
    options = default_options();
    options.by_command = 1'b1;
    run_case("small", options);
  endtask

  // RUN: BOTH RESETS FROM A RANDOM STATE
  bit random_stimulus_on = 1'b0;
  int random_processes = 0;

  task automatic random_apb_traffic();
    logic [31:0] data;
    bit error;
    int choice;
    logic [13:0] address;
    random_processes = random_processes + 1;
    while (random_stimulus_on) begin
      choice = random_range(0, 9);
      case (choice)
        0: address = config_addresses[random_range(0, 15)];
        1: address = ADDR_COMMAND;
        2: address = ADDR_STATUS;
        3: address = reference_address(random_range(0, 255));
        4: address = ADDR_PEAK_TABLE + 14'(4 * random_range(0, 63));
        5: address = 14'h2C;
        default: address = 14'(4 * random_range(0, 15));
      endcase
      if (random_range(0, 1) == 0 && choice != 1)
        apb_read(address, data, error);
      else
        apb_write(address, random_word(), error);
      if (!presetn)
        wait (presetn);
      wait_pclk(random_range(0, 6));
    end
    random_processes = random_processes - 1;
  endtask

  task automatic random_core_traffic();
    random_processes = random_processes + 1;
    stream_start(0, STREAM_DEPTH);
    ready_random = 1'b1;
    while (random_stimulus_on) begin
      next_clk();
      wake = random_range(0, 499) == 0;
    end
    wake = 1'b0;
    ready_random = 1'b0;
    corr_ready = 1'b0;
    stream_stop();
    random_processes = random_processes - 1;
  endtask

  task automatic test_reset_both();
    case_options_t options;
    longint run_time;
    int iterations;
    $display("run reset_both covers DR-6 (both resets at the minimum length from a random state)");
    iterations = 3;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      load_case("small");
      if (random_range(0, 1) == 1)
        program_case(1'b1, 1'b0);
      random_stimulus_on = 1'b1;
      fork
        random_apb_traffic();
        random_core_traffic();
      join_none
      run_time = longint'(random_range(2000, 30000));
      wait_clk(run_time);
      #(real'(random_range(1, 997)) * 0.013);
      $display("both resets after %0d cycles of random stimulus", run_time);
      random_stimulus_on = 1'b0;
      pulse_reset(1'b1, 1'b1);
      first_access_after("both resets", 1'b1);
      while (random_processes != 0)
        wait_clk(1);
      expect_core_reset_values("after both resets");
      @(negedge clk);
      if (corr_valid !== 1'b0 || irq !== 1'b0)
        fail("record or irq after both resets");
      options = default_options();
      options.by_command = iteration % 2 == 1;
      run_case("small", options);
    end

    // OVERLAPPING RESETS
    next_clk();
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        #(real'(random_range(10, 150)));
        pulse_reset(1'b0, 1'b1);
      end
    join
    first_access_after("overlapping resets", 1'b1);
    expect_core_reset_values("after overlapping resets");
    options = default_options();
    run_case("small", options);
  endtask

  // A write whose setup phase is sampled at the given pclk edge after a reset rises.
  // The bridge must refuse it at once until it sees both sides out of reset, and
  // take it from the edge by which it must see them.
  task automatic access_after_release(bit core, int setup_edge);
    logic [31:0] old;
    logic [31:0] updated;
    bit performed;
    bit cut;
    bit at_once;
    int word;
    int refused_until;
    int accepted_from;
    int answer_limit;
    string which;
    word = 248 + setup_edge;
    old = reference_shadow[word];
    updated = random_word();
    which = core ? "rst_n" : "presetn";
    refused_until = core ? RST_N_REFUSED_EDGES : PRESETN_REFUSED_EDGES;
    accepted_from = core ? RST_N_ACCEPTED_EDGE : PRESETN_ACCEPTED_EDGE;

    if (core)
      rst_n = 1'b0;
    else begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
    end
    #(reset_length());
    @(posedge pclk);
    #(real'(random_range(5, 95)) / 100.0 * pclk_period);
    if (core)
      rst_n = 1'b1;
    else
      presetn = 1'b1;

    // The master drives the setup phase after the next edge, so it is sampled at the one after
    repeat (setup_edge - 2)
      @(posedge pclk);
    reference_write_outcome(word, updated, performed, cut);
    // The APB slave itself is still in reset at the first edges after presetn, and answers
    // a setup that it missed in the second access cycle
    answer_limit = !core && setup_edge <= PRESETN_SYNC_EDGES ? 2 : 1;
    at_once = apb_completed && apb_error && apb_access_cycles <= answer_limit;
    if (setup_edge <= refused_until && !at_once)
      fail($sformatf("write sampled at pclk edge %0d after %s rose was not refused within %0d access cycles (%0d cycles, error %0d)",
                     setup_edge, which, answer_limit, apb_access_cycles, apb_error));
    if (setup_edge >= accepted_from && !performed)
      fail($sformatf("write sampled at pclk edge %0d after %s rose was refused", setup_edge, which));
    wait_pclk(4);
    check_reference_word(word, old, updated, performed, cut, $sformatf("write at pclk edge %0d after %s rose", setup_edge, which));
  endtask

  // RUN: RESET IN EACH CYCLE OF AN ACCESS
  task automatic test_reset_sweep();
    logic [31:0] old;
    logic [31:0] updated;
    logic [31:0] data;
    logic [31:0] marker;
    bit performed;
    bit cut;
    bit error;
    bit core;
    int word;
    int marker_word;
    $display("run reset_sweep covers DR-6 (a reset in every pclk cycle of an access, no ghost access after, an access in each pclk cycle after a reset)");
    for (int w = 200; w < 256; w++)
      set_reference_word(w, random_word());
    for (int kind = 0; kind < 4; kind++)
      for (int phase = 0; phase < 12; phase++) begin
        core = kind < 2;
        word = 200 + phase;
        marker_word = 240 + phase;
        old = reference_shadow[word];
        updated = random_word();
        fork
          if (kind % 2 == 0)
            reference_write_outcome(word, updated, performed, cut);
          else begin
            apb_read(reference_address(word), data, error);
            cut = !apb_completed;
            if (apb_completed && !error && data !== old)
              fail($sformatf("read of REFERENCE[%0d] cut by a reset returned 0x%08h, not 0x%08h", word, data, old));
            if (apb_completed && error && data !== 32'h0)
              fail("refused read cut by a reset returned data");
            performed = 1'b0;
          end
          begin
            @(posedge pclk);
            #((real'(phase) + real'(random_range(5, 95)) / 100.0) * pclk_period);
            pulse_reset(core, !core);
          end
        join
        if (core && !apb_completed)
          fail($sformatf("access cut by rst_n in cycle %0d did not end", phase));
        first_access_after(core ? "rst_n in an access" : "presetn in an access", 1'b1);
        marker = random_word();
        set_reference_word(marker_word, marker);
        expect_register(reference_address(marker_word), marker, "marker word after a reset in an access");
        expect_register(ADDR_ID, ID_VALUE, "ID after a reset in an access");
        if (kind % 2 == 0)
          check_reference_word(word, old, updated, performed, cut, $sformatf("%s in cycle %0d of a write", core ? "rst_n" : "presetn", phase));
        else
          expect_register(reference_address(word), old, "word read during a reset");
        expect_register(ADDR_STATUS, 32'h0, "STATUS after a reset in an access");
      end

    // ACCESS IN EACH CYCLE AFTER A RESET
    for (int kind = 0; kind < 2; kind++)
      for (int setup_edge = 2; setup_edge <= 6; setup_edge++)
        access_after_release(kind == 0, setup_edge);
  endtask

  // MAIN
  initial begin
    real pclk_phase;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.233;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (random_state == 0)
      random_state = 1;
    test_drive = clk_period / 10.0;
    stream_drive = clk_period / 5.0;
    pclk_drift_ppm = real'(random_range(-100, 100));
    pclk_period = PCLK_PERIOD_NS * (1.0 + pclk_drift_ppm * 1.0e-6);
    apb_drive = pclk_period / 10.0;
    pclk_phase = real'(random_range(0, 20000)) / 1000.0;
    for (int w = 0; w < REFERENCE_WORDS; w++) begin
      reference_shadow[w] = '0;
      reference_known[w] = 1'b0;
    end
    for (int i = 0; i < 16; i++)
      bist_expected_valid[i] = 1'b0;
    fill_config_addresses();
    fill_reset_check_addresses();
    case (test_name)
      "workload": watchdog_cycles = 700_000;
      "span": watchdog_cycles = 1_600_000;
      "secondary": watchdog_cycles = 1_500_000;
      default: watchdog_cycles = 600_000;
    endcase
    $display("test %s seed %0d clk %0.3f ns pclk %0.4f ns (%0.0f ppm, phase %0.3f ns)",
             test_name, seed, clk_period, pclk_period, pclk_drift_ppm, pclk_phase);

    fork
      run_clk();
      run_pclk(pclk_phase);
    join_none

    // POWER-ON RESET
    #(reset_length() + 3.0 * pclk_period);
    rst_n = 1'b1;
    presetn = 1'b1;
    checks_on = 1'b1;
    wait_pclk(4);
    if (test_name.substr(0, 4) == "reset" || test_name == "apb")
      for (int w = 192; w < REFERENCE_WORDS; w++)
        set_reference_word(w, random_word());

    case (test_name)
      "workload": test_workload();
      "span": test_span();
      "frequency": test_frequency();
      "secondary": test_secondary();
      "handshake": test_handshake();
      "apb": test_apb();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(10);
    finish_run();
  end

endmodule
