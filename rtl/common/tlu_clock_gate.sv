// Clock gate around the kit's integrated clock-gating cell
module tlu_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,
    input  logic test_enable,
    output logic gated_clk
);

    // The reset opens the gate so that a synchronous reset reaches the registers behind it.
    logic open_enable;

    assign open_enable = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open_enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
