// Tile walk of one pass: positions in row-major order, targets in index order at each position
module tlu_fetch_walker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        advance,
    input  logic [1:0]  target_valid,
    input  logic [6:0]  across_last,
    input  logic [6:0]  down_last,
    output logic        active,
    output logic        target,
    output logic [13:0] tile,
    output logic        position_first,
    output logic        position_last,
    output logic        pass_last
);

    logic [6:0] column;
    logic [6:0] row;
    logic       column_last;

    assign column_last    = column == across_last;
    assign pass_last      = column_last & (row == down_last);
    assign position_first = ~target | ~target_valid[0];
    assign position_last  = target | ~target_valid[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            target <= 1'b0;
            column <= '0;
            row    <= '0;
            tile   <= '0;
        end else if (start) begin
            active <= 1'b1;
            target <= ~target_valid[0];
            column <= '0;
            row    <= '0;
            tile   <= '0;
        end else if (advance && active) begin
            if (!position_last) begin
                target <= 1'b1;
            end else begin
                target <= ~target_valid[0];
                tile   <= tile + 14'd1;
                if (column_last) begin
                    column <= '0;
                    row    <= row + 7'd1;
                end else begin
                    column <= column + 7'd1;
                end
                if (pass_last) begin
                    active <= 1'b0;
                end
            end
        end
    end

endmodule
