// Port protocol checks around each reset
module tlu_tb_monitor (
    input logic        clk,
    input logic        rst_n,
    input logic        cfg_clk,
    input logic        cfg_rst_n,
    input logic        desc_ready,
    input logic        m_axi_arvalid,
    input logic        m_axi_rready,
    input logic        flush_ready,
    input logic        flush_rd_data_valid,
    input logic [1:0]  flush_full,
    input logic [1:0]  flush_last,
    input logic [27:0] flush_tile,
    input logic [7:0]  m_axi_arlen,
    input logic [2:0]  m_axi_arsize,
    input logic [1:0]  m_axi_arburst,
    input logic [39:0] m_axi_araddr,
    input logic [6:0]  m_axi_arid,
    input logic        cfg_req,
    input logic        cfg_ack
);

    import tlu_tb_pkg::*;

    // Counted in samples of the pin at rising edges. Ports close at most 4 cycles after the
    // first low sample and reopen at most 8 after the first high one. The outputs' reset values
    // are checked once the pipelined reset has reached every register, and nothing opens while
    // the two stages behind the synchroniser still hold the core in reset.
    localparam int READY_CLOSED = 5;
    localparam int OUTPUTS_RESET = 8;
    localparam int RELEASE_HOLD = 3;
    localparam int READY_OPEN = 9;
    localparam int CFG_CLOSED = 4;

    int core_low = 0;
    int core_high = 0;
    bit core_was_reset = 0;
    int cfg_low = 0;
    bit cfg_was_reset = 0;
    logic [39:0] last_araddr;
    logic [6:0]  last_arid;
    bit          address_held = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_low++;
            core_high = 0;
            if (core_low >= OUTPUTS_RESET)
                core_was_reset = 1'b1;
        end else begin
            core_high++;
            core_low = 0;
        end

        // No core port takes a transfer while the core is in reset
        if (core_low >= READY_CLOSED || (core_was_reset && core_high >= 1 && core_high <= RELEASE_HOLD)) begin
            if (desc_ready)
                fail("desc_ready high while the core is in reset");
            if (flush_ready)
                fail("flush_ready high while the core is in reset");
            if (m_axi_rready)
                fail("m_axi_rready high while the core is in reset");
        end

        // Reset values of the core outputs
        if (core_low >= OUTPUTS_RESET) begin
            if (m_axi_arvalid)
                fail("m_axi_arvalid high while the core is in reset");
            if (flush_rd_data_valid)
                fail("flush_rd_data_valid high while the core is in reset");
            if (flush_full != 2'd0 || flush_last != 2'd0 || flush_tile != 28'd0)
                fail("flush status not 0 while the core is in reset");
        end
        if (core_was_reset && (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd6 || m_axi_arburst != 2'd1))
            fail("ARLEN, ARSIZE or ARBURST not 0, 6 and 1");

        // The address and ID hold while ARVALID is low, from the first sample at which the port
        // is open after a reset: the output register loads only with a request
        if (core_was_reset && core_high >= READY_OPEN) begin
            if (address_held && !m_axi_arvalid && (m_axi_araddr !== last_araddr || m_axi_arid !== last_arid))
                fail("m_axi_araddr or m_axi_arid changed while m_axi_arvalid is low");
            address_held = 1'b1;
        end else begin
            address_held = 1'b0;
        end
        last_araddr = m_axi_araddr;
        last_arid = m_axi_arid;

        // Read data and flush requests are taken whenever the core is out of reset
        if (core_was_reset && core_high >= READY_OPEN) begin
            if (!m_axi_rready)
                fail("m_axi_rready low with the core out of reset");
            if (!flush_ready)
                fail("flush_ready low with the core out of reset");
        end
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            cfg_low++;
        else
            cfg_low = 0;
        if (cfg_low >= CFG_CLOSED)
            cfg_was_reset = 1'b1;

        // Acknowledge answers a held request, never during the reset
        if (cfg_low >= CFG_CLOSED && cfg_ack)
            fail("cfg_ack high while the register port is in reset");
        if (cfg_was_reset && cfg_ack && !cfg_req)
            fail("cfg_ack without cfg_req");
    end

endmodule
