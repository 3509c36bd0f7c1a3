// Configuration snapshot and status return between cfg_clk and clk.

// Both channels are four-phase request/acknowledge handshakes with held data. The held registers are never
// reset and are loaded only when a new transfer starts, so a reset on one side cannot change a word that the
// other side is capturing. Only the request and acknowledge flops are reset. Neither side starts a new
// transfer before it has seen the other side's signal low again.
//
// A core reset drops both core requests. The configuration side sees them low within 3 cfg_clk cycles
// (two synchronizer flops and its own acknowledge flop, 15 ns) and drops its acknowledges, which the core
// synchronizers follow 2 clk cycles later. The 64 clk cycles of the minimum core reset (57 ns) cover that
// drain, so the core leaves reset with both acknowledges seen low, loads no held status word while the
// configuration side could still capture the old one, and never takes a configuration word that was loaded
// for a request of before the reset. A configuration reset drops both acknowledges. Its minimum of 8
// cfg_clk cycles covers its own reset synchronizer and lets the request synchronizers settle on the core's
// present requests, so the configuration side neither repeats a capture nor loads data for a request that
// the core has already withdrawn. A fetch request still pending is served after the reset, with the
// reset register values. A status request that is seen after a configuration reset before the request has
// been seen low is acknowledged without a capture, since its word can be as old as the reset is long: the
// core then loads a fresh word, and STATUS and FRAMES keep their cleared values for that one round trip.
module fxe_cdc (
    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,

    // Configuration fetch
    input  logic        fetch,
    output logic        fetch_done,
    output logic        snapshot_enable,
    output logic        snapshot_error,
    output logic [4:0]  snapshot_width,
    output logic [11:0] snapshot_height,
    output logic [4:0]  snapshot_fraction,

    // Status source
    input  logic        status_busy,
    input  logic        status_framing_error,
    input  logic [4:0]  status_strip,
    input  logic [11:0] status_line,
    input  logic [15:0] status_frames,

    // CONFIGURATION SIDE
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,

    // Configuration registers
    input  logic        ctrl_enable,
    input  logic        config_error,
    input  logic [4:0]  width,
    input  logic [11:0] height,
    input  logic [4:0]  fraction,

    // Status capture
    output logic        status_capture,
    output logic        held_busy,
    output logic        held_framing_error,
    output logic [4:0]  held_strip,
    output logic [11:0] held_line,
    output logic [15:0] held_frames
);

    // CONFIGURATION CHANNEL, CORE SIDE
    logic        config_request;
    logic        config_ack;
    logic        config_ack_seen;
    logic        config_capture;
    logic        held_enable;
    logic        held_error;
    logic [4:0]  held_width;
    logic [11:0] held_height;
    logic [4:0]  held_fraction;

    fxe_sync u_config_ack_sync (
        .clk      (clk),
        .data_in  (config_ack),
        .data_out (config_ack_seen)
    );

    assign config_capture = config_request & config_ack_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_request <= 1'b0;
            fetch_done <= 1'b0;
        end else begin
            if (!config_request && fetch && !config_ack_seen)
                config_request <= 1'b1;
            else if (config_capture)
                config_request <= 1'b0;
            fetch_done <= config_capture;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_enable <= 1'b0;
            snapshot_error <= 1'b0;
            snapshot_width <= 5'd1;
            snapshot_height <= 12'd32;
            snapshot_fraction <= 5'd16;
        end else if (config_capture) begin
            snapshot_enable <= held_enable;
            snapshot_error <= held_error;
            snapshot_width <= held_width;
            snapshot_height <= held_height;
            snapshot_fraction <= held_fraction;
        end
    end

    // CONFIGURATION CHANNEL, CONFIGURATION SIDE
    logic config_request_seen;
    logic config_load;

    fxe_sync u_config_request_sync (
        .clk      (cfg_clk),
        .data_in  (config_request),
        .data_out (config_request_seen)
    );

    assign config_load = config_request_seen & ~config_ack & cfg_rst_n;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            config_ack <= 1'b0;
        else if (config_load)
            config_ack <= 1'b1;
        else if (!config_request_seen)
            config_ack <= 1'b0;
    end

    always_ff @(posedge cfg_clk) begin
        if (config_load) begin
            held_enable <= ctrl_enable;
            held_error <= config_error;
            held_width <= width;
            held_height <= height;
            held_fraction <= fraction;
        end
    end

    // STATUS CHANNEL, CORE SIDE
    logic status_request;
    logic status_ack;
    logic status_ack_seen;
    logic status_load;

    fxe_sync u_status_ack_sync (
        .clk      (clk),
        .data_in  (status_ack),
        .data_out (status_ack_seen)
    );

    assign status_load = ~status_request & ~status_ack_seen & rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n)
            status_request <= 1'b0;
        else if (status_load)
            status_request <= 1'b1;
        else if (status_ack_seen)
            status_request <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (status_load) begin
            held_busy <= status_busy;
            held_framing_error <= status_framing_error;
            held_strip <= status_strip;
            held_line <= status_line;
            held_frames <= status_frames;
        end
    end

    // STATUS CHANNEL, CONFIGURATION SIDE
    logic status_request_seen;

    fxe_sync u_status_request_sync (
        .clk      (cfg_clk),
        .data_in  (status_request),
        .data_out (status_request_seen)
    );

    // A request that is seen high while status_stale is set carries a word that the core loaded before
    // the configuration reset ended. It is acknowledged without a capture.
    logic status_stale;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            status_stale <= 1'b1;
        else if (!status_request_seen)
            status_stale <= 1'b0;
    end

    assign status_capture = status_request_seen & ~status_ack & ~status_stale;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            status_ack <= 1'b0;
        else if (status_request_seen & ~status_ack)
            status_ack <= 1'b1;
        else if (!status_request_seen)
            status_ack <= 1'b0;
    end

endmodule
