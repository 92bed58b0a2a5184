// ---------------------------------------------------------------------------
// avp_avw_shift.sv  header byte select from the beat window
// ---------------------------------------------------------------------------

module avp_avw_shift #(
    parameter int BEATS = 3
) (
    input  logic [128*BEATS-1:0]        window,
    input  logic [BEATS-1:0]            present,
    input  logic [BEATS-1:0]            ended,
    input  logic [$clog2(16*BEATS)-1:0] place,
    output logic [95:0]                 header,
    output logic                        complete
);

    localparam int Bytes  = 16 * BEATS;
    localparam int Stages = $clog2(Bytes);

    // Log shifter, widest stage first. Synthesis keeps only the bytes that
    // reach the twelve header bytes.
    logic [7:0] stage_byte [Stages+1][Bytes];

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
        for (int i = 0; i < 12; i++) begin
            header[8*i +: 8] = stage_byte[Stages][i];
        end
    end

    // Beat that holds the last header byte. Bytes after an end beat may be
    // missing because no well-formed header reads them.
    logic [Stages:0]   last_byte;
    logic [Stages-5:0] last_beat;

    assign last_byte = {1'b0, place} + (Stages+1)'(11);
    assign last_beat = last_byte[Stages-1:4];

    always_comb begin
        complete = 1'b0;
        for (int b = 0; b < BEATS; b++) begin
            if (last_beat == (Stages-4)'(b)) begin
                complete = present[b] | ended[b];
            end
        end
    end

endmodule
