// AXI4-Lite slave and the control half of the bridge to the core domain.
module control_slave (
    input  wire        clk_ctrl,
    input  wire        rst_n,

    // AXI4-Lite
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    // bridge, core-domain registers
    input  wire        core_warn_n,
    input  wire        core_idle,
    input  wire        resp_valid,
    input  wire [1:0]  resp_code,
    input  wire [31:0] resp_rdata,

    // bridge, request register
    output reg         req_valid,
    output reg         req_write,
    output reg  [13:0] req_addr,         // byte address [15:2]
    output reg  [31:0] req_wdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ISSUE = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] RESPOND = 2'd3;

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg [1:0] state;
    reg       write_ready;

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;

    // HANDSHAKE AND BRIDGE
    // Ready is raised one cycle after the valids are seen, and never while the core reset is near.
    // A master in reset may drop valid under ready, and then nothing is accepted.
    always @(posedge clk_ctrl or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            write_ready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bresp <= OKAY;
            s_axi_bvalid <= 1'b0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= OKAY;
            s_axi_rvalid <= 1'b0;
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_addr <= 14'd0;
            req_wdata <= 32'd0;
        end else begin
            write_ready <= 1'b0;
            s_axi_arready <= 1'b0;
            req_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (write_ready && s_axi_awvalid && s_axi_wvalid) begin
                        req_write <= 1'b1;
                        req_addr <= s_axi_awaddr[15:2];
                        req_wdata <= s_axi_wdata;
                        if (s_axi_wstrb != 4'hF) begin
                            s_axi_bresp <= SLVERR;
                            s_axi_bvalid <= 1'b1;
                            state <= RESPOND;
                        end else begin
                            state <= ISSUE;
                        end
                    end else if (s_axi_arready && s_axi_arvalid) begin
                        req_write <= 1'b0;
                        req_addr <= s_axi_araddr[15:2];
                        state <= ISSUE;
                    end else if (core_warn_n) begin
                        if (s_axi_awvalid && s_axi_wvalid) begin
                            write_ready <= 1'b1;
                        end else if (s_axi_arvalid) begin
                            s_axi_arready <= 1'b1;
                        end
                    end
                end

                ISSUE: begin
                    if (!core_warn_n) begin
                        if (req_write) begin
                            s_axi_bresp <= SLVERR;
                            s_axi_bvalid <= 1'b1;
                        end else begin
                            s_axi_rdata <= 32'd0;
                            s_axi_rresp <= SLVERR;
                            s_axi_rvalid <= 1'b1;
                        end
                        state <= RESPOND;
                    end else if (core_idle) begin
                        req_valid <= 1'b1;
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (!core_warn_n) begin
                        if (req_write) begin
                            s_axi_bresp <= SLVERR;
                            s_axi_bvalid <= 1'b1;
                        end else begin
                            s_axi_rdata <= 32'd0;
                            s_axi_rresp <= SLVERR;
                            s_axi_rvalid <= 1'b1;
                        end
                        state <= RESPOND;
                    end else if (resp_valid) begin
                        if (req_write) begin
                            s_axi_bresp <= resp_code;
                            s_axi_bvalid <= 1'b1;
                        end else begin
                            s_axi_rdata <= resp_rdata;
                            s_axi_rresp <= resp_code;
                            s_axi_rvalid <= 1'b1;
                        end
                        state <= RESPOND;
                    end
                end

                default: begin
                    if (s_axi_bvalid && s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        state <= IDLE;
                    end
                    if (s_axi_rvalid && s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
