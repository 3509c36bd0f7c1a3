// Integrated clock gate with the scan test enable.
module fxe_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    input  logic scan_mode,
    output logic gated_clk
);

    logic test_enable;

    assign test_enable = scan_en | scan_mode;

    ICGx1_ASAP7_75t_L u_icg (
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
