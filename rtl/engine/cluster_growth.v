// Cluster growth of both seeds, registered at edge C+1
//
// Cells of the seed tower and of the four face towers join when above noise.
// A corner cell joins when it is above noise and touches a member of an edge
// tower in its own layer or a member above or below it in its own tower. Four
// growth steps carry a join through all four layers of a corner tower.
// member holds seed s, column offset dc, eta offset de (each 0 to 2, 1 at the
// seed) and layer at bit 36 * s + 12 * dc + 4 * de + layer. Face towers of
// both seeds at column 2 and at eta 2 and 3 are the same cells, so the stage
// keeps one register per face cell of either seed: column 2 at eta 1 to 4 at
// face_member bits 15:0, columns 1 and 3 at eta 2 and 3 at bits 31:16.
module cluster_growth (
    input             clk,
    input             scan_en,
    input             load,
    input  [47:0]     above_noise,
    input  [1:0]      seed_above,
    output [71:0]     member,
    output reg [1:0]  seed_pass
);

    wire [31:0] corner_next;
    wire        stage_clk;

    reg  [31:0] face_member;
    reg  [31:0] corner_member;

    genvar seed;
    genvar dc;
    genvar de;
    genvar step;

    generate
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_cluster
            for (dc = 0; dc < 3; dc = dc + 1) begin : tower_column
                for (de = 0; de < 3; de = de + 1) begin : tower_eta
                    if (dc == 1) begin : middle_face
                        assign member[36*seed + 12*dc + 4*de +: 4] = face_member[4*(seed+de) +: 4];
                    end else if (de == 1) begin : side_face
                        assign member[36*seed + 12*dc + 4*de +: 4] = face_member[16 + 8*(dc/2) + 4*seed +: 4];
                    end else begin : corner
                        wire [3:0] tower_above = above_noise[16*dc + 4*(seed+de) +: 4];

                        // Face neighbours in the same layer: towers (dc, 1) and (1, de)
                        wire [3:0] edge_member = above_noise[16*dc + 4*(seed+1) +: 4]
                                               | above_noise[16 + 4*(seed+de) +: 4];
                        wire [3:0] growth [0:4];

                        assign growth[0] = 4'b0000;

                        for (step = 0; step < 4; step = step + 1) begin : growth_step
                            assign growth[step+1] = tower_above
                                                  & (edge_member
                                                     | {growth[step][2:0], 1'b0}
                                                     | {1'b0, growth[step][3:1]});
                        end

                        assign corner_next[16*seed + 4*(dc+de/2) +: 4] = growth[4];
                        assign member[36*seed + 12*dc + 4*de +: 4] = corner_member[16*seed + 4*(dc+de/2) +: 4];
                    end
                end
            end
        end
    endgenerate

    // Stage register
    clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        face_member   <= {above_noise[36 +: 8], above_noise[4 +: 8], above_noise[16 +: 16]};
        corner_member <= corner_next;
        seed_pass     <= seed_above;
    end

endmodule
