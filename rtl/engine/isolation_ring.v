// Isolation ring sums over stages 1 to 3, complete at edge C+3
//
// The ring of seed s is the 16 towers of the 5 x 5 around it outside its
// 3 x 3: columns 0 and 4 at eta s to s + 4, and columns 1 to 3 at eta s and
// s + 4. Each stage adds only columns whose bank still holds this crossing
// (bank k of engine 0 until edge C+1+k): columns 0 and 1 at stage 1, 2 and 3
// at stage 2, 4 at stage 3.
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

    wire [13:0] shared_next;
    wire [27:0] first_next;
    wire [31:0] second_next;
    wire [31:0] isolation_next;
    wire [2:0]  stage_clk;

    reg  [13:0] ring_shared;
    reg  [27:0] ring_first;
    reg  [31:0] ring_second;

    genvar seed;
    genvar stage;

    // Column 0 at eta 1 to 4, common to both seeds
    assign shared_next = {2'b00, tower(window, 0, 1)} + {2'b00, tower(window, 0, 2)}
                       + {2'b00, tower(window, 0, 3)} + {2'b00, tower(window, 0, 4)};

    generate
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_ring
            // Stage 1: column 0 outer eta, column 1
            assign first_next[14*seed +: 14] = {2'b00, tower(window, 0, 5*seed)}
                                             + {2'b00, tower(window, 1, seed)}
                                             + {2'b00, tower(window, 1, seed+4)};

            // Stage 2: columns 2 and 3
            assign second_next[16*seed +: 16] = {2'b00, ring_shared}
                                              + {2'b00, ring_first[14*seed +: 14]}
                                              + {4'h0, tower(window, 2, seed)}
                                              + {4'h0, tower(window, 2, seed+4)}
                                              + {4'h0, tower(window, 3, seed)}
                                              + {4'h0, tower(window, 3, seed+4)};

            // Stage 3: column 4
            assign isolation_next[16*seed +: 16] = ring_second[16*seed +: 16]
                                                 + {4'h0, tower(window, 4, seed)}
                                                 + {4'h0, tower(window, 4, seed+1)}
                                                 + {4'h0, tower(window, 4, seed+2)}
                                                 + {4'h0, tower(window, 4, seed+3)}
                                                 + {4'h0, tower(window, 4, seed+4)};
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
        ring_shared <= shared_next;
        ring_first  <= first_next;
    end

    always @(posedge stage_clk[1]) begin
        ring_second <= second_next;
    end

    always @(posedge stage_clk[2]) begin
        isolation <= isolation_next;
    end

endmodule
