// Single-port SRAM wrapper with the BIST mux on the functional port.
module sram_1p #(
    parameter WORDS = 512,
    parameter BITS = 64,
    parameter ADDR_BITS = 9
) (
    input  wire                 clk,
    input  wire                 bist_sel,
    input  wire                 men,
    input  wire                 wen,
    input  wire                 ren,
    input  wire [ADDR_BITS-1:0] addr,
    input  wire [BITS-1:0]      din,
    input  wire [BITS-1:0]      bm,
    input  wire                 bist_men,
    input  wire                 bist_wen,
    input  wire                 bist_ren,
    input  wire [ADDR_BITS-1:0] bist_addr,
    input  wire [BITS-1:0]      bist_din,
    output wire [BITS-1:0]      dout
);

    // PORT SELECT
    wire                 mux_men;
    wire                 mux_wen;
    wire                 mux_ren;
    wire [ADDR_BITS-1:0] mux_addr;
    wire [BITS-1:0]      mux_din;
    wire [BITS-1:0]      mux_bm;

    assign mux_men = bist_sel ? bist_men : men;
    assign mux_wen = bist_sel ? bist_wen : wen;
    assign mux_ren = bist_sel ? bist_ren : ren;
    assign mux_addr = bist_sel ? bist_addr : addr;
    assign mux_din = bist_sel ? bist_din : din;
    assign mux_bm = bist_sel ? {BITS{1'b1}} : bm;

    // MACRO
    // The macro's own BIST port is tied off so that one bus reaches its pin edge.
    generate
        if (WORDS == 512 && BITS == 64) begin : g_512x64
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK(clk),
                .A_MEN(mux_men),
                .A_WEN(mux_wen),
                .A_REN(mux_ren),
                .A_ADDR(mux_addr),
                .A_DIN(mux_din),
                .A_DLY(1'b1),
                .A_DOUT(dout),
                .A_BM(mux_bm),
                .A_BIST_CLK(1'b0),
                .A_BIST_EN(1'b0),
                .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0),
                .A_BIST_REN(1'b0),
                .A_BIST_ADDR({ADDR_BITS{1'b0}}),
                .A_BIST_DIN({BITS{1'b0}}),
                .A_BIST_BM({BITS{1'b0}})
            );
        end else begin : g_256x32
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK(clk),
                .A_MEN(mux_men),
                .A_WEN(mux_wen),
                .A_REN(mux_ren),
                .A_ADDR(mux_addr),
                .A_DIN(mux_din),
                .A_DLY(1'b1),
                .A_DOUT(dout),
                .A_BM(mux_bm),
                .A_BIST_CLK(1'b0),
                .A_BIST_EN(1'b0),
                .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0),
                .A_BIST_REN(1'b0),
                .A_BIST_ADDR({ADDR_BITS{1'b0}}),
                .A_BIST_DIN({BITS{1'b0}}),
                .A_BIST_BM({BITS{1'b0}})
            );
        end
    endgenerate

endmodule
