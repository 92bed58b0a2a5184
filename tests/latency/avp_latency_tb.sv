// ---------------------------------------------------------------------------
// avp_latency_tb.sv  table latency measured inside the slice
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module avp_latency_tb;

  // The latency runs from edge 0, at which the key is registered at the
  // table, to the edge at which the key macro takes the operation's hit, miss
  // or delete write. The plan writes at edge 4 and the limit is edge 6.
  localparam int PLANNED_CYCLES = 4;
  localparam int LIMIT_CYCLES   = 6;
  localparam int STALE_CYCLES   = 12;

  avp_tb u_bench ();

  // -------------------------------------------------------------------------
  // Table signals
  // -------------------------------------------------------------------------

  wire        clk          = u_bench.dut.u_txt.clk;
  wire        lookup_valid = u_bench.dut.u_txt.lookup_valid;
  wire        lookup_scan  = u_bench.dut.u_txt.lookup_scan;
  wire        lookup_answer = u_bench.dut.u_txt.lookup_answer;
  wire [47:0] lookup_key   = u_bench.dut.u_txt.lookup_key;
  wire [7:0]  lookup_set   = u_bench.dut.u_txt.lookup_set;
  wire [3:0]  key_write    = u_bench.dut.u_txt.key_write;
  wire [7:0]  key_address  = u_bench.dut.u_txt.key_address;
  wire [63:0] key_word     = u_bench.dut.u_txt.key_write_data;
  wire        update_answer = u_bench.dut.u_txt.update_answer;
  wire        clear_active = u_bench.dut.u_txt.clear_active;
  wire [47:0] update_key   = u_bench.dut.u_txt.update_key;

  // -------------------------------------------------------------------------
  // Operations in flight
  // -------------------------------------------------------------------------

  typedef struct {
    longint start;
    bit     scan;
    bit     answer;
    logic [47:0] key;
    logic [7:0]  set;
  } operation_t;

  operation_t in_flight [$];

  longint edge_count;
  int valid_run;
  int operations;
  int written;
  int without_write;
  int unmatched_writes;
  int sweep_writes;
  int longest;
  int shortest;
  int histogram [0:15];

  initial begin
    edge_count = 0;
    valid_run = 0;
    operations = 0;
    written = 0;
    without_write = 0;
    unmatched_writes = 0;
    sweep_writes = 0;
    longest = 0;
    shortest = 1000;
    foreach (histogram[i]) begin
      histogram[i] = 0;
    end
  end

  // Values as the next rising edge samples them.
  logic        seen_valid = '0;
  logic        seen_scan = '0;
  logic        seen_answer = '0;
  logic [47:0] seen_key = '0;
  logic [7:0]  seen_set = '0;
  logic [3:0]  seen_write = '0;
  logic [7:0]  seen_address = '0;
  logic [63:0] seen_word = '0;
  logic        seen_update_answer = '0;
  logic        seen_clear = '0;
  logic [47:0] seen_update_key = '0;

  always @(negedge clk) begin
    seen_valid = lookup_valid;
    seen_scan = lookup_scan;
    seen_answer = lookup_answer;
    seen_key = lookup_key;
    seen_set = lookup_set;
    seen_write = key_write;
    seen_address = key_address;
    seen_word = key_word;
    seen_update_answer = update_answer;
    seen_clear = clear_active;
    seen_update_key = update_key;
  end

  // An insert carries its own key. A delete is the answer whose key is in
  // the update stage, or else a scan visit of the set. A scan visit leaves
  // the key of the previous message and the answer flag of a waiting one in
  // the lookup stage, so only message operations are matched by key.
  function automatic int find(bit insert, logic [47:0] key, logic [7:0] set, bit answer,
                              logic [47:0] answer_key);
    foreach (in_flight[i]) begin
      if (insert && !in_flight[i].scan && !in_flight[i].answer && in_flight[i].key == key) begin
        return i;
      end
      if (!insert && answer && !in_flight[i].scan && in_flight[i].answer && in_flight[i].key == answer_key
          && in_flight[i].set == set) begin
        return i;
      end
      if (!insert && !answer && in_flight[i].scan && in_flight[i].set == set) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int index;
    int latency;
    edge_count++;

    // a write sampled here lands at this edge
    if (seen_write != 4'b0000 && seen_clear === 1'b1) begin
      sweep_writes++;
    end else if (seen_write != 4'b0000) begin
      index = find(seen_word[63], seen_word[62:15], seen_address, seen_update_answer, seen_update_key);
      if (index < 0) begin
        unmatched_writes++;
      end else begin
        latency = int'(edge_count - in_flight[index].start);
        written++;
        histogram[latency > 15 ? 15 : latency]++;
        if (latency > longest) begin
          longest = latency;
        end
        if (latency < shortest) begin
          shortest = latency;
        end
        in_flight.delete(index);
      end
    end

    // operations that never write: answers that miss, idle scan visits
    while (in_flight.size() > 0 && edge_count - in_flight[0].start > STALE_CYCLES) begin
      without_write++;
      void'(in_flight.pop_front());
    end

    // An operation holds the lookup stage for its two-cycle slot, so a new
    // one begins at every other cycle of a run of valid cycles. It was
    // registered at the previous edge, which is its edge 0.
    if (seen_valid === 1'b1) begin
      if (valid_run % 2 == 0) begin
        in_flight.push_back('{edge_count - 1, seen_scan, seen_answer, seen_key, seen_set});
        operations++;
      end
      valid_run++;
    end else begin
      valid_run = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Result, after the bench has finished the table run
  // -------------------------------------------------------------------------

  final begin
    bit pass;
    $display("table latency: %0d operations, %0d with a key write, %0d without", operations, written,
             without_write + in_flight.size());
    $display("  %0d clear sweep writes, %0d writes of no operation", sweep_writes, unmatched_writes);
    for (int i = 0; i < 16; i++) begin
      if (histogram[i] > 0) begin
        $display("  %2d cycles  %0d operations", i, histogram[i]);
      end
    end
    pass = written > 0 && longest <= LIMIT_CYCLES && unmatched_writes == 0 && u_bench.total_errors() == 0;
    if (written > 0 && (longest != PLANNED_CYCLES || shortest != PLANNED_CYCLES)) begin
      $display("note: latency %0d to %0d cycles, the plan gives %0d", shortest, longest, PLANNED_CYCLES);
    end
    if (u_bench.total_errors() != 0) begin
      $display("note: the table run itself failed");
    end
    $display("FIGURE table_latency_cycles %0d", longest);
    if (pass) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
  end

endmodule
