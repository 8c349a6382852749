// Write and expected streams from the pattern SRAM or PRBS, with the expected delay line.
module lane_stream (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_active,
    input  wire        wr_slot,
    input  wire        wr_restart,
    input  wire        rd_slot,
    input  wire        rd_restart,
    input  wire [15:0] rd_tag,          // {search, group, offset, dwell end, dwell}
    input  wire        wr_prbs,
    input  wire        exp_prbs,
    input  wire [8:0]  pat_first,
    input  wire [8:0]  pat_last,
    input  wire [30:0] prbs_seed,
    input  wire [2:0]  ret_lat,
    input  wire        access_start,
    input  wire        access_write,
    input  wire [9:0]  access_addr,     // SRAM word and half
    input  wire [31:0] access_wdata,
    output reg         access_done,
    output reg  [31:0] access_rdata,
    output reg  [63:0] phy_wr_data,
    output reg         phy_wr_en,
    output wire [63:0] exp_word,
    output wire        exp_valid,
    output wire [15:0] exp_tag,
    output wire        dwell_pending,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_wdata,
    output wire [63:0] bist_rdata
);

    // SLOT PIPELINE
    // Stage 2 fetches, stage 3 drives the SRAM, stage 5 holds the word.
    reg        wr_2;
    reg        wr_3;
    reg        wr_4;
    reg        wr_5;
    reg        wr_restart_2;
    reg        wr_restart_3;
    reg        wr_restart_4;
    reg        rd_2;
    reg        rd_3;
    reg        rd_4;
    reg        rd_restart_2;
    reg        rd_restart_3;
    reg        rd_restart_4;
    reg        compare_3;
    reg        compare_4;
    reg        compare_5;
    reg [15:0] tag_2;
    reg [15:0] tag_3;
    reg [15:0] tag_4;
    reg [15:0] tag_5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_2 <= 1'b0;
            wr_3 <= 1'b0;
            wr_4 <= 1'b0;
            wr_5 <= 1'b0;
            wr_restart_2 <= 1'b0;
            wr_restart_3 <= 1'b0;
            wr_restart_4 <= 1'b0;
            rd_2 <= 1'b0;
            rd_3 <= 1'b0;
            rd_4 <= 1'b0;
            rd_restart_2 <= 1'b0;
            rd_restart_3 <= 1'b0;
            rd_restart_4 <= 1'b0;
            compare_3 <= 1'b0;
            compare_4 <= 1'b0;
            compare_5 <= 1'b0;
            tag_2 <= 16'h0000;
            tag_3 <= 16'h0000;
            tag_4 <= 16'h0000;
            tag_5 <= 16'h0000;
        end else begin
            wr_2 <= wr_slot;
            wr_3 <= wr_2;
            wr_4 <= wr_3;
            wr_5 <= wr_4;
            wr_restart_2 <= wr_slot && wr_restart;
            wr_restart_3 <= wr_restart_2;
            wr_restart_4 <= wr_restart_3;
            rd_2 <= rd_slot;
            rd_3 <= rd_2;
            rd_4 <= rd_3;
            rd_restart_2 <= rd_slot && rd_restart;
            rd_restart_3 <= rd_restart_2;
            rd_restart_4 <= rd_restart_3;
            compare_3 <= rd_2 && !wr_2;
            compare_4 <= compare_3;
            compare_5 <= compare_4;
            tag_2 <= rd_slot ? rd_tag : 16'h0000;
            tag_3 <= tag_2;
            tag_4 <= tag_3;
            tag_5 <= tag_4;
        end
    end

    // POINTERS
    // A read slot that meets a write slot loses the SRAM port but still steps its pointer.
    reg  [8:0] wr_pointer;
    reg  [8:0] exp_pointer;
    wire [8:0] wr_addr;
    wire [8:0] exp_addr;

    assign wr_addr = wr_restart_2 ? pat_first : wr_pointer;
    assign exp_addr = rd_restart_2 ? pat_first : exp_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_pointer <= 9'h000;
            exp_pointer <= 9'h000;
        end else begin
            if (wr_2) begin
                wr_pointer <= (wr_addr == pat_last) ? pat_first : wr_addr + 9'h001;
            end
            if (rd_2) begin
                exp_pointer <= (exp_addr == pat_last) ? pat_first : exp_addr + 9'h001;
            end
        end
    end

    // SRAM PORT
    // Slot fetches take the port first, so a control access waits for a free cycle.
    reg        sram_men;
    reg        sram_wen;
    reg        sram_ren;
    reg [8:0]  sram_addr;
    reg [31:0] sram_din;
    reg        sram_mask_high;
    reg        sram_mask_low;
    reg        access_pending;
    reg        access_is_write;
    reg [9:0]  access_word;
    reg [31:0] access_data;
    reg [2:0]  read_wait;
    reg        read_high;

    wire fetch_wr;
    wire fetch_rd;
    wire access_grant;

    assign fetch_wr = wr_2 && !wr_prbs;
    assign fetch_rd = rd_2 && !wr_2 && !exp_prbs;
    assign access_grant = access_pending && !fetch_wr && !fetch_rd && !bist_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
            sram_addr <= 9'h000;
            sram_din <= 32'h0;
            sram_mask_high <= 1'b0;
            sram_mask_low <= 1'b0;
        end else if (bist_active) begin
            sram_men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
        end else if (fetch_wr || fetch_rd) begin
            sram_men <= 1'b1;
            sram_wen <= 1'b0;
            sram_ren <= 1'b1;
            sram_addr <= fetch_wr ? wr_addr : exp_addr;
        end else if (access_pending) begin
            sram_men <= 1'b1;
            sram_wen <= access_is_write;
            sram_ren <= !access_is_write;
            sram_addr <= access_word[9:1];
            sram_din <= access_data;
            sram_mask_high <= access_word[0];
            sram_mask_low <= !access_word[0];
        end else begin
            sram_men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
        end
    end

    wire [63:0] macro_dout;
    reg  [63:0] dout_q;

    sram_1p #(
        .WORDS(512),
        .BITS(64),
        .ADDR_BITS(9)
    ) u_sram (
        .clk(clk),
        .bist_sel(bist_active),
        .men(sram_men),
        .wen(sram_wen),
        .ren(sram_ren),
        .addr(sram_addr),
        .din({sram_din, sram_din}),
        .bm({{32{sram_mask_high}}, {32{sram_mask_low}}}),
        .bist_men(bist_read || bist_write),
        .bist_wen(bist_write),
        .bist_ren(bist_read),
        .bist_addr(bist_addr),
        .bist_din(bist_wdata),
        .dout(macro_dout)
    );

    assign bist_rdata = macro_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_q <= 64'h0;
        end else begin
            dout_q <= macro_dout;
        end
    end

    // CONTROL ACCESS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            access_is_write <= 1'b0;
            access_word <= 10'h000;
            access_data <= 32'h0;
            read_wait <= 3'b000;
            read_high <= 1'b0;
            access_done <= 1'b0;
            access_rdata <= 32'h0;
        end else begin
            access_done <= 1'b0;
            access_rdata <= 32'h0;
            read_wait <= {read_wait[1:0], access_grant && !access_is_write};
            if (access_start) begin
                access_pending <= 1'b1;
                access_is_write <= access_write;
                access_word <= access_addr;
                access_data <= access_wdata;
            end else if (access_grant) begin
                access_pending <= 1'b0;
                read_high <= access_word[0];
                if (access_is_write) begin
                    access_done <= 1'b1;
                end
            end
            if (read_wait[2]) begin
                access_done <= 1'b1;
                access_rdata <= read_high ? dout_q[63:32] : dout_q[31:0];
            end
        end
    end

    // PRBS GENERATORS
    wire [63:0] wr_prbs_word;
    wire [63:0] exp_prbs_word;

    lane_prbs u_wr_prbs (
        .clk(clk),
        .rst_n(rst_n),
        .step(wr_4),
        .restart(wr_restart_4),
        .seed(prbs_seed),
        .word(wr_prbs_word)
    );

    lane_prbs u_exp_prbs (
        .clk(clk),
        .rst_n(rst_n),
        .step(rd_4),
        .restart(rd_restart_4),
        .seed(prbs_seed),
        .word(exp_prbs_word)
    );

    // WRITE DATA
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phy_wr_data <= 64'h0;
            phy_wr_en <= 1'b0;
        end else begin
            phy_wr_en <= wr_5;
            if (wr_5) begin
                phy_wr_data <= wr_prbs ? wr_prbs_word : dout_q;
            end else begin
                phy_wr_data <= 64'h0;
            end
        end
    end

    // EXPECTED DELAY LINE
    // A read that lost to a write enters as an empty word but keeps its dwell tags.
    wire [63:0] line_word;
    wire [80:0] line_in;
    wire [80:0] line_out;
    wire        line_pending;

    assign line_word = compare_5 ? (exp_prbs ? exp_prbs_word : dout_q) : 64'h0;
    assign line_in = {line_word, compare_5, tag_5};

    lane_delay_line #(
        .WIDTH(81),
        .FLAG_BIT(0)
    ) u_line (
        .clk(clk),
        .rst_n(rst_n),
        .latency(ret_lat),
        .data_in(line_in),
        .data_out(line_out),
        .flag_any(line_pending)
    );

    assign exp_word = line_out[80:17];
    assign exp_valid = line_out[16];
    assign exp_tag = line_out[15:0];

    // DWELL IN FLIGHT
    assign dwell_pending = (rd_slot && rd_tag[0]) || tag_2[0] || tag_3[0] || tag_4[0] || tag_5[0] || line_pending;

endmodule
