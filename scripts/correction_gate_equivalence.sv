module correction_gate_equivalence (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [383:0] best_metric,
  input  logic [191:0] best_offset,
  input  logic [3:0]   seg_count,
  input  logic [11:0]  nominal,
  input  logic         select_start,
  input  logic         finish_start,
  input  logic         sec_done,
  input  logic         sec_skipped,
  input  logic [23:0]  sec_a_metric,
  input  logic [2:0]   sec_a_index,
  input  logic [23:0]  sec_b_metric,
  input  logic [2:0]   sec_b_index,
  input  logic         corr_ready
);

  // CORRECTION UNITS
  logic        frozen_select_done;
  logic [3:0]  frozen_best_hypothesis;
  logic [11:0] frozen_peak_offset;
  logic        frozen_finish_done;
  logic [63:0] frozen_corr_data;
  logic        frozen_corr_valid;
  logic [63:0] frozen_result;
  logic        select_done;
  logic [3:0]  best_hypothesis;
  logic [11:0] peak_offset;
  logic        finish_done;
  logic [63:0] corr_data;
  logic        corr_valid;
  logic [63:0] result;

  cs_correction_frozen u_frozen (
    .clk             (clk),
    .rst_n           (rst_n),
    .best_metric     (best_metric),
    .best_offset     (best_offset),
    .seg_count       (seg_count),
    .nominal         (nominal),
    .select_start    (select_start),
    .select_done     (frozen_select_done),
    .best_hypothesis (frozen_best_hypothesis),
    .peak_offset     (frozen_peak_offset),
    .finish_start    (finish_start),
    .sec_done        (sec_done),
    .sec_skipped     (sec_skipped),
    .sec_a_metric    (sec_a_metric),
    .sec_a_index     (sec_a_index),
    .sec_b_metric    (sec_b_metric),
    .sec_b_index     (sec_b_index),
    .finish_done     (frozen_finish_done),
    .corr_data       (frozen_corr_data),
    .corr_valid      (frozen_corr_valid),
    .corr_ready      (corr_ready),
    .result          (frozen_result)
  );

  // live is held high, since the frozen unit has no such input. In the top it is low only
  // from one edge before the core reset to one edge after its release, where corr_valid
  // loads the 0 that the reset gives it.
  cs_correction u_correction (
    .clk             (clk),
    .rst_n           (rst_n),
    .live            (1'b1),
    .scan_en         (scan_en),
    .best_metric     (best_metric),
    .best_offset     (best_offset),
    .seg_count       (seg_count),
    .nominal         (nominal),
    .select_start    (select_start),
    .select_done     (select_done),
    .best_hypothesis (best_hypothesis),
    .peak_offset     (peak_offset),
    .finish_start    (finish_start),
    .sec_done        (sec_done),
    .sec_skipped     (sec_skipped),
    .sec_a_metric    (sec_a_metric),
    .sec_a_index     (sec_a_index),
    .sec_b_metric    (sec_b_metric),
    .sec_b_index     (sec_b_index),
    .finish_done     (finish_done),
    .corr_data       (corr_data),
    .corr_valid      (corr_valid),
    .corr_ready      (corr_ready),
    .result          (result)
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

  // OUTPUTS
  // Every input is free, the starts included, so the proof does not rest on the sequencer
  // holding them
  always_comb begin
    assert (select_done == frozen_select_done);
    assert (best_hypothesis == frozen_best_hypothesis);
    assert (peak_offset == frozen_peak_offset);
    assert (finish_done == frozen_finish_done);
    assert (corr_data == frozen_corr_data);
    assert (corr_valid == frozen_corr_valid);
    assert (result == frozen_result);
  end

  // HELD STATE
  // Each register group without a reset is compared once the frozen unit has loaded it, and
  // every step that reads a group must come after its load. These facts, with the phase
  // decodes below, make the comparison inductive.
  logic candidate_loaded = 1'b0;
  logic sum_loaded = 1'b0;
  logic remainder_loaded = 1'b0;
  logic divisor_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (u_frozen.reading) begin
      candidate_loaded <= 1'b1;
    end
    if (u_frozen.plus_phase || u_frozen.numerator_load) begin
      sum_loaded <= 1'b1;
    end
    if (u_frozen.numerator_load || u_frozen.denominator_phase || u_frozen.split_load || u_frozen.stepping) begin
      remainder_loaded <= 1'b1;
    end
    if (u_frozen.denominator_phase || u_frozen.split_load) begin
      divisor_loaded <= 1'b1;
    end
  end

  // PHASE
  // The frozen unit's phase encoding
  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_SCAN = 4'd1;
  localparam logic [3:0] PHASE_SCAN_END = 4'd2;
  localparam logic [3:0] PHASE_PLUS = 4'd5;
  localparam logic [3:0] PHASE_ZERO = 4'd6;
  localparam logic [3:0] PHASE_DENOMINATOR = 4'd7;
  localparam logic [3:0] PHASE_FREQUENCY = 4'd8;
  localparam logic [3:0] PHASE_SELECTED = 4'd9;
  localparam logic [3:0] PHASE_SPLIT_LOAD = 4'd10;
  localparam logic [3:0] PHASE_SPLIT = 4'd11;
  localparam logic [3:0] PHASE_RECORD = 4'd12;

  always_comb begin
    assert (u_correction.phase == u_frozen.phase);
    assert (u_correction.numerator_load == u_frozen.numerator_load);
    assert (u_correction.split_load == u_frozen.split_load);
    assert (u_correction.stepping == u_frozen.stepping);
    assert (u_correction.reading == u_frozen.reading);
    assert (u_correction.comparing == u_frozen.comparing);
    assert (u_correction.plus_phase == u_frozen.plus_phase);
    assert (u_correction.denominator_phase == u_frozen.denominator_phase);
    assert (u_frozen.reading == (u_frozen.phase != PHASE_IDLE));
    assert (u_frozen.plus_phase == (u_frozen.phase == PHASE_PLUS));
    assert (u_frozen.numerator_load == (u_frozen.phase == PHASE_ZERO));
    assert (u_frozen.denominator_phase == (u_frozen.phase == PHASE_DENOMINATOR));
    assert (u_frozen.split_load == (u_frozen.phase == PHASE_SPLIT_LOAD));
    assert (u_frozen.stepping == (u_frozen.phase == PHASE_FREQUENCY || u_frozen.phase == PHASE_SPLIT));
    assert (u_frozen.select_done == (u_frozen.phase == PHASE_SELECTED));
    if (u_frozen.comparing) begin
      assert (u_frozen.phase == PHASE_SCAN || u_frozen.phase == PHASE_SCAN_END);
    end
  end

  // SCAN AND DIVIDER
  always_comb begin
    assert (u_correction.quality == u_frozen.quality);
    assert (u_correction.numerator_negative == u_frozen.numerator_negative);
    assert (u_correction.frequency_flat == u_frozen.frequency_flat);
    assert (u_correction.interpolation == u_frozen.interpolation);
    if (u_frozen.reading) begin
      assert (u_correction.read_index == u_frozen.read_index);
      assert (u_correction.scan_metric == u_frozen.scan_metric);
    end
    if (candidate_loaded) begin
      assert (u_correction.candidate == u_frozen.candidate);
      assert (u_correction.candidate_index == u_frozen.candidate_index);
    end
    if (sum_loaded) begin
      assert (u_correction.outer_sum == u_frozen.outer_sum);
    end
    if (remainder_loaded) begin
      assert (u_correction.remainder == u_frozen.remainder);
    end
    if (divisor_loaded) begin
      assert (u_correction.divisor == u_frozen.divisor);
      assert (u_correction.quotient == u_frozen.quotient);
      assert (u_correction.step_count == u_frozen.step_count);
    end
    if (u_frozen.comparing || u_frozen.plus_phase || u_frozen.numerator_load || u_frozen.denominator_phase) begin
      assert (candidate_loaded);
    end
    if (u_frozen.numerator_load || u_frozen.denominator_phase) begin
      assert (sum_loaded);
    end
    if (u_frozen.denominator_phase || u_frozen.stepping || u_frozen.phase == PHASE_RECORD) begin
      assert (remainder_loaded);
    end
    if (u_frozen.stepping || u_frozen.select_done || u_frozen.phase == PHASE_RECORD) begin
      assert (divisor_loaded);
    end
  end

endmodule
