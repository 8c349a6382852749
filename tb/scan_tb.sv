// Shift test of every scan chain of the routed top against the pins and lengths of the scan description.
`timescale 1ns/1ps
`ifndef BERT_LANES
`define BERT_LANES 4
`endif
`ifndef BERT_TOP
`define BERT_TOP bert
`endif
module scan_tb;

    localparam LANES = `BERT_LANES;
    localparam CHAINS = 4 * LANES + 4;
    localparam HISTORY = 32768;

    // STIMULUS
    reg                 clk = 1'b0;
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

    always #10 clk = ~clk;

    `BERT_TOP dut (
        .clk(clk),
        .rst_n(1'b1),
        .ctrl_clk(ctrl_clk),
        .s_axi_aresetn(1'b1),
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
        .phy_rd_data({64*LANES{1'b0}}),
        .phy_dqs_sample({8*LANES{1'b0}}),
        .phy_dq_delay(phy_dq_delay),
        .phy_dqs_delay(phy_dqs_delay),
        .phy_ca(phy_ca),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // CHAIN STATE
    integer length [0:CHAINS-1];     // from the scan description
    integer in_bit [0:CHAINS-1];
    integer out_bit [0:CHAINS-1];
    integer measured [0:CHAINS-1];   // walking one latency
    integer mismatches [0:CHAINS-1];
    reg [CHAINS-1:0] history [0:HISTORY-1];
    integer cycle = 0;
    integer longest = 0;
    integer chain;
    integer failures = 0;
    integer described;
    reg [CHAINS-1:0] ins_seen = {CHAINS{1'b0}};
    reg [CHAINS-1:0] outs_seen = {CHAINS{1'b0}};

    // One shift cycle: scan_out is sampled and scan_in changed at the falling edge, so the word
    // driven in cycle n leaves a chain of length L in cycle n + L.
    task shift(input [CHAINS-1:0] word);
        integer index;
        begin
            @(negedge clk);
            for (index = 0; index < CHAINS; index = index + 1) begin
                if (cycle >= length[index]) begin
                    if (scan_out[out_bit[index]] !== history[cycle - length[index]][in_bit[index]]) begin
                        if (mismatches[index] < 3)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", index, cycle,
                                     scan_out[out_bit[index]], history[cycle - length[index]][in_bit[index]]);
                        mismatches[index] = mismatches[index] + 1;
                    end
                end
            end
            history[cycle] = word;
            scan_in = word;
            cycle = cycle + 1;
        end
    endtask

    integer start;
    integer step;

    initial begin
        if (!$value$plusargs("chains=%d", described) || described != CHAINS) begin
            $display("the scan description must give %0d chains", CHAINS);
            failures = failures + 1;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
                || !$value$plusargs($sformatf("chain%0d_in=%%d", chain), in_bit[chain])
                || !$value$plusargs($sformatf("chain%0d_out=%%d", chain), out_bit[chain])) begin
                $display("chain %0d: pins or length missing", chain);
                length[chain] = 0;
                in_bit[chain] = chain;
                out_bit[chain] = chain;
                failures = failures + 1;
            end

            // Every scan pin must belong to exactly one chain.
            if (in_bit[chain] < 0 || in_bit[chain] >= CHAINS || out_bit[chain] < 0 || out_bit[chain] >= CHAINS) begin
                $display("chain %0d: scan_in[%0d] or scan_out[%0d] does not exist", chain, in_bit[chain], out_bit[chain]);
                in_bit[chain] = chain;
                out_bit[chain] = chain;
                failures = failures + 1;
            end else if (ins_seen[in_bit[chain]] || outs_seen[out_bit[chain]]) begin
                $display("chain %0d: scan_in[%0d] or scan_out[%0d] also in another chain", chain, in_bit[chain],
                         out_bit[chain]);
                failures = failures + 1;
            end
            ins_seen[in_bit[chain]] = 1'b1;
            outs_seen[out_bit[chain]] = 1'b1;
            if (length[chain] > longest)
                longest = length[chain];
            measured[chain] = -1;
            mismatches[chain] = 0;
        end
        if (8 * longest + 64 > HISTORY) begin
            $display("chains too long for the history of %0d cycles", HISTORY);
            failures = failures + 1;
            longest = 0;
        end

        // FLUSH
        for (step = 0; step < longest + 16; step = step + 1)
            shift({CHAINS{1'b0}});

        // WALKING ONE
        start = cycle;
        shift({CHAINS{1'b1}});
        for (step = 0; step < longest + 16; step = step + 1) begin
            shift({CHAINS{1'b0}});
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (measured[chain] < 0 && scan_out[out_bit[chain]] === 1'b1)
                    measured[chain] = cycle - 1 - start;
        end

        // ALTERNATING PATTERN AND ITS INVERSE
        for (step = 0; step < 2 * longest; step = step + 1)
            shift(step[0] ? {CHAINS{1'b1}} : {CHAINS{1'b0}});
        for (step = 0; step < 2 * longest; step = step + 1)
            shift(step[0] ? {CHAINS{1'b0}} : {CHAINS{1'b1}});

        // Every chain gets data of its own here, so that two chains crossed at the same
        // position are caught, which the common patterns above cannot show.
        for (step = 0; step < longest; step = step + 1)
            shift($urandom);
        for (step = 0; step < longest + 1; step = step + 1)
            shift({CHAINS{1'b0}});

        // RESULT
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %2d  scan_in[%0d] to scan_out[%0d]  length %5d  walking one %5d  mismatches %0d", chain,
                     in_bit[chain], out_bit[chain], length[chain], measured[chain], mismatches[chain]);
            if (measured[chain] != length[chain] || mismatches[chain] != 0 || length[chain] == 0)
                failures = failures + 1;
        end
        $display("%0d shift cycles", cycle);
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $error("SCAN FAIL: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
