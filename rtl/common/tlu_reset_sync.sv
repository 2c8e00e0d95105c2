// Reset synchroniser: asserts and releases two clocks after the pin
module tlu_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic rst_n_out
);

    // The kit's scan flops have no reset pin, so the reset is taken on the clock and acts only
    // while the clock runs.
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= async_rst_n;
        stage2 <= stage1;
    end

    assign rst_n_out = stage2;

endmodule
