// Vector stream input: frame-start hold, block position and scaled displacement.
module fxe_vec_in (
    input  logic        clk,
    input  logic        rst_n,

    // Vector stream
    input  logic [63:0] vec_tdata,
    input  logic        vec_tvalid,
    input  logic        vec_tlast,
    input  logic [1:0]  vec_tuser,
    output logic        vec_tready,

    // Sequencer and configuration
    input  logic        running,
    input  logic        frame_start,
    input  logic        strip_start,
    input  logic [7:0]  block_rows,
    input  logic [4:0]  fraction,
    input  logic        strip_first,
    input  logic        strip_last,
    output logic        first_held,
    output logic        framing_mismatch,
    output logic        first_wrong,

    // Blocks to the splat unit, oldest first
    output logic        block_valid,
    output logic [9:0]  block_dx,
    output logic [9:0]  block_dy,
    output logic [15:0] block_depth,
    output logic [3:0]  block_column,
    output logic [7:0]  block_row,
    output logic        block_skip,
    output logic        block_row_last,
    input  logic        block_pop
);

    localparam int DEPTH = 4;

    logic accept;
    logic take;

    assign accept = vec_tvalid & vec_tready;
    assign take = accept & running;

    // FRAME START
    // Same hold and drop scheme as the frame stream
    logic idle_drop;

    assign idle_drop = ~running & ~vec_tready & vec_tvalid & ~vec_tuser[1];

    always_ff @(posedge clk) begin
        if (!rst_n)
            first_held <= 1'b0;
        else if (frame_start || running)
            first_held <= 1'b0;
        else if (!vec_tready && vec_tvalid && vec_tuser[1])
            first_held <= 1'b1;
    end

    // POSITION IN THE STRIP
    // Twelve blocks a row, from two blocks left of the strip to two right of it
    logic [3:0] column;
    logic [7:0] row;
    logic       row_end;
    logic       strip_end;
    logic       taking;

    assign row_end = column == 4'd11;
    assign strip_end = row_end & (row == block_rows - 8'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column <= 4'd0;
            row <= 8'd0;
            taking <= 1'b0;
        end else if (strip_start) begin
            column <= 4'd0;
            row <= 8'd0;
            taking <= 1'b1;
        end else if (take) begin
            column <= row_end ? 4'd0 : column + 4'd1;
            row <= row_end ? row + 8'd1 : row;
            taking <= ~strip_end;
        end else if (!running) begin
            taking <= 1'b0;
        end
    end

    // READY
    // Occupancy counts the two arithmetic stages and the queue, so that nothing in the pipe ever waits. A
    // block taken by the splat unit frees its place one cycle late, which keeps its grant out of tready.
    logic [2:0] occupancy;
    logic [2:0] occupancy_next;
    logic       ready_next;

    assign occupancy_next = occupancy + 3'(take) - 3'(block_pop);
    assign ready_next = frame_start | idle_drop | (taking & ~(take & strip_end) & (occupancy + 3'(take) < 3'(DEPTH)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 3'd0;
            vec_tready <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            vec_tready <= ready_next;
        end
    end

    // STAGE 1, BEAT REGISTERS
    logic               beat_valid;
    logic signed [15:0] beat_vx;
    logic signed [15:0] beat_vy;
    logic [15:0]        beat_depth;
    logic [3:0]         beat_column;
    logic [7:0]         beat_row;
    logic               beat_skip;
    logic               beat_row_last;

    always_ff @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= take;
    end

    // Blocks left of the frame in the first strip and right of it in the last are kept only as row markers
    always_ff @(posedge clk) begin
        beat_vx <= vec_tdata[15:0];
        beat_vy <= vec_tdata[31:16];
        beat_depth <= vec_tdata[47:32];
        beat_column <= column;
        beat_row <= row;
        beat_skip <= (strip_first & (column < 4'd2)) | (strip_last & (column > 4'd9));
        beat_row_last <= row_end;
    end

    // FRAMING CHECK
    // The port bits are registered and compared a cycle later with the stage 1 position of the taken beat
    logic last_seen;
    logic first_seen;
    logic first_pending;

    always_ff @(posedge clk) begin
        last_seen <= vec_tlast;
        first_seen <= vec_tuser[0];
    end

    // A held frame-first beat must carry tuser[0] and no tlast
    assign first_wrong = last_seen | ~first_seen;

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            first_pending <= 1'b1;
        else if (beat_valid)
            first_pending <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            framing_mismatch <= 1'b0;
        else
            framing_mismatch <= beat_valid & ((last_seen != beat_row_last) | (first_seen != first_pending));
    end

    // STAGE 2, PRODUCTS
    logic               product_valid;
    logic signed [21:0] product_x;
    logic signed [21:0] product_y;
    logic [15:0]        product_depth;
    logic [3:0]         product_column;
    logic [7:0]         product_row;
    logic               product_skip;
    logic               product_row_last;
    logic signed [5:0]  scale;

    assign scale = signed'({1'b0, fraction});

    always_ff @(posedge clk) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= beat_valid;
    end

    always_ff @(posedge clk) begin
        product_x <= beat_vx * scale;
        product_y <= beat_vy * scale;
        product_depth <= beat_depth;
        product_column <= beat_column;
        product_row <= beat_row;
        product_skip <= beat_skip;
        product_row_last <= beat_row_last;
    end

    // ROUNDING AND SATURATION
    // d = (v f + 8) >> 4, clamped to -256 .. 256 so that every tap stays in the buffer
    logic signed [17:0] rounded_x;
    logic signed [17:0] rounded_y;
    logic [9:0]         displacement_x;
    logic [9:0]         displacement_y;

    assign rounded_x = 18'((product_x + 22'sd8) >>> 4);
    assign rounded_y = 18'((product_y + 22'sd8) >>> 4);

    always_comb begin
        if (rounded_x > 18'sd256)
            displacement_x = 10'd256;
        else if (rounded_x < -18'sd256)
            displacement_x = 10'h300;
        else
            displacement_x = rounded_x[9:0];
        if (rounded_y > 18'sd256)
            displacement_y = 10'd256;
        else if (rounded_y < -18'sd256)
            displacement_y = 10'h300;
        else
            displacement_y = rounded_y[9:0];
    end

    // BLOCK QUEUE
    // Entry: row_last 49, skip 48, row 47:40, column 39:36, depth 35:20, dy 19:10, dx 9:0
    logic [49:0] storage [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  stored;
    logic [49:0] head;

    always_ff @(posedge clk) begin
        if (product_valid)
            storage[write_pointer] <= {product_row_last, product_skip, product_row, product_column, product_depth,
                                       displacement_y, displacement_x};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            stored <= 3'd0;
        end else begin
            write_pointer <= write_pointer + 2'(product_valid);
            read_pointer <= read_pointer + 2'(block_pop);
            stored <= stored + 3'(product_valid) - 3'(block_pop);
        end
    end

    assign head = storage[read_pointer];
    assign block_valid = stored != 3'd0;
    assign block_dx = head[9:0];
    assign block_dy = head[19:10];
    assign block_depth = head[35:20];
    assign block_column = head[39:36];
    assign block_row = head[47:40];
    assign block_skip = head[48];
    assign block_row_last = head[49];

endmodule
