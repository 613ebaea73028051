// Survivor mutant checks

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
  logic [2:0]  fifo_filled;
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
  logic        first_running;
  logic        first_draining;
  logic        first_finishing;
  logic        first_done;
  logic [1:0]  turn;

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
    .probe_first_running   (first_running),
    .probe_first_draining  (first_draining),
    .probe_first_finishing (first_finishing),
    .probe_first_done      (first_done),
    .probe_turn            (turn)
  );

  // Start from a channel reset
  initial assume (!rst_ch_n);

`ifdef CHECK_DRAIN
  // Compare the drain flag with mutant 3's where the sequencer reads it
  // JOB_STEP is state 5. Outside this condition the flag is not read, so a difference there
  // changes nothing.
  logic drained;
  logic drained_mutant;

  assign drained = ~llr_valid & ~skid_valid & ~(|fifo_filled);
  assign drained_mutant = ~llr_valid & ~skid_valid & ~(|fifo_filled[2:1]);

  always @* begin
    if (!sequencer_rst && !abort && job_state == 3'd5 && (step_finished || step_done)) begin
      assert (drained == drained_mutant);
    end
  end

  // Check the facts that the comparison rests on
  // Outside a reset or flush, lane 0 is in exactly one of its pass states, and it is done in
  // every job state but JOB_LANES (state 4), which a pass start always enters. The output unit's
  // turn names a lane, so every filled FIFO is found.
  always @* begin
    if (!lane_rst) begin
      assert (turn <= 2'd2);
      assert (first_running + first_draining + first_finishing + first_done == 3'd1);
      if (job_state != 3'd4 || pass_start) begin
        assert (first_done);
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

endmodule
