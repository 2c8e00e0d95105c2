// Residual unpack and reconstruction. A sub-block from the issue stage is shifted into place
// once, and its widths give each channel's first residual. It is then written in
// 16 / PIXELS_PER_CYCLE beats: each beat shifts every channel to the beat's first pixel, cuts the
// residuals at the channel's width and adds the base.
module tlu_slice_unpack #(
    parameter int PIXELS_PER_CYCLE = 8
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_enable,

    input  logic                          align_valid,
    output logic                          align_ready,
    input  logic [607:0]                  align_data,
    input  logic [1:0]                    align_offset,
    input  logic [1:0]                    align_offset_inverted,
    input  logic [5:0]                    align_size,
    input  logic [3:0]                    align_index,
    input  logic                          align_half,
    input  logic                          align_target,
    input  logic                          align_position_last,
    input  logic                          align_superblock_last,
    input  logic                          align_constant,
    input  logic                          align_short,

    output logic [3:0]                    write_enable,
    output logic [6:0]                    write_address,
    output logic [32*PIXELS_PER_CYCLE-1:0] write_data,

    output logic                          done_valid,
    output logic                          done_half,
    output logic                          done_position_last,
    output logic                          error_pulse
);

    localparam int BEATS          = 16 / PIXELS_PER_CYCLE;
    localparam int BEAT_BITS      = $clog2(BEATS);
    localparam int UNIT           = PIXELS_PER_CYCLE;
    localparam int RESIDUAL_UNITS = 512 / UNIT;
    localparam int FIELD_BITS     = 8 * PIXELS_PER_CYCLE;

    // Fine shift, in two halves with their own copies of the offset
    logic [559:0] subblock;

    tlu_slice_shifter #(
        .UNIT       (16),
        .IN_UNITS   (21),
        .OUT_UNITS  (18),
        .STEP       (1),
        .SHIFT_BITS (2)
    ) u_fine_low (
        .data_in  (align_data[335:0]),
        .shift    (align_offset),
        .data_out (subblock[287:0])
    );

    tlu_slice_shifter #(
        .UNIT       (16),
        .IN_UNITS   (20),
        .OUT_UNITS  (17),
        .STEP       (1),
        .SHIFT_BITS (2)
    ) u_fine_high (
        .data_in  (align_data[607:288]),
        .shift    (~align_offset_inverted),
        .data_out (subblock[559:288])
    );

    // Channel widths
    logic [3:0] width [4];
    logic [5:0] prefix [4];

    for (genvar channel = 0; channel < 4; channel++) begin : g_width
        assign width[channel] = subblock[32 + 4*channel +: 4];
    end

    assign prefix[0] = 6'd0;
    assign prefix[1] = {2'd0, width[0]};
    assign prefix[2] = {2'd0, width[0]} + {2'd0, width[1]};
    assign prefix[3] = prefix[2] + {2'd0, width[2]};

    // Sub-block held for its beats
    logic                 held_valid;
    logic [BEAT_BITS-1:0] held_beat;
    logic                 held_last_beat;
    logic                 held_load;
    logic [31:0]          held_bases;
    logic [511:0]         held_residuals;
    logic [3:0]           held_width [4];
    logic [4:0]           held_pair [2];
    logic [5:0]           held_size_less;
    logic                 held_wide;
    logic                 held_constant;
    logic                 held_short;
    logic [3:0]           held_index;
    logic                 held_half;
    logic                 held_target;
    logic                 held_position_last;
    logic                 held_superblock_last;
    logic                 held_clk;

    assign held_last_beat = held_beat == BEAT_BITS'(BEATS - 1);
    assign align_ready    = !held_valid || held_last_beat;
    assign held_load      = align_valid && align_ready;

    tlu_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (held_load),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_bases           <= subblock[31:0];
        held_residuals       <= subblock[559:48];
        held_index           <= align_index;
        held_half            <= align_half;
        held_target          <= align_target;
        held_position_last   <= align_position_last;
        held_superblock_last <= align_superblock_last;
        held_pair[0]         <= {1'b0, width[0]} + {1'b0, width[1]};
        held_pair[1]         <= {1'b0, width[2]} + {1'b0, width[3]};
        held_size_less       <= align_size - 6'd3;
        held_wide            <= width[0] > 4'd8 || width[1] > 4'd8 || width[2] > 4'd8 || width[3] > 4'd8;
        held_constant        <= align_constant;
        held_short           <= align_short;
        for (int channel = 0; channel < 4; channel++) begin
            held_width[channel] <= width[channel];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_beat  <= '0;
        end else begin
            held_valid <= held_load || (held_valid && !held_last_beat);
            if (held_load) begin
                held_beat <= '0;
            end else if (held_valid) begin
                held_beat <= held_beat + BEAT_BITS'(1);
            end
        end
    end

    // Width checks. A sub-block that fails them, or reads no payload, is written with its
    // bases only, which a zero width selects.
    logic [5:0] width_sum;
    logic       mismatch;
    logic       bases_only;
    logic       malformed;

    assign width_sum  = {1'b0, held_pair[0]} + {1'b0, held_pair[1]};
    assign mismatch   = width_sum != held_size_less;
    assign bases_only = held_constant || held_short || held_wide || mismatch;
    assign malformed  = !held_constant && (held_short || held_wide || mismatch);

    // Beat register
    logic                 beat_valid;
    logic [BEAT_BITS-1:0] beat_row;
    logic [31:0]          beat_bases;
    logic [3:0]           beat_index;
    logic                 beat_half;
    logic                 beat_target;
    logic                 beat_position_last;
    logic                 beat_superblock_last;
    logic                 beat_malformed;
    logic                 beat_clk;

    tlu_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (held_valid),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_row             <= held_beat;
        beat_bases           <= held_bases;
        beat_index           <= held_index;
        beat_half            <= held_half;
        beat_target          <= held_target;
        beat_position_last   <= held_position_last;
        beat_superblock_last <= held_superblock_last && held_last_beat;
        beat_malformed       <= malformed && held_last_beat;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= held_valid;
        end
    end

    // Channels
    logic [7:0] pixel_channel [PIXELS_PER_CYCLE][4];

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        // Farthest first residual of a beat in units: the channels before at width 8, plus the
        // earlier beats of this channel at width 8
        localparam int MAX_SHIFT  = 128 * channel / PIXELS_PER_CYCLE + (BEATS - 1) * 8;
        localparam int SHIFT_BITS = $clog2(MAX_SHIFT + 1);
        localparam int NEEDED     = 8 + (1 << SHIFT_BITS) - 1;
        localparam int IN_UNITS   = NEEDED < RESIDUAL_UNITS ? NEEDED : RESIDUAL_UNITS;

        logic [SHIFT_BITS-1:0] shift;
        logic [SHIFT_BITS-1:0] start;
        logic [FIELD_BITS-1:0] field;
        logic [FIELD_BITS-1:0] beat_field;
        logic [8:0]            beat_select;

        // First residual of the channel, in units of PIXELS_PER_CYCLE bits
        assign start = SHIFT_BITS'(prefix[channel] * BEATS);

        always_ff @(posedge clk) begin
            if (held_load) begin
                shift <= start;
            end else if (held_valid) begin
                shift <= shift + SHIFT_BITS'(held_width[channel]);
            end
        end

        tlu_slice_shifter #(
            .UNIT       (UNIT),
            .IN_UNITS   (IN_UNITS),
            .OUT_UNITS  (8),
            .STEP       (1),
            .SHIFT_BITS (SHIFT_BITS)
        ) u_field (
            .data_in  (held_residuals[IN_UNITS*UNIT-1:0]),
            .shift    (shift),
            .data_out (field)
        );

        always_ff @(posedge beat_clk) begin
            beat_field <= field;
            for (int value = 0; value <= 8; value++) begin
                beat_select[value] <= bases_only ? value == 0 : held_width[channel] == 4'(value);
            end
        end

        // Residual cut and base add
        for (genvar pixel = 0; pixel < PIXELS_PER_CYCLE; pixel++) begin : g_pixel
            logic [7:0] residual;

            for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
                logic [8:0] candidate;

                for (genvar value = 0; value <= 8; value++) begin : g_value
                    if (value > bit_index) begin : g_inside
                        assign candidate[value] = beat_field[pixel*value + bit_index];
                    end else begin : g_outside
                        assign candidate[value] = 1'b0;
                    end
                end

                assign residual[bit_index] = |(candidate & beat_select);
            end

            assign pixel_channel[pixel][channel] = beat_bases[8*channel +: 8] + residual;
        end
    end

    // Tile memory write
    logic [32*PIXELS_PER_CYCLE-1:0] pixel_word;
    logic [3:0]                     beat_enable;
    logic                           write_superblock_last;
    logic                           write_malformed;
    logic                           write_position_last;
    logic                           write_clk;

    for (genvar pixel = 0; pixel < PIXELS_PER_CYCLE; pixel++) begin : g_word
        for (genvar channel = 0; channel < 4; channel++) begin : g_byte
            assign pixel_word[32*pixel + 8*channel +: 8] = pixel_channel[pixel][channel];
        end
    end

    // Eight pixels fill a word, four pixels fill one row (two macros)
    if (PIXELS_PER_CYCLE == 8) begin : g_word_enable
        assign beat_enable = 4'b1111;
    end else begin : g_row_enable
        assign beat_enable = beat_row[0] ? 4'b1100 : 4'b0011;
    end

    tlu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data          <= pixel_word;
        write_address       <= {beat_half, beat_target, beat_index, beat_row[BEAT_BITS-1]};
        write_position_last <= beat_position_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable          <= '0;
            write_superblock_last <= 1'b0;
            write_malformed       <= 1'b0;
            done_valid            <= 1'b0;
            done_half             <= 1'b0;
            done_position_last    <= 1'b0;
            error_pulse           <= 1'b0;
        end else begin
            write_enable          <= beat_valid ? beat_enable : 4'b0000;
            write_superblock_last <= beat_valid && beat_superblock_last;
            write_malformed       <= beat_valid && beat_malformed;
            done_valid            <= write_superblock_last;
            error_pulse           <= write_malformed;
            if (write_superblock_last) begin
                done_half          <= write_address[6];
                done_position_last <= write_position_last;
            end
        end
    end

endmodule
