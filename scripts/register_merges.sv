module register_merges (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         search_abort,
  input  logic [127:0] bank_data,
  input  logic         block_arriving,
  input  logic         block_advancing,
  input  logic [1:0]   next_rotation,
  input  logic [31:0]  tap_data,
  input  logic         taps_arriving,
  input  logic         step_valid,
  input  logic         step_first,
  input  logic         step_last,
  input  logic [3:0]   step_shift_select,
  input  logic [15:0]  step_next_select,
  input  logic [3:0]   step_tail_select,
  input  logic [79:0]  tail_samples,
  input  logic [3:0]   hypothesis,
  input  logic [9:0]   phase,
  input  logic         twiddle_load,
  input  logic [25:0]  offset_sum,
  input  logic         accumulate,
  input  logic         negate,
  input  logic         first_segment,
  input  logic         search_start,
  input  logic [1:0]   search_kind,
  input  logic [3:0]   next_hypothesis,
  input  logic         result_valid,
  input  logic [17:0]  result_re,
  input  logic [17:0]  result_im,
  input  logic [3:0]   result_hypothesis,
  input  logic [11:0]  result_offset,
  input  logic [2:0]   result_index,
  input  logic [1:0]   result_kind,
  input  logic         result_final
);

  // UNITS
  // Every input is free and no output is read, so the lanes and the peak table fall away
  logic [79:0]  next_head;
  logic         sum_ready;
  logic [207:0] sums;

  cs_correlator u_correlator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .search_abort      (search_abort),
    .bank_data         (bank_data),
    .block_arriving    (block_arriving),
    .block_advancing   (block_advancing),
    .next_rotation     (next_rotation),
    .tap_data          (tap_data),
    .taps_arriving     (taps_arriving),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_shift_select (step_shift_select),
    .step_next_select  (step_next_select),
    .step_tail_select  (step_tail_select),
    .tail_samples      (tail_samples),
    .next_head         (next_head),
    .sum_ready         (sum_ready),
    .sums              (sums)
  );

  logic signed [17:0] total_re;
  logic signed [17:0] total_im;

  cs_comb_lane u_lane (
    .clk           (clk),
    .scan_en       (scan_en),
    .hypothesis    (hypothesis),
    .phase         (phase),
    .twiddle_load  (twiddle_load),
    .offset_sum    (offset_sum),
    .accumulate    (accumulate),
    .negate        (negate),
    .first_segment (first_segment),
    .total_re      (total_re),
    .total_im      (total_im)
  );

  logic         search_done;
  logic [383:0] best_metric;
  logic [191:0] best_offset;
  logic [383:0] second_metric;
  logic [191:0] second_offset;
  logic [23:0]  sec_a_metric;
  logic [2:0]   sec_a_index;
  logic [23:0]  sec_b_metric;
  logic [2:0]   sec_b_index;

  cs_peak #(
    .COMBINER_LANES (1)
  ) u_peak (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .search_kind       (search_kind),
    .search_abort      (search_abort),
    .search_done       (search_done),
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

  // LOADED FLAGS
  // The registers have no reset and start from any value, so each claim starts at the first
  // load that can establish it: the first clock edge for registers loaded on every edge, the
  // first edge of the register's gated clock otherwise, and for the previous-block pairs the
  // first step after a current-block load. No input is constrained.
  logic started = 1'b0;
  logic twiddle_loaded = 1'b0;
  logic product_from_twiddle = 1'b0;
  logic current_loaded = 1'b0;
  logic previous_loaded = 1'b0;
  logic tail_loaded = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (twiddle_load) begin
      twiddle_loaded <= 1'b1;
    end
    product_from_twiddle <= twiddle_loaded;
  end

  always_ff @(posedge u_correlator.current_clock) begin
    current_loaded <= 1'b1;
  end

  always_ff @(posedge u_correlator.step_clock) begin
    previous_loaded <= current_loaded;
    tail_loaded <= 1'b1;
  end

  // CORRELATOR PAIRS
  // Bit 0 of I + Q and of I - Q is I[0] XOR Q[0] in both
  for (genvar i = 0; i < 16; i++) begin : g_sample
    always_comb begin
      if (current_loaded) begin
        assert (u_correlator.current_pairs[10 * i] == u_correlator.current_pairs[10 * i + 5]);
      end
      if (previous_loaded) begin
        assert (u_correlator.previous_pairs[10 * i] == u_correlator.previous_pairs[10 * i + 5]);
      end
    end
  end

  for (genvar j = 0; j < 10; j++) begin : g_tail
    always_comb begin
      if (tail_loaded) begin
        assert (u_correlator.tail_pairs[10 * j] == u_correlator.tail_pairs[10 * j + 5]);
      end
    end
  end

  // TWIDDLE DIGITS
  // The top radix-4 digit of a 9-bit value is never two, which synthesis takes as a constant
  always_comb begin
    if (twiddle_loaded) begin
      assert (u_lane.cosine_digits.two[4] == 1'b0);
      assert (u_lane.sine_digits.two[4] == 1'b0);
    end
  end

  // PRODUCT ROWS
  // Bits 24 and 25 of each row are equal for any digits, and bit 23 joins them once the
  // digits come from the table
  always_comb begin
    if (started) begin
      assert (u_lane.product_re[24] == u_lane.product_re[25]);
      assert (u_lane.product_re[51] == u_lane.product_re[50]);
      assert (u_lane.product_im[24] == u_lane.product_im[25]);
      assert (u_lane.product_im[51] == u_lane.product_im[50]);
    end
    if (product_from_twiddle) begin
      assert (u_lane.product_re[23] == u_lane.product_re[25]);
      assert (u_lane.product_re[49] == u_lane.product_re[50]);
      assert (u_lane.product_im[23] == u_lane.product_im[25]);
      assert (u_lane.product_im[49] == u_lane.product_im[50]);
    end
  end

  // TAP WEIGHTS
  // Sixteen taps count to at most 16, so bit 5 of either weight is never set
  always_comb begin
    if (started) begin
      assert (u_correlator.weight_re[5] == 1'b0);
      assert (u_correlator.weight_im[5] == 1'b0);
    end
  end

  // PRODUCT CARRY ROWS
  // The three lowest bits of each carry row (bits 28..26) are never set
  always_comb begin
    if (started) begin
      assert (u_lane.product_re[26] == 1'b0);
      assert (u_lane.product_re[27] == 1'b0);
      assert (u_lane.product_re[28] == 1'b0);
      assert (u_lane.product_im[26] == 1'b0);
      assert (u_lane.product_im[27] == 1'b0);
      assert (u_lane.product_im[28] == 1'b0);
    end
  end

  // TWIDDLE PHASE
  // The phase step's bit 0 reaches the table index through the rounding alone, which adds 2 and
  // keeps bits 9..2, so no reader depends on it
  always_comb begin
    assert (u_lane.twiddle_index == 8'(({u_lane.phase_step[9:1], 1'b0} + 10'd2) >> 2));  // unread: u_lane.phase_step[0]
  end

  // METRIC ROWS
  // Each square is at most 2^22, so neither row reaches bit 23, and the carry row's two lowest
  // bits are never set
  always_comb begin
    if (started) begin
      assert (u_peak.metric_carry[0][0] == 1'b0);
      assert (u_peak.metric_carry[0][1] == 1'b0);
      assert (u_peak.metric_carry[0][23] == 1'b0);
      assert (u_peak.metric_sum[0][23] == 1'b0);
    end
  end

endmodule
