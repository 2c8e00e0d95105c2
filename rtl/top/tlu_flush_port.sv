// Flush port: pin registers, the read broadcast to the four slices and the return of their data.
// A read accepted at a clock edge returns its data six edges later: pin register, slice address
// register, tile-memory read, slice data register, south strip register and output register.
// The scoreboard's full, last and tile state reaches the pins through one output register.
module tlu_flush_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,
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

    output logic         read_valid,
    output logic         read_half,
    output logic         read_target,
    output logic [5:0]   read_word,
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
    logic         strip_clk;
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

    // Read pin register
    // Its outputs go straight to the four slices' address registers. A repeater stage for
    // this broadcast, or for the slice data on its way south, would be one more register here
    // and one more bit of stage_valid; the latency must stay at most 8 cycles.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            read_half   <= 1'b0;
            read_target <= 1'b0;
            read_word   <= 6'd0;
        end else begin
            read_valid <= read_accept;
            if (read_accept) begin
                read_half   <= flush_rd_half;
                read_target <= flush_rd_target;
                read_word   <= flush_rd_word;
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
            stage_valid <= {stage_valid[4:1], read_valid};
    end

    // South strip register
    tlu_clock_gate u_strip_gate (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (strip_clk)
    );

    always_ff @(posedge strip_clk) begin
        strip_data <= read_data;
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
    always_ff @(posedge clk) begin
        if (!rst_n) begin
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
