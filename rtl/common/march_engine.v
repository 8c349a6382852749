// March C- engine for one SRAM, one operation per cycle.
module march_engine #(
    parameter ADDR_BITS = 9,
    parameter DATA_BITS = 64
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 start,
    input  wire                 inject_enable,
    input  wire [ADDR_BITS-1:0] inject_addr,
    output reg                  mem_read,
    output reg                  mem_write,
    output reg  [ADDR_BITS-1:0] mem_addr,
    output reg  [DATA_BITS-1:0] mem_wdata,
    input  wire [DATA_BITS-1:0] mem_rdata,
    output reg                  done,
    output reg                  fail,
    output reg  [ADDR_BITS-1:0] fail_addr
);

    // ELEMENT SEQUENCE
    // Elements 0 to 5: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0.
    reg                 running;
    reg [2:0]           element;
    reg                 phase;        // second operation of a two-operation element
    reg [ADDR_BITS-1:0] addr;
    reg                 injected;     // the injected read has been issued

    // The controls of an element are decoded when it is entered and held in registers, and
    // last_addr follows addr, so that no decode or compare of the address lies before the step.
    reg                 two_ops;
    reg                 read_only;    // element 5
    reg                 write_value;
    reg                 read_value;
    reg                 descending;
    reg                 last_addr;

    function [4:0] decode;            // {two_ops, read_only, write_value, read_value, descending}
        input [2:0] number;
        begin
            decode = {(number != 3'd0) && (number != 3'd5), number == 3'd5,
                      (number == 3'd1) || (number == 3'd3), (number == 3'd2) || (number == 3'd4),
                      (number == 3'd3) || (number == 3'd4)};
        end
    endfunction

    wire [4:0] next_controls;
    wire       op_read;
    wire       op_write;
    wire       last_op;
    wire       op_inject;

    assign next_controls = decode(element + 3'd1);
    assign op_read = read_only || (two_ops && !phase);
    assign op_write = !read_only && (!two_ops || phase);
    assign last_op = read_only && last_addr;
    assign op_inject = inject_enable && !injected && op_read && (addr == inject_addr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            addr <= {ADDR_BITS{1'b0}};
            injected <= 1'b0;
            {two_ops, read_only, write_value, read_value, descending} <= decode(3'd0);
            last_addr <= 1'b0;
        end else if (!running) begin
            if (start) begin
                running <= 1'b1;
                element <= 3'd0;
                phase <= 1'b0;
                addr <= {ADDR_BITS{1'b0}};
                injected <= 1'b0;
                {two_ops, read_only, write_value, read_value, descending} <= decode(3'd0);
                last_addr <= 1'b0;
            end
        end else begin
            if (op_inject) begin
                injected <= 1'b1;
            end
            if (two_ops && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (last_op) begin
                    running <= 1'b0;
                end else if (last_addr) begin
                    element <= element + 3'd1;
                    {two_ops, read_only, write_value, read_value, descending} <= next_controls;
                    addr <= {ADDR_BITS{next_controls[0]}};
                    last_addr <= 1'b0;
                end else if (descending) begin
                    addr <= addr - {{(ADDR_BITS-1){1'b0}}, 1'b1};
                    last_addr <= addr == {{(ADDR_BITS-1){1'b0}}, 1'b1};
                end else begin
                    addr <= addr + {{(ADDR_BITS-1){1'b0}}, 1'b1};
                    last_addr <= addr == {{(ADDR_BITS-1){1'b1}}, 1'b0};
                end
            end
        end
    end

    // MEMORY PORT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_read <= 1'b0;
            mem_write <= 1'b0;
            mem_addr <= {ADDR_BITS{1'b0}};
            mem_wdata <= {DATA_BITS{1'b0}};
        end else begin
            mem_read <= running && op_read;
            mem_write <= running && op_write;
            mem_addr <= addr;
            mem_wdata <= {DATA_BITS{write_value}};
        end
    end

    // COMPARE PIPELINE
    // Stage 1 runs beside the macro access, stage 2 beside the captured word.
    reg                 check_1;
    reg                 expect_1;
    reg                 flip_1;
    reg                 final_1;
    reg [ADDR_BITS-1:0] addr_1;
    reg                 check_2;
    reg                 expect_2;
    reg                 flip_2;
    reg                 final_2;
    reg [ADDR_BITS-1:0] addr_2;
    reg                 final_0;
    reg                 expect_0;
    reg                 flip_0;
    reg [DATA_BITS-1:0] rdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_0 <= 1'b0;
            flip_0 <= 1'b0;
            final_0 <= 1'b0;
            check_1 <= 1'b0;
            expect_1 <= 1'b0;
            flip_1 <= 1'b0;
            final_1 <= 1'b0;
            addr_1 <= {ADDR_BITS{1'b0}};
            check_2 <= 1'b0;
            expect_2 <= 1'b0;
            flip_2 <= 1'b0;
            final_2 <= 1'b0;
            addr_2 <= {ADDR_BITS{1'b0}};
            rdata_q <= {DATA_BITS{1'b0}};
        end else begin
            expect_0 <= read_value;
            flip_0 <= running && op_inject;
            final_0 <= running && last_op;
            check_1 <= mem_read;
            expect_1 <= expect_0;
            flip_1 <= flip_0;
            final_1 <= final_0;
            addr_1 <= mem_addr;
            check_2 <= check_1;
            expect_2 <= expect_1;
            flip_2 <= flip_1;
            final_2 <= final_1;
            addr_2 <= addr_1;
            rdata_q <= mem_rdata;
        end
    end

    wire [DATA_BITS-1:0] expected;
    wire                 mismatch;

    assign expected = {{(DATA_BITS-1){expect_2}}, expect_2 ^ flip_2};
    assign mismatch = check_2 && (rdata_q != expected);

    // RESULT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= 1'b0;
            fail_addr <= {ADDR_BITS{1'b0}};
        end else if (start && !running) begin
            done <= 1'b0;
            fail <= 1'b0;
            fail_addr <= {ADDR_BITS{1'b0}};
        end else begin
            if (final_2) begin
                done <= 1'b1;
            end
            if (mismatch && !fail) begin
                fail <= 1'b1;
                fail_addr <= addr_2;
            end
        end
    end

endmodule
