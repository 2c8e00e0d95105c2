// Descriptor store for two render targets and the pass state.
// A pass is every descriptor up to the one with bit 127. After that one is accepted,
// desc_ready stays low until the pass's last header beat leaves, so that the clear colors
// and bases stay fixed for every tile of the pass still waiting in the unit.
module tlu_fetch_descriptors (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             desc_valid,
    output logic             desc_ready,
    // Base addresses are line aligned, so their low six bits are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]     desc_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             pass_done,
    output logic             pass_start,
    output logic [1:0]       target_valid,
    output logic [6:0]       across_last,
    output logic [6:0]       down_last,
    output logic [1:0][33:0] header_line_base,
    output logic [1:0][33:0] payload_line_base,
    output logic [1:0][31:0] clear_color
);

    logic accept;
    logic busy;
    logic last_descriptor;
    logic target;

    assign accept          = desc_valid & desc_ready;
    assign last_descriptor = desc_data[127];
    assign target          = desc_data[126];

    // Pass state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_ready   <= 1'b0;
            busy         <= 1'b0;
            pass_start   <= 1'b0;
            target_valid <= 2'b00;
        end else begin
            pass_start <= accept & last_descriptor;
            if (accept) begin
                desc_ready <= ~last_descriptor;
                busy       <= 1'b1;
            end else if (pass_done) begin
                desc_ready <= 1'b1;
                busy       <= 1'b0;
            end else if (!busy) begin
                desc_ready <= 1'b1;
            end
            if (accept) begin
                target_valid[target] <= 1'b1;
            end else if (pass_done) begin
                target_valid <= 2'b00;
            end
        end
    end

    // Pass geometry from the last descriptor
    always_ff @(posedge clk) begin
        if (accept && last_descriptor) begin
            across_last <= desc_data[118:112];
            down_last   <= desc_data[125:119];
        end
    end

    // Per-target bases and clear color
    for (genvar t = 0; t < 2; t++) begin : g_target
        logic        gated_clk;
        logic [33:0] header_line;
        logic [33:0] payload_line;
        logic [31:0] color;

        tlu_clock_gate u_gate (
            .clk         (clk),
            .enable      (accept && target == 1'(t)),
            .reset       (~rst_n),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            header_line  <= desc_data[39:6];
            payload_line <= desc_data[79:46];
            color        <= desc_data[111:80];
        end

        assign header_line_base[t]  = header_line;
        assign payload_line_base[t] = payload_line;
        assign clear_color[t]       = color;
    end

endmodule
