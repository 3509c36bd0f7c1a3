// Frame stream input: frame-start hold and line-buffer fill.
module fxe_frame_in (
    input  logic                  clk,
    input  logic                  rst_n,

    // Frame stream
    input  logic [255:0]          frame_tdata,
    input  logic                  frame_tvalid,
    input  logic                  frame_tlast,
    input  logic [1:0]            frame_tuser,
    output logic                  frame_tready,

    // Sequencer
    input  logic                  running,
    input  logic                  frame_start,
    input  logic                  strip_start,
    input  logic [11:0]           frame_height,
    input  logic [11:0]           lines_done,
    input  logic                  read_in_two,
    output logic                  first_held,
    output logic [11:0]           lines_filled,
    output logic                  framing_mismatch,
    output logic                  first_wrong,

    // Line-buffer writes, index 0 for the even banks (pixels 0 to 3) and 1 for the odd banks
    output logic [7:0]            lb_write,
    output logic [7:0]            lb_write_addr,
    output logic [1:0][127:0]     lb_write_data
);

    logic        accept;
    logic        taken;
    logic [4:0]  beat;
    logic [11:0] line;
    logic        line_end;

    assign accept = frame_tvalid & frame_tready;

    // FRAME START
    // Between frames the port is sampled with tready low. A beat without tuser[1] is then taken in the next
    // cycle and dropped, and a frame-first beat stays at the port until the sequencer starts the frame. This
    // keeps tready a register output.
    logic idle_drop;

    assign idle_drop = ~running & ~frame_tready & frame_tvalid & ~frame_tuser[1];

    always_ff @(posedge clk) begin
        if (!rst_n)
            first_held <= 1'b0;
        else if (frame_start || running)
            first_held <= 1'b0;
        else if (!frame_tready && frame_tvalid && frame_tuser[1])
            first_held <= 1'b1;
    end

    // POSITION IN THE STRIP
    // The stored position lags by the transfer of the last cycle, which is only registered in taken, so that
    // frame_tvalid reaches no counter. beat and line are the position of this cycle's beat, from both.
    logic [4:0]  stored_beat;
    logic [11:0] stored_line;
    logic        stored_line_end;

    assign stored_line_end = stored_beat == 5'd19;
    assign beat = !taken ? stored_beat : stored_line_end ? 5'd0 : stored_beat + 5'd1;
    assign line = (taken && stored_line_end) ? stored_line + 12'd1 : stored_line;
    assign line_end = beat == 5'd19;

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            taken <= 1'b0;
        else
            taken <= accept & running;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start) begin
            stored_beat <= 5'd0;
            stored_line <= 12'd0;
        end else begin
            stored_beat <= beat;
            stored_line <= line;
        end
    end

    // FRAMING CHECK
    // The port bits are registered and compared a cycle later with the stored position, which is then the
    // taken beat's, so the check adds no path from the port beyond the capture itself
    logic last_seen;
    logic first_seen;
    logic first_pending;

    always_ff @(posedge clk) begin
        last_seen <= frame_tlast;
        first_seen <= frame_tuser[0];
    end

    // A held frame-first beat must carry tuser[0] and no tlast
    assign first_wrong = last_seen | ~first_seen;

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            first_pending <= 1'b1;
        else if (taken)
            first_pending <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            framing_mismatch <= 1'b0;
        else
            framing_mismatch <= taken & ((last_seen != stored_line_end) | (first_seen != first_pending));
    end

    // READY
    // The next cycle's beat may not meet a line-buffer read in its write cycle, and its line slot must be
    // free: line L is written only after output line L - 32 is done. Both outcomes of this cycle's transfer
    // are prepared, so that frame_tvalid only selects between them.
    logic [12:0] line_limit;
    logic        line_advance;
    logic        open_same;
    logic        open_next;
    logic        ready_next;

    assign line_limit = {1'b0, lines_done} + 13'd32;
    assign line_advance = accept & line_end;
    assign open_same = (line < frame_height) & ({1'b0, line} < line_limit);
    assign open_next = (line + 12'd1 < frame_height) & ({1'b0, line} + 13'd1 < line_limit);
    assign ready_next = frame_start | idle_drop |
                        (running & ~strip_start & ~read_in_two & (line_advance ? open_next : open_same));

    always_ff @(posedge clk) begin
        if (!rst_n)
            frame_tready <= 1'b0;
        else
            frame_tready <= ready_next;
    end

    // slot_base is the first word of the line pair, ((line / 2) mod 24) * 10. It advances in the cycle after
    // the pair's last beat was taken.
    logic       pair_done;
    logic [7:0] slot_base;
    logic [7:0] slot_following;
    logic [7:0] slot_current;

    assign pair_done = taken & stored_line_end & stored_line[0];
    assign slot_following = (slot_base == 8'd230) ? 8'd0 : slot_base + 8'd10;
    assign slot_current = pair_done ? slot_following : slot_base;

    always_ff @(posedge clk) begin
        if (!rst_n || strip_start)
            slot_base <= 8'd0;
        else
            slot_base <= slot_current;
    end

    assign lines_filled = line;

    // LINE-BUFFER WRITE
    // Beat b holds word columns 2b and 2b + 1, banks 2 (b mod 2) and 2 (b mod 2) + 1 of the line's parity
    logic [7:0] bank_pair;

    always_comb begin
        bank_pair = 8'd0;
        bank_pair[{line[0], beat[0], 1'b0}] = 1'b1;
        bank_pair[{line[0], beat[0], 1'b1}] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            lb_write <= 8'd0;
        else
            lb_write <= (accept & running) ? bank_pair : 8'd0;
    end

    always_ff @(posedge clk) begin
        lb_write_addr <= slot_current + {4'd0, beat[4:1]};
    end

    // Pixels arrive in 32-bit slots and are stored packed, 30 bits each
    always_ff @(posedge clk) begin
        lb_write_data[0] <= {8'd0, frame_tdata[125:96], frame_tdata[93:64], frame_tdata[61:32], frame_tdata[29:0]};
        lb_write_data[1] <= {8'd0, frame_tdata[253:224], frame_tdata[221:192], frame_tdata[189:160], frame_tdata[157:128]};
    end

endmodule
