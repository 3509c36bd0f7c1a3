// Splat unit: covered grid cells, depth test with bypass, band-row clear.
module fxe_splat (
    input  logic               clk,
    input  logic               rst_n,

    // Strip and band control
    input  logic               strip_start,
    input  logic [8:0]         grid_rows,
    input  logic signed [10:0] free_row,
    input  logic               grant,
    output logic               work,
    output logic               busy,
    output logic [7:0]         rows_splatted,

    // Blocks from the vector input
    input  logic               block_valid,
    input  logic [9:0]         block_dx,
    input  logic [9:0]         block_dy,
    input  logic [15:0]        block_depth,
    input  logic [3:0]         block_column,
    input  logic [7:0]         block_row,
    input  logic               block_skip,
    input  logic               block_row_last,
    output logic               block_pop,

    // Grid band ports, index = macro (grid-row parity)
    output logic [1:0]         read_enable,
    output logic [6:0]         read_address,
    input  logic [63:0]        read_data0,
    input  logic [63:0]        read_data1,
    output logic [1:0]         write_enable,
    output logic [6:0]         write_address,
    output logic [63:0]        write_data
);

    // BAND-ROW CLEAR
    // Rows are cleared in pairs (even, odd) at the same address of both macros. Pair alloc_row may be
    // cleared once row alloc_row - 7 is free, so that no more than 8 band rows are ever live.
    logic       clearing;
    logic [4:0] clear_column;
    logic       clear_possible;
    logic       clear_wanted;
    logic       clear_step;
    logic       clear_end;
    logic       pipe_empty;
    logic signed [10:0] alloc_row;

    assign clear_possible = (alloc_row <= signed'({2'b00, grid_rows})) & (alloc_row + 11'sd1 < free_row + 11'sd8);
    assign clear_wanted = clearing | clear_possible;
    assign clear_step = grant & (clearing | (clear_possible & pipe_empty));
    assign clear_end = clear_step & (clear_column == 5'd19);

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start) begin
            clearing <= 1'b0;
            clear_column <= 5'd0;
            alloc_row <= -11'sd2;
        end else if (clear_step) begin
            clearing <= ~clear_end;
            clear_column <= clear_end ? 5'd0 : clear_column + 5'd1;
            if (clear_end)
                alloc_row <= alloc_row + 11'sd2;
        end
    end

    // CURRENT BLOCK
    // The block covers columns floor(X0/128) to floor((X0+255)/128) of the band, with X0 = 256 (n - 1) + dx in
    // band coordinates, and rows 2 by + floor(dy/128) to 2 by + floor((dy+255)/128). Columns outside the
    // band's 20 are dropped.
    logic signed [9:0]  head_dx;
    logic signed [9:0]  head_dy;
    logic signed [10:0] head_dx_end;
    logic signed [10:0] head_dy_end;
    logic signed [6:0]  head_column_low;
    logic signed [6:0]  head_column_high;
    logic [4:0]         head_column_first;
    logic [4:0]         head_column_last;
    logic               head_empty;
    logic signed [10:0] head_row_base;

    assign head_dx = signed'(block_dx);
    assign head_dy = signed'(block_dy);
    assign head_dx_end = 11'(head_dx) + 11'sd255;
    assign head_dy_end = 11'(head_dy) + 11'sd255;
    assign head_column_low = signed'({2'b00, block_column, 1'b0}) - 7'sd2 + 7'(head_dx >>> 7);
    assign head_column_high = signed'({2'b00, block_column, 1'b0}) - 7'sd2 + 7'(head_dx_end >>> 7);
    assign head_column_first = (head_column_low < 7'sd0) ? 5'd0 : head_column_low[4:0];
    assign head_column_last = (head_column_high > 7'sd19) ? 5'd19 : head_column_high[4:0];
    assign head_empty = block_skip | (head_column_high < 7'sd0) | (head_column_low > 7'sd19);
    assign head_row_base = signed'({2'b00, block_row, 1'b0});

    logic               block_loaded;
    logic               block_empty;
    logic               block_last_in_row;
    logic signed [10:0] row_last;
    logic signed [10:0] row_reach;
    logic [4:0]         column_first;
    logic [4:0]         column_last;
    logic signed [9:0]  value_x;
    logic signed [9:0]  value_y;
    logic [15:0]        value_depth;
    logic signed [10:0] row;
    logic [4:0]         column;
    logic               block_ready;
    logic               cell_step;
    logic               block_end;
    logic               last_cell;

    // A block starts once every row that its block row can reach, 2 by - 2 to 2 by + 3, is cleared, not
    // only the rows that it covers. A row next to a final row is then always cleared before it is read as
    // a hole-fill neighbour, even when no block lands on it.
    assign block_ready = block_loaded & (row_reach < alloc_row);
    assign cell_step = grant & ~clear_wanted & block_ready;
    assign last_cell = (row == row_last) & (column == column_last);
    assign block_end = cell_step & (block_empty | last_cell);
    assign block_pop = grant & block_valid & (~block_loaded | block_end);

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            block_loaded <= 1'b0;
        else if (block_pop)
            block_loaded <= 1'b1;
        else if (block_end)
            block_loaded <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (block_pop) begin
            block_empty <= head_empty;
            block_last_in_row <= block_row_last;
            row_last <= head_row_base + 11'(head_dy_end >>> 7);
            row_reach <= (head_row_base + 11'sd3 > signed'({2'b00, grid_rows}) + 11'sd1) ?
                         signed'({2'b00, grid_rows}) + 11'sd1 : head_row_base + 11'sd3;
            column_first <= head_column_first;
            column_last <= head_column_last;
            value_x <= -head_dx;
            value_y <= -head_dy;
            value_depth <= block_depth;
            row <= head_row_base + 11'(head_dy >>> 7);
            column <= head_column_first;
        end else if (cell_step) begin
            if (column == column_last) begin
                row <= row + 11'sd1;
                column <= column_first;
            end else begin
                column <= column + 5'd1;
            end
        end
    end

    // Band address ((row / 2) mod 4) * 20 + column
    function automatic logic [6:0] band_address(input logic [1:0] slot, input logic [4:0] band_column);
        band_address = 7'(slot) * 7'd20 + 7'(band_column);
    endfunction

    // READ STAGE
    logic               read_valid;
    logic               read_macro;
    logic [15:0]        read_depth;
    logic signed [9:0]  read_x;
    logic signed [9:0]  read_y;
    logic               read_row_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_enable <= 2'b00;
            read_row_done <= 1'b0;
        end else begin
            read_valid <= cell_step & ~block_empty;
            read_enable[0] <= cell_step & ~block_empty & ~row[0];
            read_enable[1] <= cell_step & ~block_empty & row[0];
            read_row_done <= block_end & block_last_in_row;
        end
    end

    always_ff @(posedge clk) begin
        read_macro <= row[0];
        read_address <= band_address(row[2:1], column);
        read_depth <= value_depth;
        read_x <= value_x;
        read_y <= value_y;
    end

    // COMPARE STAGE
    // The register file returns the old word for a read in the cycle of a write to it, so a cell read
    // before the last two splat writes reached the array compares against those writes instead. The
    // address matches are found a cycle early, against the cells that will then be in the write stage
    // (hit_near) and one stage behind it (hit_far).
    logic               compare_valid;
    logic               compare_macro;
    logic [6:0]         compare_address;
    logic [15:0]        compare_depth;
    logic signed [9:0]  compare_x;
    logic signed [9:0]  compare_y;
    logic               compare_row_done;
    logic               compare_hit_near;
    logic               compare_hit_far;
    logic               written;
    logic [15:0]        written_depth;
    logic               written_macro;
    logic [15:0]        previous_depth;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            compare_row_done <= 1'b0;
        end else begin
            compare_valid <= read_valid;
            compare_row_done <= read_row_done;
        end
    end

    always_ff @(posedge clk) begin
        compare_macro <= read_macro;
        compare_address <= read_address;
        compare_depth <= read_depth;
        compare_x <= read_x;
        compare_y <= read_y;
        compare_hit_near <= compare_valid & (compare_macro == read_macro) & (compare_address == read_address);
        compare_hit_far <= written & (written_macro == read_macro) & (write_address == read_address);
    end

    logic [63:0] stored_word;
    logic        use_near;
    logic        use_far;
    logic        old_splatted;
    logic [15:0] old_depth;
    logic        nearer;

    assign stored_word = compare_macro ? read_data1 : read_data0;
    assign use_near = compare_hit_near & written;
    assign use_far = compare_hit_far;
    assign old_splatted = use_near | use_far | stored_word[48];
    assign old_depth = use_near ? written_depth : use_far ? previous_depth : stored_word[47:32];
    assign nearer = ~old_splatted | (compare_depth > old_depth);

    // WRITE STAGE
    // Splat writes and clear writes never meet: a clear starts only with the pipe empty
    logic write_cell;

    assign write_cell = compare_valid & nearer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 2'b00;
            written <= 1'b0;
        end else begin
            write_enable[0] <= (write_cell & ~compare_macro) | clear_step;
            write_enable[1] <= (write_cell & compare_macro) | clear_step;
            written <= write_cell;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_step) begin
            write_address <= band_address(alloc_row[2:1], clear_column);
            write_data <= 64'd0;
        end else begin
            write_address <= compare_address;
            write_data <= {14'd0, 1'b0, 1'b1, compare_depth, {6{compare_y[9]}}, compare_y, {6{compare_x[9]}}, compare_x};
        end
        written_depth <= compare_depth;
        written_macro <= compare_macro;
        previous_depth <= written_depth;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            rows_splatted <= 8'd0;
        else if (compare_row_done)
            rows_splatted <= rows_splatted + 8'd1;
    end

    // STATUS
    assign pipe_empty = ~read_valid & ~compare_valid;
    assign work = clear_possible | clearing | block_ready | (~block_loaded & block_valid);
    assign busy = read_valid | compare_valid | read_row_done | compare_row_done | (|write_enable);

    // CHECKS
    // A cell splatted again before its last write reached the array must compare against that write
    logic       check_written;
    logic       check_macro;
    logic [6:0] check_address;
    logic       check_near;
    logic       check_far;

    always_ff @(posedge clk) begin
        check_written <= written;
        check_macro <= written_macro;
        check_address <= write_address;
    end

    assign check_near = written & (written_macro == compare_macro) & (write_address == compare_address);
    assign check_far = check_written & (check_macro == compare_macro) & (check_address == compare_address);

    always_ff @(posedge clk) begin
        if (rst_n && compare_valid && check_near)
            assert (old_splatted && old_depth == written_depth) else $error("splat bypass missed the last write");
        if (rst_n && compare_valid && check_far && !check_near)
            assert (old_splatted && old_depth == previous_depth) else $error("splat bypass missed the write before");
    end

endmodule
