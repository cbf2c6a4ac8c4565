// Best hypothesis, serial divider and correction record.
module cs_correction (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,           // low from one edge before the core reset to one after
  input  logic         scan_en,

  input  logic [383:0] best_metric,
  input  logic [191:0] best_offset,
  input  logic [3:0]   seg_count,
  input  logic [11:0]  nominal,

  input  logic         select_start,
  output logic         select_done,
  output logic [3:0]   best_hypothesis,
  output logic [11:0]  peak_offset,

  input  logic         finish_start,
  input  logic         sec_done,
  input  logic         sec_skipped,
  input  logic [23:0]  sec_a_metric,
  input  logic [2:0]   sec_a_index,
  input  logic [23:0]  sec_b_metric,
  input  logic [2:0]   sec_b_index,
  output logic         finish_done,   // record loaded, one cycle

  output logic [63:0]  corr_data,
  output logic         corr_valid,
  input  logic         corr_ready,
  output logic [63:0]  result         // last record, held after it is taken
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_SCAN,
    PHASE_SCAN_END,
    PHASE_NEIGHBOURS,
    PHASE_MINUS,
    PHASE_PLUS,
    PHASE_ZERO,
    PHASE_DENOMINATOR,
    PHASE_FREQUENCY,
    PHASE_SELECTED,
    PHASE_SPLIT_LOAD,
    PHASE_SPLIT,
    PHASE_RECORD
  } phase_t;

  // Timing split divides e + 3 x 1920 by 4 x 1920 over three quotient bits
  localparam logic [13:0] SPLIT_OFFSET = 14'd5760;
  localparam logic [24:0] SPLIT_DIVISOR = 25'd7680;

  phase_t      phase;
  phase_t      phase_next;
  logic        numerator_load;        // registered decodes of the phase
  logic        split_load;
  logic        stepping;
  logic        reading;
  logic        comparing;
  logic        plus_phase;
  logic        denominator_phase;
  logic [3:0]  read_index;
  logic [23:0] candidate;             // best metric of the hypothesis read a cycle earlier
  logic [3:0]  candidate_index;
  logic [23:0] scan_metric;           // greatest best metric so far
  logic [24:0] outer_sum;             // m-, then m- + m+
  logic [2:0]  step_count;
  logic [25:0] remainder;
  logic [24:0] divisor;
  logic [6:0]  quotient;
  logic        numerator_negative;
  logic        frequency_flat;        // interpolation forced to zero
  logic [7:0]  interpolation;         // q, signed
  logic [13:0] quality;

  logic [23:0] table_metric;
  logic [11:0] table_offset;
  logic [24:0] rise;
  logic [23:0] magnitude;
  logic [25:0] remainder_next;
  logic [25:0] denominator;
  logic        borrow;
  logic [25:0] difference;
  logic [25:0] kept;
  logic        quotient_bit;
  logic [13:0] split_dividend;
  logic [11:0] frequency;
  logic [3:0]  subframe;
  logic [10:0] sample_correction;
  logic        sec_sequence;
  logic [2:0]  sec_index;
  logic        unit_clock;

  // UNIT CLOCK
  // Open from either start until the unit is idle and its record has been
  // taken. Both starts are held until the unit answers, and corr_valid keeps
  // the gate open so that corr_ready is seen and the record leaves once. The
  // gate is also open during reset, so that every register sees clock edges
  // while the reset is held, as without the gate. A simulator that starts with
  // the reset already low never sees its falling edge, and would otherwise
  // leave the registers at their power-up values.
  cs_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (select_start || finish_start || reading || corr_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit_clock)
  );

  // PHASES
  // Both starts are levels held by the sequencer; a level that falls before
  // the end means an abort, and the phase returns to idle without a record.
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (select_start && (seg_count == 4'd1)) begin
          phase_next = PHASE_NEIGHBOURS;
        end else if (select_start) begin
          phase_next = PHASE_SCAN;
        end else if (finish_start) begin
          phase_next = PHASE_SPLIT_LOAD;
        end
      end
      PHASE_SCAN: begin
        if (!select_start) begin
          phase_next = PHASE_IDLE;
        end else if (read_index == 4'd15) begin
          phase_next = PHASE_SCAN_END;
        end
      end
      PHASE_SCAN_END, PHASE_NEIGHBOURS, PHASE_MINUS, PHASE_PLUS, PHASE_ZERO, PHASE_DENOMINATOR: begin
        if (!select_start) begin
          phase_next = PHASE_IDLE;
        end else begin
          phase_next = phase_t'(phase + 4'd1);
        end
      end
      PHASE_FREQUENCY: begin
        if (!select_start) begin
          phase_next = PHASE_IDLE;
        end else if (step_count == 3'd0) begin
          phase_next = PHASE_SELECTED;
        end
      end
      PHASE_SPLIT_LOAD: begin
        if (!finish_start) begin
          phase_next = PHASE_IDLE;
        end else begin
          phase_next = PHASE_SPLIT;
        end
      end
      PHASE_SPLIT: begin
        if (!finish_start) begin
          phase_next = PHASE_IDLE;
        end else if (step_count == 3'd0) begin
          phase_next = PHASE_RECORD;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  // Every select of a wide register comes from a flop of its own, decoded from the next phase.
  // The compare runs a cycle behind the reads, from the second scan cycle to the end.
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      numerator_load <= 1'b0;
      split_load <= 1'b0;
      stepping <= 1'b0;
      reading <= 1'b0;
      comparing <= 1'b0;
      plus_phase <= 1'b0;
      denominator_phase <= 1'b0;
      select_done <= 1'b0;
    end else begin
      phase <= phase_next;
      numerator_load <= (phase_next == PHASE_ZERO);
      split_load <= (phase_next == PHASE_SPLIT_LOAD);
      stepping <= (phase_next == PHASE_FREQUENCY) || (phase_next == PHASE_SPLIT);
      reading <= (phase_next != PHASE_IDLE);
      comparing <= ((phase == PHASE_SCAN) && (phase_next == PHASE_SCAN)) || (phase_next == PHASE_SCAN_END);
      plus_phase <= (phase_next == PHASE_PLUS);
      denominator_phase <= (phase_next == PHASE_DENOMINATOR);
      select_done <= (phase_next == PHASE_SELECTED);
    end
  end

  assign finish_done = (phase == PHASE_RECORD) && finish_start;

  // TABLE READ
  // One registered read port serves the scan and then the three neighbours.
  // The selects are one-hot, so that synthesis builds no shifter.
  always_comb begin
    table_metric = '0;
    table_offset = '0;
    for (int h = 0; h < 16; h++) begin
      if (read_index == 4'(h)) begin
        table_metric = best_metric[24*h +: 24];
      end
      if (best_hypothesis == 4'(h)) begin
        table_offset = best_offset[12*h +: 12];
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (reading) begin
      candidate <= table_metric;
      candidate_index <= read_index;
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      case (phase)
        PHASE_SCAN: read_index <= read_index + 4'd1;
        PHASE_NEIGHBOURS: read_index <= best_hypothesis - 4'd1;
        PHASE_MINUS: read_index <= best_hypothesis + 4'd1;
        PHASE_PLUS: read_index <= best_hypothesis;
        default: read_index <= '0;
      endcase
    end
  end

  // BEST HYPOTHESIS
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_metric <= '0;
      best_hypothesis <= '0;
    end else if (!reading) begin
      scan_metric <= '0;
      if (select_start) begin
        best_hypothesis <= (seg_count == 4'd1) ? 4'd8 : 4'd0;
      end
    end else if (comparing && (candidate > scan_metric)) begin
      scan_metric <= candidate;
      best_hypothesis <= candidate_index;
    end
  end

  // NEIGHBOURS
  // The candidate holds m- in PHASE_PLUS, m+ in PHASE_ZERO and m0 in PHASE_DENOMINATOR
  assign rise = {1'b0, candidate} - outer_sum;
  assign denominator = {1'b0, candidate, 1'b0} - {1'b0, outer_sum};

  always_ff @(posedge unit_clock) begin
    if (plus_phase) begin
      outer_sum <= {1'b0, candidate};
    end else if (numerator_load) begin
      outer_sum <= outer_sum + {1'b0, candidate};
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak_offset <= '0;
      quality <= '0;
      numerator_negative <= 1'b0;
      frequency_flat <= 1'b0;
    end else if (numerator_load) begin
      numerator_negative <= rise[24];
      peak_offset <= table_offset;
    end else if (denominator_phase) begin
      quality <= candidate[23:10];
      frequency_flat <= (denominator == '0) || (best_hypothesis == 4'd0) || (best_hypothesis == 4'd15)
                     || (seg_count == 4'd1);
    end
  end

  // SERIAL DIVIDER
  // Restoring division with the remainder doubled after each step, which
  // gives the quotient of 64 |num| / den in seven steps since |num| <= den.
  assign {borrow, difference} = {1'b0, remainder} - {2'b0, divisor};
  assign quotient_bit = !borrow;
  assign kept = quotient_bit ? difference : remainder;
  assign split_dividend = {2'b0, peak_offset} + SPLIT_OFFSET - {2'b0, nominal};

  // The numerator is loaded as a difference and turned into its magnitude a
  // cycle later, so that no sign selects the result of a subtraction
  assign magnitude = numerator_negative ? 24'd0 - remainder[23:0] : remainder[23:0];

  // The loads are one-hot, so each register takes an AND-OR of its sources
  // rather than a priority chain of the four selects
  assign remainder_next = ({26{numerator_load}} & {2'b0, rise[23:0]})
                        | ({26{denominator_phase}} & {2'b0, magnitude})
                        | ({26{split_load}} & {12'b0, split_dividend})
                        | ({26{stepping}} & {kept[24:0], 1'b0});

  always_ff @(posedge unit_clock) begin
    if (numerator_load || denominator_phase || split_load || stepping) begin
      remainder <= remainder_next;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (denominator_phase) begin
      divisor <= denominator[24:0];
      quotient <= '0;
      step_count <= 3'd6;
    end
    if (split_load) begin
      divisor <= SPLIT_DIVISOR;
      quotient <= '0;
      step_count <= 3'd2;
    end
    if (stepping) begin
      quotient <= {quotient[5:0], quotient_bit};
      step_count <= step_count - 3'd1;
    end
  end

  // Interpolation, q
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      interpolation <= '0;
    end else if (select_done) begin
      if (frequency_flat) begin
        interpolation <= '0;
      end else if (numerator_negative) begin
        interpolation <= -{1'b0, quotient};
      end else begin
        interpolation <= {1'b0, quotient};
      end
    end
  end

  // RECORD
  // (h* - 8) x 128 is h* with its top bit inverted as sign, shifted up seven places
  assign frequency = {{2{~best_hypothesis[3]}}, best_hypothesis[2:0], 7'b0} + {{4{interpolation[7]}}, interpolation};
  assign subframe = {1'b0, quotient[2:0]} - 4'd3;
  assign sample_correction = remainder[13:3];
  assign sec_sequence = sec_done && (sec_b_metric > sec_a_metric);

  always_comb begin
    if (!sec_done) begin
      sec_index = '0;
    end else if (sec_sequence) begin
      sec_index = sec_b_index;
    end else begin
      sec_index = sec_a_index;
    end
  end

  // The record register also serves RESULT_LO and RESULT_HI
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      corr_data <= '0;
    end else if (finish_done) begin
      corr_data <= {quality, sec_index, sec_sequence, sec_skipped, sec_done, peak_offset, best_hypothesis,
                    frequency, (seg_count != 4'd1), subframe, sample_correction};
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else if (!live) begin
      // Falls with live, before the reset clears it, so the port changes only at clk edges
      corr_valid <= 1'b0;
    end else if (finish_done) begin
      corr_valid <= 1'b1;
    end else if (corr_ready) begin
      corr_valid <= 1'b0;
    end
  end

  assign result = corr_data;

endmodule
