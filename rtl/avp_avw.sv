// ---------------------------------------------------------------------------
// avp_avw.sv  AVP and attribute walker
// ---------------------------------------------------------------------------

module avp_avw #(
    parameter int MATCH_ENTRIES = 32,
    parameter int OP_DEPTH      = 4
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         hdr_valid,
    output logic         hdr_ready,
    input  logic [127:0] hdr_data,
    input  logic         hdr_start,
    input  logic         hdr_end,
    input  logic         hdr_error,

    input  logic         match_we,
    input  logic [5:0]   match_index,
    input  logic [31:0]  match_code,
    input  logic [31:0]  match_vendor,
    input  logic [5:0]   match_ctrl,
    input  logic [5:0]   match_rd_index,
    output logic [31:0]  match_rd_code,
    output logic [31:0]  match_rd_vendor,
    output logic [5:0]   match_rd_ctrl,

    output logic         walk_valid,
    output logic [127:0] walk_data,
    output logic         walk_start,
    output logic         walk_end,
    output logic         walk_malformed,

    output logic         extract_valid,
    output logic [2:0]   extract_action,
    output logic [15:0]  extract_first,
    output logic [15:0]  extract_end,

    input  logic         msg_sent,
    input  logic         msg_dropped
);

    // Fields of the header word on a start beat
    localparam int ProtocolBit  = 104;
    localparam int LengthLsb    = 106;
    localparam int HeaderBadBit = 122;

    localparam int Levels       = 5;
    localparam int CreditBits   = $clog2(OP_DEPTH + 1);

    // Tags tell apart the messages between walker entry and the extractor,
    // which the credit keeps to OP_DEPTH
    localparam int TagBits      = $clog2(OP_DEPTH) + 1;

    // -----------------------------------------------------------------------
    // Beat ring
    // -----------------------------------------------------------------------

    logic [1:0]   release_step;
    logic [1:0]   release_descend;
    logic         release_select;
    logic         mark_valid;
    logic         mark_offset;
    logic [127:0] window_beat [4];
    logic [3:0]   present;
    logic [3:0]   window_start;
    logic [3:0]   window_end;
    logic         walk_load_start;

    avp_avw_ring u_ring (
        .clk             (clk),
        .rst             (rst),
        .hdr_valid       (hdr_valid),
        .hdr_ready       (hdr_ready),
        .hdr_data        (hdr_data),
        .hdr_start       (hdr_start),
        .hdr_end         (hdr_end),
        .hdr_error       (hdr_error),
        .release_step    (release_step),
        .release_descend (release_descend),
        .release_select  (release_select),
        .mark_valid      (mark_valid),
        .mark_offset     (mark_offset),
        .window_beat     (window_beat),
        .window_present  (present),
        .window_start    (window_start),
        .window_end      (window_end),
        .walk_valid      (walk_valid),
        .walk_data       (walk_data),
        .walk_start      (walk_start),
        .walk_end        (walk_end),
        .walk_malformed  (walk_malformed),
        .walk_load_start (walk_load_start)
    );

    logic [511:0] window;
    logic [3:0]   ended_before;

    assign window = {window_beat[3], window_beat[2], window_beat[1], window_beat[0]};

    // Bytes past an end beat belong to no header that can be well formed
    assign ended_before[0] = 1'b0;
    assign ended_before[1] = present[0] & window_end[0];
    assign ended_before[2] = ended_before[1] | (present[1] & window_end[1]);
    assign ended_before[3] = ended_before[2] | (present[2] & window_end[2]);

    // -----------------------------------------------------------------------
    // Walk state
    // -----------------------------------------------------------------------

    logic                in_message;
    logic                length_known;
    logic [15:0]         position;
    logic [11:0]         beat_index;
    logic [11:0]         beat_index_one;
    logic [11:0]         beat_index_two;
    logic [11:0]         beats_left;
    logic                left_one;
    logic                left_two;
    logic                ahead;
    logic                header_ready;
    logic [15:0]         level_end [Levels];
    logic [Levels-1:0]   level_open;
    logic                malformed;
    logic                radius;
    logic                radius_step;
    logic [31:0]         vsa_vendor;
    logic [TagBits-1:0]  tag;

    // Bytes from the walk position to the message end, so that the step that
    // ends the message is known without the position adder
    logic [15:0]         remaining;
    logic [13:0]         remaining_less;
    logic [7:0]          vsa_remaining;

    logic walking;
    logic closed;
    logic searching;

    assign walking   = in_message & level_open[0] & ~malformed;
    assign closed    = in_message & ~level_open[0] & ~malformed & length_known;
    assign searching = in_message & (malformed | ~length_known);

    // -----------------------------------------------------------------------
    // Header at the walk position, selected at the end of the previous cycle
    // -----------------------------------------------------------------------

    logic [95:0] head_bits;
    logic [95:0] head_next;
    logic [7:0]  head_byte [12];

    always_ff @(posedge clk) begin
        head_bits <= head_next;
    end

    // Vendor flag copies: AVP header decode and descend lead
    logic vendor_flag;
    logic descend_vendor;

    (* keep *)
    always_ff @(posedge clk) begin
        vendor_flag <= head_next[39];
    end

    (* keep *)
    always_ff @(posedge clk) begin
        descend_vendor <= head_next[39];
    end

    always_comb begin
        for (int j = 0; j < 12; j++) begin
            head_byte[j] = head_bits[8*j +: 8];
        end
    end

    // Match key of the same header, already in the form of its protocol so
    // that the compares start straight from flops
    logic [31:0] key_code;
    logic [31:0] key_vendor;
    logic        key_use_vendor;
    logic [31:0] key_code_next;
    logic [31:0] key_vendor_next;
    logic        key_use_vendor_next;

    always_ff @(posedge clk) begin
        key_code       <= key_code_next;
        key_vendor     <= key_vendor_next;
        key_use_vendor <= key_use_vendor_next;
    end

    // -----------------------------------------------------------------------
    // Level vectors
    // -----------------------------------------------------------------------

    logic [Levels-1:0] top_onehot;
    logic [Levels-1:0] free_onehot;
    logic [15:0]       enclosing_end;

    always_comb begin
        enclosing_end = '0;
        for (int i = 0; i < Levels; i++) begin
            if (i == Levels - 1) begin
                top_onehot[i] = level_open[i];
            end else begin
                top_onehot[i] = level_open[i] & ~level_open[i + 1];
            end
            if (i == 0) begin
                free_onehot[i] = 1'b0;
            end else begin
                free_onehot[i] = level_open[i - 1] & ~level_open[i];
            end
            enclosing_end = enclosing_end | ({16{top_onehot[i]}} & level_end[i]);
        end
    end

    // -----------------------------------------------------------------------
    // Diameter AVP header
    // -----------------------------------------------------------------------

    logic        diameter_vendor_flag;
    logic [23:0] diameter_length;
    logic [3:0]  diameter_header_length;

    assign diameter_vendor_flag   = vendor_flag;
    assign diameter_length        = {head_byte[5], head_byte[6], head_byte[7]};
    assign diameter_header_length = diameter_vendor_flag ? 4'd12 : 4'd8;

    // Positions are multiples of four, so position | 3 plus the length
    // rounds the sum up to the padded end in one adder.
    logic [16:0] diameter_padded_sum;
    logic [15:0] diameter_next_skip;
    logic        diameter_overflow;
    logic        diameter_short;
    logic        diameter_group_length;
    logic [15:0] diameter_next_descend;
    logic [15:0] diameter_data_end;
    logic [1:0]  diameter_skip_beats;
    logic        diameter_near_skip;
    logic        diameter_cross_descend;
    logic        diameter_leave;
    logic [6:0]  diameter_near_sum;

    assign diameter_padded_sum    = {1'b0, position[15:2], 2'b11} + {1'b0, diameter_length[15:0]};
    assign diameter_next_skip     = diameter_padded_sum[15:0] & 16'hfffc;
    assign diameter_overflow      = diameter_padded_sum[16] | (diameter_length[23:16] != 8'd0);
    assign diameter_short         = (diameter_length[23:4] == 20'd0) & (diameter_length[3:0] < diameter_header_length);
    assign diameter_group_length  = (diameter_length[23:4] != 20'd0) | (diameter_length[3:0] > diameter_header_length);
    assign diameter_next_descend  = position + {12'd0, diameter_header_length};
    assign diameter_data_end      = position + diameter_length[15:0];
    assign diameter_cross_descend = diameter_vendor_flag ? (position[3:0] >= 4'd4) : position[3];

    // Beats crossed by a step that lands within the window
    assign diameter_near_sum   = {3'b000, position[3:2], 2'b11} + {1'b0, diameter_length[5:0]};
    assign diameter_near_skip  = (diameter_near_sum < 7'd48) & (diameter_length[15:6] == 10'd0);
    assign diameter_skip_beats = diameter_near_sum[5:4];

    // The padded length equals the remaining bytes exactly when this AVP
    // ends the message
    assign diameter_leave = (diameter_length[23:16] == 8'd0)
                          & ((diameter_length[1:0] == 2'd0) ? (diameter_length[15:2] == remaining[15:2])
                                                            : (diameter_length[15:2] == remaining_less));

    // -----------------------------------------------------------------------
    // RADIUS attribute header
    // -----------------------------------------------------------------------

    logic [7:0]  radius_type;
    logic [7:0]  radius_length;
    logic [31:0] radius_vendor_bytes;
    logic        radius_in_vsa;
    logic        radius_is_vsa;

    assign radius_type         = head_byte[0];
    assign radius_length       = head_byte[1];
    assign radius_vendor_bytes = {head_byte[2], head_byte[3], head_byte[4], head_byte[5]};
    assign radius_in_vsa       = level_open[1];
    assign radius_is_vsa       = ~radius_in_vsa & (radius_type == 8'd26);

    logic [16:0] radius_sum;
    logic        radius_short;
    logic        radius_descend;
    logic [15:0] radius_next_descend;
    logic [1:0]  radius_skip_beats;
    logic        radius_near_skip;
    logic        radius_cross_descend;
    logic        radius_leave;
    logic        radius_vsa_closing;
    logic [6:0]  radius_near_sum;

    // A Vendor-Specific attribute of exactly six bytes has no sub-attribute
    // and is skipped like any other attribute.
    assign radius_sum           = {1'b0, position} + {9'd0, radius_length};
    assign radius_short         = (radius_length < 8'd2) | (radius_is_vsa & (radius_length < 8'd6));
    assign radius_descend       = radius_is_vsa & (radius_length > 8'd6);
    assign radius_next_descend  = position + 16'd6;

    assign radius_near_sum      = {3'b000, position[3:0]} + {1'b0, radius_length[5:0]};
    assign radius_near_skip     = (radius_near_sum < 7'd48) & (radius_length[7:6] == 2'd0);
    assign radius_skip_beats    = radius_near_sum[5:4];
    assign radius_cross_descend = (position[3:0] >= 4'd10);
    assign radius_leave         = (remaining == {8'd0, radius_length});
    assign radius_vsa_closing   = radius_in_vsa & (vsa_remaining == radius_length);

    // -----------------------------------------------------------------------
    // Match table
    // -----------------------------------------------------------------------

    logic        probe_descend;
    logic [2:0]  probe_action;

    avp_match #(
        .MATCH_ENTRIES (MATCH_ENTRIES)
    ) u_match (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .match_we         (match_we),
        .match_index      (match_index),
        .match_code       (match_code),
        .match_vendor     (match_vendor),
        .match_ctrl       (match_ctrl),
        .match_rd_index   (match_rd_index),
        .match_rd_code    (match_rd_code),
        .match_rd_vendor  (match_rd_vendor),
        .match_rd_ctrl    (match_rd_ctrl),
        .probe_code       (key_code),
        .probe_vendor     (key_vendor),
        .probe_use_vendor (key_use_vendor),
        .probe_protocol   (radius),
        .probe_descend    (probe_descend),
        .probe_action     (probe_action)
    );

    logic diameter_descend;

    assign diameter_descend = probe_descend & ~level_open[Levels - 1] & diameter_group_length;

    // -----------------------------------------------------------------------
    // Step of one header
    // -----------------------------------------------------------------------

    logic [15:0] next_skip;
    logic        step_overflow;
    logic        step_short;
    logic        descend;
    logic [15:0] next_descend;
    logic [15:0] data_first;
    logic [15:0] data_end;
    logic [1:0]  skip_beats;
    logic        near_skip;
    logic        cross_descend;
    logic        step_leave;

    assign next_skip      = radius_step ? radius_sum[15:0] : diameter_next_skip;
    assign step_overflow  = radius_step ? radius_sum[16] : diameter_overflow;
    assign step_short     = radius_step ? radius_short : diameter_short;
    assign descend        = radius_step ? radius_descend : diameter_descend;
    assign next_descend   = radius_step ? radius_next_descend : diameter_next_descend;
    assign data_first     = radius_step ? position + 16'd2 : diameter_next_descend;
    assign data_end       = radius_step ? radius_sum[15:0] : diameter_data_end;
    assign skip_beats     = radius_step ? radius_skip_beats : diameter_skip_beats;
    assign near_skip      = radius_step ? radius_near_skip : diameter_near_skip;
    assign cross_descend  = radius_step ? radius_cross_descend : diameter_cross_descend;
    assign step_leave     = radius_step ? radius_leave : diameter_leave;

    // Remaining bytes after the step. Diameter counts words, and the rounded
    // length is subtracted through the carry in.
    logic [13:0] diameter_words;
    logic        diameter_whole;
    logic [13:0] diameter_header_words;
    logic [15:0] remaining_skip;
    logic [13:0] remaining_less_skip;
    logic [15:0] remaining_descend;
    logic [13:0] remaining_less_descend;

    assign diameter_words        = diameter_length[15:2];
    assign diameter_whole        = (diameter_length[1:0] == 2'd0);
    assign diameter_header_words = diameter_vendor_flag ? 14'd3 : 14'd2;

    always_comb begin
        if (radius_step) begin
            remaining_skip         = remaining - {8'd0, radius_length};
            remaining_descend      = remaining - 16'd6;
            remaining_less_skip    = remaining_less;
            remaining_less_descend = remaining_less;
        end else begin
            remaining_skip         = {remaining[15:2] + ~diameter_words + {13'd0, diameter_whole}, 2'b00};
            remaining_less_skip    = remaining_less + ~diameter_words + {13'd0, diameter_whole};
            remaining_descend      = {remaining[15:2] - diameter_header_words, 2'b00};
            remaining_less_descend = remaining_less - diameter_header_words;
        end
    end

    logic              beyond_end;
    logic              header_bad;
    logic [Levels-1:0] level_closing;
    logic [Levels-1:0] open_after_skip;
    logic [Levels-1:0] open_after_descend;

    assign beyond_end = step_overflow | (next_skip > enclosing_end);
    assign header_bad = step_short | beyond_end;

    // Every open level that ends where the step lands closes now
    always_comb begin
        for (int i = 0; i < Levels; i++) begin
            level_closing[i] = level_open[i] & (level_end[i] == next_skip);
        end
    end

    assign open_after_skip    = level_open & ~level_closing;
    assign open_after_descend = level_open | free_onehot;

    // -----------------------------------------------------------------------
    // Next message in the window
    // -----------------------------------------------------------------------

    // The start beat of the next message lies right after the declared end of
    // this one. Entering it in the cycle that takes the last header, or in
    // any cycle without a header, costs no cycle between messages.
    logic [1:0]   enter_offset;
    logic [127:0] start_word;
    logic [95:0]  first_header;
    logic         start_present;
    logic         start_flag;
    logic         start_single;
    logic         first_present;
    logic         enter_ready;
    logic         credit_ok;

    always_comb begin
        if (~in_message) begin
            enter_offset = 2'd0;
        end else if (left_two) begin
            enter_offset = 2'd2;
        end else begin
            enter_offset = 2'd1;
        end
    end

    always_comb begin
        case (enter_offset)
            2'd0: begin
                start_word   = window_beat[0];
                first_header = window_beat[1][127:32];
            end
            2'd1: begin
                start_word   = window_beat[1];
                first_header = window_beat[2][127:32];
            end
            default: begin
                start_word   = window_beat[2];
                first_header = window_beat[3][127:32];
            end
        endcase
    end

    assign start_present = present[enter_offset];
    assign start_flag    = window_start[enter_offset];
    assign start_single  = window_end[enter_offset];
    assign first_present = present[enter_offset + 2'd1];

    // A start beat two ahead is wrong when the beat in between ends a message
    assign enter_ready = start_present & start_flag & (first_present | start_single) & credit_ok
                       & ~((enter_offset == 2'd2) & window_end[0]);

    logic [15:0] start_length;
    logic        start_protocol;
    logic        start_bad;
    logic        start_known;

    assign start_length   = start_word[LengthLsb +: 16];
    assign start_protocol = start_word[ProtocolBit];
    assign start_bad      = start_word[HeaderBadBit];
    assign start_known    = ~start_bad & ~start_single;

    // Beats after the one of the first header up to the declared end
    logic [15:0] length_less;

    assign length_less = start_length - 16'd1;

    // -----------------------------------------------------------------------
    // Cycle decision
    // -----------------------------------------------------------------------

    logic queue_room;
    logic take;
    logic leave_candidate;
    logic enter_idle;
    logic enter_select;
    logic enter_group;
    logic enter;
    logic leave;

    // The walker takes no header while a match entry loads
    assign take = walking & header_ready & ~ahead & ~match_we & queue_room;

    assign leave_candidate = take & step_leave & (left_one | left_two) & enter_ready;
    assign enter_idle      = (~in_message | (closed & (left_one | left_two))) & enter_ready;
    assign enter_select    = leave_candidate | enter_idle;
    assign enter_group     = take & descend;
    assign leave           = leave_candidate & ~descend;
    assign enter           = leave | enter_idle;

    // Walk position against the low beat and the two after it. Equality
    // compares keep the subtract out of the walk loop.
    logic [11:0] beat_index_three;
    logic [11:0] beat_index_four;
    logic [11:0] beats_left_one;
    logic [11:0] beats_left_two;
    logic        reach_zero;
    logic        reach_one;
    logic        reach_two;
    logic        reach_near;
    logic [1:0]  reach;

    assign beat_index_three = beat_index + 12'd3;
    assign beat_index_four  = beat_index + 12'd4;
    assign beats_left_one   = beats_left - 12'd1;
    assign beats_left_two   = beats_left - 12'd2;
    assign reach_zero       = (position[15:4] == beat_index);
    assign reach_one        = (position[15:4] == beat_index_one);
    assign reach_two        = (position[15:4] == beat_index_two);
    assign reach_near       = reach_zero | reach_one | reach_two;
    assign reach            = {reach_two, reach_one};

    // Beats the walk moves past this cycle. The end beat of a message is only
    // passed when the walker enters the next one or finds the message bad.
    // A take that descends has its own count, selected last.
    logic [1:0] want_step;
    logic [1:0] want_descend;
    logic [1:0] move_step;
    logic [1:0] move_descend;
    logic       overrun;
    logic       closed_bad;
    logic       search_end;
    logic       closed_end;

    function automatic logic [1:0] passable_beats(logic [1:0] want, logic [3:0] here, logic [3:0] ends);
        if ((want == 2'd0) | ~here[0] | ends[0]) begin
            return 2'd0;
        end else if ((want == 2'd1) | ~here[1] | ends[1]) begin
            return 2'd1;
        end
        return 2'd2;
    endfunction

    always_comb begin
        if (take) begin
            want_step = near_skip ? skip_beats : 2'd2;
        end else if (walking) begin
            want_step = reach_near ? reach : 2'd2;
        end else if (closed) begin
            if (~left_one & ~left_two) begin
                want_step = 2'd2;
            end else if (left_two) begin
                want_step = 2'd1;
            end else begin
                want_step = 2'd0;
            end
        end else if (searching) begin
            want_step = 2'd1;
        end else begin
            want_step = 2'd0;
        end
    end

    assign want_descend = {1'b0, cross_descend};
    assign move_step    = passable_beats(want_step, present, window_end);
    assign move_descend = passable_beats(want_descend, present, window_end);

    assign overrun    = walking & ~take & ~reach_zero & present[0] & window_end[0];
    assign closed_bad = closed & ((window_end[0] & ~left_one)
                                | ((left_one | left_two) & start_present & ~start_flag));
    assign search_end = searching & present[0] & window_end[0];

    // With the next message not yet in the ring, the end beat is passed alone
    // and the next start beat is entered from the low beat.
    assign closed_end = closed & left_one & ~enter_ready & present[0] & window_end[0];

    always_comb begin
        if (enter_select) begin
            release_step = enter_offset + 2'd1;
        end else if (search_end | closed_end) begin
            release_step = 2'd1;
        end else begin
            release_step = move_step;
        end
    end

    assign release_descend = move_descend;
    assign release_select  = enter_group;

    // Bad verdict on the end beat of the message left
    assign mark_valid  = (leave & header_bad) | search_end;
    assign mark_offset = leave & (enter_offset == 2'd2);

    // -----------------------------------------------------------------------
    // Next header, one shifter for each candidate position
    // -----------------------------------------------------------------------

    // Positions are taken relative to the low beat of this cycle, so the
    // shifters need neither the move nor the descend decision. Descend only
    // selects between their outputs.
    logic [5:0]  skip_place;
    logic        skip_in_reach;
    logic [3:0]  descend_offset;
    logic        descend_radius;
    logic [2:0]  descend_lead;
    logic [95:0] skip_header;
    logic [95:0] descend_header;
    logic        skip_complete;
    logic        descend_complete;

    always_comb begin
        if (take) begin
            skip_place    = {skip_beats, next_skip[3:0]};
            skip_in_reach = near_skip;
        end else begin
            skip_place    = {reach, position[3:0]};
            skip_in_reach = reach_near;
        end
    end

    // The descend header starts at next_descend, the walk position plus the
    // header length. Its shifter takes the two apart, each from flops of its
    // own, because radius_step and the length adder ahead of one select with
    // a hundred loads were the worst path of the walker loop.
    assign descend_lead = {~descend_radius & descend_vendor, ~descend_radius & ~descend_vendor, descend_radius};

    avp_avw_shift #(
        .BEATS (4)
    ) u_skip_shift (
        .window   (window),
        .present  (present),
        .ended    (ended_before),
        .place    (skip_place),
        .lead     (3'd0),
        .header   (skip_header),
        .complete (skip_complete)
    );

    avp_avw_shift #(
        .BEATS      (3),
        .PLACE_BITS (4),
        .LEAD       (1'b1)
    ) u_descend_shift (
        .window   (window[383:0]),
        .present  (present[2:0]),
        .ended    (ended_before[2:0]),
        .place    (descend_offset),
        .lead     (descend_lead),
        .header   (descend_header),
        .complete (descend_complete)
    );

    // Descend selects last, because its compare arrives last
    logic [95:0] step_header;

    assign step_header = enter_select ? first_header : skip_header;
    assign head_next   = enter_group ? descend_header : step_header;

    // Key candidates, formatted before the descend select
    logic        vsa_stays;
    logic [31:0] skip_key_code;
    logic [31:0] skip_key_vendor;
    logic [31:0] first_key_code;
    logic [31:0] first_key_vendor;
    logic [31:0] descend_key_code;
    logic [31:0] descend_key_vendor;
    logic [31:0] step_key_code;
    logic [31:0] step_key_vendor;
    logic        step_use_vendor;

    assign vsa_stays = take ? (level_open[1] & ~radius_vsa_closing) : level_open[1];

    // RADIUS keys compare the vendor always, zero outside a Vendor-Specific
    assign skip_key_code      = radius ? {24'd0, skip_header[7:0]}
                                       : {skip_header[7:0], skip_header[15:8], skip_header[23:16], skip_header[31:24]};
    assign skip_key_vendor    = radius ? (vsa_stays ? vsa_vendor : 32'd0)
                                       : {skip_header[71:64], skip_header[79:72], skip_header[87:80], skip_header[95:88]};
    assign first_key_code     = start_protocol ? {24'd0, first_header[7:0]}
                                               : {first_header[7:0], first_header[15:8], first_header[23:16], first_header[31:24]};
    assign first_key_vendor   = start_protocol ? 32'd0
                                               : {first_header[71:64], first_header[79:72], first_header[87:80], first_header[95:88]};
    assign descend_key_code   = radius ? {24'd0, descend_header[7:0]}
                                       : {descend_header[7:0], descend_header[15:8], descend_header[23:16], descend_header[31:24]};
    assign descend_key_vendor = radius ? radius_vendor_bytes
                                       : {descend_header[71:64], descend_header[79:72], descend_header[87:80], descend_header[95:88]};

    assign step_key_code   = enter_select ? first_key_code : skip_key_code;
    assign step_key_vendor = enter_select ? first_key_vendor : skip_key_vendor;
    assign step_use_vendor = enter_select ? (start_protocol | first_header[39]) : (radius | skip_header[39]);

    assign key_code_next       = enter_group ? descend_key_code : step_key_code;
    assign key_vendor_next     = enter_group ? descend_key_vendor : step_key_vendor;
    assign key_use_vendor_next = enter_group ? (radius | descend_header[39]) : step_use_vendor;

    // -----------------------------------------------------------------------
    // Walk state update
    // -----------------------------------------------------------------------

    // Every update below puts the descending take last, since its compare
    // arrives last.
    always_ff @(posedge clk) begin
        if (rst) begin
            in_message   <= 1'b0;
            length_known <= 1'b0;
            level_open   <= '0;
            malformed    <= 1'b0;
            ahead        <= 1'b0;
            tag          <= '0;
        end else if (enter_group) begin
            level_open   <= open_after_descend;
            malformed    <= header_bad;
            ahead        <= (want_descend != move_descend);
        end else if (enter_select) begin
            in_message   <= ~start_single;
            length_known <= start_known;
            level_open   <= {{(Levels - 1){1'b0}}, (start_length != 16'd20) & start_known};
            malformed    <= 1'b0;
            ahead        <= 1'b0;
            tag          <= tag + 1'b1;
        end else if (take) begin
            level_open   <= open_after_skip;
            malformed    <= header_bad;
            ahead        <= ~near_skip | (want_step != move_step);
        end else begin
            if (search_end | closed_end) begin
                in_message <= 1'b0;
            end
            if (overrun | closed_bad) begin
                malformed <= 1'b1;
            end
            if (walking) begin
                ahead <= ~reach_near | (reach != move_step);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            header_ready <= 1'b0;
        end else if (enter_group) begin
            header_ready <= descend_complete;
        end else if (enter_select) begin
            header_ready <= first_present;
        end else begin
            header_ready <= skip_in_reach & skip_complete;
        end
    end

    // Protocol copies: control, step select and descend lead. Synthesis
    // merges equal flops, so every copy carries keep.
    (* keep *)
    always_ff @(posedge clk) begin
        if (enter) begin
            radius <= start_protocol;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (enter) begin
            radius_step <= start_protocol;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (enter) begin
            descend_radius <= start_protocol;
        end
    end

    // Low beat index and the two after it, and the beats left to the next
    // start beat with its two compares kept in flops
    logic [11:0] index_step [3];
    logic [11:0] index_descend [3];
    logic [11:0] left_step;
    logic [11:0] left_descend;
    logic [1:0]  near_step;
    logic [1:0]  near_descend;
    logic [4:0]  left_small;

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            left_small[k] = (beats_left == 12'(k));
        end
    end

    always_comb begin
        if (enter_select) begin
            index_step[0] = 12'd1;
            index_step[1] = 12'd2;
            index_step[2] = 12'd3;
            left_step     = length_less[15:4];
            near_step     = {length_less[15:4] == 12'd2, length_less[15:4] == 12'd1};
        end else begin
            case (move_step)
                2'd0: begin
                    index_step = '{beat_index, beat_index_one, beat_index_two};
                    left_step  = beats_left;
                    near_step  = left_small[2:1];
                end
                2'd1: begin
                    index_step = '{beat_index_one, beat_index_two, beat_index_three};
                    left_step  = beats_left_one;
                    near_step  = left_small[3:2];
                end
                default: begin
                    index_step = '{beat_index_two, beat_index_three, beat_index_four};
                    left_step  = beats_left_two;
                    near_step  = left_small[4:3];
                end
            endcase
        end
        if (move_descend == 2'd0) begin
            index_descend = '{beat_index, beat_index_one, beat_index_two};
            left_descend  = beats_left;
            near_descend  = left_small[2:1];
        end else begin
            index_descend = '{beat_index_one, beat_index_two, beat_index_three};
            left_descend  = beats_left_one;
            near_descend  = left_small[3:2];
        end
    end

    always_ff @(posedge clk) begin
        if (enter_group) begin
            beat_index     <= index_descend[0];
            beat_index_one <= index_descend[1];
            beat_index_two <= index_descend[2];
            beats_left     <= left_descend;
            {left_two, left_one} <= near_descend;
        end else begin
            beat_index     <= index_step[0];
            beat_index_one <= index_step[1];
            beat_index_two <= index_step[2];
            beats_left     <= left_step;
            {left_two, left_one} <= near_step;
        end
    end

    // Walk position, with keep to stay apart from its descend copy
    (* keep *)
    always_ff @(posedge clk) begin
        if (enter_group) begin
            position       <= next_descend;
            remaining      <= remaining_descend;
            remaining_less <= remaining_less_descend;
        end else if (enter_select) begin
            position       <= 16'd20;
            remaining      <= start_length - 16'd20;
            remaining_less <= start_length[15:2] - 14'd6;
        end else if (take) begin
            position       <= next_skip;
            remaining      <= remaining_skip;
            remaining_less <= remaining_less_skip;
        end
    end

    // Position copy for the descend shifter. The first item at byte 20 is
    // byte 4 of its beat.
    (* keep *)
    always_ff @(posedge clk) begin
        if (enter_group) begin
            descend_offset <= next_descend[3:0];
        end else if (enter_select) begin
            descend_offset <= 4'd4;
        end else if (take) begin
            descend_offset <= next_skip[3:0];
        end
    end

    always_ff @(posedge clk) begin
        if (enter) begin
            level_end[0] <= start_length;
        end
        if (take) begin
            for (int i = 1; i < Levels; i++) begin
                if (free_onehot[i]) begin
                    level_end[i] <= data_end;
                end
            end
        end
    end

    // Vendor-Specific attribute in the walk, RADIUS only
    always_ff @(posedge clk) begin
        if (take & radius & ~radius_in_vsa) begin
            vsa_vendor    <= radius_vendor_bytes;
            vsa_remaining <= radius_length - 8'd6;
        end else if (take & radius) begin
            vsa_remaining <= vsa_remaining - radius_length;
        end
    end

    // -----------------------------------------------------------------------
    // Extract request, one cycle after the registered header
    // -----------------------------------------------------------------------

    logic               header_valid;
    logic [TagBits-1:0] header_tag;
    logic [15:0]        header_first;
    logic [15:0]        header_end;

    // The bad flag arrives late in the cycle, so it joins the take here
    logic header_taken;
    logic header_refused;

    always_ff @(posedge clk) begin
        if (rst) begin
            header_taken <= 1'b0;
        end else begin
            header_taken <= take;
        end
    end

    always_ff @(posedge clk) begin
        header_refused <= header_bad;
    end

    assign header_valid = header_taken & ~header_refused;

    always_ff @(posedge clk) begin
        if (take) begin
            header_tag   <= tag;
            header_first <= data_first;
            header_end   <= data_end;
        end
    end

    avp_avw_queue #(
        .DEPTH    (4),
        .TAG_BITS (TagBits)
    ) u_queue (
        .clk             (clk),
        .rst             (rst),
        .enter           (enter),
        .header_valid    (header_valid),
        .header_tag      (header_tag),
        .header_action   (probe_action),
        .header_first    (header_first),
        .header_end      (header_end),
        .walk_load_start (walk_load_start),
        .queue_room      (queue_room),
        .extract_valid   (extract_valid),
        .extract_action  (extract_action),
        .extract_first   (extract_first),
        .extract_end     (extract_end)
    );

    // -----------------------------------------------------------------------
    // Messages between walker entry and table handoff
    // -----------------------------------------------------------------------

    logic [CreditBits-1:0] outstanding;

    assign credit_ok = (outstanding < CreditBits'(OP_DEPTH));

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding
                         + CreditBits'(enter)
                         - CreditBits'(msg_sent)
                         - CreditBits'(msg_dropped);
        end
    end

endmodule
