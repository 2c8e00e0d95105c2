// Tile-half scoreboard between the fill and the flush unit.
// Each half of tile memory is free, filling, full or releasing. A header beat starts filling a
// half and records its tile index and pass-last flag, and the half is full once every slice has
// finished the last target of its tile position there. Halves are released in the order they
// became full, and a release reaches the free state and the fetch's tile credit five cycles
// after the flush port accepted it, once every read accepted up to it has read tile memory.
module tlu_half_scoreboard (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        header_valid,
    input  logic        header_half,
    input  logic        header_position_last,
    input  logic        header_pass_last,
    input  logic [13:0] header_tile,

    input  logic [3:0]  done_valid,
    input  logic [3:0]  done_half,
    input  logic [3:0]  done_position_last,

    input  logic        read_valid,
    input  logic        read_half,
    input  logic        release_valid,
    input  logic        release_half,

    output logic [1:0]  full,
    output logic [1:0]  last,
    output logic [27:0] tile,
    output logic        half_freed,
    output logic [1:0]  completed,
    output logic        release_error,
    output logic        early_error
);

    typedef enum logic [1:0] {
        FREE      = 2'd0,
        FILLING   = 2'd1,
        FULL      = 2'd2,
        RELEASING = 2'd3
    } half_state_t;

    half_state_t state [2];
    logic [3:0]  done_valid_q;
    logic [3:0]  done_half_q;
    logic        release_next;
    logic        release_taken;
    logic [3:1]  delay_valid;
    logic [3:1]  delay_half;

    // Slice done events
    // Only the superblock that ends a tile position counts.
    always_ff @(posedge clk) begin
        if (!rst_n)
            done_valid_q <= 4'd0;
        else
            done_valid_q <= done_valid & done_position_last;
    end

    always_ff @(posedge clk) begin
        done_half_q <= done_half;
    end

    // Release check
    // Only the older full half may go, because the fetch fills the halves alternately.
    assign release_taken = release_valid & (release_half == release_next) & (state[release_half] == FULL);

    always_ff @(posedge clk) begin
        if (!rst_n)
            release_next <= 1'b0;
        else if (release_taken)
            release_next <= !release_next;
    end

    // Release delay
    // With the flush port's pin register, these three stages and the free state, the half comes
    // back five cycles after acceptance. A read accepted with the release has then read tile
    // memory even with both spare stages added to the read broadcast.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= 3'd0;
            delay_half  <= 3'd0;
        end else begin
            delay_valid <= {delay_valid[2:1], release_taken};
            delay_half  <= {delay_half[2:1], release_half};
        end
    end

    // Half states
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [3:0]  done_here;
        logic [3:0]  finished;
        logic [3:0]  finished_next;
        logic        header_here;
        logic        release_here;
        logic        free_here;
        logic        pass_last;
        logic [13:0] tile_index;

        assign header_here   = header_valid & (header_half == h[0]);
        assign release_here  = release_taken & (release_half == h[0]);
        assign free_here     = delay_valid[3] & (delay_half[3] == h[0]);
        assign done_here     = done_valid_q & ((h == 0) ? ~done_half_q : done_half_q);
        assign finished_next = finished | done_here;
        assign completed[h]  = (state[h] == FILLING) & (&finished_next);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                state[h] <= FREE;
                finished <= 4'd0;
            end else begin
                finished <= (&finished_next) ? 4'd0 : finished_next;
                case (state[h])
                    FREE: begin
                        if (header_here)
                            state[h] <= FILLING;
                    end
                    FILLING: begin
                        if (completed[h])
                            state[h] <= FULL;
                    end
                    FULL: begin
                        if (release_here)
                            state[h] <= RELEASING;
                    end
                    RELEASING: begin
                        if (free_here)
                            state[h] <= FREE;
                    end
                    default: begin
                        state[h] <= FREE;
                    end
                endcase
            end
        end

        // Tile of the half
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pass_last  <= 1'b0;
                tile_index <= 14'd0;
            end else if (header_here) begin
                tile_index <= header_tile;
                if (header_position_last)
                    pass_last <= header_pass_last;
            end
        end

        assign full[h]          = state[h] == FULL;
        assign last[h]          = pass_last;
        assign tile[14*h +: 14] = tile_index;
    end

    // Tile credit and errors
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            half_freed    <= 1'b0;
            release_error <= 1'b0;
            early_error   <= 1'b0;
        end else begin
            half_freed    <= delay_valid[3];
            release_error <= release_valid & !release_taken;
            early_error   <= read_valid & (state[read_half] != FULL);
        end
    end

endmodule
