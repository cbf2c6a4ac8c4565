// BIST port registers and memory switch-over.
module cs_bist (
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
  output logic [31:0]  bist_dout,

  output logic         mem_bist_en,   // A_BIST_EN of every memory
  output logic         mem_quiet,     // every enable low around a switch
  output logic [4:0]   mem_bist_men,
  output logic         mem_bist_wen,
  output logic         mem_bist_ren,
  output logic [7:0]   mem_bist_addr,
  output logic [31:0]  mem_bist_din,
  output logic [31:0]  mem_bist_bm,
  input  logic [159:0] mem_dout,      // banks 0 to 3, then the reference store

  output logic         bist_active,   // BIST on or switching
  output logic         bist_rise      // one cycle
);

  logic       enable_port;            // bist_en, first register
  logic [4:0] read_select;
  logic [31:0] read_data;
  logic       port_clock;

  // ENABLE
  // mem_quiet is high in the cycle before and the cycle after mem_bist_en
  // changes, from the same registers one stage earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_port <= 1'b0;
      mem_bist_en <= 1'b0;
      mem_quiet <= 1'b0;
      bist_active <= 1'b0;
      bist_rise <= 1'b0;
    end else begin
      enable_port <= bist_en;
      mem_bist_en <= enable_port;
      mem_quiet <= (bist_en != enable_port) || (enable_port != mem_bist_en);
      bist_active <= bist_en || enable_port || mem_bist_en;
      bist_rise <= bist_en && !enable_port;
    end
  end

  // ACCESS
  // The port and read-data registers are clocked from bist_en rising until
  // bist_active falls, so that the last requests and their read data still
  // pass while bist_en falling reaches the memories, and during reset, as in
  // the correction unit.
  cs_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (bist_en || bist_active || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_men <= '0;
      mem_bist_wen <= 1'b0;
      mem_bist_ren <= 1'b0;
      read_select <= '0;
    end else begin
      mem_bist_men <= bist_men;
      mem_bist_wen <= bist_wen;
      mem_bist_ren <= bist_ren;
      read_select <= mem_bist_men;
    end
  end

  always_ff @(posedge port_clock) begin
    mem_bist_addr <= bist_addr;
    mem_bist_din <= bist_din;
    mem_bist_bm <= bist_bm;
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    for (int i = 0; i < 5; i++) begin
      if (read_select[i]) begin
        read_data = read_data | mem_dout[32*i +: 32];
      end
    end
  end

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= read_data;
    end
  end

endmodule
