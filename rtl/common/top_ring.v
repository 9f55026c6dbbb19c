// Register ring node, registers, configuration and status transfers of the top
module top_ring #(
    parameter DEPTH = 32
) (
    input          ring_clk,
    input          ring_rst_n,
    input          clk,
    input          rst_n,
    input          scan_en,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,
    input          cfg_apply,
    output         cfg_staged,
    output [$clog2(DEPTH)+3:0] cfg_current,
    input  [143:0] counters,
    input  [1:0]   core_state
);

    localparam SLOT_BITS = $clog2(DEPTH);
    localparam [SLOT_BITS-1:0] DEFAULT_LATENCY = 16;
    localparam [SLOT_BITS+3:0] DEFAULT_SET = {4'hF, DEFAULT_LATENCY};

    wire [6:0]   lookup_address;
    wire         lookup_readable;
    wire         lookup_writable;
    wire [6:0]   register_address;
    wire [31:0]  read_data;
    wire         write_enable;
    wire [31:0]  write_data;
    wire         apply_load;
    wire [SLOT_BITS+3:0] register_set;
    wire [145:0] ring_status;

    ring_node u_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .node_address     (3'd0),
        .last_node        (1'b0),
        .in_valid         (ring_in_valid),
        .in_data          (ring_in_data),
        .out_valid        (ring_out_valid),
        .out_data         (ring_out_data),
        .lookup_address   (lookup_address),
        .lookup_readable  (lookup_readable),
        .lookup_writable  (lookup_writable),
        .register_address (register_address),
        .read_data        (read_data),
        .write_enable     (write_enable),
        .write_data       (write_data),
        .apply_load       (apply_load)
    );

    top_registers #(
        .DEPTH (DEPTH)
    ) u_registers (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .lookup_address   (lookup_address),
        .lookup_readable  (lookup_readable),
        .lookup_writable  (lookup_writable),
        .register_address (register_address),
        .read_data        (read_data),
        .write_enable     (write_enable),
        .write_data       (write_data),
        .counters         (ring_status[143:0]),
        .core_state       (ring_status[145:144]),
        .register_set     (register_set)
    );

    config_transfer #(
        .WIDTH       (SLOT_BITS + 4),
        .DEFAULT_SET (DEFAULT_SET)
    ) u_transfer (
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .register_set (register_set),
        .apply_load   (apply_load),
        .cfg_apply    (cfg_apply),
        .cfg_staged   (cfg_staged),
        .cfg_current  (cfg_current)
    );

    status_transfer #(
        .WIDTH (146)
    ) u_status (
        .clk         (clk),
        .rst_n       (rst_n),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .scan_en     (scan_en),
        .core_status ({core_state, counters}),
        .ring_status (ring_status)
    );

endmodule
