// ---------------------------------------------------------------------------
// avp_avw_ring.sv  beat ring between header decoder and walker
// ---------------------------------------------------------------------------

module avp_avw_ring (
    input  logic         clk,
    input  logic         rst,

    input  logic         hdr_valid,
    output logic         hdr_ready,
    input  logic [127:0] hdr_data,
    input  logic         hdr_start,
    input  logic         hdr_end,
    input  logic         hdr_error,

    input  logic [1:0]   release_step,
    input  logic [1:0]   release_descend,
    input  logic         release_select,
    input  logic         mark_valid,
    input  logic         mark_offset,

    output logic [127:0] window_beat [4],
    output logic [3:0]   window_present,
    output logic [3:0]   window_start,
    output logic [3:0]   window_end,

    output logic         walk_valid,
    output logic [127:0] walk_data,
    output logic         walk_start,
    output logic         walk_end,
    output logic         walk_malformed,
    output logic         walk_load_start
);

    // The walker reads four beats from its low pointer, and the beats it has
    // passed wait for the extractor, which takes one a cycle.
    localparam int Slots = 8;

    // -----------------------------------------------------------------------
    // Pointers, one bit wider than the slot index
    // -----------------------------------------------------------------------

    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic [3:0] low_pointer;
    logic [3:0] fill_next;
    logic [3:0] available;
    logic       push;
    logic       pop;

    assign push      = hdr_valid & hdr_ready;
    assign pop       = (read_pointer != low_pointer);
    assign fill_next = write_pointer - read_pointer + 4'(push) - 4'(pop);
    assign available = write_pointer - low_pointer;

    // The low pointer moves by a count that is decided late, so the four
    // sums are formed beforehand.
    logic [3:0] low_after [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            low_after[k] = low_pointer + 4'(k);
        end
    end

    // A full ring still takes a beat when a passed beat will leave in the same
    // cycle, because the freed slot is read before the write lands.
    logic [3:0] read_pointer_next;
    logic       pop_follows;

    assign read_pointer_next = read_pointer + 4'(pop);
    assign pop_follows       = (low_pointer != read_pointer_next);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            low_pointer   <= '0;
            hdr_ready     <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 4'(push);
            read_pointer  <= read_pointer + 4'(pop);
            low_pointer   <= low_after[release_select ? release_descend : release_step];
            hdr_ready     <= (fill_next != 4'(Slots)) | pop_follows;
        end
    end

    // -----------------------------------------------------------------------
    // Slots
    // -----------------------------------------------------------------------

    logic [127:0]     slot_data [Slots];
    logic [Slots-1:0] slot_start;
    logic [Slots-1:0] slot_end;
    logic [Slots-1:0] slot_error;
    logic [Slots-1:0] slot_bad;
    logic [Slots-1:0] write_select;
    logic [Slots-1:0] mark_select;

    // A verdict lands on its slot a cycle late, and the extractor sees the
    // pending one in the meantime.
    logic       mark_pending;
    logic [2:0] mark_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            mark_pending <= 1'b0;
        end else begin
            mark_pending <= mark_valid;
        end
    end

    always_ff @(posedge clk) begin
        mark_slot <= low_pointer[2:0] + {2'b00, mark_offset};
    end

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            write_select[s] = push & (write_pointer[2:0] == 3'(s));
            mark_select[s]  = mark_pending & (mark_slot == 3'(s));
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < Slots; s++) begin
            if (write_select[s]) begin
                slot_data[s] <= hdr_data;
            end
        end
    end

    // The walker's verdict on a message lands on its end beat
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_start <= '0;
            slot_end   <= '0;
            slot_error <= '0;
            slot_bad   <= '0;
        end else begin
            for (int s = 0; s < Slots; s++) begin
                if (write_select[s]) begin
                    slot_start[s] <= hdr_start;
                    slot_end[s]   <= hdr_end;
                    slot_error[s] <= hdr_error;
                    slot_bad[s]   <= 1'b0;
                end else if (mark_select[s]) begin
                    slot_bad[s] <= 1'b1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Window of four beats from the low pointer
    // -----------------------------------------------------------------------

    // One-hot copies of the low pointer, one per window beat, keep the fanout
    // of the wide selects apart.
    logic [Slots-1:0] low_select [4];

    for (genvar j = 0; j < 4; j++) begin : g_low
        (* keep *)
        logic [2:0] low_copy;
        logic [2:0] copy_after [4];

        always_comb begin
            for (int k = 0; k < 4; k++) begin
                copy_after[k] = low_copy + 3'(k);
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                low_copy <= 3'(j);
            end else begin
                low_copy <= copy_after[release_select ? release_descend : release_step];
            end
        end

        always_comb begin
            for (int s = 0; s < Slots; s++) begin
                low_select[j][s] = (low_copy == 3'(s));
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            window_beat[j] = '0;
            for (int s = 0; s < Slots; s++) begin
                window_beat[j] = window_beat[j] | ({128{low_select[j][s]}} & slot_data[s]);
            end
        end
        for (int j = 0; j < 4; j++) begin
            window_present[j] = (available > 4'(j));
            window_start[j]   = window_present[j] & |(low_select[j] & slot_start);
            window_end[j]     = window_present[j] & |(low_select[j] & slot_end);
        end
    end

    // -----------------------------------------------------------------------
    // Beats the walker has passed, to the extractor
    // -----------------------------------------------------------------------

    logic [Slots-1:0] read_select;

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            read_select[s] = (read_pointer[2:0] == 3'(s));
        end
    end

    // Passed beats leave unregistered, so the extractor's first stage holds a
    // beat two cycles after the walker passed it. That is no earlier than
    // the extract request of a header in the beat.
    logic [127:0] read_data;

    always_comb begin
        read_data = '0;
        for (int s = 0; s < Slots; s++) begin
            read_data = read_data | ({128{read_select[s]}} & slot_data[s]);
        end
    end

    assign walk_valid      = pop;
    assign walk_data       = read_data;
    assign walk_start      = |(read_select & slot_start);
    assign walk_end        = |(read_select & slot_end);
    assign walk_malformed  = |(read_select & (slot_error | slot_bad | mark_select));
    assign walk_load_start = pop & walk_start;

endmodule
