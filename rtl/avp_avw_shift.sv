// ---------------------------------------------------------------------------
// avp_avw_shift.sv  header byte select from the beat window
// ---------------------------------------------------------------------------

module avp_avw_shift #(
    parameter int BEATS      = 3,
    parameter int PLACE_BITS = $clog2(16 * BEATS),
    parameter bit LEAD       = 1'b0
) (
    input  logic [128*BEATS-1:0]  window,
    input  logic [BEATS-1:0]      present,
    input  logic [BEATS-1:0]      ended,
    input  logic [PLACE_BITS-1:0] place,
    input  logic [2:0]            lead,
    output logic [95:0]           header,
    output logic                  complete
);

    localparam int Bytes    = 16 * BEATS;
    localparam int ByteBits = $clog2(Bytes);
    localparam int Stages   = PLACE_BITS;

    // With LEAD set, the header starts at place plus a header length given
    // one-hot in lead (6, 8 or 12 bytes). Both come straight from flops, so
    // no adder sits ahead of the select fanout.
    localparam int PickBytes = LEAD ? 24 : 12;

    // Log shifter, widest stage first. Synthesis keeps only the bytes that
    // reach the picked bytes.
    logic [7:0] stage_byte [Stages+1][Bytes];
    logic [7:0] pick_byte  [PickBytes];

    always_comb begin
        for (int i = 0; i < Bytes; i++) begin
            stage_byte[0][i] = window[8*i +: 8];
        end
        for (int s = 0; s < Stages; s++) begin
            for (int i = 0; i < Bytes; i++) begin
                if (place[Stages-1-s] & (i + (1 << (Stages-1-s)) < Bytes)) begin
                    stage_byte[s+1][i] = stage_byte[s][i + (1 << (Stages-1-s))];
                end else if (place[Stages-1-s]) begin
                    stage_byte[s+1][i] = 8'd0;
                end else begin
                    stage_byte[s+1][i] = stage_byte[s][i];
                end
            end
        end
        for (int i = 0; i < PickBytes; i++) begin
            pick_byte[i] = stage_byte[Stages][i];
        end
    end

    // Header length select
    logic [ByteBits:0] lead_bytes;

    if (LEAD) begin : g_lead
        always_comb begin
            for (int i = 0; i < 12; i++) begin
                header[8*i +: 8] = ({8{lead[0]}} & pick_byte[i + 6])
                                 | ({8{lead[1]}} & pick_byte[i + 8])
                                 | ({8{lead[2]}} & pick_byte[i + 12]);
            end
        end

        always_comb begin
            if (lead[0]) begin
                lead_bytes = (ByteBits+1)'(6);
            end else if (lead[1]) begin
                lead_bytes = (ByteBits+1)'(8);
            end else begin
                lead_bytes = (ByteBits+1)'(12);
            end
        end
    end else begin : g_place
        always_comb begin
            for (int i = 0; i < 12; i++) begin
                header[8*i +: 8] = pick_byte[i];
            end
        end

        assign lead_bytes = '0;
    end

    // Beat that holds the last header byte. Bytes after an end beat may be
    // missing because no well-formed header reads them.
    logic [ByteBits:0]   last_byte;
    logic [ByteBits-5:0] last_beat;

    assign last_byte = (ByteBits+1)'(place) + lead_bytes + (ByteBits+1)'(11);
    assign last_beat = last_byte[ByteBits-1:4];

    always_comb begin
        complete = 1'b0;
        for (int b = 0; b < BEATS; b++) begin
            if (last_beat == (ByteBits-4)'(b)) begin
                complete = present[b] | ended[b];
            end
        end
    end

endmodule
