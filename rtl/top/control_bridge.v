// Core half of the control bridge: address decode, busy rules and dispatch.
module control_bridge (
    input  wire        clk,
    input  wire        rst_n,

    // bridge, control-domain registers
    input  wire        ctrl_phase,
    input  wire        ctrl_warn_n,
    input  wire        req_valid,
    input  wire        req_write,
    input  wire [13:0] req_addr,
    input  wire [31:0] req_wdata,

    // bridge, response register
    output reg         core_idle,
    output reg         resp_valid,
    output reg  [1:0]  resp_code,
    output reg  [31:0] resp_rdata,

    // owners of the SRAM-backed windows
    input  wire        seq_running,
    input  wire        sweep_running,
    input  wire        map_clear_busy,
    input  wire        copy_busy,
    input  wire        bist_busy,

    // top registers
    output reg         reg_write,
    output wire [7:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,

    // program SRAM
    output reg         prog_req,
    output wire        prog_write,
    output wire [9:0]  prog_addr,        // word and half
    output wire [31:0] prog_wdata,
    input  wire        prog_ack,
    input  wire [31:0] prog_rdata,

    // results SRAM
    output reg         results_req,
    output wire        results_write,
    output wire [7:0]  results_addr,
    output wire [31:0] results_wdata,
    input  wire        results_ack,
    input  wire [31:0] results_rdata,

    // lane bus
    output reg         cfg_req,
    output wire        cfg_write,
    output wire [1:0]  cfg_lane,
    output wire [10:0] cfg_addr,
    output wire [31:0] cfg_wdata,
    input  wire        cfg_ack,
    input  wire        cfg_err,
    input  wire [31:0] cfg_rdata,

    output wire        host_busy         // holds the lane bus or the results SRAM
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DECODE = 3'd1;
    localparam [2:0] TOP = 3'd2;
    localparam [2:0] UNIT = 3'd3;
    localparam [2:0] RESPOND = 3'd4;
    localparam [2:0] SENT = 3'd5;

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    reg [2:0]  state;
    reg        cancel;                   // control reset seen, drop the response
    reg        cmd_write;
    reg [13:0] cmd_addr;                 // byte address [15:2]
    reg [31:0] cmd_wdata;
    reg        target_prog;
    reg        target_results;
    reg        target_lane;

    // FIELDS
    assign reg_addr = cmd_addr[7:0];
    assign reg_wdata = cmd_wdata;
    assign prog_write = cmd_write;
    assign prog_addr = cmd_addr[9:0];
    assign prog_wdata = cmd_wdata;
    assign results_write = cmd_write;
    assign results_addr = cmd_addr[7:0];
    assign results_wdata = cmd_wdata;
    assign cfg_write = cmd_write;
    assign cfg_lane = cmd_addr[12:11];
    assign cfg_addr = cmd_addr[10:0];
    assign cfg_wdata = cmd_wdata;

    assign host_busy = (state == UNIT) && (target_lane || target_results);

    // ADDRESS DECODE
    wire in_top;
    wire in_results;
    wire in_program;
    wire in_lane;
    wire lane_map;
    wire lane_pattern;

    assign in_top = cmd_addr[13:8] == 6'b000000;
    assign in_results = cmd_addr[13:8] == 6'b000010;
    assign in_program = cmd_addr[13:10] == 4'b0001;
    assign in_lane = cmd_addr[13];
    assign lane_map = cmd_addr[10:9] == 2'b01;
    assign lane_pattern = cmd_addr[10];

    // BUSY RULES
    wire program_busy;
    wire results_busy;
    wire lane_busy;

    assign program_busy = seq_running || bist_busy;
    assign results_busy = copy_busy || bist_busy;
    assign lane_busy = copy_busy
        || (lane_pattern && (seq_running || bist_busy))
        || (lane_map && (sweep_running || map_clear_busy || bist_busy));

    // UNIT ANSWER
    wire        unit_ack;
    wire        unit_err;
    wire [31:0] unit_rdata;

    assign unit_ack = (target_prog && prog_ack) || (target_results && results_ack) || (target_lane && cfg_ack);
    assign unit_err = target_lane && cfg_err;
    assign unit_rdata = target_prog ? prog_rdata : (target_results ? results_rdata : cfg_rdata);

    // SEQUENCE
    // Requests are taken in core cycles that end between two control edges, so each is seen once.
    // A response is raised and dropped only at control edges, so the control side sees it once.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            cancel <= 1'b0;
            core_idle <= 1'b1;
            resp_valid <= 1'b0;
            resp_code <= OKAY;
            resp_rdata <= 32'd0;
            cmd_write <= 1'b0;
            cmd_addr <= 14'd0;
            cmd_wdata <= 32'd0;
            target_prog <= 1'b0;
            target_results <= 1'b0;
            target_lane <= 1'b0;
            reg_write <= 1'b0;
            prog_req <= 1'b0;
            results_req <= 1'b0;
            cfg_req <= 1'b0;
        end else begin
            reg_write <= 1'b0;
            prog_req <= 1'b0;
            results_req <= 1'b0;
            cfg_req <= 1'b0;
            if (!ctrl_warn_n && state != IDLE) begin
                cancel <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (!ctrl_phase && ctrl_warn_n && req_valid) begin
                        cmd_write <= req_write;
                        cmd_addr <= req_addr;
                        cmd_wdata <= req_wdata;
                        cancel <= 1'b0;
                        core_idle <= 1'b0;
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    target_prog <= 1'b0;
                    target_results <= 1'b0;
                    target_lane <= 1'b0;
                    if (in_top) begin
                        reg_write <= cmd_write;
                        state <= TOP;
                    end else if (in_program && !program_busy) begin
                        prog_req <= 1'b1;
                        target_prog <= 1'b1;
                        state <= UNIT;
                    end else if (in_results && !results_busy) begin
                        results_req <= 1'b1;
                        target_results <= 1'b1;
                        state <= UNIT;
                    end else if (in_lane && !lane_busy) begin
                        cfg_req <= 1'b1;
                        target_lane <= 1'b1;
                        state <= UNIT;
                    end else begin
                        resp_code <= (in_program || in_results || in_lane) ? SLVERR : DECERR;
                        resp_rdata <= 32'd0;
                        state <= RESPOND;
                    end
                end

                TOP: begin
                    resp_code <= OKAY;
                    resp_rdata <= cmd_write ? 32'd0 : reg_rdata;
                    state <= RESPOND;
                end

                UNIT: begin
                    if (unit_ack) begin
                        resp_code <= unit_err ? SLVERR : OKAY;
                        resp_rdata <= (unit_err || cmd_write) ? 32'd0 : unit_rdata;
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (ctrl_phase) begin
                        if (cancel || !ctrl_warn_n) begin
                            core_idle <= 1'b1;
                            state <= IDLE;
                        end else begin
                            resp_valid <= 1'b1;
                            state <= SENT;
                        end
                    end
                end

                default: begin
                    if (ctrl_phase) begin
                        resp_valid <= 1'b0;
                        core_idle <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
