// Marks the power windows of a bench run and traces the four lanes from a given time.
module power_trace_probe;

    real trace_from_ns;
    string trace_file;

    // TRACE
    initial begin
        if ($value$plusargs("power_vcd=%s", trace_file)) begin
            if (!$value$plusargs("power_vcd_from_ns=%f", trace_from_ns))
                trace_from_ns = 0.0;
            #(trace_from_ns);
            $dumpfile(trace_file);
            $dumpvars(0, bert_tb.dut.u_lane0, bert_tb.dut.u_lane1, bert_tb.dut.u_lane2, bert_tb.dut.u_lane3);
            $display("POWER trace from %0.3f", $realtime);
        end
    end

    // WINDOWS
    always @(posedge bert_tb.dut.core_rst_n)
        $display("POWER reset_released %0.3f", $realtime);

    always @(bert_tb.dut.u_sweep.running)
        $display("POWER sweep_running %0d %0.3f dwell %0d settle %0d hold %0d search %0d", bert_tb.dut.u_sweep.running,
                 $realtime, bert_tb.dut.u_sweep.dwell, bert_tb.dut.u_sweep.settle, bert_tb.dut.u_sweep.hold,
                 bert_tb.dut.u_sweep.mode_search);

    always @(bert_tb.dut.bist_active)
        $display("POWER bist_active %0d %0.3f", bert_tb.dut.bist_active, $realtime);

    final $display("POWER end %0.3f", $realtime);

endmodule

bind bert_tb power_trace_probe power_trace_probe();
