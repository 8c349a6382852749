// Sweep scheduler: steps the offset or the alignment group and marks the dwell read slots.
module sweep_scheduler #(
    parameter CANDIDATES = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    // configuration and actions
    input  wire        mode_search,
    input  wire        auto_copy,
    input  wire [7:0]  sweep_first,
    input  wire [7:0]  sweep_last,
    input  wire [4:0]  group_select,
    input  wire [15:0] dwell,
    input  wire [15:0] settle,
    input  wire [15:0] hold,
    input  wire        start,
    input  wire        stop,
    input  wire        map_clear,
    input  wire        seq_issuing,
    input  wire        bist_busy,

    // read slot issued in this cycle, and its marks
    input  wire        issue_read,
    output wire        mark_dwell,
    output wire        mark_end,

    // lane broadcast
    output reg  [7:0]  offset,
    output reg  [4:0]  group,
    output reg         search,
    output reg         clear_pulse,
    output reg         map_clear_pulse,

    // status
    output reg         running,
    output reg         done,
    output reg         aborted,
    output reg         refused,
    output reg         map_clear_busy,
    output reg  [15:0] dwells,
    output reg         copy_trigger
);

    localparam integer GROUP_COUNT = (64 + CANDIDATES - 1) / CANDIDATES;
    localparam [4:0] LAST_GROUP = GROUP_COUNT[4:0] - 5'd1;
    // The drain after the last step, or after an abort, covers SEQ_RD_LAT, RET_LAT and the lane's
    // pipeline to its window and alignment results, so RUNNING ends after every lane has finished.
    // The offset holds through the drain, since the slots of the last dwell are still on their way
    // to the lanes and their words to the PHY's capture, and returns to 0 as RUNNING ends.
    localparam [5:0] DRAIN_CYCLES = 6'd63;
    localparam [8:0] MAP_CLEAR_CYCLES = 9'd260;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] SETTLE = 3'd1;
    localparam [2:0] DWELL = 3'd2;
    localparam [2:0] HOLD = 3'd3;
    localparam [2:0] DRAIN = 3'd4;

    reg [2:0]  state;
    reg [15:0] wait_left;
    reg        wait_last;                // wait_left is 1
    reg [15:0] dwell_left;
    reg        dwell_last;               // dwell_left is 0
    reg        last_step;
    reg        aborting;
    reg [5:0]  drain_left;
    reg [8:0]  clear_left;

    // REQUESTS
    wire map_clear_accept;
    wire map_clear_refuse;
    wire start_accept;
    wire start_refuse;
    wire abort;

    assign map_clear_accept = map_clear && !map_clear_busy && !running && !bist_busy;
    assign map_clear_refuse = map_clear && !map_clear_busy && (running || bist_busy);
    assign start_accept = start && !running && !bist_busy && seq_issuing && !map_clear_busy && !map_clear;
    assign start_refuse = start && !running && !start_accept;
    assign abort = running && (stop || (!seq_issuing && state != DRAIN));

    // DWELL MARKS
    // A dwell shorter than two read slots is taken as two.
    wire [15:0] dwell_load;

    assign dwell_load = (dwell[15:1] == 15'd0) ? 16'd1 : dwell - 16'd1;
    // A slot issued in the cycle in which a stop acts carries no marks, so the dwell that it would
    // have ended gives no result and is not counted in dwells.
    assign mark_dwell = issue_read && (state == DWELL) && !abort;
    assign mark_end = mark_dwell && dwell_last;

    // STEP CHANGE
    // SETTLE counts from the first cycle of a new offset, HOLD from the last read slot of a dwell.
    // A HOLD of 0 or 1 changes the offset in the cycle after that slot.
    wire short_hold;
    wire step_now;

    assign short_hold = hold[15:1] == 15'd0;
    assign step_now = !abort
        && ((mark_end && short_hold) || (state == HOLD && wait_last));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_left <= 16'd0;
            wait_last <= 1'b0;
            dwell_left <= 16'd0;
            dwell_last <= 1'b0;
            last_step <= 1'b0;
            aborting <= 1'b0;
            drain_left <= 6'd0;
            offset <= 8'd0;
            group <= 5'd0;
            search <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
            aborted <= 1'b0;
            dwells <= 16'd0;
            copy_trigger <= 1'b0;
        end else begin
            copy_trigger <= 1'b0;
            if (start_accept) begin
                running <= 1'b1;
                done <= 1'b0;
                aborted <= 1'b0;
                aborting <= 1'b0;
                dwells <= 16'd0;
                search <= mode_search;
                offset <= sweep_first;
                group <= mode_search ? 5'd0 : group_select;
                last_step <= mode_search ? (LAST_GROUP == 5'd0) : (sweep_first == sweep_last);
                wait_left <= settle;
                wait_last <= settle == 16'd1;
                dwell_left <= dwell_load;
                dwell_last <= 1'b0;
                state <= (settle == 16'd0) ? DWELL : SETTLE;
            end else if (abort) begin
                aborting <= 1'b1;
                if (state != DRAIN) begin
                    drain_left <= DRAIN_CYCLES;
                end
                state <= DRAIN;
            end else if (step_now) begin
                if (mark_end) begin
                    dwells <= dwells + 16'd1;
                end
                dwell_left <= dwell_load;
                dwell_last <= 1'b0;
                if (last_step) begin
                    drain_left <= DRAIN_CYCLES;
                    state <= DRAIN;
                end else begin
                    if (search) begin
                        group <= group + 5'd1;
                        last_step <= (group + 5'd1) == LAST_GROUP;
                    end else begin
                        offset <= offset + 8'd1;
                        last_step <= (offset + 8'd1) == sweep_last;
                    end
                    wait_left <= settle;
                    wait_last <= settle == 16'd1;
                    state <= (settle == 16'd0) ? DWELL : SETTLE;
                end
            end else begin
                case (state)
                    SETTLE: begin
                        wait_left <= wait_left - 16'd1;
                        wait_last <= wait_left == 16'd2;
                        if (wait_last) begin
                            state <= DWELL;
                        end
                    end

                    DWELL: begin
                        if (mark_dwell) begin
                            dwell_left <= dwell_left - 16'd1;
                            dwell_last <= dwell_left == 16'd1;
                        end
                        if (mark_end) begin
                            dwells <= dwells + 16'd1;
                            wait_left <= hold - 16'd1;
                            wait_last <= hold == 16'd2;
                            state <= HOLD;
                        end
                    end

                    HOLD: begin
                        wait_left <= wait_left - 16'd1;
                        wait_last <= wait_left == 16'd2;
                    end

                    DRAIN: begin
                        drain_left <= drain_left - 6'd1;
                        if (drain_left == 6'd0) begin
                            offset <= 8'd0;
                            running <= 1'b0;
                            search <= 1'b0;
                            done <= !aborting;
                            aborted <= aborting;
                            copy_trigger <= auto_copy && !aborting;
                            state <= IDLE;
                        end
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

    // START PULSES AND MAP CLEAR
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
            clear_pulse <= 1'b0;
            map_clear_pulse <= 1'b0;
            clear_left <= 9'd0;
            map_clear_busy <= 1'b0;
        end else begin
            clear_pulse <= start_accept;
            map_clear_pulse <= map_clear_accept;
            if (start_accept) begin
                refused <= 1'b0;
            end else if (start_refuse || map_clear_refuse) begin
                refused <= 1'b1;
            end
            // The busy flag is a register of its own, since it gates every start of the top.
            if (map_clear_accept) begin
                clear_left <= MAP_CLEAR_CYCLES;
                map_clear_busy <= 1'b1;
            end else if (map_clear_busy) begin
                clear_left <= clear_left - 9'd1;
                map_clear_busy <= clear_left != 9'd1;
            end
        end
    end

endmodule
