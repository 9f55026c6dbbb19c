// Waal-FEX top level. The links are registered, aligned by crossing and
// launched on the column bus, which feeds the four cluster engines and the
// write ports of the latency buffer. The engines' candidates are checked for
// a peak against the neighbouring crossings, sorted and sent as objects; a
// level-1 accept reads one crossing back out of the latency buffer.

// The latency buffer's wrapper is chosen at compile time, because a
// generate block would give the macro instances a scope and other names.
`ifndef LATENCY_SRAM
`define LATENCY_SRAM sram_256x32
`endif

module waal_fex #(
    parameter DEPTH = 32
) (
    input clk,
    input rst_n,
    input ring_clk,
    input ring_rst_n,
    input [63:0] link0_data,
    input [63:0] link1_data,
    input [63:0] link2_data,
    input [63:0] link3_data,
    input [3:0] link_valid,
    input l1a,
    output obj_start,
    output obj_valid,
    output [31:0] obj_data,
    output ro_valid,
    output ro_first,
    output ro_last,
    output ro_incomplete,
    output [63:0] ro_data,
    input ring_in_valid,
    input [7:0] ring_in_data,
    output ring_out_valid,
    output [7:0] ring_out_data,
    input scan_en,
    input test_mode,
    input [24:0] scan_in,
    output [24:0] scan_out
);

    localparam SLOT_BITS = $clog2(DEPTH);
    localparam ADDRESS_BITS = SLOT_BITS + 3;

    // Resets
    wire core_rst_n;
    wire ring_reset_n;

    reset_sync u_reset_sync_core (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_reset_sync_ring (
        .clk(ring_clk),
        .rst_n_in(ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ring_reset_n)
    );

    // Configuration
    wire cfg_apply;
    wire running;
    wire top_staged;
    wire [3:0] engine_staged;
    wire [SLOT_BITS+3:0] cfg_current;
    wire [143:0] counters;
    wire locked;
    wire releasing;
    wire [SLOT_BITS-1:0] latency = cfg_current[SLOT_BITS-1:0];
    wire [3:0] link_accept = cfg_current[SLOT_BITS+3:SLOT_BITS] & {4{running}};

    // Link input registers
    wire [3:0] word_valid;
    wire [255:0] word_data;

    link_input u_link_input (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .link_accept(link_accept),
        .link0_data(link0_data),
        .link1_data(link1_data),
        .link2_data(link2_data),
        .link3_data(link3_data),
        .link_valid(link_valid),
        .word_valid(word_valid),
        .word_data(word_data)
    );

    // Aligner
    wire column_valid;
    wire column_restart;
    wire [2:0] column_number;
    wire column_parity;
    wire [3:0] column_links;
    wire [239:0] column_energy;
    wire [2:0] words_dropped;
    wire [2:0] fifo_overflows;
    wire realign;

    link_aligner u_link_aligner (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .link_accept(link_accept),
        .word_valid(word_valid),
        .word_data(word_data),
        .locked(locked),
        .releasing(releasing),
        .column_valid(column_valid),
        .column_restart(column_restart),
        .column_number(column_number),
        .column_parity(column_parity),
        .column_links(column_links),
        .column_energy(column_energy),
        .words_dropped(words_dropped),
        .fifo_overflows(fifo_overflows),
        .realign(realign)
    );

    config_apply u_config_apply (
        .clk(clk),
        .rst_n(core_rst_n),
        .top_staged(top_staged),
        .engine_staged(engine_staged),
        .column_valid(column_valid),
        .column_number(column_number),
        .locked(locked),
        .releasing(releasing),
        .cfg_apply(cfg_apply),
        .running(running)
    );

    // Column bus
    wire col_valid;
    wire [2:0] col_column;
    wire col_parity;
    wire [3:0] col_link_valid;
    wire [239:0] col_energy;

    column_bus_launch u_column_bus_launch (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .column_valid(column_valid),
        .column_number(column_number),
        .column_parity(column_parity),
        .column_links(column_links),
        .column_energy(column_energy),
        .col_valid(col_valid),
        .col_column(col_column),
        .col_parity(col_parity),
        .col_link_valid(col_link_valid),
        .col_energy(col_energy)
    );

    // Latency buffer write slot
    wire buffer_write;
    wire guarded;
    wire [2:0] guarded_column;
    wire [SLOT_BITS-1:0] guarded_slot;
    wire [SLOT_BITS-1:0] slot;
    wire [DEPTH-1:0] complete;
    wire [SLOT_BITS-1:0] slots_written;

    write_slot #(
        .DEPTH(DEPTH)
    ) u_write_slot (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .column_valid(column_valid),
        .column_number(column_number),
        .col_column(col_column),
        .guarded(guarded),
        .guarded_column(guarded_column),
        .guarded_slot(guarded_slot),
        .write_enable(buffer_write),
        .slot(slot),
        .complete(complete),
        .slots_written(slots_written)
    );

    // Readout control
    wire read_enable0;
    wire [ADDRESS_BITS-1:0] read_address0;
    wire incomplete;
    wire accept_too_close;
    wire accept_early;
    wire readout_taken;
    wire readout_incomplete;

    readout_controller #(
        .DEPTH(DEPTH)
    ) u_readout_controller (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .l1a(l1a),
        .running(running),
        .latency(latency),
        .slot(slot),
        .slots_written(slots_written),
        .complete(complete),
        .read_enable(read_enable0),
        .read_address(read_address0),
        .incomplete(incomplete),
        .accept_too_close(accept_too_close),
        .accept_early(accept_early),
        .readout_taken(readout_taken),
        .readout_incomplete(readout_incomplete),
        .guarded(guarded),
        .guarded_column(guarded_column),
        .guarded_slot(guarded_slot)
    );

    // Readout path
    wire [3:0] pair_read_enable;
    wire [4*ADDRESS_BITS-1:0] pair_read_address;
    wire [255:0] read_data;

    readout_path #(
        .DEPTH(DEPTH)
    ) u_readout_path (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .read_enable0(read_enable0),
        .read_address0(read_address0),
        .incomplete(incomplete),
        .read_data(read_data),
        .read_enable(pair_read_enable),
        .read_address(pair_read_address),
        .ro_valid(ro_valid),
        .ro_first(ro_first),
        .ro_last(ro_last),
        .ro_incomplete(ro_incomplete),
        .ro_data(ro_data)
    );

    // Latency buffer, SRAM 2k low and 2k+1 high half of link k
    wire [ADDRESS_BITS-1:0] write_address = {slot, col_column};

    `LATENCY_SRAM #(
        .DEPTH(DEPTH)
    ) u_sram0 (
        .clk(clk),
        .write_enable(buffer_write),
        .write_address(write_address),
        .write_data(col_energy[31:0]),
        .read_enable(pair_read_enable[0]),
        .read_address(pair_read_address[0*ADDRESS_BITS+:ADDRESS_BITS]),
        .read_data(read_data[31:0])
    );

    `LATENCY_SRAM #(
        .DEPTH(DEPTH)
    ) u_sram1 (
        .clk(clk),
        .write_enable(buffer_write),
        .write_address(write_address),
        .write_data({col_parity, col_column, col_energy[59:32]}),
        .read_enable(pair_read_enable[0]),
        .read_address(pair_read_address[0*ADDRESS_BITS+:ADDRESS_BITS]),
        .read_data(read_data[63:32])
    );

    `LATENCY_SRAM #(
        .DEPTH(DEPTH)
    ) u_sram2 (
        .clk(clk),
        .write_enable(buffer_write),
        .write_address(write_address),
        .write_data(col_energy[91:60]),
        .read_enable(pair_read_enable[1]),
        .read_address(pair_read_address[1*ADDRESS_BITS+:ADDRESS_BITS]),
        .read_data(read_data[95:64])
    );

    `LATENCY_SRAM #(
        .DEPTH(DEPTH)
    ) u_sram3 (
        .clk(clk),
        .write_enable(buffer_write),
        .write_address(write_address),
        .write_data({col_parity, col_column, col_energy[119:92]}),
        .read_enable(pair_read_enable[1]),
        .read_address(pair_read_address[1*ADDRESS_BITS+:ADDRESS_BITS]),
        .read_data(read_data[127:96])
    );

    `LATENCY_SRAM #(
        .DEPTH(DEPTH)
    ) u_sram4 (
        .clk(clk),
        .write_enable(buffer_write),
        .write_address(write_address),
        .write_data(col_energy[151:120]),
        .read_enable(pair_read_enable[2]),
        .read_address(pair_read_address[2*ADDRESS_BITS+:ADDRESS_BITS]),
        .read_data(read_data[159:128])
    );

    `LATENCY_SRAM #(
        .DEPTH(DEPTH)
    ) u_sram5 (
        .clk(clk),
        .write_enable(buffer_write),
        .write_address(write_address),
        .write_data({col_parity, col_column, col_energy[179:152]}),
        .read_enable(pair_read_enable[2]),
        .read_address(pair_read_address[2*ADDRESS_BITS+:ADDRESS_BITS]),
        .read_data(read_data[191:160])
    );

    `LATENCY_SRAM #(
        .DEPTH(DEPTH)
    ) u_sram6 (
        .clk(clk),
        .write_enable(buffer_write),
        .write_address(write_address),
        .write_data(col_energy[211:180]),
        .read_enable(pair_read_enable[3]),
        .read_address(pair_read_address[3*ADDRESS_BITS+:ADDRESS_BITS]),
        .read_data(read_data[223:192])
    );

    `LATENCY_SRAM #(
        .DEPTH(DEPTH)
    ) u_sram7 (
        .clk(clk),
        .write_enable(buffer_write),
        .write_address(write_address),
        .write_data({col_parity, col_column, col_energy[239:212]}),
        .read_enable(pair_read_enable[3]),
        .read_address(pair_read_address[3*ADDRESS_BITS+:ADDRESS_BITS]),
        .read_data(read_data[255:224])
    );

    // Peak check and window
    wire [7:0] peak;
    wire header_load;
    wire window_ok;

    peak_check u_peak_check (
        .clk(clk),
        .scan_en(scan_en),
        .column_valid(column_valid),
        .column_number(column_number),
        .seed_energy({column_energy[219:200], column_energy[159:140], column_energy[99:80], column_energy[39:20]}),
        .peak(peak)
    );

    lock_window u_lock_window (
        .clk(clk),
        .rst_n(core_rst_n),
        .column_valid(column_valid),
        .column_restart(column_restart),
        .column_number(column_number),
        .header_load(header_load),
        .window_ok(window_ok)
    );

    // Candidates, candidate i = 2j + s for seed s of engine j
    wire [7:0] cand_valid;
    wire [127:0] cand_energy;
    wire [47:0] cand_eta;
    wire [47:0] cand_phi;
    wire [39:0] cand_frac;
    wire [127:0] header_energy;
    wire slots_ready;
    wire [11:0] slot_index;
    wire [3:0] slot_valid;
    wire suppressed;
    wire [2:0] candidates_dropped;

    candidate_sorter u_candidate_sorter (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .header_load(header_load),
        .window_ok(window_ok),
        .peak(peak),
        .cand_valid(cand_valid),
        .cand_energy(cand_energy),
        .header_energy(header_energy),
        .slots_ready(slots_ready),
        .slot_index(slot_index),
        .slot_valid(slot_valid),
        .suppressed(suppressed),
        .dropped(candidates_dropped)
    );

    object_serializer u_object_serializer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .slots_ready(slots_ready),
        .slot_index(slot_index),
        .slot_valid(slot_valid),
        .header_energy(header_energy),
        .cand_eta(cand_eta),
        .cand_phi(cand_phi),
        .cand_frac(cand_frac),
        .obj_start(obj_start),
        .obj_valid(obj_valid),
        .obj_data(obj_data)
    );

    // Status counters, in register order from 0x10
    status_counters u_status_counters (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .increment({
            2'b00, readout_incomplete,
            2'b00, readout_taken,
            2'b00, accept_early,
            2'b00, accept_too_close,
            candidates_dropped,
            2'b00, suppressed,
            2'b00, realign,
            fifo_overflows,
            words_dropped
        }),
        .counters(counters)
    );

    // Register ring: top node, then engines 0 to 3
    wire [3:0] ring_valid;
    wire [31:0] ring_data;

    top_ring #(
        .DEPTH(DEPTH)
    ) u_top_ring (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_reset_n),
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_valid[0]),
        .ring_out_data(ring_data[7:0]),
        .cfg_apply(cfg_apply),
        .cfg_staged(top_staged),
        .cfg_current(cfg_current),
        .counters(counters),
        .core_state({locked, running})
    );

    cluster_engine u_engine0 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(core_rst_n),
        .ring_rst_n(ring_reset_n),
        .engine_id(2'd0),
        .col_valid(col_valid),
        .col_column(col_column),
        .col_parity(col_parity),
        .col_link_valid(col_link_valid),
        .col_energy(col_energy),
        .cfg_apply(cfg_apply),
        .cfg_staged(engine_staged[0]),
        .cand_valid(cand_valid[1:0]),
        .cand_energy(cand_energy[31:0]),
        .cand_eta(cand_eta[11:0]),
        .cand_phi(cand_phi[11:0]),
        .cand_frac(cand_frac[9:0]),
        .ring_in_valid(ring_valid[0]),
        .ring_in_data(ring_data[7:0]),
        .ring_out_valid(ring_valid[1]),
        .ring_out_data(ring_data[15:8]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[9:5]),
        .scan_out(scan_out[9:5])
    );

    cluster_engine u_engine1 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(core_rst_n),
        .ring_rst_n(ring_reset_n),
        .engine_id(2'd1),
        .col_valid(col_valid),
        .col_column(col_column),
        .col_parity(col_parity),
        .col_link_valid(col_link_valid),
        .col_energy(col_energy),
        .cfg_apply(cfg_apply),
        .cfg_staged(engine_staged[1]),
        .cand_valid(cand_valid[3:2]),
        .cand_energy(cand_energy[63:32]),
        .cand_eta(cand_eta[23:12]),
        .cand_phi(cand_phi[23:12]),
        .cand_frac(cand_frac[19:10]),
        .ring_in_valid(ring_valid[1]),
        .ring_in_data(ring_data[15:8]),
        .ring_out_valid(ring_valid[2]),
        .ring_out_data(ring_data[23:16]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[14:10]),
        .scan_out(scan_out[14:10])
    );

    cluster_engine u_engine2 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(core_rst_n),
        .ring_rst_n(ring_reset_n),
        .engine_id(2'd2),
        .col_valid(col_valid),
        .col_column(col_column),
        .col_parity(col_parity),
        .col_link_valid(col_link_valid),
        .col_energy(col_energy),
        .cfg_apply(cfg_apply),
        .cfg_staged(engine_staged[2]),
        .cand_valid(cand_valid[5:4]),
        .cand_energy(cand_energy[95:64]),
        .cand_eta(cand_eta[35:24]),
        .cand_phi(cand_phi[35:24]),
        .cand_frac(cand_frac[29:20]),
        .ring_in_valid(ring_valid[2]),
        .ring_in_data(ring_data[23:16]),
        .ring_out_valid(ring_valid[3]),
        .ring_out_data(ring_data[31:24]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[19:15]),
        .scan_out(scan_out[19:15])
    );

    cluster_engine u_engine3 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(core_rst_n),
        .ring_rst_n(ring_reset_n),
        .engine_id(2'd3),
        .col_valid(col_valid),
        .col_column(col_column),
        .col_parity(col_parity),
        .col_link_valid(col_link_valid),
        .col_energy(col_energy),
        .cfg_apply(cfg_apply),
        .cfg_staged(engine_staged[3]),
        .cand_valid(cand_valid[7:6]),
        .cand_energy(cand_energy[127:96]),
        .cand_eta(cand_eta[47:36]),
        .cand_phi(cand_phi[47:36]),
        .cand_frac(cand_frac[39:30]),
        .ring_in_valid(ring_valid[3]),
        .ring_in_data(ring_data[31:24]),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[24:20]),
        .scan_out(scan_out[24:20])
    );

    // Top scan chains, stitched after synthesis
    assign scan_out[4:0] = 5'b0;

endmodule
