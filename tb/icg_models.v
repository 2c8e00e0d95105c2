// Behavioural models of the kit's clock-gating cells
// Yosys's read_liberty leaves clock-gating cells out, and the kit's own Verilog model of them does
// not simulate in Verilator, so these stand in for them in netlist simulation: a latch that is
// open while CLK is low holds ENA | SE, and GCLK is CLK gated by it.
`define TLU_ICG_MODEL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) begin \
        if (!CLK) begin \
            enable_latch = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & enable_latch; \
endmodule

`TLU_ICG_MODEL(ICGx1_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx2_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx3_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx4_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx5_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`TLU_ICG_MODEL(ICGx1_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx2_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx3_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx4_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx5_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`TLU_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`TLU_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)
