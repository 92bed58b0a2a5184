// ---------------------------------------------------------------------------
// avp_ram_64x256.sv  wrapper of the 64x256 single-port SRAM
// ---------------------------------------------------------------------------

module avp_ram_64x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_enable | write_enable)
  );

  // single port, checked outside reset
  always @(posedge clk) begin
    if (!rst) begin
      read_write_exclusive : assert (!(read_enable && write_enable));
    end
  end

endmodule
