// Issue stage of the slice: superblock headers, the payload line window and the coarse shift.
// A header moves from the FIFO head into a queued slot and from there into the current superblock,
// whose sixteen sub-blocks are issued in order. Payload lines move from the FIFO into a two-line
// window, and a sub-block that reaches past the window reads the FIFO head as its third line.
// Each issue steps the start position by the header's size and drops the lines it has passed.
module tlu_slice_aligner (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic [1:0]   slice_id,

    input  logic         head_line,
    input  logic         head_header,
    input  logic [511:0] head_data,
    input  logic         head_target,
    input  logic         head_half,
    input  logic         head_position_last,
    output logic         head_pop,

    output logic         align_valid,
    input  logic         align_ready,
    output logic [607:0] align_data,
    output logic [1:0]   align_offset,
    output logic [1:0]   align_offset_inverted,
    output logic [5:0]   align_size,
    output logic [3:0]   align_index,
    output logic         align_half,
    output logic         align_target,
    output logic         align_position_last,
    output logic         align_superblock_last,
    output logic         align_constant,
    output logic         align_short
);

    // Header of this slice
    logic        header_coded;
    logic [95:0] header_fields;

    assign header_coded  = head_data[128*slice_id +: 2] == 2'd2;
    assign header_fields = head_data[128*slice_id + 32 +: 96];

    // Queued header
    logic        queued_valid;
    logic        queued_coded;
    logic [95:0] queued_fields;
    logic        queued_half;
    logic        queued_target;
    logic        queued_position_last;
    logic        header_take;
    logic        queued_clk;

    tlu_clock_gate u_queued_gate (
        .clk         (clk),
        .enable      (header_take),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (queued_clk)
    );

    always_ff @(posedge queued_clk) begin
        queued_coded         <= header_coded;
        queued_fields        <= header_fields;
        queued_half          <= head_half;
        queued_target        <= head_target;
        queued_position_last <= head_position_last;
    end

    // Current superblock
    logic        current_valid;
    logic        current_coded;
    logic [95:0] current_fields;
    logic        current_half;
    logic        current_target;
    logic        current_position_last;
    logic [3:0]  current_index;
    logic        current_load;
    logic        current_step;
    logic        current_clk;

    tlu_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (current_load | current_step),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (current_clk)
    );

    // Sizes shift out as sub-blocks issue. A constant superblock keeps its color in the low bits.
    // The gate opens for a load only while no superblock is current or its last sub-block is
    // up, so those registers choose between load and shift without waiting for the issue.
    logic superblock_last;
    logic current_from_queue;

    assign current_from_queue = !current_valid || superblock_last;

    always_ff @(posedge current_clk) begin
        if (current_from_queue) begin
            current_coded         <= queued_coded;
            current_fields        <= queued_fields;
            current_half          <= queued_half;
            current_target        <= queued_target;
            current_position_last <= queued_position_last;
        end else begin
            current_fields        <= {6'd0, current_fields[95:6]};
        end
    end

    // Current sub-block. Its start, the start of the sub-block after it and the lines it
    // needs are computed one cycle ahead, so the issue decision starts from registers.
    logic [5:0] size;
    logic [1:0] position_fine;
    logic [2:0] position_low;
    logic [2:0] position_high_inverted;
    logic [4:0] following;
    logic       reads_payload;
    logic       needs_second;
    logic       needs_third;
    logic [1:0] lines_passed;

    assign size = current_fields[5:0];

    // Issue decision
    logic [3:0] pending_drops;
    logic [1:0] window_valid;
    logic       payload_ready;
    logic       stage_free;
    logic       issue;

    assign payload_ready = pending_drops == 4'd0
                        && window_valid[0]
                        && (!needs_second || window_valid[1])
                        && (!needs_third || head_line);

    assign stage_free = !align_valid || align_ready;
    assign issue      = current_valid && stage_free && (!reads_payload || payload_ready);

    // Next sub-block of this superblock
    logic [5:0] step_size;
    logic [5:0] step_advance;
    logic [5:0] step_length;
    logic [6:0] step_following;
    logic [6:0] step_end;
    logic       step_last;

    assign step_size      = current_fields[11:6];
    assign step_advance   = current_coded ? step_size : 6'd0;
    assign step_length    = (step_size > 6'd35) ? 6'd35 : step_size;
    assign step_following = {2'd0, following} + {1'b0, step_advance};
    assign step_end       = {2'd0, following} + {1'b0, step_length};
    assign step_last      = current_index == 4'd14;

    // First sub-block of the queued superblock
    logic [5:0] first_size;
    logic [5:0] first_advance;
    logic [5:0] first_length;

    assign first_size    = queued_fields[5:0];
    assign first_advance = queued_coded ? first_size : 6'd0;
    assign first_length  = (first_size > 6'd35) ? 6'd35 : first_size;

    // The last sub-block also passes its partly used line, so no line holds two superblocks
    logic [6:0] following_next;
    logic [6:0] end_next;
    logic       last_next;

    logic [4:0] position_next;

    assign position_next  = current_load ? 5'd0 : following;
    assign following_next = current_load ? {1'b0, first_advance} : step_following;
    assign end_next       = current_load ? {1'b0, first_length} : step_end;
    assign last_next      = !current_load && step_last;

    // Line drops. Both outcomes of the issue decision are worked out from registers, and the
    // decision selects between them late, because it is the slowest signal here.
    logic [1:0] window_count;
    logic [3:0] drop_total       [2];
    logic [1:0] window_drop      [2];
    logic [1:0] window_remaining [2];
    logic [3:0] drop_left        [2];
    logic       drops_done       [2];
    logic       window_shift     [2];

    assign window_count = {1'b0, window_valid[0]} + {1'b0, window_valid[1]};

    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
        assign drop_total[outcome]       = pending_drops + (outcome == 1 ? {2'd0, lines_passed} : 4'd0);
        assign window_drop[outcome]      = (drop_total[outcome] < {2'd0, window_count})
                                         ? drop_total[outcome][1:0] : window_count;
        assign window_remaining[outcome] = window_count - window_drop[outcome];
        assign drop_left[outcome]        = drop_total[outcome] - {2'd0, window_drop[outcome]};
        assign drops_done[outcome]       = drop_left[outcome] == 4'd0;
        assign window_shift[outcome]     = window_drop[outcome] == 2'd1 && window_count == 2'd2;
    end

    logic [1:0] remaining;
    logic       head_drop;
    logic       head_load;
    logic       shift_second;
    logic       load_first;
    logic       load_second;

    assign remaining    = window_remaining[issue];
    assign head_drop    = head_line && !drops_done[issue];
    assign head_load    = head_line && drops_done[issue] && remaining != 2'd2;
    assign shift_second = window_shift[issue];
    assign load_first   = head_load && remaining == 2'd0;
    assign load_second  = head_load && remaining == 2'd1;

    // Header hand-over
    assign current_step = issue && current_coded;
    assign current_load = queued_valid && (!current_valid || (issue && superblock_last));
    assign header_take  = head_header && (!queued_valid || current_load);
    assign head_pop     = head_drop || head_load || header_take;

    // Window
    logic [511:0] window_first;
    logic [511:0] window_second;
    logic         window_first_clk;
    logic         window_second_clk;

    tlu_clock_gate u_window_first_gate (
        .clk         (clk),
        .enable      (shift_second | load_first),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (window_first_clk)
    );

    tlu_clock_gate u_window_second_gate (
        .clk         (clk),
        .enable      (load_second),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (window_second_clk)
    );

    // The first line takes the second whenever that is held and at most one line is passed, so
    // the select comes from registers and only the gate waits for the issue decision
    logic first_from_second;

    assign first_from_second = window_valid[1] && !lines_passed[1];

    always_ff @(posedge window_first_clk) begin
        window_first <= first_from_second ? window_second : head_data;
    end

    always_ff @(posedge window_second_clk) begin
        window_second <= head_data;
    end

    // Control state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queued_valid    <= 1'b0;
            current_valid   <= 1'b0;
            current_index   <= '0;
            position_fine          <= '0;
            position_low           <= '0;
            position_high_inverted <= '1;
            following       <= '0;
            reads_payload   <= 1'b0;
            needs_second    <= 1'b0;
            needs_third     <= 1'b0;
            superblock_last <= 1'b0;
            lines_passed    <= '0;
            pending_drops   <= '0;
            window_valid    <= '0;
        end else begin
            queued_valid  <= header_take || (queued_valid && !current_load);
            current_valid <= current_load || (current_valid && !(issue && superblock_last));
            if (current_load) begin
                current_index <= '0;
            end else if (issue) begin
                current_index <= current_index + 4'd1;
            end
            if (current_load || issue) begin
                position_fine          <= position_next[1:0];
                position_low           <= position_next[4:2];
                position_high_inverted <= ~position_next[4:2];
                following       <= following_next[4:0];
                reads_payload   <= current_load ? queued_coded && first_size >= 6'd3
                                                : current_coded && step_size >= 6'd3;
                needs_second    <= end_next > 7'd32;
                needs_third     <= end_next > 7'd64;
                superblock_last <= last_next;
                lines_passed    <= following_next[6:5]
                                 + {1'b0, last_next && following_next[4:0] != 5'd0};
            end
            pending_drops   <= drop_left[issue] - {3'd0, head_drop};
            window_valid[0] <= remaining != 2'd0 || head_load;
            window_valid[1] <= remaining == 2'd2 || load_second;
        end
    end

    // Coarse shift by whole groups of four halfwords. Each half of the output has its own copy
    // of the start position, so that no register drives the selects of the whole shifter. The
    // copy of the upper half is kept inverted, which stops synthesis from merging the two.
    logic [1055:0] window_halfwords;
    logic [607:0]  coarse_data;

    assign window_halfwords = {head_data[31:0], window_second, window_first};

    tlu_slice_shifter #(
        .UNIT       (16),
        .IN_UNITS   (47),
        .OUT_UNITS  (19),
        .STEP       (4),
        .SHIFT_BITS (3)
    ) u_coarse_low (
        .data_in  (window_halfwords[751:0]),
        .shift    (position_low),
        .data_out (coarse_data[303:0])
    );

    tlu_slice_shifter #(
        .UNIT       (16),
        .IN_UNITS   (47),
        .OUT_UNITS  (19),
        .STEP       (4),
        .SHIFT_BITS (3)
    ) u_coarse_high (
        .data_in  (window_halfwords[1055:304]),
        .shift    (~position_high_inverted),
        .data_out (coarse_data[607:304])
    );

    // Issued sub-block. Sub-blocks that read no payload carry their fill color as bases with
    // zero widths, so the unpack writes them like any sub-block of bases only.
    logic [31:0] fill_color;
    logic        align_clk;

    assign fill_color = current_coded ? 32'd0 : current_fields[31:0];

    tlu_clock_gate u_align_gate (
        .clk         (clk),
        .enable      (issue),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (align_clk)
    );

    always_ff @(posedge align_clk) begin
        if (reads_payload) begin
            align_data            <= coarse_data;
            align_offset          <= position_fine;
            align_offset_inverted <= ~position_fine;
        end else begin
            align_data            <= {coarse_data[607:48], 16'd0, fill_color};
            align_offset          <= 2'd0;
            align_offset_inverted <= 2'd3;
        end
        align_size            <= size;
        align_index           <= current_index;
        align_half            <= current_half;
        align_target          <= current_target;
        align_position_last   <= current_position_last;
        align_superblock_last <= superblock_last;
        align_constant        <= !current_coded;
        align_short           <= current_coded && size < 6'd3;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
        end else begin
            align_valid <= issue || (align_valid && !align_ready);
        end
    end

`ifndef SYNTHESIS
    // Checks start at the first reset, since the reset reaches the slice through the top's
    // pipeline and the state is random before it
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Drops wait only for lines that have not arrived
    pending_empty_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(pending_drops != 4'd0 && window_valid != 2'd0));
`endif

endmodule
