// Fetch partition of the tile-buffer load unit. It walks the tiles of a pass, prefetches header
// lines into the header buffer, issues payload reads interleaved in proportion to each coded
// superblock's line count, collects out-of-order responses in a 128-slot reorder buffer addressed
// by the AXI ID, and releases header beats and payload lines to the top in walk order against
// per-slice and per-half credits.
module tlu_fetch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,

    // Descriptors
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] desc_data,

    // Read requests
    output logic         ar_valid,
    input  logic         ar_ready,
    output logic [39:0]  ar_addr,
    output logic [6:0]   ar_id,

    // Read responses
    input  logic         r_valid,
    input  logic [511:0] r_data,
    input  logic [6:0]   r_id,
    input  logic         r_error,

    // Credits
    input  logic [3:0]   slice_pop,
    input  logic         half_freed,

    // Beats to the top
    output logic         out_valid,
    output logic [511:0] out_data,
    output logic         out_header,
    output logic [1:0]   out_slice,
    output logic         out_target,
    output logic         out_half,
    output logic         out_position_last,
    output logic         out_pass_last,
    output logic [13:0]  out_tile,
    output logic         out_error,
    output logic [31:0]  out_color
);

    logic             reset_n;
    logic             test_enable;
    logic             pass_start;
    logic             pass_done;
    logic [1:0]       target_valid;
    logic [6:0]       across_last;
    logic [6:0]       down_last;
    logic [1:0][33:0] header_line_base;
    logic [1:0][33:0] payload_line_base;
    logic [1:0][31:0] clear_color;
    logic [6:0]       prefetch_step;
    logic [6:0]       setup_step;
    logic [5:0]       release_line;
    logic             payload_valid;
    logic [33:0]      payload_line_address;
    logic [1:0]       payload_slice;
    logic             payload_group_last;
    logic             payload_grant;
    logic             load_valid;
    logic [3:0][5:0]  load_lines;
    logic [3:0][33:0] load_line_base;
    logic             load_taken;
    logic             slot_write;
    logic [6:0]       slot_write_index;
    logic             slot_write_header;
    logic [5:0]       slot_write_info;
    logic [1:0]       release_count;
    logic             header_write;
    logic [5:0]       header_write_line;
    logic             payload_write;
    logic [6:0]       payload_write_slot;
    logic [511:0]     write_data;
    logic             setup_line_arrived;
    logic             setup_line_error;
    logic             setup_read;
    logic             step_done;
    logic             step_has_payload;
    logic             release_line_arrived;
    logic             release_line_error;
    logic             release_line_has_payload;
    logic             header_release;
    logic [1:0][6:0]  window_slot;
    logic [1:0]       window_arrived;
    logic [1:0]       window_header;
    logic [1:0]       window_error;
    logic [1:0][1:0]  window_slice;
    logic [1:0]       window_group_last;
    logic             release_header_read;
    logic             header_read_enable;
    logic [5:0]       header_read_line;
    logic [511:0]     header_read_data;
    logic             payload_read;
    logic [6:0]       payload_read_slot;
    logic [511:0]     payload_read_data;

    // Core reset, registered once more here for its fanout
    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    assign test_enable = scan_en | scan_mode;

    // Chains are stitched after placement
    assign scan_out = 4'b0000;

    tlu_fetch_descriptors u_descriptors (
        .clk               (clk),
        .rst_n             (reset_n),
        .test_enable       (test_enable),
        .desc_valid        (desc_valid),
        .desc_ready        (desc_ready),
        .desc_data         (desc_data),
        .pass_done         (pass_done),
        .pass_start        (pass_start),
        .target_valid      (target_valid),
        .across_last       (across_last),
        .down_last         (down_last),
        .header_line_base  (header_line_base),
        .payload_line_base (payload_line_base),
        .clear_color       (clear_color)
    );

    tlu_fetch_request u_request (
        .clk                  (clk),
        .rst_n                (reset_n),
        .pass_start           (pass_start),
        .target_valid         (target_valid),
        .across_last          (across_last),
        .down_last            (down_last),
        .header_line_base     (header_line_base),
        .step_done            (step_done),
        .header_release       (header_release),
        .prefetch_step        (prefetch_step),
        .payload_valid        (payload_valid),
        .payload_line_address (payload_line_address),
        .payload_slice        (payload_slice),
        .payload_group_last   (payload_group_last),
        .payload_grant        (payload_grant),
        .release_count        (release_count),
        .slot_write           (slot_write),
        .slot_write_index     (slot_write_index),
        .slot_write_header    (slot_write_header),
        .slot_write_info      (slot_write_info),
        .ar_valid             (ar_valid),
        .ar_ready             (ar_ready),
        .ar_addr              (ar_addr),
        .ar_id                (ar_id)
    );

    tlu_fetch_setup u_setup (
        .clk               (clk),
        .rst_n             (reset_n),
        .test_enable       (test_enable),
        .pass_start        (pass_start),
        .target_valid      (target_valid),
        .across_last       (across_last),
        .down_last         (down_last),
        .payload_line_base (payload_line_base),
        .prefetch_step     (prefetch_step),
        .setup_step        (setup_step),
        .line_arrived      (setup_line_arrived),
        .line_error        (setup_line_error),
        .release_read      (release_header_read),
        .read_enable       (setup_read),
        .read_data         (header_read_data),
        .step_done         (step_done),
        .step_has_payload  (step_has_payload),
        .load_valid        (load_valid),
        .load_lines        (load_lines),
        .load_line_base    (load_line_base),
        .load_taken        (load_taken)
    );

    tlu_fetch_chooser u_chooser (
        .clk                  (clk),
        .rst_n                (reset_n),
        .load_valid           (load_valid),
        .load_lines           (load_lines),
        .load_line_base       (load_line_base),
        .load_taken           (load_taken),
        .payload_valid        (payload_valid),
        .payload_line_address (payload_line_address),
        .payload_slice        (payload_slice),
        .payload_group_last   (payload_group_last),
        .payload_grant        (payload_grant)
    );

    tlu_fetch_tracker u_tracker (
        .clk                      (clk),
        .rst_n                    (reset_n),
        .test_enable              (test_enable),
        .r_valid                  (r_valid),
        .r_id                     (r_id),
        .r_error                  (r_error),
        .r_data                   (r_data),
        .header_write             (header_write),
        .header_write_line        (header_write_line),
        .payload_write            (payload_write),
        .payload_write_slot       (payload_write_slot),
        .write_data               (write_data),
        .slot_write               (slot_write),
        .slot_write_index         (slot_write_index),
        .slot_write_header        (slot_write_header),
        .slot_write_info          (slot_write_info),
        .setup_line               (setup_step[5:0]),
        .setup_line_arrived       (setup_line_arrived),
        .setup_line_error         (setup_line_error),
        .step_done                (step_done),
        .step_has_payload         (step_has_payload),
        .release_line             (release_line),
        .release_line_arrived     (release_line_arrived),
        .release_line_error       (release_line_error),
        .release_line_has_payload (release_line_has_payload),
        .header_release           (header_release),
        .release_count            (release_count),
        .window_slot              (window_slot),
        .window_arrived           (window_arrived),
        .window_header            (window_header),
        .window_error             (window_error),
        .window_slice             (window_slice),
        .window_group_last        (window_group_last)
    );

    tlu_fetch_release u_release (
        .clk               (clk),
        .rst_n             (reset_n),
        .test_enable       (test_enable),
        .pass_start        (pass_start),
        .target_valid      (target_valid),
        .across_last       (across_last),
        .down_last         (down_last),
        .clear_color       (clear_color),
        .pass_done         (pass_done),
        .setup_step        (setup_step),
        .release_line      (release_line),
        .line_arrived      (release_line_arrived),
        .line_error        (release_line_error),
        .line_has_payload  (release_line_has_payload),
        .header_release    (header_release),
        .window_slot       (window_slot),
        .window_arrived    (window_arrived),
        .window_header     (window_header),
        .window_error      (window_error),
        .window_slice      (window_slice),
        .window_group_last (window_group_last),
        .release_count     (release_count),
        .header_read       (release_header_read),
        .payload_read      (payload_read),
        .payload_read_slot (payload_read_slot),
        .header_read_data  (header_read_data),
        .payload_read_data (payload_read_data),
        .slice_pop         (slice_pop),
        .half_freed        (half_freed),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_header        (out_header),
        .out_slice         (out_slice),
        .out_target        (out_target),
        .out_half          (out_half),
        .out_position_last (out_position_last),
        .out_pass_last     (out_pass_last),
        .out_tile          (out_tile),
        .out_error         (out_error),
        .out_color         (out_color)
    );

    // Header buffer, read by the release first and by the setup otherwise
    assign header_read_enable = release_header_read | setup_read;
    assign header_read_line   = release_header_read ? release_line : setup_step[5:0];

    tlu_fetch_line_buffer #(
        .DEPTH (64)
    ) u_header_buffer (
        .clk           (clk),
        .write_enable  (header_write),
        .write_address (header_write_line),
        .write_data    (write_data),
        .read_enable   (header_read_enable),
        .read_address  (header_read_line),
        .read_data     (header_read_data)
    );

    // Reorder buffer
    tlu_fetch_line_buffer #(
        .DEPTH (128)
    ) u_reorder_buffer (
        .clk           (clk),
        .write_enable  (payload_write),
        .write_address (payload_write_slot),
        .write_data    (write_data),
        .read_enable   (payload_read),
        .read_address  (payload_read_slot),
        .read_data     (payload_read_data)
    );

endmodule
