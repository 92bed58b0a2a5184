// ---------------------------------------------------------------------------
// fakeram_256x64.sv  behavioural model of the 256x64 SRAM
// ---------------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // An unknown enable or address corrupts the whole array. A write replaces
  // the word and leaves the read data unknown, because the macro's view does
  // not define it. Without ce_in the output holds.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int index = 0; index < 256; index++) begin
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
