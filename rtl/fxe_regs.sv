// Register file of the configuration port.
module fxe_regs #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // Register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Configuration as it stands
    output logic        ctrl_enable,
    output logic [4:0]  width,
    output logic [11:0] height,
    output logic [4:0]  fraction,
    output logic        config_error,

    // Status word from the core, loaded when status_capture is high
    input  logic        status_capture,
    input  logic        status_busy,
    input  logic        status_framing_error,
    input  logic [4:0]  status_strip,
    input  logic [11:0] status_line,
    input  logic [15:0] status_frames
);

    localparam logic [3:0] REVISION = 4'd1;

    localparam logic [5:0] ADDR_ID = 6'h00;
    localparam logic [5:0] ADDR_CTRL = 6'h01;
    localparam logic [5:0] ADDR_WIDTH = 6'h02;
    localparam logic [5:0] ADDR_HEIGHT = 6'h03;
    localparam logic [5:0] ADDR_FRACTION = 6'h04;
    localparam logic [5:0] ADDR_STATUS = 6'h05;
    localparam logic [5:0] ADDR_FRAMES = 6'h06;

    // REQUEST AND ACKNOWLEDGE
    // A request is served once, on the first cycle that it is seen high, and the next one only after reg_req
    // has been seen low. armed comes out of reset set, so that a request held through the reset is served.
    logic        armed;
    logic        start;
    logic        access_write;
    logic [5:0]  access_addr;
    logic [11:0] access_data;
    logic [31:0] read_value;

    assign start = reg_req & armed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b1;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            armed <= ~reg_req;
            reg_ack <= start;
            reg_rdata <= (start & ~reg_write) ? read_value : 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            access_write <= reg_write;
            access_addr <= reg_addr;
            access_data <= reg_wdata[11:0];
        end
    end

    // CONFIGURATION REGISTERS
    logic write_now;

    assign write_now = reg_ack & access_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            width <= 5'd1;
            height <= 12'd32;
            fraction <= 5'd16;
        end else if (write_now) begin
            if (access_addr == ADDR_CTRL)
                ctrl_enable <= access_data[0];
            if (access_addr == ADDR_WIDTH)
                width <= access_data[4:0];
            if (access_addr == ADDR_HEIGHT)
                height <= access_data[11:0];
            if (access_addr == ADDR_FRACTION)
                fraction <= access_data[4:0];
        end
    end

    assign config_error = (width == 5'd0) | (height < 12'd32) | (height[3:0] != 4'd0) | (fraction > 5'd16);

    // STATUS FROM THE CORE
    logic        busy;
    logic        framing_error;
    logic [4:0]  strip;
    logic [11:0] line;
    logic [15:0] frames;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            framing_error <= 1'b0;
            strip <= 5'd0;
            line <= 12'd0;
            frames <= 16'd0;
        end else if (status_capture) begin
            busy <= status_busy;
            framing_error <= status_framing_error;
            strip <= status_strip;
            line <= status_line;
            frames <= status_frames;
        end
    end

    // READ MULTIPLEXER
    always_comb begin
        case (reg_addr)
            ADDR_ID: read_value = {24'd0, REVISION, 4'(LANES)};
            ADDR_CTRL: read_value = {31'd0, ctrl_enable};
            ADDR_WIDTH: read_value = {27'd0, width};
            ADDR_HEIGHT: read_value = {20'd0, height};
            ADDR_FRACTION: read_value = {27'd0, fraction};
            ADDR_STATUS: read_value = {4'd0, line, 3'd0, strip, 5'd0, framing_error, config_error, busy};
            ADDR_FRAMES: read_value = {16'd0, frames};
            default: read_value = 32'd0;
        endcase
    end

endmodule
