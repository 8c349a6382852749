// Prints the times that bound the derivative's power windows in a bench run.
module power_window_probe;

    always @(posedge bert_tb.dut.core_rst_n)
        $display("POWER reset_released %0.3f", $realtime);

    always @(bert_tb.dut.u_sweep.running)
        $display("POWER sweep_running %0d %0.3f", bert_tb.dut.u_sweep.running, $realtime);

    always @(bert_tb.dut.bist_active)
        $display("POWER bist_active %0d %0.3f", bert_tb.dut.bist_active, $realtime);

    final $display("POWER end %0.3f", $realtime);

endmodule

bind bert_tb power_window_probe power_window_probe();
