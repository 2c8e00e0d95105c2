// Slice input FIFO of six beats with registered head flags and a credit return pulse
module tlu_slice_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         push_valid,
    input  logic [511:0] push_data,
    input  logic         push_header,
    input  logic         push_target,
    input  logic         push_half,
    input  logic         push_position_last,

    input  logic         pop,
    output logic         head_line,
    output logic         head_header,
    output logic [511:0] head_data,
    output logic         head_target,
    output logic         head_half,
    output logic         head_position_last,
    output logic         pop_pulse
);

    localparam int DEPTH = 6;
    localparam int WIDTH = 515;

    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic [DEPTH-1:0] filled;
    logic [DEPTH-1:0] entry_header;
    logic [WIDTH-1:0] push_entry;
    logic [WIDTH-1:0] selected [DEPTH];
    logic [WIDTH-1:0] head_entry;

    assign push_entry = {push_position_last, push_half, push_target, push_data};

    // Entries
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        logic [WIDTH-1:0] stored;
        logic             entry_clk;

        tlu_clock_gate u_gate (
            .clk         (clk),
            .enable      (push_valid & write_select[slot]),
            .reset       (~rst_n),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= push_entry;
        end

        assign selected[slot] = stored & {WIDTH{read_select[slot]}};
    end

    // Entry kinds
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (push_valid && write_select[slot]) begin
                entry_header[slot] <= push_header;
            end
        end
    end

    // Kind of the entry behind the head
    logic [DEPTH-1:0] second_select;
    logic             second_header;

    assign second_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    assign second_header = |(entry_header & second_select);

    // Head flags of the next cycle. The head kind is kept in registers because the pop decision
    // depends on it, and both outcomes are prepared so that the pop only selects between them.
    logic hold_line;
    logic hold_header;
    logic advance_line;
    logic advance_header;

    assign hold_line      = filled[0] ? head_line   : push_valid && !push_header;
    assign hold_header    = filled[0] ? head_header : push_valid && push_header;
    assign advance_line   = filled[1] ? !second_header : push_valid && !push_header;
    assign advance_header = filled[1] ? second_header  : push_valid && push_header;

    // Pointers, occupancy and flags
    // Occupancy is a thermometer code: filled[i] is set while more than i entries are held.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= DEPTH'(1);
            read_select  <= DEPTH'(1);
            filled       <= '0;
            head_line    <= 1'b0;
            head_header  <= 1'b0;
            pop_pulse    <= 1'b0;
        end else begin
            if (push_valid) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= second_select;
            end
            if (push_valid && !pop) begin
                filled <= {filled[DEPTH-2:0], 1'b1};
            end else if (pop && !push_valid) begin
                filled <= {1'b0, filled[DEPTH-1:1]};
            end
            head_line   <= pop ? advance_line : hold_line;
            head_header <= pop ? advance_header : hold_header;
            pop_pulse   <= pop;
        end
    end

    // Head select
    always_comb begin
        head_entry = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            head_entry = head_entry | selected[slot];
        end
    end

    assign head_data          = head_entry[511:0];
    assign head_target        = head_entry[512];
    assign head_half          = head_entry[513];
    assign head_position_last = head_entry[514];

`ifndef SYNTHESIS
    // Checks start at the first reset, since the reset reaches the slice through the top's
    // pipeline and the state is random before it
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // The top sends a beat only against a credit, so the FIFO never overflows
    overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(push_valid && filled[DEPTH-1]));

    underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(pop && !filled[0]));

    head_flags: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        (head_line || head_header) == filled[0] && !(head_line && head_header));
`endif

endmodule
