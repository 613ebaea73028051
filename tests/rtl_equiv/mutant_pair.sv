// Lane datapath pair

`include "mutant_lanes.vh"

module mutant_pair (
  input logic clk
);

  logic                rst;
  logic                pass_start;
  logic [15:0]         seg_first;
  logic [15:0]         seg_end;
  logic [15:0]         sector_len;
  logic [15:0]         padded_len;
  logic [2:0]          pass_number;
  logic                last_pass;
  logic [23:0]         taps;
  logic [47:0]         thresholds;
  logic [7:0]          remap;
  logic                gate_enable;
  logic                advance;
  logic                feed_valid;
  logic [6:0]          feed_sample;
  logic [9:0]          feed_gain;
  logic [1:0]          feed_weight;
  logic                feed_pad_design;
  logic                feed_pad_mutant;

  // Outputs and probes of both copies
  // Index 0 is the design's copy and index 1 the mutant's.
  logic                gradient_valid [2];
  logic [5:0]          gradient_region [2];
  logic [25:0]         gradient_sum [2];
  logic [13:0]         erased_count [2];
  logic                beat_valid [2];
  logic [59:0]         beat_data [2];
  logic [1075:0]       stable [2];
  logic                input_pad [2];
  logic                scaled_pad [2];
  logic                distance_zero [2];
  logic [95:0]         branch_metric [2];
  logic [7:0]          decision [2];
  logic [31:0]         delta [2];
  logic [231:0]        survivors [2];
  logic [415:0]        reliability [2];
  logic [7:0]          index_survivor [2];
  logic [31:0]         index_reliability [2];
  logic                best_decision [2];
  logic [3:0]          best_magnitude [2];
  logic [63:0]         magnitude_line [2];
  logic [4:0]          llr [2];
  logic [3:0]          history [2];
  logic [8:0]          residual [2];
  logic [57:0]         products [2];
  logic [31:0]         sums [2];
  logic                input_valid [2];
  logic                scaled_valid [2];
  logic                distance_valid [2];
  logic                branch_valid [2];
  logic                acs_valid [2];
  logic                pair_valid [2];
  logic                index_valid [2];
  logic                best_valid [2];
  logic [5:0]          lead [2];
  logic                llr_own [2];
  logic [3:0]          own_stage [2];
  logic                word_done [2];

  // Run two copies of the datapath on the same inputs but the pad flag
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lane_datapath datapath (
      .clk                     (clk),
      .rst                     (rst),
      .scan_en                 (1'b0),
      .pass_start              (pass_start),
      .seg_first               (seg_first),
      .seg_end                 (seg_end),
      .sector_len              (sector_len),
      .padded_len              (padded_len),
      .pass_number             (pass_number),
      .last_pass               (last_pass),
      .taps                    (taps),
      .thresholds              (thresholds),
      .remap                   (remap),
      .gate_enable             (gate_enable),
      .advance                 (advance),
      .feed_valid              (feed_valid),
      .feed_sample             (feed_sample),
      .feed_gain               (feed_gain),
      .feed_weight             (feed_weight),
      .feed_pad                (copy == 0 ? feed_pad_design : feed_pad_mutant),
      .gradient_valid          (gradient_valid[copy]),
      .gradient_region         (gradient_region[copy]),
      .gradient_sum            (gradient_sum[copy]),
      .erased_count            (erased_count[copy]),
      .beat_valid              (beat_valid[copy]),
      .beat_data               (beat_data[copy]),
      .probe_stable            (stable[copy]),
      .probe_input_pad         (input_pad[copy]),
      .probe_scaled_pad        (scaled_pad[copy]),
      .probe_distance_zero     (distance_zero[copy]),
      .probe_branch_metric     (branch_metric[copy]),
      .probe_decision          (decision[copy]),
      .probe_delta             (delta[copy]),
      .probe_survivors         (survivors[copy]),
      .probe_reliability       (reliability[copy]),
      .probe_index_survivor    (index_survivor[copy]),
      .probe_index_reliability (index_reliability[copy]),
      .probe_best_decision     (best_decision[copy]),
      .probe_best_magnitude    (best_magnitude[copy]),
      .probe_magnitude_line    (magnitude_line[copy]),
      .probe_llr               (llr[copy]),
      .probe_history           (history[copy]),
      .probe_residual          (residual[copy]),
      .probe_products          (products[copy]),
      .probe_sums              (sums[copy]),
      .probe_input_valid       (input_valid[copy]),
      .probe_scaled_valid      (scaled_valid[copy]),
      .probe_distance_valid    (distance_valid[copy]),
      .probe_branch_valid      (branch_valid[copy]),
      .probe_acs_valid         (acs_valid[copy]),
      .probe_pair_valid        (pair_valid[copy]),
      .probe_index_valid       (index_valid[copy]),
      .probe_best_valid        (best_valid[copy]),
      .probe_lead              (lead[copy]),
      .probe_llr_own           (llr_own[copy]),
      .probe_own_stage         (own_stage[copy]),
      .probe_word_done         (word_done[copy])
    );
  end

  // Count the gated edges since the pad flags last differed and since the last pass start
  // Both counts stop at 63. A lane reset clears started, and after it the lane sees no gated edge
  // but a reset or a pass start until a pass starts.
  logic       ready;
  logic       started;
  logic [5:0] age;
  logic [5:0] since_start;

  initial begin
    ready = 1'b0;
    started = 1'b0;
    age = 6'd63;
    since_start = 6'd0;
  end

  always @(posedge clk) begin
    ready <= 1'b1;
    if (rst) begin
      started <= 1'b0;
    end else if (pass_start) begin
      started <= 1'b1;
    end
    if (gate_enable) begin
      if (feed_pad_design != feed_pad_mutant) begin
        age <= 6'd0;
      end else if (age != 6'd63) begin
        age <= age + 6'd1;
      end
      if (pass_start) begin
        since_start <= 6'd0;
      end else if (since_start != 6'd63) begin
        since_start <= since_start + 6'd1;
      end
    end
  end

`ifdef PADDING_INNER
  // Note a flag difference after the steps of a pass
  // An inner lane's flags can also differ while it drains, after its last valid step. Fresh counts
  // the gated edges since the first such difference and stops at 63.
  logic       ended;
  logic [5:0] fresh;

  initial begin
    ended = 1'b0;
    fresh = 6'd63;
  end

  always @(posedge clk) begin
    if (rst || pass_start) begin
      ended <= 1'b0;
    end else if (gate_enable && feed_pad_design != feed_pad_mutant) begin
      ended <= 1'b1;
    end
    if (gate_enable) begin
      if (!ended && !rst && !pass_start && feed_pad_design != feed_pad_mutant) begin
        fresh <= 6'd0;
      end else if (fresh != 6'd63) begin
        fresh <= fresh + 6'd1;
      end
    end
  end
`endif

  // Start both copies from the same state in a lane reset
  initial assume (rst);
  initial assume (stable[0] == stable[1]);
  initial assume (input_pad[0] == input_pad[1] && scaled_pad[0] == scaled_pad[1]);
  initial assume (distance_zero[0] == distance_zero[1] && branch_metric[0] == branch_metric[1]);
  initial assume (decision[0] == decision[1] && delta[0] == delta[1]);
  initial assume (survivors[0] == survivors[1] && reliability[0] == reliability[1]);
  initial assume (index_survivor[0] == index_survivor[1] && index_reliability[0] == index_reliability[1]);
  initial assume (best_decision[0] == best_decision[1] && best_magnitude[0] == best_magnitude[1]);
  initial assume (magnitude_line[0] == magnitude_line[1] && llr[0] == llr[1] && history[0] == history[1]);
  initial assume (residual[0] == residual[1] && products[0] == products[1] && sums[0] == sums[1]);

  // Drive the datapath as the last lane's front end does
  // The check padding_running proves each of these facts on the detector.
  always @* begin
    assume (gate_enable == (rst | pass_start | advance));
    if (gate_enable && !started) begin
      assume (rst || pass_start);
    end
`ifdef CHECK_PAIR_CONTROL
    if (gate_enable && feed_pad_design != feed_pad_mutant) begin
      assume (rst || pass_start || feed_valid);
    end
`elsif PADDING_INNER
    if (gate_enable && feed_pad_design != feed_pad_mutant) begin
      assume (!feed_valid && (rst || pass_start || (started && since_start == 6'd63)));
    end
    if (ended) begin
      assume (!feed_valid);
    end
`else
    if (gate_enable && feed_pad_design != feed_pad_mutant) begin
      assume (!feed_valid && (rst || pass_start));
    end
`endif
    if (pass_start && !rst) begin
      assume (!feed_valid);
      assume (!input_valid[0] && !scaled_valid[0] && !distance_valid[0] && !branch_valid[0]);
      assume (!acs_valid[0] && !pair_valid[0] && !index_valid[0] && !best_valid[0]);
      assume (!llr_own[0] && own_stage[0] == 4'd0 && !word_done[0]);
    end
  end

  // Compare what leaves the datapath
  always @* begin
    if (ready) begin
      assert (gradient_valid[0] == gradient_valid[1]);
      assert (gradient_region[0] == gradient_region[1]);
      assert (gradient_sum[0] == gradient_sum[1]);
      assert (erased_count[0] == erased_count[1]);
      assert (beat_valid[0] == beat_valid[1]);
      if (beat_valid[0]) begin
        assert (beat_data[0] == beat_data[1]);
      end
      assert (stable[0] == stable[1]);
    end
  end

`ifdef CHECK_PAIR_COVER
  // Reach an own bit soon after the pad flags differ
  always @* begin
    if (ready) begin
      cover (llr_own[0] && age < 6'd63);
    end
  end
`elsif CHECK_DRAINING_COVER
  // Reach an own bit while a difference from draining is on its way
  always @* begin
    if (ready) begin
      cover (ended && llr_own[0]);
    end
  end
`elsif CHECK_PAIR_CONTROL
`else
  // Bound the registers that the pad flag reaches
  // A difference enters the input stage at age 0 and moves one stage per gated edge. It reaches
  // every depth of the survivors at age 5 and leaves depth d after age d + 2, and leaves depth k
  // of the reliabilities after age k + 2.
  always @* begin
    if (ready) begin
      if (age >= 6'd1) assert (input_pad[0] == input_pad[1]);
      if (age >= 6'd2) assert (scaled_pad[0] == scaled_pad[1]);
      if (age >= 6'd3) assert (distance_zero[0] == distance_zero[1]);
      if (age >= 6'd4) assert (branch_metric[0] == branch_metric[1]);
      if (age >= 6'd5) assert (decision[0] == decision[1] && delta[0] == delta[1]);
      for (int d = 3; d < 32; d++) begin
        for (int s = 0; s < 8; s++) begin
          if (age >= 6'(d + 3)) assert (survivors[0][29*s + d - 3] == survivors[1][29*s + d - 3]);
        end
      end
      for (int k = 3; k < 16; k++) begin
        for (int s = 0; s < 8; s++) begin
          if (age >= 6'(k + 3)) assert (reliability[0][52*s + 4*(k-3) +: 4] == reliability[1][52*s + 4*(k-3) +: 4]);
        end
      end
      if (age >= 6'd35) assert (index_survivor[0] == index_survivor[1]);
      if (age >= 6'd19) assert (index_reliability[0] == index_reliability[1]);
      if (age >= 6'd36) assert (best_decision[0] == best_decision[1]);
      if (age >= 6'd20) assert (best_magnitude[0] == best_magnitude[1]);
      for (int i = 0; i < 16; i++) begin
        if (age >= 6'(21 + i)) assert (magnitude_line[0][4*i +: 4] == magnitude_line[1][4*i +: 4]);
      end
      if (age >= 6'd37) assert (llr[0] == llr[1]);
      for (int j = 0; j < 4; j++) begin
        if (age >= 6'(40 - j)) assert (history[0][j] == history[1][j]);
      end
      if (age >= 6'd41) assert (residual[0] == residual[1]);
      if (age >= 6'd42) assert (products[0] == products[1]);
      if (age >= 6'd43) assert (sums[0] == sums[1]);
    end
  end

  // Keep every own bit far enough from the last difference
  // A pass start loads the lead count with 31 or 63, and each valid step reaches the best state
  // eight gated edges after the pass start at the earliest, so no bit is own until 39 edges after
  // it. The age then is at least as large, because a difference enters only at a reset or a pass
  // start.
  always @* begin
    if (ready) begin
      if (!started) begin
        assert (!input_valid[0] && !scaled_valid[0] && !distance_valid[0] && !branch_valid[0]);
        assert (!acs_valid[0] && !pair_valid[0] && !index_valid[0] && !best_valid[0]);
        assert (!llr_own[0] && own_stage[0] == 4'd0);
      end else begin
`ifdef PADDING_INNER
        if (!ended) assert (age >= since_start);
`else
        assert (age >= since_start);
`endif
        if (input_valid[0]) assert (since_start >= 6'd1);
        if (scaled_valid[0]) assert (since_start >= 6'd2);
        if (distance_valid[0]) assert (since_start >= 6'd3);
        if (branch_valid[0]) assert (since_start >= 6'd4);
        if (acs_valid[0]) assert (since_start >= 6'd5);
        if (pair_valid[0]) assert (since_start >= 6'd6);
        if (index_valid[0]) assert (since_start >= 6'd7);
        if (best_valid[0]) assert (since_start >= 6'd8);
        if (since_start != 6'd63) assert (7'(lead[0]) + 7'(since_start < 6'd8 ? 6'd8 : since_start) >= 7'd39);
        if (llr_own[0]) assert (since_start >= 6'd40);
        for (int k = 0; k < 4; k++) begin
          if (own_stage[0][k]) assert (since_start >= 6'(41 + k));
        end
      end
    end
  end

`ifdef PADDING_INNER
  // Keep a difference while draining behind the last valid step
  // The difference enters the input stage at fresh 0 and moves one stage per gated edge, so each
  // stage is invalid before it arrives there, and the own bits of the pass have left before it.
  always @* begin
    if (ready && ended) begin
      assert (!input_valid[0]);
      if (fresh >= 6'd1) assert (!scaled_valid[0]);
      if (fresh >= 6'd2) assert (!distance_valid[0]);
      if (fresh >= 6'd3) assert (!branch_valid[0]);
      if (fresh >= 6'd4) assert (!acs_valid[0]);
      if (fresh >= 6'd5) assert (!pair_valid[0]);
      if (fresh >= 6'd6) assert (!index_valid[0]);
      if (fresh >= 6'd7) assert (!best_valid[0]);
      if (fresh >= 6'd8) assert (!llr_own[0]);
      for (int k = 0; k < 4; k++) begin
        if (fresh >= 6'(9 + k)) assert (!own_stage[0][k]);
      end
      if (fresh < 6'd1) assert (scaled_pad[0] == scaled_pad[1]);
      if (fresh < 6'd2) assert (distance_zero[0] == distance_zero[1]);
      if (fresh < 6'd3) assert (branch_metric[0] == branch_metric[1]);
      if (fresh < 6'd4) assert (decision[0] == decision[1] && delta[0] == delta[1]);
      if (fresh < 6'd5) assert (survivors[0] == survivors[1] && reliability[0] == reliability[1]);
      if (fresh < 6'd6) assert (index_survivor[0] == index_survivor[1] && index_reliability[0] == index_reliability[1]);
      if (fresh < 6'd7) assert (best_decision[0] == best_decision[1] && best_magnitude[0] == best_magnitude[1]);
      for (int i = 0; i < 16; i++) begin
        if (fresh < 6'(8 + i)) assert (magnitude_line[0][4*i +: 4] == magnitude_line[1][4*i +: 4]);
      end
      if (fresh < 6'd8) assert (llr[0] == llr[1]);
      for (int j = 0; j < 4; j++) begin
        if (fresh < 6'(11 - j)) assert (history[0][j] == history[1][j]);
      end
      if (fresh < 6'd9) assert (residual[0] == residual[1]);
      if (fresh < 6'd10) assert (products[0] == products[1]);
      if (fresh < 6'd11) assert (sums[0] == sums[1]);
      assert (since_start == 6'd63);
    end
  end
`endif

`endif

endmodule
