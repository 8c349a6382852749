// Lane reset register, bypassed in test mode.
module lane_reset (
    input  wire clk,
    input  wire rst_n_pin,
    input  wire test_mode,
    output wire rst_n
);

    // The register has no reset of its own, so the lane enters reset at a clock edge as well.
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst_n_pin;
    end

    assign rst_n = test_mode ? rst_n_pin : rst_q;

endmodule
