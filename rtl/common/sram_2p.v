// Two-port 256x16 SRAM wrapper, reads on port A and writes on port B.
module sram_2p (
    input  wire        clk,
    input  wire        bist_sel,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [15:0] rd_data,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [15:0] wr_data,
    input  wire        bist_rd_en,
    input  wire [7:0]  bist_rd_addr,
    input  wire        bist_wr_en,
    input  wire [7:0]  bist_wr_addr,
    input  wire [15:0] bist_wr_data
);

    // PORT SELECT
    wire        mux_rd_en;
    wire [7:0]  mux_rd_addr;
    wire        mux_wr_en;
    wire [7:0]  mux_wr_addr;
    wire [15:0] mux_wr_data;

    assign mux_rd_en = bist_sel ? bist_rd_en : rd_en;
    assign mux_rd_addr = bist_sel ? bist_rd_addr : rd_addr;
    assign mux_wr_en = bist_sel ? bist_wr_en : wr_en;
    assign mux_wr_addr = bist_sel ? bist_wr_addr : wr_addr;
    assign mux_wr_data = bist_sel ? bist_wr_data : wr_data;

    // MACRO
    // The macro has no collision logic: a read and a write of one word in one cycle are never issued.
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(mux_rd_en),
        .A_WEN(1'b0),
        .A_REN(mux_rd_en),
        .A_ADDR(mux_rd_addr),
        .A_DIN(16'h0000),
        .A_DLY(1'b1),
        .A_DOUT(rd_data),
        .A_BM(16'h0000),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'h00),
        .A_BIST_DIN(16'h0000),
        .A_BIST_BM(16'h0000),
        .B_CLK(clk),
        .B_MEN(mux_wr_en),
        .B_WEN(mux_wr_en),
        .B_REN(1'b0),
        .B_ADDR(mux_wr_addr),
        .B_DIN(mux_wr_data),
        .B_DLY(1'b1),
        .B_DOUT(),
        .B_BM(16'hFFFF),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'h00),
        .B_BIST_DIN(16'h0000),
        .B_BIST_BM(16'h0000)
    );

endmodule
