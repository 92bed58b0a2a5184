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

    // -----------------------------------------------------------------------
    // Beat ring of four entries
    // -----------------------------------------------------------------------

    // A consumed beat moves only the read pointer, so no data register sees
    // the late consume decision. The fourth entry lets a third beat wait
    // while the walker reads two, which the next-header shifter needs.
    logic [127:0] slot_data  [4];
    logic [3:0]   slot_start;
    logic [3:0]   slot_end;
    logic [3:0]   slot_error;
    logic [3:0]   write_onehot;
    logic [3:0]   read_onehot;
    logic [3:0]   read_copy [3];
    logic [2:0]   fill;
    logic [2:0]   fill_next;
    logic         push;
    logic         consume;

    assign push = hdr_valid & hdr_ready;

    always_comb begin
        fill_next = fill;
        if (push & ~consume) begin
            fill_next = fill + 3'd1;
        end else if (~push & consume) begin
            fill_next = fill - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill         <= '0;
            write_onehot <= 4'b0001;
            read_onehot  <= 4'b0001;
            hdr_ready    <= 1'b0;
            slot_start   <= '0;
            slot_end     <= '0;
            slot_error   <= '0;
        end else begin
            fill      <= fill_next;
            hdr_ready <= (fill_next != 3'd4);
            if (push) begin
                write_onehot <= {write_onehot[2:0], write_onehot[3]};
                for (int s = 0; s < 4; s++) begin
                    if (write_onehot[s]) begin
                        slot_start[s] <= hdr_start;
                        slot_end[s]   <= hdr_end;
                        slot_error[s] <= hdr_error;
                    end
                end
            end
            if (consume) begin
                read_onehot <= {read_onehot[2:0], read_onehot[3]};
            end
        end
    end

    // Pointer copies, one per window beat
    for (genvar c = 0; c < 3; c++) begin : g_read
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                read_copy[c] <= 4'b0001;
            end else if (consume) begin
                read_copy[c] <= {read_copy[c][2:0], read_copy[c][3]};
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (push & write_onehot[s]) begin
                slot_data[s] <= hdr_data;
            end
        end
    end

    // Window of three beats from the low one, absent beats read as zero
    logic         low_valid;
    logic         low_start;
    logic         low_end;
    logic         low_error;
    logic [2:0]   present;
    logic [2:1]   ended_before;
    logic [127:0] window_beat [3];
    logic [383:0] window;

    assign low_valid = (fill != 3'd0);

    always_comb begin
        low_start = 1'b0;
        low_end   = 1'b0;
        low_error = 1'b0;
        for (int s = 0; s < 4; s++) begin
            low_start = low_start | (read_onehot[s] & slot_start[s]);
            low_end   = low_end   | (read_onehot[s] & slot_end[s]);
            low_error = low_error | (read_onehot[s] & slot_error[s]);
        end
        for (int j = 0; j < 3; j++) begin
            present[j]     = (fill > 3'(j));
            window_beat[j] = '0;
            for (int s = 0; s < 4; s++) begin
                window_beat[j] = window_beat[j] | ({128{read_copy[j][s] & present[j]}} & slot_data[(s + j) % 4]);
            end
            window[128*j +: 128] = window_beat[j];
        end
    end

    // Bytes past an end beat belong to no header that can be well formed
    always_comb begin
        logic [1:0] end_seen;
        end_seen = '0;
        for (int j = 0; j < 2; j++) begin
            for (int s = 0; s < 4; s++) begin
                end_seen[j] = end_seen[j] | (read_onehot[(s + 4 - j) % 4] & slot_end[s]);
            end
        end
        ended_before[1] = present[0] & end_seen[0];
        ended_before[2] = ended_before[1] | (present[1] & end_seen[1]);
    end

    // -----------------------------------------------------------------------
    // Walk state
    // -----------------------------------------------------------------------

    logic [15:0] position;
    logic [11:0] beat_index;
    logic [11:0] beat_index_plus_one;
    logic        ahead;
    logic        header_ready;
    logic [15:0] level_end [Levels];
    logic [Levels-1:0] level_open;
    logic        malformed;
    logic        radius;
    logic        radius_step;
    logic [3:0]  end_nibble;
    logic [31:0] vsa_vendor;

    assign beat_index_plus_one = beat_index + 12'd1;

    // -----------------------------------------------------------------------
    // Header at the walk position, selected at the end of the previous cycle
    // -----------------------------------------------------------------------

    logic [95:0] head_bits;
    logic [95:0] head_next;
    logic [7:0]  head_byte [12];

    always_ff @(posedge clk) begin
        head_bits <= head_next;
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

    assign diameter_vendor_flag   = head_byte[4][7];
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
    logic        diameter_cross_skip;
    logic        diameter_near_skip;
    logic        diameter_cross_descend;

    assign diameter_padded_sum    = {1'b0, position[15:2], 2'b11} + {1'b0, diameter_length[15:0]};
    assign diameter_next_skip     = diameter_padded_sum[15:0] & 16'hfffc;
    assign diameter_overflow      = diameter_padded_sum[16] | (diameter_length[23:16] != 8'd0);
    assign diameter_short         = (diameter_length[23:4] == 20'd0) & (diameter_length[3:0] < diameter_header_length);
    assign diameter_group_length  = (diameter_length[23:4] != 20'd0) | (diameter_length[3:0] > diameter_header_length);
    assign diameter_next_descend  = position + {12'd0, diameter_header_length};
    assign diameter_data_end      = position + diameter_length[15:0];
    assign diameter_cross_skip    = (({1'b0, position[3:2], 2'b11} + {1'b0, diameter_length[3:0]}) > 5'd15)
                                  | (diameter_length[15:4] != 12'd0);
    assign diameter_cross_descend = diameter_vendor_flag ? (position[3:0] >= 4'd4) : position[3];

    assign diameter_near_skip = (({2'b00, position[3:2], 2'b11} + {1'b0, diameter_length[4:0]}) < 6'd32)
                              & (diameter_length[15:5] == 11'd0);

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
    logic        radius_cross_skip;
    logic        radius_near_skip;
    logic        radius_cross_descend;

    // A Vendor-Specific attribute of exactly six bytes has no sub-attribute
    // and is skipped like any other attribute.
    assign radius_sum           = {1'b0, position} + {9'd0, radius_length};
    assign radius_short         = (radius_length < 8'd2) | (radius_is_vsa & (radius_length < 8'd6));
    assign radius_descend       = radius_is_vsa & (radius_length > 8'd6);
    assign radius_next_descend  = position + 16'd6;
    assign radius_cross_skip    = (({1'b0, position[3:0]} + {1'b0, radius_length[3:0]}) > 5'd15)
                                | (radius_length[7:4] != 4'd0);
    assign radius_near_skip     = (({2'b00, position[3:0]} + {1'b0, radius_length[4:0]}) < 6'd32)
                                & (radius_length[7:5] == 3'd0);
    assign radius_cross_descend = (position[3:0] >= 4'd10);

    // -----------------------------------------------------------------------
    // Match table
    // -----------------------------------------------------------------------

    logic        probe_descend;
    logic        header_take;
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
    logic        cross_skip;
    logic        near_skip;
    logic        cross_descend;

    assign next_skip     = radius_step ? radius_sum[15:0] : diameter_next_skip;
    assign step_overflow = radius_step ? radius_sum[16] : diameter_overflow;
    assign step_short    = radius_step ? radius_short : diameter_short;
    assign descend       = radius_step ? radius_descend : diameter_descend;
    assign next_descend  = radius_step ? radius_next_descend : diameter_next_descend;
    assign data_first    = radius_step ? position + 16'd2 : diameter_next_descend;
    assign data_end      = radius_step ? radius_sum[15:0] : diameter_data_end;
    assign cross_skip    = radius_step ? radius_cross_skip : diameter_cross_skip;
    assign near_skip     = radius_step ? radius_near_skip : diameter_near_skip;
    assign cross_descend = radius_step ? radius_cross_descend : diameter_cross_descend;

    logic              beyond_end;
    logic              header_bad;
    logic [Levels-1:0] level_closing;
    logic [Levels-1:0] open_after_skip;
    logic [Levels-1:0] open_after_descend;
    logic [Levels-1:0] open_after_take;
    logic              finish_in_low;
    logic              take_consume;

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
    assign open_after_take    = descend ? open_after_descend : open_after_skip;

    // On an end beat the nibble compare stands in for the full end compare.
    // It differs only where the received length is already wrong.
    assign finish_in_low = low_end & (next_skip[3:0] == end_nibble);
    assign take_consume  = descend ? cross_descend : (cross_skip | finish_in_low);

    // -----------------------------------------------------------------------
    // Cycle decision
    // -----------------------------------------------------------------------

    logic [CreditBits-1:0] outstanding;
    logic                  credit_ok;
    logic                  walking;
    logic                  start_cycle;
    logic                  move_cycle;

    assign credit_ok = (outstanding < CreditBits'(OP_DEPTH));
    assign walking   = level_open[0] & ~malformed;

    // The walker takes no header while a match entry loads
    assign start_cycle = low_valid & low_start & credit_ok;
    assign header_take = low_valid & ~low_start & walking & header_ready & ~match_we;
    assign move_cycle  = low_valid & ~low_start & (~walking | ahead);
    assign consume     = start_cycle | move_cycle | (header_take & take_consume);

    // -----------------------------------------------------------------------
    // Next header, one shifter for each candidate position
    // -----------------------------------------------------------------------

    // Positions are taken relative to the low beat of this cycle, so the
    // shifters need neither the consume nor the descend decision. Descend
    // only selects between their outputs.
    logic [15:0] start_length;
    logic        start_bad;
    logic [4:0]  skip_place;
    logic        skip_in_reach;
    logic [4:0]  descend_place;
    logic [95:0] skip_header;
    logic [95:0] descend_header;
    logic        skip_complete;
    logic        descend_complete;

    assign start_length = window_beat[0][LengthLsb +: 16];
    assign start_bad    = window_beat[0][HeaderBadBit];

    always_comb begin
        if (start_cycle) begin
            skip_place    = 5'd20;
            skip_in_reach = 1'b1;
        end else if (header_take) begin
            skip_place    = {cross_skip, next_skip[3:0]};
            skip_in_reach = near_skip;
        end else begin
            skip_place    = {ahead, position[3:0]};
            skip_in_reach = ~ahead | (position[15:4] == beat_index_plus_one);
        end
    end

    assign descend_place = {cross_descend, next_descend[3:0]};

    avp_avw_shift u_skip_shift (
        .window   (window),
        .present  (present),
        .ended    (ended_before),
        .place    (skip_place),
        .header   (skip_header),
        .complete (skip_complete)
    );

    avp_avw_shift u_descend_shift (
        .window   (window),
        .present  (present),
        .ended    (ended_before),
        .place    (descend_place),
        .header   (descend_header),
        .complete (descend_complete)
    );

    logic enter_group;

    assign enter_group = header_take & descend;

    assign head_next = enter_group ? descend_header : skip_header;

    // Key candidates, formatted before the descend select
    logic        radius_next;
    logic        vsa_stays;
    logic [31:0] skip_key_code;
    logic [31:0] skip_key_vendor;
    logic [31:0] descend_key_code;
    logic [31:0] descend_key_vendor;

    assign radius_next = start_cycle ? window_beat[0][ProtocolBit] : radius;

    always_comb begin
        if (start_cycle) begin
            vsa_stays = 1'b0;
        end else if (header_take) begin
            vsa_stays = level_open[1] & ~level_closing[1];
        end else begin
            vsa_stays = level_open[1];
        end
    end

    // RADIUS keys compare the vendor always, zero outside a Vendor-Specific
    assign skip_key_code      = radius_next ? {24'd0, skip_header[7:0]}
                                            : {skip_header[7:0], skip_header[15:8], skip_header[23:16], skip_header[31:24]};
    assign descend_key_code   = radius_next ? {24'd0, descend_header[7:0]}
                                            : {descend_header[7:0], descend_header[15:8], descend_header[23:16], descend_header[31:24]};
    assign skip_key_vendor    = radius_next ? (vsa_stays ? vsa_vendor : 32'd0)
                                            : {skip_header[71:64], skip_header[79:72], skip_header[87:80], skip_header[95:88]};
    assign descend_key_vendor = radius_next ? radius_vendor_bytes
                                            : {descend_header[71:64], descend_header[79:72], descend_header[87:80], descend_header[95:88]};

    assign key_code_next       = enter_group ? descend_key_code : skip_key_code;
    assign key_vendor_next     = enter_group ? descend_key_vendor : skip_key_vendor;
    assign key_use_vendor_next = radius_next | (enter_group ? descend_header[39] : skip_header[39]);

    // Protocol copies: control and step select
    always_ff @(posedge clk) begin
        if (start_cycle) begin
            radius <= window_beat[0][ProtocolBit];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (start_cycle) begin
            radius_step <= window_beat[0][ProtocolBit];
        end
    end

    // -----------------------------------------------------------------------
    // Walk state update
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            level_open <= '0;
            malformed  <= 1'b0;
        end else if (start_cycle) begin
            level_open <= {{(Levels - 1){1'b0}}, (start_length != 16'd20) & ~start_bad};
            malformed  <= 1'b0;
        end else if (header_take) begin
            level_open <= open_after_take;
            malformed  <= header_bad;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            header_ready <= 1'b0;
        end else begin
            header_ready <= enter_group ? descend_complete : (skip_in_reach & skip_complete);
        end
    end

    always_ff @(posedge clk) begin
        if (start_cycle) begin
            position     <= 16'd20;
            beat_index   <= 12'd1;
            ahead        <= 1'b0;
            level_end[0] <= start_length;
            end_nibble   <= start_length[3:0];
        end else if (header_take) begin
            position   <= descend ? next_descend : next_skip;
            ahead      <= ~descend & ~near_skip;
            beat_index <= take_consume ? beat_index_plus_one : beat_index;
            for (int i = 1; i < Levels; i++) begin
                if (free_onehot[i]) begin
                    level_end[i] <= data_end;
                end
            end
            if (radius & ~radius_in_vsa) begin
                vsa_vendor <= radius_vendor_bytes;
            end
        end else if (consume) begin
            beat_index <= beat_index_plus_one;
            ahead      <= (position[15:4] != beat_index_plus_one);
        end
    end

    // -----------------------------------------------------------------------
    // Beat output
    // -----------------------------------------------------------------------

    logic open_at_end;

    assign open_at_end = header_take ? open_after_take[0] : level_open[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_valid <= 1'b0;
        end else begin
            walk_valid <= consume;
        end
    end

    always_ff @(posedge clk) begin
        walk_data      <= window_beat[0];
        walk_start     <= low_start;
        walk_end       <= low_end;
        walk_malformed <= low_error | low_start | malformed | (header_take & header_bad) | open_at_end;
    end

    // -----------------------------------------------------------------------
    // Extract request, one cycle after the registered header
    // -----------------------------------------------------------------------

    logic        header_valid;
    logic [15:0] header_first;
    logic [15:0] header_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            header_valid <= 1'b0;
        end else begin
            header_valid <= header_take & ~header_bad;
        end
    end

    always_ff @(posedge clk) begin
        if (header_take) begin
            header_first <= data_first;
            header_end   <= data_end;
        end
    end

    logic action_known;

    assign action_known = (probe_action != 3'd0) & (probe_action <= 3'd4);

    always_ff @(posedge clk) begin
        if (rst) begin
            extract_valid <= 1'b0;
        end else begin
            extract_valid <= header_valid & action_known;
        end
    end

    always_ff @(posedge clk) begin
        extract_action <= probe_action;
        extract_first  <= header_first;
        extract_end    <= header_end;
    end

    // -----------------------------------------------------------------------
    // Messages between walker start and table handoff
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding
                         + CreditBits'(start_cycle)
                         - CreditBits'(msg_sent)
                         - CreditBits'(msg_dropped);
        end
    end

endmodule
