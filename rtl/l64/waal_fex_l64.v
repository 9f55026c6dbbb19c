// Waal-FEX L64: the top level with a latency buffer of 64 crossings, in
// sky130_sram_2kbyte_1rw1r_32x512_8 macros. It must be built with
// LATENCY_SRAM defined as sram_512x32; the wrappers assert the depth.
module waal_fex_l64 (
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

    waal_fex #(
        .DEPTH(64)
    ) u_core (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .link0_data(link0_data),
        .link1_data(link1_data),
        .link2_data(link2_data),
        .link3_data(link3_data),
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
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
