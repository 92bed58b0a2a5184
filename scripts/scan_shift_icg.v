// ---------------------------------------------------------------------------
// scan_shift_icg.v  simulation model of the kit clock gate
// ---------------------------------------------------------------------------

// The Liberty view of this cell has only a state table, which Yosys cannot
// turn into a model. The latch uses a blocking assignment, so the gated clock
// edge lands in the same step as the clock and no flop behind it races ahead.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
