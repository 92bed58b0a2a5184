// ---------------------------------------------------------------------------
// avp_ext.sv  digest, address and summary extractor
// ---------------------------------------------------------------------------

module avp_ext #(
    parameter int OP_DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         walk_valid,
    input  logic [127:0] walk_data,
    input  logic         walk_start,
    input  logic         walk_end,
    input  logic         walk_malformed,

    input  logic         extract_valid,
    input  logic [2:0]   extract_action,
    input  logic [15:0]  extract_first,
    input  logic [15:0]  extract_end,

    output logic         op_valid,
    input  logic         op_ready,
    output logic         op_answer,
    output logic [47:0]  op_key,
    output logic [127:0] op_summary,

    output logic         msg_sent,
    output logic         msg_dropped,
    output logic         ev_message,
    output logic         ev_malformed
);

    // Fields of the header word on a start beat
    localparam int KeyLsb         = 0;
    localparam int CommandLsb     = 48;
    localparam int ApplicationLsb = 72;
    localparam int ProtocolBit    = 104;
    localparam int RequestBit     = 105;

    localparam logic [2:0] ActionDigest     = 3'd1;
    localparam logic [2:0] ActionMsisdnTbcd = 3'd2;
    localparam logic [2:0] ActionMsisdnText = 3'd3;
    localparam logic [2:0] ActionFramedIp   = 3'd4;

    localparam int PointerBits = (OP_DEPTH > 1) ? $clog2(OP_DEPTH) : 1;
    localparam int CountBits   = $clog2(OP_DEPTH + 1);
    localparam int EntryBits   = 1 + 48 + 125;

    // -----------------------------------------------------------------------
    // Beat stage, two cycles behind the walker
    // -----------------------------------------------------------------------

    // A beat arrives here in the same cycle as the extract request of a
    // header taken with it, so the range registers are bypassed below.
    logic         beat_valid;
    logic [127:0] beat_data;
    logic         beat_start;
    logic         beat_end;
    logic         beat_malformed;
    logic [11:0]  beat_index;
    logic [127:0] previous_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= walk_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_valid) begin
            beat_data      <= walk_data;
            beat_start     <= walk_start;
            beat_end       <= walk_end;
            beat_malformed <= walk_malformed;
            beat_index     <= walk_start ? 12'd0 : beat_index + 12'd1;
        end
        if (beat_valid) begin
            previous_data <= beat_data;
        end
    end

    // -----------------------------------------------------------------------
    // First digest and first address AVP of the message
    // -----------------------------------------------------------------------

    logic        digest_set;
    logic [15:0] digest_first;
    logic [15:0] digest_end;
    logic        address_set;
    logic [15:0] address_first;
    logic [15:0] address_end;
    logic [2:0]  address_action;

    logic        digest_event;
    logic        address_event;
    logic        message_clear;

    // A request may arrive with the start beat of its message, when the
    // flags still hold the message before.
    logic digest_held;
    logic address_held;

    assign message_clear = beat_valid & beat_start;
    assign digest_held   = digest_set & ~message_clear;
    assign address_held  = address_set & ~message_clear;
    assign digest_event  = extract_valid & (extract_action == ActionDigest) & ~digest_held;
    assign address_event = extract_valid & (extract_action >= ActionMsisdnTbcd) & (extract_action <= ActionFramedIp) & ~address_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            digest_set  <= 1'b0;
            address_set <= 1'b0;
        end else begin
            if (message_clear) begin
                digest_set  <= 1'b0;
                address_set <= 1'b0;
            end
            if (digest_event) begin
                digest_set <= 1'b1;
            end
            if (address_event) begin
                address_set <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (digest_event) begin
            digest_first <= extract_first;
            digest_end   <= extract_end;
        end
        if (address_event) begin
            address_first  <= extract_first;
            address_end    <= extract_end;
            address_action <= extract_action;
        end
    end

    // Ranges as seen by the beat stage
    logic        digest_use;
    logic [15:0] digest_first_use;
    logic [15:0] digest_end_use;
    logic        address_use;
    logic [15:0] address_first_use;
    logic [15:0] address_end_use;
    logic [2:0]  address_action_use;

    assign digest_use         = digest_held | digest_event;
    assign digest_first_use   = digest_held ? digest_first : extract_first;
    assign digest_end_use     = digest_held ? digest_end : extract_end;
    assign address_use        = address_held | address_event;
    assign address_first_use  = address_held ? address_first : extract_first;
    assign address_end_use    = address_held ? address_end : extract_end;
    assign address_action_use = address_held ? address_action : extract_action;

    // -----------------------------------------------------------------------
    // Digest chunk aligned to the end of the data
    // -----------------------------------------------------------------------

    // Chunks end at the data end, so the first one holds leading bytes that
    // are zeroed. A zero prefix leaves a CRC with initial value 0 unchanged.
    logic [4:0]   residue;
    logic [3:0]   rotate;
    logic [7:0]   chunk_window [32];
    logic [127:0] chunk_rotated;
    logic [11:0]  digest_last_beat;
    logic         digest_in_range;
    logic [17:0]  lead;
    logic [15:0]  lead_mask;
    logic [127:0] chunk_masked;
    logic         digest_update;

    // Chunk byte j is window byte j + residue, residue 1 to 16
    assign residue = (digest_end_use[3:0] == 4'd0) ? 5'd16 : {1'b0, digest_end_use[3:0]};
    assign rotate  = digest_end_use[3:0] - 4'd1;

    always_comb begin
        logic [7:0] by_eight [23];
        logic [7:0] by_four  [19];
        logic [7:0] by_two   [17];
        for (int i = 0; i < 16; i++) begin
            chunk_window[i]      = previous_data[8*i +: 8];
            chunk_window[16 + i] = beat_data[8*i +: 8];
        end
        for (int i = 0; i < 23; i++) begin
            by_eight[i] = rotate[3] ? chunk_window[i + 9] : chunk_window[i + 1];
        end
        for (int i = 0; i < 19; i++) begin
            by_four[i] = rotate[2] ? by_eight[i + 4] : by_eight[i];
        end
        for (int i = 0; i < 17; i++) begin
            by_two[i] = rotate[1] ? by_four[i + 2] : by_four[i];
        end
        for (int j = 0; j < 16; j++) begin
            chunk_rotated[8*j +: 8] = rotate[0] ? by_two[j + 1] : by_two[j];
        end
    end

    assign digest_last_beat = 12'((digest_end_use - 16'd1) >> 4);
    assign digest_in_range  = (beat_index <= digest_last_beat) & (digest_first_use != digest_end_use);

    // Bytes of the chunk that precede the data
    assign lead = {2'b00, digest_first_use} + 18'd16 - {2'b00, beat_index, 4'b0000} - {13'd0, residue};

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            lead_mask[j] = lead[17] | ((lead[16:4] == 13'd0) & (4'(j) >= lead[3:0]));
            chunk_masked[8*j +: 8] = chunk_rotated[8*j +: 8] & {8{lead_mask[j]}};
        end
    end

    assign digest_update = beat_valid & ~beat_start & digest_use & digest_in_range;

    // -----------------------------------------------------------------------
    // Address bytes
    // -----------------------------------------------------------------------

    logic [7:0]  address_byte [8];
    logic [15:0] address_length;
    logic        address_here;
    logic        address_next;
    logic [11:0] address_beat_plus_one;

    assign address_length        = address_end_use - address_first_use;
    assign address_beat_plus_one = address_first_use[15:4] + 12'd1;
    assign address_here          = (address_first_use[15:4] == beat_index);
    assign address_next          = (address_beat_plus_one == beat_index);

    // Beat bytes from the first data byte on, wrapping within the beat
    logic [7:0] address_rotated [8];

    always_comb begin
        logic [7:0] by_eight [16];
        logic [7:0] by_four  [15];
        logic [7:0] by_two   [11];
        logic [3:0] turn;
        turn = address_first_use[3:0];
        for (int i = 0; i < 16; i++) begin
            by_eight[i] = turn[3] ? beat_data[8*((i + 8) % 16) +: 8] : beat_data[8*i +: 8];
        end
        for (int i = 0; i < 15; i++) begin
            by_four[i] = turn[2] ? by_eight[(i + 4) % 16] : by_eight[i];
        end
        for (int i = 0; i < 11; i++) begin
            by_two[i] = turn[1] ? by_four[i + 2] : by_four[i];
        end
        for (int i = 0; i < 8; i++) begin
            address_rotated[i] = turn[0] ? by_two[i + 1] : by_two[i];
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            logic slot_write;
            slot_write = beat_valid & ~beat_start & address_use
                       & (address_length > 16'(s))
                       & (((5'(address_first_use[3:0]) + 5'(s)) > 5'd15) ? address_next : address_here);
            if (message_clear) begin
                address_byte[s] <= '0;
            end else if (slot_write) begin
                address_byte[s] <= address_rotated[s];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Chunk stage
    // -----------------------------------------------------------------------

    logic         chunk_valid;
    logic [127:0] chunk_data;
    logic         chunk_update;
    logic         chunk_start;
    logic         chunk_end;
    logic         chunk_malformed;
    logic         chunk_digest_valid;
    logic         chunk_address_valid;
    logic [2:0]   chunk_address_action;

    always_ff @(posedge clk) begin
        if (rst) begin
            chunk_valid <= 1'b0;
        end else begin
            chunk_valid <= beat_valid;
        end
    end

    // The start beat carries the decoded header word through this stage
    always_ff @(posedge clk) begin
        chunk_data           <= beat_start ? beat_data : chunk_masked;
        chunk_update         <= digest_update;
        chunk_start          <= beat_start;
        chunk_end            <= beat_end;
        chunk_malformed      <= beat_malformed;
        chunk_digest_valid   <= digest_use;
        chunk_address_valid  <= address_use;
        chunk_address_action <= address_action_use;
    end

    // -----------------------------------------------------------------------
    // Digest
    // -----------------------------------------------------------------------

    logic [31:0] crc;
    logic [31:0] crc_stepped;
    logic [31:0] digest;

    avp_crc u_crc (
        .crc      (crc),
        .chunk    (chunk_data),
        .crc_next (crc_stepped)
    );

    assign digest = chunk_update ? crc_stepped : crc;

    always_ff @(posedge clk) begin
        if (chunk_valid) begin
            crc <= chunk_start ? 32'd0 : digest;
        end
    end

    // -----------------------------------------------------------------------
    // Header fields of the message
    // -----------------------------------------------------------------------

    logic [47:0] info_key;
    logic [23:0] info_command;
    logic [31:0] info_application;
    logic        info_protocol;
    logic        info_request;

    always_ff @(posedge clk) begin
        if (chunk_valid & chunk_start) begin
            info_key         <= chunk_data[KeyLsb +: 48];
            info_command     <= chunk_data[CommandLsb +: 24];
            info_application <= chunk_data[ApplicationLsb +: 32];
            info_protocol    <= chunk_data[ProtocolBit];
            info_request     <= chunk_data[RequestBit];
        end
    end

    // -----------------------------------------------------------------------
    // Summary
    // -----------------------------------------------------------------------

    logic [31:0] address_word;
    logic        framed_ip;

    always_comb begin
        address_word = '0;
        case (chunk_address_action)
            ActionMsisdnTbcd: begin
                for (int s = 0; s < 4; s++) begin
                    address_word[31 - 8*s -: 8] = {address_byte[s][3:0], address_byte[s][7:4]};
                end
            end
            ActionMsisdnText: begin
                for (int s = 0; s < 8; s++) begin
                    address_word[31 - 4*s -: 4] = address_byte[s][3:0];
                end
            end
            ActionFramedIp: begin
                for (int s = 0; s < 4; s++) begin
                    address_word[31 - 8*s -: 8] = address_byte[s];
                end
            end
            default: ;
        endcase
    end

    assign framed_ip = chunk_address_valid & (chunk_address_action == ActionFramedIp);

    logic [124:0] summary_high;

    assign summary_high = {
        digest,
        address_word,
        info_command,
        info_application,
        info_protocol,
        info_request,
        chunk_digest_valid,
        chunk_address_valid,
        framed_ip
    };

    logic message_finish;
    logic message_good;
    logic message_bad;

    assign message_finish = chunk_valid & chunk_end;
    assign message_good   = message_finish & ~chunk_malformed & ~chunk_start;
    assign message_bad    = message_finish & ~message_good;

    // -----------------------------------------------------------------------
    // Operation queue
    // -----------------------------------------------------------------------

    // The walker starts a message only while this queue can hold every
    // message in flight, so a push never finds it full.
    logic [EntryBits-1:0]   queue_entry [OP_DEPTH];
    logic [PointerBits-1:0] write_pointer;
    logic [PointerBits-1:0] read_pointer;
    logic [CountBits-1:0]   queue_count;
    logic                   queue_pop;

    assign queue_pop = op_valid & op_ready;
    assign msg_sent  = queue_pop;

    always_ff @(posedge clk) begin
        if (message_good) begin
            queue_entry[write_pointer] <= {~info_request, info_key, summary_high};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            queue_count   <= '0;
            op_valid      <= 1'b0;
        end else begin
            if (message_good) begin
                write_pointer <= (write_pointer == PointerBits'(OP_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (queue_pop) begin
                read_pointer <= (read_pointer == PointerBits'(OP_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            queue_count <= queue_count + CountBits'(message_good) - CountBits'(queue_pop);
            op_valid    <= (queue_count + CountBits'(message_good) - CountBits'(queue_pop)) != '0;
        end
    end

    logic [EntryBits-1:0] head_entry;

    assign head_entry = queue_entry[read_pointer];
    assign op_answer  = head_entry[EntryBits-1];
    assign op_key     = head_entry[EntryBits-2 -: 48];
    assign op_summary = {head_entry[124:0], 3'b000};

    // -----------------------------------------------------------------------
    // Events
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            ev_message   <= 1'b0;
            ev_malformed <= 1'b0;
            msg_dropped  <= 1'b0;
        end else begin
            ev_message   <= message_good;
            ev_malformed <= message_bad;
            msg_dropped  <= message_bad;
        end
    end

endmodule
