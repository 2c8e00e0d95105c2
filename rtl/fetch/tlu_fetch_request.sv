// Read issue: header prefetch, arbitration against payload reads, ring slot allocation and the
// AR output stage. Header reads run up to 64 walk steps ahead of the released header beats, the
// header buffer depth. Payload reads go first while the prefetch is at least HEADER_LEAD steps
// ahead of the setup stage, so that headers do not crowd the 128-slot ring.
module tlu_fetch_request #(
    parameter int HEADER_LEAD = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    // Pass and descriptors
    input  logic             pass_start,
    input  logic [1:0]       target_valid,
    input  logic [6:0]       across_last,
    input  logic [6:0]       down_last,
    input  logic [1:0][33:0] header_line_base,

    // Steps
    input  logic             step_done,
    input  logic             header_release,
    output logic [6:0]       prefetch_step,

    // Payload reads
    input  logic             payload_valid,
    input  logic [33:0]      payload_line_address,
    input  logic [1:0]       payload_slice,
    input  logic             payload_group_last,
    output logic             payload_grant,

    // Ring
    input  logic [1:0]       release_count,
    output logic             slot_write,
    output logic [6:0]       slot_write_index,
    output logic             slot_write_header,
    output logic [5:0]       slot_write_info,

    // AR output
    output logic             ar_valid,
    input  logic             ar_ready,
    output logic [39:0]      ar_addr,
    output logic [6:0]       ar_id
);

    logic             walker_active;
    logic             walker_target;
    logic [1:0][33:0] header_line;
    logic [6:0]       lead;
    logic [6:0]       ahead;
    logic [1:0]       released;
    logic             header_want;
    logic             header_urgent;
    logic             header_grant;
    logic [7:0]       occupancy;
    logic [7:0]       occupancy_stay;
    logic [7:0]       occupancy_push;
    logic [6:0]       tail;
    logic             skid_valid;
    logic [33:0]      skid_line;
    logic [6:0]       skid_id;
    logic             can_push;
    logic             push;
    logic [33:0]      push_line;
    logic             pop;

    // Prefetch walk, only the target is needed here
    /* verilator lint_off PINCONNECTEMPTY */
    tlu_fetch_walker u_walker (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (pass_start),
        .advance        (header_grant),
        .target_valid   (target_valid),
        .across_last    (across_last),
        .down_last      (down_last),
        .active         (walker_active),
        .target         (walker_target),
        .tile           (),
        .position_first (),
        .position_last  (),
        .pass_last      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Header line addresses per target
    for (genvar t = 0; t < 2; t++) begin : g_header_line
        logic [33:0] line;

        always_ff @(posedge clk) begin
            if (pass_start) begin
                line <= header_line_base[t];
            end else if (header_grant && walker_target == 1'(t)) begin
                line <= line + 34'd1;
            end
        end

        assign header_line[t] = line;
    end

    // Arbitration
    assign header_want   = walker_active & ~ahead[6];
    assign header_urgent = lead < 7'(HEADER_LEAD);
    assign can_push      = ~skid_valid & ~occupancy[7];
    assign header_grant  = can_push & header_want & (header_urgent | ~payload_valid);
    assign payload_grant = can_push & payload_valid & ~(header_want & header_urgent);
    assign push          = header_grant | payload_grant;
    assign push_line     = header_grant ? header_line[walker_target] : payload_line_address;

    // Slot metadata
    assign slot_write        = push;
    assign slot_write_index  = tail;
    assign slot_write_header = header_grant;
    assign slot_write_info   = header_grant ? prefetch_step[5:0] : {3'b000, payload_group_last, payload_slice};

    // Ring tail and occupancy. Released slots count a cycle late, which only delays their reuse.
    assign occupancy_stay = occupancy - 8'(released);
    assign occupancy_push = occupancy + 8'd1 - 8'(released);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail      <= '0;
            occupancy <= '0;
            released  <= '0;
        end else begin
            tail      <= tail + 7'(push);
            occupancy <= push ? occupancy_push : occupancy_stay;
            released  <= release_count;
        end
    end

    // Prefetch distance to the released header beats (at most 64) and to the setup stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prefetch_step <= '0;
            ahead         <= '0;
            lead          <= '0;
        end else begin
            prefetch_step <= prefetch_step + 7'(header_grant);
            ahead         <= ahead + 7'(header_grant) - 7'(header_release);
            lead          <= lead + 7'(header_grant) - 7'(step_done);
        end
    end

    // AR output and skid registers
    assign pop = ar_valid & ar_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ar_valid   <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!ar_valid || pop) begin
            ar_valid   <= skid_valid | push;
            skid_valid <= 1'b0;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!ar_valid || pop) begin
            if (skid_valid) begin
                ar_addr <= {skid_line, 6'd0};
                ar_id   <= skid_id;
            end else begin
                ar_addr <= {push_line, 6'd0};
                ar_id   <= tail;
            end
        end
        if (push) begin
            skid_line <= push_line;
            skid_id   <= tail;
        end
    end

endmodule
