// Alignment candidates with their dwell scores and the best alignment of every DQ.
module lane_align #(
    parameter CANDIDATES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sweep_clear,
    input  wire [63:0]  capture,
    input  wire [63:0]  expected,
    input  wire         marked,
    input  wire         dwell_end,
    input  wire [4:0]   group,
    input  wire         search,
    output reg  [7:0]   best_valid,
    output reg  [127:0] best_score,      // 16 bits a DQ
    output reg  [47:0]  best_align       // 6 bits a DQ
);

    localparam GROUPS = (64 + CANDIDATES - 1) / CANDIDATES;
    localparam WINDOW = CANDIDATES + 7;
    localparam QUADS = (CANDIDATES + 3) / 4;
    localparam [8:0] STRIDE = CANDIDATES;

    function [3:0] ones8;
        input [7:0] bits;
        begin
            ones8 = {3'b000, bits[0]} + {3'b000, bits[1]} + {3'b000, bits[2]} + {3'b000, bits[3]}
                  + {3'b000, bits[4]} + {3'b000, bits[5]} + {3'b000, bits[6]} + {3'b000, bits[7]};
        end
    endfunction

    // Entry is {valid, score, candidate}, and the right entry wins only on a lower score.
    function [20:0] lower;
        input [20:0] left;
        input [20:0] right;
        begin
            if (right[20] && (!left[20] || (right[19:4] < left[19:4]))) begin
                lower = right;
            end else begin
                lower = left;
            end
        end
    endfunction

    function [20:0] lowest4;
        input [83:0] entries;
        begin
            lowest4 = lower(lower(entries[20:0], entries[41:21]), lower(entries[62:42], entries[83:63]));
        end
    endfunction

    // EXPECTED HISTORY
    // Beat 64 + j of a DQ's history is beat j of this cycle's expected word.
    reg  [511:0] history;
    reg  [63:0]  capture_3;
    reg  [8*WINDOW-1:0] window_3;
    reg          marked_3;
    reg          end_3;
    reg          search_3;
    reg  [8:0]   base_3;

    genvar d;
    genvar g;
    genvar k;
    genvar q;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_history
            wire [79:0] beats;
            wire [WINDOW*GROUPS-1:0] slices;
            wire [WINDOW-1:0] window;

            assign beats = {expected[8*d +: 8], history[64*d +: 64], 8'h00};

            // Group g takes beats 65 - C (g + 1) to 71 - C g, padded below beat 0 with zeros.
            for (g = 0; g < GROUPS; g = g + 1) begin : g_slice
                assign slices[WINDOW*g +: WINDOW] = (group == g) ? beats[73 - CANDIDATES*(g+1) +: WINDOW] : {WINDOW{1'b0}};
            end

            assign window = reduce_or(slices);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    history[64*d +: 64] <= 64'h0;
                    window_3[WINDOW*d +: WINDOW] <= {WINDOW{1'b0}};
                end else begin
                    history[64*d +: 64] <= beats[79:16];
                    window_3[WINDOW*d +: WINDOW] <= window;
                end
            end
        end
    endgenerate

    function [WINDOW-1:0] reduce_or;
        input [WINDOW*GROUPS-1:0] slices;
        integer n;
        begin
            reduce_or = {WINDOW{1'b0}};
            for (n = 0; n < GROUPS; n = n + 1) begin
                reduce_or = reduce_or | slices[WINDOW*n +: WINDOW];
            end
        end
    endfunction

    // The capture copy sits beside the candidates, which it fans out to.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_3 <= 64'h0;
            marked_3 <= 1'b0;
            end_3 <= 1'b0;
            search_3 <= 1'b0;
            base_3 <= 9'h000;
        end else begin
            capture_3 <= capture;
            marked_3 <= marked;
            end_3 <= dwell_end;
            search_3 <= search;
            base_3 <= STRIDE * {4'h0, group};
        end
    end

    // CANDIDATE SCORES
    reg  [CANDIDATES*32-1:0]  count_4;     // 4 bits a DQ and candidate
    reg  [CANDIDATES*128-1:0] score;       // 16 bits a DQ and candidate
    reg                       marked_4;
    reg                       end_4;
    reg                       search_4;
    reg  [8:0]                base_4;
    reg                       fresh;
    reg                       any_word;
    reg                       end_5;
    reg                       search_5;
    reg  [8:0]                base_5;

    generate
        for (k = 0; k < CANDIDATES; k = k + 1) begin : g_candidate
            for (d = 0; d < 8; d = d + 1) begin : g_dq
                wire [7:0]  mismatch;
                wire [16:0] sum;
                wire [15:0] sum_sat;

                // Beat j meets window beat j + C - 1 - k, which is alignment C g + k.
                assign mismatch = capture_3[8*d +: 8] ^ window_3[WINDOW*d + CANDIDATES - 1 - k +: 8];
                assign sum = {1'b0, score[128*k + 16*d +: 16]} + {13'h0, count_4[32*k + 4*d +: 4]};
                assign sum_sat = sum[16] ? 16'hFFFF : sum[15:0];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        count_4[32*k + 4*d +: 4] <= 4'h0;
                        score[128*k + 16*d +: 16] <= 16'h0000;
                    end else begin
                        count_4[32*k + 4*d +: 4] <= ones8(mismatch);
                        if (marked_4) begin
                            score[128*k + 16*d +: 16] <= fresh ? {12'h000, count_4[32*k + 4*d +: 4]} : sum_sat;
                        end
                    end
                end
            end
        end
    endgenerate

    // Scores hold their final value for the cycle after the end word, and the next
    // dwell's first word then starts from zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marked_4 <= 1'b0;
            end_4 <= 1'b0;
            search_4 <= 1'b0;
            base_4 <= 9'h000;
            fresh <= 1'b1;
            any_word <= 1'b0;
            end_5 <= 1'b0;
            search_5 <= 1'b0;
            base_5 <= 9'h000;
        end else begin
            marked_4 <= marked_3;
            end_4 <= end_3;
            search_4 <= search_3;
            base_4 <= base_3;
            if (sweep_clear || end_4) begin
                fresh <= 1'b1;
            end else if (marked_4) begin
                fresh <= 1'b0;
            end
            if (marked_4) begin
                any_word <= 1'b1;
            end else if (fresh) begin
                any_word <= 1'b0;
            end
            end_5 <= end_4 && !sweep_clear;
            search_5 <= search_4;
            base_5 <= base_4;
        end
    end

    // LOWEST SCORE, FIRST HALF
    reg [QUADS*168-1:0] quad_6;   // 21 bits a DQ and quad
    reg                 end_6;
    reg                 search_6;
    reg                 any_6;
    reg [5:0]           base_6;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_quad_dq
            for (q = 0; q < QUADS; q = q + 1) begin : g_quad
                wire [83:0] entries;

                for (k = 0; k < 4; k = k + 1) begin : g_entry
                    if (4*q + k < CANDIDATES) begin : g_used
                        localparam [3:0] INDEX = 4*q + k;
                        wire [8:0] alignment;

                        assign alignment = base_5 + {5'h00, INDEX};
                        assign entries[21*k +: 21] = {alignment <= 9'd63, score[128*INDEX + 16*d +: 16], INDEX};
                    end else begin : g_pad
                        assign entries[21*k +: 21] = 21'h0;
                    end
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        quad_6[168*q + 21*d +: 21] <= 21'h0;
                    end else begin
                        quad_6[168*q + 21*d +: 21] <= lowest4(entries);
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_6 <= 1'b0;
            search_6 <= 1'b0;
            any_6 <= 1'b0;
            base_6 <= 6'h00;
        end else begin
            end_6 <= end_5 && !sweep_clear;
            search_6 <= search_5;
            any_6 <= any_word;
            base_6 <= base_5[5:0];
        end
    end

    // LOWEST SCORE, SECOND HALF
    reg [167:0] lowest_7;
    reg         update_7;
    reg [5:0]   base_7;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_final_dq
            wire [83:0] entries;

            for (q = 0; q < 4; q = q + 1) begin : g_entry
                if (q < QUADS) begin : g_used
                    assign entries[21*q +: 21] = quad_6[168*q + 21*d +: 21];
                end else begin : g_pad
                    assign entries[21*q +: 21] = 21'h0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    lowest_7[21*d +: 21] <= 21'h0;
                end else begin
                    lowest_7[21*d +: 21] <= lowest4(entries);
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_7 <= 1'b0;
            base_7 <= 6'h00;
        end else begin
            update_7 <= end_6 && search_6 && any_6 && !sweep_clear;
            base_7 <= base_6;
        end
    end

    // BEST ALIGNMENT
    // A later group replaces the kept result only with a strictly lower score.
    integer n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 8'h00;
            best_score <= 128'h0;
            best_align <= 48'h0;
        end else if (sweep_clear) begin
            best_valid <= 8'h00;
            best_score <= 128'h0;
            best_align <= 48'h0;
        end else if (update_7) begin
            for (n = 0; n < 8; n = n + 1) begin
                if (lowest_7[21*n + 20] && (!best_valid[n] || (lowest_7[21*n + 4 +: 16] < best_score[16*n +: 16]))) begin
                    best_valid[n] <= 1'b1;
                    best_score[16*n +: 16] <= lowest_7[21*n + 4 +: 16];
                    best_align[6*n +: 6] <= base_7 + {2'b00, lowest_7[21*n +: 4]};
                end
            end
        end
    end

endmodule
