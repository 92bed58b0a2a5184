// ---------------------------------------------------------------------------
// avp_hdr.sv  Diameter and RADIUS header decoder
// ---------------------------------------------------------------------------

module avp_hdr (
    input  logic         clk,
    input  logic         rst,

    input  logic         ing_valid,
    output logic         ing_ready,
    input  logic [127:0] ing_data,
    input  logic         ing_start,
    input  logic         ing_end,
    input  logic [4:0]   ing_count,
    input  logic [31:0]  ing_meta,
    input  logic         ing_frame_error,

    output logic         hdr_valid,
    input  logic         hdr_ready,
    output logic [127:0] hdr_data,
    output logic         hdr_start,
    output logic         hdr_end,
    output logic         hdr_error
);

    // Header word that replaces the data of every start beat
    localparam int KeyLsb         = 0;
    localparam int CommandLsb     = 48;
    localparam int ApplicationLsb = 72;
    localparam int ProtocolBit    = 104;
    localparam int RequestBit     = 105;
    localparam int LengthLsb      = 106;
    localparam int HeaderBadBit   = 122;

    // -----------------------------------------------------------------------
    // Header fields of a start beat
    // -----------------------------------------------------------------------

    logic [7:0] head_byte [16];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            head_byte[i] = ing_data[8*i +: 8];
        end
    end

    logic radius;

    assign radius = ing_meta[16];

    // Diameter
    logic [7:0]  diameter_version;
    logic [23:0] diameter_length;
    logic        diameter_request;
    logic [23:0] diameter_command;
    logic [31:0] diameter_application;
    logic [31:0] diameter_hop_by_hop;

    assign diameter_version     = head_byte[0];
    assign diameter_length      = {head_byte[1], head_byte[2], head_byte[3]};
    assign diameter_request     = head_byte[4][7];
    assign diameter_command     = {head_byte[5], head_byte[6], head_byte[7]};
    assign diameter_application = {head_byte[8], head_byte[9], head_byte[10], head_byte[11]};
    assign diameter_hop_by_hop  = {head_byte[12], head_byte[13], head_byte[14], head_byte[15]};

    // RADIUS
    logic [7:0]  radius_code;
    logic [7:0]  radius_identifier;
    logic [15:0] radius_length;

    assign radius_code       = head_byte[0];
    assign radius_identifier = head_byte[1];
    assign radius_length     = {head_byte[2], head_byte[3]};

    // RADIUS code classes
    logic radius_request_code;
    logic radius_answer_code;

    always_comb begin
        radius_request_code = 1'b0;
        radius_answer_code  = 1'b0;
        case (radius_code)
            8'd1, 8'd4, 8'd40, 8'd43:                      radius_request_code = 1'b1;
            8'd2, 8'd3, 8'd5, 8'd11, 8'd41, 8'd42, 8'd44, 8'd45: radius_answer_code = 1'b1;
            default: ;
        endcase
    end

    // Header checks
    logic diameter_bad;
    logic radius_bad;

    assign diameter_bad = (diameter_version != 8'd1)
                        | (diameter_length < 24'd20)
                        | (diameter_length[1:0] != 2'd0)
                        | (diameter_length[23:16] != 8'd0);

    assign radius_bad = (radius_length < 16'd20)
                      | (radius_length > 16'd4096)
                      | ~(radius_request_code | radius_answer_code);

    // Decoded word
    logic        head_request;
    logic        head_bad;
    logic [15:0] head_length;
    logic [47:0] head_key;
    logic [23:0] head_command;
    logic [31:0] head_application;
    logic [127:0] head_word;

    assign head_request     = radius ? radius_request_code : diameter_request;
    assign head_bad         = radius ? radius_bad : diameter_bad;
    assign head_length      = radius ? radius_length : diameter_length[15:0];
    assign head_command     = radius ? {16'd0, radius_code} : diameter_command;
    assign head_application = radius ? 32'd0 : diameter_application;

    assign head_key[47:33] = ing_meta[14:0];
    assign head_key[32]    = ing_meta[15] ^ ~head_request;
    assign head_key[31:0]  = radius ? {24'd0, radius_identifier} : diameter_hop_by_hop;

    always_comb begin
        head_word = '0;
        head_word[KeyLsb +: 48]         = head_key;
        head_word[CommandLsb +: 24]     = head_command;
        head_word[ApplicationLsb +: 32] = head_application;
        head_word[ProtocolBit]          = radius;
        head_word[RequestBit]           = head_request;
        head_word[LengthLsb +: 16]      = head_length;
        head_word[HeaderBadBit]         = head_bad;
    end

    // -----------------------------------------------------------------------
    // Framing and received length
    // -----------------------------------------------------------------------

    logic        accept;
    logic        first_beat;
    logic [11:0] beat_index;
    logic        beat_overflow;
    logic [11:0] expected_last;
    logic [4:0]  expected_count;
    logic        header_bad_q;

    assign accept = ing_valid & ing_ready;

    // Last beat index and its byte count for a given length
    logic [15:0] length_minus_one;

    assign length_minus_one = head_length - 16'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_beat    <= 1'b1;
            beat_index    <= '0;
            beat_overflow <= 1'b0;
        end else if (accept) begin
            first_beat <= ing_end;
            if (first_beat) begin
                beat_index    <= 12'd1;
                beat_overflow <= 1'b0;
            end else begin
                beat_index <= beat_index + 12'd1;
                if (beat_index == 12'hfff) begin
                    beat_overflow <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept & first_beat) begin
            expected_last  <= length_minus_one[15:4];
            expected_count <= {1'b0, length_minus_one[3:0]} + 5'd1;
            header_bad_q   <= head_bad;
        end
    end

    // A one-beat message never reaches 20 bytes
    logic length_mismatch;
    logic beat_error;

    assign length_mismatch = beat_overflow
                           | (beat_index != expected_last)
                           | (ing_count != expected_count);

    assign beat_error = ing_frame_error | first_beat | header_bad_q | length_mismatch;

    // Beat as presented downstream
    logic [127:0] beat_data;

    assign beat_data = first_beat ? head_word : ing_data;

    // -----------------------------------------------------------------------
    // Output register with skid entry
    // -----------------------------------------------------------------------

    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_start;
    logic         skid_end;
    logic         skid_error;
    logic         output_free;
    logic         skid_valid_next;

    assign output_free = ~hdr_valid | hdr_ready;

    always_comb begin
        skid_valid_next = skid_valid;
        if (output_free) begin
            skid_valid_next = 1'b0;
        end else if (accept) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hdr_valid  <= 1'b0;
            skid_valid <= 1'b0;
            ing_ready  <= 1'b0;
        end else begin
            if (output_free) begin
                hdr_valid <= skid_valid | accept;
            end
            skid_valid <= skid_valid_next;
            ing_ready  <= ~skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            if (skid_valid) begin
                hdr_data  <= skid_data;
                hdr_start <= skid_start;
                hdr_end   <= skid_end;
                hdr_error <= skid_error;
            end else begin
                hdr_data  <= beat_data;
                hdr_start <= first_beat;
                hdr_end   <= ing_end;
                hdr_error <= beat_error;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~output_free & accept) begin
            skid_data  <= beat_data;
            skid_start <= first_beat;
            skid_end   <= ing_end;
            skid_error <= beat_error;
        end
    end

    // The ingress reports bad start flags, framing is tracked here
    logic unused_inputs;

    assign unused_inputs = ^{ing_start, ing_meta[31:17]};

endmodule
