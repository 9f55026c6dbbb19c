// Divider bank: six divisions per crossing on DIVIDERS pipelined dividers
//
// Division i (eta of seeds 0 and 1, phi of seeds 0 and 1, front fraction of
// seeds 0 and 1) goes to divider i mod DIVIDERS in issue group
// i / DIVIDERS. The weighted sums are complete at edge C+4, so group g is
// issued at edge C+5+g, passes the first stage at C+6+g and its quotients are
// ready for edge C+7+g. They are held until the output edge C+9, except
// those of the third group of DIVIDERS = 2, which go straight to the output
// registers. schedule[t] is the pipeline valid of cycle C+4+t, for t up to
// the number of groups plus one. The operands and divisors stay in the
// stage 3 registers until edge C+11.
module divider_bank #(
    parameter DIVIDERS = 4
) (
    input         clk,
    input         scan_en,
    input  [(6+DIVIDERS-1)/DIVIDERS+1:0] schedule,
    input  [45:0] eta_numerator,
    input  [45:0] phi_numerator,
    input  [27:0] front_sum,
    input  [47:0] weighted_energy,
    input  [31:0] cluster_energy,
    output [29:0] quotient
);

    localparam GROUPS = (6 + DIVIDERS - 1) / DIVIDERS;

    wire [137:0] division_numerator;
    wire [143:0] division_divisor;
    wire [5*DIVIDERS-1:0] divider_quotient;

    genvar seed;
    genvar divider;
    genvar group;

    generate
        // Operands of the six divisions; the dividers take the signed numerators
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_operands
            assign division_numerator[23*seed      +: 23] = eta_numerator[23*seed +: 23];
            assign division_numerator[23*(2+seed)  +: 23] = phi_numerator[23*seed +: 23];
            assign division_numerator[23*(4+seed)  +: 23] = {9'd0, front_sum[14*seed +: 14]};
            assign division_divisor[24*seed        +: 24] = weighted_energy[24*seed +: 24];
            assign division_divisor[24*(2+seed)    +: 24] = weighted_energy[24*seed +: 24];
            assign division_divisor[24*(4+seed)    +: 24] = {8'd0, cluster_energy[16*seed +: 16]};
        end

        // Dividers and their issue selection
        for (divider = 0; divider < DIVIDERS; divider = divider + 1) begin : divider_unit
            localparam SLOTS = (6 - divider + DIVIDERS - 1) / DIVIDERS;

            wire        issue;
            wire        step_load;
            wire [22:0] numerator;
            wire [23:0] divisor_issue;
            wire [23:0] divisor_first;
            wire [23:0] divisor_second;

            if (SLOTS == 1) begin : single
                // One division: operands need no selection
                assign issue          = schedule[0];
                assign step_load      = schedule[1];
                assign numerator      = division_numerator[23*divider +: 23];
                assign divisor_issue  = division_divisor[24*divider +: 24];
                assign divisor_first  = division_divisor[24*divider +: 24];
                assign divisor_second = division_divisor[24*divider +: 24];
            end else begin : shared
                reg        issue_any;
                reg        step_any;
                reg [22:0] numerator_select;
                reg [23:0] issue_select;
                reg [23:0] first_select;
                reg [23:0] second_select;

                integer slot;

                always @* begin
                    issue_any        = 1'b0;
                    step_any         = 1'b0;
                    numerator_select = 23'd0;
                    issue_select     = 24'd0;
                    first_select     = 24'd0;
                    second_select    = 24'd0;
                    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                        issue_any        = issue_any | schedule[slot];
                        step_any         = step_any | schedule[slot+1];
                        numerator_select = numerator_select
                                         | ({23{schedule[slot]}} & division_numerator[23*(slot*DIVIDERS+divider) +: 23]);
                        issue_select     = issue_select
                                         | ({24{schedule[slot]}} & division_divisor[24*(slot*DIVIDERS+divider) +: 24]);
                        first_select     = first_select
                                         | ({24{schedule[slot+1]}} & division_divisor[24*(slot*DIVIDERS+divider) +: 24]);
                        second_select    = second_select
                                         | ({24{schedule[slot+2]}} & division_divisor[24*(slot*DIVIDERS+divider) +: 24]);
                    end
                end

                assign issue          = issue_any;
                assign step_load      = step_any;
                assign numerator      = numerator_select;
                assign divisor_issue  = issue_select;
                assign divisor_first  = first_select;
                assign divisor_second = second_select;
            end

            restoring_divider u_divider (
                .clk            (clk),
                .scan_en        (scan_en),
                .issue          (issue),
                .numerator      (numerator),
                .divisor_issue  (divisor_issue),
                .step_load      (step_load),
                .divisor_first  (divisor_first),
                .divisor_second (divisor_second),
                .quotient       (divider_quotient[5*divider +: 5])
            );
        end

        // Quotients held per group until the output edge C+9
        for (group = 0; group < GROUPS; group = group + 1) begin : hold_group
            localparam FIRST = group * DIVIDERS;
            localparam COUNT = (6 - FIRST < DIVIDERS) ? 6 - FIRST : DIVIDERS;

            // Group g is ready for edge C+7+g, so a third group is ready for
            // the output edge itself
            if (group < 2) begin : held_group
                wire hold_clk;
                reg [5*COUNT-1:0] held;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (schedule[group+2]),
                    .test_enable (scan_en),
                    .gated_clk   (hold_clk)
                );

                always @(posedge hold_clk) begin
                    held <= divider_quotient[5*COUNT-1:0];
                end

                assign quotient[5*FIRST +: 5*COUNT] = held;
            end else begin : direct_group
                assign quotient[5*FIRST +: 5*COUNT] = divider_quotient[5*COUNT-1:0];
            end
        end
    endgenerate

endmodule
