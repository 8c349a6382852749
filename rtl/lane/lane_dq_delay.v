// DQ delay codes from the base codes and the sweep offset.
module lane_dq_delay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [55:0] dq_base,         // 7 bits a DQ
    input  wire [7:0]  offset,
    output reg  [55:0] phy_dq_delay
);

    genvar d;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dq
            wire [9:0] code;

            assign code = {3'b000, dq_base[7*d +: 7]} + {{2{offset[7]}}, offset};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    phy_dq_delay[7*d +: 7] <= 7'd64;
                end else if (code[9]) begin
                    phy_dq_delay[7*d +: 7] <= 7'd0;
                end else if (code[8:7] != 2'b00) begin
                    phy_dq_delay[7*d +: 7] <= 7'd127;
                end else begin
                    phy_dq_delay[7*d +: 7] <= code[6:0];
                end
            end
        end
    endgenerate

endmodule
