// Error map of 8 DQ by 128 taps in four two-port banks.
module lane_map (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_active,
    input  wire         map_enable,
    input  wire         dwell_end,
    input  wire [127:0] dwell_count,     // 16 bits a DQ
    input  wire [7:0]   dwell_in_range,
    input  wire [55:0]  dwell_tap,       // 7 bits a DQ
    input  wire         dwell_pending,   // dwell words still ahead of the map
    input  wire         map_clear,
    input  wire         access_start,
    input  wire         access_write,
    input  wire [8:0]   access_addr,
    input  wire [31:0]  access_wdata,
    output reg          access_done,
    output reg          access_err,
    output reg  [31:0]  access_rdata,
    input  wire [3:0]   bist_read,
    input  wire [3:0]   bist_write,
    input  wire [31:0]  bist_addr,       // 8 bits a bank
    input  wire [63:0]  bist_wdata,      // 16 bits a bank
    output wire [63:0]  bist_rdata
);

    // UPDATE REQUESTS
    // Bank b takes DQ 2b in the cycle after the dwell end and DQ 2b+1 one cycle later.
    reg  [3:0]  even_valid;
    reg  [31:0] even_addr;
    reg  [63:0] even_inc;
    reg  [3:0]  odd_valid;
    reg  [31:0] odd_addr;
    reg  [63:0] odd_inc;
    reg  [3:0]  next_odd_valid;
    reg  [31:0] next_odd_addr;
    reg  [63:0] next_odd_inc;

    integer b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_valid <= 4'h0;
            even_addr <= 32'h0;
            even_inc <= 64'h0;
            next_odd_valid <= 4'h0;
            next_odd_addr <= 32'h0;
            next_odd_inc <= 64'h0;
            odd_valid <= 4'h0;
            odd_addr <= 32'h0;
            odd_inc <= 64'h0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                even_valid[b] <= dwell_end && map_enable && dwell_in_range[2*b] && (dwell_count[32*b +: 16] != 16'h0000);
                even_addr[8*b +: 8] <= {1'b0, dwell_tap[14*b +: 7]};
                even_inc[16*b +: 16] <= dwell_count[32*b +: 16];
                next_odd_valid[b] <= dwell_end && map_enable && dwell_in_range[2*b+1] && (dwell_count[32*b+16 +: 16] != 16'h0000);
                next_odd_addr[8*b +: 8] <= {1'b1, dwell_tap[14*b+7 +: 7]};
                next_odd_inc[16*b +: 16] <= dwell_count[32*b+16 +: 16];
            end
            odd_valid <= next_odd_valid;
            odd_addr <= next_odd_addr;
            odd_inc <= next_odd_inc;
        end
    end

    // MAP CLEAR
    reg       clearing;
    reg [7:0] clear_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_addr <= 8'h00;
        end else if (map_clear) begin
            clearing <= 1'b1;
            clear_addr <= 8'h00;
        end else if (clearing) begin
            if (clear_addr == 8'hFF) begin
                clearing <= 1'b0;
            end
            clear_addr <= clear_addr + 8'h01;
        end
    end

    // CONTROL ACCESS
    // Word i = 128 q + t keeps DQ q in bank i[8] and DQ q + 4 in bank i[8] + 2, both at i[7:0].
    localparam ACCESS_IDLE = 2'd0;
    localparam ACCESS_WAIT = 2'd1;
    localparam ACCESS_READ = 2'd2;

    reg  [1:0]  access_state;
    reg         access_is_write;
    reg  [8:0]  access_word;
    reg  [31:0] access_data;
    reg  [1:0]  read_delay;
    reg         drain_pending;
    wire [3:0]  bank_busy;
    wire        drained;
    wire        access_issue;
    wire [3:0]  access_bank;
    wire [63:0] bank_read_data;

    assign drained = !dwell_pending && !drain_pending && (bank_busy == 4'h0) && (even_valid == 4'h0) && (next_odd_valid == 4'h0) && (odd_valid == 4'h0);
    assign access_issue = (access_state == ACCESS_WAIT) && drained && !clearing;
    assign access_bank = access_word[8] ? 4'b1010 : 4'b0101;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_pending <= 1'b0;
        end else begin
            drain_pending <= dwell_end;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            access_is_write <= 1'b0;
            access_word <= 9'h000;
            access_data <= 32'h0;
            read_delay <= 2'd0;
            access_done <= 1'b0;
            access_err <= 1'b0;
            access_rdata <= 32'h0;
        end else begin
            access_done <= 1'b0;
            access_err <= 1'b0;
            access_rdata <= 32'h0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (access_start) begin
                        if (clearing || map_clear || bist_active) begin
                            access_done <= 1'b1;
                            access_err <= 1'b1;
                        end else begin
                            access_state <= ACCESS_WAIT;
                            access_is_write <= access_write;
                            access_word <= access_addr;
                            access_data <= access_wdata;
                        end
                    end
                end
                ACCESS_WAIT: begin
                    if (access_issue) begin
                        if (access_is_write) begin
                            access_state <= ACCESS_IDLE;
                            access_done <= 1'b1;
                        end else begin
                            access_state <= ACCESS_READ;
                            read_delay <= 2'd0;
                        end
                    end
                end
                default: begin
                    read_delay <= read_delay + 2'd1;
                    if (read_delay == 2'd2) begin
                        access_state <= ACCESS_IDLE;
                        access_done <= 1'b1;
                        if (access_word[8]) begin
                            access_rdata <= {bank_read_data[63:48], bank_read_data[31:16]};
                        end else begin
                            access_rdata <= {bank_read_data[47:32], bank_read_data[15:0]};
                        end
                    end
                end
            endcase
        end
    end

    // BANKS
    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bank
            wire        update_valid;
            wire [7:0]  update_addr;
            wire [15:0] update_inc;

            assign update_valid = even_valid[g] || odd_valid[g];
            assign update_addr = even_valid[g] ? even_addr[8*g +: 8] : odd_addr[8*g +: 8];
            assign update_inc = even_valid[g] ? even_inc[16*g +: 16] : odd_inc[16*g +: 16];

            lane_map_bank u_bank (
                .clk(clk),
                .rst_n(rst_n),
                .bist_active(bist_active),
                .update_valid(update_valid),
                .update_addr(update_addr),
                .update_inc(update_inc),
                .clear_active(clearing),
                .clear_addr(clear_addr),
                .access_read(access_issue && !access_is_write && access_bank[g]),
                .access_write(access_issue && access_is_write && access_bank[g]),
                .access_addr(access_word[7:0]),
                .access_wdata(g >= 2 ? access_data[31:16] : access_data[15:0]),
                .read_data(bank_read_data[16*g +: 16]),
                .busy(bank_busy[g]),
                .bist_read(bist_read[g]),
                .bist_write(bist_write[g]),
                .bist_addr(bist_addr[8*g +: 8]),
                .bist_wdata(bist_wdata[16*g +: 16]),
                .bist_rdata(bist_rdata[16*g +: 16])
            );
        end
    endgenerate

endmodule
