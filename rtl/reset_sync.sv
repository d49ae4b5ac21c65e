// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_out
);

    logic [1:0] release_stage;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in)
            release_stage <= 2'b00;
        else
            release_stage <= {release_stage[0], 1'b1};
    end

    // Scan drives the reset from the pin so that test can control it.
    assign reset_out = test_mode ? !reset_n_in : !release_stage[1];

endmodule
