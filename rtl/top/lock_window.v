// Locked-window rule. A crossing sends objects only if the aligner released
// every column from column 2 of the crossing before it to column 5 of the
// crossing after it in one locked run. A run always starts at a column 0, so
// this holds when the run is still going six edges after the crossing's
// column 7 and has released three columns 0. The candidate headers are
// captured at that time.
module lock_window (
    input clk,
    input rst_n,
    input column_valid,
    input column_restart,
    input [2:0] column_number,
    output header_load,
    output window_ok
);

    reg [1:0] run_crossings;
    reg [5:0] column7_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_crossings <= 2'd0;
            column7_delay <= 6'b0;
        end else begin
            if (!column_valid)
                run_crossings <= 2'd0;
            else if (column_restart)
                run_crossings <= 2'd1;
            else if ((column_number == 3'd0) && (run_crossings != 2'd3))
                run_crossings <= run_crossings + 2'd1;
            column7_delay <= {column7_delay[4:0], column_valid & (column_number == 3'd7)};
        end
    end

    assign header_load = column7_delay[5];
    assign window_ok = (run_crossings == 2'd3);

endmodule
