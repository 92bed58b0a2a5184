// ---------------------------------------------------------------------------
// avp_match.sv  AVP match table with descend and action lookup
// ---------------------------------------------------------------------------

module avp_match #(
    parameter int MATCH_ENTRIES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        match_we,
    input  logic [5:0]  match_index,
    input  logic [31:0] match_code,
    input  logic [31:0] match_vendor,
    input  logic [5:0]  match_ctrl,

    input  logic [5:0]  match_rd_index,
    output logic [31:0] match_rd_code,
    output logic [31:0] match_rd_vendor,
    output logic [5:0]  match_rd_ctrl,

    input  logic [31:0] probe_code,
    input  logic [31:0] probe_vendor,
    input  logic        probe_use_vendor,
    input  logic        probe_protocol,
    output logic        probe_descend,
    output logic [2:0]  probe_action
);

    localparam int PickEntries = 1 << $clog2(MATCH_ENTRIES);

    // -----------------------------------------------------------------------
    // Entries, one clock gate each
    // -----------------------------------------------------------------------

    logic [31:0] entry_code     [MATCH_ENTRIES];
    logic [31:0] entry_vendor   [MATCH_ENTRIES];
    logic        entry_valid    [MATCH_ENTRIES];
    logic        entry_protocol [MATCH_ENTRIES];
    logic        entry_descend  [MATCH_ENTRIES];
    logic [2:0]  entry_action   [MATCH_ENTRIES];
    logic        entry_no_vendor[MATCH_ENTRIES];
    logic        write_no_vendor;

    // A zero vendor is flagged at write time to keep the compare short
    assign write_no_vendor = (match_vendor == 32'd0);

    for (genvar i = 0; i < MATCH_ENTRIES; i++) begin : g_entry
        logic entry_write;
        logic entry_clk;

        assign entry_write = match_we & (match_index == 6'(i));

        avp_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (entry_write),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic        valid_q;
        logic        protocol_q;
        logic        descend_q;
        logic [2:0]  action_q;
        logic [31:0] code_q;
        logic [31:0] vendor_q;
        logic        no_vendor_q;

        // The valid bit runs on the free clock, so that a core reset clears
        // it without loading the staged fields from the fabric domain.
        always_ff @(posedge clk) begin
            if (rst) begin
                valid_q <= 1'b0;
            end
            else if (entry_write) begin
                valid_q <= match_ctrl[5];
            end
        end

        always_ff @(posedge entry_clk) begin
            protocol_q <= match_ctrl[4];
            descend_q  <= match_ctrl[3];
            action_q   <= match_ctrl[2:0];
            code_q     <= match_code;
            vendor_q   <= match_vendor;
            no_vendor_q <= write_no_vendor;
        end

        assign entry_valid[i]    = valid_q;
        assign entry_protocol[i] = protocol_q;
        assign entry_descend[i]  = descend_q;
        assign entry_action[i]   = action_q;
        assign entry_code[i]     = code_q;
        assign entry_vendor[i]   = vendor_q;
        assign entry_no_vendor[i] = no_vendor_q;
    end

    // -----------------------------------------------------------------------
    // Read port
    // -----------------------------------------------------------------------

    // The index and the read data pass a flop each beside the table, so the
    // index decode and the long wires to the register block start at flops.
    // The two cycles fit between register accesses, which the handshake keeps
    // at least six core cycles apart.
    localparam int ReadEntries = 64;

    logic [5:0]  read_index;
    logic [31:0] read_code   [ReadEntries];
    logic [31:0] read_vendor [ReadEntries];
    logic [5:0]  read_ctrl   [ReadEntries];

    always_ff @(posedge clk) begin
        read_index <= match_rd_index;
    end

    always_comb begin
        for (int i = 0; i < ReadEntries; i++) begin
            if (i < MATCH_ENTRIES) begin
                read_code[i]   = entry_code[i % MATCH_ENTRIES];
                read_vendor[i] = entry_vendor[i % MATCH_ENTRIES];
                read_ctrl[i]   = {entry_valid[i % MATCH_ENTRIES], entry_protocol[i % MATCH_ENTRIES],
                                  entry_descend[i % MATCH_ENTRIES], entry_action[i % MATCH_ENTRIES]};
            end else begin
                read_code[i]   = '0;
                read_vendor[i] = '0;
                read_ctrl[i]   = '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        match_rd_code   <= read_code[read_index];
        match_rd_vendor <= read_vendor[read_index];
        match_rd_ctrl   <= read_ctrl[read_index];
    end

    // -----------------------------------------------------------------------
    // Compare with the header key
    // -----------------------------------------------------------------------

    logic [MATCH_ENTRIES-1:0] descend_hit;
    logic [MATCH_ENTRIES-1:0] key_hit_now;

    always_comb begin
        for (int i = 0; i < MATCH_ENTRIES; i++) begin
            logic key_equal;
            key_equal = (entry_code[i] == probe_code)
                      & (probe_use_vendor ? (entry_vendor[i] == probe_vendor) : entry_no_vendor[i]);
            descend_hit[i] = entry_valid[i] & ~entry_protocol[i] & entry_descend[i] & key_equal;
            key_hit_now[i] = entry_valid[i] & (entry_protocol[i] == probe_protocol) & key_equal;
        end
    end

    assign probe_descend = |descend_hit;

    // -----------------------------------------------------------------------
    // Lowest-index pick one cycle later
    // -----------------------------------------------------------------------

    // No entry loads in a cycle in which the walker takes a header, so the
    // registered hits and the entries read here belong to one table state.
    logic [MATCH_ENTRIES-1:0] key_hit;

    always_ff @(posedge clk) begin
        key_hit <= key_hit_now;
    end

    // Balanced tree, the lower index wins at every node
    logic       pick_found  [2*PickEntries-1];
    logic [2:0] pick_action [2*PickEntries-1];

    always_comb begin
        for (int i = 0; i < PickEntries; i++) begin
            if (i < MATCH_ENTRIES) begin
                pick_found[PickEntries - 1 + i]  = key_hit[i % MATCH_ENTRIES];
                pick_action[PickEntries - 1 + i] = entry_action[i % MATCH_ENTRIES];
            end else begin
                pick_found[PickEntries - 1 + i]  = 1'b0;
                pick_action[PickEntries - 1 + i] = 3'd0;
            end
        end
        for (int n = PickEntries - 2; n >= 0; n--) begin
            pick_found[n]  = pick_found[2*n + 1] | pick_found[2*n + 2];
            pick_action[n] = pick_found[2*n + 1] ? pick_action[2*n + 1] : pick_action[2*n + 2];
        end
    end

    assign probe_action = pick_found[0] ? pick_action[0] : 3'd0;

endmodule
