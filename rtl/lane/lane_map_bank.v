// One error-map bank with a read-modify-write update on every cycle.
module lane_map_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_active,
    input  wire        update_valid,
    input  wire [7:0]  update_addr,
    input  wire [15:0] update_inc,
    input  wire        clear_active,
    input  wire [7:0]  clear_addr,
    input  wire        access_read,
    input  wire        access_write,
    input  wire [7:0]  access_addr,
    input  wire [15:0] access_wdata,
    output reg  [15:0] read_data,      // macro output at its pins
    output wire        busy,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire [15:0] bist_wdata,
    output wire [15:0] bist_rdata
);

    // PORT A READ
    reg        rd_en;
    reg [7:0]  rd_addr;
    reg        u0_valid;
    reg [15:0] u0_inc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_addr <= 8'h00;
            u0_valid <= 1'b0;
            u0_inc <= 16'h0000;
        end else begin
            rd_en <= !bist_active && (update_valid || access_read);
            rd_addr <= update_valid ? update_addr : access_addr;
            u0_valid <= !bist_active && update_valid;
            u0_inc <= update_inc;
        end
    end

    // MACRO
    wire [15:0] macro_dout;
    reg         wr_en;
    reg  [7:0]  wr_addr;
    reg  [15:0] wr_data;

    sram_2p u_sram (
        .clk(clk),
        .bist_sel(bist_active),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_data(macro_dout),
        .wr_en(wr_en),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .bist_rd_en(bist_read),
        .bist_rd_addr(bist_addr),
        .bist_wr_en(bist_write),
        .bist_wr_addr(bist_addr),
        .bist_wr_data(bist_wdata)
    );

    assign bist_rdata = macro_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'h0000;
        end else begin
            read_data <= macro_dout;
        end
    end

    // UPDATE PIPELINE
    reg        u1_valid;
    reg [7:0]  u1_addr;
    reg [15:0] u1_inc;
    reg        u2_valid;
    reg [7:0]  u2_addr;
    reg [15:0] u2_inc;
    reg        hist1_valid;
    reg [7:0]  hist1_addr;
    reg [15:0] hist1_data;
    reg [15:0] hist2_data;
    reg        match1;
    reg        match2;
    reg        match3;

    // The read of an update misses the three writes issued in the cycles
    // before it, so their matches are found one cycle ahead of the add.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u1_valid <= 1'b0;
            u1_addr <= 8'h00;
            u1_inc <= 16'h0000;
            u2_valid <= 1'b0;
            u2_addr <= 8'h00;
            u2_inc <= 16'h0000;
            match1 <= 1'b0;
            match2 <= 1'b0;
            match3 <= 1'b0;
        end else begin
            u1_valid <= u0_valid;
            u1_addr <= rd_addr;
            u1_inc <= u0_inc;
            u2_valid <= u1_valid;
            u2_addr <= u1_addr;
            u2_inc <= u1_inc;
            match1 <= u2_valid && (u2_addr == u1_addr);
            match2 <= wr_en && (wr_addr == u1_addr);
            match3 <= hist1_valid && (hist1_addr == u1_addr);
        end
    end

    // SATURATING ADD
    wire [15:0] base;
    wire [16:0] sum;
    wire [15:0] sum_sat;

    assign base = match1 ? wr_data : (match2 ? hist1_data : (match3 ? hist2_data : read_data));
    assign sum = {1'b0, base} + {1'b0, u2_inc};
    assign sum_sat = sum[16] ? 16'hFFFF : sum[15:0];

    // PORT B WRITE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_addr <= 8'h00;
            wr_data <= 16'h0000;
        end else if (bist_active) begin
            wr_en <= 1'b0;
        end else if (clear_active) begin
            wr_en <= 1'b1;
            wr_addr <= clear_addr;
            wr_data <= 16'h0000;
        end else if (u2_valid) begin
            wr_en <= 1'b1;
            wr_addr <= u2_addr;
            wr_data <= sum_sat;
        end else if (access_write) begin
            wr_en <= 1'b1;
            wr_addr <= access_addr;
            wr_data <= access_wdata;
        end else begin
            wr_en <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist1_valid <= 1'b0;
            hist1_addr <= 8'h00;
            hist1_data <= 16'h0000;
            hist2_data <= 16'h0000;
        end else begin
            hist1_valid <= wr_en;
            hist1_addr <= wr_addr;
            hist1_data <= wr_data;
            hist2_data <= hist1_data;
        end
    end

    assign busy = u0_valid || u1_valid || u2_valid || wr_en;

endmodule
