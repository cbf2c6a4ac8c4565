`timescale 1ns/1ps
// presetn alone around the clk edge at which the core end takes a write, on a netlist with D path delays.
module apb_reset_race_tb;

  localparam integer CLK_PERIOD_PS = 7233;
  localparam integer PCLK_PERIOD_PS = 20833;
  localparam integer RESET_LENGTH_PS = 210000;   // minimum of either reset
  localparam integer WAIT_LIMIT = 16;            // pclk cycles of an access phase
  localparam integer ATTEMPTS = 4;
  localparam integer LOG_SIZE = 16;

  // Access outcomes
  localparam integer ANSWERED = 0;
  localparam integer REFUSED = 1;
  localparam integer ABORTED = 2;                // ended by presetn
  localparam integer UNANSWERED = 3;
  localparam integer UNKNOWN = 4;

  // PORTS
  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b1;
  reg         presetn = 1'b1;
  reg  [13:0] paddr = 14'd0;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        core_request;
  wire        write_performed;
  wire [13:0] write_address;
  wire [31:0] write_data;

  apb_reset_race_harness dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_request    (core_request),
    .write_performed (write_performed),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // D PATH DELAYS
  // Every flop draws its delay when redraw fires, from the seed and a hash of its instance name,
  // so that a seed gives the same delays at each of its trials
  reg  [31:0] delay_seed;
  event   redraw;

  function real draw_delay(input integer first_stage, input [31:0] name_hash);
    reg [31:0] mixed;
    begin
      mixed = name_hash ^ (delay_seed * 32'h9E37_79B9);
      mixed = (mixed ^ (mixed >> 16)) * 32'h85EB_CA6B;
      mixed = (mixed ^ (mixed >> 13)) * 32'hC2B2_AE35;
      mixed = mixed ^ (mixed >> 16);
      if (first_stage) begin
        draw_delay = (1 + mixed % 7000) / 1000.0;
      end else begin
        draw_delay = (1 + mixed % 500) / 1000.0;
      end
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

  // PRESETN ALONE
  integer fall_ps;
  integer hold_ps;
  real    fall_time;
  real    release_time;
  reg     reset_fallen;
  reg     reset_released;
  event   reset_arm;

  always @(reset_arm) begin
    #(fall_ps / 1000.0);
    presetn = 1'b0;
    reset_fallen = 1'b1;
    fall_time = $realtime;
    #(hold_ps / 1000.0);
    presetn = 1'b1;
    reset_released = 1'b1;
    release_time = $realtime;
  end

  // TAKE EDGE
  // core_request rises at the edge at which the core end takes a request
  reg  take_watch = 1'b0;
  real take_time;

  always @(posedge core_request) begin
    if (take_watch) begin
      take_time = $realtime;
      take_watch = 1'b0;
    end
  end

  // WRITES PERFORMED
  // Sampled before each clk edge, at which the write takes effect, from the fifth edge of a trial.
  // rst_n is low from the trial's start and reaches the core's clear only at the fourth edge, so
  // until then the core model holds the previous trial's idle state, unknown at power-up.
  localparam integer CLEAR_EDGE = 4;

  reg         trial_active = 1'b0;
  integer     trial_edges;
  reg         performed_unknown;
  integer     performed_count;
  reg  [13:0] performed_address [0:LOG_SIZE-1];
  reg  [31:0] performed_data [0:LOG_SIZE-1];
  real        performed_time [0:LOG_SIZE-1];

  always @(posedge clk) begin
    if (trial_active && trial_edges < CLEAR_EDGE) begin
      trial_edges = trial_edges + 1;
    end else if (trial_active) begin
      if (write_performed === 1'b1) begin
        if (performed_count < LOG_SIZE) begin
          performed_address[performed_count] = write_address;
          performed_data[performed_count] = write_data;
          performed_time[performed_count] = $realtime;
        end
        performed_count = performed_count + 1;
      end else if (write_performed !== 1'b0) begin
        performed_unknown = 1'b1;
      end
    end
  end

  // APB MASTER
  // An access starts 1 ns after the next pclk edge, so its setup phase is sampled at the edge after
  // that. presetn low at any time of the access ends it without an answer.
  integer     access_count;
  reg  [13:0] access_address [0:LOG_SIZE-1];
  reg         access_write [0:LOG_SIZE-1];
  reg  [31:0] access_data [0:LOG_SIZE-1];
  integer     access_outcome [0:LOG_SIZE-1];
  reg  [31:0] access_rdata [0:LOG_SIZE-1];
  real        access_start [0:LOG_SIZE-1];
  integer     outcome;
  real        start_time;
  integer     waits;

  // presetn low at some time since the access started
  function reset_in_access(input real since);
    reset_in_access = reset_fallen && (!reset_released || release_time > since);
  endfunction

  task apb_access(input [13:0] address, input write, input [31:0] data);
    begin
      @(posedge pclk);
      #1;
      start_time = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      paddr = address;
      pwrite = write;
      pwdata = data;
      outcome = UNANSWERED;
      waits = 0;
      @(posedge pclk);
      if (reset_in_access(start_time)) begin
        outcome = ABORTED;
      end else begin
        #1;
        penable = 1'b1;
      end
      while (outcome == UNANSWERED && waits < WAIT_LIMIT) begin
        @(posedge pclk);
        waits = waits + 1;
        if (reset_in_access(start_time)) begin
          outcome = ABORTED;
        end else if (pready !== 1'b0 && pready !== 1'b1) begin
          outcome = UNKNOWN;
        end else if (pready) begin
          outcome = (pslverr === 1'b0) ? ANSWERED : (pslverr === 1'b1) ? REFUSED : UNKNOWN;
        end
      end
      access_address[access_count] = address;
      access_write[access_count] = write;
      access_data[access_count] = data;
      access_outcome[access_count] = outcome;
      access_rdata[access_count] = prdata;
      access_start[access_count] = start_time;
      access_count = access_count + 1;
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  // ONE TRIAL
  // Both resets, a write to 0x004 answered, then a write to 0x008 in flight when presetn falls at
  // offset_ps from the edge at which the reference trial's core end took it. After the release
  // writes to 0x004 follow until one is accepted, and it is read back.
  localparam integer FIRST_WRITE = 0;
  localparam integer FLIGHT_WRITE = 1;
  localparam integer AFTER_RELEASE = 2;

  integer     seed_state;
  integer     trial_state;
  integer     rst_release_ps;
  integer     apb_release_ps;
  integer     extra_edges;
  integer     take_ps;
  reg  [31:0] first_data;
  reg  [31:0] later_data;
  real        origin;
  integer     flight_start_ps;
  integer     attempt;
  reg         accepted;
  reg         stalled;
  integer     accepted_index;

  task run_trial(input integer seed, input integer offset_ps, input reference);
    begin
      trial_active = 1'b0;
      clocks_on = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      #40;
      rst_n = 1'b0;
      presetn = 1'b0;
      delay_seed = seed;
      ->redraw;
      #1;
      origin = $realtime;

      seed_state = seed * 4 + 1;
      clk_phase_ps = $dist_uniform(seed_state, 0, CLK_PERIOD_PS - 1);
      pclk_phase_ps = $dist_uniform(seed_state, 0, PCLK_PERIOD_PS - 1);
      rst_release_ps = 300000 + $dist_uniform(seed_state, 0, 20000);
      apb_release_ps = 300000 + $dist_uniform(seed_state, 0, 20000);
      first_data = $random(seed_state);
      later_data = first_data ^ 32'h0F0F_0F00;
      trial_state = seed * 100003 + offset_ps;
      hold_ps = RESET_LENGTH_PS + $dist_uniform(trial_state, 0, 40000);
      extra_edges = $dist_uniform(trial_state, 0, 3);

      access_count = 0;
      performed_count = 0;
      performed_unknown = 1'b0;
      reset_fallen = 1'b0;
      reset_released = 1'b0;
      take_watch = 1'b0;
      trial_edges = 0;
      trial_active = 1'b1;
      clocks_on = 1'b1;
      ->clocks_start;
      if (!reference) begin
        fall_ps = take_ps + offset_ps;
        ->reset_arm;
      end
      fork
        begin
          #(rst_release_ps / 1000.0);
          rst_n = 1'b1;
        end
        begin
          #(apb_release_ps / 1000.0);
          presetn = 1'b1;
        end
      join
      #(12 * PCLK_PERIOD_PS / 1000.0);

      apb_access(14'h004, 1'b1, first_data);
      take_watch = 1'b1;
      apb_access(14'h008, 1'b1, ~first_data);

      // From the fifth pclk edge after the release, at which an access is accepted
      if (!reference) begin
        wait (reset_released);
        repeat (3 + extra_edges) @(posedge pclk);
      end
      accepted = 1'b0;
      stalled = 1'b0;
      attempt = 0;
      while (!accepted && !stalled && attempt < ATTEMPTS) begin
        apb_access(14'h004, 1'b1, later_data ^ attempt);
        if (outcome == ANSWERED) begin
          accepted = 1'b1;
          accepted_index = access_count - 1;
        end else if (outcome != REFUSED) begin
          stalled = 1'b1;
        end
        attempt = attempt + 1;
      end
      if (accepted) begin
        apb_access(14'h004, 1'b0, 32'd0);
      end
      repeat (20) @(posedge clk);
      trial_active = 1'b0;
    end
  endtask

  // VERDICT OF A TRIAL
  localparam integer OTHER_PROBLEM = 0;
  localparam integer MIXED_WRITE = 1;
  localparam integer NO_PREADY = 2;
  localparam integer REPEATED_WRITE = 3;

  string  problem;
  integer problem_kind;
  integer flight_performed;
  integer index;
  integer match;
  integer count;

  function integer from_origin_ps(input real moment);
    from_origin_ps = $rtoi((moment - origin) * 1000.0 + 0.5);
  endfunction

  // Literals of unequal length in a conditional pad the shorter one with zero bytes
  function string pick(input integer condition, input string when_true, input string when_false);
    if (condition) begin
      pick = when_true;
    end else begin
      pick = when_false;
    end
  endfunction

  function string hex_address(input [13:0] address);
    if (address[13:12] == 2'd0) begin
      hex_address = $sformatf("0x%03h", address[11:0]);
    end else begin
      hex_address = $sformatf("0x%04h", address);
    end
  endfunction

  function string access_name(input integer access, input reference);
    if (access == FIRST_WRITE) begin
      access_name = "the first write to 0x004";
    end else if (access == FLIGHT_WRITE) begin
      access_name = pick(reference, "the write to 0x008", "the write in flight");
    end else begin
      access_name = $sformatf("the %s %s after %s", pick(access_write[access], "write to", "read of"),
                              hex_address(access_address[access]), pick(reference, "the first two", "the release"));
    end
  endfunction

  function string outcome_name(input integer value);
    case (value)
      ANSWERED: outcome_name = "answered";
      REFUSED: outcome_name = "refused with pslverr";
      ABORTED: outcome_name = "ended by presetn";
      UNANSWERED: outcome_name = "left without pready";
      default: outcome_name = "ended with pready or pslverr unknown";
    endcase
  endfunction

  task judge_trial(input reference);
    integer access;
    begin
      problem = "";
      problem_kind = OTHER_PROBLEM;
      flight_performed = 0;

      // Writes performed, each matched to the one access of its address and data
      if (performed_count > LOG_SIZE) begin
        problem = $sformatf("%0d writes performed, more than the accesses", performed_count);
      end
      for (index = 0; index < performed_count && index < LOG_SIZE && problem == ""; index = index + 1) begin
        match = -1;
        for (access = 0; access < access_count; access = access + 1) begin
          if (access_write[access] && access_address[access] == performed_address[index]
              && access_data[access] == performed_data[index]) begin
            match = access;
          end
        end
        count = 0;
        for (access = 0; access < index; access = access + 1) begin
          if (performed_address[access] == performed_address[index] && performed_data[access] == performed_data[index]) begin
            count = count + 1;
          end
        end
        if (match < 0) begin
          problem = $sformatf("a write of 0x%08h to %s that no access made was performed (the write in flight 0x%08h to 0x008, the one before it 0x%08h to 0x004)",
                              performed_data[index], hex_address(performed_address[index]), ~first_data, first_data);
          problem_kind = MIXED_WRITE;
        end else if (count > 0) begin
          problem = $sformatf("%s was performed twice", access_name(match, reference));
          problem_kind = REPEATED_WRITE;
        end else if (access_outcome[match] == REFUSED) begin
          problem = $sformatf("%s was refused with pslverr but performed", access_name(match, reference));
        end else if (match == FLIGHT_WRITE && access_outcome[match] == ABORTED && performed_time[index] > release_time) begin
          problem = $sformatf("the write in flight was performed %0.3f ns after the release", performed_time[index] - release_time);
          problem_kind = REPEATED_WRITE;
        end else if (match == FLIGHT_WRITE) begin
          flight_performed = 1;
        end
      end
      if (performed_unknown && problem == "") begin
        problem = "the core model's write strobe was unknown";
      end

      // Every access answered in time, and each answered write performed
      for (access = 0; access < access_count && problem == ""; access = access + 1) begin
        if (access_outcome[access] == UNANSWERED) begin
          problem = $sformatf("%s had no pready within %0d pclk cycles of its access phase, the write in flight %s",
                              access_name(access, reference), WAIT_LIMIT, pick(flight_performed, "performed", "not performed"));
          problem_kind = NO_PREADY;
        end else if (access_outcome[access] == UNKNOWN) begin
          problem = $sformatf("%s ended with pready or pslverr unknown", access_name(access, reference));
        end else if (access_write[access] && access_outcome[access] == ANSWERED) begin
          count = 0;
          for (index = 0; index < performed_count && index < LOG_SIZE; index = index + 1) begin
            if (performed_address[index] == access_address[access] && performed_data[index] == access_data[access]) begin
              count = count + 1;
            end
          end
          if (count != 1) begin
            problem = $sformatf("%s was answered but performed %0d times", access_name(access, reference), count);
          end
        end
      end

      // A trial follows its reference up to the fall of presetn
      if (problem == "" && !reference && from_origin_ps(access_start[FLIGHT_WRITE]) != flight_start_ps) begin
        problem = "the write in flight started apart from its reference trial";
      end
      if (problem == "" && !reference && from_origin_ps(fall_time) > take_ps
          && (take_watch || from_origin_ps(take_time) != take_ps)) begin
        problem = "the write in flight was taken apart from its reference trial";
      end

      // The accesses of the sequence
      if (problem == "" && access_outcome[FIRST_WRITE] != ANSWERED) begin
        problem = $sformatf("the first write to 0x004 was %s", outcome_name(access_outcome[FIRST_WRITE]));
      end
      if (problem == "" && reference && access_outcome[FLIGHT_WRITE] != ANSWERED) begin
        problem = $sformatf("the write to 0x008 was %s", outcome_name(access_outcome[FLIGHT_WRITE]));
      end
      if (problem == "" && reference && take_watch) begin
        problem = "the write to 0x008 never reached core_request";
      end
      if (problem == "" && !accepted) begin
        problem = $sformatf("no write to 0x004 %s was accepted in %0d attempts", pick(reference, "after the first two", "after the release"), ATTEMPTS);
      end
      if (problem == "" && access_outcome[access_count - 1] != ANSWERED) begin
        problem = $sformatf("%s was %s", access_name(access_count - 1, reference), outcome_name(access_outcome[access_count - 1]));
      end
      if (problem == "" && access_rdata[access_count - 1] !== access_data[accepted_index]) begin
        problem = $sformatf("%s returned 0x%08h, not the 0x%08h written", access_name(access_count - 1, reference),
                            access_rdata[access_count - 1], access_data[accepted_index]);
      end
    end
  endtask

  // SEEDS AND OFFSETS
  // Per seed, offsets every 50 ps from 0.7 ns before the take edge to 0.1 ns after it, and every
  // 0.7 ns from the start of the write's setup phase to two clk periods after the take edge, each
  // grid shifted by the seed
  localparam integer FINE_FROM_PS = -700;
  localparam integer FINE_STEP_PS = 50;
  localparam integer FINE_POINTS = 17;
  localparam integer COARSE_STEP_PS = 700;
  localparam integer COARSE_TO_PS = 2 * CLK_PERIOD_PS;

  integer seeds;
  integer only_offset;
  integer chosen_offset_ps;
  integer first_seed;
  integer seed;
  integer point;
  integer offset_ps;
  integer fine_shift_ps;
  integer coarse_shift_ps;
  integer coarse_from_ps;
  integer points;
  integer trials;
  integer failures;
  integer flight_kept;
  integer flight_dropped;
  integer first_refused;
  integer earliest_ps;
  integer kind_count [0:3];
  integer latest_ps;

  initial begin
    if (!$value$plusargs("seeds=%d", seeds)) begin
      seeds = 24;
    end
    if (!$value$plusargs("first_seed=%d", first_seed)) begin
      first_seed = 1;
    end
    only_offset = $value$plusargs("offset_ps=%d", chosen_offset_ps);
    trials = 0;
    failures = 0;
    flight_kept = 0;
    flight_dropped = 0;
    first_refused = 0;
    earliest_ps = 0;
    for (point = 0; point < 4; point = point + 1) begin
      kind_count[point] = 0;
    end
    latest_ps = 0;

    for (seed = first_seed; seed < first_seed + seeds; seed = seed + 1) begin
      run_trial(seed, 0, 1'b1);
      judge_trial(1'b1);
      if (problem != "") begin
        failures = failures + 1;
        $display("FAIL seed %0d without presetn (reference): %s", seed, problem);
      end else begin
        take_ps = from_origin_ps(take_time);
        flight_start_ps = from_origin_ps(access_start[FLIGHT_WRITE]);
        coarse_from_ps = flight_start_ps - take_ps;
        trial_state = seed;
        fine_shift_ps = $dist_uniform(trial_state, 0, FINE_STEP_PS - 1);
        coarse_shift_ps = $dist_uniform(trial_state, 0, COARSE_STEP_PS - 1);
        points = FINE_POINTS + (COARSE_TO_PS - coarse_from_ps - coarse_shift_ps) / COARSE_STEP_PS + 1;
        for (point = 0; point < points; point = point + 1) begin
          if (point < FINE_POINTS) begin
            offset_ps = FINE_FROM_PS + point * FINE_STEP_PS + fine_shift_ps;
          end else begin
            offset_ps = coarse_from_ps + (point - FINE_POINTS) * COARSE_STEP_PS + coarse_shift_ps;
          end
          earliest_ps = (offset_ps < earliest_ps) ? offset_ps : earliest_ps;
          latest_ps = (offset_ps > latest_ps) ? offset_ps : latest_ps;
          if (only_offset && offset_ps != chosen_offset_ps) begin
            continue;
          end
          run_trial(seed, offset_ps, 1'b0);
          judge_trial(1'b0);
          trials = trials + 1;
          if (problem != "") begin
            failures = failures + 1;
            if (failures <= 8 || kind_count[problem_kind] == 0) begin
              $display("FAIL seed %0d offset %0.3f ns: %s", seed, offset_ps / 1000.0, problem);
            end
            kind_count[problem_kind] = kind_count[problem_kind] + 1;
          end else begin
            if (flight_performed) begin
              flight_kept = flight_kept + 1;
            end else begin
              flight_dropped = flight_dropped + 1;
            end
            if (access_outcome[AFTER_RELEASE] == REFUSED) begin
              first_refused = first_refused + 1;
            end
          end
        end
      end
    end

    if (failures > 0) begin
      $display("FAIL apb_reset_race: %0d of %0d trials failed (%0d writes that no access made, %0d accesses without pready, %0d writes repeated, %0d other), offsets from the clk edge at which the core end takes the write",
               failures, trials + seeds, kind_count[MIXED_WRITE], kind_count[NO_PREADY], kind_count[REPEATED_WRITE],
               failures - kind_count[MIXED_WRITE] - kind_count[NO_PREADY] - kind_count[REPEATED_WRITE]);
    end else begin
      $display("PASS apb_reset_race: %0d seeds, %0d trials with presetn falling alone from %0.3f ns before to %0.3f ns after the clk edge at which the core end takes a write",
               seeds, trials, -earliest_ps / 1000.0, latest_ps / 1000.0);
      $display("PASS every access answered within %0d pclk cycles, the write in flight performed whole in %0d trials and not at all in %0d, none repeated after the release, the first access after it refused with pslverr in %0d",
               WAIT_LIMIT, flight_kept, flight_dropped, first_refused);
    end
    $finish;
  end

endmodule

// FLOPS OF THE NETLIST
// Each takes D through a transport delay, so the flops loaded from one net may see a change of it
// at different times around their clock edge

module delayed_flop #(
  parameter integer FIRST_STAGE = 0
) (
  input      C,
  input      D,
  output reg Q
);

  reg        late_d;
  real       delay;
  reg [31:0] name_hash;

  initial begin
    name_hash = apb_reset_race_tb.hash_name($sformatf("%m"));
  end

  always @(apb_reset_race_tb.redraw) begin
    delay = apb_reset_race_tb.draw_delay(FIRST_STAGE, name_hash);
    late_d = D;
  end

  always @(D) begin
    late_d <= #(delay) D;
  end

  always @(posedge C) begin
    Q <= late_d;
  end

endmodule

module delayed_flop_clear #(
  parameter integer FIRST_STAGE = 0
) (
  input      C,
  input      D,
  input      R,
  output reg Q
);

  reg        late_d;
  real       delay;
  reg [31:0] name_hash;

  initial begin
    name_hash = apb_reset_race_tb.hash_name($sformatf("%m"));
  end

  always @(apb_reset_race_tb.redraw) begin
    delay = apb_reset_race_tb.draw_delay(FIRST_STAGE, name_hash);
    late_d = D;
  end

  always @(D) begin
    late_d <= #(delay) D;
  end

  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= 1'b0;
    end else begin
      Q <= late_d;
    end
  end

endmodule

module delayed_flop_set #(
  parameter integer FIRST_STAGE = 0
) (
  input      C,
  input      D,
  input      R,
  output reg Q
);

  reg        late_d;
  real       delay;
  reg [31:0] name_hash;

  initial begin
    name_hash = apb_reset_race_tb.hash_name($sformatf("%m"));
  end

  always @(apb_reset_race_tb.redraw) begin
    delay = apb_reset_race_tb.draw_delay(FIRST_STAGE, name_hash);
    late_d = D;
  end

  always @(D) begin
    late_d <= #(delay) D;
  end

  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= 1'b1;
    end else begin
      Q <= late_d;
    end
  end

endmodule
