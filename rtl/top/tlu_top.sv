// Saola-TLU, the tile-buffer load unit of a shader core.
// The fetch partition walks the tiles of a render pass, reads headers and payload over the AXI
// port and releases one 512-bit beat a cycle, which the top registers, rewrites where the header
// asks for a fill color, and sends to the four decode slices. The tile-half scoreboard tells the
// flush unit which half of tile memory holds a finished tile, and its reads go to all four slices.
module tlu_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out,

    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [39:0]  m_axi_araddr,
    output logic [6:0]   m_axi_arid,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [511:0] m_axi_rdata,
    input  logic [6:0]   m_axi_rid,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] desc_data,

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

    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [3:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata
);

    // Core reset
    logic         core_sync_rst_n;
    logic         core_reset_stage;
    logic         fetch_rst_n;
    logic [3:0]   slice_rst_n;
    logic         north_rst_n;
    logic         middle_rst_n;
    logic         south_rst_n;

    // Register port
    logic         cfg_sync_rst_n;
    logic         hold;
    logic         request_level;
    logic [2:0]   request_address;
    logic         request_write;
    logic [5:0]   request_clear;
    logic         acknowledge_level;
    logic         core_ready;
    logic [31:0]  response_data;

    // Fetch
    logic         fetch_desc_valid;
    logic         fetch_desc_ready;
    logic [127:0] fetch_desc_data;
    logic         ar_valid;
    logic         ar_ready;
    logic [39:0]  ar_addr;
    logic [6:0]   ar_id;
    logic         r_valid;
    logic [511:0] r_data;
    logic [6:0]   r_id;
    logic         r_error;
    logic [3:0]   slice_pop;
    logic         half_freed;
    logic         beat_valid;
    logic [511:0] beat_data;
    logic         beat_header;
    logic [1:0]   beat_slice;
    logic         beat_target;
    logic         beat_half;
    logic         beat_position_last;
    logic         beat_pass_last;
    logic [13:0]  beat_tile;
    logic         beat_error;
    logic [31:0]  beat_color;
    logic         pass_end;
    logic         busy;

    // Slices
    logic [3:0]   in_valid;
    logic [511:0] in_data;
    logic         in_header;
    logic         in_target;
    logic         in_half;
    logic         in_position_last;
    logic [3:0]   in_pop;
    logic [3:0]   done_valid;
    logic [3:0]   done_half;
    logic [3:0]   done_position_last;
    logic [3:0]   slice_error;
    logic [3:0]   read_valid;
    logic [3:0]   read_half;
    logic [3:0]   read_target;
    logic [23:0]  read_word;
    logic [511:0] read_data;

    // Scoreboard
    logic         header_valid;
    logic         header_half;
    logic         header_position_last;
    logic         header_pass_last;
    logic [13:0]  header_tile;
    logic         release_valid;
    logic         release_half;
    logic [1:0]   half_full;
    logic [1:0]   half_last;
    logic [27:0]  half_tile;
    logic [1:0]   completed;

    // Errors
    logic         header_error;
    logic         payload_error;
    logic         reserved_error;
    logic         release_error;
    logic         early_error;

    // Scan
    logic         test_enable;
    logic [3:0]   unused_scan_in;

    assign test_enable = scan_en | scan_mode;

    // Reset synchronisers
    tlu_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst_n_out   (core_sync_rst_n)
    );

    tlu_reset_sync u_cfg_reset_sync (
        .clk         (cfg_clk),
        .async_rst_n (cfg_rst_n),
        .rst_n_out   (cfg_sync_rst_n)
    );

    // Core reset pipeline
    // After the synchroniser the reset passes one shared stage and then a last stage for each
    // destination: the fetch partition, each slice, and the top's north, middle and south
    // strips, so every destination sees it two cycles later and each last stage can sit next
    // to what it resets. The last stages carry keep so that synthesis does not merge them.
    // The AXI and descriptor ports close on the synchroniser output, two cycles before the
    // logic resets, which covers a partition that registers its reset once more. The flush
    // port closes on its own last stage, whose reset reaches the slices' flush logic one cycle
    // later still.
    always_ff @(posedge clk) begin
        core_reset_stage <= core_sync_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        fetch_rst_n <= core_reset_stage;
    end

    for (genvar k = 0; k < 4; k++) begin : g_slice_reset
        (* keep *)
        always_ff @(posedge clk) begin
            slice_rst_n[k] <= core_reset_stage;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        north_rst_n <= core_reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        middle_rst_n <= core_reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        south_rst_n <= core_reset_stage;
    end

    // AXI read address
    tlu_read_request_port u_read_request_port (
        .clk           (clk),
        .rst_n         (north_rst_n),
        .sync_rst_n    (core_sync_rst_n),
        .test_enable   (test_enable),
        .ar_valid      (ar_valid),
        .ar_ready      (ar_ready),
        .ar_line       (ar_addr[39:6]),
        .ar_id         (ar_id),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arid    (m_axi_arid)
    );

    // Single 64-byte INCR beats
    assign m_axi_arlen   = 8'd0;
    assign m_axi_arsize  = 3'd6;
    assign m_axi_arburst = 2'd1;

    // AXI read data
    tlu_read_data_port u_read_data_port (
        .clk          (clk),
        .rst_n        (north_rst_n),
        .sync_rst_n   (core_sync_rst_n),
        .test_enable  (test_enable),
        .m_axi_rvalid (m_axi_rvalid),
        .m_axi_rready (m_axi_rready),
        .m_axi_rdata  (m_axi_rdata),
        .m_axi_rid    (m_axi_rid),
        .m_axi_rresp  (m_axi_rresp),
        .m_axi_rlast  (m_axi_rlast),
        .r_valid      (r_valid),
        .r_data       (r_data),
        .r_id         (r_id),
        .r_error      (r_error)
    );

    // Descriptors
    tlu_descriptor_port u_descriptor_port (
        .clk              (clk),
        .rst_n            (middle_rst_n),
        .sync_rst_n       (core_sync_rst_n),
        .test_enable      (test_enable),
        .hold             (hold),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_data        (desc_data),
        .fetch_desc_valid (fetch_desc_valid),
        .fetch_desc_ready (fetch_desc_ready),
        .fetch_desc_data  (fetch_desc_data),
        .pass_end         (pass_end),
        .busy             (busy)
    );

    // Fetch partition
    tlu_fetch u_fetch (
        .clk               (clk),
        .rst_n             (fetch_rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4]),
        .desc_valid        (fetch_desc_valid),
        .desc_ready        (fetch_desc_ready),
        .desc_data         (fetch_desc_data),
        .ar_valid          (ar_valid),
        .ar_ready          (ar_ready),
        .ar_addr           (ar_addr),
        .ar_id             (ar_id),
        .r_valid           (r_valid),
        .r_data            (r_data),
        .r_id              (r_id),
        .r_error           (r_error),
        .slice_pop         (slice_pop),
        .half_freed        (half_freed),
        .out_valid         (beat_valid),
        .out_data          (beat_data),
        .out_header        (beat_header),
        .out_slice         (beat_slice),
        .out_target        (beat_target),
        .out_half          (beat_half),
        .out_position_last (beat_position_last),
        .out_pass_last     (beat_pass_last),
        .out_tile          (beat_tile),
        .out_error         (beat_error),
        .out_color         (beat_color)
    );

    // Payload distribution
    tlu_distribution u_distribution (
        .clk                  (clk),
        .rst_n                (middle_rst_n),
        .test_enable          (test_enable),
        .beat_valid           (beat_valid),
        .beat_data            (beat_data),
        .beat_header          (beat_header),
        .beat_slice           (beat_slice),
        .beat_target          (beat_target),
        .beat_half            (beat_half),
        .beat_position_last   (beat_position_last),
        .beat_pass_last       (beat_pass_last),
        .beat_tile            (beat_tile),
        .beat_error           (beat_error),
        .beat_color           (beat_color),
        .slice_pop            (slice_pop),
        .pass_end             (pass_end),
        .in_valid             (in_valid),
        .in_data              (in_data),
        .in_header            (in_header),
        .in_target            (in_target),
        .in_half              (in_half),
        .in_position_last     (in_position_last),
        .in_pop               (in_pop),
        .header_valid         (header_valid),
        .header_half          (header_half),
        .header_position_last (header_position_last),
        .header_pass_last     (header_pass_last),
        .header_tile          (header_tile),
        .header_error         (header_error),
        .payload_error        (payload_error),
        .reserved_error       (reserved_error)
    );

    // Decode slices
    tlu_slice u_slice0 (
        .clk                (clk),
        .rst_n              (slice_rst_n[0]),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (scan_in[11:8]),
        .scan_out           (scan_out[11:8]),
        .slice_id           (2'd0),
        .in_valid           (in_valid[0]),
        .in_data            (in_data),
        .in_header          (in_header),
        .in_target          (in_target),
        .in_half            (in_half),
        .in_position_last   (in_position_last),
        .in_pop             (in_pop[0]),
        .done_valid         (done_valid[0]),
        .done_half          (done_half[0]),
        .done_position_last (done_position_last[0]),
        .error_pulse        (slice_error[0]),
        .flush_valid        (read_valid[0]),
        .flush_half         (read_half[0]),
        .flush_target       (read_target[0]),
        .flush_word         (read_word[5:0]),
        .flush_data         (read_data[127:0])
    );

    tlu_slice u_slice1 (
        .clk                (clk),
        .rst_n              (slice_rst_n[1]),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12]),
        .slice_id           (2'd1),
        .in_valid           (in_valid[1]),
        .in_data            (in_data),
        .in_header          (in_header),
        .in_target          (in_target),
        .in_half            (in_half),
        .in_position_last   (in_position_last),
        .in_pop             (in_pop[1]),
        .done_valid         (done_valid[1]),
        .done_half          (done_half[1]),
        .done_position_last (done_position_last[1]),
        .error_pulse        (slice_error[1]),
        .flush_valid        (read_valid[1]),
        .flush_half         (read_half[1]),
        .flush_target       (read_target[1]),
        .flush_word         (read_word[11:6]),
        .flush_data         (read_data[255:128])
    );

    tlu_slice u_slice2 (
        .clk                (clk),
        .rst_n              (slice_rst_n[2]),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (scan_in[19:16]),
        .scan_out           (scan_out[19:16]),
        .slice_id           (2'd2),
        .in_valid           (in_valid[2]),
        .in_data            (in_data),
        .in_header          (in_header),
        .in_target          (in_target),
        .in_half            (in_half),
        .in_position_last   (in_position_last),
        .in_pop             (in_pop[2]),
        .done_valid         (done_valid[2]),
        .done_half          (done_half[2]),
        .done_position_last (done_position_last[2]),
        .error_pulse        (slice_error[2]),
        .flush_valid        (read_valid[2]),
        .flush_half         (read_half[2]),
        .flush_target       (read_target[2]),
        .flush_word         (read_word[17:12]),
        .flush_data         (read_data[383:256])
    );

    tlu_slice u_slice3 (
        .clk                (clk),
        .rst_n              (slice_rst_n[3]),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (scan_in[23:20]),
        .scan_out           (scan_out[23:20]),
        .slice_id           (2'd3),
        .in_valid           (in_valid[3]),
        .in_data            (in_data),
        .in_header          (in_header),
        .in_target          (in_target),
        .in_half            (in_half),
        .in_position_last   (in_position_last),
        .in_pop             (in_pop[3]),
        .done_valid         (done_valid[3]),
        .done_half          (done_half[3]),
        .done_position_last (done_position_last[3]),
        .error_pulse        (slice_error[3]),
        .flush_valid        (read_valid[3]),
        .flush_half         (read_half[3]),
        .flush_target       (read_target[3]),
        .flush_word         (read_word[23:18]),
        .flush_data         (read_data[511:384])
    );

    // Tile-half scoreboard
    tlu_half_scoreboard u_half_scoreboard (
        .clk                  (clk),
        .rst_n                (middle_rst_n),
        .header_valid         (header_valid),
        .header_half          (header_half),
        .header_position_last (header_position_last),
        .header_pass_last     (header_pass_last),
        .header_tile          (header_tile),
        .done_valid           (done_valid),
        .done_half            (done_half),
        .done_position_last   (done_position_last),
        .read_valid           (read_valid[0]),
        .read_half            (read_half[0]),
        .release_valid        (release_valid),
        .release_half         (release_half),
        .full                 (half_full),
        .last                 (half_last),
        .tile                 (half_tile),
        .half_freed           (half_freed),
        .completed            (completed),
        .release_error        (release_error),
        .early_error          (early_error)
    );

    // Flush port
    tlu_flush_port u_flush_port (
        .clk                 (clk),
        .rst_n               (south_rst_n),
        .sync_rst_n          (south_rst_n),
        .read_rst_n          ({south_rst_n, slice_rst_n[3:1]}),
        .state_rst_n         (middle_rst_n),
        .test_enable         (test_enable),
        .flush_ready         (flush_ready),
        .flush_rd_valid      (flush_rd_valid),
        .flush_rd_half       (flush_rd_half),
        .flush_rd_target     (flush_rd_target),
        .flush_rd_word       (flush_rd_word),
        .flush_rd_data_valid (flush_rd_data_valid),
        .flush_rd_data       (flush_rd_data),
        .flush_release_valid (flush_release_valid),
        .flush_release_half  (flush_release_half),
        .flush_full          (flush_full),
        .flush_last          (flush_last),
        .flush_tile          (flush_tile),
        .read_valid          (read_valid),
        .read_half           (read_half),
        .read_target         (read_target),
        .read_word           (read_word),
        .read_data           (read_data),
        .release_valid       (release_valid),
        .release_half        (release_half),
        .half_full           (half_full),
        .half_last           (half_last),
        .half_tile           (half_tile)
    );

    // Register port
    tlu_register_port u_register_port (
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (cfg_sync_rst_n),
        .test_enable       (test_enable),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .hold              (hold),
        .request_level     (request_level),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_clear     (request_clear),
        .acknowledge_level (acknowledge_level),
        .core_ready        (core_ready),
        .response_data     (response_data)
    );

    tlu_core_registers u_core_registers (
        .clk               (clk),
        .rst_n             (middle_rst_n),
        .test_enable       (test_enable),
        .request_level     (request_level),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_clear     (request_clear),
        .acknowledge_level (acknowledge_level),
        .core_ready        (core_ready),
        .response_data     (response_data),
        .busy              (busy),
        .flush_full        (flush_full),
        .completed         (completed),
        .header_error      (header_error),
        .payload_error     (payload_error),
        .reserved_error    (reserved_error),
        .slice_error       (slice_error),
        .release_error     (release_error),
        .early_error       (early_error)
    );

    // Top scan chains
    // Chains 0 to 3 are the top's own and are stitched after placement.
    assign scan_out[3:0] = 4'd0;
    assign unused_scan_in = scan_in[3:0];

endmodule
