// Capture, search and secondary-check control.
module cs_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // STARTS AND STOPS
  input  logic         wake,
  input  logic         arm,
  input  logic         start_command,
  input  logic         abort_command,
  input  logic         bist_active,
  input  logic         bist_rise,
  input  logic         record_pending,

  // CONFIGURATION
  input  logic [3:0]   seg_count,
  input  logic         per_segment_taps,
  input  logic         sec_enable,
  input  logic [11:0]  base,
  input  logic [8:0]   groups,
  input  logic [120:0] seg_start,
  input  logic [15:0]  sec_distance,

  // CAPTURE
  output logic         count_clear,
  output logic         count_enable,
  input  logic [16:0]  sample_count,
  output logic         store_request,
  output logic [16:0]  store_position,
  output logic [12:0]  store_length,
  output logic         store_abort,
  input  logic         store_done,

  // SEARCH
  output logic         search_start,
  output logic [1:0]   search_kind,   // 0 primary, 1 sequence A, 2 sequence B
  output logic [11:0]  search_base,
  output logic [8:0]   search_groups,
  output logic [3:0]   search_hypothesis,
  output logic         search_abort,
  input  logic         search_done,

  // CORRECTION
  output logic         select_start,
  input  logic         select_done,
  input  logic [3:0]   best_hypothesis,
  input  logic [11:0]  peak_offset,
  output logic         finish_start,
  output logic         sec_done,
  output logic         sec_skipped,
  input  logic         finish_done,

  // STATUS
  output logic         busy,
  output logic [2:0]   state,
  output logic         arm_clear,
  output logic         wake_ignored_event,
  output logic         config_error_event,
  output logic         bist_abort_event
);

  typedef enum logic [2:0] {
    STATE_IDLE           = 3'd0,
    STATE_CAPTURE        = 3'd1,
    STATE_SEARCH         = 3'd2,
    STATE_WAIT           = 3'd3,
    STATE_SECOND_CAPTURE = 3'd4,
    STATE_CHECK          = 3'd5,
    STATE_CORRECTION     = 3'd6
  } state_t;

  localparam logic [12:0] PRIMARY_LENGTH = 13'd4096;
  localparam logic [12:0] SECOND_LENGTH = 13'd1536;
  localparam logic [12:0] LAST_BLOCK_START = 13'd3955;   // highest first sample of a segment's reads
  localparam logic [10:0] LAST_SECOND_START = 11'd1388;  // highest start the second capture covers

  state_t      current;
  logic        running;               // current is not idle, from a flop of its own
  logic        correcting;            // current is the correction, from a flop of its own
  logic        wake_seen;             // wake, registered at the port
  logic        searching;             // search or check pass running
  logic        sequence_b;
  logic        counting;
  logic [17:0] second_first;          // P - 4, negative when P < 4
  logic        count_above;           // previous cycle's count against P - 4
  logic        count_equal;
  logic        count_parity;

  logic        start_pending;         // accepted, checked in this cycle
  logic        config_bad;            // check of the previous cycle's registers

  logic        start_attempt;
  logic        start_allowed;
  logic        start_accepted;
  logic        start_now;
  logic        abort_request;
  logic        abort_now;
  logic        second_passed;
  logic        select_end;
  logic        second_now;
  logic        second_reached;
  logic [12:0] span_top;              // base + 8 groups, the span's end plus 8
  logic [12:0] start_limit;           // highest segment start the span allows
  logic [10:0] segment_start [11];
  logic [10:0] segment_used;
  logic        span_break;
  logic        start_late;

  // WAKE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_seen <= 1'b0;
    end else begin
      wake_seen <= wake;
    end
  end

  // STARTS
  // Every start is taken with ARM set or while busy; ARM is clear while busy,
  // so a wake during a search still counts as a refused start.
  assign start_attempt = (wake_seen && (arm || running)) || start_command;
  assign start_allowed = !running && !record_pending && !bist_active && !start_now;
  assign start_accepted = start_attempt && start_allowed;

  // A start is decided a cycle after it is accepted, against the check of the
  // registers as they stood when it was accepted. The capture counts the beat
  // then in its port register as stream sample 0, so the stream position of
  // every sample is the same as for a decision in the cycle of acceptance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start_accepted;
    end
  end

  assign start_now = start_pending && !config_bad;

  assign wake_ignored_event = start_attempt && !start_allowed;
  assign config_error_event = start_pending && config_bad;
  assign arm_clear = start_now;

  // A configuration write from the cycle of a start to its decision is refused,
  // because the check reads the registers in the first of them. The start is
  // taken here without its decision, which start_pending covers.
  assign busy = running || start_pending || (start_attempt && !record_pending && !bist_active);

  // CONFIGURATION CHECK
  // Taken from base + 8 groups, since a decrement of GROUPS would add a carry
  // chain; GROUPS = 0 is refused on its own.
  assign span_top = {1'b0, base} + {1'b0, groups, 3'b0};
  assign start_limit = LAST_BLOCK_START + 13'd8 - span_top;

  always_comb begin
    span_break = (span_top > LAST_BLOCK_START + 13'd8);
    start_late = 1'b0;
    for (int s = 0; s < 11; s++) begin
      segment_start[s] = seg_start[11*s +: 11];
      segment_used[s] = (4'(s) < seg_count);
      if (segment_used[s] && ({2'b0, segment_start[s]} > start_limit)) begin
        span_break = 1'b1;
      end
      if (segment_used[s] && (segment_start[s] > LAST_SECOND_START)) begin
        start_late = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_bad <= 1'b1;
    end else begin
      config_bad <= (seg_count == 4'd0) || (seg_count > 4'd11)
                 || (groups == 9'd0) || (groups > 9'd324)
                 || (per_segment_taps && (seg_count > 4'd2))
                 || span_break
                 || (sec_enable && start_late);
    end
  end

  // ABORT
  // The datapath takes the abort straight from the command registers, since an
  // abort while idle meets an empty pipeline and the qualified strobe would put
  // the state decode in front of every unit.
  assign abort_request = abort_command || bist_rise;
  assign abort_now = (running || start_now) && abort_request;
  assign bist_abort_event = (running || start_now) && bist_rise;
  assign store_abort = abort_request;
  assign search_abort = abort_request;

  // SECONDARY POSITION
  // P is ready well before select_done, since the correction unit fixes the
  // peak offset before it runs the frequency division. It reads 0 while idle,
  // which is the position of the primary capture's request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_first <= '0;
    end else if (current == STATE_SEARCH) begin
      second_first <= {6'b0, peak_offset} + {2'b0, sec_distance} - 18'd4;
    end else if (!running) begin
      second_first <= '0;
    end
  end

  // The count moves by at most one a cycle, so the compare is taken from the
  // previous cycle's count and a change of its lowest bit. P - 4 is then
  // already stable, since the peak offset is fixed long before select_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_above <= 1'b0;
      count_equal <= 1'b0;
      count_parity <= 1'b0;
    end else begin
      count_above <= (sample_count > second_first[16:0]);
      count_equal <= (sample_count == second_first[16:0]);
      count_parity <= sample_count[0];
    end
  end

  assign second_passed = second_first[17] || count_above || (count_equal && (sample_count[0] != count_parity));
  assign select_end = (current == STATE_SEARCH) && !searching && select_done && !abort_request;
  assign second_now = select_end && sec_enable && !second_passed;
  assign second_reached = (current == STATE_WAIT) && (sample_count > second_first[16:0]);

  // CAPTURE REQUESTS
  // Requests go out in the cycle of the decision, since a beat at the
  // requested position may already wait in the capture port register.
  assign count_clear = start_now;
  // Beat P - 4, the second capture's first, is the last one counted at any rate
  assign count_enable = counting && !second_reached;
  assign store_request = start_now || second_now;
  assign store_position = second_first[16:0];
  assign store_length = running ? SECOND_LENGTH : PRIMARY_LENGTH;

  // STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= STATE_IDLE;
      running <= 1'b0;
      correcting <= 1'b0;
      searching <= 1'b0;
      sequence_b <= 1'b0;
      counting <= 1'b0;
      search_start <= 1'b0;
      sec_done <= 1'b0;
      sec_skipped <= 1'b0;
    end else begin
      search_start <= 1'b0;
      if (abort_now) begin
        current <= STATE_IDLE;
        running <= 1'b0;
        correcting <= 1'b0;
        searching <= 1'b0;
        counting <= 1'b0;
      end else begin
        case (current)
          STATE_IDLE: begin
            if (start_now) begin
              current <= STATE_CAPTURE;
              running <= 1'b1;
              counting <= 1'b1;
              sequence_b <= 1'b0;
              sec_done <= 1'b0;
              sec_skipped <= 1'b0;
            end
          end
          STATE_CAPTURE: begin
            if (store_done) begin
              current <= STATE_SEARCH;
              searching <= 1'b1;
              search_start <= 1'b1;
            end
          end
          STATE_SEARCH: begin
            if (searching) begin
              if (search_done) begin
                searching <= 1'b0;
              end
            end else if (select_done) begin
              if (second_now) begin
                current <= STATE_WAIT;
              end else begin
                current <= STATE_CORRECTION;
                correcting <= 1'b1;
                sec_skipped <= sec_enable;
              end
            end
          end
          STATE_WAIT: begin
            if (second_reached) begin
              current <= STATE_SECOND_CAPTURE;
              counting <= 1'b0;
            end
          end
          STATE_SECOND_CAPTURE: begin
            if (store_done) begin
              current <= STATE_CHECK;
              searching <= 1'b1;
              search_start <= 1'b1;
            end
          end
          STATE_CHECK: begin
            if (search_done) begin
              if (sequence_b) begin
                current <= STATE_CORRECTION;
                correcting <= 1'b1;
                searching <= 1'b0;
                sec_done <= 1'b1;
              end else begin
                sequence_b <= 1'b1;
                search_start <= 1'b1;
              end
            end
          end
          STATE_CORRECTION: begin
            if (finish_done) begin
              current <= STATE_IDLE;
              running <= 1'b0;
              correcting <= 1'b0;
              counting <= 1'b0;
            end
          end
          default: begin
            current <= STATE_IDLE;
            running <= 1'b0;
            correcting <= 1'b0;
          end
        endcase
      end
    end
  end

  assign state = current;

  // SEARCH PARAMETERS
  // Registered from the state of the cycle that raises search_start, so that the
  // window and the peak table take them straight from flops. Both read them only then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_kind <= 2'd0;
      search_base <= '0;
      search_groups <= '0;
    end else if (current == STATE_SECOND_CAPTURE) begin
      search_kind <= 2'd1;
      search_base <= '0;
      search_groups <= 9'd1;
    end else if (current == STATE_CHECK) begin
      search_kind <= 2'd2;
      search_base <= '0;
      search_groups <= 9'd1;
    end else begin
      search_kind <= 2'd0;
      search_base <= base;
      search_groups <= groups;
    end
  end

  assign search_hypothesis = best_hypothesis;

  // CORRECTION LEVELS
  assign select_start = (current == STATE_SEARCH) && !searching;
  assign finish_start = correcting;

endmodule
