// AXI read data port: pin register, always ready out of reset
module tlu_read_data_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,
    input  logic         test_enable,

    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [511:0] m_axi_rdata,
    input  logic [6:0]   m_axi_rid,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,

    output logic         r_valid,
    output logic [511:0] r_data,
    output logic [6:0]   r_id,
    output logic         r_error
);

    logic reset;
    logic ready;
    logic data_clk;
    logic unused_response;

    assign reset = !rst_n;

    // Ready
    always_ff @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= 1'b1;
    end

    assign m_axi_rready = ready & sync_rst_n;

    // Pin register
    always_ff @(posedge clk) begin
        if (!rst_n)
            r_valid <= 1'b0;
        else
            r_valid <= m_axi_rvalid & m_axi_rready;
    end

    tlu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (m_axi_rvalid),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    // SLVERR and DECERR both have bit 1 set
    always_ff @(posedge data_clk) begin
        r_data  <= m_axi_rdata;
        r_id    <= m_axi_rid;
        r_error <= m_axi_rresp[1];
    end

    // Every read is a single beat, so rlast is always 1, and EXOKAY counts as OKAY
    assign unused_response = m_axi_rlast ^ m_axi_rresp[0];

endmodule
