// Logarithmic right shift that keeps OUT_UNITS units and fills from above with zeros
module tlu_slice_shifter #(
    parameter int UNIT       = 16,
    parameter int IN_UNITS   = 66,
    parameter int OUT_UNITS  = 35,
    parameter int STEP       = 1,
    parameter int SHIFT_BITS = 5
) (
    input  logic [IN_UNITS*UNIT-1:0]  data_in,
    input  logic [SHIFT_BITS-1:0]     shift,
    output logic [OUT_UNITS*UNIT-1:0] data_out
);

    // Output unit k is input unit k + STEP * shift. The largest step goes first, so each level
    // keeps only the units that the smaller steps below it can still reach.
    for (genvar level = SHIFT_BITS - 1; level >= 0; level--) begin : g_level
        localparam int WIDTH = OUT_UNITS + STEP * ((1 << level) - 1);
        localparam int SOURCE_WIDTH = (level == SHIFT_BITS - 1) ? IN_UNITS
                                    : OUT_UNITS + STEP * ((1 << (level + 1)) - 1);
        localparam int DISTANCE = STEP << level;

        logic [SOURCE_WIDTH*UNIT-1:0] source;
        logic [WIDTH*UNIT-1:0]        stage;

        if (level == SHIFT_BITS - 1) begin : g_input
            assign source = data_in;
        end else begin : g_chain
            assign source = g_level[level + 1].stage;
        end

        for (genvar index = 0; index < WIDTH; index++) begin : g_unit
            logic [UNIT-1:0] kept;
            logic [UNIT-1:0] moved;

            if (index < SOURCE_WIDTH) begin : g_kept
                assign kept = source[index*UNIT +: UNIT];
            end else begin : g_kept_zero
                assign kept = '0;
            end

            if (index + DISTANCE < SOURCE_WIDTH) begin : g_moved
                assign moved = source[(index + DISTANCE)*UNIT +: UNIT];
            end else begin : g_moved_zero
                assign moved = '0;
            end

            assign stage[index*UNIT +: UNIT] = shift[level] ? moved : kept;
        end
    end

    assign data_out = g_level[0].stage;

endmodule
