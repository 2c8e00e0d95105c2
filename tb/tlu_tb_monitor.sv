// Port protocol checks around each reset
module tlu_tb_monitor (
    input logic clk,
    input logic rst_n,
    input logic cfg_clk,
    input logic cfg_rst_n,
    input logic desc_ready,
    input logic m_axi_arvalid,
    input logic m_axi_rready,
    input logic flush_ready,
    input logic flush_rd_data_valid,
    input logic cfg_req,
    input logic cfg_ack
);

    import tlu_tb_pkg::*;

    // The synchronised reset lags the pin, so the checks start once the pin has been low for
    // RESET_SETTLE samples and last until RELEASE_HOLD samples after it rises.
    localparam int RESET_SETTLE = 8;
    localparam int RELEASE_HOLD = 3;
    localparam int CFG_RESET_SETTLE = 4;
    localparam int CFG_RELEASE_HOLD = 2;
    localparam int READY_SETTLE = 16;

    int core_low;
    int core_high;
    bit core_was_reset;
    bit core_in_reset;
    int cfg_low;
    int cfg_high;
    bit cfg_was_reset;
    bit cfg_in_reset;
    bit previous_ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_low++;
            core_high = 0;
            if (core_low >= RESET_SETTLE)
                core_was_reset = 1'b1;
        end else begin
            if (core_high == 0 && core_low < RESET_SETTLE)
                core_was_reset = 1'b0;
            core_high++;
            core_low = 0;
        end
        core_in_reset = (core_low >= RESET_SETTLE) || (core_was_reset && core_high >= 1 && core_high <= RELEASE_HOLD);

        // No core port takes a transfer while the core is in reset
        if (core_in_reset) begin
            if (desc_ready)
                fail("desc_ready high while the core is in reset");
            if (flush_ready)
                fail("flush_ready high while the core is in reset");
            if (m_axi_rready)
                fail("m_axi_rready high while the core is in reset");
            if (m_axi_arvalid)
                fail("m_axi_arvalid high while the core is in reset");
            if (flush_rd_data_valid)
                fail("flush_rd_data_valid high while the core is in reset");
        end

        // Read data is never held back
        if (core_was_reset && core_high > READY_SETTLE && !m_axi_rready)
            fail("m_axi_rready low with the core out of reset");
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            cfg_low++;
            cfg_high = 0;
            if (cfg_low >= CFG_RESET_SETTLE)
                cfg_was_reset = 1'b1;
        end else begin
            if (cfg_high == 0 && cfg_low < CFG_RESET_SETTLE)
                cfg_was_reset = 1'b0;
            cfg_high++;
            cfg_low = 0;
        end
        cfg_in_reset = (cfg_low >= CFG_RESET_SETTLE)
                       || (cfg_was_reset && cfg_high >= 1 && cfg_high <= CFG_RELEASE_HOLD);

        // Acknowledge is a one-cycle answer to a held request
        if (cfg_in_reset && cfg_ack)
            fail("cfg_ack high while the register port is in reset");
        if (cfg_ack && !cfg_req)
            fail("cfg_ack without cfg_req");
        if (cfg_ack && previous_ack)
            fail("cfg_ack high for two cycles");
        previous_ack = cfg_ack;
    end

endmodule
