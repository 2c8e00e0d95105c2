// Register port on cfg_clk.
// ID, CTRL and the unused addresses are answered here. STATUS, ERRORS and TILES live in the
// core domain and are reached through a four-phase request and acknowledge handshake, whose
// request fields sit in registers that change only when a core access starts. When the core
// cannot answer, which covers its reset, a core access completes here with the reset values.
module tlu_register_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        test_enable,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic        hold,

    output logic        request_level,
    output logic [2:0]  request_address,
    output logic        request_write,
    output logic [5:0]  request_clear,
    input  logic        acknowledge_level,
    input  logic        core_ready,
    input  logic [31:0] response_data
);

    localparam logic [3:0]  ADDRESS_ID     = 4'd0;
    localparam logic [3:0]  ADDRESS_CTRL   = 4'd1;
    localparam logic [3:0]  ADDRESS_STATUS = 4'd2;
    localparam logic [3:0]  ADDRESS_TILES  = 4'd4;
    localparam logic [31:0] ID_VALUE       = 32'h544C5531;
    localparam logic [31:0] STATUS_RESET   = 32'h80000000;

    logic        reset;
    logic        req_q;
    logic        write_q;
    logic [3:0]  addr_q;
    logic [5:0]  wdata_q;
    logic        ack_q;
    logic        ack_delayed;
    logic [1:0]  core_sync;
    logic        acknowledge_sync;
    logic        core_ready_sync;
    logic        request_live;
    logic        core_address;
    logic        local_serve;
    logic        core_answered;
    logic        core_absent;
    logic        launch;
    logic        serve;
    logic [31:0] local_value;
    logic [31:0] absent_value;
    logic [31:0] read_value;
    logic        rdata_load;
    logic        rdata_clk;
    logic [25:0] unused_wdata;

    assign reset = !cfg_rst_n;

    // Pin registers
    // Only the write data bits that a register uses are taken.
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            req_q   <= 1'b0;
            write_q <= 1'b0;
            addr_q  <= 4'd0;
            wdata_q <= 6'd0;
        end else begin
            req_q   <= cfg_req;
            write_q <= cfg_write;
            addr_q  <= cfg_addr;
            wdata_q <= cfg_wdata[5:0];
        end
    end

    assign unused_wdata = cfg_wdata[31:6];

    // Core handshake from clk
    // Neither synchroniser is reset, so after a cfg reset both show the core's true state.
    tlu_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk      (cfg_clk),
        .rst_n    (1'b1),
        .async_in ({acknowledge_level, core_ready}),
        .sync_out (core_sync)
    );

    assign acknowledge_sync = core_sync[1];
    assign core_ready_sync  = core_sync[0];

    // Access decode
    // The pin register still shows a finished request for two cycles after its ack, so a
    // request is live only when neither of the last two cycles carried an ack.
    assign request_live  = req_q & !ack_q & !ack_delayed;
    assign core_address  = (addr_q >= ADDRESS_STATUS) & (addr_q <= ADDRESS_TILES);
    assign local_serve   = request_live & !core_address;
    assign core_answered = request_level & acknowledge_sync;
    assign core_absent   = request_live & core_address & !core_ready_sync & !core_answered;
    assign launch        = request_live & core_address & core_ready_sync & !request_level & !acknowledge_sync;
    assign serve         = local_serve | core_answered | core_absent;

    // Handshake state
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            request_level <= 1'b0;
            ack_q         <= 1'b0;
            ack_delayed   <= 1'b0;
        end else begin
            request_level <= launch | (request_level & !core_answered & !core_absent);
            ack_q         <= serve;
            ack_delayed   <= ack_q;
        end
    end

    // Request fields for the core
    always_ff @(posedge cfg_clk) begin
        if (launch) begin
            request_address <= addr_q[2:0];
            request_write   <= write_q;
            request_clear   <= wdata_q;
        end
    end

    // CTRL
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            hold <= 1'b0;
        else if (local_serve & write_q & (addr_q == ADDRESS_CTRL))
            hold <= wdata_q[0];
    end

    // Read data
    always_comb begin
        case (addr_q)
            ADDRESS_ID:   local_value = ID_VALUE;
            ADDRESS_CTRL: local_value = {31'd0, hold};
            default:      local_value = 32'd0;
        endcase
    end

    assign absent_value = (addr_q == ADDRESS_STATUS) ? STATUS_RESET : 32'd0;
    assign read_value   = core_answered ? response_data : (core_absent ? absent_value : local_value);
    assign rdata_load   = serve & !write_q;

    tlu_clock_gate u_rdata_gate (
        .clk         (cfg_clk),
        .enable      (rdata_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (!cfg_rst_n)
            cfg_rdata <= 32'd0;
        else
            cfg_rdata <= read_value;
    end

    // The synchronised reset withdraws an ack at once
    assign cfg_ack = ack_q & cfg_rst_n;

endmodule
