`timescale 1ns/1ps
`ifndef BERT_TOP
`define BERT_TOP bert
`endif
module bert_tb;
    import bert_model_pkg::*;

    // CLOCK, RESETS AND TEST PINS
    real                period_ns = 8.0;
    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               s_axi_aresetn = 1'b0;
    logic               test_mode = 1'b0;
    logic               scan_en = 1'b0;
    logic [CHAINS-1:0]  scan_in = '0;

    // DUT PINS
    wire                ctrl_clk;
    wire                s_axi_awready;
    wire                s_axi_wready;
    wire [1:0]          s_axi_bresp;
    wire                s_axi_bvalid;
    wire                s_axi_arready;
    wire [31:0]         s_axi_rdata;
    wire [1:0]          s_axi_rresp;
    wire                s_axi_rvalid;
    wire [64*LANES-1:0] phy_wr_data;
    wire [LANES-1:0]    phy_wr_en;
    wire [64*LANES-1:0] phy_rd_data;
    wire [8*LANES-1:0]  phy_dqs_sample;
    wire [56*LANES-1:0] phy_dq_delay;
    wire [7*LANES-1:0]  phy_dqs_delay;
    wire [39:0]         phy_ca;
    wire [CHAINS-1:0]   scan_out;

    // AXI MASTER OUTPUTS
    logic [15:0] m_awaddr = 16'd0;
    logic        m_awvalid = 1'b0;
    logic [31:0] m_wdata = 32'd0;
    logic [3:0]  m_wstrb = 4'd0;
    logic        m_wvalid = 1'b0;
    logic        m_bready = 1'b0;
    logic [15:0] m_araddr = 16'd0;
    logic        m_arvalid = 1'b0;
    logic        m_rready = 1'b0;

    `BERT_TOP dut (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_clk(ctrl_clk),
        .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awaddr(m_awaddr),
        .s_axi_awvalid(m_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(m_wdata),
        .s_axi_wstrb(m_wstrb),
        .s_axi_wvalid(m_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(m_bready),
        .s_axi_araddr(m_araddr),
        .s_axi_arvalid(m_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(m_rready),
        .phy_wr_data(phy_wr_data),
        .phy_wr_en(phy_wr_en),
        .phy_rd_data(phy_rd_data),
        .phy_dqs_sample(phy_dqs_sample),
        .phy_dq_delay(phy_dq_delay),
        .phy_dqs_delay(phy_dqs_delay),
        .phy_ca(phy_ca),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    phy_model phy (
        .clk(clk),
        .phy_ca(phy_ca),
        .phy_wr_data(phy_wr_data),
        .phy_wr_en(phy_wr_en),
        .phy_dq_delay(phy_dq_delay),
        .phy_dqs_delay(phy_dqs_delay),
        .phy_rd_data(phy_rd_data),
        .phy_dqs_sample(phy_dqs_sample)
    );

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // REPORTING
    string test_name = "";
    int    failures = 0;
    int    cycle = 0;
    int    ctrl_cycle = 0;
    bit    checks_on = 1'b0;

    function automatic void fail(input string message);
        failures++;
        if (failures <= 60)
            $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    endfunction

    function automatic void expect_value(input string what, input logic [31:0] got, input logic [31:0] expected,
                                         input logic [31:0] mask);
        if ((got & mask) !== (expected & mask))
            fail($sformatf("%s is 0x%08h, expected 0x%08h (mask 0x%08h)", what, got, expected, mask));
    endfunction

    function automatic void group_done(input string group, input int failures_before);
        $display("CHECK %s: %s", group, (failures == failures_before) ? "ok" : "FAILED");
    endfunction

    // RANDOM
    logic [31:0] random_state = 32'h2545F491;

    function automatic int next_random(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return (limit <= 0) ? 0 : int'(random_state % limit);
    endfunction

    function automatic logic [63:0] random_word();
        logic [63:0] value;
        value[31:0] = 32'(next_random(32'h7FFFFFFF)) ^ (random_state << 1);
        value[63:32] = 32'(next_random(32'h7FFFFFFF)) ^ (random_state << 3);
        return value;
    endfunction

    // SHADOW OF THE CONFIGURATION
    int          sh_seq_first;
    int          sh_seq_last;
    int          sh_seq_loop_first;
    int          sh_seq_loop_last;
    int          sh_seq_loop_count;
    int          sh_wr_lat;
    int          sh_rd_lat;
    logic [63:0] sh_program [0:511];
    logic [31:0] sh_lane_ctrl [0:LANES-1];
    int          sh_ret_lat [0:LANES-1];
    int          sh_pat_first [0:LANES-1];
    int          sh_pat_last [0:LANES-1];
    logic [30:0] sh_seed [0:LANES-1];
    int          sh_threshold [0:LANES-1];
    int          sh_dqs_code [0:LANES-1];
    int          sh_holdoff [0:LANES-1];
    int          sh_base [0:LANES-1][0:7];
    int          sh_slip [0:LANES-1][0:7];
    logic [63:0] sh_pattern [0:LANES-1][0:511];
    logic [31:0] sh_results [0:255];
    bert_map_model map_mirror [0:LANES-1];

    function automatic void shadow_reset_core();
        sh_seq_first = 0;
        sh_seq_last = 0;
        sh_seq_loop_first = 0;
        sh_seq_loop_last = 0;
        sh_seq_loop_count = 1;
        sh_wr_lat = 8;
        sh_rd_lat = 8;
        for (int k = 0; k < LANES; k++) begin
            sh_lane_ctrl[k] = 32'd0;
            sh_ret_lat[k] = 0;
            sh_pat_first[k] = 0;
            sh_pat_last[k] = 0;
            sh_seed[k] = 31'h7FFFFFFF;
            sh_threshold[k] = 0;
            sh_dqs_code[k] = 64;
            sh_holdoff[k] = 2;
            for (int d = 0; d < 8; d++) begin
                sh_base[k][d] = 64;
                sh_slip[k][d] = 0;
            end
        end
    endfunction

    function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
        logic [15:0] offset;
        int lane;
        int index;
        offset = {address[15:2], 2'b00};
        if (offset < 16'h0400) begin
            case (offset)
                REG_SEQ_FIRST:      sh_seq_first = int'(data[8:0]);
                REG_SEQ_LAST:       sh_seq_last = int'(data[8:0]);
                REG_SEQ_LOOP_FIRST: sh_seq_loop_first = int'(data[8:0]);
                REG_SEQ_LOOP_LAST:  sh_seq_loop_last = int'(data[8:0]);
                REG_SEQ_LOOP_COUNT: sh_seq_loop_count = int'(data[15:0]);
                REG_SEQ_WR_LAT:     sh_wr_lat = int'(data[4:0]);
                REG_SEQ_RD_LAT:     sh_rd_lat = int'(data[4:0]);
                default: ;
            endcase
        end else if (offset >= RESULTS_BASE && offset < 16'h0C00) begin
            sh_results[(offset - RESULTS_BASE) / 4] = data;
        end else if (offset >= PROGRAM_BASE && offset < 16'h2000) begin
            index = (offset - PROGRAM_BASE) / 8;
            if (offset[2])
                sh_program[index][63:32] = data;
            else
                sh_program[index][31:0] = data;
        end else if (offset >= LANE_BASE && (offset - LANE_BASE) / LANE_STRIDE < LANES) begin
            lane = (offset - LANE_BASE) / LANE_STRIDE;
            offset = (offset - LANE_BASE) % LANE_STRIDE;
            if (offset >= PATTERN_OFFSET) begin
                index = (offset - PATTERN_OFFSET) / 8;
                if (offset[2])
                    sh_pattern[lane][index][63:32] = data;
                else
                    sh_pattern[lane][index][31:0] = data;
            end else if (offset >= MAP_OFFSET) begin
                map_mirror[lane].write_word((offset - MAP_OFFSET) / 4, data);
            end else begin
                case (offset)
                    LANE_CTRL:         sh_lane_ctrl[lane] = data & 32'h1F;
                    LANE_RET_LAT:      sh_ret_lat[lane] = int'(data[2:0]);
                    LANE_PAT_FIRST:    sh_pat_first[lane] = int'(data[8:0]);
                    LANE_PAT_LAST:     sh_pat_last[lane] = int'(data[8:0]);
                    LANE_PRBS_SEED:    sh_seed[lane] = data[30:0];
                    LANE_WF_THRESHOLD: sh_threshold[lane] = int'(data[15:0]);
                    LANE_DQS_CODE:     sh_dqs_code[lane] = int'(data[6:0]);
                    LANE_DQS_HOLDOFF:  sh_holdoff[lane] = int'(data[3:0]);
                    default: begin
                        if (offset >= LANE_DQ_BASE && offset < LANE_DQ_BASE + 32)
                            sh_base[lane][(offset - LANE_DQ_BASE) / 4] = int'(data[6:0]);
                        if (offset >= LANE_SLIP && offset < LANE_SLIP + 32)
                            sh_slip[lane][(offset - LANE_SLIP) / 4] = int'(data[3:0]);
                    end
                endcase
            end
        end
    endfunction

    // Writes that move a PHY output pause its pin check until they have landed.
    int lane_pause_until [0:LANES-1];

    function automatic int pause_lane_of(input logic [15:0] address);
        logic [15:0] offset;
        if (address < LANE_BASE || (address - LANE_BASE) / LANE_STRIDE >= LANES)
            return -1;
        offset = (address - LANE_BASE) % LANE_STRIDE;
        if (offset == LANE_DQS_CODE || offset == LANE_CTRL ||
            (offset >= LANE_DQ_BASE && offset < LANE_DQ_BASE + 32))
            return int'((address - LANE_BASE) / LANE_STRIDE);
        return -1;
    endfunction

    // AXI MASTER
    bit          write_busy = 1'b0;
    bit          read_busy = 1'b0;
    bit          write_finished = 1'b0;
    bit          read_finished = 1'b0;
    bit          write_abandoned = 1'b0;
    bit          read_abandoned = 1'b0;
    bit          aw_sent = 1'b0;
    bit          w_sent = 1'b0;
    bit          ar_sent = 1'b0;
    int          aw_wait = 0;
    int          w_wait = 0;
    int          ar_wait = 0;
    int          b_wait = 0;
    int          r_wait = 0;
    logic [1:0]  got_bresp = 2'b00;
    logic [1:0]  got_rresp = 2'b00;
    logic [31:0] got_rdata = 32'd0;
    int          write_present_ctrl = 0;
    int          read_present_ctrl = 0;
    int          write_accept_ctrl = 0;
    int          read_accept_ctrl = 0;
    int          write_accept_cycle = 0;
    int          read_accept_cycle = 0;
    int          write_done_ctrl = 0;
    int          read_done_ctrl = 0;
    int          delay_max = 0;
    int          fixed_b_wait = -1;

    function automatic int pick_delay();
        return next_random(delay_max + 1);
    endfunction

    always @(posedge ctrl_clk) begin : axi_master
        ctrl_cycle = ctrl_cycle + 1;
        if (s_axi_aresetn !== 1'b1) begin
            if (write_busy) begin
                write_abandoned = 1'b1;
                write_finished = 1'b1;
                write_busy = 1'b0;
            end
            if (read_busy) begin
                read_abandoned = 1'b1;
                read_finished = 1'b1;
                read_busy = 1'b0;
            end
            m_awvalid <= 1'b0;
            m_wvalid <= 1'b0;
            m_bready <= 1'b0;
            m_arvalid <= 1'b0;
            m_rready <= 1'b0;
        end else begin
            if (write_busy) begin
                if (m_awvalid && s_axi_awready === 1'b1) begin
                    m_awvalid <= 1'b0;
                    aw_sent = 1'b1;
                    write_accept_ctrl = ctrl_cycle;
                    write_accept_cycle = cycle;
                end else if (!aw_sent && !m_awvalid) begin
                    if (aw_wait == 0) begin
                        m_awvalid <= 1'b1;
                        if (write_present_ctrl < 0)
                            write_present_ctrl = ctrl_cycle;
                    end else begin
                        aw_wait--;
                    end
                end
                if (m_wvalid && s_axi_wready === 1'b1) begin
                    m_wvalid <= 1'b0;
                    w_sent = 1'b1;
                end else if (!w_sent && !m_wvalid) begin
                    if (w_wait == 0)
                        m_wvalid <= 1'b1;
                    else
                        w_wait--;
                end
                if (aw_sent && w_sent) begin
                    if (m_bready && s_axi_bvalid === 1'b1) begin
                        got_bresp = s_axi_bresp;
                        write_done_ctrl = ctrl_cycle;
                        m_bready <= 1'b0;
                        write_busy = 1'b0;
                        write_finished = 1'b1;
                    end else if (!m_bready) begin
                        if (b_wait == 0)
                            m_bready <= 1'b1;
                        else
                            b_wait--;
                    end
                end
            end
            if (read_busy) begin
                if (m_arvalid && s_axi_arready === 1'b1) begin
                    m_arvalid <= 1'b0;
                    ar_sent = 1'b1;
                    read_accept_ctrl = ctrl_cycle;
                    read_accept_cycle = cycle;
                end else if (!ar_sent && !m_arvalid) begin
                    if (ar_wait == 0) begin
                        m_arvalid <= 1'b1;
                        if (read_present_ctrl < 0)
                            read_present_ctrl = ctrl_cycle;
                    end else begin
                        ar_wait--;
                    end
                end
                if (ar_sent) begin
                    if (m_rready && s_axi_rvalid === 1'b1) begin
                        got_rresp = s_axi_rresp;
                        got_rdata = s_axi_rdata;
                        read_done_ctrl = ctrl_cycle;
                        m_rready <= 1'b0;
                        read_busy = 1'b0;
                        read_finished = 1'b1;
                    end else if (!m_rready) begin
                        if (r_wait == 0)
                            m_rready <= 1'b1;
                        else
                            r_wait--;
                    end
                end
            end
        end
    end

    task automatic start_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
        @(negedge ctrl_clk);
        m_awaddr = address;
        m_wdata = data;
        m_wstrb = strobe;
        aw_wait = pick_delay();
        w_wait = pick_delay();
        b_wait = (fixed_b_wait >= 0) ? fixed_b_wait : pick_delay();
        aw_sent = 1'b0;
        w_sent = 1'b0;
        write_finished = 1'b0;
        write_abandoned = 1'b0;
        write_present_ctrl = -1;
        write_busy = 1'b1;
    endtask

    task automatic start_read(input logic [15:0] address);
        @(negedge ctrl_clk);
        m_araddr = address;
        ar_wait = pick_delay();
        r_wait = pick_delay();
        ar_sent = 1'b0;
        read_finished = 1'b0;
        read_abandoned = 1'b0;
        read_present_ctrl = -1;
        read_busy = 1'b1;
    endtask

    task automatic finish_write(output logic [1:0] response, output bit abandoned);
        int waited;
        waited = 0;
        while (!write_finished && waited < 2000) begin
            @(negedge ctrl_clk);
            waited++;
        end
        if (!write_finished) begin
            fail($sformatf("write to 0x%04h got no response", m_awaddr));
            write_busy = 1'b0;
            write_abandoned = 1'b1;
        end
        response = got_bresp;
        abandoned = write_abandoned;
    endtask

    task automatic finish_read(output logic [31:0] data, output logic [1:0] response, output bit abandoned);
        int waited;
        waited = 0;
        while (!read_finished && waited < 2000) begin
            @(negedge ctrl_clk);
            waited++;
        end
        if (!read_finished) begin
            fail($sformatf("read of 0x%04h got no response", m_araddr));
            read_busy = 1'b0;
            read_abandoned = 1'b1;
        end
        data = got_rdata;
        response = got_rresp;
        abandoned = read_abandoned;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
        bit abandoned;
        int lane;
        lane = pause_lane_of(address);
        if (lane >= 0)
            lane_pause_until[lane] = 32'h7FFFFFFF;
        start_write(address, data, strobe);
        finish_write(response, abandoned);
        if (abandoned)
            response = 2'bxx;
        if (response === RESP_OKAY && strobe == 4'hF)
            shadow_write(address, data);
        if (lane >= 0)
            lane_pause_until[lane] = cycle + 6;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        bit abandoned;
        start_read(address);
        finish_read(data, response, abandoned);
        if (abandoned)
            response = 2'bxx;
        if (response !== RESP_OKAY && !abandoned && data !== 32'd0)
            fail($sformatf("read of 0x%04h answered %b with data 0x%08h, expected 0", address, response, data));
    endtask

    // ACCESS SERVER
    // Every register access runs through this one process, so that the simulator
    // builds the AXI sequence once and not at each of several hundred call sites.
    bit          req_pending = 1'b0;
    bit          req_is_write = 1'b0;
    logic [15:0] req_address = 16'd0;
    logic [31:0] req_data = 32'd0;
    logic [3:0]  req_strobe = 4'd0;
    logic [1:0]  req_expected = 2'b00;
    logic [31:0] req_expected_data = 32'd0;
    logic [31:0] req_mask = 32'd0;
    string       req_what = "";
    bit          req_any_response = 1'b0;
    logic [1:0]  req_response = 2'b00;
    logic [31:0] req_read_data = 32'd0;

    initial begin : access_server
        logic [1:0] response;
        logic [31:0] data;
        forever begin
            wait (req_pending == 1'b1);
            if (req_is_write) begin
                axi_write(req_address, req_data, req_strobe, response);
                data = 32'd0;
            end else begin
                axi_read(req_address, data, response);
            end
            if (req_any_response)
                ;
            else if (response !== req_expected)
                fail($sformatf("%s: %s 0x%04h answered %b, expected %b", req_what, req_is_write ? "write to" : "read of",
                               req_address, response, req_expected));
            else if (!req_is_write && response === RESP_OKAY)
                expect_value(req_what, data, req_expected_data, req_mask);
            req_response = response;
            req_read_data = data;
            req_pending = 1'b0;
        end
    end

    task automatic access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input logic [1:0] expected, input logic [31:0] expected_data,
                          input logic [31:0] mask, input string what);
        req_is_write = is_write;
        req_address = address;
        req_data = data;
        req_strobe = strobe;
        req_expected = expected;
        req_expected_data = expected_data;
        req_mask = mask;
        req_what = what;
        req_pending = 1'b1;
        wait (req_pending == 1'b0);
    endtask

    // REGISTER ACCESS
    task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected, input string what);
        access(1'b1, address, data, strobe, expected, 32'd0, 32'd0, what);
    endtask

    task automatic wr(input logic [15:0] address, input logic [31:0] data);
        access(1'b1, address, data, 4'hF, RESP_OKAY, 32'd0, 32'd0, "write");
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [1:0] expected, output logic [31:0] data,
                               input string what);
        access(1'b0, address, 32'd0, 4'h0, expected, 32'd0, 32'd0, what);
        data = req_read_data;
    endtask

    // A write and a read whose response the caller judges.
    task automatic write_any(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
        req_any_response = 1'b1;
        access(1'b1, address, data, 4'hF, RESP_OKAY, 32'd0, 32'd0, "write");
        req_any_response = 1'b0;
        response = req_response;
    endtask

    task automatic read_any(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        req_any_response = 1'b1;
        access(1'b0, address, 32'd0, 4'h0, RESP_OKAY, 32'd0, 32'd0, "read");
        req_any_response = 1'b0;
        data = req_read_data;
        response = req_response;
    endtask

    task automatic rd(input logic [15:0] address, output logic [31:0] data);
        access(1'b0, address, 32'd0, 4'h0, RESP_OKAY, 32'd0, 32'd0, "read");
        data = req_read_data;
    endtask

    task automatic rd_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
        access(1'b0, address, 32'd0, 4'h0, RESP_OKAY, expected, mask, what);
    endtask

    // A run that names lane 2 or 3 takes that number modulo the lane count, so that a two-lane top
    // gets the same stimulus on its lanes 0 and 1.
    task automatic lane_wr(input int lane, input logic [15:0] offset, input logic [31:0] data);
        wr(lane_address(lane, offset), data);
    endtask

    task automatic lane_rd(input int lane, input logic [15:0] offset, output logic [31:0] data);
        rd(lane_address(lane, offset), data);
    endtask

    task automatic lane_check(input int lane, input logic [15:0] offset, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
        rd_check(lane_address(lane, offset), expected, mask, $sformatf("lane %0d %s", lane, what));
    endtask

    task automatic all_lanes_wr(input logic [15:0] offset, input logic [31:0] data);
        for (int k = 0; k < LANES; k++)
            lane_wr(k, offset, data);
    endtask

    // Writes gathered into one batch, so that a task has a single access in its body.
    typedef struct {
        logic [15:0] address;
        logic [31:0] data;
    } write_item;

    write_item write_batch [$];

    function automatic void queue_write(input logic [15:0] address, input logic [31:0] data);
        write_item item;
        item.address = address;
        item.data = data;
        write_batch.push_back(item);
    endfunction

    task automatic write_batch_run();
        write_item item;
        while (write_batch.size() > 0) begin
            item = write_batch.pop_front();
            wr(item.address, item.data);
        end
    endtask

    function automatic void queue_program(input int index, input logic [63:0] word);
        queue_write(PROGRAM_BASE + 16'(8 * index), word[31:0]);
        queue_write(PROGRAM_BASE + 16'(8 * index + 4), word[63:32]);
    endfunction

    task automatic program_load(input int index, input logic [63:0] word);
        queue_program(index, word);
        write_batch_run();
    endtask

    task automatic pattern_load(input int lane, input int index, input logic [63:0] word);
        queue_write(lane_address(lane, PATTERN_OFFSET + 16'(8 * index)), word[31:0]);
        queue_write(lane_address(lane, PATTERN_OFFSET + 16'(8 * index + 4)), word[63:32]);
        write_batch_run();
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // AXI MONITOR
    bit          mon_write_open = 1'b0;
    bit          mon_read_open = 1'b0;
    bit          mon_answered = 1'b0;
    int          mon_open_ctrl = 0;
    int          mon_bound = 16;
    logic        mon_prev_bvalid = 1'b0;
    logic        mon_prev_rvalid = 1'b0;
    logic        mon_prev_bhs = 1'b0;
    logic        mon_prev_rhs = 1'b0;
    logic [1:0]  mon_prev_bresp = 2'b00;
    logic [1:0]  mon_prev_rresp = 2'b00;
    logic [31:0] mon_prev_rdata = 32'd0;
    real         core_fall_time = -1.0;
    real         core_rise_time = -1.0;
    real         ctrl_fall_time = -1.0;
    real         ctrl_rise_time = -1.0;
    int          accepts_in_core_reset = 0;
    int          mon_longest_wait = 0;

    function automatic bit is_map_address(input logic [15:0] address);
        return address >= LANE_BASE && ((address - LANE_BASE) % LANE_STRIDE) >= MAP_OFFSET &&
               ((address - LANE_BASE) % LANE_STRIDE) < PATTERN_OFFSET;
    endfunction

    always @(posedge ctrl_clk) begin : axi_monitor
        real now;
        bit aw_handshake;
        bit w_handshake;
        bit ar_handshake;
        bit b_handshake;
        bit r_handshake;
        bit core_window;
        bit ctrl_window;
        now = $realtime;
        core_window = core_fall_time >= 0.0 && now >= core_fall_time + 5.0 * period_ns &&
                      (core_rise_time < core_fall_time || now <= core_rise_time);
        ctrl_window = ctrl_fall_time >= 0.0 && now >= ctrl_fall_time + 10.0 * period_ns &&
                      (ctrl_rise_time < ctrl_fall_time || now <= ctrl_rise_time + 4.0 * period_ns);
        aw_handshake = m_awvalid && s_axi_awready === 1'b1;
        w_handshake = m_wvalid && s_axi_wready === 1'b1;
        ar_handshake = m_arvalid && s_axi_arready === 1'b1;
        b_handshake = m_bready && s_axi_bvalid === 1'b1;
        r_handshake = m_rready && s_axi_rvalid === 1'b1;
        if (checks_on && !test_mode) begin
            if (ctrl_window && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                s_axi_rvalid, s_axi_rresp, s_axi_rdata} !== 41'd0)
                fail("an AXI output is not 0 while the control domain is in reset");
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
                fail("an AXI handshake output is unknown");
            if (core_window && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
                fail("a ready is high while the core domain is in reset");
                accepts_in_core_reset++;
            end
        end
        if (s_axi_aresetn !== 1'b1) begin
            mon_write_open = 1'b0;
            mon_read_open = 1'b0;
            mon_prev_bvalid = 1'b0;
            mon_prev_rvalid = 1'b0;
        end else if (checks_on && !test_mode) begin
            if (s_axi_awready !== s_axi_wready)
                fail("s_axi_awready and s_axi_wready differ");
            if (s_axi_awready === 1'b1 && !(m_awvalid && m_wvalid))
                fail("write accepted without both valids");
            if ((aw_handshake || ar_handshake) && (mon_write_open || mon_read_open))
                fail("a transfer was accepted before the last response was taken");
            if (aw_handshake && ar_handshake)
                fail("a write and a read were accepted in one cycle");
            if (s_axi_bvalid === 1'b1 && !mon_write_open)
                fail("s_axi_bvalid without an open write");
            if (s_axi_rvalid === 1'b1 && !mon_read_open)
                fail("s_axi_rvalid without an open read");
            if (mon_prev_bvalid && !mon_prev_bhs && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== mon_prev_bresp))
                fail("write response changed before it was taken");
            if (mon_prev_rvalid && !mon_prev_rhs &&
                (s_axi_rvalid !== 1'b1 || s_axi_rresp !== mon_prev_rresp || s_axi_rdata !== mon_prev_rdata))
                fail("read response changed before it was taken");
            if (rst_n !== 1'b1)
                mon_open_ctrl = ctrl_cycle;
            if ((mon_write_open || mon_read_open) && !mon_answered) begin
                if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
                    mon_answered = 1'b1;
                    if (ctrl_cycle - mon_open_ctrl > mon_longest_wait)
                        mon_longest_wait = ctrl_cycle - mon_open_ctrl;
                end else if (ctrl_cycle - mon_open_ctrl == mon_bound + 1) begin
                    fail($sformatf("no response within %0d control cycles of the acceptance", mon_bound));
                end
            end
            if (b_handshake)
                mon_write_open = 1'b0;
            if (r_handshake)
                mon_read_open = 1'b0;
            if (aw_handshake || ar_handshake) begin
                mon_write_open = aw_handshake;
                mon_read_open = ar_handshake;
                mon_answered = 1'b0;
                mon_open_ctrl = ctrl_cycle;
                mon_bound = is_map_address(aw_handshake ? m_awaddr : m_araddr) ? 24 : 16;
            end
            mon_prev_bvalid = s_axi_bvalid === 1'b1;
            mon_prev_rvalid = s_axi_rvalid === 1'b1;
            mon_prev_bhs = b_handshake;
            mon_prev_rhs = r_handshake;
            mon_prev_bresp = s_axi_bresp;
            mon_prev_rresp = s_axi_rresp;
            mon_prev_rdata = s_axi_rdata;
        end
    end

    // CONTROL CLOCK MONITOR
    real ctrl_last_rise = -1.0;
    real ctrl_last_fall = -1.0;
    real core_release_time = -1.0;
    int  ctrl_stretches = 0;
    int  ctrl_rises = 0;
    real phase_reference = -1.0;
    bit  phase_pending = 1'b0;

    always @(posedge ctrl_clk) begin : ctrl_clock_rise
        real gap;
        gap = $realtime - ctrl_last_rise;
        if (checks_on && ctrl_last_rise >= 0.0) begin
            if (test_mode) begin
                if (gap > 1.01 * period_ns || gap < 0.99 * period_ns)
                    fail($sformatf("ctrl_clk period %.2f ns in test mode", gap));
            end else if (gap > 2.99 * period_ns && gap < 3.01 * period_ns &&
                         core_release_time >= 0.0 && $realtime - core_release_time < 12.0 * period_ns) begin
                ctrl_stretches++;
            end else if (gap > 2.01 * period_ns || gap < 1.99 * period_ns) begin
                fail($sformatf("ctrl_clk rising edges %.2f ns apart", gap));
            end
        end
        // The phase is judged some cycles after the release, once the enable has been cleared.
        if (phase_pending && $realtime - core_rise_time > 8.0 * period_ns) begin
            phase_pending = 1'b0;
            gap = $realtime - core_rise_time;
            gap = gap - 2.0 * period_ns * $floor(gap / (2.0 * period_ns));
            if (checks_on && !test_mode && phase_reference < 0.0)
                phase_reference = gap;
            else if (checks_on && !test_mode && (gap > phase_reference + 0.01 || gap < phase_reference - 0.01))
                fail($sformatf("ctrl_clk rises %.2f ns into its period after rst_n rose, %.2f ns after an earlier core reset",
                               gap, phase_reference));
        end
        ctrl_last_rise = $realtime;
        ctrl_rises++;
    end

    always @(negedge ctrl_clk) begin : ctrl_clock_fall
        if (checks_on && ctrl_last_rise >= 0.0) begin
            if ($realtime - ctrl_last_rise > 0.51 * period_ns || $realtime - ctrl_last_rise < 0.49 * period_ns)
                fail($sformatf("ctrl_clk high for %.2f ns", $realtime - ctrl_last_rise));
        end
        ctrl_last_fall = $realtime;
    end

    // PHY SCOREBOARD STATE
    localparam int SEQ_IDLE = 0;
    localparam int SEQ_ARMED = 1;
    localparam int SEQ_ACTIVE = 2;

    int          blank_until = 0;
    int          seq_state = SEQ_IDLE;
    int          seq_armed_cycle = 0;
    bert_sequencer_model seq_model;
    int          run_wr_lat = 8;
    int          run_rd_lat = 8;
    int          run_ret_lat [0:LANES-1];
    bit          run_first_write = 1'b0;
    bit          run_first_read = 1'b0;
    int          run_slots = 0;
    int          run_first_cycle = 0;
    int          run_last_cycle = 0;
    bit          stop_requested = 1'b0;
    int          stop_deadline = 0;
    bit          run_stopped = 1'b0;
    int          collisions = 0;
    int          last_event_cycle = 0;
    int          run_writes = 0;
    int          run_reads = 0;
    bert_stream  write_stream [0:LANES-1];
    bert_stream  expect_stream [0:LANES-1];
    bit          bus_write [0:63];
    bit          bus_write_restart [0:63];
    bit          bus_read [0:63];
    bit          bus_read_restart [0:63];
    bit          compare_due [0:LANES-1][0:63];
    logic [63:0] compare_word [0:LANES-1][0:63];
    logic [63:0] captured [0:LANES-1][0:15];
    longint      model_words [0:LANES-1];
    longint      model_errors [0:LANES-1];
    int          compare_count [0:LANES-1];
    int          first_bad_word [0:LANES-1];

    // sweep tracking on phy_dq_delay
    bit          sweep_tracking = 1'b0;
    int          sweep_offset_now = 0;
    int          sweep_changes = 0;
    int          change_cycle [0:299];
    int          change_offset [0:299];

    // strobe loop
    bert_strobe_model strobe_model [0:LANES-1];
    bit          strobe_armed [0:LANES-1];
    int          strobe_sample_change [0:LANES-1];
    int          strobe_code_change [0:LANES-1];
    int          strobe_min [0:LANES-1];
    int          strobe_max [0:LANES-1];
    logic [6:0]  last_dqs_code [0:LANES-1];
    logic [7:0]  last_dqs_sample [0:LANES-1];
    int          dqs_watch_value [0:LANES-1];
    bit          dqs_watch_seen [0:LANES-1];

    function automatic void scoreboard_flush();
        seq_state = SEQ_IDLE;
        stop_requested = 1'b0;
        for (int i = 0; i < 64; i++) begin
            bus_write[i] = 1'b0;
            bus_write_restart[i] = 1'b0;
            bus_read[i] = 1'b0;
            bus_read_restart[i] = 1'b0;
            for (int k = 0; k < LANES; k++)
                compare_due[k][i] = 1'b0;
        end
        for (int k = 0; k < LANES; k++)
            strobe_armed[k] = 1'b0;
        sweep_tracking = 1'b0;
    endfunction

    function automatic void model_stats_clear(input int lane);
        model_words[lane] = 0;
        model_errors[lane] = 0;
        compare_count[lane] = 0;
        first_bad_word[lane] = -1;
    endfunction

    function automatic logic [63:0] slipped_word(input int lane, input int at_cycle);
        logic [63:0] word;
        int source;
        for (int d = 0; d < 8; d++)
            for (int j = 0; j < 8; j++) begin
                source = 8 * at_cycle + j - sh_slip[lane][d];
                word[8 * d + j] = (source < 0) ? 1'b0 : captured[lane][(source / 8) % 16][8 * d + source % 8];
            end
        return word;
    endfunction

    function automatic void schedule_slot(input int n, input logic [63:0] word);
        int bus;
        if (word[40]) begin
            bus = (n + run_wr_lat) % 64;
            bus_write[bus] = 1'b1;
            bus_write_restart[bus] = word[42] | run_first_write;
            run_first_write = 1'b0;
            run_writes++;
            if (n + run_wr_lat + 2 > last_event_cycle)
                last_event_cycle = n + run_wr_lat + 2;
        end
        if (word[41]) begin
            bus = (n + run_rd_lat) % 64;
            bus_read[bus] = 1'b1;
            bus_read_restart[bus] = word[43] | run_first_read;
            run_first_read = 1'b0;
            run_reads++;
            if (n + run_rd_lat + 18 > last_event_cycle)
                last_event_cycle = n + run_rd_lat + 18;
        end
    endfunction

    // PHY SCOREBOARD
    always @(posedge clk) begin : scoreboard
        int n;
        int slot;
        bit judge;
        logic [63:0] expected;
        logic [63:0] got;
        int errors;
        int offset_seen;
        bit offset_found;
        int code;
        int wanted;
        logic [7:0] sample;

        n = cycle;
        cycle = cycle + 1;
        judge = checks_on && n >= blank_until && !test_mode;

        for (int k = 0; k < LANES; k++)
            captured[k][n % 16] = phy_rd_data[64 * k +: 64];

        // write data and read slots on the DQ bus
        if (bus_write[n % 64]) begin
            for (int k = 0; k < LANES; k++) begin
                expected = write_stream[k].next(bus_write_restart[n % 64]);
                if (judge && (phy_wr_en[k] !== 1'b1 || phy_wr_data[64 * k +: 64] !== expected))
                    fail($sformatf("lane %0d write slot: phy_wr_en %b phy_wr_data %h, expected 1 %h",
                                   k, phy_wr_en[k], phy_wr_data[64 * k +: 64], expected));
            end
        end else if (judge) begin
            for (int k = 0; k < LANES; k++)
                if (phy_wr_en[k] !== 1'b0 || phy_wr_data[64 * k +: 64] !== 64'd0)
                    fail($sformatf("lane %0d outside write slots: phy_wr_en %b phy_wr_data %h",
                                   k, phy_wr_en[k], phy_wr_data[64 * k +: 64]));
        end
        if (bus_read[n % 64]) begin
            if (bus_write[n % 64]) begin
                collisions++;
                for (int k = 0; k < LANES; k++)
                    expected = expect_stream[k].next(bus_read_restart[n % 64]);
            end else begin
                for (int k = 0; k < LANES; k++) begin
                    compare_due[k][(n + run_ret_lat[k]) % 64] = 1'b1;
                    compare_word[k][(n + run_ret_lat[k]) % 64] = expect_stream[k].next(bus_read_restart[n % 64]);
                end
            end
        end
        bus_write[n % 64] = 1'b0;
        bus_read[n % 64] = 1'b0;

        // compares
        for (int k = 0; k < LANES; k++) begin
            if (compare_due[k][n % 64]) begin
                compare_due[k][n % 64] = 1'b0;
                got = slipped_word(k, n);
                errors = popcount64(got ^ compare_word[k][n % 64]);
                if (errors != 0 && first_bad_word[k] < 0)
                    first_bad_word[k] = compare_count[k];
                compare_count[k]++;
                if (sh_lane_ctrl[k][2]) begin
                    model_words[k]++;
                    model_errors[k] += errors;
                end
            end
        end

        // command slots
        case (seq_state)
            SEQ_IDLE: begin
                if (judge && phy_ca !== 40'd0)
                    fail($sformatf("phy_ca is %h while no run issues slots", phy_ca));
            end
            SEQ_ARMED: begin
                if (phy_ca !== 40'd0) begin
                    seq_state = SEQ_ACTIVE;
                    run_first_cycle = n;
                end else if (n - seq_armed_cycle > 400) begin
                    fail("the sequencer issued no slot after START");
                    seq_state = SEQ_IDLE;
                end
            end
            default: ;
        endcase
        if (seq_state == SEQ_ACTIVE) begin
            if (stop_requested && phy_ca === 40'd0 && !seq_model.finished) begin
                run_stopped = 1'b1;
                seq_state = SEQ_IDLE;
                run_last_cycle = n - 1;
            end else begin
                slot = seq_model.next_slot();
                if (slot < 0) begin
                    seq_state = SEQ_IDLE;
                    run_last_cycle = n - 1;
                    if (judge && phy_ca !== 40'd0)
                        fail($sformatf("phy_ca is %h after the run's last slot", phy_ca));
                end else begin
                    if (judge && phy_ca !== sh_program_run(slot))
                        fail($sformatf("slot %0d (word %0d): phy_ca is %h, expected %h",
                                       run_slots, slot, phy_ca, sh_program_run(slot)));
                    if (stop_requested && n > stop_deadline)
                        fail("a slot was issued after STOP had been written");
                    run_slots++;
                    schedule_slot(n, seq_model.words[slot]);
                end
            end
        end

        // delay codes
        if (judge) begin
            offset_found = 1'b0;
            offset_seen = 0;
            for (int k = 0; k < LANES; k++) begin
                if (n < lane_pause_until[k])
                    continue;
                for (int d = 0; d < 8; d++) begin
                    code = int'(phy_dq_delay[56 * k + 7 * d +: 7]);
                    if (code >= 1 && code <= 126) begin
                        if (!offset_found) begin
                            offset_found = 1'b1;
                            offset_seen = code - sh_base[k][d];
                        end else if (code - sh_base[k][d] != offset_seen) begin
                            fail($sformatf("lane %0d DQ %0d code %0d does not share offset %0d", k, d, code,
                                           offset_seen));
                        end
                    end
                end
            end
            if (!sweep_tracking && offset_found && offset_seen != 0)
                fail($sformatf("phy_dq_delay shows offset %0d while no sweep runs", offset_seen));
            if (sweep_tracking && offset_found && offset_seen != sweep_offset_now) begin
                if (sweep_changes < 300) begin
                    change_cycle[sweep_changes] = n;
                    change_offset[sweep_changes] = offset_seen;
                end
                sweep_changes++;
                sweep_offset_now = offset_seen;
            end
            for (int k = 0; k < LANES; k++) begin
                if (n < lane_pause_until[k])
                    continue;
                for (int d = 0; d < 8; d++) begin
                    wanted = clamp_code(sh_base[k][d] + (sweep_tracking ? sweep_offset_now : 0));
                    if (phy_dq_delay[56 * k + 7 * d +: 7] !== 7'(wanted))
                        fail($sformatf("lane %0d DQ %0d: phy_dq_delay is %0d, expected %0d", k, d,
                                       phy_dq_delay[56 * k + 7 * d +: 7], wanted));
                end
            end
        end

        // strobe loop
        for (int k = 0; k < LANES; k++) begin
            sample = phy_dqs_sample[8 * k +: 8];
            if (strobe_armed[k]) begin
                wanted = strobe_model[k].step(n, sample, sh_lane_ctrl[k][4]);
                if (judge && phy_dqs_delay[7 * k +: 7] !== 7'(wanted))
                    fail($sformatf("lane %0d: phy_dqs_delay is %0d, the strobe model has %0d", k,
                                   phy_dqs_delay[7 * k +: 7], wanted));
                if (strobe_sample_change[k] < 0 && sample != 8'h00 && sample != 8'hFF)
                    strobe_sample_change[k] = n;
                if (strobe_sample_change[k] >= 0 && strobe_code_change[k] < 0 &&
                    phy_dqs_delay[7 * k +: 7] !== last_dqs_code[k])
                    strobe_code_change[k] = n;
                if (int'(phy_dqs_delay[7 * k +: 7]) < strobe_min[k])
                    strobe_min[k] = int'(phy_dqs_delay[7 * k +: 7]);
                if (int'(phy_dqs_delay[7 * k +: 7]) > strobe_max[k])
                    strobe_max[k] = int'(phy_dqs_delay[7 * k +: 7]);
            end else if (judge && n >= lane_pause_until[k] && dqs_watch_value[k] < 0) begin
                if (phy_dqs_delay[7 * k +: 7] !== 7'(sh_dqs_code[k]))
                    fail($sformatf("lane %0d: phy_dqs_delay is %0d, expected %0d", k, phy_dqs_delay[7 * k +: 7],
                                   sh_dqs_code[k]));
            end
            if (dqs_watch_value[k] >= 0 && phy_dqs_delay[7 * k +: 7] === 7'(dqs_watch_value[k]))
                dqs_watch_seen[k] = 1'b1;
            last_dqs_code[k] = phy_dqs_delay[7 * k +: 7];
            last_dqs_sample[k] = sample;
        end

        if (checks_on && !test_mode && scan_out !== '0)
            fail($sformatf("scan_out is %h outside test mode", scan_out));
    end

    function automatic logic [39:0] sh_program_run(input int slot);
        return seq_model.words[slot][39:0];
    endfunction

    // RESETS
    int candidates = 8;
    int groups = 8;

    task automatic core_reset_begin();
        rst_n = 1'b0;
        core_fall_time = $realtime;
        blank_until = cycle + 8;
        scoreboard_flush();
        shadow_reset_core();
        for (int k = 0; k < LANES; k++) begin
            model_stats_clear(k);
            lane_pause_until[k] = 0;
        end
    endtask

    int core_rise_cycle = 0;

    task automatic core_reset_end();
        rst_n = 1'b1;
        core_rise_time = $realtime;
        core_release_time = $realtime;
        core_rise_cycle = cycle;
        phase_pending = 1'b1;
    endtask

    task automatic core_reset_pulse(input int length);
        core_reset_begin();
        wait_cycles(length);
        core_reset_end();
    endtask

    task automatic ctrl_reset_begin();
        @(negedge ctrl_clk);
        s_axi_aresetn = 1'b0;
        ctrl_fall_time = $realtime;
    endtask

    task automatic ctrl_reset_end();
        @(negedge ctrl_clk);
        s_axi_aresetn = 1'b1;
        ctrl_rise_time = $realtime;
    endtask

    task automatic ctrl_reset_pulse(input int edges);
        ctrl_reset_begin();
        repeat (edges) @(negedge ctrl_clk);
        ctrl_reset_end();
    endtask

    task automatic bench_init();
        shadow_reset_core();
        for (int k = 0; k < LANES; k++) begin
            map_mirror[k] = new();
            write_stream[k] = new();
            expect_stream[k] = new();
            strobe_model[k] = new();
            strobe_armed[k] = 1'b0;
            dqs_watch_value[k] = -1;
            dqs_watch_seen[k] = 1'b0;
            lane_pause_until[k] = 0;
            run_ret_lat[k] = 0;
            model_stats_clear(k);
            for (int i = 0; i < 512; i++)
                sh_pattern[k][i] = 64'd0;
            for (int i = 0; i < 16; i++)
                captured[k][i] = 64'd0;
        end
        for (int i = 0; i < 512; i++)
            sh_program[i] = 64'd0;
        for (int i = 0; i < 256; i++)
            sh_results[i] = 32'd0;
        seq_model = new();
        scoreboard_flush();
    endtask

    // Both resets from power-up; the control reset is held until ctrl_clk is known.
    task automatic power_up_reset();
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        wait_cycles(32);
        rst_n = 1'b1;
        core_release_time = $realtime;
        wait_cycles(24);
        s_axi_aresetn = 1'b1;
        wait_cycles(16);
        checks_on = 1'b1;
    endtask

    task automatic read_config();
        logic [31:0] value;
        int failures_before;
        failures_before = failures;
        rd_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
        rd(REG_CONFIG, value);
        candidates = int'(value[3:0]);
        groups = int'(value[12:8]);
        if (candidates < 3 || candidates > 9)
            fail($sformatf("CONFIG gives %0d candidates per lane", candidates));
        if (candidates == 0)
            candidates = 8;
        expect_value("CONFIG lanes", value, 32'(LANES << 4), 32'hF0);
        if (groups != (64 + candidates - 1) / candidates)
            fail($sformatf("CONFIG gives %0d groups for %0d candidates", groups, candidates));
        expect_value("CONFIG reserved bits", value, 32'd0, 32'hFFFFE000);
        groups = (64 + candidates - 1) / candidates;
        for (int k = 0; k < LANES; k++)
            lane_check(k, LANE_ID, 32'(k) | 32'(candidates << 4), 32'hFFFFFFFF, "LANE_ID");

        // The four-lane block's runs leave 0x0C0 unread, which the revision offset check relies on.
        if (LANES == 2)
            rd_check(REG_IDENTIFICATION, TWO_LANE_IDENTIFICATION, 32'hFFFFFFFF, "IDENTIFICATION");
        group_done("identity", failures_before);
    endtask

    // SEQUENCER
    task automatic seq_setup(input int first, input int last, input int loop_first, input int loop_last,
                             input int loop_count);
        queue_write(REG_SEQ_FIRST, 32'(first));
        queue_write(REG_SEQ_LAST, 32'(last));
        queue_write(REG_SEQ_LOOP_FIRST, 32'(loop_first));
        queue_write(REG_SEQ_LOOP_LAST, 32'(loop_last));
        queue_write(REG_SEQ_LOOP_COUNT, 32'(loop_count));
        write_batch_run();
    endtask

    task automatic seq_drain();
        while (cycle <= last_event_cycle)
            @(negedge clk);
    endtask

    function automatic bert_stream make_stream(input int lane, input bit prbs);
        bert_stream stream;
        stream = new();
        stream.prbs = prbs;
        stream.seed = sh_seed[lane];
        stream.first = sh_pat_first[lane];
        stream.last = sh_pat_last[lane];
        for (int i = 0; i < 512; i++)
            stream.pattern[i] = sh_pattern[lane][i];
        stream.restart();
        return stream;
    endfunction

    task automatic seq_arm();
        write_batch_run();
        seq_drain();
        seq_model = new();
        for (int i = 0; i < 512; i++)
            seq_model.words[i] = sh_program[i];
        seq_model.first = sh_seq_first;
        seq_model.last = sh_seq_last;
        seq_model.loop_first = sh_seq_loop_first;
        seq_model.loop_last = sh_seq_loop_last;
        seq_model.loop_count = sh_seq_loop_count;
        seq_model.start();
        for (int k = 0; k < LANES; k++) begin
            write_stream[k] = make_stream(k, sh_lane_ctrl[k][0]);
            expect_stream[k] = make_stream(k, sh_lane_ctrl[k][1]);
            run_ret_lat[k] = sh_ret_lat[k];
        end
        run_wr_lat = sh_wr_lat;
        run_rd_lat = sh_rd_lat;
        run_first_write = 1'b1;
        run_first_read = 1'b1;
        run_slots = 0;
        run_writes = 0;
        run_reads = 0;
        collisions = 0;
        run_stopped = 1'b0;
        stop_requested = 1'b0;
        seq_armed_cycle = cycle;
        seq_state = SEQ_ARMED;
    endtask

    task automatic seq_start();
        seq_arm();
        wr(REG_SEQ_CTRL, 32'h1);
    endtask

    task automatic seq_check_status(input bit running, input string what);
        logic [31:0] value;
        rd(REG_SEQ_STATUS, value);
        expect_value({what, " SEQ_STATUS.RUNNING"}, value, 32'(running), 32'h1);
        if (!running) begin
            expect_value({what, " SEQ_STATUS.DONE"}, value, 32'h2, 32'h2);
            expect_value({what, " SEQ_STATUS.REFUSED"}, value, 32'h0, 32'h4);
            expect_value({what, " SEQ_STATUS.COLLISION"}, value, (collisions > 0) ? 32'h8 : 32'h0, 32'h8);
        end
    endtask

    // Wait for the end of a finite run, then compare status and slot count.
    task automatic seq_wait_end(input int timeout, input string what);
        int waited;
        logic [31:0] value;
        int polls;
        waited = 0;
        while (seq_state != SEQ_IDLE && waited < timeout) begin
            @(negedge clk);
            waited++;
        end
        if (seq_state != SEQ_IDLE) begin
            fail($sformatf("%s: the run did not end within %0d cycles", what, timeout));
            seq_state = SEQ_IDLE;
        end
        polls = 0;
        value = 32'h1;
        while (value[0] === 1'b1 && polls < 40) begin
            rd(REG_SEQ_STATUS, value);
            polls++;
        end
        if (value[0] !== 1'b0)
            fail($sformatf("%s: SEQ_STATUS.RUNNING stays set after the run", what));
        seq_drain();
        wait_cycles(8);
        seq_check_status(1'b0, what);
        rd_check(REG_SEQ_SLOTS, 32'(run_slots), 32'hFFFFFFFF, {what, " SEQ_SLOTS"});
    endtask

    task automatic seq_stop(input string what);
        int waited;
        stop_requested = 1'b1;
        stop_deadline = 32'h7FFFFFFF;
        wr(REG_SEQ_CTRL, 32'h2);
        stop_deadline = cycle + 1;
        waited = 0;
        while (seq_state != SEQ_IDLE && waited < 20) begin
            @(negedge clk);
            waited++;
        end
        if (seq_state != SEQ_IDLE)
            fail($sformatf("%s: the run did not stop", what));
        seq_wait_end(10, what);
    endtask

    task automatic check_stats(input int lane, input string what);
        logic [31:0] expected_errors;
        expected_errors = (model_errors[lane] > 64'hFFFFFFFF) ? 32'hFFFFFFFF : model_errors[lane][31:0];
        lane_check(lane, LANE_STAT_WORDS, model_words[lane][31:0], 32'hFFFFFFFF, {what, " STAT_WORDS"});
        lane_check(lane, LANE_STAT_ERRORS, expected_errors, 32'hFFFFFFFF, {what, " STAT_ERRORS"});
    endtask

    task automatic stat_clear_all();
        seq_drain();
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_CMD, 32'h1);
            model_stats_clear(k);
        end
    endtask

    // Program words on the bench's command coding.
    function automatic logic [63:0] slot_word(input logic [3:0] command, input bit from_pointer, input bit load_pointer,
                                              input int address, input bit write_restart, input bit read_restart,
                                              input int repeat_count, input int tag);
        logic [39:0] ca;
        ca = command_bits(command, from_pointer, load_pointer, 18'(tag), 16'(address));
        return program_word(ca, command == CMD_WRITE, command == CMD_READ, write_restart, read_restart, repeat_count);
    endfunction

    // Lanes in PRBS mode, read from the fill region, one read a cycle for ever.
    task automatic setup_prbs_lanes(input logic [31:0] lane_ctrl, input int seed_base);
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_PRBS_SEED, 32'(seed_base + 32'h01234567 * (k + 1)) & 32'h7FFFFFFF);
            phy.fill_seed[k] = sh_seed[k];
            lane_wr(k, LANE_CTRL, lane_ctrl);
        end
        phy.rewind_fill();
    endtask

    task automatic set_read_latency(input int read_latency, input int ret0, input int ret1, input int ret2,
                                    input int ret3);
        int rets [0:3];
        rets[0] = ret0;
        rets[1] = ret1;
        rets[2] = ret2;
        rets[3] = ret3;
        wr(REG_SEQ_RD_LAT, 32'(read_latency));
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_RET_LAT, 32'(rets[k]));
            phy.read_latency[k] = read_latency + rets[k];
        end
    endtask

    task automatic set_write_latency(input int write_latency);
        wr(REG_SEQ_WR_LAT, 32'(write_latency));
        phy.write_latency = write_latency;
    endtask

    task automatic load_endless_reads(input int base_word, input int reads_per_loop, input int idle_per_loop);
        queue_program(base_word, slot_word(CMD_READ, 1'b0, 1'b1, int'(FILL_BASE), 1'b0, 1'b0, 0, base_word));
        queue_program(base_word + 1, slot_word(CMD_READ, 1'b1, 1'b0, 0, 1'b0, 1'b0, reads_per_loop - 1, base_word + 1));
        if (idle_per_loop > 0) begin
            queue_program(base_word + 2, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, idle_per_loop - 1, base_word + 2));
            seq_setup(base_word, base_word + 2, base_word + 1, base_word + 2, 0);
        end else begin
            seq_setup(base_word, base_word + 1, base_word + 1, base_word + 1, 0);
        end
        phy.rewind_fill();
    endtask

    // SWEEP
    int sw_first;
    int sw_last;
    int sw_dwell;
    bit sw_search;
    bert_window_model window_model [0:LANES-1][0:7];
    bert_align_model align_model [0:LANES-1][0:7];
    int late_skew [0:LANES-1][0:7];
    bit wrong_slip [0:LANES-1][0:7];

    task automatic sweep_setup(input bit search, input bit auto_copy, input int first, input int last,
                               input int group, input int dwell, input int settle, input int hold);
        queue_write(REG_SWEEP_MODE, {30'd0, auto_copy, search});
        queue_write(REG_SWEEP_FIRST, 32'(first) & 32'hFF);
        queue_write(REG_SWEEP_LAST, 32'(last) & 32'hFF);
        queue_write(REG_SWEEP_GROUP, 32'(group));
        queue_write(REG_SWEEP_DWELL, 32'(dwell));
        queue_write(REG_SWEEP_SETTLE, 32'(settle));
        queue_write(REG_SWEEP_HOLD, 32'(hold));
        write_batch_run();
        sw_first = first;
        sw_last = last;
        sw_dwell = dwell;
        sw_search = search;
    endtask

    task automatic sweep_start();
        sweep_offset_now = 0;
        sweep_changes = 0;
        sweep_tracking = 1'b1;
        wr(REG_SWEEP_CTRL, 32'h1);
    endtask

    // Poll until the sweep ends; gives the status word.
    task automatic sweep_wait(input int timeout, output logic [31:0] status);
        int start;
        start = cycle;
        status = 32'h1;
        while (status[0] === 1'b1 && cycle - start < timeout) begin
            wait_cycles(40);
            rd(REG_SWEEP_STATUS, status);
        end
        if (status[0] !== 1'b0)
            fail($sformatf("the sweep did not end within %0d cycles", timeout));
        wait_cycles(4);
        if (sweep_offset_now != 0)
            fail($sformatf("the offset is %0d after the sweep ended", sweep_offset_now));
        sweep_tracking = 1'b0;
    endtask

    // Offsets seen on phy_dq_delay against the sweep's steps; gives the cycles of one step.
    task automatic sweep_check_steps(input int dwells_done, input bit aborted, output int step_cycles);
        int expected [$];
        int previous;
        int value;
        int shortest;
        int longest;
        int steps;
        expected.delete();
        previous = 0;
        steps = sw_search ? 1 : sw_last - sw_first + 1;
        if (aborted && !sw_search && sweep_changes >= 1 && sweep_changes - 1 >= dwells_done &&
            sweep_changes - 1 <= dwells_done + 1)
            steps = sweep_changes - 1 + ((sw_first == 0) ? 1 : 0);
        for (int s = 0; s < steps; s++) begin
            value = sw_first + s;
            if (value != previous)
                expected.push_back(value);
            previous = value;
        end
        if (previous != 0)
            expected.push_back(0);
        if (sweep_changes != expected.size()) begin
            fail($sformatf("the sweep moved the offset %0d times, expected %0d", sweep_changes, expected.size()));
        end else begin
            for (int i = 0; i < expected.size(); i++)
                if (change_offset[i] != expected[i])
                    fail($sformatf("offset step %0d went to %0d, expected %0d", i, change_offset[i], expected[i]));
        end
        shortest = 32'h7FFFFFFF;
        longest = 0;
        for (int i = 1; i + 1 < sweep_changes && i < 300; i++) begin
            value = change_cycle[i] - change_cycle[i - 1];
            if (value < shortest)
                shortest = value;
            if (value > longest)
                longest = value;
        end
        step_cycles = (longest == 0) ? 0 : shortest;
        if (!aborted && longest != 0 && longest != shortest)
            fail($sformatf("sweep steps take %0d to %0d cycles with one read a cycle", shortest, longest));
    endtask

    function automatic int per_word_errors(input int lane, input int dq, input int code);
        int errors;
        errors = eye_errors(clamp_code(code), phy.eye_low[8 * lane + dq], phy.eye_high[8 * lane + dq]);
        return (errors < phy.error_floor[8 * lane + dq]) ? phy.error_floor[8 * lane + dq] : errors;
    endfunction

    // Expected results of a sweep's first steps, with a fixed number of words in every dwell.
    function automatic void sweep_predict(input int steps, input int dwell_words, input bit map_on);
        int offset;
        int code;
        int errors;
        int total_steps;
        total_steps = sw_search ? groups : (sw_last - sw_first + 1);
        if (steps < 0 || steps > total_steps)
            steps = total_steps;
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++) begin
                window_model[k][d] = new();
                align_model[k][d] = new();
            end
        for (int s = 0; s < steps; s++) begin
            offset = sw_search ? sw_first : sw_first + s;
            for (int k = 0; k < LANES; k++)
                for (int d = 0; d < 8; d++) begin
                    code = sh_base[k][d] + offset;
                    errors = dwell_words * per_word_errors(k, d, code);
                    if (wrong_slip[k][d])
                        errors = 65535;
                    if (!sw_search)
                        window_model[k][d].step(code, code >= 0 && code <= 127, dwell_words, errors, sh_threshold[k]);
                    if (map_on && code >= 0 && code <= 127)
                        map_mirror[k].add(d, code, errors);
                    if (sw_search && late_skew[k][d] / candidates == s)
                        align_model[k][d].offer(late_skew[k][d], errors);
                end
        end
    endfunction

    task automatic check_windows(input string what);
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++)
                lane_check(k, LANE_WINDOW + 16'(4 * d), window_model[k][d].result(), window_model[k][d].result_mask(),
                           $sformatf("%s WINDOW[%0d]", what, d));
    endtask

    task automatic check_alignments(input string what);
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++)
                lane_check(k, LANE_ALIGN + 16'(4 * d), align_model[k][d].result(), 32'hFFFFFFFF,
                           $sformatf("%s ALIGN[%0d]", what, d));
    endtask

    task automatic check_map_words(input int lane, input int first_index, input int count, input string what);
        for (int i = first_index; i < first_index + count; i++)
            lane_check(lane, MAP_OFFSET + 16'(4 * i), map_mirror[lane].word(i), 32'hFFFFFFFF,
                       $sformatf("%s map word %0d", what, i));
    endtask

    task automatic map_clear();
        logic [31:0] status;
        int polls;
        int start;
        wr(REG_SWEEP_CTRL, 32'h4);
        start = cycle;
        polls = 0;
        status = 32'h10;
        while (status[4] === 1'b1 && polls < 100) begin
            rd(REG_SWEEP_STATUS, status);
            polls++;
        end
        if (status[4] !== 1'b0)
            fail("the map clear does not end");
        if (cycle - start > 260 + 60)
            fail($sformatf("the map clear took about %0d cycles", cycle - start));
        for (int k = 0; k < LANES; k++)
            map_mirror[k].clear();
    endtask

    task automatic reset_eyes();
        for (int q = 0; q < 8 * LANES; q++) begin
            phy.eye_low[q] = 0;
            phy.eye_high[q] = 127;
            phy.early_beats[q] = 0;
            phy.late_beats[q] = 0;
            phy.error_floor[q] = 0;
            late_skew[q / 8][q % 8] = 0;
            wrong_slip[q / 8][q % 8] = 1'b0;
        end
    endtask

    task automatic set_bases(input int value);
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++)
                if (sh_base[k][d] != value)
                    lane_wr(k, LANE_DQ_BASE + 16'(4 * d), 32'(value));
    endtask

    task automatic set_slips(input int value);
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++)
                if (sh_slip[k][d] != value)
                    lane_wr(k, LANE_SLIP + 16'(4 * d), 32'(value));
    endtask

    // RUN: WORKLOAD
    task automatic run_workload();
        int failures_before;
        int reads;
        logic [31:0] words [0:3];
        logic [31:0] slots;
        int lowest;
        int channel;
        int start_cycle;
        failures_before = failures;
        reads = 3000;
        setup_prbs_lanes(CTRL_WR_PRBS | CTRL_EXP_PRBS | CTRL_COMPARE, 32'h0BADCAFE);
        set_read_latency(9, 0, 1, 2, 3);
        queue_program(0, slot_word(CMD_READ, 1'b0, 1'b1, int'(FILL_BASE), 1'b0, 1'b0, 0, 1));
        queue_program(1, slot_word(CMD_READ, 1'b1, 1'b0, 0, 1'b0, 1'b0, reads - 2, 2));
        seq_setup(0, 1, 0, 0, 1);
        stat_clear_all();
        start_cycle = cycle;
        seq_start();
        seq_wait_end(reads + 400, "workload");
        for (int k = 0; k < LANES; k++) begin
            check_stats(k, "workload");
            lane_rd(k, LANE_STAT_WORDS, words[k]);
            if (model_words[k] != reads)
                fail($sformatf("lane %0d compared %0d words of %0d reads", k, model_words[k], reads));
            if (model_errors[k] != 0)
                fail($sformatf("lane %0d: %0d bits differ from the PRBS fill, first at word %0d", k,
                               model_errors[k], first_bad_word[k]));
        end
        rd(REG_SEQ_SLOTS, slots);
        lowest = 32'h7FFFFFFF;
        channel = 0;
        for (int k = 0; k < LANES; k++) begin
            if (slots != 0 && 64 * int'(words[k]) / int'(slots) < lowest)
                lowest = 64 * int'(words[k]) / int'(slots);
            if (slots != 0)
                channel += 64 * int'(words[k]) / int'(slots);
        end
        if (slots == 0)
            lowest = 0;
        $display("FIGURE lane_bits_per_cycle %0d", lowest);
        $display("FIGURE channel_bits_per_cycle %0d", channel);
        $display("FIGURE cycles %0d", cycle - start_cycle);
        if (lowest < 64)
            fail($sformatf("lane throughput %0d bits a cycle", lowest));
        if (channel < 64 * LANES)
            fail($sformatf("channel throughput %0d bits a cycle", channel));
        group_done("sustained PRBS reads", failures_before);
    endtask

    // RUN: SEQUENCER
    task automatic run_sequencer();
        int failures_before;
        logic [31:0] value;
        int slots_before;

        // the lower half of the lanes write PRBS (lane 0 from the all-zero seed), the upper half play the
        // pattern SRAM
        failures_before = failures;
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_PRBS_SEED, (k == 0) ? 32'h0 : 32'h1357_9BDF + 32'(k * 977));
            lane_wr(k, LANE_PAT_FIRST, 32'(10 + k));
            lane_wr(k, LANE_PAT_LAST, 32'(13 + k));
            for (int i = 10 + k; i <= 13 + k; i++)
                pattern_load(k, i, random_word());
            lane_wr(k, LANE_CTRL, (k < LANES / 2 ? (CTRL_WR_PRBS | CTRL_EXP_PRBS) : 32'h0) | CTRL_COMPARE);
        end
        set_write_latency(11);
        set_read_latency(9, 2, 0, 5, 1);
        group_done("lane set-up", failures_before);

        // loops and repeats
        failures_before = failures;
        queue_program(20, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 2, 20));
        queue_program(21, slot_word(CMD_WRITE, 1'b0, 1'b0, 100, 1'b0, 1'b0, 0, 21));
        queue_program(22, slot_word(CMD_READ, 1'b0, 1'b0, 100, 1'b0, 1'b0, 1, 22));
        queue_program(23, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 0, 23));
        queue_program(24, slot_word(CMD_WRITE, 1'b1, 1'b1, 200, 1'b0, 1'b0, 3, 24));
        queue_program(25, slot_word(CMD_READ, 1'b0, 1'b0, 101, 1'b0, 1'b0, 2, 25));
        queue_program(26, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 4, 26));
        queue_program(27, slot_word(CMD_WRITE, 1'b0, 1'b0, 300, 1'b1, 1'b0, 0, 27));
        queue_program(28, slot_word(CMD_READ, 1'b0, 1'b0, 300, 1'b0, 1'b1, 0, 28));
        seq_setup(20, 28, 22, 25, 3);
        stat_clear_all();
        seq_start();
        seq_wait_end(400, "loop program");
        if (run_slots != 3 + 1 + 3 * (2 + 1 + 4 + 3) + 5 + 1 + 1)
            fail($sformatf("loop program gave %0d slots", run_slots));
        for (int k = 0; k < LANES; k++)
            check_stats(k, "loop program");
        group_done("loops and repeats", failures_before);

        // a second run restarts both streams
        failures_before = failures;
        stat_clear_all();
        seq_start();
        seq_wait_end(400, "second run");
        for (int k = 0; k < LANES; k++)
            check_stats(k, "second run");
        group_done("restart at START", failures_before);

        // one-word loops
        failures_before = failures;
        queue_program(40, slot_word(CMD_WRITE, 1'b1, 1'b1, 400, 1'b0, 1'b0, 0, 40));
        seq_setup(40, 40, 40, 40, 50);
        seq_start();
        seq_wait_end(300, "one-cycle loop");
        if (run_slots != 50)
            fail($sformatf("one-cycle loop gave %0d slots", run_slots));
        queue_program(41, slot_word(CMD_READ, 1'b0, 1'b0, 400, 1'b0, 1'b0, 3, 41));
        seq_setup(41, 41, 41, 41, 5);
        seq_start();
        seq_wait_end(300, "repeated one-word loop");
        if (run_slots != 20)
            fail($sformatf("repeated one-word loop gave %0d slots", run_slots));
        group_done("one-word loops", failures_before);

        // loop body as the whole program, and the top word
        failures_before = failures;
        queue_program(60, slot_word(CMD_WRITE, 1'b0, 1'b0, 60, 1'b0, 1'b0, 1, 60));
        queue_program(61, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 0, 61));
        queue_program(62, slot_word(CMD_READ, 1'b0, 1'b0, 60, 1'b0, 1'b0, 1, 62));
        seq_setup(60, 62, 60, 62, 4);
        seq_start();
        seq_wait_end(300, "whole-program loop");
        if (run_slots != 20)
            fail($sformatf("whole-program loop gave %0d slots", run_slots));
        queue_program(511, slot_word(CMD_WRITE, 1'b0, 1'b0, 511, 1'b1, 1'b0, 5, 511));
        seq_setup(511, 511, 511, 511, 1);
        seq_start();
        seq_wait_end(300, "top word");
        group_done("program bounds", failures_before);

        // endless loop, STOP, START while running, START with STOP
        failures_before = failures;
        queue_program(70, slot_word(CMD_WRITE, 1'b1, 1'b1, 700, 1'b0, 1'b0, 0, 70));
        queue_program(71, slot_word(CMD_READ, 1'b0, 1'b0, 700, 1'b0, 1'b0, 2, 71));
        queue_program(72, slot_word(CMD_WRITE, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1, 72));
        queue_program(73, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 0, 73));
        seq_setup(70, 73, 71, 72, 0);
        seq_start();
        wait_cycles(100);
        seq_check_status(1'b1, "endless loop");
        wr(REG_SEQ_CTRL, 32'h1);
        wait_cycles(60);
        rd(REG_SEQ_STATUS, value);
        expect_value("START while running: SEQ_STATUS", value, 32'h1, 32'h7);
        seq_stop("STOP of an endless loop");
        if (!run_stopped)
            fail("the endless loop ended without STOP");
        seq_start();
        wait_cycles(80);
        stop_requested = 1'b1;
        stop_deadline = 32'h7FFFFFFF;
        wr(REG_SEQ_CTRL, 32'h3);
        stop_deadline = cycle + 1;
        wait_cycles(10);
        if (seq_state != SEQ_IDLE)
            fail("START with STOP did not stop the run");
        seq_wait_end(20, "START with STOP");
        slots_before = run_slots;
        wr(REG_SEQ_CTRL, 32'h3);
        wait_cycles(60);
        rd(REG_SEQ_STATUS, value);
        expect_value("START with STOP while idle: SEQ_STATUS", value, 32'h2, 32'h7);
        rd_check(REG_SEQ_SLOTS, 32'(slots_before), 32'hFFFFFFFF, "START with STOP while idle: SEQ_SLOTS");
        group_done("START and STOP", failures_before);
    endtask

    // RUN: PATTERNS
    task automatic patterns_program(input bit gap);
        queue_program(0, slot_word(CMD_WRITE, 1'b1, 1'b1, 0, 1'b0, 1'b0, 0, 0));
        queue_program(1, slot_word(CMD_WRITE, 1'b1, 1'b0, 0, 1'b0, 1'b0, 2, 1));
        if (gap) begin
            queue_program(2, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1, 2));
            queue_program(3, slot_word(CMD_READ, 1'b1, 1'b1, 0, 1'b0, 1'b0, 0, 3));
            queue_program(4, slot_word(CMD_READ, 1'b1, 1'b0, 0, 1'b0, 1'b0, 2, 4));
            queue_program(5, slot_word(CMD_WRITE, 1'b1, 1'b0, 0, 1'b0, 1'b0, 3, 5));
            queue_program(6, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1, 6));
            queue_program(7, slot_word(CMD_READ, 1'b1, 1'b0, 0, 1'b0, 1'b0, 3, 7));
            seq_setup(0, 7, 5, 7, 12);
        end else begin
            queue_program(2, slot_word(CMD_READ, 1'b1, 1'b1, 0, 1'b0, 1'b0, 0, 2));
            queue_program(3, slot_word(CMD_READ, 1'b1, 1'b0, 0, 1'b0, 1'b0, 2, 3));
            queue_program(4, slot_word(CMD_WRITE, 1'b1, 1'b0, 0, 1'b0, 1'b0, 3, 4));
            queue_program(5, slot_word(CMD_READ, 1'b1, 1'b0, 0, 1'b0, 1'b0, 3, 5));
            seq_setup(0, 5, 4, 5, 12);
        end
    endtask

    task automatic patterns_burst_run(input string what, input logic [31:0] lane_ctrl0, input logic [31:0] lane_ctrl1,
                                      input bit exact_zero);
        int failures_before;
        failures_before = failures;
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_CTRL, (k == 0 ? lane_ctrl0 : (k == 1 ? lane_ctrl1 : lane_ctrl0)) | CTRL_COMPARE);
        stat_clear_all();
        seq_start();
        seq_wait_end(600, what);
        for (int k = 0; k < LANES; k++) begin
            check_stats(k, what);
            if (model_words[k] != 52)
                fail($sformatf("%s: lane %0d compared %0d words", what, k, model_words[k]));
            if (exact_zero && model_errors[k] != 0 && k != 2 % LANES)
                fail($sformatf("%s: lane %0d read back %0d wrong bits", what, k, model_errors[k]));
        end
        group_done(what, failures_before);
    endtask

    task automatic run_patterns();
        int failures_before;
        logic [31:0] value;

        failures_before = failures;
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_PRBS_SEED, 32'h2468ACE0 ^ 32'(k * 32'h01010101));
            lane_wr(k, LANE_PAT_FIRST, 32'd100);
            lane_wr(k, LANE_PAT_LAST, 32'd106);
            for (int i = 100; i <= 106; i++)
                pattern_load(k, i, random_word());
        end
        lane_wr(3 % LANES, LANE_SLIP + 16'(4 * 6), 32'd5);
        phy.early_beats[8 * (3 % LANES) + 6] = 5;
        group_done("pattern SRAM load", failures_before);

        // equal latencies: write and read bursts back to back on the bus
        set_write_latency(8);
        set_read_latency(8, 7, 3, 0, 5);
        patterns_program(1'b0);
        patterns_burst_run("bursts, pattern mode", 32'h0, 32'h0, 1'b1);
        set_read_latency(8, 2, 7, 6, 1);
        patterns_burst_run("bursts, PRBS mode", CTRL_WR_PRBS | CTRL_EXP_PRBS, CTRL_WR_PRBS | CTRL_EXP_PRBS, 1'b1);

        // write latency two longer: two idle slots before each read burst
        set_write_latency(10);
        set_read_latency(8, 4, 6, 7, 2);
        patterns_program(1'b1);
        patterns_burst_run("turnaround, pattern mode", 32'h0, 32'h0, 1'b1);
        set_read_latency(8, 5, 1, 3, 7);
        phy.clear_injections();
        phy.add_injection(2 % LANES, 9, 64'h8000_0000_0000_0101);
        patterns_burst_run("turnaround, PRBS mode", CTRL_WR_PRBS | CTRL_EXP_PRBS, CTRL_WR_PRBS | CTRL_EXP_PRBS, 1'b1);
        if (model_errors[2 % LANES] != 3)
            fail($sformatf("lane %0d counted %0d injected errors in the model, expected 3", 2 % LANES,
                           model_errors[2 % LANES]));
        phy.clear_injections();
        patterns_burst_run("mixed sources", CTRL_WR_PRBS, CTRL_EXP_PRBS, 1'b0);
        if (model_errors[0] == 0 || model_errors[1] == 0)
            fail("mixed sources gave no errors in the model");
        set_read_latency(8, 6, 7, 1, 3);
        patterns_burst_run("mixed sources, swapped", CTRL_EXP_PRBS, CTRL_WR_PRBS, 1'b0);

        // 256 PRBS words written once, read back in three passes
        failures_before = failures;
        set_write_latency(8);
        set_read_latency(8, 0, 1, 2, 3);
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_CTRL, CTRL_WR_PRBS | CTRL_EXP_PRBS | CTRL_COMPARE);
        queue_program(0, slot_word(CMD_WRITE, 1'b1, 1'b1, 1000, 1'b0, 1'b0, 0, 0));
        queue_program(1, slot_word(CMD_WRITE, 1'b1, 1'b0, 0, 1'b0, 1'b0, 254, 1));
        queue_program(2, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 3, 2));
        queue_program(3, slot_word(CMD_READ, 1'b1, 1'b1, 1000, 1'b0, 1'b1, 0, 3));
        queue_program(4, slot_word(CMD_READ, 1'b1, 1'b0, 0, 1'b0, 1'b0, 254, 4));
        seq_setup(0, 4, 3, 4, 3);
        phy.add_injection(1, 1100, 64'h0000_0400_0000_0001);
        stat_clear_all();
        seq_start();
        seq_wait_end(1400, "restart passes");
        for (int k = 0; k < LANES; k++) begin
            check_stats(k, "restart passes");
            if (model_words[k] != 768 || model_errors[k] != (k == 1 ? 6 : 0))
                fail($sformatf("restart passes: lane %0d model has %0d words and %0d errors", k, model_words[k],
                               model_errors[k]));
        end
        phy.clear_injections();
        group_done("RD_RESTART passes", failures_before);

        // a write slot and a read slot on one bus cycle
        failures_before = failures;
        set_write_latency(10);
        set_read_latency(8, 0, 0, 0, 0);
        queue_program(0, slot_word(CMD_READ, 1'b0, 1'b0, 60, 1'b0, 1'b0, 0, 10));
        queue_program(1, slot_word(CMD_WRITE, 1'b0, 1'b0, 50, 1'b0, 1'b0, 0, 11));
        queue_program(2, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 0, 12));
        queue_program(3, slot_word(CMD_READ, 1'b0, 1'b0, 51, 1'b0, 1'b0, 0, 13));
        queue_program(4, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 12, 14));
        queue_program(5, slot_word(CMD_READ, 1'b0, 1'b0, 50, 1'b0, 1'b1, 0, 15));
        seq_setup(0, 5, 0, 0, 1);
        stat_clear_all();
        seq_start();
        seq_wait_end(200, "collision");
        if (collisions != 1)
            fail($sformatf("the collision program met %0d collisions in the model", collisions));
        for (int k = 0; k < LANES; k++) begin
            check_stats(k, "collision");
            if (model_words[k] != 2)
                fail($sformatf("collision: lane %0d model compared %0d words", k, model_words[k]));
        end
        queue_program(3, slot_word(CMD_READ, 1'b0, 1'b0, 51, 1'b0, 1'b0, 0, 13));
        queue_program(2, slot_word(CMD_READ, 1'b0, 1'b0, 52, 1'b0, 1'b0, 0, 12));
        queue_program(1, slot_word(CMD_NOP, 1'b0, 1'b0, 0, 1'b0, 1'b0, 0, 11));
        stat_clear_all();
        seq_start();
        seq_wait_end(200, "no collision");
        rd(REG_SEQ_STATUS, value);
        expect_value("COLLISION after a clean run", value, 32'h0, 32'h8);
        group_done("write and read on one bus cycle", failures_before);
    endtask

    // RUN: CONTROL PORT
    localparam int KIND_RO = 0;
    localparam int KIND_RW = 1;
    localparam int KIND_W1 = 2;

    typedef struct {
        logic [15:0] offset;
        int          kind;
        logic [31:0] reset_value;
        logic [31:0] mask;
        string       name;
    } register_entry;

    register_entry top_registers [$];
    register_entry lane_registers [$];

    function automatic register_entry entry(input logic [15:0] offset, input int kind, input logic [31:0] reset_value,
                                            input logic [31:0] mask, input string name);
        register_entry value;
        value.offset = offset;
        value.kind = kind;
        value.reset_value = reset_value;
        value.mask = mask;
        value.name = name;
        return value;
    endfunction

    function automatic void build_register_tables();
        top_registers.delete();
        top_registers.push_back(entry(REG_ID, KIND_RO, ID_VALUE, 32'hFFFFFFFF, "ID"));
        top_registers.push_back(entry(REG_CONFIG, KIND_RO,
                                      32'(candidates) | 32'(LANES << 4) | 32'(groups << 8), 32'hFFFFFFFF, "CONFIG"));
        top_registers.push_back(entry(REG_SEQ_CTRL, KIND_W1, 0, 0, "SEQ_CTRL"));
        top_registers.push_back(entry(REG_SEQ_STATUS, KIND_RO, 0, 0, "SEQ_STATUS"));
        top_registers.push_back(entry(REG_SEQ_FIRST, KIND_RW, 0, 32'h1FF, "SEQ_FIRST"));
        top_registers.push_back(entry(REG_SEQ_LAST, KIND_RW, 0, 32'h1FF, "SEQ_LAST"));
        top_registers.push_back(entry(REG_SEQ_LOOP_FIRST, KIND_RW, 0, 32'h1FF, "SEQ_LOOP_FIRST"));
        top_registers.push_back(entry(REG_SEQ_LOOP_LAST, KIND_RW, 0, 32'h1FF, "SEQ_LOOP_LAST"));
        top_registers.push_back(entry(REG_SEQ_LOOP_COUNT, KIND_RW, 1, 32'hFFFF, "SEQ_LOOP_COUNT"));
        top_registers.push_back(entry(REG_SEQ_WR_LAT, KIND_RW, 8, 32'h1F, "SEQ_WR_LAT"));
        top_registers.push_back(entry(REG_SEQ_RD_LAT, KIND_RW, 8, 32'h1F, "SEQ_RD_LAT"));
        top_registers.push_back(entry(REG_SEQ_SLOTS, KIND_RO, 0, 0, "SEQ_SLOTS"));
        top_registers.push_back(entry(REG_SWEEP_CTRL, KIND_W1, 0, 0, "SWEEP_CTRL"));
        top_registers.push_back(entry(REG_SWEEP_STATUS, KIND_RO, 0, 0, "SWEEP_STATUS"));
        top_registers.push_back(entry(REG_SWEEP_MODE, KIND_RW, 0, 32'h3, "SWEEP_MODE"));
        top_registers.push_back(entry(REG_SWEEP_FIRST, KIND_RW, 0, 32'hFF, "SWEEP_FIRST"));
        top_registers.push_back(entry(REG_SWEEP_LAST, KIND_RW, 0, 32'hFF, "SWEEP_LAST"));
        top_registers.push_back(entry(REG_SWEEP_GROUP, KIND_RW, 0, 32'h1F, "SWEEP_GROUP"));
        top_registers.push_back(entry(REG_SWEEP_DWELL, KIND_RW, 16, 32'hFFFF, "SWEEP_DWELL"));
        top_registers.push_back(entry(REG_SWEEP_SETTLE, KIND_RW, 32, 32'hFFFF, "SWEEP_SETTLE"));
        top_registers.push_back(entry(REG_SWEEP_HOLD, KIND_RW, 64, 32'hFFFF, "SWEEP_HOLD"));
        top_registers.push_back(entry(REG_SWEEP_POSITION, KIND_RO, 0, 0, "SWEEP_POSITION"));
        top_registers.push_back(entry(REG_RESULTS_CTRL, KIND_W1, 0, 0, "RESULTS_CTRL"));
        top_registers.push_back(entry(REG_RESULTS_STATUS, KIND_RO, 0, 0, "RESULTS_STATUS"));
        top_registers.push_back(entry(REG_BIST_CTRL, KIND_W1, 0, 0, "BIST_CTRL"));
        top_registers.push_back(entry(REG_BIST_STATUS, KIND_RO, 0, 0, "BIST_STATUS"));
        top_registers.push_back(entry(REG_BIST_FAIL, KIND_RO, 0, 0, "BIST_FAIL"));
        top_registers.push_back(entry(REG_BIST_CYCLES, KIND_RO, 0, 0, "BIST_CYCLES"));
        top_registers.push_back(entry(REG_BIST_ADDR_PROG, KIND_RO, 0, 0, "BIST_ADDR_PROG"));
        top_registers.push_back(entry(REG_BIST_ADDR_RES, KIND_RO, 0, 0, "BIST_ADDR_RES"));
        top_registers.push_back(entry(REG_BIST_INJECT, KIND_RW, 0, 32'h01FF0003, "BIST_INJECT"));
        lane_registers.delete();
        lane_registers.push_back(entry(LANE_CTRL, KIND_RW, 0, 32'h1F, "LANE_CTRL"));
        lane_registers.push_back(entry(LANE_CMD, KIND_W1, 0, 0, "LANE_CMD"));
        lane_registers.push_back(entry(LANE_RET_LAT, KIND_RW, 0, 32'h7, "RET_LAT"));
        lane_registers.push_back(entry(LANE_PAT_FIRST, KIND_RW, 0, 32'h1FF, "PAT_FIRST"));
        lane_registers.push_back(entry(LANE_PAT_LAST, KIND_RW, 0, 32'h1FF, "PAT_LAST"));
        lane_registers.push_back(entry(LANE_PRBS_SEED, KIND_RW, 32'h7FFFFFFF, 32'h7FFFFFFF, "PRBS_SEED"));
        lane_registers.push_back(entry(LANE_STAT_WORDS, KIND_RO, 0, 0, "STAT_WORDS"));
        lane_registers.push_back(entry(LANE_STAT_ERRORS, KIND_RO, 0, 0, "STAT_ERRORS"));
        lane_registers.push_back(entry(LANE_WF_THRESHOLD, KIND_RW, 0, 32'hFFFF, "WF_THRESHOLD"));
        lane_registers.push_back(entry(LANE_DWELL_WORDS, KIND_RO, 0, 0, "DWELL_WORDS"));
        lane_registers.push_back(entry(LANE_DQS_CODE, KIND_RW, 64, 32'h7F, "DQS_CODE"));
        lane_registers.push_back(entry(LANE_DQS_HOLDOFF, KIND_RW, 2, 32'hF, "DQS_HOLDOFF"));
        for (int d = 0; d < 8; d++) begin
            lane_registers.push_back(entry(LANE_DQ_BASE + 16'(4 * d), KIND_RW, 64, 32'h7F, $sformatf("DQ_BASE[%0d]", d)));
            lane_registers.push_back(entry(LANE_SLIP + 16'(4 * d), KIND_RW, 0, 32'hF, $sformatf("SLIP[%0d]", d)));
            lane_registers.push_back(entry(LANE_WINDOW + 16'(4 * d), KIND_RO, 0, 0, $sformatf("WINDOW[%0d]", d)));
            lane_registers.push_back(entry(LANE_ALIGN + 16'(4 * d), KIND_RO, 0, 0, $sformatf("ALIGN[%0d]", d)));
        end
        lane_registers.push_back(entry(LANE_BIST_RESULT, KIND_RO, 0, 0, "BIST_RESULT"));
        for (int m = 0; m < 5; m++)
            lane_registers.push_back(entry(LANE_BIST_ADDR + 16'(4 * m), KIND_RO, 0, 0, $sformatf("BIST_ADDR[%0d]", m)));
        lane_registers.push_back(entry(LANE_BIST_INJECT, KIND_RW, 0, 32'h0001FF0F, "BIST_INJECT"));
    endfunction

    task automatic check_register_set(input register_entry table_entries [$], input int lane, input bit resets_only);
        logic [15:0] address;
        logic [31:0] value;
        logic [31:0] patterns [0:2];
        string name;
        foreach (table_entries[i]) begin
            address = (lane < 0) ? table_entries[i].offset : lane_address(lane, table_entries[i].offset);
            name = (lane < 0) ? table_entries[i].name : $sformatf("lane %0d %s", lane, table_entries[i].name);
            rd_check(address, table_entries[i].reset_value, 32'hFFFFFFFF, {name, " after reset"});
            if (resets_only)
                continue;
            case (table_entries[i].kind)
                KIND_RW: begin
                    patterns[0] = 32'hFFFFFFFF;
                    patterns[1] = 32'hA5A5A5A5;
                    patterns[2] = 32'h5A5A5A5A;
                    if (table_entries[i].offset == REG_SEQ_WR_LAT || table_entries[i].offset == REG_SEQ_RD_LAT) begin
                        patterns[1] = 32'hFFFFFF15;
                        patterns[2] = 32'h0000000A;
                    end
                    for (int p = 0; p < 3; p++) begin
                        wr(address, patterns[p]);
                        rd_check(address, patterns[p] & table_entries[i].mask, 32'hFFFFFFFF,
                                 $sformatf("%s after writing 0x%08h", name, patterns[p]));
                    end
                    wr(address, table_entries[i].reset_value);
                end
                KIND_RO: begin
                    wr(address, ~table_entries[i].reset_value);
                    rd_check(address, table_entries[i].reset_value, 32'hFFFFFFFF, {name, " after a write"});
                end
                default: begin
                    if (table_entries[i].offset == LANE_CMD) begin
                        wr(address, 32'h1);
                        rd_check(address, 32'h0, 32'hFFFFFFFF, {name, " after a write"});
                    end
                end
            endcase
        end
    endtask

    // Word address 0, then 1, 2, 4 and up, then the last word.
    function automatic int walk_index(input int i, input int top);
        if (i == 0)
            return 0;
        if ((1 << (i - 1)) > top)
            return top;
        return 1 << (i - 1);
    endfunction

    // Lane windows above the lane count answer DECERR and read 0, as every undecoded address does,
    // and a write there must reach no lane that is present.
    task automatic check_absent_lanes(input string what);
        logic [31:0] value;
        logic [15:0] offsets [$];
        offsets = '{LANE_ID, LANE_CTRL, LANE_PRBS_SEED, LANE_WF_THRESHOLD, LANE_DQ_BASE, LANE_BIST_RESULT,
                    LANE_BIST_ADDR, LANE_BIST_INJECT, 16'h07FC, MAP_OFFSET, MAP_OFFSET + 16'h07FC, PATTERN_OFFSET,
                    PATTERN_OFFSET + 16'h0FFC};
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_PRBS_SEED, 32'h0135_7000 + 32'(k));
            lane_wr(k, LANE_WF_THRESHOLD, 32'h0000_0700 + 32'(k));
            lane_wr(k, MAP_OFFSET, 32'h0A0A_0000 + 32'(k));
            pattern_load(k, 0, 64'h0B0B_0000_0C0C_0000 + 64'(k));
            pattern_load(k, 511, 64'h0D0D_0000_0E0E_0000 + 64'(k));
        end
        for (int k = LANES; k < 4; k++)
            foreach (offsets[i]) begin
                write_expect(lane_address(k, offsets[i]), 32'hFFFF_FFFF, 4'hF, RESP_DECERR,
                             $sformatf("%s: lane %0d offset 0x%04h", what, k, offsets[i]));
                read_expect(lane_address(k, offsets[i]), RESP_DECERR, value,
                            $sformatf("%s: lane %0d offset 0x%04h", what, k, offsets[i]));
            end
        for (int k = 0; k < LANES; k++) begin
            lane_check(k, LANE_PRBS_SEED, 32'h0135_7000 + 32'(k), 32'hFFFFFFFF, {what, ": PRBS_SEED"});
            lane_check(k, LANE_WF_THRESHOLD, 32'h0000_0700 + 32'(k), 32'hFFFFFFFF, {what, ": WF_THRESHOLD"});
            lane_check(k, LANE_CTRL, sh_lane_ctrl[k], 32'hFFFFFFFF, {what, ": LANE_CTRL"});
            lane_check(k, LANE_DQ_BASE, 32'(sh_base[k][0]), 32'hFFFFFFFF, {what, ": DQ_BASE[0]"});
            lane_check(k, LANE_BIST_INJECT, 32'h0, 32'hFFFFFFFF, {what, ": BIST_INJECT"});
            lane_check(k, MAP_OFFSET, 32'h0A0A_0000 + 32'(k), 32'hFFFFFFFF, {what, ": map word 0"});
            lane_check(k, PATTERN_OFFSET, 32'h0C0C_0000 + 32'(k), 32'hFFFFFFFF, {what, ": pattern word 0"});
            lane_check(k, PATTERN_OFFSET + 16'h0FFC, 32'h0D0D_0000, 32'hFFFFFFFF, {what, ": pattern word 511"});
            lane_wr(k, LANE_PRBS_SEED, 32'h7FFFFFFF);
            lane_wr(k, LANE_WF_THRESHOLD, 32'h0);
        end
    endtask

    // While a unit holds the lane windows, those of absent lanes still answer DECERR.
    task automatic absent_lanes_busy(input string what);
        logic [31:0] value;
        for (int k = LANES; k < 4; k++) begin
            read_expect(lane_address(k, LANE_CTRL), RESP_DECERR, value, $sformatf("lane %0d register %s", k, what));
            write_expect(lane_address(k, PATTERN_OFFSET), 32'h1, 4'hF, RESP_DECERR, $sformatf("lane %0d pattern SRAM %s", k, what));
        end
    endtask

    task automatic run_ctrlport();
        int failures_before;
        logic [31:0] value;
        logic [1:0] response;
        logic [1:0] write_response;
        logic [31:0] read_data;
        logic [1:0] read_response;
        bit abandoned;
        logic [15:0] holes [$];
        logic [15:0] undecoded [$];

        // reset values and access types
        failures_before = failures;
        build_register_tables();
        check_register_set(top_registers, -1, 1'b0);
        check_register_set(lane_registers, 0, 1'b0);
        for (int k = 1; k < LANES; k++)
            check_register_set(lane_registers, k, 1'b1);
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_PRBS_SEED, 32'h11111111 * (k + 1));
        for (int k = 0; k < LANES; k++)
            lane_check(k, LANE_PRBS_SEED, (32'h11111111 * (k + 1)) & 32'h7FFFFFFF, 32'hFFFFFFFF, "seed per lane");
        group_done("register reset and access", failures_before);

        // offsets without a register, and undecoded addresses
        failures_before = failures;
        holes = '{16'h0008, 16'h000C, 16'h0038, 16'h003C, 16'h0068, 16'h006C, 16'h0078, 16'h007C, 16'h0080,
                  16'h009C, 16'h00BC, 16'h0200, 16'h03FC};
        foreach (holes[i]) begin
            wr(holes[i], 32'hFFFFFFFF);
            rd_check(holes[i], 32'h0, 32'hFFFFFFFF, $sformatf("empty top offset 0x%04h", holes[i]));
        end
        holes = '{16'h000C, 16'h0038, 16'h003C, 16'h00DC, 16'h0100, 16'h0400, 16'h07FC};
        foreach (holes[i]) begin
            wr(lane_address(2 % LANES, holes[i]), 32'hFFFFFFFF);
            rd_check(lane_address(2 % LANES, holes[i]), 32'h0, 32'hFFFFFFFF, $sformatf("empty lane offset 0x%04h", holes[i]));
        end
        undecoded = '{16'h0400, 16'h07FC, 16'h0C00, 16'h0FFC, 16'h2000, 16'h4444, 16'h7FFC};
        foreach (undecoded[i]) begin
            write_expect(undecoded[i], 32'h12345678, 4'hF, RESP_DECERR, $sformatf("undecoded 0x%04h", undecoded[i]));
            read_expect(undecoded[i], RESP_DECERR, value, $sformatf("undecoded 0x%04h", undecoded[i]));
        end
        rd_check(16'h0001, ID_VALUE, 32'hFFFFFFFF, "ID at byte 1");
        rd_check(16'h0003, ID_VALUE, 32'hFFFFFFFF, "ID at byte 3");
        wr(REG_SEQ_FIRST | 16'h2, 32'h155);
        rd_check(REG_SEQ_FIRST, 32'h155, 32'hFFFFFFFF, "SEQ_FIRST written at byte 2");
        group_done("holes and DECERR", failures_before);

        if (LANES < 4) begin
            failures_before = failures;
            check_absent_lanes("absent lane");
            group_done("absent lanes", failures_before);
        end

        // partial strobes
        failures_before = failures;
        wr(REG_SEQ_LOOP_COUNT, 32'h1234);
        program_load(5, 64'h1111_2222_3333_4444);
        pattern_load(1, 9, 64'h5555_6666_7777_8888);
        for (int s = 0; s < 15; s++) begin
            if (s == 0 || s == 1 || s == 3 || s == 7 || s == 8 || s == 12 || s == 14) begin
                write_expect(REG_SEQ_LOOP_COUNT, 32'h0000ABCD, 4'(s), RESP_SLVERR, $sformatf("strobe %h", s));
                write_expect(PROGRAM_BASE + 16'(8 * 5), 32'hDEADBEEF, 4'(s), RESP_SLVERR, $sformatf("strobe %h", s));
                write_expect(lane_address(1, PATTERN_OFFSET + 16'(8 * 9 + 4)), 32'hDEADBEEF, 4'(s), RESP_SLVERR,
                             $sformatf("strobe %h", s));
                write_expect(lane_address(3 % LANES, LANE_WF_THRESHOLD), 32'h0000FFFF, 4'(s), RESP_SLVERR,
                             $sformatf("strobe %h", s));
            end
        end
        write_expect(16'h4444, 32'h1, 4'h3, RESP_SLVERR, "partial strobe at an undecoded address");
        write_expect(RESULTS_BASE + 16'h20, 32'h1, 4'h1, RESP_SLVERR, "partial strobe to the results SRAM");
        write_expect(lane_address(0, MAP_OFFSET + 16'h20), 32'h1, 4'h7, RESP_SLVERR, "partial strobe to the map");
        rd_check(REG_SEQ_LOOP_COUNT, 32'h1234, 32'hFFFFFFFF, "SEQ_LOOP_COUNT after partial writes");
        rd_check(PROGRAM_BASE + 16'(8 * 5), 32'h3333_4444, 32'hFFFFFFFF, "program word 5 after partial writes");
        rd_check(lane_address(1, PATTERN_OFFSET + 16'(8 * 9 + 4)), 32'h5555_6666, 32'hFFFFFFFF,
                 "pattern word 9 after partial writes");
        lane_check(3 % LANES, LANE_WF_THRESHOLD, 32'h0, 32'hFFFFFFFF, "WF_THRESHOLD after partial writes");
        group_done("partial strobes", failures_before);

        // halves of 64-bit words, and the results SRAM
        failures_before = failures;
        wr(PROGRAM_BASE + 16'(8 * 5), 32'hCAFEF00D);
        rd_check(PROGRAM_BASE + 16'(8 * 5 + 4), 32'h1111_2222, 32'hFFFFFFFF, "program high half kept");
        rd_check(PROGRAM_BASE + 16'(8 * 5), 32'hCAFEF00D, 32'hFFFFFFFF, "program low half written");
        lane_wr(1, PATTERN_OFFSET + 16'(8 * 9 + 4), 32'h0BADF00D);
        lane_check(1, PATTERN_OFFSET + 16'(8 * 9), 32'h7777_8888, 32'hFFFFFFFF, "pattern low half kept");
        lane_check(1, PATTERN_OFFSET + 16'(8 * 9 + 4), 32'h0BADF00D, 32'hFFFFFFFF, "pattern high half written");
        program_load(511, 64'hFEDC_BA98_7654_3210);
        rd_check(PROGRAM_BASE + 16'hFFC, 32'hFEDC_BA98, 32'hFFFFFFFF, "program word 511 high half");
        pattern_load(2 % LANES, 511, 64'h0123_4567_89AB_CDEF);
        lane_check(2 % LANES, PATTERN_OFFSET + 16'hFF8, 32'h89AB_CDEF, 32'hFFFFFFFF, "pattern word 511 low half");
        for (int i = 0; i < 256; i += 85) begin
            wr(RESULTS_BASE + 16'(4 * i), 32'h9000_0000 + 32'(i));
            rd_check(RESULTS_BASE + 16'(4 * i), 32'h9000_0000 + 32'(i), 32'hFFFFFFFF, "results word");
        end
        group_done("SRAM words", failures_before);

        // walking word addresses in every SRAM, written first and read back after
        failures_before = failures;
        for (int i = 0; i <= 10; i++) begin
            queue_program(walk_index(i, 511), {32'h2000_0000 + 32'(i), 32'h1000_0000 + 32'(i)});
            if (i < 10)
                queue_write(RESULTS_BASE + 16'(4 * walk_index(i, 255)), 32'h3000_0000 + 32'(i));
            for (int k = 0; k < LANES; k++) begin
                queue_write(lane_address(k, PATTERN_OFFSET + 16'(8 * walk_index(i, 511))), 32'h4000_0000 + 32'(16 * k + i));
                queue_write(lane_address(k, PATTERN_OFFSET + 16'(8 * walk_index(i, 511) + 4)),
                            32'h5000_0000 + 32'(16 * k + i));
            end
        end
        write_batch_run();
        for (int i = 0; i <= 10; i++) begin
            rd_check(PROGRAM_BASE + 16'(8 * walk_index(i, 511)), 32'h1000_0000 + 32'(i), 32'hFFFFFFFF,
                     $sformatf("program word %0d", walk_index(i, 511)));
            rd_check(PROGRAM_BASE + 16'(8 * walk_index(i, 511) + 4), 32'h2000_0000 + 32'(i), 32'hFFFFFFFF,
                     $sformatf("program word %0d", walk_index(i, 511)));
            if (i < 10)
                rd_check(RESULTS_BASE + 16'(4 * walk_index(i, 255)), 32'h3000_0000 + 32'(i), 32'hFFFFFFFF,
                         $sformatf("results word %0d", walk_index(i, 255)));
            for (int k = 0; k < LANES; k++) begin
                lane_check(k, PATTERN_OFFSET + 16'(8 * walk_index(i, 511)), 32'h4000_0000 + 32'(16 * k + i),
                           32'hFFFFFFFF, $sformatf("pattern word %0d", walk_index(i, 511)));
                lane_check(k, PATTERN_OFFSET + 16'(8 * walk_index(i, 511) + 4), 32'h5000_0000 + 32'(16 * k + i),
                           32'hFFFFFFFF, $sformatf("pattern word %0d", walk_index(i, 511)));
            end
        end
        for (int k = 1; k < LANES; k++)
            foreach (lane_registers[i])
                if (lane_registers[i].kind == KIND_RW) begin
                    lane_wr(k, lane_registers[i].offset, 32'hA5A5A5A5 ^ 32'(k * 32'h01010101));
                    lane_check(k, lane_registers[i].offset, (32'hA5A5A5A5 ^ 32'(k * 32'h01010101)) & lane_registers[i].mask,
                               32'hFFFFFFFF, lane_registers[i].name);
                    lane_wr(k, lane_registers[i].offset, lane_registers[i].reset_value);
                end
        group_done("SRAM address decode, lane registers", failures_before);

        // a write and a read in one cycle, and a held write response
        failures_before = failures;
        @(negedge ctrl_clk);
        m_awaddr = REG_SWEEP_HOLD;
        m_wdata = 32'h0000_1234;
        m_wstrb = 4'hF;
        aw_wait = 0;
        w_wait = 0;
        b_wait = 12;
        aw_sent = 1'b0;
        w_sent = 1'b0;
        write_finished = 1'b0;
        write_abandoned = 1'b0;
        write_present_ctrl = -1;
        m_araddr = REG_SWEEP_HOLD;
        ar_wait = 0;
        r_wait = 0;
        ar_sent = 1'b0;
        read_finished = 1'b0;
        read_abandoned = 1'b0;
        read_present_ctrl = -1;
        write_busy = 1'b1;
        read_busy = 1'b1;
        finish_write(write_response, abandoned);
        finish_read(read_data, read_response, abandoned);
        if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
            fail("write and read in one cycle did not both answer OKAY");
        else
            shadow_write(REG_SWEEP_HOLD, 32'h1234);
        expect_value("read after a write in the same cycle", read_data, 32'h1234, 32'hFFFFFFFF);
        if (!(write_accept_ctrl < read_accept_ctrl))
            fail("the read was accepted before the write");
        if (read_accept_ctrl <= write_done_ctrl)
            fail("the read was accepted before the write response was taken");
        wr(REG_SWEEP_HOLD, 32'd64);
        group_done("write before read", failures_before);

        // random handshake delays
        failures_before = failures;
        delay_max = 4;
        for (int i = 0; i < 24; i++) begin
            wr(REG_SWEEP_SETTLE, 32'(i * 37));
            rd_check(REG_SWEEP_SETTLE, 32'(i * 37), 32'hFFFFFFFF, "SWEEP_SETTLE with handshake delays");
        end
        for (int i = 0; i < 6; i++)
            lane_check(i % LANES, LANE_ID, 32'(i % LANES) | 32'(candidates << 4), 32'hFFFFFFFF, "LANE_ID with delays");
        delay_max = 0;
        wr(REG_SWEEP_SETTLE, 32'd32);
        group_done("handshake delays", failures_before);

        // SRAM-backed windows while their owner runs
        failures_before = failures;
        setup_prbs_lanes(CTRL_EXP_PRBS, 32'h5EED);
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_PAT_LAST, 32'd3);
        load_endless_reads(100, 3, 1);
        seq_start();
        wait_cycles(40);
        read_expect(PROGRAM_BASE + 16'(8 * 5), RESP_SLVERR, value, "program SRAM during a run");
        write_expect(PROGRAM_BASE + 16'(8 * 5), 32'h0, 4'hF, RESP_SLVERR, "program SRAM during a run");
        read_expect(lane_address(1, PATTERN_OFFSET + 16'(8 * 9)), RESP_SLVERR, value, "pattern SRAM during a run");
        write_expect(lane_address(1, PATTERN_OFFSET + 16'(8 * 9)), 32'h0, 4'hF, RESP_SLVERR, "pattern SRAM during a run");
        map_clear();
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, MAP_OFFSET + 16'(4 * 7), 32'h0007_0007 * (k + 1));
            lane_check(k, MAP_OFFSET + 16'(4 * 7), 32'h0007_0007 * (k + 1), 32'hFFFFFFFF, "map word with the sequencer on");
        end
        wr(REG_SWEEP_CTRL, 32'h4);
        read_expect(lane_address(2 % LANES, MAP_OFFSET + 16'(4 * 7)), RESP_SLVERR, value, "map during the map clear");
        write_expect(lane_address(2 % LANES, MAP_OFFSET + 16'(4 * 7)), 32'h5, 4'hF, RESP_SLVERR, "map during the map clear");
        wait_cycles(300);
        for (int k = 0; k < LANES; k++)
            map_mirror[k].clear();
        lane_check(2 % LANES, MAP_OFFSET + 16'(4 * 7), 32'h0, 32'hFFFFFFFF, "map word after the map clear");
        sweep_setup(1'b0, 1'b0, -2, 2, 0, 4, 4, 20);
        sweep_start();
        read_expect(lane_address(0, MAP_OFFSET + 16'(4 * 7)), RESP_SLVERR, value, "map during a sweep");
        write_expect(lane_address(0, MAP_OFFSET + 16'(4 * 7)), 32'h5, 4'hF, RESP_SLVERR, "map during a sweep");
        sweep_wait(2000, value);
        expect_value("SWEEP_STATUS after the sweep", value, 32'h2, 32'h1F);
        lane_check(0, MAP_OFFSET + 16'(4 * 7), 32'h0, 32'hFFFFFFFF, "map word after a sweep without MAP");
        wr(REG_RESULTS_CTRL, 32'h1);
        absent_lanes_busy("during the copy");
        read_expect(RESULTS_BASE, RESP_SLVERR, value, "results SRAM during the copy");
        read_expect(lane_address(3 % LANES, LANE_CTRL), RESP_SLVERR, value, "lane register during the copy");
        write_expect(lane_address(3 % LANES, LANE_WF_THRESHOLD), 32'h77, 4'hF, RESP_SLVERR, "lane register during the copy");
        write_expect(RESULTS_BASE + 16'h10, 32'h77, 4'hF, RESP_SLVERR, "results SRAM during the copy");
        rd(REG_RESULTS_STATUS, value);
        if (value[0] !== 1'b1)
            fail("RESULTS_STATUS.BUSY is not set during the copy");
        wait_cycles(600);
        rd_check(REG_RESULTS_STATUS, 32'h2, 32'h7, "RESULTS_STATUS after the copy");
        lane_check(3 % LANES, LANE_WF_THRESHOLD, 32'h0, 32'hFFFFFFFF, "WF_THRESHOLD after a write during the copy");
        seq_stop("busy windows");

        // the pattern SRAM stays busy until the last slots have passed the lanes
        all_lanes_wr(LANE_CTRL, CTRL_WR_PRBS | CTRL_EXP_PRBS);
        set_write_latency(31);
        set_read_latency(31, 7, 7, 7, 7);
        queue_program(100, slot_word(CMD_WRITE, 1'b0, 1'b0, 5, 1'b0, 1'b0, 0, 100));
        queue_program(101, slot_word(CMD_READ, 1'b0, 1'b0, 5, 1'b0, 1'b0, 0, 101));
        seq_setup(100, 101, 100, 101, 0);
        seq_start();
        wait_cycles(60);
        stop_requested = 1'b1;
        stop_deadline = 32'h7FFFFFFF;
        wr(REG_SEQ_CTRL, 32'h2);
        stop_deadline = cycle + 1;
        read_any(lane_address(2 % LANES, PATTERN_OFFSET + 16'(8 * 9)), value, response);
        rd(REG_SEQ_STATUS, value);
        $display("pattern SRAM access right after STOP answered %b, RUNNING then %b", response, value[0]);
        if (response === RESP_OKAY && value[0] === 1'b1)
            fail("the pattern SRAM answered OKAY while SEQ_STATUS.RUNNING was still set");
        if (response !== RESP_OKAY && response !== RESP_SLVERR)
            fail($sformatf("pattern SRAM after STOP answered %b", response));
        seq_wait_end(100, "STOP with latencies of 31");
        set_write_latency(8);
        set_read_latency(8, 0, 0, 0, 0);
        rd_check(PROGRAM_BASE + 16'(8 * 5), 32'hCAFEF00D, 32'hFFFFFFFF, "program word after a refused write");
        lane_check(1, PATTERN_OFFSET + 16'(8 * 9), 32'h7777_8888, 32'hFFFFFFFF, "pattern word after a refused write");
        group_done("busy SRAM windows", failures_before);
    endtask

    // RUN: ERROR MAP
    task automatic run_map();
        int failures_before;
        logic [1:0] response;
        logic [31:0] value;
        int indices [0:7];
        int step_cycles;
        int errors_at_64;

        // clear, write and read back
        failures_before = failures;
        map_clear();
        indices = '{0, 127, 128, 255, 256, 383, 384, 511};
        for (int k = 0; k < LANES; k++)
            for (int i = 0; i < 8; i++)
                lane_wr(k, MAP_OFFSET + 16'(4 * indices[i]), {16'(k * 4096 + i * 16 + 1), 16'(k * 4096 + i * 16 + 2)});
        for (int k = 0; k < LANES; k++) begin
            check_map_words(k, 0, 2, "direct access");
            for (int i = 1; i < 8; i++)
                check_map_words(k, indices[i], 1, "direct access");
        end
        for (int i = 0; i <= 10; i++)
            for (int k = 0; k < LANES; k++)
                queue_write(lane_address(k, MAP_OFFSET + 16'(4 * walk_index(i, 511))),
                            {16'(k * 4096 + i + 256), 16'(k * 4096 + i + 512)});
        write_batch_run();
        for (int i = 0; i <= 10; i++)
            for (int k = 0; k < LANES; k++)
                check_map_words(k, walk_index(i, 511), 1, "walking address");
        map_clear();
        for (int k = 0; k < LANES; k++)
            for (int i = 0; i < 8; i++)
                check_map_words(k, indices[i], 1, "after MAP_CLEAR");
        group_done("map access and clear", failures_before);

        // back-to-back dwells of two reads on one map word
        failures_before = failures;
        reset_eyes();
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++)
                phy.eye_low[8 * k + d] = 64 + (d + k) % 8;
        setup_prbs_lanes(CTRL_EXP_PRBS | CTRL_COMPARE | CTRL_MAP, 32'h3C3C3C3C);
        set_read_latency(8, 1, 0, 3, 2);
        load_endless_reads(0, 64, 0);
        errors_at_64 = groups * 2 * 3;
        lane_wr(0, MAP_OFFSET + 16'(4 * (3 * 128 + 64)), {16'hFFF0, 16'(65535 - errors_at_64)});
        lane_wr(1, MAP_OFFSET + 16'(4 * (2 * 128 + 64)), {16'h1234, 16'(65535 - errors_at_64 - 1)});
        lane_wr(2 % LANES, MAP_OFFSET + 16'(4 * 64), 32'hFFFF_FFFF);
        seq_start();
        sweep_setup(1'b1, 1'b0, 0, 0, 0, 2, 0, 0);
        sweep_start();
        sweep_wait(4000, value);
        expect_value("SWEEP_STATUS after the search", value, 32'h2, 32'h7);
        sweep_predict(-1, 2, 1'b1);
        for (int k = 0; k < LANES; k++)
            for (int q = 0; q < 4; q++)
                check_map_words(k, 128 * q + 63, 3, "back-to-back dwells");
        for (int k = 0; k < LANES; k++)
            lane_check(k, LANE_DWELL_WORDS, 32'd2, 32'hFFFF, "DWELL_WORDS");
        rd_check(REG_SWEEP_POSITION, 32'(groups << 16), 32'hFFFF00FF, "SWEEP_POSITION after the search");

        // a dwell below 2 acts as 2
        sweep_setup(1'b1, 1'b0, 0, 0, 0, 1, 0, 16);
        sweep_start();
        sweep_wait(4000, value);
        sweep_predict(-1, 2, 1'b1);
        for (int k = 0; k < LANES; k++) begin
            lane_check(k, LANE_DWELL_WORDS, 32'd2, 32'hFFFF, "DWELL_WORDS with SWEEP_DWELL 1");
            check_map_words(k, 128 * k + 64, 1, "dwells of SWEEP_DWELL 1");
        end

        // map writes offered all through short searches: the first one let in can meet dwell
        // updates still in flight, and must wait for them
        for (int i = 0; i < 6; i++) begin
            sweep_setup(1'b1, 1'b0, 0, 0, 0, 2 + i, 0, 0);
            sweep_start();
            response = RESP_SLVERR;
            for (int attempt = 0; attempt < 200 && response === RESP_SLVERR; attempt++)
                write_any(lane_address(i % LANES, MAP_OFFSET + 16'(4 * (128 * (i % 4) + 4 + 16 * (i / 4)))),
                          32'h0ACE_0000 + 32'(i), response);
            if (response !== RESP_OKAY)
                fail($sformatf("map write after a search answered %b", response));
            lane_check(i % LANES, MAP_OFFSET + 16'(4 * (128 * (i % 4) + 4 + 16 * (i / 4))), 32'h0ACE_0000 + 32'(i),
                       32'hFFFFFFFF, "map word written as a search ended");
            lane_check(i % LANES, MAP_OFFSET + 16'(4 * (128 * (i % 4) + 16 * (i / 4))), 32'h0, 32'hFFFFFFFF,
                       "map word beside one written as a search ended");
            rd(REG_SWEEP_STATUS, value);
            expect_value("SWEEP_STATUS after a short search", value, 32'h2, 32'h7);
        end
        seq_stop("back-to-back dwells");
        group_done("back-to-back dwells, saturation", failures_before);

        // base codes far apart: ends of the range
        failures_before = failures;
        map_clear();
        reset_eyes();
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_DQ_BASE, 32'd10);
            lane_wr(k, LANE_DQ_BASE + 4, 32'd120);
            phy.eye_low[8 * k] = 5;
            phy.eye_high[8 * k] = 12;
            phy.eye_low[8 * k + 1] = 110;
            phy.eye_high[8 * k + 1] = 122;
            for (int d = 2; d < 8; d++) begin
                phy.eye_low[8 * k + d] = 40 + d + k;
                phy.eye_high[8 * k + d] = 90 - d;
            end
        end
        lane_wr(1, LANE_WF_THRESHOLD, 32'd4);
        set_read_latency(8, 5, 6, 7, 4);
        load_endless_reads(0, 64, 0);
        seq_start();
        sweep_setup(1'b0, 1'b0, -20, 15, 0, 4, 16, 24);
        sweep_start();
        read_expect(lane_address(1, MAP_OFFSET + 16'(4 * 64)), RESP_SLVERR, value, "map read during a sweep");
        write_expect(lane_address(2 % LANES, MAP_OFFSET + 16'(4 * 65)), 32'h1, 4'hF, RESP_SLVERR, "map write during a sweep");
        wr(REG_SWEEP_CTRL, 32'h4);
        rd_check(REG_SWEEP_STATUS, 32'h9, 32'h1F, "SWEEP_STATUS after MAP_CLEAR during a sweep");
        sweep_wait(8000, value);
        expect_value("SWEEP_STATUS after the sweep", value, 32'h2, 32'h7);
        sweep_check_steps(36, 1'b0, step_cycles);
        rd_check(REG_SWEEP_POSITION, 32'(36 << 16), 32'hFFFF00FF, "SWEEP_POSITION after the sweep");
        seq_stop("base codes far apart");
        sweep_predict(-1, 4, 1'b1);
        check_windows("codes far apart");
        for (int k = 0; k < LANES; k++) begin
            check_map_words(k, 0, 3, "bottom of the range");
            check_map_words(k, 24, 3, "DQ 0 end of sweep");
            check_map_words(k, 128 + 98, 4, "DQ 1 start of sweep");
            check_map_words(k, 128 + 125, 3, "top of the range");
        end

        // every counter of lane 0, and the lower eye edges of the other lanes, so that an update
        // sent to another tap or DQ is seen
        check_map_words(0, 0, 512, "whole map after the sweep");
        for (int k = 1; k < LANES; k++)
            for (int q = 0; q < 4; q++)
                check_map_words(k, 128 * q + 40, 8, "lower eye edges");
        group_done("out-of-range DQs", failures_before);

        // one dwell long enough to saturate the dwell count
        failures_before = failures;
        map_clear();
        reset_eyes();
        set_bases(64);
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++)
                phy.eye_low[8 * k + d] = 65 + d;
        lane_wr(1, LANE_WF_THRESHOLD, 32'd8300);
        lane_wr(2 % LANES, LANE_WF_THRESHOLD, 32'd30000);
        lane_wr(3 % LANES, LANE_WF_THRESHOLD, 32'd60000);
        set_read_latency(8, 4, 5, 6, 7);
        load_endless_reads(0, 64, 0);
        seq_start();
        sweep_setup(1'b0, 1'b0, 0, 0, 0, 8300, 16, 20);
        sweep_start();
        sweep_wait(12000, value);
        expect_value("SWEEP_STATUS after a long dwell", value, 32'h2, 32'h7);
        seq_stop("long dwell");
        sweep_predict(-1, 8300, 1'b1);
        check_windows("long dwell");
        for (int k = 0; k < LANES; k++) begin
            lane_check(k, LANE_DWELL_WORDS, 32'd8300, 32'hFFFF, "DWELL_WORDS after a long dwell");
            for (int q = 0; q < 4; q++)
                check_map_words(k, 128 * q + 64, 1, "long dwell");
        end
        group_done("long dwell", failures_before);

        // refused and combined requests
        failures_before = failures;
        wr(REG_SWEEP_CTRL, 32'h1);
        rd_check(REG_SWEEP_STATUS, 32'h8, 32'h19, "sweep START with the sequencer idle");
        load_endless_reads(0, 64, 0);
        seq_start();
        wr(REG_SWEEP_CTRL, 32'h5);
        rd(REG_SWEEP_STATUS, value);
        expect_value("MAP_CLEAR with START: sweep", value, 32'h8, 32'h9);
        wait_cycles(300);
        for (int k = 0; k < LANES; k++)
            map_mirror[k].clear();
        check_map_words(3 % LANES, 125, 3, "map after MAP_CLEAR with START");
        wr(REG_SWEEP_CTRL, 32'h3);
        rd_check(REG_SWEEP_STATUS, 32'h0, 32'h1, "START with STOP: sweep");
        sweep_setup(1'b0, 1'b0, -3, 3, 0, 4, 8, 16);
        sweep_start();
        rd_check(REG_SWEEP_STATUS, 32'h1, 32'h1F, "sweep running after a refused START");
        sweep_wait(3000, value);
        expect_value("SWEEP_STATUS after the sweep", value, 32'h2, 32'hF);
        seq_stop("refused requests");
        group_done("refused sweep requests", failures_before);
        set_bases(64);
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_WF_THRESHOLD, 32'd0);
    endtask

    // RUN: TRAINING
    // Beats per word that differ between a constant captured byte, late by some beats,
    // and a constant expected byte taken at alignment a.
    function automatic int constant_mismatches(input logic [7:0] data, input logic [7:0] expected, input int late,
                                               input int alignment);
        int count;
        count = 0;
        for (int j = 0; j < 8; j++)
            if (data[((j - late) % 8 + 8) % 8] != expected[((j - alignment) % 8 + 8) % 8])
                count++;
        return count;
    endfunction

    // The copy leaves the results words of absent lanes as the control port wrote them.
    task automatic check_absent_results(input string what);
        for (int i = 16 * LANES; i < 64; i++)
            rd_check(RESULTS_BASE + 16'(4 * i), 32'h5A00_0000 + 32'(i), 32'hFFFFFFFF,
                     $sformatf("%s: results word %0d of an absent lane", what, i));
    endtask

    logic [7:0] tie_bytes [0:7] = '{8'h00, 8'h4B, 8'h55, 8'h33, 8'h0F, 8'h01, 8'hFE, 8'h96};
    logic [7:0] pattern_bytes [0:LANES-1][0:7];
    logic [7:0] data_bytes [0:LANES-1][0:7];

    task automatic run_training();
        int failures_before;
        logic [63:0] word;
        logic [31:0] value;
        int first_steps;
        int second_steps;
        int dwells;
        int polls;
        int thresholds [0:3];

        // delay sweep with the eye model, AUTO_COPY
        failures_before = failures;
        reset_eyes();
        map_clear();
        for (int k = 0; k < LANES; k++) begin
            for (int d = 0; d < 8; d++) begin
                lane_wr(k, LANE_DQ_BASE + 16'(4 * d), 32'(60 + 2 * d - k));
                phy.eye_low[8 * k + d] = 30 + 3 * d + 2 * k;
                phy.eye_high[8 * k + d] = 85 + d - 3 * k;
            end
        end
        for (int d = 0; d < 8; d++) begin
            lane_wr(1, LANE_SLIP + 16'(4 * d), 32'(d));
            phy.early_beats[8 + d] = d;
        end
        lane_wr(2 % LANES, LANE_SLIP + 16'(4 * 5), 32'd12);
        phy.early_beats[8 * (2 % LANES) + 5] = 12;
        phy.early_beats[2] = 3;
        wrong_slip[0][2] = 1'b1;

        // Lane 0 keeps threshold 0, because the model counts its DQ 2 with the wrong slip as failing
        // every tap, which holds only at that threshold.
        thresholds = '{0, 8, 24, 65535};
        for (int k = 1; k < LANES; k++)
            lane_wr(k, LANE_WF_THRESHOLD, 32'(thresholds[k]));
        setup_prbs_lanes(CTRL_EXP_PRBS | CTRL_COMPARE | CTRL_MAP, 32'h600DF00D);
        set_read_latency(8, 6, 7, 4, 5);
        for (int i = 0; i <= 64; i++)
            wr(RESULTS_BASE + 16'(4 * i), 32'h5A00_0000 + 32'(i));
        load_endless_reads(0, 64, 0);
        seq_start();
        sweep_setup(1'b0, 1'b1, -40, 32, 3, 8, 12, 20);
        sweep_start();
        wait_cycles(300);
        rd(REG_SWEEP_POSITION, value);
        expect_value("SWEEP_POSITION group during a delay sweep", value, 32'h300, 32'h1F00);
        sweep_wait(10000, value);
        expect_value("SWEEP_STATUS after the delay sweep", value, 32'h2, 32'h7);
        sweep_check_steps(73, 1'b0, first_steps);
        rd_check(REG_SWEEP_POSITION, 32'(73 << 16), 32'hFFFF00FF, "SWEEP_POSITION after the delay sweep");
        polls = 0;
        value = 32'h1;
        while (value[1] !== 1'b1 && polls < 50) begin
            rd(REG_RESULTS_STATUS, value);
            polls++;
        end
        expect_value("RESULTS_STATUS after AUTO_COPY", value, 32'h2, 32'h7);
        sweep_predict(-1, 8, 1'b1);
        check_windows("delay sweep");
        for (int k = 0; k < LANES; k++) begin
            lane_check(k, LANE_DWELL_WORDS, 32'd8, 32'hFFFF, "DWELL_WORDS");
            check_map_words(k, 40, 2, "map after the delay sweep");
            check_map_words(k, 128 * 3 + 96, 2, "map after the delay sweep");
        end
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++) begin
                rd_check(RESULTS_BASE + 16'(4 * (16 * k + d)), window_model[k][d].result(),
                         window_model[k][d].result_mask(), $sformatf("results word %0d", 16 * k + d));
                rd_check(RESULTS_BASE + 16'(4 * (16 * k + 8 + d)), 32'h0, 32'hFFFFFFFF,
                         $sformatf("results word %0d", 16 * k + 8 + d));
            end
        check_absent_results("after AUTO_COPY");
        group_done("delay sweep and AUTO_COPY", failures_before);

        // step length follows settle, dwell and hold exactly
        failures_before = failures;
        sweep_setup(1'b0, 1'b0, -6, 6, 0, 12, 17, 23);
        sweep_start();
        sweep_wait(4000, value);
        sweep_check_steps(13, 1'b0, second_steps);
        if (second_steps - first_steps != (12 - 8) + (17 - 12) + (23 - 20))
            fail($sformatf("a step took %0d cycles, then %0d with 12 more cycles of dwell, settle and hold",
                           first_steps, second_steps));
        if (first_steps < 8 + 12 + 20 - 8 || first_steps > 8 + 12 + 20 + 24)
            fail($sformatf("a step of settle 12, dwell 8 and hold 20 took %0d cycles", first_steps));
        seq_stop("delay sweeps");
        group_done("step timing", failures_before);

        // sparse reads: a dwell counts read slots
        failures_before = failures;
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_CTRL, CTRL_EXP_PRBS | CTRL_COMPARE);
            lane_wr(k, LANE_WF_THRESHOLD, 32'(k == LANES - 1 ? 65535 : (k == 2 ? 6 : 2 * k)));
        end
        set_read_latency(8, 7, 4, 5, 6);
        load_endless_reads(0, 4, 12);
        seq_start();
        sweep_setup(1'b0, 1'b0, -30, 30, 0, 2, 14, 20);
        sweep_start();
        sweep_wait(12000, value);
        expect_value("SWEEP_STATUS after the sparse sweep", value, 32'h2, 32'h7);
        seq_stop("sparse reads");
        sweep_predict(-1, 2, 1'b0);
        check_windows("sparse reads");
        for (int k = 0; k < LANES; k++)
            lane_check(k, LANE_DWELL_WORDS, 32'd2, 32'hFFFF, "DWELL_WORDS with sparse reads");
        group_done("sparse reads", failures_before);

        // alignment search with skewed DQs, the true alignment in every candidate position
        failures_before = failures;
        set_read_latency(8, 1, 2, 3, 0);
        reset_eyes();
        set_bases(64);
        set_slips(0);
        load_endless_reads(0, 64, 0);
        for (int shift = 0; shift < candidates; shift++) begin
            for (int k = 0; k < LANES; k++)
                for (int d = 0; d < 8; d++) begin
                    late_skew[k][d] = (7 * d + 13 * k + 5 + shift) % 64;
                    phy.late_beats[8 * k + d] = late_skew[k][d];
                    phy.eye_low[8 * k + d] = (d == (k + shift) % 8) ? 0 : 65;
                end
            seq_start();
            sweep_setup(1'b1, 1'b0, 0, 0, 0, 17 + shift, 16, 8 + 3 + 4);
            sweep_start();
            sweep_wait(4000, value);
            expect_value("SWEEP_STATUS after the search", value, 32'h2, 32'h7);
            rd_check(REG_SWEEP_POSITION, 32'(groups << 16), 32'hFFFF00FF, "SWEEP_POSITION after the search");
            seq_stop("alignment search");
            sweep_predict(-1, 17 + shift, 1'b0);
            check_alignments($sformatf("search %0d", shift));
        end
        check_windows("after a search");
        group_done("alignment search", failures_before);

        // every read slot meets a write slot, so no dwell compares a word and neither a search
        // nor a delay sweep has a result
        failures_before = failures;

        // The writes play pattern word 0, which is loaded here: a netlist run with random initial
        // state starts the SRAMs with random words.
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_PAT_FIRST, 32'd0);
            lane_wr(k, LANE_PAT_LAST, 32'd0);
            pattern_load(k, 0, 64'h0);
        end
        word = slot_word(CMD_WRITE, 1'b0, 1'b0, 80, 1'b0, 1'b0, 0, 0);
        word[41] = 1'b1;
        queue_program(0, word);
        seq_setup(0, 0, 0, 0, 0);
        set_write_latency(8);
        seq_start();
        sweep_setup(1'b1, 1'b0, 0, 0, 0, 4, 4, 15);
        sweep_start();
        sweep_wait(4000, value);
        expect_value("SWEEP_STATUS after a search with every read lost", value, 32'h2, 32'h7);
        for (int k = 0; k < LANES; k++) begin
            for (int d = 0; d < 8; d++)
                lane_check(k, LANE_ALIGN + 16'(4 * d), 32'h0, 32'hFFFFFFFF, $sformatf("ALIGN[%0d] with every read lost", d));
            lane_check(k, LANE_DWELL_WORDS, 32'h0, 32'hFFFF, "DWELL_WORDS with every read lost");
        end
        sweep_setup(1'b0, 1'b0, -2, 2, 0, 4, 4, 15);
        sweep_start();
        sweep_wait(4000, value);
        expect_value("SWEEP_STATUS after a delay sweep with every read lost", value, 32'h2, 32'h7);
        seq_stop("reads lost to writes");
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++)
                lane_check(k, LANE_WINDOW + 16'(4 * d), 32'h0, 32'hFFFFFFFF, $sformatf("WINDOW[%0d] with every read lost", d));
        group_done("reads lost to writes", failures_before);

        // constant words: every alignment scores high, or several tie
        failures_before = failures;
        reset_eyes();
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_CTRL, CTRL_COMPARE);
            lane_wr(k, LANE_PAT_FIRST, 32'd0);
            lane_wr(k, LANE_PAT_LAST, 32'd0);
        end
        queue_program(0, slot_word(CMD_READ, 1'b0, 1'b0, 40, 1'b0, 1'b0, 0, 0));
        queue_program(1, slot_word(CMD_READ, 1'b0, 1'b0, 40, 1'b0, 1'b0, 63, 1));
        seq_setup(0, 1, 1, 1, 0);
        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < LANES; k++) begin
                for (int d = 0; d < 8; d++) begin
                    pattern_bytes[k][d] = (pass == 0) ? 8'hFF : tie_bytes[(d + k) % 8];
                    data_bytes[k][d] = (pass == 0) ? 8'h00 : tie_bytes[(d + k) % 8];
                    late_skew[k][d] = (pass == 0) ? 0 : (11 * d + 5 * k + 3) % 64;
                    phy.late_beats[8 * k + d] = late_skew[k][d];
                    word[8 * d +: 8] = data_bytes[k][d];
                end
                phy.memory[k][40] = word;
                for (int d = 0; d < 8; d++)
                    word[8 * d +: 8] = pattern_bytes[k][d];
                pattern_load(k, 0, word);
            end
            seq_start();
            sweep_setup(1'b1, 1'b0, 0, 0, 0, (pass == 0) ? 520 : 16, 16, 8 + 3 + 4);
            sweep_start();
            sweep_wait(20000, value);
            expect_value("SWEEP_STATUS after the search", value, 32'h2, 32'h7);
            seq_stop("constant words");
            for (int k = 0; k < LANES; k++)
                for (int d = 0; d < 8; d++) begin
                    align_model[k][d] = new();
                    for (int a = 0; a < 64; a++)
                        align_model[k][d].offer(a, ((pass == 0) ? 520 : 16) *
                                                constant_mismatches(data_bytes[k][d], pattern_bytes[k][d], late_skew[k][d], a));
                end
            check_alignments((pass == 0) ? "every alignment high" : "tied alignments");
        end
        group_done("constant-word searches", failures_before);

        // results copy
        failures_before = failures;
        wr(REG_RESULTS_CTRL, 32'h1);
        polls = 0;
        value = 32'h1;
        while (value[0] === 1'b1 && polls < 50) begin
            rd(REG_RESULTS_STATUS, value);
            polls++;
        end
        expect_value("RESULTS_STATUS after COPY", value, 32'h2, 32'h7);
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++) begin
                rd_check(RESULTS_BASE + 16'(4 * (16 * k + d)), 32'h0, 32'hFFFFFFFF,
                         $sformatf("results word %0d", 16 * k + d));
                rd_check(RESULTS_BASE + 16'(4 * (16 * k + 8 + d)), align_model[k][d].result(), 32'hFFFFFFFF,
                         $sformatf("results word %0d", 16 * k + 8 + d));
            end
        rd_check(RESULTS_BASE + 16'(4 * 64), 32'h5A00_0000, 32'hFF000000, "results word 64 untouched");
        check_absent_results("after COPY");
        group_done("COPY", failures_before);

        // aborted sweeps keep the dwells that ended
        failures_before = failures;
        reset_eyes();
        all_lanes_wr(LANE_CTRL, CTRL_EXP_PRBS | CTRL_COMPARE);
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++) begin
                phy.eye_low[8 * k + d] = 50 + d;
                phy.eye_high[8 * k + d] = 75 - k;
            end
        queue_program(0, slot_word(CMD_READ, 1'b0, 1'b1, int'(FILL_BASE), 1'b0, 1'b0, 0, 0));
        queue_program(1, slot_word(CMD_READ, 1'b1, 1'b0, 0, 1'b0, 1'b0, 63, 1));
        seq_setup(0, 1, 1, 1, 20);
        phy.rewind_fill();
        seq_start();
        sweep_setup(1'b0, 1'b0, -40, 32, 0, 8, 12, 20);
        sweep_start();
        sweep_wait(4000, value);
        expect_value("SWEEP_STATUS after the sequencer ended", value, 32'h4, 32'h7);
        seq_wait_end(2000, "finite run under a sweep");
        rd(REG_SWEEP_POSITION, value);
        dwells = int'(value[31:16]);
        if (dwells < 5 || dwells > 40)
            fail($sformatf("the aborted sweep completed %0d dwells", dwells));
        sweep_check_steps(dwells, 1'b1, first_steps);
        sweep_predict(dwells, 8, 1'b0);
        check_windows("sweep aborted by the sequencer");
        load_endless_reads(0, 64, 0);
        seq_start();
        sweep_start();
        wait_cycles(700);
        wr(REG_SWEEP_CTRL, 32'h2);
        sweep_wait(400, value);
        expect_value("SWEEP_STATUS after STOP", value, 32'h4, 32'h7);
        rd(REG_SWEEP_POSITION, value);
        dwells = int'(value[31:16]);
        sweep_check_steps(dwells, 1'b1, first_steps);
        sweep_predict(dwells, 8, 1'b0);
        check_windows("sweep aborted by STOP");
        seq_stop("aborted sweeps");
        group_done("aborted sweeps", failures_before);
    endtask

    // RUN: STROBE LOOP
    task automatic strobe_arm(input int lane);
        strobe_model[lane].arm(int'(last_dqs_code[lane]), sh_holdoff[lane]);
        strobe_sample_change[lane] = -1;
        strobe_code_change[lane] = -1;
        strobe_min[lane] = 127;
        strobe_max[lane] = 0;
        strobe_armed[lane] = 1'b1;
    endtask

    task automatic strobe_quiet(input int lane);
        phy.strobe_force[lane] = 0;
        wait_cycles(12);
        strobe_armed[lane] = 1'b0;
        sh_dqs_code[lane] = int'(last_dqs_code[lane]);
    endtask

    task automatic strobe_release(input int lane);
        wait_cycles(6);
        strobe_arm(lane);
        phy.strobe_force[lane] = -1;
    endtask

    task automatic run_strobe();
        int failures_before;
        int latency;
        int edges [0:3];
        int last;
        logic [31:0] value;

        failures_before = failures;
        last = LANES - 1;
        edges = '{70, 50, 66, 90};
        for (int k = 0; k < LANES; k++) begin
            phy.strobe_force[k] = 0;
            phy.strobe_latency[k] = 2;
            phy.strobe_edge[k] = edges[k];
        end
        setup_prbs_lanes(CTRL_EXP_PRBS, 32'h57AB);
        load_endless_reads(0, 64, 0);
        seq_start();
        for (int k = 0; k < LANES; k++)
            phy.strobe_force[k] = -1;
        wait_cycles(60);
        for (int k = 0; k < LANES; k++)
            phy.strobe_force[k] = 0;
        group_done("no move with the loop off", failures_before);

        // loop latency and settling
        failures_before = failures;
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_CTRL, CTRL_EXP_PRBS | CTRL_STROBE);
        wait_cycles(10);
        @(negedge clk);
        for (int k = 0; k < LANES; k++) begin
            strobe_arm(k);
            phy.strobe_force[k] = -1;
        end
        wait_cycles(200);
        latency = strobe_code_change[0] - strobe_sample_change[0];
        $display("FIGURE strobe_loop_cycles %0d", latency);
        for (int k = 0; k < LANES; k++) begin
            if (strobe_code_change[k] - strobe_sample_change[k] != latency)
                fail($sformatf("lane %0d strobe loop took %0d cycles", k, strobe_code_change[k] - strobe_sample_change[k]));
            strobe_min[k] = 127;
            strobe_max[k] = 0;
        end
        if (latency > 4 || latency < 1)
            fail($sformatf("strobe loop took %0d cycles", latency));
        wait_cycles(60);
        for (int k = 0; k < LANES; k++) begin
            if (strobe_max[k] - strobe_min[k] > 1 || strobe_max[k] > edges[k] + 1 || strobe_min[k] < edges[k] - 1)
                fail($sformatf("lane %0d strobe code moves between %0d and %0d around edge %0d", k, strobe_min[k],
                               strobe_max[k], edges[k]));
            lane_check(k, LANE_DQS_CODE, 32'(last_dqs_code[k]), 32'hFFFFFFFF, "DQS_CODE read while settled");
        end
        group_done("strobe loop latency, settling", failures_before);

        // hunting with no hold-off and a longer PHY latency, then long hold-offs
        failures_before = failures;
        for (int h = 0; h < 3; h++) begin
            for (int k = 0; k < LANES; k++)
                strobe_quiet(k);
            for (int k = 0; k < LANES; k++) begin
                lane_wr(k, LANE_DQS_HOLDOFF, 32'(h == 0 ? 0 : (h == 1 ? 5 + k : 15 - k)));
                lane_wr(k, LANE_DQS_CODE, 32'(edges[k] + (k % 2 == 0 ? 9 : -9)));
                phy.strobe_latency[k] = (h == 0) ? 4 : 2;
            end
            wait_cycles(8);
            for (int k = 0; k < LANES; k++) begin
                strobe_arm(k);
                phy.strobe_force[k] = -1;
            end
            wait_cycles(h == 0 ? 100 : 200);
        end
        for (int k = 0; k < LANES; k++) begin
            strobe_quiet(k);
            lane_wr(k, LANE_DQS_HOLDOFF, 32'd2);
            phy.strobe_latency[k] = 2;
        end
        for (int k = 0; k < LANES; k++)
            strobe_release(k);
        wait_cycles(40);
        group_done("hold-off 0, 5 to 8 and 12 to 15", failures_before);

        // samples that do not toggle
        failures_before = failures;
        phy.strobe_force[last] = 8'hFF;
        wait_cycles(40);
        phy.strobe_force[last] = 8'h00;
        wait_cycles(20);
        phy.strobe_force[last] = 8'hA5;
        wait_cycles(20);
        phy.strobe_force[last] = 8'hAB;
        wait_cycles(30);
        phy.strobe_force[last] = 8'h54;
        wait_cycles(30);
        phy.strobe_force[last] = 8'hA0;
        wait_cycles(20);
        phy.strobe_force[last] = 8'h5F;
        wait_cycles(20);
        phy.strobe_force[last] = 8'h7F;
        wait_cycles(20);
        phy.strobe_force[last] = 8'hA1;
        wait_cycles(20);
        phy.strobe_force[last] = -1;
        wait_cycles(40);
        group_done("no move without toggling", failures_before);

        // clamping at both ends
        failures_before = failures;
        strobe_quiet(0);
        strobe_quiet(1);
        lane_wr(0, LANE_DQS_CODE, 32'd124);
        lane_wr(1, LANE_DQS_CODE, 32'd3);
        phy.strobe_edge[0] = 400;
        phy.strobe_edge[1] = -40;
        wait_cycles(8);
        strobe_release(0);
        strobe_arm(1);
        phy.strobe_force[1] = -1;
        wait_cycles(60);
        if (last_dqs_code[0] !== 7'd127 || last_dqs_code[1] !== 7'd0)
            fail($sformatf("clamped codes are %0d and %0d", last_dqs_code[0], last_dqs_code[1]));
        lane_check(0, LANE_DQS_CODE, 32'd127, 32'hFFFFFFFF, "DQS_CODE clamped high");
        lane_check(1, LANE_DQS_CODE, 32'd0, 32'hFFFFFFFF, "DQS_CODE clamped low");
        group_done("clamping", failures_before);

        // a control-port write against a move
        failures_before = failures;
        strobe_quiet(last);
        lane_wr(last, LANE_DQS_HOLDOFF, 32'd1);
        lane_wr(last, LANE_DQS_CODE, 32'd120);
        phy.strobe_edge[last] = -20;
        wait_cycles(6);
        dqs_watch_value[last] = 200;
        phy.strobe_force[last] = -1;
        for (int i = 0; i < 10; i++) begin
            wait_cycles(3 + i % 5);
            dqs_watch_value[last] = 100 - 3 * i;
            dqs_watch_seen[last] = 1'b0;
            lane_wr(last, LANE_DQS_CODE, 32'(100 - 3 * i));
            wait_cycles(2);
            if (!dqs_watch_seen[last])
                fail($sformatf("DQS_CODE write of %0d never reached phy_dqs_delay", 100 - 3 * i));
        end
        phy.strobe_force[last] = 0;
        wait_cycles(12);
        dqs_watch_value[last] = -1;
        sh_dqs_code[last] = int'(last_dqs_code[last]);
        group_done("write against a move", failures_before);

        for (int k = 0; k < LANES; k++)
            strobe_quiet(k);
        seq_stop("strobe");
    endtask

    // RUN: MEMORY BIST
    int map_probe [0:5] = '{0, 127, 133, 383, 448, 511};

    task automatic bist_fill_macros();
        for (int i = 0; i < 3; i++)
            program_load(255 * i + (i == 2 ? 1 : 0), 64'hA5A5_0000_0000_5A5A | 64'(i + 1));
        for (int i = 0; i < 3; i++)
            wr(RESULTS_BASE + 16'(4 * (127 * i + (i == 2 ? 1 : 0))), 32'hC3C3_0000 + 32'(i + 1));
        for (int k = 0; k < LANES; k++) begin
            pattern_load(k, 0, 64'h1111_0000_0000_1111 * (k + 1));
            pattern_load(k, 511, 64'h2222_0000_0000_2222 * (k + 1));
            for (int i = 0; i < 6; i++)
                lane_wr(k, MAP_OFFSET + 16'(4 * map_probe[i]), 32'h0101_0101 * (i + 1));
        end
    endtask

    task automatic bist_check_cleared();
        for (int i = 0; i < 3; i++) begin
            rd_check(PROGRAM_BASE + 16'(8 * (255 * i + (i == 2 ? 1 : 0))), 32'h0, 32'hFFFFFFFF, "program word after BIST");
            rd_check(PROGRAM_BASE + 16'(8 * (255 * i + (i == 2 ? 1 : 0)) + 4), 32'h0, 32'hFFFFFFFF,
                     "program word after BIST");
            rd_check(RESULTS_BASE + 16'(4 * (127 * i + (i == 2 ? 1 : 0))), 32'h0, 32'hFFFFFFFF, "results word after BIST");
        end
        for (int k = 0; k < LANES; k++) begin
            lane_check(k, PATTERN_OFFSET, 32'h0, 32'hFFFFFFFF, "pattern word 0 after BIST");
            lane_check(k, PATTERN_OFFSET + 16'hFFC, 32'h0, 32'hFFFFFFFF, "pattern word 511 after BIST");
            for (int i = 0; i < 6; i++)
                lane_check(k, MAP_OFFSET + 16'(4 * map_probe[i]), 32'h0, 32'hFFFFFFFF, "map word after BIST");
        end
        for (int i = 0; i < 512; i++)
            sh_program[i] = 64'd0;
        for (int k = 0; k < LANES; k++) begin
            map_mirror[k].clear();
            for (int i = 0; i < 512; i++)
                sh_pattern[k][i] = 64'd0;
        end
    endtask

    // Runs BIST to its end and gives its length as measured by polling.
    task automatic bist_run(output int measured, output logic [31:0] status);
        int start;
        int polls;
        wr(REG_BIST_CTRL, 32'h1);
        start = cycle;
        polls = 0;
        status = 32'h1;
        while (status[0] !== 1'b0 && polls < 3000) begin
            rd(REG_BIST_STATUS, status);
            polls++;
        end
        measured = cycle - start;
        if (status[0] !== 1'b0)
            fail("BIST did not end");
    endtask

    // Injections that name no macro (5, 6 and 7) or are not enabled, one a lane.
    logic [31:0] idle_injections [0:3] = '{32'h0000_110B, 32'h0000_120D, 32'h0000_130F, 32'h0000_1404};

    task automatic run_mbist();
        int failures_before;
        int inject_macro [0:3];
        logic [31:0] inject_address [0:3];
        logic [31:0] value;
        logic [31:0] bist_cycles;
        int measured;
        int slots_before;

        failures_before = failures;
        bist_fill_macros();
        load_endless_reads(300, 64, 0);
        seq_start();
        wr(REG_BIST_CTRL, 32'h1);
        rd_check(REG_BIST_STATUS, 32'h8, 32'hF, "BIST START with the sequencer running");
        seq_stop("BIST refused");
        map_clear();
        for (int k = 0; k < LANES; k++)
            for (int i = 0; i < 6; i++)
                lane_wr(k, MAP_OFFSET + 16'(4 * map_probe[i]), 32'h0101_0101 * (i + 1));
        group_done("BIST refused while busy", failures_before);

        // clean run, with injections that name no macro or are not enabled, and accesses while it runs
        failures_before = failures;
        wr(REG_BIST_INJECT, 32'h0010_0002);
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_BIST_INJECT, idle_injections[k]);
        rd_check(REG_SEQ_STATUS, 32'h0, 32'h1, "sequencer idle before BIST");
        rd_check(REG_SWEEP_STATUS, 32'h0, 32'h11, "sweep and map clear idle before BIST");
        rd_check(REG_RESULTS_STATUS, 32'h0, 32'h1, "results copy idle before BIST");
        wr(REG_BIST_CTRL, 32'h1);
        measured = cycle;
        rd_check(REG_BIST_STATUS, 32'h1, 32'hF, "BIST_STATUS after START");
        absent_lanes_busy("during BIST");
        read_expect(PROGRAM_BASE, RESP_SLVERR, value, "program SRAM during BIST");
        write_expect(PROGRAM_BASE + 16'h8, 32'h1, 4'hF, RESP_SLVERR, "program SRAM during BIST");
        read_expect(RESULTS_BASE, RESP_SLVERR, value, "results SRAM during BIST");
        write_expect(RESULTS_BASE + 16'h4, 32'h1, 4'hF, RESP_SLVERR, "results SRAM during BIST");
        for (int k = 0; k < LANES; k++) begin
            read_expect(lane_address(k, PATTERN_OFFSET), RESP_SLVERR, value, "pattern SRAM during BIST");
            write_expect(lane_address(k, PATTERN_OFFSET + 16'h8), 32'h1, 4'hF, RESP_SLVERR, "pattern SRAM during BIST");
            read_expect(lane_address(k, MAP_OFFSET), RESP_SLVERR, value, "map during BIST");
            write_expect(lane_address(k, MAP_OFFSET + 16'h4), 32'h1, 4'hF, RESP_SLVERR, "map during BIST");
            lane_check(k, LANE_ID, 32'(k) | 32'(candidates << 4), 32'hFFFFFFFF, "LANE_ID during BIST");
        end
        rd_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID during BIST");
        slots_before = 0;
        wr(REG_SEQ_CTRL, 32'h1);
        rd_check(REG_SEQ_STATUS, 32'h4, 32'h7, "sequencer START during BIST");
        wr(REG_SWEEP_CTRL, 32'h1);
        rd_check(REG_SWEEP_STATUS, 32'h8, 32'h9, "sweep START during BIST");
        wr(REG_RESULTS_CTRL, 32'h1);
        rd_check(REG_RESULTS_STATUS, 32'h4, 32'h5, "results COPY during BIST");
        wr(REG_BIST_CTRL, 32'h1);
        value = 32'h1;
        while (value[0] !== 1'b0 && cycle - measured < 40000)
            rd(REG_BIST_STATUS, value);
        measured = cycle - measured;
        expect_value("BIST_STATUS after a clean run", value, 32'h2, 32'hF);
        rd(REG_BIST_CYCLES, bist_cycles);
        $display("FIGURE mbist_cycles %0d", bist_cycles);
        if (bist_cycles > 30000 || bist_cycles < 10 * 512)
            fail($sformatf("BIST_CYCLES is %0d", bist_cycles));
        if (int'(bist_cycles) > measured || int'(bist_cycles) < measured - 80)
            fail($sformatf("BIST_CYCLES is %0d, the run was seen to take %0d cycles", bist_cycles, measured));
        rd_check(REG_BIST_FAIL, 32'h0, 32'hFFFFFFFF, "BIST_FAIL after a clean run");
        rd_check(REG_BIST_ADDR_PROG, 32'h0, 32'h80000000, "BIST_ADDR_PROG after a clean run");
        rd_check(REG_BIST_ADDR_RES, 32'h0, 32'h80000000, "BIST_ADDR_RES after a clean run");
        for (int k = 0; k < LANES; k++) begin
            lane_check(k, LANE_BIST_RESULT, 32'h100, 32'hFFFFFFFF, "BIST_RESULT after a clean run");
            for (int m = 0; m < 5; m++)
                lane_check(k, LANE_BIST_ADDR + 16'(4 * m), 32'h0, 32'h80000000, $sformatf("BIST_ADDR[%0d]", m));
        end
        bist_check_cleared();
        group_done("clean BIST run", failures_before);

        // injected faults in every lane and in both top macros, each set run twice
        failures_before = failures;
        for (int pass = 0; pass < 3; pass++) begin
            wr(REG_BIST_INJECT, (pass == 0) ? 32'h01A5_0001 : ((pass == 1) ? 32'h00EE_0003 : 32'h0));
            for (int k = 0; k < LANES; k++) begin
                inject_macro[k] = (pass < 2) ? k + 1 : (k + 3) % 5;
                inject_address[k] = (inject_macro[k] == 0) ? 32'h1C3 - 32'(k) : 32'(8'h11 + 8'(pass * 64 + 45 * k));
                lane_wr(k, LANE_BIST_INJECT, 32'(inject_address[k] << 8) | 32'(inject_macro[k] << 1) | 32'h1);
            end
            rd_check(REG_SEQ_STATUS, 32'h0, 32'h1, "sequencer idle before BIST");
            rd_check(REG_SWEEP_STATUS, 32'h0, 32'h11, "sweep and map clear idle before BIST");
            rd_check(REG_RESULTS_STATUS, 32'h0, 32'h1, "results copy idle before BIST");
            bist_run(measured, value);
            expect_value($sformatf("BIST_STATUS with faults, set %0d", pass), value, 32'h6, 32'hF);
            rd_check(REG_BIST_CYCLES, bist_cycles, 32'hFFFFFFFF, $sformatf("BIST_CYCLES with faults, set %0d", pass));
            rd_check(REG_BIST_FAIL, ((pass == 0) ? 32'h10 : ((pass == 1) ? 32'h20 : 32'h00)) | LANE_FAIL_BITS, 32'h3F,
                     $sformatf("BIST_FAIL, set %0d", pass));
            rd_check(REG_BIST_ADDR_PROG, (pass == 0) ? 32'h8000_01A5 : 32'h0, (pass == 0) ? 32'h800001FF : 32'h80000000,
                     $sformatf("BIST_ADDR_PROG, set %0d", pass));
            rd_check(REG_BIST_ADDR_RES, (pass == 1) ? 32'h8000_00EE : 32'h0, (pass == 1) ? 32'h800000FF : 32'h80000000,
                     $sformatf("BIST_ADDR_RES, set %0d", pass));
            for (int k = 0; k < LANES; k++) begin
                lane_check(k, LANE_BIST_RESULT, 32'h100 | 32'(1 << inject_macro[k]), 32'hFFFFFFFF,
                           $sformatf("BIST_RESULT, set %0d", pass));
                for (int m = 0; m < 5; m++)
                    lane_check(k, LANE_BIST_ADDR + 16'(4 * m), (m == inject_macro[k]) ? (32'h8000_0000 | inject_address[k]) : 32'h0,
                               (m == inject_macro[k]) ? 32'h800001FF : 32'h80000000, $sformatf("BIST_ADDR[%0d], set %0d", m, pass));
            end
        end
        wr(REG_BIST_INJECT, 32'h0);
        all_lanes_wr(LANE_BIST_INJECT, 32'h0);
        group_done("injected faults", failures_before);

        if (LANES < 4) begin
            failures_before = failures;
            for (int k = LANES; k < 4; k++) begin
                read_expect(lane_address(k, LANE_BIST_RESULT), RESP_DECERR, value, "BIST_RESULT of an absent lane");
                for (int m = 0; m < 5; m++)
                    read_expect(lane_address(k, LANE_BIST_ADDR + 16'(4 * m)), RESP_DECERR, value,
                                $sformatf("BIST_ADDR[%0d] of an absent lane", m));
            end
            group_done("absent lanes' BIST registers", failures_before);
        end

        // fail state during a run: every injected address is first read in the second element,
        // within 900 cycles of START, and a map bank's last element begins 2304 cycles after it
        failures_before = failures;
        wr(REG_BIST_INJECT, 32'h0040_0001);
        for (int k = 0; k < LANES; k++) begin
            inject_macro[k] = (k + 4) % 5;
            inject_address[k] = (inject_macro[k] == 0) ? 32'h0A0 + 32'(k) : 32'h30 + 32'(16 * k);
            lane_wr(k, LANE_BIST_INJECT, 32'(inject_address[k] << 8) | 32'(inject_macro[k] << 1) | 32'h1);
        end
        wr(REG_BIST_CTRL, 32'h1);
        measured = cycle;
        wait_cycles(1200);
        for (int k = 0; k < LANES; k++) begin
            lane_check(k, LANE_BIST_RESULT, 32'(1 << inject_macro[k]), 32'h1FF, "BIST_RESULT during the run");
            lane_check(k, LANE_BIST_ADDR + 16'(4 * inject_macro[k]), 32'h8000_0000 | inject_address[k], 32'h800001FF,
                       "BIST_ADDR of the injected macro during the run");
        end
        rd_check(REG_BIST_FAIL, 32'h10 | LANE_FAIL_BITS, 32'h3F, "BIST_FAIL during the run");
        rd_check(REG_BIST_ADDR_PROG, 32'h8000_0040, 32'h800001FF, "BIST_ADDR_PROG during the run");
        rd_check(REG_BIST_STATUS, 32'h1, 32'hF, "BIST_STATUS during the run");
        if (cycle - measured > 2100)
            fail($sformatf("the fail state was read until %0d cycles into the run", cycle - measured));
        value = 32'h1;
        while (value[0] !== 1'b0 && cycle - measured < 40000)
            rd(REG_BIST_STATUS, value);
        expect_value("BIST_STATUS after the run with faults", value, 32'h6, 32'hF);
        wr(REG_BIST_INJECT, 32'h0);
        all_lanes_wr(LANE_BIST_INJECT, 32'h0);
        group_done("fail state during a run", failures_before);

        // BIST START refused by a map clear, then the sequencer works again
        failures_before = failures;
        wr(REG_SWEEP_CTRL, 32'h4);
        wr(REG_BIST_CTRL, 32'h1);
        rd_check(REG_BIST_STATUS, 32'h8, 32'h9, "BIST START during the map clear");
        wait_cycles(300);
        for (int k = 0; k < LANES; k++)
            map_mirror[k].clear();
        load_endless_reads(300, 64, 0);
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_CTRL, CTRL_EXP_PRBS);
        seq_start();
        wait_cycles(50);
        rd_check(REG_SEQ_STATUS, 32'h1, 32'h7, "sequencer START after BIST");
        seq_stop("after BIST");
        group_done("BIST and the other units", failures_before);
    endtask

    // RUN: RESETS
    task automatic traffic_start(input int sweep_first, input int sweep_last);
        reset_eyes();
        setup_prbs_lanes(CTRL_EXP_PRBS | CTRL_COMPARE, 32'h7E57);
        set_read_latency(8, 0, 1, 2, 3);
        load_endless_reads(0, 64, 0);
        seq_start();
        sweep_setup(1'b0, 1'b0, sweep_first, sweep_last, 0, 8, 12, 20);
        sweep_start();
    endtask

    // A transfer presented in the first control cycle after a reset, accepted within 8 control cycles.
    task automatic first_access_after_reset(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        logic [1:0] response;
        bit abandoned;
        start_read(address);
        finish_read(data, response, abandoned);
        if (abandoned || response !== RESP_OKAY)
            fail($sformatf("%s: first access answered %b", what, response));
        expect_value({what, ": first access"}, data, expected, 32'hFFFFFFFF);
        if (read_accept_ctrl - read_present_ctrl > 8)
            fail($sformatf("%s: first access accepted after %0d control cycles", what,
                           read_accept_ctrl - read_present_ctrl));
    endtask

    task automatic check_core_reset_values(input string what);
        rd_check(REG_SEQ_STATUS, 32'h0, 32'hFFFFFFFF, {what, ": SEQ_STATUS"});
        rd_check(REG_SWEEP_STATUS, 32'h0, 32'hFFFFFFFF, {what, ": SWEEP_STATUS"});
        rd_check(REG_SEQ_SLOTS, 32'h0, 32'hFFFFFFFF, {what, ": SEQ_SLOTS"});
        rd_check(REG_SWEEP_DWELL, 32'd16, 32'hFFFFFFFF, {what, ": SWEEP_DWELL"});
        rd_check(REG_SEQ_LOOP_COUNT, 32'd1, 32'hFFFFFFFF, {what, ": SEQ_LOOP_COUNT"});
        for (int k = 0; k < LANES; k++) begin
            lane_check(k, LANE_PRBS_SEED, 32'h7FFFFFFF, 32'hFFFFFFFF, {what, ": PRBS_SEED"});
            lane_check(k, LANE_CTRL, 32'h0, 32'hFFFFFFFF, {what, ": LANE_CTRL"});
            lane_check(k, LANE_STAT_WORDS, 32'h0, 32'hFFFFFFFF, {what, ": STAT_WORDS"});
        end
        lane_check(2 % LANES, LANE_DQ_BASE + 16'(4 * 3), 32'd64, 32'hFFFFFFFF, {what, ": DQ_BASE[3]"});
    endtask

    task automatic wait_core_reset_end();
        while (rst_n !== 1'b1)
            @(negedge clk);
    endtask

    task automatic run_resets(input bit short_form);
        int failures_before;
        logic [31:0] data;
        logic [1:0] response;
        bit abandoned;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int write_length;
        int read_length;
        int sweep_points;
        int start;
        int rises_before;
        logic [31:0] value;
        int dwells;
        int step_cycles;
        int okay_count;
        int slverr_count;
        int ready_seen;

        okay_count = 0;
        slverr_count = 0;

        // core reset alone in mid-traffic
        failures_before = failures;
        traffic_start(-30, 30);
        wait_cycles(300);
        start_read(lane_address(1, LANE_PRBS_SEED));
        while (!ar_sent)
            @(negedge ctrl_clk);
        @(negedge ctrl_clk);
        core_reset_pulse(16);
        finish_read(data, response, abandoned);
        if (abandoned || !((response === RESP_SLVERR && data === 32'd0) ||
                           (response === RESP_OKAY && data === 32'(sh_seed[1]))))
            fail($sformatf("read across a core reset answered %b with 0x%08h", response, data));
        wait_core_reset_end();
        first_access_after_reset(REG_ID, ID_VALUE, "core reset");
        check_core_reset_values("after a core reset");
        group_done("core reset in mid-traffic", failures_before);

        // control reset alone in mid-traffic
        failures_before = failures;
        traffic_start(-6, 6);
        wait_cycles(200);
        start_read(REG_SWEEP_DWELL);
        while (!ar_sent)
            @(negedge ctrl_clk);
        ctrl_reset_pulse(8);
        finish_read(data, response, abandoned);
        if (!abandoned)
            fail("a read accepted before a control reset still answered");
        first_access_after_reset(REG_SWEEP_SETTLE, 32'd12, "control reset");
        sweep_wait(8000, value);
        expect_value("SWEEP_STATUS after a sweep across a control reset", value, 32'h2, 32'h7);
        sweep_check_steps(13, 1'b0, step_cycles);
        seq_stop("control reset in mid-traffic");
        sweep_predict(-1, 8, 1'b0);
        for (int k = 0; k < LANES; k += LANES - 1)
            for (int d = 0; d < 8; d += 3)
                lane_check(k, LANE_WINDOW + 16'(4 * d), window_model[k][d].result(), window_model[k][d].result_mask(),
                           "WINDOW after a control reset");
        check_stats(0, "control reset in mid-traffic");
        group_done("control reset in mid-traffic", failures_before);

        // length of a plain transfer
        start = cycle;
        wr(PROGRAM_BASE + 16'(8 * 9), 32'h0);
        write_length = cycle - start;
        lane_wr(2 % LANES, LANE_DQ_BASE + 16'(4 * 3), 32'h33);
        start = cycle;
        lane_check(2 % LANES, LANE_DQ_BASE + 16'(4 * 3), 32'h33, 32'hFFFFFFFF, "DQ_BASE[3]");
        read_length = cycle - start;
        $display("transfer lengths: write %0d cycles, lane read %0d cycles", write_length, read_length);
        sweep_points = short_form ? 4 : write_length + 4;

        // core reset in each cycle of a write and of a read
        failures_before = failures;
        for (int i = 0; i < sweep_points; i++) begin
            old_value = sh_program[9][31:0];
            new_value = 32'hC0DE_0000 + 32'(i);
            start_write(PROGRAM_BASE + 16'(8 * 9), new_value, 4'hF);
            wait_cycles(short_form ? 5 * i : i);
            core_reset_pulse(16);
            finish_write(response, abandoned);
            wait_core_reset_end();
            wait_cycles(2);
            rd(PROGRAM_BASE + 16'(8 * 9), data);
            if (abandoned || !(response === RESP_OKAY || response === RESP_SLVERR))
                fail($sformatf("write with a core reset after %0d cycles answered %b", i, response));
            else if (response === RESP_OKAY && data !== new_value)
                fail($sformatf("write answered OKAY across a core reset after %0d cycles, word is 0x%08h", i, data));
            else if (data !== new_value && data !== old_value)
                fail($sformatf("write across a core reset after %0d cycles left 0x%08h", i, data));
            sh_program[9][31:0] = data;
            if (response === RESP_SLVERR)
                slverr_count++;
            else
                okay_count++;
        end
        for (int i = 0; i < sweep_points; i++) begin
            lane_wr(2 % LANES, LANE_DQ_BASE + 16'(4 * 3), 32'h33);
            start_read(lane_address(2 % LANES, LANE_DQ_BASE + 16'(4 * 3)));
            wait_cycles(short_form ? 5 * i : i);
            core_reset_pulse(16);
            finish_read(data, response, abandoned);
            if (abandoned)
                fail($sformatf("read with a core reset after %0d cycles got no answer", i));
            else if (read_accept_cycle >= core_rise_cycle) begin
                if (response !== RESP_OKAY || data !== 32'd64)
                    fail($sformatf("read accepted after a core reset answered %b with 0x%08h", response, data));
            end else if (!((response === RESP_OKAY && data === 32'h33) || (response === RESP_SLVERR && data === 32'h0)))
                fail($sformatf("read with a core reset after %0d cycles answered %b with 0x%08h", i, response, data));
            if (response === RESP_SLVERR)
                slverr_count++;
            else
                okay_count++;
            wait_core_reset_end();
        end
        if (!short_form && (okay_count < 2 || slverr_count < 2))
            fail($sformatf("the core reset sweep gave %0d OKAY and %0d SLVERR answers", okay_count, slverr_count));
        group_done("core reset across a transfer", failures_before);

        // control reset in each cycle of a write and of a read
        failures_before = failures;
        wr(PROGRAM_BASE + 16'(8 * 9 + 4), 32'h600D_0000);
        wr(REG_SWEEP_SETTLE, 32'd12);
        wr(REG_SWEEP_DWELL, 32'd8);
        sweep_points = short_form ? 3 : write_length / 2 + 3;
        for (int i = 0; i < sweep_points; i++) begin
            old_value = sh_program[9][63:32];
            new_value = 32'hBEEF_0000 + 32'(i);
            start_write(PROGRAM_BASE + 16'(8 * 9 + 4), new_value, 4'hF);
            repeat (short_form ? 3 * i : i) @(negedge ctrl_clk);
            ctrl_reset_pulse(8);
            finish_write(response, abandoned);
            first_access_after_reset(REG_SWEEP_SETTLE, 32'd12, "control reset across a write");
            rd(PROGRAM_BASE + 16'(8 * 9 + 4), data);
            if (!abandoned && response === RESP_OKAY && data !== new_value)
                fail($sformatf("write answered OKAY before a control reset, word is 0x%08h", data));
            else if (data !== new_value && data !== old_value)
                fail($sformatf("write across a control reset after %0d cycles left 0x%08h", i, data));
            sh_program[9][63:32] = data;
            old_value = 32'(16 + i);
            start_write(REG_SWEEP_HOLD, 32'hFFFF_0000 | 32'(1000 + i), 4'hF);
            repeat (short_form ? 3 * i : i) @(negedge ctrl_clk);
            ctrl_reset_pulse(8);
            finish_write(response, abandoned);
            first_access_after_reset(REG_SWEEP_SETTLE, 32'd12, "control reset across a register write");
            start_read(REG_SWEEP_DWELL);
            repeat (short_form ? 3 * i : i) @(negedge ctrl_clk);
            ctrl_reset_pulse(8);
            finish_read(data, response, abandoned);
            if (!abandoned && (response !== RESP_OKAY || data !== 32'd8))
                fail($sformatf("read before a control reset answered %b with 0x%08h", response, data));
            first_access_after_reset(REG_SWEEP_SETTLE, 32'd12, "control reset across a read");
            rd(REG_SWEEP_HOLD, data);
            if (data !== 32'(1000 + i) && data !== (i == 0 ? 32'd64 : 32'(999 + i)))
                fail($sformatf("SWEEP_HOLD is 0x%08h after a write across a control reset", data));
            wr(REG_SWEEP_HOLD, 32'(1000 + i));
        end
        group_done("control reset across a transfer", failures_before);

        // both resets together at their shortest
        failures_before = failures;
        traffic_start(-4, 4);
        wait_cycles(100);
        start_read(REG_ID);
        @(negedge ctrl_clk);
        rises_before = ctrl_rises;
        core_reset_begin();
        s_axi_aresetn = 1'b0;
        ctrl_fall_time = $realtime;
        wait_cycles(16);
        core_reset_end();
        s_axi_aresetn = 1'b1;
        ctrl_rise_time = $realtime;
        if (ctrl_rises - rises_before < 7)
            fail($sformatf("ctrl_clk rose %0d times during both resets", ctrl_rises - rises_before));
        finish_read(data, response, abandoned);
        wait_core_reset_end();
        first_access_after_reset(REG_ID, ID_VALUE, "both resets");
        check_core_reset_values("after both resets");
        rises_before = ctrl_rises;
        core_reset_begin();
        wait_cycles(6);
        ctrl_reset_begin();
        wait_cycles(14);
        core_reset_end();
        repeat (10) @(negedge ctrl_clk);
        ctrl_reset_end();
        if (ctrl_rises - rises_before < 16)
            fail($sformatf("ctrl_clk rose %0d times during overlapping resets", ctrl_rises - rises_before));
        first_access_after_reset(REG_ID, ID_VALUE, "overlapping resets");
        group_done("both resets", failures_before);

        // test mode: the gate passes every pulse and rst_n acts at once
        if (!short_form) begin
            failures_before = failures;
            lane_wr(0, LANE_DQS_CODE, 32'd20);
            wait_cycles(8);
            @(negedge clk);
            ctrl_last_rise = -1.0;
            test_mode = 1'b1;
            wait_cycles(12);
            rst_n = 1'b0;
            #(period_ns / 4.0);
            if (phy_dqs_delay[6:0] !== 7'd64 || phy_ca !== 40'd0)
                fail($sformatf("rst_n in test mode left phy_dqs_delay at %0d", phy_dqs_delay[6:0]));

            // a read offered while rst_n holds the core in reset is not accepted, and is withdrawn
            @(negedge ctrl_clk);
            m_araddr = REG_ID;
            m_arvalid = 1'b1;
            ready_seen = 0;
            repeat (8) begin
                @(posedge ctrl_clk);
                if (s_axi_arready !== 1'b0)
                    ready_seen++;
            end
            @(negedge ctrl_clk);
            m_arvalid = 1'b0;
            if (ready_seen != 0)
                fail($sformatf("s_axi_arready was not 0 in %0d control cycles with rst_n low in test mode", ready_seen));
            wait_cycles(4);
            rst_n = 1'b1;
            wait_cycles(4);
            ctrl_last_rise = -1.0;
            test_mode = 1'b0;
            checks_on = 1'b0;
            core_reset_begin();
            s_axi_aresetn = 1'b0;
            wait_cycles(20);
            core_reset_end();
            wait_cycles(12);
            s_axi_aresetn = 1'b1;
            wait_cycles(8);
            checks_on = 1'b1;
            first_access_after_reset(REG_ID, ID_VALUE, "after test mode");
            group_done("test mode", failures_before);
        end
    endtask

    // RUN: SWEEP OFFSET
    // DQ_BASE[d] from 0 to 100, a different code for every DQ of a lane.
    task automatic spread_bases();
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++)
                lane_wr(k, LANE_DQ_BASE + 16'(4 * d), 32'((17 * d + 29 * k + 3) % 101));
    endtask

    task automatic map_count(input int lane, input int dq, input int tap, output int count);
        logic [31:0] value;
        lane_rd(lane, MAP_OFFSET + 16'(4 * (128 * (dq % 4) + tap)), value);
        count = (dq < 4) ? int'(value[15:0]) : int'(value[31:16]);
    endtask

    // Map words of every DQ at its base code and at the taps of the last dwells and the next one.
    task automatic check_stop_taps(input int lane, input int dwells, input int offset_first, input bit search,
                                   input string what);
        int taps [0:3];
        for (int d = 0; d < 8; d++) begin
            taps[0] = sh_base[lane][d];
            taps[1] = sh_base[lane][d] + offset_first + (search ? 0 : dwells - 2);
            taps[2] = sh_base[lane][d] + offset_first + (search ? 0 : dwells - 1);
            taps[3] = sh_base[lane][d] + offset_first + (search ? 0 : dwells);
            for (int i = 0; i < (search ? 2 : 4); i++)
                if (taps[i] >= 0 && taps[i] <= 127)
                    check_map_words(lane, 128 * (d % 4) + taps[i], 1, $sformatf("%s: DQ %0d tap %0d", what, d, taps[i]));
        end
    endtask

    // A search's dwells end two cycles apart, and every word has two wrong beats in every DQ.
    task automatic offset_search_map(input int read_latency, input int return_latency, input bit whole_map);
        int failures_before;
        logic [31:0] value;
        int step_cycles;
        int own;
        int at_base;
        string what;
        failures_before = failures;
        what = $sformatf("search map, SEQ_RD_LAT %0d, RET_LAT %0d", read_latency, return_latency);
        set_read_latency(read_latency, return_latency, return_latency, return_latency, return_latency);
        load_endless_reads(0, 64, 0);
        seq_start();
        map_clear();
        sweep_setup(1'b1, 1'b0, 4, 0, 0, 2, 0, 1);
        sweep_start();
        sweep_wait(4000, value);
        expect_value({what, ": SWEEP_STATUS"}, value, 32'h2, 32'h7);
        sweep_check_steps(groups, 1'b0, step_cycles);
        rd_check(REG_SWEEP_POSITION, 32'(groups << 16), 32'hFFFF00FF, {what, ": SWEEP_POSITION"});
        seq_stop(what);
        sweep_predict(-1, 2, 1'b1);
        if (whole_map)
            check_map_words(0, 0, 512, what);
        for (int k = (whole_map ? 1 : 0); k < LANES; k++)
            check_stop_taps(k, groups, 4, 1'b1, what);
        map_count(0, 0, sh_base[0][0] + 4, own);
        map_count(0, 0, sh_base[0][0], at_base);
        $display("%s: lane 0 DQ 0 counts %0d at DQ_BASE + 4 and %0d at DQ_BASE, expected %0d and 0", what, own, at_base,
                 4 * groups);
        group_done(what, failures_before);
    endtask

    // STOPs at many points of a delay sweep or a search whose last words are still on their way.
    // Lane 0 DQ 1 lies at code 121, so that every offset of the sweep puts it out of range.
    task automatic offset_stops(input bit search, input int stops);
        int failures_before;
        int failures_stop;
        logic [31:0] value;
        int step_cycles;
        int dwells;
        int delay;
        int misses;
        string kind;
        string what;
        failures_before = failures;
        misses = 0;
        kind = "delay sweep";
        if (search)
            kind = "search";
        reset_eyes();
        lane_wr(0, LANE_DQ_BASE + 4, 32'd121);
        for (int k = 0; k < LANES; k++) begin
            lane_wr(k, LANE_WF_THRESHOLD, 32'd8);
            for (int d = 0; d < 8; d++) begin
                phy.error_floor[8 * k + d] = 2;
                phy.eye_low[8 * k + d] = (k == 0 && d == 1) ? 0 : sh_base[k][d] + 10;
            end
        end
        set_read_latency(24, 0, 1, 2, 3);
        load_endless_reads(0, 64, 0);
        for (int s = 0; s < stops; s++) begin
            failures_stop = failures;
            seq_start();
            map_clear();
            sweep_setup(search, 1'b0, 10, 40, 0, 4, search ? 0 : 4, search ? 1 : 24 + 3 + 4);
            sweep_start();
            delay = search ? 4 + 9 * s + next_random(9) : 40 + 23 * s + next_random(23);
            what = $sformatf("%s stopped %0d cycles after START", kind, delay);
            wait_cycles(delay);
            wr(REG_SWEEP_CTRL, 32'h2);
            sweep_wait(1000, value);
            expect_value({what, ": SWEEP_STATUS"}, value, 32'h4, 32'h7);
            rd(REG_SWEEP_POSITION, value);
            dwells = int'(value[31:16]);
            sweep_check_steps(dwells, 1'b1, step_cycles);
            sweep_predict(dwells, 4, 1'b1);
            if (!search)
                check_windows(what);
            check_stop_taps(0, dwells, 10, search, what);
            if (LANES > 1)
                check_stop_taps(LANES - 1, dwells, 10, search, what);
            seq_stop("offset at a stop");
            if (failures > failures_stop)
                misses++;
        end
        for (int k = 0; k < LANES; k++)
            lane_wr(k, LANE_WF_THRESHOLD, 32'd0);
        $display("%s stops: %0d of %0d missed", kind, misses, stops);
        group_done({"ended dwells of a stopped ", kind, " on their own tap"}, failures_before);
    endtask

    // The last group of a search holds the data's only alignment, and the PHY captures cleanly only
    // within 3 taps of the search's codes.
    task automatic offset_last_capture(input int read_latency, input int first, input int dwell, input int settle);
        int failures_before;
        logic [31:0] value;
        string what;
        failures_before = failures;
        what = $sformatf("search capture, SEQ_RD_LAT %0d, SWEEP_FIRST %0d, dwell %0d, settle %0d", read_latency, first,
                         dwell, settle);
        reset_eyes();
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++) begin
                late_skew[k][d] = 63;
                phy.late_beats[8 * k + d] = 63;
                phy.eye_low[8 * k + d] = sh_base[k][d] + first - 3;
                phy.eye_high[8 * k + d] = sh_base[k][d] + first + 3;
            end
        set_read_latency(read_latency, 0, 0, 0, 0);
        load_endless_reads(0, 64, 0);
        seq_start();
        sweep_setup(1'b1, 1'b0, first, 0, 0, dwell, settle, 1);
        sweep_start();
        sweep_wait(8000, value);
        expect_value({what, ": SWEEP_STATUS"}, value, 32'h2, 32'h7);
        seq_stop(what);
        sweep_predict(-1, dwell, 1'b0);
        check_alignments(what);
        lane_rd(0, LANE_ALIGN, value);
        $display("%s: lane 0 ALIGN[0] 0x%08h, expected 0x%08h", what, value, align_model[0][0].result());
        group_done(what, failures_before);
    endtask

    task automatic run_sweep_offset();
        int failures_before;
        failures_before = failures;
        reset_eyes();
        spread_bases();
        set_slips(0);
        for (int q = 0; q < 8 * LANES; q++)
            phy.error_floor[q] = 2;
        setup_prbs_lanes(CTRL_EXP_PRBS | CTRL_COMPARE | CTRL_MAP, 32'h0FF5E7A0);
        group_done("lanes for the sweep offset", failures_before);

        offset_search_map(8, 0, 1'b1);
        offset_search_map(31, 0, 1'b0);
        offset_search_map(20, 7, 1'b0);
        offset_stops(1'b0, 8);
        offset_stops(1'b1, 6);

        spread_bases();
        all_lanes_wr(LANE_CTRL, CTRL_EXP_PRBS | CTRL_COMPARE);
        offset_last_capture(16, 8, 8, 0);
        offset_last_capture(31, 20, 40, 16);
        offset_last_capture(16 + next_random(16), 8 + next_random(13), 8 + next_random(33), next_random(17));
    endtask

    // RUN: RESULTS ACCESS AGAINST AN AUTOMATIC COPY
    localparam int RACE_WORD = 200;
    string race_names [0:2] = '{"results read", "results write", "lane register read"};

    task automatic race_setup(input int settle);
        reset_eyes();
        setup_prbs_lanes(CTRL_EXP_PRBS | CTRL_COMPARE, 32'h0C0FFEE0);
        set_read_latency(8, 0, 0, 0, 0);
        load_endless_reads(0, 64, 0);
        seq_start();
        sweep_setup(1'b0, 1'b1, 0, 2, 0, 4, settle, 8 + 4);
    endtask

    task automatic race_copy_end(input string what);
        logic [31:0] value;
        int polls;
        sweep_wait(2000, value);
        expect_value({what, ": SWEEP_STATUS"}, value, 32'h2, 32'h7);
        polls = 0;
        value = 32'h1;
        while (value[0] !== 1'b0 && polls < 60) begin
            rd(REG_RESULTS_STATUS, value);
            polls++;
        end
        expect_value({what, ": RESULTS_STATUS"}, value, 32'h2, 32'h7);
    endtask

    // Control cycles from a START's response to the presentation of the last SWEEP_STATUS read that
    // found the sweep running, and of the first that found it ended.
    task automatic race_calibrate(input int settle, output int last_running, output int first_ended);
        logic [31:0] value;
        int start;
        int presented;
        sweep_start();
        start = ctrl_cycle;
        last_running = 0;
        first_ended = 0;
        value = 32'h1;
        while (value[0] === 1'b1 && ctrl_cycle - start < 1000) begin
            presented = ctrl_cycle - start;
            rd(REG_SWEEP_STATUS, value);
            if (value[0] === 1'b1)
                last_running = presented;
            else
                first_ended = presented;
        end
        race_copy_end($sformatf("calibration, SWEEP_SETTLE %0d", settle));
    endtask

    // One access of a kind (0 results read, 1 results write, 2 lane register read) presented a
    // number of control cycles after a sweep START with AUTO_COPY.
    task automatic race_trial(input int kind, input int distance, input int settle, inout int okay, inout int refused,
                              inout int lost);
        logic [15:0] address;
        logic [31:0] marker;
        logic [31:0] expected;
        logic [1:0] response;
        logic [31:0] data;
        int start;
        int waited;
        bit answered;
        string what;
        address = (kind == 2) ? lane_address(LANES - 1, LANE_PRBS_SEED) : RESULTS_BASE + 16'(4 * RACE_WORD);
        marker = 32'h5A00_0000 | 32'(settle << 16) | 32'(kind << 12) | 32'(distance);
        what = $sformatf("%s %0d control cycles after START, SWEEP_SETTLE %0d", race_names[kind], distance, settle);
        if (kind != 2)
            wr(address, marker);
        expected = (kind == 2) ? 32'(sh_seed[LANES - 1]) : marker;
        sweep_start();
        start = ctrl_cycle;
        while (ctrl_cycle - start < distance)
            @(negedge ctrl_clk);
        if (kind == 1)
            start_write(address, ~marker, 4'hF);
        else
            start_read(address);
        waited = 0;
        answered = 1'b0;
        while (!answered && waited < 40) begin
            @(negedge ctrl_clk);
            waited++;
            answered = (kind == 1) ? write_finished : read_finished;
        end
        if (!answered) begin
            fail($sformatf("%s got no response in 40 control cycles", what));
            lost++;

            // Only a core reset frees the port, after which the set-up is made again.
            core_reset_pulse(16);
            wait_core_reset_end();
            waited = 0;
            while (!((kind == 1) ? write_finished : read_finished) && waited < 40) begin
                @(negedge ctrl_clk);
                waited++;
            end
            write_busy = 1'b0;
            read_busy = 1'b0;
            wait_cycles(8);
            race_setup(settle);
            return;
        end
        response = (kind == 1) ? got_bresp : got_rresp;
        data = got_rdata;
        if (response === RESP_OKAY)
            okay++;
        else if (response === RESP_SLVERR)
            refused++;
        else
            fail($sformatf("%s answered %b", what, response));
        if (kind != 1 && response === RESP_OKAY)
            expect_value(what, data, expected, 32'hFFFFFFFF);
        if (kind != 1 && response !== RESP_OKAY)
            expect_value(what, data, 32'h0, 32'hFFFFFFFF);
        race_copy_end(what);
        if (kind == 1)
            rd_check(address, (response === RESP_OKAY) ? ~marker : marker, 32'hFFFFFFFF, {what, ": results word"});
    endtask

    task automatic run_copy_race();
        int failures_before;
        int last_running;
        int first_ended;
        int okay;
        int refused;
        int lost;
        for (int settle = 3; settle <= 4; settle++) begin
            race_setup(settle);
            race_calibrate(settle, last_running, first_ended);
            $display("SWEEP_SETTLE %0d: the sweep ended between status reads presented %0d and %0d control cycles after START",
                     settle, last_running, first_ended);
            for (int kind = 0; kind < 3; kind++) begin
                failures_before = failures;
                okay = 0;
                refused = 0;
                lost = 0;
                for (int distance = last_running - 3; distance <= first_ended + 3; distance++)
                    race_trial(kind, distance, settle, okay, refused, lost);
                $display("%s, SWEEP_SETTLE %0d, %0d to %0d control cycles after START: %0d OKAY, %0d SLVERR, %0d unanswered",
                         race_names[kind], settle, last_running - 3, first_ended + 3, okay, refused, lost);
                if (okay + lost == 0 || refused + lost == 0)
                    fail($sformatf("%s: the accesses did not straddle the copy's start", race_names[kind]));
                group_done($sformatf("%s against an automatic copy, SWEEP_SETTLE %0d", race_names[kind], settle),
                           failures_before);
            end
            seq_stop("copy race");
        end
    endtask

    // RUN: STOP MARKS
    // A search at offset 0, so that a stop moves no code. DQ 0 to 3 of every lane see two wrong beats in
    // every word and count into the map. DQ 4 to 7 see clean data, each at an alignment in another group.
    task automatic run_stop_marks();
        int failures_before;
        int failures_stop;
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] aligned;
        int total [0:LANES-1][0:3];
        int count;
        int dwell;
        int hold;
        int delay;
        int dwells;
        int misses;
        int stops;
        int group;
        int step_cycles;
        bit by_sequencer;
        string stopper;
        string what;

        failures_before = failures;
        reset_eyes();
        spread_bases();
        set_slips(0);
        for (int k = 0; k < LANES; k++)
            for (int d = 0; d < 8; d++) begin
                group = (7 * (4 * k + d - 4) + 1) % groups;
                late_skew[k][d] = (d < 4) ? 0 : ((candidates * group + k % candidates > 63) ? 63 :
                                                 candidates * group + k % candidates);
                phy.late_beats[8 * k + d] = late_skew[k][d];
                phy.error_floor[8 * k + d] = (d < 4) ? 2 : 0;
            end
        setup_prbs_lanes(CTRL_EXP_PRBS | CTRL_COMPARE | CTRL_MAP, 32'h51095109);
        set_read_latency(8, 0, 0, 0, 0);
        load_endless_reads(0, 64, 0);
        map_clear();
        for (int k = 0; k < LANES; k++)
            for (int q = 0; q < 4; q++)
                total[k][q] = 0;
        seq_start();
        group_done("lanes for the stops", failures_before);

        failures_before = failures;
        misses = 0;
        stops = 48;
        for (int s = 0; s < stops; s++) begin
            failures_stop = failures;
            dwell = 2 + s % 3;
            hold = (s / 3) % 3;
            by_sequencer = (s % 8 == 7);
            sweep_setup(1'b1, 1'b0, 0, 0, 0, dwell, 0, hold);
            sweep_start();
            delay = next_random(16 * (dwell + hold));
            stopper = "STOP";
            if (by_sequencer)
                stopper = "sequencer STOP";
            what = $sformatf("%s %0d cycles after the START of a search with dwell %0d and hold %0d", stopper, delay,
                             dwell, hold);
            wait_cycles(delay);
            if (by_sequencer)
                seq_stop(what);
            else
                wr(REG_SWEEP_CTRL, 32'h2);
            sweep_wait(1000, status);
            rd(REG_SWEEP_POSITION, value);
            dwells = int'(value[31:16]);
            if (status[2:0] !== 3'b100 && !(status[2:0] === 3'b010 && dwells == groups))
                fail($sformatf("%s: SWEEP_STATUS 0x%08h after %0d dwells", what, status, dwells));
            sweep_check_steps(dwells, 1'b1, step_cycles);
            for (int k = 0; k < LANES; k++)
                for (int q = 0; q < 4; q++) begin
                    map_count(k, q, sh_base[k][q], count);
                    if (count - total[k][q] != 2 * dwell * dwells)
                        fail($sformatf("%s: lane %0d DQ %0d map grew by %0d, SWEEP_POSITION counts %0d dwells of %0d errors",
                                       what, k, q, count - total[k][q], dwells, 2 * dwell));
                    total[k][q] = count;
                end

            // Over fewer than three words a wrong alignment may score 0 by chance, so only longer dwells
            // are judged on their scores.
            if (dwell >= 3)
                for (int k = 0; k < LANES; k++)
                    for (int d = 4; d < 8; d++) begin
                        lane_rd(k, LANE_ALIGN + 16'(4 * d), value);
                        aligned = 32'h8000_0000 | 32'(late_skew[k][d]);
                        if (late_skew[k][d] / candidates < dwells && value !== aligned)
                            fail($sformatf("%s: lane %0d ALIGN[%0d] is 0x%08h, expected 0x%08h after %0d dwells", what, k,
                                           d, value, aligned, dwells));
                        if (late_skew[k][d] / candidates >= dwells && dwells > 0 && (value === aligned || value[31] !== 1'b1))
                            fail($sformatf("%s: lane %0d ALIGN[%0d] is 0x%08h, which group %0d gives, after %0d dwells",
                                           what, k, d, value, late_skew[k][d] / candidates, dwells));
                        if (dwells == 0)
                            expect_value({what, ": ALIGN after no dwell"}, value, 32'h0, 32'hFFFFFFFF);
                    end
            if (failures > failures_stop)
                misses++;
            if (by_sequencer) begin
                load_endless_reads(0, 64, 0);
                seq_start();
            end
        end
        seq_stop("stop marks");
        $display("stops: %0d of %0d disagreed with SWEEP_POSITION", misses, stops);
        group_done("map and scores against SWEEP_POSITION at a stop", failures_before);
    endtask

    // RUN: DWELL COUNT
    task automatic run_dwell_words();
        int failures_before;
        logic [31:0] value;

        failures_before = failures;
        reset_eyes();
        set_bases(64);
        setup_prbs_lanes(CTRL_EXP_PRBS | CTRL_COMPARE | CTRL_MAP, 32'h0D3E1100);
        set_read_latency(8, 0, 0, 0, 0);
        load_endless_reads(0, 64, 0);
        map_clear();
        seq_start();
        sweep_setup(1'b0, 1'b0, 0, 1, 0, 5, 4, 12);
        sweep_start();
        sweep_wait(2000, value);
        expect_value("SWEEP_STATUS after dwells of 5", value, 32'h2, 32'h7);
        seq_stop("dwells of 5");
        sweep_predict(-1, 5, 1'b1);
        for (int k = 0; k < LANES; k++)
            lane_check(k, LANE_DWELL_WORDS, 32'd5, 32'hFFFF, "DWELL_WORDS after dwells of 5");
        group_done("dwell count of a delay sweep", failures_before);

        // with SEQ_RD_LAT 4 no read is compared, so no dwell end reaches a lane
        failures_before = failures;
        set_read_latency(4, 0, 0, 0, 0);
        seq_start();
        sweep_setup(1'b0, 1'b0, 0, 1, 0, 4, 2, 6);
        sweep_start();
        sweep_wait(2000, value);
        expect_value("SWEEP_STATUS with SEQ_RD_LAT 4", value, 32'h2, 32'h7);
        rd_check(REG_SWEEP_POSITION, 32'(2 << 16), 32'hFFFF00FF, "SWEEP_POSITION with SEQ_RD_LAT 4");
        seq_stop("SEQ_RD_LAT 4");
        for (int k = 0; k < LANES; k++) begin
            lane_rd(k, LANE_DWELL_WORDS, value);
            if (k == 0)
                $display("DWELL_WORDS after a sweep with SEQ_RD_LAT 4: %0d", value[15:0]);
            expect_value($sformatf("lane %0d DWELL_WORDS after a sweep with SEQ_RD_LAT 4", k), value, 32'h0, 32'hFFFF);
            for (int d = 0; d < 8; d++)
                lane_check(k, LANE_WINDOW + 16'(4 * d), 32'h0, 32'hFFFFFFFF, $sformatf("WINDOW[%0d] with SEQ_RD_LAT 4", d));
            for (int q = 0; q < 4; q++)
                check_map_words(k, 128 * q + 64, 2, "map after a sweep with SEQ_RD_LAT 4");
        end
        group_done("dwell count after dwells that compared no word", failures_before);

        // a START clears the count, also when no dwell of the sweep ends
        failures_before = failures;
        set_read_latency(8, 0, 0, 0, 0);
        seq_start();
        sweep_setup(1'b0, 1'b0, 0, 1, 0, 6, 4, 12);
        sweep_start();
        sweep_wait(2000, value);
        for (int k = 0; k < LANES; k++)
            lane_check(k, LANE_DWELL_WORDS, 32'd6, 32'hFFFF, "DWELL_WORDS after dwells of 6");
        sweep_setup(1'b0, 1'b0, 0, 1, 0, 6, 400, 12);
        sweep_start();
        wait_cycles(60);
        wr(REG_SWEEP_CTRL, 32'h2);
        sweep_wait(1000, value);
        expect_value("SWEEP_STATUS after a STOP in the first settle", value, 32'h4, 32'h7);
        rd_check(REG_SWEEP_POSITION, 32'h0, 32'hFFFF0000, "SWEEP_POSITION after a STOP in the first settle");
        seq_stop("STOP in the first settle");
        for (int k = 0; k < LANES; k++)
            lane_check(k, LANE_DWELL_WORDS, 32'h0, 32'hFFFF, "DWELL_WORDS after a STOP in the first settle");
        group_done("dwell count cleared by a sweep START", failures_before);
    endtask

    // MAIN
    // Each run is a process of its own, which keeps the simulator's code for one process small.
    int watchdog_limit = 200000;
    int run_id = -1;
    bit run_finished = 1'b0;

    initial begin : watchdog
        forever begin
            @(posedge clk);
            if (cycle > watchdog_limit) begin
                $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
                $error("watchdog");
                $finish;
            end
        end
    end

    initial begin : workload_process
        wait (run_id == 0);
        run_workload();
        run_finished = 1'b1;
    end

    initial begin : mbist_process
        wait (run_id == 1);
        run_mbist();
        run_finished = 1'b1;
    end

    initial begin : strobe_process
        wait (run_id == 2);
        run_strobe();
        run_finished = 1'b1;
    end

    initial begin : map_process
        wait (run_id == 3);
        run_map();
        run_finished = 1'b1;
    end

    initial begin : training_process
        wait (run_id == 4);
        run_training();
        run_finished = 1'b1;
    end

    initial begin : patterns_process
        wait (run_id == 5);
        run_patterns();
        run_finished = 1'b1;
    end

    initial begin : ctrlport_process
        wait (run_id == 6);
        run_ctrlport();
        run_finished = 1'b1;
    end

    initial begin : resets_process
        wait (run_id == 7 || run_id == 8);
        run_resets(run_id == 8);
        run_finished = 1'b1;
    end

    initial begin : sequencer_process
        wait (run_id == 9);
        run_sequencer();
        run_finished = 1'b1;
    end

    initial begin : dwell_ends_process
        wait (run_id == 10);
        run_dwell_words();
        run_sweep_offset();
        run_stop_marks();
        run_finished = 1'b1;
    end

    initial begin : copy_race_process
        wait (run_id == 11);
        run_copy_race();
        run_finished = 1'b1;
    end

    initial begin : main
        string requested;
        bench_init();
        if (!$value$plusargs("test=%s", requested))
            requested = "workload";
        test_name = requested;
        case (test_name)
            "workload":      watchdog_limit = 20000;
            "mbist":         watchdog_limit = 60000;
            "strobe":        watchdog_limit = 20000;
            "map":           watchdog_limit = 60000;
            "training":      watchdog_limit = 80000;
            "patterns":      watchdog_limit = 40000;
            "ctrlport":      watchdog_limit = 60000;
            "resets":        watchdog_limit = 60000;
            "resets_random": watchdog_limit = 30000;
            "sequencer":     watchdog_limit = 30000;
            "dwell_ends":    watchdog_limit = 250000;
            "copy_race":     watchdog_limit = 100000;
            default:         watchdog_limit = 1000;
        endcase
        power_up_reset();
        read_config();
        case (test_name)
            "workload":      run_id = 0;
            "mbist":         run_id = 1;
            "strobe":        run_id = 2;
            "map":           run_id = 3;
            "training":      run_id = 4;
            "patterns":      run_id = 5;
            "ctrlport":      run_id = 6;
            "resets":        run_id = 7;
            "resets_random": run_id = 8;
            "sequencer":     run_id = 9;
            "dwell_ends":    run_id = 10;
            "copy_race":     run_id = 11;
            default: begin
                fail($sformatf("no run is named %s", test_name));
                run_finished = 1'b1;
            end
        endcase
        wait (run_finished == 1'b1);
        wait_cycles(40);
        $display("run %s: %0d cycles, longest response wait %0d control cycles", test_name, cycle, mon_longest_wait);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
            $error("bench failed");
        end
        $finish;
    end

endmodule
