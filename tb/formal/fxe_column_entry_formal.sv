// Formal harness of the interpolator's column entry register behind the sequencer.
module fxe_column_entry_formal (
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
    input  logic [63:0] read_data0,
    input  logic [63:0] read_data1,
    input  logic        issue_room,
    input  logic        pixel_accept
);

    logic        strip_first;
    logic        strip_last;
    logic        load_start;
    logic [2:0]  load_row;
    logic        load_done;
    logic        group_valid;
    logic [6:0]  group_x;
    logic [6:0]  group_x_next;
    logic [11:0] group_y;
    logic        group_strip_first;
    logic        group_frame_first;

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
        .strip_first       (strip_first),
        .strip_last        (strip_last),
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
        .load_start        (load_start),
        .load_row          (load_row),
        .load_done         (load_done),
        .issue_room        (issue_room),
        .group_valid       (group_valid),
        .group_x           (group_x),
        .group_x_next      (group_x_next),
        .group_y           (group_y),
        .group_strip_first (group_strip_first),
        .group_frame_first (group_frame_first),
        .pixel_accept      (pixel_accept),
        .status_busy       (),
        .status_strip      (),
        .status_line       (),
        .status_frames     ()
    );

    fxe_vinterp u_vinterp (
        .clk               (clk),
        .rst_n             (rst_n),
        .grid_rows         (grid_rows),
        .strip_first       (strip_first),
        .strip_last        (strip_last),
        .load_start        (load_start),
        .load_row          (load_row),
        .load_done         (load_done),
        .read_enable       (),
        .read_address      (),
        .read_data0        (read_data0),
        .read_data1        (read_data1),
        .busy              (),
        .group_valid       (group_valid),
        .group_x           (group_x),
        .group_x_next      (group_x_next),
        .group_y           (group_y),
        .group_strip_first (group_strip_first),
        .group_frame_first (group_frame_first),
        .issue_valid       (),
        .issue_x           (),
        .issue_y           (),
        .issue_vx          (),
        .issue_vy          (),
        .issue_strip_first (),
        .issue_frame_first ()
    );

    // START STATE
    // The properties are the interpolator's own assertions on its column entries and row selects. Inputs and
    // the start state are free and rst_n may fall in any cycle, but no group is judged in the first cycle.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started)
            assume (!group_valid);
    end

endmodule
