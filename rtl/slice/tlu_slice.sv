// Decode slice: input FIFO, bit aligner, residual unpack and one quarter of the tile memory.
// The slice decodes the superblocks of its own position in order and reports each when its
// last word is written. Flush reads return two of its four macros three cycles after the request.
module tlu_slice #(
    parameter int PIXELS_PER_CYCLE = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,
    input  logic [1:0]   slice_id,

    input  logic         in_valid,
    input  logic [511:0] in_data,
    input  logic         in_header,
    input  logic         in_target,
    input  logic         in_half,
    input  logic         in_position_last,
    output logic         in_pop,

    output logic         done_valid,
    output logic         done_half,
    output logic         done_position_last,
    output logic         error_pulse,

    input  logic         flush_valid,
    input  logic         flush_half,
    input  logic         flush_target,
    input  logic [5:0]   flush_word,
    output logic [127:0] flush_data
);

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    logic test_enable;

    assign test_enable = scan_en | scan_mode;

    // Input FIFO
    logic         head_line;
    logic         head_header;
    logic [511:0] head_data;
    logic         head_target;
    logic         head_half;
    logic         head_position_last;
    logic         head_pop;

    tlu_slice_fifo u_fifo (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .push_valid         (in_valid),
        .push_data          (in_data),
        .push_header        (in_header),
        .push_target        (in_target),
        .push_half          (in_half),
        .push_position_last (in_position_last),
        .pop                (head_pop),
        .head_line          (head_line),
        .head_header        (head_header),
        .head_data          (head_data),
        .head_target        (head_target),
        .head_half          (head_half),
        .head_position_last (head_position_last),
        .pop_pulse          (in_pop)
    );

    // Bit aligner
    logic         align_valid;
    logic         align_ready;
    logic [607:0] align_data;
    logic [1:0]   align_offset;
    logic [1:0]   align_offset_inverted;
    logic [5:0]   align_size;
    logic [3:0]   align_index;
    logic         align_half;
    logic         align_target;
    logic         align_position_last;
    logic         align_superblock_last;
    logic         align_constant;
    logic         align_short;

    tlu_slice_aligner u_aligner (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (test_enable),
        .slice_id              (slice_id),
        .head_line             (head_line),
        .head_header           (head_header),
        .head_data             (head_data),
        .head_target           (head_target),
        .head_half             (head_half),
        .head_position_last    (head_position_last),
        .head_pop              (head_pop),
        .align_valid           (align_valid),
        .align_ready           (align_ready),
        .align_data            (align_data),
        .align_offset          (align_offset),
        .align_offset_inverted (align_offset_inverted),
        .align_size            (align_size),
        .align_index           (align_index),
        .align_half            (align_half),
        .align_target          (align_target),
        .align_position_last   (align_position_last),
        .align_superblock_last (align_superblock_last),
        .align_constant        (align_constant),
        .align_short           (align_short)
    );

    // Residual unpack and reconstruction
    logic [3:0]                     write_enable;
    logic [6:0]                     write_address;
    logic [32*PIXELS_PER_CYCLE-1:0] write_pixels;
    logic [255:0]                   write_data;

    tlu_slice_unpack #(
        .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
    ) u_unpack (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (test_enable),
        .align_valid           (align_valid),
        .align_ready           (align_ready),
        .align_data            (align_data),
        .align_offset          (align_offset),
        .align_offset_inverted (align_offset_inverted),
        .align_size            (align_size),
        .align_index           (align_index),
        .align_half            (align_half),
        .align_target          (align_target),
        .align_position_last   (align_position_last),
        .align_superblock_last (align_superblock_last),
        .align_constant        (align_constant),
        .align_short           (align_short),
        .write_enable          (write_enable),
        .write_address         (write_address),
        .write_data            (write_pixels),
        .done_valid            (done_valid),
        .done_half             (done_half),
        .done_position_last    (done_position_last),
        .error_pulse           (error_pulse)
    );

    // A row of four pixels goes to either pair of macros
    if (PIXELS_PER_CYCLE == 8) begin : g_word_data
        assign write_data = write_pixels;
    end else begin : g_row_data
        assign write_data = {write_pixels, write_pixels};
    end

    // Tile memory and flush read
    tlu_slice_memory u_memory (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .flush_valid   (flush_valid),
        .flush_half    (flush_half),
        .flush_target  (flush_target),
        .flush_word    (flush_word),
        .flush_data    (flush_data)
    );

endmodule
