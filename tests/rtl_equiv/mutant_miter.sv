// Mutant miter harness

module mutant_miter (
  input logic clk_ch,
  input logic rst_ch_n
);

  // Run both versions in functional mode
  // Every other input of the miter, and every cut flip-flop and macro output, is left open and
  // so takes any value in every cycle, the same for both versions.
  miter versions (
    .in_clk_ch    (clk_ch),
    .in_rst_ch_n  (rst_ch_n),
    .in_test_mode (1'b0),
    .in_scan_en   (1'b0)
  );

  // Start from a channel reset
  initial assume (!rst_ch_n);

endmodule
