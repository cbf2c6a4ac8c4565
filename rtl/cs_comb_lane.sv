// One combiner lane: twiddle rotation, cover, rounding and the per-offset sums of one hypothesis.
module cs_comb_lane (
  input  logic               clk,
  input  logic               scan_en,

  // TWIDDLE
  input  logic [3:0]         hypothesis,
  input  logic [9:0]         phase,
  input  logic               twiddle_load,

  // STAGE C1
  input  logic [25:0]        offset_sum,    // imaginary part at bits 25..13

  // STAGE C2
  input  logic               accumulate,
  input  logic               negate,
  input  logic               first_segment,
  output logic signed [17:0] total_re,
  output logic signed [17:0] total_im
);

  // TWIDDLE PHASE
  // The phase is registered before its rounding, because a register on the table address
  // itself is folded into the table by synthesis and the table then lands in this stage
  logic signed [3:0]  step;
  logic signed [14:0] phase_product;
  logic [9:0]         phase_step;
  logic [9:0]         phase_rounded;
  logic [7:0]         twiddle_index;

  assign step = {!hypothesis[3], hypothesis[2:0]};
  assign phase_product = step * $signed({1'b0, phase});

  always_ff @(posedge clk) begin
    phase_step <= phase_product[9:0];
  end

  assign phase_rounded = phase_step + 10'd2;
  assign twiddle_index = phase_rounded[9:2];

  // TWIDDLE REGISTER
  // The twiddle holds for eight offsets while the sum changes every cycle, so it is stored as
  // radix-4 digits and stage C1 only selects and inverts multiples of the sum
  typedef struct packed {
    logic [4:0] negative;
    logic [4:0] one;
    logic [4:0] two;
  } digits_t;

  function automatic digits_t recode(input logic [8:0] value);
    logic [10:0] extended;

    extended = {value[8], value, 1'b0};
    for (int k = 0; k < 5; k++) begin
      logic [2:0] triple;

      triple = extended[2 * k +: 3];
      recode.negative[k] = triple[2] && !(triple[1] && triple[0]);
      recode.one[k] = triple[1] ^ triple[0];
      recode.two[k] = triple == 3'b100 || triple == 3'b011;
    end
  endfunction

  logic signed [8:0] table_cosine;
  logic signed [8:0] table_sine;
  digits_t           cosine_digits;
  digits_t           sine_digits;

  cs_twiddle u_twiddle (
    .index  (twiddle_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    if (twiddle_load) begin
      cosine_digits <= recode(table_cosine);
      sine_digits <= recode(table_sine);
    end
  end

  // STAGE C1
  // Rows of the real and imaginary products, each a digit times one part of the sum, go through
  // a 3:2 compressor queue into carry-save form. A negative digit inverts its row and puts the
  // missing one in a correction row; the D digits of the real part are taken negated.
  localparam int PRODUCT_ROWS = 12;

  function automatic logic digit_negative(input digits_t digits, input int k, input logic flip_sign);
    if (flip_sign) begin
      digit_negative = !digits.negative[k] && (digits.one[k] || digits.two[k]);
    end else begin
      digit_negative = digits.negative[k];
    end
  endfunction

  function automatic logic [25:0] digit_row(input logic [12:0] operand, input digits_t digits, input int k,
                                            input logic flip_sign);
    logic [25:0] magnitude;

    magnitude = digits.one[k] ? 26'($signed(operand)) : digits.two[k] ? 26'($signed(operand)) << 1 : 26'd0;
    digit_row = (digit_negative(digits, k, flip_sign) ? ~magnitude : magnitude) << (2 * k);
  endfunction

  function automatic logic [51:0] compress(input logic [25:0] first_rows [PRODUCT_ROWS]);
    logic [25:0] rows [3 * PRODUCT_ROWS - 4];

    for (int r = 0; r < PRODUCT_ROWS; r++) begin
      rows[r] = first_rows[r];
    end
    for (int j = 0; j < PRODUCT_ROWS - 2; j++) begin
      rows[PRODUCT_ROWS + 2 * j] = rows[3 * j] ^ rows[3 * j + 1] ^ rows[3 * j + 2];
      rows[PRODUCT_ROWS + 2 * j + 1] = ((rows[3 * j] & rows[3 * j + 1]) | (rows[3 * j] & rows[3 * j + 2])
                                       | (rows[3 * j + 1] & rows[3 * j + 2])) << 1;
    end
    compress = {rows[3 * PRODUCT_ROWS - 5], rows[3 * PRODUCT_ROWS - 6]};
  endfunction

  logic [12:0] segment_re;
  logic [12:0] segment_im;
  logic [25:0] rows_re [PRODUCT_ROWS];
  logic [25:0] rows_im [PRODUCT_ROWS];
  logic [51:0] product_re;            // carry-save pair, second row at bits 51..26
  logic [51:0] product_im;

  assign segment_re = offset_sum[12:0];
  assign segment_im = offset_sum[25:13];

  always_comb begin
    rows_re[10] = 26'd0;
    rows_re[11] = 26'd0;
    rows_im[10] = 26'd0;
    rows_im[11] = 26'd0;
    for (int k = 0; k < 5; k++) begin
      rows_re[k] = digit_row(segment_re, cosine_digits, k, 1'b0);
      rows_re[5 + k] = digit_row(segment_im, sine_digits, k, 1'b1);
      rows_im[k] = digit_row(segment_re, sine_digits, k, 1'b0);
      rows_im[5 + k] = digit_row(segment_im, cosine_digits, k, 1'b0);

      // correction rows
      rows_re[10][2 * k] = digit_negative(cosine_digits, k, 1'b0);
      rows_re[11][2 * k] = digit_negative(sine_digits, k, 1'b1);
      rows_im[10][2 * k] = digit_negative(sine_digits, k, 1'b0);
      rows_im[11][2 * k] = digit_negative(cosine_digits, k, 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    product_re <= compress(rows_re);
    product_im <= compress(rows_im);
  end

  // STAGE C2
  // Offset k's sum sits at the head after k turns, so the eight sums circulate instead of
  // being addressed; the shift is stopped between segments by the gate. The sums are a packed
  // array, since synthesis maps an unpacked one as a memory and merges its words under new names.
  logic               accumulator_clock;
  logic [7:0][17:0]   circulate_re;
  logic [7:0][17:0]   circulate_im;
  logic signed [17:0] base_re;
  logic signed [17:0] base_im;
  logic [25:0]        flip;
  logic [25:0]        rounding;
  logic [25:0]        rounded_re;
  logic [25:0]        rounded_im;

  cs_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  // The cover is applied as the sign of the product, which is exactly the negated segment sum and
  // keeps the negation off the multiplier; the two inverted rows take their +2 in the constant
  assign flip = {26{negate}};
  assign rounding = negate ? 26'd130 : 26'd128;
  assign base_re = first_segment ? 18'sd0 : circulate_re[0];
  assign base_im = first_segment ? 18'sd0 : circulate_im[0];
  assign rounded_re = {base_re, 8'd0} + (product_re[25:0] ^ flip) + (product_re[51:26] ^ flip)
                    + rounding;
  assign rounded_im = {base_im, 8'd0} + (product_im[25:0] ^ flip) + (product_im[51:26] ^ flip)
                    + rounding;

  always_ff @(posedge accumulator_clock) begin
    for (int k = 0; k < 7; k++) begin
      circulate_re[k] <= circulate_re[k + 1];
      circulate_im[k] <= circulate_im[k + 1];
    end
    circulate_re[7] <= rounded_re[25:8];
    circulate_im[7] <= rounded_im[25:8];
  end

  assign total_re = circulate_re[7];
  assign total_im = circulate_im[7];

endmodule
