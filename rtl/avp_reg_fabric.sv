// ---------------------------------------------------------------------------
// avp_reg_fabric.sv  AHB-Lite slave, fabric side of the registers
// ---------------------------------------------------------------------------

module avp_reg_fabric
  import avp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_rst,
  input  logic                      scan_en,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,

  // handshake to the core domain
  output logic                      request,
  input  logic                      ack,
  output logic [CORE_ADDR_BITS-1:0] cross_index,
  output logic                      cross_write,
  output logic [31:0]               cross_wdata,
  output logic [31:0]               match_code,
  output logic [31:0]               match_vendor,
  input  logic [31:0]               core_rdata,

  // interrupt
  input  logic                      irq_core,
  output logic                      irq
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_REQUEST,
    STATE_RELEASE,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t                    state;
  state_t                    state_next;

  // address phase
  logic                      transfer;
  logic                      size_ok;
  logic                      is_id;
  logic                      is_scratch;
  logic                      is_code;
  logic                      is_vendor;
  logic                      is_core;
  logic                      fabric_ok;
  logic [CORE_ADDR_BITS-1:0] phase_index;
  logic                      phase_write;

  // fabric registers
  logic                      write_scratch;
  logic                      write_code;
  logic                      write_vendor;
  logic [31:0]               scratch;
  logic [31:0]               scratch_now;
  logic [31:0]               code_now;
  logic [31:0]               vendor_now;
  logic [31:0]               fabric_rdata;
  logic                      code_clk;
  logic                      vendor_clk;

  // handshake
  logic                      ack_sync;
  logic                      cross_load;
  logic                      cross_clk;
  logic                      irq_sync;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // The response of a transfer's first data cycle comes from flops, so it is
  // decided from the address phase inputs within their input budget.
  assign transfer   = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok    = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign is_id      = (ahb_haddr[11:2] == ADDR_ID[11:2]);
  assign is_scratch = (ahb_haddr[11:2] == ADDR_SCRATCH[11:2]);
  assign is_code    = (ahb_haddr[11:2] == ADDR_MATCH_CODE[11:2]);
  assign is_vendor  = (ahb_haddr[11:2] == ADDR_MATCH_VENDOR[11:2]);

  always_comb begin
    case (ahb_haddr[11:2])
      ADDR_CONTROL[11:2],
      ADDR_STATUS[11:2],
      ADDR_TIMEOUT[11:2],
      ADDR_INT_STATUS[11:2],
      ADDR_INT_ENABLE[11:2],
      ADDR_MATCH_WRITE[11:2],
      ADDR_MATCH_SELECT[11:2],
      ADDR_MATCH_READ_CODE[11:2],
      ADDR_MATCH_READ_VENDOR[11:2],
      ADDR_MATCH_READ_CTRL[11:2],
      ADDR_MESSAGES[11:2],
      ADDR_MALFORMED[11:2],
      ADDR_REQUESTS[11:2],
      ADDR_ANSWERS[11:2],
      ADDR_PAIRED[11:2],
      ADDR_UNMATCHED[11:2],
      ADDR_EVICTED[11:2],
      ADDR_TIMEOUTS[11:2],
      ADDR_RECORDS[11:2]: is_core = 1'b1;
      default:            is_core = 1'b0;
    endcase
  end

  // Unmapped words are fabric words that read 0
  assign fabric_ok = transfer && size_ok && !is_core;

  always_ff @(posedge clk) begin
    if (transfer && is_core) begin
      phase_index <= ahb_haddr[7:2];
      phase_write <= ahb_hwrite;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE,
      STATE_ERROR_SECOND: begin
        state_next = STATE_IDLE;
        if (transfer && (!size_ok || (is_core && core_rst))) begin
          state_next = STATE_ERROR_FIRST;
        end
        else if (transfer && is_core) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_LOAD: begin
        if (core_rst) begin
          state_next = STATE_ERROR_FIRST;
        end
        else if (!ack_sync) begin
          state_next = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        if (core_rst) begin
          state_next = STATE_ERROR_FIRST;
        end
        else if (ack_sync) begin
          state_next = STATE_RELEASE;
        end
      end
      STATE_RELEASE: begin
        if (core_rst) begin
          state_next = STATE_ERROR_FIRST;
        end
        else if (!ack_sync) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
    else begin
      state         <= state_next;
      ahb_hreadyout <= (state_next == STATE_IDLE) || (state_next == STATE_ERROR_SECOND);
      ahb_hresp     <= (state_next == STATE_ERROR_FIRST) || (state_next == STATE_ERROR_SECOND);
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric registers
  // ---------------------------------------------------------------------------

  // Writes land at the end of their single data cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_scratch <= 1'b0;
      write_code    <= 1'b0;
      write_vendor  <= 1'b0;
    end
    else begin
      write_scratch <= fabric_ok && ahb_hwrite && is_scratch;
      write_code    <= fabric_ok && ahb_hwrite && is_code;
      write_vendor  <= fabric_ok && ahb_hwrite && is_vendor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end
    else if (write_scratch) begin
      scratch <= ahb_hwdata;
    end
  end

  // Staged match entry, held for the core while a MATCH_WRITE crosses
  avp_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (write_code),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk) begin
    match_code <= ahb_hwdata;
  end

  avp_clock_gate u_vendor_gate (
    .clk       (clk),
    .enable    (write_vendor),
    .scan_en   (scan_en),
    .gated_clk (vendor_clk)
  );

  always_ff @(posedge vendor_clk) begin
    match_vendor <= ahb_hwdata;
  end

  // A read right after a write to the same word sees the new value
  assign scratch_now = write_scratch ? ahb_hwdata : scratch;
  assign code_now    = write_code ? ahb_hwdata : match_code;
  assign vendor_now  = write_vendor ? ahb_hwdata : match_vendor;

  always_comb begin
    fabric_rdata = 32'd0;
    if (is_id) begin
      fabric_rdata = ID_VALUE;
    end
    if (is_scratch) begin
      fabric_rdata = scratch_now;
    end
    if (is_code) begin
      fabric_rdata = code_now;
    end
    if (is_vendor) begin
      fabric_rdata = vendor_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hrdata <= 32'd0;
    end
    else if (fabric_ok) begin
      ahb_hrdata <= fabric_rdata;
    end
    else if ((state == STATE_REQUEST) && ack_sync) begin
      ahb_hrdata <= core_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------

  avp_sync u_ack_sync (
    .clk      (clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // The crossing registers load only while request and the synchronised
  // acknowledge are both low, and hold until the core has let go.
  assign cross_load = (state == STATE_LOAD) && !ack_sync && !core_rst;

  avp_clock_gate u_cross_gate (
    .clk       (clk),
    .enable    (cross_load),
    .scan_en   (scan_en),
    .gated_clk (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_index <= phase_index;
    cross_write <= phase_write;
    cross_wdata <= ahb_hwdata;
  end

  // The core reset copy clears only the request, and the waiting transfer then
  // ends with ERROR through the state above.
  always_ff @(posedge clk) begin
    if (rst || core_rst) begin
      request <= 1'b0;
    end
    else if (cross_load) begin
      request <= 1'b1;
    end
    else if ((state == STATE_REQUEST) && ack_sync) begin
      request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  avp_sync u_irq_sync (
    .clk      (clk),
    .async_in (irq_core),
    .sync_out (irq_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end
    else begin
      irq <= irq_sync;
    end
  end

endmodule
