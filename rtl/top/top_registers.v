// Top register file: configuration, action pulses and the status read mux.
module top_registers #(
    parameter CANDIDATES = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    // register port
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,         // word offset in the window
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,

    // sequencer
    output reg  [8:0]  seq_first,
    output reg  [8:0]  seq_last,
    output reg  [8:0]  seq_loop_first,
    output reg  [8:0]  seq_loop_last,
    output reg  [15:0] seq_loop_count,
    output reg  [4:0]  seq_wr_latency,
    output reg  [4:0]  seq_rd_latency,
    output reg         seq_start,
    output reg         seq_stop,
    input  wire        seq_running,
    input  wire        seq_done,
    input  wire        seq_refused,
    input  wire        seq_collision,
    input  wire [31:0] seq_slots,

    // sweep
    output reg         sweep_search,
    output reg         sweep_auto_copy,
    output reg  [7:0]  sweep_first,
    output reg  [7:0]  sweep_last,
    output reg  [4:0]  sweep_group,
    output reg  [15:0] sweep_dwell,
    output reg  [15:0] sweep_settle,
    output reg  [15:0] sweep_hold,
    output reg         sweep_start,
    output reg         sweep_stop,
    output reg         sweep_map_clear,
    input  wire        sweep_running,
    input  wire        sweep_done,
    input  wire        sweep_aborted,
    input  wire        sweep_refused,
    input  wire        map_clear_busy,
    input  wire [7:0]  position_offset,
    input  wire [4:0]  position_group,
    input  wire [15:0] position_dwells,

    // results copy
    output reg         copy_start,
    input  wire        copy_busy,
    input  wire        copy_done,
    input  wire        copy_refused,

    // memory BIST
    output reg         bist_start,
    output reg         inject_enable,
    output reg         inject_macro,
    output reg  [8:0]  inject_addr,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire        bist_refused,
    input  wire [5:0]  bist_fail_macros,
    input  wire [31:0] bist_cycles,
    input  wire        prog_fail,
    input  wire [8:0]  prog_fail_addr,
    input  wire        results_fail,
    input  wire [7:0]  results_fail_addr
);

    // OFFSETS
    localparam [7:0] ID = 8'h00;
    localparam [7:0] CONFIG = 8'h01;
    localparam [7:0] SEQ_CTRL = 8'h04;
    localparam [7:0] SEQ_STATUS = 8'h05;
    localparam [7:0] SEQ_FIRST = 8'h06;
    localparam [7:0] SEQ_LAST = 8'h07;
    localparam [7:0] SEQ_LOOP_FIRST = 8'h08;
    localparam [7:0] SEQ_LOOP_LAST = 8'h09;
    localparam [7:0] SEQ_LOOP_COUNT = 8'h0A;
    localparam [7:0] SEQ_WR_LAT = 8'h0B;
    localparam [7:0] SEQ_RD_LAT = 8'h0C;
    localparam [7:0] SEQ_SLOTS = 8'h0D;
    localparam [7:0] SWEEP_CTRL = 8'h10;
    localparam [7:0] SWEEP_STATUS = 8'h11;
    localparam [7:0] SWEEP_MODE = 8'h12;
    localparam [7:0] SWEEP_FIRST = 8'h13;
    localparam [7:0] SWEEP_LAST = 8'h14;
    localparam [7:0] SWEEP_GROUP = 8'h15;
    localparam [7:0] SWEEP_DWELL = 8'h16;
    localparam [7:0] SWEEP_SETTLE = 8'h17;
    localparam [7:0] SWEEP_HOLD = 8'h18;
    localparam [7:0] SWEEP_POSITION = 8'h19;
    localparam [7:0] RESULTS_CTRL = 8'h1C;
    localparam [7:0] RESULTS_STATUS = 8'h1D;
    localparam [7:0] BIST_CTRL = 8'h28;
    localparam [7:0] BIST_STATUS = 8'h29;
    localparam [7:0] BIST_FAIL = 8'h2A;
    localparam [7:0] BIST_CYCLES = 8'h2B;
    localparam [7:0] BIST_ADDR_PROG = 8'h2C;
    localparam [7:0] BIST_ADDR_RES = 8'h2D;
    localparam [7:0] BIST_INJECT = 8'h2E;

    // CONSTANTS
    localparam integer GROUP_COUNT = (64 + CANDIDATES - 1) / CANDIDATES;
    localparam [3:0] LANES = 4'd4;
    localparam [4:0] GROUPS = GROUP_COUNT[4:0];
    localparam [3:0] CANDIDATE_COUNT = CANDIDATES[3:0];

    // WRITES
    wire write_seq_ctrl;
    wire write_sweep_ctrl;
    wire write_results_ctrl;
    wire write_bist_ctrl;

    assign write_seq_ctrl = reg_write && (reg_addr == SEQ_CTRL);
    assign write_sweep_ctrl = reg_write && (reg_addr == SWEEP_CTRL);
    assign write_results_ctrl = reg_write && (reg_addr == RESULTS_CTRL);
    assign write_bist_ctrl = reg_write && (reg_addr == BIST_CTRL);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_first <= 9'd0;
            seq_last <= 9'd0;
            seq_loop_first <= 9'd0;
            seq_loop_last <= 9'd0;
            seq_loop_count <= 16'd1;
            seq_wr_latency <= 5'd8;
            seq_rd_latency <= 5'd8;
            sweep_search <= 1'b0;
            sweep_auto_copy <= 1'b0;
            sweep_first <= 8'd0;
            sweep_last <= 8'd0;
            sweep_group <= 5'd0;
            sweep_dwell <= 16'd16;
            sweep_settle <= 16'd32;
            sweep_hold <= 16'd64;
            inject_enable <= 1'b0;
            inject_macro <= 1'b0;
            inject_addr <= 9'd0;
        end else if (reg_write) begin
            case (reg_addr)
                SEQ_FIRST: seq_first <= reg_wdata[8:0];
                SEQ_LAST: seq_last <= reg_wdata[8:0];
                SEQ_LOOP_FIRST: seq_loop_first <= reg_wdata[8:0];
                SEQ_LOOP_LAST: seq_loop_last <= reg_wdata[8:0];
                SEQ_LOOP_COUNT: seq_loop_count <= reg_wdata[15:0];
                SEQ_WR_LAT: seq_wr_latency <= reg_wdata[4:0];
                SEQ_RD_LAT: seq_rd_latency <= reg_wdata[4:0];
                SWEEP_MODE: begin
                    sweep_search <= reg_wdata[0];
                    sweep_auto_copy <= reg_wdata[1];
                end
                SWEEP_FIRST: sweep_first <= reg_wdata[7:0];
                SWEEP_LAST: sweep_last <= reg_wdata[7:0];
                SWEEP_GROUP: sweep_group <= reg_wdata[4:0];
                SWEEP_DWELL: sweep_dwell <= reg_wdata[15:0];
                SWEEP_SETTLE: sweep_settle <= reg_wdata[15:0];
                SWEEP_HOLD: sweep_hold <= reg_wdata[15:0];
                BIST_INJECT: begin
                    inject_enable <= reg_wdata[0];
                    inject_macro <= reg_wdata[1];
                    inject_addr <= reg_wdata[24:16];
                end
                default: begin
                end
            endcase
        end
    end

    // ACTION PULSES
    // STOP wins over START in one write.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_start <= 1'b0;
            seq_stop <= 1'b0;
            sweep_start <= 1'b0;
            sweep_stop <= 1'b0;
            sweep_map_clear <= 1'b0;
            copy_start <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            seq_start <= write_seq_ctrl && reg_wdata[0] && !reg_wdata[1];
            seq_stop <= write_seq_ctrl && reg_wdata[1];
            sweep_start <= write_sweep_ctrl && reg_wdata[0] && !reg_wdata[1];
            sweep_stop <= write_sweep_ctrl && reg_wdata[1];
            sweep_map_clear <= write_sweep_ctrl && reg_wdata[2];
            copy_start <= write_results_ctrl && reg_wdata[0];
            bist_start <= write_bist_ctrl && reg_wdata[0];
        end
    end

    // READ MUX
    reg [31:0] read_value;

    always @(*) begin
        case (reg_addr)
            ID: read_value = 32'h4A425254;
            CONFIG: read_value = {19'd0, GROUPS, LANES, CANDIDATE_COUNT};
            SEQ_STATUS: read_value = {28'd0, seq_collision, seq_refused, seq_done, seq_running};
            SEQ_FIRST: read_value = {23'd0, seq_first};
            SEQ_LAST: read_value = {23'd0, seq_last};
            SEQ_LOOP_FIRST: read_value = {23'd0, seq_loop_first};
            SEQ_LOOP_LAST: read_value = {23'd0, seq_loop_last};
            SEQ_LOOP_COUNT: read_value = {16'd0, seq_loop_count};
            SEQ_WR_LAT: read_value = {27'd0, seq_wr_latency};
            SEQ_RD_LAT: read_value = {27'd0, seq_rd_latency};
            SEQ_SLOTS: read_value = seq_slots;
            SWEEP_STATUS: read_value = {27'd0, map_clear_busy, sweep_refused, sweep_aborted, sweep_done, sweep_running};
            SWEEP_MODE: read_value = {30'd0, sweep_auto_copy, sweep_search};
            SWEEP_FIRST: read_value = {24'd0, sweep_first};
            SWEEP_LAST: read_value = {24'd0, sweep_last};
            SWEEP_GROUP: read_value = {27'd0, sweep_group};
            SWEEP_DWELL: read_value = {16'd0, sweep_dwell};
            SWEEP_SETTLE: read_value = {16'd0, sweep_settle};
            SWEEP_HOLD: read_value = {16'd0, sweep_hold};
            SWEEP_POSITION: read_value = {position_dwells, 3'd0, position_group, position_offset};
            RESULTS_STATUS: read_value = {29'd0, copy_refused, copy_done, copy_busy};
            BIST_STATUS: read_value = {28'd0, bist_refused, bist_fail, bist_done, bist_busy};
            BIST_FAIL: read_value = {26'd0, bist_fail_macros};
            BIST_CYCLES: read_value = bist_cycles;
            BIST_ADDR_PROG: read_value = {prog_fail, 22'd0, prog_fail_addr};
            BIST_ADDR_RES: read_value = {results_fail, 23'd0, results_fail_addr};
            BIST_INJECT: read_value = {7'd0, inject_addr, 14'd0, inject_macro, inject_enable};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= read_value;
        end
    end

endmodule
