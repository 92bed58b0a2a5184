// ---------------------------------------------------------------------------
// avp_tb_ingress_driver.sv  ingress stream source
// ---------------------------------------------------------------------------

module avp_tb_ingress_driver (
  input  logic         core_clk,
  input  logic         in_ready,
  output logic         in_valid,
  output logic [127:0] in_data,
  output logic         in_start,
  output logic         in_end,
  output logic [4:0]   in_count,
  output logic [31:0]  in_meta
);

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  localparam int STALL_LIMIT = 200000;

  int errors = 0;
  longint cycle = 0;
  longint offered = 0;
  longint accepted = 0;
  int last_waits = 0;
  bit abort = 0;
  bit junk_when_idle = 0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_start = 1'b0;
    in_end = 1'b0;
    in_count = 5'd0;
    in_meta = '0;
  end

  // -------------------------------------------------------------------------
  // Rate counts
  // -------------------------------------------------------------------------

  // in_valid and in_ready as the next rising edge samples them
  logic seen_valid = '0;
  logic seen_ready = '0;

  always @(negedge core_clk) begin
    seen_valid = in_valid;
    seen_ready = in_ready;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (seen_valid === 1'b1) begin
      offered <= offered + 1;
      if (seen_ready === 1'b1) begin
        accepted <= accepted + 1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Driving
  // -------------------------------------------------------------------------

  task automatic present(logic [167:0] beat);
    in_valid <= 1'b1;
    in_start <= beat[167];
    in_end <= beat[166];
    in_count <= beat[164:160];
    in_meta <= beat[159:128];
    in_data <= beat[127:0];
  endtask

  task automatic withdraw();
    in_valid <= 1'b0;
    if (junk_when_idle) begin
      in_data <= {$urandom, $urandom, $urandom, $urandom};
      in_start <= $urandom_range(1);
      in_end <= $urandom_range(1);
      in_count <= 5'($urandom_range(31));
      in_meta <= $urandom;
    end
  endtask

  // Offers one beat from the current edge and returns at the edge that takes
  // it, or at the first edge after abort is raised. last_waits counts the
  // edges at which it was refused.
  task automatic offer(logic [167:0] beat, output bit taken);
    int waits;
    present(beat);
    taken = 0;
    waits = 0;
    forever begin
      @(posedge core_clk);
      if (seen_ready === 1'b1) begin
        taken = 1;
        break;
      end
      if (abort) begin
        break;
      end
      waits++;
      if (waits == STALL_LIMIT) begin
        errors++;
        $display("%0.3f ns ERROR [ingress] in_ready low for %0d cycles with a beat offered", $realtime, waits);
        break;
      end
    end
    last_waits = waits;
    withdraw();
  endtask

  task automatic idle(int cycles);
    withdraw();
    repeat (cycles) begin
      @(posedge core_clk);
      if (abort) begin
        break;
      end
      if (junk_when_idle) begin
        withdraw();
      end
    end
  endtask

endmodule
