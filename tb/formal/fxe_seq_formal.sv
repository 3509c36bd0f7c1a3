// Formal harness of the sequencer's group issue around a change of group_y.
module fxe_seq_formal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fetch_done,
    input  logic        snapshot_enable,
    input  logic        snapshot_error,
    input  logic [4:0]  frame_width,
    input  logic [11:0] frame_height,
    input  logic [8:0]  grid_rows,
    input  logic [7:0]  block_rows,
    input  logic        frame_first_held,
    input  logic        vector_first_held,
    input  logic [11:0] lines_filled,
    input  logic        splat_work,
    input  logic        splat_busy,
    input  logic [7:0]  rows_splatted,
    input  logic        fill_done,
    input  logic        load_done,
    input  logic        issue_room,
    input  logic        pixel_accept
);

    logic        group_valid;
    logic [11:0] group_y;

    fxe_seq u_seq (
        .clk               (clk),
        .rst_n             (rst_n),
        .fetch             (),
        .fetch_done        (fetch_done),
        .snapshot_enable   (snapshot_enable),
        .snapshot_error    (snapshot_error),
        .frame_width       (frame_width),
        .frame_height      (frame_height),
        .grid_rows         (grid_rows),
        .block_rows        (block_rows),
        .frame_first_held  (frame_first_held),
        .vector_first_held (vector_first_held),
        .running           (),
        .frame_start       (),
        .strip_start       (),
        .strip_first       (),
        .strip_last        (),
        .lines_filled      (lines_filled),
        .lines_done        (),
        .read_in_two       (),
        .splat_grant       (),
        .splat_work        (splat_work),
        .splat_busy        (splat_busy),
        .rows_splatted     (rows_splatted),
        .free_row          (),
        .fill_start        (),
        .fill_row          (),
        .fill_done         (fill_done),
        .load_start        (),
        .load_row          (),
        .load_done         (load_done),
        .issue_room        (issue_room),
        .group_valid       (group_valid),
        .group_x           (),
        .group_x_next      (),
        .group_y           (group_y),
        .group_strip_first (),
        .group_frame_first (),
        .pixel_accept      (pixel_accept),
        .status_busy       (),
        .status_strip      (),
        .status_line       (),
        .status_frames     ()
    );

    // ROW SELECT SOURCE
    // The interpolator registers its row selects from group_y, so a group must find group_y as it was a
    // cycle earlier. Inputs and the start state are free, and rst_n may fall in any cycle.
    logic        started = 1'b0;
    logic [11:0] previous_y;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        previous_y <= group_y;
    end

    always_comb begin
        if (started && group_valid)
            assert (group_y == previous_y);
    end

endmodule
