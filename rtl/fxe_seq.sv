// Sequencer: frame and strip control, line and grid-row readiness, line-buffer port schedule.
module fxe_seq #(
    parameter int LANES = 8,
    parameter int READ_LATENCY = 7
) (
    input  logic               clk,
    input  logic               rst_n,

    // Configuration snapshot
    output logic               fetch,
    input  logic               fetch_done,
    input  logic               snapshot_enable,
    input  logic               snapshot_error,
    input  logic [4:0]         frame_width,
    input  logic [11:0]        frame_height,
    input  logic [8:0]         grid_rows,
    input  logic [7:0]         block_rows,

    // Frame and strip
    input  logic               frame_first_held,
    input  logic               vector_first_held,
    output logic               running,
    output logic               frame_start,
    output logic               strip_start,
    output logic               strip_first,
    output logic               strip_last,

    // Line buffer
    input  logic [11:0]        lines_filled,
    output logic [11:0]        lines_done,
    output logic               read_in_two,

    // Grid band
    output logic               splat_grant,
    input  logic               splat_work,
    input  logic               splat_busy,
    input  logic [7:0]         rows_splatted,
    output logic signed [10:0] free_row,
    // Rows to fill and load are given by their band position, the row mod 8
    output logic               fill_start,
    output logic [2:0]         fill_row,
    input  logic               fill_done,
    output logic               load_start,
    output logic [2:0]         load_row,
    input  logic               load_done,

    // Groups to the interpolator and the gather unit
    input  logic               issue_room,
    output logic               group_valid,
    output logic [6:0]         group_x,
    output logic [6:0]         group_x_next,
    output logic [11:0]        group_y,
    output logic               group_strip_first,
    output logic               group_frame_first,

    // Pixel stream transfers
    input  logic               pixel_accept,

    // Framing check
    input  logic               frame_mismatch,
    input  logic               vector_mismatch,
    input  logic               frame_first_wrong,
    input  logic               vector_first_wrong,

    // Status source
    output logic               status_busy,
    output logic               status_framing_error,
    output logic [4:0]         status_strip,
    output logic [11:0]        status_line,
    output logic [15:0]        status_frames
);

    localparam int GROUPS = (128 + LANES - 1) / LANES;

    // FRAME CONTROL
    typedef enum logic [1:0] {
        IDLE,
        FETCH,
        RUN
    } frame_state_t;

    frame_state_t state;
    logic         frame_end;
    logic         strip_end;
    logic [4:0]   strip;

    assign fetch = state == FETCH;
    assign running = state == RUN;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            frame_start <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (frame_first_held && vector_first_held)
                        state <= FETCH;
                end
                FETCH: begin
                    if (fetch_done && snapshot_enable && !snapshot_error) begin
                        state <= RUN;
                        frame_start <= 1'b1;
                    end else if (fetch_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (frame_end)
                        state <= IDLE;
                end
            endcase
        end
    end

    // A strip starts with the frame, and the next one once every read of the last has passed edge 0 and
    // the grid band is released
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strip_start <= 1'b0;
            strip <= 5'd0;
            strip_first <= 1'b0;
            strip_last <= 1'b0;
        end else if (state == FETCH && fetch_done && snapshot_enable && !snapshot_error) begin
            strip_start <= 1'b1;
            strip <= 5'd0;
            strip_first <= 1'b1;
            strip_last <= frame_width == 5'd1;
        end else if (strip_end) begin
            strip_start <= 1'b1;
            strip <= strip + 5'd1;
            strip_first <= 1'b0;
            strip_last <= strip + 5'd2 == frame_width;
        end else begin
            strip_start <= 1'b0;
        end
    end

    // GROUP ISSUE
    // A line starts when its source lines y - 16 to y + 17 are filled and its two grid rows are in the row
    // cache. Its groups then issue back to back while the output FIFO has room. line_ready is rebuilt for
    // the new line in the cycle after a line's last group.
    logic [11:0] line;
    logic [4:0]  group;
    logic        issuing;
    logic        line_ready;
    logic        lines_left;
    logic        last_group;
    logic        line_end;
    logic [12:0] source_needed;
    logic        source_ready;
    logic [12:0] row_offset;
    logic [9:0]  row_needed;
    logic [9:0]  loaded_rows;
    logic        rows_ready;

    assign lines_left = line < frame_height;
    assign last_group = group == 5'(GROUPS - 1);
    assign group_valid = running & (issuing | line_ready) & issue_room;
    assign line_end = group_valid & last_group;

    assign source_needed = {1'b0, line} + 13'd18;
    assign source_ready = ({1'b0, lines_filled} >= source_needed) | (lines_filled == frame_height);

    // Bottom grid row of the line, min(((2y - 7) >> 4) + 1, H/8 - 1)
    assign row_offset = {line, 1'b0} + 13'd9;
    assign row_needed = (row_offset[12:4] > grid_rows - 9'd1) ? {1'b0, grid_rows - 9'd1} : {1'b0, row_offset[12:4]};
    assign rows_ready = loaded_rows > row_needed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_ready <= 1'b0;
        end else begin
            line_ready <= running & ~strip_start & ~issuing & ~line_end & lines_left & source_ready & rows_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start) begin
            line <= 12'd0;
            group <= 5'd0;
            issuing <= 1'b0;
        end else if (group_valid) begin
            issuing <= ~last_group;
            group <= last_group ? 5'd0 : group + 5'd1;
            if (last_group)
                line <= line + 12'd1;
        end
    end

    // Next value of group_x, reset and hold included. The interpolator registers its column entries from it.
    always_comb begin
        if (!rst_n || strip_start)
            group_x_next = 7'd0;
        else if (group_valid)
            group_x_next = last_group ? 7'd0 : group_x + 7'(LANES);
        else
            group_x_next = group_x;
    end

    always_ff @(posedge clk) begin
        group_x <= group_x_next;
    end

    assign group_y = line;
    assign group_strip_first = (line == 12'd0) & (group == 5'd0);
    assign group_frame_first = group_strip_first & strip_first;

    // LINE-BUFFER SCHEDULE
    // A group decided in cycle t reads the line buffer in cycle t + READ_LATENCY. Fill beats take the
    // cycles that no read uses, and a line's slot is released READ_LATENCY cycles after its last group.
    logic [READ_LATENCY-1:0] group_history;
    logic [READ_LATENCY-1:0] line_history;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_history <= '0;
            line_history <= '0;
        end else begin
            group_history <= {group_history[READ_LATENCY-2:0], group_valid};
            line_history <= {line_history[READ_LATENCY-2:0], line_end};
        end
    end

    assign read_in_two = group_history[READ_LATENCY-3];

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            lines_done <= 12'd0;
        else if (line_history[READ_LATENCY-1])
            lines_done <= lines_done + 12'd1;
    end

    // GRID ROWS
    // Row j is final once no later block can reach it, j <= 2 B - 3 with B block rows splatted. It is
    // hole-filled once row j + 1 is final, and its band row is freed once it is in the row cache and no
    // longer a hole-fill neighbour.
    logic               all_splatted;
    logic signed [10:0] final_limit;
    logic [9:0]         filled_rows;
    logic               fill_need;
    logic               load_need;
    logic signed [10:0] free_next;
    logic               free_final;
    logic               free_neighbour;
    logic               free_cached;

    assign all_splatted = rows_splatted == block_rows;
    assign final_limit = signed'({2'b00, rows_splatted, 1'b0}) - 11'sd3;

    assign fill_need = (filled_rows < {1'b0, grid_rows}) &
                       (all_splatted | (signed'({1'b0, filled_rows}) + 11'sd1 <= final_limit));

    // Rows 0 and 1 are loaded ahead; a later row only when the line about to start needs it
    assign load_need = (loaded_rows < filled_rows) & ((loaded_rows < 10'd2) | (~issuing & (loaded_rows <= row_needed)));

    assign free_next = free_row + 11'sd1;
    assign free_final = all_splatted | (free_row <= final_limit);
    assign free_neighbour = (free_next < 11'sd0) | (free_next >= signed'({2'b00, grid_rows})) |
                            (free_next < signed'({1'b0, filled_rows}));
    assign free_cached = free_row < signed'({1'b0, loaded_rows});

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            free_row <= -11'sd2;
        else if (free_final && free_neighbour && free_cached && free_row < signed'({2'b00, grid_rows}))
            free_row <= free_next;
    end

    // GRID BAND OWNER
    // One unit at a time owns both grid macros: row-cache loads first, then hole fill, then splat. A unit
    // gives them back only with its pipe empty, so no bypass is needed between units.
    typedef enum logic [1:0] {
        OWNER_NONE,
        OWNER_SPLAT,
        OWNER_FILL,
        OWNER_LOAD
    } owner_t;

    owner_t owner;
    logic   splat_keep;

    assign splat_keep = splat_work & ~load_need & ~fill_need;

    // The splat grant is a register, so that the band comparisons stay out of the splat unit's issue path.
    // It falls a cycle after a load or a fill is needed, and the owner changes once the unit is idle.
    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            splat_grant <= 1'b0;
        else
            splat_grant <= (owner == OWNER_SPLAT) & splat_keep;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start) begin
            owner <= OWNER_NONE;
            fill_start <= 1'b0;
            load_start <= 1'b0;
            filled_rows <= 10'd0;
            loaded_rows <= 10'd0;
        end else begin
            fill_start <= 1'b0;
            load_start <= 1'b0;
            case (owner)
                OWNER_NONE: begin
                    if (load_need) begin
                        owner <= OWNER_LOAD;
                        load_start <= 1'b1;
                    end else if (fill_need) begin
                        owner <= OWNER_FILL;
                        fill_start <= 1'b1;
                    end else if (splat_work) begin
                        owner <= OWNER_SPLAT;
                    end
                end
                OWNER_SPLAT: begin
                    if (!splat_keep && !splat_grant && !splat_busy)
                        owner <= OWNER_NONE;
                end
                OWNER_FILL: begin
                    if (fill_done) begin
                        owner <= OWNER_NONE;
                        filled_rows <= filled_rows + 10'd1;
                    end
                end
                default: begin
                    if (load_done) begin
                        owner <= OWNER_NONE;
                        loaded_rows <= loaded_rows + 10'd1;
                    end
                end
            endcase
        end
    end

    assign fill_row = filled_rows[2:0];
    assign load_row = loaded_rows[2:0];

    // STRIP END
    assign strip_end = running & ~strip_last & ~strip_start & ~lines_left & (lines_done == frame_height) &
                       (owner == OWNER_NONE);

    // PIXEL STREAM POSITION AND STATUS
    // The position of the next pixel beat to leave; the frame ends with the last beat of the last strip.
    // A transfer is counted in the cycle after it, because pix_tready arrives late in the cycle. The status
    // fields and the frame end all lag the port by that one cycle, so a status snapshot stays consistent.
    logic        beat_taken;
    logic [3:0]  out_beat;
    logic [11:0] out_line;
    logic [4:0]  out_strip;
    logic        out_line_end;
    logic        out_strip_end;

    assign out_line_end = out_beat == 4'd15;
    assign out_strip_end = out_line_end & (out_line == frame_height - 12'd1);
    assign frame_end = running & beat_taken & out_strip_end & (out_strip == frame_width - 5'd1);

    always_ff @(posedge clk) begin
        if (!rst_n)
            beat_taken <= 1'b0;
        else
            beat_taken <= pixel_accept;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || frame_start || frame_end) begin
            out_beat <= 4'd0;
            out_line <= 12'd0;
            out_strip <= 5'd0;
        end else if (running && beat_taken) begin
            out_beat <= out_beat + 4'd1;
            if (out_strip_end)
                out_line <= 12'd0;
            else if (out_line_end)
                out_line <= out_line + 12'd1;
            if (out_strip_end)
                out_strip <= out_strip + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            status_frames <= 16'd0;
        else if (frame_end)
            status_frames <= status_frames + 16'd1;
    end

    // The frame-first beats wait at the ports while the frame starts, so the start's clear takes their
    // framing at once. Their own mismatches follow three cycles later.
    always_ff @(posedge clk) begin
        if (!rst_n)
            status_framing_error <= 1'b0;
        else if (frame_mismatch || vector_mismatch)
            status_framing_error <= 1'b1;
        else if (frame_start)
            status_framing_error <= frame_first_wrong | vector_first_wrong;
    end

    assign status_busy = running;
    assign status_strip = out_strip;
    assign status_line = out_line;

endmodule
