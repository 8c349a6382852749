`timescale 1ns/1ps
// Reads the word at 0x0C0 through the control port and compares it with +revision or +word.
`ifndef BERT_TOP
`define BERT_TOP bert
`endif
`ifndef BERT_LANES
`define BERT_LANES 4
`endif

module revision_tb;

    localparam int LANES = `BERT_LANES;

    localparam logic [15:0] ID_OFFSET = 16'h0000;
    localparam logic [15:0] REVISION_OFFSET = 16'h00C0;
    localparam logic [31:0] ID_VALUE = 32'h4A425254;

    // CLOCK, RESETS AND PINS
    real         period_ns = 7.5;
    int          revision = 0;
    logic [31:0] word;           // expected at 0x0C0
    bit          whole_word;     // identification given by +word
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axi_aresetn = 1'b0;

    logic [15:0] awaddr = 16'd0;
    logic        awvalid = 1'b0;
    logic [31:0] wdata = 32'd0;
    logic        wvalid = 1'b0;
    logic        bready = 1'b0;
    logic [15:0] araddr = 16'd0;
    logic        arvalid = 1'b0;
    logic        rready = 1'b0;

    wire         ctrl_clk;
    wire         awready;
    wire         wready;
    wire [1:0]   bresp;
    wire         bvalid;
    wire         arready;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire         rvalid;
    wire [64*LANES-1:0] phy_wr_data;
    wire [LANES-1:0]    phy_wr_en;
    wire [56*LANES-1:0] phy_dq_delay;
    wire [7*LANES-1:0]  phy_dqs_delay;
    wire [39:0]         phy_ca;
    wire [4*LANES+3:0]  scan_out;

    `BERT_TOP dut (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_clk(ctrl_clk),
        .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awaddr(awaddr),
        .s_axi_awvalid(awvalid),
        .s_axi_awready(awready),
        .s_axi_wdata(wdata),
        .s_axi_wstrb(4'hF),
        .s_axi_wvalid(wvalid),
        .s_axi_wready(wready),
        .s_axi_bresp(bresp),
        .s_axi_bvalid(bvalid),
        .s_axi_bready(bready),
        .s_axi_araddr(araddr),
        .s_axi_arvalid(arvalid),
        .s_axi_arready(arready),
        .s_axi_rdata(rdata),
        .s_axi_rresp(rresp),
        .s_axi_rvalid(rvalid),
        .s_axi_rready(rready),
        .phy_wr_data(phy_wr_data),
        .phy_wr_en(phy_wr_en),
        .phy_rd_data('0),
        .phy_dqs_sample('0),
        .phy_dq_delay(phy_dq_delay),
        .phy_dqs_delay(phy_dqs_delay),
        .phy_ca(phy_ca),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out(scan_out)
    );

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // REPORTING
    int failures = 0;

    function automatic void fail(input string message);
        failures++;
        $display("REVISION FAIL %s", message);
    endfunction

    initial begin : watchdog
        #(period_ns * 20000.0);
        fail("watchdog after 20000 cycles");
        $finish;
    end

    // CONTROL PORT
    // The master drives at the falling edge of ctrl_clk and samples 1 ns later, well ahead of the
    // rising edge that completes a handshake: a netlist without delays changes its outputs in the
    // time step of that edge.
    typedef enum {READ_ADDRESS, READ_DATA, WRITE, WRITE_RESPONSE} channel_t;

    logic [31:0] sampled_data;
    logic [1:0]  sampled_response;

    function automatic logic channel_ready(input channel_t channel);
        case (channel)
            READ_ADDRESS: return arready;
            READ_DATA:    return rvalid;
            WRITE:        return awready & wready;
            default:      return bvalid;
        endcase
    endfunction

    // Returns after the rising edge of the handshake; the caller has just set its own side.
    task automatic handshake(input channel_t channel, input string what);
        bit seen;
        seen = 1'b0;
        for (int waited = 0; waited < 100 && !seen; waited++) begin
            if (waited > 0)
                @(negedge ctrl_clk);
            #1;
            seen = (channel_ready(channel) === 1'b1);
            sampled_data = rdata;
            sampled_response = (channel == WRITE_RESPONSE) ? bresp : rresp;
            @(posedge ctrl_clk);
        end
        if (!seen) begin
            fail($sformatf("%s: no handshake within 100 control cycles", what));
            sampled_response = 2'bxx;
        end
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        @(negedge ctrl_clk);
        araddr = address;
        arvalid = 1'b1;
        handshake(READ_ADDRESS, $sformatf("read of 0x%04h", address));
        @(negedge ctrl_clk);
        arvalid = 1'b0;
        rready = 1'b1;
        handshake(READ_DATA, $sformatf("read data of 0x%04h", address));
        data = sampled_data;
        response = sampled_response;
        @(negedge ctrl_clk);
        rready = 1'b0;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
        @(negedge ctrl_clk);
        awaddr = address;
        wdata = data;
        awvalid = 1'b1;
        wvalid = 1'b1;
        handshake(WRITE, $sformatf("write to 0x%04h", address));
        @(negedge ctrl_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        handshake(WRITE_RESPONSE, $sformatf("write response of 0x%04h", address));
        response = sampled_response;
        @(negedge ctrl_clk);
        bready = 1'b0;
    endtask

    task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== 2'b00)
            fail($sformatf("%s at 0x%04h answered %b", what, address, response));
        else if (data !== expected)
            fail($sformatf("%s at 0x%04h is 0x%08h, expected 0x%08h", what, address, data, expected));
        else
            $display("read 0x%04h: 0x%08h (%s)", address, data, what);
    endtask

    // MAIN
    initial begin : main
        logic [1:0] response;
        string register;
        if (!$value$plusargs("revision=%d", revision))
            revision = 0;
        if (revision < 0 || revision > 255)
            fail($sformatf("+revision=%0d does not fit 8 bits", revision));
        whole_word = $value$plusargs("word=%h", word);
        if (!whole_word)
            word = 32'(revision);
        register = whole_word ? "identification" : "METAL_REVISION";

        // The control reset is held until ctrl_clk runs, which it does once the core reset has ended.
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge clk);
        s_axi_aresetn = 1'b1;
        repeat (20) @(posedge clk);

        read_check(ID_OFFSET, ID_VALUE, "ID");
        read_check(REVISION_OFFSET, word, register);

        // read only, and decoded at its own offset
        axi_write(REVISION_OFFSET, ~word, response);
        if (response !== 2'b00)
            fail($sformatf("write to %s answered %b", register, response));
        read_check(REVISION_OFFSET, word, {register, " after a write"});
        read_check(REVISION_OFFSET - 16'h4, 32'd0, "empty offset below");
        read_check(REVISION_OFFSET + 16'h4, 32'd0, "empty offset above");

        if (failures != 0)
            $display("REVISION FAIL %0d failed checks, expected %s 0x%08h", failures, register, word);
        else if (whole_word && word[31:8] == 24'd0)
            $display("REVISION PASS identification 0x%08h: none, metal revision %0d", word, word[7:0]);
        else if (whole_word)
            $display("REVISION PASS identification 0x%08h: product 0x%04h, speed grade %0d, base revision %0d, metal revision %0d",
                     word, word[31:16], word[15:12], word[11:8], word[7:0]);
        else
            $display("REVISION PASS revision %0d", revision);
        $finish;
    end

endmodule
