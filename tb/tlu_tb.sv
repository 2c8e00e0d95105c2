// Self-checking top-level testbench of the tile-buffer load unit
`timescale 1ns / 1ps

module tlu_tb;

    import tlu_tb_pkg::*;

    localparam longint RUN_CYCLES = 60000;
    localparam longint STALL_CYCLES = 4000;

    logic         clk;
    logic         rst_n;
    logic         cfg_clk;
    logic         cfg_rst_n;
    logic [23:0]  scan_out;
    logic         m_axi_arvalid;
    logic         m_axi_arready;
    logic [39:0]  m_axi_araddr;
    logic [6:0]   m_axi_arid;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic         m_axi_rvalid;
    logic         m_axi_rready;
    logic [511:0] m_axi_rdata;
    logic [6:0]   m_axi_rid;
    logic [1:0]   m_axi_rresp;
    logic         m_axi_rlast;
    logic         desc_valid;
    logic         desc_ready;
    logic [127:0] desc_data;
    logic         flush_ready;
    logic         flush_rd_valid;
    logic         flush_rd_half;
    logic         flush_rd_target;
    logic [5:0]   flush_rd_word;
    logic         flush_rd_data_valid;
    logic [511:0] flush_rd_data;
    logic         flush_release_valid;
    logic         flush_release_half;
    logic [1:0]   flush_full;
    logic [1:0]   flush_last;
    logic [27:0]  flush_tile;
    logic         cfg_req;
    logic         cfg_write;
    logic [3:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;

    tlu_top dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .cfg_clk             (cfg_clk),
        .cfg_rst_n           (cfg_rst_n),
        .scan_en             (1'b0),
        .scan_mode           (1'b0),
        .scan_in             (24'd0),
        .scan_out            (scan_out),
        .m_axi_arvalid       (m_axi_arvalid),
        .m_axi_arready       (m_axi_arready),
        .m_axi_araddr        (m_axi_araddr),
        .m_axi_arid          (m_axi_arid),
        .m_axi_arlen         (m_axi_arlen),
        .m_axi_arsize        (m_axi_arsize),
        .m_axi_arburst       (m_axi_arburst),
        .m_axi_rvalid        (m_axi_rvalid),
        .m_axi_rready        (m_axi_rready),
        .m_axi_rdata         (m_axi_rdata),
        .m_axi_rid           (m_axi_rid),
        .m_axi_rresp         (m_axi_rresp),
        .m_axi_rlast         (m_axi_rlast),
        .desc_valid          (desc_valid),
        .desc_ready          (desc_ready),
        .desc_data           (desc_data),
        .flush_ready         (flush_ready),
        .flush_rd_valid      (flush_rd_valid),
        .flush_rd_half       (flush_rd_half),
        .flush_rd_target     (flush_rd_target),
        .flush_rd_word       (flush_rd_word),
        .flush_rd_data_valid (flush_rd_data_valid),
        .flush_rd_data       (flush_rd_data),
        .flush_release_valid (flush_release_valid),
        .flush_release_half  (flush_release_half),
        .flush_full          (flush_full),
        .flush_last          (flush_last),
        .flush_tile          (flush_tile),
        .cfg_req             (cfg_req),
        .cfg_write           (cfg_write),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .cfg_ack             (cfg_ack),
        .cfg_rdata           (cfg_rdata)
    );

    tlu_tb_axi_memory u_memory (
        .clk           (clk),
        .rst_n         (rst_n),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arid    (m_axi_arid),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast)
    );

    tlu_tb_flush_unit u_flush (
        .clk                 (clk),
        .rst_n               (rst_n),
        .flush_ready         (flush_ready),
        .flush_rd_valid      (flush_rd_valid),
        .flush_rd_half       (flush_rd_half),
        .flush_rd_target     (flush_rd_target),
        .flush_rd_word       (flush_rd_word),
        .flush_rd_data_valid (flush_rd_data_valid),
        .flush_rd_data       (flush_rd_data),
        .flush_release_valid (flush_release_valid),
        .flush_release_half  (flush_release_half),
        .flush_full          (flush_full),
        .flush_last          (flush_last),
        .flush_tile          (flush_tile)
    );

    tlu_tb_monitor u_monitor (
        .clk                 (clk),
        .rst_n               (rst_n),
        .cfg_clk             (cfg_clk),
        .cfg_rst_n           (cfg_rst_n),
        .desc_ready          (desc_ready),
        .m_axi_arvalid       (m_axi_arvalid),
        .m_axi_rready        (m_axi_rready),
        .flush_ready         (flush_ready),
        .flush_rd_data_valid (flush_rd_data_valid),
        .flush_full          (flush_full),
        .flush_last          (flush_last),
        .flush_tile          (flush_tile),
        .m_axi_arlen         (m_axi_arlen),
        .m_axi_arsize        (m_axi_arsize),
        .m_axi_arburst       (m_axi_arburst),
        .m_axi_araddr        (m_axi_araddr),
        .m_axi_arid          (m_axi_arid),
        .cfg_req             (cfg_req),
        .cfg_ack             (cfg_ack)
    );

    // Clocks
    real period_ns;
    real high_ns;
    real low_ns;

    // The registers run lowers the core clock for a while, so each cycle takes the current period.
    initial begin
        period_ns = 0.937;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever begin
            high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
            low_ns = period_ns - high_ns;
            #(low_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    initial begin
        cfg_clk = 1'b0;
        #1.3;
        forever begin
            #2.5 cfg_clk = 1'b1;
            #2.5 cfg_clk = 1'b0;
        end
    end

    // Cycle count and watchdog
    always @(negedge clk) begin
        cycle++;
        if (cycle > RUN_CYCLES) begin
            fail($sformatf("watchdog: the run passed %0d cycles", RUN_CYCLES));
            end_run();
        end
        if (cycle - progress_cycle > STALL_CYCLES) begin
            fail($sformatf("watchdog: no read, descriptor or released tile for %0d cycles", STALL_CYCLES));
            end_run();
        end
        if (failures > 30)
            end_run();
    end

    // Descriptor port and core reset pin
    bit core_reset_request = 1'b1;
    logic [127:0] descriptor_queue [$];
    int descriptors_accepted = 0;
    bit hold_check = 0;
    bit descriptor_taken = 0;

    initial begin
        rst_n = 1'b0;
        desc_valid = 1'b0;
        desc_data = '0;
    end

    always @(posedge clk) begin
        rst_n <= !core_reset_request;
        if (desc_valid && desc_ready) begin
            descriptors_accepted++;
            progress_cycle = cycle;
        end
        if (!desc_valid || desc_ready) begin
            if (descriptor_queue.size() > 0) begin
                desc_valid <= 1'b1;
                desc_data <= descriptor_queue.pop_front();
            end else begin
                desc_valid <= 1'b0;
            end
        end
        if (hold_check && desc_ready)
            fail("desc_ready high while CTRL.HOLD is 1");
        if (descriptor_taken && desc_ready)
            fail("desc_ready high in the cycle after a descriptor was accepted");
        descriptor_taken = desc_valid && desc_ready;
    end

    // Register port requester and its reset pin
    bit cfg_reset_request = 1'b1;
    bit access_start = 0;
    bit access_write = 0;
    logic [3:0] access_address = '0;
    logic [31:0] access_wdata = '0;
    logic [31:0] access_rdata = '0;
    bit access_done = 0;
    bit access_aborted = 0;
    int access_wait = 0;

    initial begin
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
    end

    always @(posedge cfg_clk) begin
        cfg_rst_n <= !cfg_reset_request;
        if (!cfg_rst_n) begin
            if (cfg_req)
                access_aborted = 1'b1;
            cfg_req <= 1'b0;
        end else if (cfg_req) begin
            if (cfg_ack) begin
                access_rdata = cfg_rdata;
                access_done = 1'b1;
                cfg_req <= 1'b0;
            end else begin
                access_wait++;
                if (access_wait > 16) begin
                    fail($sformatf("no cfg_ack within 16 cfg_clk cycles (address %0d)", cfg_addr));
                    access_aborted = 1'b1;
                    cfg_req <= 1'b0;
                end
            end
        end
        if (access_start && !cfg_reset_request) begin
            cfg_req <= 1'b1;
            cfg_write <= access_write;
            cfg_addr <= access_address;
            cfg_wdata <= access_wdata;
            access_start = 1'b0;
            access_wait = 0;
        end
    end

    // Register access tasks; access_now starts in the cfg_clk cycle after the call
    task automatic access_now(input bit write, input int address, input logic [31:0] data,
                              output logic [31:0] value, output bit completed);
        access_write = write;
        access_address = address[3:0];
        access_wdata = data;
        access_done = 1'b0;
        access_aborted = 1'b0;
        access_start = 1'b1;
        while (!access_done && !access_aborted)
            @(negedge cfg_clk);
        value = access_rdata;
        completed = access_done;
    endtask

    task automatic register_read(input int address, output logic [31:0] value);
        bit completed;
        @(negedge cfg_clk);
        access_now(1'b0, address, 32'd0, value, completed);
    endtask

    task automatic register_write(input int address, input logic [31:0] data);
        logic [31:0] value;
        bit completed;
        @(negedge cfg_clk);
        access_now(1'b1, address, data, value, completed);
    endtask

    task automatic expect_register(input int address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        register_read(address, value);
        if (value !== expected)
            fail($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
    endtask

    task automatic expect_errors(input logic [31:0] expected, input string what);
        logic [31:0] value;
        register_read(ADDRESS_ERRORS, value);
        if (value !== expected)
            fail($sformatf("%s: ERRORS reads%s, expected%s", what, error_names(value), error_names(expected)));
    endtask

    task automatic clear_errors(input logic [31:0] bits, input string what);
        register_write(ADDRESS_ERRORS, bits);
        expect_errors(32'd0, {what, ", after the write-one-to-clear"});
    endtask

    // Core side tasks
    task automatic wait_clk(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic send_pass(input int pass);
        for (int index = 0; index < pass_field(pass, 1); index++)
            descriptor_queue.push_back(descriptor(pass_field(pass, 0) + index));
    endtask

    function automatic int pass_end(input int pass);
        return pass_field(pass, 2) + pass_field(pass, 3);
    endfunction

    task automatic wait_positions(input int count);
        while (flush_position < count)
            @(negedge clk);
    endtask

    task automatic wait_pass(input int pass);
        wait_positions(pass_end(pass));
    endtask

    task automatic run_pass(input int pass);
        send_pass(pass);
        wait_pass(pass);
    endtask

    task automatic wait_manual_flush();
        while (manual_read || manual_release)
            @(negedge clk);
    endtask

    // Figures and statements
    function automatic real tile_cycles(input int first, input int last);
        return real'(full_cycle[last] - full_cycle[first]) / real'(last - first);
    endfunction

    // The steady-state window leaves out the pass start, whose first intervals carry the first
    // header and payload latencies while the prefetch fills.
    localparam int STEADY_START = 3;

    function automatic int steady_first(input int pass);
        return pass_field(pass, 2) + STEADY_START;
    endfunction

    task automatic state_compression(input string name, input int pass);
        int positions;
        int lines;
        int targets;
        real payload_lines;
        positions = pass_field(pass, 3);
        lines = pass_field(pass, 4);
        targets = (pass_field(pass, 6) == 3) ? 2 : 1;
        payload_lines = real'(lines - positions * targets) / real'(positions * targets);
        $display("%s: %0d tiles, %0d lines read, %0.2f lines a tile (%0.2f payload lines, %0.0f of 4096 bytes, %0.2f:1)",
                 name, positions * targets, lines, real'(lines) / real'(positions * targets), payload_lines,
                 payload_lines * 64.0, 4096.0 / (payload_lines * 64.0));
    endtask

    task automatic report_rate(input string figure, input int pass, output real value);
        real from_first;
        if (pass_field(pass, 3) < STEADY_START + 2)
            fail($sformatf("pass %0d has %0d tiles, too few for the steady-state window", pass, pass_field(pass, 3)));
        value = tile_cycles(steady_first(pass), pass_end(pass) - 1);
        from_first = tile_cycles(pass_field(pass, 2), pass_end(pass) - 1);
        $display("FIGURE %s %0.2f", figure, value);
        $display("FIGURE %s_from_first %0.2f", figure, from_first);
        $display("%s: %0d intervals in the window from tile %0d", test, pass_end(pass) - 1 - steady_first(pass),
                 STEADY_START);
        if ($test$plusargs("intervals"))
            for (int position = pass_field(pass, 2) + 1; position < pass_end(pass); position++)
                $display("interval %0d: %0d", position, full_cycle[position] - full_cycle[position - 1]);
    endtask

    task automatic check_pass_registers(input logic [31:0] errors, input int tiles, input string what);
        expect_errors(errors, what);
        expect_register(ADDRESS_TILES, tiles, {what, ", TILES"});
    endtask

    // Runs
    string test;
    bit reads_exact = 0;

    task automatic run_stream(input string figure);
        real value;
        run_pass(0);
        state_compression(test, 0);
        report_rate(figure, 0, value);
        check_pass_registers(pass_field(0, 5), pass_end(0), test);
    endtask

    // Cycles a slice takes to decode a tile, 1,024 / (4 x PIXELS_PER_CYCLE): 32 for the design as
    // built at 8, and +tile_decode_cycles=64 where its slices are built at 4 (scripts/bench_width4.sh)
    int tile_decode_cycles = 32;

    // Long read-bound pass. Every read takes the memory's full latency, so reads return in issue
    // order and a read-bound tile takes one cycle for each line it reads, or its decode cycles
    // where those are more. The slack covers the decode at the two ends of the window. A header
    // read that waits behind payload reads once the first 64 headers are used up leaves the read
    // port idle, which shows against this count.
    localparam int READ_BOUND_SLACK = 16;

    task automatic run_long_readbound(input int pass);
        int first;
        int last;
        longint cycles;
        longint lines;
        longint bound;
        latency_min = latency_max;
        run_pass(pass);
        state_compression($sformatf("%s pass %0d", test, pass), pass);
        first = steady_first(pass);
        last = pass_end(pass) - 1;
        cycles = full_cycle[last] - full_cycle[first];
        lines = 0;
        for (int position = first + 1; position <= last; position++)
            lines += position_field(position, 5);
        $display("%s pass %0d: %0d tiles of the window in %0d cycles for %0d lines read (%0.2f cycles a tile, %0.2f lines)",
                 test, pass, last - first, cycles, lines, real'(cycles) / real'(last - first),
                 real'(lines) / real'(last - first));
        bound = lines;
        if (bound < longint'(last - first) * tile_decode_cycles)
            bound = longint'(last - first) * tile_decode_cycles;
        if (cycles > bound + READ_BOUND_SLACK)
            fail($sformatf("%0d tiles reading %0d lines took %0d cycles at a latency of %0d, more than max(one cycle a line, %0d a tile)",
                           last - first, lines, cycles, latency_max, tile_decode_cycles));
        check_pass_registers(pass_field(0, 5) | pass_field(pass, 5), pass_end(pass), test);
    endtask

    task automatic run_unequal();
        real value;
        run_pass(0);
        state_compression(test, 0);
        report_rate("unequal_tile_cycles", 0, value);
        if (value > real'(tile_decode_cycles))
            fail($sformatf("unequal tiles (17 + 4 + 4 + 4 payload lines) take %0.2f cycles in steady state, above %0d",
                           value, tile_decode_cycles));
        check_pass_registers(0, position_count, test);
    endtask

    // Stop procedure with CTRL.HOLD set between the first and the last descriptor of pass 1.
    // The last descriptor is still taken, so busy falls, and pass 2 then stays out.
    localparam int STATUS_POLL_CYCLES = 500;
    localparam int STATUS_POLLS = 20;

    task automatic run_stop_in_pass();
        int accepted;
        int polls;
        logic [31:0] status;

        run_pass(0);
        accepted = descriptors_accepted;
        descriptor_queue.push_back(descriptor(pass_field(1, 0)));
        while (descriptors_accepted == accepted)
            @(negedge clk);
        wait_clk(50);
        register_write(ADDRESS_CTRL, 32'd1);
        wait_clk(5);
        descriptor_queue.push_back(descriptor(pass_field(1, 0) + 1));

        // Poll STATUS as software does. The poll has its own limit, so it counts as progress
        // for the stall watchdog.
        polls = 0;
        status = 32'd1;
        while (status[0] && polls < STATUS_POLLS) begin
            wait_clk(STATUS_POLL_CYCLES);
            progress_cycle = cycle;
            register_read(ADDRESS_STATUS, status);
            polls++;
        end
        if (status[0]) begin
            fail($sformatf("STATUS.busy still 1 after %0d reads %0d cycles apart, with CTRL.HOLD set between the first and the last descriptor of pass 1",
                           polls, STATUS_POLL_CYCLES));
            end_run();
        end
        $display("%s: STATUS.busy read 0 at read %0d of reads %0d cycles apart, with CTRL.HOLD set inside pass 1",
                 test, polls, STATUS_POLL_CYCLES);

        // The next pass stays out until HOLD is cleared
        hold_check = 1'b1;
        accepted = descriptors_accepted;
        send_pass(2);
        wait_clk(100);
        if (descriptors_accepted != accepted)
            fail("descriptor of pass 2 accepted while CTRL.HOLD is 1 after pass 1 ended");
        hold_check = 1'b0;
        register_write(ADDRESS_CTRL, 32'd0);
    endtask

    task automatic run_targets();
        int first_sent;
        flush_absent_reads = 1'b1;
        first_sent = 0;
        if (pass_count > 2 && pass_field(1, 1) == 2) begin
            run_stop_in_pass();
            first_sent = 3;
        end
        for (int pass = first_sent; pass < pass_count; pass++)
            send_pass(pass);

        // The long walks of the last two passes are sampled
        if (pass_count > 4) begin
            wait_positions(pass_field(4, 2));
            flush_drain = 1'b0;
        end
        wait_pass(pass_count - 1);
        for (int pass = 0; pass < pass_count; pass++)
            state_compression($sformatf("%s pass %0d", test, pass), pass);
        check_pass_registers(0, position_count, test);
    endtask

    task automatic run_error_passes();
        for (int pass = 0; pass < pass_count; pass++) begin
            run_pass(pass);
            expect_errors(pass_field(pass, 5), $sformatf("%s pass %0d", test, pass));
            register_write(ADDRESS_ERRORS, pass_field(pass, 5));
            expect_errors(0, $sformatf("%s pass %0d after the write-one-to-clear", test, pass));
        end
        expect_register(ADDRESS_TILES, position_count, "TILES");
    endtask

    task automatic run_reset_core();
        logic [31:0] value;
        reads_exact = 1'b0;

        // Reset while tiles stream and the flush unit keeps up
        flush_drain = 1'b0;
        send_pass(0);
        wait_positions(pass_field(0, 2) + 3);
        expect_errors(ERROR_MALFORMED, "before the first core reset");
        wait_clk($urandom_range(16, 1));
        $display("core reset at cycle %0d with traffic flowing", cycle);
        core_reset_request = 1'b1;
        wait_clk(30);
        flush_position = pass_field(1, 2);
        expect_register(ADDRESS_STATUS, 32'h8000_0000, "STATUS during the core reset");
        expect_register(ADDRESS_ERRORS, 32'd0, "ERRORS during the core reset");
        expect_register(ADDRESS_TILES, 32'd0, "TILES during the core reset");
        register_write(ADDRESS_ERRORS, 32'hFFFF_FFFF);
        flush_drain = 1'b1;
        @(negedge clk);
        core_reset_request = 1'b0;
        send_pass(1);
        wait_pass(1);
        check_pass_registers(pass_field(1, 5), pass_field(1, 3), "pass after the first core reset");

        // Reset with both halves held, so the fetch and the slices are stalled
        flush_hold = 1'b1;
        send_pass(2);
        while (flush_full != 2'b11)
            @(negedge clk);
        wait_clk($urandom_range(60, 20));
        $display("core reset at cycle %0d with both halves full", cycle);
        core_reset_request = 1'b1;
        wait_clk(12);
        flush_position = pass_field(3, 2);
        flush_hold = 1'b0;
        manual_read_half = 1'b0;
        manual_read_target = 1'b0;
        manual_read_word = 6'd7;
        manual_read = 1'b1;
        manual_release_half = 1'b1;
        manual_release = 1'b1;
        @(negedge clk);
        core_reset_request = 1'b0;
        send_pass(3);
        wait_pass(3);
        check_pass_registers(pass_field(3, 5) | ERROR_RELEASE | ERROR_FLUSH_EARLY, pass_field(3, 3),
                             "pass after the second core reset, with a read and a release offered in the first cycle");
    endtask

    task automatic run_register_port_reset(input int first, input int tiles_before);
        logic [31:0] value;
        bit completed;
        bit forked_done;

        send_pass(first);
        wait_positions(pass_field(first, 2) + 3);
        register_write(ADDRESS_CTRL, 32'd1);
        expect_register(ADDRESS_CTRL, 32'd1, "CTRL before the register port reset");
        expect_errors(pass_field(first, 5), "before the register port reset");

        // Reset with a read of TILES in progress, then a read in the first cycle after
        forked_done = 1'b0;
        fork
            begin
                register_read(ADDRESS_TILES, value);
                forked_done = 1'b1;
            end
        join_none
        @(negedge cfg_clk);
        @(negedge cfg_clk);
        $display("register port reset at cycle %0d with an access in progress", cycle);
        cfg_reset_request = 1'b1;
        while (!forked_done)
            @(negedge cfg_clk);
        if (!access_aborted)
            fail("the TILES read completed before the register port reset, so no access was in progress");
        repeat (4)
            @(negedge cfg_clk);
        cfg_reset_request = 1'b0;
        access_now(1'b0, ADDRESS_CTRL, 32'd0, value, completed);
        if (!completed || value !== 32'd0)
            fail($sformatf("CTRL read in the first cycle after the register port reset: completed %0d, value %h",
                           completed, value));
        expect_register(ADDRESS_ID, ID_VALUE, "ID after the register port reset");
        expect_errors(pass_field(first, 5), "after the register port reset");
        wait_pass(first);

        // HOLD was cleared by the reset, so the next pass goes in
        run_pass(first + 1);
        check_pass_registers(pass_field(first, 5) | pass_field(first + 1, 5),
                             tiles_before + pass_field(first, 3) + pass_field(first + 1, 3), "after the register port reset");
    endtask

    task automatic run_registers();
        logic [31:0] value;
        int accepted;
        int tiles;
        logic [31:0] errors;

        // ID and unused addresses
        expect_register(ADDRESS_ID, ID_VALUE, "ID");
        register_write(ADDRESS_ID, 32'h0);
        expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
        register_write(9, 32'hFFFF_FFFF);
        for (int address = 5; address < 16; address++)
            expect_register(address, 32'd0, "unused address");
        expect_register(ADDRESS_STATUS, 32'd0, "STATUS when idle");
        expect_register(ADDRESS_TILES, 32'd0, "TILES after reset");

        // CTRL.HOLD keeps the descriptor out
        register_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
        wait_clk(5);
        hold_check = 1'b1;
        expect_register(ADDRESS_CTRL, 32'd1, "CTRL other bits");
        send_pass(0);
        wait_clk(100);
        if (descriptors_accepted != 0)
            fail("descriptor accepted while CTRL.HOLD is 1");
        expect_register(ADDRESS_STATUS, 32'd0, "STATUS while held");
        hold_check = 1'b0;
        register_write(ADDRESS_CTRL, 32'd0);
        wait_clk(6);
        if (descriptors_accepted != 1)
            fail("descriptor not accepted within 4 cycles of clearing CTRL.HOLD");

        // STATUS and ERRORS with both halves held
        flush_hold = 1'b1;
        while (flush_full != 2'b11)
            @(negedge clk);
        wait_clk(20);
        expect_register(ADDRESS_STATUS, 32'h7, "STATUS busy with both halves full");
        expect_register(ADDRESS_TILES, 32'd2, "TILES with both halves full");
        expect_errors(ERROR_RESERVED_KIND, "reserved kind in the second tile");
        manual_release_half = !flush_expected_half;
        manual_release = 1'b1;
        wait_manual_flush();
        wait_clk(2);
        if (flush_full != 2'b11)
            fail("a release of the younger full half was not ignored");
        expect_errors(ERROR_RESERVED_KIND | ERROR_RELEASE, "release of the younger half");
        register_write(ADDRESS_ERRORS, ERROR_RELEASE);
        expect_errors(ERROR_RESERVED_KIND, "after clearing RELEASE alone");
        register_write(ADDRESS_ERRORS, 32'd0);
        expect_errors(ERROR_RESERVED_KIND, "after writing 0");
        register_write(ADDRESS_ERRORS, 32'hFFFF_FFC0);
        expect_errors(ERROR_RESERVED_KIND, "after writing 1 to unassigned bits");
        register_write(ADDRESS_ERRORS, ERROR_RESERVED_KIND);
        expect_errors(0, "after clearing RESERVED_KIND");
        flush_hold = 1'b0;
        wait_pass(0);
        wait_clk(10);
        expect_register(ADDRESS_STATUS, 32'd0, "STATUS after the pass");
        expect_register(ADDRESS_TILES, pass_end(0), "TILES after the first pass");

        // busy while a pass is in progress
        flush_hold = 1'b1;
        send_pass(1);
        while (flush_full != 2'b11)
            @(negedge clk);
        expect_register(ADDRESS_STATUS, 32'h7, "STATUS busy in the second pass");
        flush_hold = 1'b0;
        wait_pass(1);
        expect_register(ADDRESS_TILES, pass_end(1), "TILES after the second pass");

        // Core reset: accesses during it, CTRL kept, ERRORS and TILES cleared
        manual_release_half = 1'b0;
        manual_release = 1'b1;
        wait_manual_flush();
        expect_errors(ERROR_RELEASE, "release of a free half");
        register_write(ADDRESS_CTRL, 32'd1);
        @(negedge clk);
        core_reset_request = 1'b1;
        wait_clk(30);
        flush_position = pass_field(2, 2);
        expect_register(ADDRESS_STATUS, 32'h8000_0000, "STATUS during the core reset");
        expect_register(ADDRESS_ERRORS, 32'd0, "ERRORS during the core reset");
        expect_register(ADDRESS_TILES, 32'd0, "TILES during the core reset");
        register_write(ADDRESS_ERRORS, 32'hFFFF_FFFF);
        expect_register(ADDRESS_CTRL, 32'd1, "CTRL during the core reset");
        accepted = descriptors_accepted;
        @(negedge clk);
        core_reset_request = 1'b0;
        send_pass(2);
        wait_clk(20);
        hold_check = 1'b1;
        wait_clk(80);
        if (descriptors_accepted != accepted)
            fail("descriptor accepted after the core reset while CTRL.HOLD is 1");
        expect_register(ADDRESS_STATUS, 32'd0, "STATUS after the core reset");
        expect_register(ADDRESS_ERRORS, 32'd0, "ERRORS after the core reset");
        expect_register(ADDRESS_TILES, 32'd0, "TILES after the core reset");
        hold_check = 1'b0;
        register_write(ADDRESS_CTRL, 32'd0);
        wait_pass(2);
        check_pass_registers(pass_field(2, 5), pass_field(2, 3), "pass after the core reset");
        clear_errors(pass_field(2, 5), "pass after the core reset");

        // Register port reset alone, in mid-traffic
        run_register_port_reset(3, pass_field(2, 3));

        // Register port with the core clock lowered. At 9.93 ns the phase to cfg_clk drifts.
        tiles = pass_field(2, 3) + pass_field(3, 3) + pass_field(4, 3);
        errors = pass_field(3, 5) | pass_field(4, 5);
        run_slow_core(2.3, tiles, errors);
        run_slow_core(9.93, tiles, 0);
    endtask

    task automatic run_slow_core(input real period, input int tiles, input logic [31:0] errors);
        real spec_period;
        string what;
        spec_period = period_ns;
        what = $sformatf("clk period %0.2f ns", period);
        @(negedge clk);
        period_ns = period;
        wait_clk(4);
        expect_register(ADDRESS_STATUS, 32'd0, {"STATUS, ", what});
        expect_register(ADDRESS_TILES, tiles, {"TILES, ", what});
        manual_release_half = 1'b0;
        manual_release = 1'b1;
        wait_manual_flush();
        expect_errors(errors | ERROR_RELEASE, {"release of a free half, ", what});
        clear_errors(errors | ERROR_RELEASE, {"release of a free half, ", what});
        @(negedge clk);
        period_ns = spec_period;
    endtask

    task automatic run_flush_rules();
        // Read and release with no tile
        wait_clk(20);
        manual_read_half = 1'b0;
        manual_read_target = 1'b0;
        manual_read_word = 6'd5;
        manual_read = 1'b1;
        wait_manual_flush();
        expect_errors(ERROR_FLUSH_EARLY, "read of a free half");
        clear_errors(ERROR_FLUSH_EARLY, "read of a free half");
        manual_release_half = 1'b1;
        manual_release = 1'b1;
        wait_manual_flush();
        expect_errors(ERROR_RELEASE, "release of a free half");
        clear_errors(ERROR_RELEASE, "release of a free half");

        // Reads every cycle while the first half fills; the one in the first full cycle returns the tile
        flush_eager = 1'b1;
        flush_drain = 1'b1;
        flush_stop_position = 1;
        send_pass(0);
        wait_positions(1);
        flush_eager = 1'b0;
        if (eager_reads_checked == 0)
            fail("no read was accepted in the first cycle of a full half");
        expect_errors(ERROR_FLUSH_EARLY, "reads of a filling half");
        clear_errors(ERROR_FLUSH_EARLY, "reads of a filling half");

        // Release with the last read (word 0) while the other half fills
        flush_drain = 1'b0;
        flush_reverse = 1'b1;
        flush_stop_position = 4;
        wait_positions(4);
        expect_errors(0, "releases with the last read");

        // Both halves full: the younger release is ignored, the older one with word 0 refills at once
        while (flush_full != 2'b11)
            @(negedge clk);
        wait_clk(20);
        manual_release_half = !flush_expected_half;
        manual_release = 1'b1;
        wait_manual_flush();
        wait_clk(2);
        if (flush_full != 2'b11)
            fail("a release of the younger full half was not ignored");
        expect_errors(ERROR_RELEASE, "release of the younger half");
        clear_errors(ERROR_RELEASE, "release of the younger half");
        flush_stop_position = 5;
        wait_positions(5);

        // A second release of the same half
        flush_double_release = 1'b1;
        flush_stop_position = 6;
        wait_positions(6);
        flush_double_release = 1'b0;
        wait_clk(4);
        expect_errors(ERROR_RELEASE, "second release of a half");
        clear_errors(ERROR_RELEASE, "second release of a half");

        // The rest drained at the full port rate
        flush_reverse = 1'b0;
        flush_drain = 1'b1;
        flush_stop_position = 1 << 30;
        wait_pass(0);
        check_pass_registers(0, position_count, test);
    endtask

    // Run end
    task automatic end_run();
        int unread;
        if (reads_exact && failures == 0 && pass_count > 0) begin
            if (reads_accepted != total_lines)
                fail($sformatf("%0d lines read, the reference reads %0d", reads_accepted, total_lines));
            unread = 0;
            foreach (memory_reads[line])
                if (memory_reads[line] == 0)
                    unread++;
            if (unread != 0)
                fail($sformatf("%0d lines of the image were never read", unread));
        end
        $display("%s: %0d positions released, %0d flush words checked, %0d lines read, %0d failures",
                 test, flush_positions_done, reads_checked, reads_accepted, failures);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;

        // Nothing may print after the verdict
        forever
            @(negedge clk);
    endtask

    initial begin
        string path;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        path = {"tests/cases/", test, ".hex"};
        if (!load_case(path))
            end_run();
        reads_exact = 1'b1;
        $display("%s: case %s, %0d passes, %0d positions, %0d lines in the image", test, path, pass_count,
                 position_count, memory_count);

        // Both resets from the start, long enough for either clock
        wait_clk(24);
        @(negedge clk);
        core_reset_request = 1'b0;
        @(negedge cfg_clk);
        cfg_reset_request = 1'b0;
        wait_clk(16);

        // The rate runs take a read request every cycle and return each read at its own latency.
        // Elsewhere AR stalls at random and any due read may go first, which stretches the latency
        // of some reads while the port runs full.
        if (test inside {"workload", "ratio2to1", "drain", "readbound", "unequal"}) begin
            ar_ready_percent = 100;
            responses_in_random_order = 1'b0;
        end else begin
            ar_ready_percent = 80;
            responses_in_random_order = 1'b1;
        end

        void'($value$plusargs("latency_min=%d", latency_min));
        void'($value$plusargs("latency_max=%d", latency_max));
        void'($value$plusargs("tile_decode_cycles=%d", tile_decode_cycles));

        // Runs other than the rate runs read every word of every half
        flush_drain = !(test inside {"workload", "ratio2to1", "readbound", "unequal"});

        case (test)
            "workload": run_stream("tile_cycles");
            "ratio2to1": run_stream("tile_cycles_2to1");
            "drain": run_stream("drain_tile_cycles");
            "readbound": begin
                run_stream("readbound_tile_cycles");
                run_long_readbound(1);
            end
            "unequal": run_unequal();
            "widths8", "targets": run_targets();
            "malformed", "axierr": run_error_passes();
            "reset_core": run_reset_core();
            "registers": run_registers();
            "flush_rules": run_flush_rules();
            default: fail($sformatf("unknown test %s", test));
        endcase
        wait_clk(20);
        end_run();
    end

endmodule
