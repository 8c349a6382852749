// Lane register block on the configuration bus.
module lane_regs #(
    parameter CANDIDATES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_active,
    input  wire [1:0]   cfg_id,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [1:0]   cfg_lane,
    input  wire [10:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_ack,
    output reg          cfg_err,
    output reg  [31:0]  cfg_rdata,
    output wire         pat_start,
    output wire         map_start,
    output wire         access_write,
    output wire [9:0]   access_addr,
    output wire [31:0]  access_wdata,
    input  wire         pat_done,
    input  wire [31:0]  pat_rdata,
    input  wire         map_done,
    input  wire         map_err,
    input  wire [31:0]  map_rdata,
    output reg  [4:0]   lane_ctrl,
    output wire         stat_clear,
    output reg  [2:0]   ret_lat,
    output reg  [8:0]   pat_first,
    output reg  [8:0]   pat_last,
    output reg  [30:0]  prbs_seed,
    output reg  [15:0]  wf_threshold,
    output wire         dqs_code_write,
    output wire [6:0]   dqs_code_wdata,
    output reg  [3:0]   dqs_holdoff,
    output reg  [55:0]  dq_base,         // 7 bits a DQ
    output reg  [31:0]  slip,            // 4 bits a DQ
    output reg          inject_enable,
    output reg  [2:0]   inject_macro,
    output reg  [8:0]   inject_addr,
    input  wire [31:0]  stat_words,
    input  wire [31:0]  stat_errors,
    input  wire [15:0]  dwell_words,
    input  wire [6:0]   dqs_code,
    input  wire [7:0]   window_valid,
    input  wire [55:0]  window_center,
    input  wire [55:0]  window_first,
    input  wire [63:0]  window_length,
    input  wire [7:0]   align_valid,
    input  wire [127:0] align_score,
    input  wire [47:0]  align_value,
    input  wire         bist_done,
    input  wire [4:0]   bist_macro_fail,
    input  wire [44:0]  bist_macro_addr
);

    localparam [3:0] LANE_CANDIDATES = CANDIDATES;

    // REQUEST DECODE
    wire       request;
    wire       to_registers;
    wire       to_map;
    wire       to_pattern;
    wire       register_write;
    wire [8:0] index;

    assign request = cfg_req && (cfg_lane == cfg_id);
    assign to_registers = request && (cfg_addr[10:9] == 2'b00);
    assign to_map = request && (cfg_addr[10:9] == 2'b01);
    assign to_pattern = request && cfg_addr[10];
    assign register_write = to_registers && cfg_write;
    assign index = cfg_addr[8:0];

    // SRAM-backed windows fail at once while BIST holds the macros.
    assign pat_start = to_pattern && !bist_active;
    assign map_start = to_map && !bist_active;
    assign access_write = cfg_write;
    assign access_addr = cfg_addr[9:0];
    assign access_wdata = cfg_wdata;

    // CONTROL REGISTERS
    assign stat_clear = register_write && (index == 9'h002) && cfg_wdata[0];
    assign dqs_code_write = register_write && (index == 9'h00C);
    assign dqs_code_wdata = cfg_wdata[6:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_ctrl <= 5'h00;
            ret_lat <= 3'h0;
            pat_first <= 9'h000;
            pat_last <= 9'h000;
            prbs_seed <= 31'h7FFF_FFFF;
            wf_threshold <= 16'h0000;
            dqs_holdoff <= 4'd2;
            inject_enable <= 1'b0;
            inject_macro <= 3'd0;
            inject_addr <= 9'h000;
        end else if (register_write) begin
            case (index)
                9'h001: lane_ctrl <= cfg_wdata[4:0];
                9'h004: ret_lat <= cfg_wdata[2:0];
                9'h005: pat_first <= cfg_wdata[8:0];
                9'h006: pat_last <= cfg_wdata[8:0];
                9'h007: prbs_seed <= cfg_wdata[30:0];
                9'h00A: wf_threshold <= cfg_wdata[15:0];
                9'h00D: dqs_holdoff <= cfg_wdata[3:0];
                9'h036: begin
                    inject_enable <= cfg_wdata[0];
                    inject_macro <= cfg_wdata[3:1];
                    inject_addr <= cfg_wdata[16:8];
                end
                default: begin
                end
            endcase
        end
    end

    genvar d;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dq
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    dq_base[7*d +: 7] <= 7'd64;
                    slip[4*d +: 4] <= 4'h0;
                end else if (register_write && (index[8:4] == 5'h01) && (index[2:0] == d)) begin
                    if (index[3]) begin
                        slip[4*d +: 4] <= cfg_wdata[3:0];
                    end else begin
                        dq_base[7*d +: 7] <= cfg_wdata[6:0];
                    end
                end
            end
        end
    endgenerate

    // READ DATA
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'h0;
        case (index[8:3])
            6'h00: begin
                case (index[2:0])
                    3'h0: read_data = {24'h0, LANE_CANDIDATES, 2'b00, cfg_id};
                    3'h1: read_data = {27'h0, lane_ctrl};
                    3'h4: read_data = {29'h0, ret_lat};
                    3'h5: read_data = {23'h0, pat_first};
                    3'h6: read_data = {23'h0, pat_last};
                    3'h7: read_data = {1'b0, prbs_seed};
                    default: read_data = 32'h0;
                endcase
            end
            6'h01: begin
                case (index[2:0])
                    3'h0: read_data = stat_words;
                    3'h1: read_data = stat_errors;
                    3'h2: read_data = {16'h0, wf_threshold};
                    3'h3: read_data = {16'h0, dwell_words};
                    3'h4: read_data = {25'h0, dqs_code};
                    3'h5: read_data = {28'h0, dqs_holdoff};
                    default: read_data = 32'h0;
                endcase
            end
            6'h02: read_data = {25'h0, dq_base[7*index[2:0] +: 7]};
            6'h03: read_data = {28'h0, slip[4*index[2:0] +: 4]};
            6'h04: read_data = {window_valid[index[2:0]], 7'h00, window_length[8*index[2:0] +: 8],
                                1'b0, window_first[7*index[2:0] +: 7], 1'b0, window_center[7*index[2:0] +: 7]};
            6'h05: read_data = {align_valid[index[2:0]], 7'h00, align_score[16*index[2:0] +: 16],
                                2'b00, align_value[6*index[2:0] +: 6]};
            6'h06: begin
                case (index[2:0])
                    3'h0: read_data = {23'h0, bist_done, 3'b000, bist_macro_fail};
                    3'h1: read_data = {bist_macro_fail[0], 22'h0, bist_macro_addr[8:0]};
                    3'h2: read_data = {bist_macro_fail[1], 22'h0, bist_macro_addr[17:9]};
                    3'h3: read_data = {bist_macro_fail[2], 22'h0, bist_macro_addr[26:18]};
                    3'h4: read_data = {bist_macro_fail[3], 22'h0, bist_macro_addr[35:27]};
                    3'h5: read_data = {bist_macro_fail[4], 22'h0, bist_macro_addr[44:36]};
                    3'h6: read_data = {15'h0, inject_addr, 4'h0, inject_macro, inject_enable};
                    default: read_data = 32'h0;
                endcase
            end
            default: read_data = 32'h0;
        endcase
    end

    // RESPONSE
    // Only the addressed lane drives the response, and it holds 0 otherwise.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            cfg_rdata <= 32'h0;
        end else if (to_registers) begin
            cfg_ack <= 1'b1;
            cfg_err <= 1'b0;
            cfg_rdata <= cfg_write ? 32'h0 : read_data;
        end else if ((to_pattern || to_map) && bist_active) begin
            cfg_ack <= 1'b1;
            cfg_err <= 1'b1;
            cfg_rdata <= 32'h0;
        end else if (pat_done) begin
            cfg_ack <= 1'b1;
            cfg_err <= 1'b0;
            cfg_rdata <= pat_rdata;
        end else if (map_done) begin
            cfg_ack <= 1'b1;
            cfg_err <= map_err;
            cfg_rdata <= map_rdata;
        end else begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            cfg_rdata <= 32'h0;
        end
    end

endmodule
