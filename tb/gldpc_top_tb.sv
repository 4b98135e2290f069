// Self-checking top-level testbench of gldpc_top

module gldpc_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int BEATS = 512;
    localparam int MAX_CODEWORDS = 32;
    localparam int MAGNITUDES = 4;
    localparam int CONFIGS = 4 * MAGNITUDES;
    localparam int BUS_OPS = 16;

    // The tile's default TEST_PATTERNS, which selects the vector set
    localparam int TEST_PATTERNS = 16;

    localparam logic [11:0] ADDR_ITERATIONS = 12'h000;
    localparam logic [11:0] ADDR_MAGNITUDE = 12'h004;
    localparam logic [11:0] ADDR_CORRECTED = 12'h008;

    // Latency table of the interface
    localparam int RESET_LATENCY_EDGES = 5;
    localparam int CROSS_RESET_CYCLES = 3;
    localparam int CONFIG_LATENCY_HCLK = 20;
    localparam int COUNT_LATENCY_HCLK = 20;
    localparam int START_LATENCY_CYCLES = 5;

    // in_ready cannot rise before the fourth clk edge after rst_n rises: two synchronizer edges, one
    // for the registered copy of the reset that the packer sees, and one for the in_ready register.
    localparam int RESET_RELEASE_EDGES = 4;

    // Bench waits and bounds, each above the interface figure that it covers
    localparam int FIRST_LATENCY_CYCLES = 1300;
    localparam int CROSSING_CYCLES = 100;
    localparam int SETTLE_CYCLES = 200;
    localparam int COUNT_HCLK_CYCLES = 400;
    localparam int STALL_CYCLES = 2000;
    localparam int BEAT_511_WAIT_CYCLES = 2;

    // Codewords that stream in and out during the long hclk reset
    localparam int STREAM_CODEWORDS = 5;

    // Steady-state codeword spacing at four iterations, and the throughput goal
    localparam int SCHEDULE_SPACING = 652;
    localparam int GOAL_SPACING = 672;

    localparam real HCLK_HALF_NS = 1.25;
    localparam real HCLK_OFFSET_NS = 0.373;
    localparam real HCLK_SKEW_NS = 0.3;

    // Clocks

    real clk_period_ns = 0.941;
    real clk_high_ns = 0.470;
    real clk_low_ns = 0.471;
    real clk_skew_ns = 0.19;
    logic clk = 1'b0;
    logic hclk = 1'b0;
    int clk_cycle = 0;
    int hclk_cycle = 0;
    int edges_since_release = 0;

    initial begin
        int period_ps;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 0.941;
        end

        // A run may slow clk below hclk, because the crossings must not depend on the clock ratio
        void'($value$plusargs("clk_ns=%f", clk_period_ns));

        period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
        if (period_ps < 100 || period_ps > 100000) begin
            $display("BENCH FAIL: +period_ns=%f is not a usable clk period", clk_period_ns);
            $finish;
        end
        clk_high_ns = (period_ps / 2) / 1000.0;
        clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
        clk_skew_ns = (period_ps / 5) / 1000.0;
        forever begin
            #(clk_low_ns);
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
        end
    end

    // hclk is asynchronous to clk and starts at an odd phase
    initial begin
        hclk = 1'b0;
        #(HCLK_OFFSET_NS);
        forever begin
            hclk = 1'b1;
            #(HCLK_HALF_NS);
            hclk = 1'b0;
            #(HCLK_HALF_NS);
        end
    end

    // Design under test

    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic in_valid = 1'b0;
    logic [127:0] in_data = '0;
    logic in_last = 1'b0;
    wire in_ready;
    wire out_valid;
    wire [31:0] out_data;
    wire out_last;
    logic out_ready = 1'b0;
    logic hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0] htrans = 2'b00;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'b010;
    logic [31:0] hwdata = '0;
    logic hready = 1'b1;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;
    wire [32:0] scan_out;

    gldpc_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_last   (in_last),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_last  (out_last),
        .out_ready (out_ready),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (33'd0),
        .scan_out  (scan_out)
    );

    // Cycle counts, and rising edges since rst_n was released

    always @(posedge clk) begin
        clk_cycle = clk_cycle + 1;
        edges_since_release = rst_n ? edges_since_release + 1 : 0;
    end

    always @(posedge hclk) hclk_cycle = hclk_cycle + 1;

    // Failure report

    bit failed = 1'b0;
    string test_name = "";

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL: %s: clk cycle %0d: %s", test_name, clk_cycle, reason);
        end
        $finish;
    endtask

    // Vectors
    //
    // Every memory is one bit wider than its file's words and is filled with that bit set beforehand,
    // so a missing or short file shows up as entries that still carry it.

    logic [128:0] channel_mem [0:MAX_CODEWORDS*BEATS-1];
    logic [32:0] expect_mem [0:CONFIGS*MAX_CODEWORDS*BEATS-1];
    logic [16:0] count_mem [0:CONFIGS*MAX_CODEWORDS-1];
    int codewords_loaded = 0;

    // Vector sets by MAGNITUDE register value, so that every bit of the register is 1 in some set
    function automatic int magnitude_value(input int slot);
        case (slot)
            0: return 4;
            1: return 2;
            2: return 7;
            default: return 3;
        endcase
    endfunction

    function automatic int config_index(input int iterations, input int magnitude);
        int slot;
        slot = 0;
        for (int i = 0; i < MAGNITUDES; i++) begin
            if (magnitude_value(i) == magnitude) begin
                slot = i;
            end
        end
        if (magnitude_value(slot) != magnitude) begin
            $display("BENCH FAIL: bench: no vector set for MAG=%0d", magnitude);
            $finish;
        end
        return (iterations - 1) + 4 * slot;
    endfunction

    function automatic int expected_count(input int vector, input int iterations, input int magnitude);
        return int'(count_mem[config_index(iterations, magnitude) * MAX_CODEWORDS + vector][15:0]);
    endfunction

    task automatic load_vectors;
        string name;
        int base;
        int magnitude;

        for (int i = 0; i < MAX_CODEWORDS*BEATS; i++) begin
            channel_mem[i] = {1'b1, 128'd0};
        end
        for (int i = 0; i < CONFIGS*MAX_CODEWORDS*BEATS; i++) begin
            expect_mem[i] = {1'b1, 32'd0};
        end
        for (int i = 0; i < CONFIGS*MAX_CODEWORDS; i++) begin
            count_mem[i] = {1'b1, 16'd0};
        end

        $readmemh("tests/cases/channel.hex", channel_mem);
        codewords_loaded = 0;
        while (codewords_loaded < MAX_CODEWORDS && !channel_mem[codewords_loaded*BEATS][128]) begin
            codewords_loaded++;
        end
        if (codewords_loaded == 0) begin
            fail("tests/cases/channel.hex is missing or empty");
        end
        for (int i = 0; i < codewords_loaded*BEATS; i++) begin
            if (channel_mem[i][128]) begin
                fail($sformatf("tests/cases/channel.hex ends inside codeword %0d", i / BEATS));
            end
        end

        for (int iterations = 1; iterations <= 4; iterations++) begin
            for (int slot = 0; slot < MAGNITUDES; slot++) begin
                magnitude = magnitude_value(slot);
                base = config_index(iterations, magnitude) * MAX_CODEWORDS;

                name = $sformatf("tests/cases/expect_tp%0d_n%0d_m%0d.hex", TEST_PATTERNS, iterations, magnitude);
                $readmemh(name, expect_mem, base * BEATS);
                for (int i = 0; i < codewords_loaded*BEATS; i++) begin
                    if (expect_mem[base*BEATS + i][32]) begin
                        fail($sformatf("%s is missing or has fewer than %0d lines", name, codewords_loaded*BEATS));
                    end
                end
                if (codewords_loaded < MAX_CODEWORDS && !expect_mem[(base + codewords_loaded)*BEATS][32]) begin
                    fail($sformatf("%s has more lines than channel.hex has beats", name));
                end

                name = $sformatf("tests/cases/corrected_tp%0d_n%0d_m%0d.hex", TEST_PATTERNS, iterations, magnitude);
                $readmemh(name, count_mem, base);
                for (int i = 0; i < codewords_loaded; i++) begin
                    if (count_mem[base + i][16]) begin
                        fail($sformatf("%s is missing or has fewer than %0d lines", name, codewords_loaded));
                    end
                end
                if (codewords_loaded < MAX_CODEWORDS && !count_mem[base + codewords_loaded][16]) begin
                    fail($sformatf("%s has more lines than channel.hex has codewords", name));
                end
            end
        end
    endtask

    // Input jobs
    //
    // A job is a run of beats taken from one channel vector, with in_last on one chosen beat (or none).
    // The test says which configuration a kept codeword must be decoded with.

    int job_vector[$];
    int job_beats[$];
    int job_last[$];
    int job_iterations[$];
    int job_magnitude[$];
    int job_gap[$];
    int job_serial[$];
    int jobs_pushed = 0;
    int jobs_finished = 0;
    int drive_beat = 0;
    int hold_job = -1;
    int hold_beat = -1;

    task automatic push_job(input int vector, input int beats, input int last_beat,
                            input int iterations, input int magnitude, input int gap_percent);
        if (vector >= codewords_loaded) begin
            fail($sformatf("run needs channel vector %0d, only %0d loaded", vector, codewords_loaded));
        end
        job_vector.push_back(vector);
        job_beats.push_back(beats);
        job_last.push_back(last_beat);
        job_iterations.push_back(iterations);
        job_magnitude.push_back(magnitude);
        job_gap.push_back(gap_percent);
        job_serial.push_back(jobs_pushed);
        jobs_pushed++;
    endtask

    task automatic send_codeword(input int vector, input int iterations, input int magnitude, input int gap_percent);
        push_job(vector, BEATS, BEATS - 1, iterations, magnitude, gap_percent);
    endtask

    // Packer model: which beats make a kept codeword

    int pack_count = 0;
    bit pack_discard = 1'b0;
    bit pack_consistent = 1'b0;
    int pack_serial = 0;
    int kept_total = 0;
    int kept_cycle[$];

    // Scoreboard of kept codewords, in arrival order

    int board_vector[$];
    int board_config[$];
    int board_iterations[$];
    int board_magnitude[$];
    int board_ordinal[$];

    // CORRECTED expectations by ordinal of the kept codeword, -1 once a codeword or its count is lost
    int count_expected[$];
    string count_source[$];
    real count_last_ns[$];
    int count_position = -1;
    int count_value = 0;
    int count_matched = 0;

    // in_ready rules
    bit bank_waiting = 1'b0;
    bit start_timed = 1'b0;
    int waiting_since = 0;
    int waiting_ordinal = 0;
    bit beat_511_taken = 1'b0;
    int beat_511_offered = -1;
    int beat_511_wait_longest = 0;
    int settle_cycle = 0;

    task automatic codeword_kept(input int vector, input int iterations, input int magnitude);
        board_vector.push_back(vector);
        board_config.push_back(config_index(iterations, magnitude));
        board_iterations.push_back(iterations);
        board_magnitude.push_back(magnitude);
        board_ordinal.push_back(kept_total);
        count_expected.push_back(expected_count(vector, iterations, magnitude));
        count_source.push_back($sformatf("codeword %0d, vector %0d, N=%0d, MAG=%0d", kept_total, vector, iterations, magnitude));
        count_last_ns.push_back(-1.0);
        kept_cycle.push_back(clk_cycle);

        // An engine with nothing left to decode and a settled configuration must start the codeword at once
        bank_waiting = 1'b1;
        waiting_since = clk_cycle;
        waiting_ordinal = kept_total;
        start_timed = (board_vector.size() == 1) && hresetn && (clk_cycle - settle_cycle > SETTLE_CYCLES);
        kept_total++;
    endtask

    task automatic packer_accept(input int serial, input int beat, input bit last);
        if (pack_discard) begin
            if (last) begin
                pack_discard = 1'b0;
                pack_count = 0;
            end
        end else begin
            if (pack_count == 0) begin
                pack_serial = serial;
                pack_consistent = 1'b1;
            end
            if (serial != pack_serial || beat != pack_count) begin
                pack_consistent = 1'b0;
            end
            if (last) begin
                if (pack_count == BEATS - 1) begin
                    if (!pack_consistent || job_vector.size() == 0) begin
                        fail("bench: a kept codeword is not beats 0 to 511 of one job");
                    end
                    codeword_kept(job_vector[0], job_iterations[0], job_magnitude[0]);
                end
                pack_count = 0;
            end else if (pack_count == BEATS - 1) begin
                pack_discard = 1'b1;
                pack_count = 0;
            end else begin
                pack_count++;
            end
        end
    endtask

    // Counts that have not crossed when a reset hits are lost
    task automatic counts_lost_at_reset;
        for (int i = count_position + 1; i < count_expected.size(); i++) begin
            if (count_last_ns[i] >= 0.0) begin
                count_expected[i] = -1;
            end
        end
    endtask

    // Stream control

    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW = 2;

    int ready_mode = READY_LOW;
    int ready_percent = 100;

    // A steady source holds a refused beat on the bus, and the other two drop in_valid as they like
    localparam int SOURCE_STEADY = 0;
    localparam int SOURCE_ALTERNATE = 1;
    localparam int SOURCE_FOLLOW = 2;

    int source_mode = SOURCE_STEADY;
    bit follow_paused = 1'b0;

    // clk-domain sampling, checks and next inputs
    //
    // Outputs are sampled at the falling edge and inputs are driven shortly after the rising edge.
    // We avoid sampling at the rising edge because simulators order the bench and gated-clock flops
    // differently there.

    logic next_in_valid = 1'b0;
    logic [127:0] next_in_data = '0;
    logic next_in_last = 1'b0;
    logic next_out_ready = 1'b0;

    int reset_samples = 0;
    bit reset_acted_clk = 1'b0;
    int watchdog_cycles = 100000;
    bit release_reported = 1'b0;

    int out_beat = 0;
    int codewords_out = 0;
    int out_last_cycle[$];
    int first_beat_cycle[$];
    bit codeword_open = 1'b0;
    bit held_valid = 1'b0;
    logic [31:0] held_data = '0;
    logic held_last = 1'b0;
    int idle_ready_cycles = 0;
    int beats_accepted = 0;
    int refused_cycles = 0;

    task automatic flush_clk_side;
        job_vector.delete();
        job_beats.delete();
        job_last.delete();
        job_iterations.delete();
        job_magnitude.delete();
        job_gap.delete();
        job_serial.delete();
        drive_beat = 0;
        pack_count = 0;
        pack_discard = 1'b0;
        for (int i = 0; i < board_ordinal.size(); i++) begin
            count_expected[board_ordinal[i]] = -1;
        end
        counts_lost_at_reset();
        board_vector.delete();
        board_config.delete();
        board_iterations.delete();
        board_magnitude.delete();
        board_ordinal.delete();
        out_beat = 0;
        codeword_open = 1'b0;
        held_valid = 1'b0;
        idle_ready_cycles = 0;
        bank_waiting = 1'b0;
        beat_511_offered = -1;
        follow_paused = 1'b0;
        release_reported = 1'b0;
    endtask

    task automatic check_output_beat;
        int line;
        logic [32:0] expected;

        line = board_config[0] * MAX_CODEWORDS * BEATS + board_vector[0] * BEATS + out_beat;
        expected = expect_mem[line];
        if (out_beat == 0) begin
            first_beat_cycle.push_back(clk_cycle);
        end
        if (out_data !== expected[31:0]) begin
            fail($sformatf("codeword %0d (vector %0d, N=%0d, MAG=%0d) beat %0d: out_data expected %08h got %08h",
                           board_ordinal[0], board_vector[0], board_iterations[0], board_magnitude[0],
                           out_beat, expected[31:0], out_data));
        end
        if (out_last !== (out_beat == BEATS - 1)) begin
            fail($sformatf("codeword %0d (vector %0d) beat %0d: out_last expected %0b got %0b",
                           board_ordinal[0], board_vector[0], out_beat, (out_beat == BEATS - 1), out_last));
        end
        out_beat++;
        if (out_beat == BEATS) begin
            out_beat = 0;
            codeword_open = 1'b0;
            codewords_out++;
            out_last_cycle.push_back(clk_cycle);
            count_last_ns[board_ordinal[0]] = $realtime;

            // A count sent while hresetn is low never reaches CORRECTED
            if (!hresetn) begin
                count_expected[board_ordinal[0]] = -1;
            end
            void'(board_vector.pop_front());
            void'(board_config.pop_front());
            void'(board_iterations.pop_front());
            void'(board_magnitude.pop_front());
            void'(board_ordinal.pop_front());
        end
    endtask

    // in_ready is low from the cycle after the in_last of a kept codeword until that codeword starts,
    // and high at every other time out of reset, except in the cycle after beat 511 of a dropped codeword.
    task automatic check_in_ready;
        if (edges_since_release < RESET_RELEASE_EDGES) begin
            if (in_ready !== 1'b0) begin
                fail($sformatf("in_ready high %0d rising edges after rst_n release, before the synchronizer and the packer's reset have released (%0d)",
                               edges_since_release, RESET_RELEASE_EDGES));
            end
        end else if (bank_waiting) begin
            if (clk_cycle == waiting_since + 1 && in_ready !== 1'b0) begin
                fail($sformatf("in_ready high in the cycle after in_last of codeword %0d", waiting_ordinal));
            end
            if (in_ready === 1'b1) begin
                bank_waiting = 1'b0;
            end else if (start_timed && clk_cycle - waiting_since > START_LATENCY_CYCLES) begin
                fail($sformatf("in_ready still low %0d cycles after in_last of codeword %0d on an idle, configured engine (bound %0d)",
                               clk_cycle - waiting_since, waiting_ordinal, START_LATENCY_CYCLES));
            end
        end else if (in_ready !== 1'b1 && !beat_511_taken) begin
            if (edges_since_release == RESET_LATENCY_EDGES) begin
                fail($sformatf("in_ready still low %0d rising edges after rst_n release (bound %0d)",
                               edges_since_release, RESET_LATENCY_EDGES));
            end else if (edges_since_release > RESET_LATENCY_EDGES && pack_count == BEATS - 1 && !pack_discard) begin
                fail($sformatf("in_ready low while beat 511 is due (in_valid %b)", in_valid));
            end else if (edges_since_release > RESET_LATENCY_EDGES) begin
                fail($sformatf("in_ready low with the loading bank free, %0d beats of the codeword taken", pack_count));
            end
        end
        if (in_ready === 1'b1 && !release_reported) begin
            release_reported = 1'b1;
            $display("in_ready first high %0d rising edges after rst_n release", edges_since_release);
        end
    endtask

    // Whether the source offers its next beat in the coming cycle. The follow source raises in_valid only
    // after a cycle in which it saw in_ready high, and holds beat 511 back for one cycle.
    function automatic bit source_offers;
        if (job_vector.size() == 0 || (job_serial[0] == hold_job && drive_beat == hold_beat)) begin
            return 1'b0;
        end
        case (source_mode)
            SOURCE_ALTERNATE: return !in_valid;
            SOURCE_FOLLOW: begin
                if (drive_beat == BEATS - 1 && !follow_paused) begin
                    follow_paused = 1'b1;
                    return 1'b0;
                end
                return in_ready === 1'b1;
            end
            default: return $urandom_range(99) >= job_gap[0];
        endcase
    endfunction

    always @(negedge clk) begin : clk_sample
        bit input_transfer;
        bit output_transfer;

        if (clk_cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run still going after %0d clk cycles", watchdog_cycles));
        end

        // Reset of clk
        if (!rst_n) begin
            reset_samples++;
            if (reset_samples == 1) begin
                flush_clk_side();
            end
            if (reset_samples >= 2) begin
                reset_acted_clk = 1'b1;
                if (in_ready !== 1'b0) begin
                    fail($sformatf("in_ready is %b while rst_n is asserted", in_ready));
                end
                if (out_valid !== 1'b0) begin
                    fail($sformatf("out_valid is %b while rst_n is asserted", out_valid));
                end
            end
        end else begin
            reset_samples = 0;
        end

        if (reset_acted_clk && (^{in_ready, out_valid, out_last}) === 1'bx) begin
            fail($sformatf("control output unknown: in_ready %b out_valid %b out_last %b", in_ready, out_valid, out_last));
        end

        input_transfer = rst_n && in_valid && in_ready;
        output_transfer = rst_n && out_valid && out_ready;
        if (rst_n && in_valid && !in_ready) begin
            refused_cycles++;
        end

        // Input stream
        if (rst_n && reset_acted_clk) begin
            check_in_ready();
        end
        beat_511_taken = input_transfer && !pack_discard && pack_count == BEATS - 1;

        // Wait of beat 511 from its first offer
        if (rst_n && in_valid && !pack_discard && pack_count == BEATS - 1) begin
            if (beat_511_offered < 0) begin
                beat_511_offered = clk_cycle;
            end
            if (input_transfer && clk_cycle - beat_511_offered > beat_511_wait_longest) begin
                beat_511_wait_longest = clk_cycle - beat_511_offered;
            end
        end
        if (beat_511_taken) begin
            beat_511_offered = -1;
        end
        if (input_transfer) begin
            beats_accepted++;
            if (drive_beat == BEATS - 1) begin
                follow_paused = 1'b0;
            end
            packer_accept(job_serial[0], drive_beat, in_last);
            drive_beat++;
            if (drive_beat == job_beats[0]) begin
                void'(job_vector.pop_front());
                void'(job_beats.pop_front());
                void'(job_last.pop_front());
                void'(job_iterations.pop_front());
                void'(job_magnitude.pop_front());
                void'(job_gap.pop_front());
                void'(job_serial.pop_front());
                drive_beat = 0;
                jobs_finished++;
            end
        end

        // Output stream
        if (rst_n && reset_acted_clk) begin
            if (held_valid && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last)) begin
                fail($sformatf("out_valid, out_data or out_last changed before the beat was taken: was %0b %08h %0b, now %0b %08h %0b",
                               1'b1, held_data, held_last, out_valid, out_data, out_last));
            end
            if (codeword_open && out_valid !== 1'b1) begin
                fail($sformatf("out_valid fell inside codeword %0d after beat %0d", board_ordinal[0], out_beat));
            end
            if (out_valid === 1'b0 && out_last !== 1'b0) begin
                fail("out_last high while out_valid is low");
            end
            if (out_valid === 1'b1 && board_vector.size() == 0) begin
                fail($sformatf("out_valid with no codeword outstanding: out_data %08h out_last %0b", out_data, out_last));
            end
            if (out_valid === 1'b1) begin
                codeword_open = 1'b1;
            end
            if (output_transfer) begin
                check_output_beat();
            end
            held_valid = (out_valid === 1'b1) && !out_ready;
            held_data = out_data;
            held_last = out_last;

            if (board_vector.size() != 0 && out_ready && !output_transfer) begin
                idle_ready_cycles++;
                if (idle_ready_cycles > STALL_CYCLES) begin
                    fail($sformatf("no output for %0d cycles with out_ready high and codeword %0d (vector %0d) outstanding",
                                   STALL_CYCLES, board_ordinal[0], board_vector[0]));
                end
            end else begin
                idle_ready_cycles = 0;
            end
        end else begin
            held_valid = 1'b0;
        end

        // Next beat
        if (source_mode == SOURCE_STEADY && in_valid && !input_transfer && job_vector.size() != 0) begin
            next_in_valid = 1'b1;
        end else if (source_offers()) begin
            next_in_valid = 1'b1;
            next_in_data = channel_mem[job_vector[0] * BEATS + (drive_beat % BEATS)][127:0];
            next_in_last = (drive_beat == job_last[0]);
        end else begin
            next_in_valid = 1'b0;
            next_in_data = {$urandom, $urandom, $urandom, $urandom};
            next_in_last = 1'($urandom_range(1));
        end

        case (ready_mode)
            READY_HIGH: next_out_ready = 1'b1;
            READY_RANDOM: next_out_ready = ($urandom_range(99) < ready_percent);
            default: next_out_ready = 1'b0;
        endcase
    end

    always @(posedge clk) begin : clk_drive
        #(clk_skew_ns);
        in_valid = next_in_valid;
        in_data = next_in_data;
        in_last = next_in_last;
        out_ready = next_out_ready;
    end

    // Cycles in a row with rst_n high and no codeword loading, decoding or leaving.
    // tb/gated_clock_tb.sv reads it to check that the gated clocks stay quiet.
    int idle_cycles = 0;

    always @(negedge clk) begin : idle_count
        if (rst_n && !in_valid && job_vector.size() == 0 && board_vector.size() == 0) begin
            idle_cycles = idle_cycles + 1;
        end else begin
            idle_cycles = 0;
        end
    end

    // Register model

    int model_iterations = 4;
    int model_magnitude = 4;

    task automatic model_reset;
        model_iterations = 4;
        model_magnitude = 4;
        count_value = 0;
        counts_lost_at_reset();
    endtask

    // Only haddr[11:2] is decoded
    function automatic logic [31:0] model_read(input logic [11:0] address);
        if (address[11:2] == ADDR_ITERATIONS[11:2]) begin
            return 32'(model_iterations);
        end
        if (address[11:2] == ADDR_MAGNITUDE[11:2]) begin
            return 32'(model_magnitude);
        end
        return 32'd0;
    endfunction

    task automatic model_write(input logic [11:0] address, input logic [31:0] data);
        if (address[11:2] == ADDR_ITERATIONS[11:2] && data >= 1 && data <= 4) begin
            model_iterations = int'(data);
        end
        if (address[11:2] == ADDR_MAGNITUDE[11:2]) begin
            model_magnitude = int'(data[2:0]);
        end
    endtask

    // AHB-Lite master
    //
    // One operation per cycle, with the address phase of each overlapping the data phase of the one before.
    // Kinds other than a plain transfer must have no effect. hresetn can be released with the first
    // address phase, or asserted in the cycle of a chosen one.

    localparam int BUS_TRANSFER = 0;
    localparam int BUS_NO_SELECT = 1;
    localparam int BUS_IDLE = 2;
    localparam int BUS_BUSY = 3;
    localparam int BUS_NOT_READY = 4;

    int bus_kind [0:BUS_OPS-1];
    bit bus_write [0:BUS_OPS-1];
    logic [11:0] bus_addr [0:BUS_OPS-1];
    logic [31:0] bus_wdata [0:BUS_OPS-1];
    logic [2:0] bus_size [0:BUS_OPS-1];
    logic [31:0] bus_rdata [0:BUS_OPS-1];
    real bus_rdata_ns [0:BUS_OPS-1];
    bit bus_taken [0:BUS_OPS-1];
    bit bus_busy = 1'b0;
    bit bus_release_reset = 1'b0;
    int bus_reset_slot = -1;
    int bus_count = 0;

    task automatic bus_acquire;
        while (bus_busy) begin
            @(posedge hclk);
        end
        bus_busy = 1'b1;
        bus_count = 0;
    endtask

    task automatic bus_release;
        bus_busy = 1'b0;
    endtask

    task automatic bus_add(input int kind, input bit write, input logic [11:0] address, input logic [31:0] data);
        bus_kind[bus_count] = kind;
        bus_write[bus_count] = write;
        bus_addr[bus_count] = address;
        bus_wdata[bus_count] = data;
        bus_size[bus_count] = 3'b010;
        bus_rdata[bus_count] = '0;
        bus_rdata_ns[bus_count] = 0.0;
        bus_count++;
    endtask

    task automatic bus_check_read(input int op);
        logic [31:0] expected;

        bus_rdata[op] = hrdata;
        bus_rdata_ns[op] = $realtime;
        expected = model_read(bus_addr[op]);
        if ((^hrdata) === 1'bx) begin
            fail($sformatf("hrdata unknown (%h) in the data phase of a read of 0x%03h", hrdata, bus_addr[op]));
        end
        if (bus_addr[op][11:2] != ADDR_CORRECTED[11:2] && hrdata !== expected) begin
            fail($sformatf("read of 0x%03h at hclk cycle %0d: hrdata expected %08h got %08h",
                           bus_addr[op], hclk_cycle, expected, hrdata));
        end
    endtask

    task automatic bus_run;
        for (int j = 0; j <= bus_count; j++) begin
            @(posedge hclk);
            #(HCLK_SKEW_NS);
            if (j == 0 && bus_release_reset) begin
                hresetn = 1'b1;
                bus_release_reset = 1'b0;
                settle_cycle = clk_cycle;
            end
            if (j == bus_reset_slot) begin
                hresetn = 1'b0;
            end
            if (j < bus_count) begin
                hsel = (bus_kind[j] != BUS_NO_SELECT);
                htrans = (bus_kind[j] == BUS_IDLE) ? 2'b00 : (bus_kind[j] == BUS_BUSY) ? 2'b01 : 2'b10;
                hready = (bus_kind[j] != BUS_NOT_READY);
                hwrite = bus_write[j];
                haddr = bus_addr[j];
                hsize = bus_size[j];
            end else begin
                hsel = 1'b0;
                htrans = 2'b00;
                hready = 1'b1;
                hwrite = 1'($urandom_range(1));
                haddr = 12'($urandom);
                hsize = 3'b010;
            end
            if (j > 0 && bus_write[j-1]) begin
                hwdata = bus_wdata[j-1];
            end else begin
                hwdata = $urandom;
            end

            @(negedge hclk);
            if (j < bus_count) begin
                bus_taken[j] = (bus_kind[j] == BUS_TRANSFER) && hresetn;
            end
            if (j > 0 && bus_taken[j-1]) begin
                if (hresetn) begin
                    if (bus_write[j-1]) begin
                        model_write(bus_addr[j-1], bus_wdata[j-1]);
                    end else begin
                        bus_check_read(j - 1);
                    end
                end else if (!bus_write[j-1]) begin
                    // A data phase that ends at the first edge with hresetn low still reads the old value
                    bus_check_read(j - 1);
                end
            end
            if (j == bus_reset_slot) begin
                model_reset();
            end
        end
        bus_reset_slot = -1;
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b1, address, data);
        bus_run();
        bus_release();
    endtask

    task automatic register_check(input logic [11:0] address);
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b0, address, 32'd0);
        bus_run();
        bus_release();
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data, output real sampled_ns);
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b0, address, 32'd0);
        bus_run();
        data = bus_rdata[0];
        sampled_ns = bus_rdata_ns[0];
        bus_release();
    endtask

    task automatic check_all_registers;
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_CORRECTED, 32'd0);
        bus_run();
        if (bus_rdata[2] !== 32'(count_value)) begin
            fail($sformatf("CORRECTED expected %0d got %0d", count_value, bus_rdata[2]));
        end
        bus_release();
    endtask

    // hclk-domain checks

    int hreset_samples = 0;
    bit reset_acted_hclk = 1'b0;
    bit read_address_phase = 1'b0;
    bit hresetn_before = 1'b0;

    always @(negedge hclk) begin : hclk_sample
        bit read_data_phase;

        if (!hresetn) begin
            hreset_samples++;
            if (hreset_samples >= 2) begin
                reset_acted_hclk = 1'b1;
            end
        end else begin
            hreset_samples = 0;
        end

        if (reset_acted_hclk) begin
            if (hreadyout !== 1'b1) begin
                fail($sformatf("hreadyout is %b at hclk cycle %0d", hreadyout, hclk_cycle));
            end
            if (hresp !== 1'b0) begin
                fail($sformatf("hresp is %b at hclk cycle %0d", hresp, hclk_cycle));
            end
        end

        read_data_phase = read_address_phase;
        if (reset_acted_hclk && hresetn && hresetn_before && !read_data_phase && hrdata !== 32'd0) begin
            fail($sformatf("hrdata is %08h outside a read data phase at hclk cycle %0d", hrdata, hclk_cycle));
        end
        read_address_phase = hresetn && hsel && htrans[1] && hready && !hwrite;
        hresetn_before = hresetn;
    end

    // CORRECTED watch
    //
    // Reads CORRECTED whenever the bus is free. A count may appear only after its codeword's out_last,
    // must appear within the count latency, and counts come in codeword order without a gap.

    bit count_watch = 1'b0;

    task automatic count_seen(input logic [31:0] value, input real sampled_ns);
        int next;
        string next_count;

        next = count_position + 1;
        while (next < count_expected.size() && count_expected[next] < 0) begin
            next++;
        end
        if (next < count_expected.size() && count_last_ns[next] >= 0.0 && value == 32'(count_expected[next])) begin
            count_position = next;
            count_value = int'(value);
            count_matched++;
        end else if (value == 32'(count_value)) begin
            if (next < count_expected.size() && count_last_ns[next] >= 0.0
                    && sampled_ns - count_last_ns[next] > (COUNT_LATENCY_HCLK + 1) * 2.0 * HCLK_HALF_NS) begin
                fail($sformatf("CORRECTED still %0d %0.1f ns after out_last of %0s, whose count %0d must arrive within %0d hclk cycles",
                               count_value, sampled_ns - count_last_ns[next], count_source[next], count_expected[next],
                               COUNT_LATENCY_HCLK));
            end
        end else begin
            next_count = "none due";
            if (next < count_expected.size()) begin
                next_count = $sformatf("%0d (%0s)%0s", count_expected[next], count_source[next],
                                       (count_last_ns[next] < 0.0) ? " before its out_last" : "");
            end
            fail($sformatf("CORRECTED read %0d, expected %0d (unchanged), next count %0s", value, count_value, next_count));
        end
    endtask

    initial begin : count_watcher
        logic [31:0] value;
        real sampled_ns;
        forever begin
            @(posedge hclk);
            if (count_watch && !bus_busy && hresetn) begin
                register_read(ADDR_CORRECTED, value, sampled_ns);
                if (count_watch && hresetn) begin
                    count_seen(value, sampled_ns);
                end
                repeat (2) @(posedge hclk);
            end
        end
    end

    task automatic count_pause;
        count_watch = 1'b0;
        while (bus_busy) begin
            @(posedge hclk);
        end
    endtask

    // Run steps

    task automatic clk_wait(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic hclk_wait(input int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    task automatic wait_jobs(input int count, input int bound, input string what);
        int start;
        start = clk_cycle;
        while (jobs_finished < count) begin
            if (clk_cycle - start > bound) begin
                fail($sformatf("%s: only %0d of %0d jobs sent after %0d cycles (in_ready %b)",
                               what, jobs_finished, count, bound, in_ready));
            end
            @(posedge clk);
        end
    endtask

    task automatic wait_outputs(input int count, input int bound, input string what);
        int start;
        start = clk_cycle;
        while (codewords_out < count) begin
            if (clk_cycle - start > bound) begin
                fail($sformatf("%s: only %0d of %0d codewords out after %0d cycles (beat %0d)",
                               what, codewords_out, count, bound, out_beat));
            end
            @(posedge clk);
        end
    endtask

    // Waits until every job has been sent and every kept codeword has left
    task automatic wait_all(input int bound, input string what);
        wait_jobs(jobs_pushed, bound, what);
        wait_outputs(kept_total, bound, what);
    endtask

    // Waits until the last kept codeword has started, seen as in_ready rising again
    task automatic wait_started(input int bound, input string what);
        int start;
        start = clk_cycle;
        while (bank_waiting) begin
            if (clk_cycle - start > bound) begin
                fail($sformatf("%s: codeword %0d not started after %0d cycles", what, waiting_ordinal, bound));
            end
            @(posedge clk);
        end
    endtask

    // Waits until CORRECTED has shown the count of every kept codeword that was not lost
    task automatic wait_counts(input string what);
        int start;
        int last;
        start = hclk_cycle;
        last = count_expected.size() - 1;
        while (last >= 0 && count_expected[last] < 0) begin
            last--;
        end
        while (count_position < last) begin
            if (hclk_cycle - start > COUNT_HCLK_CYCLES) begin
                fail($sformatf("%s: CORRECTED still %0d after %0d hclk cycles, expected %0d (%0s)",
                               what, count_value, COUNT_HCLK_CYCLES, count_expected[last], count_source[last]));
            end
            @(posedge hclk);
        end
    endtask

    // Writes both registers once the last codeword has started, then waits out the crossing
    task automatic configure(input int iterations, input int magnitude);
        wait_started(1000, "codeword before a configuration");
        register_write(ADDR_ITERATIONS, 32'(iterations));
        register_write(ADDR_MAGNITUDE, 32'(magnitude));
        register_check(ADDR_ITERATIONS);
        register_check(ADDR_MAGNITUDE);
        clk_wait(CROSSING_CYCLES);
    endtask

    // ITERATIONS and then MAGNITUDE, the given number of hclk cycles apart, with nothing written after them
    task automatic spaced_writes(input int iterations, input int magnitude, input int spacing);
        wait_started(1000, "codeword before a configuration");
        register_write(ADDR_ITERATIONS, 32'(iterations));
        hclk_wait(spacing);
        register_write(ADDR_MAGNITUDE, 32'(magnitude));
        clk_wait(CROSSING_CYCLES);
    endtask

    task automatic assert_hreset;
        @(posedge hclk);
        #(HCLK_SKEW_NS);
        hresetn = 1'b0;
        model_reset();
    endtask

    task automatic release_hreset;
        @(posedge hclk);
        #(HCLK_SKEW_NS);
        hresetn = 1'b1;
        settle_cycle = clk_cycle;
    endtask

    // Released mid-cycle, so that the synchronizer's first edge never races the release in zero-delay simulation
    task automatic release_reset;
        @(posedge clk);
        #(clk_period_ns * 0.55);
        rst_n = 1'b1;
        settle_cycle = clk_cycle;
    endtask

    task automatic finish_run;
        wait_counts("end of run");
        clk_wait(200);
        if (job_vector.size() != 0 || board_vector.size() != 0) begin
            fail($sformatf("run ended with %0d jobs and %0d codewords outstanding", job_vector.size(), board_vector.size()));
        end
        count_pause();
        check_all_registers();
        $display("%0d codewords kept and checked, %0d beats in, %0d cycles with a beat refused, %0d counts read in CORRECTED",
                 codewords_out, beats_accepted, refused_cycles, count_matched);
        $display("%0d clk cycles of %0.3f ns in %0.1f ns", clk_cycle, clk_high_ns + clk_low_ns, $realtime);
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    function automatic int vector_at(input int index);
        return index % codewords_loaded;
    endfunction

    // A run that checks which configuration a codeword used needs a vector that decodes differently under
    // the configurations in question. Vectors 4 and 8 of the set differ under all eight with MAG 2 and 4.
    task automatic require_distinct(input int vector, input int iterations, input int magnitude,
                                    input int other_iterations, input int other_magnitude);
        int line;
        int other_line;
        bit differs;

        line = config_index(iterations, magnitude) * MAX_CODEWORDS * BEATS + vector * BEATS;
        other_line = config_index(other_iterations, other_magnitude) * MAX_CODEWORDS * BEATS + vector * BEATS;
        differs = 1'b0;
        for (int i = 0; i < BEATS; i++) begin
            if (expect_mem[line + i] != expect_mem[other_line + i]) begin
                differs = 1'b1;
            end
        end
        if (!differs) begin
            fail($sformatf("vector set: vector %0d decodes the same at N=%0d MAG=%0d and N=%0d MAG=%0d, so the run cannot tell them apart",
                           vector, iterations, magnitude, other_iterations, other_magnitude));
        end
    endtask


    // Runs

    task automatic run_workload;
        int count;
        int spacing;
        int largest;

        count = codewords_loaded;
        if (count < 5) begin
            fail($sformatf("workload needs 5 codewords, %0d loaded", count));
        end
        watchdog_cycles = clk_cycle + count * 800 + 4000;
        ready_mode = READY_HIGH;
        for (int i = 0; i < count; i++) begin
            send_codeword(vector_at(i), 4, 4, 0);
        end
        release_reset();
        count_watch = 1'b1;
        wait_outputs(count, count * 800 + 2000, "workload");

        if (out_last_cycle[0] - kept_cycle[0] > FIRST_LATENCY_CYCLES) begin
            fail($sformatf("first codeword took %0d cycles from its last beat in to out_last, bound %0d",
                           out_last_cycle[0] - kept_cycle[0], FIRST_LATENCY_CYCLES));
        end
        $display("codeword 0: last beat in at cycle %0d, first beat out at %0d, out_last at %0d, latency %0d",
                 kept_cycle[0], first_beat_cycle[0], out_last_cycle[0], out_last_cycle[0] - kept_cycle[0]);
        largest = 0;
        for (int i = 1; i < count; i++) begin
            spacing = out_last_cycle[i] - out_last_cycle[i-1];
            $display("codeword %0d: first beat out at %0d, out_last at %0d, spacing %0d",
                     i, first_beat_cycle[i], out_last_cycle[i], spacing);
            if (i >= 2 && spacing > largest) begin
                largest = spacing;
            end
        end
        $display("FIGURE cycles_per_codeword %0d", largest);
        for (int i = 2; i < count; i++) begin
            spacing = out_last_cycle[i] - out_last_cycle[i-1];
            if (spacing != SCHEDULE_SPACING) begin
                fail($sformatf("codeword %0d: out_last spacing %0d, the schedule gives %0d (goal %0d)",
                               i, spacing, SCHEDULE_SPACING, GOAL_SPACING));
            end
        end
        finish_run();
    endtask

    task automatic run_iterations;
        require_distinct(vector_at(4), 1, 4, 4, 4);
        require_distinct(vector_at(14), 2, 4, 1, 4);
        require_distinct(vector_at(8), 3, 4, 2, 4);
        watchdog_cycles = clk_cycle + 12000;
        ready_mode = READY_HIGH;
        release_reset();
        count_watch = 1'b1;
        configure(1, 4);
        send_codeword(vector_at(4), 1, 4, 0);
        send_codeword(vector_at(8), 1, 4, 0);
        send_codeword(vector_at(12), 1, 4, 0);
        wait_jobs(jobs_pushed, 3000, "N=1 codewords");
        configure(2, 4);
        send_codeword(vector_at(14), 2, 4, 0);
        send_codeword(vector_at(4), 2, 4, 0);
        wait_jobs(jobs_pushed, 2000, "N=2 codewords");
        configure(3, 4);
        send_codeword(vector_at(8), 3, 4, 0);
        wait_all(3000, "iterations");
        finish_run();
    endtask

    task automatic run_backpressure;
        int accepted_before;
        int refused_before;

        watchdog_cycles = clk_cycle + 14000;
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        release_reset();
        count_watch = 1'b1;
        send_codeword(vector_at(1), 4, 4, 40);
        send_codeword(vector_at(3), 4, 4, 40);
        send_codeword(vector_at(5), 4, 4, 40);
        wait_outputs(1, 4000, "first codeword under back-pressure");

        // Output stalled long enough for both channel banks to fill
        ready_mode = READY_LOW;
        send_codeword(vector_at(7), 4, 4, 0);
        send_codeword(vector_at(10), 4, 4, 0);
        accepted_before = beats_accepted;
        refused_before = refused_cycles;
        clk_wait(2000);
        if (refused_cycles == refused_before) begin
            fail("in_ready never fell during 2000 cycles with out_ready low");
        end
        if (beats_accepted - accepted_before > 3 * BEATS) begin
            fail($sformatf("%0d beats taken while the output was stalled, at most %0d fit",
                           beats_accepted - accepted_before, 3 * BEATS));
        end

        ready_mode = READY_RANDOM;
        ready_percent = 70;
        wait_all(6000, "backpressure");
        finish_run();
    endtask

    // Odd magnitudes on codewords that do not converge, where a changed extrinsic reaches the decisions
    task automatic run_magnitude;
        require_distinct(vector_at(16), 4, 7, 4, 4);
        require_distinct(vector_at(22), 2, 3, 2, 2);
        watchdog_cycles = clk_cycle + 16000;
        ready_mode = READY_HIGH;
        release_reset();
        count_watch = 1'b1;
        configure(4, 7);
        for (int i = 16; i < 22; i++) begin
            send_codeword(vector_at(i), 4, 7, 0);
        end
        wait_jobs(jobs_pushed, 5000, "MAG=7 codewords");
        configure(2, 3);
        for (int i = 22; i < 27; i++) begin
            send_codeword(vector_at(i), 2, 3, 0);
        end
        wait_jobs(jobs_pushed, 4000, "MAG=3 codewords");
        configure(1, 7);
        for (int i = 27; i < 32; i++) begin
            send_codeword(vector_at(i), 1, 7, 0);
        end
        wait_jobs(jobs_pushed, 4000, "MAG=7 codewords at N=1");
        configure(3, 3);
        send_codeword(vector_at(4), 3, 3, 0);
        send_codeword(vector_at(8), 3, 3, 0);
        wait_all(5000, "magnitude");
        finish_run();
    endtask

    task automatic run_in_last;
        watchdog_cycles = clk_cycle + 12000;
        ready_mode = READY_HIGH;
        release_reset();
        count_watch = 1'b1;
        configure(1, 4);

        send_codeword(vector_at(3), 1, 4, 0);
        push_job(vector_at(2), 200, 199, 1, 4, 0);
        send_codeword(vector_at(5), 1, 4, 10);
        push_job(vector_at(4), 1, 0, 1, 4, 0);
        send_codeword(vector_at(7), 1, 4, 0);
        push_job(vector_at(6), BEATS, -1, 1, 4, 0);
        push_job(vector_at(11), 40, 39, 1, 4, 0);
        send_codeword(vector_at(10), 1, 4, 0);
        push_job(vector_at(13), BEATS, -1, 1, 4, 0);
        push_job(vector_at(0), BEATS, BEATS - 1, 1, 4, 0);
        send_codeword(vector_at(15), 1, 4, 0);
        wait_jobs(jobs_pushed, 6000, "in_last");
        if (kept_total != 5) begin
            fail($sformatf("bench: %0d codewords kept, 5 intended", kept_total));
        end
        wait_outputs(kept_total, 3000, "in_last");
        finish_run();
    endtask

    task automatic run_reset_clk;
        logic [31:0] count_before;
        logic [31:0] count_after;
        real sampled_ns;
        int lost;

        require_distinct(vector_at(8), 2, 4, 3, 2);
        require_distinct(vector_at(8), 2, 4, 2, 2);
        require_distinct(vector_at(8), 2, 4, 4, 4);
        watchdog_cycles = clk_cycle + 12000;
        ready_mode = READY_HIGH;
        release_reset();
        count_watch = 1'b1;
        configure(3, 2);
        send_codeword(vector_at(4), 3, 2, 0);
        wait_outputs(1, 2000, "codeword before the reset");
        wait_counts("codeword before the reset");

        // Output held mid-codeword while the next codeword loads
        send_codeword(vector_at(12), 3, 2, 0);
        send_codeword(vector_at(14), 3, 2, 50);
        while (!(codewords_out == 1 && out_beat >= 5)) begin
            if (clk_cycle > watchdog_cycles) begin
                fail("second codeword never reached beat 5");
            end
            @(posedge clk);
        end
        ready_mode = READY_LOW;
        clk_wait(300);
        if (jobs_finished != 2 || job_vector.size() != 1 || drive_beat == 0) begin
            fail($sformatf("bench: reset not placed mid-codeword (jobs finished %0d, beat %0d)", jobs_finished, drive_beat));
        end
        count_pause();
        register_read(ADDR_CORRECTED, count_before, sampled_ns);
        count_seen(count_before, sampled_ns);

        // rst_n alone, asserted between edges, with a register check while it is low
        @(posedge clk);
        #(clk_period_ns * 0.3);
        rst_n = 1'b0;
        clk_wait(2);
        lost = kept_total - codewords_out;
        send_codeword(vector_at(8), 2, 4, 0);
        check_all_registers();
        register_write(ADDR_ITERATIONS, 32'd2);
        clk_wait(10);
        ready_mode = READY_HIGH;
        release_reset();

        // First cycles after the release: a beat is on offer, and the registers are written and read
        register_write(ADDR_MAGNITUDE, 32'd4);
        check_all_registers();
        register_read(ADDR_CORRECTED, count_after, sampled_ns);
        if (count_after !== count_before) begin
            fail($sformatf("CORRECTED changed across rst_n: %0d before, %0d after", count_before, count_after));
        end
        count_watch = 1'b1;
        $display("codewords lost to the rst_n pulse: %0d", lost);

        wait_outputs(2, 3000, "codeword after the reset");
        send_codeword(vector_at(4), 2, 4, 0);
        wait_outputs(3, 3000, "second codeword after the reset");
        finish_run();
    endtask

    task automatic run_reset_hclk;
        int start;

        require_distinct(vector_at(8), 2, 2, 4, 4);
        require_distinct(vector_at(4), 4, 4, 2, 2);
        require_distinct(vector_at(8), 1, 4, 4, 4);
        require_distinct(vector_at(8), 1, 4, 1, 2);
        require_distinct(vector_at(8), 1, 4, 3, 2);
        watchdog_cycles = clk_cycle + 12000;
        ready_mode = READY_HIGH;
        release_reset();
        count_watch = 1'b1;
        configure(2, 2);
        send_codeword(vector_at(14), 2, 2, 0);
        wait_outputs(1, 2000, "codeword before the reset");
        wait_counts("codeword before the reset");

        // hresetn alone while one codeword decodes and the next waits before its last beat
        send_codeword(vector_at(8), 2, 2, 0);
        hold_job = jobs_pushed;
        hold_beat = BEATS - 1;
        send_codeword(vector_at(4), 4, 4, 0);
        wait_jobs(2, 1000, "codeword decoding during the reset");
        wait_started(100, "codeword decoding during the reset");
        start = clk_cycle;
        while (job_serial.size() == 0 || job_serial[0] != hold_job || drive_beat != BEATS - 1 || in_valid) begin
            if (clk_cycle - start > 1000) begin
                fail("bench: next codeword never reached its last beat");
            end
            @(posedge clk);
        end
        count_pause();

        // A write whose data phase ends at the first edge with hresetn low loses to the reset,
        // and transfers while it is low have no effect.
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b1, ADDR_MAGNITUDE, 32'd6);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd1);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd3);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_reset_slot = 2;
        bus_run();
        bus_release();

        // The held codeword ends more than the cross-reset latency after the reset began, so it takes the reset values
        clk_wait(CROSS_RESET_CYCLES + 1);
        hold_beat = -1;
        hclk_wait(3);
        release_hreset();
        check_all_registers();
        count_watch = 1'b1;
        wait_outputs(3, 3000, "codewords across the reset");
        wait_counts("codewords across the reset");

        // A read whose data phase ends at the first edge with hresetn low returns the value before it,
        // and a write in the first cycle after hresetn rises takes effect.
        configure(3, 2);
        count_pause();
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_reset_slot = 1;
        bus_run();
        bus_release();
        hclk_wait(2);
        bus_acquire();
        bus_release_reset = 1'b1;
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd1);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_run();
        bus_release();
        check_all_registers();
        count_watch = 1'b1;
        clk_wait(CROSSING_CYCLES);
        send_codeword(vector_at(8), 1, 4, 0);
        wait_outputs(4, 2000, "codeword after the second reset");
        finish_run();
    endtask

    // hresetn held low across several codeword starts while codewords stream in back to back
    task automatic run_reset_hclk_stream;
        int reset_cycle;
        int reset_hclk_cycle;
        int spacing;

        require_distinct(vector_at(17), 2, 7, 4, 4);
        require_distinct(vector_at(17), 2, 7, 2, 4);
        require_distinct(vector_at(17), 2, 7, 4, 7);
        for (int i = 18; i < 24; i++) begin
            require_distinct(vector_at(i), 4, 4, 2, 7);
            require_distinct(vector_at(i), 4, 4, 2, 4);
            require_distinct(vector_at(i), 4, 4, 4, 7);
        end
        require_distinct(vector_at(24), 3, 2, 4, 4);
        watchdog_cycles = clk_cycle + 14000;
        ready_mode = READY_HIGH;
        release_reset();
        count_watch = 1'b1;
        configure(2, 7);
        send_codeword(vector_at(17), 2, 7, 0);
        wait_jobs(jobs_pushed, 1000, "codeword before the reset");
        wait_started(100, "codeword before the reset");

        // hresetn falls while that codeword decodes, and the next codewords follow from the next clk cycle on
        count_pause();
        assert_hreset();
        reset_cycle = clk_cycle;
        reset_hclk_cycle = hclk_cycle;
        for (int i = 18; i < 18 + STREAM_CODEWORDS; i++) begin
            send_codeword(vector_at(i), 4, 4, 0);
        end
        wait_outputs(1 + STREAM_CODEWORDS, STREAM_CODEWORDS * 700 + 2500, "codewords sent while hresetn is low");

        // Spacing from the third codeword on, with both streams at full rate
        for (int i = 3; i <= STREAM_CODEWORDS; i++) begin
            spacing = out_last_cycle[i] - out_last_cycle[i-1];
            if (spacing != SCHEDULE_SPACING) begin
                fail($sformatf("codeword %0d, decoded while hresetn is low: out_last spacing %0d, the schedule gives %0d",
                               i, spacing, SCHEDULE_SPACING));
            end
        end
        $display("%0d codewords out while hresetn was low for %0d clk cycles (%0d hclk cycles), out_last spacing %0d",
                 STREAM_CODEWORDS + 1, clk_cycle - reset_cycle, hclk_cycle - reset_hclk_cycle,
                 out_last_cycle[STREAM_CODEWORDS] - out_last_cycle[STREAM_CODEWORDS-1]);

        // Registers at their reset values, with the counts sent during the reset lost
        release_hreset();
        check_all_registers();
        count_watch = 1'b1;
        send_codeword(vector_at(23), 4, 4, 0);
        wait_jobs(jobs_pushed, 1000, "codeword after the reset");
        configure(3, 2);
        send_codeword(vector_at(24), 3, 2, 0);
        wait_all(3000, "codewords after the reset");
        finish_run();
    endtask

    // Sources that drop in_valid, while the packer must still take beat 511 when it is offered
    task automatic check_beat_511_wait(input string what);
        if (beat_511_wait_longest > BEAT_511_WAIT_CYCLES) begin
            fail($sformatf("%s: beat 511 taken %0d cycles after it was first offered (bound %0d)",
                           what, beat_511_wait_longest, BEAT_511_WAIT_CYCLES));
        end
        $display("%s: beat 511 taken at most %0d cycles after it was first offered", what, beat_511_wait_longest);
        beat_511_wait_longest = 0;
    endtask

    task automatic run_in_valid_gaps;
        watchdog_cycles = clk_cycle + 12000;
        ready_mode = READY_HIGH;
        release_reset();
        count_watch = 1'b1;

        // in_valid high in every other cycle, whatever in_ready does
        source_mode = SOURCE_ALTERNATE;
        for (int i = 1; i <= 3; i++) begin
            send_codeword(vector_at(i), 4, 4, 0);
        end
        wait_all(5000, "source alternating in_valid");
        check_beat_511_wait("source alternating in_valid");

        // in_valid only after a cycle with in_ready high, and beat 511 one cycle late
        source_mode = SOURCE_FOLLOW;
        for (int i = 5; i <= 7; i++) begin
            send_codeword(vector_at(i), 4, 4, 0);
        end
        wait_all(4000, "source following in_ready");
        check_beat_511_wait("source following in_ready");
        finish_run();
    endtask

    task automatic run_registers;
        int start;

        require_distinct(vector_at(12), 2, 2, 4, 4);
        require_distinct(vector_at(12), 2, 2, 1, 2);
        require_distinct(vector_at(4), 2, 2, 1, 4);
        require_distinct(vector_at(8), 1, 4, 2, 2);
        require_distinct(vector_at(8), 3, 2, 3, 4);
        require_distinct(vector_at(8), 1, 4, 1, 2);
        require_distinct(vector_at(4), 4, 2, 1, 4);
        require_distinct(vector_at(4), 4, 2, 4, 4);
        watchdog_cycles = clk_cycle + 16000;
        ready_mode = READY_HIGH;
        release_reset();

        // Reset values and unmapped addresses
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_CORRECTED, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, 12'h00C, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, 12'h010, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, 12'h400, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, 12'h804, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, 12'hFFC, 32'd0);
        bus_run();
        if (bus_rdata[2] !== 32'd0) begin
            fail($sformatf("CORRECTED after reset expected 0 got %0d", bus_rdata[2]));
        end
        bus_release();

        // Read after write, write after read, and writes outside the legal range
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd2);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd5);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd7);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'h0000_0103);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'h8000_0001);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'hFFFF_FFFC);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_MAGNITUDE, 32'hFFFF_FFFB);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_MAGNITUDE, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd3);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_run();
        bus_release();

        // Writes that must change nothing: read-only and unmapped addresses, and cycles that are no transfer
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b1, ADDR_CORRECTED, 32'h0000_1234);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_CORRECTED, 32'd0);
        bus_add(BUS_TRANSFER, 1'b1, 12'h400, 32'd1);
        bus_add(BUS_TRANSFER, 1'b1, 12'h404, 32'd5);
        bus_add(BUS_TRANSFER, 1'b1, 12'h00C, 32'd2);
        bus_add(BUS_NO_SELECT, 1'b1, ADDR_ITERATIONS, 32'd1);
        bus_add(BUS_IDLE, 1'b1, ADDR_ITERATIONS, 32'd1);
        bus_add(BUS_BUSY, 1'b1, ADDR_ITERATIONS, 32'd1);
        bus_add(BUS_NOT_READY, 1'b1, ADDR_ITERATIONS, 32'd1);
        bus_add(BUS_NOT_READY, 1'b1, ADDR_MAGNITUDE, 32'd7);
        bus_add(BUS_NO_SELECT, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, 12'h00C, 32'd0);
        bus_run();
        if (bus_rdata[1] !== 32'd0) begin
            fail($sformatf("CORRECTED expected 0 after a write to it, got %0d", bus_rdata[1]));
        end
        bus_release();

        // hsize is not decoded
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b1, ADDR_MAGNITUDE, 32'h0000_0006);
        bus_size[0] = 3'b000;
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_size[1] = 3'b001;
        bus_run();
        bus_release();

        // Back-to-back writes: the engine must take the last values
        bus_acquire();
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd1);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd4);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_MAGNITUDE, 32'd5);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd1);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_MAGNITUDE, 32'd2);
        bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS, 32'd2);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
        bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
        bus_run();
        bus_release();
        count_watch = 1'b1;
        clk_wait(CROSSING_CYCLES);

        // A change while codewords wait applies from the next codeword start, not from loading.
        // The output is held, so the third codeword is loaded before the write and starts after it.
        ready_mode = READY_LOW;
        send_codeword(vector_at(12), 2, 2, 0);
        send_codeword(vector_at(4), 2, 2, 0);
        send_codeword(vector_at(8), 1, 4, 0);
        wait_jobs(3, 4000, "codewords behind the held output");
        clk_wait(400);
        if (codewords_out != 0 || out_beat > 16 || !bank_waiting) begin
            fail("bench: output was not held");
        end
        register_write(ADDR_ITERATIONS, 32'd1);
        register_write(ADDR_MAGNITUDE, 32'd4);
        clk_wait(CROSSING_CYCLES);
        ready_mode = READY_HIGH;
        wait_outputs(3, 4000, "configuration change");

        // A write that lands while the crossing is busy with the one before goes out in the next transfer
        spaced_writes(3, 2, 2);
        send_codeword(vector_at(8), 3, 2, 0);
        wait_all(3000, "writes two hclk cycles apart");
        spaced_writes(1, 4, 5);
        send_codeword(vector_at(8), 1, 4, 0);
        wait_all(3000, "writes five hclk cycles apart");

        // A codeword whose in_last comes more than the configuration latency after a write uses it
        hold_job = jobs_pushed;
        hold_beat = BEATS - 1;
        send_codeword(vector_at(4), 4, 2, 0);
        start = clk_cycle;
        while (job_serial.size() == 0 || job_serial[0] != hold_job || drive_beat != BEATS - 1 || in_valid) begin
            if (clk_cycle - start > 1000) begin
                fail("bench: codeword never reached its last beat");
            end
            @(posedge clk);
        end
        register_write(ADDR_ITERATIONS, 32'd4);
        register_write(ADDR_MAGNITUDE, 32'd2);
        hclk_wait(CONFIG_LATENCY_HCLK + 2);
        hold_beat = -1;
        wait_all(3000, "codeword right after the configuration latency");
        wait_counts("writes apart");

        // Every address one bit away from a register, with CORRECTED now nonzero.
        // Bits 1 and 0 are not decoded, so those neighbours are the register itself.
        count_pause();
        for (int b = 0; b < 12; b++) begin
            bus_acquire();
            bus_add(BUS_TRANSFER, 1'b1, ADDR_ITERATIONS ^ 12'(1 << b), 32'(model_iterations % 4 + 1));
            bus_add(BUS_TRANSFER, 1'b1, ADDR_MAGNITUDE ^ 12'(1 << b), 32'((model_magnitude + 3) % 8));
            bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS ^ 12'(1 << b), 32'd0);
            bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE ^ 12'(1 << b), 32'd0);
            bus_add(BUS_TRANSFER, 1'b0, ADDR_CORRECTED ^ 12'(1 << b), 32'd0);
            bus_add(BUS_TRANSFER, 1'b0, ADDR_ITERATIONS, 32'd0);
            bus_add(BUS_TRANSFER, 1'b0, ADDR_MAGNITUDE, 32'd0);
            bus_add(BUS_TRANSFER, 1'b0, ADDR_CORRECTED, 32'd0);
            bus_run();
            if (b < 2 && bus_rdata[4] !== 32'(count_value)) begin
                fail($sformatf("read of 0x%03h expected CORRECTED (%0d), got %0d",
                               ADDR_CORRECTED ^ 12'(1 << b), count_value, bus_rdata[4]));
            end
            if (bus_rdata[7] !== 32'(count_value)) begin
                fail($sformatf("CORRECTED expected %0d got %0d after writes near 0x%03h", count_value, bus_rdata[7],
                               ADDR_CORRECTED ^ 12'(1 << b)));
            end
            bus_release();
        end
        count_watch = 1'b1;
        finish_run();
    endtask

    // Sequence

    initial begin : main
        rst_n = 1'b0;
        hresetn = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no run selected (+test=NAME)");
        end
        load_vectors();
        hclk_wait(4);
        release_hreset();
        clk_wait(8);

        if (test_name == "workload") begin
            run_workload();
        end else if (test_name == "iterations") begin
            run_iterations();
        end else if (test_name == "backpressure") begin
            run_backpressure();
        end else if (test_name == "in_last") begin
            run_in_last();
        end else if (test_name == "magnitude") begin
            run_magnitude();
        end else if (test_name == "reset_clk") begin
            run_reset_clk();
        end else if (test_name == "reset_hclk") begin
            run_reset_hclk();
        end else if (test_name == "reset_hclk_stream") begin
            run_reset_hclk_stream();
        end else if (test_name == "in_valid_gaps") begin
            run_in_valid_gaps();
        end else if (test_name == "registers") begin
            run_registers();
        end else begin
            fail($sformatf("unknown run +test=%s", test_name));
        end
    end

endmodule
