// Delay line of 1 to 8 cycles with the word entering at its latency.
module lane_delay_line #(
    parameter WIDTH = 81,
    parameter FLAG_BIT = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [2:0]       latency,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out,
    output wire             flag_any    // FLAG_BIT set in some stage
);

    // Stage 0 drives the output, so a word entering at stage L leaves L + 1 cycles later.
    reg  [WIDTH-1:0] stage [0:7];
    wire [7:0]       flags;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_stage
            wire [WIDTH-1:0] shifted;

            if (i == 7) begin : g_last
                assign shifted = {WIDTH{1'b0}};
            end else begin : g_inner
                assign shifted = stage[i+1];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage[i] <= {WIDTH{1'b0}};
                end else begin
                    stage[i] <= (latency == i) ? data_in : shifted;
                end
            end

            assign flags[i] = stage[i][FLAG_BIT];
        end
    endgenerate

    assign data_out = stage[0];
    assign flag_any = |flags;

endmodule
