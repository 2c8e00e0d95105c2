// In-order release to the top. Each walk step sends its header beat from the header buffer and
// then its payload slots in ring order from the reorder buffer, each once it has arrived and its
// slice has a credit, while header slots are passed over once their responses are in. The
// decision looks at the two-slot window at the release pointer, so that a header slot next to a
// payload slot costs no cycle. Buffer reads start from the decision and the beat leaves through
// the output registers two cycles later.
module tlu_fetch_release (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // Pass and descriptors
    input  logic             pass_start,
    input  logic [1:0]       target_valid,
    input  logic [6:0]       across_last,
    input  logic [6:0]       down_last,
    input  logic [1:0][31:0] clear_color,
    output logic             pass_done,

    // Steps
    input  logic [6:0]       setup_step,
    output logic [5:0]       release_line,
    input  logic             line_arrived,
    input  logic             line_error,
    input  logic             line_has_payload,
    output logic             header_release,

    // Window
    input  logic [1:0][6:0]  window_slot,
    input  logic [1:0]       window_arrived,
    input  logic [1:0]       window_header,
    input  logic [1:0]       window_error,
    input  logic [1:0][1:0]  window_slice,
    input  logic [1:0]       window_group_last,
    output logic [1:0]       release_count,

    // Buffer reads
    output logic             header_read,
    output logic             payload_read,
    output logic [6:0]       payload_read_slot,
    input  logic [511:0]     header_read_data,
    input  logic [511:0]     payload_read_data,

    // Credits
    input  logic [3:0]       slice_pop,
    input  logic             half_freed,

    // Output beat
    output logic             out_valid,
    output logic [511:0]     out_data,
    output logic             out_header,
    output logic [1:0]       out_slice,
    output logic             out_target,
    output logic             out_half,
    output logic             out_position_last,
    output logic             out_pass_last,
    output logic [13:0]      out_tile,
    output logic             out_error,
    output logic [31:0]      out_color
);

    logic [6:0]       release_step;
    logic             walker_active;
    logic             walker_target;
    logic [13:0]      walker_tile;
    logic             walker_position_first;
    logic             walker_position_last;
    logic             walker_pass_last;
    logic             payload_phase;
    logic             payload_target;
    logic             header_ready;
    logic             header_fresh;
    logic             header_error;
    logic             header_has_payload;
    logic [3:0][2:0]  credit;
    logic [3:0]       credit_free;
    logic [1:0]       tile_credit;
    logic             half;
    logic [1:0]       skip;
    logic [1:0]       payload_ready;
    logic             header_beat;
    logic             payload_beat;
    logic             second;
    logic [1:0]       beat_slice;
    logic             beat_group_last;
    logic             beat_error;
    logic [3:0]       take;
    logic             stage_valid;
    logic             stage_header;
    logic [1:0]       stage_slice;
    logic             stage_target;
    logic             stage_half;
    logic             stage_position_last;
    logic             stage_pass_last;
    logic [13:0]      stage_tile;
    logic             stage_error;
    logic [31:0]      stage_color;
    logic             data_gated_clk;

    tlu_fetch_walker u_walker (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (pass_start),
        .advance        (header_beat),
        .target_valid   (target_valid),
        .across_last    (across_last),
        .down_last      (down_last),
        .active         (walker_active),
        .target         (walker_target),
        .tile           (walker_tile),
        .position_first (walker_position_first),
        .position_last  (walker_position_last),
        .pass_last      (walker_pass_last)
    );

    // Header line status, one cycle old, so it is not used in the cycle after a header beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_ready <= 1'b0;
            header_fresh <= 1'b0;
        end else begin
            header_ready <= line_arrived & (setup_step != release_step);
            header_fresh <= ~header_beat;
        end
    end

    always_ff @(posedge clk) begin
        header_error       <= line_error;
        header_has_payload <= line_has_payload;
    end

    // Credit checks. A credit returning in this cycle counts at once, which shortens the credit
    // loop through the top and the slice by one cycle.
    for (genvar k = 0; k < 4; k++) begin : g_free
        assign credit_free[k] = (credit[k] != 3'd0) | slice_pop[k];
    end

    // Release decision
    assign skip[0]          = window_arrived[0] & window_header[0];
    assign skip[1]          = window_arrived[1] & window_header[1];
    assign payload_ready[0] = payload_phase & window_arrived[0] & ~window_header[0] & credit_free[window_slice[0]];
    assign payload_ready[1] = payload_phase & window_arrived[1] & ~window_header[1] & credit_free[window_slice[1]];

    assign header_beat = ~payload_phase & header_ready & header_fresh & walker_active & (&credit_free) &
                         (tile_credit != 2'd0 | half_freed | ~walker_position_first);

    always_comb begin
        payload_beat = 1'b0;
        second       = 1'b0;
        if (header_beat) begin
            release_count = skip[0] ? (skip[1] ? 2'd2 : 2'd1) : 2'd0;
        end else if (payload_ready[0]) begin
            payload_beat  = 1'b1;
            release_count = skip[1] ? 2'd2 : 2'd1;
        end else if (skip[0]) begin
            payload_beat  = payload_ready[1];
            second        = payload_ready[1];
            release_count = (skip[1] | payload_ready[1]) ? 2'd2 : 2'd1;
        end else begin
            release_count = 2'd0;
        end
    end

    assign beat_slice      = window_slice[second];
    assign beat_group_last = window_group_last[second];
    assign beat_error      = window_error[second];

    // Buffer reads
    assign release_line      = release_step[5:0];
    assign header_read       = header_beat;
    assign header_release    = header_beat;
    assign payload_read      = payload_beat;
    assign payload_read_slot = window_slot[second];

    // Step state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            payload_phase <= 1'b0;
            release_step  <= '0;
            half          <= 1'b0;
        end else begin
            if (header_beat) begin
                payload_phase <= header_has_payload;
                release_step  <= release_step + 7'd1;
                half          <= half ^ walker_position_last;
            end else if (payload_beat && beat_group_last) begin
                payload_phase <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (header_beat) begin
            payload_target <= walker_target;
        end
    end

    // Credits
    for (genvar k = 0; k < 4; k++) begin : g_credit
        assign take[k] = header_beat | (payload_beat & beat_slice == 2'(k));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit[k] <= 3'd6;
            end else begin
                credit[k] <= credit[k] - 3'(take[k]) + 3'(slice_pop[k]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_credit <= 2'd2;
        end else begin
            tile_credit <= tile_credit - 2'(header_beat & walker_position_first) + 2'(half_freed);
        end
    end

    // Read stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= header_beat | payload_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (header_beat || payload_beat) begin
            stage_header        <= header_beat;
            stage_slice         <= beat_slice;
            stage_target        <= header_beat ? walker_target : payload_target;
            stage_half          <= half;
            stage_position_last <= walker_position_last;
            stage_pass_last     <= walker_pass_last;
            stage_tile          <= walker_tile;
            stage_error         <= header_beat ? header_error : beat_error;
            stage_color         <= clear_color[walker_target];
        end
    end

    assign pass_done = stage_valid & stage_header & stage_pass_last & stage_position_last;

    // Output registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid) begin
            out_header        <= stage_header;
            out_slice         <= stage_slice;
            out_target        <= stage_target;
            out_half          <= stage_half;
            out_position_last <= stage_position_last;
            out_pass_last     <= stage_pass_last;
            out_tile          <= stage_tile;
            out_error         <= stage_error;
            out_color         <= stage_color;
        end
    end

    tlu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (stage_valid),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (data_gated_clk)
    );

    always_ff @(posedge data_gated_clk) begin
        out_data <= stage_header ? header_read_data : payload_read_data;
    end

endmodule
