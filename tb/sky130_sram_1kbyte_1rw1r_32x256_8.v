// Behavioral model of the sky130 1 KB 1rw1r SRAM macro for simulation
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input clk0,
    input csb0,
    input web0,
    input [3:0] wmask0,
    input [7:0] addr0,
    input [31:0] din0,
    output reg [31:0] dout0,
    input clk1,
    input csb1,
    input [7:0] addr1,
    output reg [31:0] dout1
);

    reg [31:0] memory [0:255];

    reg csb0_latched;
    reg web0_latched;
    reg [3:0] wmask0_latched;
    reg [7:0] addr0_latched;
    reg [31:0] din0_latched;
    reg csb1_latched;
    reg [7:0] addr1_latched;

    integer byte_index;

    // Port 0: inputs latched at the rising edge, write at once
    always @(posedge clk0) begin
        csb0_latched <= csb0;
        web0_latched <= web0;
        wmask0_latched <= wmask0;
        addr0_latched <= addr0;
        din0_latched <= din0;
        if (!csb0 && !web0) begin
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                if (wmask0[byte_index]) begin
                    memory[addr0][8 * byte_index +: 8] <= din0[8 * byte_index +: 8];
                end
            end
        end
    end

    // Port 0 read data 3 ns after the falling edge
    always @(negedge clk0) begin
        if (!csb0_latched && web0_latched) begin
            #3 dout0 = memory[addr0_latched];
        end
    end

    // Port 1: read only
    always @(posedge clk1) begin
        csb1_latched <= csb1;
        addr1_latched <= addr1;
    end

    always @(negedge clk1) begin
        if (!csb1_latched) begin
            #3 dout1 = memory[addr1_latched];
        end
    end

endmodule
