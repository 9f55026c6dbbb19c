// Latency buffer memory of 64 crossings: port 0 writes, port 1 reads, both on clk
module sram_512x32 #(
    parameter DEPTH = 64
) (
    input         clk,
    input         write_enable,
    input  [8:0]  write_address,
    input  [31:0] write_data,
    input         read_enable,
    input  [8:0]  read_address,
    output [31:0] read_data
);

    // The macro holds 64 crossings of eight columns. The wrapper is chosen
    // at compile time, so a top of another depth must fail here.
    initial assert (DEPTH == 64);

    // Port 0 never reads, so its data output is left open.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
