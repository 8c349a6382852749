`timescale 1ns/1ps
`ifndef BERT_LANES
`define BERT_LANES 4
`endif
module phy_model #(
    parameter int LANES = `BERT_LANES
) (
    input  logic                  clk,
    input  logic [39:0]           phy_ca,
    input  logic [64*LANES-1:0]   phy_wr_data,
    input  logic [LANES-1:0]      phy_wr_en,
    input  logic [56*LANES-1:0]   phy_dq_delay,
    input  logic [7*LANES-1:0]    phy_dqs_delay,
    output logic [64*LANES-1:0]   phy_rd_data,
    output logic [8*LANES-1:0]    phy_dqs_sample
);
    import bert_model_pkg::*;

    localparam int DQ_COUNT = 8 * LANES;

    // SETTINGS
    int         write_latency = 8;           // command to write data at the pins
    int         read_latency [0:LANES-1];    // command to read data at the pins, per lane
    int         eye_low [0:DQ_COUNT-1];      // per DQ, index 8 lane + dq
    int         eye_high [0:DQ_COUNT-1];
    int         early_beats [0:DQ_COUNT-1];
    int         late_beats [0:DQ_COUNT-1];
    int         error_floor [0:DQ_COUNT-1];  // a word loses at least this many beats, at any code
    int         glitch_cycles = 2;           // a DQ returns inverted data this long after its code moves
    int         strobe_edge [0:LANES-1];
    int         strobe_latency [0:LANES-1];
    int         strobe_force [0:LANES-1];    // -1 follows the strobe model, else the sample itself
    logic [30:0] fill_seed [0:LANES-1];
    int         inject_count = 0;
    int         inject_lane [0:7];
    int         inject_address [0:7];
    logic [63:0] inject_mask [0:7];

    // STATE
    int          cycle = 0;
    logic [63:0] memory [0:LANES-1][0:4095];
    int          write_pointer = 0;
    int          read_pointer = 0;
    bit          write_due [0:63];
    int          write_address [0:63];
    bit          read_due [0:LANES-1][0:63];
    int          read_address [0:LANES-1][0:63];
    logic [63:0] tx_word [0:LANES-1][0:31];
    bit          tx_valid [0:LANES-1][0:31];
    int          dq_code [0:DQ_COUNT-1][0:15];
    int          dqs_code [0:LANES-1][0:15];
    bert_stream  fill [0:LANES-1];
    int          fill_index [0:LANES-1];
    int          writes_seen = 0;
    int          reads_seen = 0;

    initial begin
        phy_rd_data = '0;
        phy_dqs_sample = '0;
        for (int k = 0; k < LANES; k++) begin
            read_latency[k] = 8;
            strobe_edge[k] = 64;
            strobe_latency[k] = 2;
            strobe_force[k] = -1;
            fill_seed[k] = 31'h7FFFFFFF;
            fill[k] = new();
            fill_index[k] = -1;
            for (int a = 0; a < 4096; a++)
                memory[k][a] = 64'd0;
            for (int i = 0; i < 64; i++) begin
                read_due[k][i] = 1'b0;
                read_address[k][i] = 0;
            end
            for (int i = 0; i < 32; i++) begin
                tx_word[k][i] = 64'd0;
                tx_valid[k][i] = 1'b0;
            end
            for (int i = 0; i < 16; i++)
                dqs_code[k][i] = 64;
        end
        for (int q = 0; q < DQ_COUNT; q++) begin
            eye_low[q] = 0;
            eye_high[q] = 127;
            early_beats[q] = 0;
            late_beats[q] = 0;
            error_floor[q] = 0;
            for (int i = 0; i < 16; i++)
                dq_code[q][i] = 64;
        end
        for (int i = 0; i < 64; i++) begin
            write_due[i] = 1'b0;
            write_address[i] = 0;
        end
        for (int i = 0; i < 8; i++) begin
            inject_lane[i] = 0;
            inject_address[i] = 0;
            inject_mask[i] = 64'd0;
        end
    end

    // DRAM
    function automatic int next_pointer(input logic [39:0] ca, input int pointer);
        if (ca[34])
            return (int'(ca[15:0]) + 1) % 65536;
        if (ca[35])
            return (pointer + 1) % 65536;
        return pointer;
    endfunction

    function automatic int command_address(input logic [39:0] ca, input int pointer);
        if (ca[34])
            return int'(ca[15:0]);
        if (ca[35])
            return pointer;
        return int'(ca[15:0]);
    endfunction

    function automatic logic [63:0] fetch(input int lane, input int address);
        logic [63:0] word;
        int index;
        if (address >= int'(FILL_BASE)) begin
            index = address - int'(FILL_BASE);
            if (fill_index[lane] < 0 || index < fill_index[lane]) begin
                fill[lane].seed = fill_seed[lane];
                fill[lane].prbs = 1'b1;
                fill[lane].restart();
                fill_index[lane] = 0;
            end
            while (fill_index[lane] < index) begin
                word = fill[lane].next(1'b0);
                fill_index[lane]++;
            end
            word = fill[lane].next(1'b0);
            fill_index[lane]++;
        end else begin
            word = memory[lane][address % 4096];
        end
        for (int i = 0; i < inject_count; i++)
            if (inject_lane[i] == lane && inject_address[i] == address)
                word = word ^ inject_mask[i];
        return word;
    endfunction

    // Restart of the fill stream, so that a new run can read it from its start.
    function automatic void rewind_fill();
        for (int k = 0; k < LANES; k++)
            fill_index[k] = -1;
    endfunction

    function automatic void clear_injections();
        inject_count = 0;
    endfunction

    function automatic void add_injection(input int lane, input int address, input logic [63:0] mask);
        inject_lane[inject_count] = lane;
        inject_address[inject_count] = address;
        inject_mask[inject_count] = mask;
        inject_count++;
    endfunction

    function automatic int ring16(input int at_cycle);
        return ((at_cycle % 16) + 16) % 16;
    endfunction

    function automatic int code_of(input int lane, input int dq, input int at_cycle);
        return dq_code[8 * lane + dq][ring16(at_cycle)];
    endfunction

    // CYCLE
    // At the edge that ends cycle n the pins of cycle n are read, and the read
    // data and strobe samples of cycle n + 1 are driven.
    always @(posedge clk) begin
        int n;
        int due;
        int drive;
        int source;
        int errors;
        bit glitch;
        logic [63:0] word;
        logic [63:0] lane_data;
        logic [7:0] sample;
        int seen;
        int address;

        n = cycle;
        cycle = cycle + 1;

        for (int k = 0; k < LANES; k++) begin
            for (int d = 0; d < 8; d++)
                dq_code[8 * k + d][n % 16] = int'(phy_dq_delay[56 * k + 7 * d +: 7]);
            dqs_code[k][n % 16] = int'(phy_dqs_delay[7 * k +: 7]);
        end

        if (write_due[n % 64]) begin
            write_due[n % 64] = 1'b0;
            for (int k = 0; k < LANES; k++)
                if (phy_wr_en[k] === 1'b1 && write_address[n % 64] < int'(FILL_BASE))
                    memory[k][write_address[n % 64] % 4096] = phy_wr_data[64 * k +: 64];
        end

        if (phy_ca[39:36] === CMD_WRITE) begin
            address = command_address(phy_ca, write_pointer);
            write_pointer = next_pointer(phy_ca, write_pointer);
            write_due[(n + write_latency) % 64] = 1'b1;
            write_address[(n + write_latency) % 64] = address;
            writes_seen++;
        end
        if (phy_ca[39:36] === CMD_READ) begin
            address = command_address(phy_ca, read_pointer);
            read_pointer = next_pointer(phy_ca, read_pointer);
            for (int k = 0; k < LANES; k++) begin
                read_due[k][(n + read_latency[k]) % 64] = 1'b1;
                read_address[k][(n + read_latency[k]) % 64] = address;
            end
            reads_seen++;
        end

        // Words are formed three cycles ahead of the pins, with the codes of cycle n.
        due = n + 3;
        for (int k = 0; k < LANES; k++) begin
            tx_valid[k][due % 32] = read_due[k][due % 64];
            tx_word[k][due % 32] = 64'd0;
            if (read_due[k][due % 64]) begin
                read_due[k][due % 64] = 1'b0;
                word = fetch(k, read_address[k][due % 64]);
                for (int d = 0; d < 8; d++) begin
                    errors = eye_errors(code_of(k, d, n), eye_low[8 * k + d], eye_high[8 * k + d]);
                    if (errors < error_floor[8 * k + d])
                        errors = error_floor[8 * k + d];
                    glitch = 1'b0;
                    for (int i = 1; i <= glitch_cycles; i++)
                        if (code_of(k, d, n - i) != code_of(k, d, n))
                            glitch = 1'b1;
                    word[8 * d +: 8] = word[8 * d +: 8] ^ (glitch ? 8'hFF : beat_mask(errors));
                end
                tx_word[k][due % 32] = word;
            end
        end

        drive = n + 1;
        for (int k = 0; k < LANES; k++) begin
            lane_data = 64'd0;
            for (int d = 0; d < 8; d++) begin
                for (int j = 0; j < 8; j++) begin
                    source = 8 * drive + j + early_beats[8 * k + d] - late_beats[8 * k + d];
                    if (source >= 0 && tx_valid[k][(source / 8) % 32])
                        lane_data[8 * d + j] = tx_word[k][(source / 8) % 32][8 * d + source % 8];
                end
            end
            phy_rd_data[64 * k +: 64] <= lane_data;

            if (strobe_force[k] >= 0) begin
                sample = strobe_force[k][7:0];
            end else if (tx_valid[k][drive % 32]) begin
                seen = dqs_code[k][ring16(drive - strobe_latency[k])];
                if (seen > strobe_edge[k])
                    sample = 8'hAA;
                else if (seen < strobe_edge[k])
                    sample = 8'h55;
                else
                    sample = 8'hA5;
            end else begin
                sample = 8'h00;
            end
            phy_dqs_sample[8 * k +: 8] <= sample;
        end
    end

endmodule
