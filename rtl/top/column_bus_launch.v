// Column bus launch register, the one source of the column bus
module column_bus_launch (
    input clk,
    input rst_n,
    input scan_en,
    input column_valid,
    input [2:0] column_number,
    input column_parity,
    input [3:0] column_links,
    input [239:0] column_energy,
    output reg col_valid,
    output reg [2:0] col_column,
    output reg col_parity,
    output reg [3:0] col_link_valid,
    output reg [239:0] col_energy
);

    // Valid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            col_valid <= 1'b0;
        else
            col_valid <= column_valid;
    end

    // Column, held between columns
    wire launch_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(column_valid),
        .test_enable(scan_en),
        .gated_clk(launch_clk)
    );

    always @(posedge launch_clk) begin
        col_column <= column_number;
        col_parity <= column_parity;
        col_link_valid <= column_links;
        col_energy <= column_energy;
    end

endmodule
