// Latency buffer memory: port 0 writes, port 1 reads, both on clk
module sram_256x32 #(
    parameter DEPTH = 32
) (
    input         clk,
    input         write_enable,
    input  [7:0]  write_address,
    input  [31:0] write_data,
    input         read_enable,
    input  [7:0]  read_address,
    output [31:0] read_data
);

    // The macro holds 32 crossings of eight columns. The wrapper is chosen
    // at compile time, so a top of another depth must fail here.
    initial assert (DEPTH == 32);

    // Port 0 never reads, so its data output is left open.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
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
