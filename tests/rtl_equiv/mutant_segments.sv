// Segment checks

`include "mutant_lanes.vh"

module mutant_segments (
  input logic clk
);

  logic                    rst;
  logic [2:0]              job_state;
  logic [3:0]              divide_count;
  logic [1:0]              segment_lane;
  logic [16*`LANES-1:0]    seg_first;
  logic [16*`LANES-1:0]    seg_end;
  logic [15:0]             sector_len;
  logic [15:0]             padded_len;
  logic [15:0]             start_len;
  logic [15:0]             lane_first;
  logic [15:0]             lane_end;

  assign lane_first = seg_first[16*`PADDING_LANE +: 16];
  assign lane_end = seg_end[16*`PADDING_LANE +: 16];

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

  // Check the mutated lane's segment in JOB_LANES and JOB_STEP
  // The last lane's segment ends at the padded length, and its draining step, 32 past that end,
  // is never the sector length. An inner lane's segment holds whole units, so it is empty or at
  // least 72 samples long, and it ends far enough below 65,536 that the lane's steps do not wrap.
  // The sequencer takes any sector length here, and above 16,380 groups the padded length wraps,
  // so it is not a multiple of 72.
  always @* begin
    if (!rst) begin
      assert (job_state <= 3'd5);
      if (job_state == 3'd1 || job_state == 3'd2) begin
        assert (divide_count <= 4'd14);
      end
      if (job_state == 3'd3) begin
        assert (segment_lane <= 2'(`LANES - 1));
      end
      if (job_state == 3'd4 || job_state == 3'd5) begin
`ifdef CHECK_SEGMENTS_CONTROL
        assert (start_len != padded_len);
`elsif CHECK_SEGMENTS_COVER
        cover (start_len == lane_end + 16'd32);
`elsif PADDING_INNER
        assert (lane_first % 16'd72 == 16'd0 && lane_end % 16'd72 == 16'd0 && lane_first <= lane_end);
        assert (lane_end + 16'd32 != padded_len && padded_len[2:0] == 3'd0);
        assert (lane_end <= 16'd65400);
`else
        assert (lane_end == padded_len);
        assert (start_len != padded_len + 16'd32);
        assert (lane_first[2:0] == 3'd0 && padded_len[2:0] == 3'd0);
`endif
      end
    end
  end

endmodule
