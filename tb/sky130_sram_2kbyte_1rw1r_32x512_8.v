// Behavioral model of the sky130 2 KB 1rw1r SRAM macro (512 x 32) for simulation
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input clk0,
    input csb0,
    input web0,
    input [3:0] wmask0,
    input [8:0] addr0,
    input [31:0] din0,
    output reg [31:0] dout0,
    input clk1,
    input csb1,
    input [8:0] addr1,
    output reg [31:0] dout1
);

    reg [31:0] words [0:511];

    reg select0;
    reg write0;
    reg [8:0] address0;
    reg select1;
    reg [8:0] address1;

    integer lane;

    // Port 0: address and control taken at the rising edge; a write lands in that edge
    always @(posedge clk0) begin
        select0 <= ~csb0;
        write0 <= ~web0;
        address0 <= addr0;
        if (!csb0 && !web0) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (wmask0[lane]) begin
                    words[addr0][8 * lane +: 8] <= din0[8 * lane +: 8];
                end
            end
        end
    end

    // Read data 3 ns after the falling edge, as in the kit's model
    always @(negedge clk0) begin
        if (select0 && !write0) begin
            #3 dout0 = words[address0];
        end
    end

    // Port 1: read only
    always @(posedge clk1) begin
        select1 <= ~csb1;
        address1 <= addr1;
    end

    always @(negedge clk1) begin
        if (select1) begin
            #3 dout1 = words[address1];
        end
    end

endmodule
