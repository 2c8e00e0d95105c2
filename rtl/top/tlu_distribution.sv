// Payload distribution between the fetch and the four slices.
// Each fetch beat is registered once and driven onto the shared 512-bit bus, with the valid of
// its slice, or of all four for a header beat. On the way in, a clear header becomes a constant
// header with the target's clear color, and a reserved header, or every header of a line that
// came back with an AXI error, becomes constant color 0, so every slice still finishes its
// superblock. The slices' FIFO pops go back to the fetch as credits through one register.
module tlu_distribution (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         beat_valid,
    input  logic [511:0] beat_data,
    input  logic         beat_header,
    input  logic [1:0]   beat_slice,
    input  logic         beat_target,
    input  logic         beat_half,
    input  logic         beat_position_last,
    input  logic         beat_pass_last,
    input  logic [13:0]  beat_tile,
    input  logic         beat_error,
    input  logic [31:0]  beat_color,
    output logic [3:0]   slice_pop,
    output logic         pass_end,

    output logic [3:0]   in_valid,
    output logic [511:0] in_data,
    output logic         in_header,
    output logic         in_target,
    output logic         in_half,
    output logic         in_position_last,
    input  logic [3:0]   in_pop,

    output logic         header_valid,
    output logic         header_half,
    output logic         header_position_last,
    output logic         header_pass_last,
    output logic [13:0]  header_tile,

    output logic         header_error,
    output logic         payload_error,
    output logic         reserved_error
);

    localparam logic [1:0] KIND_CLEAR    = 2'd0;
    localparam logic [1:0] KIND_CONSTANT = 2'd1;
    localparam logic [1:0] KIND_RESERVED = 2'd3;

    logic         reset;
    logic [511:0] rewritten;
    logic [3:0]   reserved;
    logic [3:0]   slice_select;
    logic         data_clk;

    assign reset = !rst_n;

    // Header rewrite
    for (genvar k = 0; k < 4; k++) begin : g_header
        logic [1:0] kind;
        logic       to_clear;
        logic       to_zero;

        assign kind     = beat_data[128*k +: 2];
        assign to_clear = beat_header & !beat_error & (kind == KIND_CLEAR);
        assign to_zero  = beat_header & (beat_error | (kind == KIND_RESERVED));

        assign reserved[k] = kind == KIND_RESERVED;

        assign rewritten[128*k +: 2]       = (to_clear | to_zero) ? KIND_CONSTANT : kind;
        assign rewritten[128*k+2 +: 30]    = beat_data[128*k+2 +: 30];
        assign rewritten[128*k+32 +: 32]   = to_zero ? 32'd0 : (to_clear ? beat_color : beat_data[128*k+32 +: 32]);
        assign rewritten[128*k+64 +: 64]   = beat_data[128*k+64 +: 64];
    end

    // Slice valids
    assign slice_select = beat_header ? 4'b1111 : (4'b0001 << beat_slice);

    always_ff @(posedge clk) begin
        if (!rst_n)
            in_valid <= 4'd0;
        else
            in_valid <= beat_valid ? slice_select : 4'd0;
    end

    // Beat register
    tlu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        in_data          <= rewritten;
        in_header        <= beat_header;
        in_target        <= beat_target;
        in_half          <= beat_half;
        in_position_last <= beat_position_last;
        header_pass_last <= beat_pass_last;
        header_tile      <= beat_tile;
    end

    // Last header beat of a pass, as it leaves the fetch
    assign pass_end = beat_valid & beat_header & beat_position_last & beat_pass_last;

    // Header events for the scoreboard
    assign header_valid         = in_valid[0] & in_header;
    assign header_half          = in_half;
    assign header_position_last = in_position_last;

    // Error events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_error   <= 1'b0;
            payload_error  <= 1'b0;
            reserved_error <= 1'b0;
        end else begin
            header_error   <= beat_valid & beat_header & beat_error;
            payload_error  <= beat_valid & !beat_header & beat_error;
            reserved_error <= beat_valid & beat_header & !beat_error & (|reserved);
        end
    end

    // Credit returns
    always_ff @(posedge clk) begin
        if (!rst_n)
            slice_pop <= 4'd0;
        else
            slice_pop <= in_pop;
    end

endmodule
