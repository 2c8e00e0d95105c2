// Slice input FIFO of four beats with a one-hot read pointer and a credit return pulse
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
    output logic         head_valid,
    output logic [511:0] head_data,
    output logic         head_header,
    output logic         head_target,
    output logic         head_half,
    output logic         head_position_last,
    output logic         pop_pulse
);

    localparam int DEPTH = 4;
    localparam int WIDTH = 516;

    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic [2:0]       count;
    logic [WIDTH-1:0] push_entry;
    logic [WIDTH-1:0] selected [DEPTH];
    logic [WIDTH-1:0] head_entry;

    assign push_entry = {push_position_last, push_half, push_target, push_header, push_data};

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

    // Pointers and count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 4'b0001;
            read_select  <= 4'b0001;
            count        <= '0;
            pop_pulse    <= 1'b0;
        end else begin
            if (push_valid) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count     <= count + {2'b0, push_valid} - {2'b0, pop};
            pop_pulse <= pop;
        end
    end

    // Head select
    always_comb begin
        head_entry = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            head_entry = head_entry | selected[slot];
        end
    end

    assign head_valid         = count != 3'd0;
    assign head_data          = head_entry[511:0];
    assign head_header        = head_entry[512];
    assign head_target        = head_entry[513];
    assign head_half          = head_entry[514];
    assign head_position_last = head_entry[515];

    // The top sends a beat only against a credit, so the FIFO never overflows
    overflow: assert property (@(posedge clk) disable iff (!rst_n)
        !(push_valid && count == 3'(DEPTH)));

    underflow: assert property (@(posedge clk) disable iff (!rst_n)
        !(pop && count == 3'd0));

endmodule
