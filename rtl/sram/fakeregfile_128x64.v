// Simulation model of the fakeregfile_128x64 macro (the kit ships none with these pins)
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end

    // A read of the word written on the same edge returns unknown data. The design never does it.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && raddr_in == waddr_in)
                rdata_out <= {64{1'bx}};
            else
                rdata_out <= memory[raddr_in];
        end
    end

endmodule
