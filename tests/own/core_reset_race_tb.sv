`timescale 1ns/1ps
// rst_n alone across a reference write and a register read, on a netlist with flop, clock gate and memory windows.
module core_reset_race_tb;

  localparam integer CLK_PERIOD_PS = 7233;
  localparam integer PCLK_PERIOD_PS = 20833;
  localparam integer RESET_LENGTH_PS = 210000;   // minimum of either reset
  localparam integer WAIT_LIMIT = 16;            // pclk cycles of an access phase
  localparam integer ATTEMPTS = 8;               // accesses refused after the release
  localparam integer WORDS = 256;
  localparam integer STEP_PS = 50;

  localparam [13:0]  ADDRESS_ID = 14'h0000;
  localparam [13:0]  ADDRESS_SPAN = 14'h0014;
  localparam [13:0]  ADDRESS_REFERENCE = 14'h1000;
  localparam [31:0]  IDENTITY = 32'h4353_0001;
  localparam [31:0]  SPAN_BITS = 32'h01FF_0FFF;

  // Trial kinds
  localparam integer WRITE_TRIAL = 0;
  localparam integer ID_READ = 1;
  localparam integer SPAN_READ = 2;

  // Access outcomes
  localparam integer ANSWERED = 0;
  localparam integer REFUSED = 1;
  localparam integer UNANSWERED = 2;
  localparam integer UNKNOWN = 3;

  // PORTS
  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         presetn = 1'b0;
  reg  [13:0] paddr = 14'd0;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        core_request;

  core_reset_race_harness dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .core_request (core_request)
  );

  // DELAYS
  // Every flop, clock gate and memory pin draws its delays when redraw fires at a new seed, from
  // the seed and a hash of its name
  localparam integer DATA_PATH = 0;
  localparam integer CROSSING = 1;
  localparam integer CLOCK_TO_Q = 2;
  localparam integer CLEAR_PATH = 3;
  localparam integer MEMORY_PIN = 4;
  localparam integer MEMORY_LEAD = 5;

  reg [31:0] delay_seed;
  event      redraw;

  function real draw_delay(input integer kind, input [31:0] name_hash);
    reg [31:0] mixed;
    begin
      mixed = name_hash ^ (delay_seed * 32'h9E37_79B9) ^ (kind * 32'h7F4A_7C15);
      mixed = (mixed ^ (mixed >> 16)) * 32'h85EB_CA6B;
      mixed = (mixed ^ (mixed >> 13)) * 32'hC2B2_AE35;
      mixed = mixed ^ (mixed >> 16);
      case (kind)
        CROSSING: draw_delay = (1 + mixed % 7000) / 1000.0;
        CLOCK_TO_Q: draw_delay = (350 + mixed % 351) / 1000.0;
        CLEAR_PATH: draw_delay = (500 + mixed % 6001) / 1000.0;
        MEMORY_PIN: draw_delay = (mixed % 1501) / 1000.0;
        MEMORY_LEAD: draw_delay = (650 + mixed % 231) / 1000.0;
        default: draw_delay = (1 + mixed % 500) / 1000.0;
      endcase
    end
  endfunction

  // FNV-1a
  function [31:0] hash_name(input string name);
    integer i;
    begin
      hash_name = 32'h811C_9DC5;
      for (i = 0; i < name.len(); i = i + 1) begin
        hash_name = (hash_name ^ name[i]) * 32'h0100_0193;
      end
    end
  endfunction

  // CAPTURES INSIDE A WINDOW
  // A flop or clock gate whose input changes inside its window takes the old or the new value at
  // random. The draws restart from the seed at each trial, so a trial repeats its reference up to
  // the fall of rst_n.
  reg [31:0] coin_state;
  integer    resolved_old;
  integer    resolved_new;

  function resolve_new(input integer unused);
    begin
      coin_state = coin_state ^ (coin_state << 13);
      coin_state = coin_state ^ (coin_state >> 17);
      coin_state = coin_state ^ (coin_state << 5);
      resolve_new = coin_state[7];
      if (resolve_new) begin
        resolved_new = resolved_new + 1;
      end else begin
        resolved_old = resolved_old + 1;
      end
    end
  endfunction

  // MEMORY EVENTS
  // Reported by the memory model at each edge at which it writes or sees a window broken
  reg     strict_memory;
  integer memory_writes;
  integer memory_breaks;
  real    memory_write_time;
  reg  [31:0] memory_image [0:WORDS-1];
  event   memory_dump;

  task note_memory_write(input real edge_time);
    begin
      memory_writes = memory_writes + 1;
      memory_write_time = edge_time;
    end
  endtask

  task note_memory_break;
    begin
      memory_breaks = memory_breaks + 1;
    end
  endtask

  // CLOCKS
  // Stopped between trials and restarted with the seed's phases, so that every time of a trial
  // counts in whole picoseconds from its origin
  reg     clocks_on = 1'b0;
  integer clk_phase_ps;
  integer pclk_phase_ps;
  event   clocks_start;

  always @(clocks_start) begin
    #(clk_phase_ps / 1000.0);
    while (clocks_on) begin
      clk = 1'b1;
      #3.617;
      clk = 1'b0;
      #3.616;
    end
  end

  always @(clocks_start) begin
    #(pclk_phase_ps / 1000.0);
    while (clocks_on) begin
      pclk = 1'b1;
      #10.417;
      pclk = 1'b0;
      #10.416;
    end
  end

  // RST_N ALONE
  integer fall_ps;
  reg     reset_released;
  event   reset_arm;

  always @(reset_arm) begin
    #(fall_ps / 1000.0);
    rst_n = 1'b0;
    #(RESET_LENGTH_PS / 1000.0);
    rst_n = 1'b1;
    reset_released = 1'b1;
  end

  // TAKE EDGE
  // The clk edge before core_request rises
  reg  take_watch = 1'b0;
  real take_time;
  real clk_edge_time;
  real pclk_edge_time;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
  end

  always @(posedge core_request) begin
    if (take_watch) begin
      take_time = clk_edge_time;
      take_watch = 1'b0;
    end
  end

  // APB MASTER
  // An access starts 1 ns after the next pclk edge, so its setup phase is sampled at the edge after that
  integer     outcome;
  reg  [31:0] access_rdata;
  real        access_start;
  integer     waits;

  task apb_access(input [13:0] address, input write, input [31:0] data);
    begin
      @(posedge pclk);
      #1;
      access_start = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      paddr = address;
      pwrite = write;
      pwdata = data;
      outcome = UNANSWERED;
      waits = 0;
      @(posedge pclk);
      #1;
      penable = 1'b1;
      while (outcome == UNANSWERED && waits < WAIT_LIMIT) begin
        @(posedge pclk);
        waits = waits + 1;
        if (pready !== 1'b0 && pready !== 1'b1) begin
          outcome = UNKNOWN;
        end else if (pready) begin
          outcome = (pslverr === 1'b0) ? ANSWERED : (pslverr === 1'b1) ? REFUSED : UNKNOWN;
        end
      end
      access_rdata = prdata;
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  // An access repeated while it is refused, as firmware does after a reset
  task apb_retry(input [13:0] address, input write, input [31:0] data);
    integer attempt;
    begin
      attempt = 0;
      apb_access(address, write, data);
      while (outcome == REFUSED && attempt < ATTEMPTS) begin
        attempt = attempt + 1;
        apb_access(address, write, data);
      end
    end
  endtask

  // MEMORY CONTENTS
  // The bench keeps what every word must hold, compares the memory's whole contents after each
  // trial, and reads over APB the written word, its neighbours, word 0 and a slice of 28 that
  // moves on at each trial, so that every word is read over APB once in ten writes
  localparam integer SLICE = 28;
  localparam integer READS = SLICE + 4;

  reg  [31:0] expected [0:WORDS-1];
  integer     read_word [0:READS-1];
  reg  [31:0] readback [0:READS-1];
  integer     readback_outcome [0:READS-1];
  integer     slice_start;

  function [13:0] reference_address(input integer word);
    reference_address = ADDRESS_REFERENCE + 14'(4 * word);
  endfunction

  // ONE TRIAL
  // The clocks restart from the seed's phases, SPAN is written before a read, and then the access
  // in flight: a write of a new value to one reference word, or a read of ID or SPAN. rst_n falls
  // alone at offset_ps from the edge at which the reference trial's core took the access and
  // stays low for the minimum length.
  integer     seed_state;
  integer     trial_state;
  integer     flight_word;
  reg  [31:0] old_value;
  reg  [31:0] new_value;
  reg  [31:0] span_value;
  real        origin;
  integer     flight_outcome;
  reg  [31:0] flight_rdata;
  real        flight_start;
  integer     take_ps;
  integer     memory_edge_ps;
  integer     flight_start_ps;

  task start_clocks(input integer seed);
    begin
      clocks_on = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      #40;
      if (seed !== delay_seed) begin
        delay_seed = seed;
        ->redraw;
        #1;
      end
      seed_state = seed * 4 + 1;
      clk_phase_ps = $dist_uniform(seed_state, 0, CLK_PERIOD_PS - 1);
      pclk_phase_ps = $dist_uniform(seed_state, 0, PCLK_PERIOD_PS - 1);
      coin_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      origin = $realtime;
      clocks_on = 1'b1;
      ->clocks_start;
    end
  endtask

  task run_trial(input integer kind, input integer seed, input integer offset_ps, input reference);
    integer index;
    begin
      start_clocks(seed);
      trial_state = seed * 100003 + offset_ps * 7 + kind;
      flight_word = $dist_uniform(trial_state, 0, WORDS - 1);
      old_value = expected[flight_word];
      new_value = $random(trial_state);
      if (new_value == old_value) begin
        new_value = ~old_value;
      end
      span_value = $random(trial_state) & SPAN_BITS;
      memory_writes = 0;
      memory_breaks = 0;
      reset_released = 1'b0;
      resolved_old = 0;
      resolved_new = 0;
      take_watch = 1'b0;
      if (!reference) begin
        fall_ps = take_ps + offset_ps;
        ->reset_arm;
      end
      repeat (4) @(posedge pclk);

      if (kind != WRITE_TRIAL) begin
        apb_access(ADDRESS_SPAN, 1'b1, span_value);
      end
      take_watch = 1'b1;
      case (kind)
        WRITE_TRIAL: apb_access(reference_address(flight_word), 1'b1, new_value);
        ID_READ: apb_access(ADDRESS_ID, 1'b0, 32'd0);
        default: apb_access(ADDRESS_SPAN, 1'b0, 32'd0);
      endcase
      flight_outcome = outcome;
      flight_rdata = access_rdata;
      flight_start = access_start;

      if (!reference) begin
        wait (reset_released);
        repeat (4) @(posedge pclk);
      end
      if (kind == WRITE_TRIAL) begin
        read_word[0] = flight_word;
        read_word[1] = (flight_word + WORDS - 1) % WORDS;
        read_word[2] = (flight_word + 1) % WORDS;
        read_word[3] = 0;
        for (index = 0; index < SLICE; index = index + 1) begin
          read_word[4 + index] = (slice_start + index) % WORDS;
        end
        slice_start = (slice_start + SLICE) % WORDS;
        for (index = 0; index < READS; index = index + 1) begin
          apb_retry(reference_address(read_word[index]), 1'b0, 32'd0);
          readback[index] = access_rdata;
          readback_outcome[index] = outcome;
        end
      end
      repeat (2) @(posedge pclk);
      ->memory_dump;
      #1;
    end
  endtask

  // VERDICT OF A TRIAL
  // Kinds of miss, a trial counting in each that it shows
  localparam integer LOST_WRITE = 0;         // answered without pslverr, not performed
  localparam integer REFUSED_PERFORMED = 1;  // answered with pslverr, performed
  localparam integer TORN_WORD = 2;          // the written word neither old nor new
  localparam integer UNDEFINED_WORDS = 3;
  localparam integer OTHER_WORD = 4;         // another word changed
  localparam integer WRONG_READ = 5;         // an access answered with data not its own
  localparam integer NO_ANSWER = 6;
  localparam integer APART = 7;              // the trial left its reference before the fall
  localparam integer KINDS = 8;

  reg [KINDS-1:0] misses;
  string          problem;
  integer         undefined_count;
  integer         undefined_total;
  integer         changed_count;
  integer         flight_performed;
  reg  [31:0]     flight_expected;

  // Literals of unequal length in a conditional pad the shorter one with zero bytes
  function string pick(input integer condition, input string when_true, input string when_false);
    if (condition) begin
      pick = when_true;
    end else begin
      pick = when_false;
    end
  endfunction

  function integer from_origin_ps(input real moment);
    from_origin_ps = $rtoi((moment - origin) * 1000.0 + 0.5);
  endfunction

  function string outcome_name(input integer value);
    case (value)
      ANSWERED: outcome_name = "answered";
      REFUSED: outcome_name = "refused with pslverr";
      UNANSWERED: outcome_name = "left without pready";
      default: outcome_name = "ended with pready or pslverr unknown";
    endcase
  endfunction

  function string access_name(input integer kind);
    case (kind)
      WRITE_TRIAL: access_name = $sformatf("the write of 0x%08h to word %0d (was 0x%08h)", new_value, flight_word, old_value);
      ID_READ: access_name = "the read of ID";
      default: access_name = "the read of SPAN";
    endcase
  endfunction

  task add_problem(input integer kind, input string text);
    begin
      misses[kind] = 1'b1;
      if (problem == "") begin
        problem = text;
      end else begin
        problem = {problem, ", ", text};
      end
    end
  endtask

  task judge_trial(input integer kind, input reference);
    integer word;
    integer index;
    reg [31:0] seen;
    begin
      misses = '0;
      problem = "";
      undefined_count = 0;
      changed_count = 0;
      flight_performed = 0;

      // The access in flight
      if (flight_outcome == UNANSWERED || flight_outcome == UNKNOWN) begin
        add_problem(NO_ANSWER, $sformatf("%s was %s", access_name(kind), outcome_name(flight_outcome)));
      end else if (reference && flight_outcome != ANSWERED) begin
        add_problem(NO_ANSWER, $sformatf("%s was %s without a reset", access_name(kind), outcome_name(flight_outcome)));
      end
      if (kind != WRITE_TRIAL && flight_outcome == ANSWERED) begin
        flight_expected = (kind == ID_READ) ? IDENTITY : span_value;
        if (flight_rdata !== flight_expected) begin
          add_problem(WRONG_READ, $sformatf("%s was answered with 0x%08h, not 0x%08h", access_name(kind),
                                            flight_rdata, flight_expected));
        end
      end

      // Every reference word in the memory
      for (word = 0; word < WORDS; word = word + 1) begin
        seen = memory_image[word];
        if (^seen === 1'bx) begin
          undefined_count = undefined_count + 1;
        end else if (kind == WRITE_TRIAL && word == flight_word) begin
          if (seen === new_value) begin
            flight_performed = 1;
          end
          if (flight_outcome == ANSWERED && seen === old_value) begin
            add_problem(LOST_WRITE, $sformatf("%s was answered without pslverr but not performed", access_name(kind)));
          end else if (flight_outcome == REFUSED && seen === new_value) begin
            add_problem(REFUSED_PERFORMED, $sformatf("%s was refused with pslverr but performed", access_name(kind)));
          end else if (seen !== old_value && seen !== new_value) begin
            add_problem(TORN_WORD, $sformatf("word %0d holds 0x%08h after %s", word, seen, access_name(kind)));
          end
        end else if (seen !== expected[word]) begin
          changed_count = changed_count + 1;
        end
      end
      if (undefined_count > 0) begin
        add_problem(UNDEFINED_WORDS, $sformatf("%0d reference words undefined%s", undefined_count,
                                               pick(kind == WRITE_TRIAL && ^memory_image[flight_word] === 1'bx, ", the written one among them", "")));
        undefined_total = undefined_total + undefined_count;
      end
      if (changed_count > 0) begin
        add_problem(OTHER_WORD, $sformatf("%0d other reference words changed", changed_count));
      end
      if (reference && memory_breaks > 0) begin
        add_problem(UNDEFINED_WORDS, $sformatf("the memory saw %0d broken windows without a reset", memory_breaks));
      end

      // The words read over APB, each as the memory holds it
      for (index = 0; index < READS && kind == WRITE_TRIAL; index = index + 1) begin
        word = read_word[index];
        if (readback_outcome[index] != ANSWERED) begin
          add_problem(NO_ANSWER, $sformatf("the read of word %0d after the release was %s", word, outcome_name(readback_outcome[index])));
        end else if (readback[index] !== memory_image[word] && ^memory_image[word] !== 1'bx) begin
          add_problem(WRONG_READ, $sformatf("the read of word %0d after the release gave 0x%08h, the memory holds 0x%08h",
                                            word, readback[index], memory_image[word]));
        end
      end

      // A trial follows its reference up to the fall of rst_n
      if (!reference && from_origin_ps(flight_start) != flight_start_ps) begin
        add_problem(APART, "the access in flight started apart from its reference trial");
      end
      if (!reference && fall_ps > take_ps && (take_watch || from_origin_ps(take_time) != take_ps)) begin
        add_problem(APART, "the access in flight was taken apart from its reference trial");
      end
      if (reference && take_watch) begin
        add_problem(NO_ANSWER, "the access never reached core_request");
      end
    end
  endtask

  // Known contents for the next trial: the outcome of the write in flight, and every word that
  // the trial left wrong written again
  task settle_memory(input integer kind);
    integer word;
    begin
      if (kind == WRITE_TRIAL && flight_performed && misses == '0) begin
        expected[flight_word] = new_value;
      end
      for (word = 0; word < WORDS; word = word + 1) begin
        if (memory_image[word] !== expected[word]) begin
          apb_retry(reference_address(word), 1'b1, expected[word]);
        end
      end
      if (misses != '0) begin
        ->memory_dump;
        #1;
        for (word = 0; word < WORDS; word = word + 1) begin
          if (memory_image[word] !== expected[word]) begin
            $display("FAIL core_reset_race: word %0d cannot be written again after a trial", word);
            $finish;
          end
        end
      end
    end
  endtask

  // SEEDS AND OFFSETS
  // The offsets run in 50 ps steps from three clk periods before the take edge to three after the
  // memory's write edge (a write) or the answer edge (a read), the reads taking turns between ID
  // and SPAN. Step k goes to seed first_seed + (k mod seeds), at a point of the step drawn from
  // the seed.
  integer seeds;
  integer first_seed;
  integer only_offset;
  integer only_kind;
  integer chosen_offset_ps;
  integer chosen_kind;
  integer seed;
  integer kind;
  integer step;
  integer offset_ps;
  integer from_ps;
  integer to_ps;
  integer answer_edges [0:2];
  integer shift_ps;
  integer trials [0:2];
  integer failures;
  integer kind_count [0:KINDS-1];
  integer performed_count;
  integer kept_count;
  integer refused_count;
  integer total_old;
  integer total_new;
  integer index;
  integer word;
  integer reference_failed;
  integer final_misses;

  initial begin
    if (!$value$plusargs("seeds=%d", seeds)) begin
      seeds = 24;
    end
    if (!$value$plusargs("first_seed=%d", first_seed)) begin
      first_seed = 1;
    end
    only_offset = $value$plusargs("offset_ps=%d", chosen_offset_ps);
    only_kind = $value$plusargs("kind=%d", chosen_kind);
    strict_memory = $test$plusargs("strict_memory");
    failures = 0;
    performed_count = 0;
    kept_count = 0;
    refused_count = 0;
    total_old = 0;
    total_new = 0;
    reference_failed = 0;
    undefined_total = 0;
    slice_start = 0;
    for (index = 0; index < KINDS; index = index + 1) begin
      kind_count[index] = 0;
    end
    for (index = 0; index < 3; index = index + 1) begin
      trials[index] = 0;
    end
    // Edges from the take edge to the memory's write (a write) or to the answer (a read)
    answer_edges[WRITE_TRIAL] = 2;
    answer_edges[ID_READ] = 4;
    answer_edges[SPAN_READ] = 4;

    // Power-up with both resets, then every reference word written
    start_clocks(first_seed);
    #400;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (12) @(posedge pclk);
    seed_state = 7;
    for (word = 0; word < WORDS; word = word + 1) begin
      expected[word] = $random(seed_state);
      apb_access(reference_address(word), 1'b1, expected[word]);
      if (outcome != ANSWERED) begin
        $display("FAIL core_reset_race: the first write of word %0d was %s", word, outcome_name(outcome));
        $finish;
      end
    end

    for (seed = first_seed; seed < first_seed + seeds; seed = seed + 1) begin
      for (kind = 0; kind < 3; kind = kind + 1) begin
        if (only_kind && kind != chosen_kind) begin
          continue;
        end
        run_trial(kind, seed, 0, 1'b1);
        judge_trial(kind, 1'b1);
        settle_memory(kind);
        if (problem == "" && kind == WRITE_TRIAL) begin
          memory_edge_ps = from_origin_ps(memory_write_time) - from_origin_ps(take_time);
          if (memory_writes != 1 || memory_edge_ps != answer_edges[kind] * CLK_PERIOD_PS) begin
            problem = $sformatf("the write reached the memory %0d times, the last %0.3f ns after the take edge",
                                memory_writes, memory_edge_ps / 1000.0);
          end
        end
        if (problem != "") begin
          failures = failures + 1;
          reference_failed = reference_failed + 1;
          $display("FAIL seed %0d kind %0d without rst_n (reference): %s", seed, kind, problem);
          continue;
        end
        take_ps = from_origin_ps(take_time);
        flight_start_ps = from_origin_ps(flight_start);
        from_ps = -3 * CLK_PERIOD_PS + ((kind == SPAN_READ) ? STEP_PS : 0);
        to_ps = (answer_edges[kind] + 3) * CLK_PERIOD_PS;
        trial_state = seed;
        shift_ps = $dist_uniform(trial_state, 0, STEP_PS - 1);
        for (step = seed - first_seed; from_ps + step * STEP_PS * ((kind == WRITE_TRIAL) ? 1 : 2) < to_ps; step = step + seeds) begin
          offset_ps = from_ps + step * STEP_PS * ((kind == WRITE_TRIAL) ? 1 : 2) + shift_ps;
          if (only_offset && offset_ps != chosen_offset_ps) begin
            continue;
          end
          run_trial(kind, seed, offset_ps, 1'b0);
          judge_trial(kind, 1'b0);
          settle_memory(kind);
          trials[kind] = trials[kind] + 1;
          total_old = total_old + resolved_old;
          total_new = total_new + resolved_new;
          if (problem != "") begin
            failures = failures + 1;
            if (failures <= 8) begin
              $display("FAIL seed %0d kind %0d offset %0.3f ns: %s", seed, kind, offset_ps / 1000.0, problem);
            end
            for (index = 0; index < KINDS; index = index + 1) begin
              kind_count[index] = kind_count[index] + misses[index];
            end
          end else if (kind == WRITE_TRIAL) begin
            if (flight_outcome == ANSWERED) begin
              performed_count = performed_count + 1;
            end else begin
              kept_count = kept_count + 1;
            end
          end else if (flight_outcome == REFUSED) begin
            refused_count = refused_count + 1;
          end
        end
      end
    end

    // Every word over APB at the end
    final_misses = 0;
    for (word = 0; word < WORDS; word = word + 1) begin
      apb_retry(reference_address(word), 1'b0, 32'd0);
      if (outcome != ANSWERED || access_rdata !== expected[word]) begin
        final_misses = final_misses + 1;
      end
    end
    if (final_misses > 0) begin
      $display("FAIL core_reset_race: %0d words read over APB after the last trial differ from what was written", final_misses);
      failures = failures + 1;
    end

    if (failures == 0 && !only_offset && (total_old == 0 || total_new == 0)) begin
      $display("FAIL core_reset_race: captures inside a window took the old value %0d times and the new one %0d times, so one resolution was never tried",
               total_old, total_new);
      failures = failures + 1;
    end
    if (failures > 0) begin
      $display("FAIL core_reset_race%s: %0d of %0d trials failed (%0d writes, %0d ID reads, %0d SPAN reads), %0d references failed: lost writes answered as done %0d, refused writes performed %0d, torn words %0d, undefined words %0d (%0d words), other words changed %0d, accesses answered with wrong data %0d, accesses without an answer %0d, trials apart from their reference %0d",
               pick(strict_memory, " (strict memory windows)", ""), failures - reference_failed, trials[0] + trials[1] + trials[2],
               trials[0], trials[1], trials[2], reference_failed, kind_count[LOST_WRITE], kind_count[REFUSED_PERFORMED],
               kind_count[TORN_WORD], kind_count[UNDEFINED_WORDS], undefined_total, kind_count[OTHER_WORD], kind_count[WRONG_READ],
               kind_count[NO_ANSWER], kind_count[APART]);
    end else begin
      $display("PASS core_reset_race%s: %0d seeds, %0d trials with rst_n falling alone in 50 ps steps: %0d writes from %0.3f ns before the take edge to %0.3f ns after the memory's write edge, %0d ID and %0d SPAN reads to %0.3f ns after the answer edge",
               pick(strict_memory, " (strict memory windows)", ""), seeds, trials[0] + trials[1] + trials[2], trials[0],
               3 * CLK_PERIOD_PS / 1000.0, 3 * CLK_PERIOD_PS / 1000.0, trials[1], trials[2], 3 * CLK_PERIOD_PS / 1000.0);
      $display("PASS every access answered, each write performed and answered (%0d) or kept and refused with pslverr (%0d), no other word changed, each read whole or refused (%0d refused), all %0d words read back over APB at the end",
               performed_count, kept_count, refused_count, WORDS);
      $display("PASS captures inside a flop or clock gate window took the old value %0d times and the new one %0d times",
               total_old, total_new);
    end
    $finish;
  end

endmodule

// FLOPS OF THE NETLIST
// Each takes D through its own path delay and drives Q its own clock-to-Q after the edge, and a
// clear reaches Q after its own delay through the clear tree. Setup 0.41 ns, hold 0.10 ns and
// recovery 0.40 ns are sg13g2_dfrbp_1's worst at the slow corner for transitions up to 0.52 ns
// (removal is negative there and taken as 0.05 ns). A change inside a window resolves to the old
// or the new value at random.

module timed_flop #(
  parameter integer FIRST_STAGE = 0,
  parameter integer CLEARED = 0,
  parameter         RESET_VALUE = 1'b0
) (
  input      C,
  input      D,
  input      R,
  output reg Q
);

  localparam real SETUP = 0.41;
  localparam real HOLD = 0.10;
  localparam real RECOVERY = 0.40;
  localparam real REMOVAL = 0.05;
  localparam integer DOMAIN_UNKNOWN = 0;
  localparam integer DOMAIN_CLK = 1;
  localparam integer DOMAIN_PCLK = 2;

  real       d_delay;
  real       q_delay;
  real       clear_delay;
  reg [31:0] name_hash;
  reg        late_d;
  reg        late_r;
  reg        q_next;
  reg        quiet;                     // nothing near the coming edge
  integer    domain;

  // Last two net changes of the late D
  reg        d_value;
  reg        d_before;
  reg        d_before_earlier;
  real       d_time;
  real       d_time_before;

  real       now;
  real       edge_time;
  real       release_time;
  reg        edge_value;

  initial begin
    name_hash = core_reset_race_tb.hash_name($sformatf("%m"));
  end

  always @(core_reset_race_tb.redraw) begin
    d_delay = core_reset_race_tb.draw_delay(FIRST_STAGE ? core_reset_race_tb.CROSSING : core_reset_race_tb.DATA_PATH, name_hash);
    q_delay = core_reset_race_tb.draw_delay(core_reset_race_tb.CLOCK_TO_Q, name_hash);
    clear_delay = core_reset_race_tb.draw_delay(core_reset_race_tb.CLEAR_PATH, name_hash);
    late_d = D;
    late_r = CLEARED ? R : 1'b1;
    q_next = Q;
    d_value = D;
    d_before = D;
    d_before_earlier = D;
    d_time = -1.0e6;
    d_time_before = -1.0e6;
    release_time = -1.0e6;
    domain = DOMAIN_UNKNOWN;
    quiet = 1'b0;
  end

  always @(D) begin
    late_d <= #(d_delay) D;
  end

  always @(R) begin
    if (CLEARED) begin
      late_r <= #(clear_delay) R;
    end
  end

  always @(q_next) begin
    if (late_r === 1'b1) begin
      Q = q_next;
    end
  end

  // The last edge of the flop's clock, gated clocks rising with clk
  function real last_edge(input integer unused);
    last_edge = (domain == DOMAIN_PCLK) ? core_reset_race_tb.pclk_edge_time : core_reset_race_tb.clk_edge_time;
  endfunction

  // Net changes only: a change undone in the same time step was a glitch of zero width
  always @(late_d) begin
    if (late_d !== d_value) begin
      now = $realtime;
      quiet = 1'b0;
      if (now == d_time) begin
        if (late_d === d_before) begin
          d_time = d_time_before;
          d_before = d_before_earlier;
        end
        d_value = late_d;
      end else begin
        d_time_before = d_time;
        d_before_earlier = d_before;
        d_before = d_value;
        d_value = late_d;
        d_time = now;
      end

      // Inside the hold window of the edge just taken
      if (C === 1'b1 && domain != DOMAIN_UNKNOWN && late_r === 1'b1) begin
        edge_time = last_edge(0);
        if (now - edge_time <= HOLD && now - release_time >= RECOVERY && core_reset_race_tb.resolve_new(0)) begin
          q_next <= #(edge_time + q_delay - now) late_d;
        end
      end
    end
  end

  // Asleep while D equals Q and nothing is near, so that a flop sees only the edges that matter
  always begin
    wait (!quiet || late_d !== q_next);
    @(posedge C);
    if (quiet) begin
      if (late_d !== q_next) begin
        q_next <= #(q_delay) late_d;
      end
    end else begin
      now = $realtime;
      if (domain == DOMAIN_UNKNOWN) begin
        if (core_reset_race_tb.clk === 1'b1 && core_reset_race_tb.pclk !== 1'b1) begin
          domain = DOMAIN_CLK;
        end else if (core_reset_race_tb.pclk === 1'b1 && core_reset_race_tb.clk !== 1'b1) begin
          domain = DOMAIN_PCLK;
        end
      end
      if (d_time >= now - SETUP) begin
        edge_value = core_reset_race_tb.resolve_new(0) ? d_value : ((d_time_before >= now - SETUP) ? d_before_earlier : d_before);
      end else begin
        edge_value = late_d;
      end
      if (late_r === 1'b1 && (now - release_time >= RECOVERY || core_reset_race_tb.resolve_new(0))) begin
        if (edge_value !== q_next) begin
          q_next <= #(q_delay) edge_value;
        end
      end
      quiet = (domain != DOMAIN_UNKNOWN) && (late_r === 1'b1) && (d_time < now - SETUP) && (now - release_time >= RECOVERY);
    end
  end

  always @(late_r) begin
    now = $realtime;
    quiet = 1'b0;
    if (late_r === 1'b1) begin
      release_time = now;
      q_next = Q;
      // Released just after an edge, which the flop may still take
      if (C === 1'b1 && domain != DOMAIN_UNKNOWN) begin
        edge_time = last_edge(0);
        if (now - edge_time <= REMOVAL && core_reset_race_tb.resolve_new(0)) begin
          q_next <= #(edge_time + q_delay - now) late_d;
        end
      end
    end else begin
      Q = (late_r === 1'b0) ? RESET_VALUE : 1'bx;
    end
  end

endmodule

module delayed_flop #(
  parameter integer FIRST_STAGE = 0
) (
  input  C,
  input  D,
  output Q
);

  timed_flop #(
    .FIRST_STAGE (FIRST_STAGE)
  ) u_flop (
    .C (C),
    .D (D),
    .R (1'b1),
    .Q (Q)
  );

endmodule

module delayed_flop_clear #(
  parameter integer FIRST_STAGE = 0
) (
  input  C,
  input  D,
  input  R,
  output Q
);

  timed_flop #(
    .FIRST_STAGE (FIRST_STAGE),
    .CLEARED     (1),
    .RESET_VALUE (1'b0)
  ) u_flop (
    .C (C),
    .D (D),
    .R (R),
    .Q (Q)
  );

endmodule

module delayed_flop_set #(
  parameter integer FIRST_STAGE = 0
) (
  input  C,
  input  D,
  input  R,
  output Q
);

  timed_flop #(
    .FIRST_STAGE (FIRST_STAGE),
    .CLEARED     (1),
    .RESET_VALUE (1'b1)
  ) u_flop (
    .C (C),
    .D (D),
    .R (R),
    .Q (Q)
  );

endmodule

// CLOCK GATE
// The kit's latch gate: the enable passes while CLK is low and is held from its rising edge. Its
// window is taken as the flops' (sg13g2_slgcp_1's own is 0.38 ns and 0.03 ns at the slow corner).
// A change inside it opens or shuts the gate at random, and one after the edge starts or ends the
// gated pulse late. GCLK follows 1 ps after CLK, so that no pulse of zero width reaches a flop.

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  localparam real SETUP = 0.41;
  localparam real HOLD = 0.10;

  real       gate_delay;
  reg [31:0] name_hash;
  reg        late_gate;
  reg        gate_value;
  reg        gate_before;
  real       gate_time;
  real       now;
  reg        fresh;
  reg        enable;

  initial begin
    name_hash = core_reset_race_tb.hash_name($sformatf("%m"));
  end

  always @(core_reset_race_tb.redraw) begin
    gate_delay = core_reset_race_tb.draw_delay(core_reset_race_tb.DATA_PATH, name_hash);
    late_gate = GATE || SCE;
    gate_value = late_gate;
    gate_before = late_gate;
    gate_time = -1.0e6;
    fresh = 1'b0;
  end

  always @(GATE or SCE) begin
    late_gate <= #(gate_delay) (GATE || SCE);
  end

  always @(late_gate) begin
    if (late_gate !== gate_value) begin
      now = $realtime;
      if (now != gate_time) begin
        gate_before = gate_value;
        gate_time = now;
      end else if (late_gate === gate_before) begin
        gate_time = -1.0e6;
      end
      gate_value = late_gate;
      fresh = 1'b1;
      if (CLK === 1'b0) begin
        enable = late_gate;
      end else if (now - core_reset_race_tb.clk_edge_time <= HOLD && core_reset_race_tb.resolve_new(0)) begin
        enable = late_gate;
      end
    end
  end

  // The first edge after a change
  always begin
    wait (fresh);
    @(posedge CLK);
    now = $realtime;
    if (gate_time >= now - SETUP && !core_reset_race_tb.resolve_new(0)) begin
      enable = gate_before;
    end
    fresh = 1'b0;
  end

  // The latch opens again while CLK is low
  always begin
    wait (enable !== late_gate);
    @(negedge CLK);
    enable = late_gate;
  end

  assign #0.001 GCLK = CLK && enable;

endmodule

// REFERENCE MEMORY
// Stands in for the kit's macro. Its clock leads the flops' by 0.65 to 0.88 ns, the offset that
// the clock tree check measures at the slow corner, so each pin here arrives that much later than
// at the flops, plus its own path delay of 0 to 1.5 ns. Windows around the clock edge, from the
// kit's slow Liberty (RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C) for clock transitions up to
// the clock slew limit of 0.15 ns, worst over its data transitions, as setup and hold in ns:
//   A_MEN 0.974 0.507, A_WEN 0.970 0.500, A_REN 0.646 0.539, A_ADDR -0.073 0.980,
//   A_DIN and A_BM -0.222 0.952, the same for the BIST pins.
// As the kit model's timing checks condition them, A_MEN's window counts always, A_WEN's and
// A_REN's while A_MEN may be high, A_ADDR's while a read or write may happen and A_DIN's and A_BM's
// while a write may happen. A pin may be high when it is high at the edge or changes in its window.
// A_BIST_EN, which has no window, selects the set of pins at the edge, and A_BIST_CLK is the same
// net as A_CLK here. A counted change inside a window leaves the read data undefined, and the
// words at the address at the start of A_MEN's window, at the start of A_ADDR's and at its end.
// +strict_memory counts every pin's window at every edge.

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam real MEN_SETUP = 0.974;
  localparam real MEN_HOLD = 0.507;
  localparam real WEN_SETUP = 0.970;
  localparam real WEN_HOLD = 0.500;
  localparam real REN_SETUP = 0.646;
  localparam real REN_HOLD = 0.539;
  localparam real ADDR_SETUP = -0.073;
  localparam real ADDR_HOLD = 0.980;
  localparam real DATA_SETUP = -0.222;
  localparam real DATA_HOLD = 0.952;
  localparam real ACCESS = 5.1;                 // A_CLK to A_DOUT

  // Pin bits: the functional set from 0, the BIST set from SET_SIZE, A_BIST_EN last
  localparam integer MEN = 0;
  localparam integer WEN = 1;
  localparam integer REN = 2;
  localparam integer ADDR = 3;
  localparam integer DIN = 11;
  localparam integer BM = 43;
  localparam integer SET_SIZE = 75;
  localparam integer BIST_EN = 2 * SET_SIZE;
  localparam integer PINS = 2 * SET_SIZE + 1;

  // Pin groups, each with one window: MEN, WEN, REN, ADDR and DATA (A_DIN and A_BM) of each set
  localparam integer GROUP_MEN = 0;
  localparam integer GROUP_WEN = 1;
  localparam integer GROUP_REN = 2;
  localparam integer GROUP_ADDR = 3;
  localparam integer GROUP_DATA = 4;
  localparam integer GROUPS = 11;

  function integer group_of(input integer pin);
    integer offset;
    begin
      offset = pin % SET_SIZE;
      if (pin == BIST_EN) begin
        group_of = 2 * 5;
      end else begin
        group_of = (pin / SET_SIZE) * 5 + ((offset < ADDR) ? offset : (offset < DIN) ? GROUP_ADDR : GROUP_DATA);
      end
    end
  endfunction

  wire [PINS-1:0] pins = {A_BIST_EN, A_BIST_BM, A_BIST_DIN, A_BIST_ADDR, A_BIST_REN, A_BIST_WEN, A_BIST_MEN,
                          A_BM, A_DIN, A_ADDR, A_REN, A_WEN, A_MEN};
  reg  [PINS-1:0]   late;
  reg  [PINS-1:0]   seen;
  reg  [PINS-1:0]   prior;
  real              pin_delay [0:PINS-1];
  real              change_time [0:PINS-1];
  real              change_time_before [0:PINS-1];
  real              group_time [0:GROUPS-1];
  reg  [GROUPS-1:0] group_stale;
  real              lead;
  reg  [31:0]       name_hash;
  reg  [31:0]       words [0:255];
  reg  [31:0]       read_data;
  reg  [31:0]       dout;
  integer           i;

  assign A_DOUT = dout;

  initial begin
    name_hash = core_reset_race_tb.hash_name($sformatf("%m"));
  end

  always @(core_reset_race_tb.redraw) begin
    lead = core_reset_race_tb.draw_delay(core_reset_race_tb.MEMORY_LEAD, name_hash);
    for (i = 0; i < PINS; i = i + 1) begin
      pin_delay[i] = lead + core_reset_race_tb.draw_delay(core_reset_race_tb.MEMORY_PIN, name_hash ^ (i * 32'h2C1B_3C6D));
      change_time[i] = -1.0e6;
      change_time_before[i] = -1.0e6;
    end
    for (i = 0; i < GROUPS; i = i + 1) begin
      group_time[i] = -1.0e6;
    end
    group_stale = '0;
    late = pins;
    seen = pins;
    prior = pins;
  end

  always @(core_reset_race_tb.memory_dump) begin
    for (i = 0; i < 256; i = i + 1) begin
      core_reset_race_tb.memory_image[i] = words[i];
    end
  end

  // PIN ARRIVAL
  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    localparam integer GROUP = group_of(pin);

    always @(pins[pin]) begin
      late[pin] <= #(pin_delay[pin]) pins[pin];
    end

    // Net changes only, as at the flops
    always @(late[pin]) begin
      if (late[pin] !== seen[pin]) begin
        if ($realtime == change_time[pin]) begin
          if (late[pin] === prior[pin]) begin
            change_time[pin] = change_time_before[pin];
            group_stale[GROUP] = 1'b1;
          end
        end else begin
          change_time_before[pin] = change_time[pin];
          prior[pin] = seen[pin];
          change_time[pin] = $realtime;
          group_time[GROUP] = $realtime;
        end
        seen[pin] = late[pin];
      end
    end
  end

  // A change of the group since the start of its window
  function moved(input integer group, input real since);
    integer k;
    begin
      if (group_stale[group]) begin
        group_time[group] = -1.0e6;
        for (k = 0; k < PINS; k = k + 1) begin
          if (group_of(k) == group && change_time[k] > group_time[group]) begin
            group_time[group] = change_time[k];
          end
        end
        group_stale[group] = 1'b0;
      end
      moved = (group_time[group] >= since);
    end
  endfunction

  // A pin's value at an earlier moment, from its last two changes
  function pin_value_at(input integer pin, input real moment);
    begin
      if (change_time[pin] <= moment) begin
        pin_value_at = seen[pin];
      end else if (change_time_before[pin] <= moment) begin
        pin_value_at = prior[pin];
      end else begin
        pin_value_at = 1'bx;
      end
    end
  endfunction

  // An unknown address spoils every word
  task spoil(input [7:0] word);
    integer k;
    begin
      if (^word === 1'bx) begin
        for (k = 0; k < 256; k = k + 1) begin
          words[k] = 'x;
        end
      end else begin
        words[word] = 'x;
      end
    end
  endtask

  // EDGE
  // Each window is judged at its end: A_WEN, A_MEN, A_REN, A_DIN and A_BM, then A_ADDR
  real        edge_time;
  reg         bist;
  integer     set;
  integer     base;
  reg  [1:0]  men_edge;
  reg  [1:0]  wen_edge;
  reg  [1:0]  ren_edge;
  reg  [1:0]  men_moved;
  reg  [1:0]  wen_moved;
  reg  [1:0]  ren_moved;
  reg  [1:0]  data_moved;
  reg  [1:0]  addr_moved;
  reg  [7:0]  addr_start [0:1];
  reg  [7:0]  addr_setup;              // at the start of A_MEN's window
  reg  [7:0]  address;
  reg  [31:0] data;
  reg  [31:0] mask;
  reg         men;
  reg         wen;
  reg         ren;
  reg         men_may;
  reg         wen_may;
  reg         ren_may;
  reg         broken;
  reg         answered;
  reg         idle;

  always @(posedge A_CLK) begin
    edge_time = $realtime;
    bist = late[BIST_EN];
    for (set = 0; set < 2; set = set + 1) begin
      men_edge[set] = late[set * SET_SIZE + MEN];
      wen_edge[set] = late[set * SET_SIZE + WEN];
      ren_edge[set] = late[set * SET_SIZE + REN];
    end
    for (set = 0; set < 2; set = set + 1) begin
      addr_start[set] = late[set * SET_SIZE + ADDR +: 8];
    end
    set = (bist === 1'b1) ? 1 : 0;

    // An edge with A_MEN low and still outside its window does nothing, and takes the short path
    idle = !core_reset_race_tb.strict_memory && (bist === 1'b0) && (men_edge[0] === 1'b0)
        && !moved(GROUP_MEN, edge_time - MEN_SETUP);
    if (idle) begin
      #(MEN_HOLD);
      idle = !moved(GROUP_MEN, edge_time - MEN_SETUP);
    end
    if (!idle) begin
      wait_until(edge_time - ADDR_SETUP);
      for (set = 0; set < 2; set = set + 1) begin
        addr_start[set] = late[set * SET_SIZE + ADDR +: 8];
      end
      wait_until(edge_time + WEN_HOLD);
      for (set = 0; set < 2; set = set + 1) begin
        wen_moved[set] = moved(set * 5 + GROUP_WEN, edge_time - WEN_SETUP);
      end
      wait_until(edge_time + MEN_HOLD);
      for (set = 0; set < 2; set = set + 1) begin
        men_moved[set] = moved(set * 5 + GROUP_MEN, edge_time - MEN_SETUP);
      end
      wait_until(edge_time + REN_HOLD);
      for (set = 0; set < 2; set = set + 1) begin
        ren_moved[set] = moved(set * 5 + GROUP_REN, edge_time - REN_SETUP);
      end
      wait_until(edge_time + DATA_HOLD);
      for (set = 0; set < 2; set = set + 1) begin
        data_moved[set] = moved(set * 5 + GROUP_DATA, edge_time - DATA_SETUP);
      end
      wait_until(edge_time + ADDR_HOLD);
      for (set = 0; set < 2; set = set + 1) begin
        addr_moved[set] = moved(set * 5 + GROUP_ADDR, edge_time - ADDR_SETUP);
      end
      access;
    end
  end

  // After the short path has waited, the earlier window ends are judged at once
  task wait_until(input real moment);
    begin
      if (moment > $realtime) begin
        #(moment - $realtime);
      end
    end
  endtask

  task access;
    integer k;
    begin
    // The selected set, its values inside the windows
    set = (bist === 1'b1) ? 1 : 0;
    base = set * SET_SIZE;
    men = men_edge[set];
    wen = wen_edge[set];
    ren = ren_edge[set];
    address = late[base + ADDR +: 8];
    data = late[base + DIN +: 32];
    mask = late[base + BM +: 32];
    men_may = (men !== 1'b0) || men_moved[set];
    wen_may = (wen !== 1'b0) || wen_moved[set];
    ren_may = (ren !== 1'b0) || ren_moved[set];
    if (core_reset_race_tb.strict_memory) begin
      broken = |{men_moved, wen_moved, ren_moved, addr_moved, data_moved};
    end else begin
      broken = men_moved[set] || (men_may && (wen_moved[set] || ren_moved[set]))
            || (men_may && (wen_may || ren_may) && addr_moved[set])
            || (men_may && wen_may && data_moved[set]);
    end
    broken = broken || (bist !== 1'b0 && bist !== 1'b1);

    // The access
    answered = 1'b0;
    if (broken) begin
      core_reset_race_tb.note_memory_break;
      for (k = 0; k < 8; k = k + 1) begin
        addr_setup[k] = pin_value_at(base + ADDR + k, edge_time - MEN_SETUP);
      end
      spoil(addr_setup);
      spoil(addr_start[set]);
      spoil(address);
      read_data = 'x;
      answered = 1'b1;
    end else if (men === 1'b1 && wen === 1'b1) begin
      if (^address === 1'bx) begin
        spoil(address);
      end else begin
        words[address] = (words[address] & ~mask) | (data & mask);
        core_reset_race_tb.note_memory_write(edge_time);
      end
      if (ren !== 1'b0) begin
        read_data = (ren === 1'b1) ? words[address] : 'x;
        answered = 1'b1;
      end
    end else if (men === 1'b1 && ren === 1'b1) begin
      read_data = (^address === 1'bx) ? 'x : words[address];
      answered = 1'b1;
    end else if (men !== 1'b0 && !(men === 1'b1 && wen === 1'b0 && ren === 1'b0)) begin
      // MEN, or WEN or REN with MEN high, unknown
      spoil(address);
      read_data = 'x;
      answered = 1'b1;
    end
    if (answered) begin
      dout <= #(ACCESS - lead - ADDR_HOLD) read_data;
    end
    end
  endtask

endmodule
