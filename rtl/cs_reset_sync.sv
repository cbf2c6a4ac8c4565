// Reset synchronizer. SYNC_ASSERT = 0: asserted at once and released after two edges.
// SYNC_ASSERT = 1: the reset port is taken as data, so every output changes only at a clk edge.
module cs_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,   // clears the domain's registers
  output logic live         // high while the domain may act: memory enables, answers, outputs
);

  logic stage_1;
  logic stage_2;
  logic stage_3;             // SYNC_ASSERT only
  logic stage_4;             // SYNC_ASSERT only
  logic live_q;              // SYNC_ASSERT only

  if (SYNC_ASSERT) begin : gen_sync_assert
    // A two-flop synchronizer (stage_1, stage_2) and two delay stages. live falls one edge
    // before the clear and rises one edge after its release, and stays low for at least
    // one edge on each side of any clear, however short the pulse at the port, so the
    // registers that the clear reaches late in a cycle are masked wherever they would
    // change a memory, an answer or an output.
    always_ff @(posedge clk) begin
      stage_1 <= rst_n_in;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
      stage_4 <= stage_3;
      live_q <= stage_2 && stage_3 && stage_4;
    end

    // Scan controls every reset from the port, so test mode bypasses the flops
    assign rst_n_out = test_mode ? rst_n_in : stage_4;
    assign live = test_mode ? rst_n_in : live_q;
  end else begin : gen_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage_1 <= 1'b0;
        stage_2 <= 1'b0;
      end else begin
        stage_1 <= 1'b1;
        stage_2 <= stage_1;
      end
    end

    // Scan controls every reset from the port, so test mode bypasses the flops
    assign {stage_3, stage_4, live_q} = '0;
    assign rst_n_out = test_mode ? rst_n_in : stage_2;
    assign live = rst_n_out;
  end

endmodule
