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

  logic [31:0]  counts   [0:3];
  logic [175:0] beats    [0:MAX_BEATS-1];
  logic [43:0]  config_writes [0:MAX_CONFIG-1];
  logic [47:0]  phases   [0:MAX_PHASES-1];
  logic [31:0]  counters [0:8];
  logic [31:0]  phase_records [0:MAX_PHASES-1];
  logic [43:0]  updates [0:MAX_CONFIG-1];

  int beat_count;
  int record_count;
  int phase_count;
  int config_count;
  int update_count;
  bit has_phase_records;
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
  longint header_prefix [0:MAX_MESSAGES];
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
  // and stops at the first malformed rule.
  function automatic void walk_message(int m, output int header_total, output bit good);
    int received;
    int length;
    int position;
    int next;
    int depth;
    int ends [0:4];
    bit protocol;
    bit digest_seen;
    logic [7:0] code;
    logic [31:0] avp_code;
    logic [31:0] vendor;
    int avp_length;
    int header_length;
    int padded;
    logic [63:0] key;

    header_total = 0;
    good = 0;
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
      if (byte_at(m, 0) != 8'd1 || length < 20 || length % 4 != 0 || length > 65535 || length != received) begin
        return;
      end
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
        header_total++;
        if (avp_length < header_length || position + padded > ends[depth]) begin
          return;
        end
        key = {avp_code, vendor};
        if (avp_seen.exists(key)) begin
          avp_seen[key] = avp_seen[key] + 1;
        end else begin
          avp_seen[key] = 1;
        end
        if (!digest_seen) begin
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
      if (length < 20 || length > 4096 || length != received) begin
        return;
      end
      if (!(code inside {8'd1, 8'd4, 8'd40, 8'd43, 8'd2, 8'd3, 8'd5, 8'd11, 8'd41, 8'd42, 8'd44, 8'd45})) begin
        return;
      end
      ends[0] = length;
      while (position < length) begin
        header_total++;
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
    good = 1;
  endfunction

  function automatic void walk_all();
    int total;
    bit good;
    if (walked) begin
      return;
    end
    avp_seen.delete();
    avp_sensitive.delete();
    header_prefix[0] = 0;
    for (int m = 0; m < message_count; m++) begin
      walk_message(m, total, good);
      headers[m] = total;
      well_formed[m] = good;
      header_prefix[m + 1] = header_prefix[m] + longint'(total);
    end
    walked = 1;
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
