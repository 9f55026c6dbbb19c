// Locked-window rule. A crossing sends objects only if the aligner released
// every column from column 2 of the crossing before it to column 5 of the
// crossing after it in one locked run, which is 20 releases ending six edges
// after its own column 7. Its candidate headers are captured at that time.
module lock_window (
    input clk,
    input rst_n,
    input column_valid,
    input column_restart,
    input [2:0] column_number,
    output header_load,
    output window_ok
);

    reg [4:0] run_length;
    reg [5:0] column7_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_length <= 5'd0;
            column7_delay <= 6'b0;
        end else begin
            if (!column_valid)
                run_length <= 5'd0;
            else if (column_restart)
                run_length <= 5'd1;
            else if (run_length != 5'd20)
                run_length <= run_length + 5'd1;
            column7_delay <= {column7_delay[4:0], column_valid & (column_number == 3'd7)};
        end
    end

    assign header_load = column7_delay[5];
    assign window_ok = (run_length == 5'd20);

endmodule
