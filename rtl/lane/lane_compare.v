// Read capture, bit slip, compare, counters and the per-dwell error sums.
module lane_compare (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [63:0]  phy_rd_data,
    input  wire [31:0]  slip,            // 4 bits a DQ
    input  wire [63:0]  exp_word,
    input  wire         exp_valid,
    input  wire [15:0]  exp_tag,         // {search, group, offset, dwell end, dwell}
    input  wire         compare_enable,
    input  wire         stat_clear,
    input  wire         sweep_clear,
    input  wire [55:0]  dq_base,         // 7 bits a DQ
    output reg  [31:0]  stat_words,
    output reg  [31:0]  stat_errors,
    output reg  [15:0]  dwell_words,
    output reg          dwell_end,
    output reg  [127:0] dwell_count,     // 16 bits a DQ
    output reg  [7:0]   dwell_in_range,
    output reg  [55:0]  dwell_tap,       // 7 bits a DQ
    output reg          dwell_search,
    output reg          dwell_has_words,
    output wire [63:0]  align_capture,
    output wire [63:0]  align_expected,
    output wire         align_marked,
    output wire         align_end,
    output wire [4:0]   align_group,
    output wire         align_search,
    output wire         dwell_pending
);

    function [3:0] ones8;
        input [7:0] bits;
        begin
            ones8 = {3'b000, bits[0]} + {3'b000, bits[1]} + {3'b000, bits[2]} + {3'b000, bits[3]}
                  + {3'b000, bits[4]} + {3'b000, bits[5]} + {3'b000, bits[6]} + {3'b000, bits[7]};
        end
    endfunction

    // The sum is split after bit 3, and the upper 12 bits take their increment beside the
    // lower add, so that no carry runs through all 16 bits in one cycle.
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

    // CAPTURE
    reg [63:0] capture_0;
    reg [63:0] capture_1;
    reg [63:0] capture_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_0 <= 64'h0;
            capture_1 <= 64'h0;
            capture_2 <= 64'h0;
        end else begin
            capture_0 <= phy_rd_data;
            capture_1 <= capture_0;
            capture_2 <= capture_1;
        end
    end

    // EXPECTED ALIGNMENT
    reg [63:0] exp_word_1;
    reg        exp_valid_1;
    reg [15:0] exp_tag_1;
    reg [63:0] exp_word_2;
    reg        exp_valid_2;
    reg [15:0] exp_tag_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exp_word_1 <= 64'h0;
            exp_valid_1 <= 1'b0;
            exp_tag_1 <= 16'h0000;
            exp_word_2 <= 64'h0;
            exp_valid_2 <= 1'b0;
            exp_tag_2 <= 16'h0000;
        end else begin
            exp_word_1 <= exp_word;
            exp_valid_1 <= exp_valid;
            exp_tag_1 <= exp_tag;
            exp_word_2 <= exp_word_1;
            exp_valid_2 <= exp_valid_1;
            exp_tag_2 <= exp_tag_1;
        end
    end

    // BIT SLIP
    // Beat j of the slipped word is beat 16 + j - SLIP of the last three captured cycles.
    reg [63:0] slipped;

    genvar d;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_slip
            wire [23:0] beats;
            wire [23:0] shifted;

            assign beats = {capture_0[8*d +: 8], capture_1[8*d +: 8], capture_2[8*d +: 8]};
            assign shifted = beats >> (5'd16 - {1'b0, slip[4*d +: 4]});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slipped[8*d +: 8] <= 8'h00;
                end else begin
                    slipped[8*d +: 8] <= shifted[7:0];
                end
            end
        end
    endgenerate

    assign align_capture = capture_1;
    assign align_expected = exp_word_2;
    assign align_marked = exp_valid_2 && exp_tag_2[0];
    assign align_end = exp_tag_2[1];
    assign align_group = exp_tag_2[14:10];
    assign align_search = exp_tag_2[15];

    // ERROR BITS
    reg [63:0] errors_3;
    reg        valid_3;
    reg [10:0] tag_3;      // {search, offset, dwell end, dwell}

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            errors_3 <= 64'h0;
            valid_3 <= 1'b0;
            tag_3 <= 11'h000;
        end else begin
            errors_3 <= exp_valid_2 ? (slipped ^ exp_word_2) : 64'h0;
            valid_3 <= exp_valid_2;
            tag_3 <= {exp_tag_2[15], exp_tag_2[9:0]};
        end
    end

    // ERROR COUNTS
    // The dwell copy of the counts is zero outside dwell words, so the dwell sums need no enable.
    reg [31:0] count_4;      // 4 bits a DQ
    reg [31:0] dwell_inc_4;  // 4 bits a DQ
    reg        valid_4;
    reg        marked_4;
    reg [10:0] tag_4;

    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_4 <= 32'h0;
            dwell_inc_4 <= 32'h0;
            valid_4 <= 1'b0;
            marked_4 <= 1'b0;
            tag_4 <= 11'h000;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                count_4[4*i +: 4] <= ones8(errors_3[8*i +: 8]);
                dwell_inc_4[4*i +: 4] <= tag_3[0] ? ones8(errors_3[8*i +: 8]) : 4'h0;
            end
            valid_4 <= valid_3;
            marked_4 <= valid_3 && tag_3[0];
            tag_4 <= tag_3;
        end
    end

    // STATISTICS
    reg  [6:0]  total_5;
    reg         valid_5;
    wire [6:0]  total_4;

    assign total_4 = {3'b000, count_4[3:0]} + {3'b000, count_4[7:4]} + {3'b000, count_4[11:8]} + {3'b000, count_4[15:12]}
                   + {3'b000, count_4[19:16]} + {3'b000, count_4[23:20]} + {3'b000, count_4[27:24]} + {3'b000, count_4[31:28]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_5 <= 7'h00;
            valid_5 <= 1'b0;
        end else begin
            total_5 <= total_4;
            valid_5 <= valid_4;
        end
    end

    // The error total is added to the lowest byte alone. The upper 24 bits take the carry by a
    // choice between their value and its increment, which is built in two halves of 12 bits.
    wire [8:0]  errors_low;
    wire [23:0] errors_high;
    wire [23:0] errors_step;
    wire [31:0] errors_next;

    assign errors_low = {1'b0, stat_errors[7:0]} + {2'b00, total_5};
    assign errors_high = stat_errors[31:8];
    assign errors_step[11:0] = errors_high[11:0] + 12'h001;
    assign errors_step[23:12] = (errors_high[11:0] == 12'hFFF) ? (errors_high[23:12] + 12'h001) : errors_high[23:12];
    assign errors_next = (errors_low[8] && (errors_high == 24'hFFFFFF)) ? 32'hFFFF_FFFF
                       : {errors_low[8] ? errors_step : errors_high, errors_low[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_words <= 32'h0;
            stat_errors <= 32'h0;
        end else if (stat_clear) begin
            stat_words <= 32'h0;
            stat_errors <= 32'h0;
        end else if (valid_5 && compare_enable) begin
            stat_words <= stat_words + 32'h1;
            stat_errors <= errors_next;
        end
    end

    // DWELL SUMS
    // The sums restart at the end word, so a dwell can start in the next cycle.
    reg  [127:0] dwell_sum;
    reg  [15:0]  word_sum;
    wire         end_4;
    wire [15:0]  word_next;

    assign end_4 = tag_4[1];
    assign word_next = add16_saturate(word_sum, {3'b000, marked_4});

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dwell
            wire [15:0] next;
            wire [9:0]  code;

            assign next = add16_saturate(dwell_sum[16*d +: 16], dwell_inc_4[4*d +: 4]);
            assign code = {3'b000, dq_base[7*d +: 7]} + {{2{tag_4[9]}}, tag_4[9:2]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    dwell_sum[16*d +: 16] <= 16'h0000;
                    dwell_count[16*d +: 16] <= 16'h0000;
                    dwell_in_range[d] <= 1'b0;
                    dwell_tap[7*d +: 7] <= 7'h00;
                end else begin
                    if (sweep_clear || end_4) begin
                        dwell_sum[16*d +: 16] <= 16'h0000;
                    end else begin
                        dwell_sum[16*d +: 16] <= next;
                    end
                    if (end_4) begin
                        dwell_count[16*d +: 16] <= next;
                        dwell_in_range[d] <= (code[9:7] == 3'b000);
                        dwell_tap[7*d +: 7] <= code[6:0];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_sum <= 16'h0000;
            dwell_words <= 16'h0000;
            dwell_end <= 1'b0;
            dwell_search <= 1'b0;
            dwell_has_words <= 1'b0;
        end else begin
            dwell_end <= end_4 && !sweep_clear;
            if (sweep_clear || end_4) begin
                word_sum <= 16'h0000;
            end else begin
                word_sum <= word_next;
            end
            if (end_4) begin
                dwell_words <= word_next;
                dwell_search <= tag_4[10];
                dwell_has_words <= (word_sum != 16'h0000) || marked_4;
            end
            // A sweep START clears the count, so a sweep whose dwells compare no word reads 0.
            if (sweep_clear) begin
                dwell_words <= 16'h0000;
            end
        end
    end

    assign dwell_pending = exp_tag_1[0] || exp_tag_2[0] || tag_3[0] || tag_4[0] || dwell_end;

endmodule
