// ---------------------------------------------------------------------------
// avp_tb_port_checker.sv  port protocol checks on every cycle
// ---------------------------------------------------------------------------

module avp_tb_port_checker (
  input logic         core_clk,
  input logic         fabric_clk,
  input logic         core_rst_n,
  input logic         fabric_rst_n,
  input logic         in_valid,
  input logic         in_ready,
  input logic         rec_valid,
  input logic         rec_ready,
  input logic [255:0] rec_data,
  input logic         ahb_hsel,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hready,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic         irq
);

  // The core reset pin passes a two-flop synchroniser and the ports are
  // driven from flops, so the pin is sampled at edges E0 and E1, the domain is
  // in reset from E1 and the port flops are cleared at E2. Transfers at E0 to
  // E2 are allowed; from E3 in_ready and rec_valid must be low.
  localparam int CORE_ASSERT_EDGES = 4;

  // The clear sweep writes 256 sets one per cycle after the domain leaves
  // reset, so in_ready stays low for at least 256 edges after the release.
  localparam int SWEEP_EDGES = 256;
  localparam int SWEEP_LIMIT = 270;

  // The fabric reset is used directly: flops are cleared at the first edge
  // that samples it low.
  localparam int FABRIC_ASSERT_EDGES = 2;

  // irq is cleared in the core domain and crosses to the fabric domain
  localparam realtime IRQ_CLEAR_NS = 16.0;

  int errors = 0;
  bit enabled = 1;

  // core side
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;
  bit core_acted = 0;
  bit record_allowed = 0;
  bit stalled_previous = 0;
  logic [255:0] data_previous = '0;

  // fabric side
  int fabric_low_edges = 0;
  bit fabric_acted = 0;
  bit own_data_phase = 0;
  bit error_first_previous = 0;
  realtime core_reset_fall = 0;


  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns ERROR [ports] %s", $realtime, text);
    end
  endtask

  // Port values as the next rising edge samples them, taken mid-cycle to
  // avoid racing the slice's flops. The reset pins are read at the edge,
  // which the bench never moves them on.
  logic         core_valid = '0;
  logic         core_ready = '0;
  logic         core_rec_valid = '0;
  logic         core_rec_ready = '0;
  logic [255:0] core_rec_data = '0;
  logic         bus_sel = '0;
  logic [1:0]   bus_trans = '0;
  logic         bus_ready = '0;
  logic         bus_readyout = '0;
  logic         bus_resp = '0;
  logic         bus_irq = '0;
  logic         bus_reset_n = '0;

  always @(negedge core_clk) begin
    core_valid = in_valid;
    core_ready = in_ready;
    core_rec_valid = rec_valid;
    core_rec_ready = rec_ready;
    core_rec_data = rec_data;
  end

  always @(negedge fabric_clk) begin
    bus_sel = ahb_hsel;
    bus_trans = ahb_htrans;
    bus_ready = ahb_hready;
    bus_readyout = ahb_hreadyout;
    bus_resp = ahb_hresp;
    bus_irq = irq;
    bus_reset_n = fabric_rst_n;
  end

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
  end

  // -------------------------------------------------------------------------
  // Ingress and record ports
  // -------------------------------------------------------------------------

  always @(posedge core_clk) begin
    int low_edges;
    int high_edges;
    low_edges = (core_rst_n === 1'b1) ? 0 : core_low_edges + 1;
    high_edges = (core_rst_n === 1'b1) ? core_high_edges + 1 : 0;
    core_low_edges <= low_edges;
    core_high_edges <= high_edges;

    if (low_edges >= CORE_ASSERT_EDGES) begin
      core_acted <= 1;
      core_reset_seen <= 1;
      record_allowed <= 0;
    end

    if (enabled && core_acted) begin
      // no unknown control outputs
      if ($isunknown(core_ready) || $isunknown(core_rec_valid)) begin
        fail($sformatf("core_ready %b core_rec_valid %b unknown after reset", core_ready, core_rec_valid));
      end

      // nothing taken or offered while the core is in reset
      if (low_edges >= CORE_ASSERT_EDGES) begin
        if (core_ready !== 1'b0) begin
          fail($sformatf("core_ready high %0d edges into core reset", low_edges));
        end
        if (core_rec_valid !== 1'b0) begin
          fail($sformatf("core_rec_valid high %0d edges into core reset", low_edges));
        end
      end

      // ingress closed until the clear sweep has ended
      if (core_reset_seen && high_edges > 0 && high_edges <= SWEEP_EDGES + 1 && core_ready !== 1'b0) begin
        fail($sformatf("core_ready high %0d edges after core reset release, before the clear sweep can end",
                       high_edges));
      end

      // the sweep ends within the specification's 270 cycles
      if (core_reset_seen && high_edges == SWEEP_LIMIT + 1 && core_ready !== 1'b1) begin
        fail($sformatf("in_ready still low %0d edges after core reset release", SWEEP_LIMIT));
      end

      // no record after a core reset until traffic has been taken again
      if (core_reset_seen && low_edges == 0 && !record_allowed && core_rec_valid === 1'b1) begin
        fail($sformatf("core_rec_valid high after core reset with no message taken since: %h", core_rec_data));
      end

      // record held while not taken
      if (stalled_previous && low_edges == 0) begin
        if (core_rec_valid !== 1'b1) begin
          fail("core_rec_valid dropped while core_rec_ready was low");
        end else if (core_rec_data !== data_previous) begin
          fail($sformatf("core_rec_data changed while core_rec_ready was low: %h to %h", data_previous, core_rec_data));
        end
      end
    end

    if (core_valid === 1'b1 && core_ready === 1'b1) begin
      record_allowed <= 1;
    end
    stalled_previous <= (core_rec_valid === 1'b1 && core_rec_ready !== 1'b1 && low_edges == 0);
    data_previous <= core_rec_data;
  end

  // -------------------------------------------------------------------------
  // AHB-Lite response and interrupt
  // -------------------------------------------------------------------------

  always @(posedge fabric_clk) begin
    int low_edges;
    bit in_reset;
    bit error_first;
    bit error_second;
    low_edges = (bus_reset_n === 1'b1) ? 0 : fabric_low_edges + 1;
    fabric_low_edges <= low_edges;
    in_reset = low_edges >= FABRIC_ASSERT_EDGES;
    if (in_reset) begin
      fabric_acted <= 1;
    end

    error_first = (bus_resp === 1'b1 && bus_readyout === 1'b0);
    error_second = (bus_resp === 1'b1 && bus_readyout === 1'b1);

    if (enabled && (fabric_acted || in_reset)) begin
      if ($isunknown(bus_readyout) || $isunknown(bus_resp) || $isunknown(bus_irq)) begin
        fail($sformatf("HREADYOUT %b HRESP %b bus_irq %b unknown after reset", bus_readyout, bus_resp, bus_irq));
      end

      if (in_reset) begin
        if (bus_readyout !== 1'b1 || bus_resp !== 1'b0) begin
          fail($sformatf("HREADYOUT %b HRESP %b in fabric reset, expected 1 and 0", bus_readyout, bus_resp));
        end
        if (bus_irq !== 1'b0) begin
          fail("bus_irq high in fabric reset");
        end
      end else if (low_edges == 0) begin
        // two-cycle ERROR
        if (error_first_previous && !error_second) begin
          fail($sformatf("ERROR response not completed: HREADYOUT %b HRESP %b after the first cycle",
                         bus_readyout, bus_resp));
        end
        if (error_second && !error_first_previous) begin
          fail("single-cycle ERROR response");
        end
        if (error_first && error_first_previous) begin
          fail("ERROR first cycle repeated");
        end

        // waits and responses only in the slave's own data phase
        if (!own_data_phase && (bus_readyout !== 1'b1 || bus_resp !== 1'b0)) begin
          fail($sformatf("HREADYOUT %b HRESP %b outside a data phase of this slave", bus_readyout, bus_resp));
        end
      end

      // the core reset clears INT_ENABLE, which clears bus_irq a few cycles later
      if (core_rst_n === 1'b0 && $realtime - core_reset_fall > IRQ_CLEAR_NS && bus_irq !== 1'b0) begin
        fail("bus_irq high during a core reset");
      end
    end

    error_first_previous <= error_first && low_edges == 0;
    if (low_edges > 0) begin
      own_data_phase <= 0;
    end else if (bus_ready === 1'b1) begin
      own_data_phase <= (bus_sel === 1'b1 && bus_trans[1] === 1'b1);
    end
  end

endmodule
