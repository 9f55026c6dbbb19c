// Configuration apply control. Once the top's set and every engine's set are
// staged, cfg_apply is raised for one cycle: in the cycle that column 0 of a
// crossing is on the bus, or at once while the aligner hunts or the design is
// not yet running. The first apply after a core reset starts the design.
module config_apply (
    input clk,
    input rst_n,
    input top_staged,
    input [3:0] engine_staged,
    input column_valid,
    input [2:0] column_number,
    input locked,
    input releasing,
    output reg cfg_apply,
    output reg running
);

    reg applied;

    wire all_staged = top_staged & (&engine_staged);
    // The aligner hunts until it releases a column 0, and it locks only at the
    // edge that releases it, so an apply decided in that cycle must wait for
    // the column to reach the bus.
    wire hunting = ~locked & ~releasing;
    wire boundary = (column_valid & (column_number == 3'd0)) | hunting | ~running;
    wire apply = all_staged & ~applied & boundary;

    // The staged outputs fall only some cycles after an apply, so a set is
    // applied once and the next apply waits until they have been seen low.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_apply <= 1'b0;
            applied <= 1'b0;
            running <= 1'b0;
        end else begin
            cfg_apply <= apply;
            applied <= apply | (applied & all_staged);
            if (apply)
                running <= 1'b1;
        end
    end

endmodule
