// Flush unit model: reads full halves, checks words against the reference and releases them
module tlu_tb_flush_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush_ready,
    output logic         flush_rd_valid,
    output logic         flush_rd_half,
    output logic         flush_rd_target,
    output logic [5:0]   flush_rd_word,
    input  logic         flush_rd_data_valid,
    input  logic [511:0] flush_rd_data,
    output logic         flush_release_valid,
    output logic         flush_release_half,
    input  logic [1:0]   flush_full,
    input  logic [1:0]   flush_last,
    input  logic [27:0]  flush_tile
);

    import tlu_tb_pkg::*;

    // A read outside the model's own list is checked only if its half shows full in cycle
    // n + FULL_DELAY, since flush_full lags the half's state by that much.
    typedef struct {
        longint due;
        bit     check;
        bit     undecided;
        bit     half;
        int     position;
        int     target_slot;
        int     target;
        int     word;
    } pending_t;

    // target_slot -1 reads a target that the position does not have
    typedef struct {
        int target_slot;
        int target;
        int word;
    } request_t;

    pending_t pending [$];
    request_t requests [$];
    pending_t head;
    request_t current;

    bit reading = 0;
    bit expected_half = 0;
    bit released_low_seen [2] = '{default: 1};
    bit previous_full [2] = '{default: 0};
    longint rise_cycle [2] = '{default: 0};
    bit second_release = 0;
    bit driven_from_list = 0;
    int released_check = 0;
    bit released_half = 0;
    bit ignore_data = 0;
    int mask;
    int slot;
    int first_word;

    initial begin
        flush_rd_valid = 1'b0;
        flush_rd_half = 1'b0;
        flush_rd_target = 1'b0;
        flush_rd_word = '0;
        flush_release_valid = 1'b0;
        flush_release_half = 1'b0;
    end

    task automatic build_requests();
        requests.delete();
        mask = position_field(flush_position, 2);
        slot = 0;
        for (int target = 0; target < 2; target++) begin
            if (mask[target]) begin
                if (flush_drain) begin
                    for (int word = 0; word < 64; word++)
                        requests.push_back('{target_slot: slot, target: target, word: word});
                end else begin
                    first_word = $urandom_range(63, 0);
                    if (flush_reverse)
                        first_word = 0;
                    for (int index = 0; index < 3; index++)
                        requests.push_back('{target_slot: slot, target: target, word: (first_word + 21 * index) % 64});
                end
                slot++;
            end else if (flush_absent_reads) begin
                requests.push_back('{target_slot: -1, target: target, word: $urandom_range(63, 0)});
            end
        end
        if (flush_reverse) begin
            // Descending order puts word 0 of target 0, the first word the next tile writes, last.
            requests.sort() with (item.target * 64 + item.word);
            requests.reverse();
        end
    endtask

    function automatic int slot_of(input int position, input int target);
        mask = position_field(position, 2);
        if (!mask[target])
            return -1;
        return (target == 1 && mask[0]) ? 1 : 0;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            // Reads in flight may or may not return across a core reset.
            pending.delete();
            requests.delete();
            reading = 1'b0;
            expected_half = 1'b0;
            released_low_seen[0] = 1'b1;
            released_low_seen[1] = 1'b1;
            previous_full[0] = 1'b0;
            previous_full[1] = 1'b0;
            second_release = 1'b0;
            released_check = 0;
            ignore_data = 1'b1;
            driven_from_list = 1'b0;
            flush_expected_half = 1'b0;
            flush_rd_valid <= manual_read;
            flush_rd_half <= manual_read_half;
            flush_rd_target <= manual_read_target;
            flush_rd_word <= manual_read_word;
            flush_release_valid <= manual_release;
            flush_release_half <= manual_release_half;
        end else begin

            // Read data exactly FLUSH_LATENCY cycles after acceptance
            while (pending.size() > 0 && pending[0].due < cycle) begin
                fail($sformatf("no flush data %0d cycles after the read of word %0d accepted at cycle %0d",
                               FLUSH_LATENCY, pending[0].word, pending[0].due - FLUSH_LATENCY));
                void'(pending.pop_front());
            end
            if (flush_rd_data_valid && !ignore_data) begin
                if (pending.size() == 0 || pending[0].due != cycle) begin
                    fail("flush_rd_data_valid without a read accepted 6 cycles before");
                end else begin
                    head = pending.pop_front();
                    if (head.check) begin
                        reads_checked++;
                        if (flush_rd_data !== expected_word(head.position, head.target_slot, head.word))
                            fail($sformatf("flush data of position %0d target %0d word %0d: got %h expected %h",
                                           head.position, head.target, head.word, flush_rd_data,
                                           expected_word(head.position, head.target_slot, head.word)));
                    end
                end
            end

            // Reads outside the list are judged FULL_DELAY cycles after acceptance
            foreach (pending[index]) begin
                if (pending[index].undecided && pending[index].due - FLUSH_LATENCY + FULL_DELAY == cycle) begin
                    pending[index].undecided = 1'b0;
                    if (flush_full[pending[index].half] && pending[index].half == expected_half
                        && flush_position < position_count) begin
                        pending[index].position = flush_position;
                        pending[index].target_slot = slot_of(flush_position, pending[index].target);
                        pending[index].check = pending[index].target_slot >= 0;
                        if (pending[index].check)
                            eager_reads_checked++;
                    end
                end
            end

            // A valid release clears the full bit from cycle n + RELEASE_CLEAR
            if (released_check > 0) begin
                released_check--;
                if (released_check == 0 && flush_full[released_half])
                    fail($sformatf("flush_full[%0d] high in cycle n + %0d after its release in cycle n", released_half,
                                   RELEASE_CLEAR));
            end

            // Accepted read: the flush unit ignores data until its first read after a reset
            if (flush_rd_valid && flush_ready) begin
                ignore_data = 1'b0;
                if (driven_from_list) begin
                    pending.push_back('{due: cycle + FLUSH_LATENCY, check: current.target_slot >= 0, undecided: 1'b0,
                                       half: expected_half, position: flush_position,
                                       target_slot: current.target_slot, target: current.target, word: current.word});
                    void'(requests.pop_front());
                end else begin
                    pending.push_back('{due: cycle + FLUSH_LATENCY, check: 1'b0, undecided: 1'b1, half: flush_rd_half,
                                       position: 0, target_slot: -1, target: int'(flush_rd_target),
                                       word: int'(flush_rd_word)});
                    manual_read = 1'b0;
                end
            end
            if (flush_release_valid && flush_ready) begin
                releases_accepted++;
                if (!reading && !second_release)
                    manual_release = 1'b0;
            end

            // Half full edges
            for (int half = 0; half < 2; half++) begin
                if (flush_full[half] && !previous_full[half])
                    rise_cycle[half] = cycle;
                if (!flush_full[half])
                    released_low_seen[half] = 1'b1;
                previous_full[half] = flush_full[half];
            end

            // Half being read stays full until released
            if (reading && !flush_full[expected_half])
                fail($sformatf("half %0d left full before its release", expected_half));

            // Position finished with its last read and the release
            if (reading && requests.size() == 0 && flush_release_valid && flush_ready) begin
                reading = 1'b0;
                released_low_seen[expected_half] = 1'b0;
                released_check = RELEASE_CLEAR;
                released_half = expected_half;
                flush_positions_done++;
                flush_position++;
                progress_cycle = cycle;
                second_release = flush_double_release;
                expected_half = !expected_half;
            end else if (second_release && flush_release_valid && flush_ready) begin
                second_release = 1'b0;
            end

            // Next full half in position order
            if (!reading && !second_release && !flush_hold && flush_position < position_count
                && flush_position < flush_stop_position && flush_full[expected_half] && released_low_seen[expected_half]) begin
                full_cycle[flush_position] = rise_cycle[expected_half];
                if (int'(flush_tile[14 * expected_half +: 14]) != position_field(flush_position, 0))
                    fail($sformatf("half %0d full with tile %0d, expected tile %0d (position %0d)", expected_half,
                                   flush_tile[14 * expected_half +: 14], position_field(flush_position, 0),
                                   flush_position));
                if (int'(flush_last[expected_half]) != (position_field(flush_position, 1) & 1))
                    fail($sformatf("flush_last[%0d] is %0d at position %0d", expected_half,
                                   flush_last[expected_half], flush_position));
                build_requests();
                reading = 1'b1;
            end

            flush_expected_half = expected_half;

            // Drive the next read; the release goes with the last one
            driven_from_list = reading;
            if (reading) begin
                current = requests[0];
                flush_rd_valid <= 1'b1;
                flush_rd_half <= expected_half;
                flush_rd_target <= current.target[0];
                flush_rd_word <= current.word[5:0];
                flush_release_valid <= (requests.size() == 1);
                flush_release_half <= expected_half;
            end else begin
                if (flush_eager && flush_position < position_count) begin
                    flush_rd_valid <= 1'b1;
                    flush_rd_half <= expected_half;
                    flush_rd_target <= 1'b0;
                    flush_rd_word <= 6'd0;
                end else begin
                    flush_rd_valid <= manual_read;
                    flush_rd_half <= manual_read_half;
                    flush_rd_target <= manual_read_target;
                    flush_rd_word <= manual_read_word;
                end
                if (second_release) begin
                    flush_release_valid <= 1'b1;
                    flush_release_half <= !expected_half;
                end else begin
                    flush_release_valid <= manual_release;
                    flush_release_half <= manual_release_half;
                end
            end
        end
    end

endmodule
