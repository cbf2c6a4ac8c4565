module peak_equivalence #(
  parameter int COMBINER_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         search_start,
  input  logic [1:0]   search_kind,
  input  logic         search_abort,
  input  logic         step_valid,
  input  logic         step_last,
  input  logic [3:0]   tag_segment,
  input  logic         tag_cover,
  input  logic [3:0]   tag_hypothesis,
  input  logic         tag_single,
  input  logic         tag_first_segment,
  input  logic         tag_last_segment,
  input  logic [11:0]  tag_offset,
  input  logic [1:0]   tag_kind,
  input  logic         tag_final,
  input  logic [109:0] seg_phase,
  input  logic         sum_ready,
  input  logic [207:0] sums
);

  localparam int F = COMBINER_LANES;

  // COMBINER
  // Both trackers take the current combiner, whose outputs the frozen combiner's are proved
  // equal to apart from next_hypothesis
  logic [F-1:0]    result_valid;
  logic [18*F-1:0] result_re;
  logic [18*F-1:0] result_im;
  logic [4*F-1:0]  result_hypothesis;
  logic [11:0]     result_offset;
  logic [2:0]      result_index;
  logic [1:0]      result_kind;
  logic            result_final;
  logic [4*F-1:0]  next_hypothesis;

  cs_combiner #(
    .COMBINER_LANES (F)
  ) u_combiner (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .search_abort      (search_abort),
    .step_valid        (step_valid),
    .step_last         (step_last),
    .tag_segment       (tag_segment),
    .tag_cover         (tag_cover),
    .tag_hypothesis    (tag_hypothesis),
    .tag_single        (tag_single),
    .tag_first_segment (tag_first_segment),
    .tag_last_segment  (tag_last_segment),
    .tag_offset        (tag_offset),
    .tag_kind          (tag_kind),
    .tag_final         (tag_final),
    .seg_phase         (seg_phase),
    .sum_ready         (sum_ready),
    .sums              (sums),
    .result_valid      (result_valid),
    .result_re         (result_re),
    .result_im         (result_im),
    .result_hypothesis (result_hypothesis),
    .result_offset     (result_offset),
    .result_index      (result_index),
    .result_kind       (result_kind),
    .result_final      (result_final),
    .next_hypothesis   (next_hypothesis)
  );

  // PEAK TRACKERS
  logic         frozen_done;
  logic [383:0] frozen_best_metric;
  logic [191:0] frozen_best_offset;
  logic [383:0] frozen_second_metric;
  logic [191:0] frozen_second_offset;
  logic [23:0]  frozen_sec_a_metric;
  logic [2:0]   frozen_sec_a_index;
  logic [23:0]  frozen_sec_b_metric;
  logic [2:0]   frozen_sec_b_index;
  logic         done;
  logic [383:0] best_metric;
  logic [191:0] best_offset;
  logic [383:0] second_metric;
  logic [191:0] second_offset;
  logic [23:0]  sec_a_metric;
  logic [2:0]   sec_a_index;
  logic [23:0]  sec_b_metric;
  logic [2:0]   sec_b_index;

  cs_peak_frozen #(
    .COMBINER_LANES (F)
  ) u_frozen (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .search_kind       (search_kind),
    .search_abort      (search_abort),
    .search_done       (frozen_done),
    .result_valid      (result_valid),
    .result_re         (result_re),
    .result_im         (result_im),
    .result_hypothesis (result_hypothesis),
    .result_offset     (result_offset),
    .result_index      (result_index),
    .result_kind       (result_kind),
    .result_final      (result_final),
    .best_metric       (frozen_best_metric),
    .best_offset       (frozen_best_offset),
    .second_metric     (frozen_second_metric),
    .second_offset     (frozen_second_offset),
    .sec_a_metric      (frozen_sec_a_metric),
    .sec_a_index       (frozen_sec_a_index),
    .sec_b_metric      (frozen_sec_b_metric),
    .sec_b_index       (frozen_sec_b_index)
  );

  cs_peak #(
    .COMBINER_LANES (F)
  ) u_peak (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .search_kind       (search_kind),
    .search_abort      (search_abort),
    .search_done       (done),
    .next_hypothesis   (next_hypothesis),
    .result_valid      (result_valid),
    .result_re         (result_re),
    .result_im         (result_im),
    .result_hypothesis (result_hypothesis),
    .result_offset     (result_offset),
    .result_index      (result_index),
    .result_kind       (result_kind),
    .result_final      (result_final),
    .best_metric       (best_metric),
    .best_offset       (best_offset),
    .second_metric     (second_metric),
    .second_offset     (second_offset),
    .sec_a_metric      (sec_a_metric),
    .sec_a_index       (sec_a_index),
    .sec_b_metric      (sec_b_metric),
    .sec_b_index       (sec_b_index)
  );

  // RESET
  // Reset is held over the first two clock edges, which load every register without a reset
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
  end

  // OUTPUTS
  // Every register but the held copies is equal from the first edge, and the held copies from
  // the second, when they have read through the select registered at the first
  always_comb begin
    if (edges != 2'd0) begin
      assert (done == frozen_done);
      assert (best_metric == frozen_best_metric);
      assert (best_offset == frozen_best_offset);
      assert (second_metric == frozen_second_metric);
      assert (second_offset == frozen_second_offset);
      assert (sec_a_metric == frozen_sec_a_metric);
      assert (sec_a_index == frozen_sec_a_index);
      assert (sec_b_metric == frozen_sec_b_metric);
      assert (sec_b_index == frozen_sec_b_index);
    end
  end

  // SHARED REGISTERS
  always_comb begin
    if (edges != 2'd0) begin
      assert (u_peak.c4_valid == u_frozen.c4_valid);
      assert (u_peak.c4_offset == u_frozen.c4_offset);
      assert (u_peak.c4_index == u_frozen.c4_index);
      assert (u_peak.c4_kind == u_frozen.c4_kind);
      assert (u_peak.c4_final == u_frozen.c4_final);
      assert (u_peak.c4_write == u_frozen.c4_write);
      assert (u_peak.clearing == u_frozen.clearing);
      assert (u_peak.clearing_a == u_frozen.clearing_a);
      assert (u_peak.clearing_b == u_frozen.clearing_b);
    end
  end

  for (genvar l = 0; l < F; l++) begin : g_lane
    always_comb begin
      if (edges != 2'd0) begin
        assert (u_peak.metric_sum[l] == u_frozen.metric_sum[l]);
        assert (u_peak.metric_carry[l] == u_frozen.metric_carry[l]);
      end
      if (edges == 2'd2) begin
        assert (u_peak.held[l] == u_frozen.held[l]);
      end
    end
  end

  for (genvar h = 0; h < 16; h++) begin : g_entry
    always_comb begin
      if (edges != 2'd0) begin
        assert (u_peak.entry[h] == u_frozen.entry[h]);
        assert (u_peak.g_entry[h].u_best_gate.u_cell.enable_latched
                == u_frozen.g_entry[h].u_best_gate.u_cell.enable_latched);
        assert (u_peak.g_entry[h].u_second_gate.u_cell.enable_latched
                == u_frozen.g_entry[h].u_second_gate.u_cell.enable_latched);
      end
    end
  end

  // SELECT AND BYPASS
  // The registered select is the frozen decode of the C3 hypothesis, and the bypass flag is the
  // frozen compare with stage C4
  for (genvar h = 0; h < 16; h++) begin : g_select
    always_comb begin
      if (edges != 2'd0) begin
        assert (u_peak.entry_select[h] == (result_hypothesis[4 * (h % F) +: 4] == 4'(h)));
      end
    end
  end

  for (genvar l = 0; l < F; l++) begin : g_bypass
    always_comb begin
      if (edges != 2'd0) begin
        assert (u_peak.bypass[l] == (u_frozen.c4_valid[l] && u_frozen.c4_kind == 2'd0
                                     && u_frozen.c4_hypothesis[l] == result_hypothesis[4 * l +: 4]));
      end
    end
  end

endmodule
