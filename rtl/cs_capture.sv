// Stream sink, sample counter and window writes.
module cs_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live,           // low from one edge before the core reset to one after

  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        count_clear,    // capture begins, the beat in the port register is stream sample 0
  input  logic        count_enable,   // count accepted beats while busy
  output logic [16:0] sample_count,   // beats counted from stream sample 0

  input  logic        store_request,  // one cycle
  input  logic [16:0] store_position, // first stream sample to store
  input  logic [12:0] store_length,   // 4096 or 1536
  input  logic        store_abort,
  output logic        store_done,     // one cycle after the last write

  output logic        capture_write,
  output logic [11:0] capture_index,  // window sample
  output logic [7:0]  capture_sample
);

  logic        beat_valid;            // accepted in the previous cycle
  logic [7:0]  beat_data;
  logic [16:0] beat_position;         // stream position of the beat in the port register
  logic [16:0] held_position;
  logic [11:0] held_last;             // window sample of the last write

  // Store stage, one cycle behind the port register
  logic        stage_valid;
  logic [7:0]  stage_data;
  logic        stage_request;
  logic [16:0] stage_position;
  logic [11:0] stage_last;
  logic        stage_request_match;   // beat at the requested position
  logic        stage_held_match;      // beat at the held position
  logic        stage_abort;
  logic        store_waiting;
  logic        store_active;
  logic [12:0] store_index;           // next window sample
  logic        last_write;

  logic        first_beat;
  logic        next_beat;
  logic        beat_stored;
  logic [12:0] index;
  logic        final_beat;

  // STREAM PORT
  // s_axis_tready falls with live, before the reset clears it, so the port changes only
  // at clk edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      s_axis_tready <= live;
      beat_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
  end

  // SAMPLE COUNTER
  // The beat in the port register in the cycle of count_clear is stream sample 0
  assign beat_position = count_clear ? '0 : sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (count_clear) begin
      sample_count <= {16'b0, beat_valid};
    end else if (beat_valid && count_enable && (sample_count != '1)) begin
      sample_count <= sample_count + 17'd1;
    end
  end

  // STORE REQUEST
  // A request takes effect for the beat in the port register in its own
  // cycle, so the sequencer may ask for a position that is just arriving.
  // The request, the abort and that beat's position compares are registered
  // together with the beat, and the store runs a cycle behind the port. The
  // next beat is compared with a request of the stage before it is held.
  always_ff @(posedge clk) begin
    stage_position <= store_position;
    // A store is at most the 4,096 samples of the window, so the index of
    // its last sample fits the 12 bits of a window sample: 4,096 gives 4,095
    // from the wrap of the low 12 bits, and bit 12 of the length is not needed
    stage_last <= store_length[11:0] - 12'd1;
    if (stage_request) begin
      held_position <= stage_position;
      held_last <= stage_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_request <= 1'b0;
      stage_request_match <= 1'b0;
      stage_held_match <= 1'b0;
      stage_abort <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
      stage_request <= store_request;
      stage_request_match <= (beat_position == store_position);
      stage_held_match <= (beat_position == (stage_request ? stage_position : held_position));
      stage_abort <= store_abort;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= beat_data;
  end

  // STORE WINDOW
  // A store is longer than one beat, so its first beat is never its last
  assign first_beat = stage_valid && ((stage_request && stage_request_match)
                                   || (store_waiting && stage_held_match));
  assign next_beat = stage_valid && store_active && !stage_request;
  assign beat_stored = (first_beat || next_beat) && !stage_abort;
  assign index = first_beat ? 13'd0 : store_index;
  assign final_beat = next_beat && !stage_abort && (store_index == {1'b0, held_last});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_waiting <= 1'b0;
      store_active <= 1'b0;
      store_index <= '0;
    end else if (stage_abort) begin
      store_waiting <= 1'b0;
      store_active <= 1'b0;
    end else begin
      if (stage_request || first_beat) begin
        store_waiting <= !first_beat;
      end
      if (final_beat) begin
        store_active <= 1'b0;
      end else if (first_beat) begin
        store_active <= 1'b1;
      end else if (stage_request) begin
        store_active <= 1'b0;
      end
      if (beat_stored) begin
        store_index <= index + 13'd1;
      end
    end
  end

  // WINDOW WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
      last_write <= 1'b0;
      store_done <= 1'b0;
    end else begin
      capture_write <= beat_stored;
      last_write <= final_beat;
      store_done <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    capture_index <= index[11:0];
    capture_sample <= stage_data;
  end

endmodule
