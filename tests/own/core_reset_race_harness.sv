// Resets, APB bridge, registers, BIST switch and reference store as the top level wires them, the rest of the core idle.
module core_reset_race_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [13:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        core_request    // rises at the edge at which the core takes an access
);

  // RESETS
  logic core_rst_n;
  logic core_live;
  logic apb_rst_n;

  cs_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n),
    .live      (core_live)
  );

  cs_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n),
    .live      ()
  );

  // APB BRIDGE
  logic [13:0] core_address;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_error;

  cs_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_live    (core_live),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .core_request (core_request),
    .core_address (core_address),
    .core_write   (core_write),
    .core_wdata   (core_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .core_error   (core_error)
  );

  // REGISTERS
  // Status and results as an idle block after reset has them
  logic        ref_request;
  logic        ref_write;
  logic [7:0]  ref_address;
  logic [31:0] ref_wdata;
  logic        ref_done;
  logic [31:0] ref_rdata;
  logic        bist_active;

  cs_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .live               (core_live),
    .scan_en            (1'b0),
    .core_request       (core_request),
    .core_address       (core_address),
    .core_write         (core_write),
    .core_wdata         (core_wdata),
    .core_done          (core_done),
    .core_rdata         (core_rdata),
    .core_error         (core_error),
    .ref_request        (ref_request),
    .ref_write          (ref_write),
    .ref_address        (ref_address),
    .ref_wdata          (ref_wdata),
    .ref_done           (ref_done),
    .ref_rdata          (ref_rdata),
    .arm                (),
    .sec_enable         (),
    .per_segment_taps   (),
    .irq_enable         (),
    .seg_count          (),
    .cover_code         (),
    .base               (),
    .groups             (),
    .nominal            (),
    .sec_distance       (),
    .seg_start          (),
    .seg_phase          (),
    .start_command      (),
    .abort_command      (),
    .busy               (1'b0),
    .state              (3'd0),
    .arm_clear          (1'b0),
    .done_event         (1'b0),
    .bist_abort_event   (1'b0),
    .wake_ignored_event (1'b0),
    .config_error_event (1'b0),
    .record_pending     (1'b0),
    .bist_active        (bist_active),
    .sample_count       (17'd0),
    .result             (64'd0),
    .sec_a_metric       (24'd0),
    .sec_a_index        (3'd0),
    .sec_b_metric       (24'd0),
    .sec_b_index        (3'd0),
    .best_metric        (384'd0),
    .best_offset        (192'd0),
    .second_metric      (384'd0),
    .second_offset      (192'd0),
    .irq                ()
  );

  // BIST
  // The BIST ports idle, as in functional use
  logic        mem_bist_en;
  logic        mem_quiet;
  logic        memory_quiet;
  logic [4:0]  mem_bist_men;
  logic        mem_bist_wen;
  logic        mem_bist_ren;
  logic [7:0]  mem_bist_addr;
  logic [31:0] mem_bist_din;
  logic [31:0] mem_bist_bm;
  logic [31:0] tap_data;

  cs_bist u_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .bist_en       (1'b0),
    .bist_men      (5'd0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_din      (32'd0),
    .bist_bm       (32'd0),
    .bist_dout     (),
    .mem_bist_en   (mem_bist_en),
    .mem_quiet     (mem_quiet),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm),
    .mem_dout      ({tap_data, 128'd0}),
    .bist_active   (bist_active),
    .bist_rise     ()
  );

  assign memory_quiet = mem_quiet || !core_live;

  // REFERENCE STORE
  // No search runs, so the window's tap reads stay off at their reset address
  cs_ref_store u_ref_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .ref_request   (ref_request),
    .ref_write     (ref_write),
    .ref_address   (ref_address),
    .ref_wdata     (ref_wdata),
    .ref_done      (ref_done),
    .ref_rdata     (ref_rdata),
    .tap_read      (1'b0),
    .tap_address   (8'd0),
    .tap_data      (tap_data),
    .mem_bist_en   (mem_bist_en),
    .mem_quiet     (memory_quiet),
    .mem_bist_men  (mem_bist_men[4]),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm)
  );

endmodule
