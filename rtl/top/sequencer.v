// Command sequencer with its program SRAM, prefetch queue and slot strobes.
module sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // configuration and actions
    input  wire [8:0]  seq_first,
    input  wire [8:0]  seq_last,
    input  wire [8:0]  loop_first,
    input  wire [8:0]  loop_last,
    input  wire [15:0] loop_count,
    input  wire [4:0]  wr_latency,
    input  wire [4:0]  rd_latency,
    input  wire        start,
    input  wire        stop,
    input  wire        bist_busy,

    // status
    output reg         running,
    output reg         done,
    output reg         refused,
    output reg         collision,
    output reg  [31:0] slots,
    output wire        issuing,

    // sweep marks of the read slot issued in this cycle
    output wire        issue_read,
    input  wire        mark_dwell,
    input  wire        mark_end,
    input  wire [4:0]  mark_group,

    // command bus and slot strobes
    output reg  [39:0] phy_ca,
    output wire        wr_slot,
    output wire        wr_restart,
    output wire        rd_slot,
    output wire        rd_restart,
    output wire        rd_dwell,
    output wire        rd_dwell_end,
    output wire [4:0]  rd_group,

    // control port access
    input  wire        host_req,
    input  wire        host_write,
    input  wire [9:0]  host_addr,        // word and half
    input  wire [31:0] host_wdata,
    output reg         host_ack,
    output wire [31:0] host_rdata,

    // memory BIST
    input  wire        bist_sel,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_wdata,
    output wire [63:0] sram_dout
);

    // RUN CONTROL
    wire start_accept;
    wire start_refuse;
    wire stop_now;

    assign start_accept = start && !stop && !running && !bist_busy;
    assign start_refuse = start && !stop && !running && bist_busy;
    assign stop_now = stop && running;

    // PROGRAM SRAM
    reg        sram_men;
    reg        sram_wen;
    reg        sram_ren;
    reg [8:0]  sram_addr;
    reg [31:0] sram_wdata;               // both halves of DIN
    reg        sram_bm_high;
    reg        sram_bm_low;
    reg [63:0] dout_q;

    sram_1p #(
        .WORDS(512),
        .BITS(64),
        .ADDR_BITS(9)
    ) u_program (
        .clk(clk),
        .bist_sel(bist_sel),
        .men(sram_men),
        .wen(sram_wen),
        .ren(sram_ren),
        .addr(sram_addr),
        .din({sram_wdata, sram_wdata}),
        .bm({{32{sram_bm_high}}, {32{sram_bm_low}}}),
        .bist_men(bist_read || bist_write),
        .bist_wen(bist_write),
        .bist_ren(bist_read),
        .bist_addr(bist_addr),
        .bist_din(bist_wdata),
        .dout(sram_dout)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_q <= 64'd0;
        end else begin
            dout_q <= sram_dout;
        end
    end

    // FETCH ADDRESS
    // The fetch address is the SRAM address register, and it runs ahead of issue by up to four words.
    reg        fetching;
    reg        endless;
    reg [15:0] loop_left;
    reg [2:0]  credits;                  // words read or queued and not yet issued
    reg        fetch_dout;
    reg        fetch_word;

    wire       fetch_read;
    wire       at_loop_last;
    wire       at_last;
    wire       loop_more;
    wire       jump;
    wire       fetch_end;
    wire       fetch_continue;
    wire       fetch_next;
    wire [8:0] fetch_addr;
    wire       pop;

    assign fetch_read = running && sram_men;
    assign at_loop_last = sram_addr == loop_last;
    assign at_last = sram_addr == seq_last;
    assign loop_more = endless || (|loop_left[15:1]);
    assign jump = fetch_read && at_loop_last && loop_more;
    assign fetch_end = fetch_read && at_last && !jump;
    assign fetch_continue = fetching && !fetch_end && !stop_now;
    assign fetch_next = fetch_continue && ((credits != 3'd4) || pop);
    assign fetch_addr = !fetch_read ? sram_addr : (jump ? loop_first : sram_addr + 9'd1);

    reg        host_access;
    reg        host_dout;
    reg        host_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
            sram_addr <= 9'd0;
            sram_wdata <= 32'd0;
            sram_bm_high <= 1'b0;
            sram_bm_low <= 1'b0;
            fetching <= 1'b0;
            endless <= 1'b0;
            loop_left <= 16'd0;
        end else if (start_accept) begin
            sram_men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
            sram_addr <= seq_first;
            fetching <= 1'b1;
            endless <= loop_count == 16'd0;
            loop_left <= loop_count;
        end else if (running) begin
            sram_men <= fetch_next;
            sram_wen <= 1'b0;
            sram_ren <= fetch_next;
            sram_addr <= fetch_addr;
            fetching <= fetch_continue;
            if (fetch_read && at_loop_last && !endless) begin
                loop_left <= loop_left - 16'd1;
            end
        end else begin
            sram_men <= host_req;
            sram_wen <= host_req && host_write;
            sram_ren <= host_req && !host_write;
            // The address moves only with a request, so that it holds around the BIST select.
            if (host_req) begin
                sram_addr <= host_addr[9:1];
            end
            sram_wdata <= host_wdata;
            sram_bm_high <= host_addr[0];
            sram_bm_low <= !host_addr[0];
        end
    end

    // READ PIPELINES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_dout <= 1'b0;
            fetch_word <= 1'b0;
            host_access <= 1'b0;
            host_dout <= 1'b0;
            host_ack <= 1'b0;
            host_half <= 1'b0;
        end else begin
            fetch_dout <= fetch_read && !stop_now;
            fetch_word <= fetch_dout && !stop_now;
            host_access <= !running && host_req;
            host_dout <= host_access;
            host_ack <= host_dout;
            if (host_req) begin
                host_half <= host_addr[0];
            end
        end
    end

    assign host_rdata = host_half ? dout_q[63:32] : dout_q[31:0];

    // PREFETCH QUEUE
    // Entry: REPEAT, RD_RESTART, WR_RESTART, RD, WR and CA of a program word.
    reg [59:0] queue [0:3];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;
    reg [2:0]  queue_count;

    reg        issue_valid;
    reg        repeat_last;

    wire        queue_push;
    wire [59:0] head;

    assign queue_push = fetch_word && !stop_now;
    assign head = queue[queue_read];
    assign pop = !stop_now && (queue_count != 3'd0) && (!issue_valid || repeat_last);

    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                queue[i] <= 60'd0;
            end
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
            credits <= 3'd0;
        end else if (start_accept || stop_now) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
            credits <= 3'd0;
        end else begin
            if (queue_push) begin
                queue[queue_write] <= {dout_q[63:48], dout_q[43:0]};
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, pop};
            credits <= credits + {2'd0, fetch_next} - {2'd0, pop};
        end
    end

    // ISSUE
    reg        issue_wr;
    reg        issue_rd;
    reg        issue_wr_restart;
    reg        issue_rd_restart;
    reg [15:0] repeat_left;
    reg        first_write;
    reg        first_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_wr <= 1'b0;
            issue_rd <= 1'b0;
            issue_wr_restart <= 1'b0;
            issue_rd_restart <= 1'b0;
            repeat_left <= 16'd0;
            repeat_last <= 1'b0;
            phy_ca <= 40'd0;
        end else if (start_accept || stop_now) begin
            issue_valid <= 1'b0;
            issue_wr <= 1'b0;
            issue_rd <= 1'b0;
            phy_ca <= 40'd0;
        end else if (pop) begin
            issue_valid <= 1'b1;
            issue_wr <= head[40];
            issue_rd <= head[41];
            issue_wr_restart <= head[42];
            issue_rd_restart <= head[43];
            repeat_left <= head[59:44];
            repeat_last <= head[59:44] == 16'd0;
            phy_ca <= head[39:0];
        end else if (issue_valid && !repeat_last) begin
            repeat_left <= repeat_left - 16'd1;
            repeat_last <= repeat_left == 16'd1;
        end else begin
            issue_valid <= 1'b0;
            issue_wr <= 1'b0;
            issue_rd <= 1'b0;
            phy_ca <= 40'd0;
        end
    end

    assign issue_read = issue_rd;
    assign issuing = fetching || (credits != 3'd0) || issue_valid;

    // The first write and read slots of a run restart their streams.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_write <= 1'b0;
            first_read <= 1'b0;
        end else if (start_accept) begin
            first_write <= 1'b1;
            first_read <= 1'b1;
        end else begin
            if (issue_wr) begin
                first_write <= 1'b0;
            end
            if (issue_rd) begin
                first_read <= 1'b0;
            end
        end
    end

    // SLOT STROBES
    // A slot inserted at stage L - 8 leaves stage 0 at L - 7 and reaches the lane pins at L - 6.
    wire write_empty;
    wire read_empty;

    slot_delay #(
        .WIDTH(2),
        .STAGES(24)
    ) u_write_delay (
        .clk(clk),
        .rst_n(rst_n),
        .position(wr_latency - 5'd8),
        .insert(issue_wr),
        .data({issue_wr_restart || first_write, 1'b1}),
        .out({wr_restart, wr_slot}),
        .empty(write_empty)
    );

    // The alignment group travels with its read slot, so that a group change right after a dwell
    // does not reach the lanes before that dwell's last strobes.
    slot_delay #(
        .WIDTH(9),
        .STAGES(24)
    ) u_read_delay (
        .clk(clk),
        .rst_n(rst_n),
        .position(rd_latency - 5'd8),
        .insert(issue_rd),
        .data({mark_group, mark_end, mark_dwell, issue_rd_restart || first_read, 1'b1}),
        .out({rd_group, rd_dwell_end, rd_dwell, rd_restart, rd_slot}),
        .empty(read_empty)
    );

    // STATUS
    // RUNNING is held for eight cycles after the last strobe so that the lanes have fetched its word.
    // DONE is cleared by a refused START as well as by an accepted one.
    reg [2:0] tail;
    reg       issued;                  // a slot was issued in the last cycle
    reg       low_full;                // slots[15:0] is all ones

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done <= 1'b0;
            refused <= 1'b0;
            collision <= 1'b0;
            slots <= 32'd0;
            issued <= 1'b0;
            low_full <= 1'b0;
            tail <= 3'd0;
        end else if (start_accept) begin
            running <= 1'b1;
            done <= 1'b0;
            refused <= 1'b0;
            collision <= 1'b0;
            slots <= 32'd0;
            issued <= 1'b0;
            low_full <= 1'b0;
            tail <= 3'd0;
        end else begin
            issued <= issue_valid;
            if (start_refuse) begin
                done <= 1'b0;
                refused <= 1'b1;
            end
            if (wr_slot && rd_slot) begin
                collision <= 1'b1;
            end
            // The count follows the issue by a cycle, and its upper half takes a carry flag that is
            // registered a cycle ahead, so that no adder spans all 32 bits.
            if (issued) begin
                slots[15:0] <= slots[15:0] + 16'd1;
                low_full <= slots[15:0] == 16'hFFFE;
                if (low_full) begin
                    slots[31:16] <= slots[31:16] + 16'd1;
                end
            end
            if (running && !issuing && write_empty && read_empty) begin
                tail <= tail + 3'd1;
                if (tail == 3'd7) begin
                    running <= 1'b0;
                    done <= 1'b1;
                end
            end else begin
                tail <= 3'd0;
            end
        end
    end

endmodule
