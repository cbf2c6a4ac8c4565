// Hypothesis combiner: twiddle and cover sequencer and F combiner lanes.
module cs_combiner #(
  parameter int COMBINER_LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         search_abort,

  // SEGMENT TAGS FROM THE READ SCHEDULE
  input  logic                         step_valid,
  input  logic                         step_last,
  input  logic [3:0]                   tag_segment,
  input  logic                         tag_cover,
  input  logic [3:0]                   tag_hypothesis,
  input  logic                         tag_single,
  input  logic                         tag_first_segment,
  input  logic                         tag_last_segment,
  input  logic [11:0]                  tag_offset,
  input  logic [1:0]                   tag_kind,
  input  logic                         tag_final,
  input  logic [109:0]                 seg_phase,

  // SEGMENT SUMS
  input  logic                         sum_ready,
  input  logic [207:0]                 sums,

  // OFFSET SUMS, PEAK STAGE C3
  output logic [COMBINER_LANES-1:0]    result_valid,
  output logic [18*COMBINER_LANES-1:0] result_re,
  output logic [18*COMBINER_LANES-1:0] result_im,
  output logic [4*COMBINER_LANES-1:0]  result_hypothesis,
  output logic [11:0]                  result_offset,
  output logic [2:0]                   result_index,
  output logic [1:0]                   result_kind,
  output logic                         result_final,   // last offset of the search

  // TABLE SELECT, PEAK STAGE C2
  output logic [4*COMBINER_LANES-1:0]  next_hypothesis  // result_hypothesis of the next cycle
);

  localparam int F = COMBINER_LANES;

  typedef struct packed {
    logic        negate;
    logic [3:0]  hypothesis;
    logic        single;
    logic        first_segment;
    logic        last_segment;
    logic [11:0] offset;
    logic [1:0]  kind;
    logic        final_segment;
  } segment_tag_t;

  // SEGMENT CAPTURE
  // The twiddle follows the tags of the segment's last step and loads with the holding register,
  // so that the phase product and the table each get a cycle; the wait covers the correlator's
  // window registers
  logic         capture;
  logic         capture_clock;
  logic         twiddle_wait;
  logic         twiddle_load;
  segment_tag_t captured;

  assign capture = step_valid && step_last;

  cs_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured.negate <= tag_cover;
    captured.hypothesis <= tag_hypothesis;
    captured.single <= tag_single;
    captured.first_segment <= tag_first_segment;
    captured.last_segment <= tag_last_segment;
    captured.offset <= tag_offset;
    captured.kind <= tag_kind;
    captured.final_segment <= tag_final;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_wait <= 1'b0;
      twiddle_load <= 1'b0;
    end else begin
      twiddle_wait <= capture && !search_abort;
      twiddle_load <= twiddle_wait && !search_abort;
    end
  end

  // SEGMENT IN STAGE C1
  logic         segment_clock;
  segment_tag_t segment;

  cs_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (twiddle_load),
    .scan_en   (scan_en),
    .gated_clk (segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    segment <= captured;
  end

  // OFFSET SEQUENCE
  // The holding register shifts the next offset's sum into its word 0 every cycle
  logic        c1_busy;
  logic [2:0]  c1_index;
  logic        c1_valid;
  logic [25:0] offset_sum;

  assign c1_valid = sum_ready || c1_busy;
  assign offset_sum = sums[25:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_busy <= 1'b0;
      c1_index <= 3'd0;
    end else if (search_abort) begin
      c1_busy <= 1'b0;
      c1_index <= 3'd0;
    end else if (sum_ready) begin
      c1_busy <= 1'b1;
      c1_index <= 3'd1;
    end else if (c1_busy) begin
      c1_busy <= c1_index != 3'd7;
      c1_index <= c1_index + 3'd1;
    end
  end

  // TAGS IN STAGES C2 AND C3
  logic         c2_valid;
  segment_tag_t c2_tag;
  logic [2:0]   c2_index;
  logic         c3_valid;
  segment_tag_t c3_tag;
  logic [2:0]   c3_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid && !search_abort;
      c3_valid <= c2_valid && c2_tag.last_segment && !search_abort;
    end
  end

  always_ff @(posedge clk) begin
    c2_tag <= segment;
    c2_index <= c1_index;
    c3_tag <= c2_tag;
    c3_index <= c2_index;
  end

  // SEGMENT PHASE
  // The phase and hypothesis are registered from the tags, so that the segment field drives no
  // phase multiplier; the twiddle takes them from the segment's last step
  logic [9:0] step_phase;
  logic [3:0] step_hypothesis;

  always_ff @(posedge clk) begin
    step_phase <= seg_phase[10 * tag_segment +: 10];
    step_hypothesis <= tag_hypothesis;
  end

  // LANES
  for (genvar l = 0; l < F; l++) begin : g_lane
    logic signed [17:0] total_re;
    logic signed [17:0] total_im;

    cs_comb_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .hypothesis    (step_hypothesis + 4'(l)),
      .phase         (step_phase),
      .twiddle_load  (twiddle_load),
      .offset_sum    (offset_sum),
      .accumulate    (c2_valid),
      .negate        (c2_tag.negate),
      .first_segment (c2_tag.first_segment),
      .total_re      (total_re),
      .total_im      (total_im)
    );

    assign result_valid[l] = c3_valid && (l == 0 || !c3_tag.single);
    assign result_re[18 * l +: 18] = total_re;
    assign result_im[18 * l +: 18] = total_im;
    assign result_hypothesis[4 * l +: 4] = c3_tag.hypothesis + 4'(l);
    assign next_hypothesis[4 * l +: 4] = c2_tag.hypothesis + 4'(l);
  end

  assign result_offset = c3_tag.offset + 12'(c3_index);
  assign result_index = c3_index;
  assign result_kind = c3_tag.kind;
  assign result_final = c3_valid && c3_tag.final_segment && c3_index == 3'd7;

endmodule
