// Survivor mutant checks

`include "mutant_lanes.vh"

module mutant_check (
  input logic clk_ch,
  input logic rst_ch_n
);

  logic        llr_valid;
  logic        sequencer_rst;
  logic        abort;
  logic [2:0]  job_state;
  logic        step_finished;
  logic        step_done;
  logic        skid_valid;
  logic [`LANES-1:0] fifo_filled;
  logic        front_rst;
  logic        pass_start;
  logic        step_taken;
  logic [15:0] step_next;
  logic [15:0] sector_len;
  logic [15:0] padded_len;
  logic        pad;
  logic        tail;
  logic        running;
  logic        gate_enable;
  logic        lane_rst;
  logic        left_running;
  logic        left_draining;
  logic        left_finishing;
  logic        left_done;
  logic [1:0]  turn;
  logic [15:0] step;
  logic [15:0] last_step;
  logic [5:0]  position;
  logic        head;
  logic [1:0]  entry_loaded;
  logic        almost_full;
  logic        feed_valid;
  logic        advance;
  logic        draining;
  logic        finishing;
  logic [3:0]  drain_count;
  logic        done;
  logic        queue_valid;
  logic        word_done;
  logic        input_valid;
  logic        scaled_valid;
  logic        distance_valid;
  logic        branch_valid;
  logic        acs_valid;
  logic        pair_valid;
  logic        index_valid;
  logic        best_valid;
  logic [5:0]  lead;
  logic [15:0] address;
  logic [5:0]  output_position;
  logic        llr_own;
  logic        llr_beat_end;
  logic [7:0]  flags;
  logic [3:0]  own_stage;
  logic [7:0]  flags_residual;
  logic [7:0]  flags_partial;
  logic [7:0]  flags_product;
  logic [7:0]  flags_sum;
  logic [`LANES-1:0] fifo_full;
  logic [1:0]  fifo_count;
  logic        flush;
  logic [16*`LANES-1:0] seg_first;
  logic [16*`LANES-1:0] seg_end;
  logic [15:0] start_step;
  logic        capture_armed;
  logic        capture_taking;
  logic        capture_pending;
  logic [2:0]  command_kind;

  // Run the detector in functional mode
  srd_design dut (
    .clk_ch                (clk_ch),
    .rst_ch_n              (rst_ch_n),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .llr_valid             (llr_valid),
    .probe_sequencer_rst   (sequencer_rst),
    .probe_abort           (abort),
    .probe_job_state       (job_state),
    .probe_step_finished   (step_finished),
    .probe_step_done       (step_done),
    .probe_skid_valid      (skid_valid),
    .probe_fifo_filled     (fifo_filled),
    .probe_front_rst       (front_rst),
    .probe_pass_start      (pass_start),
    .probe_step_taken      (step_taken),
    .probe_step_next       (step_next),
    .probe_sector_len      (sector_len),
    .probe_padded_len      (padded_len),
    .probe_pad             (pad),
    .probe_tail            (tail),
    .probe_running         (running),
    .probe_gate_enable     (gate_enable),
    .probe_lane_rst        (lane_rst),
    .probe_left_running    (left_running),
    .probe_left_draining   (left_draining),
    .probe_left_finishing  (left_finishing),
    .probe_left_done       (left_done),
    .probe_turn            (turn),
    .probe_step            (step),
    .probe_last_step       (last_step),
    .probe_position        (position),
    .probe_head            (head),
    .probe_entry_loaded    (entry_loaded),
    .probe_almost_full     (almost_full),
    .probe_feed_valid      (feed_valid),
    .probe_advance         (advance),
    .probe_draining        (draining),
    .probe_finishing       (finishing),
    .probe_drain_count     (drain_count),
    .probe_done            (done),
    .probe_queue_valid     (queue_valid),
    .probe_word_done       (word_done),
    .probe_input_valid     (input_valid),
    .probe_scaled_valid    (scaled_valid),
    .probe_distance_valid  (distance_valid),
    .probe_branch_valid    (branch_valid),
    .probe_acs_valid       (acs_valid),
    .probe_pair_valid      (pair_valid),
    .probe_index_valid     (index_valid),
    .probe_best_valid      (best_valid),
    .probe_lead            (lead),
    .probe_address         (address),
    .probe_output_position (output_position),
    .probe_llr_own         (llr_own),
    .probe_llr_beat_end    (llr_beat_end),
    .probe_flags           (flags),
    .probe_own_stage       (own_stage),
    .probe_flags_residual  (flags_residual),
    .probe_flags_partial   (flags_partial),
    .probe_flags_product   (flags_product),
    .probe_flags_sum       (flags_sum),
    .probe_fifo_full       (fifo_full),
    .probe_fifo_count      (fifo_count),
    .probe_flush           (flush),
    .probe_seg_first       (seg_first),
    .probe_seg_end         (seg_end),
    .probe_capture_armed   (capture_armed),
    .probe_capture_taking  (capture_taking),
    .probe_capture_pending (capture_pending),
    .probe_start_step      (start_step),
    .\u_cdc.command_kind.q (command_kind)
  );

  // Start from a channel reset
  initial assume (!rst_ch_n);

`ifdef CHECK_DRAIN
  // Compare the drain flag with the drain mutant's where the sequencer reads it
  // JOB_STEP is state 5. Outside this condition the flag is not read, so a difference there
  // changes nothing.
  logic drained;
  logic drained_mutant;

  assign drained = ~llr_valid & ~skid_valid & ~(|fifo_filled);
  assign drained_mutant = ~llr_valid & ~skid_valid & ~(|(fifo_filled & ~(`LANES'(1) << `DRAIN_LANE)));

  always @* begin
    if (!sequencer_rst && !abort && job_state == 3'd5 && (step_finished || step_done)) begin
      assert (drained == drained_mutant);
    end
  end

  // Check the facts that the comparison rests on
  // Outside a reset or flush, the lane left out is in exactly one of its pass states, and it is done in
  // every job state but JOB_LANES (state 4), which a pass start always enters. The output unit's
  // turn names a lane, so every filled FIFO is found.
  always @* begin
    if (!lane_rst) begin
      assert (turn <= 2'(`LANES - 1));
      assert (left_running + left_draining + left_finishing + left_done == 3'd1);
      if (job_state != 3'd4 || pass_start) begin
        assert (left_done);
      end
      if (pass_start) begin
        assert (job_state == 3'd4);
      end
    end
  end
`endif

`ifdef CHECK_DRAIN_CONTROL
  // Compare the drain flag with one that leaves the output register out
  // This control must fail, because the decoder can hold a beat in the output register when the
  // pass ends.
  always @* begin
    if (!sequencer_rst && !abort && job_state == 3'd5 && (step_finished || step_done)) begin
      assert ((~llr_valid & ~skid_valid & ~(|fifo_filled)) == (~skid_valid & ~(|fifo_filled)));
    end
  end
`endif

`ifdef PADDING_FLAGS
  // Keep mutant 98's padding and tail flags beside the last lane's own
  // The mutant updates both flags in every cycle, not only on a step taken.
  logic pad_mutant;
  logic tail_mutant;

  initial assume (pad_mutant == pad && tail_mutant == tail);

  always @(posedge clk_ch) begin
    if (front_rst || pass_start) begin
      pad_mutant <= 1'b0;
      tail_mutant <= 1'b0;
    end else begin
      if (step_next == sector_len) begin
        pad_mutant <= 1'b1;
      end
      if (step_next == padded_len) begin
        tail_mutant <= 1'b1;
      end
    end
  end
`endif

`ifdef CHECK_PADDING_CONTROL
  // Compare the flags in every cycle
  // This control must fail, because the mutant sets a flag while the lane is idle whenever the
  // held step counter is one below the sector or padded length.
  always @* begin
    assert (pad_mutant == pad && tail_mutant == tail);
  end
`endif

`ifdef CHECK_PADDING
  // Compare the flags while the lane steps or drains
  // The tail flag is read only while the lane runs. The padding flag is read into the first
  // scaling stage whenever the datapath gate is open, which outside a reset and a pass start
  // needs an advance.
  always @* begin
    if (running) begin
      assert (tail_mutant == tail);
    end
    if (gate_enable && !front_rst && !pass_start) begin
      assert (pad_mutant == pad);
    end
  end
`endif

`ifdef CHECK_PADDING_RUNNING
  // Compare the flags wherever the last lane is out of idle
  // A running lane never leaves a step of 3 modulo 4 untaken, and the sector and padded lengths
  // are multiples of 4, so the mutant sets no flag early. A draining lane holds the step 32 past
  // its segment's end, which is the padded length, and neither length is that step.
  logic        ready;
  logic        active;
  logic        started;
  logic [15:0] start_len;
  logic [15:0] lag;
  logic [15:0] lane_first;
  logic [15:0] lane_end;

  initial ready = 1'b0;

  assign lane_first = seg_first[16*`PADDING_LANE +: 16];
  assign lane_end = seg_end[16*`PADDING_LANE +: 16];

  always @(posedge clk_ch) begin
    if (sequencer_rst) begin
      ready <= 1'b1;
    end
    if (job_state == 3'd0) begin
      start_len <= sector_len;
    end
    if (front_rst) begin
      started <= 1'b0;
    end else if (pass_start) begin
      started <= 1'b1;
    end
  end

`ifdef PADDING_INNER
  // Count the gated edges of the pass and note a flag difference after its steps
  // The counts follow those of the datapath pair, which assumes what is asserted about them here.
  logic [15:0] origin;
  logic [5:0]  edges;
  logic        ended;

  always @(posedge clk_ch) begin
    if (pass_start) begin
      origin <= start_step;
    end
    if (gate_enable) begin
      if (pass_start) begin
        edges <= 6'd0;
      end else if (edges != 6'd63) begin
        edges <= edges + 6'd1;
      end
    end
    if (front_rst || pass_start) begin
      ended <= 1'b0;
    end else if (gate_enable && pad_mutant != pad) begin
      ended <= 1'b1;
    end
  end
`endif

  assign active = running | draining | finishing;
  assign lag = step - (address + 16'd39 - 16'(lead)) + 16'd8;

  // Send one command at a time
  // The fabric side loads its command kind with exactly one of ARM, START and ABORT before every
  // command, but the model leaves the cut flip-flop free, which would let ARM and START arrive
  // together and a capture run during a job.
  always @* begin
    assume (command_kind == 3'b001 || command_kind == 3'b010 || command_kind == 3'b100);
  end

  // Take the segment facts that padding_segments proves on the sequencer
  always @* begin
    if (!sequencer_rst && (job_state == 3'd4 || job_state == 3'd5)) begin
`ifdef PADDING_INNER
      assume (lane_first % 16'd72 == 16'd0 && lane_end % 16'd72 == 16'd0 && lane_first <= lane_end);
      assume (lane_end + 16'd32 != padded_len && padded_len[2:0] == 3'd0);
      assume (lane_end <= 16'd65400);
`else
      assume (lane_end == padded_len);
      assume (start_len != padded_len + 16'd32);
      assume (lane_first[2:0] == 3'd0 && padded_len[2:0] == 3'd0);
`endif
    end
  end

  always @* begin
    if (ready) begin
      // Compare the flags
`ifdef PADDING_INNER
      if (active) begin
        assert (tail_mutant == tail);
      end
`ifdef CHECK_DRAINING_CONTROL
      if (active) begin
        assert (pad_mutant == pad);
      end
`else
      if (running) begin
        assert (pad_mutant == pad);
      end
`endif
`else
      if (active) begin
        assert (pad_mutant == pad && tail_mutant == tail);
      end
`endif
      if (running && !step_taken && !front_rst) begin
`ifdef CHECK_RUNNING_CONTROL
        assert (step[1:0] != 2'd0);
`else
        assert (step[1:0] != 2'd3);
`endif
      end

      // Check the facts that the datapath pair assumes
      assert (gate_enable == (front_rst | pass_start | advance));
`ifdef PADDING_INNER
      // An inner lane's draining step can stand one below the sector length, where the mutant sets
      // its padding flag. That happens only after every step of the pass, at least 103 of them.
      if (gate_enable && pad_mutant != pad) begin
        assert (!feed_valid && (front_rst || pass_start || (draining && started && edges == 6'd63)));
      end
      if (ended) begin
        assert (!running && started);
      end
      if (running || draining) begin
        assert (edges == 6'd63 || step - origin <= 16'(edges));
        assert (origin == (lane_first == 16'd0 ? 16'd0 : lane_first - 16'd32));
        assert (lane_end >= lane_first + 16'd72);
      end
`else
      if (gate_enable && pad_mutant != pad) begin
        assert (!feed_valid && (front_rst || pass_start));
      end
`endif
      if (gate_enable && !started) begin
        assert (front_rst || pass_start);
      end
      if (pass_start && !front_rst) begin
        assert (!feed_valid);
        assert (!input_valid && !scaled_valid && !distance_valid && !branch_valid);
        assert (!acs_valid && !pair_valid && !index_valid && !best_valid);
        assert (!llr_own && own_stage == 4'd0 && !word_done);
      end

      // Track the pass state of the last lane and the capture during a job
      if (!lane_rst) begin
        assert (running + draining + finishing + done == 3'd1);
        if (job_state != 3'd4 || pass_start) begin
          assert (done);
        end
        if (pass_start) begin
          assert (job_state == 3'd4);
        end
        if (!started) begin
          assert (done);
        end
      end
      if (job_state != 3'd0) begin
        assert (!capture_armed && !capture_taking && !capture_pending);
        assert (sector_len == start_len);
      end
      assert (sector_len[1:0] == 2'd0);

      // Hold the segment end and the drain step
      if (active && !lane_rst) begin
        assert (last_step == lane_end + 16'd30);
      end
      if (draining || finishing) begin
        assert (step == last_step + 16'd1);
      end

      // Empty the datapath while draining
      if (draining) begin
        if (input_valid) assert (drain_count < 4'd1);
        if (scaled_valid) assert (drain_count < 4'd2);
        if (distance_valid) assert (drain_count < 4'd3);
        if (branch_valid) assert (drain_count < 4'd4);
        if (acs_valid) assert (drain_count < 4'd5);
        if (pair_valid) assert (drain_count < 4'd6);
        if (index_valid) assert (drain_count < 4'd7);
        if (best_valid) assert (drain_count < 4'd8);
        if (llr_own) assert (drain_count < 4'd9);
        for (int k = 0; k < 4; k++) begin
          if (own_stage[k]) assert (drain_count < 4'(10 + k));
        end
        if (word_done) assert (drain_count < 4'd14);
      end
      if (!running && !draining) begin
        assert (!input_valid && !scaled_valid && !distance_valid && !branch_valid);
        assert (!acs_valid && !pair_valid && !index_valid && !best_valid);
        assert (!llr_own && own_stage == 4'd0 && !word_done);
      end

      // Align the step with the word position, the bit address and the beats
      if (running) begin
        if (!tail) begin
          assert (step[1:0] == position[1:0]);
          if (!entry_loaded[head]) begin
            assert (position[1:0] == 2'd0);
          end
        end
        assert (lag <= 16'd8);
        assert (input_valid == (lag >= 16'd1));
        assert (scaled_valid == (lag >= 16'd2));
        assert (distance_valid == (lag >= 16'd3));
        assert (branch_valid == (lag >= 16'd4));
        assert (acs_valid == (lag >= 16'd5));
        assert (pair_valid == (lag >= 16'd6));
        assert (index_valid == (lag >= 16'd7));
        assert (best_valid == (lag >= 16'd8));
        assert (output_position[1:0] == address[1:0]);
        if (llr_own) begin
          assert (llr_beat_end == (step[2:0] == 3'd7));
          if (flags[5]) assert (step[1:0] == 2'd3);
        end
        if (own_stage[0] && flags_residual[5]) assert (step[1:0] == 2'd0);
        if (own_stage[1] && flags_partial[5]) assert (step[1:0] == 2'd1);
        if (own_stage[2] && flags_product[5]) assert (step[1:0] == 2'd2);
        if (own_stage[3] && flags_sum[5]) assert (step[1:0] == 2'd3);
        if (word_done) assert (step[1:0] == 2'd0);
        if (fifo_full[`PADDING_LANE] && !almost_full) assert (step[2:0] == 3'd0);
        if (almost_full) assert (step[2:0] <= 3'd1);
      end
      assert (fifo_full[`PADDING_LANE] == (fifo_count >= 2'd2));
    end
  end
`endif

endmodule
