// Vector interpolator: row cache of two grid rows and LANES bilinear vectors a cycle.
module fxe_vinterp #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // Strip geometry
    input  logic [8:0]            grid_rows,
    input  logic                  strip_first,
    input  logic                  strip_last,

    // Row-cache load
    input  logic                  load_start,
    input  logic [2:0]            load_row,
    output logic                  load_done,
    output logic [1:0]            read_enable,
    output logic [6:0]            read_address,
    input  logic [63:0]           read_data0,
    input  logic [63:0]           read_data1,
    output logic                  busy,

    // Group from the sequencer
    input  logic                  group_valid,
    input  logic [6:0]            group_x,
    input  logic [6:0]            group_x_next,
    input  logic [11:0]           group_y,
    input  logic                  group_strip_first,
    input  logic                  group_frame_first,

    // Issue to the gather unit
    output logic                  issue_valid,
    output logic [6:0]            issue_x,
    output logic [11:0]           issue_y,
    output logic [LANES-1:0][9:0] issue_vx,
    output logic [LANES-1:0][9:0] issue_vy,
    output logic                  issue_strip_first,
    output logic                  issue_frame_first
);

    // ROW CACHE
    // One row of each parity, strip columns 1 to 18 as entries 0 to 17. The frame's edge columns are
    // repeated into entries 0 and 17 when loading, so the lanes never clamp a cell index.
    logic signed [9:0] cache_x [2][18];
    logic signed [9:0] cache_y [2][18];

    logic       loading;
    logic [4:0] load_index;
    logic       load_macro;
    logic [1:0] load_slot;
    logic [4:0] load_column;
    logic       load_last;

    assign load_last = load_index == 5'd17;

    always_comb begin
        if (strip_first && load_index == 5'd0)
            load_column = 5'd2;
        else if (strip_last && load_last)
            load_column = 5'd17;
        else
            load_column = load_index + 5'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
            load_index <= 5'd0;
        end else if (load_start) begin
            loading <= 1'b1;
            load_index <= 5'd0;
        end else if (loading) begin
            loading <= ~load_last;
            load_index <= load_index + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (load_start) begin
            load_macro <= load_row[0];
            load_slot <= load_row[2:1];
        end
    end

    // Reads, with the entry index carried to the returning data
    logic       returning;
    logic [4:0] read_index;
    logic [4:0] return_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_enable <= 2'b00;
            returning <= 1'b0;
            load_done <= 1'b0;
        end else begin
            read_enable[0] <= loading & ~load_macro;
            read_enable[1] <= loading & load_macro;
            returning <= read_enable != 2'b00;
            load_done <= returning & (return_index == 5'd17);
        end
    end

    always_ff @(posedge clk) begin
        read_address <= 7'(load_slot) * 7'd20 + 7'(load_column);
        read_index <= load_index;
        return_index <= read_index;
    end

    logic [63:0] load_word;

    assign load_word = load_macro ? read_data1 : read_data0;

    always_ff @(posedge clk) begin
        if (returning) begin
            cache_x[load_macro][return_index] <= load_word[9:0];
            cache_y[load_macro][return_index] <= load_word[25:16];
        end
    end

    // STAGE 0, CELL SELECTION
    // Cell centres lie at 8 i + 3.5, so a pixel's left cell is i0 = (2x - 7) >> 4 with weight (2x - 7) mod 16.
    // A group spans at most one cell boundary, so three columns from each row serve all its lanes.
    logic signed [13:0] bottom_limit;
    logic signed [13:0] offset_y;
    logic signed [9:0]  cell_row;
    logic               top_macro;
    logic               bottom_macro;
    logic signed [9:0]  offset_x;

    // The bottom row clamps from the last grid row on, that is from y = 8 (rows - 1) + 4. The limit is static
    // for a frame, so it is registered off the configuration snapshot and compared with y directly.
    always_ff @(posedge clk) begin
        bottom_limit <= signed'({2'b00, grid_rows, 3'b000}) - 14'sd4;
    end

    assign offset_y = signed'({1'b0, group_y, 1'b0}) - 14'sd7;
    assign cell_row = 10'(offset_y >>> 4);

    // Row selects are registered from group_y, so that the cache reads see a register on their select. group_y
    // changes only at a line end, and the sequencer issues no group in the cycle after, so the first group of
    // the next line already finds its rows here.
    logic [11:0] row_y;

    always_ff @(posedge clk) begin
        row_y <= group_y;
        top_macro <= (cell_row < 10'sd0) ? 1'b0 : cell_row[0];
        bottom_macro <= (signed'({2'b00, group_y}) >= bottom_limit) ? cell_row[0] : ~cell_row[0];
    end

    always_ff @(posedge clk) begin
        if (rst_n)
            assert (!(group_valid && group_y != row_y)) else $error("group in the cycle after a line change");
    end

    assign offset_x = signed'({2'b00, group_x, 1'b0}) - 10'sd7;

    // Cache entry of column c for a group at x, one-hot
    function automatic logic [17:0] column_entry(input logic [6:0] x, input int c);
        logic signed [9:0] offset;
        logic [4:0]        entry;
        offset = signed'({2'b00, x, 1'b0}) - 10'sd7;
        entry = 5'(offset >>> 4) + 5'd1 + 5'(c);
        column_entry = 18'd1 << ((entry > 5'd17) ? 5'd17 : entry);
    endfunction

    // Column entries are registered from group_x_next, the value that group_x takes at this edge, so that the
    // cache reads see a register on their select. The select is one-hot, which makes each read an AND-OR.
    logic [2:0][17:0] entry_select;

    always_ff @(posedge clk) begin
        for (int c = 0; c < 3; c++)
            entry_select[c] <= column_entry(group_x_next, c);
    end

    always_ff @(posedge clk) begin
        if (rst_n)
            for (int c = 0; c < 3; c++)
                assert (!(group_valid && entry_select[c] != column_entry(group_x, c)))
                    else $error("column entry differs from group_x");
    end

    // Cache reads
    logic signed [9:0] read_top_x [3];
    logic signed [9:0] read_top_y [3];
    logic signed [9:0] read_bottom_x [3];
    logic signed [9:0] read_bottom_y [3];

    always_comb begin
        logic [17:0] select;
        logic [9:0]  mask;
        for (int c = 0; c < 3; c++) begin
            select = entry_select[c];
            read_top_x[c] = '0;
            read_top_y[c] = '0;
            read_bottom_x[c] = '0;
            read_bottom_y[c] = '0;
            for (int e = 0; e < 18; e++) begin
                mask = {10{select[e]}};
                read_top_x[c] = read_top_x[c] | (cache_x[top_macro][e] & mask);
                read_top_y[c] = read_top_y[c] | (cache_y[top_macro][e] & mask);
                read_bottom_x[c] = read_bottom_x[c] | (cache_x[bottom_macro][e] & mask);
                read_bottom_y[c] = read_bottom_y[c] | (cache_y[bottom_macro][e] & mask);
            end
        end
    end

    logic                  select_valid;
    logic [6:0]            select_x;
    logic [11:0]           select_y;
    logic                  select_strip_first;
    logic                  select_frame_first;
    logic [3:0]            select_weight_y;
    logic signed [9:0]     select_top_x [3];
    logic signed [9:0]     select_top_y [3];
    logic signed [9:0]     select_bottom_x [3];
    logic signed [9:0]     select_bottom_y [3];
    logic [LANES-1:0]      select_step;
    logic [LANES-1:0][3:0] select_weight_x;

    always_ff @(posedge clk) begin
        if (!rst_n)
            select_valid <= 1'b0;
        else
            select_valid <= group_valid;
    end

    always_ff @(posedge clk) begin
        select_x <= group_x;
        select_y <= group_y;
        select_strip_first <= group_strip_first;
        select_frame_first <= group_frame_first;
        select_weight_y <= offset_y[3:0];
        for (int c = 0; c < 3; c++) begin
            select_top_x[c] <= read_top_x[c];
            select_top_y[c] <= read_top_y[c];
            select_bottom_x[c] <= read_bottom_x[c];
            select_bottom_y[c] <= read_bottom_y[c];
        end
        for (int k = 0; k < LANES; k++) begin
            select_step[k] <= 6'((offset_x + 10'(2 * k)) >>> 4) != 6'(offset_x >>> 4);
            select_weight_x[k] <= 4'(offset_x + 10'(2 * k));
        end
    end

    // STAGE 1, VERTICAL BLEND OF THE THREE COLUMNS
    // The blend is separable and wy is the group's, so each column is blended once for all lanes:
    // V = (16 - wy) top + wy bottom. Weights are odd, so 16 - w fits four bits as 0 - w.
    function automatic logic signed [13:0] blend(input logic signed [9:0] top, input logic signed [9:0] bottom,
                                                 input logic [3:0] weight);
        logic signed [4:0] weight_bottom;
        logic signed [4:0] weight_top;
        weight_bottom = signed'({1'b0, weight});
        weight_top = signed'({1'b0, 4'd0 - weight});
        blend = top * weight_top + bottom * weight_bottom;
    endfunction

    logic                  column_valid;
    logic [6:0]            column_x;
    logic [11:0]           column_y;
    logic                  column_strip_first;
    logic                  column_frame_first;
    logic [LANES-1:0]      column_step;
    logic [LANES-1:0][3:0] column_weight_x;
    logic signed [13:0]    column_blend_x [3];
    logic signed [13:0]    column_blend_y [3];

    always_ff @(posedge clk) begin
        if (!rst_n)
            column_valid <= 1'b0;
        else
            column_valid <= select_valid;
    end

    always_ff @(posedge clk) begin
        column_x <= select_x;
        column_y <= select_y;
        column_strip_first <= select_strip_first;
        column_frame_first <= select_frame_first;
        column_step <= select_step;
        column_weight_x <= select_weight_x;
        for (int c = 0; c < 3; c++) begin
            column_blend_x[c] <= blend(select_top_x[c], select_bottom_x[c], select_weight_y);
            column_blend_y[c] <= blend(select_top_y[c], select_bottom_y[c], select_weight_y);
        end
    end

    // STAGE 2, COLUMN DIFFERENCES
    // Each lane blends a pair of neighbouring columns, left column 0 or 1. The pair is chosen here, because
    // each lane's choice drives 58 multiplexers and would otherwise sit in front of the stage-3 products.
    logic                  pair_valid;
    logic [6:0]            pair_x;
    logic [11:0]           pair_y;
    logic                  pair_strip_first;
    logic                  pair_frame_first;
    logic [LANES-1:0][3:0] pair_weight_x;
    logic signed [14:0]    column_slope_x [2];
    logic signed [14:0]    column_slope_y [2];
    logic [LANES-1:0][13:0] pair_left_x;
    logic [LANES-1:0][13:0] pair_left_y;
    logic [LANES-1:0][14:0] pair_slope_x;
    logic [LANES-1:0][14:0] pair_slope_y;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            column_slope_x[c] = 15'(column_blend_x[c + 1]) - 15'(column_blend_x[c]);
            column_slope_y[c] = 15'(column_blend_y[c + 1]) - 15'(column_blend_y[c]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= column_valid;
    end

    always_ff @(posedge clk) begin
        pair_x <= column_x;
        pair_y <= column_y;
        pair_strip_first <= column_strip_first;
        pair_frame_first <= column_frame_first;
        pair_weight_x <= column_weight_x;
        for (int k = 0; k < LANES; k++) begin
            pair_left_x[k] <= column_blend_x[2'(column_step[k])];
            pair_left_y[k] <= column_blend_y[2'(column_step[k])];
            pair_slope_x[k] <= column_slope_x[column_step[k]];
            pair_slope_y[k] <= column_slope_y[column_step[k]];
        end
    end

    // STAGE 3, HORIZONTAL BLEND PER LANE AND ROUNDING
    // v = ((16 - wx) V_left + wx V_right + 128) >> 8 = (16 V_left + wx (V_right - V_left) + 128) >> 8,
    // within -256 .. 256
    function automatic logic [9:0] horizontal(input logic signed [13:0] left, input logic signed [14:0] slope,
                                              input logic [3:0] weight);
        logic signed [18:0] sum;
        sum = 19'(left) * 19'sd16 + 19'(slope) * signed'({15'd0, weight}) + 19'sd128;
        horizontal = 10'(sum >>> 8);
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n)
            issue_valid <= 1'b0;
        else
            issue_valid <= pair_valid;
    end

    always_ff @(posedge clk) begin
        issue_x <= pair_x;
        issue_y <= pair_y;
        issue_strip_first <= pair_strip_first;
        issue_frame_first <= pair_frame_first;
        for (int k = 0; k < LANES; k++) begin
            issue_vx[k] <= horizontal(pair_left_x[k], pair_slope_x[k], pair_weight_x[k]);
            issue_vy[k] <= horizontal(pair_left_y[k], pair_slope_y[k], pair_weight_x[k]);
        end
    end

    assign busy = loading | (read_enable != 2'b00) | returning | load_done | select_valid | column_valid | pair_valid |
                  issue_valid;

endmodule
