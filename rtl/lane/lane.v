// Hardened lane partition: one byte lane of pattern play, compare, error map and training.
module lane #(
    parameter CANDIDATES = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    output wire [63:0] phy_wr_data,
    output wire        phy_wr_en,
    input  wire [63:0] phy_rd_data,
    input  wire [7:0]  phy_dqs_sample,
    output wire [55:0] phy_dq_delay,
    output wire [6:0]  phy_dqs_delay,
    input  wire        seq_wr_slot,
    input  wire        seq_rd_slot,
    input  wire        seq_wr_restart,
    input  wire        seq_rd_restart,
    input  wire [7:0]  sweep_offset,
    input  wire [4:0]  sweep_group,
    input  wire        sweep_search,
    input  wire        sweep_dwell,
    input  wire        sweep_dwell_end,
    input  wire        sweep_clear,
    input  wire        sweep_map_clear,
    input  wire [1:0]  cfg_id,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [1:0]  cfg_lane,
    input  wire [10:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire        cfg_err,
    output wire [31:0] cfg_rdata,
    input  wire        bist_active,
    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // RESET
    wire reset_n;

    lane_reset u_reset (
        .clk(clk),
        .rst_n_pin(rst_n),
        .test_mode(test_mode),
        .rst_n(reset_n)
    );

    // Scan chains are stitched in layout.
    assign scan_out = 4'h0;

    // INPUT REGISTERS
    reg        wr_slot;
    reg        rd_slot;
    reg        wr_restart;
    reg        rd_restart;
    reg [7:0]  offset;
    reg [4:0]  group;
    reg        search;
    reg        dwell;
    reg        dwell_end;
    reg        clear;
    reg        map_clear;
    reg [1:0]  lane_id;
    reg        req;
    reg        req_write;
    reg [1:0]  req_lane;
    reg [10:0] req_addr;
    reg [31:0] req_wdata;
    reg        start;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            wr_slot <= 1'b0;
            rd_slot <= 1'b0;
            wr_restart <= 1'b0;
            rd_restart <= 1'b0;
            offset <= 8'h00;
            group <= 5'h00;
            search <= 1'b0;
            dwell <= 1'b0;
            dwell_end <= 1'b0;
            clear <= 1'b0;
            map_clear <= 1'b0;
            lane_id <= 2'b00;
            req <= 1'b0;
            req_write <= 1'b0;
            req_lane <= 2'b00;
            req_addr <= 11'h000;
            req_wdata <= 32'h0;
            start <= 1'b0;
        end else begin
            wr_slot <= seq_wr_slot;
            rd_slot <= seq_rd_slot;
            wr_restart <= seq_wr_restart;
            rd_restart <= seq_rd_restart;
            offset <= sweep_offset;
            group <= sweep_group;
            search <= sweep_search;
            dwell <= sweep_dwell || sweep_dwell_end;
            dwell_end <= sweep_dwell_end;
            clear <= sweep_clear;
            map_clear <= sweep_map_clear;
            lane_id <= cfg_id;
            req <= cfg_req;
            req_write <= cfg_write;
            req_lane <= cfg_lane;
            req_addr <= cfg_addr;
            req_wdata <= cfg_wdata;
            start <= bist_start;
        end
    end

    // REGISTER BLOCK
    wire         pat_start;
    wire         map_start;
    wire         access_write;
    wire [9:0]   access_addr;
    wire [31:0]  access_wdata;
    wire         pat_done;
    wire [31:0]  pat_rdata;
    wire         map_done;
    wire         map_err;
    wire [31:0]  map_rdata;
    wire [4:0]   lane_ctrl;
    wire         stat_clear;
    wire [2:0]   ret_lat;
    wire [8:0]   pat_first;
    wire [8:0]   pat_last;
    wire [30:0]  prbs_seed;
    wire [15:0]  wf_threshold;
    wire         dqs_code_write;
    wire [6:0]   dqs_code_wdata;
    wire [3:0]   dqs_holdoff;
    wire [55:0]  dq_base;
    wire [31:0]  slip;
    wire         inject_enable;
    wire [2:0]   inject_macro;
    wire [8:0]   inject_addr;
    wire [31:0]  stat_words;
    wire [31:0]  stat_errors;
    wire [15:0]  dwell_words;
    wire [7:0]   window_valid;
    wire [55:0]  window_center;
    wire [55:0]  window_first;
    wire [63:0]  window_length;
    wire [7:0]   align_valid;
    wire [127:0] align_score;
    wire [47:0]  align_value;
    wire [4:0]   bist_macro_fail;
    wire [44:0]  bist_macro_addr;

    lane_regs #(
        .CANDIDATES(CANDIDATES)
    ) u_regs (
        .clk(clk),
        .rst_n(reset_n),
        .bist_active(bist_active),
        .cfg_id(lane_id),
        .cfg_req(req),
        .cfg_write(req_write),
        .cfg_lane(req_lane),
        .cfg_addr(req_addr),
        .cfg_wdata(req_wdata),
        .cfg_ack(cfg_ack),
        .cfg_err(cfg_err),
        .cfg_rdata(cfg_rdata),
        .pat_start(pat_start),
        .map_start(map_start),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .pat_done(pat_done),
        .pat_rdata(pat_rdata),
        .map_done(map_done),
        .map_err(map_err),
        .map_rdata(map_rdata),
        .lane_ctrl(lane_ctrl),
        .stat_clear(stat_clear),
        .ret_lat(ret_lat),
        .pat_first(pat_first),
        .pat_last(pat_last),
        .prbs_seed(prbs_seed),
        .wf_threshold(wf_threshold),
        .dqs_code_write(dqs_code_write),
        .dqs_code_wdata(dqs_code_wdata),
        .dqs_holdoff(dqs_holdoff),
        .dq_base(dq_base),
        .slip(slip),
        .inject_enable(inject_enable),
        .inject_macro(inject_macro),
        .inject_addr(inject_addr),
        .stat_words(stat_words),
        .stat_errors(stat_errors),
        .dwell_words(dwell_words),
        .dqs_code(phy_dqs_delay),
        .window_valid(window_valid),
        .window_center(window_center),
        .window_first(window_first),
        .window_length(window_length),
        .align_valid(align_valid),
        .align_score(align_score),
        .align_value(align_value),
        .bist_done(bist_done),
        .bist_macro_fail(bist_macro_fail),
        .bist_macro_addr(bist_macro_addr)
    );

    // WRITE AND EXPECTED STREAMS
    wire [63:0] exp_word;
    wire        exp_valid;
    wire [15:0] exp_tag;
    wire        stream_pending;
    wire        bist_pat_read;
    wire        bist_pat_write;
    wire [8:0]  bist_pat_addr;
    wire [63:0] bist_pat_wdata;
    wire [63:0] bist_pat_rdata;

    lane_stream u_stream (
        .clk(clk),
        .rst_n(reset_n),
        .bist_active(bist_active),
        .wr_slot(wr_slot),
        .wr_restart(wr_restart),
        .rd_slot(rd_slot),
        .rd_restart(rd_restart),
        .rd_tag({search, group, offset, dwell_end, dwell}),
        .wr_prbs(lane_ctrl[0]),
        .exp_prbs(lane_ctrl[1]),
        .pat_first(pat_first),
        .pat_last(pat_last),
        .prbs_seed(prbs_seed),
        .ret_lat(ret_lat),
        .access_start(pat_start),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_done(pat_done),
        .access_rdata(pat_rdata),
        .phy_wr_data(phy_wr_data),
        .phy_wr_en(phy_wr_en),
        .exp_word(exp_word),
        .exp_valid(exp_valid),
        .exp_tag(exp_tag),
        .dwell_pending(stream_pending),
        .bist_read(bist_pat_read),
        .bist_write(bist_pat_write),
        .bist_addr(bist_pat_addr),
        .bist_wdata(bist_pat_wdata),
        .bist_rdata(bist_pat_rdata)
    );

    // COMPARE
    wire         handover_end;
    wire [127:0] handover_count;
    wire [7:0]   handover_in_range;
    wire [55:0]  handover_tap;
    wire         handover_search;
    wire         handover_has_words;
    wire [63:0]  align_capture;
    wire [63:0]  align_expected;
    wire         align_marked;
    wire         align_end;
    wire [4:0]   align_group;
    wire         align_search;
    wire         compare_pending;

    lane_compare u_compare (
        .clk(clk),
        .rst_n(reset_n),
        .phy_rd_data(phy_rd_data),
        .slip(slip),
        .exp_word(exp_word),
        .exp_valid(exp_valid),
        .exp_tag(exp_tag),
        .compare_enable(lane_ctrl[2]),
        .stat_clear(stat_clear),
        .sweep_clear(clear),
        .dq_base(dq_base),
        .stat_words(stat_words),
        .stat_errors(stat_errors),
        .dwell_words(dwell_words),
        .dwell_end(handover_end),
        .dwell_count(handover_count),
        .dwell_in_range(handover_in_range),
        .dwell_tap(handover_tap),
        .dwell_search(handover_search),
        .dwell_has_words(handover_has_words),
        .align_capture(align_capture),
        .align_expected(align_expected),
        .align_marked(align_marked),
        .align_end(align_end),
        .align_group(align_group),
        .align_search(align_search),
        .dwell_pending(compare_pending)
    );

    // ERROR MAP
    wire [3:0]  bist_map_read;
    wire [3:0]  bist_map_write;
    wire [31:0] bist_map_addr;
    wire [63:0] bist_map_wdata;
    wire [63:0] bist_map_rdata;

    lane_map u_map (
        .clk(clk),
        .rst_n(reset_n),
        .bist_active(bist_active),
        .map_enable(lane_ctrl[3]),
        .dwell_end(handover_end),
        .dwell_count(handover_count),
        .dwell_in_range(handover_in_range),
        .dwell_tap(handover_tap),
        .dwell_pending(stream_pending || compare_pending),
        .map_clear(map_clear),
        .access_start(map_start),
        .access_write(access_write),
        .access_addr(access_addr[8:0]),
        .access_wdata(access_wdata),
        .access_done(map_done),
        .access_err(map_err),
        .access_rdata(map_rdata),
        .bist_read(bist_map_read),
        .bist_write(bist_map_write),
        .bist_addr(bist_map_addr),
        .bist_wdata(bist_map_wdata),
        .bist_rdata(bist_map_rdata)
    );

    // ALIGNMENT CANDIDATES
    lane_align #(
        .CANDIDATES(CANDIDATES)
    ) u_align (
        .clk(clk),
        .rst_n(reset_n),
        .sweep_clear(clear),
        .capture(align_capture),
        .expected(align_expected),
        .marked(align_marked),
        .dwell_end(align_end),
        .group(align_group),
        .search(align_search),
        .best_valid(align_valid),
        .best_score(align_score),
        .best_align(align_value)
    );

    // WINDOW FINDER
    lane_window u_window (
        .clk(clk),
        .rst_n(reset_n),
        .sweep_clear(clear),
        .dwell_end(handover_end),
        .dwell_search(handover_search),
        .dwell_has_words(handover_has_words),
        .dwell_count(handover_count),
        .dwell_in_range(handover_in_range),
        .dwell_tap(handover_tap),
        .threshold(wf_threshold),
        .window_valid(window_valid),
        .window_center(window_center),
        .window_first(window_first),
        .window_length(window_length)
    );

    // DELAY CODES
    lane_dq_delay u_dq_delay (
        .clk(clk),
        .rst_n(reset_n),
        .dq_base(dq_base),
        .offset(offset),
        .phy_dq_delay(phy_dq_delay)
    );

    lane_strobe u_strobe (
        .clk(clk),
        .rst_n(reset_n),
        .phy_dqs_sample(phy_dqs_sample),
        .enable(lane_ctrl[4]),
        .holdoff(dqs_holdoff),
        .code_write(dqs_code_write),
        .code_wdata(dqs_code_wdata),
        .phy_dqs_delay(phy_dqs_delay)
    );

    // MEMORY BIST
    lane_bist u_bist (
        .clk(clk),
        .rst_n(reset_n),
        .start(start),
        .inject_enable(inject_enable),
        .inject_macro(inject_macro),
        .inject_addr(inject_addr),
        .pat_read(bist_pat_read),
        .pat_write(bist_pat_write),
        .pat_addr(bist_pat_addr),
        .pat_wdata(bist_pat_wdata),
        .pat_rdata(bist_pat_rdata),
        .map_read(bist_map_read),
        .map_write(bist_map_write),
        .map_addr(bist_map_addr),
        .map_wdata(bist_map_wdata),
        .map_rdata(bist_map_rdata),
        .done(bist_done),
        .fail(bist_fail),
        .macro_fail(bist_macro_fail),
        .macro_addr(bist_macro_addr)
    );

endmodule
