// Sweep of the interpolator's column entries and cache reads over every group_x.
`timescale 1ps/1ps

module fxe_vinterp_entry_tb;

    localparam int GRID_ROWS = 100;            // keeps the bottom-row clamp out of the way

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               load_start = 1'b0;
    logic [2:0]         load_row = 3'd0;
    logic               load_done;
    logic [1:0]         read_enable;
    logic [6:0]         read_address;
    logic [63:0]        read_data0 = '0;
    logic [63:0]        read_data1 = '0;
    logic               group_valid = 1'b0;
    logic [6:0]         group_x = 7'd0;
    logic [6:0]         group_x_next = 7'd0;
    logic [11:0]        group_y = 12'd0;
    int                 errors = 0;
    int                 groups = 0;

    always #444 clk = ~clk;

    initial begin
        #20_000_000;
        $error("FAIL watchdog");
        $finish;
    end

    fxe_vinterp u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .grid_rows         (9'(GRID_ROWS)),
        .strip_first       (1'b0),
        .strip_last        (1'b0),
        .load_start        (load_start),
        .load_row          (load_row),
        .load_done         (load_done),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_data0        (read_data0),
        .read_data1        (read_data1),
        .busy              (),
        .group_valid       (group_valid),
        .group_x           (group_x),
        .group_x_next      (group_x_next),
        .group_y           (group_y),
        .group_strip_first (1'b0),
        .group_frame_first (1'b0),
        .issue_valid       (),
        .issue_x           (),
        .issue_y           (),
        .issue_vx          (),
        .issue_vy          (),
        .issue_strip_first (),
        .issue_frame_first ()
    );

    // GRID MACROS
    // Each word tells its macro and entry, so a read shows which entry it came from. Slot 0 only, and
    // entry e is strip column e + 1.
    function automatic logic signed [9:0] cell_x(input int macro, input int entry);
        return 10'(100 + 32 * macro + entry);
    endfunction

    function automatic logic signed [9:0] cell_y(input int macro, input int entry);
        return 10'(-(100 + 32 * macro + entry));
    endfunction

    always @(posedge clk) begin
        if (read_enable[0])
            read_data0 <= {38'd0, cell_y(0, int'(read_address) - 1), 6'd0, cell_x(0, int'(read_address) - 1)};
        if (read_enable[1])
            read_data1 <= {38'd0, cell_y(1, int'(read_address) - 1), 6'd0, cell_x(1, int'(read_address) - 1)};
    end

    // MODEL
    // Left cell i0 = (2x - 7) >> 4, cache entry i0 + 1 + c, clamped to entries 0 to 17
    function automatic int entry_of(input int x, input int c);
        int entry;
        entry = ((2 * x - 7) >>> 4) + 1 + c;
        return entry > 17 ? 17 : (entry < 0 ? 0 : entry);
    endfunction

    function automatic int cell_row_of(input int y);
        return (2 * y - 7) >>> 4;
    endfunction

    // CHECK OF ONE GROUP
    // Runs after the edge that registered the group's cache reads
    task automatic check(input int x, input int y);
        int top;
        int bottom;
        top = cell_row_of(y) < 0 ? 0 : cell_row_of(y) & 1;
        bottom = y >= 8 * (GRID_ROWS - 1) + 4 ? cell_row_of(y) & 1 : ~cell_row_of(y) & 1;
        groups++;
        for (int c = 0; c < 3; c++) begin
            int entry;
            entry = entry_of(x, c);
            if (u_dut.select_top_x[c] !== cell_x(top, entry) || u_dut.select_top_y[c] !== cell_y(top, entry) ||
                u_dut.select_bottom_x[c] !== cell_x(bottom, entry) ||
                u_dut.select_bottom_y[c] !== cell_y(bottom, entry)) begin
                errors++;
                $display("MISS x %0d y %0d column %0d: entry %0d expected, read top %0d %0d bottom %0d %0d", x, y, c,
                         entry, u_dut.select_top_x[c], u_dut.select_top_y[c], u_dut.select_bottom_x[c],
                         u_dut.select_bottom_y[c]);
            end
        end
    endtask

    // SWEEP
    // The sequencer's timing: group_x_next is set in a cycle, group_x takes it at the edge, and the group is
    // judged in the next cycle with group_x_next already on the following x. A stall holds group_x.
    always @(posedge clk) begin
        group_x <= group_x_next;
    end

    task automatic sweep(input int xs[$], input int y);
        int k;
        int judged;
        group_y = 12'(y);
        group_valid = 1'b0;
        group_x_next = 7'(xs[0]);
        repeat (2) @(negedge clk);
        k = 0;
        forever begin
            if (group_valid)
                check(judged, y);
            if (k == xs.size()) begin
                group_valid = 1'b0;
                break;
            end
            if ($urandom_range(3) == 0) begin
                group_valid = 1'b0;
                group_x_next = group_x;
            end else begin
                judged = xs[k];
                group_valid = 1'b1;
                group_x_next = 7'(k + 1 < xs.size() ? xs[k + 1] : xs[k]);
                k++;
            end
            @(negedge clk);
        end
    endtask

    initial begin
        int ascending[$];
        int descending[$];
        int shuffled[$];
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Row cache, one row of each parity
        for (int macro = 0; macro < 2; macro++) begin
            load_start = 1'b1;
            load_row = 3'(macro);
            @(negedge clk);
            load_start = 1'b0;
            wait (load_done);
            @(negedge clk);
        end

        for (int x = 0; x < 128; x++) begin
            ascending.push_back(x);
            descending.push_front(x);
        end
        shuffled = ascending;
        shuffled.shuffle();

        // Rows: top clamped at y = 0, then both parities
        for (int row = 0; row < 3; row++) begin
            sweep(ascending, 8 * row);
            sweep(descending, 8 * row);
            sweep(shuffled, 8 * row);
        end

        if (errors == 0 && groups == 9 * 128)
            $display("PASS %0d groups, every group_x in three orders and three rows", groups);
        else
            $error("FAIL %0d misses in %0d groups", errors, groups);
        $finish;
    end

endmodule
