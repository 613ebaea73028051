// Segment checks

module mutant_segments (
  input logic clk
);

  logic        rst;
  logic [2:0]  job_state;
  logic [3:0]  divide_count;
  logic [1:0]  segment_lane;
  logic [47:0] seg_first;
  logic [47:0] seg_end;
  logic [15:0] sector_len;
  logic [15:0] padded_len;
  logic [15:0] start_len;

  // Run the sequencer with every other input free
  sequencer_design dut (
    .clk                (clk),
    .rst                (rst),
    .seg_first          (seg_first),
    .seg_end            (seg_end),
    .sector_len         (sector_len),
    .padded_len         (padded_len),
    .probe_job_state    (job_state),
    .probe_divide_count (divide_count),
    .probe_segment_lane (segment_lane)
  );

  initial assume (rst);

  // Keep the sector length that the job started with
  always @(posedge clk) begin
    if (job_state == 3'd0) begin
      start_len <= sector_len;
    end
  end

  // Check the last lane's segment in JOB_LANES and JOB_STEP
  // The last lane's segment ends at the padded length, and its draining step, 32 past that end,
  // is never the sector length.
  always @* begin
    if (!rst) begin
      assert (job_state <= 3'd5);
      if (job_state == 3'd1 || job_state == 3'd2) begin
        assert (divide_count <= 4'd14);
      end
      if (job_state == 3'd3) begin
        assert (segment_lane <= 2'd2);
      end
      if (job_state == 3'd4 || job_state == 3'd5) begin
`ifdef CHECK_SEGMENTS_CONTROL
        assert (start_len != padded_len);
`else
        assert (seg_end[47:32] == padded_len);
        assert (start_len != padded_len + 16'd32);
        assert (seg_first[34:32] == 3'd0 && padded_len[2:0] == 3'd0);
`endif
      end
    end
  end

endmodule
