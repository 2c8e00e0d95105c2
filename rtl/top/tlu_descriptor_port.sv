// Descriptor port: pin register, held until the fetch takes it, and gated by CTRL.HOLD. HOLD keeps
// out the first descriptor of a pass; once that is taken, the pass's last descriptor is still
// taken, so the pass runs to its end and STATUS.busy falls.
module tlu_descriptor_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,
    input  logic         test_enable,
    input  logic         hold,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] desc_data,

    output logic         fetch_desc_valid,
    input  logic         fetch_desc_ready,
    output logic [127:0] fetch_desc_data,

    input  logic         pass_end,
    output logic         busy
);

    logic reset;
    logic hold_sync;
    logic ready;
    logic accept;
    logic held_valid;
    logic held_next;
    logic data_clk;
    logic last_descriptor;
    logic pass_first;
    logic [1:0] passes;

    assign reset = !rst_n;

    // HOLD from cfg_clk
    // CTRL.HOLD is quasi-static, so a plain synchroniser is enough. It has no reset, so it
    // follows CTRL through a core reset and holds the port from the first ready cycle.
    tlu_sync #(
        .WIDTH (1)
    ) u_hold_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (hold),
        .sync_out (hold_sync)
    );

    // Handshake
    assign desc_ready = ready & sync_rst_n;
    assign accept     = desc_valid & desc_ready;
    assign held_next  = accept | (held_valid & !fetch_desc_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            ready      <= 1'b0;
        end else begin
            held_valid <= held_next;
            ready      <= !held_next & !(hold_sync & !pass_first);
        end
    end

    // Descriptor register
    tlu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (accept),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        fetch_desc_data <= desc_data;
    end

    assign fetch_desc_valid = held_valid;

    // Pass tracking for STATUS.busy
    // A pass counts from its first descriptor at the pin until its last header beat leaves the
    // fetch. One descriptor of the next pass can be taken before that, so up to two passes
    // are counted.
    assign last_descriptor = desc_data[127];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_first <= 1'b0;
            passes     <= 2'd0;
        end else begin
            if (accept)
                pass_first <= !last_descriptor;
            passes <= passes + 2'(accept & last_descriptor) - 2'(pass_end);
        end
    end

    assign busy = pass_first | (passes != 2'd0);

endmodule
