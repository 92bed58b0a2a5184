// ---------------------------------------------------------------------------
// avp_reg_core.sv  core registers, counters and interrupt
// ---------------------------------------------------------------------------

module avp_reg_core
  import avp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      fabric_rst,
  input  logic                      scan_en,

  // handshake from the fabric domain
  input  logic                      request,
  output logic                      ack,
  input  logic [CORE_ADDR_BITS-1:0] cross_index,
  input  logic                      cross_write,
  input  logic [31:0]               cross_wdata,
  output logic [31:0]               core_rdata,
  output logic                      irq_core,

  // configuration
  output logic                      cfg_scan_enable,
  output logic                      cfg_unmatched_drop,
  output logic [14:0]               cfg_timeout,
  output logic                      cfg_clear,

  // match table
  output logic                      match_we,
  output logic [5:0]                match_index,
  output logic [5:0]                match_ctrl,
  output logic [5:0]                match_rd_index,
  input  logic [31:0]               match_rd_code,
  input  logic [31:0]               match_rd_vendor,
  input  logic [5:0]                match_rd_ctrl,

  // status and events
  input  logic                      clear_busy,
  input  logic [7:0]                ing_level,
  input  logic                      ev_message,
  input  logic                      ev_malformed,
  input  logic                      ev_request,
  input  logic                      ev_answer,
  input  logic                      ev_paired,
  input  logic                      ev_unmatched,
  input  logic                      ev_evicted,
  input  logic                      ev_timeout,
  input  logic                      ev_record,
  input  logic                      ev_clear_done
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam int COUNTERS = 9;

  // handshake
  logic                      request_sync;
  logic                      action;
  logic                      write_action;
  logic [31:0]               read_value;
  logic                      rdata_clk;

  // registers
  logic                      counter_clear;
  logic [3:0]                int_status;
  logic [3:0]                int_enable;
  logic [3:0]                int_clear;
  logic [3:0]                int_set;

  // counters, in register order from MESSAGES
  logic [COUNTERS-1:0]       count_event;
  logic [15:0]               counter_low [COUNTERS];
  logic [15:0]               counter_high [COUNTERS];
  logic [COUNTERS-1:0]       low_full;
  logic                      clear_done_event;

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------

  avp_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The access is carried out in the cycle that raises ack. Either domain's
  // reset drops ack, and the fabric side only raises a new request once it
  // has seen ack low.
  assign action       = request_sync && !ack;
  assign write_action = action && cross_write;

  always_ff @(posedge clk) begin
    if (rst || fabric_rst) begin
      ack <= 1'b0;
    end
    else begin
      ack <= request_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_scan_enable    <= 1'b1;
      cfg_unmatched_drop <= 1'b0;
      cfg_clear          <= 1'b0;
      counter_clear   <= 1'b0;
    end
    else begin
      if (write_action && (cross_index == ADDR_CONTROL[7:2])) begin
        cfg_scan_enable    <= cross_wdata[0];
        cfg_unmatched_drop <= cross_wdata[3];
      end
      cfg_clear     <= write_action && (cross_index == ADDR_CONTROL[7:2]) && cross_wdata[1];
      counter_clear <= write_action && (cross_index == ADDR_CONTROL[7:2]) && cross_wdata[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_timeout <= TIMEOUT_RESET;
    end
    else if (write_action && (cross_index == ADDR_TIMEOUT[7:2])) begin
      cfg_timeout <= (cross_wdata > {17'd0, TIMEOUT_MAX}) ? TIMEOUT_MAX : cross_wdata[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      int_enable <= 4'd0;
    end
    else if (write_action && (cross_index == ADDR_INT_ENABLE[7:2])) begin
      int_enable <= cross_wdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_rd_index <= 6'd0;
    end
    else if (write_action && (cross_index == ADDR_MATCH_SELECT[7:2])) begin
      match_rd_index <= cross_wdata[5:0];
    end
  end

  // The entry fields stay in the crossing registers, which hold until ack
  // has been seen, so the pulse a cycle after the write still finds them.
  always_ff @(posedge clk) begin
    if (rst) begin
      match_we <= 1'b0;
    end
    else begin
      match_we <= write_action && (cross_index == ADDR_MATCH_WRITE[7:2]);
    end
  end

  assign match_index = cross_wdata[21:16];
  assign match_ctrl  = {cross_wdata[8:6], cross_wdata[2:0]};

  // ---------------------------------------------------------------------------
  // Events and counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      count_event      <= '0;
      clear_done_event <= 1'b0;
    end
    else begin
      count_event      <= {ev_record, ev_timeout, ev_evicted, ev_unmatched, ev_paired,
                           ev_answer, ev_request, ev_malformed, ev_message};
      clear_done_event <= ev_clear_done;
    end
  end

  // Each counter is split in halves with the low half's wrap known a cycle
  // ahead, so no 32-bit carry chain has to settle in one cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst || counter_clear) begin
        counter_low[i]  <= 16'd0;
        counter_high[i] <= 16'd0;
        low_full[i]     <= 1'b0;
      end
      else if (count_event[i]) begin
        counter_low[i] <= counter_low[i] + 16'd1;
        low_full[i]    <= (counter_low[i] == 16'hfffe);
        if (low_full[i]) begin
          counter_high[i] <= counter_high[i] + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  // An event wins over a clear in the same cycle
  assign int_set[INT_MALFORMED]  = count_event[1];
  assign int_set[INT_TIMEOUT]    = count_event[7];
  assign int_set[INT_EVICTED]    = count_event[6];
  assign int_set[INT_CLEAR_DONE] = clear_done_event;

  assign int_clear = (write_action && (cross_index == ADDR_INT_STATUS[7:2])) ? cross_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      int_status <= 4'd0;
      irq_core   <= 1'b0;
    end
    else begin
      int_status <= (int_status & ~int_clear) | int_set;
      irq_core   <= |(int_status & int_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  // MESSAGES sits on a multiple of 16 words, so the low index bits pick the
  // counter.
  always_comb begin
    read_value = 32'd0;
    case (cross_index)
      ADDR_CONTROL[7:2]:           read_value = {28'd0, cfg_unmatched_drop, 2'd0, cfg_scan_enable};
      ADDR_STATUS[7:2]:            read_value = {16'd0, ing_level, 7'd0, clear_busy};
      ADDR_TIMEOUT[7:2]:           read_value = {17'd0, cfg_timeout};
      ADDR_INT_STATUS[7:2]:        read_value = {28'd0, int_status};
      ADDR_INT_ENABLE[7:2]:        read_value = {28'd0, int_enable};
      ADDR_MATCH_SELECT[7:2]:      read_value = {26'd0, match_rd_index};
      ADDR_MATCH_READ_CODE[7:2]:   read_value = match_rd_code;
      ADDR_MATCH_READ_VENDOR[7:2]: read_value = match_rd_vendor;
      ADDR_MATCH_READ_CTRL[7:2]:   read_value = {23'd0, match_rd_ctrl[5:3], 3'd0, match_rd_ctrl[2:0]};
      ADDR_MESSAGES[7:2],
      ADDR_MALFORMED[7:2],
      ADDR_REQUESTS[7:2],
      ADDR_ANSWERS[7:2],
      ADDR_PAIRED[7:2],
      ADDR_UNMATCHED[7:2],
      ADDR_EVICTED[7:2],
      ADDR_TIMEOUTS[7:2],
      ADDR_RECORDS[7:2]:           read_value = {counter_high[cross_index[3:0]], counter_low[cross_index[3:0]]};
      default:                     read_value = 32'd0;
    endcase
  end

  // Read data is held for the fabric side from the access until the next one
  avp_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (action),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

endmodule
