// AXI4 read slave over the case's memory image, with random latency and out-of-order responses
module tlu_tb_axi_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         m_axi_arvalid,
    output logic         m_axi_arready,
    input  logic [39:0]  m_axi_araddr,
    input  logic [6:0]   m_axi_arid,
    input  logic [7:0]   m_axi_arlen,
    input  logic [2:0]   m_axi_arsize,
    input  logic [1:0]   m_axi_arburst,
    output logic         m_axi_rvalid,
    input  logic         m_axi_rready,
    output logic [511:0] m_axi_rdata,
    output logic [6:0]   m_axi_rid,
    output logic [1:0]   m_axi_rresp,
    output logic         m_axi_rlast
);

    import tlu_tb_pkg::*;

    typedef struct {
        longint          due;
        logic [6:0]      id;
        longint unsigned line;
    } read_t;

    read_t outstanding [$];
    bit id_busy [128] = '{default: 0};
    bit address_stalled = 0;
    logic [39:0] stalled_address;
    logic [6:0] stalled_id;
    int ready_count;
    int earliest;
    int pick;
    read_t chosen;
    longint unsigned line;
    int owner;
    int expected_index;

    initial begin
        m_axi_arready = 1'b0;
        m_axi_rvalid = 1'b0;
        m_axi_rdata = '0;
        m_axi_rid = '0;
        m_axi_rresp = '0;
        m_axi_rlast = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            // The fabric port is reset with the core, so every outstanding read is dropped.
            outstanding.delete();
            foreach (id_busy[index])
                id_busy[index] = 1'b0;
            address_stalled = 1'b0;
            m_axi_arready <= 1'b0;
            m_axi_rvalid <= 1'b0;
        end else begin

            // Address channel held until accepted
            if (address_stalled && (!m_axi_arvalid || m_axi_araddr != stalled_address || m_axi_arid != stalled_id))
                fail($sformatf("AR changed before it was accepted (address %h id %0d)", stalled_address, stalled_id));
            address_stalled = m_axi_arvalid && !m_axi_arready;
            stalled_address = m_axi_araddr;
            stalled_id = m_axi_arid;

            // Read request
            if (m_axi_arvalid && m_axi_arready) begin
                line = longint'(m_axi_araddr[39:6]);
                reads_accepted++;
                progress_cycle = cycle;
                if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd6 || m_axi_arburst != 2'd1)
                    fail($sformatf("AR with ARLEN %0d ARSIZE %0d ARBURST %0d", m_axi_arlen, m_axi_arsize, m_axi_arburst));
                if (m_axi_araddr[5:0] != 6'd0)
                    fail($sformatf("AR address %h is not 64-byte aligned", m_axi_araddr));
                if (id_busy[m_axi_arid])
                    fail($sformatf("ARID %0d reused while its read is outstanding", m_axi_arid));
                if (!memory_data.exists(line)) begin
                    fail($sformatf("read of address %h outside the case's image", m_axi_araddr));
                end else begin
                    if (memory_reads[line] != 0)
                        fail($sformatf("address %h read twice", m_axi_araddr));
                    memory_reads[line]++;
                    owner = memory_owner[line];
                    if (owner != 0) begin
                        expected_index = owner_next.exists(owner) ? owner_next[owner] : 0;
                        if (memory_index[line] != expected_index)
                            fail($sformatf("line %0d of a superblock read before line %0d (address %h)",
                                           memory_index[line], expected_index, m_axi_araddr));
                        owner_next[owner] = memory_index[line] + 1;
                    end
                end
                id_busy[m_axi_arid] = 1'b1;
                outstanding.push_back('{due: cycle + longint'($urandom_range(latency_max, latency_min)),
                                        id: m_axi_arid, line: line});
            end

            // Read data: a random due read, or the one due first
            if (m_axi_rvalid && m_axi_rready) begin
                id_busy[m_axi_rid] = 1'b0;
                m_axi_rvalid <= 1'b0;
            end
            if (!m_axi_rvalid || m_axi_rready) begin
                ready_count = 0;
                earliest = -1;
                foreach (outstanding[index]) begin
                    if (outstanding[index].due <= cycle) begin
                        ready_count++;
                        if (earliest < 0 || outstanding[index].due < outstanding[earliest].due)
                            earliest = index;
                    end
                end
                if (ready_count > 0) begin
                    if (responses_in_random_order) begin
                        pick = $urandom_range(ready_count - 1, 0);
                        for (int index = 0; index < outstanding.size(); index++) begin
                            if (outstanding[index].due <= cycle) begin
                                if (pick == 0) begin
                                    earliest = index;
                                    break;
                                end
                                pick--;
                            end
                        end
                    end
                    chosen = outstanding[earliest];
                    outstanding.delete(earliest);
                    m_axi_rvalid <= 1'b1;
                    m_axi_rid <= chosen.id;
                    m_axi_rlast <= 1'b1;
                    if (memory_data.exists(chosen.line)) begin
                        m_axi_rdata <= memory_data[chosen.line];
                        m_axi_rresp <= memory_resp[chosen.line];
                    end else begin
                        m_axi_rdata <= {16{32'hDEAD_BEEF}};
                        m_axi_rresp <= 2'd3;
                    end
                end
            end

            m_axi_arready <= ($urandom_range(99, 0) < ar_ready_percent);
        end
    end

endmodule
