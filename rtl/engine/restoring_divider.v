// Pipelined restoring divider for q(n, d) = min(floor(32 n / d), 31), n <= d
//
// Six restoring steps give the quotient bits of weight 32 down to 1, three in
// each of two stages. The remainder stays below d, so every trial subtraction
// is 25 bits wide. The divisor is not carried along: the bank presents each
// stage's divisor from the stage 3 registers, which hold it until edge C+11.
// The quotient leaves the second stage unregistered and saturates at 31.
module restoring_divider (
    input         clk,
    input         scan_en,
    input         issue,
    input  [22:0] numerator,
    input         step_load,
    input  [23:0] divisor_first,
    input  [23:0] divisor_second,
    output [4:0]  quotient
);

    // One step: {quotient bit, remainder} from the doubled remainder. With
    // the remainder below the divisor the difference lies within 25 signed bits.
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

    reg [22:0] operand;
    reg [23:0] remainder;
    reg [2:0]  quotient_high;

    wire [24:0] step5 = divide_step({2'b00, operand}, divisor_first);
    wire [24:0] step4 = divide_step({step5[23:0], 1'b0}, divisor_first);
    wire [24:0] step3 = divide_step({step4[23:0], 1'b0}, divisor_first);
    wire [24:0] step2 = divide_step({remainder, 1'b0}, divisor_second);
    wire [24:0] step1 = divide_step({step2[23:0], 1'b0}, divisor_second);
    wire        step0 = {step1[23:0], 1'b0} >= {1'b0, divisor_second};

    // Operand register
    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        operand <= numerator;
    end

    // First stage: quotient bits 5 to 3
    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_load),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        remainder     <= step3[23:0];
        quotient_high <= {step5[24], step4[24], step3[24]};
    end

    // Second stage: quotient bits 2 to 0, saturated
    assign quotient = quotient_high[2] ? 5'd31 : {quotient_high[1:0], step2[24], step1[24], step0};

endmodule
