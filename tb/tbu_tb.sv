module tbu_tb;

    // CASE FILE LIMITS
    localparam int MAX_GAUSSIANS = 65536;
    localparam int MAX_EXPECTED  = 131072;
    localparam int MAX_BATCHES   = 64;

    // RUN LIMITS
    localparam int     STALL_CYCLES        = 20000;    // no transfer of any kind, plus one cycle a tile
    localparam longint RUN_CYCLES          = 400000;
    localparam int     MAX_ERRORS          = 10;
    localparam int     FAIL_GRACE_CYCLES   = 1000;     // a failed run ends this long after its first error
    localparam int     BATCH_CYCLES_BOUND  = 8500;
    localparam int     SORT_CYCLES_BOUND   = 2810;     // proj_last to proj_ready, workload batches
    localparam int     LAST_READY_LOW      = 8;        // proj_ready low after proj_last
    localparam int     SORT_PASSES         = 5;        // fewest passes at any BUCKETS
    localparam int     RELEASE_READY_LOW   = 2;        // proj_ready low after rst_n rises
    localparam int     RING_WAIT_CYCLES    = 16;
    localparam int     RING_FORWARD_CYCLES = 3;        // last byte in to header out
    localparam int     APPLY_POLLS         = 50;
    localparam int     QUEUE_ENTRIES       = 4;        // batch-order queue of a slice
    localparam int     BACKLOG_QUIET       = 1000;     // proj_ready low this long counts as stopped
    localparam int     UNCONFIGURED_WAIT   = 400;      // proj_ready watched with no configuration
    localparam int     HANDOFF_DELAYS      = 10;       // ring cycles swept after an apply frame
    localparam int     PORT_QUIET          = 64;       // cycles watched for words after proj_ready returns
    localparam int     SCRIPT_HOLD         = 32;       // shortest long hold of te_ready
    localparam int     SCRIPT_SEGMENTS     = 8;        // two rounds of the four te_ready patterns
    localparam int     SCRIPT_LENGTH       = 48;       // cycles of each pattern but the long hold

    // RING FRAMES AND REGISTERS
    localparam logic [7:0] WRITE_REQUEST  = 8'h80;
    localparam logic [7:0] READ_REQUEST   = 8'hA0;
    localparam logic [7:0] WRITE_RESPONSE = 8'h90;
    localparam logic [7:0] READ_RESPONSE  = 8'hB0;

    localparam logic [7:0] ADDR_TILES_X = 8'h00;
    localparam logic [7:0] ADDR_TILES_Y = 8'h01;
    localparam logic [7:0] ADDR_CTRL    = 8'h02;
    localparam logic [7:0] ADDR_STATUS  = 8'h03;
    localparam logic [7:0] ADDR_DROP    = 8'h04;
    localparam logic [7:0] ADDR_ID      = 8'h05;

    localparam logic [7:0] TILES_X_RESET = 8'h77;
    localparam logic [7:0] TILES_Y_RESET = 8'h43;
    localparam logic [7:0] BLOCK_ID      = 8'hB7;

    localparam logic [7:0] STATUS_CORE_RESET = 8'h01;
    localparam logic [7:0] STATUS_STALE      = 8'h02;
    localparam logic [7:0] STATUS_APPLY      = 8'h04;
    localparam logic [7:0] STATUS_BUSY       = 8'h08;

    // TILE-ENGINE READY MODES
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_NONE   = 2;
    localparam int READY_SCRIPT = 3;

    // CLOCKS AND RESETS
    real  period_ns;
    real  ring_period_ns;
    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b1;
    logic ring_rst_n = 1'b0;

    // DUT PORTS
    logic         proj_valid = 1'b0;
    logic         proj_ready;
    logic [167:0] proj_data  = '0;
    logic         proj_last  = 1'b0;
    logic [7:0]   te_valid;
    logic [7:0]   te_ready   = '0;
    logic [383:0] te_data;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data  = '0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         scan_en = 1'b0;
    logic [56:0]  scan_in = '0;
    logic [56:0]  scan_out;

    tbu_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .proj_valid     (proj_valid),
        .proj_ready     (proj_ready),
        .proj_data      (proj_data),
        .proj_last      (proj_last),
        .te_valid       (te_valid),
        .te_ready       (te_ready),
        .te_data        (te_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CASE DATA
    logic [171:0] gauss_mem  [0:MAX_GAUSSIANS];
    logic [51:0]  expect_mem [0:MAX_EXPECTED];
    logic [31:0]  cfg_mem    [0:MAX_BATCHES];
    int gauss_count   = 0;
    int expect_count  = 0;
    int batch_count   = 0;
    int batch_first   [1:MAX_BATCHES];
    int batch_final   [1:MAX_BATCHES];
    int batch_sort_low [1:MAX_BATCHES];   // proj_ready low after proj_last

    // RUN STATE
    string  test_name;
    string  case_name;
    string  case_folder;
    int     seed          = 1;
    int     error_count   = 0;
    longint first_error   = 0;
    bit     finished      = 1'b0;
    bit     monitor_on    = 1'b0;
    longint cycle         = 0;
    longint ring_cycle    = 0;
    int     stall_count   = 0;
    int     stall_limit   = STALL_CYCLES;
    string  phase         = "reset";
    int     ready_mode    = READY_ALWAYS;
    bit     proj_gaps     = 1'b0;
    bit     check_words   = 1'b1;
    bit     words_allowed = 1'b1;

    logic [31:0] proj_random = 32'h1;
    logic [31:0] ready_random = 32'h2;
    logic [31:0] ring_random = 32'h3;

    // PROJECTION TRACKING
    int     proj_batch        = 1;
    int     last_ready_low    = 0;
    int     last_ready_window = LAST_READY_LOW;
    longint sort_start        = 0;
    int     slowest_sort      = 0;
    int     release_count     = RELEASE_READY_LOW + 1;
    bit     batch_started     [1:MAX_BATCHES];
    longint batch_first_cycle [1:MAX_BATCHES];
    bit     applied           [1:MAX_BATCHES];
    bit     apply_waiting     [1:MAX_BATCHES];
    bit     skipped           [1:MAX_BATCHES];

    // TILE-ENGINE TRACKING
    int          next_expect     [8];
    int          words_taken     [8];
    int          batches_ended   [8];
    int          drained_batches = 0;
    bit          te_waiting      [8];
    logic [47:0] te_waiting_word [8];
    bit          te_streaming    [8];     // a word of a result was taken in the last cycle
    bit          reset_fell      = 1'b0;  // rst_n fell since the last clk edge
    longint      batch_done_cycle [1:MAX_BATCHES];

    // RING TRACKING
    logic [23:0] ring_frames [$];
    longint      ring_frame_cycles [$];
    logic [23:0] ring_out_frame    = '0;
    int          ring_out_count    = 0;
    bit          ring_reset_seen   = 1'b0;
    bit          fragments_allowed = 1'b0;
    bit          ring_busy         = 1'b0;
    bit          ring_progress     = 1'b0;
    longint      ring_sent_cycle   = 0;
    logic [7:0]  shadow_tiles_x    = TILES_X_RESET;
    logic [7:0]  shadow_tiles_y    = TILES_Y_RESET;
    bit          stale_expected    = 1'b1;
    bit          stale_unknown     = 1'b0;
    bit          ring_sequence_done = 1'b0;

    // CONFIGURATION TRACKING
    // The ring holds a valid applied configuration from an apply until a ring
    // reset. The core may hold one only after an apply, or after a core reset
    // that found a valid one.
    bit   applied_valid        = 1'b0;
    bit   core_configured      = 1'b0;
    bit   unconfigured_noted   = 1'b0;
    bit   rst_n_before         = 1'b0;
    event apply_sent;

    // TILE-ENGINE STALLS
    bit [7:0] ready_hold = '0;    // held low
    bit [7:0] ready_slow = '0;    // low for long stretches

    // Scripted te_ready patterns, counted by the monitor
    int script_segment [8];
    int script_cycle   [8];
    int script_pattern [8];       // -1 outside the script
    int script_words   [8][4];    // words taken under each pattern

    // RANDOM NUMBERS
    function automatic logic [31:0] next_random(inout logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic logic [167:0] junk_gaussian();
        logic [191:0] bits;
        for (int i = 0; i < 6; i++) begin
            bits[32*i +: 32] = next_random(proj_random);
        end
        return bits[167:0];
    endfunction

    // REPORTING
    // The time step runs on after $finish, so later calls must stay quiet
    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors, test %s)", error_count, test_name);
        end
        $finish;
    endtask

    function automatic void fail(input string message);
        if (finished) begin
            return;
        end
        error_count++;
        if (error_count == 1) begin
            first_error = cycle;
        end
        $display("BENCH FAIL: cycle %0d, %s: %s", cycle, phase, message);
        if (error_count >= MAX_ERRORS) begin
            finished = 1'b1;
            $display("BENCH FAIL (stopped after %0d errors, test %s)", error_count, test_name);
            $finish;
        end
    endfunction

    function automatic string describe(input logic [47:0] word);
        return $sformatf("%012h (end %0d empty %0d first %0d last %0d tile %03h id %08h)",
                         word, word[47], word[46], word[45], word[44], word[43:32], word[31:0]);
    endfunction

    // CASE LOADING
    function automatic int next_for_slice(input int slice, input int from);
        for (int i = from; i <= expect_count; i++) begin
            if (expect_mem[i][51:48] == 4'(slice)) begin
                return i;
            end
        end
        return expect_count + 1;
    endfunction

    task automatic load_case();
        int ends [8];
        int pairs [8];
        int batches;

        gauss_mem[0]  = '1;
        expect_mem[0] = '1;
        cfg_mem[0]    = '1;
        $readmemh({case_folder, "/", case_name, ".gauss.hex"}, gauss_mem);
        $readmemh({case_folder, "/", case_name, ".expect.hex"}, expect_mem);
        $readmemh({case_folder, "/", case_name, ".cfg.hex"}, cfg_mem);

        if (gauss_mem[0] > 172'(MAX_GAUSSIANS) || gauss_mem[0] == 0) begin
            fail($sformatf("%s/%s.gauss.hex is missing or has a bad count", case_folder, case_name));
            finish_run();
            return;
        end
        if (expect_mem[0] > 52'(MAX_EXPECTED)) begin
            fail($sformatf("%s/%s.expect.hex is missing or has a bad count", case_folder, case_name));
            finish_run();
            return;
        end
        if (cfg_mem[0] > 32'(MAX_BATCHES) || cfg_mem[0] == 0) begin
            fail($sformatf("%s/%s.cfg.hex is missing or has a bad count", case_folder, case_name));
            finish_run();
            return;
        end
        gauss_count  = int'(gauss_mem[0]);
        expect_count = int'(expect_mem[0]);
        batch_count  = int'(cfg_mem[0]);

        // Batches end at proj_last
        batches = 0;
        for (int i = 1; i <= gauss_count; i++) begin
            if (gauss_mem[i][171:169] != 0) begin
                fail($sformatf("Gaussian entry %0d has bits above proj_last set", i));
            end
            if (i == 1 || gauss_mem[i-1][168]) begin
                batches++;
                if (batches <= MAX_BATCHES) begin
                    batch_first[batches] = i;
                end
            end
            if (gauss_mem[i][168] && batches <= MAX_BATCHES) begin
                batch_final[batches] = i;
            end
        end
        if (!gauss_mem[gauss_count][168]) begin
            fail("the last Gaussian entry does not carry proj_last");
        end
        if (batches != batch_count) begin
            fail($sformatf("%0d batches in the Gaussian file, %0d in the cfg file", batches, batch_count));
        end

        // Every slice ends every batch once
        for (int s = 0; s < 8; s++) begin
            ends[s]  = 0;
            pairs[s] = 0;
        end
        for (int b = 1; b <= MAX_BATCHES; b++) begin
            batch_sort_low[b] = LAST_READY_LOW;
        end
        for (int i = 1; i <= expect_count; i++) begin
            if (expect_mem[i][51:48] > 7) begin
                fail($sformatf("expected entry %0d names slice %0d", i, expect_mem[i][51:48]));
            end else begin
                if (!expect_mem[i][46]) begin
                    pairs[expect_mem[i][51:48]]++;
                end
                if (expect_mem[i][47]) begin
                    ends[expect_mem[i][51:48]]++;

                    // Every pass reads at most two pairs a cycle
                    if (ends[expect_mem[i][51:48]] <= MAX_BATCHES
                        && SORT_PASSES * ((pairs[expect_mem[i][51:48]] + 1) / 2) > batch_sort_low[ends[expect_mem[i][51:48]]]) begin
                        batch_sort_low[ends[expect_mem[i][51:48]]] = SORT_PASSES * ((pairs[expect_mem[i][51:48]] + 1) / 2);
                    end
                    pairs[expect_mem[i][51:48]] = 0;
                end
            end
        end
        for (int s = 0; s < 8; s++) begin
            if (ends[s] != batch_count) begin
                fail($sformatf("slice %0d ends %0d batches in the expected file, not %0d", s, ends[s], batch_count));
            end
            next_expect[s]   = next_for_slice(s, 1);
            words_taken[s]   = 0;
            batches_ended[s] = 0;
            te_waiting[s]    = 1'b0;
        end
        for (int b = 1; b <= MAX_BATCHES; b++) begin
            batch_started[b]    = 1'b0;
            batch_first_cycle[b] = 0;
            batch_done_cycle[b] = 0;
            applied[b]          = 1'b0;
            apply_waiting[b]    = 1'b0;
            skipped[b]          = 1'b0;
        end
        // A whole-screen Gaussian walks every tile with no transfer
        stall_limit = STALL_CYCLES + int'(TILES_X_RESET + 1) * int'(TILES_Y_RESET + 1);
        for (int b = 1; b <= batch_count; b++) begin
            if (cfg_mem[b][16] && STALL_CYCLES + int'(cfg_mem[b][7:0] + 1) * int'(cfg_mem[b][14:8] + 1) > stall_limit) begin
                stall_limit = STALL_CYCLES + int'(cfg_mem[b][7:0] + 1) * int'(cfg_mem[b][14:8] + 1);
            end
        end

        if (error_count != 0) begin
            finish_run();
        end
        $display("case %s: %0d Gaussians in %0d batches, %0d tile-engine words", case_name, gauss_count, batch_count, expect_count);
    endtask

    // CLOCKS
    task automatic run_clocks();
        real high_ns;
        real ring_high_ns;

        high_ns      = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        ring_high_ns = ring_period_ns / 2.0;
        fork
            forever begin
                #(period_ns - high_ns) clk = 1'b1;
                #(high_ns) clk = 1'b0;
            end
            begin
                #(3.1);
                forever begin
                    ring_clk = 1'b1;
                    #(ring_high_ns) ring_clk = 1'b0;
                    #(ring_period_ns - ring_high_ns);
                end
            end
        join_none
    endtask

    // CORE-DOMAIN MONITOR
    always @(posedge clk) begin
        logic [47:0] word;
        int          index;
        int          least;
        bit          progress;

        cycle    = cycle + 1;
        progress = 1'b0;

        // A failed run stops soon after its first error, rather than at its
        // watchdog or the mutant check's time-out. That check repeats the
        // bench for every mutant, and most mutants fail early.
        if (error_count != 0 && cycle - first_error >= FAIL_GRACE_CYCLES) begin
            finish_run();
        end
        if (monitor_on) begin

            // Reset rules at the ports
            if (!rst_n) begin
                if (proj_ready) begin
                    fail("proj_ready is high while rst_n is low");
                end
                if (te_valid != 0) begin
                    fail($sformatf("te_valid is %02h while rst_n is low", te_valid));
                end
                release_count  = 0;
                last_ready_low = 0;
                sort_start     = 0;
            end else if (release_count < RELEASE_READY_LOW) begin
                release_count++;
                if (proj_ready) begin
                    fail($sformatf("proj_ready is high %0d cycles after rst_n rose", release_count));
                end
            end

            // No handshake without a configuration. A pulse between two
            // edges counts as a reset here too.
            if (!rst_n || reset_fell) begin
                core_configured    = 1'b0;
                unconfigured_noted = 1'b0;
            end else if (!rst_n_before) begin
                core_configured = applied_valid;
            end
            rst_n_before = rst_n && !reset_fell;
            if (proj_ready && !core_configured && !unconfigured_noted) begin
                fail(applied_valid ? "proj_ready is high before the core has taken a configuration"
                                   : "proj_ready is high while no applied configuration is valid");
                unconfigured_noted = 1'b1;
            end

            // Projection handshakes
            if (last_ready_low > 0) begin
                if (proj_ready) begin
                    fail($sformatf("proj_ready rose %0d cycles after the handshake with proj_last, before the slices can have sorted %0d pairs",
                                   last_ready_window - last_ready_low + 1, 2 * (last_ready_window / SORT_PASSES)));
                    last_ready_low = 1;
                end
                last_ready_low--;
            end
            if (sort_start != 0 && proj_ready) begin
                if (cycle - sort_start > longint'(slowest_sort)) begin
                    slowest_sort = int'(cycle - sort_start);
                end
                sort_start = 0;
            end
            if (proj_valid && proj_ready) begin
                progress = 1'b1;
                if (proj_batch <= MAX_BATCHES && !batch_started[proj_batch]) begin
                    batch_started[proj_batch]     = 1'b1;
                    batch_first_cycle[proj_batch] = cycle;
                end
                if (proj_last) begin
                    last_ready_window = proj_batch <= batch_count ? batch_sort_low[proj_batch] : LAST_READY_LOW;
                    last_ready_low    = last_ready_window;
                    sort_start        = cycle;
                    proj_batch++;
                end
            end

            // Tile-engine words
            for (int s = 0; s < 8; s++) begin
                word = te_data[48*s +: 48];
                if (!rst_n || reset_fell) begin
                    te_waiting[s]   = 1'b0;
                    te_streaming[s] = 1'b0;
                    continue;
                end
                if (te_waiting[s]) begin
                    if (!te_valid[s]) begin
                        fail($sformatf("slice %0d dropped te_valid before its word %s was taken", s, describe(te_waiting_word[s])));
                    end else if (word !== te_waiting_word[s]) begin
                        fail($sformatf("slice %0d changed te_data from %s to %s before it was taken", s, describe(te_waiting_word[s]), describe(word)));
                    end
                end

                // A result leaves at one word a cycle while te_ready stays high
                if (te_streaming[s] && te_ready[s] && !te_valid[s]) begin
                    fail($sformatf("slice %0d leaves a cycle without a word inside a result, with te_ready high", s));
                end
                te_streaming[s] = te_valid[s] && te_ready[s] && !word[47];
                if (te_valid[s] && te_ready[s] && script_pattern[s] >= 0) begin
                    script_words[s][script_pattern[s]]++;
                end

                te_waiting[s]      = te_valid[s] && !te_ready[s];
                te_waiting_word[s] = word;
                if (te_valid[s] && !words_allowed) begin
                    fail($sformatf("slice %0d shows te_valid with %s where no word can be pending", s, describe(word)));
                end
                if (te_valid[s] && te_ready[s]) begin
                    progress = 1'b1;
                    if (check_words) begin
                        index = next_expect[s];
                        if (index > expect_count) begin
                            fail($sformatf("slice %0d sent word %0d, %s, after all its expected words", s, words_taken[s], describe(word)));
                        end else begin
                            if (word !== expect_mem[index][47:0]) begin
                                fail($sformatf("slice %0d word %0d (batch %0d): expected %s, got %s", s, words_taken[s], batches_ended[s] + 1,
                                               describe(expect_mem[index][47:0]), describe(word)));
                            end
                            if (expect_mem[index][47]) begin
                                batches_ended[s]++;
                                if (batch_done_cycle[batches_ended[s]] < cycle) begin
                                    batch_done_cycle[batches_ended[s]] = cycle;
                                end
                            end
                            next_expect[s] = next_for_slice(s, index + 1);
                        end
                    end
                    words_taken[s]++;
                end
            end
            least = batches_ended[0];
            for (int s = 1; s < 8; s++) begin
                if (batches_ended[s] < least) begin
                    least = batches_ended[s];
                end
            end
            drained_batches = least;
            reset_fell      = 1'b0;

            // Watchdog
            if (progress || ring_progress) begin
                stall_count   = 0;
                ring_progress = 1'b0;
            end else if (++stall_count >= stall_limit) begin
                fail($sformatf("no transfer on any port for %0d cycles", stall_limit));
                finish_run();
            end
            if (cycle >= RUN_CYCLES) begin
                fail($sformatf("the run exceeded %0d cycles", RUN_CYCLES));
                finish_run();
            end
        end
    end

    // A pulse on rst_n may fall between two clk edges
    always @(negedge rst_n) begin
        reset_fell = 1'b1;
    end

    // TILE-ENGINE READY
    // Choices 10 to 15 give single-cycle ready pulses and stalls on the words
    // that carry tile_first, tile_last or batch_end, where the drain's skid
    // buffer turns over.
    int ready_window [8];
    int ready_choice [8];
    int slow_window  [8];
    bit slow_high    [8];

    // Each slice starts at its first word and runs the four patterns twice,
    // from a pattern of its own. The long hold grows with the slice number,
    // so the slices do not stall in step.
    function automatic bit scripted_ready(input int s);
        int hold;
        int length;
        bit ready;

        if (script_segment[s] >= SCRIPT_SEGMENTS) begin
            script_pattern[s] = -1;
            return 1'b1;
        end
        if (script_pattern[s] < 0 && !te_valid[s]) begin
            return 1'b1;
        end
        script_pattern[s] = (s + script_segment[s]) % 4;
        hold   = SCRIPT_HOLD + 4 * s;
        length = script_pattern[s] == 0 ? 3 * (hold + 1) : SCRIPT_LENGTH;
        case (script_pattern[s])
            0:       ready = script_cycle[s] % (hold + 1) == hold;    // long hold, one cycle high
            1:       ready = script_cycle[s] % 2 == 1;                 // toggled
            2:       ready = script_cycle[s] % 3 == 2;                 // two low, one high
            default: ready = 1'b1;
        endcase
        script_cycle[s]++;
        if (script_cycle[s] == length) begin
            script_cycle[s] = 0;
            script_segment[s]++;
        end
        return ready;
    endfunction

    always @(negedge clk) begin
        logic [31:0] draw;
        bit          boundary;

        for (int s = 0; s < 8; s++) begin
            case (ready_mode)
                READY_ALWAYS: te_ready[s] = 1'b1;
                READY_NONE:   te_ready[s] = 1'b0;
                READY_SCRIPT: te_ready[s] = scripted_ready(s);
                default: begin
                    if (ready_window[s] == 0) begin
                        draw            = next_random(ready_random);
                        ready_choice[s] = int'(draw[3:0]);
                        ready_window[s] = 8 + int'(draw[9:4]);
                    end
                    ready_window[s]--;
                    draw     = next_random(ready_random);
                    boundary = te_valid[s] && te_data[48*s+44 +: 4] != 0;
                    case (ready_choice[s])
                        0, 1, 2, 3, 4: te_ready[s] = 1'b1;
                        5, 6:          te_ready[s] = draw[0];
                        7:             te_ready[s] = draw[2:0] == 0;
                        8:             te_ready[s] = 1'b0;
                        9:             te_ready[s] = ~te_ready[s];
                        10, 11:        te_ready[s] = !te_ready[s] && draw[1:0] != 0;
                        12, 13:        te_ready[s] = !boundary || draw[1:0] == 0;
                        14:            te_ready[s] = boundary || draw[2:0] == 0;
                        default:       te_ready[s] = boundary ? draw[0] : !te_ready[s];
                    endcase
                end
            endcase
            if (ready_hold[s]) begin
                te_ready[s] = 1'b0;
            end else if (ready_slow[s]) begin
                if (slow_window[s] == 0) begin
                    draw            = next_random(ready_random);
                    slow_high[s]    = !slow_high[s];
                    slow_window[s]  = slow_high[s] ? 40 + int'(draw[6:0]) : 600 + int'(draw[8:0]);
                end
                slow_window[s]--;
                te_ready[s] = slow_high[s];
            end
        end
    end

    // RING MONITOR
    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (monitor_on) begin
            if (ring_reset_seen && ring_out_valid) begin
                fail("ring_out_valid is high during the ring reset");
            end
            if (ring_out_valid) begin
                if (ring_out_count == 3) begin
                    fail($sformatf("ring_out sends a byte %02h right after the frame %06h", ring_out_data, ring_out_frame));
                    ring_out_count = 0;
                end
                ring_out_frame = {ring_out_frame[15:0], ring_out_data};
                ring_out_count++;
                if (ring_out_count == 3) begin
                    ring_frames.push_back(ring_out_frame);
                    ring_frame_cycles.push_back(ring_cycle);
                    ring_progress = 1'b1;
                end
            end else begin
                if (ring_out_count == 1 || ring_out_count == 2) begin
                    if (!fragments_allowed) begin
                        fail($sformatf("ring_out sends a frame of %0d bytes", ring_out_count));
                    end
                end
                ring_out_count = 0;
            end
        end
        ring_reset_seen = !ring_rst_n;
        if (!ring_rst_n) begin
            applied_valid = 1'b0;
        end
    end

    // RING ACCESS
    task automatic ring_lock();
        while (ring_busy) begin
            @(negedge ring_clk);
        end
        ring_busy = 1'b1;
    endtask

    task automatic ring_unlock();
        ring_busy = 1'b0;
    endtask

    task automatic ring_byte(input bit valid, input logic [7:0] data);
        logic [31:0] draw;

        @(negedge ring_clk);
        draw          = next_random(ring_random);
        ring_in_valid = valid;
        ring_in_data  = valid ? data : draw[7:0];
    endtask

    // The bytes go out in a loop, so that ring_byte is copied into the frame
    // once rather than four times (tasks are inlined at every call).
    task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
        logic [7:0] bytes [4];

        bytes = '{header, address, data, 8'h00};
        for (int i = 0; i < 4; i++) begin
            if (i == 3 && header == WRITE_REQUEST && address == ADDR_CTRL && data[0]) begin
                note_apply();
            end
            ring_byte(i < 3, bytes[i]);
        end
        ring_sent_cycle = ring_cycle;
    endtask

    function automatic void note_apply();
        applied_valid = 1'b1;
        if (rst_n) begin
            core_configured = 1'b1;
        end
        -> apply_sent;
    endfunction

    task automatic ring_quiet(input string what);
        while (ring_frames.size() != 0) begin
            fail($sformatf("ring_out sends an unexpected frame %06h before %s", ring_frames.pop_front(), what));
            void'(ring_frame_cycles.pop_front());
        end
    endtask

    task automatic ring_receive(output logic [23:0] frame, output bit got, input bit timed);
        longint arrival;

        got = 1'b0;
        for (int i = 0; i < RING_WAIT_CYCLES && !got; i++) begin
            if (ring_frames.size() != 0) begin
                got = 1'b1;
            end else begin
                @(negedge ring_clk);
            end
        end
        if (!got && ring_frames.size() != 0) begin
            got = 1'b1;
        end
        frame = '0;
        if (got) begin
            frame   = ring_frames.pop_front();
            arrival = ring_frame_cycles.pop_front();
            if (timed && arrival - 2 - ring_sent_cycle != RING_FORWARD_CYCLES) begin
                fail($sformatf("ring: frame %06h leaves %0d ring cycles after the last byte in, not %0d",
                               frame, arrival - 2 - ring_sent_cycle, RING_FORWARD_CYCLES));
            end
        end
    endtask

    task automatic ring_expect(input logic [23:0] expected, input string what);
        logic [23:0] frame;
        bit          got;

        ring_receive(frame, got, 1'b1);
        if (!got) begin
            fail($sformatf("ring: no frame out after %s", what));
        end else if (frame !== expected) begin
            fail($sformatf("ring: after %s expected frame %06h, got %06h", what, expected, frame));
        end
    endtask

    task automatic ring_expect_none(input string what);
        repeat (RING_WAIT_CYCLES) @(negedge ring_clk);
        ring_quiet($sformatf("nothing, after %s", what));
    endtask

    // REGISTER ACCESS
    // Reads and writes run their frames and checks in the one process below,
    // because tasks are inlined at every call and the frame and response code
    // would otherwise be compiled into some 400 places. The caller takes the
    // ring lock, and the process gives it back at the point of the exchange
    // where a caller would.
    bit          access_write    = 1'b0;
    logic [7:0]  access_address  = '0;
    logic [7:0]  access_data     = '0;
    logic [7:0]  access_expected = '0;
    logic [7:0]  access_mask     = '0;
    string       access_what     = "";
    logic [7:0]  access_value    = '0;
    int          access_requests = 0;
    int          access_done     = 0;
    event        access_finished;

    initial begin
        logic [23:0] frame;
        bit          got;

        forever begin
            wait (access_requests != access_done);
            if (access_write) begin
                ring_quiet("a write");
                ring_frame(WRITE_REQUEST, access_address, access_data);
                ring_expect({WRITE_RESPONSE, access_address, access_data},
                            $sformatf("the write of %02h to %02h", access_data, access_address));
                ring_unlock();
            end else begin
                ring_quiet("a read");
                ring_frame(READ_REQUEST, access_address, access_data);
                ring_receive(frame, got, 1'b1);
                ring_unlock();
                access_value = frame[7:0];
                if (!got) begin
                    fail($sformatf("ring: no response to the read of %02h", access_address));
                end else if (frame[23:8] !== {READ_RESPONSE, access_address}) begin
                    fail($sformatf("ring: the read of %02h gave the frame %06h", access_address, frame));
                end
                if ((access_value & access_mask) !== (access_expected & access_mask)) begin
                    fail($sformatf("ring: %s reads %02h, expected %02h under mask %02h",
                                   access_what, access_value, access_expected, access_mask));
                end
            end
            access_done++;
            -> access_finished;
        end
    end

    task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] data,
                               input logic [7:0] expected, input logic [7:0] mask, input string what);
        int ticket;

        ring_lock();
        access_write    = write;
        access_address  = address;
        access_data     = data;
        access_expected = expected;
        access_mask     = mask;
        access_what     = what;
        access_requests++;
        ticket = access_requests;
        while (access_done < ticket) begin
            @(access_finished);
        end
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
        ring_access(1'b1, address, data, 8'h00, 8'h00, "");
        if (address == ADDR_TILES_X) begin
            shadow_tiles_x = data;
        end else if (address == ADDR_TILES_Y) begin
            shadow_tiles_y = {1'b0, data[6:0]};
        end
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
        logic [31:0] draw;

        draw = next_random(ring_random);
        ring_access(1'b0, address, draw[7:0], 8'h00, 8'h00, "");
        data = access_value;
    endtask

    task automatic ring_check(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask, input string what);
        logic [31:0] draw;

        draw = next_random(ring_random);
        ring_access(1'b0, address, draw[7:0], expected, mask, what);
    endtask

    // Mask of STATUS bits whose value the bench knows when the core is idle
    function automatic logic [7:0] status_mask(input bit busy_known);
        logic [7:0] mask;

        mask = 8'hFF;
        if (stale_unknown) begin
            mask &= ~STATUS_STALE;
        end
        if (!busy_known) begin
            mask &= ~STATUS_BUSY;
        end
        return mask;
    endfunction

    // CONFIGURATION
    task automatic poll_apply();
        logic [7:0] value;
        int         polls;

        polls = 0;
        do begin
            ring_read(ADDR_CTRL, value);
            polls++;
            if (value > 1) begin
                fail($sformatf("ring: CTRL reads %02h", value));
            end
        end while (value != 0 && polls < APPLY_POLLS);
        if (value != 0) begin
            fail($sformatf("ring: CTRL.apply still reads 1 after %0d reads", polls));
        end
        stale_expected = 1'b0;
        stale_unknown  = 1'b0;
        ring_check(ADDR_STATUS, 8'h00, status_mask(1'b0), "STATUS after an apply");
    endtask

    task automatic write_grid(input int b);
        ring_write(ADDR_TILES_X, cfg_mem[b][7:0]);
        ring_write(ADDR_TILES_Y, {1'b0, cfg_mem[b][14:8]});
    endtask

    task automatic apply_grid(input int b);
        if (stale_expected) begin
            ring_check(ADDR_STATUS, STATUS_STALE, STATUS_STALE, "STATUS.stale before the apply");
        end
        write_grid(b);
        ring_write(ADDR_CTRL, 8'h01);
        poll_apply();
        applied[b] = 1'b1;
    endtask

    // Apply during the batch before b, whose last Gaussian is held back meanwhile
    task automatic apply_grid_early(input int b);
        write_grid(b);
        ring_check(ADDR_TILES_X, cfg_mem[b][7:0], 8'hFF, "TILES_X_M1 written during a batch");
        ring_check(ADDR_TILES_Y, {1'b0, cfg_mem[b][14:8]}, 8'hFF, "TILES_Y_M1 written during a batch");
        ring_write(ADDR_CTRL, 8'h01);
        ring_check(ADDR_CTRL, 8'h01, 8'hFF, "CTRL while the batch waits for its last Gaussian");
        ring_check(ADDR_STATUS, STATUS_APPLY, STATUS_APPLY, "STATUS.apply while the batch waits for its last Gaussian");
        apply_waiting[b] = 1'b1;
    endtask

    task automatic check_drop(input int b);
        ring_check(ADDR_DROP, cfg_mem[b][31:24], 8'hFF, $sformatf("DROP after batch %0d", b));
    endtask

    // PROJECTION DRIVER
    task automatic drive_entry(input int index);
        proj_valid = 1'b1;
        proj_data  = gauss_mem[index][167:0];
        proj_last  = gauss_mem[index][168];
    endtask

    task automatic proj_idle();
        logic [31:0] draw;

        @(negedge clk);
        draw       = next_random(proj_random);
        proj_valid = 1'b0;
        proj_data  = junk_gaussian();
        proj_last  = draw[0];
    endtask

    task automatic offer(input int index);
        logic [31:0] draw;
        bit          taken;

        taken = 1'b0;
        while (!taken) begin
            @(negedge clk);
            draw = next_random(proj_random);
            if (proj_gaps && draw[1:0] == 0) begin
                proj_valid = 1'b0;
                proj_data  = junk_gaussian();
                proj_last  = draw[2];
                if (draw[9:4] == 0) begin
                    repeat (int'(draw[15:10])) @(negedge clk);
                end
            end else begin
                drive_entry(index);
            end
            @(posedge clk);
            taken = proj_valid && proj_ready;
        end
    endtask

    task automatic wait_drained(input int b);
        while (drained_batches < b) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_all_te_valid();
        int waited;

        waited = 0;
        while (te_valid != 8'hFF && waited < stall_limit) begin
            @(negedge clk);
            waited++;
        end
        if (te_valid != 8'hFF) begin
            fail($sformatf("te_valid is %02h, not ff, with every te_ready held low", te_valid));
        end
    endtask

    // BATCH SEQUENCE
    task automatic before_batch(input int b);
        if (b > 1 && cfg_mem[b-1][17] && !skipped[b-1]) begin
            proj_idle();
            phase = $sformatf("drain of batch %0d", b - 1);
            wait_drained(b - 1);
            check_drop(b - 1);
        end
        if (apply_waiting[b]) begin
            proj_idle();
            phase = $sformatf("apply for batch %0d", b);
            poll_apply();
            applied[b] = 1'b1;
        end else if (cfg_mem[b][16] && !applied[b]) begin
            proj_idle();
            phase = $sformatf("apply for batch %0d", b);
            apply_grid(b);
        end
        phase = $sformatf("batch %0d", b);
    endtask

    task automatic send_batch(input int b, input bit early_apply);
        bit early;

        // An apply clears DROP, so only a batch without drops takes one early
        early = early_apply && b < batch_count && cfg_mem[b+1][16] && cfg_mem[b][31:24] == 0 && batch_final[b] > batch_first[b];
        for (int i = batch_first[b]; i < batch_final[b]; i++) begin
            offer(i);
        end
        if (early) begin
            proj_idle();
            apply_grid_early(b + 1);
        end
        offer(batch_final[b]);
    endtask

    task automatic finish_batches();
        int         slowest;
        int         cycles;

        proj_idle();
        phase = "final drain";
        wait_drained(batch_count);
        if (cfg_mem[batch_count][17]) begin
            check_drop(batch_count);
        end
        repeat (64) @(negedge clk);
        for (int s = 0; s < 8; s++) begin
            if (next_expect[s] <= expect_count) begin
                fail($sformatf("slice %0d stopped after %0d words, short of its expected words", s, words_taken[s]));
            end
        end
        ring_quiet("the final STATUS read");
        if (stale_expected) begin
            apply_grid(batch_count);
        end
        ring_check(ADDR_STATUS, 8'h00, status_mask(1'b1), "STATUS at the end");

        slowest = 0;
        for (int b = 1; b <= batch_count; b++) begin
            if (batch_started[b] && !skipped[b]) begin
                cycles = int'(batch_done_cycle[b] - batch_first_cycle[b]) + 1;
                $display("batch %0d: %0d Gaussians, %0d cycles from the first handshake to the last tile-engine word",
                         b, batch_final[b] - batch_first[b] + 1, cycles);
                if (cycles > slowest) begin
                    slowest = cycles;
                end
            end
        end
        if (test_name == "workload") begin
            $display("slowest batch %0d cycles, %s the specification's %0d", slowest,
                     slowest <= BATCH_CYCLES_BOUND ? "within" : "over", BATCH_CYCLES_BOUND);
            $display("FIGURE batch_cycles %0d", slowest);
            if (slowest > BATCH_CYCLES_BOUND) begin
                fail($sformatf("the slowest batch takes %0d cycles, over the specification's %0d", slowest, BATCH_CYCLES_BOUND));
            end

            // Evenly spread keys seldom fill a conflict FIFO, so a pass that
            // stalls without a full FIFO shows here first.
            $display("slowest sort %0d cycles from proj_last to proj_ready, %s the specification's %0d", slowest_sort,
                     slowest_sort <= SORT_CYCLES_BOUND ? "within" : "over", SORT_CYCLES_BOUND);
            if (slowest_sort == 0) begin
                fail("no workload batch saw proj_ready rise after its proj_last handshake");
            end else if (slowest_sort > SORT_CYCLES_BOUND) begin
                fail($sformatf("the slowest sort takes %0d cycles from proj_last to proj_ready, over the specification's %0d",
                               slowest_sort, SORT_CYCLES_BOUND));
            end
        end
    endtask

    task automatic run_batches(input int from, input bit early_apply, input bit busy_check);
        for (int b = from; b <= batch_count; b++) begin
            before_batch(b);
            if (busy_check && b == batch_count) begin
                ready_mode = READY_NONE;
            end
            send_batch(b, early_apply);
            if (busy_check && b == batch_count) begin
                proj_idle();
                wait_all_te_valid();
                ring_check(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS.busy with every tile engine stalled");
                ready_mode = READY_ALWAYS;
            end
        end
        finish_batches();
    endtask

    // RING REGISTER AND FRAME CHECKS
    task automatic ring_register_checks();
        phase = "ring registers";
        ring_check(ADDR_TILES_X, TILES_X_RESET, 8'hFF, "TILES_X_M1 after reset");
        ring_check(ADDR_TILES_Y, TILES_Y_RESET, 8'hFF, "TILES_Y_M1 after reset");
        ring_check(ADDR_CTRL, 8'h00, 8'hFF, "CTRL after reset");
        ring_check(ADDR_STATUS, STATUS_STALE, 8'hFF, "STATUS after power-up, before any apply");
        ring_check(ADDR_DROP, 8'h00, 8'hFF, "DROP after reset");
        ring_check(ADDR_ID, BLOCK_ID, 8'hFF, "ID");
        ring_check(8'h06, 8'h00, 8'hFF, "unused address 06");
        ring_check(8'h80, 8'h00, 8'hFF, "unused address 80");
        ring_check(8'hFF, 8'h00, 8'hFF, "unused address ff");

        ring_write(ADDR_TILES_X, 8'h5A);
        ring_check(ADDR_TILES_X, 8'h5A, 8'hFF, "TILES_X_M1 after a write");
        ring_write(ADDR_TILES_Y, 8'hFF);
        ring_check(ADDR_TILES_Y, 8'h7F, 8'hFF, "TILES_Y_M1 after writing ff");
        stale_unknown = 1'b1;
        ring_write(ADDR_ID, 8'h00);
        ring_check(ADDR_ID, BLOCK_ID, 8'hFF, "ID after a write");
        ring_write(ADDR_DROP, 8'hFF);
        ring_check(ADDR_DROP, 8'h00, 8'hFF, "DROP after a write");
        ring_write(ADDR_STATUS, 8'hFF);
        ring_check(ADDR_STATUS, 8'h00, status_mask(1'b1), "STATUS after a write");
        ring_write(8'h06, 8'h33);
        ring_check(8'h06, 8'h00, 8'hFF, "unused address 06 after a write");
        ring_write(ADDR_TILES_X, TILES_X_RESET);
        ring_write(ADDR_TILES_Y, TILES_Y_RESET);
        ring_check(ADDR_TILES_X, TILES_X_RESET, 8'hFF, "TILES_X_M1 restored");
        ring_check(ADDR_TILES_Y, TILES_Y_RESET, 8'hFF, "TILES_Y_M1 restored");
    endtask

    task automatic ring_protocol_checks();
        phase = "ring frames";
        ring_lock();

        // Requests with a hop count pass on with it lowered
        ring_quiet("the hop tests");
        ring_frame(WRITE_REQUEST | 8'h01, ADDR_TILES_X, 8'h11);
        ring_expect({WRITE_REQUEST, ADDR_TILES_X, 8'h11}, "a write with hop count 1");
        ring_frame(READ_REQUEST | 8'h03, ADDR_ID, 8'h5C);
        ring_expect({READ_REQUEST | 8'h02, ADDR_ID, 8'h5C}, "a read with hop count 3");
        ring_frame(WRITE_REQUEST | 8'h0F, ADDR_TILES_Y, 8'h22);
        ring_expect({WRITE_REQUEST | 8'h0E, ADDR_TILES_Y, 8'h22}, "a write with hop count 15");

        // Responses pass unchanged, whatever their hop count
        ring_frame(WRITE_RESPONSE | 8'h04, ADDR_TILES_X, 8'h66);
        ring_expect({WRITE_RESPONSE | 8'h04, ADDR_TILES_X, 8'h66}, "a write response with hop count 4");
        ring_frame(READ_RESPONSE, ADDR_TILES_Y, 8'h12);
        ring_expect({READ_RESPONSE, ADDR_TILES_Y, 8'h12}, "a read response with hop count 0");

        // A header right after a frame is not taken
        ring_byte(1'b1, WRITE_REQUEST);
        ring_byte(1'b1, ADDR_TILES_X);
        ring_byte(1'b1, 8'h21);
        ring_byte(1'b1, WRITE_REQUEST);
        ring_sent_cycle = ring_cycle;
        ring_byte(1'b1, ADDR_TILES_Y);
        ring_byte(1'b1, 8'h12);
        ring_byte(1'b0, 8'h00);
        ring_expect({WRITE_RESPONSE, ADDR_TILES_X, 8'h21}, "two frames without an idle cycle");
        ring_expect_none("the second of two frames without an idle cycle");

        // Frames without the start marker
        ring_frame(8'h40, ADDR_TILES_X, 8'h44);
        ring_expect_none("a frame with marker 01");
        ring_frame(8'hC0, ADDR_TILES_X, 8'h45);
        ring_expect_none("a frame with marker 11");

        // A frame cut by an idle cycle, then a whole one
        ring_byte(1'b1, WRITE_REQUEST);
        ring_byte(1'b1, ADDR_TILES_Y);
        ring_byte(1'b0, 8'h00);
        ring_byte(1'b1, 8'h46);
        ring_byte(1'b0, 8'h00);
        ring_expect_none("a frame cut by an idle cycle");
        ring_byte(1'b1, WRITE_REQUEST);
        ring_byte(1'b0, 8'h00);
        ring_byte(1'b1, ADDR_TILES_Y);
        ring_byte(1'b1, 8'h47);
        ring_byte(1'b0, 8'h00);
        ring_expect_none("a header cut by an idle cycle");
        ring_byte(1'b1, WRITE_REQUEST);
        ring_byte(1'b1, ADDR_TILES_Y);
        ring_byte(1'b0, 8'h00);
        ring_frame(WRITE_REQUEST, ADDR_TILES_X, 8'h23);
        ring_expect({WRITE_RESPONSE, ADDR_TILES_X, 8'h23}, "a whole frame after a cut one");
        ring_unlock();

        stale_unknown = 1'b1;
        ring_check(ADDR_TILES_X, 8'h23, 8'hFF, "TILES_X_M1 after the frame tests");
        ring_check(ADDR_TILES_Y, TILES_Y_RESET, 8'hFF, "TILES_Y_M1 after the frame tests");
        ring_write(ADDR_TILES_X, TILES_X_RESET);
    endtask

    // RING RESET IN MID-FRAME
    localparam logic [7:0] CUT_VALUE = 8'h3C;
    localparam logic [7:0] NEW_TILES_Y = 8'h21;

    task automatic ring_reset_sequence();
        logic [23:0] frame;
        bit          got;
        bit          seen_new;

        ring_lock();
        ring_quiet("the ring reset");
        fragments_allowed = 1'b1;

        // A read whose response is leaving when the reset comes, then half a write
        ring_frame(READ_REQUEST, ADDR_ID, 8'h00);
        ring_byte(1'b1, WRITE_REQUEST);
        ring_byte(1'b1, ADDR_TILES_X);
        @(negedge ring_clk);
        ring_rst_n    = 1'b0;
        ring_in_valid = 1'b1;
        ring_in_data  = CUT_VALUE;
        ring_byte(1'b1, 8'h5A);
        ring_byte(1'b0, 8'h00);

        // A whole frame in the first cycle after release
        @(negedge ring_clk);
        ring_rst_n    = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data  = WRITE_REQUEST;
        ring_byte(1'b1, ADDR_TILES_Y);
        ring_byte(1'b1, NEW_TILES_Y);
        ring_byte(1'b0, 8'h00);
        ring_sent_cycle = ring_cycle;
        shadow_tiles_x  = TILES_X_RESET;
        shadow_tiles_y  = NEW_TILES_Y;
        stale_expected  = 1'b1;

        seen_new = 1'b0;
        for (int tries = 0; tries < 2 && !seen_new; tries++) begin
            ring_receive(frame, got, 1'b0);
            if (!got) begin
                break;
            end
            if (frame == {WRITE_RESPONSE, ADDR_TILES_Y, NEW_TILES_Y}) begin
                seen_new = 1'b1;
            end else if (frame != {READ_RESPONSE, ADDR_ID, BLOCK_ID}) begin
                fail($sformatf("ring: unexpected frame %06h around the ring reset", frame));
            end
        end
        if (!seen_new) begin
            fail("ring: no response to the write sent in the first cycle after the ring reset");
        end
        fragments_allowed = 1'b0;
        ring_unlock();

        ring_check(ADDR_TILES_X, TILES_X_RESET, 8'hFF, "TILES_X_M1 after a ring reset that cut a write to it");
        ring_check(ADDR_TILES_Y, NEW_TILES_Y, 8'hFF, "TILES_Y_M1 written in the first cycle after the ring reset");
        ring_check(ADDR_CTRL, 8'h00, 8'hFF, "CTRL after the ring reset");
        ring_check(ADDR_ID, BLOCK_ID, 8'hFF, "ID after the ring reset");
        ring_check(ADDR_STATUS, STATUS_STALE, STATUS_STALE | STATUS_CORE_RESET | STATUS_APPLY, "STATUS after the ring reset");
        ring_sequence_done = 1'b1;
    endtask

    task automatic run_ring_test();
        ring_register_checks();
        ring_protocol_checks();
        before_batch(1);
        fork
            begin
                wait (batch_started[1]);
                ring_reset_sequence();
            end
        join_none
        send_batch(1, 1'b0);
        proj_idle();
        phase = "ring reset in batch 1";
        wait (ring_sequence_done);
        ring_check(ADDR_STATUS, STATUS_STALE, STATUS_STALE, "STATUS.stale after batch 1");
        run_batches(2, 1'b0, 1'b0);
    endtask

    // CORE RESET IN MID-TRAFFIC
    task automatic core_reset_checks(input string when);
        #(0.01);
        if (proj_ready) begin
            fail($sformatf("proj_ready is still high just after rst_n fell %s", when));
        end
        if (te_valid != 0) begin
            fail($sformatf("te_valid is %02h just after rst_n fell %s", te_valid, when));
        end
    endtask

    task automatic skip_batch(input int b);
        for (int s = 0; s < 8; s++) begin
            while (batches_ended[s] < b && next_expect[s] <= expect_count) begin
                if (expect_mem[next_expect[s]][47]) begin
                    batches_ended[s]++;
                end
                next_expect[s] = next_for_slice(s, next_expect[s] + 1);
            end
        end
        proj_batch     = b + 1;
        last_ready_low = 0;
        skipped[b]     = 1'b1;
    endtask

    localparam int MID_SORT_CYCLES = 1400;   // into the third pass of a full slice

    // Core resets at the tile-engine ports
    localparam int PORT_STALLED  = 0;   // output register and skid entry full, te_ready low
    localparam int PORT_RELEASED = 1;   // the same, te_ready rising in the reset cycle
    localparam int PORT_MOVING   = 2;   // a word taken in every cycle

    task automatic run_reset_test();
        int         index;
        bit         cut;

        before_batch(1);
        index = batch_first[1];
        for (int i = 0; i < (batch_final[1] - batch_first[1] + 1) / 3; i++) begin
            offer(index);
            index++;
        end

        // Reset 0.3 ns into a cycle that would end in a handshake
        phase = "core reset";
        cut = 1'b0;
        @(negedge clk);
        drive_entry(index);
        while (!cut) begin
            @(posedge clk);
            if (proj_ready) begin
                index++;
            end
            if (index >= batch_final[1]) begin
                fail("batch 1 was sent before proj_ready was seen high for the reset");
                finish_run();
            end
            #(0.3);
            drive_entry(index);
            if (proj_ready) begin
                rst_n = 1'b0;
                cut   = 1'b1;
            end
        end
        core_reset_checks("with proj_valid and proj_ready high");
        skip_batch(1);

        // Ring traffic while the core is in reset
        repeat (3) @(negedge ring_clk);
        ring_check(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS.core_reset during the core reset");
        ring_check(ADDR_TILES_X, shadow_tiles_x, 8'hFF, "TILES_X_M1 during the core reset");
        ring_check(ADDR_TILES_Y, shadow_tiles_y, 8'hFF, "TILES_Y_M1 during the core reset");
        ring_check(ADDR_ID, BLOCK_ID, 8'hFF, "ID during the core reset");
        if (batch_count >= 2 && cfg_mem[2][16]) begin
            write_grid(2);
            applied[2] = 1'b1;
        end
        ring_check(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS.core_reset late in the core reset");

        // Release with the next batch already offered
        @(negedge clk);
        if (batch_count >= 2) begin
            drive_entry(batch_first[2]);
        end else begin
            proj_valid = 1'b0;
        end
        rst_n = 1'b1;
        phase = "release of the core reset";
        if (batch_count < 4) begin
            fail($sformatf("the reset case has %0d batches, not the 4 it needs", batch_count));
            finish_run();
        end
        fork
            begin
                wait (batch_started[2]);
                ring_check(ADDR_STATUS, 8'h00, STATUS_CORE_RESET | STATUS_STALE, "STATUS after the core reset");
                ring_check(ADDR_TILES_X, shadow_tiles_x, 8'hFF, "TILES_X_M1 after the core reset");
                ring_check(ADDR_TILES_Y, shadow_tiles_y, 8'hFF, "TILES_Y_M1 after the core reset");
            end
        join_none
        before_batch(2);
        send_batch(2, 1'b0);

        // Reset while the slices are in their passes over a full batch
        before_batch(3);
        send_batch(3, 1'b0);
        proj_idle();
        phase = "core reset in the passes of batch 3";
        repeat (MID_SORT_CYCLES) @(negedge clk);
        if (proj_ready) begin
            fail($sformatf("proj_ready is high %0d cycles after the last Gaussian of a full batch", MID_SORT_CYCLES));
        end
        #(0.3);
        rst_n = 1'b0;
        core_reset_checks("in the passes of batch 3");
        skip_batch(3);
        repeat (20) @(negedge clk);
        drive_entry(batch_first[4]);
        rst_n = 1'b1;
        phase = "release after the reset in the passes";
        restart_script();
        ready_mode = READY_SCRIPT;
        run_batches(4, 1'b0, 1'b0);
        check_script("batch 4");
        ready_mode = READY_ALWAYS;

        // Words at the tile-engine ports are lost at a core reset
        port_reset_round(PORT_STALLED, "with every word waiting and te_ready low");
        port_reset_round(PORT_RELEASED, "with every word waiting and te_ready rising");
        port_reset_round(PORT_MOVING, "with words moving and te_ready high");
        pulse_round(1'b1, "across one clk edge");
        pulse_round(1'b0, "between two clk edges");

        phase = "batch 2 after the resets at the ports";
        rewind_batch(2);
        offer_batch(2);
        wait_drained(2);
        repeat (100) @(negedge clk);
        ring_check(ADDR_STATUS, 8'h00, status_mask(1'b1), "STATUS after the last core reset");
    endtask

    // TILE-ENGINE PORTS ACROSS A CORE RESET
    // Each round offers batch 2 again, so the expected words restart at its
    // first word and a word left from before a reset shows as a mismatch.
    task automatic rewind_batch(input int b);
        for (int s = 0; s < 8; s++) begin
            next_expect[s]   = next_for_slice(s, 1);
            batches_ended[s] = 0;
            while (batches_ended[s] < b - 1 && next_expect[s] <= expect_count) begin
                if (expect_mem[next_expect[s]][47]) begin
                    batches_ended[s]++;
                end
                next_expect[s] = next_for_slice(s, next_expect[s] + 1);
            end
        end
        proj_batch     = b;
        last_ready_low = 0;
    endtask

    task automatic offer_batch(input int b);
        for (int i = batch_first[b]; i <= batch_final[b]; i++) begin
            offer(i);
        end
        proj_idle();
    endtask

    // Batch 2 waits at every port, with a word in each register slice
    task automatic fill_ports();
        rewind_batch(2);
        ready_mode = READY_NONE;
        offer_batch(2);
        wait_all_te_valid();
        repeat (4) @(negedge clk);
    endtask

    // te_ready stays low until the core is out of reset, because a word
    // taken while te_valid is still forced low would go unseen
    task automatic watch_after_reset(input string when);
        int waited;

        phase         = $sformatf("release after the core reset %s", when);
        words_allowed = 1'b0;
        ready_mode    = READY_NONE;
        waited        = 0;
        while (!proj_ready && waited < stall_limit) begin
            @(negedge clk);
            waited++;
        end
        if (!proj_ready) begin
            fail($sformatf("proj_ready did not rise after the core reset %s", when));
        end
        repeat (PORT_QUIET) @(negedge clk);
        ready_mode = READY_ALWAYS;
        repeat (PORT_QUIET) @(negedge clk);
        words_allowed = 1'b1;
    endtask

    task automatic port_reset_round(input int kind, input string when);
        phase = $sformatf("core reset %s", when);
        fill_ports();
        if (kind == PORT_MOVING) begin
            ready_mode = READY_ALWAYS;
            repeat (12) @(negedge clk);
        end
        if (kind == PORT_RELEASED) begin
            @(negedge clk);
            ready_mode = READY_ALWAYS;
            te_ready   = 8'hFF;
            #(0.1);
        end else begin
            @(posedge clk);
            #(0.3);
        end
        if (te_valid != 8'hFF) begin
            fail($sformatf("te_valid is %02h, not ff, as the core reset %s falls", te_valid, when));
        end
        rst_n = 1'b0;
        core_reset_checks(when);
        rewind_batch(2);
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        watch_after_reset(when);
    endtask

    // CORE RESET PULSES
    // A pulse that no clk edge sees must still clear the ports. The reset
    // run ends with both rounds, and test=pulse runs them alone.
    task automatic pulse_round(input bit across_edge, input string when);
        phase = $sformatf("core reset pulse %s", when);
        fill_ports();
        @(posedge clk);
        #(0.3);
        rst_n = 1'b0;
        core_reset_checks(when);
        rewind_batch(2);
        if (across_edge) begin
            @(posedge clk);
            #(0.3);
        end else begin
            #(0.3);
        end
        rst_n = 1'b1;
        watch_after_reset(when);
    endtask

    task automatic run_pulse_test();
        before_batch(1);
        send_batch(1, 1'b0);
        proj_idle();
        wait_drained(1);
        pulse_round(1'b1, "across one clk edge");
        pulse_round(1'b0, "between two clk edges");

        phase = "batch 2 after the reset pulses";
        rewind_batch(2);
        offer_batch(2);
        wait_drained(2);
    endtask

    // TE_READY SCRIPT
    function automatic void restart_script();
        for (int s = 0; s < 8; s++) begin
            script_segment[s] = 0;
            script_cycle[s]   = 0;
            script_pattern[s] = -1;
            for (int p = 0; p < 4; p++) begin
                script_words[s][p] = 0;
            end
        end
    endfunction

    // A result offers a word in every cycle of the script, so each pattern
    // takes a known number of words.
    function automatic void check_script(input string what);
        int expected [4];

        expected[0] = (SCRIPT_SEGMENTS / 4) * 3;
        expected[1] = (SCRIPT_SEGMENTS / 4) * (SCRIPT_LENGTH / 2);
        expected[2] = (SCRIPT_SEGMENTS / 4) * (SCRIPT_LENGTH / 3);
        expected[3] = (SCRIPT_SEGMENTS / 4) * SCRIPT_LENGTH;
        for (int s = 0; s < 8; s++) begin
            $display("te_ready script, %s, slice %0d: %0d words after long holds, %0d toggled, %0d at two low and one high, %0d streamed",
                     what, s, script_words[s][0], script_words[s][1], script_words[s][2], script_words[s][3]);
            if (script_segment[s] < SCRIPT_SEGMENTS) begin
                fail($sformatf("slice %0d ran %0d of the %0d te_ready script segments in %s", s, script_segment[s], SCRIPT_SEGMENTS, what));
            end
            for (int p = 0; p < 4; p++) begin
                if (script_words[s][p] != expected[p]) begin
                    fail($sformatf("slice %0d took %0d words under te_ready pattern %0d in %s, not %0d",
                                   s, script_words[s][p], p, what, expected[p]));
                end
            end
        end
    endfunction

    // EMPTY WORDS BEHIND A LONG DRAIN
    // Slice 0 holds batch 1 while small batches for slice 1 follow. The top
    // must stop once the slice's queue is full, and every batch must still
    // give slice 0 its own batch_end word in order.
    task automatic watch_backlog();
        int quiet;
        int accepted;

        wait (proj_batch > 2);
        quiet = 0;
        while (quiet < BACKLOG_QUIET && proj_batch <= batch_count) begin
            @(posedge clk);
            quiet = proj_ready ? 0 : quiet + 1;
        end
        accepted = proj_batch - 1;
        $display("with te_ready[0] held low the top stopped after batch %0d", accepted);
        if (accepted < QUEUE_ENTRIES || accepted > QUEUE_ENTRIES + 1) begin
            fail($sformatf("with te_ready[0] held low through batch 1, the top took %0d batches, not %0d or %0d",
                           accepted, QUEUE_ENTRIES, QUEUE_ENTRIES + 1));
        end
        if (words_taken[0] != 0) begin
            fail($sformatf("slice 0 sent %0d words with te_ready[0] held low", words_taken[0]));
        end
        ready_hold[0] = 1'b0;
        ready_slow[0] = 1'b1;

        // The last batch must wait for the set that the one before still drains
        wait (batch_started[batch_count - 1]);
        ready_slow[0] = 1'b0;
        ready_hold[0] = 1'b1;
        wait (proj_batch > batch_count);
        repeat (BACKLOG_QUIET) @(posedge clk);
        ready_hold[0] = 1'b0;
    endtask

    task automatic run_backlog_test();
        if (batch_count <= QUEUE_ENTRIES + 3) begin
            fail($sformatf("the backlog case has %0d batches, too few to fill a queue of %0d", batch_count, QUEUE_ENTRIES));
            finish_run();
        end
        ready_hold[0] = 1'b1;
        fork
            watch_backlog();
        join_none
        run_batches(1, 1'b0, 1'b0);
    endtask

    // CORE RESETS AGAINST THE RING CLOCK
    // Each round overflows one slice, writes the next grid and applies it,
    // then reads DROP and STATUS while a core reset falls at a swept delay
    // and phase after the apply frame. The short batch that follows must run
    // on the applied grid.
    task automatic handoff_round(input int round_number, input int rounds, input int b);
        logic [7:0]  drop_before;
        logic [23:0] frame;
        logic [31:0] draw;
        bit          got;
        bit          status_in_reset;
        int          delay;
        real         offset_ns;

        before_batch(b);
        send_batch(b, 1'b0);
        proj_idle();
        phase = $sformatf("handoff round %0d", round_number);
        repeat (64) @(negedge clk);
        drop_before = cfg_mem[b][31:24];
        ring_check(ADDR_DROP, drop_before, 8'hFF, $sformatf("DROP after the overflow of round %0d", round_number));
        write_grid(b + 1);

        delay     = round_number % HANDOFF_DELAYS;
        offset_ns = ring_period_ns * real'(round_number) / real'(rounds);
        status_in_reset = 1'b0;
        fork
            begin
                @(apply_sent);
                repeat (delay) @(negedge ring_clk);
                #(offset_ns);
                rst_n = 1'b0;
                core_reset_checks($sformatf("%0d ring cycles and %0.2f ns after the apply frame", delay, offset_ns));
            end
            begin
                draw = next_random(ring_random);
                ring_lock();
                ring_quiet("the apply of a handoff round");
                ring_frame(WRITE_REQUEST, ADDR_CTRL, 8'h01);
                ring_frame(READ_REQUEST, ADDR_DROP, draw[7:0]);
                ring_byte(1'b1, READ_REQUEST);
                status_in_reset = !rst_n;
                ring_byte(1'b1, ADDR_STATUS);
                ring_byte(1'b1, draw[15:8]);
                ring_byte(1'b0, 8'h00);

                ring_receive(frame, got, 1'b0);
                if (!got || frame !== {WRITE_RESPONSE, ADDR_CTRL, 8'h01}) begin
                    fail($sformatf("ring: the apply of round %0d gave %06h", round_number, frame));
                end
                ring_receive(frame, got, 1'b0);
                if (!got || frame[23:8] !== {READ_RESPONSE, ADDR_DROP}) begin
                    fail($sformatf("ring: the DROP read of round %0d gave %06h", round_number, frame));
                end else if ((frame[7:0] & ~drop_before) != 0) begin
                    fail($sformatf("ring: DROP reads %02h across the core reset of round %0d, not %02h or a part of it",
                                   frame[7:0], round_number, drop_before));
                end
                ring_receive(frame, got, 1'b0);
                if (!got || frame[23:8] !== {READ_RESPONSE, ADDR_STATUS}) begin
                    fail($sformatf("ring: the STATUS read of round %0d gave %06h", round_number, frame));
                end else if (status_in_reset && !frame[0]) begin
                    fail($sformatf("ring: STATUS reads %02h in a read begun during the core reset of round %0d",
                                   frame[7:0], round_number));
                end
                ring_unlock();
            end
        join
        skip_batch(b);
        ring_check(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET,
                   $sformatf("STATUS.core_reset late in the core reset of round %0d", round_number));

        // Release with the next batch offered
        @(negedge clk);
        drive_entry(batch_first[b + 1]);
        rst_n = 1'b1;
        applied[b + 1] = 1'b1;
        before_batch(b + 1);
        send_batch(b + 1, 1'b0);
        if (round_number == rounds - 1) begin
            proj_idle();
            poll_apply();
        end
    endtask

    task automatic run_handoff_test();
        int rounds;

        rounds = (batch_count - 1) / 2;
        if (rounds < 1 || batch_count % 2 == 0) begin
            fail($sformatf("the handoff case has %0d batches, not one and then pairs", batch_count));
            finish_run();
        end
        before_batch(1);
        send_batch(1, 1'b0);
        for (int r = 0; r < rounds; r++) begin
            handoff_round(r, rounds, 2 + 2 * r);
        end
        finish_batches();
    endtask

    // RELOAD AFTER EACH RESET
    localparam logic [7:0] PENDING_TILES_X = 8'd119;   // written, never applied

    // The monitor fails on proj_ready while the core has no configuration
    task automatic wait_unconfigured(input string when);
        phase = $sformatf("no configuration %s", when);
        proj_idle();
        repeat (UNCONFIGURED_WAIT) @(negedge clk);
    endtask

    task automatic core_reset_pulse(input string when);
        @(negedge clk);
        #(0.3);
        rst_n = 1'b0;
        core_reset_checks(when);
        repeat (20) @(negedge clk);
        ring_check(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, $sformatf("STATUS.core_reset in the core reset %s", when));
    endtask

    task automatic ring_reset_pulse();
        logic [23:0] frame;
        bit          got;

        ring_lock();
        ring_quiet("a ring reset");
        @(negedge ring_clk);
        ring_rst_n    = 1'b0;
        ring_in_valid = 1'b0;
        repeat (2) @(negedge ring_clk);

        // A read of STATUS in the first cycle after release
        ring_rst_n    = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data  = READ_REQUEST;
        ring_byte(1'b1, ADDR_STATUS);
        ring_byte(1'b1, 8'h00);
        ring_byte(1'b0, 8'h00);
        ring_sent_cycle = ring_cycle;
        shadow_tiles_x  = TILES_X_RESET;
        shadow_tiles_y  = TILES_Y_RESET;
        stale_expected  = 1'b1;
        ring_receive(frame, got, 1'b1);
        ring_unlock();
        if (!got || frame[23:8] !== {READ_RESPONSE, ADDR_STATUS}) begin
            fail($sformatf("ring: the STATUS read in the first cycle after the ring reset gave %06h", frame));
        end else if ((frame[7:0] & (STATUS_STALE | STATUS_CORE_RESET)) != STATUS_STALE) begin
            fail($sformatf("ring: STATUS reads %02h just after a ring reset, not stale and out of core reset", frame[7:0]));
        end
        ring_check(ADDR_TILES_X, TILES_X_RESET, 8'hFF, "TILES_X_M1 after the ring reset");
        ring_check(ADDR_TILES_Y, TILES_Y_RESET, 8'hFF, "TILES_Y_M1 after the ring reset");
        ring_sequence_done = 1'b1;
    endtask

    task automatic run_reload_test();
        if (batch_count != 4 || !cfg_mem[1][16] || cfg_mem[2][16] || cfg_mem[3][16] || !cfg_mem[4][16]) begin
            fail("the reload case needs four batches, applying grids before batches 1 and 4 alone");
            finish_run();
        end

        // Nothing is taken before the first apply
        wait_unconfigured("after power-up");
        ring_check(ADDR_STATUS, STATUS_STALE, STATUS_CORE_RESET | STATUS_STALE | STATUS_APPLY, "STATUS after power-up");
        run_batch_alone(1);

        // A grid register written but not applied stays out of the core
        phase = "core reset with TILES_X_M1 written";
        ring_write(ADDR_TILES_X, PENDING_TILES_X);
        core_reset_pulse("with TILES_X_M1 written but not applied");
        @(negedge clk);
        drive_entry(batch_first[2]);
        rst_n = 1'b1;
        run_batch_alone(2);
        ring_check(ADDR_TILES_X, PENDING_TILES_X, 8'hFF, "TILES_X_M1 written before the core reset");

        // A ring reset alone leaves the core's grid
        before_batch(3);
        fork
            begin
                wait (batch_started[3]);
                ring_reset_pulse();
            end
        join_none
        send_batch(3, 1'b0);
        proj_idle();
        phase = "ring reset in batch 3";
        wait (ring_sequence_done);
        wait_drained(3);

        // Then a core reset finds no valid configuration
        phase = "core reset after the ring reset";
        core_reset_pulse("after a ring reset");
        @(negedge clk);
        rst_n = 1'b1;
        wait_unconfigured("after a ring reset and a core reset");
        ring_check(ADDR_STATUS, STATUS_STALE, STATUS_CORE_RESET | STATUS_STALE | STATUS_APPLY, "STATUS with no valid configuration");
        run_batches(4, 1'b0, 1'b0);
    endtask

    task automatic run_batch_alone(input int b);
        before_batch(b);
        send_batch(b, 1'b0);
        proj_idle();
        phase = $sformatf("drain of batch %0d", b);
        wait_drained(b);
    endtask

    // SECOND APPLY ACROSS A CORE RESET
    // Each round writes two grids and applies each while a batch is open, so
    // the second apply waits behind the first. A core reset falls 2 to 18
    // cycles after the core takes the first, mostly before the ring has seen
    // the take. The source opens a batch whenever proj_ready is back, and the
    // probe sent after CTRL reads 0 must run on the second grid. The cut
    // batch holds the first grid and the probe the second.
    localparam int SECOND_APPLY_FILLERS = 3;    // batches offered while CTRL is polled

    bit apply_read_done = 1'b0;

    task automatic second_apply_round(input int round_number, input int rounds, input int b);
        int open_batch;
        int cut_batch;
        int probe_batch;
        int delay;
        int width;
        int index;
        int since_return;
        int fillers_sent;
        bit returned;

        open_batch  = b;
        cut_batch   = b + 1;
        probe_batch = b + 2 + SECOND_APPLY_FILLERS;
        delay = 2 + (16 * round_number) / (rounds > 1 ? rounds - 1 : 1);
        width = 2 + (4 * round_number) % 11;
        phase = $sformatf("second apply round %0d", round_number);

        // Both applies wait for the open batch
        offer(batch_first[open_batch]);
        proj_idle();
        write_grid(cut_batch);
        ring_write(ADDR_CTRL, 8'h01);
        write_grid(probe_batch);
        ring_write(ADDR_CTRL, 8'h01);
        ring_check(ADDR_CTRL, 8'h01, 8'hFF, "CTRL with two applies waiting for the open batch");
        ring_check(ADDR_STATUS, STATUS_APPLY, STATUS_APPLY, "STATUS.apply with two applies waiting for the open batch");
        // The batch ends one cycle later in each round, so that the take
        // steps across the ring_clk period
        repeat (round_number % $rtoi(ring_period_ns / period_ns)) @(negedge clk);
        for (int i = batch_first[open_batch] + 1; i <= batch_final[open_batch]; i++) begin
            offer(i);
        end

        // The cut batch is offered from the cycle proj_ready returns
        index        = batch_first[cut_batch];
        returned     = 1'b0;
        since_return = 0;
        @(negedge clk);
        drive_entry(index);
        forever begin
            @(posedge clk);
            if (returned) begin
                since_return++;
            end
            if (proj_ready) begin
                returned = 1'b1;
                index++;
            end
            if (returned && since_return == delay) begin
                break;
            end
            if (index >= batch_final[cut_batch]) begin
                fail($sformatf("batch %0d was sent before the core reset of round %0d", cut_batch, round_number));
                finish_run();
            end
            @(negedge clk);
            drive_entry(index);
        end
        #(0.3);
        rst_n = 1'b0;
        core_reset_checks($sformatf("%0d cycles after proj_ready returned", delay));
        skip_batch(open_batch);
        skip_batch(cut_batch);
        repeat (width) @(posedge clk);
        @(negedge clk);
        drive_entry(batch_first[cut_batch + 1]);
        rst_n = 1'b1;

        // Fillers until CTRL reads 0, then the probe
        apply_read_done = 1'b0;
        fork
            begin
                poll_apply();
                apply_read_done = 1'b1;
            end
        join_none
        fillers_sent = 0;
        while (fillers_sent < SECOND_APPLY_FILLERS && !apply_read_done) begin
            for (int i = batch_first[cut_batch + 1 + fillers_sent]; i <= batch_final[cut_batch + 1 + fillers_sent]; i++) begin
                offer(i);
            end
            fillers_sent++;
        end
        proj_idle();
        wait (apply_read_done);
        if (fillers_sent < SECOND_APPLY_FILLERS) begin
            wait_drained(cut_batch + fillers_sent);
            for (int f = fillers_sent; f < SECOND_APPLY_FILLERS; f++) begin
                skip_batch(cut_batch + 1 + f);
            end
        end
        $display("second apply round %0d: core reset %0d cycles after proj_ready returned, %0d cycles long, %0d fillers before CTRL read 0",
                 round_number, delay, width, fillers_sent);
        phase = $sformatf("probe of second apply round %0d", round_number);
        offer_batch(probe_batch);
        wait_drained(probe_batch);
    endtask

    task automatic run_second_apply_test();
        int rounds;

        rounds = (batch_count - 1) / (3 + SECOND_APPLY_FILLERS);
        if (rounds < 1 || (batch_count - 1) % (3 + SECOND_APPLY_FILLERS) != 0 || !cfg_mem[1][16]) begin
            fail($sformatf("the second apply case has %0d batches, not a probe and rounds of %0d", batch_count, 3 + SECOND_APPLY_FILLERS));
            finish_run();
        end
        run_batch_alone(1);
        for (int r = 0; r < rounds; r++) begin
            second_apply_round(r, rounds, 2 + (3 + SECOND_APPLY_FILLERS) * r);
        end
        finish_batches();
    endtask

    // DROP ACROSS A CORE RESET PULSE
    // A ring reset leaves no valid applied copy, so no reload clears DROP
    // after the pulse. The pulse falls while every slice drops pairs and
    // rises before the next clk edge. Each round sends all but the last
    // Gaussian of its batch.
    localparam int DROP_READ_DELAY = 200;    // ring cycles from the pulse to the DROP read

    task automatic ring_reset_edge();
        ring_lock();
        ring_quiet("a ring reset of one edge");
        @(negedge ring_clk);
        ring_rst_n    = 1'b0;
        ring_in_valid = 1'b0;
        @(negedge ring_clk);
        ring_rst_n     = 1'b1;
        shadow_tiles_x = TILES_X_RESET;
        shadow_tiles_y = TILES_Y_RESET;
        stale_expected = 1'b1;
        ring_unlock();
    endtask

    task automatic drop_pulse_round(input int round_number, input int rounds, input int b);
        real offset_ns;
        real width_ns;

        offset_ns = 0.02 + 0.28 * real'(round_number) / real'(rounds > 1 ? rounds - 1 : 1);
        width_ns  = period_ns - 0.1 - offset_ns;
        phase     = $sformatf("drop pulse round %0d", round_number);
        apply_grid(b);
        ring_reset_edge();
        ring_check(ADDR_STATUS, STATUS_STALE, STATUS_STALE, "STATUS.stale after a ring reset of one edge");

        for (int i = batch_first[b]; i < batch_final[b]; i++) begin
            offer(i);
        end
        #(offset_ns);
        rst_n = 1'b0;
        core_reset_checks($sformatf("%0.2f ns after a clk edge", offset_ns));
        #(width_ns - 0.01);
        rst_n = 1'b1;
        skip_batch(b);
        proj_idle();

        phase = $sformatf("DROP after the pulse of round %0d", round_number);
        repeat (DROP_READ_DELAY) @(negedge ring_clk);
        ring_check(ADDR_DROP, 8'h00, 8'hFF, $sformatf("DROP %0d ring cycles after a core reset pulse %0.2f ns after a clk edge",
                                                     DROP_READ_DELAY, offset_ns));
        ring_check(ADDR_STATUS, STATUS_STALE, STATUS_STALE | STATUS_CORE_RESET | STATUS_APPLY,
                   "STATUS after the core reset pulse with no valid applied copy");
    endtask

    task automatic run_drop_pulse_test();
        for (int b = 1; b <= batch_count; b++) begin
            if (!cfg_mem[b][16] || batch_final[b] - batch_first[b] < 2) begin
                fail($sformatf("batch %0d of the drop pulse case has no grid to apply or too few Gaussians", b));
                finish_run();
            end
        end
        for (int b = 1; b <= batch_count; b++) begin
            drop_pulse_round(b - 1, batch_count, b);
        end
        finish_batches();
    endtask

    // The reload run goes on with the second apply and drop pulse cases, and
    // each of those tests also runs alone. A case is loaded once every batch
    // of the one before has drained.
    task automatic next_case(input string name);
        case_name  = name;
        load_case();
        proj_batch = 1;
    endtask

    // MAIN SEQUENCE
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
            ring_period_ns = 10.0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases";
        end
        proj_random  = 32'h9E3779B9 ^ 32'(seed);
        ready_random = 32'h85EBCA6B ^ (32'(seed) << 8);
        ring_random  = 32'hC2B2AE35 ^ (32'(seed) << 16);
        for (int s = 0; s < 8; s++) begin
            ready_window[s] = 0;
            ready_choice[s] = 0;
            slow_window[s]  = 0;
            slow_high[s]    = 1'b0;
            te_streaming[s] = 1'b0;
        end
        restart_script();

        case (test_name)
            "workload": begin case_name = "workload"; end
            "random": begin
                case_name  = $sformatf("random_%0d", seed);
                ready_mode = READY_RANDOM;
                proj_gaps  = 1'b1;
            end
            "empty": begin
                case_name  = "empty";
                ready_mode = READY_RANDOM;
                proj_gaps  = 1'b1;
            end
            "depth": begin
                case_name  = "depth";
                ready_mode = READY_RANDOM;
            end
            "backlog": begin
                case_name  = "backlog";
                ready_mode = READY_RANDOM;
            end
            "overflow", "reset", "ring", "config", "handoff", "reload", "second_apply", "drop_pulse": begin
                case_name = test_name;
            end
            "pulse": begin case_name = "reset"; end
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
                finish_run();
            end
        endcase
        $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
        load_case();
        run_clocks();

        // Both resets from the start
        #(0.2);
        rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        monitor_on = 1'b1;
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        while (cycle < 40) begin
            @(negedge clk);
        end
        @(negedge clk);
        rst_n = 1'b1;

        // Each test runs in a fork branch, which is compiled as a function of
        // its own. Tasks are inlined at every call, and one body that held
        // every test took most of the bench's build time. The branch starts
        // at once, in the same evaluation as the release of rst_n, so the
        // test's first steps keep their order against the te_ready process.
        case (test_name)
            "reset": fork
                run_reset_test();
            join
            "ring": fork
                run_ring_test();
            join
            "backlog": fork
                run_backlog_test();
            join
            "handoff": fork
                run_handoff_test();
            join
            "reload": fork
                begin
                    run_reload_test();
                    next_case("second_apply");
                    run_second_apply_test();
                    next_case("drop_pulse");
                    run_drop_pulse_test();
                end
            join
            "second_apply": fork
                run_second_apply_test();
            join
            "drop_pulse": fork
                run_drop_pulse_test();
            join
            "pulse": fork
                run_pulse_test();
            join
            "config": fork
                begin
                    ring_register_checks();
                    ring_protocol_checks();
                    run_batches(1, 1'b1, 1'b1);
                end
            join
            default: fork
                run_batches(1, 1'b0, 1'b0);
            join
        endcase
        ring_quiet("the end of the run");
        finish_run();
    end

endmodule
