// Strobe loop that keeps the strobe delay on the sampled strobe edge.
module lane_strobe (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] phy_dqs_sample,
    input  wire       enable,
    input  wire [3:0] holdoff,
    input  wire       code_write,
    input  wire [6:0] code_wdata,
    output reg  [6:0] phy_dqs_delay
);

    // SAMPLE REGISTER
    reg [7:0] sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 8'h00;
        end else begin
            sample <= phy_dqs_sample;
        end
    end

    // DECISION
    wire [7:0] agree;
    wire [3:0] agree_count;
    wire       toggled;
    wire       early;
    wire       late;
    wire       allowed;
    reg  [4:0] wait_count;
    reg        move_down;
    reg        move_up;

    assign agree = ~(sample ^ 8'hAA);
    assign agree_count = {3'b000, agree[0]} + {3'b000, agree[1]} + {3'b000, agree[2]} + {3'b000, agree[3]}
                   + {3'b000, agree[4]} + {3'b000, agree[5]} + {3'b000, agree[6]} + {3'b000, agree[7]};
    assign toggled = (sample != 8'h00) && (sample != 8'hFF);
    assign early = toggled && (agree_count >= 4'd6);
    assign late = toggled && (agree_count <= 4'd2);
    assign allowed = enable && (wait_count == 5'd0);

    // The samples of the 3 + DQS_HOLDOFF cycles after a move still show the old code.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_down <= 1'b0;
            move_up <= 1'b0;
            wait_count <= 5'd0;
        end else begin
            move_down <= allowed && early;
            move_up <= allowed && late;
            if (allowed && (early || late)) begin
                wait_count <= 5'd3 + {1'b0, holdoff};
            end else if (wait_count != 5'd0) begin
                wait_count <= wait_count - 5'd1;
            end
        end
    end

    // CODE REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phy_dqs_delay <= 7'd64;
        end else if (code_write) begin
            phy_dqs_delay <= code_wdata;
        end else if (move_down && (phy_dqs_delay != 7'd0)) begin
            phy_dqs_delay <= phy_dqs_delay - 7'd1;
        end else if (move_up && (phy_dqs_delay != 7'd127)) begin
            phy_dqs_delay <= phy_dqs_delay + 7'd1;
        end
    end

endmodule
