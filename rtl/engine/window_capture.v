// Window capture, one clock-gated bank per window column
module window_capture (
    input            clk,
    input            scan_en,
    input  [1:0]     engine_id,
    input            col_valid,
    input  [2:0]     col_column,
    input  [239:0]   col_energy,
    output [1199:0]  window
);

    genvar column;

    generate
        for (column = 0; column < 5; column = column + 1) begin : bank
            wire [2:0] bus_column = {1'b0, engine_id} + column;
            wire       load = col_valid & (col_column == bus_column);
            wire       bank_clk;
            reg  [239:0] energy;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                energy <= col_energy;
            end

            assign window[240*column +: 240] = energy;
        end
    endgenerate

endmodule
