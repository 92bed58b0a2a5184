// ---------------------------------------------------------------------------
// fakeram7_64x256.sv  behavioural model of the 64x256 SRAM
// ---------------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // An unknown enable or address corrupts the whole array. A write replaces
  // the word and leaves the read data unknown, because the macro's view does
  // not define it. Without ce_in the output holds.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int index = 0; index < 64; index++) begin
        memory[index] <= 'x;
      end
      rd_out <= 'x;
    end
    else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
