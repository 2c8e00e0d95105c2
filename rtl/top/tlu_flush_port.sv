// Flush port: pin registers, the read broadcast to the four slices and the return of their data.
// A read accepted at a clock edge returns its data six edges later: pin register, slice address
// register, tile-memory read, slice data register, strip register and output register.
// Each slice has its own copy of the read pin register and its own strip register, both placed
// just south of the slice, so no single cycle crosses the stack of slices to reach a slice.
// The scoreboard's full, last and tile state reaches the pins through one output register.
module tlu_flush_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,
    input  logic [3:0]   read_rst_n,
    input  logic         state_rst_n,
    input  logic         test_enable,

    output logic         flush_ready,
    input  logic         flush_rd_valid,
    input  logic         flush_rd_half,
    input  logic         flush_rd_target,
    input  logic [5:0]   flush_rd_word,
    output logic         flush_rd_data_valid,
    output logic [511:0] flush_rd_data,
    input  logic         flush_release_valid,
    input  logic         flush_release_half,
    output logic [1:0]   flush_full,
    output logic [1:0]   flush_last,
    output logic [27:0]  flush_tile,

    output logic [3:0]   read_valid,
    output logic [3:0]   read_half,
    output logic [3:0]   read_target,
    output logic [23:0]  read_word,
    input  logic [511:0] read_data,

    output logic         release_valid,
    output logic         release_half,
    input  logic [1:0]   half_full,
    input  logic [1:0]   half_last,
    input  logic [27:0]  half_tile
);

    logic         reset;
    logic         ready;
    logic         read_accept;
    logic [5:1]   stage_valid;
    logic [511:0] strip_data;
    logic [3:0]   strip_clk;
    logic         output_clk;

    assign reset = !rst_n;

    // Ready
    always_ff @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= 1'b1;
    end

    assign flush_ready = ready & sync_rst_n;
    assign read_accept = flush_rd_valid & flush_ready;

    // Read pin registers, one copy for each slice
    // The copies carry keep so that synthesis does not merge them, and each takes the last
    // reset stage that sits in its own channel or strip. The address fields load every cycle,
    // because the slices and the scoreboard use them only with read_valid, and an enable would
    // spread the accept signal to every field of every copy. A repeater stage for the slice data on
    // its way south would be one more register and one more bit of stage_valid; the latency
    // must stay at most 8 cycles.
    for (genvar k = 0; k < 4; k++) begin : g_read
        (* keep *)
        always_ff @(posedge clk) begin
            if (!read_rst_n[k]) begin
                read_valid[k]         <= 1'b0;
                read_half[k]          <= 1'b0;
                read_target[k]        <= 1'b0;
                read_word[6*k +: 6]   <= 6'd0;
            end else begin
                read_valid[k]       <= read_accept;
                read_half[k]        <= flush_rd_half;
                read_target[k]      <= flush_rd_target;
                read_word[6*k +: 6] <= flush_rd_word;
            end
        end
    end

    // Read pipeline valids
    // Stage 1 is the slice address register, 2 the tile-memory read, 3 the slice data
    // register, 4 the south strip register and 5 the output register.
    always_ff @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 5'd0;
        else
            stage_valid <= {stage_valid[4:1], read_valid[3]};
    end

    // Strip registers, one clock gate for each slice's 128 bits
    for (genvar k = 0; k < 4; k++) begin : g_strip
        tlu_clock_gate u_strip_gate (
            .clk         (clk),
            .enable      (stage_valid[3]),
            .reset       (reset),
            .test_enable (test_enable),
            .gated_clk   (strip_clk[k])
        );

        always_ff @(posedge strip_clk[k]) begin
            strip_data[128*k +: 128] <= read_data[128*k +: 128];
        end
    end

    // Output register
    tlu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (stage_valid[4]),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        flush_rd_data <= strip_data;
    end

    assign flush_rd_data_valid = stage_valid[5];

    // Release pin register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_half  <= 1'b0;
        end else begin
            release_valid <= flush_release_valid & flush_ready;
            release_half  <= flush_release_half;
        end
    end

    // Half state to the pins
    // The synchronous reset folds into the D input of each bit beside its scoreboard source, so it
    // takes the reset stage that sits in the scoreboard's strip. With the south strip's stage, the
    // reset ran from the south edge up to the scoreboard and back (about 630 um at SS in revision
    // two's run 409, 3.8 ps short of setup). Both stages load the same synchronised reset at
    // every edge, so the registers leave reset in the same cycle as before.
    always_ff @(posedge clk) begin
        if (!state_rst_n) begin
            flush_full <= 2'd0;
            flush_last <= 2'd0;
            flush_tile <= 28'd0;
        end else begin
            flush_full <= half_full;
            flush_last <= half_last;
            flush_tile <= half_tile;
        end
    end

endmodule
