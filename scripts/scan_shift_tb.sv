// ---------------------------------------------------------------------------
// scan_shift_tb.sv  shift bench for the eight scan chains
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int DEPTH = 16384;

  // ---------------------------------------------------------------------------
  // Chain shape from the netlist
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int inverted [CHAINS];
  int random_bits;
  int flush_bits;
  int cycles;

  // ---------------------------------------------------------------------------
  // Clocks at the shift rate
  // ---------------------------------------------------------------------------

  logic core_clk = 0;
  logic fabric_clk = 0;

  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 fabric_clk = ~fabric_clk;
  end

  // ---------------------------------------------------------------------------
  // Slice in shift mode
  // ---------------------------------------------------------------------------

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        in_ready;
  wire        rec_valid;
  wire [255:0] rec_data;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;

  avp_slice u_slice (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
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
    .timestamp     (32'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus: random bits, then zeros, then ones, then random bits
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] stream [DEPTH];
  int errors [CHAINS][3];
  int checked [CHAINS][3];
  int first_error [CHAINS];

  function automatic int phase_of(int index);
    if (index < random_bits)
      return 0;
    if (index < random_bits + flush_bits)
      return 1;
    if (index < random_bits + 2 * flush_bits)
      return 2;
    return 0;
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];
    int phase;
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "SCAN ERROR missing +length%0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        $fatal(1, "SCAN ERROR missing +inverted%0d", chain);
      inverted[chain] = value;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      first_error[chain] = -1;
      for (int kind = 0; kind < 3; kind++) begin
        errors[chain][kind] = 0;
        checked[chain][kind] = 0;
      end
    end

    random_bits = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > random_bits)
        random_bits = length[chain];
    random_bits = random_bits + 16;
    flush_bits = random_bits;
    cycles = 3 * random_bits + random_bits;
    if (cycles > DEPTH) begin
      $fatal(1, "SCAN ERROR chains too long for the bench (%0d cycles)", cycles);
    end

    for (int index = 0; index < cycles; index++) begin
      phase = phase_of(index);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        stream[index][chain] = phase == 1 ? 1'b0 : phase == 2 ? 1'b1 : lfsr[chain][0];
      end
    end
    $display("SCAN shifting %0d cycles: %0d random, %0d zeros, %0d ones, %0d random",
             cycles, random_bits, flush_bits, flush_bits, cycles - random_bits - 2 * flush_bits);
  end

  // ---------------------------------------------------------------------------
  // Shift and compare per chain
  // ---------------------------------------------------------------------------

  // A chain of N flops and I inversions shows the bit taken at edge k on
  // scan_out after edge k + N - 1, inverted when I is odd. Inputs change
  // and outputs are sampled on the falling edge of the chain's own clock.
  task automatic shift_chain(input int chain);
    int index;
    int source;
    int kind;
    logic expected;

    index = 0;
    while (index < cycles) begin
      if (chain == FABRIC_CHAIN)
        @(negedge fabric_clk);
      else
        @(negedge core_clk);

      source = index - length[chain];
      if (source >= 0) begin
        expected = stream[source][chain] ^ inverted[chain][0];
        kind = phase_of(source);
        checked[chain][kind]++;
        if (scan_out[chain] !== expected) begin
          errors[chain][kind]++;
          if (first_error[chain] < 0)
            first_error[chain] = index;
        end
      end

      scan_in[chain] = stream[index][chain];
      index++;
    end
  endtask

  initial begin
    #1;
    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join
    report();
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  task automatic report;
    int failed;
    int passed;
    string first;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed = errors[chain][0] + errors[chain][1] + errors[chain][2] == 0 &&
               checked[chain][0] > 0 && checked[chain][1] > 0 && checked[chain][2] > 0;
      if (!passed)
        failed++;
      first = "";
      if (first_error[chain] >= 0)
        first = $sformatf(", first at shift %0d", first_error[chain]);
      $display("SCAN chain %0d  %s  length %5d  inversions %s  wrong bits: random %0d of %0d, zeros %0d of %0d, ones %0d of %0d%s",
               chain, passed ? "PASS" : "FAIL", length[chain], inverted[chain][0] ? "odd " : "even",
               errors[chain][0], checked[chain][0],
               errors[chain][1], checked[chain][1],
               errors[chain][2], checked[chain][2],
               first);
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  endtask

endmodule
