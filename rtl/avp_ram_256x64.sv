// ---------------------------------------------------------------------------
// avp_ram_256x64.sv  wrapper of the 256x64 single-port SRAM
// ---------------------------------------------------------------------------

module avp_ram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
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
