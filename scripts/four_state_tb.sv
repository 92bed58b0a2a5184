// ---------------------------------------------------------------------------
// four_state_tb.sv  unknown outputs after reset, four-state
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_PERIOD = 940;
  localparam int FABRIC_PERIOD = 2000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_CYCLES = 1200;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic core_released = 0;
  logic fabric_released = 0;
  logic skip_reset;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Without +skip_reset both resets start low and rise after their minimum
  // lengths. With it they never assert, which must fail.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      core_rst_n = 1;
      fabric_rst_n = 1;
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #100;
    core_rst_n = 1;
    core_released = 1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    #200;
    fabric_rst_n = 1;
    fabric_released = 1;
  end

  // ---------------------------------------------------------------------------
  // Slice with every input known
  // ---------------------------------------------------------------------------

  logic [31:0]  timestamp = 0;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          in_ready;
  wire          rec_valid;
  wire  [255:0] rec_data;
  wire          irq;
  wire  [7:0]   scan_out;

  // One slave on the bus, so HREADY follows HREADYOUT once the slave is out of reset
  assign ahb_hready = fabric_released ? ahb_hreadyout : 1'b1;

  always @(posedge core_clk)
    timestamp <= timestamp + 1;

  avp_slice u_slice (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'd0),
    .in_start      (1'b0),
    .in_end        (1'b0),
    .in_count      (5'd0),
    .in_meta       (32'd0),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b1),
    .rec_data      (rec_data),
    .timestamp     (timestamp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks on every cycle after release
  // ---------------------------------------------------------------------------

  // 0 in_ready, 1 rec_valid, 2 scan_out, 3 ahb_hreadyout, 4 ahb_hresp, 5 irq
  localparam int CONTROLS = 6;
  string control_name [CONTROLS] = '{"in_ready", "rec_valid", "scan_out", "ahb_hreadyout", "ahb_hresp", "irq"};
  int unknown [CONTROLS] = '{0, 0, 0, 0, 0, 0};
  int first_unknown [CONTROLS] = '{-1, -1, -1, -1, -1, -1};
  int core_cycle = 0;
  int fabric_cycle = 0;
  int rec_data_unknown = 0;
  int rec_data_bad = 0;
  int hrdata_unknown = 0;
  int hrdata_bad = 0;
  int read_hung = 0;
  int ready_cycle = -1;

  task automatic note(input int index, input logic [7:0] value, input int cycle);
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_unknown[index] < 0)
        first_unknown[index] = cycle;
    end
  endtask

  always @(negedge core_clk)
    if (core_released) begin
      note(0, in_ready, core_cycle);
      note(1, rec_valid, core_cycle);
      note(2, scan_out, core_cycle);
      if ($isunknown(rec_data))
        if (rec_valid === 1'b1)
          rec_data_bad++;
        else
          rec_data_unknown++;
      if (in_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = core_cycle;
      core_cycle++;
    end

  always @(negedge fabric_clk)
    if (fabric_released) begin
      note(3, ahb_hreadyout, fabric_cycle);
      note(4, ahb_hresp, fabric_cycle);
      note(5, irq, fabric_cycle);
      if ($isunknown(ahb_hrdata))
        hrdata_unknown++;
      fabric_cycle++;
    end

  // ---------------------------------------------------------------------------
  // Register reads, fabric and core side
  // ---------------------------------------------------------------------------

  task automatic ahb_read(input logic [11:0] address);
    int waited;

    @(posedge fabric_clk);
    #200;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    @(posedge fabric_clk);
    #200;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;

    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 100);

    if (ahb_hreadyout !== 1'b1) begin
      read_hung++;
      $display("FOUR read 0x%03h  no end after %0d cycles", address, waited);
    end
    else begin
      // hrdata must be known when a read ends with OKAY
      if (ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
        hrdata_bad++;
      $display("FOUR read 0x%03h  hresp %b  hrdata %h  after %0d wait cycles", address, ahb_hresp, ahb_hrdata, waited - 1);
    end
  endtask

  initial begin
    wait (core_released && fabric_released);
    repeat (20) @(posedge fabric_clk);
    ahb_read(12'h000);
    ahb_read(12'h024);
    wait (ready_cycle >= 0 || core_cycle >= CORE_CYCLES / 2);
    ahb_read(12'h024);
    ahb_read(12'h02c);
    wait (core_cycle >= CORE_CYCLES);
    report();
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  task automatic report;
    int failed;

    failed = 0;
    $display("FOUR %s, %0d core and %0d fabric cycles checked after release, in_ready 1 from core cycle %0d",
             skip_reset ? "resets skipped" : "resets at minimum length", core_cycle, fabric_cycle, ready_cycle);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("FOUR control %-14s %s  unknown in %0d cycles%s", control_name[index],
               unknown[index] == 0 ? "PASS" : "FAIL", unknown[index],
               first_unknown[index] < 0 ? "" : $sformatf(", first at cycle %0d", first_unknown[index]));
      failed += unknown[index] != 0;
    end
    $display("FOUR data    rec_data       %s  unknown in %0d cycles with rec_valid 0 (allowed), %0d with rec_valid 1",
             rec_data_bad == 0 ? "PASS" : "FAIL", rec_data_unknown, rec_data_bad);
    $display("FOUR data    ahb_hrdata     %s  unknown in %0d fabric cycles, %0d of them at the end of an OKAY read",
             hrdata_bad == 0 ? "PASS" : "FAIL", hrdata_unknown, hrdata_bad);
    $display("FOUR reads   %s  %0d without an end", read_hung == 0 ? "PASS" : "FAIL", read_hung);
    failed += read_hung != 0;
    failed += rec_data_bad != 0;
    failed += hrdata_bad != 0;
    if (failed != 0)
      $fatal(1, "FOUR FAIL");
    $display("FOUR PASS");
    $finish;
  endtask

endmodule
