// ---------------------------------------------------------------------------
// avp_tb_record_monitor.sv  record port sink and comparison
// ---------------------------------------------------------------------------

module avp_tb_record_monitor (
  input  logic         core_clk,
  input  logic         rec_valid,
  input  logic [255:0] rec_data,
  output logic         rec_ready
);

  localparam int MAX_RECORDS = 65536;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HELD    = 3;

  // -------------------------------------------------------------------------
  // Expected records
  // -------------------------------------------------------------------------

  logic [259:0] expected [0:MAX_RECORDS-1];
  logic [259:0] alternative [0:MAX_RECORDS-1];
  bit has_alternatives;
  int expected_count = 0;
  int ordered [$];
  int ordered_next = 0;
  int skipped = 0;
  int free_open [logic [255:0]][$];
  bit free_closed [0:MAX_RECORDS-1];
  int free_total = 0;
  int free_matched = 0;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  int errors = 0;
  bit checking = 1;
  bit forbid = 0;
  bit capture = 0;
  logic [255:0] captured [$];
  int received = 0;
  int received_since_clear = 0;
  longint cycle = 0;
  longint last_record_cycle = 0;
  int ready_mode = READY_HELD;
  bit ready_level = 1'b0;
  int stretch_left = 0;
  bit stretch_low = 0;
  longint longest_low = 0;
  longint low_run = 0;

  initial begin
    rec_ready = 1'b0;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns ERROR [records] %s", $realtime, text);
    end
  endtask

  task automatic load(string path, string alternatives_path, int count);
    int handle;
    expected_count = 0;
    if (count > MAX_RECORDS) begin
      fail($sformatf("%0d records exceed the bench's %0d", count, MAX_RECORDS));
      return;
    end
    if (count > 0) begin
      $readmemh(path, expected, 0, count - 1);
    end

    // a record may instead equal its alternative line, where the case has one
    handle = $fopen(alternatives_path, "r");
    has_alternatives = (handle != 0);
    if (has_alternatives) begin
      $fclose(handle);
      if (count > 0) begin
        $readmemh(alternatives_path, alternative, 0, count - 1);
      end
    end
    expected_count = count;
    restart();
  endtask

  function automatic bit fits(int index, logic [255:0] record);
    return expected[index][255:0] == record || (has_alternatives && alternative[index][255:0] == record);
  endfunction

  // Expectation starts over, as after a core reset and a replay of the case.
  task automatic restart();
    forbid = 0;
    ordered.delete();
    free_open.delete();
    free_total = 0;
    free_matched = 0;
    ordered_next = 0;
    skipped = 0;
    received_since_clear = 0;
    for (int i = 0; i < expected_count; i++) begin
      free_closed[i] = 0;
      if (expected[i][259:256] == 4'd0) begin
        ordered.push_back(i);
      end else begin
        free_total++;
        free_open[expected[i][255:0]].push_back(i);
        if (has_alternatives && alternative[i][255:0] != expected[i][255:0]) begin
          free_open[alternative[i][255:0]].push_back(i);
        end
      end
    end
  endtask

  // Closes one open order-free record equal to record, if any.
  function automatic bit take_free(logic [255:0] record);
    if (!free_open.exists(record)) begin
      return 0;
    end
    while (free_open[record].size() > 0) begin
      int index;
      index = free_open[record].pop_front();
      if (!free_closed[index]) begin
        free_closed[index] = 1;
        free_matched++;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit complete();
    return ordered_next == ordered.size() && free_matched == free_total;
  endfunction

  function automatic int outstanding();
    return (ordered.size() - ordered_next) + (free_total - free_matched);
  endfunction

  function automatic string describe(logic [255:0] record);
    return $sformatf("status %0d/%0d key %h stamp %h data %h", record[130:128], record[2:0],
                     record[127:80], record[47:33], record);
  endfunction

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int i = ordered_next; i < ordered.size() && shown < 5; i++) begin
      fail($sformatf("missing ordered record %0d: %s", ordered[i], describe(expected[ordered[i]][255:0])));
      shown++;
    end
    for (int i = 0; i < expected_count && shown < 10; i++) begin
      if (expected[i][259:256] != 4'd0 && !free_closed[i]) begin
        fail($sformatf("missing order-free record %0d: %s", i, describe(expected[i][255:0])));
        shown++;
      end
    end
    fail($sformatf("%0d of %0d ordered and %0d of %0d order-free records received",
                   ordered_next, ordered.size(), free_matched, free_total));
  endtask

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  task automatic take(logic [255:0] record);
    received++;
    received_since_clear++;
    last_record_cycle = cycle;
    if (forbid) begin
      fail($sformatf("record while none may leave: %s", describe(record)));
      return;
    end
    // records of a directed bench section, checked by the bench itself
    if (capture) begin
      captured.push_back(record);
      return;
    end
    if (!checking) begin
      return;
    end
    if (ordered_next < ordered.size() && fits(ordered[ordered_next], record)) begin
      ordered_next++;
      return;
    end
    if (take_free(record)) begin
      return;
    end
    // a later ordered record means the ones between were lost or reordered
    for (int ahead = ordered_next + 1; ahead < ordered.size() && ahead <= ordered_next + 64; ahead++) begin
      if (fits(ordered[ahead], record)) begin
        fail($sformatf("record %0d is ordered record %0d; %0d before it skipped, the first: %s",
                       received_since_clear, ordered[ahead], ahead - ordered_next,
                       describe(expected[ordered[ordered_next]][255:0])));
        skipped += ahead - ordered_next;
        ordered_next = ahead + 1;
        return;
      end
    end
    if (ordered_next < ordered.size()) begin
      fail($sformatf("record %0d unexpected: %s", received_since_clear, describe(record)));
      fail($sformatf("next ordered record %0d is: %s", ordered[ordered_next],
                     describe(expected[ordered[ordered_next]][255:0])));
    end else begin
      fail($sformatf("record %0d beyond the expected ones: %s", received_since_clear, describe(record)));
    end
  endtask

  // the port as the next rising edge samples it
  logic         seen_valid = '0;
  logic         seen_ready = '0;
  logic [255:0] seen_data = '0;

  always @(negedge core_clk) begin
    seen_valid = rec_valid;
    seen_ready = rec_ready;
    seen_data = rec_data;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (seen_valid === 1'b1 && seen_ready === 1'b1) begin
      take(seen_data);
    end
    if (seen_ready === 1'b0) begin
      low_run <= low_run + 1;
      if (low_run + 1 > longest_low) begin
        longest_low <= low_run + 1;
      end
    end else begin
      low_run <= 0;
    end
    drive_ready();
  end

  // -------------------------------------------------------------------------
  // Ready patterns
  // -------------------------------------------------------------------------

  task automatic set_mode(int mode, bit level = 1'b1);
    ready_mode = mode;
    ready_level = level;
    stretch_left = 0;
    if (mode == READY_HELD) begin
      rec_ready <= level;
    end
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_ALWAYS: begin
        rec_ready <= 1'b1;
      end
      READY_RANDOM: begin
        rec_ready <= ($urandom_range(99) < 70);
      end
      READY_STRETCH: begin
        // long low stretches fill the output FIFO and stall the table
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          stretch_left = stretch_low ? int'($urandom_range(3000, 1200)) : int'($urandom_range(600, 100));
        end
        stretch_left--;
        rec_ready <= stretch_low ? 1'b0 : ($urandom_range(99) < 90);
      end
      default: begin
        rec_ready <= ready_level;
      end
    endcase
  endtask

endmodule
