// ---------------------------------------------------------------------------
// avp_reset_sync.sv  reset synchroniser with test bypass
// ---------------------------------------------------------------------------

module avp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic synced_n,
  output logic reset
);

  // Both edges of the reset are synchronised, because every flop of the
  // domain uses a synchronous reset.
  avp_sync u_sync (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (synced_n)
  );

  // Scan test drives the domain reset straight from its pin
  assign reset = test_mode ? !test_reset_n : !synced_n;

endmodule
