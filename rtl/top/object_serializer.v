// Object serializer. The sorted slots of a crossing are joined with their
// quotient fields from the engines, then sent as an eight-cycle frame with
// obj_start in slot 0 and the objects in slots 0 to 3.
module object_serializer (
    input clk,
    input rst_n,
    input scan_en,
    input slots_ready,
    input [11:0] slot_index,
    input [3:0] slot_valid,
    input [127:0] header_energy,
    input [47:0] cand_eta,
    input [47:0] cand_phi,
    input [39:0] cand_frac,
    output reg obj_start,
    output reg obj_valid,
    output reg [31:0] obj_data
);

    // Join
    reg frame_ready;
    reg [127:0] object;
    reg [3:0] object_valid;
    wire [127:0] next_object;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_slot
            wire [2:0] index = slot_index[3*t+2:3*t];
            wire [15:0] energy = header_energy[16*index+:16];
            wire [11:0] energy_clipped = (energy[15:12] != 4'd0) ? 12'hFFF : energy[11:0];

            assign next_object[32*t+31:32*t] = {cand_frac[5*index+:5], cand_phi[6*index+:6], cand_eta[6*index+:6], index[0], index[2:1], energy_clipped};
        end
    endgenerate

    wire join_clk;

    clock_gate u_join_gate (
        .clk(clk),
        .enable(slots_ready),
        .test_enable(scan_en),
        .gated_clk(join_clk)
    );

    always @(posedge join_clk) begin
        object <= next_object;
        object_valid <= slot_valid;
    end

    // Frame
    reg in_frame;
    reg [2:0] slot;

    wire [2:0] next_slot = frame_ready ? 3'd0 : slot + 3'd1;
    wire next_in_frame = frame_ready | (in_frame & (slot != 3'd7));
    wire send = next_in_frame & ~next_slot[2] & object_valid[next_slot[1:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ready <= 1'b0;
            in_frame <= 1'b0;
            slot <= 3'd0;
            obj_start <= 1'b0;
            obj_valid <= 1'b0;
        end else begin
            frame_ready <= slots_ready;
            in_frame <= next_in_frame;
            slot <= next_slot;
            obj_start <= frame_ready;
            obj_valid <= send;
        end
    end

    // Output word, zero between objects and after a reset
    wire output_clk;

    clock_gate u_output_gate (
        .clk(clk),
        .enable(send | obj_valid),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n)
            obj_data <= 32'b0;
        else
            obj_data <= object[32*next_slot[1:0]+:32] & {32{send}};
    end

endmodule
