// Pipelined restoring divider for q(n, d) = min(floor(32 n / d), 31), n <= d
//
// Five restoring steps from the trial remainder 2n give the quotient bits of
// weight 16 down to 1: one at issue, two in each of two stages. With n <= d
// the remainder never exceeds d, so n = d gives all ones and needs no
// saturation, and every trial subtraction is 25 bits wide. The numerator
// arrives signed and its magnitude is folded into the issue step. The divisor
// is not carried along: the bank presents each step's divisor from the
// stage 3 registers, which hold it until edge C+11.
module restoring_divider (
    input         clk,
    input         scan_en,
    input         issue,
    input  [22:0] numerator,
    input  [23:0] divisor_issue,
    input         step_load,
    input  [23:0] divisor_first,
    input  [23:0] divisor_second,
    output [4:0]  quotient
);

    // One step: {quotient bit, remainder} from the doubled remainder. With
    // the remainder at most the divisor the difference lies within 25 signed bits.
    function [24:0] divide_step;
        input [24:0] trial_remainder;
        input [23:0] divisor;
        reg   [24:0] difference;
        begin
            difference = trial_remainder - {1'b0, divisor};
            if (difference[24]) begin
                divide_step = {1'b0, trial_remainder[23:0]};
            end else begin
                divide_step = {1'b1, difference[23:0]};
            end
        end
    endfunction

    wire issue_clk;
    wire step_clk;

    reg [24:0] operand;
    reg [23:0] remainder;
    reg [2:0]  quotient_high;

    // Issue step on 2 |n|, with |n| = flipped + sign, so that the
    // subtraction does not wait for the magnitude
    wire        sign = numerator[22];
    wire [22:0] flipped = numerator ^ {23{sign}};
    wire [22:0] magnitude = flipped + {22'd0, sign};
    wire [24:0] issue_difference = {1'b0, flipped, 1'b0} + {23'd0, sign, 1'b0} - {1'b0, divisor_issue};
    wire [24:0] step4 = issue_difference[24] ? {1'b0, magnitude, 1'b0} : {1'b1, issue_difference[23:0]};

    wire [24:0] step3 = divide_step({operand[23:0], 1'b0}, divisor_first);
    wire [24:0] step2 = divide_step({step3[23:0], 1'b0}, divisor_first);
    wire [24:0] step1 = divide_step({remainder, 1'b0}, divisor_second);
    wire        step0 = {step1[23:0], 1'b0} >= {1'b0, divisor_second};

    // Issue: quotient bit 4 and its remainder
    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        operand <= step4;
    end

    // First stage: quotient bits 3 and 2
    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_load),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        remainder     <= step2[23:0];
        quotient_high <= {operand[24], step3[24], step2[24]};
    end

    // Second stage: quotient bits 1 and 0
    assign quotient = {quotient_high, step1[24], step0};

endmodule
