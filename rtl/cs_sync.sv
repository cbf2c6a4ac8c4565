// Synchronizer of two or four flops for one level signal.
module cs_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int   STAGES = 2          // 2 or 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_1 <= d;
      stage_2 <= stage_1;
    end
  end

  // Two more stages only delay the output, for ordering against another synchronizer
  if (STAGES == 4) begin : gen_delay
    logic stage_3;
    logic stage_4;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_3 <= RESET_VALUE;
        stage_4 <= RESET_VALUE;
      end else begin
        stage_3 <= stage_2;
        stage_4 <= stage_3;
      end
    end

    assign q = stage_4;
  end else begin : gen_plain
    assign q = stage_2;
  end

endmodule
