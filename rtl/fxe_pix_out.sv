// Pixel stream output: beat packing, output FIFO and the gather issue credit.
module fxe_pix_out #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // Issue credit. issue_fire takes one credit per group, at most 3 cycles before its issue_valid. pending_count
    // is the groups holding credit plus the beats queued or offered, so 0 means that the pipe and the FIFO are
    // empty.
    input  logic                   issue_fire,
    output logic                   issue_room,
    output logic [4:0]             pending_count,

    // Result from the gather, written at edge 7
    input  logic                   result_valid,
    input  logic [6:0]             result_x,
    input  logic [LANES-1:0][29:0] result_pixels,
    input  logic                   result_strip_first,
    input  logic                   result_frame_first,

    // Pixel stream
    output logic [255:0]           pix_tdata,
    output logic                   pix_tvalid,
    output logic                   pix_tlast,
    output logic [1:0]             pix_tuser,
    input  logic                   pix_tready,

    // Accepted beat, registered one cycle after its transfer
    output logic                   beat_accepted,
    output logic                   beat_accepted_last,
    output logic [1:0]             beat_accepted_user
);

    localparam int DEPTH = 16;
    localparam int CAPACITY = DEPTH + 1;

    // PACKING
    // A group of up to 8 lanes starting at slot result_x mod 8 fills at most one beat. Every earlier slot of
    // that beat belongs to the previous group, so only the previous group's pixels are kept. Lanes past the
    // line end fall into slots that the next line's first group never uses.
    logic [7:0][29:0] group;
    logic [2:0]       offset;
    logic [7:0][29:0] placed;
    logic [7:0][29:0] previous;
    logic [7:0][29:0] beat_pixels;
    logic [7:0]       earlier_slots;
    logic             beat_complete;
    logic             beat_last;
    logic             beat_strip_first;
    logic             beat_frame_first;
    logic             held_strip_first;
    logic             held_frame_first;

    always_comb begin
        for (int lane = 0; lane < 8; lane++)
            group[lane] = (lane < LANES) ? result_pixels[lane % LANES] : 30'd0;
    end

    assign offset = (LANES == 8) ? 3'd0 : result_x[2:0];

    assign earlier_slots = 8'((9'd1 << offset) - 9'd1);

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            placed[slot] = group[3'(slot) - offset];
            beat_pixels[slot] = earlier_slots[slot] ? previous[slot] : placed[slot];
        end
    end

    assign beat_complete = 4'(offset) + 4'(LANES) >= 4'd8;
    assign beat_last = result_x[6:3] == 4'd15;
    assign beat_strip_first = result_strip_first | held_strip_first;
    assign beat_frame_first = result_frame_first | held_frame_first;

    always_ff @(posedge clk) begin
        if (result_valid)
            previous <= placed;
    end

    // Frame and strip flags wait for the first completed beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_strip_first <= 1'b0;
            held_frame_first <= 1'b0;
        end else if (result_valid) begin
            held_strip_first <= beat_strip_first & ~beat_complete;
            held_frame_first <= beat_frame_first & ~beat_complete;
        end
    end

    // OUTPUT FIFO
    // Entry: user 242:241, last 240, pixels 239:0
    logic [242:0] storage [DEPTH];
    logic [3:0]   write_pointer;
    logic [3:0]   read_pointer;
    logic [4:0]   stored;
    logic         write_beat;
    logic         out_valid;
    logic [242:0] out_entry;
    logic [242:0] head_entry;
    logic [242:0] stall_entry;
    logic         stored_any;
    logic         out_free;
    logic         accept;
    logic [3:0]   read_next;
    logic [4:0]   stored_kept;
    logic [4:0]   stored_taken;

    assign write_beat = result_valid & beat_complete;
    assign stored_any = stored != 5'd0;
    assign out_free = ~out_valid | pix_tready;
    assign accept = out_valid & pix_tready;

    always_ff @(posedge clk) begin
        if (write_beat)
            storage[write_pointer] <= {beat_frame_first, beat_strip_first, beat_last, beat_pixels};
    end

    // pix_tready arrives late, so both outcomes of each update are prepared and the handshake only selects
    assign read_next = read_pointer + 4'(stored_any);
    assign stored_kept = stored + 5'(write_beat);
    assign stored_taken = stored_kept - 5'(stored_any);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            stored <= 5'd0;
            out_valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 4'(write_beat);
            read_pointer <= out_free ? read_next : read_pointer;
            stored <= out_free ? stored_taken : stored_kept;
            if (out_free)
                out_valid <= stored_any;
        end
    end

    // The output register also loads while the FIFO is empty, since its contents are masked until out_valid
    assign head_entry = storage[read_pointer];
    assign stall_entry = out_valid ? out_entry : head_entry;

    always_ff @(posedge clk) begin
        out_entry <= pix_tready ? head_entry : stall_entry;
    end

    // Data and flags are forced to 0 while no beat is offered
    always_comb begin
        for (int lane = 0; lane < 8; lane++)
            pix_tdata[32*lane +: 32] = {2'b00, out_entry[30*lane +: 30] & {30{out_valid}}};
    end

    assign pix_tvalid = out_valid;
    assign pix_tlast = out_entry[240] & out_valid;
    assign pix_tuser = out_entry[242:241] & {2{out_valid}};

    // ACCEPTED BEAT
    always_ff @(posedge clk) begin
        if (!rst_n)
            beat_accepted <= 1'b0;
        else
            beat_accepted <= accept;
    end

    always_ff @(posedge clk) begin
        beat_accepted_last <= pix_tlast & pix_tready;
        beat_accepted_user <= pix_tuser & {2{pix_tready}};
    end

    // ISSUE CREDIT
    // Each group holds one credit from issue_fire until its beat is accepted, or until it lands without
    // completing a beat. The storage and the output register hold CAPACITY beats. A group takes 11 cycles from
    // issue to acceptance, and the sequencer takes the credit 3 cycles before the issue, so 15 slots are the
    // least that keep back-to-back groups going while the stream is ready. 16 entries leave two spare.
    logic       group_without_beat;
    logic [4:0] pending_kept;
    logic [4:0] pending_taken;

    assign group_without_beat = result_valid & ~beat_complete;
    assign pending_kept = pending_count + 5'(issue_fire) - 5'(group_without_beat);
    assign pending_taken = pending_kept - 5'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_count <= 5'd0;
            issue_room <= 1'b0;
        end else begin
            pending_count <= accept ? pending_taken : pending_kept;
            issue_room <= accept ? (pending_taken < 5'(CAPACITY)) : (pending_kept < 5'(CAPACITY));
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(issue_fire && !issue_room)) else $error("gather issue without room in the output FIFO");
            assert (!(result_valid && pending_count == 5'd0)) else $error("gather result with no group in flight");
            assert (!(write_beat && stored == 5'(DEPTH) && !out_free)) else $error("output FIFO overflow");
        end
    end

endmodule
