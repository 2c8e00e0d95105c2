// Tile memory quarter of the slice (four macros) and its flush read port
module tlu_slice_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic [3:0]   write_enable,
    input  logic [6:0]   write_address,
    input  logic [255:0] write_data,

    input  logic         flush_valid,
    input  logic         flush_half,
    input  logic         flush_target,
    input  logic [5:0]   flush_word,
    output logic [127:0] flush_data
);

    // Flush address register
    logic       read_valid;
    logic [6:0] read_address;
    logic       read_upper;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= flush_valid;
        end
        read_address <= {flush_half, flush_target, flush_word[5:2], flush_word[1]};
        read_upper   <= flush_word[0];
    end

    // Macros. A flush read of the word being written in the same cycle can only come from a half
    // that is not full yet, which is illegal use, and its data is undefined.
    logic [63:0] read_data [4];

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        tlu_sram #(
            .DEPTH (128)
        ) u_sram (
            .clk           (clk),
            .write_enable  (write_enable[macro]),
            .write_address (write_address),
            .write_data    (write_data[64*macro +: 64]),
            .read_enable   (read_valid && read_upper == macro[1]),
            .read_address  (read_address),
            .read_data     (read_data[macro])
        );
    end

    // Flush data register
    logic data_valid;
    logic data_upper;
    logic data_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= read_valid;
        end
        data_upper <= read_upper;
    end

    tlu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_valid),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        flush_data <= data_upper ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
    end

endmodule
