module capture_equivalence (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         count_clear,
  input  logic         count_enable,
  input  logic         store_request,
  input  logic [16:0]  store_position,
  input  logic [12:0]  store_length,
  input  logic         store_abort,
  input  logic         wake,
  input  logic         arm,
  input  logic         start_command,
  input  logic         abort_command,
  input  logic         bist_active,
  input  logic         bist_rise,
  input  logic         record_pending,
  input  logic [3:0]   seg_count,
  input  logic         per_segment_taps,
  input  logic         sec_enable,
  input  logic [11:0]  base,
  input  logic [8:0]   groups,
  input  logic [120:0] seg_start,
  input  logic [15:0]  sec_distance,
  input  logic [16:0]  sample_count_in,
  input  logic         store_done_in,
  input  logic         search_done,
  input  logic         select_done,
  input  logic [3:0]   best_hypothesis,
  input  logic [11:0]  peak_offset,
  input  logic         finish_done
);

  // CAPTURE UNITS
  logic        frozen_tready;
  logic [16:0] frozen_sample_count;
  logic        frozen_store_done;
  logic        frozen_write;
  logic [11:0] frozen_index;
  logic [7:0]  frozen_sample;
  logic        tready;
  logic [16:0] sample_count;
  logic        store_done;
  logic        write;
  logic [11:0] index;
  logic [7:0]  sample;

  cs_capture_frozen u_frozen (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (frozen_tready),
    .count_clear    (count_clear),
    .count_enable   (count_enable),
    .sample_count   (frozen_sample_count),
    .store_request  (store_request),
    .store_position (store_position),
    .store_length   (store_length),
    .store_abort    (store_abort),
    .store_done     (frozen_store_done),
    .capture_write  (frozen_write),
    .capture_index  (frozen_index),
    .capture_sample (frozen_sample)
  );

  // live is held high, since the frozen unit has no such input, and rst_n alone resets the
  // unit here. In the top live is low from one edge before the core reset to one edge after
  // its release, so s_axis_tready rises one edge later than the frozen unit's.
  cs_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .live           (1'b1),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (tready),
    .count_clear    (count_clear),
    .count_enable   (count_enable),
    .sample_count   (sample_count),
    .store_request  (store_request),
    .store_position (store_position),
    .store_length   (store_length),
    .store_abort    (store_abort),
    .store_done     (store_done),
    .capture_write  (write),
    .capture_index  (index),
    .capture_sample (sample)
  );

  // STORE LENGTH
  // Only the length of a request's cycle reaches the held last sample. The sequencer drives
  // 4,096 or 1,536, but the proof allows any length of 1 to 4,096 there and any value in other
  // cycles: the two units differ only on a stored length of 0 or above 4,096, which the
  // 4,096-sample window cannot hold.
  always_comb begin
    if (store_request) begin
      assume (store_length >= 13'd1 && store_length <= 13'd4096);
    end
  end

  // The sequencer, with every input free, drives only its two lengths, and the top takes the
  // capture unit's length from it
  logic [12:0] sequencer_length;

  cs_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .wake               (wake),
    .arm                (arm),
    .start_command      (start_command),
    .abort_command      (abort_command),
    .bist_active        (bist_active),
    .bist_rise          (bist_rise),
    .record_pending     (record_pending),
    .seg_count          (seg_count),
    .per_segment_taps   (per_segment_taps),
    .sec_enable         (sec_enable),
    .base               (base),
    .groups             (groups),
    .seg_start          (seg_start),
    .sec_distance       (sec_distance),
    .count_clear        (),
    .count_enable       (),
    .sample_count       (sample_count_in),
    .store_request      (),
    .store_position     (),
    .store_length       (sequencer_length),
    .store_abort        (),
    .store_done         (store_done_in),
    .search_start       (),
    .search_kind        (),
    .search_base        (),
    .search_groups      (),
    .search_hypothesis  (),
    .search_abort       (),
    .search_done        (search_done),
    .select_start       (),
    .select_done        (select_done),
    .best_hypothesis    (best_hypothesis),
    .peak_offset        (peak_offset),
    .finish_start       (),
    .sec_done           (),
    .sec_skipped        (),
    .finish_done        (finish_done),
    .busy               (),
    .state              (),
    .arm_clear          (),
    .wake_ignored_event (),
    .config_error_event (),
    .bist_abort_event   ()
  );

  always_comb begin
    assert (sequencer_length == 13'd4096 || sequencer_length == 13'd1536);
  end

  // RESET
  // Reset is low at the first clock edge and free after it; the registers without a reset start
  // arbitrary, each copy on its own
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd0) begin
      assume (!rst_n);
    end
  end

  // OUTPUTS
  // The sample path has no reset and is equal once the stream data has passed its three
  // registers, a cycle before the earliest write
  always_comb begin
    assert (tready == frozen_tready);
    assert (sample_count == frozen_sample_count);
    assert (store_done == frozen_store_done);
    assert (write == frozen_write);
    if (edges != 2'd0) begin
      assert (index == frozen_index);
    end
    if (edges == 2'd3) begin
      assert (sample == frozen_sample);
    end
  end

  // SHARED REGISTERS
  always_comb begin
    assert (u_capture.beat_valid == u_frozen.beat_valid);
    assert (u_capture.stage_valid == u_frozen.stage_valid);
    assert (u_capture.stage_request == u_frozen.stage_request);
    assert (u_capture.stage_request_match == u_frozen.stage_request_match);
    assert (u_capture.stage_abort == u_frozen.stage_abort);
    assert (u_capture.store_waiting == u_frozen.store_waiting);
    assert (u_capture.store_active == u_frozen.store_active);
    assert (u_capture.store_index == u_frozen.store_index);
    assert (u_capture.last_write == u_frozen.last_write);
    if (edges != 2'd0) begin
      assert (u_capture.stage_position == u_frozen.stage_position);
      assert (u_capture.stage_last == u_frozen.stage_last[11:0]);
    end
  end

  // HELD STORE
  // The held position and last sample are read only while a store waits or runs, and then
  // hold a request's values, whose last sample is below 4,096
  always_comb begin
    if (u_frozen.stage_request) begin
      assert (!u_frozen.stage_last[12]);
    end
    if (u_frozen.store_waiting) begin
      assert (u_capture.held_position == u_frozen.held_position);
      assert (u_capture.stage_held_match == u_frozen.stage_held_match);
    end
    if (u_frozen.store_waiting || u_frozen.store_active) begin
      assert (u_capture.held_last == u_frozen.held_last[11:0]);
      assert (!u_frozen.held_last[12]);
    end
  end

endmodule
