// Register ring node, configuration registers and transfer of a cluster engine
module engine_ring #(
    parameter DIVIDERS = 4
) (
    input          ring_clk,
    input          ring_rst_n,
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [1:0]   engine_id,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,
    input          cfg_apply,
    output         cfg_staged,
    output [99:0]  cfg_current
);

    localparam [99:0] DEFAULT_SET = {
        8'd255,
        8'd0,
        8'd16,
        8'd16,
        8'd16,
        8'd16,
        12'd64,
        10'd8,
        10'd8,
        10'd8,
        10'd8
    };

    wire [2:0]  node_address = {1'b0, engine_id} + 3'd1;
    wire        last_node = (engine_id == 2'd3);
    wire [6:0]  lookup_address;
    wire        lookup_readable;
    wire        lookup_writable;
    wire [6:0]  register_address;
    wire [31:0] read_data;
    wire        write_enable;
    wire [31:0] write_data;
    wire        apply_load;
    wire [99:0] register_set;

    ring_node u_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .node_address     (node_address),
        .last_node        (last_node),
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

    engine_registers #(
        .DIVIDERS (DIVIDERS)
    ) u_registers (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .engine_id        (engine_id),
        .lookup_address   (lookup_address),
        .lookup_readable  (lookup_readable),
        .lookup_writable  (lookup_writable),
        .register_address (register_address),
        .read_data        (read_data),
        .write_enable     (write_enable),
        .write_data       (write_data),
        .register_set     (register_set)
    );

    config_transfer #(
        .WIDTH       (100),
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

endmodule
