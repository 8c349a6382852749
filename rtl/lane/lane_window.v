// Window finder: the longest run of passing taps of every DQ in a delay sweep.
module lane_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sweep_clear,
    input  wire         dwell_end,
    input  wire         dwell_search,
    input  wire         dwell_has_words,
    input  wire [127:0] dwell_count,     // 16 bits a DQ
    input  wire [7:0]   dwell_in_range,
    input  wire [55:0]  dwell_tap,       // 7 bits a DQ
    input  wire [15:0]  threshold,
    output reg  [7:0]   window_valid,
    output reg  [55:0]  window_center,   // 7 bits a DQ
    output reg  [55:0]  window_first,    // 7 bits a DQ
    output reg  [63:0]  window_length    // 8 bits a DQ
);

    // PASS DECISION
    reg [7:0]  step;
    reg [7:0]  pass;
    reg [55:0] tap;

    integer d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'h00;
            pass <= 8'h00;
            tap <= 56'h0;
        end else begin
            for (d = 0; d < 8; d = d + 1) begin
                step[d] <= dwell_end && !dwell_search && dwell_has_words && dwell_in_range[d] && !sweep_clear;
                pass[d] <= (dwell_count[16*d +: 16] <= threshold);
            end
            tap <= dwell_tap;
        end
    end

    // RUN TRACKING
    // A dwell without a result neither extends nor breaks the current run.
    reg [55:0] run_first;
    reg [63:0] run_length;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_first <= 56'h0;
            run_length <= 64'h0;
            window_valid <= 8'h00;
            window_center <= 56'h0;
            window_first <= 56'h0;
            window_length <= 64'h0;
        end else if (sweep_clear) begin
            run_first <= 56'h0;
            run_length <= 64'h0;
            window_valid <= 8'h00;
            window_center <= 56'h0;
            window_first <= 56'h0;
            window_length <= 64'h0;
        end else begin
            for (d = 0; d < 8; d = d + 1) begin
                if (step[d]) begin
                    window_valid[d] <= 1'b1;
                    if (!pass[d]) begin
                        run_length[8*d +: 8] <= 8'h00;
                    end else begin
                        run_length[8*d +: 8] <= run_length[8*d +: 8] + 8'h01;
                        if (run_length[8*d +: 8] == 8'h00) begin
                            run_first[7*d +: 7] <= tap[7*d +: 7];
                        end
                        if (run_length[8*d +: 8] >= window_length[8*d +: 8]) begin
                            window_length[8*d +: 8] <= run_length[8*d +: 8] + 8'h01;
                            if (run_length[8*d +: 8] == 8'h00) begin
                                window_first[7*d +: 7] <= tap[7*d +: 7];
                                window_center[7*d +: 7] <= tap[7*d +: 7];
                            end else begin
                                window_first[7*d +: 7] <= run_first[7*d +: 7];
                                window_center[7*d +: 7] <= run_first[7*d +: 7] + run_length[8*d+1 +: 7];
                            end
                        end
                    end
                end
            end
        end
    end

endmodule
