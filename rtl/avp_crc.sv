// ---------------------------------------------------------------------------
// avp_crc.sv  CRC-32 step over one 16-byte chunk
// ---------------------------------------------------------------------------

module avp_crc (
    input  logic [31:0]  crc,
    input  logic [127:0] chunk,
    output logic [31:0]  crc_next
);

    // Polynomial 0x04C11DB7, bits taken most significant first, byte 0 first
    localparam logic [31:0] Polynomial = 32'h04c11db7;

    // Each next bit is the parity of a fixed set of the 32 state bits and
    // 128 chunk bits. The serial form is solved once here so that synthesis
    // sees balanced parity trees instead of a 128-step chain.
    function automatic logic [32*160-1:0] solve_terms();
        logic [32*160-1:0] state;
        logic [32*160-1:0] next;
        logic [159:0]      feedback;
        for (int i = 0; i < 32; i++) begin
            state[160*i +: 160] = 160'd1 << (128 + i);
        end
        for (int j = 0; j < 16; j++) begin
            for (int b = 7; b >= 0; b--) begin
                feedback = state[160*31 +: 160] ^ (160'd1 << (8*j + b));
                next[0 +: 160] = feedback;
                for (int i = 1; i < 32; i++) begin
                    next[160*i +: 160] = state[160*(i - 1) +: 160] ^ (Polynomial[i] ? feedback : 160'd0);
                end
                state = next;
            end
        end
        return state;
    endfunction

    localparam logic [32*160-1:0] Terms = solve_terms();

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            crc_next[i] = ^({crc, chunk} & Terms[160*i +: 160]);
        end
    end

endmodule
