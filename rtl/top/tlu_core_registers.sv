// Core-domain registers of the register port: STATUS, the sticky ERRORS bits and TILES.
// An access is served once for each rising edge of the synchronised request level. The response
// word is loaded at the edge at which the acknowledge level rises and holds until the next
// access, so cfg_clk samples it after its synchronised acknowledge. After a core reset no access
// is served until the request level has been seen low, and core_ready stays low until then, so
// the cfg side completes a request that spanned the reset as an access during reset.
module tlu_core_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        request_level,
    input  logic [2:0]  request_address,
    input  logic        request_write,
    input  logic [5:0]  request_clear,
    output logic        acknowledge_level,
    output logic        core_ready,
    output logic [31:0] response_data,

    input  logic        busy,
    input  logic [1:0]  flush_full,
    input  logic [1:0]  completed,
    input  logic        header_error,
    input  logic        payload_error,
    input  logic        reserved_error,
    input  logic [3:0]  slice_error,
    input  logic        release_error,
    input  logic        early_error
);

    localparam logic [2:0] ADDRESS_STATUS = 3'd2;
    localparam logic [2:0] ADDRESS_ERRORS = 3'd3;
    localparam logic [2:0] ADDRESS_TILES  = 3'd4;

    logic        reset;
    logic        request_sync;
    logic        serve;
    logic        malformed;
    logic [5:0]  errors;
    logic [5:0]  errors_set;
    logic [5:0]  errors_clear;
    logic [31:0] tiles;
    logic        tiles_clk;
    logic [31:0] read_value;
    logic        response_clk;

    assign reset = !rst_n;

    // Request from cfg_clk
    // Not reset, so a request held across a core reset is still seen as high afterwards.
    tlu_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (request_level),
        .sync_out (request_sync)
    );

    // Handshake
    assign serve = core_ready & request_sync & !acknowledge_level;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_ready        <= 1'b0;
            acknowledge_level <= 1'b0;
        end else begin
            core_ready        <= core_ready | !request_sync;
            acknowledge_level <= acknowledge_level ? request_sync : serve;
        end
    end

    // ERRORS
    always_ff @(posedge clk) begin
        if (!rst_n)
            malformed <= 1'b0;
        else
            malformed <= |slice_error;
    end

    assign errors_set   = {early_error, release_error, malformed, reserved_error, payload_error, header_error};
    assign errors_clear = (serve & request_write & (request_address == ADDRESS_ERRORS)) ? request_clear : 6'd0;

    // A new event wins over a clear in the same cycle
    always_ff @(posedge clk) begin
        if (!rst_n)
            errors <= 6'd0;
        else
            errors <= (errors & ~errors_clear) | errors_set;
    end

    // TILES
    tlu_clock_gate u_tiles_gate (
        .clk         (clk),
        .enable      (|completed),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (tiles_clk)
    );

    always_ff @(posedge tiles_clk) begin
        if (!rst_n)
            tiles <= 32'd0;
        else
            tiles <= tiles + {31'd0, completed[0]} + {31'd0, completed[1]};
    end

    // Read mux
    always_comb begin
        case (request_address)
            ADDRESS_STATUS: read_value = {29'd0, flush_full, busy};
            ADDRESS_ERRORS: read_value = {26'd0, errors};
            ADDRESS_TILES:  read_value = tiles;
            default:        read_value = 32'd0;
        endcase
    end

    // Response word
    // The word has no reset and its gate does not open for the reset, so a core reset cannot
    // change it while cfg_clk samples it.
    tlu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (serve),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data <= read_value;
    end

endmodule
