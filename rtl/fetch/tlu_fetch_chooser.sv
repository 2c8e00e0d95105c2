// Payload read order within one walk step. Each coded superblock i has lines[i] payload lines
// and the next read goes to the superblock whose next line is proportionally furthest behind,
// the smallest (2*issued[i]-1)/lines[i], ties to the lower index. For each pair a < b we keep
// order = (2*issued[a]-1)*lines[b] - (2*issued[b]-1)*lines[a] - 1, so a goes before b exactly
// when order is negative, and a read only adds 2*lines[b] or subtracts 2*lines[a].
module tlu_fetch_chooser (
    input  logic             clk,
    input  logic             rst_n,

    // Next step from setup
    input  logic             load_valid,
    input  logic [3:0][5:0]  load_lines,
    input  logic [3:0][33:0] load_line_base,
    output logic             load_taken,

    // Read request
    output logic             payload_valid,
    output logic [33:0]      payload_line_address,
    output logic [1:0]       payload_slice,
    output logic             payload_group_last,
    input  logic             payload_grant
);

    // The difference starts within lines[a] + lines[b] of zero and then only moves towards the
    // range from -2*lines[a] to 2*lines[b] while both superblocks of the pair are active, so
    // nine bits hold it. Pairs with a finished superblock are unused.
    localparam int PAIRS = 6;
    // Pair members, two bits each. The tables are flat vectors because Icarus takes no array
    // parameters.
    localparam logic [2*PAIRS-1:0] PAIR_A = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
    localparam logic [2*PAIRS-1:0] PAIR_B = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

    logic [3:0]            active;
    logic [3:0][5:0]       lines;
    logic [3:0][5:0]       remaining;
    logic [3:0][33:0]      line_address;
    logic [PAIRS-1:0][8:0] order;
    logic [PAIRS-1:0][8:0] order_up;
    logic [PAIRS-1:0][8:0] order_down;
    logic [3:0][5:0]       remaining_next;
    logic [3:0][33:0]      line_address_next;
    logic [3:0][3:0]       ahead_of;
    logic [3:0]            win;
    logic [3:0]            take;
    logic                  single;
    logic                  payload_last;
    logic                  load;

    // Pairwise order
    for (genvar i = 0; i < 4; i++) begin : g_self
        assign ahead_of[i][i] = 1'b1;
    end

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        assign ahead_of[PAIR_A[2*p +: 2]][PAIR_B[2*p +: 2]] = order[p][8] | ~active[PAIR_B[2*p +: 2]];
        assign ahead_of[PAIR_B[2*p +: 2]][PAIR_A[2*p +: 2]] = ~order[p][8] | ~active[PAIR_A[2*p +: 2]];
    end

    // Winner
    for (genvar i = 0; i < 4; i++) begin : g_win
        assign win[i]  = active[i] & (&ahead_of[i]);
        assign take[i] = payload_grant & win[i];
    end

    assign single = (active == 4'b0001) | (active == 4'b0010) | (active == 4'b0100) | (active == 4'b1000);

    always_comb begin
        payload_slice        = 2'd0;
        payload_line_address = line_address[0];
        payload_last         = remaining[0] == 6'd1;
        for (int i = 1; i < 4; i++) begin
            if (win[i]) begin
                payload_slice        = 2'(i);
                payload_line_address = line_address[i];
                payload_last         = remaining[i] == 6'd1;
            end
        end
    end

    assign payload_valid      = |active;
    assign payload_group_last = single & payload_last;

    // Next values, ready ahead of the grant
    for (genvar i = 0; i < 4; i++) begin : g_next
        assign remaining_next[i]    = remaining[i] - 6'd1;
        assign line_address_next[i] = line_address[i] + 34'd1;
    end

    for (genvar p = 0; p < PAIRS; p++) begin : g_order
        assign order_up[p]   = order[p] + 9'({2'b00, lines[PAIR_B[2*p +: 2]], 1'b0});
        assign order_down[p] = order[p] - 9'({2'b00, lines[PAIR_A[2*p +: 2]], 1'b0});
    end

    // Load the next step when idle or with the last read of this one
    assign load       = load_valid & (~payload_valid | (payload_grant & payload_group_last));
    assign load_taken = load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 4'b0000;
        end else if (load) begin
            for (int i = 0; i < 4; i++) begin
                active[i] <= load_lines[i] != 6'd0;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (take[i] && remaining[i] == 6'd1) begin
                    active[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            lines        <= load_lines;
            remaining    <= load_lines;
            line_address <= load_line_base;
            for (int p = 0; p < PAIRS; p++) begin
                order[p] <= 9'({3'b000, load_lines[PAIR_A[2*p +: 2]]}) - 9'({3'b000, load_lines[PAIR_B[2*p +: 2]]}) - 9'd1;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (take[i]) begin
                    remaining[i]    <= remaining_next[i];
                    line_address[i] <= line_address_next[i];
                end
            end
            for (int p = 0; p < PAIRS; p++) begin
                if (take[PAIR_A[2*p +: 2]]) begin
                    order[p] <= order_up[p];
                end else if (take[PAIR_B[2*p +: 2]]) begin
                    order[p] <= order_down[p];
                end
            end
        end
    end

endmodule
