// Bilinear RGB filter of one gather lane.
module fxe_lane (
    input  logic        clk,
    input  logic [29:0] top_left,      // taps and fractions registered at edge 4
    input  logic [29:0] top_right,
    input  logic [29:0] bottom_left,
    input  logic [29:0] bottom_right,
    input  logic [3:0]  fraction_x,
    input  logic [3:0]  fraction_y,
    output logic [29:0] pixel          // registered at edge 6
);

    // (16 - f) a + f b is written as a + sum over i of 2^i (f[i] ? b : a), so that each fraction bit selects a
    // shifted row instead of driving a multiplier. Each row sum carries 8 of the final rounding constant, because
    // (16 - f)(t + 8) + f (u + 8) is the column sum plus 128, and edge 5 has the time for it. Exact in 14 bits.
    function automatic logic [13:0] blend_row(input logic [9:0] left, input logic [9:0] right, input logic [3:0] fraction);
        logic [13:0] sum;
        sum = 14'(left) + 14'd8;
        for (int i = 0; i < 4; i++)
            sum = sum + (14'(fraction[i] ? right : left) << i);
        return sum;
    endfunction

    // Same form on the row sums, keeping bits 17:8
    function automatic logic [9:0] blend_column(input logic [13:0] top, input logic [13:0] bottom, input logic [3:0] fraction);
        logic [17:0] sum;
        sum = 18'(top);
        for (int i = 0; i < 4; i++)
            sum = sum + (18'(fraction[i] ? bottom : top) << i);
        return 10'(sum >> 8);
    endfunction

    // HORIZONTAL BLEND, EDGE 5
    logic [2:0][13:0] top_sum;
    logic [2:0][13:0] bottom_sum;
    logic [3:0]       fraction_y_held;

    always_ff @(posedge clk) begin
        for (int channel = 0; channel < 3; channel++) begin
            top_sum[channel] <= blend_row(top_left[10*channel +: 10], top_right[10*channel +: 10], fraction_x);
            bottom_sum[channel] <= blend_row(bottom_left[10*channel +: 10], bottom_right[10*channel +: 10], fraction_x);
        end
        fraction_y_held <= fraction_y;
    end

    // VERTICAL BLEND AND ROUNDING, EDGE 6
    always_ff @(posedge clk) begin
        for (int channel = 0; channel < 3; channel++)
            pixel[10*channel +: 10] <= blend_column(top_sum[channel], bottom_sum[channel], fraction_y_held);
    end

endmodule
