// Isolation ring sums over stages 1 to 3, complete at edge C+3
//
// The ring of seed s is the 16 towers of the 5 x 5 around it outside its
// 3 x 3: columns 0 and 4 at eta s to s + 4, and columns 1 to 3 at eta s and
// s + 4. Each stage adds only columns whose bank still holds this crossing
// (bank k of engine 0 until edge C+1+k), about 16 towers' cells a stage:
// columns 0 and 1 and the lower column 2 tower at stage 1, the rest of
// columns 2 and 3 at stage 2, column 4 over stages 2 and 3. Towers at eta 1
// to 4 of columns 0 and 4 are common to both seeds and summed once.
module isolation_ring (
    input             clk,
    input             scan_en,
    input  [2:0]      load,
    input  [1199:0]   window,
    output reg [31:0] isolation
);

    // Four-layer energy of one tower
    function [11:0] tower;
        input [1199:0] cells;
        input integer  column;
        input integer  eta;
        begin
            tower = {2'b00, cells[240*column + 10*eta +: 10]}
                  + {2'b00, cells[240*column + 60 + 10*eta +: 10]}
                  + {2'b00, cells[240*column + 120 + 10*eta +: 10]}
                  + {2'b00, cells[240*column + 180 + 10*eta +: 10]};
        end
    endfunction

    wire [13:0] shared_first_next;
    wire [14:0] shared_second_next;
    wire [27:0] first_next;
    wire [29:0] second_next;
    wire [31:0] isolation_next;
    wire [2:0]  stage_clk;

    reg  [13:0] shared_first;
    reg  [14:0] shared_second;
    reg  [27:0] ring_first;
    reg  [29:0] ring_second;

    genvar seed;
    genvar stage;

    // Common towers: column 0 at eta 1 to 4, then column 4 at eta 1 and 2
    assign shared_first_next = {2'b00, tower(window, 0, 1)} + {2'b00, tower(window, 0, 2)}
                             + {2'b00, tower(window, 0, 3)} + {2'b00, tower(window, 0, 4)};

    assign shared_second_next = {1'b0, shared_first}
                              + {3'b000, tower(window, 4, 1)} + {3'b000, tower(window, 4, 2)};

    generate
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_ring
            // Stage 1: column 0 outer eta, column 1, lower column 2 tower
            assign first_next[14*seed +: 14] = {2'b00, tower(window, 0, 5*seed)}
                                             + {2'b00, tower(window, 1, seed)}
                                             + {2'b00, tower(window, 1, seed+4)}
                                             + {2'b00, tower(window, 2, seed)};

            // Stage 2: upper column 2 tower, column 3
            assign second_next[15*seed +: 15] = {1'b0, ring_first[14*seed +: 14]}
                                              + {3'b000, tower(window, 2, seed+4)}
                                              + {3'b000, tower(window, 3, seed)}
                                              + {3'b000, tower(window, 3, seed+4)};

            // Stage 3: column 4 at eta 3, 4 and the outer eta
            assign isolation_next[16*seed +: 16] = {1'b0, shared_second}
                                                 + {1'b0, ring_second[15*seed +: 15]}
                                                 + {4'h0, tower(window, 4, 3)}
                                                 + {4'h0, tower(window, 4, 4)}
                                                 + {4'h0, tower(window, 4, 5*seed)};
        end

        for (stage = 0; stage < 3; stage = stage + 1) begin : stage_gate
            clock_gate u_gate (
                .clk         (clk),
                .enable      (load[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // Stage registers
    always @(posedge stage_clk[0]) begin
        shared_first <= shared_first_next;
        ring_first   <= first_next;
    end

    always @(posedge stage_clk[1]) begin
        shared_second <= shared_second_next;
        ring_second   <= second_next;
    end

    always @(posedge stage_clk[2]) begin
        isolation <= isolation_next;
    end

endmodule
