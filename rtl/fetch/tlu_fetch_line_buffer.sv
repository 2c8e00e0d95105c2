// 512-bit line buffer on eight 64-bit register-file macros
module tlu_fetch_line_buffer #(
    parameter int DEPTH = 128
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [511:0]             write_data,
    input  logic                     read_enable,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [511:0]             read_data
);

    for (genvar m = 0; m < 8; m++) begin : g_macro
        tlu_sram #(
            .DEPTH (DEPTH)
        ) u_sram (
            .clk           (clk),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data[64*m +: 64]),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[64*m +: 64])
        );
    end

endmodule
