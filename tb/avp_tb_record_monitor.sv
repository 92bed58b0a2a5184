// ---------------------------------------------------------------------------
// avp_tb_record_monitor.sv  record port sink and comparison
// ---------------------------------------------------------------------------

module avp_tb_record_monitor (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rec_valid,
  input  logic [255:0] rec_data,
  output logic         rec_ready
);

  localparam int MAX_RECORDS = 65536;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HELD    = 3;
  localparam int READY_TRICKLE = 4;

  localparam logic [2:0] STATUS_UNMATCHED = 3'd5;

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

  // Misses that a mid-traffic UNMATCHED_DROP write may drop: the end beat of
  // each one's answer, and the bit after each write with the beat count
  // taken when that write ended (-1 while it runs)
  logic [31:0] drop_line [0:MAX_RECORDS-1];
  bit has_drops;
  bit drop_value [$];
  longint drop_end [$];
  int drop_position = 0;
  int dropped = 0;
  int kept = 0;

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
  int unmatched_received = 0;
  int counted_base = 0;
  int unmatched_base = 0;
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

  task automatic load(string path, string alternatives_path, int count, string drops_path = "");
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
    has_drops = 0;
    if (drops_path != "") begin
      handle = $fopen(drops_path, "r");
      has_drops = (handle != 0);
      if (has_drops) begin
        $fclose(handle);
        if (count > 0) begin
          $readmemh(drops_path, drop_line, 0, count - 1);
        end
      end
    end
    expected_count = count;
    restart();
  endtask

  function automatic bit optional(int index);
    return has_drops && drop_line[index][31];
  endfunction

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
    unmatched_received = 0;
    counted_base = 0;
    unmatched_base = 0;
    drop_value.delete();
    drop_end.delete();
    drop_position = 0;
    dropped = 0;
    kept = 0;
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

  // -------------------------------------------------------------------------
  // Misses under mid-traffic UNMATCHED_DROP writes
  // -------------------------------------------------------------------------

  task automatic drop_start(bit value);
    drop_value.delete();
    drop_end.delete();
    drop_value.push_back(value);
    drop_end.push_back(0);
    drop_position = 0;
  endtask

  task automatic drop_issue(bit value);
    drop_value.push_back(value);
    drop_end.push_back(-1);
  endtask

  task automatic drop_ended(longint beats_taken);
    drop_end[drop_end.size() - 1] = beats_taken;
  endtask

  // Gives the miss of line index the first write at or after the current one
  // whose bit matches, and no earlier one than the last write that ended
  // before its answer's end beat was taken.
  task automatic resolve(int index, bit was_kept);
    int beat;
    int first;
    int found;
    beat = int'(drop_line[index][30:0]);
    first = drop_position;
    for (int j = 1; j < drop_end.size(); j++) begin
      if (drop_end[j] >= 0 && drop_end[j] <= longint'(beat) && j > first) begin
        first = j;
      end
    end
    found = -1;
    for (int j = first; j < drop_value.size() && found < 0; j++) begin
      if (drop_value[j] == !was_kept) begin
        found = j;
      end
    end
    if (found < 0) begin
      fail($sformatf("miss %0d with end beat %0d %s, but no write from %0d of %0d leaves UNMATCHED_DROP at %0d: %s",
                     index, beat, was_kept ? "kept" : "dropped", first, drop_value.size() - 1, !was_kept,
                     describe(expected[index][255:0])));
      return;
    end
    drop_position = found;
    if (was_kept) begin
      kept++;
    end else begin
      dropped++;
    end
  endtask

  // Every line below count that must come has come.
  function automatic bit settled(int count);
    for (int q = ordered_next; q < ordered.size() && ordered[q] < count; q++) begin
      if (!optional(ordered[q])) begin
        return 0;
      end
    end
    for (int i = 0; i < count; i++) begin
      if (expected[i][259:256] != 4'd0 && !free_closed[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Misses below count that have not come were dropped.
  task automatic close_optional(int count);
    while (ordered_next < ordered.size() && ordered[ordered_next] < count && optional(ordered[ordered_next])) begin
      resolve(ordered[ordered_next], 0);
      ordered_next++;
    end
  endtask

  // UNMATCHED records still held in the slice were made before the clear,
  // so the count of kept misses leaves them out.
  task automatic count_from_here(int held_unmatched = 0);
    counted_base = received_since_clear;
    unmatched_base = unmatched_received + held_unmatched;
  endtask

  // Line of the next ordered record to come
  function automatic int next_line();
    if (ordered_next < ordered.size()) begin
      return ordered[ordered_next];
    end
    return expected_count;
  endfunction

  function automatic int status_lines(int first, int last, logic [2:0] status);
    int total;
    total = 0;
    for (int i = first; i < last && i < expected_count; i++) begin
      total += int'(expected[i][130:128] == status);
    end
    return total;
  endfunction

  function automatic int counted();
    return received_since_clear - counted_base;
  endfunction

  function automatic int unmatched_counted();
    return unmatched_received - unmatched_base;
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
    int next;
    received++;
    received_since_clear++;
    if (record[130:128] == STATUS_UNMATCHED) begin
      unmatched_received++;
    end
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

    // misses passed over were dropped
    if (has_drops) begin
      next = ordered_next;
      while (next < ordered.size() && optional(ordered[next]) && !fits(ordered[next], record)) begin
        next++;
      end
      if (next > ordered_next && next < ordered.size() && fits(ordered[next], record)) begin
        while (ordered_next < next) begin
          resolve(ordered[ordered_next], 0);
          ordered_next++;
        end
      end
    end

    if (ordered_next < ordered.size() && fits(ordered[ordered_next], record)) begin
      if (optional(ordered[ordered_next])) begin
        resolve(ordered[ordered_next], 1);
      end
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

  // Flops start from any state in a gate-level run, so no record counts
  // until the first core reset has passed its synchroniser
  localparam int RESET_EDGES = 4;
  int reset_low_edges = 0;
  bit reset_done = 0;

  always @(posedge core_clk) begin
    if (!reset_done) begin
      reset_low_edges <= (core_rst_n === 1'b0) ? reset_low_edges + 1 : 0;
      reset_done <= (core_rst_n === 1'b0) && (reset_low_edges + 1 >= RESET_EDGES);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (reset_done && seen_valid === 1'b1 && seen_ready === 1'b1) begin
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
      READY_TRICKLE: begin
        // slower than the table makes records, so the FIFO stays full
        rec_ready <= ($urandom_range(99) < 20);
      end
      default: begin
        rec_ready <= ready_level;
      end
    endcase
  endtask

endmodule
