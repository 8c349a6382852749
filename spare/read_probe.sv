// Logs every control-port read that the bench's slave accepts.
module revision_read_probe;

    always @(posedge bert_tb.ctrl_clk)
        if (bert_tb.s_axi_aresetn === 1'b1 && bert_tb.m_arvalid === 1'b1 && bert_tb.s_axi_arready === 1'b1)
            $display("PROBE read 0x%04h", bert_tb.m_araddr);

endmodule

bind bert_tb revision_read_probe revision_read_probe();
