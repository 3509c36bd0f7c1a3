// Fuyang-FXE frame extrapolation engine.
module fxe #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,

    // Previous frame in
    input  logic [255:0] frame_tdata,
    input  logic         frame_tvalid,
    output logic         frame_tready,
    input  logic         frame_tlast,
    input  logic [1:0]   frame_tuser,

    // Vectors in
    input  logic [63:0]  vec_tdata,
    input  logic         vec_tvalid,
    output logic         vec_tready,
    input  logic         vec_tlast,
    input  logic [1:0]   vec_tuser,

    // Pixels out
    output logic [255:0] pix_tdata,
    output logic         pix_tvalid,
    input  logic         pix_tready,
    output logic         pix_tlast,
    output logic [1:0]   pix_tuser,

    // Register port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [5:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Test
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Cycles from a group decision to its line-buffer read: four in the interpolator, three in the
    // gather unit's issue, tap and address registers
    localparam int READ_LATENCY = 7;

    // Cycles from a gather issue until its result valid has cleared
    localparam int GATHER_DEPTH = 10;

    // The chains are stitched in the layout
    assign scan_out = 9'd0;

    // RESETS
    logic core_rst_n;
    logic config_rst_n;

    fxe_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .sync_rst_n (core_rst_n)
    );

    fxe_reset_sync u_config_reset_sync (
        .clk        (cfg_clk),
        .rst_n      (cfg_rst_n),
        .scan_mode  (scan_mode),
        .sync_rst_n (config_rst_n)
    );

    // CONFIGURATION REGISTERS AND CROSSING
    logic        ctrl_enable;
    logic [4:0]  reg_width;
    logic [11:0] reg_height;
    logic [4:0]  reg_fraction;
    logic        config_error;
    logic        status_capture;
    logic        held_busy;
    logic        held_framing_error;
    logic [4:0]  held_strip;
    logic [11:0] held_line;
    logic [15:0] held_frames;

    fxe_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk            (cfg_clk),
        .rst_n          (config_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .ctrl_enable    (ctrl_enable),
        .width          (reg_width),
        .height         (reg_height),
        .fraction       (reg_fraction),
        .config_error   (config_error),
        .status_capture (status_capture),
        .status_busy    (held_busy),
        .status_framing_error (held_framing_error),
        .status_strip   (held_strip),
        .status_line    (held_line),
        .status_frames  (held_frames)
    );

    logic        fetch;
    logic        fetch_done;
    logic        snapshot_enable;
    logic        snapshot_error;
    logic [4:0]  frame_width;
    logic [11:0] frame_height;
    logic [4:0]  fraction;
    logic        status_busy;
    logic        status_framing_error;
    logic [4:0]  status_strip;
    logic [11:0] status_line;
    logic [15:0] status_frames;

    fxe_cdc u_cdc (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .fetch             (fetch),
        .fetch_done        (fetch_done),
        .snapshot_enable   (snapshot_enable),
        .snapshot_error    (snapshot_error),
        .snapshot_width    (frame_width),
        .snapshot_height   (frame_height),
        .snapshot_fraction (fraction),
        .status_busy       (status_busy),
        .status_framing_error (status_framing_error),
        .status_strip      (status_strip),
        .status_line       (status_line),
        .status_frames     (status_frames),
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (config_rst_n),
        .ctrl_enable       (ctrl_enable),
        .config_error      (config_error),
        .width             (reg_width),
        .height            (reg_height),
        .fraction          (reg_fraction),
        .status_capture    (status_capture),
        .held_busy         (held_busy),
        .held_framing_error (held_framing_error),
        .held_strip        (held_strip),
        .held_line         (held_line),
        .held_frames       (held_frames)
    );

    // Frame sizes in grid rows and block rows
    logic [8:0] grid_rows;
    logic [7:0] block_rows;

    assign grid_rows = frame_height[11:3];
    assign block_rows = frame_height[11:4];

    // SEQUENCER
    logic               running;
    logic               frame_start;
    logic               strip_start;
    logic               strip_first;
    logic               strip_last;
    logic               frame_first_held;
    logic               vector_first_held;
    logic               frame_mismatch;
    logic               vector_mismatch;
    logic               frame_first_wrong;
    logic               vector_first_wrong;
    logic [11:0]        lines_filled;
    logic [11:0]        lines_done;
    logic               read_in_two;
    logic               splat_grant;
    logic               splat_work;
    logic               splat_busy;
    logic [7:0]         rows_splatted;
    logic signed [10:0] free_row;
    logic               fill_start;
    logic [2:0]         fill_row;
    logic               fill_done;
    logic               fill_busy;
    logic               load_start;
    logic [2:0]         load_row;
    logic               load_done;
    logic               interp_busy;
    logic               issue_room;
    logic               group_valid;
    logic [6:0]         group_x;
    logic [6:0]         group_x_next;
    logic [11:0]        group_y;
    logic               group_strip_first;
    logic               group_frame_first;
    logic               pixel_accept;

    assign pixel_accept = pix_tvalid & pix_tready;

    fxe_seq #(
        .LANES        (LANES),
        .READ_LATENCY (READ_LATENCY)
    ) u_seq (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .fetch             (fetch),
        .fetch_done        (fetch_done),
        .snapshot_enable   (snapshot_enable),
        .snapshot_error    (snapshot_error),
        .frame_width       (frame_width),
        .frame_height      (frame_height),
        .grid_rows         (grid_rows),
        .block_rows        (block_rows),
        .frame_first_held  (frame_first_held),
        .vector_first_held (vector_first_held),
        .running           (running),
        .frame_start       (frame_start),
        .strip_start       (strip_start),
        .strip_first       (strip_first),
        .strip_last        (strip_last),
        .lines_filled      (lines_filled),
        .lines_done        (lines_done),
        .read_in_two       (read_in_two),
        .splat_grant       (splat_grant),
        .splat_work        (splat_work),
        .splat_busy        (splat_busy),
        .rows_splatted     (rows_splatted),
        .free_row          (free_row),
        .fill_start        (fill_start),
        .fill_row          (fill_row),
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
        .frame_mismatch    (frame_mismatch),
        .vector_mismatch   (vector_mismatch),
        .frame_first_wrong (frame_first_wrong),
        .vector_first_wrong (vector_first_wrong),
        .status_busy       (status_busy),
        .status_framing_error (status_framing_error),
        .status_strip      (status_strip),
        .status_line       (status_line),
        .status_frames     (status_frames)
    );

    // FRAME INPUT AND LINE BUFFER
    logic [7:0]        lb_write;
    logic [7:0]        lb_write_addr;
    logic [1:0][127:0] lb_write_data;
    logic              lb_read;
    logic [7:0][7:0]   lb_read_addr;
    logic [7:0][127:0] lb_read_data;

    fxe_frame_in u_frame_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .frame_tdata   (frame_tdata),
        .frame_tvalid  (frame_tvalid),
        .frame_tlast   (frame_tlast),
        .frame_tuser   (frame_tuser),
        .frame_tready  (frame_tready),
        .running       (running),
        .frame_start   (frame_start),
        .strip_start   (strip_start),
        .frame_height  (frame_height),
        .lines_done    (lines_done),
        .read_in_two   (read_in_two),
        .first_held    (frame_first_held),
        .lines_filled  (lines_filled),
        .framing_mismatch (frame_mismatch),
        .first_wrong   (frame_first_wrong),
        .lb_write      (lb_write),
        .lb_write_addr (lb_write_addr),
        .lb_write_data (lb_write_data)
    );

    // Per bank, a fill write and the gather read never meet, so the writer's address wins when it writes
    logic [7:0]      lb_enable;
    logic [7:0][7:0] lb_address;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            lb_enable[bank] = lb_read | lb_write[bank];
            lb_address[bank] = lb_write[bank] ? lb_write_addr : lb_read_addr[bank];
        end
    end

    fxe_lb_ram u_lb_bank0 (
        .clk        (clk),
        .enable     (lb_enable[0]),
        .write      (lb_write[0]),
        .address    (lb_address[0]),
        .write_data (lb_write_data[0]),
        .read_data  (lb_read_data[0])
    );

    fxe_lb_ram u_lb_bank1 (
        .clk        (clk),
        .enable     (lb_enable[1]),
        .write      (lb_write[1]),
        .address    (lb_address[1]),
        .write_data (lb_write_data[1]),
        .read_data  (lb_read_data[1])
    );

    fxe_lb_ram u_lb_bank2 (
        .clk        (clk),
        .enable     (lb_enable[2]),
        .write      (lb_write[2]),
        .address    (lb_address[2]),
        .write_data (lb_write_data[0]),
        .read_data  (lb_read_data[2])
    );

    fxe_lb_ram u_lb_bank3 (
        .clk        (clk),
        .enable     (lb_enable[3]),
        .write      (lb_write[3]),
        .address    (lb_address[3]),
        .write_data (lb_write_data[1]),
        .read_data  (lb_read_data[3])
    );

    fxe_lb_ram u_lb_bank4 (
        .clk        (clk),
        .enable     (lb_enable[4]),
        .write      (lb_write[4]),
        .address    (lb_address[4]),
        .write_data (lb_write_data[0]),
        .read_data  (lb_read_data[4])
    );

    fxe_lb_ram u_lb_bank5 (
        .clk        (clk),
        .enable     (lb_enable[5]),
        .write      (lb_write[5]),
        .address    (lb_address[5]),
        .write_data (lb_write_data[1]),
        .read_data  (lb_read_data[5])
    );

    fxe_lb_ram u_lb_bank6 (
        .clk        (clk),
        .enable     (lb_enable[6]),
        .write      (lb_write[6]),
        .address    (lb_address[6]),
        .write_data (lb_write_data[0]),
        .read_data  (lb_read_data[6])
    );

    fxe_lb_ram u_lb_bank7 (
        .clk        (clk),
        .enable     (lb_enable[7]),
        .write      (lb_write[7]),
        .address    (lb_address[7]),
        .write_data (lb_write_data[1]),
        .read_data  (lb_read_data[7])
    );

    // VECTOR INPUT
    logic        block_valid;
    logic [9:0]  block_dx;
    logic [9:0]  block_dy;
    logic [15:0] block_depth;
    logic [3:0]  block_column;
    logic [7:0]  block_row;
    logic        block_skip;
    logic        block_row_last;
    logic        block_pop;

    fxe_vec_in u_vec_in (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .vec_tdata      (vec_tdata),
        .vec_tvalid     (vec_tvalid),
        .vec_tlast      (vec_tlast),
        .vec_tuser      (vec_tuser),
        .vec_tready     (vec_tready),
        .running        (running),
        .frame_start    (frame_start),
        .strip_start    (strip_start),
        .block_rows     (block_rows),
        .fraction       (fraction),
        .strip_first    (strip_first),
        .strip_last     (strip_last),
        .first_held     (vector_first_held),
        .framing_mismatch (vector_mismatch),
        .first_wrong    (vector_first_wrong),
        .block_valid    (block_valid),
        .block_dx       (block_dx),
        .block_dy       (block_dy),
        .block_depth    (block_depth),
        .block_column   (block_column),
        .block_row      (block_row),
        .block_skip     (block_skip),
        .block_row_last (block_row_last),
        .block_pop      (block_pop)
    );

    // CLOCK GATES
    // Every gate is held open in reset, so that gated units see it
    logic       splat_clk;
    logic       fill_clk;
    logic       interp_clk;
    logic       gather_clk;
    logic       output_clk;
    logic       splat_clk_enable;
    logic       fill_clk_enable;
    logic       interp_clk_enable;
    logic       gather_clk_enable;
    logic       output_clk_enable;
    logic       issue_valid;
    logic [3:0] gather_window;
    logic [4:0] pending_count;

    // The gather pipe keeps running until the result valid of its last issue has cleared
    always_ff @(posedge clk) begin
        if (!core_rst_n)
            gather_window <= 4'd0;
        else if (issue_valid)
            gather_window <= 4'(GATHER_DEPTH - 1);
        else if (gather_window != 4'd0)
            gather_window <= gather_window - 4'd1;
    end

    assign splat_clk_enable = ~core_rst_n | strip_start | splat_busy | (splat_grant & splat_work);
    assign fill_clk_enable = ~core_rst_n | fill_start | fill_busy;
    assign interp_clk_enable = ~core_rst_n | load_start | interp_busy | group_valid;
    assign gather_clk_enable = ~core_rst_n | issue_valid | (gather_window != 4'd0);
    assign output_clk_enable = ~core_rst_n | group_valid | (pending_count != 5'd0) | ~issue_room;

    fxe_clock_gate u_splat_gate (
        .clk       (clk),
        .enable    (splat_clk_enable),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (splat_clk)
    );

    fxe_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (fill_clk_enable),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (fill_clk)
    );

    fxe_clock_gate u_interp_gate (
        .clk       (clk),
        .enable    (interp_clk_enable),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (interp_clk)
    );

    fxe_clock_gate u_gather_gate (
        .clk       (clk),
        .enable    (gather_clk_enable),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (gather_clk)
    );

    fxe_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_clk_enable),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (output_clk)
    );

    // GRID BAND
    // One unit owns the macros at a time, so the ports are merged by each unit's own enables
    logic [1:0]  splat_read_enable;
    logic [6:0]  splat_read_address;
    logic [1:0]  splat_write_enable;
    logic [6:0]  splat_write_address;
    logic [63:0] splat_write_data;
    logic [1:0]  fill_read_enable;
    logic [6:0]  fill_read_address0;
    logic [6:0]  fill_read_address1;
    logic [1:0]  fill_write_enable;
    logic [6:0]  fill_write_address;
    logic [63:0] fill_write_data;
    logic [1:0]  load_read_enable;
    logic [6:0]  load_read_address;
    logic [1:0]  grid_read_enable;
    logic [6:0]  grid_read_address0;
    logic [6:0]  grid_read_address1;
    logic [63:0] grid_read_data0;
    logic [63:0] grid_read_data1;
    logic [1:0]  grid_write_enable;
    logic [6:0]  grid_write_address;
    logic [63:0] grid_write_data;

    assign grid_read_enable = splat_read_enable | fill_read_enable | load_read_enable;
    assign grid_read_address0 = ({7{splat_read_enable[0]}} & splat_read_address) |
                                ({7{fill_read_enable[0]}} & fill_read_address0) |
                                ({7{load_read_enable[0]}} & load_read_address);
    assign grid_read_address1 = ({7{splat_read_enable[1]}} & splat_read_address) |
                                ({7{fill_read_enable[1]}} & fill_read_address1) |
                                ({7{load_read_enable[1]}} & load_read_address);
    assign grid_write_enable = splat_write_enable | fill_write_enable;
    assign grid_write_address = (splat_write_enable != 2'b00) ? splat_write_address : fill_write_address;
    assign grid_write_data = (splat_write_enable != 2'b00) ? splat_write_data : fill_write_data;

    fxe_grid_ram u_grid_ram0 (
        .clk           (clk),
        .read_enable   (grid_read_enable[0]),
        .read_address  (grid_read_address0),
        .read_data     (grid_read_data0),
        .write_enable  (grid_write_enable[0]),
        .write_address (grid_write_address),
        .write_data    (grid_write_data)
    );

    fxe_grid_ram u_grid_ram1 (
        .clk           (clk),
        .read_enable   (grid_read_enable[1]),
        .read_address  (grid_read_address1),
        .read_data     (grid_read_data1),
        .write_enable  (grid_write_enable[1]),
        .write_address (grid_write_address),
        .write_data    (grid_write_data)
    );

    // SPLAT, HOLE FILL, INTERPOLATOR
    fxe_splat u_splat (
        .clk            (splat_clk),
        .rst_n          (core_rst_n),
        .strip_start    (strip_start),
        .grid_rows      (grid_rows),
        .free_row       (free_row),
        .grant          (splat_grant),
        .work           (splat_work),
        .busy           (splat_busy),
        .rows_splatted  (rows_splatted),
        .block_valid    (block_valid),
        .block_dx       (block_dx),
        .block_dy       (block_dy),
        .block_depth    (block_depth),
        .block_column   (block_column),
        .block_row      (block_row),
        .block_skip     (block_skip),
        .block_row_last (block_row_last),
        .block_pop      (block_pop),
        .read_enable    (splat_read_enable),
        .read_address   (splat_read_address),
        .read_data0     (grid_read_data0),
        .read_data1     (grid_read_data1),
        .write_enable   (splat_write_enable),
        .write_address  (splat_write_address),
        .write_data     (splat_write_data)
    );

    fxe_holefill u_holefill (
        .clk           (fill_clk),
        .rst_n         (core_rst_n),
        .start         (fill_start),
        .row           (fill_row),
        .strip_first   (strip_first),
        .strip_last    (strip_last),
        .busy          (fill_busy),
        .done          (fill_done),
        .read_enable   (fill_read_enable),
        .read_address0 (fill_read_address0),
        .read_address1 (fill_read_address1),
        .read_data0    (grid_read_data0),
        .read_data1    (grid_read_data1),
        .write_enable  (fill_write_enable),
        .write_address (fill_write_address),
        .write_data    (fill_write_data)
    );

    logic [6:0]            issue_x;
    logic [11:0]           issue_y;
    logic [LANES-1:0][9:0] issue_vx;
    logic [LANES-1:0][9:0] issue_vy;
    logic                  issue_strip_first;
    logic                  issue_frame_first;

    fxe_vinterp #(
        .LANES (LANES)
    ) u_vinterp (
        .clk               (interp_clk),
        .rst_n             (core_rst_n),
        .grid_rows         (grid_rows),
        .strip_first       (strip_first),
        .strip_last        (strip_last),
        .load_start        (load_start),
        .load_row          (load_row),
        .load_done         (load_done),
        .read_enable       (load_read_enable),
        .read_address      (load_read_address),
        .read_data0        (grid_read_data0),
        .read_data1        (grid_read_data1),
        .busy              (interp_busy),
        .group_valid       (group_valid),
        .group_x           (group_x),
        .group_x_next      (group_x_next),
        .group_y           (group_y),
        .group_strip_first (group_strip_first),
        .group_frame_first (group_frame_first),
        .issue_valid       (issue_valid),
        .issue_x           (issue_x),
        .issue_y           (issue_y),
        .issue_vx          (issue_vx),
        .issue_vy          (issue_vy),
        .issue_strip_first (issue_strip_first),
        .issue_frame_first (issue_frame_first)
    );

    // GATHER, LANES AND PIXEL OUTPUT
    logic                  result_valid;
    logic [6:0]            result_x;
    logic [LANES-1:0][29:0] result_pixels;
    logic                  result_strip_first;
    logic                  result_frame_first;

    fxe_gather #(
        .LANES (LANES)
    ) u_gather (
        .clk                (gather_clk),
        .rst_n              (core_rst_n),
        .issue_valid        (issue_valid),
        .issue_x            (issue_x),
        .issue_y            (issue_y),
        .issue_vx           (issue_vx),
        .issue_vy           (issue_vy),
        .issue_strip_first  (issue_strip_first),
        .issue_frame_first  (issue_frame_first),
        .frame_height       (frame_height),
        .strip_first        (strip_first),
        .strip_last         (strip_last),
        .lb_read            (lb_read),
        .lb_read_addr       (lb_read_addr),
        .lb_read_data       (lb_read_data),
        .result_valid       (result_valid),
        .result_x           (result_x),
        .result_pixels      (result_pixels),
        .result_strip_first (result_strip_first),
        .result_frame_first (result_frame_first)
    );

    // The output credit is taken when the sequencer decides a group, four cycles before its issue
    fxe_pix_out #(
        .LANES (LANES)
    ) u_pix_out (
        .clk                (output_clk),
        .rst_n              (core_rst_n),
        .issue_fire         (group_valid),
        .issue_room         (issue_room),
        .pending_count      (pending_count),
        .result_valid       (result_valid),
        .result_x           (result_x),
        .result_pixels      (result_pixels),
        .result_strip_first (result_strip_first),
        .result_frame_first (result_frame_first),
        .pix_tdata          (pix_tdata),
        .pix_tvalid         (pix_tvalid),
        .pix_tlast          (pix_tlast),
        .pix_tuser          (pix_tuser),
        .pix_tready         (pix_tready),
        .beat_accepted      (),
        .beat_accepted_last (),
        .beat_accepted_user ()
    );

    // CHECKS
    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            assert (!(lb_read && lb_write != 8'd0)) else $error("line-buffer fill write met a gather read");
            assert (!(splat_read_enable != 2'b00 && (fill_read_enable | load_read_enable) != 2'b00))
                else $error("two units read the grid band");
            assert (!(fill_read_enable != 2'b00 && load_read_enable != 2'b00)) else $error("two units read the grid band");
            assert (!(splat_write_enable != 2'b00 && fill_write_enable != 2'b00)) else $error("two units write the grid band");
        end
    end

endmodule
