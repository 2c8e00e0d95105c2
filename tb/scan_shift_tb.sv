// Scan shift through every chain of the netlist, with both clocks at the shift period
// Each chain gets random bits for the whole run. A chain of L flops returns its input L cycles
// later, inverted when L is odd (SDFH has only QN), so the testbench finds L for each chain
// from its output and checks the rest of the stream against it.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 24;
    localparam int LONGEST = 8192;
    localparam int CHECKED = 512;
    localparam int CYCLES = LONGEST + CHECKED;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] sent [CYCLES];
    logic [CHAINS-1:0] seen [CYCLES];
    int expected_flops;
    int total;
    int errors;

    always #5 clk = ~clk;

    tlu_top dut (
        .clk                 (clk),
        .rst_n               (1'b1),
        .cfg_clk             (clk),
        .cfg_rst_n           (1'b1),
        .scan_en             (1'b1),
        .scan_mode           (1'b1),
        .scan_in             (scan_in),
        .scan_out            (scan_out),
        .m_axi_arready       (1'b0),
        .m_axi_rvalid        (1'b0),
        .m_axi_rdata         ('0),
        .m_axi_rid           ('0),
        .m_axi_rresp         ('0),
        .m_axi_rlast         (1'b0),
        .desc_valid          (1'b0),
        .desc_data           ('0),
        .flush_rd_valid      (1'b0),
        .flush_rd_half       (1'b0),
        .flush_rd_target     (1'b0),
        .flush_rd_word       ('0),
        .flush_release_valid (1'b0),
        .flush_release_half  (1'b0),
        .cfg_req             (1'b0),
        .cfg_write           (1'b0),
        .cfg_addr            ('0),
        .cfg_wdata           ('0)
    );

    // Length of one chain: the delay at which its output follows its input over the last CHECKED cycles
    function automatic int chain_length(int chain);
        for (int length = 1; length < LONGEST; length++) begin
            logic invert;
            logic matched;
            invert = logic'(length % 2);
            matched = 1'b1;
            for (int t = CYCLES - CHECKED; t < CYCLES; t++) begin
                if (seen[t][chain] !== (sent[t - length][chain] ^ invert)) begin
                    matched = 1'b0;
                    break;
                end
            end
            if (matched) begin
                return length;
            end
        end
        return 0;
    endfunction

    initial begin
        if (!$value$plusargs("expected_flops=%d", expected_flops)) begin
            $display("scan_shift: FAIL no +expected_flops");
            $finish;
        end

        // Shift
        for (int t = 0; t < CYCLES; t++) begin
            @(negedge clk);
            seen[t] = scan_out;
            sent[t] = CHAINS'($urandom) ^ (CHAINS'($urandom) << 12);
            scan_in = sent[t];
        end

        // Chain lengths against the netlist's scan flops
        total = 0;
        errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            length = chain_length(chain);
            if (length == 0) begin
                $display("scan_shift: chain %0d: output does not follow scan_in[%0d] within %0d cycles", chain, chain, LONGEST);
                errors++;
            end else begin
                $display("scan_shift: chain %0d: %0d flops", chain, length);
            end
            total += length;
        end
        if (total != expected_flops) begin
            $display("scan_shift: chains hold %0d flops, the netlists %0d scan flops", total, expected_flops);
            errors++;
        end
        $display("scan_shift: %s (%0d chains, %0d flops)", errors ? "FAIL" : "PASS", CHAINS, total);
        $finish;
    end

endmodule
