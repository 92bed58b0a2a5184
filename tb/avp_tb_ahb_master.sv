// ---------------------------------------------------------------------------
// avp_tb_ahb_master.sv  AHB-Lite master for single transfers
// ---------------------------------------------------------------------------

module avp_tb_ahb_master (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;
  localparam int HUNG  = 3;

  localparam int WAIT_LIMIT = 64;
  localparam int CORE_LIMIT = 20;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  int errors = 0;
  bit busy = 0;
  int next_ticket = 0;
  int serving = 0;
  longint edges = 0;
  longint last_address_edge = 0;
  longint last_done_edge = 0;
  event address_taken;

  // A second slave on the same bus holds HREADY low during its own data phase.
  bit other_phase = 0;
  bit other_ready = 1;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  // Values as the next rising edge samples them. Reading the ports right
  // after an edge would race the slave's own flops.
  logic        seen_ready = '0;
  logic        seen_readyout = '0;
  logic        seen_resp = '0;
  logic [31:0] seen_rdata = '0;
  logic        seen_reset_n = '0;

  always @(negedge fabric_clk) begin
    seen_ready = ahb_hready;
    seen_readyout = ahb_hreadyout;
    seen_resp = ahb_hresp;
    seen_rdata = ahb_hrdata;
    seen_reset_n = fabric_rst_n;
  end

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  always @(posedge fabric_clk) begin
    edges <= edges + 1;
  end

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic bit core_register(logic [11:0] address);
    return address inside {12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h040, 12'h044, 12'h048, 12'h04c,
                           12'h050, [12'h080:12'h0a0]};
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns ERROR [ahb] %s", $realtime, text);
    end
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORT: return "reset";
      default: return "no end";
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Bus ownership between bench threads
  // -------------------------------------------------------------------------

  // Tickets keep the order of arrival, so a thread that posts back to back
  // cannot starve the others.
  task automatic lock();
    int ticket;
    ticket = next_ticket;
    next_ticket++;
    while (serving != ticket) begin
      @(posedge fabric_clk);
    end
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
    serving++;
  endtask

  // -------------------------------------------------------------------------
  // Transfers
  // -------------------------------------------------------------------------

  task automatic idle_bus();
    ahb_hsel <= 1'b1;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
  endtask

  // One single transfer. With now set, the address phase is driven from the
  // current edge; otherwise from the next one. Returns at the edge that ends
  // the data phase, or at the first edge that samples the fabric reset.
  task automatic serve_transfer(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                              output logic [31:0] rdata, output int response, input bit now = 0);
    int waits;
    if (!now) begin
      @(posedge fabric_clk);
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    rdata = '0;

    // address phase
    waits = 0;
    forever begin
      @(posedge fabric_clk);
      if (seen_reset_n !== 1'b1) begin
        idle_bus();
        response = ABORT;
        return;
      end
      if (seen_ready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("address phase to %h never taken, HREADY low", address));
        idle_bus();
        response = HUNG;
        return;
      end
    end
    last_address_edge = edges;
    -> address_taken;
    idle_bus();
    ahb_hwdata <= write ? wdata : $urandom;

    // data phase
    waits = 0;
    forever begin
      @(posedge fabric_clk);
      if (seen_reset_n !== 1'b1) begin
        response = ABORT;
        break;
      end
      if (seen_readyout === 1'b1) begin
        response = (seen_resp === 1'b1) ? ERROR : OKAY;
        rdata = seen_rdata;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("%s of %h still waiting after %0d cycles", access_name(write), address, waits));
        response = HUNG;
        break;
      end
    end
    last_done_edge = edges;

    // fabric registers and unmapped addresses take no wait state, core
    // registers end within 20 cycles of the address phase
    if (response == OKAY && size == 3'd2 && address[1:0] == 2'b00) begin
      if (!core_register(address) && waits != 0) begin
        fail($sformatf("%s of %h took %0d wait states, expected none", access_name(write), address, waits));
      end
      if (core_register(address) && waits + 1 > CORE_LIMIT) begin
        fail($sformatf("%s of %h ended %0d cycles after its address phase, limit %0d", access_name(write),
                       address, waits + 1, CORE_LIMIT));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Request server
  // -------------------------------------------------------------------------

  // Bench threads post one request at a time and wait for it to end. Serving
  // every kind from one loop keeps the bus tasks in one place.
  localparam int KIND_TRANSFER = 0;
  localparam int KIND_IDLE     = 1;
  localparam int KIND_PIPELINE = 2;
  localparam int KIND_BEHIND   = 3;
  localparam int KIND_IN_RESET = 4;
  localparam int KIND_RELEASE  = 5;
  localparam int KIND_CHECKED  = 6;
  localparam int KIND_EXPECT   = 7;
  localparam int KIND_RETRY    = 8;

  int          request_kind;
  bit          request_write;
  logic [11:0] request_address;
  logic [11:0] request_second;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  bit          request_now;
  int          request_count;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string       request_name;
  logic [31:0] reply_data;
  int          reply_response;
  int          reply_second;
  event        request_posted;
  event        request_served;

  initial begin
    forever begin
      @(request_posted);
      case (request_kind)
        KIND_TRANSFER: begin
          serve_transfer(request_write, request_address, request_size, request_data, reply_data, reply_response,
                         request_now);
        end
        KIND_IDLE: begin
          serve_idle_and_busy(request_count);
        end
        KIND_PIPELINE: begin
          serve_pipelined(request_address, request_data, request_second, reply_data, reply_response,
                          reply_second);
        end
        KIND_BEHIND: begin
          serve_behind_other(request_address, request_data, request_count, reply_response);
        end
        KIND_IN_RESET: begin
          serve_in_reset(request_write, request_address, request_data);
        end
        KIND_CHECKED: begin
          serve_transfer(request_write, request_address, 3'd2, request_data, reply_data, reply_response);
          if (reply_response != OKAY) begin
            fail($sformatf("%s of %h (data %h) ended %s, expected OKAY", access_name(request_write),
                           request_address, request_data, response_name(reply_response)));
          end
        end
        KIND_EXPECT: begin
          serve_transfer(1'b0, request_address, 3'd2, 32'h0, reply_data, reply_response);
          if (reply_response != OKAY) begin
            fail($sformatf("%s: read of %h ended %s", request_name, request_address, response_name(reply_response)));
          end else if ((reply_data & request_mask) !== (request_expected & request_mask)) begin
            fail($sformatf("%s at %h reads %h, expected %h (mask %h)", request_name, request_address, reply_data,
                           request_expected, request_mask));
          end
        end
        KIND_RETRY: begin
          serve_retry(request_write, request_address, request_data, request_count, reply_data, reply_second);
        end
        default: begin
          idle_bus();
        end
      endcase
      -> request_served;
    end
  end

  task automatic post(int kind);
    request_kind = kind;
    -> request_posted;
    @(request_served);
  endtask

  // A transfer by a thread that already holds the bus.
  task automatic issue(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                       output logic [31:0] rdata, output int response, input bit now = 0);
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = wdata;
    request_now = now;
    post(KIND_TRANSFER);
    rdata = reply_data;
    response = reply_response;
  endtask

  task automatic transfer(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                          output logic [31:0] rdata, output int response);
    lock();
    issue(write, address, size, wdata, rdata, response);
    unlock();
  endtask

  task automatic idle_and_busy(int cycles);
    lock();
    request_count = cycles;
    post(KIND_IDLE);
    unlock();
  endtask

  task automatic pipelined_write_read(logic [11:0] write_address, logic [31:0] data,
                                      logic [11:0] read_address, output logic [31:0] rdata,
                                      output int write_response, output int read_response);
    lock();
    request_address = write_address;
    request_data = data;
    request_second = read_address;
    post(KIND_PIPELINE);
    rdata = reply_data;
    write_response = reply_response;
    read_response = reply_second;
    unlock();
  endtask

  task automatic write_behind_other(logic [11:0] address, logic [31:0] data, int other_waits,
                                    output int response);
    lock();
    request_address = address;
    request_data = data;
    request_count = other_waits;
    post(KIND_BEHIND);
    response = reply_response;
    unlock();
  endtask

  // By a thread that holds the bus and the fabric reset.
  task automatic transfer_in_reset(bit write, logic [11:0] address, logic [31:0] data);
    request_write = write;
    request_address = address;
    request_data = data;
    post(KIND_IN_RESET);
  endtask

  task automatic release_bus();
    post(KIND_RELEASE);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    lock();
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    post(KIND_CHECKED);
    unlock();
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    lock();
    request_write = 1'b0;
    request_address = address;
    post(KIND_CHECKED);
    data = reply_data;
    unlock();
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string name,
                             logic [31:0] mask = 32'hffff_ffff);
    lock();
    request_address = address;
    request_expected = expected;
    request_mask = mask;
    request_name = name;
    post(KIND_EXPECT);
    unlock();
  endtask

  // Repeats a core register access that ends with ERROR while the core
  // domain leaves reset, for at most tries attempts.
  task automatic retry(bit write, logic [11:0] address, logic [31:0] wdata, int tries,
                       output logic [31:0] rdata, output int attempts);
    lock();
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_count = tries;
    post(KIND_RETRY);
    rdata = reply_data;
    attempts = reply_second;
    unlock();
  endtask

  task automatic serve_retry(bit write, logic [11:0] address, logic [31:0] wdata, int tries,
                             output logic [31:0] rdata, output int attempts);
    int response;
    attempts = 0;
    response = ERROR;
    while (response != OKAY && attempts < tries) begin
      serve_transfer(write, address, 3'd2, wdata, rdata, response);
      attempts++;
    end
    if (response != OKAY) begin
      fail($sformatf("%s of %h still ends %s after %0d attempts", access_name(write), address,
                     response_name(response), attempts));
    end
  endtask

  // -------------------------------------------------------------------------
  // Special cycles
  // -------------------------------------------------------------------------

  // BUSY and IDLE with HSEL high take a zero-wait OKAY; the port checker
  // watches the response.
  task automatic serve_idle_and_busy(int cycles);
    repeat (cycles) begin
      @(posedge fabric_clk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= $urandom_range(1) ? BUSY : IDLE;
      ahb_haddr <= 12'($urandom);
      ahb_hwrite <= $urandom_range(1);
    end
    @(posedge fabric_clk);
    idle_bus();
  endtask

  // Write then read with the read's address phase in the write's data phase.
  task automatic serve_pipelined(logic [11:0] write_address, logic [31:0] data,
                                 logic [11:0] read_address, output logic [31:0] rdata,
                                 output int write_response, output int read_response);
    int waits;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= NONSEQ;
    ahb_haddr <= write_address;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge fabric_clk);
    ahb_hwdata <= data;
    ahb_haddr <= read_address;
    ahb_hwrite <= 1'b0;
    waits = 0;
    forever begin
      @(posedge fabric_clk);
      if (seen_readyout === 1'b1) begin
        write_response = (seen_resp === 1'b1) ? ERROR : OKAY;
        break;
      end
      if (++waits > WAIT_LIMIT) begin
        write_response = HUNG;
        break;
      end
    end
    idle_bus();
    waits = 0;
    forever begin
      @(posedge fabric_clk);
      if (seen_readyout === 1'b1) begin
        read_response = (seen_resp === 1'b1) ? ERROR : OKAY;
        rdata = seen_rdata;
        break;
      end
      if (++waits > WAIT_LIMIT) begin
        read_response = HUNG;
        break;
      end
    end
  endtask

  // A transfer to another slave with wait states, during which this slave's
  // address phase is already presented and must be taken only with HREADY.
  task automatic serve_behind_other(logic [11:0] address, logic [31:0] data, int other_waits,
                                    output int response);
    int waits;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= NONSEQ;
    ahb_haddr <= 12'hffc;
    ahb_hwrite <= 1'b0;
    @(posedge fabric_clk);
    other_phase <= 1'b1;
    other_ready <= 1'b0;
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    ahb_htrans <= NONSEQ;
    repeat (other_waits) begin
      @(posedge fabric_clk);
    end
    other_ready <= 1'b1;
    @(posedge fabric_clk);
    other_phase <= 1'b0;
    idle_bus();
    ahb_hwdata <= data;
    waits = 0;
    forever begin
      @(posedge fabric_clk);
      if (seen_readyout === 1'b1) begin
        response = (seen_resp === 1'b1) ? ERROR : OKAY;
        break;
      end
      if (++waits > WAIT_LIMIT) begin
        response = HUNG;
        break;
      end
    end
  endtask

  // An address phase driven while the fabric reset is asserted; the slave must
  // take nothing.
  task automatic serve_in_reset(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge fabric_clk);
    ahb_hwdata <= data;
    idle_bus();
    @(posedge fabric_clk);
  endtask

endmodule
