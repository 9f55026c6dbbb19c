// Noise thresholds of the core cells and seed tower thresholds
//
// The core cells are window columns 1 to 3 at eta 1 to 4, the union of both
// seeds' 3 x 3 towers. Cell (column, eta, layer) is at index
// 16 * (column - 1) + 4 * (eta - 1) + layer of core_energy and above_noise.
module cell_thresholds (
    input  [479:0]  core_energy,
    input  [39:0]   noise_threshold,
    input  [11:0]   seed_threshold,
    output [47:0]   above_noise,
    output [1:0]    seed_above
);

    genvar column;
    genvar eta;
    genvar layer;
    genvar seed;

    generate
        // Cells above their layer's noise threshold
        for (column = 0; column < 3; column = column + 1) begin : cell_column
            for (eta = 0; eta < 4; eta = eta + 1) begin : cell_eta
                for (layer = 0; layer < 4; layer = layer + 1) begin : cell_layer
                    assign above_noise[16*column + 4*eta + layer] =
                        core_energy[10*(16*column + 4*eta + layer) +: 10] > noise_threshold[10*layer +: 10];
                end
            end
        end

        // Seed towers at column 2, eta 2 and 3
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_tower
            wire [39:0] seed_cells = core_energy[10*(16 + 4*(1+seed)) +: 40];
            wire [11:0] tower_sum = {2'b00, seed_cells[9:0]}
                                  + {2'b00, seed_cells[19:10]}
                                  + {2'b00, seed_cells[29:20]}
                                  + {2'b00, seed_cells[39:30]};

            assign seed_above[seed] = tower_sum > seed_threshold;
        end
    endgenerate

endmodule
