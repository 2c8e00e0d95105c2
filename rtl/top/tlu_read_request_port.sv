// AXI read address port: output register with one skid entry
module tlu_read_request_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,
    input  logic        test_enable,

    input  logic        ar_valid,
    output logic        ar_ready,
    input  logic [39:6] ar_line,
    input  logic [6:0]  ar_id,

    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    output logic [39:0] m_axi_araddr,
    output logic [6:0]  m_axi_arid
);

    logic        reset;
    logic        out_valid;
    logic [39:6] out_line;
    logic [6:0]  out_id;
    logic        skid_valid;
    logic [39:6] skid_line;
    logic [6:0]  skid_id;
    logic        fetch_fire;
    logic        out_open;
    logic        out_load;
    logic        out_clk;
    logic        skid_clk;

    assign reset = !rst_n;

    // Handshakes
    // The skid entry makes ar_ready a register, so m_axi_arready from the pin only reaches
    // the output register's enable and the two valid bits.
    assign ar_ready   = !skid_valid;
    assign fetch_fire = ar_valid & !skid_valid;
    assign out_open   = !out_valid | (m_axi_arready & sync_rst_n);
    assign out_load   = out_open & (skid_valid | fetch_fire);

    // Valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid  <= !out_open | skid_valid | fetch_fire;
            skid_valid <= !out_open & (skid_valid | fetch_fire);
        end
    end

    // Output register
    tlu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_line <= skid_valid ? skid_line : ar_line;
        out_id   <= skid_valid ? skid_id : ar_id;
    end

    // Skid entry
    // It loads on every request taken from the fetch and is marked valid only when the
    // output register is held in that cycle.
    tlu_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (fetch_fire),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_line <= ar_line;
        skid_id   <= ar_id;
    end

    // Pins
    // The synchronised reset closes the port at once, two cycles before this logic resets.
    assign m_axi_arvalid = out_valid & sync_rst_n;
    // Every read is one 64-byte line, so the low six address bits are tied rather than
    // registered from the fetch partition, whose view holds them constant.
    assign m_axi_araddr  = {out_line, 6'd0};
    assign m_axi_arid    = out_id;

endmodule
