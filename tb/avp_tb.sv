// ---------------------------------------------------------------------------
// avp_tb.sv  self-checking top-level bench of the AVP slice
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// The parts are named without their folder, so that a copy of the bench
// finds its own parts on its include path before those of the project's root.
`include "avp_tb_case.sv"
`include "avp_tb_ingress_driver.sv"
`include "avp_tb_record_monitor.sv"
`include "avp_tb_ahb_master.sv"
`include "avp_tb_port_checker.sv"

module avp_tb;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [11:0] ID                = 12'h000;
  localparam logic [11:0] SCRATCH           = 12'h004;
  localparam logic [11:0] MATCH_CODE        = 12'h010;
  localparam logic [11:0] MATCH_VENDOR      = 12'h014;
  localparam logic [11:0] CONTROL           = 12'h020;
  localparam logic [11:0] STATUS            = 12'h024;
  localparam logic [11:0] TIMEOUT           = 12'h028;
  localparam logic [11:0] INT_STATUS        = 12'h02c;
  localparam logic [11:0] INT_ENABLE        = 12'h030;
  localparam logic [11:0] MATCH_WRITE       = 12'h040;
  localparam logic [11:0] MATCH_SELECT      = 12'h044;
  localparam logic [11:0] MATCH_READ_CODE   = 12'h048;
  localparam logic [11:0] MATCH_READ_VENDOR = 12'h04c;
  localparam logic [11:0] MATCH_READ_CTRL   = 12'h050;
  localparam logic [11:0] MESSAGES          = 12'h080;
  localparam logic [11:0] MALFORMED         = 12'h084;
  localparam logic [11:0] REQUESTS          = 12'h088;
  localparam logic [11:0] ANSWERS           = 12'h08c;
  localparam logic [11:0] UNMATCHED         = 12'h094;
  localparam logic [11:0] RECORDS           = 12'h0a0;

  localparam logic [31:0] ID_VALUE      = 32'h4156_5031;
  localparam logic [31:0] TIMEOUT_RESET = 32'd4096;
  localparam logic [31:0] CLEAR_DONE    = 32'h8;
  localparam logic [31:0] CONTROL_READ  = 32'h9;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int MAX_MATCH_ENTRIES   = 48;
  localparam int WARMUP_CYCLES       = 2000;
  localparam int CARRY_MESSAGES      = 65_536 + 100;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HELD    = 3;
  localparam int READY_TRICKLE = 4;

  localparam int DROP_FULL_CYCLES    = 150;
  localparam int DROP_TRICKLE_WRITES = 12;

  localparam string RUN_NAMES [12] = '{"workload", "walker", "table", "collide", "backpressure", "malformed",
                                       "ahb", "match_update", "ageing", "reset_core", "reset_fabric",
                                       "reset_all"};

  localparam string COUNTER_NAMES [9] = '{"MESSAGES", "MALFORMED", "REQUESTS", "ANSWERS", "PAIRED",
                                          "UNMATCHED", "EVICTED", "TIMEOUTS", "RECORDS"};

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_start;
  logic         in_end;
  logic [4:0]   in_count;
  logic [31:0]  in_meta;
  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;
  logic [31:0]  timestamp = 32'h0;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // Inputs reach the DUT 50 ps after the bench drives them, so no edge can
  // see a value that the bench changes at that same edge.
  logic           dut_core_rst_n;
  logic           dut_fabric_rst_n;
  logic           dut_in_valid;
  logic [127:0]   dut_in_data;
  logic           dut_in_start;
  logic           dut_in_end;
  logic [4:0]     dut_in_count;
  logic [31:0]    dut_in_meta;
  logic           dut_rec_ready;
  logic [31:0]    dut_timestamp;
  logic           dut_ahb_hsel;
  logic [11:0]    dut_ahb_haddr;
  logic [1:0]     dut_ahb_htrans;
  logic           dut_ahb_hwrite;
  logic [2:0]     dut_ahb_hsize;
  logic [31:0]    dut_ahb_hwdata;
  logic           dut_ahb_hready;

  assign #0.05 dut_core_rst_n = core_rst_n;
  assign #0.05 dut_fabric_rst_n = fabric_rst_n;
  assign #0.05 dut_in_valid = in_valid;
  assign #0.05 dut_in_data = in_data;
  assign #0.05 dut_in_start = in_start;
  assign #0.05 dut_in_end = in_end;
  assign #0.05 dut_in_count = in_count;
  assign #0.05 dut_in_meta = in_meta;
  assign #0.05 dut_rec_ready = rec_ready;
  assign #0.05 dut_timestamp = timestamp;
  assign #0.05 dut_ahb_hsel = ahb_hsel;
  assign #0.05 dut_ahb_haddr = ahb_haddr;
  assign #0.05 dut_ahb_htrans = ahb_htrans;
  assign #0.05 dut_ahb_hwrite = ahb_hwrite;
  assign #0.05 dut_ahb_hsize = ahb_hsize;
  assign #0.05 dut_ahb_hwdata = ahb_hwdata;
  assign #0.05 dut_ahb_hready = ahb_hready;

  avp_slice dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (dut_core_rst_n),
    .fabric_rst_n  (dut_fabric_rst_n),
    .in_valid      (dut_in_valid),
    .in_ready      (in_ready),
    .in_data       (dut_in_data),
    .in_start      (dut_in_start),
    .in_end        (dut_in_end),
    .in_count      (dut_in_count),
    .in_meta       (dut_in_meta),
    .rec_valid     (rec_valid),
    .rec_ready     (dut_rec_ready),
    .rec_data      (rec_data),
    .timestamp     (dut_timestamp),
    .ahb_hsel      (dut_ahb_hsel),
    .ahb_haddr     (dut_ahb_haddr),
    .ahb_htrans    (dut_ahb_htrans),
    .ahb_hwrite    (dut_ahb_hwrite),
    .ahb_hsize     (dut_ahb_hsize),
    .ahb_hwdata    (dut_ahb_hwdata),
    .ahb_hready    (dut_ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Bench parts
  // -------------------------------------------------------------------------

  avp_tb_case u_case ();

  avp_tb_ingress_driver u_ingress (
    .core_clk (core_clk),
    .in_ready (in_ready),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_start (in_start),
    .in_end   (in_end),
    .in_count (in_count),
    .in_meta  (in_meta)
  );

  avp_tb_record_monitor u_records (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  avp_tb_ahb_master u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  avp_tb_port_checker u_checker (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------

  string test_name;
  string case_directory;
  int seed;
  real core_period;
  longint watchdog_cycles;

  int errors = 0;
  longint core_cycles = 0;
  int phase = 0;
  int messages_sent = 0;
  bit traffic_done = 0;
  bit tests_may_start = 0;
  longint traffic_base = 0;
  bit break_pending = 0;
  bit case_traffic_done = 0;
  bit toggles_done = 1;
  bit held_done = 1;
  bit held_blocked = 0;
  int records_held = 0;
  int run_index;

  // Fork branches raise a flag when they end, and the parent waits for the
  // flags instead of a join, which one Verilator option mis-compiles.
  bit branch_done [64];

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  initial begin
    realtime half;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.94;
    end
    half = core_period / 2.0;
    core_clk = 1'b0;
    forever begin
      #(half);
      core_clk = 1'b1;
      #(half);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts at an odd offset. Its phase against the core
  // clock then moves by 0.12 ns every fabric cycle.
  initial begin
    fabric_clk = 1'b0;
    #(0.373);
    forever begin
      #(1.0);
      fabric_clk = 1'b1;
      #(1.0);
      fabric_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // cycles that the source has waited behind a blocked record port
  int blocked_cycles = 0;

  always @(posedge core_clk) begin
    if (u_checker.core_valid === 1'b1 && u_checker.core_ready === 1'b0 && u_checker.core_rec_ready === 1'b0) begin
      blocked_cycles <= blocked_cycles + 1;
    end else begin
      blocked_cycles <= 0;
    end
  end

  // -------------------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------------------

  task automatic fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("%0.3f ns ERROR [%s] %s", $realtime, test_name, text);
    end
  endtask

  task automatic note(string text);
    $display("%0.3f ns note: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    return errors + u_case.errors + u_records.errors + u_ahb.errors + u_checker.errors + u_ingress.errors;
  endfunction

  task automatic finish_run();
    int total;
    u_checker.enabled = 0;
    total = total_errors();
    $display("run %s: %0d core cycles, %0d records, errors: bench %0d, case %0d, records %0d, ahb %0d,",
             test_name, core_cycles, u_records.received, errors, u_case.errors, u_records.errors, u_ahb.errors);
    $display("  ports %0d, ingress %0d", u_checker.errors, u_ingress.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1;
    while (core_cycles < watchdog_cycles) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
    finish_run();
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // The core reset pin is asynchronous, so it moves at a random point of the
  // core cycle; cycles counts the core edges that sample it low.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * real'($urandom_range(85, 15)) / 100.0);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release_after(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #(core_period * real'($urandom_range(85, 15)) / 100.0);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    core_reset_release_after(cycles);
  endtask

  // The fabric reset is released synchronously to fabric_clk.
  task automatic fabric_reset_pulse(int cycles);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    repeat (cycles) begin
      @(posedge fabric_clk);
    end
    fabric_rst_n <= 1'b1;
  endtask

  task automatic wait_core_ready(string when);
    int cycles;
    cycles = 0;
    while (u_checker.core_ready !== 1'b1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("in_ready still low %0d cycles %s", cycles, when));
        return;
      end
    end
  endtask

  task automatic initial_reset();
    u_records.set_mode(READY_ALWAYS);
    timestamp = u_case.phase_timestamp(0);
    branch_done[0] = 0;
    branch_done[1] = 0;
    fork
      begin
        core_reset_release_after(CORE_RESET_CYCLES + 4);
        branch_done[0] = 1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES + 2) begin
          @(posedge fabric_clk);
        end
        fabric_rst_n <= 1'b1;
        branch_done[1] = 1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
    wait_core_ready("after the first reset");
  endtask

  // -------------------------------------------------------------------------
  // Register helpers
  // -------------------------------------------------------------------------

  task automatic apply_config();
    for (int i = 0; i < u_case.config_count; i++) begin
      u_ahb.write(u_case.config_writes[i][43:32], u_case.config_writes[i][31:0]);
    end
  endtask

  task automatic read_core(logic [11:0] address, output logic [31:0] data);
    int attempts;
    u_ahb.retry(1'b0, address, 32'h0, 40, data, attempts);
  endtask

  task automatic write_core(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int attempts;
    u_ahb.retry(1'b1, address, data, 40, unused, attempts);
  endtask

  // The three writes of an entry hold the bus, so that no other thread
  // moves the staging registers in between.
  task automatic write_entry(int index, logic [31:0] code, logic [31:0] vendor, logic [5:0] control);
    write_group(MATCH_CODE, code, MATCH_VENDOR, vendor, MATCH_WRITE,
                {10'h0, 6'(index), 7'h0, control[5:3], 3'h0, control[2:0]});
  endtask

  task automatic write_group(logic [11:0] address_0, logic [31:0] data_0, logic [11:0] address_1,
                             logic [31:0] data_1, logic [11:0] address_2, logic [31:0] data_2);
    logic [31:0] unused;
    int response [3];
    u_ahb.lock();
    u_ahb.issue(1'b1, address_0, 3'd2, data_0, unused, response[0]);
    u_ahb.issue(1'b1, address_1, 3'd2, data_1, unused, response[1]);
    u_ahb.issue(1'b1, address_2, 3'd2, data_2, unused, response[2]);
    u_ahb.unlock();
    if (response[0] != OKAY || response[1] != OKAY || response[2] != OKAY) begin
      fail($sformatf("match entry write %h %h %h ended %0d %0d %0d", data_0, data_1, data_2, response[0],
                     response[1], response[2]));
    end
  endtask

  task automatic read_entry(int index, output logic [31:0] code, output logic [31:0] vendor,
                            output logic [31:0] control);
    u_ahb.write(MATCH_SELECT, 32'(index));
    u_ahb.read(MATCH_READ_CODE, code);
    u_ahb.read(MATCH_READ_VENDOR, vendor);
    u_ahb.read(MATCH_READ_CTRL, control);
  endtask

  function automatic logic [31:0] entry_control_word(logic [5:0] control);
    return {23'h0, control[5:3], 3'h0, control[2:0]};
  endfunction

  task automatic read_counters(output logic [31:0] values [9]);
    for (int i = 0; i < 9; i++) begin
      read_core(MESSAGES + 12'(4 * i), values[i]);
    end
  endtask

  task automatic check_counters(string when);
    logic [31:0] values [9];
    read_counters(values);
    for (int i = 0; i < 9; i++) begin
      if (values[i] !== u_case.counters[i]) begin
        fail($sformatf("%s counter %s reads %0d, the case expects %0d", when, COUNTER_NAMES[i], values[i],
                       u_case.counters[i]));
      end
    end
    if (values[0] !== values[2] + values[3]) begin
      fail($sformatf("%s MESSAGES %0d differs from REQUESTS %0d plus ANSWERS %0d", when, values[0], values[2],
                     values[3]));
    end
    check_record_identity(when, values);
  endtask

  // RECORDS counts the records taken since the counters were cleared, and
  // UNMATCHED counts the kept misses among them and the dropped ones. After
  // a clear on a full FIFO, RECORDS also counts the records held at the clear.
  task automatic check_record_identity(string when, logic [31:0] values [9]);
    logic [31:0] kept;
    kept = 32'(u_records.unmatched_counted());
    if (values[8] !== values[4] + kept + values[6] + values[7] + 32'(records_held)) begin
      fail($sformatf("%s RECORDS %0d differs from PAIRED %0d, EVICTED %0d, TIMEOUTS %0d and %0d UNMATCHED records%s",
                     when, values[8], values[4], values[6], values[7], kept,
                     (records_held != 0) ? $sformatf(", with %0d held at the clear", records_held) : ""));
    end
    if (values[5] < kept || (!u_case.has_phase_writes() && values[5] !== kept)) begin
      fail($sformatf("%s UNMATCHED reads %0d with %0d UNMATCHED records taken", when, values[5], kept));
    end
    if (values[8] !== 32'(u_records.counted())) begin
      fail($sformatf("%s RECORDS reads %0d, %0d records were taken", when, values[8], u_records.counted()));
    end
  endtask

  // At the end of phase p, every counter against the model since its last
  // clear; RECORDS only when no mid-traffic write could drop a miss.
  task automatic check_phase_counters(int p);
    logic [31:0] values [9];
    bit exact;
    read_counters(values);
    exact = !(u_case.toggle_phase >= u_case.counted_from(p) && u_case.toggle_phase <= p);
    for (int i = 0; i < 9; i++) begin
      if ((i < 8 || exact) && values[i] !== u_case.model_counter(p, i) + ((i == 8) ? 32'(records_held) : 32'h0)) begin
        fail($sformatf("phase %0d end: counter %s reads %0d, the model counts %0d%s", p, COUNTER_NAMES[i], values[i],
                       u_case.model_counter(p, i),
                       (i == 8 && records_held != 0) ? $sformatf(" and %0d held at the clear", records_held) : ""));
      end
    end
    check_record_identity($sformatf("phase %0d end:", p), values);
  endtask

  task automatic check_fabric_reset_values(string when);
    u_ahb.expect_read(ID, ID_VALUE, {"ID ", when});
    u_ahb.expect_read(SCRATCH, 32'h0, {"SCRATCH ", when});
  endtask

  // Every core register at its reset value; malformed counts the messages
  // that the bench dropped on purpose since the reset.
  task automatic check_core_reset_values(string when, int entries, int malformed = 0);
    logic [31:0] data;
    logic [31:0] values [9];
    read_core(CONTROL, data);
    if (data !== 32'h1) begin
      fail($sformatf("CONTROL %s reads %h, expected 00000001", when, data));
    end
    u_ahb.expect_read(STATUS, 32'h0, {"STATUS ", when}, 32'h0000_ff01);
    u_ahb.expect_read(TIMEOUT, TIMEOUT_RESET, {"TIMEOUT ", when});
    u_ahb.expect_read(INT_STATUS, CLEAR_DONE | (malformed > 0 ? 32'h1 : 32'h0), {"INT_STATUS ", when});
    u_ahb.expect_read(INT_ENABLE, 32'h0, {"INT_ENABLE ", when});
    u_ahb.expect_read(MATCH_WRITE, 32'h0, {"MATCH_WRITE ", when});
    u_ahb.expect_read(MATCH_SELECT, 32'h0, {"MATCH_SELECT ", when});
    for (int i = 0; i < entries; i++) begin
      u_ahb.write(MATCH_SELECT, 32'(i));
      u_ahb.expect_read(MATCH_READ_CTRL, 32'h0, $sformatf("match entry %0d valid bit %s", i, when), 32'h100);
    end
    if (entries > 0) begin
      u_ahb.write(MATCH_SELECT, 32'h0);
    end
    read_counters(values);
    for (int i = 0; i < 9; i++) begin
      if (values[i] !== ((i == 1) ? 32'(malformed) : 32'h0)) begin
        fail($sformatf("counter %s %s reads %0d after reset", COUNTER_NAMES[i], when, values[i]));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Traffic
  // -------------------------------------------------------------------------

  task automatic set_phase(int index);
    phase = index;
    @(posedge core_clk);
    timestamp <= u_case.phase_timestamp(index);
  endtask

  task automatic settle(int index);
    repeat (u_case.phase_settle(index)) begin
      @(posedge core_clk);
    end
  endtask

  // Waits until every message handed over has been walked and has had its
  // table operation, then until the record port has been empty for a while.
  task automatic wait_dut_idle(string when);
    logic [11:0] addresses [4];
    logic [31:0] values [4];
    int response;
    bit complete;
    int polls;
    int quiet;
    addresses = '{MESSAGES, MALFORMED, REQUESTS, ANSWERS};
    polls = 0;
    forever begin
      complete = 1;
      for (int i = 0; i < 4; i++) begin
        if (u_ingress.abort) begin
          return;
        end
        u_ahb.transfer(1'b0, addresses[i], 3'd2, 32'h0, values[i], response);
        if (response != OKAY) begin
          complete = 0;
        end
      end
      if (complete && values[0] + values[1] == 32'(messages_sent) && values[2] + values[3] == values[0]) begin
        break;
      end
      polls++;
      if (polls > 300) begin
        fail($sformatf("%s: %0d messages sent, counters show %0d good, %0d malformed, %0d operations",
                       when, messages_sent, values[0], values[1], values[2] + values[3]));
        return;
      end
      repeat (32) begin
        @(posedge core_clk);
      end
    end
    quiet = 0;
    polls = 0;
    while (quiet < 64) begin
      @(posedge core_clk);
      quiet = (u_checker.core_rec_valid === 1'b1) ? 0 : quiet + 1;
      if (++polls > 200000) begin
        fail($sformatf("%s: record port never empty", when));
        return;
      end
      if (u_ingress.abort) begin
        return;
      end
    end
  endtask

  // Every record of the earlier phases has been received.
  task automatic wait_phase_records(int count);
    int cycles;
    cycles = 0;
    while (u_records.received_since_clear < count && !u_ingress.abort) begin
      @(posedge core_clk);
      if (++cycles > 100000) begin
        fail($sformatf("phase %0d end: %0d of %0d records received", phase, u_records.received_since_clear, count));
        u_records.report_missing();
        return;
      end
    end
  endtask

  // Drives beats first to last. Extra gaps come from style: 0 the case's
  // gaps, 1 the case's gaps plus random ones.
  task automatic run_traffic(int first, int last, int style, output bit completed);
    bit taken;
    int gap;
    completed = 0;
    @(posedge core_clk);
    traffic_base = u_ingress.accepted - longint'(first);
    for (int i = first; i <= last; i++) begin
      if (u_ingress.abort) begin
        return;
      end
      if (u_case.phase_break(i)) begin
        u_ingress.idle(0);
        if (u_case.has_phase_writes()) begin
          break_pending = 1;
          if (phase + 1 < u_case.phase_count) begin
            if (phase + 1 == u_case.held_phase) begin
              held_break(phase + 1);
            end else begin
              finish_phase(int'(u_case.phase_records[phase + 1]));
              write_at_break(phase + 1);
            end
          end
          break_pending = 0;
        end else if (u_case.has_phase_records && u_records.checking && phase + 1 < u_case.phase_count) begin
          wait_phase_records(int'(u_case.phase_records[phase + 1]));
        end
        if (phase + 1 != u_case.held_phase) begin
          wait_dut_idle($sformatf("phase %0d end", phase));
        end
        if (phase + 2 == u_case.held_phase) begin
          u_records.set_mode(READY_HELD, 1'b0);
        end
        if (phase + 1 >= u_case.phase_count) begin
          fail($sformatf("beat %0d breaks to phase %0d, the case has %0d phases", i, phase + 1,
                         u_case.phase_count));
        end else begin
          set_phase(phase + 1);
          settle(phase);
        end
      end
      gap = u_case.idle_before(i);
      if (style == 1 && $urandom_range(99) < 30) begin
        gap += $urandom_range(6);
      end
      if (gap > 0) begin
        u_ingress.idle(gap);
      end
      if (u_ingress.abort) begin
        return;
      end
      u_ingress.offer(u_case.beats[i][167:0], taken);
      if (!taken) begin
        return;
      end
      note_stretch_beat(i);
      if (u_case.beats[i][166]) begin
        messages_sent++;
      end
    end
    u_ingress.idle(0);
    completed = 1;
  endtask

  // A dropped miss leaves no record to wait for, so the end of a phase waits
  // for UNMATCHED to reach the model's count, then for the slice to go idle.
  task automatic wait_unmatched(logic [31:0] count, string when);
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      read_core(UNMATCHED, value);
      if (value === count || value > count || u_ingress.abort) begin
        break;
      end
      if (++polls > 2000) begin
        break;
      end
      repeat (32) begin
        @(posedge core_clk);
      end
    end
    if (value !== count) begin
      fail($sformatf("%s: UNMATCHED reads %0d, the model counts %0d", when, value, count));
    end
  endtask

  // Ends the current phase of a case with phase writes: every record below
  // line count has come, and the misses that did not come were dropped.
  task automatic finish_phase(int count);
    int cycles;
    string when;
    when = $sformatf("phase %0d end", phase);
    if (phase == u_case.toggle_phase) begin
      wait (toggles_done);
    end
    if (phase == u_case.held_phase) begin
      wait (held_done);
      if (!held_blocked) begin
        fail($sformatf("%s: the source never waited behind the full FIFO after the held write", when));
      end
    end
    wait_unmatched(u_case.model_counter(phase, 5), when);
    wait_dut_idle(when);
    cycles = 0;
    while (!u_records.settled(count) && cycles < 4000) begin
      repeat (16) begin
        @(posedge core_clk);
      end
      cycles += 16;
    end
    if (!u_records.settled(count)) begin
      u_records.report_missing();
      fail($sformatf("%s: records of the phase missing", when));
    end
    u_records.close_optional(count);
    if (phase == u_case.toggle_phase) begin
      $display("toggles: %0d misses kept, %0d dropped", u_records.kept, u_records.dropped);
      if (u_records.kept == 0 || u_records.dropped == 0) begin
        fail("toggles: the writes in mid-traffic did not divide the misses");
      end
    end
    check_phase_counters(phase);
  endtask

  task automatic write_at_break(int p);
    logic [31:0] data;
    for (int i = 0; i < u_case.phase_write_count; i++) begin
      if (u_case.break_write(i, p)) begin
        data = u_case.phase_writes[i][31:0];
        write_core(u_case.phase_writes[i][43:32], data);
        if (u_case.phase_writes[i][43:32] == CONTROL) begin
          u_ahb.expect_read(CONTROL, data & CONTROL_READ, $sformatf("CONTROL written %h at the break into phase %0d",
                                                                     data, p));
          if (data[2]) begin
            u_records.count_from_here();
            records_held = 0;
            messages_sent = 0;
          end
        end
      end
    end
  endtask

  // The record port has been held at 0 since the break into phase p - 1,
  // whose last answer made the record that filled the FIFO and the output
  // buffer. The table then starts nothing, and the write lands on that
  // state (review case E-5). The port stays held into phase p until the
  // source waits behind the full FIFO, so the first operations after the
  // write start as room returns.
  task automatic held_break(int p);
    logic [31:0] values [9];
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] operations;
    int first;
    int held;
    int polls;
    string when;
    when = $sformatf("held write at the break into phase %0d", p);
    first = int'(u_case.phase_records[p - 1]);
    held = int'(u_case.phase_records[p]) - first;
    operations = u_case.model_counter(p - 1, 2) + u_case.model_counter(p - 1, 3);

    // every operation of the held phase has run
    polls = 0;
    do begin
      repeat (32) begin
        @(posedge core_clk);
      end
      read_counters(values);
      polls++;
    end while ((values[2] + values[3] !== operations || values[0] + values[1] !== 32'(messages_sent)) && polls < 100
               && !u_ingress.abort);
    repeat (64) begin
      @(posedge core_clk);
    end
    read_counters(values);
    if (u_records.next_line() != first || !u_records.settled(first) || u_checker.core_rec_valid !== 1'b1) begin
      fail($sformatf("%s: next record line %0d, the held phase starts at %0d, rec_valid %b", when,
                     u_records.next_line(), first, u_checker.core_rec_valid));
    end
    for (int i = 0; i < 9; i++) begin
      expected = u_case.model_counter(p - 1, i) + ((i == 8) ? 32'(records_held - held) : 32'h0);
      if (values[i] !== expected) begin
        fail($sformatf("%s: before the write, counter %s reads %0d, expected %0d", when, COUNTER_NAMES[i], values[i],
                       expected));
      end
    end

    for (int i = 0; i < u_case.phase_write_count; i++) begin
      if (u_case.held_write(i, p)) begin
        data = u_case.phase_writes[i][31:0];
        write_core(u_case.phase_writes[i][43:32], data);
        if (u_case.phase_writes[i][43:32] == CONTROL) begin
          u_ahb.expect_read(CONTROL, data & CONTROL_READ, $sformatf("%s: CONTROL written %h", when, data));
          if (data[2]) begin
            read_counters(values);
            for (int j = 0; j < 9; j++) begin
              if (values[j] !== 32'h0) begin
                fail($sformatf("%s: counter %s reads %0d after COUNTER_CLEAR", when, COUNTER_NAMES[j], values[j]));
              end
            end
            u_records.count_from_here(u_records.status_lines(first, first + held, 3'd5));
            records_held = held;
            messages_sent = 0;
          end
        end
      end
    end
    $display("%0.3f ns %s: %0d records held, %0d of them UNMATCHED", $realtime, when, held,
             u_records.status_lines(first, first + held, 3'd5));

    held_done = 0;
    held_blocked = 0;
    fork
      begin
        wait (phase == u_case.held_phase || case_traffic_done);
        while (phase == u_case.held_phase && blocked_cycles < DROP_FULL_CYCLES && !break_pending && !case_traffic_done
               && !u_ingress.abort) begin
          @(posedge core_clk);
        end
        held_blocked = (blocked_cycles >= DROP_FULL_CYCLES);
        if (held_blocked) begin
          $display("%0.3f ns held write: source blocked behind the full FIFO, record port released", $realtime);
        end
        u_records.set_mode(READY_ALWAYS);
        held_done = 1;
      end
    join_none
  endtask

  // In the toggle phase UNMATCHED_DROP changes under traffic: first with the
  // record port held until the source waits behind a full FIFO, then with
  // the port trickling so the FIFO stays nearly full, then freely.
  task automatic toggle_unmatched_drop();
    logic [31:0] unused;
    logic [31:0] data;
    int response;
    int writes;
    int stage;
    int stage_writes;
    longint stage_start;
    wait (phase == u_case.toggle_phase || case_traffic_done);
    if (case_traffic_done) begin
      toggles_done = 1;
      return;
    end
    data = u_case.toggle_data;
    u_records.drop_start(!data[3]);
    u_records.set_mode(READY_HELD, 1'b0);
    writes = 0;
    stage = 0;
    stage_writes = 0;
    stage_start = core_cycles;
    while (phase == u_case.toggle_phase && !break_pending && !case_traffic_done && !u_ingress.abort) begin
      repeat ($urandom_range(24)) begin
        @(posedge core_clk);
      end
      u_ahb.lock();
      u_records.drop_issue(data[3]);
      u_ahb.issue(1'b1, CONTROL, 3'd2, data, unused, response);
      u_ahb.unlock();
      u_records.drop_ended(u_ingress.accepted - traffic_base);
      if (response != OKAY) begin
        fail($sformatf("CONTROL write %h in mid-traffic ended %s", data, u_ahb.response_name(response)));
      end
      data[3] = !data[3];
      writes++;
      stage_writes++;
      if (stage == 0 && blocked_cycles >= DROP_FULL_CYCLES) begin
        $display("%0.3f ns toggles: source blocked behind a full FIFO after %0d writes", $realtime, stage_writes);
        u_records.set_mode(READY_TRICKLE);
        stage = 1;
        stage_writes = 0;
      end else if (stage == 0 && core_cycles - stage_start > 20000) begin
        fail("toggles: the record FIFO never filled with the record port held");
        u_records.set_mode(READY_ALWAYS);
        stage = 2;
      end else if (stage == 1 && stage_writes >= DROP_TRICKLE_WRITES) begin
        u_records.set_mode(READY_ALWAYS);
        stage = 2;
        stage_writes = 0;
      end
    end
    u_records.set_mode(READY_ALWAYS);
    $display("toggles: %0d CONTROL writes in phase %0d, ending at stage %0d", writes, u_case.toggle_phase, stage);
    if (stage < 2) begin
      fail($sformatf("toggles: the phase ended at stage %0d of 2", stage));
    end
    toggles_done = 1;
  endtask

  // Waits for every expected record, reports what is missing once the slice
  // has gone idle without it, and then watches for extra records.
  task automatic wait_records(string when);
    longint start;
    start = core_cycles;
    while (!u_records.complete()) begin
      repeat (64) begin
        @(posedge core_clk);
      end
      if (core_cycles - u_records.last_record_cycle > 20000 && core_cycles - start > 20000) begin
        u_records.report_missing();
        fail($sformatf("%s: records missing after 20000 quiet cycles", when));
        return;
      end
    end
    repeat (500) begin
      @(posedge core_clk);
    end
  endtask

  // One pass of the case from the current state: configuration, phase 0,
  // traffic, records and counters.
  task automatic run_case(string when, int style = 0);
    bit completed;
    u_records.restart();
    messages_sent = 0;
    case_traffic_done = 0;
    toggles_done = (u_case.toggle_phase < 0);
    held_done = 1;
    records_held = 0;
    set_phase(0);
    apply_config();
    settle(0);
    branch_done[34] = 0;
    branch_done[35] = 0;
    fork
      begin
        run_traffic(0, u_case.beat_count - 1, style, completed);
        case_traffic_done = 1;
        branch_done[34] = 1;
      end
      begin
        if (u_case.toggle_phase >= 0) begin
          toggle_unmatched_drop();
        end
        branch_done[35] = 1;
      end
    join_none
    wait (branch_done[34] && branch_done[35]);
    if (!completed) begin
      fail($sformatf("%s: traffic did not complete", when));
    end
    if (u_case.has_phase_writes()) begin
      finish_phase(u_case.record_count);
    end
    wait_records(when);
    check_counters(when);
  endtask

  // -------------------------------------------------------------------------
  // Messages made by the bench
  // -------------------------------------------------------------------------

  // A Diameter header with version 2, which the slice must drop as malformed.
  function automatic logic [167:0] bad_version_beat(int index);
    logic [127:0] data;
    data = '0;
    if (index == 0) begin
      data[7:0] = 8'd2;
      data[31:24] = 8'd32;
      data[39:32] = 8'h80;
      return {1'b1, 1'b0, 1'b0, 5'd16, 32'h0000_0005, data};
    end
    return {1'b0, 1'b1, 1'b0, 5'd16, 32'h0000_0005, data};
  endfunction

  // -------------------------------------------------------------------------
  // Figures
  // -------------------------------------------------------------------------

  // The ingress and table figures are taken over a window after a warm-up
  // of WARMUP_CYCLES cycles with in_valid high.
  //   ingress_beat_rate_pct: 100 times the beats taken over the cycles with
  //     in_valid high, from the warm-up to the last beat. Idle gaps of the
  //     case and phase waits have in_valid low and are not counted.
  //   table_op_interval_cycles: core cycles of the window over the table
  //     operations in it (REQUESTS plus ANSWERS at both ends).
  //   walker_header_rate_pct: 100 times the headers of whole repeats of the
  //     case's header-bound stretch over the cycles between the edges that
  //     take the last beats of the repeats at both ends. A repeat counts only
  //     when its last beat waited for in_ready. With the ingress buffer full
  //     a beat is taken only for one that the walker has passed, so identical
  //     repeats are taken at the walker's period.
  longint window_offered [2];
  longint window_accepted [2];
  longint window_cycle [2];
  logic [31:0] window_operations [2];

  task automatic snapshot(int index);
    logic [31:0] requests;
    logic [31:0] answers;
    read_core(REQUESTS, requests);
    read_core(ANSWERS, answers);
    window_cycle[index] = core_cycles;
    window_offered[index] = u_ingress.offered;
    window_accepted[index] = u_ingress.accepted;
    window_operations[index] = requests + answers;
  endtask

  task automatic open_window();
    longint base;
    base = u_ingress.offered;
    while (u_ingress.offered - base < WARMUP_CYCLES && !traffic_done) begin
      @(posedge core_clk);
    end
    snapshot(0);
  endtask

  function automatic real beat_rate();
    longint offered;
    offered = window_offered[1] - window_offered[0];
    if (offered <= 0) begin
      return 0.0;
    end
    return 100.0 * real'(window_accepted[1] - window_accepted[0]) / real'(offered);
  endfunction

  // Edge that took the last beat of each repeat of each stretch, and whether
  // in_ready had refused it first
  localparam int MIN_MEASURED_REPEATS = 8;

  // Cycles that a cut message costs beyond its headers
  localparam int CUT_CYCLES = 3;

  longint repeat_cycle [u_case.MAX_STRETCHES][u_case.MAX_REPEATS];
  bit repeat_full [u_case.MAX_STRETCHES][u_case.MAX_REPEATS];
  bit repeat_seen [u_case.MAX_STRETCHES][u_case.MAX_REPEATS];

  task automatic note_stretch_beat(int index);
    int offset;
    int number;
    for (int s = 0; s < u_case.stretch_count; s++) begin
      offset = index - u_case.stretch_first[s] + 1;
      if (offset > 0 && offset % u_case.stretch_beats[s] == 0) begin
        number = offset / u_case.stretch_beats[s] - 1;
        if (number < u_case.stretch_repeats[s]) begin
          repeat_cycle[s][number] = u_ingress.cycle;
          repeat_full[s][number] = (u_ingress.last_waits > 0);
          repeat_seen[s][number] = 1;
        end
      end
    end
  endtask

  // Repeats of stretch s from the first to the last whose last beat waited
  // for in_ready, and their shortest and longest periods
  task automatic measure_stretch(int s, string name, output int first, output int last, output longint shortest,
                                 output longint longest, output bit measured);
    longint cycles;
    measured = 0;
    first = -1;
    last = -1;
    for (int r = 0; r < u_case.stretch_repeats[s]; r++) begin
      if (!repeat_seen[s][r]) begin
        fail($sformatf("repeat %0d of the %s was not taken", r, name));
        return;
      end
      if (repeat_full[s][r]) begin
        if (first < 0) begin
          first = r;
        end
        last = r;
      end
    end
    if (first < 0 || last - first < MIN_MEASURED_REPEATS) begin
      fail($sformatf("%s: the ingress buffer was full at the end of repeats %0d to %0d only, %0d needed",
                     name, first, last, MIN_MEASURED_REPEATS + 1));
      return;
    end
    shortest = repeat_cycle[s][first + 1] - repeat_cycle[s][first];
    longest = shortest;
    for (int r = first + 1; r <= last; r++) begin
      if (!repeat_full[s][r]) begin
        fail($sformatf("%s: the ingress buffer was not full at the end of repeat %0d", name, r));
      end
      cycles = repeat_cycle[s][r] - repeat_cycle[s][r - 1];
      shortest = (cycles < shortest) ? cycles : shortest;
      longest = (cycles > longest) ? cycles : longest;
    end
    measured = 1;
  endtask

  task automatic walker_figure();
    int headers;
    int cuts;
    int first;
    int last;
    longint cycles;
    longint shortest;
    longint longest;
    bit measured;
    if (u_case.stretch_count < 1) begin
      fail("the walker case has no header-bound stretch");
      return;
    end
    headers = u_case.stretch_headers(0, cuts);
    if (headers <= 0 || cuts != 0) begin
      fail("the repeats of the stretch differ in beats, messages or headers");
      return;
    end
    measure_stretch(0, "walker stretch", first, last, shortest, longest, measured);
    if (!measured) begin
      return;
    end
    cycles = repeat_cycle[0][last] - repeat_cycle[0][first];
    $display("walker stretch: repeats %0d to %0d of %0d, %0d beats and %0d headers a repeat, %0d to %0d cycles a repeat",
             first, last, u_case.stretch_repeats[0], u_case.stretch_beats[0], headers, shortest, longest);
    $display("walker stretch: %0d headers in %0d cycles", (last - first) * headers, cycles);
    $display("FIGURE walker_header_rate_pct %0.2f", 100.0 * real'((last - first) * headers) / real'(cycles));
  endtask

  // Every repeat of the cut stretch must take exactly its headers plus
  // CUT_CYCLES for each cut message, neither fewer nor more.
  task automatic cut_stretch_check();
    int headers;
    int cuts;
    int first;
    int last;
    int expected;
    longint shortest;
    longint longest;
    bit measured;
    if (u_case.stretch_count < 2) begin
      fail("the walker case has no stretch of cut messages");
      return;
    end
    headers = u_case.stretch_headers(1, cuts);
    if (headers <= 0 || cuts == 0) begin
      fail("the repeats of the cut stretch differ, or hold a malformed message that is not cut");
      return;
    end
    measure_stretch(1, "cut stretch", first, last, shortest, longest, measured);
    if (!measured) begin
      return;
    end
    expected = headers + CUT_CYCLES * cuts;
    $display("cut stretch: repeats %0d to %0d of %0d, %0d beats, %0d headers and %0d cut messages a repeat, %0d to %0d cycles a repeat, %0d expected",
             first, last, u_case.stretch_repeats[1], u_case.stretch_beats[1], headers, cuts, shortest, longest,
             expected);
    if (shortest != expected || longest != expected) begin
      fail($sformatf("cut stretch: repeats take %0d to %0d cycles, the walker must take %0d", shortest, longest,
                     expected));
    end
  endtask

  task automatic run_measured(int kind);
    bit completed;
    u_records.restart();
    messages_sent = 0;
    traffic_done = 0;
    set_phase(0);
    apply_config();
    settle(0);
    branch_done[2] = 0;
    branch_done[3] = 0;
    fork
      begin
        run_traffic(0, u_case.beat_count - 1, 0, completed);
        traffic_done = 1;
        branch_done[2] = 1;
      end
      begin
        // register reads would share the stretch with the walker
        if (kind != 1) begin
          open_window();
        end
        branch_done[3] = 1;
      end
    join_none
    wait (branch_done[2] && branch_done[3]);
    if (!completed) begin
      fail("traffic did not complete");
    end

    case (kind)
      0: begin
        snapshot(1);
        if (window_offered[1] - window_offered[0] < WARMUP_CYCLES) begin
          note($sformatf("measured window holds only %0d offered cycles", window_offered[1] - window_offered[0]));
        end
        $display("FIGURE ingress_beat_rate_pct %0.2f", beat_rate());
        $display("FIGURE cycles %0d", core_cycles);
      end
      1: begin
        walker_figure();
        cut_stretch_check();
      end
      default: begin
        longint cycles;
        snapshot(1);
        if (window_offered[1] - window_offered[0] < WARMUP_CYCLES) begin
          note($sformatf("measured window holds only %0d offered cycles", window_offered[1] - window_offered[0]));
        end
        cycles = window_cycle[1] - window_cycle[0];
        if (window_operations[1] <= window_operations[0]) begin
          fail("no table operation in the measured window");
        end else begin
          $display("table window: %0d operations in %0d cycles", window_operations[1] - window_operations[0],
                   cycles);
          $display("FIGURE table_op_interval_cycles %0.2f",
                   real'(cycles) / real'(window_operations[1] - window_operations[0]));
        end
        $display("FIGURE ingress_beat_rate_pct %0.2f", beat_rate());

        // Two-beat messages with at most one header each, and no late sweep
        // at a fixed timestamp: the walker and the table keep up, so every
        // offered beat must be taken at once.
        if (window_accepted[1] - window_accepted[0] != window_offered[1] - window_offered[0]) begin
          fail($sformatf("table: %0d of %0d offered beats taken, the full beat rate takes every one",
                         window_accepted[1] - window_accepted[0], window_offered[1] - window_offered[0]));
        end
      end
    endcase
    wait_records("end of traffic");
    check_counters("end of traffic");
  endtask

  // -------------------------------------------------------------------------
  // Runs on the case alone
  // -------------------------------------------------------------------------

  task automatic test_plain();
    initial_reset();
    run_case("end of traffic");
  endtask

  task automatic test_backpressure();
    int longest_stall;
    longint stall_start;
    initial_reset();
    u_ingress.junk_when_idle = 1;
    u_records.set_mode(READY_STRETCH);
    longest_stall = 0;
    branch_done[4] = 0;
    branch_done[5] = 0;
    fork
      begin
        run_case("end of traffic", 1);
        traffic_done = 1;
        branch_done[4] = 1;
      end
      begin
        // the source must be held off while records cannot leave
        stall_start = -1;
        while (!traffic_done) begin
          @(posedge core_clk);
          if (u_checker.core_valid === 1'b1 && u_checker.core_ready === 1'b0 && u_checker.core_rec_ready === 1'b0) begin
            if (stall_start < 0) begin
              stall_start = core_cycles;
            end
            if (int'(core_cycles - stall_start) > longest_stall) begin
              longest_stall = int'(core_cycles - stall_start);
            end
          end else begin
            stall_start = -1;
          end
        end
        branch_done[5] = 1;
      end
    join_none
    wait (branch_done[4] && branch_done[5]);
    $display("backpressure: longest ingress stall behind a blocked record port %0d cycles, longest rec_ready low %0d",
             longest_stall, u_records.longest_low);
    if (u_case.record_count >= 200 && longest_stall < 100) begin
      fail("the record port was blocked but the ingress never stalled, so the FIFO never filled");
    end
    if (u_case.record_count < 200) begin
      note($sformatf("only %0d records in the case, FIFO fill not checked", u_case.record_count));
    end
  endtask

  // -------------------------------------------------------------------------
  // ageing
  // -------------------------------------------------------------------------

  function automatic logic [7:0] key_set(logic [47:0] key);
    return key[47:40] ^ key[39:32] ^ key[31:24] ^ key[23:16] ^ key[15:8] ^ key[7:0];
  endfunction

  // Header-only Diameter CCR whose key falls into set target.
  task automatic send_request_to_set(logic [14:0] connection, logic [7:0] target, output logic [47:0] key);
    logic [31:0] hop_by_hop;
    logic [31:0] meta;
    logic [159:0] message;
    bit taken;
    meta = {17'h0, connection};
    hop_by_hop = {$urandom_range(32'hffffff), 8'h00};
    key = {connection, 1'b0, hop_by_hop};
    hop_by_hop[7:0] = key_set(key) ^ target;
    key[7:0] = hop_by_hop[7:0];
    message = {8'h01, 24'd20, 8'h80, 24'd272, 32'd4, hop_by_hop, 32'($urandom)};
    @(posedge core_clk);
    u_ingress.offer({1'b1, 1'b0, 1'b0, 5'd16, meta, {<<8{message[159:32]}}}, taken);
    u_ingress.offer({1'b0, 1'b1, 1'b0, 5'd4, meta, 96'h0, {<<8{message[31:0]}}}, taken);
    u_ingress.idle(0);
  endtask

  // Header-only Diameter CCA whose key is key.
  task automatic send_answer_to_key(logic [47:0] key);
    logic [31:0] meta;
    logic [159:0] message;
    bit taken;
    meta = {15'h0, 1'b0, !key[32], key[47:33]};
    message = {8'h01, 24'd20, 8'h00, 24'd272, 32'd4, key[31:0], 32'($urandom)};
    @(posedge core_clk);
    u_ingress.offer({1'b1, 1'b0, 1'b0, 5'd16, meta, {<<8{message[159:32]}}}, taken);
    u_ingress.offer({1'b0, 1'b1, 1'b0, 5'd4, meta, 96'h0, {<<8{message[31:0]}}}, taken);
    u_ingress.idle(0);
  endtask

  // Polls counter index until it reads value.
  task automatic wait_counter(int index, logic [31:0] value, string when);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_core(MESSAGES + 12'(4 * index), data);
      polls++;
    end while (data !== value && polls < 200);
    if (data !== value) begin
      fail($sformatf("%s: counter %s reads %0d, expected %0d", when, COUNTER_NAMES[index], data, value));
    end
  endtask

  // The end of a clear sweep starts a new ageing sweep at set 0. The scan is
  // stopped away from set 0 before the CLEAR and restarted with a request
  // expired in set 0 and one in set 255, so the set 0 record must come first.
  task automatic scan_after_clear();
    logic [31:0] data;
    logic [47:0] keys [2];
    logic [7:0] sets [2];
    int cycles;
    $display("%0.3f ns ageing: scan order after a clear sweep", $realtime);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_ready("after the core reset");
    repeat ($urandom_range(300, 100)) begin
      @(posedge core_clk);
    end
    write_core(CONTROL, 32'h0);
    write_core(TIMEOUT, 32'd2);
    write_core(CONTROL, 32'h2);
    cycles = 0;
    do begin
      read_core(STATUS, data);
      cycles++;
    end while (data[0] === 1'b1 && cycles < 100);
    wait_core_ready("after the clear sweep");

    sets = '{8'd0, 8'd255};
    for (int i = 0; i < 2; i++) begin
      send_request_to_set(15'(1000 + i), sets[i], keys[i]);
    end
    cycles = 0;
    do begin
      read_core(REQUESTS, data);
      cycles++;
    end while (data != 32'd2 && cycles < 100);
    if (data != 32'd2) begin
      fail($sformatf("REQUESTS reads %0d after two requests", data));
    end
    @(posedge core_clk);
    timestamp <= timestamp + (32'd4 << 10);

    u_records.captured.delete();
    u_records.capture = 1;
    write_core(CONTROL, 32'h1);
    cycles = 0;
    while (u_records.captured.size() < 2 && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    u_records.capture = 0;
    if (u_records.captured.size() != 2) begin
      fail($sformatf("%0d records after the scan was enabled, expected two TIMEOUT records",
                     u_records.captured.size()));
      return;
    end
    for (int i = 0; i < 2; i++) begin
      logic [255:0] record;
      record = u_records.captured[i];
      if (record[130:128] !== 3'd4 || record[127:80] !== keys[i]) begin
        fail($sformatf("scan record %0d after a clear: status %0d key %h, expected TIMEOUT of key %h in set %0d",
                       i, record[130:128], record[127:80], keys[i], sets[i]));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // ahb
  // -------------------------------------------------------------------------

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] code;
    logic [31:0] vendor;
    logic [31:0] control;
    logic [31:0] status;
    int response;
    int write_response;
    int entries;
    int waits;
    logic [11:0] bad_addresses [6];
    logic [11:0] unmapped [14];

    initial_reset();

    // reset values
    check_fabric_reset_values("after reset");
    check_core_reset_values("after reset", MAX_MATCH_ENTRIES + 4);

    // IDLE and BUSY
    u_ahb.idle_and_busy(40);

    // read-only and read-write fabric registers
    u_ahb.write(SCRATCH, 32'ha5a5_5a5a);
    u_ahb.expect_read(SCRATCH, 32'ha5a5_5a5a, "SCRATCH");
    u_ahb.write(SCRATCH, 32'hffff_ffff);
    u_ahb.expect_read(SCRATCH, 32'hffff_ffff, "SCRATCH");
    for (int bit_index = 0; bit_index < 32; bit_index += 5) begin
      u_ahb.write(SCRATCH, 32'h1 << bit_index);
      u_ahb.expect_read(SCRATCH, 32'h1 << bit_index, "SCRATCH walking one");
    end
    u_ahb.transfer(1'b1, ID, 3'd2, 32'h0, data, response);
    note($sformatf("write to ID ended %s", u_ahb.response_name(response)));
    u_ahb.expect_read(ID, ID_VALUE, "ID after a write");
    u_ahb.write(MATCH_CODE, 32'h1234_5678);
    u_ahb.expect_read(MATCH_CODE, 32'h1234_5678, "MATCH_CODE");
    u_ahb.write(MATCH_VENDOR, 32'h9abc_def0);
    u_ahb.expect_read(MATCH_VENDOR, 32'h9abc_def0, "MATCH_VENDOR");

    // wrong size or alignment ends with ERROR and changes nothing
    bad_addresses = '{ID, SCRATCH, CONTROL, TIMEOUT, MESSAGES, 12'h100};
    u_ahb.write(SCRATCH, 32'h5c5c_0001);
    foreach (bad_addresses[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          u_ahb.transfer(1'b1, bad_addresses[i], 3'(size), 32'hdead_0000 | 32'(size), data, response);
          if (response != ERROR) begin
            fail($sformatf("write of size %0d to %h ended %s, expected ERROR", size, bad_addresses[i],
                           u_ahb.response_name(response)));
          end
          u_ahb.transfer(1'b0, bad_addresses[i], 3'(size), 32'h0, data, response);
          if (response != ERROR) begin
            fail($sformatf("read of size %0d from %h ended %s, expected ERROR", size, bad_addresses[i],
                           u_ahb.response_name(response)));
          end
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        u_ahb.transfer(1'b1, bad_addresses[i] + 12'(offset), 3'd2, 32'hbeef_0000, data, response);
        if (response != ERROR) begin
          fail($sformatf("unaligned write to %h ended %s, expected ERROR", bad_addresses[i] + 12'(offset),
                         u_ahb.response_name(response)));
        end
        u_ahb.transfer(1'b0, bad_addresses[i] + 12'(offset), 3'd2, 32'h0, data, response);
        if (response != ERROR) begin
          fail($sformatf("unaligned read of %h ended %s, expected ERROR", bad_addresses[i] + 12'(offset),
                         u_ahb.response_name(response)));
        end
      end
    end
    u_ahb.expect_read(SCRATCH, 32'h5c5c_0001, "SCRATCH after refused writes");
    u_ahb.expect_read(TIMEOUT, TIMEOUT_RESET, "TIMEOUT after refused writes");
    u_ahb.expect_read(CONTROL, 32'h1, "CONTROL after refused writes");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h008, 12'h00c, 12'h018, 12'h01c, 12'h034, 12'h03c, 12'h054, 12'h07c, 12'h0a4,
                 12'h0fc, 12'h100, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      u_ahb.write(unmapped[i], 32'hffff_ffff);
      u_ahb.expect_read(unmapped[i], 32'h0, $sformatf("unmapped %h", unmapped[i]));
    end
    u_ahb.expect_read(SCRATCH, 32'h5c5c_0001, "SCRATCH after unmapped writes");
    u_ahb.expect_read(TIMEOUT, TIMEOUT_RESET, "TIMEOUT after unmapped writes");

    // core read-write registers
    u_ahb.write(CONTROL, 32'h0);
    u_ahb.expect_read(CONTROL, 32'h0, "CONTROL scan disabled");
    u_ahb.write(CONTROL, 32'h1);
    u_ahb.expect_read(CONTROL, 32'h1, "CONTROL scan enabled");

    // UNMATCHED_DROP reads back, CLEAR and COUNTER_CLEAR read 0
    begin
      logic [31:0] written [6];
      logic [31:0] stored [6];
      written = '{32'hf, 32'h8, 32'hffff_fff6, 32'hffff_ffff, 32'h9, 32'h1};
      stored  = '{32'h9, 32'h8, 32'h0,         32'h9,         32'h9, 32'h1};
      for (int i = 0; i < 6; i++) begin
        u_ahb.write(CONTROL, written[i]);
        u_ahb.expect_read(CONTROL, stored[i], $sformatf("CONTROL after writing %h", written[i]));
      end
    end
    begin
      // 32,868 and the all-ones word hold a small value in bits [14:0]
      logic [31:0] written [10];
      logic [31:0] stored [10];
      written = '{32'd0, 32'd1, 32'd29999, 32'd30000, 32'd30001, 32'd32767, 32'd32868, 32'hffff_ffff,
                  32'd12345, 32'd4096};
      stored  = '{32'd0, 32'd1, 32'd29999, 32'd30000, 32'd30000, 32'd30000, 32'd30000, 32'd30000,
                  32'd12345, 32'd4096};
      for (int i = 0; i < 10; i++) begin
        u_ahb.write(TIMEOUT, written[i]);
        u_ahb.expect_read(TIMEOUT, stored[i], $sformatf("TIMEOUT after writing %0d", written[i]));
      end
    end
    u_ahb.write(INT_ENABLE, 32'hffff_ffff);
    u_ahb.expect_read(INT_ENABLE, 32'hf, "INT_ENABLE all written");
    u_ahb.write(INT_ENABLE, 32'h5);
    u_ahb.expect_read(INT_ENABLE, 32'h5, "INT_ENABLE");
    u_ahb.write(INT_ENABLE, 32'h0);
    u_ahb.write(MATCH_SELECT, 32'hffff_ffff);
    u_ahb.expect_read(MATCH_SELECT, 32'h3f, "MATCH_SELECT all written");
    u_ahb.write(MATCH_SELECT, 32'h0);

    // read-only core registers ignore writes
    u_ahb.write(STATUS, 32'hffff_ffff);
    u_ahb.expect_read(STATUS, 32'h0, "STATUS after a write", 32'h0000_ff01);
    for (int i = 0; i < 9; i++) begin
      u_ahb.write(MESSAGES + 12'(4 * i), 32'h1234);
      u_ahb.expect_read(MESSAGES + 12'(4 * i), 32'h0, {COUNTER_NAMES[i], " after a write"});
    end

    // pipelined transfers, and an address phase held behind another slave
    u_ahb.pipelined_write_read(SCRATCH, 32'h600d_f00d, SCRATCH, data, write_response, response);
    if (write_response != OKAY || response != OKAY || data !== 32'h600d_f00d) begin
      fail($sformatf("pipelined SCRATCH write and read: %s, %s, %h", u_ahb.response_name(write_response),
                     u_ahb.response_name(response), data));
    end
    u_ahb.pipelined_write_read(TIMEOUT, 32'd777, TIMEOUT, data, write_response, response);
    if (write_response != OKAY || response != OKAY || data !== 32'd777) begin
      fail($sformatf("pipelined TIMEOUT write and read: %s, %s, %0d", u_ahb.response_name(write_response),
                     u_ahb.response_name(response), data));
    end
    u_ahb.write_behind_other(SCRATCH, 32'h0ddb_a11, 5, response);
    if (response != OKAY) begin
      fail("SCRATCH write behind another slave's wait states did not end OKAY");
    end
    u_ahb.expect_read(SCRATCH, 32'h0ddb_a11, "SCRATCH written behind another slave");
    u_ahb.write_behind_other(TIMEOUT, 32'd888, 7, response);
    if (response != OKAY) begin
      fail("TIMEOUT write behind another slave's wait states did not end OKAY");
    end
    u_ahb.expect_read(TIMEOUT, 32'd888, "TIMEOUT written behind another slave");
    u_ahb.write(TIMEOUT, TIMEOUT_RESET);

    // match table: every index, entries beyond MATCH_ENTRIES are ignored
    for (int i = 0; i < 64; i++) begin
      write_entry(i, 32'hc0de_0000 | 32'(i), 32'h7e00_0000 | 32'(i), 6'(i) | 6'h20);
    end
    u_ahb.expect_read(MATCH_WRITE, 32'h0, "MATCH_WRITE");
    entries = 64;
    for (int i = 0; i < 64; i++) begin
      read_entry(i, code, vendor, control);
      if (code == 32'h0 && vendor == 32'h0 && control == 32'h0) begin
        if (entries == 64) begin
          entries = i;
        end
      end else if (entries < 64) begin
        fail($sformatf("match entry %0d reads %h %h %h beyond the table's %0d entries", i, code, vendor,
                       control, entries));
      end else if (code !== (32'hc0de_0000 | 32'(i)) || vendor !== (32'h7e00_0000 | 32'(i))
                   || control !== entry_control_word(6'(i) | 6'h20)) begin
        fail($sformatf("match entry %0d reads %h %h %h", i, code, vendor, control));
      end
    end
    $display("match table: %0d entries", entries);
    if (entries < 16 || entries > MAX_MATCH_ENTRIES) begin
      fail($sformatf("match table has %0d entries, outside 16 to 48", entries));
    end

    // interrupt status, enable and irq
    u_ahb.expect_read(INT_STATUS, CLEAR_DONE, "INT_STATUS after reset");
    u_ahb.write(INT_STATUS, 32'h0);
    u_ahb.expect_read(INT_STATUS, CLEAR_DONE, "INT_STATUS after writing 0");
    check_irq(1'b0, "with nothing enabled");
    u_ahb.write(INT_ENABLE, CLEAR_DONE);
    check_irq(1'b1, "with CLEAR_DONE enabled");
    u_ahb.write(INT_STATUS, 32'h7);
    u_ahb.expect_read(INT_STATUS, CLEAR_DONE, "INT_STATUS after clearing other bits");
    check_irq(1'b1, "after clearing other bits");
    u_ahb.write(INT_STATUS, CLEAR_DONE);
    u_ahb.expect_read(INT_STATUS, 32'h0, "INT_STATUS after clearing CLEAR_DONE");
    check_irq(1'b0, "after clearing CLEAR_DONE");

    // clear sweep on request
    u_ahb.write(CONTROL, 32'h3);
    read_core(STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h right after CLEAR, expected the sweep busy", status));
    end
    u_ahb.expect_read(CONTROL, 32'h1, "CONTROL after CLEAR");
    waits = 0;
    do begin
      read_core(STATUS, status);
      waits++;
    end while (status[0] === 1'b1 && waits < 200);
    if (status[0] !== 1'b0) begin
      fail("clear sweep still busy");
    end
    u_ahb.expect_read(INT_STATUS, CLEAR_DONE, "INT_STATUS after the sweep");
    check_irq(1'b1, "after the requested sweep");
    u_ahb.write(INT_ENABLE, 32'h0);
    check_irq(1'b0, "after disabling");
    u_ahb.write(INT_STATUS, 32'hf);
    control_write_during_sweep();

    // the case's traffic from a clean core, counters against the model
    u_ahb.write(CONTROL, 32'h9);
    u_ahb.expect_read(CONTROL, 32'h9, "CONTROL before a core reset");
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_ready("after the core reset");
    u_ahb.expect_read(SCRATCH, 32'h0ddb_a11, "SCRATCH across a core reset");
    check_core_reset_values("after a core reset", entries);
    u_ahb.write(INT_STATUS, 32'hf);
    u_ahb.write(INT_ENABLE, 32'hf);
    run_case("end of traffic");
    read_core(STATUS, status);
    if (status[15:8] !== 8'h0 || status[0] !== 1'b0) begin
      fail($sformatf("STATUS %h with the slice idle", status));
    end

    // event bits follow the events of the whole case
    if (u_case.has_phase_writes() && u_case.table_cleared()) begin
      u_ahb.expect_read(INT_STATUS, CLEAR_DONE, "INT_STATUS after clears in the case", CLEAR_DONE);
      u_ahb.write(INT_STATUS, CLEAR_DONE);
    end
    begin
      logic [31:0] expected;
      expected = 32'h0;
      expected[0] = u_case.event_total(1) != 0;
      expected[1] = u_case.event_total(7) != 0;
      expected[2] = u_case.event_total(6) != 0;
      u_ahb.expect_read(INT_STATUS, expected, "INT_STATUS after traffic", 32'h7);
      check_irq(expected[2:0] != 3'b000, "after traffic");
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (expected[bit_index]) begin
          u_ahb.write(INT_STATUS, 32'h1 << bit_index);
          expected[bit_index] = 1'b0;
          u_ahb.expect_read(INT_STATUS, expected, $sformatf("INT_STATUS after clearing bit %0d", bit_index),
                            32'h7);
        end
      end
      if (u_case.event_total(1) == 0 || u_case.event_total(7) == 0 || u_case.event_total(6) == 0) begin
        note("the ahb case does not raise every event bit");
      end
      check_irq(1'b0, "after clearing every bit");
    end

    // counter clear
    u_ahb.write(CONTROL, 32'h5);
    u_ahb.expect_read(CONTROL, 32'h1, "CONTROL after COUNTER_CLEAR");
    for (int i = 0; i < 9; i++) begin
      u_ahb.expect_read(MESSAGES + 12'(4 * i), 32'h0, {COUNTER_NAMES[i], " after COUNTER_CLEAR"});
    end

    counter_carry();
  endtask

  // Review case E-9: CONTROL written 0x0000_000B while a requested clear
  // sweep runs, with the scan stopped before. The sweep does not start
  // again, and the scan and UNMATCHED_DROP are in force from the write on,
  // so a request is retired by the scan and its answer then misses without
  // a record.
  localparam int SWEEP_CYCLES = 270;

  task automatic control_write_during_sweep();
    logic [31:0] data;
    logic [31:0] stamp;
    logic [31:0] earlier [9];
    logic [31:0] later [9];
    logic [31:0] increments [9];
    logic [47:0] key;
    longint cleared;
    int cycles;
    $display("%0.3f ns ahb: CONTROL 0000000B during a clear sweep", $realtime);
    write_core(CONTROL, 32'h0);
    write_core(TIMEOUT, 32'd2);
    write_core(INT_STATUS, 32'hf);
    write_core(CONTROL, 32'h2);
    cleared = core_cycles;
    repeat (100) begin
      @(posedge core_clk);
    end
    read_core(STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS %h 100 core cycles after a CLEAR, expected the sweep busy", data));
    end
    write_core(CONTROL, 32'hb);
    read_core(CONTROL, data);
    if (data !== 32'h9) begin
      fail($sformatf("CONTROL reads %h after 0000000B was written during a clear sweep, expected 00000009", data));
    end
    read_core(STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS %h after CONTROL was read back, expected the first sweep still busy", data));
    end

    // one sweep only: in_ready returns with the first sweep's end and stays
    while (u_checker.core_ready !== 1'b1 && core_cycles - cleared < 4 * SWEEP_CYCLES) begin
      @(posedge core_clk);
    end
    if (core_cycles - cleared > SWEEP_CYCLES) begin
      fail($sformatf("in_ready high %0d core cycles after the CLEAR ended, so the sweep started again",
                     core_cycles - cleared));
    end
    u_ahb.expect_read(INT_STATUS, CLEAR_DONE, "INT_STATUS after the sweep with a CLEAR written in it");
    u_ahb.write(INT_STATUS, CLEAR_DONE);
    for (cycles = 0; cycles < 2 * SWEEP_CYCLES && u_checker.core_ready === 1'b1; cycles++) begin
      @(posedge core_clk);
    end
    if (cycles < 2 * SWEEP_CYCLES) begin
      fail($sformatf("in_ready fell %0d core cycles after the sweep ended", cycles));
    end
    u_ahb.expect_read(INT_STATUS, 32'h0, "INT_STATUS after a second sweep could have ended");
    u_ahb.expect_read(STATUS, 32'h0, "STATUS after the sweep", 32'h1);

    // SCAN_ENABLE: the scan retires a request; UNMATCHED_DROP: its answer
    // then misses and makes no record
    read_counters(earlier);
    u_records.captured.delete();
    u_records.capture = 1;
    send_request_to_set(15'h2b9, 8'd77, key);
    wait_counter(2, earlier[2] + 32'd1, "request after the sweep");
    stamp = timestamp;
    @(posedge core_clk);
    timestamp <= stamp + (32'd4 << 10);
    cycles = 0;
    while (u_records.captured.size() == 0 && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (u_records.captured.size() != 1 || u_records.captured[0][130:128] !== 3'd4
        || u_records.captured[0][127:80] !== key) begin
      fail($sformatf("%0d records after the request expired, expected the scan's TIMEOUT of key %h",
                     u_records.captured.size(), key));
    end
    send_answer_to_key(key);
    wait_counter(3, earlier[3] + 32'd1, "answer to the retired request");
    repeat (200) begin
      @(posedge core_clk);
    end
    if (u_records.captured.size() != 1) begin
      fail($sformatf("%0d records after the answer to the retired request, UNMATCHED_DROP keeps only the TIMEOUT",
                     u_records.captured.size()));
    end
    // two messages, the request, the answer, its miss, the TIMEOUT and its record
    increments = '{32'd2, 32'd0, 32'd1, 32'd1, 32'd0, 32'd1, 32'd0, 32'd1, 32'd1};
    read_counters(later);
    for (int i = 0; i < 9; i++) begin
      data = earlier[i] + increments[i];
      if (later[i] !== data) begin
        fail($sformatf("counter %s reads %0d after the retired request's answer, expected %0d", COUNTER_NAMES[i],
                       later[i], data));
      end
    end
    u_records.capture = 0;
    @(posedge core_clk);
    timestamp <= stamp;
    write_core(CONTROL, 32'h1);
    write_core(TIMEOUT, TIMEOUT_RESET);
  endtask

  // A counter runs past 65,535, so its upper half counts. One-beat messages
  // are the fastest events: each is malformed and makes no table operation.
  task automatic counter_carry();
    bit taken;
    $display("%0.3f ns ahb: MALFORMED past 65,535", $realtime);
    messages_sent = 0;
    @(posedge core_clk);
    for (int i = 0; i < CARRY_MESSAGES; i++) begin
      u_ingress.offer({1'b1, 1'b1, 1'b0, 5'd16, 32'h0, 128'h0}, taken);
      if (!taken) begin
        fail("one-beat message not taken");
        return;
      end
      messages_sent++;
    end
    u_ingress.idle(0);
    wait_dut_idle("after the one-beat messages");
    u_ahb.expect_read(MALFORMED, 32'(CARRY_MESSAGES), "MALFORMED after the one-beat messages");
    u_ahb.expect_read(MESSAGES, 32'h0, "MESSAGES after the one-beat messages");
    u_ahb.expect_read(RECORDS, 32'h0, "RECORDS after the one-beat messages");
  endtask

  // irq follows INT_STATUS and INT_ENABLE within a few fabric cycles.
  task automatic check_irq(bit expected, string when);
    int cycles;
    cycles = 0;
    while (u_checker.bus_irq !== expected && cycles < 8) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (u_checker.bus_irq !== expected) begin
      fail($sformatf("irq %b %s, expected %b", u_checker.bus_irq, when, expected));
    end
  endtask

  // -------------------------------------------------------------------------
  // match_update
  // -------------------------------------------------------------------------

  // Rewrites every configured entry with its own contents, back to back and
  // with the staging registers moved between entries, while the traffic
  // runs. A decoy entry alternates between two contents that select nothing;
  // either half of one joined with the other selects an AVP that lies before
  // every digest AVP of its message, so a torn entry changes a record.
  task automatic test_match_update();
    bit completed;
    int rewrites;
    int decoy;
    logic [63:0] decoy_key;
    logic [31:0] decoy_code [2];
    logic [31:0] decoy_vendor [2];
    int best;
    int updates;
    initial_reset();
    u_case.walk_all();

    decoy = -1;
    for (int i = 0; i < 16; i++) begin
      if (!u_case.entry_touched[i] && decoy < 0) begin
        decoy = i;
      end
    end
    best = 0;
    foreach (u_case.avp_sensitive[key]) begin
      if (u_case.avp_sensitive[key] > best && u_case.match_action(0, key[63:32], key[31:0]) == 3'd0
          && !u_case.match_descend(key[63:32], key[31:0])) begin
        best = u_case.avp_sensitive[key];
        decoy_key = key;
      end
    end
    if (decoy >= 0 && best > 0) begin
      decoy_code[0] = decoy_key[63:32];
      decoy_vendor[0] = decoy_key[31:0] ^ 32'h5a00_0001;
      decoy_code[1] = decoy_key[63:32] ^ 32'h00a5_0001;
      decoy_vendor[1] = decoy_key[31:0];
      if (u_case.avp_seen.exists({decoy_code[0], decoy_vendor[0]})
          || u_case.avp_seen.exists({decoy_code[1], decoy_vendor[1]})) begin
        decoy = -1;
      end
    end
    if (decoy < 0 || best == 0) begin
      note("no free entry or no unselected AVP for the decoy entry; rewrites only");
      decoy = -1;
    end else begin
      $display("decoy entry %0d around AVP code %0d vendor %0d (%0d AVPs before any digest)", decoy,
               decoy_key[63:32], decoy_key[31:0], best);
    end

    u_records.restart();
    messages_sent = 0;
    traffic_done = 0;
    set_phase(0);
    apply_config();
    settle(0);
    rewrites = 0;
    updates = 0;
    branch_done[6] = 0;
    branch_done[7] = 0;
    branch_done[8] = 0;
    fork
      begin
        run_traffic(0, u_case.beat_count - 1, 0, completed);
        traffic_done = 1;
        branch_done[6] = 1;
      end
      begin
        // the case's own updates, in order from the first beat
        for (int i = 0; i + 2 < u_case.update_count && !traffic_done; i += 3) begin
          write_group(u_case.updates[i][43:32], u_case.updates[i][31:0], u_case.updates[i + 1][43:32],
                      u_case.updates[i + 1][31:0], u_case.updates[i + 2][43:32], u_case.updates[i + 2][31:0]);
          updates++;
        end
        branch_done[7] = 1;
      end
      begin
        int side;
        side = 0;
        while (!traffic_done) begin
          for (int i = 0; i < 64 && !traffic_done; i++) begin
            if (u_case.entry_used[i] && !u_case.entry_touched_by_update(i)) begin
              write_entry(i, u_case.entry_code[i], u_case.entry_vendor[i], u_case.entry_ctrl[i]);
              rewrites++;
            end
            if (decoy >= 0 && !traffic_done) begin
              write_entry(decoy, decoy_code[side], decoy_vendor[side], 6'b100_001);
              side = 1 - side;
              rewrites++;
            end
          end
          @(posedge core_clk);
        end
        branch_done[8] = 1;
      end
    join_none
    wait (branch_done[6] && branch_done[7] && branch_done[8]);
    $display("match_update: %0d of %0d case updates issued", updates, u_case.update_count / 3);
    $display("match_update: %0d entry rewrites during traffic", rewrites);
    if (!completed) begin
      fail("traffic did not complete");
    end
    if (rewrites == 0) begin
      fail("no entry was rewritten during traffic");
    end
    wait_records("end of traffic");
    check_counters("end of traffic");
  endtask

  // -------------------------------------------------------------------------
  // Transfers cut by a reset
  // -------------------------------------------------------------------------

  int reset_core_offset;

  // A fabric reset moves only at fabric edges, m fabric cycles after the
  // address phase, so it lands floor(m * P) or floor(m * P) + 1 core edges
  // after it (P is the ratio of the periods), depending on the phase of the
  // two clocks. Offsets between those sets cannot occur. An offset is
  // required once the phase gives it at least a tenth of the time.
  function automatic bit offset_reachable(int offset);
    real ratio;
    real product;
    int whole;
    real fraction;
    ratio = 2.0 / core_period;
    for (int m = 1; m * ratio <= real'(offset) + 1.0; m++) begin
      product = real'(m) * ratio;
      whole = int'($floor(product));
      fraction = product - real'(whole);
      if ((offset == whole && fraction < 0.9) || (offset == whole + 1 && fraction >= 0.1)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string offsets_missing(bit hit [int], int span);
    string text;
    text = "";
    for (int offset = 1; offset <= span; offset++) begin
      if (offset_reachable(offset) && !hit.exists(offset)) begin
        text = {text, $sformatf(" %0d", offset)};
      end
    end
    return text;
  endfunction

  function automatic string access_name(int write);
    if (write != 0) begin
      return "write";
    end
    return "read";
  endfunction

  // Core cycles of an undisturbed register handshake.
  function automatic int handshake_core_cycles();
    return int'(real'(u_ahb.last_done_edge - u_ahb.last_address_edge) * 2.0 / core_period) + 1;
  endfunction

  // Starts a transfer and resets one or both domains so that the reset is
  // first seen by the core side offset core cycles after the address phase;
  // with fabric set the offset is rounded to a fabric edge and reported.
  task automatic transfer_under_reset(bit write, logic [11:0] address, logic [31:0] wdata, bit core,
                                      bit fabric, int offset, output int response,
                                      output logic [31:0] rdata);
    longint start;
    u_ahb.lock();
    branch_done[9] = 0;
    branch_done[10] = 0;
    fork
      begin
        u_ahb.issue(write, address, 3'd2, wdata, rdata, response);
        branch_done[9] = 1;
      end
      begin
        @(u_ahb.address_taken);
        start = core_cycles;
        if (fabric) begin
          while (core_cycles - start < longint'(offset)) begin
            @(posedge fabric_clk);
          end
          fabric_rst_n <= 1'b0;
          @(posedge fabric_clk);
          reset_core_offset = int'(core_cycles - start);
          if (core) begin
            core_rst_n = 1'b0;
          end
        end else begin
          repeat (offset) begin
            @(posedge core_clk);
          end
          #(core_period * real'($urandom_range(85, 15)) / 100.0);
          core_rst_n = 1'b0;
          reset_core_offset = offset;
        end
        branch_done[10] = 1;
      end
    join_none
    wait (branch_done[9] && branch_done[10]);
    branch_done[11] = 0;
    branch_done[12] = 0;
    fork
      begin
        if (core) begin
          core_reset_release_after(CORE_RESET_CYCLES);
        end
        branch_done[11] = 1;
      end
      begin
        if (fabric) begin
          // the edge after the assertion already sampled the reset once
          repeat (FABRIC_RESET_CYCLES - 1) begin
            @(posedge fabric_clk);
          end
          fabric_rst_n <= 1'b1;
        end
        branch_done[12] = 1;
      end
    join_none
    wait (branch_done[11] && branch_done[12]);
    u_ahb.release_bus();
    u_ahb.unlock();
  endtask

  // -------------------------------------------------------------------------
  // reset_core
  // -------------------------------------------------------------------------

  // Only the valid bits clear in a core reset: every entry keeps its own
  // fields, even with the staged code and vendor written during the reset.
  task automatic entries_kept_through_core_reset();
    logic [31:0] code [MAX_MATCH_ENTRIES];
    logic [31:0] vendor [MAX_MATCH_ENTRIES];
    logic [5:0] control [MAX_MATCH_ENTRIES];
    logic [31:0] read_code;
    logic [31:0] read_vendor;
    logic [31:0] read_control;
    logic [31:0] data;
    int entries;
    int polls;

    for (int i = 0; i < MAX_MATCH_ENTRIES; i++) begin
      code[i] = 32'hc0de_0000 + 32'h111 * 32'(i);
      vendor[i] = 32'h0e00_0000 + 32'(i);
      control[i] = {1'b1, i[0], i[1], 3'(i % 5)};
      write_entry(i, code[i], vendor[i], control[i]);
    end

    // entries beyond the table read as zero
    entries = MAX_MATCH_ENTRIES;
    for (int i = 0; i < MAX_MATCH_ENTRIES; i++) begin
      read_entry(i, read_code, read_vendor, read_control);
      if (read_code === 32'h0 && read_vendor === 32'h0 && read_control === 32'h0) begin
        entries = i;
        break;
      end
      if (read_code !== code[i] || read_vendor !== vendor[i] || read_control !== entry_control_word(control[i])) begin
        fail($sformatf("match entry %0d reads %h %h %h after its write", i, read_code, read_vendor, read_control));
      end
    end
    u_ahb.write(MATCH_SELECT, 32'd6);

    // a core reset of minimum length, with the staged fields written inside it
    branch_done[40] = 0;
    branch_done[41] = 0;
    fork
      begin
        core_reset_pulse(CORE_RESET_CYCLES);
        branch_done[40] = 1;
      end
      begin
        @(negedge core_rst_n);
        u_ahb.write(MATCH_CODE, 32'hbad0_c0de);
        u_ahb.write(MATCH_VENDOR, 32'hbad0_0e00);
        branch_done[41] = 1;
      end
    join_none
    wait (branch_done[40] && branch_done[41]);
    wait_core_ready("after a core reset with staged fields written");
    polls = 0;
    do begin
      read_core(STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 100);
    if (data[0] !== 1'b0) begin
      fail("STATUS.CLEAR_BUSY still set after a core reset with staged fields written");
    end

    for (int i = 0; i < entries; i++) begin
      logic [5:0] kept;
      kept = {1'b0, control[i][4:0]};
      read_entry(i, read_code, read_vendor, read_control);
      if (read_code !== code[i] || read_vendor !== vendor[i] || read_control !== entry_control_word(kept)) begin
        fail($sformatf("match entry %0d reads %h %h %h after a core reset, expected %h %h %h", i, read_code,
                       read_vendor, read_control, code[i], vendor[i], entry_control_word(kept)));
      end
    end
    $display("%0d match entries kept their fields through a core reset of %0d cycles", entries,
             CORE_RESET_CYCLES);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int response;
    int attempts;
    int cut;
    int span;
    bit completed;
    bit taken;
    int entries;
    entries = MAX_MATCH_ENTRIES;

    initial_reset();
    check_core_reset_values("after the first reset", 0);
    u_ahb.write(SCRATCH, 32'h5c5c_0001);

    // core reset at its minimum length in mid-traffic with records queued,
    // a message offered through it and an access in its first cycle after
    cut = u_case.beat_count / 2;
    for (int i = 1; i < u_case.beat_count; i++) begin
      if (u_case.phase_break(i)) begin
        cut = (i / 2 < cut) ? i / 2 : cut;
        break;
      end
    end
    for (int i = cut; i < u_case.beat_count; i++) begin
      if (!u_case.beats[i][167] && !u_case.beats[i][166]) begin
        cut = i;
        break;
      end
    end
    u_records.restart();
    messages_sent = 0;
    set_phase(0);
    apply_config();
    settle(0);
    branch_done[16] = 0;
    branch_done[17] = 0;
    fork
      begin
        run_traffic(0, u_case.beat_count - 1, 0, completed);
        while (!u_ingress.abort) begin
          @(posedge core_clk);
        end
        u_ingress.abort = 0;

        // The pin reset acts after its synchroniser, and beats taken before
        // in_ready falls belong to the discarded traffic.
        while (u_ingress.seen_ready !== 1'b0) begin
          @(posedge core_clk);
        end
        u_ingress.offer(bad_version_beat(0), taken);
        u_ingress.offer(bad_version_beat(1), taken);
        u_ingress.idle(0);
        branch_done[16] = 1;
      end
      begin
        longint base;
        base = u_ingress.accepted;
        while (u_ingress.accepted - base < longint'(cut)) begin
          @(posedge core_clk);
        end
        u_records.set_mode(READY_HELD, 1'b0);
        repeat (20) begin
          @(posedge core_clk);
        end
        core_reset_assert();
        u_ingress.abort = 1;
        $display("%0.3f ns core reset in mid-traffic after %0d beats, %0d records taken", $realtime,
                 u_ingress.accepted - base, u_records.received_since_clear);
        branch_done[13] = 0;
        branch_done[14] = 0;
        branch_done[15] = 0;
        fork
          begin
            repeat (4) begin
              @(posedge core_clk);
            end
            u_records.forbid = 1;
            u_records.set_mode(READY_ALWAYS);
            branch_done[13] = 1;
          end
          begin
            core_reset_release_after(CORE_RESET_CYCLES);
            branch_done[14] = 1;
          end
          begin
            longint release_edge;
            @(posedge core_rst_n);
            u_ahb.lock();
            @(posedge fabric_clk);
            release_edge = u_ahb.edges;
            u_ahb.issue(1'b0, TIMEOUT, 3'd2, 32'h0, data, response, 1'b1);
            if (response == OKAY && data !== TIMEOUT_RESET) begin
              fail($sformatf("TIMEOUT read in the first cycle after the core reset ends: %0d", data));
            end
            $display("first access after core reset: %s", u_ahb.response_name(response));

            // normal from 5 fabric cycles after the release
            while (u_ahb.edges - release_edge < 5) begin
              @(posedge fabric_clk);
            end
            u_ahb.issue(1'b0, TIMEOUT, 3'd2, 32'h0, data, response, 1'b1);
            if (response != OKAY || data !== TIMEOUT_RESET) begin
              fail($sformatf("TIMEOUT read 5 fabric cycles after the core reset ends: %s %0d",
                             u_ahb.response_name(response), data));
            end

            // the clear sweep is still running
            u_ahb.issue(1'b0, STATUS, 3'd2, 32'h0, data, response, 1'b1);
            u_ahb.unlock();
            if (response != OKAY || data !== 32'h1) begin
              fail($sformatf("STATUS during the clear sweep after the core reset: %s %h, expected 00000001",
                             u_ahb.response_name(response), data));
            end
            branch_done[15] = 1;
          end
        join_none
        wait (branch_done[13] && branch_done[14] && branch_done[15]);
        branch_done[17] = 1;
      end
    join_none
    wait (branch_done[16] && branch_done[17]);
    u_records.restart();
    u_records.forbid = 1;
    messages_sent = 1;
    wait_dut_idle("the malformed message after reset");
    check_fabric_reset_values_kept(32'h5c5c_0001);
    check_core_reset_values("after a core reset in mid-traffic", entries, 1);
    u_ahb.write(CONTROL, 32'h5);
    u_ahb.write(INT_STATUS, 32'hf);

    // the whole case right after the reset in mid-traffic
    run_case("end of traffic after a core reset in mid-traffic");

    // a long core reset: core registers end with ERROR, nothing is written
    u_ahb.write(TIMEOUT, 32'd1111);
    branch_done[18] = 0;
    branch_done[19] = 0;
    fork
      begin
        core_reset_pulse(120);
        branch_done[18] = 1;
      end
      begin
        repeat (30) begin
          @(posedge core_clk);
        end
        u_ahb.transfer(1'b1, TIMEOUT, 3'd2, 32'd2222, data, response);
        if (response != ERROR) begin
          fail($sformatf("TIMEOUT write in core reset ended %s, expected ERROR", u_ahb.response_name(response)));
        end
        u_ahb.transfer(1'b0, INT_ENABLE, 3'd2, 32'h0, data, response);
        if (response != ERROR) begin
          fail($sformatf("INT_ENABLE read in core reset ended %s, expected ERROR", u_ahb.response_name(response)));
        end
        u_ahb.expect_read(SCRATCH, 32'h5c5c_0001, "SCRATCH during a core reset");
        u_ahb.expect_read(ID, ID_VALUE, "ID during a core reset");
        branch_done[19] = 1;
      end
    join_none
    wait (branch_done[18] && branch_done[19]);
    wait_core_ready("after a long core reset");
    read_core(TIMEOUT, data);
    if (data !== TIMEOUT_RESET) begin
      fail($sformatf("TIMEOUT %0d after a core reset with a write in it", data));
    end

    // DR-7: the core reset at every core cycle of a read and a write handshake
    u_ahb.write(TIMEOUT, 32'd1234);
    u_ahb.read(TIMEOUT, data);
    span = handshake_core_cycles() + 4;
    $display("register handshake: %0d fabric cycles, sweeping %0d core offsets",
             u_ahb.last_done_edge - u_ahb.last_address_edge, span + 1);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= span; offset++) begin
        transfer_under_reset(write[0], TIMEOUT, 32'd2222, 1'b1, 1'b0, offset, response, data);
        if (response != OKAY && response != ERROR) begin
          fail($sformatf("%s of TIMEOUT with core reset at offset %0d ended %s", access_name(write),
                         offset, u_ahb.response_name(response)));
        end else if (u_ahb.last_done_edge - u_ahb.last_address_edge > 20) begin
          fail($sformatf("%s of TIMEOUT with core reset at offset %0d ended %0d cycles after its address phase",
                         access_name(write), offset, u_ahb.last_done_edge - u_ahb.last_address_edge));
        end
        if (!write && response == OKAY && data !== 32'd1234 && data !== TIMEOUT_RESET) begin
          fail($sformatf("read of TIMEOUT with core reset at offset %0d ended OKAY with %0d", offset, data));
        end
        read_core(TIMEOUT, data);
        if (data !== TIMEOUT_RESET) begin
          fail($sformatf("TIMEOUT %0d after the core reset at offset %0d of a %s", data, offset,
                         access_name(write)));
        end
        write_core(TIMEOUT, 32'd1234);
      end
    end
    wait_core_ready("after the handshake sweep");

    // The core reset pin falls up to 12 core cycles before the address
    // phase, so its copy reaches the fabric at the address phase, in the
    // cycle after it or while the request waits.
    for (int lead = 0; lead <= 12; lead++) begin
      logic [31:0] data_before;
      read_core(TIMEOUT, data_before);
      core_reset_assert();
      repeat (lead) begin
        @(posedge core_clk);
      end
      u_ahb.transfer(lead[0], TIMEOUT, 3'd2, 32'd3333, data, response);
      if (response != OKAY && response != ERROR) begin
        fail($sformatf("TIMEOUT access %0d core cycles after the core reset pin fell ended %s", lead,
                       u_ahb.response_name(response)));
      end else if (u_ahb.last_done_edge - u_ahb.last_address_edge > 20) begin
        fail($sformatf("TIMEOUT access %0d core cycles after the core reset pin fell ended %0d cycles after its address phase",
                       lead, u_ahb.last_done_edge - u_ahb.last_address_edge));
      end
      if (!lead[0] && response == OKAY && data !== data_before && data !== TIMEOUT_RESET) begin
        fail($sformatf("read of TIMEOUT %0d core cycles after the core reset pin fell returned %0d", lead, data));
      end
      core_reset_release_after(CORE_RESET_CYCLES);
      wait_core_ready("after a core reset ahead of an access");
      read_core(TIMEOUT, data);
      if (data !== TIMEOUT_RESET) begin
        fail($sformatf("TIMEOUT %0d after a core reset %0d core cycles ahead of an access", data, lead));
      end
      write_core(TIMEOUT, 32'd1234);
    end

    entries_kept_through_core_reset();

    // the slice still works: the whole case from a clean core
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_ready("after the last core reset");
    check_core_reset_values("after the last core reset", 0);
    run_case("end of traffic after core resets");
    u_ahb.expect_read(SCRATCH, 32'h5c5c_0001, "SCRATCH after every core reset");
  endtask

  task automatic check_fabric_reset_values_kept(logic [31:0] scratch);
    u_ahb.expect_read(ID, ID_VALUE, "ID after a core reset");
    u_ahb.expect_read(SCRATCH, scratch, "SCRATCH kept across a core reset");
  endtask

  // -------------------------------------------------------------------------
  // reset_fabric
  // -------------------------------------------------------------------------

  // A fabric reset at its minimum length with an address phase driven inside
  // it, then an access in the first cycle after it ends. first selects a
  // write then read back (1) or a read first (2).
  task automatic fabric_reset_with_access(logic [11:0] inside_address, logic [11:0] address,
                                          logic [31:0] data, logic [31:0] reset_value, int first);
    logic [31:0] rdata;
    int response;
    u_ahb.lock();
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    u_ahb.transfer_in_reset(1'b1, inside_address, 32'hbad0_bad0);
    repeat (FABRIC_RESET_CYCLES - 3) begin
      @(posedge fabric_clk);
    end
    fabric_rst_n <= 1'b1;
    if (first == 1) begin
      u_ahb.issue(1'b1, address, 3'd2, data, rdata, response, 1'b1);
      if (response != OKAY) begin
        fail($sformatf("write of %h in the first cycle after the fabric reset ended %s", address,
                       u_ahb.response_name(response)));
      end
      u_ahb.issue(1'b0, address, 3'd2, 32'h0, rdata, response, 1'b1);
      if (response != OKAY || rdata !== data) begin
        fail($sformatf("read back of %h after the fabric reset: %s %h, expected %h", address,
                       u_ahb.response_name(response), rdata, data));
      end
    end else begin
      u_ahb.issue(1'b0, address, 3'd2, 32'h0, rdata, response, 1'b1);
      if (response != OKAY || rdata !== reset_value) begin
        fail($sformatf("read of %h in the first cycle after the fabric reset: %s %h, expected %h", address,
                       u_ahb.response_name(response), rdata, reset_value));
      end
      u_ahb.issue(1'b1, address, 3'd2, data, rdata, response, 1'b1);
      u_ahb.issue(1'b0, address, 3'd2, 32'h0, rdata, response, 1'b1);
      if (response != OKAY || rdata !== data) begin
        fail($sformatf("read back of %h after the fabric reset: %s %h, expected %h", address,
                       u_ahb.response_name(response), rdata, data));
      end
    end
    u_ahb.unlock();
  endtask

  // Review case 3: a fabric reset in each core cycle of a match entry write
  // leaves the entry whole-old or whole-new.
  task automatic match_write_reset_sweep(int entry, string when);
    logic [31:0] code [2];
    logic [31:0] vendor [2];
    logic [5:0] control [2];
    logic [31:0] read_code;
    logic [31:0] read_vendor;
    logic [31:0] read_control;
    logic [31:0] rdata;
    int response;
    int span;
    int old_side;
    int trials;
    int covered;
    bit hit [int];
    int outcome [2];

    code = '{32'hfeed_0a01, 32'hfeed_0b02};
    vendor = '{32'hface_0a01, 32'hface_0b02};
    control = '{6'b100_001, 6'b101_011};
    write_entry(entry, code[0], vendor[0], control[0]);
    u_ahb.write(MATCH_SELECT, 32'(entry));
    u_ahb.read(MATCH_READ_CODE, rdata);
    span = handshake_core_cycles() + 2;
    old_side = 0;
    outcome = '{0, 0};
    trials = 0;
    covered = 0;
    while ((trials == 0 || offsets_missing(hit, span) != "") && trials < 400) begin
      int new_side;
      int offset;
      new_side = 1 - old_side;
      offset = trials % (span + 1);
      u_ahb.write(MATCH_CODE, code[new_side]);
      u_ahb.write(MATCH_VENDOR, vendor[new_side]);
      repeat ($urandom_range(3)) begin
        @(posedge fabric_clk);
      end
      transfer_under_reset(1'b1, MATCH_WRITE, {10'h0, 6'(entry), 7'h0, control[new_side][5:3], 3'h0,
                           control[new_side][2:0]}, 1'b0, 1'b1, offset, response, rdata);
      if (!hit.exists(reset_core_offset)) begin
        hit[reset_core_offset] = 1;
        covered++;
      end
      trials++;
      u_ahb.write(MATCH_SELECT, 32'(entry));
      u_ahb.read(MATCH_READ_CODE, read_code);
      u_ahb.read(MATCH_READ_VENDOR, read_vendor);
      u_ahb.read(MATCH_READ_CTRL, read_control);
      if (read_code === code[new_side] && read_vendor === vendor[new_side]
          && read_control === entry_control_word(control[new_side])) begin
        outcome[1]++;
        old_side = new_side;
      end else if (read_code === code[old_side] && read_vendor === vendor[old_side]
                   && read_control === entry_control_word(control[old_side])) begin
        outcome[0]++;
        if (response == OKAY) begin
          fail($sformatf("%s: entry %0d kept its old contents after its write ended OKAY", when, entry));
        end
      end else begin
        fail($sformatf("%s: entry %0d reads %h %h %h after a fabric reset %0d core cycles into its write",
                       when, entry, read_code, read_vendor, read_control, reset_core_offset));
        write_entry(entry, code[0], vendor[0], control[0]);
        old_side = 0;
      end
    end
    $display("%s: %0d trials, %0d core offsets up to %0d reached, entry old %0d times, new %0d times", when,
             trials, covered, span, outcome[0], outcome[1]);
    if (offsets_missing(hit, span) != "") begin
      fail($sformatf("%s: core offsets%s not reached", when, offsets_missing(hit, span)));
    end
    write_entry(entry, code[0], vendor[0], 6'b000_000);
  endtask

  task automatic test_reset_fabric();
    logic [31:0] timeout_value;
    logic [31:0] data;
    bit completed;
    int entry;
    initial_reset();
    u_case.walk_all();
    entry = -1;
    for (int i = 15; i >= 0; i--) begin
      if (!u_case.entry_used[i] && entry < 0) begin
        entry = i;
      end
    end
    if (u_case.avp_seen.exists({32'hfeed_0a01, 32'hface_0a01})
        || u_case.avp_seen.exists({32'hfeed_0b02, 32'hface_0b02})) begin
      fail("the case uses the codes of the bench's spare entry");
    end

    u_records.restart();
    messages_sent = 0;
    traffic_done = 0;
    set_phase(0);
    apply_config();
    settle(0);
    u_ahb.write(INT_ENABLE, CLEAR_DONE);
    check_irq(1'b1, "with CLEAR_DONE enabled");
    read_core(TIMEOUT, timeout_value);
    branch_done[20] = 0;
    branch_done[21] = 0;
    fork
      begin
        run_traffic(0, u_case.beat_count - 1, 0, completed);
        traffic_done = 1;
        branch_done[20] = 1;
      end
      begin
        // fabric reset alone in mid-traffic, DR-6 write then read back
        repeat (200) begin
          @(posedge core_clk);
        end
        u_ahb.write(SCRATCH, 32'h1357_9bdf);
        fabric_reset_with_access(SCRATCH, SCRATCH, 32'hd6d6_0001, 32'h0, 1);
        check_irq(1'b1, "after a fabric reset");
        u_ahb.expect_read(TIMEOUT, timeout_value, "TIMEOUT kept across a fabric reset");
        u_ahb.expect_read(INT_ENABLE, CLEAR_DONE, "INT_ENABLE kept across a fabric reset");

        // DR-6 with a read first, and a core register in the first cycle
        fabric_reset_with_access(INT_ENABLE, SCRATCH, 32'hd6d6_0002, 32'h0, 2);
        u_ahb.expect_read(INT_ENABLE, CLEAR_DONE, "INT_ENABLE after a write inside a fabric reset");
        fabric_reset_with_access(SCRATCH, INT_ENABLE, 32'h0000_000f, CLEAR_DONE, 1);
        fabric_reset_with_access(SCRATCH, INT_ENABLE, CLEAR_DONE, 32'h0000_000f, 2);
        u_ahb.expect_read(SCRATCH, 32'h0, "SCRATCH after a write inside a fabric reset");
        check_irq(1'b1, "after the fabric resets");

        // review case 3 under traffic
        if (entry < 0) begin
          fail("no spare match entry for the match write sweep");
        end else begin
          match_write_reset_sweep(entry, "match write under fabric reset");
        end
        branch_done[21] = 1;
      end
    join_none
    wait (branch_done[20] && branch_done[21]);
    if (!completed) begin
      fail("traffic did not complete");
    end
    wait_records("end of traffic");
    check_counters("end of traffic");
    control_write_reset_sweep();
    u_ahb.expect_read(TIMEOUT, timeout_value, "TIMEOUT after every fabric reset");
  endtask

  // A CONTROL write with the fabric reset sampled lag fabric edges after the
  // request rose (0 is the edge that would raise it).
  task automatic control_write_under_fabric_reset(logic [31:0] data, int lag, output int response);
    logic [31:0] unused;
    u_ahb.lock();
    branch_done[48] = 0;
    branch_done[49] = 0;
    fork
      begin
        u_ahb.issue(1'b1, CONTROL, 3'd2, data, unused, response);
        branch_done[48] = 1;
      end
      begin
        @(u_ahb.address_taken);
        repeat (lag) begin
          @(posedge fabric_clk);
        end
        fabric_rst_n <= 1'b0;
        repeat (FABRIC_RESET_CYCLES) begin
          @(posedge fabric_clk);
        end
        fabric_rst_n <= 1'b1;
        branch_done[49] = 1;
      end
    join_none
    wait (branch_done[48] && branch_done[49]);
    u_ahb.release_bus();
    u_ahb.unlock();
  endtask

  // Review case E-11: CONTROL written 0x0000_000C (UNMATCHED_DROP and
  // COUNTER_CLEAR, SCAN_ENABLE 0) over 0x0000_0001, with the fabric reset
  // one fabric cycle after the request, and in a few trials at the request
  // edge or a cycle later. The write acts whole (CONTROL 0x0000_0008 and
  // every counter 0) or not at all (0x0000_0001 and the counters kept), and
  // the misses that follow are dropped or kept as CONTROL reads.
  localparam int CONTROL_RESET_TRIALS = 12;
  localparam int CONTROL_RESET_MISSES = 2;

  task automatic control_write_reset_sweep();
    logic [31:0] earlier [9];
    logic [31:0] later [9];
    logic [31:0] expected;
    logic [31:0] data;
    int response;
    int lag;
    int first;
    int kept;
    bit whole;
    int outcome [3][2];
    $display("%0.3f ns reset_fabric: CONTROL writes cut by a fabric reset", $realtime);
    outcome = '{'{0, 0}, '{0, 0}, '{0, 0}};
    u_records.captured.delete();
    u_records.capture = 1;
    for (int trial = 0; trial < CONTROL_RESET_TRIALS; trial++) begin
      lag = (trial % 3 == 2) ? 2 * ((trial / 3) % 2) : 1;
      write_core(CONTROL, 32'h1);
      read_counters(earlier);
      repeat ($urandom_range(3)) begin
        @(posedge fabric_clk);
      end
      control_write_under_fabric_reset(32'hc, lag, response);
      read_core(CONTROL, data);
      whole = (data === 32'h8);
      if (data !== 32'h8 && data !== 32'h1) begin
        fail($sformatf("CONTROL reads %h after its write of 0000000C met a fabric reset %0d fabric edges %s",
                       data, lag, "after the request edge, expected 00000008 or 00000001"));
      end
      if (response == ERROR || (response == OKAY && !whole)) begin
        fail($sformatf("CONTROL write under a fabric reset ended %s with CONTROL %h", u_ahb.response_name(response),
                       data));
      end
      read_counters(later);
      for (int i = 0; i < 9; i++) begin
        expected = whole ? 32'h0 : earlier[i];
        if (later[i] !== expected) begin
          fail($sformatf("counter %s reads %0d after a cut CONTROL write with CONTROL %h, expected %0d",
                         COUNTER_NAMES[i], later[i], data, expected));
        end
      end
      outcome[lag][whole]++;

      // misses after it are kept or dropped as CONTROL reads
      first = u_records.captured.size();
      for (int i = 0; i < CONTROL_RESET_MISSES; i++) begin
        send_answer_to_key({15'h6d5b, 1'b0, $urandom});
      end
      wait_counter(3, later[3] + 32'(CONTROL_RESET_MISSES), "misses after a cut CONTROL write");
      repeat (100) begin
        @(posedge core_clk);
      end
      kept = 0;
      for (int i = first; i < u_records.captured.size(); i++) begin
        kept += int'(u_records.captured[i][130:128] == 3'd5);
      end
      if (kept != (whole ? 0 : CONTROL_RESET_MISSES) || u_records.captured.size() != first + kept) begin
        fail($sformatf("%0d records, %0d UNMATCHED, for %0d misses with CONTROL %h",
                       u_records.captured.size() - first, kept, CONTROL_RESET_MISSES, data));
      end
      wait_counter(5, later[5] + 32'(CONTROL_RESET_MISSES), "UNMATCHED after a cut CONTROL write");
      wait_counter(8, later[8] + 32'(kept), "RECORDS after a cut CONTROL write");
    end
    u_records.capture = 0;
    write_core(CONTROL, 32'h1);
    $display("CONTROL under fabric reset, whole/none: %0d/%0d at the request edge, %0d/%0d a cycle after, %s",
             outcome[0][1], outcome[0][0], outcome[1][1], outcome[1][0],
             $sformatf("%0d/%0d two after", outcome[2][1], outcome[2][0]));
  endtask

  // -------------------------------------------------------------------------
  // reset_all
  // -------------------------------------------------------------------------

  // Random register contents, match entries, traffic and back-pressure, then
  // both resets at their minimum lengths.
  task automatic random_state_then_reset(int variant);
    bit completed;
    int cut;
    cut = int'($urandom_range(u_case.beat_count - 1));
    $display("%0.3f ns reset_all: random start %0d, traffic to beat %0d", $realtime, variant, cut);
    u_records.checking = 0;
    u_records.set_mode(READY_RANDOM);
    messages_sent = 0;
    traffic_done = 0;
    set_phase(0);
    apply_config();
    branch_done[22] = 0;
    branch_done[23] = 0;
    fork
      begin
        if (u_case.beat_count > 0) begin
          run_traffic(0, cut, 1, completed);
        end
        traffic_done = 1;
        branch_done[22] = 1;
      end
      begin
        while (!traffic_done) begin
          case ($urandom_range(5))
            0: u_ahb.write(SCRATCH, $urandom);
            1: u_ahb.write(TIMEOUT, 32'($urandom_range(30000)));
            2: u_ahb.write(INT_ENABLE, $urandom);
            3: write_entry(int'($urandom_range(63)), $urandom, $urandom, 6'($urandom));
            4: u_ahb.write(MATCH_SELECT, $urandom);
            default: u_ahb.write(CONTROL, 32'($urandom_range(1)));
          endcase
        end
        branch_done[23] = 1;
      end
    join_none
    wait (branch_done[22] && branch_done[23]);
    repeat ($urandom_range(200)) begin
      @(posedge core_clk);
    end
    // both together, core first, or fabric first
    u_ahb.lock();
    case (variant % 3)
      0: begin
        @(posedge fabric_clk);
        fabric_rst_n <= 1'b0;
        #(0.01);
        core_rst_n = 1'b0;
        branch_done[24] = 0;
        branch_done[25] = 0;
        fork
          begin
            core_reset_release_after(CORE_RESET_CYCLES);
            branch_done[24] = 1;
          end
          begin
            repeat (FABRIC_RESET_CYCLES) begin
              @(posedge fabric_clk);
            end
            fabric_rst_n <= 1'b1;
            branch_done[25] = 1;
          end
        join_none
        wait (branch_done[24] && branch_done[25]);
      end
      1: begin
        branch_done[26] = 0;
        branch_done[27] = 0;
        fork
          begin
            core_reset_pulse(CORE_RESET_CYCLES);
            branch_done[26] = 1;
          end
          begin
            repeat (3) begin
              @(posedge fabric_clk);
            end
            fabric_reset_pulse(FABRIC_RESET_CYCLES);
            branch_done[27] = 1;
          end
        join_none
        wait (branch_done[26] && branch_done[27]);
      end
      default: begin
        branch_done[28] = 0;
        branch_done[29] = 0;
        fork
          begin
            fabric_reset_pulse(FABRIC_RESET_CYCLES);
            branch_done[28] = 1;
          end
          begin
            repeat (5) begin
              @(posedge core_clk);
            end
            core_reset_pulse(CORE_RESET_CYCLES);
            branch_done[29] = 1;
          end
        join_none
        wait (branch_done[28] && branch_done[29]);
      end
    endcase
    u_ahb.unlock();
    u_records.set_mode(READY_ALWAYS);
    u_records.checking = 1;
    u_records.restart();
    wait_core_ready("after both resets");
    check_fabric_reset_values($sformatf("after both resets, variant %0d", variant));
    check_core_reset_values($sformatf("after both resets, variant %0d", variant), MAX_MATCH_ENTRIES);
  endtask

  // In capture and shift (test_mode 1) the reset pins drive the domain resets
  // and both reset copies directly. The core domain is then in reset from the
  // first core edge that samples core_rst_n low, and the fabric side sees it
  // at the next fabric edge, so a core register access ends with the ERROR at
  // once instead of waiting for the synchronised copy.
  task automatic test_mode_resets();
    int response;
    logic [31:0] data;
    longint taken;
    bit write;
    $display("%0.3f ns reset_all: core resets in test mode", $realtime);
    wait_core_ready("before test mode");
    @(negedge core_clk);
    test_mode = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      write = (trial % 2 == 1);
      wait_core_ready("in test mode");
      repeat ($urandom_range(20, 1)) begin
        @(posedge core_clk);
      end
      u_ahb.lock();
      core_reset_assert();
      @(posedge core_clk);
      @(negedge core_clk);
      if (in_ready !== 1'b0) begin
        fail($sformatf("test mode: in_ready %b one core edge after core_rst_n fell, expected 0", in_ready));
      end
      u_ahb.issue(write, TIMEOUT, 3'd2, 32'd2222, data, response);
      taken = u_ahb.last_done_edge - u_ahb.last_address_edge;
      if (response != ERROR || taken != 2) begin
        fail($sformatf("test mode: %s of TIMEOUT in core reset ended %s %0d fabric edges after its address phase",
                       access_name(write), u_ahb.response_name(response), taken));
      end
      core_reset_release_after(CORE_RESET_CYCLES);
      u_ahb.unlock();
    end
    wait_core_ready("after the resets in test mode");
    u_ahb.expect_read(TIMEOUT, TIMEOUT_RESET, "TIMEOUT after core resets in test mode");
    @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  task automatic test_reset_all();
    logic [31:0] data;
    int response;
    int span;
    int trials;
    int covered;
    bit hit [int];

    // both from the start at their minimum lengths
    u_records.set_mode(READY_ALWAYS);
    timestamp = u_case.phase_timestamp(0);
    branch_done[30] = 0;
    branch_done[31] = 0;
    fork
      begin
        core_reset_release_after(CORE_RESET_CYCLES);
        branch_done[30] = 1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) begin
          @(posedge fabric_clk);
        end
        fabric_rst_n <= 1'b1;
        branch_done[31] = 1;
      end
    join_none
    wait (branch_done[30] && branch_done[31]);
    wait_core_ready("after the first reset");
    check_fabric_reset_values("after the first reset");
    check_core_reset_values("after the first reset", MAX_MATCH_ENTRIES);

    // from random start states
    for (int variant = 0; variant < 3; variant++) begin
      random_state_then_reset(variant);
    end

    // both resets in each core cycle of a register read and write
    $display("%0.3f ns reset_all: both resets across register transfers", $realtime);
    write_core(TIMEOUT, 32'd1234);
    u_ahb.read(TIMEOUT, data);
    span = handshake_core_cycles() + 2;
    for (int write = 0; write < 2; write++) begin
      hit.delete();
      covered = 0;
      trials = 0;
      while ((trials == 0 || offsets_missing(hit, span) != "") && trials < 400) begin
        repeat ($urandom_range(3)) begin
          @(posedge fabric_clk);
        end
        transfer_under_reset(write[0], TIMEOUT, 32'd2222, 1'b1, 1'b1, trials % (span + 1), response, data);
        if (!hit.exists(reset_core_offset)) begin
          hit[reset_core_offset] = 1;
          if (reset_core_offset <= span) begin
            covered++;
          end
        end
        trials++;
        u_ahb.expect_read(SCRATCH, 32'h0, "SCRATCH after both resets");
        read_core(TIMEOUT, data);
        if (data !== TIMEOUT_RESET) begin
          fail($sformatf("TIMEOUT %0d after both resets %0d core cycles into a %s", data, reset_core_offset,
                         access_name(write)));
        end
        write_core(TIMEOUT, 32'd1234);
        u_ahb.write(SCRATCH, 32'h2468_ace0);
      end
      $display("both resets across a %s: %0d trials, %0d core offsets up to %0d reached", access_name(write),
               trials, covered, span);
      if (offsets_missing(hit, span) != "") begin
        fail($sformatf("both resets across a %s: core offsets%s not reached", access_name(write),
                       offsets_missing(hit, span)));
      end
    end

    test_mode_resets();

    // the whole case after all of it, from both resets together
    $display("%0.3f ns reset_all: whole case", $realtime);
    branch_done[32] = 0;
    branch_done[33] = 0;
    fork
      begin
        core_reset_pulse(CORE_RESET_CYCLES);
        branch_done[32] = 1;
      end
      begin
        fabric_reset_pulse(FABRIC_RESET_CYCLES);
        branch_done[33] = 1;
      end
    join_none
    wait (branch_done[32] && branch_done[33]);
    wait_core_ready("after the last resets");
    check_core_reset_values("after the last resets", 0);
    run_case("end of traffic after both resets");
  endtask

  // -------------------------------------------------------------------------
  // Run selection
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_directory)) begin
      case_directory = {"tests/cases/", test_name};
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 1_000_000;
    end
    void'($urandom(seed));

    u_case.load(case_directory);
    if (!u_case.loaded) begin
      finish_run();
    end else begin
      u_records.load({case_directory, "/records.hex"}, {case_directory, "/alternatives.hex"},
                     u_case.record_count, {case_directory, "/drops.hex"});
      $display("run %s, seed %0d", test_name, seed);
      run_index = -1;
      foreach (RUN_NAMES[i]) begin
        if (RUN_NAMES[i] == test_name) begin
          run_index = i;
        end
      end
      tests_may_start = 1;
    end
  end

  // Each run is its own process, which keeps the generated code of one run
  // apart from the others.
  initial begin
    wait (tests_may_start);
    if (run_index < 0) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start && run_index == 0);  // workload
    initial_reset();
    run_measured(0);
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 1);  // walker
    initial_reset();
    run_measured(1);
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 2);  // table
    initial_reset();
    run_measured(2);
    finish_run();
  end

  initial begin
    wait (tests_may_start && (run_index == 3 || run_index == 5));
    test_plain();
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 8);  // ageing
    test_plain();
    scan_after_clear();
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 4);  // backpressure
    test_backpressure();
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 6);  // ahb
    test_ahb();
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 7);  // match_update
    test_match_update();
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 9);  // reset_core
    test_reset_core();
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 10);  // reset_fabric
    test_reset_fabric();
    finish_run();
  end

  initial begin
    wait (tests_may_start && run_index == 11);  // reset_all
    test_reset_all();
    finish_run();
  end

endmodule
