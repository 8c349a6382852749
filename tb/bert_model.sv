`timescale 1ns/1ps
`ifndef BERT_LANES
`define BERT_LANES 4
`endif
package bert_model_pkg;

    // LANES
    localparam int LANES = `BERT_LANES;
    localparam int CHAINS = 4 * LANES + 4;
    localparam logic [31:0] LANE_FAIL_BITS = 32'((1 << LANES) - 1);   // BIST_FAIL bits of the lanes

    // TOP REGISTERS
    localparam logic [15:0] REG_ID              = 16'h0000;
    localparam logic [15:0] REG_CONFIG          = 16'h0004;
    localparam logic [15:0] REG_SEQ_CTRL        = 16'h0010;
    localparam logic [15:0] REG_SEQ_STATUS      = 16'h0014;
    localparam logic [15:0] REG_SEQ_FIRST       = 16'h0018;
    localparam logic [15:0] REG_SEQ_LAST        = 16'h001C;
    localparam logic [15:0] REG_SEQ_LOOP_FIRST  = 16'h0020;
    localparam logic [15:0] REG_SEQ_LOOP_LAST   = 16'h0024;
    localparam logic [15:0] REG_SEQ_LOOP_COUNT  = 16'h0028;
    localparam logic [15:0] REG_SEQ_WR_LAT      = 16'h002C;
    localparam logic [15:0] REG_SEQ_RD_LAT      = 16'h0030;
    localparam logic [15:0] REG_SEQ_SLOTS       = 16'h0034;
    localparam logic [15:0] REG_SWEEP_CTRL      = 16'h0040;
    localparam logic [15:0] REG_SWEEP_STATUS    = 16'h0044;
    localparam logic [15:0] REG_SWEEP_MODE      = 16'h0048;
    localparam logic [15:0] REG_SWEEP_FIRST     = 16'h004C;
    localparam logic [15:0] REG_SWEEP_LAST      = 16'h0050;
    localparam logic [15:0] REG_SWEEP_GROUP     = 16'h0054;
    localparam logic [15:0] REG_SWEEP_DWELL     = 16'h0058;
    localparam logic [15:0] REG_SWEEP_SETTLE    = 16'h005C;
    localparam logic [15:0] REG_SWEEP_HOLD      = 16'h0060;
    localparam logic [15:0] REG_SWEEP_POSITION  = 16'h0064;
    localparam logic [15:0] REG_RESULTS_CTRL    = 16'h0070;
    localparam logic [15:0] REG_RESULTS_STATUS  = 16'h0074;
    localparam logic [15:0] REG_BIST_CTRL       = 16'h00A0;
    localparam logic [15:0] REG_BIST_STATUS     = 16'h00A4;
    localparam logic [15:0] REG_BIST_FAIL       = 16'h00A8;
    localparam logic [15:0] REG_BIST_CYCLES     = 16'h00AC;
    localparam logic [15:0] REG_BIST_ADDR_PROG  = 16'h00B0;
    localparam logic [15:0] REG_BIST_ADDR_RES   = 16'h00B4;
    localparam logic [15:0] REG_BIST_INJECT     = 16'h00B8;
    localparam logic [15:0] REG_IDENTIFICATION  = 16'h00C0;

    // WINDOWS
    localparam logic [15:0] RESULTS_BASE        = 16'h0800;
    localparam logic [15:0] PROGRAM_BASE        = 16'h1000;
    localparam logic [15:0] LANE_BASE           = 16'h8000;
    localparam logic [15:0] LANE_STRIDE         = 16'h2000;
    localparam logic [15:0] MAP_OFFSET          = 16'h0800;
    localparam logic [15:0] PATTERN_OFFSET      = 16'h1000;

    // LANE REGISTERS
    localparam logic [15:0] LANE_ID             = 16'h0000;
    localparam logic [15:0] LANE_CTRL           = 16'h0004;
    localparam logic [15:0] LANE_CMD            = 16'h0008;
    localparam logic [15:0] LANE_RET_LAT        = 16'h0010;
    localparam logic [15:0] LANE_PAT_FIRST      = 16'h0014;
    localparam logic [15:0] LANE_PAT_LAST       = 16'h0018;
    localparam logic [15:0] LANE_PRBS_SEED      = 16'h001C;
    localparam logic [15:0] LANE_STAT_WORDS     = 16'h0020;
    localparam logic [15:0] LANE_STAT_ERRORS    = 16'h0024;
    localparam logic [15:0] LANE_WF_THRESHOLD   = 16'h0028;
    localparam logic [15:0] LANE_DWELL_WORDS    = 16'h002C;
    localparam logic [15:0] LANE_DQS_CODE       = 16'h0030;
    localparam logic [15:0] LANE_DQS_HOLDOFF    = 16'h0034;
    localparam logic [15:0] LANE_DQ_BASE        = 16'h0040;
    localparam logic [15:0] LANE_SLIP           = 16'h0060;
    localparam logic [15:0] LANE_WINDOW         = 16'h0080;
    localparam logic [15:0] LANE_ALIGN          = 16'h00A0;
    localparam logic [15:0] LANE_BIST_RESULT    = 16'h00C0;
    localparam logic [15:0] LANE_BIST_ADDR      = 16'h00C4;
    localparam logic [15:0] LANE_BIST_INJECT    = 16'h00D8;

    // LANE_CTRL BITS
    localparam logic [31:0] CTRL_WR_PRBS        = 32'h01;
    localparam logic [31:0] CTRL_EXP_PRBS       = 32'h02;
    localparam logic [31:0] CTRL_COMPARE        = 32'h04;
    localparam logic [31:0] CTRL_MAP            = 32'h08;
    localparam logic [31:0] CTRL_STROBE         = 32'h10;

    // RESPONSES
    localparam logic [1:0] RESP_OKAY            = 2'b00;
    localparam logic [1:0] RESP_SLVERR          = 2'b10;
    localparam logic [1:0] RESP_DECERR          = 2'b11;

    localparam logic [31:0] ID_VALUE            = 32'h4A425254;

    // Product 0x4A58, speed grade 2, base revision 2, metal revision 0.
    localparam logic [31:0] TWO_LANE_IDENTIFICATION = 32'h4A582200;

    // PHY COMMAND CODING
    // The bench's own meaning of phy_ca: [39:36] command, [35] address from the
    // running pointer, [34] load the pointer from [15:0] first, [33:16] a tag.
    localparam logic [3:0] CMD_WRITE            = 4'h1;
    localparam logic [3:0] CMD_READ             = 4'h2;
    localparam logic [3:0] CMD_NOP              = 4'h8;

    // DRAM addresses from 0x8000 up hold an endless PRBS fill per lane.
    localparam logic [15:0] FILL_BASE           = 16'h8000;

    function automatic logic [15:0] lane_address(input int lane, input logic [15:0] offset);
        return LANE_BASE + LANE_STRIDE * lane[1:0] + offset;
    endfunction

    function automatic logic [39:0] command_bits(input logic [3:0] command, input bit from_pointer,
                                                 input bit load_pointer, input logic [17:0] tag,
                                                 input logic [15:0] address);
        return {command, from_pointer, load_pointer, tag, address};
    endfunction

    function automatic logic [63:0] program_word(input logic [39:0] ca, input bit write, input bit read,
                                                 input bit write_restart, input bit read_restart,
                                                 input int repeat_count);
        logic [15:0] repeats;
        repeats = repeat_count[15:0];
        return {repeats, 4'b0000, read_restart, write_restart, read, write, ca};
    endfunction

    // COUNTING
    function automatic int popcount8(input logic [7:0] value);
        int count;
        count = 0;
        for (int i = 0; i < 8; i++)
            count += int'(value[i]);
        return count;
    endfunction

    function automatic int popcount64(input logic [63:0] value);
        int count;
        count = 0;
        for (int i = 0; i < 64; i++)
            count += int'(value[i]);
        return count;
    endfunction

    function automatic int saturate16(input int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    function automatic int clamp_code(input int value);
        if (value < 0)
            return 0;
        if (value > 127)
            return 127;
        return value;
    endfunction

    function automatic int signed_offset(input logic [7:0] value);
        return int'($signed(value));
    endfunction

    // PRBS-31
    function automatic logic [30:0] dq_seed(input logic [30:0] seed, input int dq);
        logic [30:0] start;
        int turn;
        start = (seed == 31'd0) ? 31'h7FFFFFFF : seed;
        turn = (4 * dq) % 31;
        if (turn == 0)
            return start;
        return (start << turn) | (start >> (31 - turn));
    endfunction

    function automatic logic [7:0] prbs_beats(inout logic [30:0] state);
        logic [7:0] beats;
        logic bit_out;
        for (int j = 0; j < 8; j++) begin
            bit_out = state[30] ^ state[27];
            beats[j] = bit_out;
            state = {state[29:0], bit_out};
        end
        return beats;
    endfunction

    // EYE OF THE PHY MODEL
    // Outside [low, high] a word loses one beat per tap of distance, beats 0 up, at most 8.
    function automatic int eye_errors(input int code, input int low, input int high);
        int distance;
        distance = 0;
        if (code < low)
            distance = low - code;
        if (code > high)
            distance = code - high;
        return (distance > 8) ? 8 : distance;
    endfunction

    function automatic logic [7:0] beat_mask(input int count);
        logic [8:0] mask;
        mask = (9'd1 << count) - 9'd1;
        return mask[7:0];
    endfunction

    // WRITE AND EXPECTED STREAMS
    class bert_stream;
        bit prbs;
        logic [30:0] seed;
        logic [63:0] pattern [0:511];
        int first;
        int last;
        logic [30:0] state [0:7];
        int pointer;

        function new();
            prbs = 1'b1;
            seed = 31'h7FFFFFFF;
            first = 0;
            last = 0;
            pointer = 0;
            for (int i = 0; i < 512; i++)
                pattern[i] = 64'd0;
            for (int d = 0; d < 8; d++)
                state[d] = dq_seed(seed, d);
        endfunction

        function void restart();
            pointer = first;
            for (int d = 0; d < 8; d++)
                state[d] = dq_seed(seed, d);
        endfunction

        function logic [63:0] next(input bit restart_first);
            logic [63:0] word;
            if (restart_first)
                restart();
            if (prbs) begin
                for (int d = 0; d < 8; d++)
                    word[8*d +: 8] = prbs_beats(state[d]);
            end else begin
                word = pattern[pointer];
                pointer = (pointer == last) ? first : ((pointer + 1) % 512);
            end
            return word;
        endfunction
    endclass

    // SEQUENCER
    class bert_sequencer_model;
        logic [63:0] words [0:511];
        int first;
        int last;
        int loop_first;
        int loop_last;
        int loop_count;
        int pc;
        int repeats_left;
        int loops_done;
        bit finished;
        int issued;

        function new();
            for (int i = 0; i < 512; i++)
                words[i] = 64'd0;
            first = 0;
            last = 0;
            loop_first = 0;
            loop_last = 0;
            loop_count = 1;
            pc = 0;
            repeats_left = 0;
            loops_done = 0;
            finished = 1'b1;
            issued = 0;
        endfunction

        function void start();
            pc = first;
            repeats_left = int'(words[first][63:48]);
            loops_done = 0;
            finished = 1'b0;
            issued = 0;
        endfunction

        function void load(input int address);
            pc = address % 512;
            repeats_left = int'(words[pc][63:48]);
        endfunction

        // Word issued in the next slot, or -1 once the run has ended.
        function int next_slot();
            int word;
            if (finished)
                return -1;
            word = pc;
            issued++;
            if (repeats_left > 0) begin
                repeats_left--;
                return word;
            end
            if (pc == loop_last) begin
                loops_done++;
                if (loop_count == 0 || loops_done < loop_count) begin
                    load(loop_first);
                    return word;
                end
            end
            if (pc == last) begin
                finished = 1'b1;
                return word;
            end
            load(pc + 1);
            return word;
        endfunction

        // Slots of the whole run, for a finite program.
        function int count_slots(input int limit);
            int total;
            start();
            total = 0;
            while (next_slot() >= 0 && total < limit)
                total++;
            start();
            return total;
        endfunction
    endclass

    // WINDOW FINDER
    class bert_window_model;
        int best_first;
        int best_length;
        int run_first;
        int run_length;
        bit valid;

        function new();
            clear();
        endfunction

        function void clear();
            best_first = 0;
            best_length = 0;
            run_first = 0;
            run_length = 0;
            valid = 1'b0;
        endfunction

        function void step(input int tap, input bit in_range, input int words, input int errors,
                           input int threshold);
            if (!in_range || words == 0)
                return;
            valid = 1'b1;
            if (saturate16(errors) <= threshold) begin
                if (run_length == 0)
                    run_first = tap;
                run_length++;
                if (run_length > best_length) begin
                    best_length = run_length;
                    best_first = run_first;
                end
            end else begin
                run_length = 0;
            end
        endfunction

        function logic [31:0] result();
            logic [31:0] value;
            int center;
            center = (best_length > 0) ? best_first + (best_length - 1) / 2 : 0;
            value = 32'd0;
            value[31] = valid;
            value[23:16] = best_length[7:0];
            value[14:8] = (best_length > 0) ? best_first[6:0] : 7'd0;
            value[6:0] = center[6:0];
            return value;
        endfunction

        function logic [31:0] result_mask();
            return 32'h80FF7F7F;
        endfunction
    endclass

    // ALIGNMENT SEARCH
    class bert_align_model;
        int best_score;
        int best_alignment;
        bit valid;

        function new();
            clear();
        endfunction

        function void clear();
            best_score = 0;
            best_alignment = 0;
            valid = 1'b0;
        endfunction

        function void offer(input int alignment, input int score);
            if (alignment > 63)
                return;
            if (!valid || saturate16(score) < best_score) begin
                best_score = saturate16(score);
                best_alignment = alignment;
                valid = 1'b1;
            end
        endfunction

        function logic [31:0] result();
            logic [31:0] value;
            value = 32'd0;
            value[31] = valid;
            value[23:8] = best_score[15:0];
            value[5:0] = best_alignment[5:0];
            return value;
        endfunction
    endclass

    // ERROR MAP
    class bert_map_model;
        int counter [0:7][0:127];

        function new();
            clear();
        endfunction

        function void clear();
            for (int d = 0; d < 8; d++)
                for (int t = 0; t < 128; t++)
                    counter[d][t] = 0;
        endfunction

        function void add(input int dq, input int tap, input int errors);
            counter[dq][tap] = saturate16(counter[dq][tap] + saturate16(errors));
        endfunction

        function void write_word(input int index, input logic [31:0] value);
            counter[index / 128][index % 128] = int'(value[15:0]);
            counter[index / 128 + 4][index % 128] = int'(value[31:16]);
        endfunction

        function logic [31:0] word(input int index);
            logic [31:0] value;
            int low_count;
            int high_count;
            low_count = counter[index / 128][index % 128];
            high_count = counter[index / 128 + 4][index % 128];
            value = {high_count[15:0], low_count[15:0]};
            return value;
        endfunction
    endclass

    // STROBE LOOP
    class bert_strobe_model;
        int code;
        int holdoff;
        int blocked_until;
        int pending_cycle;
        int pending_code;
        int moves;

        function new();
            arm(64, 2);
        endfunction

        function void arm(input int start_code, input int holdoff_cycles);
            code = start_code;
            holdoff = holdoff_cycles;
            blocked_until = -1;
            pending_cycle = -1;
            pending_code = start_code;
            moves = 0;
        endfunction

        // Code on phy_dqs_delay in cycle n, given the sample on the pins in cycle n.
        function int step(input int cycle, input logic [7:0] sample, input bit enabled);
            int agreeing;
            int direction;
            if (pending_cycle == cycle) begin
                code = pending_code;
                pending_cycle = -1;
            end
            if (enabled && cycle > blocked_until && sample != 8'h00 && sample != 8'hFF) begin
                agreeing = popcount8(~(sample ^ 8'hAA));
                direction = 0;
                if (agreeing >= 6)
                    direction = -1;
                if (agreeing <= 2)
                    direction = 1;
                if (direction != 0) begin
                    pending_cycle = cycle + 3;
                    pending_code = clamp_code(code + direction);
                    blocked_until = cycle + 3 + holdoff;
                    moves++;
                end
            end
            return code;
        endfunction
    endclass

endpackage
