// Macro and cell boxes

module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

module fakeram7_256x34 (
  output [33:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [33:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
