// Lane LLRs and beats

module srd_lane_output
  import srd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        pass_start,
  input  logic [15:0]                 seg_first,
  input  logic [15:0]                 seg_end,
  input  logic [15:0]                 sector_len,
  input  logic [3:0]                  first_region_word,
  input  logic [2:0]                  pass_number,
  input  logic                        last_pass,
  input  logic                        advance,
  input  logic                        best_valid,
  input  logic                        best_decision,
  input  logic [RELIABILITY_BITS-1:0] best_magnitude,
  output logic [3:0]                  history,
  output logic [7:0]                  position_flags,
  output logic                        beat_valid,
  output logic [LANE_BEAT_BITS-1:0]   beat_data
);

  localparam int WINDOW = RELIABILITY_DEPTH;
  localparam int COLLECTED = 7 * LLR_BITS;

  // Position flag bits, as srd_residual reads them
  localparam int PAD = 0;
  localparam int OWN = 1;
  localparam int GROUP_FIRST = 2;
  localparam int GROUP_END = 3;
  localparam int WORD_FIRST = 4;
  localparam int WORD_END = 5;
  localparam int REGION_FIRST = 6;
  localparam int REGION_END = 7;

  // Packed, so that synthesis names each register bit as the RTL does
  logic [WINDOW-1:0][RELIABILITY_BITS-1:0] magnitude_line;
  logic [RELIABILITY_BITS-1:0] magnitude;

  logic [5:0]                  lead;
  logic                        own;
  logic [15:0]                 address;
  logic [15:0]                 address_next;
  logic [5:0]                  position;
  logic [3:0]                  region_word;
  logic                        segment_start;
  logic                        pad;
  logic                        word_end;
  logic [LLR_BITS-1:0]         llr_next;

  logic                        llr_own;
  logic [LLR_BITS-1:0]         llr;
  logic [12:0]                 llr_beat;
  logic                        llr_beat_end;
  logic [COLLECTED-1:0]        collected;
  logic [7:0]                  flags;

  // Delay each magnitude 16 steps to meet the decision of its bit
  // Every odd stage holds the inverted value. The flops have only an inverted output, so a plain
  // shift register would need an inverter at every stage.
  always_ff @(posedge clk) begin
    magnitude_line[0] <= best_magnitude;
    for (int i = 1; i < WINDOW; i++) begin
      magnitude_line[i] <= ~magnitude_line[i-1];
    end
  end

  assign magnitude = WINDOW % 2 == 0 ? ~magnitude_line[WINDOW-1] : magnitude_line[WINDOW-1];

  // Skip the decisions of the leading overlap
  // A bit is decided 31 steps after its own step, so the first own bit follows 31 decisions, and 32
  // more where the segment has a leading overlap.
  assign own = best_valid & (lead == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      lead <= '0;
    end else if (pass_start) begin
      lead <= seg_first == 16'd0 ? 6'd31 : 6'd63;
    end else if (best_valid && lead != 6'd0) begin
      lead <= lead - 6'd1;
    end
  end

  // Track the own bit's address and its place in the word and region
  assign address_next = address + 16'd1;
  assign word_end = position == 6'd35;
  assign pad = address >= sector_len;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      address <= seg_first;
      position <= '0;
      region_word <= first_region_word;
      segment_start <= 1'b1;
    end else if (own) begin
      address <= address_next;
      position <= word_end ? 6'd0 : position + 6'd1;
      segment_start <= 1'b0;
      if (word_end) begin
        region_word <= region_word + 4'd1;
      end
    end
  end

  // Form the LLR, zero for padding
  always_comb begin
    if (pad) begin
      llr_next = '0;
    end else if (best_decision) begin
      llr_next = -{1'b0, magnitude};
    end else begin
      llr_next = {1'b0, magnitude};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_own <= 1'b0;
    end else begin
      llr_own <= own;
    end
  end

  always_ff @(posedge clk) begin
    llr <= llr_next;
    llr_beat <= address[15:3];
    llr_beat_end <= address[2:0] == 3'd7;
    history <= {best_decision, history[3:1]};
    flags[PAD] <= pad;
    flags[GROUP_FIRST] <= address[1:0] == 2'd0;
    flags[GROUP_END] <= address[1:0] == 2'd3;
    flags[WORD_FIRST] <= position < 6'd4;
    flags[WORD_END] <= word_end;
    flags[REGION_FIRST] <= position == 6'd0 && (segment_start || region_word == 4'd0);
    flags[REGION_END] <= word_end && (region_word == 4'd15 || address_next == seg_end);
  end

  // Take the own bit from its reset register
  always_comb begin
    position_flags = flags;
    position_flags[OWN] = llr_own;
  end

  // Collect seven LLRs and hand the beat over with the eighth
  always_ff @(posedge clk) begin
    if (llr_own) begin
      collected <= {llr, collected[COLLECTED-1:LLR_BITS]};
    end
  end

  assign beat_valid = llr_own & llr_beat_end & advance;
  assign beat_data = {last_pass, pass_number, llr_beat, 3'b000, llr, collected};

endmodule
