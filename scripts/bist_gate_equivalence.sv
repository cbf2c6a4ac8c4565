module bist_gate_equivalence (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_en,
  input  logic [4:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [31:0]  bist_bm,
  input  logic [159:0] mem_dout
);

  // BIST UNITS
  logic [31:0] frozen_dout;
  logic        frozen_mem_bist_en;
  logic        frozen_mem_quiet;
  logic [4:0]  frozen_mem_bist_men;
  logic        frozen_mem_bist_wen;
  logic        frozen_mem_bist_ren;
  logic [7:0]  frozen_mem_bist_addr;
  logic [31:0] frozen_mem_bist_din;
  logic [31:0] frozen_mem_bist_bm;
  logic        frozen_bist_active;
  logic        frozen_bist_rise;
  logic [31:0] dout;
  logic        mem_bist_en;
  logic        mem_quiet;
  logic [4:0]  mem_bist_men;
  logic        mem_bist_wen;
  logic        mem_bist_ren;
  logic [7:0]  mem_bist_addr;
  logic [31:0] mem_bist_din;
  logic [31:0] mem_bist_bm;
  logic        bist_active;
  logic        bist_rise;

  cs_bist_frozen u_frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (frozen_dout),
    .mem_bist_en   (frozen_mem_bist_en),
    .mem_quiet     (frozen_mem_quiet),
    .mem_bist_men  (frozen_mem_bist_men),
    .mem_bist_wen  (frozen_mem_bist_wen),
    .mem_bist_ren  (frozen_mem_bist_ren),
    .mem_bist_addr (frozen_mem_bist_addr),
    .mem_bist_din  (frozen_mem_bist_din),
    .mem_bist_bm   (frozen_mem_bist_bm),
    .mem_dout      (mem_dout),
    .bist_active   (frozen_bist_active),
    .bist_rise     (frozen_bist_rise)
  );

  cs_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (dout),
    .mem_bist_en   (mem_bist_en),
    .mem_quiet     (mem_quiet),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm),
    .mem_dout      (mem_dout),
    .bist_active   (bist_active),
    .bist_rise     (bist_rise)
  );

  // RESET
  // Reset is low at the first clock edge and free after it; the registers without a reset start
  // arbitrary, each copy on its own
  logic edges = 1'b0;

  always_ff @(posedge clk) begin
    edges <= 1'b1;
  end

  always_comb begin
    if (!edges) begin
      assume (!rst_n);
    end
  end

  // BIST MODE
  // A request reaches the memories a cycle after the ports, and its data reaches bist_dout two
  // cycles after that, so bist_dout is compared where A_BIST_EN was high two cycles earlier
  logic [1:0] bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= '0;
    end else begin
      bist_mode <= {bist_mode[0], frozen_mem_bist_en};
    end
  end

  // OUTPUTS
  always_comb begin
    assert (mem_bist_en == frozen_mem_bist_en);
    assert (mem_quiet == frozen_mem_quiet);
    assert (bist_active == frozen_bist_active);
    assert (bist_rise == frozen_bist_rise);
    if (frozen_bist_active) begin
      assert (mem_bist_men == frozen_mem_bist_men);
      assert (mem_bist_wen == frozen_mem_bist_wen);
      assert (mem_bist_ren == frozen_mem_bist_ren);
      assert (mem_bist_addr == frozen_mem_bist_addr);
      assert (mem_bist_din == frozen_mem_bist_din);
      assert (mem_bist_bm == frozen_mem_bist_bm);
    end
    if (bist_mode[1]) begin
      assert (dout == frozen_dout);
    end
  end

endmodule
