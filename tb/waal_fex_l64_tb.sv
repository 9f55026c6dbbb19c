// Self-checking top-level testbench of L64, or of the base with BASE_TOP defined
`timescale 1ns/1ps

// A bench built from outside its own tree names the case folder ahead of this file
`ifndef CASE_FOLDER
`define CASE_FOLDER "tests/cases/l64"
`endif

module waal_fex_l64_tb;

    localparam int CORE_DEPTH = 1 << 18;
    localparam int RING_DEPTH = 1 << 15;
    localparam int TABLE_DEPTH = 1 << 17;
    localparam int FRAME_DEPTH = 1 << 13;
    localparam int READOUT_DEPTH = 1 << 11;
    localparam int CHECK_DEPTH = 1 << 11;
    int report_limit = 20;

    // Relock sweep, in edges after the apply load
    localparam int SWEEP_FIRST = 12;
    localparam int SWEEP_LAST = 136;
    localparam int SWEEP_POINTS = SWEEP_LAST - SWEEP_FIRST + 1;
    localparam int SWEEP_STREAM_END = 176;
    localparam int SWEEP_ACCEPT = 22;
    localparam int SWEEP_POINT_CYCLES = 1200;

    // Ports
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic [63:0] link_data [4];
    logic [3:0] link_valid = 4'd0;
    logic l1a = 1'b0;
    logic ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = 8'd0;
    logic test_mode = 1'b0;
    wire obj_start;
    wire obj_valid;
    wire [31:0] obj_data;
    wire ro_valid;
    wire ro_first;
    wire ro_last;
    wire ro_incomplete;
    wire [63:0] ro_data;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    wire [24:0] scan_out;

    // Both products have the same ports
`ifdef BASE_TOP
    waal_fex dut (
`else
    waal_fex_l64 dut (
`endif
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .link0_data(link_data[0]),
        .link1_data(link_data[1]),
        .link2_data(link_data[2]),
        .link3_data(link_data[3]),
        .link_valid(link_valid),
        .l1a(l1a),
        .obj_start(obj_start),
        .obj_valid(obj_valid),
        .obj_data(obj_data),
        .ro_valid(ro_valid),
        .ro_first(ro_first),
        .ro_last(ro_last),
        .ro_incomplete(ro_incomplete),
        .ro_data(ro_data),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(1'b0),
        .test_mode(test_mode),
        .scan_in(25'd0),
        .scan_out(scan_out)
    );

    // Case files
    logic [31:0] parameters [11];
    logic [87:0] core_runs [CORE_DEPTH];
    logic [71:0] core_lines [CORE_DEPTH];
    logic [59:0] energies [TABLE_DEPTH];
    logic [31:0] ring_lines [RING_DEPTH];
    logic [319:0] frames [FRAME_DEPTH];
    logic [31:0] readout_heads [READOUT_DEPTH];
    logic [64:0] readout_words [READOUT_DEPTH * 32];
    logic [65:0] status_checks [CHECK_DEPTH];

    string test_name;
    string case_name;
    int seed;
    int dividers;
    real period_ns;
    real ring_period_ns;
    real ring_phase_ns;
    real power_up_ns;
    int core_cycles;
    int core_run_count;
    int ring_cycles;
    int frame_count;
    int readout_count;
    int check_count;
    bit figures;
    int phase_cycles = 0;
    int depth;
    logic [31:0] ident;

    int errors = 0;
    int frame_errors = 0;
    int readout_errors = 0;
    int ring_errors = 0;
    bit core_done = 1'b0;
    bit ring_done = 1'b0;

    task automatic report(string kind, string text);
        errors++;
        if (errors <= report_limit) begin
            $display("MISMATCH %s: %s", kind, text);
        end
    endtask

    function automatic string case_file(string suffix);
        return $sformatf("%s/%s_%s.hex", `CASE_FOLDER, case_name, suffix);
    endfunction

    // A core line holds for 1 + bits 87:72 cycles
    task automatic expand_core();
        int position = 0;
        for (int index = 0; index < core_run_count; index++) begin
            for (int count = 0; count <= int'(core_runs[index][87:72]) && position < CORE_DEPTH;
                 count++) begin
                core_lines[position] = core_runs[index][71:0];
                position++;
            end
        end
        if (position != core_cycles) begin
            report("case", $sformatf("core stimulus holds %0d of %0d cycles", position,
                                     core_cycles));
        end
    endtask

    // Setup
    initial begin
        for (int link = 0; link < 4; link++) begin
            link_data[link] = 64'd0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($value$plusargs("report=%d", report_limit));
        if (!$value$plusargs("dividers=%d", dividers)) begin
            dividers = 0;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 12.5;
        end
        if (test_name == "relock") begin
            phase_cycles = (SWEEP_POINTS + 1) * SWEEP_POINT_CYCLES;
        end
        case_name = (test_name == "random") ? $sformatf("random_%0d", seed) : test_name;
        for (int index = 0; index < 11; index++) begin
            parameters[index] = 32'd0;
        end
        $readmemh(case_file("param"), parameters);
        core_cycles = int'(parameters[0]);
        ring_cycles = int'(parameters[1]);
        ring_phase_ns = real'(parameters[2]) / 1000.0;
        ring_period_ns = real'(parameters[3]) / 1000.0;
        frame_count = int'(parameters[4]);
        readout_count = int'(parameters[5]);
        check_count = int'(parameters[6]);
        figures = parameters[7][0];
        core_run_count = int'(parameters[8]);
        depth = int'(parameters[9]);
        ident = parameters[10];
        if (core_cycles == 0 || ring_period_ns == 0.0) begin
            $display("BENCH FAIL: no case %s", case_name);
            $finish;
        end
        if (depth != 32 && depth != 64) begin
            $display("BENCH FAIL: case %s names no latency buffer depth", case_name);
            $finish;
        end
        // Power-up
        // The case starts after power_up_ns, a whole number of core periods, with both
        // resets asserted by its first line. Until then both resets are high, so that the
        // reset synchronizers release and the assertion is an edge. A reset held low from
        // time zero never wakes a register whose gated clock is stopped in reset, and such
        // a register would keep its random start value.
        power_up_ns = $ceil(4.0 * ring_period_ns / period_ns) * period_ns;
        $readmemh(case_file("core"), core_runs);
        expand_core();
        $readmemh(case_file("xtab"), energies);
        $readmemh(case_file("ring"), ring_lines);
        $readmemh(case_file("frame"), frames);
        $readmemh(case_file("rohead"), readout_heads);
        $readmemh(case_file("roword"), readout_words);
        $readmemh(case_file("rchk"), status_checks);
        $display("case %s at depth %0d: %0d core cycles at %0.3f ns, %0d ring cycles, %0d frames, %0d readouts",
                 case_name, depth, core_cycles, period_ns, ring_cycles, frame_count, readout_count);
    end

    // Clocks
    initial begin
        #0.001;
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // The ring clock's power-up cycles end low before the case starts, so that the case
    // sees the ring clock in the phase it was made for
    initial begin
        #0.001;
        repeat (6) begin
            #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
        end
        #(power_up_ns + ring_phase_ns - $realtime) ring_clk = 1'b1;
        forever begin
            #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
        end
    end

    // Watchdog
    initial begin
        #0.002;
        #(power_up_ns);
        #(real'(core_cycles + 2000 + phase_cycles) * period_ns);
        $display("watchdog: core %0d ring %0d done", core_done, ring_done);
        $display("BENCH FAIL");
        $finish;
    end

    // Core stimulus
    function automatic logic [63:0] link_word(int link, logic [15:0] descriptor);
        logic [2:0] column;
        logic [10:0] crossing;
        column = descriptor[13:11];
        crossing = descriptor[10:0];
        if (!descriptor[15]) begin
            return 64'd0;
        end
        return {descriptor[14], column, 
                energies[{crossing, link[1:0], column}]};
    endfunction

    task automatic drive_core(int clock_edge);
        logic [71:0] line;
        line = core_lines[clock_edge];
        rst_n = line[71];
        ring_rst_n = line[70];
        l1a = line[69];
        for (int link = 0; link < 4; link++) begin
            link_valid[link] = line[16 * link + 15];
            link_data[link] = link_word(link, line[16 * link +: 16]);
        end
    endtask

    // Object frames
    int frame_index = 0;
    logic capture_start [8];
    logic capture_valid [8];
    logic [31:0] capture_data [8];
    int group_state = 0;
    int latency_max = 0;
    int frames_seen = 0;
    int first_frame_edge = -1;
    int last_frame_edge = -1;
    int latency_frames = 0;
    int window_old = 0;
    int window_new = 0;

    function automatic bit frame_matches(int slots, int count, logic [127:0] words, bit start);
        for (int slot = 0; slot < slots; slot++) begin
            logic expect_start;
            logic expect_valid;
            logic [31:0] expect_data;
            expect_start = (slot == 0) ? start : 1'b0;
            expect_valid = start && slot < count;
            expect_data = expect_valid ? words[32 * slot +: 32] : 32'd0;
            if (capture_start[slot] !== expect_start || capture_valid[slot] !== expect_valid
                    || capture_data[slot] !== expect_data) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string frame_text(int slots);
        string text = "";
        for (int slot = 0; slot < slots; slot++) begin
            text = {text, $sformatf(" %0d%0d:%08x", capture_start[slot], capture_valid[slot],
                                    capture_data[slot])};
        end
        return text;
    endfunction

    task automatic evaluate_frame(int index);
        logic [319:0] record;
        int start;
        int slots;
        int mode;
        bit group_start;
        bit optional;
        int count_first;
        int count_second;
        int last_word_edge;
        logic [127:0] first_words;
        logic [127:0] second_words;
        bit match_first;
        bit match_second;
        bit ok;
        record = frames[index];
        start = int'(record[319:296]);
        slots = int'(record[295:292]);
        mode = int'(record[291:290]);
        group_start = record[289];
        optional = record[288];
        count_first = int'(record[287:285]);
        count_second = int'(record[284:282]);
        last_word_edge = int'(record[279:256]);
        first_words = record[255:128];
        second_words = record[127:0];
        match_first = frame_matches(slots, count_first, first_words, 1'b1);
        match_second = frame_matches(slots, count_second, second_words, 1'b1);
        if (group_start) begin
            group_state = 0;
        end
        ok = 1'b1;
        if (optional) begin
            ok = match_first || frame_matches(slots, 0, first_words, 1'b0)
                 || frame_matches(slots, 0, first_words, 1'b1);
        end else if (mode == 0) begin
            ok = match_first;
        end else begin
            // 1: first set, 2: second set; a window may move from the first to the second only
            if (!match_first && !match_second) begin
                ok = 1'b0;
            end else if (group_state == 2 && !match_second) begin
                ok = 1'b0;
            end else if (group_state == 1 && !match_first && mode == 2) begin
                ok = 1'b0;
            end else if (match_first != match_second) begin
                group_state = match_first ? 1 : 2;
            end
            if (match_first != match_second) begin
                if (match_first) begin
                    window_old++;
                end else begin
                    window_new++;
                end
            end
        end
        if (!ok) begin
            frame_errors++;
            report("frame", $sformatf("clock_edge %0d mode %0d: expected %0d objects %032x (or %0d %032x), got%s",
                                      start, mode, count_first, first_words, count_second,
                                      second_words, frame_text(slots)));
        end
        if (capture_start[0] === 1'b1) begin
            frames_seen++;
            if (first_frame_edge < 0) begin
                first_frame_edge = start;
            end
            last_frame_edge = start;
            if (!optional && slots == 8) begin
                latency_frames++;
                if (start + 3 - last_word_edge > latency_max) begin
                    latency_max = start + 3 - last_word_edge;
                end
            end
        end
    endtask

    task automatic check_objects(int clock_edge);
        int start;
        int slots;
        start = (frame_index < frame_count) ? int'(frames[frame_index][319:296]) : -1;
        slots = (frame_index < frame_count) ? int'(frames[frame_index][295:292]) : 0;
        if (frame_index < frame_count && clock_edge >= start && clock_edge < start + slots) begin
            capture_start[clock_edge - start] = obj_start;
            capture_valid[clock_edge - start] = obj_valid;
            capture_data[clock_edge - start] = obj_data;
            if (clock_edge == start + slots - 1) begin
                evaluate_frame(frame_index);
                frame_index++;
            end
        end else if (obj_start !== 1'b0 || obj_valid !== 1'b0 || obj_data !== 32'd0) begin
            frame_errors++;
            report("object", $sformatf("clock_edge %0d: unexpected obj_start %b obj_valid %b obj_data %08x",
                                       clock_edge, obj_start, obj_valid, obj_data));
        end
    endtask

    // Readouts
    int readout_index = 0;
    int readouts_seen = 0;

    task automatic check_readout(int clock_edge);
        int start;
        int count;
        bit incomplete;
        start = (readout_index < readout_count) ? int'(readout_heads[readout_index][31:8]) : -1;
        count = (readout_index < readout_count) ? int'(readout_heads[readout_index][7:1]) : 0;
        incomplete = (readout_index < readout_count) ? readout_heads[readout_index][0] : 1'b0;
        if (readout_index < readout_count && clock_edge >= start && clock_edge < start + count) begin
            int word;
            logic [64:0] expect_word;
            word = clock_edge - start;
            expect_word = readout_words[32 * readout_index + word];
            if (ro_valid !== 1'b1 || ro_first !== (word == 0) || ro_last !== (word == 31)
                    || ro_incomplete !== incomplete
                    || (expect_word[64] && ro_data !== expect_word[63:0])) begin
                readout_errors++;
                report("readout", $sformatf("clock_edge %0d word %0d: expected valid 1 first %0d last %0d incomplete %0d data %016x%s, got %b %b %b %b %016x",
                                            clock_edge, word, word == 0, word == 31, incomplete,
                                            expect_word[63:0], expect_word[64] ? "" : " (any)",
                                            ro_valid, ro_first, ro_last, ro_incomplete, ro_data));
            end
            if (word == 0) begin
                readouts_seen++;
            end
            if (clock_edge == start + count - 1) begin
                readout_index++;
            end
        end else if (ro_valid !== 1'b0 || ro_first !== 1'b0 || ro_last !== 1'b0
                     || ro_incomplete !== 1'b0 || ro_data !== 64'd0) begin
            readout_errors++;
            report("readout", $sformatf("clock_edge %0d: unexpected ro_valid %b first %b last %b incomplete %b data %016x",
                                        clock_edge, ro_valid, ro_first, ro_last, ro_incomplete, ro_data));
        end
    endtask

    // Core loop: outputs of clock_edge k are read at the falling clock_edge that follows it
    initial begin
        #0.002;
        #(power_up_ns);
        drive_core(0);
        for (int clock_edge = 0; clock_edge < core_cycles - 1; clock_edge++) begin
            @(negedge clk);
            check_objects(clock_edge);
            check_readout(clock_edge);
            drive_core(clock_edge + 1);
        end
        @(negedge clk);
        core_done = 1'b1;
    end

    // Ring loop
    int check_index = 0;
    logic [7:0] ring_history [4];

    task automatic check_ring(int cycle);
        logic [31:0] line;
        logic [7:0] mask;
        logic [7:0] expect_data;
        line = ring_lines[cycle];
        mask = line[12:5];
        expect_data = line[20:13];
        if (line[22] && ring_out_valid !== line[21]) begin
            ring_errors++;
            report("ring", $sformatf("ring cycle %0d: ring_out_valid %b, expected %b", cycle,
                                     ring_out_valid, line[21]));
        end
        if ((ring_out_data & mask) !== (expect_data & mask)) begin
            ring_errors++;
            report("ring", $sformatf("ring cycle %0d: ring_out_data %02x, expected %02x under mask %02x",
                                     cycle, ring_out_data, expect_data, mask));
        end
        ring_history[0] = ring_history[1];
        ring_history[1] = ring_history[2];
        ring_history[2] = ring_history[3];
        ring_history[3] = ring_out_data;
        if (line[4]) begin
            logic [31:0] value;
            logic [65:0] check;
            logic [31:0] low;
            logic [31:0] high;
            bit ok;
            value = {ring_history[0], ring_history[1], ring_history[2], ring_history[3]};
            check = status_checks[check_index];
            low = check[63:32];
            high = check[31:0];
            case (check[65:64])
                2'd0: ok = value >= low && value <= high;
                // ENGINE_INFO: any legal DIVIDERS unless the run names one
                2'd1: ok = {value[31:11], value[7:0]} == {low[31:11], low[7:0]}
                           && (dividers == 0 ? (value[10:8] >= 3'd2 && value[10:8] <= 3'd6)
                                             : value[10:8] == 3'(dividers));
                default: ok = value < 32 && low[value[4:0]];
            endcase
            if (!ok) begin
                ring_errors++;
                report("ring", $sformatf("ring cycle %0d: read value %08x outside check %0d (kind %0d, %08x..%08x)",
                                         cycle, value, check_index, check[65:64], low, high));
            end
            check_index++;
        end
    endtask

    task automatic drive_ring(int cycle);
        logic [31:0] line;
        line = ring_lines[cycle];
        ring_in_valid = line[31];
        ring_in_data = line[30:23];
    endtask

    initial begin
        #0.002;
        #(power_up_ns);
        drive_ring(0);
        for (int cycle = 0; cycle < ring_cycles - 1; cycle++) begin
            @(negedge ring_clk);
            check_ring(cycle);
            drive_ring(cycle + 1);
        end
        ring_done = 1'b1;
    end

    // Reset synchronizer bypass
    // A ring reset is released after a ring edge and an IDENT read starts at the second edge
    // after it. The synchronizer holds the nodes in reset over that edge, so they first
    // sample the frame's second byte and ignore the frame; test_mode lets them see the idle
    // first edge and answer.
    task automatic check_reset_bypass(logic bypass);
        logic [7:0] request [6];
        logic [7:0] expect_bytes [6];
        logic [7:0] seen [6];
        int count;
        request = '{8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        expect_bytes = '{8'h08, 8'h00, ident[31:24], ident[23:16], ident[15:8], ident[7:0]};
        count = 0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        @(negedge ring_clk);
        test_mode = bypass;
        ring_rst_n = 1'b0;
        repeat (5) begin
            @(negedge ring_clk);
        end
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        for (int cycle = 0; cycle < 16; cycle++) begin
            ring_in_valid = cycle < 6;
            ring_in_data = (cycle < 6) ? request[cycle] : 8'd0;
            @(negedge ring_clk);
            if (ring_out_valid === 1'b1) begin
                if (count < 6) begin
                    seen[count] = ring_out_data;
                end
                count++;
            end
        end
        test_mode = 1'b0;
        if (bypass) begin
            if (count != 6 || seen != expect_bytes) begin
                ring_errors++;
                report("ring", $sformatf("test_mode reset bypass: %0d bytes out, expected the IDENT read answered",
                                         count));
            end
        end else if (count != 0) begin
            ring_errors++;
            report("ring", $sformatf("synchronized ring reset: %0d bytes out of a frame started at the second edge, expected none",
                                     count));
        end
    endtask

    // Relock against an apply
    // Links 0 and 3 run alone under LINK_ENABLE 0x9 at L = 2 and stop, and an apply of 0xF
    // follows. All four links return in step with column 0 of a new crossing at one edge of
    // the sweep, which spans the 200 ns to 1.6 us in which the nodes report the set staged,
    // so that at some point the aligner relocks in the cycle that first sees all five staged.
    // Each point reads the crossing's slot back, and REALIGNS and WORDS_DROPPED after it.
    logic [7:0] echo_bytes [$];
    int echo_frames = 0;
    bit echo_on = 1'b0;

    // Ring output of the directed phase
    initial begin
        forever begin
            @(negedge ring_clk);
            if (echo_on && ring_out_valid === 1'b1) begin
                echo_bytes.push_back(ring_out_data);
            end
        end
    end

    function automatic logic [47:0] top_frame(logic [1:0] command, logic [6:0] register,
                                             logic [31:0] value);
        return {3'd0, command, 3'd0, 1'b0, register, value};
    endfunction

    // One frame and an idle cycle, returning the ring edge that takes the last byte
    task automatic ring_frame(logic [47:0] bytes, output realtime sampled);
        for (int index = 0; index < 6; index++) begin
            ring_in_valid = 1'b1;
            ring_in_data = bytes[47 - 8 * index -: 8];
            @(negedge ring_clk);
        end
        sampled = $realtime - ring_period_ns / 2.0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        @(negedge ring_clk);
        echo_frames++;
    endtask

    function automatic logic [31:0] echo_data(int frame);
        return {echo_bytes[6 * frame + 2], echo_bytes[6 * frame + 3],
                echo_bytes[6 * frame + 4], echo_bytes[6 * frame + 5]};
    endfunction

    // Where the ring period is not a whole number of clk periods, the apply is sent so that
    // its load lands 1 to 4 ns past a clk edge, on the side away from the drift. No ring edge
    // of the transfer then meets a clk edge, and every point sees the same transfer latency.
    task automatic ring_align();
        real drift;
        real load;
        real phase;
        drift = ring_period_ns - period_ns * $floor(ring_period_ns / period_ns + 0.5);
        if (drift > -0.1 && drift < 0.1) begin
            return;
        end
        for (int cycle = 0; cycle < 200; cycle++) begin
            load = $realtime + 9.5 * ring_period_ns - (0.001 + period_ns / 2.0);
            phase = load - period_ns * $floor(load / period_ns);
            if (drift > 0.0 ? (phase >= 1.0 && phase < 4.0) : (phase >= 8.5 && phase < 11.5)) begin
                return;
            end
            @(negedge ring_clk);
        end
    endtask

    function automatic logic [63:0] sweep_word(int point, int crossing, int link, int column);
        return {1'(crossing), 3'(column), 10'h2A5, 10'(point), 10'(crossing), 10'(link),
                10'(column), 10'(point + 1)};
    endfunction

    // Two crossings on links 0 and 3
    task automatic sweep_lock(int point);
        @(negedge clk);
        for (int position = 0; position < 16; position++) begin
            link_valid = 4'b1001;
            for (int link = 0; link < 4; link++) begin
                link_data[link] = sweep_word(point, 30 + position / 8, link, position % 8);
            end
            @(negedge clk);
        end
        link_valid = 4'd0;
    endtask

    // Edges count from the first clk edge after the load. Each column of the slot read back
    // is reported as F (all four links), 9 (links 1 and 2 zero), - (not written) or x.
    task automatic sweep_point(int point, int offset, realtime load, output string columns,
                               output logic incomplete);
        int crossings;
        int accept;
        int last;
        logic [63:0] words [32];
        crossings = (SWEEP_STREAM_END - offset + 7) / 8;
        if (crossings < 4) begin
            crossings = 4;
        end
        accept = offset + SWEEP_ACCEPT;
        last = offset + 8 * crossings;
        if (last < accept + 40) begin
            last = accept + 40;
        end
        incomplete = 1'bx;
        @(negedge clk);
        while ($realtime + period_ns / 2.0 <= load) begin
            @(negedge clk);
        end

        // Links, the accept and the readout
        for (int clock_edge = 0; clock_edge < last; clock_edge++) begin
            int position;
            bit streaming;
            position = clock_edge - offset;
            streaming = position >= 0 && position < 8 * crossings;
            link_valid = streaming ? 4'hF : 4'h0;
            for (int link = 0; link < 4; link++) begin
                link_data[link] = streaming ? sweep_word(point, position / 8, link, position % 8)
                                            : 64'd0;
            end
            l1a = clock_edge == accept;
            @(negedge clk);
            if (clock_edge >= accept + 8 && clock_edge < accept + 40) begin
                int word;
                word = clock_edge - accept - 8;
                if (word == 0) begin
                    incomplete = ro_incomplete;
                end
                if (ro_valid !== 1'b1 || ro_first !== (word == 0) || ro_last !== (word == 31)
                        || ro_incomplete !== incomplete) begin
                    report("relock", $sformatf("point %0d word %0d: ro_valid %b first %b last %b incomplete %b",
                                               point, word, ro_valid, ro_first, ro_last,
                                               ro_incomplete));
                end
                words[word] = ro_data;
            end else if (ro_valid !== 1'b0) begin
                report("relock", $sformatf("point %0d edge %0d: unexpected readout word",
                                           point, clock_edge));
            end
        end
        link_valid = 4'd0;
        l1a = 1'b0;

        // Columns of the crossing
        columns = "";
        for (int column = 0; column < 8; column++) begin
            logic [63:0] full [4];
            logic [63:0] blank;
            string mark;
            for (int link = 0; link < 4; link++) begin
                full[link] = sweep_word(point, 0, link, column);
            end
            blank = {1'b0, 3'(column), 60'd0};
            if (words[4 * column] === full[0] && words[4 * column + 3] === full[3]) begin
                if (words[4 * column + 1] === full[1] && words[4 * column + 2] === full[2]) begin
                    mark = "F";
                end else if (words[4 * column + 1] === blank && words[4 * column + 2] === blank) begin
                    mark = "9";
                end else begin
                    mark = "x";
                end
            end else if (words[4 * column] !== full[0] && words[4 * column + 3] !== full[3]) begin
                mark = "-";
            end else begin
                mark = "x";
            end
            columns = {columns, mark};
        end
    endtask

    task automatic check_relock_apply();
        realtime sampled;
        realtime load;
        int reads [$];
        string columns [SWEEP_POINTS];
        logic incomplete [SWEEP_POINTS];
        int tally [5];
        echo_on = 1'b1;
        link_valid = 4'd0;
        l1a = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        @(negedge ring_clk);
        ring_frame(top_frame(2'd0, 7'h01, 32'd2), sampled);
        for (int point = 0; point <= SWEEP_POINTS; point++) begin
            // LINK_ENABLE 0x9 again, and the counts so far
            ring_frame(top_frame(2'd0, 7'h02, 32'h9), sampled);
            ring_frame(top_frame(2'd2, 7'h00, 32'd0), sampled);
            load = sampled + 4.0 * ring_period_ns;
            repeat (8) begin
                @(negedge ring_clk);
            end
            reads.push_back(echo_frames);
            ring_frame(top_frame(2'd1, 7'h12, 32'd0), sampled);
            reads.push_back(echo_frames);
            ring_frame(top_frame(2'd1, 7'h10, 32'd0), sampled);
            if (point == SWEEP_POINTS) begin
                break;
            end
            ring_frame(top_frame(2'd0, 7'h02, 32'hF), sampled);
            while ($realtime < load + 2000.0 + ring_period_ns) begin
                @(negedge ring_clk);
            end

            // Lock, stop, apply 0xF, and the links back at the point's edge
            sweep_lock(point);
            @(negedge ring_clk);
            ring_align();
            ring_frame(top_frame(2'd2, 7'h00, 32'd0), sampled);
            sweep_point(point, SWEEP_FIRST + point, sampled + 4.0 * ring_period_ns,
                        columns[point], incomplete[point]);
            @(negedge ring_clk);
        end
        repeat (12) begin
            @(negedge ring_clk);
        end
        echo_on = 1'b0;
        if (echo_bytes.size() != 6 * echo_frames) begin
            report("relock", $sformatf("%0d ring bytes came back for %0d frames",
                                       echo_bytes.size(), echo_frames));
            return;
        end
        for (int frame = 0; frame < echo_frames; frame++) begin
            if (echo_bytes[6 * frame + 1][7] !== 1'b0) begin
                report("relock", $sformatf("ring frame %0d came back with the error flag", frame));
            end
        end

        // Legal outcomes. Every point counts one REALIGNS when the links stop under 0x9 and one
        // when they stop at its end. New enables that act before column 0 arrives let the
        // crossing be written whole. If they act in the cycle it arrives, while the aligner
        // hunts, links 1 and 2 are empty, so nothing is released, and the heads of links 0 and
        // 3 are then dropped behind column 1 before excess depth clears every FIFO. If they act
        // with a column 0 on the bus, columns 0 and 1 carry the old enables, the aligner stalls
        // at column 2, and the same drop and clear follow.
        tally = '{0, 0, 0, 0, 0};
        for (int point = 0; point < SWEEP_POINTS; point++) begin
            int realigns;
            int dropped;
            int kind;
            realigns = int'(16'(echo_data(reads[2 * point + 2]) - echo_data(reads[2 * point])));
            dropped = int'(16'(echo_data(reads[2 * point + 3]) - echo_data(reads[2 * point + 1])));
            if (columns[point] == "99999999" && incomplete[point] === 1'b0 && realigns == 4
                    && dropped == 2) begin
                kind = 0;
            end else if (columns[point] == "99------" && incomplete[point] === 1'b1
                         && realigns == 4 && dropped == 2) begin
                kind = 1;
            end else if (columns[point] == "--------" && incomplete[point] === 1'b1
                         && realigns == 3 && dropped == 2) begin
                kind = 2;
            end else if (columns[point] == "FFFFFFFF" && incomplete[point] === 1'b0
                         && realigns == 2 && dropped == 0) begin
                kind = 3;
            end else begin
                kind = 4;
                report("relock", $sformatf("column 0 at edge %0d after the apply load: columns %s written, incomplete %b, REALIGNS +%0d, WORDS_DROPPED +%0d",
                                           SWEEP_FIRST + point, columns[point], incomplete[point],
                                           realigns, dropped));
            end
            tally[kind]++;
        end
        if (columns[0] != "99999999" || columns[SWEEP_POINTS - 1] != "FFFFFFFF") begin
            report("relock", $sformatf("the sweep does not span the apply: columns %s at edge %0d, %s at edge %0d",
                                       columns[0], SWEEP_FIRST, columns[SWEEP_POINTS - 1],
                                       SWEEP_LAST));
        end
        $display("relock against an apply: %0d points, %0d whole under 0x9, %0d with columns 0 and 1, %0d with neither, %0d whole under 0xF, %0d illegal",
                 SWEEP_POINTS, tally[0], tally[1], tally[2], tally[3], tally[4]);
    endtask

    // Verdict
    initial begin
        #0.003;
        wait (core_done && ring_done);
        if (test_name == "reset") begin
            check_reset_bypass(1'b0);
            check_reset_bypass(1'b1);
        end
        if (test_name == "relock") begin
            check_relock_apply();
        end
        if (frame_index != frame_count) begin
            report("frame", $sformatf("%0d of %0d frames reached", frame_index, frame_count));
        end
        if (readout_index != readout_count) begin
            report("readout", $sformatf("%0d of %0d readouts reached", readout_index,
                                         readout_count));
        end
        if (check_index != check_count) begin
            report("ring", $sformatf("%0d of %0d register checks reached", check_index,
                                     check_count));
        end
        $display("case %s: %0d frames seen, %0d readouts, %0d register checks; mismatches: %0d frame, %0d readout, %0d ring",
                 case_name, frames_seen, readouts_seen, check_index, frame_errors, readout_errors,
                 ring_errors);
        $display("frames that told the sets apart: %0d old, %0d new", window_old, window_new);
        if (figures) begin
            if (frames_seen > 1) begin
                $display("FIGURE cycles_per_crossing %0d",
                         (last_frame_edge - first_frame_edge + (frames_seen - 1) / 2)
                         / (frames_seen - 1));
            end
            $display("FIGURE latency_cycles %0d", latency_max);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
