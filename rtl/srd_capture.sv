// Sector capture

module srd_capture
  import srd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  // capture port
  input  logic                 cap_valid,
  input  logic                 cap_sector_start,
  input  logic [27:0]          cap_sample,
  input  logic [3:0]           cap_dropout,
  // control
  input  logic                 arm,
  input  logic [13:0]          sector_groups,
  output logic                 armed,
  output logic                 capturing,
  output logic                 captured,
  output logic                 sector_start,
  // bank writes
  output logic                 write_request,
  output logic [9:0]           write_word,
  output logic [MAP_BITS-1:0]  write_map,
  output logic [WORD_BITS-1:0] write_samples
);

  localparam int BEAT_SAMPLE_BITS = 4 * SAMPLE_BITS;

  logic                        beat_valid;
  logic                        beat_start;
  logic [BEAT_SAMPLE_BITS-1:0] beat_sample;
  logic [3:0]                  beat_dropout;

  logic                        taking;
  logic                        pad_pending;
  logic [8:0]                  slot;
  logic [9:0]                  word;
  logic [13:0]                 remaining;
  logic                        remaining_one;
  logic                        single_group;
  // Packed, so that synthesis names each register bit as the RTL does
  logic [7:0][BEAT_SAMPLE_BITS-1:0] held_sample;
  logic [7:0]                  held_erased;

  logic                        restart;
  logic                        take;
  logic [8:0]                  slot_now;
  logic [9:0]                  word_now;
  logic [13:0]                 remaining_now;
  logic                        last_beat;
  logic                        beat_write;
  logic                        beat_erased;
  logic [7:0]                  slot_below;
  logic [8:0]                  group_erased;

  // Register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= cap_valid;
      beat_start <= cap_sector_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_sample <= cap_sample;
    beat_dropout <= cap_dropout;
  end

  // Compare the beat counts a cycle ahead
  always_ff @(posedge clk) begin
    single_group <= sector_groups == 14'd1;
  end

  // Decide whether the beat is taken
  assign sector_start = beat_valid & beat_start;
  assign restart = sector_start & (armed | taking);
  assign take = beat_valid & (taking | restart);
  assign slot_now = restart ? 9'd1 : slot;
  assign word_now = restart ? 10'd0 : word;
  assign remaining_now = restart ? sector_groups : remaining;
  assign last_beat = restart ? single_group : remaining_one;
  assign beat_write = take & (slot_now[8] | last_beat);
  assign beat_erased = |beat_dropout;

  // Find the slots filled before this beat
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      slot_below[g] = |(slot_now >> (g + 1));
    end
  end

  // Step the arm and capture state
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      taking <= 1'b0;
      pad_pending <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
      end else if (restart) begin
        armed <= 1'b0;
      end
      if (take) begin
        taking <= ~last_beat;
      end
      pad_pending <= take & last_beat & ~word_now[0];
    end
  end

  // Count beats, slots and words
  always_ff @(posedge clk) begin
    if (take) begin
      slot <= slot_now[8] ? 9'd1 : {slot_now[7:0], 1'b0};
      remaining <= remaining_now - 14'd1;
      remaining_one <= remaining_now == 14'd2;
      word <= beat_write ? word_now + 10'd1 : word_now;
    end
  end

  // Hold the first eight beats of the word
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (take && slot_now[g]) begin
        held_sample[g] <= beat_sample;
        held_erased[g] <= beat_erased;
      end
    end
  end

  // Request the word write
  // After the last beat a padding word follows when the word count is odd.
  assign write_request = beat_write | pad_pending;
  assign write_word = pad_pending ? word : word_now;
  assign captured = (beat_write & last_beat & word_now[0]) | pad_pending;
  assign capturing = taking | pad_pending;

  // Mark erased groups, padding included
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      if (pad_pending) begin
        group_erased[g] = 1'b1;
      end else if (slot_now[g]) begin
        group_erased[g] = beat_erased;
      end else if (slot_below[g]) begin
        group_erased[g] = held_erased[g];
      end else begin
        group_erased[g] = 1'b1;
      end
    end
    group_erased[8] = pad_pending | ~slot_now[8] | beat_erased;
  end

  // Build the map word with a zero energy sum
  always_comb begin
    write_map = '0;
    for (int g = 0; g < 9; g++) begin
      write_map[2*g +: 2] = {2{group_erased[g]}};
    end
  end

  // Register the sample word for the bank cycle after the request
  always_ff @(posedge clk) begin
    if (write_request) begin
      for (int g = 0; g < 8; g++) begin
        if (pad_pending) begin
          write_samples[BEAT_SAMPLE_BITS*g +: BEAT_SAMPLE_BITS] <= '0;
        end else if (slot_now[g]) begin
          write_samples[BEAT_SAMPLE_BITS*g +: BEAT_SAMPLE_BITS] <= beat_sample;
        end else if (slot_below[g]) begin
          write_samples[BEAT_SAMPLE_BITS*g +: BEAT_SAMPLE_BITS] <= held_sample[g];
        end else begin
          write_samples[BEAT_SAMPLE_BITS*g +: BEAT_SAMPLE_BITS] <= '0;
        end
      end
      if (pad_pending || !slot_now[8]) begin
        write_samples[BEAT_SAMPLE_BITS*8 +: BEAT_SAMPLE_BITS] <= '0;
      end else begin
        write_samples[BEAT_SAMPLE_BITS*8 +: BEAT_SAMPLE_BITS] <= beat_sample;
      end
    end
  end

endmodule
