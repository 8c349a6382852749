// PRBS-31 generators of one stream, one per DQ, eight steps a slot.
module lane_prbs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step,
    input  wire        restart,
    input  wire [30:0] seed,
    output wire [63:0] word      // beat j of DQ d in bit 8d+j
);

    wire [30:0] seed_used;

    assign seed_used = (seed == 31'h0000_0000) ? 31'h7FFF_FFFF : seed;

    genvar d;
    genvar j;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dq
            wire [30:0] seed_rotated;
            wire [30:0] start;
            wire [7:0]  bits;
            reg  [30:0] state;

            if (d == 0) begin : g_plain
                assign seed_rotated = seed_used;
            end else begin : g_rotate
                assign seed_rotated = {seed_used[30-4*d:0], seed_used[30:31-4*d]};
            end

            assign start = restart ? seed_rotated : state;

            // Bit i of the slot is start[30-i] ^ start[27-i], all taps still in the old state.
            for (j = 0; j < 8; j = j + 1) begin : g_bit
                assign bits[7-j] = start[30-j] ^ start[27-j];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state <= 31'h7FFF_FFFF;
                end else if (step) begin
                    state <= {start[22:0], bits};
                end
            end

            for (j = 0; j < 8; j = j + 1) begin : g_beat
                assign word[8*d+j] = state[7-j];
            end
        end
    endgenerate

endmodule
