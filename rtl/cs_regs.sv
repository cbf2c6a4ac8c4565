// Configuration, status and interrupt registers in the core clock.
module cs_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,           // low from one edge before the core reset to one after
  input  logic         scan_en,

  // REQUEST FROM THE BRIDGE
  input  logic         core_request,
  input  logic [13:0]  core_address,
  input  logic         core_write,
  input  logic [31:0]  core_wdata,
  output logic         core_done,
  output logic [31:0]  core_rdata,
  output logic         core_error,

  // REFERENCE MEMORY ACCESS
  output logic         ref_request,   // one cycle, only while idle and BIST off
  output logic         ref_write,
  output logic [7:0]   ref_address,
  output logic [31:0]  ref_wdata,
  input  logic         ref_done,      // one cycle, read data valid with it
  input  logic [31:0]  ref_rdata,

  // CONFIGURATION
  output logic         arm,
  output logic         sec_enable,
  output logic         per_segment_taps,
  output logic         irq_enable,
  output logic [3:0]   seg_count,
  output logic [10:0]  cover_code,
  output logic [11:0]  base,
  output logic [8:0]   groups,
  output logic [11:0]  nominal,
  output logic [15:0]  sec_distance,
  output logic [120:0] seg_start,     // segment s at bits 11s+10..11s
  output logic [109:0] seg_phase,     // segment s at bits 10s+9..10s

  // COMMANDS
  output logic         start_command,
  output logic         abort_command,

  // STATUS
  input  logic         busy,
  input  logic [2:0]   state,
  input  logic         arm_clear,
  input  logic         done_event,
  input  logic         bist_abort_event,
  input  logic         wake_ignored_event,
  input  logic         config_error_event,
  input  logic         record_pending,
  input  logic         bist_active,
  input  logic [16:0]  sample_count,
  input  logic [63:0]  result,
  input  logic [23:0]  sec_a_metric,
  input  logic [2:0]   sec_a_index,
  input  logic [23:0]  sec_b_metric,
  input  logic [2:0]   sec_b_index,

  // PEAK TABLE
  input  logic [383:0] best_metric,   // hypothesis h at bits 24h+23..24h
  input  logic [191:0] best_offset,   // hypothesis h at bits 12h+11..12h
  input  logic [383:0] second_metric,
  input  logic [191:0] second_offset,

  output logic         irq
);

  localparam logic [31:0] IDENTITY = 32'h4353_0001;

  // Word addresses
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL         = 12'h001;
  localparam logic [11:0] ADDRESS_COMMAND      = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h003;
  localparam logic [11:0] ADDRESS_SEGMENTS     = 12'h004;
  localparam logic [11:0] ADDRESS_SPAN         = 12'h005;
  localparam logic [11:0] ADDRESS_NOMINAL      = 12'h006;
  localparam logic [11:0] ADDRESS_SEC_DISTANCE = 12'h007;
  localparam logic [11:0] ADDRESS_SAMPLE_COUNT = 12'h008;
  localparam logic [11:0] ADDRESS_RESULT_LO    = 12'h009;
  localparam logic [11:0] ADDRESS_RESULT_HI    = 12'h00A;
  localparam logic [11:0] ADDRESS_SEC_A        = 12'h00C;
  localparam logic [11:0] ADDRESS_SEC_B        = 12'h00D;

  // DECODE
  logic [11:0] word;
  logic [3:0]  hypothesis;
  logic [3:0]  segment;
  logic        hit_segment;
  logic        hit_peak;
  logic        hit_reference;
  logic        hit_config;
  logic        hit_register;
  logic        refused;
  logic        write_accepted;
  logic        write_ctrl;
  logic        write_segments;
  logic        write_span;
  logic        write_nominal;
  logic        write_sec_distance;
  logic        write_command;
  logic        write_status;
  logic [10:0] write_seg_start;

  // RESPONSE
  logic        register_done;
  logic        register_error;
  logic        reference_request;     // accepted in the previous cycle
  logic        reference_refused;
  logic        reference_pending;
  logic        read_pending;          // selects below registered for a read
  logic        read_refused;
  logic        read_final;            // peak table fields registered
  logic        read_final_refused;
  logic [3:0][15:0] read_entry;       // one-hot selects, one set per field
  logic [10:0] read_segment;
  logic [11:0] read_word;
  logic [11:0] word_select;
  logic [23:0] table_best_metric;
  logic [11:0] table_best_offset;
  logic [23:0] table_second_metric;
  logic [11:0] table_second_offset;
  logic [23:0] entry_best_metric;     // 16:1 results, one per field
  logic [11:0] entry_best_offset;
  logic [23:0] entry_second_metric;
  logic [11:0] entry_second_offset;
  logic [31:0] register_rdata;
  logic [31:0] read_data;

  // STATUS BITS
  logic        done_flag;
  logic        bist_abort_flag;
  logic        wake_ignored_flag;
  logic        config_error_flag;

  assign word = core_address[13:2];
  assign hypothesis = word[5:2];
  assign segment = word[3:0];
  assign hit_segment = (word[11:4] == 8'h01) && (word[3:0] <= 4'd10);
  assign hit_peak = (word[11:6] == 6'h01);
  assign hit_reference = (word[11:8] == 4'h4);
  assign hit_config = (word == ADDRESS_CTRL) || (word == ADDRESS_SEGMENTS) || (word == ADDRESS_SPAN)
                   || (word == ADDRESS_NOMINAL) || (word == ADDRESS_SEC_DISTANCE) || hit_segment;
  assign hit_register = hit_config || hit_peak || (word == ADDRESS_ID) || (word == ADDRESS_COMMAND)
                     || (word == ADDRESS_STATUS) || (word == ADDRESS_SAMPLE_COUNT)
                     || (word == ADDRESS_RESULT_LO) || (word == ADDRESS_RESULT_HI)
                     || (word == ADDRESS_SEC_A) || (word == ADDRESS_SEC_B);

  // Refusals
  always_comb begin
    if (hit_config) begin
      refused = core_write && busy;
    end else begin
      refused = !hit_register;
    end
  end

  // Write strobes
  assign write_accepted = core_request && core_write && !hit_reference && !refused;
  assign write_ctrl = write_accepted && (word == ADDRESS_CTRL);
  assign write_command = write_accepted && (word == ADDRESS_COMMAND);
  assign write_status = write_accepted && (word == ADDRESS_STATUS);
  assign write_segments = write_accepted && (word == ADDRESS_SEGMENTS);
  assign write_span = write_accepted && (word == ADDRESS_SPAN);
  assign write_nominal = write_accepted && (word == ADDRESS_NOMINAL);
  assign write_sec_distance = write_accepted && (word == ADDRESS_SEC_DISTANCE);

  always_comb begin
    for (int s = 0; s < 11; s++) begin
      write_seg_start[s] = write_accepted && hit_segment && (segment == 4'(s));
    end
  end

  // CONFIGURATION REGISTERS
  // ARM stays outside the gated group because the sequencer also clears it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else if (arm_clear) begin
      arm <= 1'b0;
    end else if (write_ctrl) begin
      arm <= core_wdata[0];
    end
  end

  logic ctrl_clk;

  cs_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (write_ctrl),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_enable <= 1'b0;
      per_segment_taps <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      sec_enable <= core_wdata[1];
      per_segment_taps <= core_wdata[2];
      irq_enable <= core_wdata[3];
    end
  end

  logic segments_clk;

  cs_clock_gate u_segments_gate (
    .clk       (clk),
    .enable    (write_segments),
    .scan_en   (scan_en),
    .gated_clk (segments_clk)
  );

  always_ff @(posedge segments_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_count <= '0;
      cover_code <= '0;
    end else begin
      seg_count <= core_wdata[3:0];
      cover_code <= core_wdata[26:16];
    end
  end

  logic span_clk;

  cs_clock_gate u_span_gate (
    .clk       (clk),
    .enable    (write_span),
    .scan_en   (scan_en),
    .gated_clk (span_clk)
  );

  always_ff @(posedge span_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      groups <= '0;
    end else begin
      base <= core_wdata[11:0];
      groups <= core_wdata[24:16];
    end
  end

  logic nominal_clk;

  cs_clock_gate u_nominal_gate (
    .clk       (clk),
    .enable    (write_nominal),
    .scan_en   (scan_en),
    .gated_clk (nominal_clk)
  );

  always_ff @(posedge nominal_clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal <= '0;
    end else begin
      nominal <= core_wdata[11:0];
    end
  end

  logic sec_distance_clk;

  cs_clock_gate u_sec_distance_gate (
    .clk       (clk),
    .enable    (write_sec_distance),
    .scan_en   (scan_en),
    .gated_clk (sec_distance_clk)
  );

  always_ff @(posedge sec_distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_distance <= '0;
    end else begin
      sec_distance <= core_wdata[15:0];
    end
  end

  // Segment starts and phases
  for (genvar s = 0; s < 11; s++) begin : g_segment
    logic        segment_clk;
    logic [10:0] start_value;
    logic [9:0]  phase_value;

    cs_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_seg_start[s]),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_value <= '0;
        phase_value <= '0;
      end else begin
        start_value <= core_wdata[10:0];
        phase_value <= core_wdata[25:16];
      end
    end

    assign seg_start[11*s +: 11] = start_value;
    assign seg_phase[10*s +: 10] = phase_value;
  end

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_command <= 1'b0;
      abort_command <= 1'b0;
    end else begin
      start_command <= write_command && core_wdata[0];
      abort_command <= write_command && core_wdata[1];
    end
  end

  // STATUS
  // An event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag <= 1'b0;
      bist_abort_flag <= 1'b0;
      wake_ignored_flag <= 1'b0;
      config_error_flag <= 1'b0;
    end else begin
      done_flag <= done_event || (done_flag && !(write_status && core_wdata[8]));
      bist_abort_flag <= bist_abort_event || (bist_abort_flag && !(write_status && core_wdata[9]));
      wake_ignored_flag <= wake_ignored_event || (wake_ignored_flag && !(write_status && core_wdata[10]));
      config_error_flag <= config_error_event || (config_error_flag && !(write_status && core_wdata[11]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      // Falls with live, before the reset clears it, so the port changes only at clk edges
      irq <= live && irq_enable && (done_flag || bist_abort_flag || config_error_flag);
    end
  end

  // REFERENCE MEMORY
  // The access is registered here because the memory sits far from the register file.
  // BIST is checked again in the access cycle, since bist_en may rise in the request
  // cycle and switch the memory in the cycle after the access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_request <= 1'b0;
    end else begin
      reference_request <= core_request && hit_reference && !busy;
    end
  end

  assign reference_refused = bist_active;
  assign ref_request = reference_request && !reference_refused;
  assign ref_write = core_write;
  assign ref_address = word[7:0];
  assign ref_wdata = core_wdata;

  // READ DATA
  // A read registers one-hot selects in its request cycle, a 16:1 result for each
  // peak table field in the next, the word in the third and is answered in the
  // fourth, so that no decode drives the wide selects. The other selects stay
  // valid to the end, since the bridge holds the address until the answer.
  assign word_select = {word == ADDRESS_SEC_B, word == ADDRESS_SEC_A, word == ADDRESS_RESULT_HI,
                        word == ADDRESS_RESULT_LO, word == ADDRESS_SAMPLE_COUNT, word == ADDRESS_SEC_DISTANCE,
                        word == ADDRESS_NOMINAL, word == ADDRESS_SPAN, word == ADDRESS_SEGMENTS,
                        word == ADDRESS_STATUS, word == ADDRESS_CTRL, word == ADDRESS_ID};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_refused <= 1'b0;
      read_entry <= '0;
      read_segment <= '0;
      read_word <= '0;
    end else begin
      read_pending <= core_request && !core_write && !(hit_reference && !busy);
      read_refused <= hit_reference ? busy : refused;
      for (int f = 0; f < 4; f++) begin
        for (int h = 0; h < 16; h++) begin
          read_entry[f][h] <= core_request && hit_peak && (hypothesis == 4'(h)) && (word[1:0] == 2'(f));
        end
      end
      for (int n = 0; n < 11; n++) begin
        read_segment[n] <= hit_segment && (segment == 4'(n));
      end
      read_word <= (hit_peak || hit_segment) ? '0 : word_select;
    end
  end

  always_comb begin
    table_best_metric = '0;
    table_best_offset = '0;
    table_second_metric = '0;
    table_second_offset = '0;
    for (int h = 0; h < 16; h++) begin
      table_best_metric |= {24{read_entry[0][h]}} & best_metric[24*h +: 24];
      table_best_offset |= {12{read_entry[1][h]}} & best_offset[12*h +: 12];
      table_second_metric |= {24{read_entry[2][h]}} & second_metric[24*h +: 24];
      table_second_offset |= {12{read_entry[3][h]}} & second_offset[12*h +: 12];
    end
  end

  // The entry selects are high for one cycle alone, so these registers need no
  // enable and hold 0 but after a read of their own field
  always_ff @(posedge clk) begin
    entry_best_metric <= table_best_metric;
    entry_best_offset <= table_best_offset;
    entry_second_metric <= table_second_metric;
    entry_second_offset <= table_second_offset;
  end

  always_comb begin
    register_rdata = '0;
    register_rdata[23:0] |= entry_best_metric | entry_second_metric;
    register_rdata[11:0] |= entry_best_offset | entry_second_offset;
    for (int n = 0; n < 11; n++) begin
      register_rdata[10:0] |= {11{read_segment[n]}} & seg_start[11*n +: 11];
      register_rdata[25:16] |= {10{read_segment[n]}} & seg_phase[10*n +: 10];
    end
    register_rdata |= {32{read_word[0]}} & IDENTITY;
    register_rdata[3:0] |= {4{read_word[1]}} & {irq_enable, per_segment_taps, sec_enable, arm};
    register_rdata[12:0] |= {13{read_word[2]}} & {record_pending, config_error_flag, wake_ignored_flag,
                                                   bist_abort_flag, done_flag, 4'b0, state, busy};
    register_rdata[26:0] |= {27{read_word[3]}} & {cover_code, 12'b0, seg_count};
    register_rdata[24:0] |= {25{read_word[4]}} & {groups, 4'b0, base};
    register_rdata[11:0] |= {12{read_word[5]}} & nominal;
    register_rdata[15:0] |= {16{read_word[6]}} & sec_distance;
    register_rdata[16:0] |= {17{read_word[7]}} & sample_count;
    register_rdata |= {32{read_word[8]}} & result[31:0];
    register_rdata |= {32{read_word[9]}} & result[63:32];
    register_rdata[26:0] |= {27{read_word[10]}} & {sec_a_index, sec_a_metric};
    register_rdata[26:0] |= {27{read_word[11]}} & {sec_b_index, sec_b_metric};
  end

  // RESPONSE
  // A write is answered in the cycle that performs it, so the bridge's acknowledge
  // toggles at the same edge. A reset between the write and a later answer would
  // refuse a write that was performed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_final <= 1'b0;
      read_final_refused <= 1'b0;
      register_done <= 1'b0;
      register_error <= 1'b0;
      reference_pending <= 1'b0;
    end else begin
      read_final <= read_pending;
      read_final_refused <= read_pending && read_refused;
      register_done <= read_final;
      register_error <= read_final_refused;
      if (ref_request && !ref_write) begin
        reference_pending <= 1'b1;
      end else if (ref_done) begin
        reference_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_final) begin
      read_data <= register_rdata;
    end
  end

  assign core_done = register_done
                  || (core_request && core_write && !(hit_reference && !busy))
                  || (reference_request && (ref_write || reference_refused))
                  || (reference_pending && ref_done);
  assign core_error = register_error
                   || (core_request && core_write && (hit_reference ? busy : refused))
                   || (reference_request && reference_refused);
  assign core_rdata = reference_pending ? ref_rdata : read_data;

endmodule
