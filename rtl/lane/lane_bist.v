// Memory BIST of the lane's pattern SRAM and four map banks.
module lane_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        inject_enable,
    input  wire [2:0]  inject_macro,
    input  wire [8:0]  inject_addr,
    output wire        pat_read,
    output wire        pat_write,
    output wire [8:0]  pat_addr,
    output wire [63:0] pat_wdata,
    input  wire [63:0] pat_rdata,
    output wire [3:0]  map_read,
    output wire [3:0]  map_write,
    output wire [31:0] map_addr,        // 8 bits a bank
    output wire [63:0] map_wdata,       // 16 bits a bank
    input  wire [63:0] map_rdata,
    output reg         done,
    output reg         fail,
    output wire [4:0]  macro_fail,
    output wire [44:0] macro_addr       // 9 bits a macro
);

    wire [4:0] macro_done;

    // PATTERN SRAM
    march_engine #(
        .ADDR_BITS(9),
        .DATA_BITS(64)
    ) u_pattern (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .inject_enable(inject_enable && (inject_macro == 3'd0)),
        .inject_addr(inject_addr),
        .mem_read(pat_read),
        .mem_write(pat_write),
        .mem_addr(pat_addr),
        .mem_wdata(pat_wdata),
        .mem_rdata(pat_rdata),
        .done(macro_done[0]),
        .fail(macro_fail[0]),
        .fail_addr(macro_addr[8:0])
    );

    // MAP BANKS
    genvar b;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [7:0] fail_addr;

            march_engine #(
                .ADDR_BITS(8),
                .DATA_BITS(16)
            ) u_engine (
                .clk(clk),
                .rst_n(rst_n),
                .start(start),
                .inject_enable(inject_enable && (inject_macro == b + 1)),
                .inject_addr(inject_addr[7:0]),
                .mem_read(map_read[b]),
                .mem_write(map_write[b]),
                .mem_addr(map_addr[8*b +: 8]),
                .mem_wdata(map_wdata[16*b +: 16]),
                .mem_rdata(map_rdata[16*b +: 16]),
                .done(macro_done[b+1]),
                .fail(macro_fail[b+1]),
                .fail_addr(fail_addr)
            );

            assign macro_addr[9*(b+1) +: 9] = {1'b0, fail_addr};
        end
    endgenerate

    // SUMMARY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            done <= &macro_done;
            fail <= |macro_fail;
        end
    end

endmodule
