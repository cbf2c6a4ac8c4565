`timescale 1ns/1ps
module four_state_tb;

  // CLOCKS AND PORTS
  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b1;
  reg         presetn = 1'b1;
  wire        s_axis_tready;
  wire [63:0] corr_data;
  wire        corr_valid;
  wire        irq;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [3:0]  scan_out;
  wire [31:0] bist_dout;

  always #3.6165 clk = !clk;
  always #10.4165 pclk = !pclk;

  consett_sync dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (8'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .wake          (1'b0),
    .corr_data     (corr_data),
    .corr_valid    (corr_valid),
    .corr_ready    (1'b0),
    .irq           (irq),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (14'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .bist_en       (1'b0),
    .bist_men      (5'd0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_din      (32'd0),
    .bist_bm       (32'd0),
    .bist_dout     (bist_dout)
  );

  // RESETS
  // Both resets are held until the eleventh pclk edge (218 ns), longer than the specification's
  // minimum of 10 pclk and 29 clk periods (210 ns), and released apart from any clock edge
  localparam integer CHECK_FROM = 3;
  localparam integer CLK_CYCLES = 400;
  localparam integer PCLK_CYCLES = 150;

  integer failures = 0;
  reg     clk_done = 1'b0;
  reg     pclk_done = 1'b0;

  initial begin
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (11) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // CORE OUTPUTS
  // Checked mid-cycle from the third clk edge after rst_n rises. rst_n is taken at clk edges,
  // so the core's clear is released at the fourth edge and core_live rises at the fifth, and the
  // outputs are checked while the clear still holds them and from their first loads after it.
  integer clk_edge = 0;

  initial begin
    @(posedge rst_n);
    while (clk_edge < CLK_CYCLES) begin
      @(posedge clk);
      clk_edge = clk_edge + 1;
      @(negedge clk);
      if (clk_edge >= CHECK_FROM) begin
        check_core(clk_edge);
      end
    end
    clk_done = 1'b1;
  end

  task check_core(input integer edge_count);
    begin
      if (^s_axis_tready === 1'bx) report("s_axis_tready", "clk", edge_count, $sformatf("%b", s_axis_tready));
      if (^corr_valid === 1'bx) report("corr_valid", "clk", edge_count, $sformatf("%b", corr_valid));
      if (^irq === 1'bx) report("irq", "clk", edge_count, $sformatf("%b", irq));
      // scan_out is left out: it carries the chains' last flops, some of which hold data with no reset
      if (^corr_data === 1'bx) report("corr_data", "clk", edge_count, $sformatf("%b", corr_data));
      if (^bist_dout === 1'bx) report("bist_dout", "clk", edge_count, $sformatf("%b", bist_dout));
    end
  endtask

  // APB OUTPUTS
  // Checked from the third pclk edge after presetn rises, the first edge after its synchronizer
  // has released
  integer pclk_edge = 0;

  initial begin
    @(posedge presetn);
    while (pclk_edge < PCLK_CYCLES) begin
      @(posedge pclk);
      pclk_edge = pclk_edge + 1;
      @(negedge pclk);
      if (pclk_edge >= CHECK_FROM) begin
        if (^pready === 1'bx) report("pready", "pclk", pclk_edge, $sformatf("%b", pready));
        if (^pslverr === 1'bx) report("pslverr", "pclk", pclk_edge, $sformatf("%b", pslverr));
      end
    end
    pclk_done = 1'b1;
  end

  // Only the first cycle of each unknown output is printed
  reg [8*16-1:0] reported [0:15];
  integer        reported_count = 0;

  task report(input [8*16-1:0] name, input [8*4-1:0] clock, input integer edge_count, input string value);
    integer i;
    reg     seen;
    begin
      seen = 1'b0;
      for (i = 0; i < reported_count; i = i + 1) begin
        if (reported[i] == name) seen = 1'b1;
      end
      failures = failures + 1;
      if (!seen) begin
        reported[reported_count] = name;
        reported_count = reported_count + 1;
        $display("FAIL %0s is unknown (%0s) after %0s edge %0d from reset release", name, value, clock, edge_count);
      end
    end
  endtask

  // VERDICT
  initial begin
    wait (clk_done && pclk_done);
    if (failures == 0) begin
      $display("PASS no control output unknown from clk edge %0d to %0d and pclk edge %0d to %0d after reset release",
               CHECK_FROM, CLK_CYCLES, CHECK_FROM, PCLK_CYCLES);
    end else begin
      $display("FAIL %0d unknown samples on %0d outputs", failures, reported_count);
    end
    $finish;
  end

endmodule
