// ---------------------------------------------------------------------------
// avp_avw_shift.sv  header byte select from the beat window
// ---------------------------------------------------------------------------

module avp_avw_shift (
    input  logic [383:0] window,
    input  logic [2:0]   present,
    input  logic [2:1]   ended,
    input  logic [4:0]   place,
    output logic [95:0]  header,
    output logic         complete
);

    // Log shifter, widest stage first
    logic [7:0] by_sixteen [27];
    logic [7:0] by_eight   [19];
    logic [7:0] by_four    [15];
    logic [7:0] by_two     [13];

    always_comb begin
        for (int i = 0; i < 27; i++) begin
            by_sixteen[i] = place[4] ? window[8*(i + 16) +: 8] : window[8*i +: 8];
        end
        for (int i = 0; i < 19; i++) begin
            by_eight[i] = place[3] ? by_sixteen[i + 8] : by_sixteen[i];
        end
        for (int i = 0; i < 15; i++) begin
            by_four[i] = place[2] ? by_eight[i + 4] : by_eight[i];
        end
        for (int i = 0; i < 13; i++) begin
            by_two[i] = place[1] ? by_four[i + 2] : by_four[i];
        end
        for (int i = 0; i < 12; i++) begin
            header[8*i +: 8] = place[0] ? by_two[i + 1] : by_two[i];
        end
    end

    // Beat that holds the last header byte. Bytes after an end beat may be
    // missing because no well-formed header reads them.
    logic [1:0] last_beat;

    assign last_beat = 2'(({1'b0, place} + 6'd11) >> 4);

    always_comb begin
        case (last_beat)
            2'd0:    complete = present[0];
            2'd1:    complete = present[1] | ended[1];
            default: complete = present[2] | ended[2];
        endcase
    end

endmodule
