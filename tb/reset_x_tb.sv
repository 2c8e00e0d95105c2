// Four-state reset check: every control output of tlu_top is known from the end of reset on
// Flops start unknown in the cell models, both resets are held low for 64 core cycles with the
// other inputs idle, and the control outputs are checked on every falling clock edge for 256
// cycles after both resets are released.
`timescale 1ps / 1ps

module reset_x_tb;

    localparam int RESET_CYCLES = 64;
    localparam int CHECKED_CYCLES = 256;

    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic checking = 1'b0;
    int unknown = 0;

    logic       m_axi_arvalid;
    logic       m_axi_rready;
    logic       desc_ready;
    logic       flush_ready;
    logic       flush_rd_data_valid;
    logic [1:0] flush_full;
    logic [1:0] flush_last;
    logic       cfg_ack;

    always #468 clk = ~clk;
    always #2500 cfg_clk = ~cfg_clk;

    tlu_top dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .cfg_clk             (cfg_clk),
        .cfg_rst_n           (cfg_rst_n),
        .scan_en             (1'b0),
        .scan_mode           (1'b0),
        .scan_in             (24'd0),
        .scan_out            (),
        .m_axi_arvalid       (m_axi_arvalid),
        .m_axi_arready       (1'b0),
        .m_axi_araddr        (),
        .m_axi_arid          (),
        .m_axi_arlen         (),
        .m_axi_arsize        (),
        .m_axi_arburst       (),
        .m_axi_rvalid        (1'b0),
        .m_axi_rready        (m_axi_rready),
        .m_axi_rdata         (512'd0),
        .m_axi_rid           (7'd0),
        .m_axi_rresp         (2'd0),
        .m_axi_rlast         (1'b0),
        .desc_valid          (1'b0),
        .desc_ready          (desc_ready),
        .desc_data           (128'd0),
        .flush_ready         (flush_ready),
        .flush_rd_valid      (1'b0),
        .flush_rd_half       (1'b0),
        .flush_rd_target     (1'b0),
        .flush_rd_word       (6'd0),
        .flush_rd_data_valid (flush_rd_data_valid),
        .flush_rd_data       (),
        .flush_release_valid (1'b0),
        .flush_release_half  (1'b0),
        .flush_full          (flush_full),
        .flush_last          (flush_last),
        .flush_tile          (),
        .cfg_req             (1'b0),
        .cfg_write           (1'b0),
        .cfg_addr            (4'd0),
        .cfg_wdata           (32'd0),
        .cfg_ack             (cfg_ack),
        .cfg_rdata           ()
    );

    // Core domain outputs
    always @(negedge clk) begin
        if (checking && (^{m_axi_arvalid, m_axi_rready, desc_ready, flush_ready, flush_rd_data_valid,
                           flush_full, flush_last}) === 1'bx) begin
            $display("reset_x: %0t ps: arvalid %b rready %b desc_ready %b flush_ready %b rd_data_valid %b full %b last %b",
                     $time, m_axi_arvalid, m_axi_rready, desc_ready, flush_ready, flush_rd_data_valid, flush_full, flush_last);
            unknown++;
        end
    end

    // Register port output
    always @(negedge cfg_clk) begin
        if (checking && cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
            $display("reset_x: %0t ps: cfg_ack %b", $time, cfg_ack);
            unknown++;
        end
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n = 1'b1;
        @(posedge cfg_clk);
        cfg_rst_n = 1'b1;
        checking = 1'b1;
        repeat (CHECKED_CYCLES) @(posedge clk);
        $display("reset_x: %s (%0d unknown control outputs in %0d cycles after reset)",
                 unknown ? "FAIL" : "PASS", unknown, CHECKED_CYCLES);
        $finish;
    end

endmodule
