// Register ring node.
// Every byte passes through one register, so the ring is delayed by exactly
// one ring cycle. A frame starts on a rising valid and is counted byte by
// byte; the node flags errors in byte 1, replaces bytes 2 to 5 of a read
// addressed to it, and on the sixth byte writes a register or schedules the
// apply load, which node a takes 4 - a cycles later so all nodes load together.
module ring_node (
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,
    input  [2:0]  node_address,
    input         last_node,
    input         in_valid,
    input  [7:0]  in_data,
    output        out_valid,
    output [7:0]  out_data,
    output [6:0]  lookup_address,
    input         lookup_readable,
    input         lookup_writable,
    output [6:0]  register_address,
    input  [31:0] read_data,
    output        write_enable,
    output [31:0] write_data,
    output        apply_load
);

    localparam COMMAND_WRITE = 2'd0;
    localparam COMMAND_READ = 2'd1;
    localparam COMMAND_APPLY = 2'd2;
    localparam COMMAND_RESERVED = 2'd3;
    localparam NODE_ALL_ENGINES = 3'd7;

    reg        previous_valid;
    reg [2:0]  byte_count;
    reg [1:0]  command;
    reg [2:0]  target;
    reg [6:0]  address;
    reg        frame_error;
    reg        reading;
    reg [23:0] data_shift;
    reg [2:0]  apply_countdown;
    reg        valid_out;
    reg [7:0]  data_out;

    // Framing
    // previous_valid resets high, so after a reset a frame can start only
    // once valid has been seen low. Bytes of a frame cut by the reset are
    // not passed on, because the next node would take them as a new frame.
    wire frame_start = in_valid & ~previous_valid;
    wire in_frame = frame_start | (byte_count != 3'd0);
    wire byte1 = in_valid & (byte_count == 3'd1);
    wire data_byte = in_valid & (byte_count >= 3'd2) & (byte_count <= 3'd5);
    wire byte2 = in_valid & (byte_count == 3'd2);
    wire byte5 = in_valid & (byte_count == 3'd5);

    // Decode of byte 1
    wire is_top = (node_address == 3'd0);
    wire is_read = (command == COMMAND_READ);
    wire is_write = (command == COMMAND_WRITE);
    wire to_this_node = (target == node_address);
    wire to_all_engines = (target == NODE_ALL_ENGINES) & ~is_top;
    wire write_here = is_write & (to_this_node | to_all_engines);
    wire read_here = is_read & to_this_node;
    wire to_absent_node = (target == 3'd5) | (target == 3'd6);

    wire reserved_error = is_top & (command == COMMAND_RESERVED);
    wire absent_error = last_node & to_absent_node & (is_read | is_write);
    wire broadcast_read_error = last_node & is_read & (target == NODE_ALL_ENGINES);
    wire register_error = (read_here & ~lookup_readable) | (write_here & ~lookup_writable);
    wire own_error = reserved_error | absent_error | broadcast_read_error | register_error;
    wire error_out = in_data[7] | own_error;

    // Actions on the sixth byte
    wire frame_done = byte5 & ~frame_error;
    wire apply_now = frame_done & (command == COMMAND_APPLY);
    wire [2:0] apply_delay = 3'd4 - node_address;

    assign lookup_address = in_data[6:0];
    assign register_address = address;
    assign write_enable = frame_done & write_here;
    assign write_data = {data_shift, in_data};
    assign apply_load = (apply_now & (apply_delay == 3'd0)) | (apply_countdown == 3'd1);
    assign out_valid = valid_out;
    assign out_data = data_out;

    // Frame state
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            previous_valid <= 1'b1;
            byte_count <= 3'd0;
            command <= 2'd0;
            target <= 3'd0;
            address <= 7'd0;
            frame_error <= 1'b0;
            reading <= 1'b0;
        end else begin
            previous_valid <= in_valid;
            if (!in_valid) begin
                byte_count <= 3'd0;
            end else if (frame_start) begin
                byte_count <= 3'd1;
            end else if ((byte_count != 3'd0) && (byte_count != 3'd6)) begin
                byte_count <= byte_count + 3'd1;
            end
            if (frame_start) begin
                command <= in_data[4:3];
                target <= in_data[2:0];
            end
            if (byte1) begin
                address <= in_data[6:0];
                frame_error <= error_out;
                reading <= read_here & lookup_readable & ~in_data[7];
            end
        end
    end

    // Apply load timing
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            apply_countdown <= 3'd0;
        end else if (apply_now) begin
            apply_countdown <= apply_delay;
        end else if (apply_countdown != 3'd0) begin
            apply_countdown <= apply_countdown - 3'd1;
        end
    end

    // Data bytes
    // A read takes the whole register in the byte 2 cycle, so a status
    // refresh between bytes 2 and 5 cannot tear the value.
    wire shift_clk;

    clock_gate u_shift_gate (
        .clk         (ring_clk),
        .enable      (data_byte),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        if (byte2 && reading) begin
            data_shift <= read_data[23:0];
        end else if (reading) begin
            data_shift <= {data_shift[15:0], 8'h00};
        end else begin
            data_shift <= {data_shift[15:0], in_data};
        end
    end

    // Output register
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            valid_out <= 1'b0;
            data_out <= 8'h00;
        end else begin
            valid_out <= in_valid & in_frame;
            if (byte1) begin
                data_out <= {error_out, in_data[6:0]};
            end else if (byte2 && reading) begin
                data_out <= read_data[31:24];
            end else if (data_byte && reading) begin
                data_out <= data_shift[23:16];
            end else begin
                data_out <= in_data;
            end
        end
    end

endmodule
