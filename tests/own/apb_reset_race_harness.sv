// APB bridge and reset synchronizers as the top level wires them, with a core that answers in the next cycle.
module apb_reset_race_harness (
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

  output logic        core_request,
  output logic        write_performed,  // the write takes effect at this clk edge
  output logic [13:0] write_address,
  output logic [31:0] write_data
);

  logic        core_rst_n;
  logic        core_live;
  logic        apb_rst_n;
  logic [13:0] core_address;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic [31:0] registers [2];

  // RESETS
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
    .core_error   (1'b0)
  );

  // CORE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= core_request;
    end
  end

  // Written at the edge that ends the done cycle, as the core's registers are
  always_ff @(posedge clk) begin
    if (core_done && core_write) begin
      registers[core_address[2]] <= core_wdata;
    end
  end

  assign core_rdata = registers[core_address[2]];

  assign write_performed = core_done && core_write;
  assign write_address = core_address;
  assign write_data = core_wdata;

endmodule
