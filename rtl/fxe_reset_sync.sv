// Reset synchronizer with a test bypass.
module fxe_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic sync_rst_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    // In test the reset comes straight from its port, so that the tester controls it
    assign sync_rst_n = scan_mode ? rst_n : second_stage;

endmodule
