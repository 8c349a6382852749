// Four-state check that no output of the top is unknown once both resets have acted.
`timescale 1ns/1ps
`ifndef BERT_LANES
`define BERT_LANES 4
`endif
`ifndef BERT_TOP
`define BERT_TOP bert
`endif
module xcheck_tb;

    localparam LANES = `BERT_LANES;
    localparam CHAINS = 4 * LANES + 4;

    // STIMULUS
    reg                 clk = 1'b0;
    reg                 rst_n = 1'b0;
    reg                 s_axi_aresetn = 1'b0;
    reg  [64*LANES-1:0] phy_rd_data = {64*LANES{1'b0}};
    reg  [8*LANES-1:0]  phy_dqs_sample = {8*LANES{1'b0}};
    reg  [CHAINS-1:0]   scan_in = {CHAINS{1'b0}};

    // OUTPUTS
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
    wire [56*LANES-1:0] phy_dq_delay;
    wire [7*LANES-1:0]  phy_dqs_delay;
    wire [39:0]         phy_ca;
    wire [CHAINS-1:0]   scan_out;

    integer cycle;
    integer unknown_cycles;

    always #4 clk = ~clk;

    `BERT_TOP dut (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_clk(ctrl_clk),
        .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awaddr(16'd0),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata(32'd0),
        .s_axi_wstrb(4'd0),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(s_axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(1'b0),
        .s_axi_araddr(16'd0),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(1'b0),
        .phy_wr_data(phy_wr_data),
        .phy_wr_en(phy_wr_en),
        .phy_rd_data(phy_rd_data),
        .phy_dqs_sample(phy_dqs_sample),
        .phy_dq_delay(phy_dq_delay),
        .phy_dqs_delay(phy_dqs_delay),
        .phy_ca(phy_ca),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // RESET SEQUENCE
    // The control clock's phase is set when the core reset ends, so the control reset is released after it.
    initial begin
        unknown_cycles = 0;
        repeat (24) @(posedge clk);
        rst_n = 1'b1;
        repeat (32) @(posedge clk);
        s_axi_aresetn = 1'b1;
        repeat (16) @(posedge clk);
        // Outputs are sampled in both halves of the core cycle, since ctrl_clk is low in the second.
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(clk);
            #2;
            if ($isunknown({ctrl_clk, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                            s_axi_rdata, s_axi_rresp, s_axi_rvalid, phy_wr_data, phy_wr_en, phy_dq_delay,
                            phy_dqs_delay, phy_ca, scan_out})) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles < 5)
                    $display("unknown output at half cycle %0d: ctrl_clk=%b axi=%b%b%b%b%b%b phy_wr_en=%b phy_ca=%h dqs=%h scan_out=%h",
                             cycle, ctrl_clk, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                             s_axi_rresp, phy_wr_en, phy_ca, phy_dqs_delay, scan_out);
            end
        end
        if (unknown_cycles != 0) begin
            $error("XCHECK FAIL: outputs unknown in %0d of 400 half cycles after reset", unknown_cycles);
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
