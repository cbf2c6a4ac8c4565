// Post-sleep resynchronization correlator, top level.
module consett_sync #(
  parameter int COMBINER_LANES = 1
) (
  // WEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        wake,

  // EAST
  output logic [63:0] corr_data,
  output logic        corr_valid,
  input  logic        corr_ready,
  output logic        irq,

  // NORTH
  input  logic        pclk,
  input  logic        presetn,
  input  logic [13:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // SOUTH
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bist_en,
  input  logic [4:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_dout
);

  // RESETS
  // rst_n is taken at clk edges, so the core's clear and core_live change only there.
  // core_live falls one edge before the clear and rises one edge after its release, and
  // masks every memory enable, the bridge's answer and the core's outputs, so that
  // nothing that outlives the reset loads from a register that the clear reaches late
  // in a cycle. presetn is asserted at once.
  logic core_rst_n;
  logic core_live;
  logic apb_rst_n;

  cs_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n),
    .live      (core_live)
  );

  cs_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n),
    .live      ()
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // APB BRIDGE
  logic         core_request;
  logic [13:0]  core_address;
  logic         core_write;
  logic [31:0]  core_wdata;
  logic         core_done;
  logic [31:0]  core_rdata;
  logic         core_error;

  cs_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_live    (core_live),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .core_request (core_request),
    .core_address (core_address),
    .core_write   (core_write),
    .core_wdata   (core_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .core_error   (core_error)
  );

  // REGISTERS
  logic         ref_request;
  logic         ref_write;
  logic [7:0]   ref_address;
  logic [31:0]  ref_wdata;
  logic         ref_done;
  logic [31:0]  ref_rdata;
  logic         arm;
  logic         sec_enable;
  logic         per_segment_taps;
  logic [3:0]   seg_count;
  logic [10:0]  cover_code;
  logic [11:0]  base;
  logic [8:0]   groups;
  logic [11:0]  nominal;
  logic [15:0]  sec_distance;
  logic [120:0] seg_start;
  logic [109:0] seg_phase;
  logic         start_command;
  logic         abort_command;
  logic         busy;
  logic [2:0]   state;
  logic         arm_clear;
  logic         wake_ignored_event;
  logic         config_error_event;
  logic         bist_abort_event;
  logic         bist_active;
  logic         bist_rise;
  logic [16:0]  sample_count;
  logic [63:0]  result;
  logic         finish_done;
  logic [23:0]  sec_a_metric;
  logic [2:0]   sec_a_index;
  logic [23:0]  sec_b_metric;
  logic [2:0]   sec_b_index;
  logic [383:0] best_metric;
  logic [191:0] best_offset;
  logic [383:0] second_metric;
  logic [191:0] second_offset;

  cs_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .live               (core_live),
    .scan_en            (scan_en),
    .core_request       (core_request),
    .core_address       (core_address),
    .core_write         (core_write),
    .core_wdata         (core_wdata),
    .core_done          (core_done),
    .core_rdata         (core_rdata),
    .core_error         (core_error),
    .ref_request        (ref_request),
    .ref_write          (ref_write),
    .ref_address        (ref_address),
    .ref_wdata          (ref_wdata),
    .ref_done           (ref_done),
    .ref_rdata          (ref_rdata),
    .arm                (arm),
    .sec_enable         (sec_enable),
    .per_segment_taps   (per_segment_taps),
    .irq_enable         (),
    .seg_count          (seg_count),
    .cover_code         (cover_code),
    .base               (base),
    .groups             (groups),
    .nominal            (nominal),
    .sec_distance       (sec_distance),
    .seg_start          (seg_start),
    .seg_phase          (seg_phase),
    .start_command      (start_command),
    .abort_command      (abort_command),
    .busy               (busy),
    .state              (state),
    .arm_clear          (arm_clear),
    .done_event         (finish_done),
    .bist_abort_event   (bist_abort_event),
    .wake_ignored_event (wake_ignored_event),
    .config_error_event (config_error_event),
    .record_pending     (corr_valid),
    .bist_active        (bist_active),
    .sample_count       (sample_count),
    .result             (result),
    .sec_a_metric       (sec_a_metric),
    .sec_a_index        (sec_a_index),
    .sec_b_metric       (sec_b_metric),
    .sec_b_index        (sec_b_index),
    .best_metric        (best_metric),
    .best_offset        (best_offset),
    .second_metric      (second_metric),
    .second_offset      (second_offset),
    .irq                (irq)
  );

  // BIST
  logic         mem_bist_en;
  logic         mem_quiet;
  logic         memory_quiet;
  logic [4:0]   mem_bist_men;
  logic         mem_bist_wen;
  logic         mem_bist_ren;
  logic [7:0]   mem_bist_addr;
  logic [31:0]  mem_bist_din;
  logic [31:0]  mem_bist_bm;
  logic [127:0] bank_data;
  logic [31:0]  tap_data;

  cs_bist u_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout),
    .mem_bist_en   (mem_bist_en),
    .mem_quiet     (mem_quiet),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm),
    .mem_dout      ({tap_data, bank_data}),
    .bist_active   (bist_active),
    .bist_rise     (bist_rise)
  );

  // Every memory enable, functional and BIST, is held low while core_live is low, so a
  // clear that reaches the enables' registers late in a cycle never reaches a memory
  assign memory_quiet = mem_quiet || !core_live;

  // CAPTURE
  logic         count_clear;
  logic         count_enable;
  logic         store_request;
  logic [16:0]  store_position;
  logic [12:0]  store_length;
  logic         store_abort;
  logic         store_done;
  logic         capture_write;
  logic [11:0]  capture_index;
  logic [7:0]   capture_sample;

  cs_capture u_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .live           (core_live),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .count_clear    (count_clear),
    .count_enable   (count_enable),
    .sample_count   (sample_count),
    .store_request  (store_request),
    .store_position (store_position),
    .store_length   (store_length),
    .store_abort    (store_abort),
    .store_done     (store_done),
    .capture_write  (capture_write),
    .capture_index  (capture_index),
    .capture_sample (capture_sample)
  );

  // SEQUENCER
  logic         search_start;
  logic [1:0]   search_kind;
  logic [11:0]  search_base;
  logic [8:0]   search_groups;
  logic [3:0]   search_hypothesis;
  logic         search_abort;
  logic         search_done;
  logic         select_start;
  logic         select_done;
  logic [3:0]   best_hypothesis;
  logic [11:0]  peak_offset;
  logic         finish_start;
  logic         sec_done;
  logic         sec_skipped;

  cs_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .wake               (wake),
    .arm                (arm),
    .start_command      (start_command),
    .abort_command      (abort_command),
    .bist_active        (bist_active),
    .bist_rise          (bist_rise),
    .record_pending     (corr_valid),
    .seg_count          (seg_count),
    .per_segment_taps   (per_segment_taps),
    .sec_enable         (sec_enable),
    .base               (base),
    .groups             (groups),
    .seg_start          (seg_start),
    .sec_distance       (sec_distance),
    .count_clear        (count_clear),
    .count_enable       (count_enable),
    .sample_count       (sample_count),
    .store_request      (store_request),
    .store_position     (store_position),
    .store_length       (store_length),
    .store_abort        (store_abort),
    .store_done         (store_done),
    .search_start       (search_start),
    .search_kind        (search_kind),
    .search_base        (search_base),
    .search_groups      (search_groups),
    .search_hypothesis  (search_hypothesis),
    .search_abort       (search_abort),
    .search_done        (search_done),
    .select_start       (select_start),
    .select_done        (select_done),
    .best_hypothesis    (best_hypothesis),
    .peak_offset        (peak_offset),
    .finish_start       (finish_start),
    .sec_done           (sec_done),
    .sec_skipped        (sec_skipped),
    .finish_done        (finish_done),
    .busy               (busy),
    .state              (state),
    .arm_clear          (arm_clear),
    .wake_ignored_event (wake_ignored_event),
    .config_error_event (config_error_event),
    .bist_abort_event   (bist_abort_event)
  );

  // WINDOW
  logic         block_arriving;
  logic         block_advancing;
  logic [1:0]   next_rotation;
  logic         tap_read;
  logic [7:0]   tap_address;
  logic         taps_arriving;
  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic [3:0]   step_shift_select;
  logic [15:0]  step_next_select;
  logic [3:0]   step_tail_select;
  logic [79:0]  tail_samples;
  logic [79:0]  next_head;
  logic [3:0]   tag_segment;
  logic         tag_cover;
  logic [3:0]   tag_hypothesis;
  logic         tag_single;
  logic         tag_first_segment;
  logic         tag_last_segment;
  logic [11:0]  tag_offset;
  logic [1:0]   tag_kind;
  logic         tag_final;

  cs_window #(
    .COMBINER_LANES (COMBINER_LANES)
  ) u_window (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .capture_write     (capture_write),
    .capture_index     (capture_index),
    .capture_sample    (capture_sample),
    .search_start      (search_start),
    .search_kind       (search_kind),
    .search_base       (search_base),
    .search_groups     (search_groups),
    .search_hypothesis (search_hypothesis),
    .search_abort      (search_abort),
    .seg_count         (seg_count),
    .per_segment_taps  (per_segment_taps),
    .cover_code        (cover_code),
    .seg_start         (seg_start),
    .mem_bist_en       (mem_bist_en),
    .mem_quiet         (memory_quiet),
    .mem_bist_men      (mem_bist_men[3:0]),
    .mem_bist_wen      (mem_bist_wen),
    .mem_bist_ren      (mem_bist_ren),
    .mem_bist_addr     (mem_bist_addr),
    .mem_bist_din      (mem_bist_din),
    .mem_bist_bm       (mem_bist_bm),
    .bank_data         (bank_data),
    .block_arriving    (block_arriving),
    .block_advancing   (block_advancing),
    .next_rotation     (next_rotation),
    .tap_read          (tap_read),
    .tap_address       (tap_address),
    .taps_arriving     (taps_arriving),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_shift_select (step_shift_select),
    .step_next_select  (step_next_select),
    .step_tail_select  (step_tail_select),
    .tail_samples      (tail_samples),
    .next_head         (next_head),
    .tag_segment       (tag_segment),
    .tag_cover         (tag_cover),
    .tag_hypothesis    (tag_hypothesis),
    .tag_single        (tag_single),
    .tag_first_segment (tag_first_segment),
    .tag_last_segment  (tag_last_segment),
    .tag_offset        (tag_offset),
    .tag_kind          (tag_kind),
    .tag_final         (tag_final)
  );

  // REFERENCE STORE
  cs_ref_store u_ref_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ref_request   (ref_request),
    .ref_write     (ref_write),
    .ref_address   (ref_address),
    .ref_wdata     (ref_wdata),
    .ref_done      (ref_done),
    .ref_rdata     (ref_rdata),
    .tap_read      (tap_read),
    .tap_address   (tap_address),
    .tap_data      (tap_data),
    .mem_bist_en   (mem_bist_en),
    .mem_quiet     (memory_quiet),
    .mem_bist_men  (mem_bist_men[4]),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_bist_bm   (mem_bist_bm)
  );

  // CORRELATOR
  logic         sum_ready;
  logic [207:0] sums;

  cs_correlator u_correlator (
    .clk               (clk),
    .rst_n             (core_rst_n),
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

  // COMBINER
  logic [COMBINER_LANES-1:0]    result_valid;
  logic [18*COMBINER_LANES-1:0] result_re;
  logic [18*COMBINER_LANES-1:0] result_im;
  logic [4*COMBINER_LANES-1:0]  result_hypothesis;
  logic [11:0]                  result_offset;
  logic [2:0]                   result_index;
  logic [1:0]                   result_kind;
  logic                         result_final;
  logic [4*COMBINER_LANES-1:0]  next_hypothesis;

  cs_combiner #(
    .COMBINER_LANES (COMBINER_LANES)
  ) u_combiner (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .search_abort      (search_abort),
    .step_valid        (step_valid),
    .step_last         (step_last),
    .tag_segment       (tag_segment),
    .tag_cover         (tag_cover),
    .tag_hypothesis    (tag_hypothesis),
    .tag_single        (tag_single),
    .tag_first_segment (tag_first_segment),
    .tag_last_segment  (tag_last_segment),
    .tag_offset        (tag_offset),
    .tag_kind          (tag_kind),
    .tag_final         (tag_final),
    .seg_phase         (seg_phase),
    .sum_ready         (sum_ready),
    .sums              (sums),
    .result_valid      (result_valid),
    .result_re         (result_re),
    .result_im         (result_im),
    .result_hypothesis (result_hypothesis),
    .result_offset     (result_offset),
    .result_index      (result_index),
    .result_kind       (result_kind),
    .result_final      (result_final),
    .next_hypothesis   (next_hypothesis)
  );

  // PEAK TRACKER
  cs_peak #(
    .COMBINER_LANES (COMBINER_LANES)
  ) u_peak (
    .clk               (clk),
    .rst_n             (core_rst_n),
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

  // CORRECTION
  cs_correction u_correction (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .live            (core_live),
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

endmodule
