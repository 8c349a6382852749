// Top level of japonica-BERT: shared control and four lane partitions.
module bert (
    // clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    output wire         ctrl_clk,
    input  wire         s_axi_aresetn,

    // control port
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // PHY
    output wire [255:0] phy_wr_data,
    output wire [3:0]   phy_wr_en,
    input  wire [255:0] phy_rd_data,
    input  wire [31:0]  phy_dqs_sample,
    output wire [223:0] phy_dq_delay,
    output wire [27:0]  phy_dqs_delay,
    output wire [39:0]  phy_ca,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    // Must equal the default of the lane's CANDIDATES parameter, which CONFIG reports.
    localparam CANDIDATES = 3;

    // CLOCKS AND RESETS
    wire clk_ctrl;
    wire ctrl_phase;
    wire core_rst_n;
    wire core_warn_n;
    wire ctrl_rst_n;
    wire ctrl_warn_n;

    clock_reset u_clock_reset (
        .clk(clk),
        .rst_n(rst_n),
        .s_axi_aresetn(s_axi_aresetn),
        .test_mode(test_mode),
        .clk_ctrl(clk_ctrl),
        .ctrl_phase(ctrl_phase),
        .core_rst_n(core_rst_n),
        .core_warn_n(core_warn_n),
        .ctrl_rst_n(ctrl_rst_n),
        .ctrl_warn_n(ctrl_warn_n)
    );

    assign ctrl_clk = clk_ctrl;

    // CONTROL PORT
    wire        req_valid;
    wire        req_write;
    wire [13:0] req_addr;
    wire [31:0] req_wdata;
    wire        core_idle;
    wire        resp_valid;
    wire [1:0]  resp_code;
    wire [31:0] resp_rdata;

    control_slave u_control_slave (
        .clk_ctrl(clk_ctrl),
        .rst_n(ctrl_rst_n),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .core_warn_n(core_warn_n),
        .core_idle(core_idle),
        .resp_valid(resp_valid),
        .resp_code(resp_code),
        .resp_rdata(resp_rdata),
        .req_valid(req_valid),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata)
    );

    // CORE BRIDGE
    wire        seq_running;
    wire        sweep_running;
    wire        map_clear_busy;
    wire        copy_busy;
    wire        bist_busy;

    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;

    wire        prog_req;
    wire        prog_write;
    wire [9:0]  prog_addr;
    wire [31:0] prog_wdata;
    wire        prog_ack;
    wire [31:0] prog_rdata;

    wire        results_req;
    wire        results_write;
    wire [7:0]  results_addr;
    wire [31:0] results_wdata;
    wire        results_ack;
    wire [31:0] results_rdata;

    wire        host_cfg_req;
    wire        host_cfg_write;
    wire [1:0]  host_cfg_lane;
    wire [10:0] host_cfg_addr;
    wire [31:0] host_cfg_wdata;
    wire        host_busy;

    wire        bus_ack;
    wire        bus_err;
    wire [31:0] bus_rdata;

    control_bridge u_control_bridge (
        .clk(clk),
        .rst_n(core_rst_n),
        .ctrl_phase(ctrl_phase),
        .ctrl_warn_n(ctrl_warn_n),
        .req_valid(req_valid),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .core_idle(core_idle),
        .resp_valid(resp_valid),
        .resp_code(resp_code),
        .resp_rdata(resp_rdata),
        .seq_running(seq_running),
        .sweep_running(sweep_running),
        .map_clear_busy(map_clear_busy),
        .copy_busy(copy_busy),
        .bist_busy(bist_busy),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .prog_req(prog_req),
        .prog_write(prog_write),
        .prog_addr(prog_addr),
        .prog_wdata(prog_wdata),
        .prog_ack(prog_ack),
        .prog_rdata(prog_rdata),
        .results_req(results_req),
        .results_write(results_write),
        .results_addr(results_addr),
        .results_wdata(results_wdata),
        .results_ack(results_ack),
        .results_rdata(results_rdata),
        .cfg_req(host_cfg_req),
        .cfg_write(host_cfg_write),
        .cfg_lane(host_cfg_lane),
        .cfg_addr(host_cfg_addr),
        .cfg_wdata(host_cfg_wdata),
        .cfg_ack(bus_ack),
        .cfg_err(bus_err),
        .cfg_rdata(bus_rdata),
        .host_busy(host_busy)
    );

    // TOP REGISTERS
    wire [8:0]  cfg_seq_first;
    wire [8:0]  cfg_seq_last;
    wire [8:0]  cfg_loop_first;
    wire [8:0]  cfg_loop_last;
    wire [15:0] cfg_loop_count;
    wire [4:0]  cfg_wr_latency;
    wire [4:0]  cfg_rd_latency;
    wire        cfg_search;
    wire        cfg_auto_copy;
    wire [7:0]  cfg_sweep_first;
    wire [7:0]  cfg_sweep_last;
    wire [4:0]  cfg_sweep_group;
    wire [15:0] cfg_dwell;
    wire [15:0] cfg_settle;
    wire [15:0] cfg_hold;
    wire        cfg_inject_enable;
    wire        cfg_inject_macro;
    wire [8:0]  cfg_inject_addr;

    wire        seq_start;
    wire        seq_stop;
    wire        sweep_start;
    wire        sweep_stop;
    wire        map_clear;
    wire        copy_start;
    wire        bist_start_request;

    wire        seq_done;
    wire        seq_refused;
    wire        seq_collision;
    wire [31:0] seq_slots;
    wire        sweep_done;
    wire        sweep_aborted;
    wire        sweep_refused;
    wire [7:0]  sweep_offset;
    wire [4:0]  sweep_group;
    wire [15:0] sweep_dwells;
    wire        copy_done;
    wire        copy_refused;
    wire        bist_done;
    wire        bist_fail;
    wire        bist_refused;
    wire [5:0]  bist_fail_macros;
    wire [31:0] bist_cycles;
    wire        prog_fail;
    wire [8:0]  prog_fail_addr;
    wire        results_fail;
    wire [7:0]  results_fail_addr;

    top_registers #(
        .CANDIDATES(CANDIDATES)
    ) u_registers (
        .clk(clk),
        .rst_n(core_rst_n),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .seq_first(cfg_seq_first),
        .seq_last(cfg_seq_last),
        .seq_loop_first(cfg_loop_first),
        .seq_loop_last(cfg_loop_last),
        .seq_loop_count(cfg_loop_count),
        .seq_wr_latency(cfg_wr_latency),
        .seq_rd_latency(cfg_rd_latency),
        .seq_start(seq_start),
        .seq_stop(seq_stop),
        .seq_running(seq_running),
        .seq_done(seq_done),
        .seq_refused(seq_refused),
        .seq_collision(seq_collision),
        .seq_slots(seq_slots),
        .sweep_search(cfg_search),
        .sweep_auto_copy(cfg_auto_copy),
        .sweep_first(cfg_sweep_first),
        .sweep_last(cfg_sweep_last),
        .sweep_group(cfg_sweep_group),
        .sweep_dwell(cfg_dwell),
        .sweep_settle(cfg_settle),
        .sweep_hold(cfg_hold),
        .sweep_start(sweep_start),
        .sweep_stop(sweep_stop),
        .sweep_map_clear(map_clear),
        .sweep_running(sweep_running),
        .sweep_done(sweep_done),
        .sweep_aborted(sweep_aborted),
        .sweep_refused(sweep_refused),
        .map_clear_busy(map_clear_busy),
        .position_offset(sweep_offset),
        .position_group(sweep_group),
        .position_dwells(sweep_dwells),
        .copy_start(copy_start),
        .copy_busy(copy_busy),
        .copy_done(copy_done),
        .copy_refused(copy_refused),
        .bist_start(bist_start_request),
        .inject_enable(cfg_inject_enable),
        .inject_macro(cfg_inject_macro),
        .inject_addr(cfg_inject_addr),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .bist_refused(bist_refused),
        .bist_fail_macros(bist_fail_macros),
        .bist_cycles(bist_cycles),
        .prog_fail(prog_fail),
        .prog_fail_addr(prog_fail_addr),
        .results_fail(results_fail),
        .results_fail_addr(results_fail_addr)
    );

    // SEQUENCER
    wire        seq_issuing;
    wire        issue_read;
    wire        mark_dwell;
    wire        mark_end;
    wire        wr_slot;
    wire        wr_restart;
    wire        rd_slot;
    wire        rd_restart;
    wire        rd_dwell;
    wire        rd_dwell_end;
    wire [4:0]  rd_group;

    wire        bist_active;
    wire        prog_bist_read;
    wire        prog_bist_write;
    wire [8:0]  prog_bist_addr;
    wire [63:0] prog_bist_wdata;
    wire [63:0] prog_sram_dout;

    sequencer u_sequencer (
        .clk(clk),
        .rst_n(core_rst_n),
        .seq_first(cfg_seq_first),
        .seq_last(cfg_seq_last),
        .loop_first(cfg_loop_first),
        .loop_last(cfg_loop_last),
        .loop_count(cfg_loop_count),
        .wr_latency(cfg_wr_latency),
        .rd_latency(cfg_rd_latency),
        .start(seq_start),
        .stop(seq_stop),
        .bist_busy(bist_busy),
        .running(seq_running),
        .done(seq_done),
        .refused(seq_refused),
        .collision(seq_collision),
        .slots(seq_slots),
        .issuing(seq_issuing),
        .issue_read(issue_read),
        .mark_dwell(mark_dwell),
        .mark_end(mark_end),
        .mark_group(sweep_group),
        .phy_ca(phy_ca),
        .wr_slot(wr_slot),
        .wr_restart(wr_restart),
        .rd_slot(rd_slot),
        .rd_restart(rd_restart),
        .rd_dwell(rd_dwell),
        .rd_dwell_end(rd_dwell_end),
        .rd_group(rd_group),
        .host_req(prog_req),
        .host_write(prog_write),
        .host_addr(prog_addr),
        .host_wdata(prog_wdata),
        .host_ack(prog_ack),
        .host_rdata(prog_rdata),
        .bist_sel(bist_active),
        .bist_read(prog_bist_read),
        .bist_write(prog_bist_write),
        .bist_addr(prog_bist_addr),
        .bist_wdata(prog_bist_wdata),
        .sram_dout(prog_sram_dout)
    );

    // SWEEP
    wire        sweep_search;
    wire        sweep_clear;
    wire        sweep_map_clear;
    wire        copy_trigger;

    sweep_scheduler #(
        .CANDIDATES(CANDIDATES)
    ) u_sweep (
        .clk(clk),
        .rst_n(core_rst_n),
        .mode_search(cfg_search),
        .auto_copy(cfg_auto_copy),
        .sweep_first(cfg_sweep_first),
        .sweep_last(cfg_sweep_last),
        .group_select(cfg_sweep_group),
        .dwell(cfg_dwell),
        .settle(cfg_settle),
        .hold(cfg_hold),
        .start(sweep_start),
        .stop(sweep_stop),
        .map_clear(map_clear),
        .seq_issuing(seq_issuing),
        .bist_busy(bist_busy),
        .issue_read(issue_read),
        .mark_dwell(mark_dwell),
        .mark_end(mark_end),
        .offset(sweep_offset),
        .group(sweep_group),
        .search(sweep_search),
        .clear_pulse(sweep_clear),
        .map_clear_pulse(sweep_map_clear),
        .running(sweep_running),
        .done(sweep_done),
        .aborted(sweep_aborted),
        .refused(sweep_refused),
        .map_clear_busy(map_clear_busy),
        .dwells(sweep_dwells),
        .copy_trigger(copy_trigger)
    );

    // RESULTS COPY
    wire        copy_owns_bus;
    wire        copy_cfg_req;
    wire [1:0]  copy_cfg_lane;
    wire [10:0] copy_cfg_addr;

    wire        results_bist_read;
    wire        results_bist_write;
    wire [7:0]  results_bist_addr;
    wire [31:0] results_bist_wdata;
    wire [31:0] results_sram_dout;

    results_copy u_results (
        .clk(clk),
        .rst_n(core_rst_n),
        .copy_start(copy_start),
        .auto_start(copy_trigger),
        .bist_busy(bist_busy),
        .host_busy(host_busy),
        .busy(copy_busy),
        .done(copy_done),
        .refused(copy_refused),
        .owns_bus(copy_owns_bus),
        .cfg_req(copy_cfg_req),
        .cfg_lane(copy_cfg_lane),
        .cfg_addr(copy_cfg_addr),
        .cfg_ack(bus_ack),
        .cfg_rdata(bus_rdata),
        .host_req(results_req),
        .host_write(results_write),
        .host_addr(results_addr),
        .host_wdata(results_wdata),
        .host_ack(results_ack),
        .host_rdata(results_rdata),
        .bist_sel(bist_active),
        .bist_read(results_bist_read),
        .bist_write(results_bist_write),
        .bist_addr(results_bist_addr),
        .bist_wdata(results_bist_wdata),
        .sram_dout(results_sram_dout)
    );

    // MEMORY BIST
    wire        bist_start;
    wire [3:0]  lane_bist_done;
    wire [3:0]  lane_bist_fail;

    mbist_control u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .start(bist_start_request),
        .seq_running(seq_running),
        .sweep_running(sweep_running),
        .map_clear_busy(map_clear_busy),
        .copy_busy(copy_busy),
        .inject_enable(cfg_inject_enable),
        .inject_macro(cfg_inject_macro),
        .inject_addr(cfg_inject_addr),
        .lane_done(lane_bist_done),
        .lane_fail(lane_bist_fail),
        .bist_active(bist_active),
        .bist_start(bist_start),
        .prog_read(prog_bist_read),
        .prog_write(prog_bist_write),
        .prog_addr(prog_bist_addr),
        .prog_wdata(prog_bist_wdata),
        .prog_rdata(prog_sram_dout),
        .results_read(results_bist_read),
        .results_write(results_bist_write),
        .results_addr(results_bist_addr),
        .results_wdata(results_bist_wdata),
        .results_rdata(results_sram_dout),
        .busy(bist_busy),
        .done(bist_done),
        .fail(bist_fail),
        .refused(bist_refused),
        .fail_macros(bist_fail_macros),
        .cycles(bist_cycles),
        .prog_fail(prog_fail),
        .prog_fail_addr(prog_fail_addr),
        .results_fail(results_fail),
        .results_fail_addr(results_fail_addr)
    );

    // LANE BUS
    // The copy holds the bus only while the control port is refused lane accesses.
    wire        bus_req;
    wire        bus_write;
    wire [1:0]  bus_lane;
    wire [10:0] bus_addr;

    assign bus_req = host_cfg_req || copy_cfg_req;
    assign bus_write = host_cfg_write && !copy_owns_bus;
    assign bus_lane = copy_owns_bus ? copy_cfg_lane : host_cfg_lane;
    assign bus_addr = copy_owns_bus ? copy_cfg_addr : host_cfg_addr;

    // Only the addressed lane answers, and the others hold their answer at 0.
    wire [3:0]   port_ack;
    wire [3:0]   port_err;
    wire [127:0] port_rdata;

    assign bus_ack = |port_ack;
    assign bus_err = |port_err;
    assign bus_rdata = port_rdata[31:0] | port_rdata[63:32] | port_rdata[95:64] | port_rdata[127:96];

    // LANE 0
    wire        lane0_seq_wr_slot;
    wire        lane0_seq_wr_restart;
    wire        lane0_seq_rd_slot;
    wire        lane0_seq_rd_restart;
    wire [7:0]  lane0_sweep_offset;
    wire [4:0]  lane0_sweep_group;
    wire        lane0_sweep_search;
    wire        lane0_sweep_dwell;
    wire        lane0_sweep_dwell_end;
    wire        lane0_sweep_clear;
    wire        lane0_sweep_map_clear;
    wire        lane0_cfg_req;
    wire        lane0_cfg_write;
    wire [1:0]  lane0_cfg_lane;
    wire [10:0] lane0_cfg_addr;
    wire [31:0] lane0_cfg_wdata;
    wire        lane0_bist_start;
    wire        lane0_cfg_ack;
    wire        lane0_cfg_err;
    wire [31:0] lane0_cfg_rdata;
    wire        lane0_bist_done;
    wire        lane0_bist_fail;

    lane_port u_port0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .seq_wr_slot_in(wr_slot),
        .seq_wr_restart_in(wr_restart),
        .seq_rd_slot_in(rd_slot),
        .seq_rd_restart_in(rd_restart),
        .sweep_offset_in(sweep_offset),
        .sweep_group_in(rd_group),
        .sweep_search_in(sweep_search),
        .sweep_dwell_in(rd_dwell),
        .sweep_dwell_end_in(rd_dwell_end),
        .sweep_clear_in(sweep_clear),
        .sweep_map_clear_in(sweep_map_clear),
        .cfg_req_in(bus_req),
        .cfg_write_in(bus_write),
        .cfg_lane_in(bus_lane),
        .cfg_addr_in(bus_addr),
        .cfg_wdata_in(host_cfg_wdata),
        .bist_start_in(bist_start),
        .seq_wr_slot(lane0_seq_wr_slot),
        .seq_wr_restart(lane0_seq_wr_restart),
        .seq_rd_slot(lane0_seq_rd_slot),
        .seq_rd_restart(lane0_seq_rd_restart),
        .sweep_offset(lane0_sweep_offset),
        .sweep_group(lane0_sweep_group),
        .sweep_search(lane0_sweep_search),
        .sweep_dwell(lane0_sweep_dwell),
        .sweep_dwell_end(lane0_sweep_dwell_end),
        .sweep_clear(lane0_sweep_clear),
        .sweep_map_clear(lane0_sweep_map_clear),
        .cfg_req(lane0_cfg_req),
        .cfg_write(lane0_cfg_write),
        .cfg_lane(lane0_cfg_lane),
        .cfg_addr(lane0_cfg_addr),
        .cfg_wdata(lane0_cfg_wdata),
        .bist_start(lane0_bist_start),
        .cfg_ack(lane0_cfg_ack),
        .cfg_err(lane0_cfg_err),
        .cfg_rdata(lane0_cfg_rdata),
        .bist_done(lane0_bist_done),
        .bist_fail(lane0_bist_fail),
        .cfg_ack_out(port_ack[0]),
        .cfg_err_out(port_err[0]),
        .cfg_rdata_out(port_rdata[31:0]),
        .bist_done_out(lane_bist_done[0]),
        .bist_fail_out(lane_bist_fail[0])
    );

    lane u_lane0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .phy_wr_data(phy_wr_data[63:0]),
        .phy_wr_en(phy_wr_en[0]),
        .phy_rd_data(phy_rd_data[63:0]),
        .phy_dqs_sample(phy_dqs_sample[7:0]),
        .phy_dq_delay(phy_dq_delay[55:0]),
        .phy_dqs_delay(phy_dqs_delay[6:0]),
        .seq_wr_slot(lane0_seq_wr_slot),
        .seq_wr_restart(lane0_seq_wr_restart),
        .seq_rd_slot(lane0_seq_rd_slot),
        .seq_rd_restart(lane0_seq_rd_restart),
        .sweep_offset(lane0_sweep_offset),
        .sweep_group(lane0_sweep_group),
        .sweep_search(lane0_sweep_search),
        .sweep_dwell(lane0_sweep_dwell),
        .sweep_dwell_end(lane0_sweep_dwell_end),
        .sweep_clear(lane0_sweep_clear),
        .sweep_map_clear(lane0_sweep_map_clear),
        .cfg_id(2'd0),
        .cfg_req(lane0_cfg_req),
        .cfg_write(lane0_cfg_write),
        .cfg_lane(lane0_cfg_lane),
        .cfg_addr(lane0_cfg_addr),
        .cfg_wdata(lane0_cfg_wdata),
        .cfg_ack(lane0_cfg_ack),
        .cfg_err(lane0_cfg_err),
        .cfg_rdata(lane0_cfg_rdata),
        .bist_active(bist_active),
        .bist_start(lane0_bist_start),
        .bist_done(lane0_bist_done),
        .bist_fail(lane0_bist_fail),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0])
    );

    // LANE 1
    wire        lane1_seq_wr_slot;
    wire        lane1_seq_wr_restart;
    wire        lane1_seq_rd_slot;
    wire        lane1_seq_rd_restart;
    wire [7:0]  lane1_sweep_offset;
    wire [4:0]  lane1_sweep_group;
    wire        lane1_sweep_search;
    wire        lane1_sweep_dwell;
    wire        lane1_sweep_dwell_end;
    wire        lane1_sweep_clear;
    wire        lane1_sweep_map_clear;
    wire        lane1_cfg_req;
    wire        lane1_cfg_write;
    wire [1:0]  lane1_cfg_lane;
    wire [10:0] lane1_cfg_addr;
    wire [31:0] lane1_cfg_wdata;
    wire        lane1_bist_start;
    wire        lane1_cfg_ack;
    wire        lane1_cfg_err;
    wire [31:0] lane1_cfg_rdata;
    wire        lane1_bist_done;
    wire        lane1_bist_fail;

    lane_port u_port1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .seq_wr_slot_in(wr_slot),
        .seq_wr_restart_in(wr_restart),
        .seq_rd_slot_in(rd_slot),
        .seq_rd_restart_in(rd_restart),
        .sweep_offset_in(sweep_offset),
        .sweep_group_in(rd_group),
        .sweep_search_in(sweep_search),
        .sweep_dwell_in(rd_dwell),
        .sweep_dwell_end_in(rd_dwell_end),
        .sweep_clear_in(sweep_clear),
        .sweep_map_clear_in(sweep_map_clear),
        .cfg_req_in(bus_req),
        .cfg_write_in(bus_write),
        .cfg_lane_in(bus_lane),
        .cfg_addr_in(bus_addr),
        .cfg_wdata_in(host_cfg_wdata),
        .bist_start_in(bist_start),
        .seq_wr_slot(lane1_seq_wr_slot),
        .seq_wr_restart(lane1_seq_wr_restart),
        .seq_rd_slot(lane1_seq_rd_slot),
        .seq_rd_restart(lane1_seq_rd_restart),
        .sweep_offset(lane1_sweep_offset),
        .sweep_group(lane1_sweep_group),
        .sweep_search(lane1_sweep_search),
        .sweep_dwell(lane1_sweep_dwell),
        .sweep_dwell_end(lane1_sweep_dwell_end),
        .sweep_clear(lane1_sweep_clear),
        .sweep_map_clear(lane1_sweep_map_clear),
        .cfg_req(lane1_cfg_req),
        .cfg_write(lane1_cfg_write),
        .cfg_lane(lane1_cfg_lane),
        .cfg_addr(lane1_cfg_addr),
        .cfg_wdata(lane1_cfg_wdata),
        .bist_start(lane1_bist_start),
        .cfg_ack(lane1_cfg_ack),
        .cfg_err(lane1_cfg_err),
        .cfg_rdata(lane1_cfg_rdata),
        .bist_done(lane1_bist_done),
        .bist_fail(lane1_bist_fail),
        .cfg_ack_out(port_ack[1]),
        .cfg_err_out(port_err[1]),
        .cfg_rdata_out(port_rdata[63:32]),
        .bist_done_out(lane_bist_done[1]),
        .bist_fail_out(lane_bist_fail[1])
    );

    lane u_lane1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .phy_wr_data(phy_wr_data[127:64]),
        .phy_wr_en(phy_wr_en[1]),
        .phy_rd_data(phy_rd_data[127:64]),
        .phy_dqs_sample(phy_dqs_sample[15:8]),
        .phy_dq_delay(phy_dq_delay[111:56]),
        .phy_dqs_delay(phy_dqs_delay[13:7]),
        .seq_wr_slot(lane1_seq_wr_slot),
        .seq_wr_restart(lane1_seq_wr_restart),
        .seq_rd_slot(lane1_seq_rd_slot),
        .seq_rd_restart(lane1_seq_rd_restart),
        .sweep_offset(lane1_sweep_offset),
        .sweep_group(lane1_sweep_group),
        .sweep_search(lane1_sweep_search),
        .sweep_dwell(lane1_sweep_dwell),
        .sweep_dwell_end(lane1_sweep_dwell_end),
        .sweep_clear(lane1_sweep_clear),
        .sweep_map_clear(lane1_sweep_map_clear),
        .cfg_id(2'd1),
        .cfg_req(lane1_cfg_req),
        .cfg_write(lane1_cfg_write),
        .cfg_lane(lane1_cfg_lane),
        .cfg_addr(lane1_cfg_addr),
        .cfg_wdata(lane1_cfg_wdata),
        .cfg_ack(lane1_cfg_ack),
        .cfg_err(lane1_cfg_err),
        .cfg_rdata(lane1_cfg_rdata),
        .bist_active(bist_active),
        .bist_start(lane1_bist_start),
        .bist_done(lane1_bist_done),
        .bist_fail(lane1_bist_fail),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4])
    );

    // LANE 2
    wire        lane2_seq_wr_slot;
    wire        lane2_seq_wr_restart;
    wire        lane2_seq_rd_slot;
    wire        lane2_seq_rd_restart;
    wire [7:0]  lane2_sweep_offset;
    wire [4:0]  lane2_sweep_group;
    wire        lane2_sweep_search;
    wire        lane2_sweep_dwell;
    wire        lane2_sweep_dwell_end;
    wire        lane2_sweep_clear;
    wire        lane2_sweep_map_clear;
    wire        lane2_cfg_req;
    wire        lane2_cfg_write;
    wire [1:0]  lane2_cfg_lane;
    wire [10:0] lane2_cfg_addr;
    wire [31:0] lane2_cfg_wdata;
    wire        lane2_bist_start;
    wire        lane2_cfg_ack;
    wire        lane2_cfg_err;
    wire [31:0] lane2_cfg_rdata;
    wire        lane2_bist_done;
    wire        lane2_bist_fail;

    lane_port u_port2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .seq_wr_slot_in(wr_slot),
        .seq_wr_restart_in(wr_restart),
        .seq_rd_slot_in(rd_slot),
        .seq_rd_restart_in(rd_restart),
        .sweep_offset_in(sweep_offset),
        .sweep_group_in(rd_group),
        .sweep_search_in(sweep_search),
        .sweep_dwell_in(rd_dwell),
        .sweep_dwell_end_in(rd_dwell_end),
        .sweep_clear_in(sweep_clear),
        .sweep_map_clear_in(sweep_map_clear),
        .cfg_req_in(bus_req),
        .cfg_write_in(bus_write),
        .cfg_lane_in(bus_lane),
        .cfg_addr_in(bus_addr),
        .cfg_wdata_in(host_cfg_wdata),
        .bist_start_in(bist_start),
        .seq_wr_slot(lane2_seq_wr_slot),
        .seq_wr_restart(lane2_seq_wr_restart),
        .seq_rd_slot(lane2_seq_rd_slot),
        .seq_rd_restart(lane2_seq_rd_restart),
        .sweep_offset(lane2_sweep_offset),
        .sweep_group(lane2_sweep_group),
        .sweep_search(lane2_sweep_search),
        .sweep_dwell(lane2_sweep_dwell),
        .sweep_dwell_end(lane2_sweep_dwell_end),
        .sweep_clear(lane2_sweep_clear),
        .sweep_map_clear(lane2_sweep_map_clear),
        .cfg_req(lane2_cfg_req),
        .cfg_write(lane2_cfg_write),
        .cfg_lane(lane2_cfg_lane),
        .cfg_addr(lane2_cfg_addr),
        .cfg_wdata(lane2_cfg_wdata),
        .bist_start(lane2_bist_start),
        .cfg_ack(lane2_cfg_ack),
        .cfg_err(lane2_cfg_err),
        .cfg_rdata(lane2_cfg_rdata),
        .bist_done(lane2_bist_done),
        .bist_fail(lane2_bist_fail),
        .cfg_ack_out(port_ack[2]),
        .cfg_err_out(port_err[2]),
        .cfg_rdata_out(port_rdata[95:64]),
        .bist_done_out(lane_bist_done[2]),
        .bist_fail_out(lane_bist_fail[2])
    );

    lane u_lane2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .phy_wr_data(phy_wr_data[191:128]),
        .phy_wr_en(phy_wr_en[2]),
        .phy_rd_data(phy_rd_data[191:128]),
        .phy_dqs_sample(phy_dqs_sample[23:16]),
        .phy_dq_delay(phy_dq_delay[167:112]),
        .phy_dqs_delay(phy_dqs_delay[20:14]),
        .seq_wr_slot(lane2_seq_wr_slot),
        .seq_wr_restart(lane2_seq_wr_restart),
        .seq_rd_slot(lane2_seq_rd_slot),
        .seq_rd_restart(lane2_seq_rd_restart),
        .sweep_offset(lane2_sweep_offset),
        .sweep_group(lane2_sweep_group),
        .sweep_search(lane2_sweep_search),
        .sweep_dwell(lane2_sweep_dwell),
        .sweep_dwell_end(lane2_sweep_dwell_end),
        .sweep_clear(lane2_sweep_clear),
        .sweep_map_clear(lane2_sweep_map_clear),
        .cfg_id(2'd2),
        .cfg_req(lane2_cfg_req),
        .cfg_write(lane2_cfg_write),
        .cfg_lane(lane2_cfg_lane),
        .cfg_addr(lane2_cfg_addr),
        .cfg_wdata(lane2_cfg_wdata),
        .cfg_ack(lane2_cfg_ack),
        .cfg_err(lane2_cfg_err),
        .cfg_rdata(lane2_cfg_rdata),
        .bist_active(bist_active),
        .bist_start(lane2_bist_start),
        .bist_done(lane2_bist_done),
        .bist_fail(lane2_bist_fail),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8])
    );

    // LANE 3
    wire        lane3_seq_wr_slot;
    wire        lane3_seq_wr_restart;
    wire        lane3_seq_rd_slot;
    wire        lane3_seq_rd_restart;
    wire [7:0]  lane3_sweep_offset;
    wire [4:0]  lane3_sweep_group;
    wire        lane3_sweep_search;
    wire        lane3_sweep_dwell;
    wire        lane3_sweep_dwell_end;
    wire        lane3_sweep_clear;
    wire        lane3_sweep_map_clear;
    wire        lane3_cfg_req;
    wire        lane3_cfg_write;
    wire [1:0]  lane3_cfg_lane;
    wire [10:0] lane3_cfg_addr;
    wire [31:0] lane3_cfg_wdata;
    wire        lane3_bist_start;
    wire        lane3_cfg_ack;
    wire        lane3_cfg_err;
    wire [31:0] lane3_cfg_rdata;
    wire        lane3_bist_done;
    wire        lane3_bist_fail;

    lane_port u_port3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .seq_wr_slot_in(wr_slot),
        .seq_wr_restart_in(wr_restart),
        .seq_rd_slot_in(rd_slot),
        .seq_rd_restart_in(rd_restart),
        .sweep_offset_in(sweep_offset),
        .sweep_group_in(rd_group),
        .sweep_search_in(sweep_search),
        .sweep_dwell_in(rd_dwell),
        .sweep_dwell_end_in(rd_dwell_end),
        .sweep_clear_in(sweep_clear),
        .sweep_map_clear_in(sweep_map_clear),
        .cfg_req_in(bus_req),
        .cfg_write_in(bus_write),
        .cfg_lane_in(bus_lane),
        .cfg_addr_in(bus_addr),
        .cfg_wdata_in(host_cfg_wdata),
        .bist_start_in(bist_start),
        .seq_wr_slot(lane3_seq_wr_slot),
        .seq_wr_restart(lane3_seq_wr_restart),
        .seq_rd_slot(lane3_seq_rd_slot),
        .seq_rd_restart(lane3_seq_rd_restart),
        .sweep_offset(lane3_sweep_offset),
        .sweep_group(lane3_sweep_group),
        .sweep_search(lane3_sweep_search),
        .sweep_dwell(lane3_sweep_dwell),
        .sweep_dwell_end(lane3_sweep_dwell_end),
        .sweep_clear(lane3_sweep_clear),
        .sweep_map_clear(lane3_sweep_map_clear),
        .cfg_req(lane3_cfg_req),
        .cfg_write(lane3_cfg_write),
        .cfg_lane(lane3_cfg_lane),
        .cfg_addr(lane3_cfg_addr),
        .cfg_wdata(lane3_cfg_wdata),
        .bist_start(lane3_bist_start),
        .cfg_ack(lane3_cfg_ack),
        .cfg_err(lane3_cfg_err),
        .cfg_rdata(lane3_cfg_rdata),
        .bist_done(lane3_bist_done),
        .bist_fail(lane3_bist_fail),
        .cfg_ack_out(port_ack[3]),
        .cfg_err_out(port_err[3]),
        .cfg_rdata_out(port_rdata[127:96]),
        .bist_done_out(lane_bist_done[3]),
        .bist_fail_out(lane_bist_fail[3])
    );

    lane u_lane3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .phy_wr_data(phy_wr_data[255:192]),
        .phy_wr_en(phy_wr_en[3]),
        .phy_rd_data(phy_rd_data[255:192]),
        .phy_dqs_sample(phy_dqs_sample[31:24]),
        .phy_dq_delay(phy_dq_delay[223:168]),
        .phy_dqs_delay(phy_dqs_delay[27:21]),
        .seq_wr_slot(lane3_seq_wr_slot),
        .seq_wr_restart(lane3_seq_wr_restart),
        .seq_rd_slot(lane3_seq_rd_slot),
        .seq_rd_restart(lane3_seq_rd_restart),
        .sweep_offset(lane3_sweep_offset),
        .sweep_group(lane3_sweep_group),
        .sweep_search(lane3_sweep_search),
        .sweep_dwell(lane3_sweep_dwell),
        .sweep_dwell_end(lane3_sweep_dwell_end),
        .sweep_clear(lane3_sweep_clear),
        .sweep_map_clear(lane3_sweep_map_clear),
        .cfg_id(2'd3),
        .cfg_req(lane3_cfg_req),
        .cfg_write(lane3_cfg_write),
        .cfg_lane(lane3_cfg_lane),
        .cfg_addr(lane3_cfg_addr),
        .cfg_wdata(lane3_cfg_wdata),
        .cfg_ack(lane3_cfg_ack),
        .cfg_err(lane3_cfg_err),
        .cfg_rdata(lane3_cfg_rdata),
        .bist_active(bist_active),
        .bist_start(lane3_bist_start),
        .bist_done(lane3_bist_done),
        .bist_fail(lane3_bist_fail),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12])
    );

    // TOP SCAN CHAINS
    // Chains 16 to 19 are stitched in layout.
    assign scan_out[19:16] = 4'd0;

endmodule
