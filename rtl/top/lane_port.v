// Lane bus registers between the top units and one lane.
module lane_port (
    input  wire        clk,
    input  wire        rst_n,

    // from the top units
    input  wire        seq_wr_slot_in,
    input  wire        seq_wr_restart_in,
    input  wire        seq_rd_slot_in,
    input  wire        seq_rd_restart_in,
    input  wire [7:0]  sweep_offset_in,
    input  wire [4:0]  sweep_group_in,
    input  wire        sweep_search_in,
    input  wire        sweep_dwell_in,
    input  wire        sweep_dwell_end_in,
    input  wire        sweep_clear_in,
    input  wire        sweep_map_clear_in,
    input  wire        cfg_req_in,
    input  wire        cfg_write_in,
    input  wire [1:0]  cfg_lane_in,
    input  wire [10:0] cfg_addr_in,
    input  wire [31:0] cfg_wdata_in,
    input  wire        bist_start_in,

    // to the lane pins
    output reg         seq_wr_slot,
    output reg         seq_wr_restart,
    output reg         seq_rd_slot,
    output reg         seq_rd_restart,
    output reg  [7:0]  sweep_offset,
    output reg  [4:0]  sweep_group,
    output reg         sweep_search,
    output reg         sweep_dwell,
    output reg         sweep_dwell_end,
    output reg         sweep_clear,
    output reg         sweep_map_clear,
    output reg         cfg_req,
    output reg         cfg_write,
    output reg  [1:0]  cfg_lane,
    output reg  [10:0] cfg_addr,
    output reg  [31:0] cfg_wdata,
    output reg         bist_start,

    // from the lane pins
    input  wire        cfg_ack,
    input  wire        cfg_err,
    input  wire [31:0] cfg_rdata,
    input  wire        bist_done,
    input  wire        bist_fail,

    // to the top units
    output reg         cfg_ack_out,
    output reg         cfg_err_out,
    output reg  [31:0] cfg_rdata_out,
    output reg         bist_done_out,
    output reg         bist_fail_out
);

    // OUTBOUND
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_wr_slot <= 1'b0;
            seq_wr_restart <= 1'b0;
            seq_rd_slot <= 1'b0;
            seq_rd_restart <= 1'b0;
            sweep_offset <= 8'd0;
            sweep_group <= 5'd0;
            sweep_search <= 1'b0;
            sweep_dwell <= 1'b0;
            sweep_dwell_end <= 1'b0;
            sweep_clear <= 1'b0;
            sweep_map_clear <= 1'b0;
            cfg_req <= 1'b0;
            cfg_write <= 1'b0;
            cfg_lane <= 2'd0;
            cfg_addr <= 11'd0;
            cfg_wdata <= 32'd0;
            bist_start <= 1'b0;
        end else begin
            seq_wr_slot <= seq_wr_slot_in;
            seq_wr_restart <= seq_wr_restart_in;
            seq_rd_slot <= seq_rd_slot_in;
            seq_rd_restart <= seq_rd_restart_in;
            sweep_offset <= sweep_offset_in;
            sweep_group <= sweep_group_in;
            sweep_search <= sweep_search_in;
            sweep_dwell <= sweep_dwell_in;
            sweep_dwell_end <= sweep_dwell_end_in;
            sweep_clear <= sweep_clear_in;
            sweep_map_clear <= sweep_map_clear_in;
            cfg_req <= cfg_req_in;
            cfg_write <= cfg_write_in;
            cfg_lane <= cfg_lane_in;
            cfg_addr <= cfg_addr_in;
            cfg_wdata <= cfg_wdata_in;
            bist_start <= bist_start_in;
        end
    end

    // INBOUND
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack_out <= 1'b0;
            cfg_err_out <= 1'b0;
            cfg_rdata_out <= 32'd0;
            bist_done_out <= 1'b0;
            bist_fail_out <= 1'b0;
        end else begin
            cfg_ack_out <= cfg_ack;
            cfg_err_out <= cfg_err;
            cfg_rdata_out <= cfg_rdata;
            bist_done_out <= bist_done;
            bist_fail_out <= bist_fail;
        end
    end

endmodule
