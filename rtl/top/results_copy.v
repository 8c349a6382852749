// Results unit: the training-results SRAM and the copy of every lane's results into it.
module results_copy (
    input  wire        clk,
    input  wire        rst_n,

    // actions and status
    input  wire        copy_start,
    input  wire        auto_start,
    input  wire        bist_busy,
    input  wire        host_busy,
    output reg         busy,
    output reg         done,
    output reg         refused,

    // lane bus
    output reg         owns_bus,
    output reg         cfg_req,
    output wire [1:0]  cfg_lane,
    output wire [10:0] cfg_addr,
    input  wire        cfg_ack,
    input  wire [31:0] cfg_rdata,

    // control port access
    input  wire        host_req,
    input  wire        host_write,
    input  wire [7:0]  host_addr,
    input  wire [31:0] host_wdata,
    output reg         host_ack,
    output wire [31:0] host_rdata,

    // memory BIST
    input  wire        bist_sel,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_wdata,
    output wire [31:0] sram_dout
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PENDING = 2'd1;
    localparam [1:0] COPY = 2'd2;

    reg [1:0] state;
    reg [5:0] index;                     // lane and register: WINDOW[0..7], ALIGN[0..7]

    // Lane k's WINDOW[d] and ALIGN[d] are word addresses 0x20 to 0x2F and go to results word 16k + d.
    assign cfg_lane = index[5:4];
    assign cfg_addr = {7'b0000010, index[3:0]};

    // COPY
    wire accept;

    assign accept = (copy_start || auto_start) && !busy && !bist_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            index <= 6'd0;
            busy <= 1'b0;
            done <= 1'b0;
            refused <= 1'b0;
            owns_bus <= 1'b0;
            cfg_req <= 1'b0;
        end else begin
            cfg_req <= 1'b0;
            if (copy_start && !busy && bist_busy) begin
                refused <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (accept) begin
                        busy <= 1'b1;
                        done <= 1'b0;
                        refused <= 1'b0;
                        index <= 6'd0;
                        state <= PENDING;
                    end
                end

                // A control access already on the lane bus or the SRAM finishes first.
                PENDING: begin
                    if (!host_busy) begin
                        owns_bus <= 1'b1;
                        cfg_req <= 1'b1;
                        state <= COPY;
                    end
                end

                default: begin
                    if (cfg_ack) begin
                        if (index == 6'd63) begin
                            owns_bus <= 1'b0;
                            busy <= 1'b0;
                            done <= 1'b1;
                            state <= IDLE;
                        end else begin
                            index <= index + 6'd1;
                            cfg_req <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    // RESULTS SRAM
    reg        sram_men;
    reg        sram_wen;
    reg        sram_ren;
    reg [7:0]  sram_addr;
    reg [31:0] sram_din;
    reg [31:0] dout_q;

    sram_1p #(
        .WORDS(256),
        .BITS(32),
        .ADDR_BITS(8)
    ) u_results (
        .clk(clk),
        .bist_sel(bist_sel),
        .men(sram_men),
        .wen(sram_wen),
        .ren(sram_ren),
        .addr(sram_addr),
        .din(sram_din),
        .bm(32'hFFFFFFFF),
        .bist_men(bist_read || bist_write),
        .bist_wen(bist_write),
        .bist_ren(bist_read),
        .bist_addr(bist_addr),
        .bist_din(bist_wdata),
        .dout(sram_dout)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
            sram_addr <= 8'd0;
            sram_din <= 32'd0;
        end else if (owns_bus) begin
            sram_men <= (state == COPY) && cfg_ack;
            sram_wen <= (state == COPY) && cfg_ack;
            sram_ren <= 1'b0;
            sram_addr <= {2'b00, index};
            sram_din <= cfg_rdata;
        end else begin
            sram_men <= host_req;
            sram_wen <= host_req && host_write;
            sram_ren <= host_req && !host_write;
            // The address moves only with a request, so that it holds around the BIST select.
            if (host_req) begin
                sram_addr <= host_addr;
            end
            sram_din <= host_wdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_q <= 32'd0;
        end else begin
            dout_q <= sram_dout;
        end
    end

    // CONTROL PORT READ PIPELINE
    // The control port keeps the SRAM until the copy owns the bus: an access that the bridge decoded
    // in the cycle in which an automatic copy was accepted is served first, while the copy waits in
    // PENDING for the bridge.
    reg host_access;
    reg host_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_access <= 1'b0;
            host_dout <= 1'b0;
            host_ack <= 1'b0;
        end else begin
            host_access <= !owns_bus && host_req;
            host_dout <= host_access;
            host_ack <= host_dout;
        end
    end

    assign host_rdata = dout_q;

endmodule
