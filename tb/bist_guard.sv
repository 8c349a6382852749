`timescale 1ns/1ps
`ifndef BERT_TOP
`define BERT_TOP bert
`endif
`define BIST_GUARD_NAME(name) `"name`"
package bist_guard_pkg;

    localparam int GUARD_CYCLES = 4;
    localparam int QUIET_LIMIT = 16;
    localparam int SCOPES = 64;

    // PAUSE
    // A core reset may end a BIST run in any cycle, so select changes are not judged from rst_n
    // low until 8 cycles after it rises, nor before the first reset has ended.
    bit    paused = 1'b1;
    string test_name = "";

    // WRAPPERS AND OWNING UNITS
    // Per wrapper, the fewest idle cycles seen before and after a select change, and the fewest
    // in which the address also held.
    int    wrapper_count = 0;
    string wrapper_path [0:SCOPES-1];
    int    wrapper_changes [0:SCOPES-1];
    int    idle_before [0:SCOPES-1];
    int    idle_after [0:SCOPES-1];
    int    held_before [0:SCOPES-1];
    int    held_after [0:SCOPES-1];
    int    owner_count = 0;
    string owner_path [0:SCOPES-1];

    // REPORT
    // The report is bound to the top module that the bench names. A name that matches no module
    // binds nothing and draws no error, so the wrappers' guards count the reports.
    int    report_count = 0;
    string report_scope = "";

    int    violation_count = 0;

    function automatic string parent_of(input string path);
        for (int i = path.len() - 1; i > 0; i--)
            if (path[i] == ".")
                return path.substr(0, i - 1);
        return path;
    endfunction

    function automatic int enrol_wrapper(input string path);
        int index;
        index = wrapper_count;
        if (index < SCOPES) begin
            wrapper_path[index] = path;
            wrapper_changes[index] = 0;
            idle_before[index] = QUIET_LIMIT;
            idle_after[index] = QUIET_LIMIT;
            held_before[index] = QUIET_LIMIT;
            held_after[index] = QUIET_LIMIT;
        end
        wrapper_count++;
        return index;
    endfunction

    function automatic void enrol_owner(input string path);
        if (owner_count < SCOPES)
            owner_path[owner_count] = path;
        owner_count++;
    endfunction

    function automatic void violation(input string text);
        if (violation_count < 16)
            $display("BENCH FAIL %s: BIST guard: %s", test_name, text);
        violation_count++;
    endfunction

    function automatic void record_before(input int index, input int idle, input int held, input realtime at);
        if (index >= SCOPES)
            return;
        wrapper_changes[index]++;
        if (idle < idle_before[index])
            idle_before[index] = idle;
        if (held < held_before[index])
            held_before[index] = held;
        if (idle < GUARD_CYCLES)
            violation($sformatf("%s: the macro was enabled %0d cycles before the BIST select changed at %0.1f ns",
                                wrapper_path[index], idle, at));
        else if (held < GUARD_CYCLES)
            violation($sformatf("%s: the address moved %0d cycles before the BIST select changed at %0.1f ns",
                                wrapper_path[index], held, at));
    endfunction

    function automatic void record_after(input int index, input int idle, input int held, input realtime at);
        if (index >= SCOPES)
            return;
        if (idle < idle_after[index])
            idle_after[index] = idle;
        if (held < held_after[index])
            held_after[index] = held;
        if (idle < GUARD_CYCLES)
            violation($sformatf("%s: the macro was enabled %0d cycles after the BIST select changed at %0.1f ns",
                                wrapper_path[index], idle, at));
        else if (held < GUARD_CYCLES)
            violation($sformatf("%s: the address moved %0d cycles after the BIST select changed at %0.1f ns",
                                wrapper_path[index], held, at));
    endfunction

    function automatic int wrappers_below(input string owner);
        int found;
        found = 0;
        for (int i = 0; i < wrapper_count && i < SCOPES; i++)
            if (parent_of(wrapper_path[i]) == owner)
                found++;
        return found;
    endfunction

    function automatic bit below(input string path, input string scope);
        return path.len() > scope.len() + 1 && path.substr(0, scope.len()) == {scope, "."};
    endfunction

    function automatic bit owned(input string wrapper);
        for (int i = 0; i < owner_count && i < SCOPES; i++)
            if (owner_path[i] == parent_of(wrapper))
                return 1'b1;
        return 1'b0;
    endfunction

endpackage

// The enables are a single-port macro's memory, write and read enables, or a two-port
// macro's read and write port enables.
module bist_guard (
    input logic        clk,
    input logic        bist_sel,
    input logic [2:0]  enables,
    input logic [17:0] address
);
    import bist_guard_pkg::*;

    int          index;
    logic        last_sel = 1'b0;
    logic [17:0] last_address = 18'd0;
    logic [17:0] change_address = 18'd0;
    int          idle_run = 0;      // idle cycles up to the last one
    int          held_run = 0;      // of those, the last ones at one address
    int          idle_count = -1;   // idle cycles from the last change on, -1 once judged
    int          held_count = 0;
    bit          holding = 1'b0;
    realtime     change_time = 0.0;

    initial index = enrol_wrapper(parent_of($sformatf("%m")));

    final begin
        string name;
        if (index == 0 && report_count != 1) begin
            if (!$value$plusargs("test=%s", name))
                name = "workload";
            $display("BENCH FAIL %s: BIST guard: %0d reports bound, expected one at the top (%s), so no select change was judged",
                     name, report_count, `BIST_GUARD_NAME(`BERT_TOP));
            $error("BIST guard failed");
        end
    end

    always @(posedge clk) begin
        bit idle;
        idle = enables === 3'b000;

        // AFTER A CHANGE
        if (idle_count >= 0) begin
            if (idle && idle_count < QUIET_LIMIT) begin
                idle_count++;
                if (holding && address === change_address)
                    held_count++;
                else
                    holding = 1'b0;
            end else begin
                record_after(index, idle_count, held_count, change_time);
                idle_count = -1;
            end
        end

        // THE CHANGE
        if (!paused && (bist_sel === 1'b0 || bist_sel === 1'b1) && (last_sel === 1'b0 || last_sel === 1'b1) &&
            bist_sel !== last_sel) begin
            if (idle_count >= 0)
                record_after(index, idle_count, held_count, change_time);
            record_before(index, idle_run, held_run, $realtime);
            change_time = $realtime;
            change_address = address;
            idle_count = idle ? 1 : 0;
            held_count = idle_count;
            holding = idle;
            if (!idle) begin
                record_after(index, 0, 0, change_time);
                idle_count = -1;
            end
        end

        // BEFORE THE NEXT ONE
        if (!idle) begin
            idle_run = 0;
            held_run = 0;
        end else begin
            if (idle_run < QUIET_LIMIT)
                idle_run++;
            if (address !== last_address)
                held_run = 1;
            else if (held_run < QUIET_LIMIT)
                held_run++;
        end
        last_address = address;
        last_sel = bist_sel;
    end
endmodule

module bist_guard_owner;
    import bist_guard_pkg::*;

    initial enrol_owner(parent_of($sformatf("%m")));
endmodule

// Pause, verdict and report, once for the design, at the top's clock and reset pins. The
// verdict comes at the end of the run, after the bench's own.
module bist_guard_report (
    input logic clk,
    input logic rst_n
);
    import bist_guard_pkg::*;

    int high_cycles = 0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        report_count++;
        report_scope = parent_of($sformatf("%m"));
    end

    always @(negedge rst_n) begin
        high_cycles = 0;
        paused = 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n !== 1'b1)
            high_cycles = 0;
        else if (high_cycles < 8)
            high_cycles++;
        paused = high_cycles < 8;
    end

    final begin
        int changes;
        int idle_least [0:1];
        int held_least [0:1];
        int failures;
        changes = 0;
        idle_least = '{QUIET_LIMIT, QUIET_LIMIT};
        held_least = '{QUIET_LIMIT, QUIET_LIMIT};
        failures = violation_count;
        for (int i = 0; i < wrapper_count && i < SCOPES; i++) begin
            changes += wrapper_changes[i];
            idle_least[0] = (idle_before[i] < idle_least[0]) ? idle_before[i] : idle_least[0];
            idle_least[1] = (idle_after[i] < idle_least[1]) ? idle_after[i] : idle_least[1];
            held_least[0] = (held_before[i] < held_least[0]) ? held_before[i] : held_least[0];
            held_least[1] = (held_after[i] < held_least[1]) ? held_after[i] : held_least[1];
        end
        $display("GUARD %0d SRAM wrappers in %0d owning units, %0d select changes, idle %0d cycles before and %0d after, address held %0d and %0d",
                 wrapper_count, owner_count, changes, idle_least[0], idle_least[1], held_least[0], held_least[1]);

        // in the mbist run every wrapper of a unit is guarded and sees the select change
        if (test_name == "mbist") begin
            if (wrapper_count > SCOPES || owner_count > SCOPES) begin
                $display("BENCH FAIL %s: BIST guard: %0d wrappers and %0d units are more than it keeps", test_name,
                         wrapper_count, owner_count);
                failures++;
            end
            for (int i = 0; i < owner_count && i < SCOPES; i++)
                if (wrappers_below(owner_path[i]) != 1) begin
                    $display("BENCH FAIL %s: BIST guard: %s has %0d guarded SRAM wrappers, expected 1", test_name,
                             owner_path[i], wrappers_below(owner_path[i]));
                    failures++;
                end
            for (int i = 0; i < wrapper_count && i < SCOPES; i++) begin
                $display("GUARD %s: %0d select changes, idle %0d cycles before and %0d after, address held %0d and %0d",
                         wrapper_path[i], wrapper_changes[i], idle_before[i], idle_after[i], held_before[i], held_after[i]);
                if (!below(wrapper_path[i], report_scope)) begin
                    $display("BENCH FAIL %s: BIST guard: %s lies outside %s, where the report is bound", test_name,
                             wrapper_path[i], report_scope);
                    failures++;
                end
                if (!owned(wrapper_path[i])) begin
                    $display("BENCH FAIL %s: BIST guard: %s lies in no unit known to own an SRAM", test_name, wrapper_path[i]);
                    failures++;
                end
                if (wrapper_changes[i] == 0) begin
                    $display("BENCH FAIL %s: BIST guard: %s saw no change of the BIST select", test_name, wrapper_path[i]);
                    failures++;
                end
            end
            if (wrapper_count == 0) begin
                $display("BENCH FAIL %s: BIST guard: no SRAM wrapper is bound", test_name);
                failures++;
            end
            if (changes == 0) begin
                $display("BENCH FAIL %s: BIST guard: no select change was seen", test_name);
                failures++;
            end
        end
        if (failures != 0) begin
            $display("BENCH FAIL %s: BIST guard: %0d failed checks", test_name, failures);
            $error("BIST guard failed");
        end
    end
endmodule

// BINDINGS
// The wrappers' mux outputs drive the macro pins directly. The units that own a wrapper are
// bound too, so that a wrapper left without its guard is found.
bind `BERT_TOP bist_guard_report u_bist_guard_report (
    .clk(clk),
    .rst_n(rst_n)
);

bind sram_1p bist_guard u_bist_guard (
    .clk(clk),
    .bist_sel(bist_sel),
    .enables({mux_men, mux_wen, mux_ren}),
    .address(18'(mux_addr))
);

bind sram_2p bist_guard u_bist_guard (
    .clk(clk),
    .bist_sel(bist_sel),
    .enables({1'b0, mux_rd_en, mux_wr_en}),
    .address({2'b00, mux_rd_addr, mux_wr_addr})
);

bind lane_stream bist_guard_owner u_bist_guard_owner ();
bind lane_map_bank bist_guard_owner u_bist_guard_owner ();
bind sequencer bist_guard_owner u_bist_guard_owner ();
bind results_copy bist_guard_owner u_bist_guard_owner ();
