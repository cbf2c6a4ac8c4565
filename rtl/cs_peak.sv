// Peak tracker: F metric units, the best and second-best table, and the secondary results.
module cs_peak #(
  parameter int COMBINER_LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         search_start,
  input  logic [1:0]                   search_kind,
  input  logic                         search_abort,
  output logic                         search_done,

  // TABLE SELECT, STAGE C2
  input  logic [4*COMBINER_LANES-1:0]  next_hypothesis,

  // OFFSET SUMS, STAGE C3
  input  logic [COMBINER_LANES-1:0]    result_valid,
  input  logic [18*COMBINER_LANES-1:0] result_re,
  input  logic [18*COMBINER_LANES-1:0] result_im,
  input  logic [4*COMBINER_LANES-1:0]  result_hypothesis,
  input  logic [11:0]                  result_offset,
  input  logic [2:0]                   result_index,
  input  logic [1:0]                   result_kind,
  input  logic                         result_final,

  // PEAK TABLE
  output logic [383:0]                 best_metric,     // hypothesis h at bits 24h+23..24h
  output logic [191:0]                 best_offset,     // hypothesis h at bits 12h+11..12h
  output logic [383:0]                 second_metric,
  output logic [191:0]                 second_offset,

  // SECONDARY RESULTS
  output logic [23:0]                  sec_a_metric,
  output logic [2:0]                   sec_a_index,
  output logic [23:0]                  sec_b_metric,
  output logic [2:0]                   sec_b_index
);

  localparam int F = COMBINER_LANES;

  // STAGE C3
  // A part x with sign s is squared as v*v + s*(2v + 1), where v is x XORed with s, so both
  // squares become 14 unsigned rows; a 3:2 compressor queue reduces them to carry-save form.
  // Cross-term rows i and i + 5 cover columns 2i+2..i+11 and 2i+12..i+16, so each pair shares a row.
  localparam int SQUARE_ROWS = 14;

  logic [F-1:0][23:0] metric_sum;    // packed, so that synthesis keeps each bit's register name
  logic [F-1:0][23:0] metric_carry;
  logic [F-1:0] c4_valid;
  logic [11:0]  c4_offset;
  logic [2:0]   c4_index;
  logic [1:0]   c4_kind;
  logic         c4_final;

  always_ff @(posedge clk) begin
    for (int l = 0; l < F; l++) begin
      logic [23:0] rows [3 * SQUARE_ROWS - 4];

      for (int p = 0; p < 2; p++) begin
        logic [11:0] top;
        logic        sign;
        logic [10:0] magnitude;

        top = p == 0 ? result_re[18 * l + 6 +: 12] : result_im[18 * l + 6 +: 12];
        sign = top[11];
        magnitude = top[10:0] ^ {11{sign}};

        // diagonal terms
        rows[7 * p] = 24'd0;
        for (int i = 0; i < 11; i++) begin
          rows[7 * p][2 * i] = magnitude[i];
        end

        // cross terms, counted twice
        for (int i = 0; i < 5; i++) begin
          rows[7 * p + 1 + i] = (magnitude[i] ? 24'(magnitude >> (i + 1)) << (2 * i + 2) : 24'd0)
                              | (magnitude[i + 5] ? 24'(magnitude >> (i + 6)) << (2 * i + 12) : 24'd0);
        end

        // sign correction
        rows[7 * p + 6] = sign ? 24'({magnitude, 1'b1}) : 24'd0;
      end

      for (int j = 0; j < SQUARE_ROWS - 2; j++) begin
        rows[SQUARE_ROWS + 2 * j] = rows[3 * j] ^ rows[3 * j + 1] ^ rows[3 * j + 2];
        rows[SQUARE_ROWS + 2 * j + 1] = ((rows[3 * j] & rows[3 * j + 1]) | (rows[3 * j] & rows[3 * j + 2])
                                 | (rows[3 * j + 1] & rows[3 * j + 2])) << 1;
      end

      metric_sum[l] <= rows[3 * SQUARE_ROWS - 6];
      metric_carry[l] <= rows[3 * SQUARE_ROWS - 5];
    end
    c4_offset <= result_offset;
    c4_index <= result_index;
    c4_kind <= result_kind;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= '0;
      c4_final <= 1'b0;
      search_done <= 1'b0;
    end else begin
      c4_valid <= search_abort ? '0 : result_valid;
      c4_final <= result_final && !search_abort;
      search_done <= c4_final && !search_abort;
    end
  end

  // TABLE CLEAR
  // The clear is registered, which is safe since no result reaches stage C4 for well over a
  // hundred cycles after a search starts, and it keeps the sequencer's decode off the table
  logic clearing;
  logic clearing_a;
  logic clearing_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clearing_a <= 1'b0;
      clearing_b <= 1'b0;
    end else begin
      clearing <= search_start && search_kind == 2'd0;
      clearing_a <= search_start && search_kind != 2'd2;
      clearing_b <= search_start && search_kind != 2'd1;
    end
  end

  // STAGE C2 TABLE SELECT
  // The entry select and the bypass flag are registered from the next hypothesis, so that stage
  // C3 is a one-hot AND-OR into the held copy. Lane l owns hypotheses l, l + F and so on.
  localparam int OWN_ENTRIES = 16 / F;

  logic [15:0]  entry_select;          // one-hot entry read in stage C3
  logic [F-1:0] bypass;                // entry read is the one stage C4 writes

  always_ff @(posedge clk) begin
    for (int h = 0; h < 16; h++) begin
      entry_select[h] <= next_hypothesis[4 * (h % F) +: 4] == 4'(h);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= '0;
    end else begin
      for (int l = 0; l < F; l++) begin
        bypass[l] <= result_valid[l] && result_kind == 2'd0 && !search_abort
                  && result_hypothesis[4 * l +: 4] == next_hypothesis[4 * l +: 4];
      end
    end
  end

  // STAGE C3 TABLE READ
  // Each lane reads its entry in stage C3 into a held copy, so that stage C4 compares against
  // registers. An entry that stage C4 updates in the same cycle is taken from the update.

  typedef struct packed {
    logic [23:0] best;
    logic [11:0] best_position;
    logic        best_empty;
    logic [23:0] second;
    logic [11:0] second_position;
    logic        second_empty;
  } entry_t;

  localparam entry_t EMPTY_ENTRY = '{best_empty: 1'b1, second_empty: 1'b1, default: '0};

  entry_t      entry [16];
  entry_t      held [F];
  entry_t      updated [F];
  logic [15:0] c4_write;             // one-hot entry written in stage C4

  always_ff @(posedge clk) begin
    for (int l = 0; l < F; l++) begin
      entry_t read;

      read = '0;
      for (int m = 0; m < OWN_ENTRIES; m++) begin
        if (entry_select[l + F * m]) begin
          read = read | entry[l + F * m];
        end
      end
      if (clearing) begin
        held[l] <= EMPTY_ENTRY;
      end else if (bypass[l]) begin
        held[l] <= updated[l];
      end else begin
        held[l] <= read;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_write <= 16'd0;
    end else begin
      for (int h = 0; h < 16; h++) begin
        c4_write[h] <= result_valid[h % F] && result_kind == 2'd0 && entry_select[h] && !search_abort;
      end
    end
  end

  // STAGE C4 COMPARE
  logic [23:0]  metric [F];
  logic [F-1:0] replace_best;
  logic [F-1:0] replace_second;

  // Compares sum + carry with a bound through one carry chain, without forming the metric first.
  // The two rows never wrap, because every squarer row is non-negative.
  function automatic logic exceeds(input logic [23:0] sum, input logic [23:0] carry,
                                   input logic [23:0] bound);
    logic [25:0] first;
    logic [25:0] second;
    logic [25:0] third;
    logic [25:0] total;

    first = 26'(sum);
    second = 26'(carry);
    third = ~26'(bound);
    total = (first ^ second ^ third) + (((first & second) | (first & third) | (second & third)) << 1);
    exceeds = !total[25];
  endfunction

  always_comb begin
    for (int l = 0; l < F; l++) begin
      metric[l] = metric_sum[l] + metric_carry[l];
      replace_best[l] = held[l].best_empty || exceeds(metric_sum[l], metric_carry[l], held[l].best);
      replace_second[l] = held[l].second_empty || exceeds(metric_sum[l], metric_carry[l], held[l].second);
      updated[l] = held[l];
      if (replace_best[l]) begin
        updated[l].best = metric[l];
        updated[l].best_position = c4_offset;
        updated[l].best_empty = 1'b0;
        updated[l].second = held[l].best;
        updated[l].second_position = held[l].best_position;
        updated[l].second_empty = held[l].best_empty;
      end else if (replace_second[l]) begin
        updated[l].second = metric[l];
        updated[l].second_position = c4_offset;
        updated[l].second_empty = 1'b0;
      end
    end
  end

  // TABLE ENTRIES
  // Best and second are gated apart, and each lane forms its entry's new value once
  entry_t fresh [F];

  always_comb begin
    for (int l = 0; l < F; l++) begin
      fresh[l] = clearing ? EMPTY_ENTRY : updated[l];
    end
  end

  for (genvar h = 0; h < 16; h++) begin : g_entry
    localparam int LANE = h % F;

    logic        best_clock;
    logic        second_clock;
    logic [23:0] best;
    logic [11:0] best_position;
    logic        best_empty;
    logic [23:0] second;
    logic [11:0] second_position;
    logic        second_empty;

    cs_clock_gate u_best_gate (
      .clk       (clk),
      .enable    (clearing || (c4_write[h] && replace_best[LANE])),
      .scan_en   (scan_en),
      .gated_clk (best_clock)
    );

    cs_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (clearing || (c4_write[h] && (replace_best[LANE] || replace_second[LANE]))),
      .scan_en   (scan_en),
      .gated_clk (second_clock)
    );

    always_ff @(posedge best_clock or negedge rst_n) begin
      if (!rst_n) begin
        best <= 24'd0;
        best_position <= 12'd0;
        best_empty <= 1'b1;
      end else begin
        best <= fresh[LANE].best;
        best_position <= fresh[LANE].best_position;
        best_empty <= fresh[LANE].best_empty;
      end
    end

    always_ff @(posedge second_clock or negedge rst_n) begin
      if (!rst_n) begin
        second <= 24'd0;
        second_position <= 12'd0;
        second_empty <= 1'b1;
      end else begin
        second <= fresh[LANE].second;
        second_position <= fresh[LANE].second_position;
        second_empty <= fresh[LANE].second_empty;
      end
    end

    assign entry[h] = '{best, best_position, best_empty, second, second_position, second_empty};
    assign best_metric[24 * h +: 24] = best;
    assign best_offset[12 * h +: 12] = best_position;
    assign second_metric[24 * h +: 24] = second;
    assign second_offset[12 * h +: 12] = second_position;
  end

  // SECONDARY RESULTS
  // Only strictly greater metrics replace, so the earliest offset index wins a tie. A primary
  // search clears both, so they read 0 after a search whose check did not run.
  logic update_a;
  logic update_b;

  assign update_a = c4_valid[0] && c4_kind == 2'd1 && exceeds(metric_sum[0], metric_carry[0], sec_a_metric);
  assign update_b = c4_valid[0] && c4_kind == 2'd2 && exceeds(metric_sum[0], metric_carry[0], sec_b_metric);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_a_metric <= 24'd0;
      sec_a_index <= 3'd0;
      sec_b_metric <= 24'd0;
      sec_b_index <= 3'd0;
    end else begin
      if (clearing_a) begin
        sec_a_metric <= 24'd0;
        sec_a_index <= 3'd0;
      end else if (update_a) begin
        sec_a_metric <= metric[0];
        sec_a_index <= c4_index;
      end
      if (clearing_b) begin
        sec_b_metric <= 24'd0;
        sec_b_index <= 3'd0;
      end else if (update_b) begin
        sec_b_metric <= metric[0];
        sec_b_index <= c4_index;
      end
    end
  end

endmodule
