// Reset synchronizer that takes both assertion and release at a clock edge.
module reset_sync (
    input  wire clk,
    input  wire rst_n_pin,
    input  wire test_mode,
    output wire warn_n,
    output wire rst_n
);

    // The stages have no reset of their own, so assertion is as synchronous as release.
    // warn_n falls one cycle before rst_n, which lets a bridge stop capturing first.
    reg stage1;
    reg stage2;
    reg stage3;

    always @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // Test mode bypasses the stages so that the pin holds every register in shift.
    assign warn_n = test_mode ? rst_n_pin : stage2;
    assign rst_n = test_mode ? rst_n_pin : stage3;

endmodule
