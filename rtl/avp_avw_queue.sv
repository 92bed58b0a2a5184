// ---------------------------------------------------------------------------
// avp_avw_queue.sv  extract requests held until their message
// ---------------------------------------------------------------------------

module avp_avw_queue #(
    parameter int DEPTH    = 4,
    parameter int TAG_BITS = 3
) (
    input  logic                clk,
    input  logic                rst,

    input  logic                enter,
    input  logic                header_valid,
    input  logic [TAG_BITS-1:0] header_tag,
    input  logic [2:0]          header_action,
    input  logic [15:0]         header_first,
    input  logic [15:0]         header_end,

    input  logic                walk_load_start,
    output logic                queue_room,

    output logic                extract_valid,
    output logic [2:0]          extract_action,
    output logic [15:0]         extract_first,
    output logic [15:0]         extract_end
);

    localparam logic [2:0] ActionDigest   = 3'd1;
    localparam logic [2:0] ActionFramedIp = 3'd4;

    localparam int PointerBits = $clog2(DEPTH);
    localparam int EntryBits   = TAG_BITS + 3 + 16 + 16;

    // -----------------------------------------------------------------------
    // First digest and first address request of each message
    // -----------------------------------------------------------------------

    // The extractor keeps only these two, and with at most two requests a
    // message it can take both in time from the start beat on. The flags
    // clear a cycle after the walker enters a message, once the last header
    // of the message before has passed this stage.
    logic digest_seen;
    logic address_seen;
    logic entered;
    logic is_digest;
    logic is_address;
    logic request;

    assign is_digest  = (header_action == ActionDigest);
    assign is_address = (header_action > ActionDigest) & (header_action <= ActionFramedIp);
    assign request    = header_valid & ((is_digest & ~digest_seen) | (is_address & ~address_seen));

    always_ff @(posedge clk) begin
        if (rst) begin
            entered      <= 1'b0;
            digest_seen  <= 1'b0;
            address_seen <= 1'b0;
        end else begin
            entered <= enter;
            if (entered) begin
                digest_seen  <= 1'b0;
                address_seen <= 1'b0;
            end else if (header_valid) begin
                digest_seen  <= digest_seen | is_digest;
                address_seen <= address_seen | is_address;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Message passing to the extractor
    // -----------------------------------------------------------------------

    logic [TAG_BITS-1:0] passed_tag;
    logic [TAG_BITS-1:0] current_tag;

    always_ff @(posedge clk) begin
        if (rst) begin
            passed_tag <= '0;
        end else if (walk_load_start) begin
            passed_tag <= passed_tag + 1'b1;
        end
    end

    assign current_tag = passed_tag + TAG_BITS'(walk_load_start);

    // -----------------------------------------------------------------------
    // Queue
    // -----------------------------------------------------------------------

    logic [EntryBits-1:0]   entry [DEPTH];
    logic [PointerBits-1:0] write_pointer;
    logic [PointerBits-1:0] read_pointer;
    logic [PointerBits:0]   count;
    logic [EntryBits-1:0]   incoming;
    logic [EntryBits-1:0]   head;
    logic                   head_due;
    logic                   bypass;
    logic                   push;
    logic                   pop;

    assign incoming = {header_tag, header_action, header_first, header_end};
    assign head     = entry[read_pointer];
    assign head_due = (count != '0) & (head[EntryBits-1 -: TAG_BITS] == current_tag);
    assign bypass   = request & (count == '0) & (header_tag == current_tag);
    assign push     = request & ~bypass;
    assign pop      = head_due;

    // The free entry at the write pointer takes every request, and only the
    // pointer waits for the push decision.
    always_ff @(posedge clk) begin
        if (count != (PointerBits + 1)'(DEPTH)) begin
            entry[write_pointer] <= incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            write_pointer <= write_pointer + PointerBits'(push);
            read_pointer  <= read_pointer + PointerBits'(pop);
            count         <= count + (PointerBits + 1)'(push) - (PointerBits + 1)'(pop);
        end
    end

    // A header taken now pushes at the end of the next cycle, after the one
    // taken a cycle ago.
    assign queue_room = (count <= (PointerBits + 1)'(DEPTH - 2));

    // -----------------------------------------------------------------------
    // Request to the extractor
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            extract_valid <= 1'b0;
        end else begin
            extract_valid <= head_due | bypass;
        end
    end

    always_ff @(posedge clk) begin
        if (head_due) begin
            extract_action <= head[32 +: 3];
            extract_first  <= head[16 +: 16];
            extract_end    <= head[0 +: 16];
        end else begin
            extract_action <= header_action;
            extract_first  <= header_first;
            extract_end    <= header_end;
        end
    end

endmodule
