 sg13g2_dfrbpq_1 extra_plain_flop (.Q(extra_plain_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(scan_en));
 sg13g2_sdfrbpq_1 extra_scan_flop (.Q(extra_scan_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(extra_plain_q),
    .D(scan_en),
    .SCE(scan_en));
