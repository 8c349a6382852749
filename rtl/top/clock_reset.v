// Control clock gate and the reset synchronizers of both domains.
module clock_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire s_axi_aresetn,
    input  wire test_mode,
    output wire clk_ctrl,
    output wire ctrl_phase,
    output wire core_rst_n,
    output wire core_warn_n,
    output wire ctrl_rst_n,
    output wire ctrl_warn_n
);

    // CORE RESET
    reset_sync u_core_reset (
        .clk(clk),
        .rst_n_pin(rst_n),
        .test_mode(test_mode),
        .warn_n(core_warn_n),
        .rst_n(core_rst_n)
    );

    // CONTROL CLOCK ENABLE
    // The enable has no reset, so the control clock keeps running through both resets.
    // Clearing it once after the core reset fixes its phase and can only stretch a low period.
    reg gate_enable;
    reg core_started;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_started <= 1'b0;
        end else begin
            core_started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (core_rst_n && !core_started) begin
            gate_enable <= 1'b0;
        end else begin
            gate_enable <= !gate_enable;
        end
    end

    assign ctrl_phase = gate_enable;

    // CONTROL CLOCK GATE
    clock_gate u_ctrl_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(test_mode),
        .gated_clk(clk_ctrl)
    );

    // CONTROL RESET
    reset_sync u_ctrl_reset (
        .clk(clk_ctrl),
        .rst_n_pin(s_axi_aresetn),
        .test_mode(test_mode),
        .warn_n(ctrl_warn_n),
        .rst_n(ctrl_rst_n)
    );

endmodule
