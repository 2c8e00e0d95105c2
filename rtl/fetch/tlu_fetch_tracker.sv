// Ring slot and header line bookkeeping. Every ring slot keeps its kind, its metadata (header
// buffer line, or slice and last line of the step), an arrived bit and an error bit, and a
// registered response is written to the header buffer or to the reorder buffer by its slot's
// kind. The release sees a two-slot window at the release pointer, whose next entries are looked
// up a cycle ahead with the current cycle's response bypassed into them.
module tlu_fetch_tracker (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,

    // Read responses
    input  logic            r_valid,
    input  logic [6:0]      r_id,
    input  logic            r_error,
    input  logic [511:0]    r_data,

    // Response writes
    output logic            header_write,
    output logic [5:0]      header_write_line,
    output logic            payload_write,
    output logic [6:0]      payload_write_slot,
    output logic [511:0]    write_data,

    // Slot allocation
    input  logic            slot_write,
    input  logic [6:0]      slot_write_index,
    input  logic            slot_write_header,
    input  logic [5:0]      slot_write_info,

    // Header lines
    input  logic [5:0]      setup_line,
    output logic            setup_line_arrived,
    output logic            setup_line_error,
    input  logic            step_done,
    input  logic            step_has_payload,
    input  logic [5:0]      release_line,
    output logic            release_line_arrived,
    output logic            release_line_error,
    output logic            release_line_has_payload,
    input  logic            header_release,

    // Release window
    input  logic [1:0]      release_count,
    output logic [1:0][6:0] window_slot,
    output logic [1:0]      window_arrived,
    output logic [1:0]      window_header,
    output logic [1:0]      window_error,
    output logic [1:0][1:0] window_slice,
    output logic [1:0]      window_group_last
);

    // Window entry: {arrived, header, error, group last, slice}
    typedef logic [5:0] entry_t;

    logic               response_valid;
    logic [6:0]         response_id;
    logic [127:0]       response_select;
    logic               response_error;
    logic               response_gated_clk;
    logic               response_header;
    logic [5:0]         response_info;
    entry_t             response_entry;
    logic               allocate;
    logic [6:0]         allocate_index;
    logic               allocate_header;
    logic [5:0]         allocate_info;
    logic [127:0]       slot_header;
    logic [127:0][5:0]  slot_info;
    logic [127:0]       slot_arrived;
    logic [127:0]       slot_error;
    logic [63:0]        line_arrived;
    logic [63:0]        line_error;
    logic [63:0]        line_has_payload;
    logic [3:0][6:0]    pointer;
    logic [127:0]       select;
    entry_t [127:0]     slot_entry;
    logic [3:0]         hit;
    entry_t [1:0]       window;
    entry_t [3:2]       lookup;
    entry_t [3:0]       fresh;

    // Response register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= r_valid;
        end
    end

    tlu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (r_valid),
        .reset       (~rst_n),
        .test_enable (test_enable),
        .gated_clk   (response_gated_clk)
    );

    // The response slot is also registered one-hot, which selects its metadata through an AND-OR
    // tree and sets its arrived bit without a second decode.
    always_ff @(posedge response_gated_clk) begin
        response_id     <= r_id;
        response_error  <= r_error;
        response_select <= 128'd1 << r_id;
        write_data      <= r_data;
    end

    // Response routing by slot kind
    always_comb begin
        response_header = 1'b0;
        response_info   = '0;
        for (int s = 0; s < 128; s++) begin
            response_header = response_header | (slot_header[s] & response_select[s]);
            response_info   = response_info | (slot_info[s] & {6{response_select[s]}});
        end
    end

    assign response_entry = {1'b1, response_header, response_error, response_info[2:0]};

    assign header_write       = response_valid & response_header;
    assign header_write_line  = response_info;
    assign payload_write      = response_valid & ~response_header;
    assign payload_write_slot = response_id;

    // Slot metadata, written one cycle after the read is issued to keep the issue decision off
    // the 128-way write decode. The response comes back several cycles later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocate <= 1'b0;
        end else begin
            allocate <= slot_write;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_write) begin
            allocate_index  <= slot_write_index;
            allocate_header <= slot_write_header;
            allocate_info   <= slot_write_info;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 128; s++) begin
            if (allocate && allocate_index == 7'(s)) begin
                slot_header[s] <= allocate_header;
                slot_info[s]   <= allocate_info;
            end
            if (response_valid && response_select[s]) begin
                slot_error[s] <= response_error;
            end
        end
    end

    // Arrived bits, cleared when the release pointer passes the slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_arrived <= '0;
        end else begin
            for (int s = 0; s < 128; s++) begin
                if (response_valid && response_select[s]) begin
                    slot_arrived[s] <= 1'b1;
                end else if ((release_count != 2'd0 && select[(s + 2) % 128]) ||
                             (release_count == 2'd2 && select[(s + 1) % 128])) begin
                    slot_arrived[s] <= 1'b0;
                end
            end
        end
    end

    // Header lines
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_arrived <= '0;
        end else begin
            for (int l = 0; l < 64; l++) begin
                if (header_write && header_write_line == 6'(l)) begin
                    line_arrived[l] <= 1'b1;
                end else if (header_release && release_line == 6'(l)) begin
                    line_arrived[l] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 64; l++) begin
            if (header_write && header_write_line == 6'(l)) begin
                line_error[l] <= response_error;
            end
            if (step_done && setup_line == 6'(l)) begin
                line_has_payload[l] <= step_has_payload;
            end
        end
    end

    assign setup_line_arrived       = line_arrived[setup_line];
    assign setup_line_error         = line_error[setup_line];
    assign release_line_arrived     = line_arrived[release_line];
    assign release_line_error       = line_error[release_line];
    assign release_line_has_payload = line_has_payload[release_line];

    // Window lookups one cycle ahead. A one-hot copy of the pointer two slots ahead selects
    // through an AND-OR tree, which avoids the select fanout of a 128-way multiplexer.
    for (genvar s = 0; s < 128; s++) begin : g_entry
        assign slot_entry[s] = {slot_arrived[s], slot_header[s], slot_error[s], slot_info[s][2:0]};
    end

    always_comb begin
        lookup = '0;
        for (int s = 0; s < 128; s++) begin
            lookup[2] = lookup[2] | (slot_entry[s] & {6{select[s]}});
            lookup[3] = lookup[3] | (slot_entry[s] & {6{select[(s + 127) % 128]}});
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_hit
        assign hit[k] = response_valid & (response_id == pointer[k]);
    end

    assign fresh[0] = hit[0] ? response_entry : window[0];
    assign fresh[1] = hit[1] ? response_entry : window[1];
    assign fresh[2] = hit[2] ? response_entry : lookup[2];
    assign fresh[3] = hit[3] ? response_entry : lookup[3];

    // Release pointer and window
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= {7'd3, 7'd2, 7'd1, 7'd0};
            select  <= 128'd4;
            window  <= '0;
        end else begin
            case (release_count)
                2'd1: begin
                    pointer <= {pointer[3] + 7'd1, pointer[3], pointer[2], pointer[1]};
                    select  <= {select[126:0], select[127]};
                    window  <= {fresh[2], fresh[1]};
                end
                2'd2: begin
                    pointer <= {pointer[3] + 7'd2, pointer[3] + 7'd1, pointer[3], pointer[2]};
                    select  <= {select[125:0], select[127:126]};
                    window  <= {fresh[3], fresh[2]};
                end
                default: begin
                    window <= {fresh[1], fresh[0]};
                end
            endcase
        end
    end

    assign window_slot = {pointer[1], pointer[0]};

    for (genvar k = 0; k < 2; k++) begin : g_window
        assign window_arrived[k]    = window[k][5];
        assign window_header[k]     = window[k][4];
        assign window_error[k]      = window[k][3];
        assign window_group_last[k] = window[k][2];
        assign window_slice[k]      = window[k][1:0];
    end

endmodule
