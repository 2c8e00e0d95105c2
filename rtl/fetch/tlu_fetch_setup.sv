// Step setup: reads each walk step's header line once it has arrived, sums the sixteen sub-block
// sizes of every coded superblock and hands line counts and first payload lines to the chooser.
// A header line that came back with an AXI error, or a superblock that is not coded, gets no
// payload lines. One step is in flight at a time, and a step counts as set up when its line
// counts are known, which the release waits for before that step's header beat.
module tlu_fetch_setup (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // Pass and descriptors
    input  logic             pass_start,
    input  logic [1:0]       target_valid,
    input  logic [6:0]       across_last,
    input  logic [6:0]       down_last,
    input  logic [1:0][33:0] payload_line_base,

    // Header buffer
    input  logic [6:0]       prefetch_step,
    output logic [6:0]       setup_step,
    input  logic             line_arrived,
    input  logic             line_error,
    input  logic             release_read,
    output logic             read_enable,
    input  logic [511:0]     read_data,

    // Step done
    output logic             step_done,
    output logic             step_has_payload,

    // Chooser
    output logic             load_valid,
    output logic [3:0][5:0]  load_lines,
    output logic [3:0][33:0] load_line_base,
    input  logic             load_taken
);

    logic                       walker_active;
    logic                       walker_target;
    logic                       read_pending;
    logic                       line_valid;
    logic                       line_error_q;
    logic [511:0]               line;
    logic [33:0]                step_base;
    logic                       sum_valid;
    logic [3:0]                 coded;
    logic [3:0][3:0][7:0]       quad_sum;
    logic [3:0][3:0][7:0]       quad_sum_next;
    logic [3:0][9:0]            size_sum;
    logic [3:0][17:0]           base_low;
    logic [3:0][12:0]           offset_high;
    logic [3:0][5:0]            lines_next;
    logic [3:0][33:0]           base_next;
    logic                       line_gated_clk;
    logic                       sum_gated_clk;
    logic                       load_gated_clk;

    // Setup walk, only the target is needed here
    /* verilator lint_off PINCONNECTEMPTY */
    tlu_fetch_walker u_walker (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (pass_start),
        .advance        (step_done),
        .target_valid   (target_valid),
        .across_last    (across_last),
        .down_last      (down_last),
        .active         (walker_active),
        .target         (walker_target),
        .tile           (),
        .position_first (),
        .position_last  (),
        .pass_last      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Header read, one step at a time
    assign read_enable = walker_active & (setup_step != prefetch_step) & line_arrived & ~release_read &
                         ~read_pending & ~line_valid & ~sum_valid & ~load_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            line_valid   <= 1'b0;
            sum_valid    <= 1'b0;
            load_valid   <= 1'b0;
            setup_step   <= '0;
        end else begin
            read_pending <= read_enable;
            line_valid   <= read_pending;
            sum_valid    <= line_valid;
            if (sum_valid) begin
                load_valid <= 1'b1;
            end else if (load_taken) begin
                load_valid <= 1'b0;
            end
            setup_step <= setup_step + 7'(step_done);
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            line_error_q <= line_error;
            step_base    <= payload_line_base[walker_target];
        end
    end

    // Header line register
    tlu_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (read_pending),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (line_gated_clk)
    );

    always_ff @(posedge line_gated_clk) begin
        line <= read_data;
    end

    // Sub-block size sums, four sizes at a time here and the rest in the next stage
    for (genvar k = 0; k < 4; k++) begin : g_sum
        logic [7:0][6:0] sum_pair;

        for (genvar j = 0; j < 8; j++) begin : g_pair
            assign sum_pair[j] = 7'(line[128*k + 32 + 12*j +: 6]) + 7'(line[128*k + 38 + 12*j +: 6]);
        end
        for (genvar j = 0; j < 4; j++) begin : g_quad
            assign quad_sum_next[k][j] = 8'(sum_pair[2*j]) + 8'(sum_pair[2*j+1]);
        end
    end

    tlu_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (line_valid),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (sum_gated_clk)
    );

    // The first payload line is added in two halves over this stage and the next.
    always_ff @(posedge sum_gated_clk) begin
        for (int k = 0; k < 4; k++) begin
            coded[k]       <= line[128*k +: 2] == 2'd2 && !line_error_q;
            quad_sum[k]    <= quad_sum_next[k];
            base_low[k]    <= 18'(step_base[16:0]) + 18'(line[128*k + 2 +: 17]);
            offset_high[k] <= line[128*k + 19 +: 13];
        end
    end

    // Line counts, ceil(sum / 32), and first payload lines
    for (genvar k = 0; k < 4; k++) begin : g_count
        assign size_sum[k]   = 10'(quad_sum[k][0]) + 10'(quad_sum[k][1]) + 10'(quad_sum[k][2]) + 10'(quad_sum[k][3]);
        assign lines_next[k] = coded[k] ? 6'(size_sum[k][9:5]) + 6'(size_sum[k][4:0] != 5'd0) : 6'd0;
        assign base_next[k]  = {step_base[33:17] + 17'(offset_high[k]) + 17'(base_low[k][17]), base_low[k][16:0]};
    end

    assign step_done        = sum_valid;
    assign step_has_payload = |(coded & {|quad_sum[3], |quad_sum[2], |quad_sum[1], |quad_sum[0]});

    tlu_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (load_gated_clk)
    );

    always_ff @(posedge load_gated_clk) begin
        load_lines     <= lines_next;
        load_line_base <= base_next;
    end

endmodule
