// Slot strobe delay line that inserts each slot at the stage its latency selects.
module slot_delay #(
    parameter WIDTH = 2,
    parameter STAGES = 24
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [4:0]       position,    // cycles to the output stage
    input  wire             insert,
    input  wire [WIDTH-1:0] data,        // bit 0 is the slot strobe
    output wire [WIDTH-1:0] out,
    output wire             empty
);

    // Inserting at a stage instead of tapping a shift register keeps every stage a two-input mux.
    localparam integer LAST = STAGES - 1;

    reg [WIDTH-1:0] stage [0:STAGES-1];
    reg [STAGES-1:0] occupied;

    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < STAGES; i = i + 1) begin
                stage[i] <= {WIDTH{1'b0}};
            end
        end else begin
            for (i = 0; i < STAGES - 1; i = i + 1) begin
                if (insert && position == i[4:0]) begin
                    stage[i] <= data;
                end else begin
                    stage[i] <= stage[i + 1];
                end
            end
            if (insert && position == LAST[4:0]) begin
                stage[STAGES - 1] <= data;
            end else begin
                stage[STAGES - 1] <= {WIDTH{1'b0}};
            end
        end
    end

    always @(*) begin
        for (i = 0; i < STAGES; i = i + 1) begin
            occupied[i] = stage[i][0];
        end
    end

    assign out = stage[0];
    assign empty = !(|occupied);

endmodule
