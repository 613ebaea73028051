// Capture and replay sequencer

module srd_sequencer
  import srd_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                 clk,
  input  logic                 rst,
  // commands and configuration
  input  logic                 command_arm,
  input  logic                 command_start,
  input  logic                 command_abort,
  input  logic                 fabric_reset,
  input  logic [13:0]          config_sector_groups,
  input  logic [3:0]           config_passes,
  // status and events
  output logic                 status_sector_valid,
  output logic                 status_running,
  output logic [2:0]           status_pass,
  output logic [15:0]          status_pass_cycles,
  output logic                 event_job_done,
  output logic                 event_captured,
  output logic                 event_overrun,
  output logic                 event_aborted,
  output logic                 core_busy,
  // window
  input  logic                 window_request,
  input  logic                 window_map,
  input  logic [9:0]           window_index,
  output logic                 window_done,
  output logic [MAP_BITS-1:0]  window_data,
  // capture
  output logic                 capture_arm,
  input  logic                 capture_armed,
  input  logic                 capture_capturing,
  input  logic                 capture_captured,
  input  logic                 capture_sector_start,
  // abort flush of capture, crossbar, lanes, update and output
  output logic                 flush,
  // lanes
  output logic                 pass_start,
  output logic [LANES*16-1:0]  seg_first,
  output logic [LANES*16-1:0]  seg_end,
  output logic [15:0]          sector_len,
  output logic [15:0]          padded_len,
  output logic [2:0]           pass_number,
  output logic                 last_pass,
  input  logic [LANES-1:0]     pass_done,
  // update
  output logic                 gains_reset,
  output logic                 step_start,
  input  logic                 step_done,
  output logic [5:0]           window_region,
  input  logic [GAIN_BITS-1:0] window_gain,
  // output
  input  logic                 output_drained,
  input  logic                 llr_valid,
  // map window reads
  output logic                 map_request,
  output logic [9:0]           map_word,
  input  logic                 map_grant,
  input  logic                 map_valid,
  input  logic [MAP_BITS-1:0]  map_data
);

  localparam int FLUSH_CYCLES = 2;
  localparam int DIVIDE_BITS = 15;
  localparam int GROUPS_PER_UNIT = UNIT_SAMPLES / 4;
  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_UNITS,
    JOB_SHARE,
    JOB_SEGMENTS,
    JOB_LANES,
    JOB_STEP
  } job_state_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_GAIN,
    WINDOW_MAP,
    WINDOW_READ
  } window_state_t;

  job_state_t               job_state;
  window_state_t            window_state;

  logic                     abort;
  logic                     job_running;
  logic [1:0]               flush_count;
  logic                     sector_valid;
  logic [13:0]              sector_groups;

  logic [DIVIDE_BITS-1:0]   divide_bits;
  logic [4:0]               divide_rest;
  logic [3:0]               divide_count;
  logic [4:0]               divisor;
  logic [5:0]               divide_trial;
  logic                     divide_fits;
  logic [DIVIDE_BITS-1:0]   divide_bits_next;
  logic [4:0]               divide_rest_next;
  logic                     divide_last;

  logic [9:0]               share_base;
  logic [LANE_BITS-1:0]     share_extra;
  logic [LANE_BITS-1:0]     segment_lane;
  logic [9:0]               segment_unit;
  logic [9:0]               segment_next;

  logic                     step_finished;
  logic [15:0]              pass_timer;
  logic [15:0]              pass_length;

  // Accept commands only where the core can act on them
  assign abort = command_abort | fabric_reset;
  assign job_running = job_state != JOB_IDLE;
  assign capture_arm = command_arm & ~capture_armed & ~capture_capturing & ~job_running & ~flush;

  // Flush the datapaths after an abort
  // A fabric reset holds the flush for as long as it lasts.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      flush_count <= '0;
    end else if (abort) begin
      flush <= 1'b1;
      flush_count <= 2'(FLUSH_CYCLES - 1);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end else begin
      flush <= 1'b0;
    end
  end

  // Track the stored sector
  // The units are reset at the end of every flush cycle and their writes are dropped
  // meanwhile, so a capture that ends during a flush leaves no sector.
  always_ff @(posedge clk) begin
    if (rst || abort || flush) begin
      sector_valid <= 1'b0;
    end else if (capture_captured) begin
      sector_valid <= 1'b1;
    end else if (capture_capturing) begin
      sector_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_captured) begin
      sector_groups <= config_sector_groups;
    end
  end

  assign status_sector_valid = sector_valid;
  assign status_running = job_running;
  assign sector_len = {sector_groups, 2'b00};

  // Divide one bit a cycle
  // The unit count is ceil(groups / 18), then the units are shared among the lanes.
  assign divisor = job_state == JOB_UNITS ? 5'(GROUPS_PER_UNIT) : 5'(LANES);
  assign divide_trial = {divide_rest, divide_bits[DIVIDE_BITS-1]};
  assign divide_fits = divide_trial >= {1'b0, divisor};
  assign divide_rest_next = divide_fits ? 5'(divide_trial - {1'b0, divisor}) : divide_trial[4:0];
  assign divide_bits_next = {divide_bits[DIVIDE_BITS-2:0], divide_fits};
  assign divide_last = divide_count == 4'(DIVIDE_BITS - 1);

  // Cut the segments one lane a cycle
  assign segment_next = segment_unit + share_base + 10'(segment_lane < share_extra);

  // Measure the pass
  assign pass_length = &pass_timer ? pass_timer : pass_timer + 1'b1;

  // Step the job
  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= JOB_IDLE;
      pass_start <= 1'b0;
      step_start <= 1'b0;
      event_job_done <= 1'b0;
      divide_bits <= '0;
      divide_rest <= '0;
      divide_count <= '0;
      padded_len <= '0;
      share_base <= '0;
      share_extra <= '0;
      segment_lane <= '0;
      segment_unit <= '0;
      pass_number <= '0;
      last_pass <= 1'b0;
      step_finished <= 1'b0;
      pass_timer <= '0;
      status_pass_cycles <= '0;
    end else if (abort) begin
      job_state <= JOB_IDLE;
      pass_start <= 1'b0;
      step_start <= 1'b0;
      event_job_done <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      step_start <= 1'b0;
      event_job_done <= 1'b0;
      case (job_state)
        JOB_IDLE: begin
          if (command_start && sector_valid && !capture_armed && !capture_capturing && !flush) begin
            job_state <= JOB_UNITS;
            divide_bits <= DIVIDE_BITS'(sector_groups) + DIVIDE_BITS'(GROUPS_PER_UNIT - 1);
            divide_rest <= '0;
            divide_count <= '0;
            status_pass_cycles <= '0;
          end
        end
        JOB_UNITS: begin
          divide_bits <= divide_bits_next;
          divide_rest <= divide_rest_next;
          divide_count <= divide_count + 1'b1;
          if (divide_last) begin
            job_state <= JOB_SHARE;
            padded_len <= 16'({divide_bits_next[9:0], 6'd0}) + 16'({divide_bits_next[9:0], 3'd0});
            divide_bits <= DIVIDE_BITS'(divide_bits_next[9:0]);
            divide_rest <= '0;
            divide_count <= '0;
          end
        end
        JOB_SHARE: begin
          divide_bits <= divide_bits_next;
          divide_rest <= divide_rest_next;
          divide_count <= divide_count + 1'b1;
          if (divide_last) begin
            job_state <= JOB_SEGMENTS;
            share_base <= divide_bits_next[9:0];
            share_extra <= LANE_BITS'(divide_rest_next);
            segment_lane <= '0;
            segment_unit <= '0;
          end
        end
        JOB_SEGMENTS: begin
          segment_lane <= segment_lane + 1'b1;
          segment_unit <= segment_next;
          if (segment_lane == LANE_BITS'(LANES - 1)) begin
            job_state <= JOB_LANES;
            pass_start <= 1'b1;
            pass_number <= '0;
            last_pass <= config_passes == 4'd1;
            pass_timer <= '0;
          end
        end
        JOB_LANES: begin
          pass_timer <= pass_length;
          if (!pass_start && &pass_done) begin
            job_state <= JOB_STEP;
            step_start <= 1'b1;
            step_finished <= 1'b0;
          end
        end
        JOB_STEP: begin
          pass_timer <= pass_length;
          if (step_done) begin
            step_finished <= 1'b1;
          end
          if ((step_finished || step_done) && output_drained) begin
            if (pass_length > status_pass_cycles) begin
              status_pass_cycles <= pass_length;
            end
            if (last_pass) begin
              job_state <= JOB_IDLE;
              event_job_done <= 1'b1;
            end else begin
              job_state <= JOB_LANES;
              pass_start <= 1'b1;
              pass_number <= pass_number + 1'b1;
              last_pass <= 4'(pass_number) + 4'd2 == config_passes;
              pass_timer <= '0;
            end
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  // Write the segment of each lane
  always_ff @(posedge clk) begin
    if (job_state == JOB_SEGMENTS) begin
      for (int i = 0; i < LANES; i++) begin
        if (segment_lane == LANE_BITS'(i)) begin
          seg_first[16*i +: 16] <= 16'({segment_unit, 6'd0}) + 16'({segment_unit, 3'd0});
          seg_end[16*i +: 16] <= 16'({segment_next, 6'd0}) + 16'({segment_next, 3'd0});
        end
      end
    end
  end

  assign status_pass = pass_number;

  // Raise the events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_captured <= 1'b0;
      event_overrun <= 1'b0;
      event_aborted <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      event_captured <= capture_captured & ~abort & ~flush;
      event_overrun <= capture_sector_start & job_running;
      event_aborted <= command_abort & (capture_armed | capture_capturing | job_running);
      core_busy <= capture_armed | capture_capturing | job_running | llr_valid | flush;
    end
  end

  // Reset the gains on the capture event itself
  // One flop gives both, which keeps synthesis from merging two.
  assign gains_reset = event_captured;

  // Read the window
  // The update registers the gain of window_region, so the gain is taken one cycle after the
  // request.
  assign window_region = window_index[5:0];
  assign map_request = window_state == WINDOW_MAP;
  assign map_word = window_index;

  // Answer every request once, so that the fabric side never waits
  // A flush clears the crossbar's read in flight, so a map read cut by an abort is answered with
  // zero data.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_state <= WINDOW_IDLE;
      window_done <= 1'b0;
    end else begin
      window_done <= 1'b0;
      case (window_state)
        WINDOW_IDLE: begin
          if (window_request && window_map) begin
            window_state <= WINDOW_MAP;
          end else if (window_request) begin
            window_state <= WINDOW_GAIN;
          end
        end
        WINDOW_GAIN: begin
          window_state <= WINDOW_IDLE;
          window_done <= 1'b1;
          window_data <= MAP_BITS'(window_gain);
        end
        WINDOW_MAP: begin
          if (abort || flush) begin
            window_state <= WINDOW_IDLE;
            window_done <= 1'b1;
            window_data <= '0;
          end else if (map_grant) begin
            window_state <= WINDOW_READ;
          end
        end
        WINDOW_READ: begin
          if (map_valid) begin
            window_state <= WINDOW_IDLE;
            window_done <= 1'b1;
            window_data <= map_data;
          end else if (abort || flush) begin
            window_state <= WINDOW_IDLE;
            window_done <= 1'b1;
            window_data <= '0;
          end
        end
        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

endmodule
