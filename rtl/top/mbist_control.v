// Memory BIST controller and the engines of the two top SRAMs.
module mbist_control (
    input  wire        clk,
    input  wire        rst_n,

    // action, and the units that must be idle
    input  wire        start,
    input  wire        seq_running,
    input  wire        sweep_running,
    input  wire        map_clear_busy,
    input  wire        copy_busy,

    // failure injection
    input  wire        inject_enable,
    input  wire        inject_macro,     // 0 program, 1 results
    input  wire [8:0]  inject_addr,

    // lanes
    input  wire [3:0]  lane_done,
    input  wire [3:0]  lane_fail,
    output reg         bist_active,
    output reg         bist_start,

    // program SRAM
    output wire        prog_read,
    output wire        prog_write,
    output wire [8:0]  prog_addr,
    output wire [63:0] prog_wdata,
    input  wire [63:0] prog_rdata,

    // results SRAM
    output wire        results_read,
    output wire        results_write,
    output wire [7:0]  results_addr,
    output wire [31:0] results_wdata,
    input  wire [31:0] results_rdata,

    // status
    output reg         busy,
    output reg         done,
    output reg         fail,
    output reg         refused,
    output wire [5:0]  fail_macros,
    output wire [31:0] cycles,
    output wire        prog_fail,
    output wire [8:0]  prog_fail_addr,
    output wire        results_fail,
    output wire [7:0]  results_fail_addr
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] RISE = 3'd1;
    localparam [2:0] RUN = 3'd2;
    localparam [2:0] FINISH = 3'd3;
    localparam [2:0] FALL = 3'd4;

    reg [2:0]  state;
    reg [2:0]  count;
    reg [15:0] run_cycles;               // a run takes about 5,200 cycles

    assign cycles = {16'd0, run_cycles};

    wire prog_done;
    wire results_done;
    wire all_done;
    wire others_busy;

    assign all_done = (&lane_done) && prog_done && results_done;
    assign others_busy = seq_running || sweep_running || map_clear_busy || copy_busy;
    assign fail_macros = {results_fail, prog_fail, lane_fail};

    // SEQUENCE
    // No SRAM is enabled in the four cycles before and after each change of bist_active.
    // The done inputs are read only from eight cycles after the start, when the last run's done has fallen.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 3'd0;
            bist_active <= 1'b0;
            bist_start <= 1'b0;
            busy <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
            refused <= 1'b0;
            run_cycles <= 16'd0;
        end else begin
            bist_start <= 1'b0;
            count <= count + 3'd1;
            if (busy) begin
                run_cycles <= run_cycles + 16'd1;
            end
            case (state)
                IDLE: begin
                    if (start && !busy && others_busy) begin
                        refused <= 1'b1;
                    end
                    if (start && !busy && !others_busy) begin
                        bist_active <= 1'b1;
                        busy <= 1'b1;
                        done <= 1'b0;
                        fail <= 1'b0;
                        refused <= 1'b0;
                        run_cycles <= 16'd1;
                        count <= 3'd0;
                        state <= RISE;
                    end
                end

                RISE: begin
                    if (count == 3'd3) begin
                        bist_start <= 1'b1;
                        count <= 3'd0;
                        state <= RUN;
                    end
                end

                RUN: begin
                    if (count == 3'd7) begin
                        count <= 3'd7;
                        if (all_done) begin
                            fail <= |fail_macros;
                            count <= 3'd0;
                            state <= FINISH;
                        end
                    end
                end

                FINISH: begin
                    if (count == 3'd3) begin
                        bist_active <= 1'b0;
                        count <= 3'd0;
                        state <= FALL;
                    end
                end

                default: begin
                    if (count == 3'd3) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // TOP ENGINES
    march_engine #(
        .ADDR_BITS(9),
        .DATA_BITS(64)
    ) u_program_engine (
        .clk(clk),
        .rst_n(rst_n),
        .start(bist_start),
        .inject_enable(inject_enable && !inject_macro),
        .inject_addr(inject_addr),
        .mem_read(prog_read),
        .mem_write(prog_write),
        .mem_addr(prog_addr),
        .mem_wdata(prog_wdata),
        .mem_rdata(prog_rdata),
        .done(prog_done),
        .fail(prog_fail),
        .fail_addr(prog_fail_addr)
    );

    march_engine #(
        .ADDR_BITS(8),
        .DATA_BITS(32)
    ) u_results_engine (
        .clk(clk),
        .rst_n(rst_n),
        .start(bist_start),
        .inject_enable(inject_enable && inject_macro),
        .inject_addr(inject_addr[7:0]),
        .mem_read(results_read),
        .mem_write(results_write),
        .mem_addr(results_addr),
        .mem_wdata(results_wdata),
        .mem_rdata(results_rdata),
        .done(results_done),
        .fail(results_fail),
        .fail_addr(results_fail_addr)
    );

endmodule
