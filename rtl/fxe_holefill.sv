// Hole filler: gives each empty in-frame cell of a final grid row its nearest splatted neighbour's vector.
module fxe_holefill (
    input  logic               clk,
    input  logic               rst_n,

    // Task
    input  logic               start,
    input  logic [2:0]         row,
    input  logic               strip_first,
    input  logic               strip_last,
    output logic               busy,
    output logic               done,

    // Grid band ports, index = macro (grid-row parity)
    output logic [1:0]         read_enable,
    output logic [6:0]         read_address0,
    output logic [6:0]         read_address1,
    input  logic [63:0]        read_data0,
    input  logic [63:0]        read_data1,
    output logic [1:0]         write_enable,
    output logic [6:0]         write_address,
    output logic [63:0]        write_data
);

    // Cell as the filler keeps it: splatted 36, depth 35:20, vy 19:10, vx 9:0
    typedef logic [36:0] cell_t;

    function automatic cell_t unpack_cell(input logic [63:0] word);
        unpack_cell = {word[48], word[47:32], word[25:16], word[9:0]};
    endfunction

    // Nearest of two neighbours, the first one on equal depth
    function automatic cell_t nearest(input cell_t first, input cell_t second);
        if (first[36] && (!second[36] || first[35:20] <= second[35:20]))
            nearest = first;
        else
            nearest = second;
    endfunction

    function automatic logic [6:0] band_address(input logic [1:0] slot, input logic [4:0] band_column);
        band_address = 7'(slot) * 7'd20 + 7'(band_column);
    endfunction

    // TASK STATE
    // Band columns 1 to 18 are filled where they lie in the frame, so columns 0 to 19 are read. Each column
    // takes two cycles: the rows above and below share a macro.
    logic       active;
    logic       reading;
    logic       phase;
    logic [4:0] read_column;
    logic [4:0] read_last;
    logic [4:0] fill_first;
    logic [4:0] fill_last;
    logic       centre_macro;
    logic [1:0] slot_above;
    logic [1:0] slot_centre;
    logic [1:0] slot_below;
    logic       read_end;
    logic       finish;
    assign read_end = reading & phase & (read_column == read_last);

    always_ff @(posedge clk) begin
        if (start) begin
            centre_macro <= row[0];
            slot_above <= row[0] ? row[2:1] : row[2:1] - 2'd1;
            slot_centre <= row[2:1];
            slot_below <= row[0] ? row[2:1] + 2'd1 : row[2:1];
            fill_first <= strip_first ? 5'd2 : 5'd1;
            fill_last <= strip_last ? 5'd17 : 5'd18;
            read_last <= strip_last ? 5'd18 : 5'd19;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            reading <= 1'b0;
            phase <= 1'b0;
            read_column <= 5'd0;
        end else if (start) begin
            active <= 1'b1;
            reading <= 1'b1;
            phase <= 1'b0;
            read_column <= strip_first ? 5'd1 : 5'd0;
        end else begin
            if (finish)
                active <= 1'b0;
            if (read_end)
                reading <= 1'b0;
            if (reading)
                phase <= ~phase;
            if (reading && phase)
                read_column <= read_column + 5'd1;
        end
    end

    // READS
    // Phase 0 reads the row above and the centre row, phase 1 the row below
    logic read_phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_enable <= 2'b00;
        end else begin
            read_enable[centre_macro] <= reading & ~phase;
            read_enable[~centre_macro] <= reading;
        end
    end

    always_ff @(posedge clk) begin
        read_phase <= phase;
        if (centre_macro) begin
            read_address1 <= band_address(slot_centre, read_column);
            read_address0 <= band_address(phase ? slot_below : slot_above, read_column);
        end else begin
            read_address0 <= band_address(slot_centre, read_column);
            read_address1 <= band_address(phase ? slot_below : slot_above, read_column);
        end
    end

    // WINDOW OF THREE COLUMNS
    // Data comes back one cycle after the read registers. A column is complete with the row below, and the
    // window then holds the newest column and the two before it, around the centre column.
    logic [63:0] centre_word;
    logic [63:0] side_word;
    cell_t       new_above;
    cell_t       new_centre;
    cell_t       window_above [3];
    cell_t       window_centre [3];
    cell_t       window_below [3];
    logic [4:0]  newest_column;
    logic [4:0]  centre_column;
    logic [1:0]  window_count;
    logic        window_new;

    assign centre_word = centre_macro ? read_data1 : read_data0;
    assign side_word = centre_macro ? read_data0 : read_data1;

    logic data_centre;

    always_ff @(posedge clk) begin
        if (!rst_n)
            data_centre <= 1'b0;
        else
            data_centre <= (read_enable != 2'b00) & ~read_phase;
    end

    always_ff @(posedge clk) begin
        if (data_centre) begin
            new_above <= unpack_cell(side_word);
            new_centre <= unpack_cell(centre_word);
        end
    end

    logic column_complete;

    always_ff @(posedge clk) begin
        if (!rst_n)
            column_complete <= 1'b0;
        else
            column_complete <= (read_enable != 2'b00) & read_phase;
    end

    always_ff @(posedge clk) begin
        if (column_complete) begin
            for (int k = 0; k < 2; k++) begin
                window_above[k] <= window_above[k + 1];
                window_centre[k] <= window_centre[k + 1];
                window_below[k] <= window_below[k + 1];
            end
            window_above[2] <= new_above;
            window_centre[2] <= new_centre;
            window_below[2] <= unpack_cell(side_word);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            window_count <= 2'd0;
            newest_column <= 5'd0;
            window_new <= 1'b0;
        end else begin
            window_new <= column_complete;
            if (column_complete) begin
                window_count <= (window_count == 2'd3) ? 2'd3 : window_count + 2'd1;
                newest_column <= (window_count == 2'd0) ? (strip_first ? 5'd1 : 5'd0) : newest_column + 5'd1;
            end
        end
    end

    // NEAREST NEIGHBOUR, THREE STAGES
    // Neighbours in raster order: above k-1, k, k+1, centre k-1, k+1, below k-1, k, k+1. Each stage keeps
    // the earlier candidate on equal depth, so the first in raster order wins.
    logic        centre_in_frame;
    logic        pick1_valid;
    cell_t       pick1 [4];
    logic        pick1_splatted;
    logic [6:0]  pick1_address;
    logic        pick2_valid;
    cell_t       pick2 [2];
    logic        pick2_splatted;
    logic [6:0]  pick2_address;
    cell_t       winner;

    assign centre_column = newest_column - 5'd1;
    assign centre_in_frame = window_new & (window_count == 2'd3) & (centre_column >= fill_first) &
                             (centre_column <= fill_last);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick1_valid <= 1'b0;
            pick2_valid <= 1'b0;
        end else begin
            pick1_valid <= centre_in_frame;
            pick2_valid <= pick1_valid;
        end
    end

    always_ff @(posedge clk) begin
        pick1[0] <= nearest(window_above[0], window_above[1]);
        pick1[1] <= nearest(window_above[2], window_centre[0]);
        pick1[2] <= nearest(window_centre[2], window_below[0]);
        pick1[3] <= nearest(window_below[1], window_below[2]);
        pick1_splatted <= window_centre[1][36];
        pick1_address <= band_address(slot_centre, centre_column);
        pick2[0] <= nearest(pick1[0], pick1[1]);
        pick2[1] <= nearest(pick1[2], pick1[3]);
        pick2_splatted <= pick1_splatted;
        pick2_address <= pick1_address;
    end

    assign winner = nearest(pick2[0], pick2[1]);

    // WRITE
    // A hole-filled cell is marked in bit 49 and keeps bit 48 low, so it never counts as a neighbour
    logic [9:0] fill_x;
    logic [9:0] fill_y;

    assign fill_x = winner[36] ? winner[9:0] : 10'd0;
    assign fill_y = winner[36] ? winner[19:10] : 10'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 2'b00;
        end else begin
            write_enable[centre_macro] <= pick2_valid & ~pick2_splatted;
            write_enable[~centre_macro] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= pick2_address;
        write_data <= {14'd0, 1'b1, 1'b0, 16'd0, {6{fill_y[9]}}, fill_y, {6{fill_x[9]}}, fill_x};
    end

    // COMPLETION
    // The task ends when the last column has left the window and its write has been issued
    logic draining;

    assign draining = data_centre | column_complete | window_new | pick1_valid | pick2_valid | (write_enable != 2'b00);
    assign finish = active & ~reading & ~draining & (read_enable == 2'b00);
    assign busy = active | done;

    always_ff @(posedge clk) begin
        if (!rst_n)
            done <= 1'b0;
        else
            done <= finish;
    end

endmodule
