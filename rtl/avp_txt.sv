// ---------------------------------------------------------------------------
// avp_txt.sv  transaction table
// ---------------------------------------------------------------------------

module avp_txt (
  input  logic         clk,
  input  logic         rst,

  // operations
  input  logic         op_valid,
  output logic         op_ready,
  input  logic         op_answer,
  input  logic [47:0]  op_key,
  input  logic [127:0] op_summary,

  // time and configuration
  input  logic [31:0]  timestamp,
  input  logic [7:0]   ing_level,
  input  logic         cfg_scan_enable,
  input  logic         cfg_unmatched_drop,
  input  logic [14:0]  cfg_timeout,
  input  logic         cfg_clear,

  // records to the output unit
  output logic         record_valid,
  output logic [255:0] record_data,
  input  logic         record_credit,

  // events
  output logic         ev_request,
  output logic         ev_answer,
  output logic         ev_paired,
  output logic         ev_unmatched,
  output logic         ev_evicted,
  output logic         ev_timeout,
  output logic         clear_busy,
  output logic         ev_clear_done
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [2:0]  STATUS_PAIRED    = 3'd1;
  localparam logic [2:0]  STATUS_EVICTED   = 3'd2;
  localparam logic [2:0]  STATUS_REPLACED  = 3'd3;
  localparam logic [2:0]  STATUS_TIMEOUT   = 3'd4;
  localparam logic [2:0]  STATUS_UNMATCHED = 3'd5;

  localparam logic [6:0]  FIFO_DEPTH       = 7'd64;
  localparam logic [14:0] SWEEP_DEADLINE   = 15'd1024;
  localparam logic [7:0]  LOW_LEVEL        = 8'd32;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // age of stamp a >= age of stamp b
  function automatic logic not_younger(
    input logic [14:0] stamp_a,
    input logic        wrapped_a,
    input logic [14:0] stamp_b,
    input logic        wrapped_b
  );
    if (wrapped_a == wrapped_b) begin
      not_younger = stamp_a <= stamp_b;
    end
    else begin
      not_younger = wrapped_a;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // slot control
  logic         slot_phase;
  logic         slot_open;
  logic         force_scan;
  logic         scan_slot;
  logic         scan_forced;
  logic         start_message;
  logic         start_scan;
  logic         start_any;
  logic [3:0]   slots_without_scan;
  logic [6:0]   credits;
  logic         credit_unused;

  // time
  logic [31:0]  time_now;
  logic [14:0]  stamp_now;
  logic [14:0]  sweep_start;
  logic [14:0]  sweep_age;
  logic         sweep_late;
  logic [7:0]   scan_set;
  logic [7:0]   scan_next;
  logic         scan_advance;

  // clear sweep
  logic         clear_pending;
  logic         clear_active;
  logic         clear_begin;
  logic [7:0]   clear_set;

  // lookup stage, cycles 0 and 1
  logic         lookup_valid;
  logic         lookup_scan;
  logic         lookup_answer;
  logic [47:0]  lookup_key;
  logic [127:3] lookup_summary;
  logic [31:0]  lookup_time;
  logic [14:0]  lookup_stamp;
  logic [7:0]   key_set;
  logic [7:0]   lookup_set;
  logic [3:0]   forward_way;
  logic [14:0]  expiry_limit;
  logic         expiry_borrow;

  // way state in cycle 1
  logic [63:0]  key_read_data [4];
  logic [63:0]  stored_word [4];
  logic [14:0]  way_stamp [4];
  logic [3:0]   way_valid;
  logic [3:0]   way_hit;
  logic [3:0]   way_wrapped;
  logic [3:0]   way_within;
  logic [3:0]   way_expired;
  logic [3:0]   way_beats [4];

  // way select in cycle 1
  logic         any_hit;
  logic         any_free;
  logic         any_expired;
  logic         more_expired;
  logic [3:0]   hit_way;
  logic [3:0]   free_way;
  logic [3:0]   oldest_expired;
  logic [3:0]   oldest_valid;
  logic [3:0]   oldest_way;
  logic [3:0]   select_way;
  logic         select_key_write;
  logic         select_record_read;
  logic         select_record_write;
  logic         select_record;
  logic [2:0]   select_status;

  // update stage, cycles 2 and 3
  logic         update_valid;
  logic         update_insert;
  logic         update_answer;
  logic         update_wrap;
  logic [47:0]  update_key;
  logic [127:3] update_summary;
  logic [31:0]  update_time;
  logic [7:0]   update_set;
  logic [3:0]   update_way;
  logic         update_key_write;
  logic         update_record_read;
  logic         update_record_write;
  logic         update_record;
  logic [2:0]   update_status;
  logic [62:0]  update_stored [4];
  logic [63:0]  write_word;

  // key and record macros
  logic         key_read;
  logic [3:0]   key_write;
  logic [7:0]   key_address;
  logic [63:0]  key_write_data;
  logic [3:0]   record_read;
  logic [3:0]   record_write;
  logic [63:0]  record_low_data [4];
  logic [63:0]  record_high_data [4];

  // record assembly in cycle 3
  logic [127:0] stored_summary;
  logic [62:0]  victim_word;
  logic         unmatched;
  logic [127:0] record_summary;
  logic [47:0]  info_key;
  logic [14:0]  info_stamp;
  logic [127:0] record_upper;
  logic [127:0] record_lower;

  // ---------------------------------------------------------------------------
  // Slot control
  // ---------------------------------------------------------------------------

  // Operations start at even edges. slot_phase is 0 in the first cycle of a
  // slot, so key reads land on odd edges and key writes on even edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= 1'b0;
    end
    else begin
      slot_phase <= !slot_phase;
    end
  end

  // slot decision, registered a cycle ahead
  assign slot_open  = !clear_busy && (credits != 7'd0);
  assign force_scan = cfg_scan_enable
                      && (((slots_without_scan == 4'd15) && (ing_level < LOW_LEVEL))
                          || (sweep_late && (slots_without_scan >= 4'd3)));

  always_ff @(posedge clk) begin
    if (rst) begin
      op_ready    <= 1'b0;
      scan_slot   <= 1'b0;
      scan_forced <= 1'b0;
    end
    else begin
      op_ready    <= !slot_phase && slot_open && !force_scan;
      scan_slot   <= !slot_phase && slot_open && cfg_scan_enable;
      scan_forced <= !slot_phase && force_scan;
    end
  end

  assign start_message = op_valid && op_ready;
  assign start_scan    = scan_slot && (scan_forced || !op_valid);
  assign start_any     = start_message || start_scan;

  // scan slot count
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_without_scan <= 4'd0;
    end
    else if (clear_active && (clear_set == 8'd255)) begin
      slots_without_scan <= 4'd0;
    end
    else if (slot_phase && !clear_busy) begin
      if (start_scan) begin
        slots_without_scan <= 4'd0;
      end
      else if (slots_without_scan != 4'd15) begin
        slots_without_scan <= slots_without_scan + 4'd1;
      end
    end
  end

  // Every operation reserves one FIFO entry at its start. The entry returns
  // at edge 3 when the operation makes no record, or when the output unit
  // reads the record from its FIFO.
  assign credit_unused = !slot_phase && update_valid && !update_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= FIFO_DEPTH;
    end
    else begin
      credits <= credits
                 + {6'd0, credit_unused}
                 + {6'd0, record_credit}
                 - {6'd0, slot_phase && start_any};
    end
  end

  // ---------------------------------------------------------------------------
  // Time and scan pointer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    time_now <= timestamp;
  end

  assign stamp_now = time_now[24:10];
  assign sweep_age = stamp_now - sweep_start;

  // The pointer stays on a set while a second expired way remains there.
  // The advance is decided at edge 2 and applied at edge 3, so the next
  // operation adds it to the pointer in its cycle 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_advance <= 1'b0;
    end
    else begin
      scan_advance <= slot_phase && lookup_valid && lookup_scan && !more_expired;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_set <= 8'd0;
    end
    else if (clear_active && (clear_set == 8'd255)) begin
      scan_set <= 8'd0;
    end
    else if (scan_advance) begin
      scan_set <= scan_set + 8'd1;
    end
  end

  assign scan_next = scan_set + {7'd0, scan_advance};

  // A new sweep is noted at edge 3 of the visit that wraps the pointer, to
  // keep the wide stamp load off the way select path.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_late <= 1'b0;
    end
    else if ((clear_active && (clear_set == 8'd255)) || (!slot_phase && update_valid && update_wrap)) begin
      sweep_late <= 1'b0;
    end
    else if (sweep_age > SWEEP_DEADLINE) begin
      sweep_late <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active && (clear_set == 8'd255)) begin
      sweep_start <= stamp_now;
    end
    else if (!slot_phase && update_valid && update_wrap) begin
      sweep_start <= update_time[24:10];
    end
  end

  // ---------------------------------------------------------------------------
  // Clear sweep
  // ---------------------------------------------------------------------------

  // The sweep starts once no operation is in flight and writes all four key
  // macros, one set per cycle.
  assign clear_begin = clear_pending && !clear_active && !lookup_valid && !update_valid
                       && !(slot_phase && start_any);
  assign clear_busy  = clear_pending || clear_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b1;
      clear_active  <= 1'b0;
      clear_set     <= 8'd0;
      ev_clear_done <= 1'b0;
    end
    else begin
      ev_clear_done <= clear_active && (clear_set == 8'd255);
      if (clear_begin) begin
        clear_pending <= 1'b0;
      end
      else if (cfg_clear && !clear_active) begin
        clear_pending <= 1'b1;
      end
      if (clear_begin) begin
        clear_active <= 1'b1;
        clear_set    <= 8'd0;
      end
      else if (clear_active) begin
        clear_set <= clear_set + 8'd1;
        if (clear_set == 8'd255) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup stage, cycle 0
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end
    else if (slot_phase) begin
      lookup_valid <= start_any;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase && start_any) begin
      lookup_scan   <= start_scan;
      lookup_answer <= op_answer;
      lookup_time   <= time_now;
    end
    if (slot_phase && start_message) begin
      lookup_key     <= op_key;
      lookup_summary <= op_summary[127:3];
    end
  end

  assign lookup_stamp = lookup_time[24:10];

  // set index
  assign key_set    = lookup_key[47:40] ^ lookup_key[39:32] ^ lookup_key[31:24]
                      ^ lookup_key[23:16] ^ lookup_key[15:8] ^ lookup_key[7:0];
  assign lookup_set = lookup_scan ? scan_next : key_set;

  // Only the operation one slot older writes its key after this read, so it
  // alone can forward, and only for the way it writes.
  always_ff @(posedge clk) begin
    if (!slot_phase) begin
      for (int way = 0; way < 4; way++) begin
        forward_way[way] <= update_valid && update_key_write && update_way[way]
                            && (update_set == lookup_set);
      end
      {expiry_borrow, expiry_limit} <= {1'b0, lookup_stamp} - {1'b0, cfg_timeout};
    end
  end

  // ---------------------------------------------------------------------------
  // Way state, cycle 1
  // ---------------------------------------------------------------------------

  // A way has expired when (now - stamp) mod 2^15 >= timeout. With limit =
  // now - timeout, that is a stamp above now or at most limit, and both when
  // the subtraction wrapped. An age order needs no subtraction either: of two
  // stamps on the same side of now the lower is older, else the one above now.
  for (genvar way = 0; way < 4; way++) begin : g_state
    assign stored_word[way] = forward_way[way] ? write_word : key_read_data[way];
    assign way_stamp[way]   = stored_word[way][14:0];
    assign way_valid[way]   = stored_word[way][63];
    assign way_hit[way]     = way_valid[way] && (stored_word[way][62:15] == lookup_key);
    assign way_wrapped[way] = way_stamp[way] > lookup_stamp;
    assign way_within[way]  = way_stamp[way] <= expiry_limit;
    assign way_expired[way] = way_valid[way]
                              && (expiry_borrow ? (way_wrapped[way] && way_within[way])
                                                : (way_wrapped[way] || way_within[way]));
  end

  // way_beats[i][j]: way i is older than way j, or as old and lower
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          way_beats[i][j] = not_younger(way_stamp[i], way_wrapped[i], way_stamp[j], way_wrapped[j]);
        end
        else if (i > j) begin
          way_beats[i][j] = !not_younger(way_stamp[j], way_wrapped[j], way_stamp[i], way_wrapped[i]);
        end
        else begin
          way_beats[i][j] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Way select, cycle 1
  // ---------------------------------------------------------------------------

  assign any_hit      = |way_hit;
  assign any_free     = !(&way_valid);
  assign any_expired  = |way_expired;
  assign more_expired = (way_expired & (way_expired - 4'd1)) != 4'd0;
  assign hit_way      = way_hit & (~way_hit + 4'd1);
  assign free_way     = ~way_valid & (way_valid + 4'd1);

  // oldest expired way and oldest way in parallel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest_expired[i] = way_expired[i] && (&(~way_expired | way_beats[i]));
      oldest_valid[i]   = &way_beats[i];
    end
  end

  assign oldest_way = any_expired ? oldest_expired : oldest_valid;

  always_comb begin
    if (lookup_scan) begin
      select_way          = oldest_way;
      select_key_write    = any_expired;
      select_record_read  = any_expired;
      select_record_write = 1'b0;
      select_record       = any_expired;
      select_status       = STATUS_TIMEOUT;
    end
    else if (lookup_answer) begin
      select_way          = hit_way;
      select_key_write    = any_hit;
      select_record_read  = any_hit;
      select_record_write = 1'b0;
      select_record       = 1'b1;
      select_status       = any_hit ? STATUS_PAIRED : STATUS_UNMATCHED;
    end
    else begin
      select_way          = any_hit ? hit_way : (any_free ? free_way : oldest_way);
      select_key_write    = 1'b1;
      select_record_read  = any_hit || !any_free;
      select_record_write = 1'b1;
      select_record       = any_hit || !any_free;
      if (any_hit) begin
        select_status = STATUS_REPLACED;
      end
      else if (any_expired) begin
        select_status = STATUS_TIMEOUT;
      end
      else begin
        select_status = STATUS_EVICTED;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Update stage, cycles 2 and 3
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end
    else if (slot_phase) begin
      update_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase && lookup_valid) begin
      update_insert       <= !lookup_scan && !lookup_answer;
      update_answer       <= !lookup_scan && lookup_answer;
      update_wrap         <= lookup_scan && !more_expired && (scan_set == 8'd255);
      update_key          <= lookup_key;
      update_summary      <= lookup_summary;
      update_time         <= lookup_time;
      update_set          <= lookup_set;
      update_way          <= select_way;
      update_key_write    <= select_key_write;
      update_record_read  <= select_record_read;
      update_record_write <= select_record_write;
      update_record       <= select_record
                             && !(cfg_unmatched_drop && (select_status == STATUS_UNMATCHED));
      update_status       <= select_status;
      for (int way = 0; way < 4; way++) begin
        update_stored[way] <= stored_word[way][62:0];
      end
    end
  end

  // events at edge 3
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_request   <= 1'b0;
      ev_answer    <= 1'b0;
      ev_paired    <= 1'b0;
      ev_unmatched <= 1'b0;
      ev_evicted   <= 1'b0;
      ev_timeout   <= 1'b0;
    end
    else begin
      ev_request   <= !slot_phase && update_valid && update_insert;
      ev_answer    <= !slot_phase && update_valid && update_answer;
      ev_paired    <= !slot_phase && update_valid && update_record && (update_status == STATUS_PAIRED);
      ev_unmatched <= !slot_phase && update_valid && (update_status == STATUS_UNMATCHED);
      ev_evicted   <= !slot_phase && update_valid && update_record
                      && ((update_status == STATUS_EVICTED) || (update_status == STATUS_REPLACED));
      ev_timeout   <= !slot_phase && update_valid && update_record && (update_status == STATUS_TIMEOUT);
    end
  end

  // A deleted way is written as zero.
  assign write_word = update_insert ? {1'b1, update_key, update_time[24:10]} : 64'd0;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // key read at edge 1, key write at edge 4
  assign key_read       = !slot_phase && lookup_valid;
  assign key_address    = clear_active ? clear_set : (slot_phase ? update_set : lookup_set);
  assign key_write_data = clear_active ? 64'd0 : write_word;

  // record read at edge 3, record write at edge 4, only in the selected way
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      key_write[way]    = clear_active
                          || (slot_phase && update_valid && update_key_write && update_way[way]);
      record_read[way]  = !slot_phase && update_valid && update_record_read && update_way[way];
      record_write[way] = slot_phase && update_valid && update_record_write && update_way[way];
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    avp_ram_256x64 u_key (
      .clk          (clk),
      .rst          (rst),
      .read_enable  (key_read),
      .write_enable (key_write[way]),
      .address      (key_address),
      .write_data   (key_write_data),
      .read_data    (key_read_data[way])
    );

    avp_ram_256x64 u_record_low (
      .clk          (clk),
      .rst          (rst),
      .read_enable  (record_read[way]),
      .write_enable (record_write[way]),
      .address      (update_set),
      .write_data   ({update_summary[63:3], 3'd0}),
      .read_data    (record_low_data[way])
    );

    avp_ram_256x64 u_record_high (
      .clk          (clk),
      .rst          (rst),
      .read_enable  (record_read[way]),
      .write_enable (record_write[way]),
      .address      (update_set),
      .write_data   (update_summary[127:64]),
      .read_data    (record_high_data[way])
    );
  end

  // ---------------------------------------------------------------------------
  // Record assembly, cycle 3
  // ---------------------------------------------------------------------------

  always_comb begin
    stored_summary = 128'd0;
    victim_word    = 63'd0;
    for (int way = 0; way < 4; way++) begin
      if (update_way[way]) begin
        stored_summary = stored_summary | {record_high_data[way], record_low_data[way]};
        victim_word    = victim_word | update_stored[way];
      end
    end
  end

  assign unmatched      = update_status == STATUS_UNMATCHED;
  assign record_summary = unmatched ? {update_summary, 3'd0} : stored_summary;
  assign info_key       = unmatched ? update_key : victim_word[62:15];
  assign info_stamp     = unmatched ? update_time[24:10] : victim_word[14:0];

  // The stored status bits are zero, so the status is ORed into them.
  assign record_upper = {record_summary[127:3], record_summary[2:0] | update_status};
  assign record_lower = (update_status == STATUS_PAIRED) ? {update_summary, STATUS_PAIRED}
                                                        : {info_key, update_time, info_stamp, 33'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end
    else begin
      record_valid <= slot_phase && update_valid && update_record;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase && update_valid && update_record) begin
      record_data <= {record_upper, record_lower};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      key_read_odd_edge    : assert (!(key_read && slot_phase));
      key_write_even_edge  : assert (clear_active || (key_write == 4'd0) || slot_phase);
      credits_in_range     : assert (credits <= FIFO_DEPTH);
      summary_status_clear : assert (!start_message || (op_summary[2:0] == 3'd0));
    end
  end

endmodule
