// ---------------------------------------------------------------------------
// avp_tb_case.sv  case files and message walk
// ---------------------------------------------------------------------------

module avp_tb_case;

  // -------------------------------------------------------------------------
  // Storage
  // -------------------------------------------------------------------------

  localparam int MAX_BEATS    = 131072;
  localparam int MAX_MESSAGES = 65536;
  localparam int MAX_CONFIG   = 4096;
  localparam int MAX_PHASES   = 4096;

  localparam logic [11:0] ADDR_MATCH_CODE   = 12'h010;
  localparam logic [11:0] ADDR_MATCH_VENDOR = 12'h014;
  localparam logic [11:0] ADDR_MATCH_WRITE  = 12'h040;
  localparam logic [11:0] ADDR_CONTROL      = 12'h020;

  logic [31:0]  counts   [0:3];
  logic [175:0] beats    [0:MAX_BEATS-1];
  logic [43:0]  config_writes [0:MAX_CONFIG-1];
  logic [47:0]  phases   [0:MAX_PHASES-1];
  logic [31:0]  counters [0:8];
  logic [31:0]  phase_records [0:MAX_PHASES-1];
  logic [43:0]  updates [0:MAX_CONFIG-1];
  logic [63:0]  phase_writes [0:MAX_CONFIG-1];
  logic [31:0]  phase_counters [0:9*MAX_PHASES-1];

  // Stretches of the walker case from stretch.hex, four lines each: the
  // header-bound stretch, then the stretch of cut messages
  localparam int MAX_REPEATS   = 256;
  localparam int MAX_STRETCHES = 2;

  logic [31:0]  stretch [0:4*MAX_STRETCHES-1];
  bit has_stretch;
  int stretch_count;
  int stretch_first    [MAX_STRETCHES];
  int stretch_beats    [MAX_STRETCHES];
  int stretch_messages [MAX_STRETCHES];
  int stretch_repeats  [MAX_STRETCHES];

  int beat_count;
  int record_count;
  int phase_count;
  int config_count;
  int update_count;
  bit has_phase_records;
  bit has_phase_counters;
  int phase_write_count;
  int toggle_phase;
  int held_phase;
  logic [31:0] toggle_data;
  int errors = 0;
  bit loaded;

  // messages, framed by the end flag
  int message_count;
  int message_first [0:MAX_MESSAGES-1];
  int message_last  [0:MAX_MESSAGES-1];

  // match table as the configuration leaves it
  logic [31:0] entry_code   [0:63];
  logic [31:0] entry_vendor [0:63];
  logic [5:0]  entry_ctrl   [0:63];
  bit          entry_used   [0:63];
  bit          entry_touched [0:63];

  // walk results
  int headers     [0:MAX_MESSAGES-1];
  bit well_formed [0:MAX_MESSAGES-1];
  bit cut_message [0:MAX_MESSAGES-1];
  bit walked;

  // Diameter AVP keys seen, and those that lie before any digest AVP
  int avp_seen      [logic [63:0]];
  int avp_sensitive [logic [63:0]];

  // -------------------------------------------------------------------------
  // Loading
  // -------------------------------------------------------------------------

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("%0.3f ns ERROR [case] %s", $realtime, text);
  endtask

  task automatic load(string directory);
    string names [6];
    names = '{"counts.hex", "config.hex", "beats.hex", "phases.hex", "records.hex", "counters.hex"};
    loaded = 0;
    foreach (names[i]) begin
      if (!file_exists({directory, "/", names[i]})) begin
        fail($sformatf("missing case file %s/%s", directory, names[i]));
        return;
      end
    end

    $readmemh({directory, "/counts.hex"}, counts, 0, 3);
    beat_count   = int'(counts[0]);
    record_count = int'(counts[1]);
    phase_count  = int'(counts[2]);
    config_count = int'(counts[3]);
    if (beat_count > MAX_BEATS || phase_count > MAX_PHASES || config_count > MAX_CONFIG) begin
      fail($sformatf("case too large: %0d beats, %0d phases, %0d writes", beat_count, phase_count, config_count));
      return;
    end
    if (phase_count < 1) begin
      fail("case has no phase");
      return;
    end

    if (beat_count > 0) begin
      $readmemh({directory, "/beats.hex"}, beats, 0, beat_count - 1);
    end
    if (config_count > 0) begin
      $readmemh({directory, "/config.hex"}, config_writes, 0, config_count - 1);
    end
    $readmemh({directory, "/phases.hex"}, phases, 0, phase_count - 1);
    $readmemh({directory, "/counters.hex"}, counters, 0, 8);

    // optional: records of the earlier phases, and match entry updates
    has_phase_records = file_exists({directory, "/phase_records.hex"});
    if (has_phase_records) begin
      $readmemh({directory, "/phase_records.hex"}, phase_records, 0, phase_count - 1);
    end
    update_count = 0;
    if (file_exists({directory, "/updates.hex"})) begin
      for (int i = 0; i < MAX_CONFIG; i++) begin
        updates[i] = '1;
      end
      $readmemh({directory, "/updates.hex"}, updates);
      while (update_count < MAX_CONFIG && updates[update_count] != '1) begin
        update_count++;
      end
    end

    has_phase_counters = file_exists({directory, "/phase_counters.hex"});
    if (has_phase_counters) begin
      $readmemh({directory, "/phase_counters.hex"}, phase_counters, 0, 9 * phase_count - 1);
    end
    phase_write_count = 0;
    toggle_phase = -1;
    held_phase = -1;
    if (file_exists({directory, "/phase_writes.hex"})) begin
      for (int i = 0; i < MAX_CONFIG; i++) begin
        phase_writes[i] = '1;
      end
      $readmemh({directory, "/phase_writes.hex"}, phase_writes);
      while (phase_write_count < MAX_CONFIG && phase_writes[phase_write_count] != '1) begin
        if (phase_writes[phase_write_count][47:44] == 4'd1) begin
          toggle_phase = int'(phase_writes[phase_write_count][63:48]);
          toggle_data = phase_writes[phase_write_count][31:0];
        end
        if (phase_writes[phase_write_count][47:44] == 4'd2) begin
          held_phase = int'(phase_writes[phase_write_count][63:48]);
        end
        phase_write_count++;
      end
      if (!has_phase_counters || toggle_phase >= phase_count) begin
        fail("phase writes need phase_counters.hex and a toggle phase inside the case");
        return;
      end
      if (held_phase == 0 || held_phase >= phase_count || !has_phase_records) begin
        fail("a held write needs phase_records.hex and a phase before it");
        return;
      end
    end

    has_stretch = file_exists({directory, "/stretch.hex"});
    stretch_count = 0;
    if (has_stretch) begin
      foreach (stretch[i]) begin
        stretch[i] = '1;
      end
      $readmemh({directory, "/stretch.hex"}, stretch);
      for (int s = 0; s < MAX_STRETCHES && stretch[4 * s] !== '1; s++) begin
        stretch_first[s]    = int'(stretch[4 * s]);
        stretch_beats[s]    = int'(stretch[4 * s + 1]);
        stretch_messages[s] = int'(stretch[4 * s + 2]);
        stretch_repeats[s]  = int'(stretch[4 * s + 3]);
        if (stretch_beats[s] < 1 || stretch_repeats[s] > MAX_REPEATS
            || stretch_first[s] + stretch_beats[s] * stretch_repeats[s] > beat_count) begin
          fail($sformatf("stretch %0d of %0d repeats of %0d beats from beat %0d lies outside the case",
                         s, stretch_repeats[s], stretch_beats[s], stretch_first[s]));
          return;
        end
        stretch_count++;
      end
    end

    frame_messages();
    build_match_table();
    walked = 0;
    loaded = 1;
    $display("case %s: %0d beats, %0d messages, %0d records, %0d phases, %0d register writes, %0d updates",
             directory, beat_count, message_count, record_count, phase_count, config_count, update_count);
  endtask

  function automatic void frame_messages();
    int first;
    message_count = 0;
    first = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][166]) begin
        if (message_count < MAX_MESSAGES) begin
          message_first[message_count] = first;
          message_last[message_count] = i;
          message_count++;
        end
        first = i + 1;
      end
    end
  endfunction

  function automatic void build_match_table();
    logic [31:0] staged_code;
    logic [31:0] staged_vendor;
    logic [11:0] address;
    logic [31:0] data;
    int index;
    staged_code = 0;
    staged_vendor = 0;
    for (int i = 0; i < 64; i++) begin
      entry_used[i] = 0;
      entry_touched[i] = 0;
      entry_code[i] = 0;
      entry_vendor[i] = 0;
      entry_ctrl[i] = 0;
    end
    for (int i = 0; i < config_count; i++) begin
      address = config_writes[i][43:32];
      data = config_writes[i][31:0];
      if (address == ADDR_MATCH_CODE) begin
        staged_code = data;
      end else if (address == ADDR_MATCH_VENDOR) begin
        staged_vendor = data;
      end else if (address == ADDR_MATCH_WRITE) begin
        index = int'(data[21:16]);
        entry_used[index] = 1;
        entry_touched[index] = 1;
        entry_code[index] = staged_code;
        entry_vendor[index] = staged_vendor;
        entry_ctrl[index] = {data[8:6], data[2:0]};
      end
    end
    for (int i = 0; i < update_count; i++) begin
      if (updates[i][43:32] == ADDR_MATCH_WRITE) begin
        entry_touched[int'(updates[i][21:16])] = 1;
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Phase writes and counters
  // -------------------------------------------------------------------------

  function automatic bit has_phase_writes();
    return phase_write_count > 0;
  endfunction

  function automatic bit break_write(int i, int p);
    return phase_writes[i][63:48] == 16'(p) && phase_writes[i][47:44] == 4'd0;
  endfunction

  // Kind 2 lands at the break into phase p on a full FIFO, with the record
  // port held since the break into the phase before.
  function automatic bit held_write(int i, int p);
    return phase_writes[i][63:48] == 16'(p) && phase_writes[i][47:44] == 4'd2;
  endfunction

  function automatic bit counters_cleared_at(int p);
    for (int i = 0; i < phase_write_count; i++) begin
      if ((break_write(i, p) || held_write(i, p)) && phase_writes[i][43:32] == ADDR_CONTROL && phase_writes[i][2]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit table_cleared();
    for (int i = 0; i < phase_write_count; i++) begin
      if (phase_writes[i][47:44] == 4'd0 && phase_writes[i][43:32] == ADDR_CONTROL && phase_writes[i][1]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // First phase whose counts the counters hold at the end of phase p
  function automatic int counted_from(int p);
    for (int q = p; q > 0; q--) begin
      if (counters_cleared_at(q)) begin
        return q;
      end
    end
    return 0;
  endfunction

  // Counter i of the model at the end of phase p
  function automatic logic [31:0] model_counter(int p, int i);
    logic [31:0] total;
    total = 0;
    for (int q = counted_from(p); q <= p; q++) begin
      total += phase_counters[9 * q + i];
    end
    return total;
  endfunction

  // Events of the whole case, counter clears ignored
  function automatic logic [31:0] event_total(int i);
    logic [31:0] total;
    if (!has_phase_counters) begin
      return counters[i];
    end
    total = 0;
    for (int q = 0; q < phase_count; q++) begin
      total += phase_counters[9 * q + i];
    end
    return total;
  endfunction

  function automatic bit entry_touched_by_update(int index);
    for (int i = 0; i < update_count; i++) begin
      if (updates[i][43:32] == ADDR_MATCH_WRITE && int'(updates[i][21:16]) == index) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // -------------------------------------------------------------------------
  // Beat fields
  // -------------------------------------------------------------------------

  function automatic int idle_before(int i);
    return int'(beats[i][175:168]);
  endfunction

  function automatic bit phase_break(int i);
    return beats[i][165];
  endfunction

  function automatic logic [31:0] phase_timestamp(int p);
    return phases[p][31:0];
  endfunction

  function automatic int phase_settle(int p);
    return int'(phases[p][47:32]);
  endfunction

  // -------------------------------------------------------------------------
  // Message bytes
  // -------------------------------------------------------------------------

  function automatic int message_bytes(int m);
    int count;
    count = int'(beats[message_last[m]][164:160]);
    return 16 * (message_last[m] - message_first[m]) + count;
  endfunction

  function automatic logic [7:0] byte_at(int m, int offset);
    int beat;
    if (offset < 0 || offset >= message_bytes(m)) begin
      return 8'h00;
    end
    beat = message_first[m] + offset / 16;
    return beats[beat][8 * (offset % 16) +: 8];
  endfunction

  function automatic logic [31:0] word_at(int m, int offset);
    return {byte_at(m, offset), byte_at(m, offset + 1), byte_at(m, offset + 2), byte_at(m, offset + 3)};
  endfunction

  // -------------------------------------------------------------------------
  // Match decisions
  // -------------------------------------------------------------------------

  function automatic logic [2:0] match_action(bit protocol, logic [31:0] code, logic [31:0] vendor);
    for (int i = 0; i < 64; i++) begin
      if (entry_used[i] && entry_ctrl[i][5] && entry_ctrl[i][4] == protocol
          && entry_code[i] == code && entry_vendor[i] == vendor) begin
        return entry_ctrl[i][2:0];
      end
    end
    return 3'd0;
  endfunction

  function automatic bit match_descend(logic [31:0] code, logic [31:0] vendor);
    for (int i = 0; i < 64; i++) begin
      if (entry_used[i] && entry_ctrl[i][5] && !entry_ctrl[i][4] && entry_ctrl[i][3]
          && entry_code[i] == code && entry_vendor[i] == vendor) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // -------------------------------------------------------------------------
  // Walk
  // -------------------------------------------------------------------------

  // Counts the AVP, attribute and sub-attribute headers that the walk visits
  // and stops at the first malformed rule. A message shorter than its
  // declared length is walked to that length as long as every header it
  // visits was received. It is cut when the walk reaches the declared end and
  // its last header starts in the end beat.
  function automatic void walk_message(int m, output int header_total, output bit good, output bit cut);
    int received;
    int length;
    int position;
    int next;
    int depth;
    int ends [0:4];
    int last_header;
    bit protocol;
    bit digest_seen;
    bit short_message;
    logic [7:0] code;
    logic [31:0] avp_code;
    logic [31:0] vendor;
    int avp_length;
    int header_length;
    int padded;
    logic [63:0] key;

    header_total = 0;
    good = 0;
    cut = 0;
    last_header = 0;
    received = message_bytes(m);
    protocol = beats[message_first[m]][144];

    // framing
    if (!beats[message_first[m]][167]) begin
      return;
    end
    for (int i = message_first[m] + 1; i <= message_last[m]; i++) begin
      if (beats[i][167]) begin
        return;
      end
    end
    if (beats[message_last[m]][164:160] == 0 || beats[message_last[m]][164:160] > 16) begin
      return;
    end

    digest_seen = 0;
    depth = 0;
    position = 20;

    if (!protocol) begin
      // Diameter header
      length = {8'h00, byte_at(m, 1), byte_at(m, 2), byte_at(m, 3)};
      if (byte_at(m, 0) != 8'd1 || length < 20 || length % 4 != 0 || length > 65535 || length < received) begin
        return;
      end
      short_message = (length > received);
      ends[0] = length;
      while (position < length) begin
        avp_code = word_at(m, position);
        avp_length = {8'h00, byte_at(m, position + 5), byte_at(m, position + 6), byte_at(m, position + 7)};
        if (byte_at(m, position + 4) & 8'h80) begin
          header_length = 12;
          vendor = word_at(m, position + 8);
        end else begin
          header_length = 8;
          vendor = 0;
        end
        padded = (avp_length + 3) & ~3;
        if (short_message && position + header_length > received) begin
          return;
        end
        header_total++;
        last_header = position;
        if (avp_length < header_length || position + padded > ends[depth]) begin
          return;
        end
        key = {avp_code, vendor};
        if (!short_message) begin
          if (avp_seen.exists(key)) begin
            avp_seen[key] = avp_seen[key] + 1;
          end else begin
            avp_seen[key] = 1;
          end
        end
        if (!digest_seen && !short_message) begin
          if (avp_sensitive.exists(key)) begin
            avp_sensitive[key] = avp_sensitive[key] + 1;
          end else begin
            avp_sensitive[key] = 1;
          end
        end
        if (match_action(0, avp_code, vendor) == 3'd1) begin
          digest_seen = 1;
        end
        if (match_descend(avp_code, vendor) && depth < 4 && avp_length > header_length) begin
          depth++;
          ends[depth] = position + avp_length;
          next = position + header_length;
        end else begin
          next = position + padded;
        end
        while (depth > 0 && ends[depth] == next) begin
          depth--;
        end
        position = next;
      end
    end else begin
      // RADIUS header
      code = byte_at(m, 0);
      length = {16'h0000, byte_at(m, 2), byte_at(m, 3)};
      if (length < 20 || length > 4096 || length < received) begin
        return;
      end
      if (!(code inside {8'd1, 8'd4, 8'd40, 8'd43, 8'd2, 8'd3, 8'd5, 8'd11, 8'd41, 8'd42, 8'd44, 8'd45})) begin
        return;
      end
      short_message = (length > received);
      ends[0] = length;
      while (position < length) begin
        if (short_message && position + ((depth == 0 && byte_at(m, position) == 8'd26) ? 6 : 2) > received) begin
          return;
        end
        header_total++;
        last_header = position;
        if (depth == 0) begin
          avp_length = int'(byte_at(m, position + 1));
          if (avp_length < 2 || position + avp_length > ends[0]) begin
            return;
          end
          if (byte_at(m, position) == 8'd26) begin
            if (avp_length < 6) begin
              return;
            end
            depth = 1;
            ends[1] = position + avp_length;
            next = position + 6;
          end else begin
            next = position + avp_length;
          end
        end else begin
          avp_length = int'(byte_at(m, position + 1));
          if (avp_length < 2 || position + avp_length > ends[1]) begin
            return;
          end
          next = position + avp_length;
        end
        while (depth > 0 && ends[depth] == next) begin
          depth--;
        end
        position = next;
      end
    end
    if (short_message) begin
      cut = (last_header / 16 == (received - 1) / 16);
      return;
    end
    good = 1;
  endfunction

  function automatic void walk_all();
    int total;
    bit good;
    bit cut;
    if (walked) begin
      return;
    end
    avp_seen.delete();
    avp_sensitive.delete();
    for (int m = 0; m < message_count; m++) begin
      walk_message(m, total, good, cut);
      headers[m] = total;
      well_formed[m] = good;
      cut_message[m] = cut;
    end
    walked = 1;
  endfunction

  // Headers and cut messages of one repeat of stretch s, from the walk of
  // each message. Every repeat must have the same beats, messages, headers
  // and cuts, and every message must be well formed or cut, else -1.
  function automatic int stretch_headers(int s, output int cuts);
    int first_message;
    int total;
    int count;
    int cut_count;
    walk_all();
    cuts = 0;
    if (s >= stretch_count) begin
      return -1;
    end
    first_message = -1;
    for (int m = 0; m < message_count; m++) begin
      if (message_first[m] == stretch_first[s]) begin
        first_message = m;
      end
    end
    if (first_message < 0 || first_message + stretch_messages[s] * stretch_repeats[s] > message_count) begin
      return -1;
    end
    total = -1;
    for (int r = 0; r < stretch_repeats[s]; r++) begin
      int first;
      first = first_message + r * stretch_messages[s];
      if (message_first[first] != stretch_first[s] + r * stretch_beats[s]
          || message_last[first + stretch_messages[s] - 1] != stretch_first[s] + (r + 1) * stretch_beats[s] - 1) begin
        return -1;
      end
      count = 0;
      cut_count = 0;
      for (int m = first; m < first + stretch_messages[s]; m++) begin
        if (!well_formed[m] && !cut_message[m]) begin
          return -1;
        end
        count += headers[m];
        cut_count += int'(cut_message[m]);
      end
      if (total >= 0 && (count != total || cut_count != cuts)) begin
        return -1;
      end
      total = count;
      cuts = cut_count;
    end
    return total;
  endfunction

  function automatic int well_formed_count();
    int total;
    total = 0;
    for (int m = 0; m < message_count; m++) begin
      total += int'(well_formed[m]);
    end
    return total;
  endfunction

endmodule
