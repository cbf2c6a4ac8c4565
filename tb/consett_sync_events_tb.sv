// Self-checking testbench of the correlator's one-cycle events, hand-overs, idle accesses and resets in an access.
module consett_sync_events_tb;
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
  string  test_name = "abort";
  real    clk_period = 7.233;
  real    test_drive;
  real    stream_drive;
  real    apb_drive;
  longint watchdog_cycles = 150_000;
  int     error_count = 0;
  longint cycle = 0;

  // Record bits 44 and 45 (SEC_DONE, SEC_SKIPPED) as bits of the record's upper word
  localparam logic [31:0] RECORD_HI_SEC_DONE    = 32'h0000_1000;
  localparam logic [31:0] RECORD_HI_SEC_SKIPPED = 32'h0000_2000;
  localparam int READY_BEFORE = -1;   // corr_ready already high when corr_valid rises
  localparam int READY_NEVER  = -2;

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

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // CLOCKS
  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    real edge_time;
    #(3.7);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + PCLK_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      pclk = ~pclk;
    end
  end

  longint pclk_edges = 0;
  real    pclk_edge_time = 0.0;
  real    clk_edge_time = 0.0;

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    pclk_edge_time = $realtime;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_time = $realtime;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic next_clk();
    @(posedge clk);
    #(test_drive);
  endtask

  task automatic wait_clk(longint count);
    repeat (count) @(posedge clk);
    #(test_drive);
  endtask

  // Polls after each edge, where the cycle count is settled
  task automatic wait_until_cycle(longint target);
    if (cycle > target)
      fail($sformatf("cycle %0d already past %0d", cycle, target));
    while (cycle < target)
      next_clk();
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
    #(apb_drive);
  endtask

  function automatic real reset_length();
    real clk_length;
    real pclk_length;
    clk_length = RESET_CLK_PERIODS * clk_period;
    pclk_length = RESET_PCLK_PERIODS * PCLK_PERIOD_NS;
    return (clk_length > pclk_length ? clk_length : pclk_length) + 0.001;
  endfunction

  // CASE FILES
  logic [31:0] config_words [0:CONFIG_DEPTH-1];
  logic [8:0]  stream_samples [0:STREAM_DEPTH-1];
  logic [31:0] expected [0:EXPECTED_LINES-1];
  int          config_pairs;
  int          stream_length;
  string       case_name;
  logic [31:0] case_ctrl;
  logic [31:0] case_segments;
  int          case_groups;
  int          case_passes;
  longint      search_reads;
  logic [31:0] wanted_hi;
  logic [31:0] wanted_lo;
  logic [31:0] wanted_sec_a;
  logic [31:0] wanted_sec_b;

  function automatic bit load_case(string name);
    string folder;
    logic [13:0] address;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_words[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_samples[i] = 9'h100;
    for (int i = 0; i < EXPECTED_LINES; i++)
      expected[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "config.mem"}, config_words);
    $readmemh({folder, "stream.mem"}, stream_samples);
    $readmemh({folder, "expected.mem"}, expected);

    config_pairs = -1;
    for (int i = 0; i + 1 < CONFIG_DEPTH; i += 2)
      if (config_words[i] == 32'h0000_FFFF) begin
        config_pairs = i / 2;
        break;
      end
    stream_length = 0;
    while (stream_length < STREAM_DEPTH && !stream_samples[stream_length][8])
      stream_length = stream_length + 1;
    if (config_pairs < 1 || stream_length < CAPTURE_SAMPLES || expected[EXPECTED_LINES - 1] > 1) begin
      fail($sformatf("case %s is missing or short (%0d pairs, %0d samples)", name, config_pairs, stream_length));
      return 1'b0;
    end

    case_ctrl = '0;
    case_segments = '0;
    for (int i = 0; i < config_pairs; i++) begin
      address = config_words[2 * i][13:0];
      if (address == ADDR_CTRL)
        case_ctrl = config_words[2 * i + 1];
      if (address == ADDR_SEGMENTS)
        case_segments = config_words[2 * i + 1];
    end
    case_groups = int'(expected[68]);
    case_passes = int'(expected[69]);
    search_reads = longint'(case_groups) * longint'(case_segments[3:0]) * (9 + 8 * longint'(case_passes - 1));
    wanted_hi = expected[0];
    wanted_lo = expected[1];
    wanted_sec_a = expected[66];
    wanted_sec_b = expected[67];
    return 1'b1;
  endfunction

  // STREAM
  // Positions past the case's stream carry zero samples, so that a secondary check reads
  // zeros and finds every metric 0.
  bit     stream_on = 1'b0;
  bit     beat_taken = 1'b0;
  int     stream_accepted = 0;
  int     stream_wait = 0;
  int     stream_limit = 0;
  int     gap_first = 1;
  int     gap_second = 1;
  int     gap_third = 1;
  int     gap_change_first = 0;
  int     gap_change_second = 0;
  longint capture_end_cycle = -1;
  int     accepted_history [0:16383];   // beats by cycle, long enough to outlast a read-back

  function automatic int next_gap();
    if (stream_accepted < gap_change_first)
      return gap_first;
    if (stream_accepted < gap_change_second)
      return gap_second;
    return gap_third;
  endfunction

  task automatic stream_start(int limit);
    stream_accepted = 0;
    stream_wait = 0;
    stream_limit = limit;
    capture_end_cycle = -1;
    stream_on = 1'b1;
  endtask

  task automatic stream_gaps(int first, int change_first, int second, int change_second, int third);
    gap_first = first;
    gap_change_first = change_first;
    gap_second = second;
    gap_change_second = change_second;
    gap_third = third;
  endtask

  // RECORD HAND-OVER
  int          ready_delay = READY_NEVER;
  int          ready_hold_after = 0;
  int          ready_presented_mark = 0;
  int          ready_taken_mark = 0;
  int          records_presented = 0;
  int          records_taken = 0;
  longint      record_rise_cycle = -1;
  logic [63:0] record_rise_data;
  logic [63:0] record_taken_data;
  longint      record_taken_cycle = -1;
  int          record_rise_accepted;
  bit          record_waiting = 1'b0;
  logic [63:0] record_waiting_data;
  bit          record_just_taken = 1'b0;
  logic        corr_valid_before = 1'b0;

  // STREAM AND READY DRIVER
  always @(posedge clk) begin
    #(stream_drive);
    if (!stream_on) begin
      s_axis_tvalid = 1'b0;
      beat_taken = 1'b0;
    end else if (!(s_axis_tvalid && !beat_taken)) begin
      if (beat_taken)
        stream_wait = next_gap() - 1;
      beat_taken = 1'b0;
      if (stream_accepted < stream_limit && stream_wait <= 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream_accepted < stream_length ? stream_samples[stream_accepted][7:0] : 8'h00;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 8'(cycle * 37);
        if (stream_wait > 0)
          stream_wait = stream_wait - 1;
      end
    end

    if (ready_delay >= 0 && corr_valid === 1'b1 && records_presented > ready_presented_mark
        && cycle >= record_rise_cycle + ready_delay)
      corr_ready = 1'b1;
    if (ready_hold_after > 0 && records_taken > ready_taken_mark && corr_valid !== 1'b1) begin
      ready_hold_after = ready_hold_after - 1;
      if (ready_hold_after == 0) begin
        corr_ready = 1'b0;
        ready_delay = READY_NEVER;
      end
    end
  end

  // CLK-DOMAIN MONITOR
  // The core takes rst_n at clk edges, so the monitor counts the edges since the level that
  // the last edge sampled began
  logic rst_n_level = 1'b0;
  int   rst_n_edges = 0;
  logic ready_before_fall = 1'b0;
  bit   checks_on = 1'b0;

  always @(posedge clk)
    if (rst_n !== rst_n_level) begin
      rst_n_level = rst_n;
      rst_n_edges = 1;
    end else if (rst_n_edges < 1000)
      rst_n_edges = rst_n_edges + 1;

  function automatic int edges_since_rise();
    return rst_n_level ? rst_n_edges : 0;
  endfunction

  always @(negedge clk) begin
    beat_taken = s_axis_tvalid && s_axis_tready === 1'b1 && rst_n;
    if (beat_taken) begin
      stream_accepted = stream_accepted + 1;
      if (stream_accepted == CAPTURE_SAMPLES)
        capture_end_cycle = cycle + 1;
    end
    accepted_history[cycle % 16384] = stream_accepted;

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
        if (record_waiting && corr_valid !== 1'b1)
          fail("corr_valid fell without a cycle of corr_ready");
        else if (record_waiting && corr_data !== record_waiting_data)
          fail($sformatf("corr_data changed while waiting for corr_ready: 0x%016h to 0x%016h", record_waiting_data, corr_data));
        if (record_just_taken && corr_valid !== 1'b0)
          fail("corr_valid still high after the record was taken");
      end
    end
    if (rst_n_level)
      ready_before_fall = s_axis_tready;

    // Values at this falling edge are those that the next rising edge samples
    if (corr_valid === 1'b1 && corr_valid_before !== 1'b1) begin
      records_presented = records_presented + 1;
      record_rise_cycle = cycle;
      record_rise_data = corr_data;
      record_rise_accepted = stream_accepted;
    end
    record_just_taken = rst_n && corr_valid === 1'b1 && corr_ready === 1'b1;
    if (record_just_taken) begin
      records_taken = records_taken + 1;
      record_taken_cycle = cycle + 1;
      record_taken_data = corr_data;
    end
    record_waiting = rst_n && corr_valid === 1'b1 && corr_ready !== 1'b1;
    record_waiting_data = corr_data;
    corr_valid_before = corr_valid;
  end

  // APB MASTER
  // One process makes every transfer, because the simulator inlines a timed task at each
  // call. A request names the pclk cycles that psel must stay low before its setup phase.
  bit          apb_pending = 1'b0;
  bit          apb_request_write;
  logic [13:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  int          apb_request_idle;
  logic [31:0] apb_response_data;
  bit          apb_completed;
  bit          apb_error;
  int          apb_access_cycles;
  longint      psel_fall_edge = 0;

  initial forever begin
    longint idle_edges;
    wait (apb_pending);
    apb_completed = 1'b0;
    apb_error = 1'b0;
    apb_response_data = '0;
    apb_access_cycles = 0;
    @(posedge pclk);
    #(apb_drive);
    idle_edges = pclk_edges - psel_fall_edge;
    if (idle_edges < apb_request_idle)
      wait_pclk(int'(apb_request_idle - idle_edges));

    // SETUP AND ACCESS
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_request_write;
    paddr = apb_request_address;
    pwdata = apb_request_write ? apb_request_wdata : 32'h5A5A_A5A5;
    wait_pclk(1);
    penable = 1'b1;
    while (!apb_completed && apb_access_cycles < 64) begin
      @(negedge pclk);
      apb_access_cycles = apb_access_cycles + 1;
      if (pready === 1'b1) begin
        apb_completed = 1'b1;
        apb_response_data = prdata;
        apb_error = pslverr === 1'b1;
        if (pslverr !== 1'b0 && pslverr !== 1'b1)
          fail($sformatf("pslverr unknown at 0x%04h", apb_request_address));
      end
    end
    wait_pclk(1);
    psel = 1'b0;
    penable = 1'b0;
    psel_fall_edge = pclk_edges;
    if (!apb_completed)
      fail($sformatf("APB access to 0x%04h got no pready in 64 cycles", apb_request_address));
    else if (apb_access_cycles > PREADY_LIMIT)
      fail($sformatf("APB access to 0x%04h took %0d access cycles", apb_request_address, apb_access_cycles));
    apb_pending = 1'b0;
  end

  task automatic apb_transfer(bit write, logic [13:0] address, logic [31:0] wdata, int idle, output logic [31:0] rdata, output bit error);
    wait (!apb_pending);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_idle = idle;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_response_data;
    error = apb_error || !apb_completed;
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data, input int idle = 1);
    bit error;
    apb_transfer(1'b0, address, '0, idle, data, error);
    if (error)
      fail($sformatf("read of 0x%04h after %0d idle pclk cycles refused", address, idle));
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data, input int idle = 1);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, idle, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h after %0d idle pclk cycles refused", data, address, idle));
  endtask

  task automatic expect_register(logic [13:0] address, logic [31:0] wanted, string name);
    logic [31:0] data;
    read_register(address, data);
    check_value($sformatf("%s (0x%04h)", name, address), data, wanted);
  endtask

  task automatic read_status(output logic [31:0] status, input int idle = 1);
    read_register(ADDR_STATUS, status, idle);
    if ((status & ~STATUS_USED) != 0)
      fail($sformatf("STATUS unused bits set: 0x%08h", status));
    if (status[STATUS_BUSY] != (status[3:1] != 0))
      fail($sformatf("STATUS BUSY %0d does not match STATE %0d", status[STATUS_BUSY], status[3:1]));
  endtask

  // Idle, with only the given STATUS bits set besides BUSY and STATE
  task automatic expect_idle_status(logic [31:0] bits, string when);
    logic [31:0] status;
    read_status(status);
    if (status !== bits)
      fail($sformatf("STATUS 0x%08h %s, expected idle with 0x%08h", status, when, bits));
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

  task automatic program_case(bit write_reference);
    logic [13:0] address;
    for (int i = 0; i < config_pairs; i++) begin
      address = config_words[2 * i][13:0];
      if (address < ADDR_REFERENCE || write_reference)
        write_register(address, config_words[2 * i + 1]);
    end
  endtask

  // CASE RUNS
  // Both steps run in one server process, for the same reason as the APB transfers.
  typedef enum int {JOB_IDLE, JOB_WAKE, JOB_FINISH} job_t;
  job_t   job = JOB_IDLE;
  logic [31:0] running_ctrl;
  int     presented_at_start;
  int     taken_at_start;
  int     job_ready_delay;
  bit     job_full_check;
  bit     job_wake_ignored;
  longint job_extra_cycles;
  longint record_delay = -1;

  // ARM and wake, then the case's stream from the next cycle
  task automatic wake_body();
    stream_on = 1'b0;
    write_register(ADDR_CTRL, running_ctrl | CTRL_ARM);
    next_clk();
    wake = 1'b1;
    next_clk();
    wake = 1'b0;
    begin_stream();
  endtask

  task automatic begin_stream();
    presented_at_start = records_presented;
    taken_at_start = records_taken;
    stream_start(stream_limit_for_case());
  endtask

  function automatic int stream_limit_for_case();
    return running_ctrl[1] ? STREAM_DEPTH : CAPTURE_SAMPLES + 16;
  endfunction

  task automatic finish_body();
    logic [31:0] status;
    logic [31:0] wanted_status;
    logic [63:0] wanted;
    longint deadline;
    wanted = {wanted_hi, wanted_lo};
    ready_presented_mark = presented_at_start;
    ready_taken_mark = taken_at_start;
    if (job_ready_delay == READY_BEFORE)
      corr_ready = 1'b1;
    ready_delay = job_ready_delay;
    ready_hold_after = 4;

    deadline = cycle + CAPTURE_SAMPLES + search_reads + 2000 + job_extra_cycles;
    while (records_presented == presented_at_start && cycle < deadline)
      next_clk();
    if (records_presented == presented_at_start) begin
      fail($sformatf("case %s: no record after %0d cycles (%0d beats accepted)", case_name, deadline, stream_accepted));
      return;
    end
    if (capture_end_cycle >= 0)
      record_delay = record_rise_cycle - capture_end_cycle;
    if (record_rise_data !== wanted)
      fail($sformatf("case %s: record 0x%016h, expected 0x%016h", case_name, record_rise_data, wanted));
    else
      $display("case %s: record 0x%016h matches, %0d cycles after the capture", case_name, record_rise_data, record_delay);

    // HAND-OVER
    if (job_ready_delay != READY_NEVER) begin
      deadline = cycle + longint'(job_ready_delay) + 200;
      while (records_taken == taken_at_start && cycle < deadline)
        next_clk();
      wait_clk(8);
      if (records_taken != taken_at_start + 1)
        fail($sformatf("case %s: %0d transfers with corr_ready low for %0d cycles", case_name, records_taken - taken_at_start,
                       job_ready_delay < 0 ? 0 : job_ready_delay));
      else if (job_ready_delay >= 0 && record_taken_data !== wanted)
        fail($sformatf("case %s: record taken 0x%016h", case_name, record_taken_data));
    end
    if (records_presented != presented_at_start + 1)
      fail($sformatf("case %s: %0d records presented", case_name, records_presented - presented_at_start));
    if (!job_full_check)
      return;

    // REGISTERS
    expect_register(ADDR_RESULT_LO, wanted_lo, $sformatf("%s RESULT_LO", case_name));
    expect_register(ADDR_RESULT_HI, wanted_hi, $sformatf("%s RESULT_HI", case_name));
    for (int h = 0; h < HYPOTHESES; h++)
      for (int i = 0; i < 4; i++)
        expect_register(ADDR_PEAK_TABLE + 14'(16 * h + 4 * i), expected[2 + 4 * h + i],
                        $sformatf("%s peak table word %0d of hypothesis %0d", case_name, i, h));
    expect_register(ADDR_SEC_A, wanted_sec_a, $sformatf("%s SEC_A", case_name));
    expect_register(ADDR_SEC_B, wanted_sec_b, $sformatf("%s SEC_B", case_name));
    wanted_status = 32'h1 << STATUS_DONE;
    if (job_wake_ignored)
      wanted_status = wanted_status | 32'h1 << STATUS_WAKE_IGNORED;
    if (records_taken == taken_at_start)
      wanted_status = wanted_status | 32'h1 << STATUS_RECORD_PENDING;
    read_status(status);
    if (status !== wanted_status)
      fail($sformatf("%s: STATUS 0x%08h after the record, expected 0x%08h", case_name, status, wanted_status));
    @(negedge clk);
    if (irq !== running_ctrl[3])
      fail($sformatf("%s: irq %b with IRQ_EN %0d and DONE set", case_name, irq, running_ctrl[3]));
  endtask

  initial forever begin
    wait (job != JOB_IDLE);
    if (job == JOB_WAKE)
      wake_body();
    else
      finish_body();
    job = JOB_IDLE;
  end

  task automatic start_by_wake();
    job = JOB_WAKE;
    wait (job == JOB_IDLE);
  endtask

  task automatic finish_case(int ready, bit full_check, bit wake_ignored = 1'b0, longint extra_cycles = 0);
    job_ready_delay = ready;
    job_full_check = full_check;
    job_wake_ignored = wake_ignored;
    job_extra_cycles = extra_cycles;
    job = JOB_FINISH;
    wait (job == JOB_IDLE);
  endtask

  // Hand-over with one cycle of corr_ready, then DONE cleared and irq low
  task automatic release_record();
    if (corr_valid === 1'b1) begin
      next_clk();
      corr_ready = 1'b1;
      next_clk();
      corr_ready = 1'b0;
    end
    clear_status(STATUS_DONE);
    expect_irq(1'b0, "after DONE was cleared");
  endtask

  task automatic wait_capture_end();
    longint deadline;
    deadline = cycle + 4 * CAPTURE_SAMPLES;
    while (capture_end_cycle < 0 && cycle < deadline)
      next_clk();
    if (capture_end_cycle < 0)
      fail($sformatf("capture never ended (%0d beats accepted)", stream_accepted));
  endtask

  // RUN: ABORT
  task automatic test_abort();
    longint leads [0:2];
    string  names [0:2];
    logic [31:0] status;
    $display("run abort covers DR-14 (an ABORT write early, midway and late in a search, each followed by a STATUS read, an irq check and a new start) and DR-16 (each ABORT is the first access after an idle period during a search)");
    void'(load_case("twiddle_a"));
    program_case(1'b1);
    running_ctrl = case_ctrl;
    start_by_wake();
    finish_case(1, 1'b1);
    release_record();

    leads[0] = 2;
    leads[1] = search_reads / 2;
    leads[2] = search_reads - 48;
    names[0] = "early";
    names[1] = "midway";
    names[2] = "late";
    for (int i = 0; i < 3; i++) begin
      start_by_wake();
      wait_capture_end();
      wait_until_cycle(capture_end_cycle + leads[i]);
      write_register(ADDR_COMMAND, COMMAND_ABORT, 0);
      stream_on = 1'b0;
      expect_idle_status(32'h0, {"after an ABORT ", names[i], " in the search"});
      expect_irq(1'b0, {"after an ABORT ", names[i], " in the search"});
      if (records_presented != presented_at_start)
        fail($sformatf("a record appeared after the ABORT %s in the search", names[i]));
      start_by_wake();
      finish_case(2, i == 2);
      release_record();
      $display("ABORT %s in the search, %0d cycles after the capture: idle, irq low, next record matches", names[i], leads[i]);
    end
  endtask

  // RUN: ACCESSES AFTER IDLE PERIODS
  task automatic test_apb_idle();
    int idles [0:5] = '{1, 2, 3, 4, 6, 64};
    logic [31:0] status;
    logic [31:0] data;
    $display("run apb_idle covers DR-16 (STATUS and ID reads as the first access after 1 to 64 idle pclk cycles during a search, and reads and ABORT writes after idle periods while idle)");
    void'(load_case("small"));
    program_case(1'b1);
    running_ctrl = case_ctrl;

    // DURING A SEARCH
    start_by_wake();
    wait_capture_end();
    wait_clk(8);
    for (int i = 0; i < 6; i++) begin
      read_status(status, idles[i]);
      if (status !== (32'h1 | (STATE_SEARCH << 1)))
        fail($sformatf("STATUS 0x%08h after %0d idle pclk cycles in the search", status, idles[i]));
      read_register(ADDR_ID, data, idles[i]);
      check_value($sformatf("ID after %0d idle pclk cycles in the search", idles[i]), data, ID_VALUE);
    end
    if (records_presented != presented_at_start)
      fail("the search ended before the reads did");
    finish_case(1, 1'b1);
    release_record();

    // WHILE IDLE
    wait_clk(600);
    for (int i = 0; i < 6; i++) begin
      read_status(status, idles[i]);
      check_value($sformatf("STATUS after %0d idle pclk cycles while idle", idles[i]), status, 32'h0);
      read_register(ADDR_ID, data, idles[i]);
      check_value($sformatf("ID after %0d idle pclk cycles while idle", idles[i]), data, ID_VALUE);
      write_register(ADDR_COMMAND, COMMAND_ABORT, idles[i]);
      expect_idle_status(32'h0, $sformatf("after an ABORT following %0d idle pclk cycles while idle", idles[i]));
      expect_irq(1'b0, "after an ABORT while idle");
    end

    // NEW START
    void'(load_case("twiddle_a"));
    program_case(1'b1);
    running_ctrl = case_ctrl;
    wait_clk(300);
    start_by_wake();
    finish_case(READY_BEFORE, 1'b1);
  endtask

  // RUN: BIST_EN EDGES AROUND A SEARCH
  // The specification times bist_en's rise but not its fall, so a start within three
  // cycles of the fall may be taken or refused, and one from the fourth cycle on must be
  // taken, as a BIST request is from the fourth cycle after the rise.
  localparam int BIST_FALL_SETTLE = 4;

  task automatic test_bist_edges();
    longint positions [0:3];
    int     fall_to_start [0:3] = '{0, 1, 2, BIST_FALL_SETTLE};
    string  names [0:3];
    logic [31:0] status;
    bit     taken;
    string  outcome;
    $display("run bist_edges covers DR-14 (bist_en rising in the first, a middle and the last cycle of the window reads and just after them, each followed by a STATUS read, an irq check and a new start) and DR-18 (a start 0 to %0d cycles after bist_en falls)", BIST_FALL_SETTLE);
    void'(load_case("twiddle_a"));
    program_case(1'b1);
    running_ctrl = case_ctrl;
    start_by_wake();
    finish_case(1, 1'b0);
    release_record();

    // bist_en is first sampled high at the edge that follows capture_end_cycle + position - 1
    positions[0] = 1;
    positions[1] = search_reads / 2;
    positions[2] = search_reads;
    positions[3] = search_reads + 16;
    names[0] = "in the first cycle of the search";
    names[1] = "in a middle cycle of the search";
    names[2] = "in the last window read";
    names[3] = "16 cycles after the last window read";
    if (positions[3] + 30 > record_delay)
      fail($sformatf("record %0d cycles after the capture, too early for the positions of this run", record_delay));
    for (int i = 0; i < 4; i++) begin
      start_by_wake();
      wait_capture_end();
      wait_until_cycle(capture_end_cycle + positions[i] - 1);
      bist_en = 1'b1;
      wait_clk(20);
      stream_on = 1'b0;
      expect_idle_status(32'h1 << STATUS_BIST_ABORT, {"after bist_en rose ", names[i]});
      expect_irq(1'b1, "with BIST_ABORT set");
      clear_status(STATUS_BIST_ABORT);
      expect_irq(1'b0, "after BIST_ABORT was cleared");
      if (records_presented != presented_at_start)
        fail($sformatf("a record appeared after bist_en rose %s", names[i]));

      // START AFTER THE FALL
      write_register(ADDR_CTRL, running_ctrl | CTRL_ARM);
      next_clk();
      bist_en = 1'b0;
      if (fall_to_start[i] > 0)
        wait_clk(fall_to_start[i]);
      wake = 1'b1;
      next_clk();
      wake = 1'b0;
      begin_stream();
      wait_clk(30);
      read_status(status);
      taken = status[STATUS_BUSY];
      if (taken && status[3:1] != STATE_CAPTURE)
        fail($sformatf("STATUS 0x%08h after a start %0d cycles after bist_en fell", status, fall_to_start[i]));
      if (!taken && (!status[STATUS_WAKE_IGNORED] || status[3:1] != STATE_IDLE))
        fail($sformatf("start %0d cycles after bist_en fell neither taken nor refused (STATUS 0x%08h)", fall_to_start[i], status));
      if (!taken && fall_to_start[i] >= BIST_FALL_SETTLE)
        fail($sformatf("start %0d cycles after bist_en fell refused (STATUS 0x%08h)", fall_to_start[i], status));
      outcome = taken ? "taken" : "refused";
      $display("bist_en rose %s (%0d cycles after the capture): BIST_ABORT and irq set, start %0d cycles after the fall %s",
               names[i], positions[i], fall_to_start[i], outcome);
      if (!taken) begin
        stream_on = 1'b0;
        clear_status(STATUS_WAKE_IGNORED);
        wait_clk(4);
        start_by_wake();
      end
      finish_case(1, i == 3);
      release_record();
    end
  endtask

  // RUN: RECORD HAND-OVER
  task automatic test_record_ready();
    int   delays [0:3] = '{READY_BEFORE, 1, 2, 100};
    logic [31:0] status;
    string starter;
    $display("run record_ready covers DR-18 (corr_ready low for 0, 1, 2 and 100 cycles after corr_valid rises, one transfer each, the record held while waiting, then a new start)");
    void'(load_case("twiddle_a"));
    program_case(1'b1);
    running_ctrl = case_ctrl;
    start_by_wake();
    for (int i = 0; i < 4; i++) begin
      if (delays[i] == 100) begin
        // Read back and arm while corr_ready is low, then wake in the cycle after the transfer
        finish_case(READY_NEVER, 1'b0);
        ready_delay = delays[i];
        read_status(status);
        if (!status[STATUS_RECORD_PENDING] || !status[STATUS_DONE] || corr_ready !== 1'b0)
          fail($sformatf("STATUS 0x%08h while the record waits", status));
        write_register(ADDR_CTRL, running_ctrl | CTRL_ARM);
        while (records_taken == taken_at_start)
          @(negedge clk);
        next_clk();
        wake = 1'b1;
        next_clk();
        wake = 1'b0;
        wait_clk(8);
        if (records_taken != taken_at_start + 1)
          fail($sformatf("%0d transfers with corr_ready low for 100 cycles", records_taken - taken_at_start));
      end else begin
        finish_case(delays[i], 1'b0);
        write_register(ADDR_COMMAND, COMMAND_START, 0);
      end
      if (record_taken_cycle - record_rise_cycle != (delays[i] < 0 ? 1 : delays[i] + 1))
        fail($sformatf("record taken %0d cycles after corr_valid rose", record_taken_cycle - record_rise_cycle));
      if (record_taken_data !== {wanted_hi, wanted_lo})
        fail($sformatf("record taken 0x%016h", record_taken_data));
      begin_stream();
      starter = delays[i] == 100 ? "wake" : "START";
      $display("corr_ready low for %0d cycles: one transfer %0d cycles after corr_valid rose, then a new start by %s",
               delays[i] < 0 ? 0 : delays[i], record_taken_cycle - record_rise_cycle, starter);
      wait_clk(40);
      read_status(status);
      if (status[3:1] != STATE_CAPTURE)
        fail($sformatf("new start after the transfer not taken (STATUS 0x%08h)", status));
      clear_status(STATUS_DONE);
    end
    finish_case(1, 1'b1);
  endtask

  // RUN: STREAM AROUND RST_N
  task automatic test_reset_stream();
    real release_phases [0:2] = '{0.15, 0.55, 0.9};
    logic [31:0] status;
    logic [31:0] data;
    longint ready_edge;
    $display("run reset_stream covers DR-15 (a beat in the first cycle after rst_n rises, idle, in a capture and in a search, dropped and not counted, then a new start)");
    void'(load_case("twiddle_a"));
    program_case(1'b1);
    running_ctrl = case_ctrl;
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        start_by_wake();
        if (i == 1)
          wait_clk(1500);
        else begin
          wait_capture_end();
          wait_clk(search_reads / 2);
        end
      end

      // Beats every cycle through the reset, the first held from before it when idle
      stream_start(STREAM_DEPTH);
      next_clk();
      rst_n = 1'b0;
      #(reset_length());
      @(posedge clk);
      if (i == 0)
        stream_on = 1'b0;
      #(release_phases[i] * clk_period);
      rst_n = 1'b1;
      stream_on = 1'b1;
      // At a falling edge the next rising edge is number edges_since_rise() + 1
      ready_edge = -1;
      while (edges_since_rise() < RST_N_READY_EDGE + 2) begin
        @(negedge clk);
        if (s_axis_tvalid !== 1'b1)
          fail($sformatf("no beat offered at edge %0d after rst_n rose", edges_since_rise() + 1));
        if (ready_edge < 0 && s_axis_tready === 1'b1)
          ready_edge = edges_since_rise();
      end
      if (ready_edge != RST_N_READY_EDGE)
        fail($sformatf("s_axis_tready rose at edge %0d after rst_n rose, expected edge %0d", ready_edge, RST_N_READY_EDGE));
      wait_clk(200);
      stream_on = 1'b0;

      // DROPPED WHILE IDLE
      wait_pclk(8);
      read_register(ADDR_SAMPLE_COUNT, data);
      check_value("SAMPLE_COUNT after beats while idle after rst_n", data, 32'h0);
      expect_idle_status(32'h0, "after rst_n");
      expect_register(ADDR_CTRL, 32'h0, "CTRL after rst_n");
      @(negedge clk);
      if (corr_valid !== 1'b0 || irq !== 1'b0)
        fail("record or irq after rst_n");
      $display("rst_n released %0.2f of a cycle after an edge: s_axis_tready rose at edge %0d, the beat offered from edge 1 taken at edge %0d and dropped, SAMPLE_COUNT 0",
               release_phases[i], ready_edge, ready_edge + 1);

      // NEW START, REFERENCE KEPT
      program_case(1'b0);
      start_by_wake();
      finish_case(1, i == 2);
      release_record();
    end
  endtask

  // RUN: SECONDARY POSITION AT ONE BEAT PER 72 CYCLES
  // The capture takes one beat a cycle, the search and the wait one per 72. Sample P - 4
  // comes 4 beats into the search when it has passed, and 60 beats in, about 40 beats
  // after the search ends, when it has not. The model gives the record for the twiddle_a
  // case with zero samples past the window: 0x001824dc8001ff7c skipped,
  // 0x001814dc8001ff7c checked (every secondary metric 0, sequence A at index 0).
  localparam int PASSED_POSITION = CAPTURE_SAMPLES + 4;
  localparam int WAITED_POSITION = CAPTURE_SAMPLES + 60;

  task automatic poll_states(longint cycles, inout int seen);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + cycles;
    while (records_presented == presented_at_start && cycle < deadline) begin
      read_status(status);
      if (records_presented == presented_at_start)
        seen = seen | (1 << int'(status[3:1]));
      wait_clk(200);
    end
  endtask

  // The count stops after stream sample P - 4, the second capture's first
  task automatic expect_second_count(int t_peak, int distance, int gap);
    logic [31:0] data;
    int wanted;
    wanted = t_peak + distance - 3;
    read_register(ADDR_SAMPLE_COUNT, data);
    if (data !== 32'(wanted))
      fail($sformatf("SAMPLE_COUNT %0d after the second capture with a stream gap of %0d cycles, expected P - 3 = %0d (t_peak %0d, SEC_DISTANCE %0d)",
                     data, gap, wanted, t_peak, distance));
    else
      $display("SAMPLE_COUNT %0d after the second capture with a stream gap of %0d cycles, P - 3", data, gap);
  endtask

  task automatic test_rate72();
    logic [31:0] data;
    int t_peak;
    int seen;
    bit found;
    $display("run rate72 covers DR-15 and DR-3 (one beat per 72 cycles through the search: a secondary position passed in the search is skipped, one after it is waited for; SAMPLE_COUNT counts every beat)");
    void'(load_case("twiddle_a"));
    program_case(1'b1);
    t_peak = int'(expected[0][11:0]);
    running_ctrl = case_ctrl | CTRL_SEC_EN;

    // PASSED
    write_register(ADDR_SEC_DISTANCE, 32'(PASSED_POSITION + 4 - t_peak));
    wanted_hi = 32'h0018_24DC;
    if ((expected[0] | RECORD_HI_SEC_SKIPPED) != wanted_hi)
      fail("twiddle_a's record is not the one the skipped figure rests on");
    stream_gaps(1, CAPTURE_SAMPLES, 72, STREAM_DEPTH, 72);
    start_by_wake();
    seen = 0;
    poll_states(CAPTURE_SAMPLES + search_reads + 500, seen);
    finish_case(1, 1'b1);
    if (seen & (1 << STATE_WAIT | 1 << STATE_SECOND_CAPTURE))
      fail($sformatf("wait or second capture seen with the position passed (states 0x%02h)", seen));
    if (record_rise_accepted <= PASSED_POSITION)
      fail($sformatf("position %0d not passed when the record rose (%0d beats)", PASSED_POSITION, record_rise_accepted));
    read_register(ADDR_SAMPLE_COUNT, data);
    found = 1'b0;
    if (cycle - record_rise_cycle > 16000)
      fail("SAMPLE_COUNT read too late for the beat history");
    for (longint c = record_rise_cycle - 2; c <= record_rise_cycle + 2; c++)
      if (data == 32'(accepted_history[c % 16384]))
        found = 1'b1;
    if (!found)
      fail($sformatf("SAMPLE_COUNT %0d, not the %0d beats accepted when the block went idle", data, record_rise_accepted));
    $display("position %0d passed: check skipped, SAMPLE_COUNT %0d with %0d beats at the record", PASSED_POSITION, data, record_rise_accepted);
    release_record();

    // WAITED FOR
    write_register(ADDR_SEC_DISTANCE, 32'(WAITED_POSITION + 4 - t_peak));
    wanted_hi = 32'h0018_14DC;
    if ((expected[0] | RECORD_HI_SEC_DONE) != wanted_hi)
      fail("twiddle_a's record is not the one the checked figure rests on");
    stream_gaps(1, CAPTURE_SAMPLES, 72, WAITED_POSITION + 32, 1);
    start_by_wake();
    seen = 0;
    poll_states(CAPTURE_SAMPLES + search_reads + 72 * 100 + 4000, seen);
    finish_case(1, 1'b1, 1'b0, 72 * 100);
    if ((seen & (1 << STATE_WAIT)) == 0 || (seen & (1 << STATE_SECOND_CAPTURE)) == 0)
      fail($sformatf("wait and second capture not both seen (states 0x%02h)", seen));
    expect_second_count(t_peak, WAITED_POSITION + 4 - t_peak, 72);
    $display("position %0d waited for: check ran, states seen 0x%02h", WAITED_POSITION, seen);
    release_record();
  endtask

  // RUN: SECONDARY CHECK AT ONE BEAT EVERY 2 AND 3 CYCLES
  // The whole stream runs at one rate. Sample P - 4 comes about 250 beats after the
  // search ends at one beat every 2 cycles and 500 at every 3. The second capture reads
  // zero samples, so the record is the checked one of the rate72 run.
  localparam int SLOW_POSITION = CAPTURE_SAMPLES + 1000;
  localparam int SECOND_SAMPLES = 1536;

  task automatic test_slow_rates();
    int gaps [0:1] = '{2, 3};
    int t_peak;
    int distance;
    $display("run slow_rates covers no design-review finding (a secondary check waited for at one beat every 2 and 3 cycles, SAMPLE_COUNT at P - 3)");
    void'(load_case("twiddle_a"));
    program_case(1'b1);
    t_peak = int'(expected[0][11:0]);
    distance = SLOW_POSITION + 4 - t_peak;
    running_ctrl = case_ctrl | CTRL_SEC_EN;
    write_register(ADDR_SEC_DISTANCE, 32'(distance));
    wanted_hi = expected[0] | RECORD_HI_SEC_DONE;
    for (int i = 0; i < 2; i++) begin
      stream_gaps(gaps[i], STREAM_DEPTH, gaps[i], STREAM_DEPTH, gaps[i]);
      start_by_wake();
      finish_case(1, 1'b1, 1'b0, longint'(gaps[i]) * (SLOW_POSITION + SECOND_SAMPLES));
      expect_second_count(t_peak, distance, gaps[i]);
      release_record();
    end
  endtask

  // RUN: RST_N IN EACH CYCLE OF AN ACCESS
  // Offsets count clk edges from the one at which the request's toggle is first sampled in
  // clk to the first that samples rst_n low. They run from before the core can take the
  // request to past its answer.
  localparam int RESET_FIRST_OFFSET = -1;
  localparam int RESET_LAST_OFFSET  = 12;
  localparam int RESET_OFFSETS      = RESET_LAST_OFFSET - RESET_FIRST_OFFSET + 1;
  localparam int RESET_PASSES       = 2;

  logic [31:0] reference_words [0:REFERENCE_WORDS-1];

  // Waits for the setup phase of the next access, then lets rst_n fall alone at a random
  // point of the cycle before the edge given by the offset, for the minimum length
  task automatic reset_at_offset(int offset);
    real setup_edge;
    real crossing_edge;
    real fall_time;
    wait (psel === 1'b1 && penable === 1'b0);
    setup_edge = pclk_edge_time + PCLK_PERIOD_NS;
    crossing_edge = clk_edge_time;
    while (crossing_edge <= setup_edge)
      crossing_edge = crossing_edge + clk_period;
    fall_time = crossing_edge + (real'(offset) - 1.0 + real'(random_range(50, 950)) / 1000.0) * clk_period;
    if (fall_time <= $realtime)
      fail($sformatf("rst_n for offset %0d due before the setup phase was seen", offset));
    else
      #(fall_time - $realtime);
    rst_n = 1'b0;
    #(reset_length());
    rst_n = 1'b1;
  endtask

  task automatic expect_reference_word(int word, string when);
    expect_register(reference_address(word), reference_words[word], $sformatf("REFERENCE[%0d] %s", word, when));
  endtask

  // Kind 0 writes a reference word, kind 1 reads one and kind 2 reads NOMINAL
  function automatic string access_name(int kind);
    if (kind == 0)
      return "reference write";
    if (kind == 1)
      return "reference read";
    return "NOMINAL read";
  endfunction

  task automatic reset_trial(int kind, int offset, output bit refused);
    string       when;
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] data;
    int          word;
    bit          error;
    word = random_range(1, REFERENCE_WORDS - 2);
    old = reference_words[word];
    value = random_word();
    if (kind == 0 && value == reference_words[word])
      value = ~value;
    // The memory's output then holds another word, so a read masked at the memory
    // but answered would show
    if (kind == 1)
      expect_reference_word(word + 1, "before a reset trial");
    if (kind == 2) begin
      value = 32'(random_range(1, 4095));
      write_register(ADDR_NOMINAL, value);
    end

    fork
      if (kind == 0)
        apb_transfer(1'b1, reference_address(word), value, 1, data, error);
      else if (kind == 1)
        apb_transfer(1'b0, reference_address(word), '0, 1, data, error);
      else
        apb_transfer(1'b0, ADDR_NOMINAL, '0, 1, data, error);
      reset_at_offset(offset);
    join
    refused = error;
    when = $sformatf("after rst_n at offset %0d of a %s", offset, access_name(kind));

    // ANSWER
    if (kind != 0 && error && data !== 32'h0)
      fail($sformatf("%s refused with rst_n at offset %0d returned 0x%08h", access_name(kind), offset, data));
    if (kind == 1 && !error && data !== reference_words[word])
      fail($sformatf("reference read with rst_n at offset %0d returned 0x%08h, REFERENCE[%0d] is 0x%08h", offset, data, word, reference_words[word]));
    if (kind == 2 && !error && data !== value)
      fail($sformatf("NOMINAL read with rst_n at offset %0d returned 0x%08h, not 0x%08h", offset, data, value));

    // READ-BACK
    wait_pclk(RST_N_ACCEPTED_EDGE);
    if (kind == 0) begin
      read_register(reference_address(word), data);
      if (!error && data !== value)
        fail($sformatf("reference write answered without pslverr at offset %0d left REFERENCE[%0d] 0x%08h, not 0x%08h",
                       offset, word, data, value));
      if (error && data !== old)
        fail($sformatf("reference write answered with pslverr at offset %0d changed REFERENCE[%0d] from 0x%08h to 0x%08h",
                       offset, word, old, data));
      reference_words[word] = data;
    end else
      expect_reference_word(word, when);
    expect_reference_word(word - 1, when);
    expect_reference_word(word + 1, when);
    expect_reference_word(0, when);
    expect_register(ADDR_NOMINAL, 32'h0, {"NOMINAL ", when});
  endtask

  task automatic test_reset_access();
    int    refusals [0:2][0:RESET_OFFSETS-1];
    int    last_refused;
    int    first_answered;
    bit    refused;
    $display("run reset_access covers DR-6 (rst_n alone in each clk cycle of a reference write, a reference read and a register read, from the crossing of the request to after its answer, then the word, its neighbours and word 0 read back)");
    for (int w = 0; w < REFERENCE_WORDS; w++) begin
      reference_words[w] = random_word();
      write_register(reference_address(w), reference_words[w]);
    end
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < RESET_OFFSETS; i++)
        refusals[kind][i] = 0;

    for (int pass = 0; pass < RESET_PASSES; pass++)
      for (int i = 0; i < RESET_OFFSETS; i++)
        for (int kind = 0; kind < 3; kind++) begin
          reset_trial(kind, RESET_FIRST_OFFSET + i, refused);
          if (refused)
            refusals[kind][i] = refusals[kind][i] + 1;
        end

    // The first offset comes before the core can take the request, the last after its answer
    for (int kind = 0; kind < 3; kind++) begin
      if (refusals[kind][0] != RESET_PASSES)
        fail($sformatf("%s answered with rst_n at offset %0d", access_name(kind), RESET_FIRST_OFFSET));
      if (refusals[kind][RESET_OFFSETS - 1] != 0)
        fail($sformatf("%s refused with rst_n at offset %0d", access_name(kind), RESET_LAST_OFFSET));
      last_refused = RESET_FIRST_OFFSET;
      first_answered = RESET_LAST_OFFSET;
      for (int i = 0; i < RESET_OFFSETS; i++) begin
        if (refusals[kind][i] > 0)
          last_refused = RESET_FIRST_OFFSET + i;
        if (refusals[kind][RESET_OFFSETS - 1 - i] < RESET_PASSES)
          first_answered = RESET_LAST_OFFSET - i;
      end
      $display("%s: pslverr with rst_n up to offset %0d, answered from offset %0d, %0d trials at each of offsets %0d to %0d",
               access_name(kind), last_refused, first_answered, RESET_PASSES, RESET_FIRST_OFFSET, RESET_LAST_OFFSET);
    end

    for (int w = 0; w < REFERENCE_WORDS; w++)
      expect_reference_word(w, "at the end of the run");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "abort";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.233;
    test_drive = clk_period / 10.0;
    stream_drive = clk_period / 5.0;
    apb_drive = PCLK_PERIOD_NS / 10.0;
    $display("test %s clk %0.3f ns pclk %0.3f ns", test_name, clk_period, PCLK_PERIOD_NS);

    // POWER-ON RESET
    #(reset_length() + 3.0 * PCLK_PERIOD_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checks_on = 1'b1;
    wait_pclk(6);

    case (test_name)
      "abort": test_abort();
      "apb_idle": test_apb_idle();
      "bist_edges": test_bist_edges();
      "record_ready": test_record_ready();
      "reset_stream": test_reset_stream();
      "rate72": test_rate72();
      "slow_rates": test_slow_rates();
      "reset_access": test_reset_access();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(10);
    finish_run();
  end

endmodule
