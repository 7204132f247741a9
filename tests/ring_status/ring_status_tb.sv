// ------------------------------------------------------------------
// ring_status_tb.sv  short core resets swept across status captures
// ------------------------------------------------------------------

`timescale 1ns/1ps

module ring_status_tb #(
    parameter real STEP       = 5.0,
    parameter int  NUM_PHASES = 16
);

    localparam real CORE_LOW       = 3.922;
    localparam real CORE_HIGH      = 3.921;
    localparam real CORE_PERIOD    = CORE_LOW + CORE_HIGH;
    localparam real RING_PERIOD    = 50.0;
    localparam real START_RESET    = 4 * RING_PERIOD;
    localparam real REFERENCE_FROM = 1800.0;
    localparam real SWEEP_BEFORE   = 100.0;
    localparam real SWEEP_SPAN     = 600.0;
    localparam real STEP_OFFSET    = 0.25;
    localparam real SETTLE_BOUND   = 1000.0;
    localparam real PACE_WINDOW    = 1800.0;
    localparam int  PACE_CAPTURES  = 6;
    localparam real LOAD_SETTLE    = 0.01;
    localparam real CAPTURE_SETUP  = 1.0;
    localparam real CAPTURE_HOLD   = 0.5;
    localparam real TOLERANCE      = 0.001;
    localparam real LONG_RESET     = 200.0;

    // Reset lengths in clk cycles, 0 for the long reset
    localparam int  NUM_LENGTHS                = 6;
    localparam int  RESET_CYCLES [NUM_LENGTHS] = '{1, 2, 3, 5, 8, 0};

    // Each point runs well under 8 us
    localparam real TIME_LIMIT = NUM_PHASES * (NUM_LENGTHS * (SWEEP_SPAN / STEP + 2) + 1) * 8000.0;

    // ==================================================================
    // Clocks, restarted at every sweep point
    // ==================================================================

    // The half periods differ by 1 ps, so that clk keeps 7.843 ns exactly
    // at the 1 ps resolution and its edges can be computed. core_phase
    // delays clk against ring_clk, in NUM_PHASES steps over one clk period.
    logic    clk        = 1'b0;
    logic    ring_clk   = 1'b0;
    event    restart;
    realtime origin     = 0.0;
    realtime core_phase = 0.0;

    always begin
        clk = 1'b0;
        fork
            begin
                #(core_phase);
                forever begin
                    #(CORE_LOW) clk = 1'b1;
                    #(CORE_HIGH) clk = 1'b0;
                end
            end
            @(restart);
        join_any
        disable fork;
    end

    always begin
        ring_clk = 1'b0;
        fork
            forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
            @(restart);
        join_any
        disable fork;
    end

    function automatic realtime core_edge(input int number);
        return core_phase + CORE_LOW + number * CORE_PERIOD;
    endfunction

    // ==================================================================
    // Status inputs
    // ==================================================================

    // Every input steps each cycle and carries its index in its top bits,
    // so that an index with another index's value is seen at once.
    logic [31:0] cycle = '0;

    always @(posedge clk)
        cycle <= cycle + 32'd1;

    function automatic logic [31:0] input_value(input logic [2:0] index, input logic [31:0] count);
        if (index == 3'd5)
            return {16'h0000, count[15:0]};
        return {5'b10100, index, count[23:0]};
    endfunction

    // ==================================================================
    // Unit with the core reset synchronizer of the top level
    // ==================================================================

    logic        rst_n      = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        core_rst_n;
    logic        ring_core_rst_n;
    logic        status_write;
    logic [2:0]  status_index;
    logic [31:0] status_value;

    rxb_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    rxb_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (1'b0),
        .rst_out_n (ring_core_rst_n)
    );

    rxb_ring_status dut (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_core_rst_n),
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .sts_sync_status     (input_value(3'd0, cycle)),
        .sts_frames_received (input_value(3'd1, cycle)),
        .sts_frames_dropped  (input_value(3'd2, cycle)),
        .sts_frames_decoded  (input_value(3'd3, cycle)),
        .sts_code_phase      (input_value(3'd4, cycle)),
        .sts_frame_cycles    (cycle[15:0]),
        .status_write        (status_write),
        .status_index        (status_index),
        .status_value        (status_value)
    );

    wire [34:0] held_word   = {dut.hold_index, dut.hold_value};
    wire [34:0] status_word = {status_index, status_value};

    // ==================================================================
    // Loads of the holding register
    // ==================================================================

    logic        watching = 1'b0;
    logic [34:0] loaded [$];
    realtime     load_times [$];
    int          mixed_loads;
    realtime     first_mixed_load;

    // The word is read 10 ps after the edge, once every bit has taken its
    // new value, and the value is checked against the inputs of the edge.
    always @(posedge clk) begin : load_monitor
        logic [34:0] previous;
        logic [31:0] count;
        realtime     at;

        previous = held_word;
        count    = cycle;
        at       = $realtime - origin;
        #(LOAD_SETTLE);
        if (watching && held_word !== previous) begin
            loaded.push_back(held_word);
            load_times.push_back(at);
            if (held_word[31:0] !== input_value(held_word[34:32], count)) begin
                if (mixed_loads == 0)
                    first_mixed_load = at;
                mixed_loads++;
            end
        end
    end

    function automatic int load_number(input logic [34:0] word);
        foreach (loaded[w])
            if (loaded[w] === word)
                return w;
        return -1;
    endfunction

    // ==================================================================
    // Reload while the ring can capture, or before its acknowledge fell
    // ==================================================================

    int          reloads;
    realtime     first_reload;
    int          early_loads;
    realtime     first_early_load;
    realtime     last_change;

    always @(held_word) begin
        if (watching && $realtime != last_change) begin
            last_change = $realtime;
            if (dut.request_sync === 1'b1 && dut.acknowledge === 1'b0) begin
                if (reloads == 0)
                    first_reload = $realtime - origin;
                reloads++;
            end else if (dut.acknowledge !== 1'b0) begin
                if (early_loads == 0)
                    first_early_load = $realtime - origin;
                early_loads++;
            end
        end
    end

    // ==================================================================
    // Ring captures
    // ==================================================================

    // A bit that changes within the window around the capturing edge is
    // taken as unknown. A zero-delay simulation cannot tear the word
    // itself, so the window stands in for the flops' setup and hold and
    // for the skew between the 35 bits.
    realtime     word_changed_at = -1.0e9;
    logic [34:0] word_before;
    logic [34:0] word_last;

    always @(status_word) begin
        if ($realtime != word_changed_at) begin
            word_before     = word_last;
            word_changed_at = $realtime;
        end
        word_last = status_word;
    end

    realtime     capture_times [$];
    logic [34:0] capture_words [$];
    int          mixed_captures;
    realtime     first_mixed_capture;
    realtime     first_mixed_change;
    logic [34:0] first_mixed_word;

    always @(posedge ring_clk) begin : capture_monitor
        logic [34:0] word;
        logic [34:0] unstable;
        realtime     edge_time;
        realtime     change;

        if (watching && status_write === 1'b1) begin
            edge_time = $realtime;
            word      = status_word;
            unstable  = '0;
            change    = 0.0;
            if (edge_time - word_changed_at < CAPTURE_SETUP) begin
                unstable = word ^ word_before;
                change   = word_changed_at - edge_time;
            end
            #(CAPTURE_HOLD);
            if (status_word !== word) begin
                unstable = unstable | (word ^ status_word);
                change   = word_changed_at - edge_time;
            end
            for (int b = 0; b < 35; b++)
                if (unstable[b] !== 1'b0)
                    word[b] = 1'bx;
            capture_times.push_back(edge_time - origin);
            capture_words.push_back(word);
            if (load_number(word) < 0) begin
                if (mixed_captures == 0) begin
                    first_mixed_capture = edge_time - origin;
                    first_mixed_change  = change;
                    first_mixed_word    = word;
                end
                mixed_captures++;
            end
        end
    end

    realtime core_release = -1.0;

    always @(posedge core_rst_n)
        core_release = $realtime - origin;

    // ==================================================================
    // One sweep point
    // ==================================================================

    realtime pace;
    realtime reference_load;
    realtime reference_capture;

    typedef struct {
        bit      reload;
        bit      early;
        bit      off_pace;
        bit      mixed;
        string   detail;
    } verdict_t;

    function automatic bit any_fault(input verdict_t verdict);
        return verdict.reload || verdict.early || verdict.off_pace || verdict.mixed;
    endfunction

    // A negative reset_at runs the point without a core reset.
    task automatic run_point(input realtime reset_at, input realtime reset_length,
                             output verdict_t verdict);
        realtime release_at;
        realtime window_start;
        realtime window_end;
        realtime previous;
        int      in_window;
        int      short_intervals;
        int      long_intervals;
        int      out_of_order;
        int      unsteady;
        int      load;
        int      previous_load;
        realtime odd_interval;

        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        watching   = 1'b0;
        -> restart;
        origin = $realtime;
        cycle  = '0;
        loaded.delete();
        load_times.delete();
        capture_times.delete();
        capture_words.delete();
        mixed_loads     = 0;
        reloads         = 0;
        early_loads     = 0;
        last_change     = -1.0;
        mixed_captures  = 0;
        word_changed_at = -1.0e9;
        core_release    = -1.0;

        // Both domains out of reset, steady handshakes
        #(START_RESET);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        watching   = 1'b1;

        // Core reset at the synchronizer's input
        if (reset_at >= 0) begin
            if ($realtime - origin > reset_at)
                $fatal(1, "FAIL: core reset at %0.3f ns falls before the start-up ends", reset_at);
            #(reset_at - ($realtime - origin));
            rst_n = 1'b0;
            #(reset_length);
            rst_n = 1'b1;
            release_at = $realtime - origin;
        end else begin
            release_at = REFERENCE_FROM;
        end

        window_start = release_at + SETTLE_BOUND;
        window_end   = window_start + PACE_WINDOW;
        #(window_end + RING_PERIOD - ($realtime - origin));
        watching = 1'b0;

        // Let a capture or load begun before the end finish its window
        #(CAPTURE_HOLD + LOAD_SETTLE);

        // Pace before the reset, as measured without one
        unsteady = 0;
        for (int c = 2; c < capture_times.size(); c++)
            if (capture_times[c] < reset_at
                && (capture_times[c] - capture_times[c - 1] < pace - TOLERANCE
                    || capture_times[c] - capture_times[c - 1] > pace + TOLERANCE))
                unsteady++;

        // Pace from the settling bound on, each capture taking the load
        // after the one before
        in_window       = 0;
        short_intervals = 0;
        long_intervals  = 0;
        out_of_order    = 0;
        previous        = -1.0;
        previous_load   = -1;
        odd_interval    = 0.0;
        foreach (capture_times[c]) begin
            if (capture_times[c] >= window_start && capture_times[c] <= window_end) begin
                in_window++;
                if (previous >= 0 && capture_times[c] - previous < pace - TOLERANCE) begin
                    short_intervals++;
                    odd_interval = capture_times[c] - previous;
                end else if (previous >= 0 && capture_times[c] - previous > pace + TOLERANCE) begin
                    long_intervals++;
                    odd_interval = capture_times[c] - previous;
                end
                load = load_number(capture_words[c]);
                if (previous >= 0 && (load < 0 || load != previous_load + 1))
                    out_of_order++;
                previous      = capture_times[c];
                previous_load = load;
            end
        end

        verdict.reload   = reloads != 0;
        verdict.early    = early_loads != 0;
        verdict.off_pace = short_intervals != 0 || long_intervals != 0 || out_of_order != 0
                           || in_window < PACE_CAPTURES || unsteady != 0;
        verdict.mixed    = mixed_captures != 0 || mixed_loads != 0;
        verdict.detail   = "";
        if (verdict.reload)
            verdict.detail = {verdict.detail, $sformatf(", %0d reloads while capturable, first %0.3f ns after the reset",
                                                        reloads, first_reload - reset_at)};
        if (verdict.early)
            verdict.detail = {verdict.detail, $sformatf(", %0d loads while the acknowledge is high, first %0.3f ns after the reset",
                                                        early_loads, first_early_load - reset_at)};
        if (verdict.off_pace)
            verdict.detail = {verdict.detail, $sformatf(", %0d captures in the pace window, %0d intervals short and %0d long (%0.1f ns), %0d not of the next load, %0d intervals off before the reset",
                                                        in_window, short_intervals, long_intervals, odd_interval, out_of_order,
                                                        unsteady)};
        if (mixed_captures != 0)
            verdict.detail = {verdict.detail, $sformatf(", %0d captured words never loaded, first %h at %0.3f ns after the reset, changed %0.3f ns from the edge",
                                                        mixed_captures, first_mixed_word, first_mixed_capture - reset_at,
                                                        first_mixed_change)};
        if (mixed_loads != 0)
            verdict.detail = {verdict.detail, $sformatf(", %0d loads whose value is not that of their index, first at %0.3f ns",
                                                        mixed_loads, first_mixed_load)};
    endtask

    // ==================================================================
    // Reference, sweep and first-cycle accesses
    // ==================================================================

    function automatic string length_name(input int number);
        if (RESET_CYCLES[number] == 0)
            return $sformatf("reset of %0.0f ns", LONG_RESET);
        return $sformatf("reset of %0d cycles", RESET_CYCLES[number]);
    endfunction

    function automatic realtime length_time(input int number);
        if (RESET_CYCLES[number] == 0)
            return LONG_RESET;
        return RESET_CYCLES[number] * CORE_PERIOD;
    endfunction

    // Reference without a core reset: pace, a load after REFERENCE_FROM
    // and its capture
    task automatic measure_reference();
        verdict_t verdict;
        int       steady;

        // The pace is not known yet, so the point's own pace verdict is
        // left aside and the intervals are compared below.
        pace = 1.0e9;
        run_point(-1.0, 0.0, verdict);
        if (capture_times.size() < 6)
            $fatal(1, "FAIL: clk phase %0.3f ns, only %0d captures without a core reset",
                   core_phase, capture_times.size());
        pace   = capture_times[2] - capture_times[1];
        steady = 0;
        for (int c = 2; c < capture_times.size(); c++)
            if (capture_times[c] - capture_times[c - 1] > pace - TOLERANCE
                && capture_times[c] - capture_times[c - 1] < pace + TOLERANCE)
                steady++;
        if (steady != capture_times.size() - 2 || verdict.reload || verdict.early || verdict.mixed)
            $fatal(1, "FAIL: clk phase %0.3f ns, no steady handshake without a core reset, %0d of %0d intervals at %0.1f ns%s",
                   core_phase, steady, capture_times.size() - 2, pace, verdict.detail);
        reference_load = -1.0;
        foreach (load_times[l])
            if (reference_load < 0 && load_times[l] >= REFERENCE_FROM)
                reference_load = load_times[l];
        reference_capture = -1.0;
        foreach (capture_times[c])
            if (reference_capture < 0 && capture_times[c] > reference_load)
                reference_capture = capture_times[c];
        if (reference_load < 0 || reference_capture < 0)
            $fatal(1, "FAIL: clk phase %0.3f ns, no transfer after %0.0f ns without a core reset",
                   core_phase, REFERENCE_FROM);
        $display("clk phase %0.3f ns without a core reset: %0d captures, one every %0.1f ns; load at %0.3f ns, captured at %0.3f ns",
                 core_phase, capture_times.size(), pace, reference_load, reference_capture);
    endtask

    // The core leaves reset in the last clk cycle before the pending
    // capture, so the ring captures in the core's first cycle.
    task automatic first_cycle_access(input int length, output bit failed);
        verdict_t verdict;
        int       number;
        int       found;
        realtime  release_edge;
        realtime  rise;
        realtime  fall;

        number = int'($floor((reference_capture - core_phase - CORE_LOW) / CORE_PERIOD));
        if (core_edge(number) > reference_capture - TOLERANCE)
            number--;
        release_edge = core_edge(number);
        rise         = core_edge(number - 2) + 1.0;
        fall         = rise - length_time(length);
        run_point(fall, length_time(length), verdict);
        found = -1;
        foreach (capture_times[c])
            if (capture_times[c] > reference_capture - TOLERANCE && capture_times[c] < reference_capture + TOLERANCE)
                found = c;
        if (core_release < release_edge - TOLERANCE || core_release > release_edge + TOLERANCE) begin
            verdict.mixed  = 1'b1;
            verdict.detail = {verdict.detail, $sformatf(", the core left reset at %0.3f ns, not at %0.3f ns",
                                                        core_release, release_edge)};
        end
        if (found < 0) begin
            verdict.mixed  = 1'b1;
            verdict.detail = {verdict.detail, $sformatf(", no capture at %0.3f ns", reference_capture)};
        end
        failed = any_fault(verdict);
        if (failed)
            $display("FAIL: %s ending in the cycle before a capture, clk phase %0.3f ns%s",
                     length_name(length), core_phase, verdict.detail);
        else
            $display("PASS: %s ending in the cycle before a capture, clk phase %0.3f ns, core out of reset %0.3f ns before the edge, index %0d value %h whole",
                     length_name(length), core_phase, reference_capture - core_release,
                     capture_words[found][34:32], capture_words[found][31:0]);
    endtask

    initial begin
        verdict_t verdict;
        bit       failed;
        int       points          [NUM_LENGTHS];
        int       failures        [NUM_LENGTHS];
        int       reload_points   [NUM_LENGTHS];
        int       early_points    [NUM_LENGTHS];
        int       pace_points     [NUM_LENGTHS];
        int       mixed_points    [NUM_LENGTHS];
        int       phase_failures  [NUM_LENGTHS][NUM_PHASES];
        int       access_failures;
        int       total_points;
        int       total_failures;
        string    by_phase;

        total_points    = 0;
        access_failures = 0;
        for (int length = 0; length < NUM_LENGTHS; length++) begin
            points[length]        = 0;
            failures[length]      = 0;
            reload_points[length] = 0;
            early_points[length]  = 0;
            pace_points[length]   = 0;
            mixed_points[length]  = 0;
        end

        for (int phase = 0; phase < NUM_PHASES; phase++) begin
            core_phase = $floor(phase * CORE_PERIOD * 1000.0 / NUM_PHASES) / 1000.0;
            measure_reference();
            total_points++;

            // Sweep
            for (int length = 0; length < NUM_LENGTHS; length++) begin
                phase_failures[length][phase] = 0;
                for (realtime offset = -SWEEP_BEFORE + STEP_OFFSET;
                     offset <= SWEEP_SPAN - SWEEP_BEFORE + STEP_OFFSET + TOLERANCE;
                     offset += STEP) begin
                    run_point(reference_load + offset, length_time(length), verdict);
                    points[length]++;
                    reload_points[length] += int'(verdict.reload);
                    early_points[length]  += int'(verdict.early);
                    pace_points[length]   += int'(verdict.off_pace);
                    mixed_points[length]  += int'(verdict.mixed);
                    if (any_fault(verdict)) begin
                        failures[length]++;
                        phase_failures[length][phase]++;
                        $display("  %s, clk phase %0.3f ns, at %8.3f ns from the load%s",
                                 length_name(length), core_phase, offset, verdict.detail);
                    end
                end
            end

            // First-cycle accesses
            for (int length = 0; length < NUM_LENGTHS; length++) begin
                if (RESET_CYCLES[length] != 0) begin
                    first_cycle_access(length, failed);
                    total_points++;
                    access_failures += int'(failed);
                end
            end
        end

        total_failures = access_failures;
        for (int length = 0; length < NUM_LENGTHS; length++) begin
            total_points   += points[length];
            total_failures += failures[length];
            by_phase = $sformatf("%0d", phase_failures[length][0]);
            for (int phase = 1; phase < NUM_PHASES; phase++)
                by_phase = {by_phase, $sformatf(" %0d", phase_failures[length][phase])};
            if (failures[length] == 0)
                $display("PASS: %s, %0d points (%0d clk phases, %0.2f to %0.2f ns about a load), pace %0.1f ns from %0.0f ns after the reset, every captured word whole",
                         length_name(length), points[length], NUM_PHASES, -SWEEP_BEFORE + STEP_OFFSET,
                         SWEEP_SPAN - SWEEP_BEFORE + STEP_OFFSET, pace, SETTLE_BOUND);
            else
                $display("FAIL: %s: %0d of %0d points, %0d reload while the ring can capture, %0d load before the acknowledge fell, %0d off the pace of %0.1f ns, %0d with a mixed word (by clk phase %s)",
                         length_name(length), failures[length], points[length], reload_points[length],
                         early_points[length], pace_points[length], pace, mixed_points[length], by_phase);
        end

        if (total_failures != 0)
            $error("FAIL: ring status sweep, %0d of %0d points failed, %0d of them first-cycle accesses",
                   total_failures, total_points, access_failures);
        else
            $display("PASS: ring status sweep, %0d points", total_points);
        $finish;
    end

    initial begin
        #(TIME_LIMIT);
        $fatal(1, "FAIL: ring status sweep still running at %0.0f ns", TIME_LIMIT);
    end

endmodule
