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
    localparam LEVELS = (CANDIDATES > 4) ? 2 : 1;
    localparam [8:0] STRIDE = CANDIDATES;

    function [3:0] ones8;
        input [7:0] bits;
        begin
            ones8 = {3'b000, bits[0]} + {3'b000, bits[1]} + {3'b000, bits[2]} + {3'b000, bits[3]}
                  + {3'b000, bits[4]} + {3'b000, bits[5]} + {3'b000, bits[6]} + {3'b000, bits[7]};
        end
    endfunction

    // The upper 12 bits take their increment beside the add of the lower four, so that no carry
    // runs through all 16 bits in one cycle.
    function [15:0] add16_saturate;
        input [15:0] sum;
        input [3:0]  increment;
        reg   [4:0]  low;
        reg   [11:0] high;
        begin
            low = {1'b0, sum[3:0]} + {1'b0, increment};
            high = low[4] ? (sum[15:4] + 12'h001) : sum[15:4];
            if (low[4] && (sum[15:4] == 12'hFFF)) begin
                add16_saturate = 16'hFFFF;
            end else begin
                add16_saturate = {high, low[3:0]};
            end
        end
    endfunction

    // An entry ends in {valid, score}. An entry of a higher index beats one of a lower index only
    // when it is valid and the other is not, or when both are valid and its score is lower.
    function wins_over;
        input [16:0] higher;
        input [16:0] lower;
        begin
            wins_over = higher[16] && (!lower[16] || (higher[15:0] < lower[15:0]));
        end
    endfunction

    // All six pairs are compared at once, so that a selection of four costs one compare.
    function [1:0] lowest4;
        input [67:0] entries;   // 17 bits an entry
        reg beats_10;
        reg beats_20;
        reg beats_30;
        reg beats_21;
        reg beats_31;
        reg beats_32;
        reg wins_1;
        reg wins_2;
        reg wins_3;
        begin
            beats_10 = wins_over(entries[33:17], entries[16:0]);
            beats_20 = wins_over(entries[50:34], entries[16:0]);
            beats_30 = wins_over(entries[67:51], entries[16:0]);
            beats_21 = wins_over(entries[50:34], entries[33:17]);
            beats_31 = wins_over(entries[67:51], entries[33:17]);
            beats_32 = wins_over(entries[67:51], entries[50:34]);
            wins_1 = beats_10 && !beats_21 && !beats_31;
            wins_2 = beats_20 && beats_21 && !beats_32;
            wins_3 = beats_30 && beats_31 && beats_32;
            lowest4 = {wins_2 || wins_3, wins_1 || wins_3};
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
    genvar l;
    genvar e;
    genvar m;

    integer n;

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
        integer slice;
        begin
            reduce_or = {WINDOW{1'b0}};
            for (slice = 0; slice < GROUPS; slice = slice + 1) begin
                reduce_or = reduce_or | slices[WINDOW*slice +: WINDOW];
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
    reg  [5:0]                base_5;
    reg  [CANDIDATES-1:0]     eligible_5;  // alignment of the candidate is 63 or less

    generate
        for (k = 0; k < CANDIDATES; k = k + 1) begin : g_candidate
            for (d = 0; d < 8; d = d + 1) begin : g_dq
                wire [7:0]  mismatch;
                wire [15:0] sum_sat;

                // Beat j meets window beat j + C - 1 - k, which is alignment C g + k.
                assign mismatch = capture_3[8*d +: 8] ^ window_3[WINDOW*d + CANDIDATES - 1 - k +: 8];
                assign sum_sat = add16_saturate(score[128*k + 16*d +: 16], count_4[32*k + 4*d +: 4]);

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
            base_5 <= 6'h00;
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
            base_5 <= base_4[5:0];
        end
    end

    generate
        for (k = 0; k < CANDIDATES; k = k + 1) begin : g_eligible
            localparam [8:0] INDEX = k;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    eligible_5[k] <= 1'b0;
                end else begin
                    eligible_5[k] <= (base_4 + INDEX) <= 9'd63;
                end
            end
        end
    endgenerate

    // LOWEST SCORE
    // Level l holds the lowest entry of each group of 4^l candidates, and each cycle a new
    // selection enters. An entry of level l is {index in its group (2l bits), valid, score}.
    // Groups short of four are filled with invalid entries, which never win.
    generate
        for (l = 0; l <= LEVELS; l = l + 1) begin : g_level
            localparam COUNT = (CANDIDATES + (1 << (2*l)) - 1) >> (2*l);
            localparam WIDTH = 17 + 2*l;
            wire [8*WIDTH*COUNT-1:0] entries;   // WIDTH bits a DQ and entry

            if (l == 0) begin : g_leaves
                for (k = 0; k < CANDIDATES; k = k + 1) begin : g_candidate
                    for (d = 0; d < 8; d = d + 1) begin : g_dq
                        assign entries[8*WIDTH*k + WIDTH*d +: WIDTH] = {eligible_5[k], score[128*k + 16*d +: 16]};
                    end
                end
            end else begin : g_nodes
                localparam INPUTS = (CANDIDATES + (1 << (2*l-2)) - 1) >> (2*l-2);
                localparam BELOW = WIDTH - 2;
                reg [8*WIDTH*COUNT-1:0] node;

                for (e = 0; e < COUNT; e = e + 1) begin : g_group
                    for (d = 0; d < 8; d = d + 1) begin : g_dq
                        wire [4*BELOW-1:0] members;   // BELOW bits a member
                        wire [1:0]         select;

                        for (m = 0; m < 4; m = m + 1) begin : g_member
                            if (4*e + m < INPUTS) begin : g_used
                                assign members[BELOW*m +: BELOW] = g_level[l-1].entries[8*BELOW*(4*e+m) + BELOW*d +: BELOW];
                            end else begin : g_pad
                                assign members[BELOW*m +: BELOW] = {BELOW{1'b0}};
                            end
                        end

                        assign select = lowest4({members[3*BELOW +: 17], members[2*BELOW +: 17], members[BELOW +: 17], members[16:0]});

                        always @(posedge clk or negedge rst_n) begin
                            if (!rst_n) begin
                                node[8*WIDTH*e + WIDTH*d +: WIDTH] <= {WIDTH{1'b0}};
                            end else begin
                                node[8*WIDTH*e + WIDTH*d +: WIDTH] <= {select, members[BELOW*select +: BELOW]};
                            end
                        end
                    end
                end

                assign entries = node;
            end
        end
    endgenerate

    // The search, word and sweep-clear conditions of the update are taken at the first level.
    reg [LEVELS-1:0]   update;
    reg [6*LEVELS-1:0] base_tree;   // 6 bits a level

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update <= {LEVELS{1'b0}};
            base_tree <= {6*LEVELS{1'b0}};
        end else begin
            update[0] <= end_5 && search_5 && any_word && !sweep_clear;
            base_tree[5:0] <= base_5;
            for (n = 1; n < LEVELS; n = n + 1) begin
                update[n] <= update[n-1] && !sweep_clear;
                base_tree[6*n +: 6] <= base_tree[6*(n-1) +: 6];
            end
        end
    end

    localparam FINAL = 17 + 2*LEVELS;

    wire [8*FINAL-1:0] lowest;
    wire               lowest_update;
    wire [5:0]         lowest_base;

    assign lowest = g_level[LEVELS].entries;
    assign lowest_update = update[LEVELS-1];
    assign lowest_base = base_tree[6*(LEVELS-1) +: 6];

    // BEST ALIGNMENT
    // A later group replaces the kept result only with a strictly lower score.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 8'h00;
            best_score <= 128'h0;
            best_align <= 48'h0;
        end else if (sweep_clear) begin
            best_valid <= 8'h00;
            best_score <= 128'h0;
            best_align <= 48'h0;
        end else if (lowest_update) begin
            for (n = 0; n < 8; n = n + 1) begin
                if (lowest[FINAL*n + 16] && (!best_valid[n] || (lowest[FINAL*n +: 16] < best_score[16*n +: 16]))) begin
                    best_valid[n] <= 1'b1;
                    best_score[16*n +: 16] <= lowest[FINAL*n +: 16];
                    best_align[6*n +: 6] <= lowest_base + {{(6-2*LEVELS){1'b0}}, lowest[FINAL*n + 17 +: 2*LEVELS]};
                end
            end
        end
    end

endmodule
