// Self-checking testbench of one cluster engine at its own ports, driven from tests/cases
`timescale 1ns/1ps
module cluster_engine_tb;

    localparam int SETS = 8;
    localparam int CROSSINGS = 20;
    localparam int REGISTERS = 11;
    localparam int ENGINE_INFO = 'h0B;
    localparam real RING_PERIOD_NS = 100.0;
    localparam real RESET_NS = 400.0;
    localparam real NEVER = 1.0e12;
    localparam real WATCHDOG_NS = 600_000.0;

    // The core side sees a new generation through two synchronizer stages, so a set of the
    // old one is no longer staged eight core cycles after the load.
    localparam real WITHDRAW_NS = 100.0;
    // A transfer is complete only after two ring edges have seen the acknowledge, which
    // rises after the load or the refetch, so no newer set can be staged sooner.
    localparam real TRANSFER_MIN_NS = 200.0;
    // A set is applied within 2 us of its load, and the top may take 30 cycles to apply it.
    localparam real STAGED_MAX_NS = 1600.0;

    int report_limit = 20;
    int errors = 0;

    // Ports
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    // Both resets fall at the start, so that every register with a reset sees its edge
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic [1:0] engine_id = 2'd0;
    logic col_valid = 1'b0;
    logic [2:0] col_column = 3'd0;
    logic col_parity = 1'b0;
    logic [3:0] col_link_valid = 4'd0;
    logic [239:0] col_energy = 240'd0;
    logic cfg_apply = 1'b0;
    wire cfg_staged;
    wire [1:0] cand_valid;
    wire [31:0] cand_energy;
    wire [11:0] cand_eta;
    wire [11:0] cand_phi;
    wire [9:0] cand_frac;
    logic ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = 8'd0;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    wire [4:0] scan_out;

    cluster_engine dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .engine_id      (engine_id),
        .col_valid      (col_valid),
        .col_column     (col_column),
        .col_parity     (col_parity),
        .col_link_valid (col_link_valid),
        .col_energy     (col_energy),
        .cfg_apply      (cfg_apply),
        .cfg_staged     (cfg_staged),
        .cand_valid     (cand_valid),
        .cand_energy    (cand_energy),
        .cand_eta       (cand_eta),
        .cand_phi       (cand_phi),
        .cand_frac      (cand_frac),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (5'd0),
        .scan_out       (scan_out)
    );

    // Case files
    logic [131:0] set_table [SETS];
    logic [239:0] energies [CROSSINGS * 8];
    logic [67:0] expected [CROSSINGS * SETS];

    int engine;
    bit last_node;
    real period_ns;
    real ring_phase_ns;
    int widths [REGISTERS] = '{10, 10, 10, 10, 12, 8, 8, 8, 8, 8, 8};

    function automatic void report(string kind, string text);
        errors++;
        if (errors <= report_limit) begin
            $display("MISMATCH %s at %0.3f ns: %s", kind, $realtime, text);
        end
    endfunction

    function automatic void phase(string name);
        $display("%0.1f ns: %s", $realtime, name);
    endfunction

    function automatic int set_value(int index, int register);
        return int'(set_table[index][12 * register +: 12]);
    endfunction

    function automatic int width_mask(int register);
        return register < REGISTERS ? (1 << widths[register]) - 1 : 0;
    endfunction

    initial begin
        if (!$value$plusargs("engine=%d", engine)) begin
            engine = 0;
        end
        if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns)) begin
            ring_phase_ns = 53.3;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 12.5;
        end
        engine_id = 2'(engine);
        last_node = (engine == 3);
        for (int index = 0; index < SETS; index++) begin
            set_table[index] = 132'd0;
        end
        $readmemh("tests/cases/engine_sets.hex", set_table);
        $readmemh("tests/cases/engine_energy.hex", energies);
        $readmemh($sformatf("tests/cases/engine_%0d_expect.hex", engine), expected);
        $display("engine %0d: clk %0.3f ns, ring_clk %0.1f ns from %0.3f ns", engine, period_ns,
                 RING_PERIOD_NS, ring_phase_ns);
    end

    // Clocks
    initial begin
        #0.001;
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    initial begin
        #0.001;
        #(ring_phase_ns) ring_clk = 1'b1;
        forever begin
            #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
        end
    end

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("watchdog at %0.1f ns", $realtime);
        $display("BENCH FAIL");
        $finish;
    end

    // Configuration bookkeeping
    // forbid_from to forbid_to: cfg_staged must be low. A staged set seen after
    // pending_after is pending_set; due_by: a set must have been staged by then.
    real forbid_from = 0.0;
    real forbid_to = NEVER;
    real pending_after = NEVER;
    real due_by = -1.0;
    int pending_set = -1;
    int reported_set = -1;
    int applied_set = 0;
    bit has_applied = 1'b0;
    int shadow [REGISTERS];
    int ring_last_applied = 0;
    int loads = 0;
    int ring_resets = 0;
    int staged_seen = 0;
    bit staged_previous = 1'b0;

    function automatic int shadow_set();
        for (int index = 0; index < SETS; index++) begin
            bit same = 1'b1;
            for (int register = 0; register < REGISTERS; register++) begin
                same = same && shadow[register] == set_value(index, register);
            end
            if (same) begin
                return index;
            end
        end
        return -1;
    endfunction

    function automatic void shadow_defaults();
        for (int register = 0; register < REGISTERS; register++) begin
            shadow[register] = set_value(0, register);
        end
        ring_last_applied = 0;
        loads = 0;
    endfunction

    function automatic void expect_transfer(real start, int set);
        if (forbid_to < start) begin
            forbid_from = start + WITHDRAW_NS;
        end
        forbid_to = start + TRANSFER_MIN_NS;
        pending_after = forbid_to;
        pending_set = set;
        due_by = start + STAGED_MAX_NS;
    endfunction

    // Apply loads wait here until their ring edge has passed
    real load_times [$];
    int load_sets [$];

    function automatic void apply_load(real load_time);
        int set = shadow_set();
        if (set < 0) begin
            report("bench", "apply load of registers that match no set");
        end
        loads++;
        load_times.push_back(load_time);
        load_sets.push_back(set);
    endfunction

    function automatic void take_loads(real now);
        while (load_times.size() > 0 && load_times[0] <= now) begin
            ring_last_applied = load_sets[0];
            expect_transfer(load_times.pop_front(), load_sets.pop_front());
        end
    endfunction

    // The shortest legal reset covers the synchronizers and the handshake between the
    // domains, so a withdrawn set is no longer staged when it ends.
    function automatic void ring_reset_asserted();
        ring_resets++;
        shadow_defaults();
        load_times.delete();
        load_sets.delete();
        forbid_from = $realtime + RESET_NS;
        forbid_to = NEVER;
        pending_after = NEVER;
        pending_set = -1;
        due_by = -1.0;
    endfunction

    // A core that has applied nothing since its own reset fetches the defaults again
    function automatic void ring_reset_released();
        if (!has_applied && rst_n) begin
            expect_transfer($realtime, ring_last_applied);
        end
    endfunction

    // Candidate expectations
    typedef struct {
        int edge_number;
        bit header;
        logic [67:0] value;
    } update_t;

    update_t updates [$];
    int clock_edge = 0;
    bit header_known = 1'b0;
    bit quotient_known = 1'b0;
    logic [67:0] expect_value = 68'd0;

    function automatic void core_reset_asserted();
        applied_set = 0;
        has_applied = 1'b0;
        reported_set = -1;
        forbid_from = $realtime;
        forbid_to = NEVER;
        pending_after = NEVER;
        pending_set = -1;
        due_by = -1.0;
        updates.delete();
        header_known = 1'b0;
        quotient_known = 1'b0;
        expect_value[67:66] = 2'b00;
    endfunction

    function automatic void core_reset_released();
        if (ring_rst_n) begin
            expect_transfer($realtime, ring_last_applied);
        end
    endfunction

    // Outputs of edge clock_edge are read at the falling edge that follows it
    always @(negedge clk) begin
        real now;
        now = $realtime;
        clock_edge++;
        for (int index = 0; index < updates.size(); ) begin
            if (updates[index].edge_number <= clock_edge) begin
                if (updates[index].header) begin
                    expect_value[67:34] = updates[index].value[67:34];
                    header_known = 1'b1;
                end else begin
                    expect_value[33:0] = updates[index].value[33:0];
                    quotient_known = 1'b1;
                end
                updates.delete(index);
            end else begin
                index++;
            end
        end
        if (cand_valid !== expect_value[67:66]) begin
            report("cand", $sformatf("edge %0d: cand_valid %b, expected %b", clock_edge,
                                     cand_valid, expect_value[67:66]));
        end
        if (header_known && cand_energy !== expect_value[65:34]) begin
            report("cand", $sformatf("edge %0d: cand_energy %08x, expected %08x", clock_edge,
                                     cand_energy, expect_value[65:34]));
        end
        if (quotient_known && {cand_eta, cand_phi, cand_frac} !== expect_value[33:0]) begin
            report("cand", $sformatf("edge %0d: eta %03x phi %03x frac %03x, expected %03x %03x %03x",
                                     clock_edge, cand_eta, cand_phi, cand_frac,
                                     expect_value[33:22], expect_value[21:10], expect_value[9:0]));
        end

        // cfg_staged
        take_loads(now);
        if (cfg_staged !== 1'b0 && cfg_staged !== 1'b1) begin
            report("staged", "cfg_staged unknown");
        end else if (cfg_staged) begin
            if (now >= forbid_from && now <= forbid_to) begin
                report("staged", $sformatf("cfg_staged high between %0.1f and %0.1f ns",
                                           forbid_from, forbid_to));
                forbid_to = now;
            end else if (now > pending_after) begin
                reported_set = pending_set;
                due_by = -1.0;
                if (!staged_previous) begin
                    staged_seen++;
                end
            end
        end
        staged_previous = cfg_staged === 1'b1 && now > pending_after;
        if (due_by >= 0.0 && now > due_by) begin
            report("staged", $sformatf("no set staged by %0.1f ns", due_by));
            due_by = -1.0;
        end
    end

    // Column bus driver
    typedef struct {
        bit valid;
        int crossing;
        int column;
        bit apply;
    } bus_cycle_t;

    bus_cycle_t bus_queue [$];
    bit release_request = 1'b0;
    int crossing_set = 0;
    int crossing_column0 = -1;
    int idle_count = 0;

    // On cfg_apply the engine takes the set as it was last reported staged
    function automatic void apply_event();
        real apply_edge = $realtime - 0.001 + period_ns / 2.0;
        if (reported_set < 0) begin
            report("bench", "cfg_apply with no reported set");
        end
        applied_set = reported_set;
        has_applied = 1'b1;
        if (cfg_staged === 1'b1) begin
            forbid_from = apply_edge + period_ns;
            forbid_to = NEVER;
            pending_after = NEVER;
            pending_set = -1;
            due_by = -1.0;
        end
    endfunction

    function automatic void schedule(int crossing, int set, int column7_edge);
        update_t entry;
        logic [67:0] value;
        value = expected[crossing * SETS + set];
        entry.value = value;
        entry.header = 1'b1;
        entry.edge_number = column7_edge + 4;
        updates.push_back(entry);
        entry.header = 1'b0;
        entry.edge_number = column7_edge + 9;
        updates.push_back(entry);
    endfunction

    initial begin
        forever begin
            bus_cycle_t entry;
            @(negedge clk);
            #0.001;
            if (release_request) begin
                rst_n = 1'b1;
                release_request = 1'b0;
                core_reset_released();
            end
            if (bus_queue.size() > 0) begin
                entry = bus_queue.pop_front();
            end else begin
                entry.valid = 1'b0;
                entry.apply = 1'b0;
                entry.crossing = 0;
                entry.column = 0;
            end
            cfg_apply = entry.apply;
            if (entry.apply) begin
                apply_event();
            end
            if (entry.valid) begin
                col_valid = 1'b1;
                col_column = 3'(entry.column);
                col_link_valid = 4'hF;
                col_energy = energies[8 * entry.crossing + entry.column];
                if (entry.column == 0) begin
                    col_parity = ~col_parity;
                    crossing_set = applied_set;
                    crossing_column0 = entry.crossing;
                end
                if (entry.column == 7 && rst_n && crossing_column0 == entry.crossing) begin
                    schedule(entry.crossing, crossing_set, clock_edge + 1);
                end
            end else begin
                // Idle cycles carry other data, which the engine must ignore
                col_valid = 1'b0;
                col_column = 3'((idle_count * 5) % 8);
                col_link_valid = 4'(idle_count);
                col_energy = energies[(idle_count * 13) % (8 * CROSSINGS)];
                idle_count++;
            end
        end
    end

    task automatic send_crossing(int index, int apply_column = -1, int columns = 8);
        for (int column = 0; column < columns; column++) begin
            bus_cycle_t entry;
            entry.valid = 1'b1;
            entry.crossing = index;
            entry.column = column;
            entry.apply = (column == apply_column);
            bus_queue.push_back(entry);
        end
    endtask

    task automatic idle(int cycles, bit apply_first = 1'b0);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            bus_cycle_t entry;
            entry.valid = 1'b0;
            entry.crossing = 0;
            entry.column = 0;
            entry.apply = apply_first && cycle == 0;
            bus_queue.push_back(entry);
        end
    endtask

    // Waits until the bus has sent everything queued and the last crossing's fields are out
    task automatic drain();
        idle(12);
        wait (bus_queue.size() == 0);
        @(negedge clk);
        #0.002;
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(negedge clk);
        #0.002;
    endtask

    task automatic wait_bus();
        wait (bus_queue.size() == 0);
    endtask

    task automatic wait_staged();
        real limit = $realtime + STAGED_MAX_NS + 1000.0;
        while ((load_times.size() > 0 || cfg_staged !== 1'b1 || $realtime <= pending_after)
               && $realtime < limit) begin
            @(negedge clk);
            #0.002;
        end
        if ($realtime >= limit) begin
            report("staged", "no set staged");
        end
    endtask

    // Ring framing at the node's input, as the interface describes it
    bit ring_ignoring = 1'b1;
    bit ring_previous_valid = 1'b1;
    bit ring_framing = 1'b0;
    bit ring_expect_valid = 1'b0;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_ignoring = 1'b1;
            ring_previous_valid = 1'b1;
            ring_framing = 1'b0;
            ring_expect_valid = 1'b0;
        end else begin
            if (ring_ignoring) begin
                ring_ignoring = ring_in_valid;
                ring_framing = 1'b0;
            end else begin
                ring_framing = ring_in_valid && (!ring_previous_valid || ring_framing);
            end
            ring_expect_valid = ring_framing;
            ring_previous_valid = ring_in_valid;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_out_valid !== ring_expect_valid) begin
            report("ring", $sformatf("ring_out_valid %b, expected %b", ring_out_valid,
                                     ring_expect_valid));
        end
        if (!ring_rst_n && ring_out_data !== 8'd0) begin
            report("ring", $sformatf("ring_out_data %02x in ring reset", ring_out_data));
        end
    end

    task automatic next_ring();
        @(negedge ring_clk);
        #0.001;
    endtask

    // Sends a frame from the next falling ring edge and checks the bytes that come back;
    // a ring reset during the frame leaves it unchecked and without effect
    task automatic frame(int command, int node, int register, logic [31:0] data,
                         bit flag_in = 1'b0, int length = 6);
        logic [7:0] sent [8];
        logic [7:0] expect_bytes [8];
        logic [31:0] value;
        bit is_read;
        bit is_write;
        bit addressed;
        bit own_error;
        bit error;
        bit replace;
        int resets_at_start;
        real sixth_edge = 0.0;
        sent[0] = {3'b000, 2'(command), 3'(node)};
        sent[1] = {flag_in, 7'(register)};
        sent[2] = data[31:24];
        sent[3] = data[23:16];
        sent[4] = data[15:8];
        sent[5] = data[7:0];
        sent[6] = 8'h5A;
        sent[7] = 8'hC3;
        is_read = (command == 1);
        is_write = (command == 0);
        addressed = node == engine + 1 || (is_write && node == 7);
        own_error = (last_node && (node == 5 || node == 6) && (is_read || is_write))
                    || (last_node && is_read && node == 7)
                    || (addressed && is_read && register > ENGINE_INFO)
                    || (addressed && is_write && register >= ENGINE_INFO);
        error = flag_in || own_error;
        replace = is_read && addressed && !error;
        value = (register == ENGINE_INFO) ? 32'(engine) : 32'(shadow[register % REGISTERS]);
        for (int index = 0; index < 8; index++) begin
            expect_bytes[index] = sent[index];
        end
        expect_bytes[1][7] = error;
        if (replace) begin
            expect_bytes[2] = value[31:24];
            expect_bytes[3] = value[23:16];
            expect_bytes[4] = value[15:8];
            expect_bytes[5] = value[7:0];
        end
        resets_at_start = ring_resets;
        next_ring();
        for (int index = 0; index < length; index++) begin
            ring_in_valid = 1'b1;
            ring_in_data = sent[index];
            if (index == 5) begin
                sixth_edge = $realtime - 0.001 + RING_PERIOD_NS / 2.0;
            end
            next_ring();
            if (ring_resets == resets_at_start) begin
                logic [7:0] mask;
                // ENGINE_INFO bits 10:8 hold DIVIDERS, 2 to 6
                mask = (replace && register == ENGINE_INFO && index == 4) ? 8'hF8 : 8'hFF;
                if ((ring_out_data & mask) !== (expect_bytes[index] & mask)
                        || ring_out_valid !== 1'b1) begin
                    report("ring", $sformatf("frame %02x %02x byte %0d: out %b %02x, expected %02x",
                                             sent[0], sent[1], index, ring_out_valid,
                                             ring_out_data, expect_bytes[index]));
                end
                if (mask == 8'hF8 && (ring_out_data[2:0] < 3'd2 || ring_out_data[2:0] > 3'd6)) begin
                    report("ring", $sformatf("ENGINE_INFO DIVIDERS %0d", ring_out_data[2:0]));
                end
            end
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        if (length >= 6 && ring_resets == resets_at_start && !error) begin
            if (is_write && addressed) begin
                shadow[register] = int'(data) & width_mask(register);
            end
            if (command == 2) begin
                apply_load(sixth_edge + RING_PERIOD_NS * real'(3 - engine));
            end
        end
    endtask

    task automatic write(int register, int value, int node = -1);
        // Bits above the register's width are ignored
        logic [31:0] data = (32'hA5C3_96F0 & ~32'(width_mask(register))) | 32'(value);
        frame(0, node < 0 ? engine + 1 : node, register, data);
    endtask

    task automatic read(int register, int node = -1);
        frame(1, node < 0 ? engine + 1 : node, register, 32'h1234_5678);
    endtask

    task automatic write_set(int index);
        for (int register = 0; register < REGISTERS; register++) begin
            if (shadow[register] != set_value(index, register)) begin
                write(register, set_value(index, register), register % 2 ? 7 : engine + 1);
            end
        end
    endtask

    task automatic apply_command(int node = 0);
        frame(2, node, 0, 32'h0000_0000);
    endtask

    task automatic apply_to_generation_zero();
        do begin
            apply_command(loads % 8);
        end while (loads % 4 != 0);
    endtask

    // Applies the staged set at column 0 of a crossing and checks that crossing under it
    task automatic stage_and_apply(int set, int check_crossing);
        write_set(set);
        apply_command();
        wait_staged();
        send_crossing(check_crossing, 0);
        drain();
        if (applied_set != set) begin
            report("bench", $sformatf("set %0d applied instead of %0d", applied_set, set));
        end
    endtask

    task automatic core_reset_start();
        rst_n = 1'b0;
        core_reset_asserted();
    endtask

    // The bus driver releases the reset at its next cycle, before it drives that cycle
    task automatic core_reset_end();
        release_request = 1'b1;
        wait (!release_request);
    endtask

    task automatic ring_reset(real length_ns = RESET_NS);
        ring_rst_n = 1'b0;
        ring_reset_asserted();
        #(length_ns);
        next_ring();
        ring_rst_n = 1'b1;
        ring_reset_released();
    endtask

    // A ring reset at a set time, while the sequence sends a frame
    real scheduled_reset_at = -1.0;
    real scheduled_reset_length = RESET_NS;

    initial begin
        forever begin
            wait (scheduled_reset_at >= 0.0);
            #(scheduled_reset_at - $realtime);
            ring_reset(scheduled_reset_length);
            scheduled_reset_at = -1.0;
        end
    end

    task automatic pause(real length_ns);
        #(length_ns);
    endtask

    // Sequence
    initial begin
        #0.002;
        shadow_defaults();
        ring_rst_n = 1'b0;
        ring_reset_asserted();
        core_reset_start();
        #(RESET_NS + 50.0);
        next_ring();
        ring_rst_n = 1'b1;
        ring_reset_released();
        #(30.0);
        core_reset_end();

        // Power-up: the defaults are fetched; crossings before the first apply use them
        phase("power-up");
        send_crossing(0);
        drain();
        wait_staged();
        send_crossing(1, 0);
        drain();

        // Register access
        phase("registers");
        for (int register = 0; register <= ENGINE_INFO; register++) begin
            read(register);
        end
        write_set(1);
        for (int register = 0; register < REGISTERS; register++) begin
            read(register);
        end
        read('h0C);
        read('h7F);
        write(ENGINE_INFO, 3);
        write(ENGINE_INFO, 3, 7);
        frame(0, engine + 1, 'h0C, 32'h0000_0001);
        frame(0, engine + 1, 'h40, 32'h0000_0001);
        for (int node = 5; node <= 7; node++) begin
            read(0, node);
            frame(0, node, 2, 32'h0000_03FF);
            read(2);
        end
        for (int node = 1; node <= 4; node++) begin
            if (node != engine + 1) begin
                read(3, node);
                frame(0, node, 3, 32'h0000_0077);
            end
        end
        // A frame that arrives flagged, and frames cut short or run long
        frame(0, engine + 1, 4, 32'h0000_0111, 1'b1);
        frame(1, engine + 1, 4, 32'h0000_0000, 1'b1);
        frame(0, engine + 1, 4, 32'h0000_0222, 1'b0, 5);
        frame(1, engine + 1, 4, 32'h0000_0000, 1'b0, 4);
        frame(0, 7, 5, 32'h0000_0033, 1'b0, 8);
        frame(1, engine + 1, 5, 32'h0000_0000, 1'b0, 8);
        write(5, set_value(1, 5));
        for (int register = 0; register < REGISTERS; register++) begin
            read(register);
        end

        // An apply of any address, with the set loaded as it stood then
        phase("apply");
        write_set(1);
        frame(2, 5, 9, 32'hFFFF_FFFF);
        wait_staged();
        send_crossing(2, 0);
        drain();

        // A flagged or short apply loads nothing
        write_set(2);
        frame(2, 0, 0, 32'h0, 1'b1);
        frame(2, 0, 0, 32'h0, 1'b0, 5);
        pause(2000.0);
        send_crossing(2);
        drain();

        // Apply at column 1 leaves the crossing on the old set; the next one takes the new
        phase("apply at column 1");
        apply_command(engine + 1);
        wait_staged();
        send_crossing(3, 1);
        send_crossing(4);
        drain();

        // Apply at column 7, then between crossings
        stage_and_apply(3, 5);
        write_set(4);
        apply_command(7);
        wait_staged();
        send_crossing(6, 7);
        idle(3);
        send_crossing(7);
        drain();

        // Apply at column 0 of a crossing that follows the previous one at once
        write_set(0);
        apply_command(3);
        wait_staged();
        send_crossing(8);
        send_crossing(9, 0);
        send_crossing(10);
        drain();

        // Apply in each cycle after column 7 while the crossing is in the pipeline
        phase("apply after column 7");
        for (int delay = 0; delay < 10; delay++) begin
            write_set(delay % 2 ? 7 : 2);
            apply_command();
            wait_staged();
            send_crossing(11 + delay % 5);
            idle(delay);
            idle(1, 1'b1);
            send_crossing(12 + delay % 5);
            drain();
        end

        // Partial crossings produce no update
        phase("partial crossings");
        send_crossing(13, -1, 5);
        idle(20);
        send_crossing(14, -1, 7);
        idle(1);
        send_crossing(15);
        drain();

        // A new load while the reported set waits: cfg_staged stays low through the new
        // transfer, and an apply during it takes the set last reported
        phase("apply during a transfer");
        write_set(1);
        apply_command();
        wait_staged();
        write_set(4);
        apply_command();
        pause(100.0 + RING_PERIOD_NS * real'(3 - engine));
        idle(1, 1'b1);
        send_crossing(0);
        drain();
        if (applied_set != 1) begin
            report("bench", "set 1 not applied during the transfer of set 4");
        end
        wait_staged();
        send_crossing(1, 0);
        drain();

        // Seeds below noise, zero weights, full scale and empty crossings
        phase("special crossings");
        for (int set = 5; set <= 7; set++) begin
            stage_and_apply(set, 16);
            for (int index = 16; index < CROSSINGS; index++) begin
                send_crossing(index);
            end
            send_crossing(set);
            drain();
        end

        // A ring reset withdraws a staged set of the ring's own generation; the applied set stays
        phase("ring reset after staging");
        write_set(3);
        apply_to_generation_zero();
        wait_staged();
        ring_reset();
        send_crossing(0);
        drain();
        pause(STAGED_MAX_NS);
        send_crossing(1);
        drain();

        // A ring reset at every point of a generation-zero transfer
        phase("ring reset sweep");
        for (int step = 0; step < 12; step++) begin
            // From before the load to after the set is staged, at a new core clock phase each time
            real load_offset = -150.0 + 60.0 * real'(step) + 13.0 * real'(engine);
            while (loads % 4 != 3) begin
                apply_command();
            end
            next_ring();
            scheduled_reset_length = RESET_NS + 7.0 * real'(step);
            scheduled_reset_at = $realtime + RING_PERIOD_NS * real'(9 - engine)
                                 + RING_PERIOD_NS / 2.0 + load_offset;
            apply_command();
            wait (scheduled_reset_at < 0.0 && ring_rst_n);
            send_crossing(step % 16);
            drain();
            pause(STAGED_MAX_NS);
        end

        // A core reset in mid-traffic, then a ring reset before the refetched set is applied:
        // the defaults are fetched again
        phase("core reset and refetch");
        stage_and_apply(2, 3);
        apply_to_generation_zero();
        wait_staged();
        send_crossing(4, 0);
        send_crossing(5);
        wait_bus();
        core_cycles(6);
        core_reset_start();
        read(4);
        core_reset_end();
        send_crossing(6);
        drain();
        wait_staged();
        send_crossing(7);
        drain();
        ring_reset(RESET_NS + 33.0);
        read(4);
        wait_staged();
        send_crossing(8, 0);
        drain();
        if (applied_set != 0) begin
            report("bench", "defaults not applied after the ring reset");
        end

        // Columns in a core reset are ignored; a crossing starts in the first cycle after it
        phase("columns in a core reset");
        stage_and_apply(2, 9);
        core_reset_start();
        send_crossing(10);
        idle(20);
        pause(RESET_NS);
        wait_bus();
        release_request = 1'b1;
        send_crossing(11);
        drain();
        wait_staged();
        send_crossing(12, 0);
        drain();

        // Both resets in mid-traffic; the first ring frame after the release is ignored
        phase("both resets");
        send_crossing(13);
        wait_bus();
        core_cycles(3);
        ring_rst_n = 1'b0;
        ring_reset_asserted();
        core_reset_start();
        #(RESET_NS);
        next_ring();
        ring_in_valid = 1'b1;
        ring_in_data = 8'(engine + 1);
        ring_rst_n = 1'b1;
        ring_reset_released();
        for (int index = 0; index < 5; index++) begin
            next_ring();
            ring_in_data = 8'h00;
        end
        next_ring();
        ring_in_valid = 1'b0;
        release_request = 1'b1;
        send_crossing(14);
        drain();
        read(0);
        wait_staged();
        send_crossing(15, 0);
        drain();

        if (bus_queue.size() != 0 || updates.size() != 0) begin
            report("bench", "stimulus left over");
        end
        $display("engine %0d: %0d staged sets seen, %0d ring resets, %0d mismatches", engine,
                 staged_seen, ring_resets, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
