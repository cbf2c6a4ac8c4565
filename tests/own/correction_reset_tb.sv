// Core reset in each cycle before a record, each followed by a search whose record is checked.
module correction_reset_tb;
  import consett_sync_tb_pkg::*;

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

  // The record's last cycles are swept from this many cycles before corr_valid
  localparam int SWEEP_CYCLES = 48;

  // rst_n is taken at clk edges and reaches the core's clear at the fourth edge after it falls
  localparam int CLEAR_EDGES = 4;

  real   clk_period = 7.233;
  int    error_count = 0;
  string case_name = "small";

  task automatic fail(string message);
    error_count = error_count + 1;
    $display("ERROR %s", message);
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #50ms;
    fail("watchdog");
    $display("BENCH FAIL watchdog: %0d errors", error_count);
    $finish;
  end

  task automatic next_clk();
    @(posedge clk);
    #0.5;
  endtask

  task automatic next_pclk();
    @(posedge pclk);
    #1.0;
  endtask

  // CASE FILES
  logic [31:0] config_words [0:2047];
  logic [8:0]  stream_samples [0:8191];
  logic [31:0] expected [0:71];
  int          config_pairs;

  task automatic load_case();
    void'($value$plusargs("case=%s", case_name));
    for (int i = 0; i < 2048; i++) begin
      config_words[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < 8192; i++) begin
      stream_samples[i] = 9'h100;
    end
    $readmemh({"tests/cases/", case_name, "/config.mem"}, config_words);
    $readmemh({"tests/cases/", case_name, "/stream.mem"}, stream_samples);
    $readmemh({"tests/cases/", case_name, "/expected.mem"}, expected);
    config_pairs = -1;
    for (int i = 0; i + 1 < 2048; i += 2) begin
      if (config_pairs < 0 && config_words[i] == 32'h0000_FFFF) begin
        config_pairs = i / 2;
      end
    end
    if (config_pairs < 0 || stream_samples[CAPTURE_SAMPLES - 1][8]) begin
      fail($sformatf("case %s is missing or short", case_name));
    end
  endtask

  // APB
  task automatic apb_access(bit write, logic [13:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output bit error);
    int cycles;
    next_pclk();
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    next_pclk();
    penable = 1'b1;
    cycles = 0;
    do begin
      @(negedge pclk);
      cycles = cycles + 1;
    end while (pready !== 1'b1 && cycles < 64);
    rdata = prdata;
    error = pslverr === 1'b1;
    if (cycles >= 64) begin
      fail($sformatf("no pready at 0x%04h", address));
    end
    next_pclk();
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) begin
      fail($sformatf("write to 0x%04h refused", address));
    end
  endtask

  // Configuration registers are cleared by rst_n, so every search programs the case again
  task automatic program_case();
    for (int i = 0; i < config_pairs; i++) begin
      write_register(config_words[2 * i][13:0], config_words[2 * i + 1]);
    end
  endtask

  // corr_valid is watched until the clear has landed
  task automatic reset_core();
    rst_n = 1'b0;
    fork
      #(RESET_CLK_PERIODS * clk_period + RESET_PCLK_PERIODS * PCLK_PERIOD_NS);
      repeat (CLEAR_EDGES + 1) begin
        next_clk();
        if (corr_valid !== 1'b0) begin
          fail("record after the fall of rst_n");
        end
      end
    join
    rst_n = 1'b1;
    repeat (RST_N_ACCEPTED_EDGE + 2) next_pclk();
  endtask

  // SEARCH
  // One beat a cycle from the START write's pready. With reset_after above 0 rst_n falls that
  // many cycles after the last capture beat, and no record may follow.
  longint record_cycle;

  task automatic search(longint reset_after);
    longint cycles;
    bit     record_seen;
    program_case();
    write_register(ADDR_COMMAND, COMMAND_START);
    next_clk();
    for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = stream_samples[n][7:0];
      next_clk();
    end
    s_axis_tvalid = 1'b0;

    cycles = 0;
    record_seen = 1'b0;
    while (!record_seen && cycles < 200000 && (reset_after == 0 || cycles < reset_after)) begin
      cycles = cycles + 1;
      next_clk();
      record_seen = corr_valid === 1'b1;
    end

    if (reset_after == 0) begin
      record_cycle = cycles;
      if (!record_seen) begin
        fail("no record");
      end else if (corr_data !== {expected[0], expected[1]}) begin
        fail($sformatf("record %016h, expected %08h%08h", corr_data, expected[0], expected[1]));
      end
      corr_ready = 1'b1;
      next_clk();
      corr_ready = 1'b0;
    end else begin
      if (record_seen) begin
        fail($sformatf("record before the reset %0d cycles after the capture", reset_after));
      end
      reset_core();
    end
  endtask

  // SWEEP
  initial begin
    load_case();
    #(RESET_CLK_PERIODS * clk_period + RESET_PCLK_PERIODS * PCLK_PERIOD_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (PRESETN_ACCEPTED_EDGE + 2) next_pclk();

    search(0);
    $display("record %0d cycles after the capture", record_cycle);
    // The clear lands d cycles before the record, CLEAR_EDGES after the fall of rst_n
    for (longint d = SWEEP_CYCLES; d >= 1 && error_count == 0; d--) begin
      search(record_cycle - d - CLEAR_EDGES);
      search(0);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
