// Case data, run state and shared checks of the load unit's testbench
package tlu_tb_pkg;

    localparam int CASE_WORDS = 1 << 17;
    localparam int FLUSH_LATENCY = 6;
    localparam int RELEASE_CLEAR = 3;
    localparam int FULL_DELAY = 2;
    localparam logic [31:0] CASE_MAGIC = 32'h544C_5543;
    localparam logic [31:0] ID_VALUE = 32'h544C_5531;

    localparam int ADDRESS_ID = 0;
    localparam int ADDRESS_CTRL = 1;
    localparam int ADDRESS_STATUS = 2;
    localparam int ADDRESS_ERRORS = 3;
    localparam int ADDRESS_TILES = 4;

    localparam logic [31:0] ERROR_HEADER_AXI = 32'h01;
    localparam logic [31:0] ERROR_PAYLOAD_AXI = 32'h02;
    localparam logic [31:0] ERROR_RESERVED_KIND = 32'h04;
    localparam logic [31:0] ERROR_MALFORMED = 32'h08;
    localparam logic [31:0] ERROR_RELEASE = 32'h10;
    localparam logic [31:0] ERROR_FLUSH_EARLY = 32'h20;

    typedef logic [511:0] word_t;

    // Case file and its directory
    word_t case_words [CASE_WORDS];
    int pass_count = 0;
    int position_count = 0;
    int descriptor_count = 0;
    int memory_count = 0;
    int pass_table = 0;
    int descriptor_table = 0;
    int position_table = 0;
    int memory_table = 0;
    int expected_table = 0;
    int total_lines = 0;

    // Memory image
    word_t memory_data [longint unsigned];
    logic [1:0] memory_resp [longint unsigned];
    int memory_reads [longint unsigned];
    int memory_owner [longint unsigned];
    int memory_index [longint unsigned];
    int owner_next [int];
    int reads_accepted = 0;

    // AXI slave settings
    int latency_min = 1;
    int latency_max = 100;
    int ar_ready_percent = 90;
    bit responses_in_random_order = 1'b1;

    // Flush unit model controls
    bit flush_drain = 0;
    bit flush_hold = 0;
    bit flush_reverse = 0;
    bit flush_double_release = 0;
    bit flush_absent_reads = 0;
    bit flush_eager = 0;
    int eager_reads_checked = 0;
    int flush_position = 0;
    bit flush_expected_half = 0;
    int flush_stop_position = 1 << 30;
    int flush_positions_done = 0;
    longint full_cycle [int];
    bit manual_read = 0;
    bit manual_read_half = 0;
    bit manual_read_target = 0;
    logic [5:0] manual_read_word = '0;
    bit manual_release = 0;
    bit manual_release_half = 0;
    int releases_accepted = 0;
    int reads_checked = 0;

    // Run state
    longint cycle = 0;
    longint progress_cycle = 0;
    int failures = 0;

    function automatic void fail(input string message);
        failures++;
        if (failures <= 30)
            $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    function automatic int field(input int address, input int index);
        return int'(case_words[address][32 * index +: 32]);
    endfunction

    // Pass table: 0 first descriptor, 1 descriptors, 2 first position, 3 positions, 4 lines read,
    // 5 errors, 6 target mask, 7 across, 8 down, 9 checked
    function automatic int pass_field(input int pass, input int index);
        return field(pass_table + pass, index);
    endfunction

    // Position table: 0 tile index, 1 pass last, 2 target mask, 3 first expected word, 4 pass,
    // 5 lines read, 6 errors
    function automatic int position_field(input int position, input int index);
        return field(position_table + position, index);
    endfunction

    function automatic logic [127:0] descriptor(input int index);
        return case_words[descriptor_table + index][127:0];
    endfunction

    function automatic word_t expected_word(input int position, input int target_slot, input int word);
        return case_words[expected_table + position_field(position, 3) + 64 * target_slot + word];
    endfunction

    function automatic bit load_case(input string path);
        word_t directory;
        longint unsigned line;
        $readmemh(path, case_words);
        directory = case_words[0];
        if (directory[31:0] != CASE_MAGIC) begin
            fail($sformatf("case file %s not found or not a case file", path));
            return 1'b0;
        end
        pass_count = field(0, 1);
        position_count = field(0, 2);
        descriptor_count = field(0, 3);
        memory_count = field(0, 4);
        pass_table = field(0, 5);
        descriptor_table = field(0, 6);
        position_table = field(0, 7);
        memory_table = field(0, 8);
        expected_table = field(0, 9);
        total_lines = field(0, 10);
        for (int index = 0; index < memory_count; index++) begin
            line = {case_words[memory_table + 2 * index][63:32], case_words[memory_table + 2 * index][31:0]};
            memory_data[line] = case_words[memory_table + 2 * index + 1];
            memory_resp[line] = case_words[memory_table + 2 * index][65:64];
            memory_reads[line] = 0;
            memory_owner[line] = int'(case_words[memory_table + 2 * index][127:96]);
            memory_index[line] = int'(case_words[memory_table + 2 * index][159:128]);
        end
        return 1'b1;
    endfunction

    function automatic string error_names(input logic [31:0] value);
        string text;
        text = "";
        if (value[0]) text = {text, " HEADER_AXI"};
        if (value[1]) text = {text, " PAYLOAD_AXI"};
        if (value[2]) text = {text, " RESERVED_KIND"};
        if (value[3]) text = {text, " MALFORMED"};
        if (value[4]) text = {text, " RELEASE"};
        if (value[5]) text = {text, " FLUSH_EARLY"};
        if (value[31:6] != 0) text = {text, " (unassigned bits)"};
        if (text == "") text = " none";
        return text;
    endfunction

endpackage
