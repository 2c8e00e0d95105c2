// One 1R1W register-file macro, 64 bits wide, both ports on the core clock
module tlu_sram #(
    parameter int DEPTH = 128
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [63:0]              write_data,
    input  logic                     read_enable,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [63:0]              read_data
);

    if (DEPTH == 128) begin : g_128
        fakeregfile_128x64 u_macro (
            .rclk      (clk),
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  ({64{1'b1}}),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data)
        );
    end else begin : g_64
        fakeregfile_64x64 u_macro (
            .rclk      (clk),
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (write_address),
            .wdata_in  (write_data),
            .wmask_in  ({64{1'b1}}),
            .ren_in    (read_enable),
            .raddr_in  (read_address),
            .rdata_out (read_data)
        );
    end

endmodule
