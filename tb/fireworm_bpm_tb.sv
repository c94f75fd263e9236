// ============================================================================
// fireworm_bpm_tb.sv     top-level self-checking testbench
// ============================================================================

module fireworm_bpm_tb;

    import bpm_model_pkg::*;

    // ========================================================================
    // Ports
    // ========================================================================

    // Both clocks start low, so that no falling edge comes at time zero
    // whatever value a simulator gives variables first.
    logic        adc_clk = 1'b0;
    logic        adc_rst_n;
    logic [15:0] adc_ch0_data;
    logic [15:0] adc_ch1_data;
    logic [15:0] adc_ch2_data;
    logic [15:0] adc_ch3_data;
    logic        rev_marker;
    logic [3:0]  sw_ctrl;
    logic        tbt_valid;
    logic [1:0]  tbt_tag;
    logic [31:0] tbt_data;
    logic        fa_valid;
    logic [1:0]  fa_tag;
    logic [31:0] fa_data;
    logic        apb_pclk = 1'b0;
    logic        apb_presetn;
    logic [15:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        scan_en;
    logic        test_mode;
    logic [20:0] scan_in;
    logic [20:0] scan_out;

    fireworm_bpm dut (
        .adc_clk      (adc_clk),
        .adc_rst_n    (adc_rst_n),
        .adc_ch0_data (adc_ch0_data),
        .adc_ch1_data (adc_ch1_data),
        .adc_ch2_data (adc_ch2_data),
        .adc_ch3_data (adc_ch3_data),
        .rev_marker   (rev_marker),
        .sw_ctrl      (sw_ctrl),
        .tbt_valid    (tbt_valid),
        .tbt_tag      (tbt_tag),
        .tbt_data     (tbt_data),
        .fa_valid     (fa_valid),
        .fa_tag       (fa_tag),
        .fa_data      (fa_data),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    localparam int    WRITE_SPAN     = 60;
    localparam int    ERROR_LIMIT    = 10;
    localparam int    LATENCY_LIMIT  = 294;
    localparam real   APB_HALF_NS    = 10.0;
    localparam real   APB_PERIOD_NS  = 2.0 * APB_HALF_NS;
    localparam real   TWO_PI         = 6.283185307179586;

    bpm_model model;
    string    test_name;
    longint   cycle;
    longint   watchdog_cycles;
    int       error_count;
    logic [31:0] random_state;

    // figures
    longint   latency_worst;
    longint   switch_worst;
    longint   first_x_cycle;
    longint   last_x_cycle;
    longint   position_words;
    longint   fa_groups;
    longint   apb_checked;
    bit       verbose;

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void fail(string message);
        error_count++;
        if (error_count <= ERROR_LIMIT)
            $display("BENCH FAIL: cycle %0d: %s", cycle, message);
        if (error_count == ERROR_LIMIT)
            finish_run();
    endfunction

    function automatic void require(bit condition, string message);
        if (!condition)
            fail({"requirement not met: ", message});
    endfunction

    function automatic void finish_run();
        if (position_words > 1)
            $display("FIGURE cycles_per_position %0d",
                     (last_x_cycle - first_x_cycle + (position_words - 1) / 2) / (position_words - 1));
        if (switch_worst >= 0)
            $display("FIGURE marker_to_switch_cycles %0d", switch_worst);
        if (latency_worst >= 0)
            $display("FIGURE position_latency_cycles %0d", latency_worst);
        $display("summary: test %s, %0d cycles, %0d position words, %0d fast-acquisition words, %0d APB reads checked (%0d of memory words not yet written)",
                 test_name, cycle, position_words, fa_groups, apb_checked, model.reads_unknown);
        $display("summary: %0d good turns, %0d restarts, %0d dwells into history, %0d dwells dropped, %0d gain snapshots, %0d gain updates",
                 model.good_turns, model.restart_turns, model.dwells_written, model.dwells_dropped,
                 model.gain_snapshots, model.gain_updates);
`ifdef SRAM_ENABLE_CHECK
        sram_enable_state::stretch_ends(sram_enable_state::mode);
`endif
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endfunction

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % 32'(high - low + 1));
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    real adc_half_ns;

    initial begin
        real period_ns;
        period_ns = 8.5;
        void'($value$plusargs("period_ns=%f", period_ns));
        adc_half_ns = period_ns / 2.0;
        adc_clk = 1'b0;
        forever #(adc_half_ns) adc_clk = !adc_clk;
    end

    // APB clock starts off the ADC grid so that edges never coincide
    initial begin
        apb_pclk = 1'b0;
        #3.3;
        forever #(APB_HALF_NS) apb_pclk = !apb_pclk;
    end

    // ========================================================================
    // Beam and switch-matrix stimulus
    // ========================================================================

    real    beam_intensity;
    real    beam_x;
    real    beam_y;
    real    orbit_amplitude;
    real    orbit_tune;
    real    channel_gain[4];
    real    channel_phase[4];
    int     harmonic;
    int     noise_amplitude;
    real    carrier[4][TURN_SAMPLES];
    logic [3:0] sw_seen[5];
    int     clipped;
    logic [31:0] scale_word;
    real    path_gain[4][4];

    function automatic void set_carrier();
        for (int k = 0; k < 4; k++)
            for (int n = 0; n < TURN_SAMPLES; n++)
                carrier[k][n] = channel_gain[k] * $cos(TWO_PI * harmonic * n / TURN_SAMPLES + channel_phase[k]);
    endfunction

    function automatic void restore_paths();
        for (int k = 0; k < 4; k++)
            for (int e = 0; e < 4; e++)
                path_gain[k][e] = 1.0;
    endfunction

    function automatic logic [31:0] tuning_word(int h);
        return 32'(longint'(real'(h) * 4294967296.0 / TURN_SAMPLES));
    endfunction

    // One above a multiple of 2^22, so that with NCO_PHASE a little below a
    // table step the early samples of a turn sit just under an index
    // boundary, where a phase error of a few units changes the table entry.
    function automatic logic [31:0] stepped_tuning_word(int h);
        return {10'((1024 * h + TURN_SAMPLES / 2) / TURN_SAMPLES), 22'd1};
    endfunction

    function automatic int switch_position(logic [3:0] onehot);
        case (onehot)
            4'b0010: return 1;
            4'b0100: return 2;
            4'b1000: return 3;
            default: return 0;
        endcase
    endfunction

    // Electrode signs in X = (A + D) - (B + C) and Y = (A + B) - (C + D)
    function automatic void make_samples(output logic signed [15:0] sample[4]);
        real x;
        real y;
        real amplitude;
        real value;
        int  analog_position;
        int  electrode;
        int  noise;
        int  index;
        bit  silent;
        real sign_x[4];
        real sign_y[4];
        sign_x = '{1.0, -1.0, -1.0, 1.0};
        sign_y = '{1.0, 1.0, -1.0, -1.0};
        x = beam_x + orbit_amplitude * $sin(TWO_PI * orbit_tune * real'(cycle) / TURN_SAMPLES);
        y = beam_y + 0.7 * orbit_amplitude * $cos(TWO_PI * orbit_tune * real'(cycle) / TURN_SAMPLES);
        analog_position = switch_position(sw_seen[4]);
        index = int'(cycle % TURN_SAMPLES);
        for (int k = 0; k < 4; k++) begin
            electrode = (k + analog_position) % 4;
            amplitude = beam_intensity * (1.0 + sign_x[electrode] * x + sign_y[electrode] * y);
            amplitude *= path_gain[k][electrode];
            silent = path_gain[k][electrode] == 0.0;
            noise = 0;
            if (noise_amplitude > 0 && !silent)
                noise = int'(next_random() % 32'(2 * noise_amplitude + 1)) - noise_amplitude;
            value = amplitude * carrier[k][index] + real'(noise);
            if (value > 32767.0 || value < -32768.0) begin
                clipped++;
                value = (value > 0) ? 32767.0 : -32768.0;
            end
            sample[k] = 16'(int'(value));
        end
    endfunction

    // ========================================================================
    // Revolution marker
    // ========================================================================

    bit     markers_on;
    longint next_marker;
    longint last_marker;
    int     markers_to_drop;

    function automatic bit marker_now();
        if (!markers_on || cycle != next_marker)
            return 1'b0;
        next_marker += TURN_SAMPLES;
        if (markers_to_drop > 0) begin
            markers_to_drop--;
            return 1'b0;
        end
        last_marker = cycle;
        return 1'b1;
    endfunction

    // ========================================================================
    // Per-cycle process
    // ========================================================================

    bit     adc_reset_request;
    bit     adc_reset_glitch;
    bit     adc_in_reset;

    // The model as it stood before its last reset, for a transfer that
    // completes with the result from before an adc_rst_n pulse
    bpm_model model_before_reset;
    realtime  model_saved_time;

    int      tbt_index;
    logic [1:0]  tbt_last_tag;
    logic [31:0] tbt_last_data;
    stream_group_t tbt_group;
    int      fa_index;
    logic [1:0]  fa_last_tag;
    logic [31:0] fa_last_data;
    stream_group_t fa_group;

    // position statistics
    bit      stats_on;
    real     stat_y[4];
    longint  stat_count[4];
    real     stat_blank_sum;
    longint  stat_blank_count;
    real     stat_clear_sum;
    longint  stat_clear_count;

    function automatic void clear_stats();
        for (int p = 0; p < 4; p++) begin
            stat_y[p]     = 0.0;
            stat_count[p] = 0;
        end
        stat_blank_sum   = 0.0;
        stat_blank_count = 0;
        stat_clear_sum   = 0.0;
        stat_clear_count = 0;
    endfunction

    function automatic void reset_stream_checkers();
        tbt_index     = 0;
        tbt_last_tag  = '0;
        tbt_last_data = '0;
        fa_index      = 0;
        fa_last_tag   = '0;
        fa_last_data  = '0;
    endfunction

    function automatic void check_switch();
        longint marker_cycle;
        int     position;
        if (sw_ctrl !== model.expected_sw())
            fail($sformatf("sw_ctrl %04b, model %04b", sw_ctrl, model.expected_sw()));
        while (model.switch_marker_at.size() > 0) begin
            marker_cycle = model.switch_marker_at[0];
            position     = model.switch_marker_position[0];
            if (sw_ctrl === (4'b0001 << position)) begin
                if (cycle - marker_cycle > switch_worst)
                    switch_worst = cycle - marker_cycle;
            end else if (cycle - marker_cycle > 16) begin
                fail($sformatf("sw_ctrl did not move to position %0d after the marker of cycle %0d", position,
                               marker_cycle));
            end else begin
                break;
            end
            void'(model.switch_marker_at.pop_front());
            void'(model.switch_marker_position.pop_front());
        end
    endfunction

    function automatic void check_tbt();
        logic [31:0] expected;
        if (tbt_valid === 1'b1) begin
            if (tbt_index == 0) begin
                if (model.tbt_expect.size() == 0) begin
                    fail($sformatf("unexpected tbt word, tag %0d data %08h", tbt_tag, tbt_data));
                    tbt_group.word = '{default: 'x};
                end else begin
                    tbt_group = model.tbt_expect.pop_front();
                end
            end
            expected = tbt_group.word[tbt_index];
            if (tbt_tag !== 2'(tbt_index))
                fail($sformatf("tbt_tag %0d, expected %0d (turn %0d)", tbt_tag, tbt_index, tbt_group.number));
            else if (tbt_index == 3) begin
                if ((tbt_data & ~32'h0010_0000) !== expected)
                    fail($sformatf("tbt status %08h, model %08h", tbt_data, expected));
                else if (!model.lost_held(tbt_data[20], tbt_group.turn_end - 5, cycle))
                    fail($sformatf("tbt status marker-lost bit %0b not held near turn %0d", tbt_data[20],
                                   tbt_group.number));
            end else if (tbt_data !== expected) begin
                fail($sformatf("tbt %s %08h, model %08h (turn %0d)",
                               tbt_index == 0 ? "X" : (tbt_index == 1 ? "Y" : "sum"), tbt_data, expected,
                               tbt_group.number));
            end
            if (tbt_index == 0) begin
                if (position_words == 0)
                    first_x_cycle = cycle;
                last_x_cycle = cycle;
                position_words++;
                if (cycle - tbt_group.turn_end > latency_worst)
                    latency_worst = cycle - tbt_group.turn_end;
                if (cycle - tbt_group.turn_end > LATENCY_LIMIT)
                    fail($sformatf("position word of turn %0d left %0d cycles after its last sample", tbt_group.number,
                                   cycle - tbt_group.turn_end));
            end
            if (tbt_index == 3 && stats_on)
                collect_stats(tbt_group);
            if (tbt_index == 3 && verbose)
                $display("tbt cycle %0d turn %0d: %08h %08h %08h %08h", cycle, tbt_group.number, tbt_group.word[0],
                         tbt_group.word[1], tbt_group.word[2], tbt_data);
            tbt_index     = (tbt_index + 1) % 4;
            tbt_last_tag  = tbt_tag;
            tbt_last_data = tbt_data;
        end else begin
            if (tbt_valid !== 1'b0)
                fail("tbt_valid unknown");
            if (tbt_index != 0)
                fail($sformatf("tbt group broken after %0d words", tbt_index));
            tbt_index = 0;
            if (tbt_tag !== tbt_last_tag || tbt_data !== tbt_last_data)
                fail($sformatf("tbt_tag/tbt_data %0d/%08h changed while not valid, held %0d/%08h", tbt_tag,
                               tbt_data, tbt_last_tag, tbt_last_data));
        end
        if (model.tbt_expect.size() > 0 && cycle - model.tbt_expect[0].turn_end > 1500) begin
            fail($sformatf("position word of turn %0d never left", model.tbt_expect[0].number));
            void'(model.tbt_expect.pop_front());
        end
    endfunction

    function automatic void check_fa();
        logic [31:0] expected;
        if (fa_valid === 1'b1) begin
            if (fa_index == 0) begin
                if (model.fa_expect.size() == 0) begin
                    fail($sformatf("unexpected fa word, tag %0d data %08h", fa_tag, fa_data));
                    fa_group.word = '{default: 'x};
                end else begin
                    fa_group = model.fa_expect.pop_front();
                end
            end
            expected = fa_group.word[fa_index];
            if (fa_tag !== 2'(fa_index))
                fail($sformatf("fa_tag %0d, expected %0d", fa_tag, fa_index));
            else if (fa_index == 3) begin
                if ((fa_data & ~32'h0010_0000) !== expected)
                    fail($sformatf("fa status %08h, model %08h", fa_data, expected));
                else if (!model.lost_held(fa_data[20], fa_group.turn_end - 5, cycle))
                    fail("fa status marker-lost bit not held near its turn");
                fa_groups++;
            end else if (fa_data !== expected) begin
                fail($sformatf("fa %s %08h, model %08h (turn %0d)",
                               fa_index == 0 ? "X" : (fa_index == 1 ? "Y" : "sum"), fa_data, expected,
                               fa_group.number));
            end
            fa_index     = (fa_index + 1) % 4;
            fa_last_tag  = fa_tag;
            fa_last_data = fa_data;
        end else begin
            if (fa_valid !== 1'b0)
                fail("fa_valid unknown");
            if (fa_index != 0)
                fail($sformatf("fa group broken after %0d words", fa_index));
            fa_index = 0;
            if (fa_tag !== fa_last_tag || fa_data !== fa_last_data)
                fail($sformatf("fa_tag/fa_data %0d/%08h changed while not valid", fa_tag, fa_data));
        end
        if (model.fa_expect.size() > 0 && cycle - model.fa_expect[0].turn_end > 1500) begin
            fail($sformatf("fa block ending at turn %0d never left", model.fa_expect[0].number));
            void'(model.fa_expect.pop_front());
        end
    endfunction

    function automatic void collect_stats(stream_group_t group);
        int p;
        p = group.position;
        stat_y[p] += real'($signed(group.word[1]));
        stat_count[p]++;
        if (group.blanked) begin
            stat_blank_sum += real'(group.sum);
            stat_blank_count++;
        end else begin
            stat_clear_sum += real'(group.sum);
            stat_clear_count++;
        end
    endfunction

    // The copy ends its windows at the previous cycle, so that the reset
    // values entered in the shared timelines fall outside them.
    function automatic void save_model();
        model_before_reset       = new model;
        model_before_reset.cycle = cycle - 1;
        model_saved_time         = $realtime;
    endfunction

    always @(negedge adc_clk) begin
        logic signed [15:0] sample[4];
        bit marker;

        cycle++;

        // a reset pulse shorter than a cycle acted since the last edge
        if (adc_reset_glitch) begin
            save_model();
            model.cycle = cycle;
            model.reset();
            reset_stream_checkers();
            adc_reset_glitch = 1'b0;
        end

        // outputs of this cycle
        check_switch();
        check_tbt();
        check_fa();
        for (int d = 4; d > 0; d--)
            sw_seen[d] = sw_seen[d - 1];
        sw_seen[0] = sw_ctrl;

        // inputs of this cycle
        marker = marker_now();
        make_samples(sample);
        model.cycle = cycle;
        if (adc_reset_request) begin
            if (!adc_in_reset)
                save_model();
            adc_in_reset = 1'b1;
            model.reset();
            reset_stream_checkers();
        end else begin
            adc_in_reset = 1'b0;
            model.step(cycle, marker, sample);
        end
        if (!adc_reset_glitch)
            adc_rst_n = !adc_reset_request;
        rev_marker   = marker;
        adc_ch0_data = sample[0];
        adc_ch1_data = sample[1];
        adc_ch2_data = sample[2];
        adc_ch3_data = sample[3];

        if (cycle > watchdog_cycles) begin
            fail("watchdog: run did not finish in time");
            finish_run();
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    // The reset level is judged from the previous edge, because the scenario
    // may lower apb_presetn on this one.
    bit apb_reset_held = 1'b0;

    always @(negedge apb_pclk) begin
        if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
            fail("apb_pslverr without apb_pready");
        if (apb_reset_held && apb_presetn === 1'b0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
            fail("apb_pready or apb_pslverr high during apb_presetn");
        apb_reset_held = apb_presetn === 1'b0;
    end

    // ------------------------------------------------------------------------
    // Reset edges
    // ------------------------------------------------------------------------

    realtime adc_fall_time[$];
    realtime adc_rise_time[$];
    realtime apb_fall_time[$];
    realtime apb_rise_time[$];
    realtime apb_edge_time;

    function automatic void note_edge(ref realtime times[$]);
        times.push_back($realtime);
        if (times.size() > 16)
            void'(times.pop_front());
    endfunction

    always @(negedge adc_rst_n)
        note_edge(adc_fall_time);

    always @(posedge adc_rst_n)
        note_edge(adc_rise_time);

    always @(negedge apb_presetn)
        note_edge(apb_fall_time);

    always @(posedge apb_presetn)
        note_edge(apb_rise_time);

    always @(posedge apb_pclk)
        apb_edge_time = $realtime;

    function automatic realtime last_edge(ref realtime times[$], input realtime limit);
        realtime found;
        found = -1.0;
        foreach (times[i])
            if (times[i] <= limit)
                found = times[i];
        return found;
    endfunction

    function automatic realtime first_edge(ref realtime times[$], input realtime from);
        foreach (times[i])
            if (times[i] >= from)
                return times[i];
        return -1.0;
    endfunction

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    typedef struct {
        logic [31:0] rdata;
        bit          error;
        bit          lost;
        longint      start_cycle;
        realtime     setup_time;
        realtime     ready_time;
        int          wait_states;
    } apb_transfer_t;

    // Transfers start and end on a falling edge of apb_pclk, so the slave
    // samples stable signals and its registered outputs are read mid-cycle.
    // The setup cycle opens at the rising edge before apb_psel is raised.
    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output apb_transfer_t transfer);
        transfer.lost        = 1'b0;
        transfer.start_cycle = cycle;
        transfer.setup_time  = $realtime - APB_HALF_NS;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_paddr   = address;
        apb_pwrite  = write;
        apb_pwdata  = write ? wdata : 32'h5A5A_A5A5;
        @(negedge apb_pclk);
        if (apb_presetn !== 1'b1)
            transfer.lost = 1'b1;
        apb_penable = 1'b1;
        if (!transfer.lost && apb_pready === 1'b1)
            fail($sformatf("transfer to %04h without a wait state", address));
        transfer.wait_states = 0;
        while (!transfer.lost && apb_pready !== 1'b1) begin
            @(negedge apb_pclk);
            if (apb_presetn !== 1'b1)
                transfer.lost = 1'b1;
            transfer.wait_states++;
            if (transfer.wait_states > 3000) begin
                fail($sformatf("APB transfer to %04h never completed", address));
                finish_run();
            end
        end
        transfer.ready_time = $realtime;
        transfer.rdata      = apb_prdata;
        transfer.error      = apb_pslverr;
        if (!transfer.lost)
            @(negedge apb_pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
    endtask

    // What the interface allows for a transfer near either reset. The last
    // three APB cycles of a transfer open two rising edges before the one
    // that raised apb_pready. A transfer that completes normally around a
    // later pulse is judged against the model from before the pulse, and
    // a write is not kept because the reset clears it.
    typedef enum {
        WINDOW_NONE,
        WINDOW_PULSE,
        WINDOW_RISE,
        WINDOW_RELEASE
    } reset_window_e;

    typedef struct {
        bit            must_refuse;
        bit            may_refuse;
        bit            before_pulse;
        reset_window_e window;
        real           span;
        bit            apb_last;
        string         problem;
    } reset_verdict_t;

    function automatic reset_verdict_t reset_rule(input apb_transfer_t transfer, output bpm_model reference);
        reset_verdict_t verdict;
        realtime        setup;
        realtime        ready_edge;
        realtime        low_since;
        realtime        fall;
        realtime        rise;
        realtime        apb_fall;
        realtime        apb_rise;
        realtime        release_time;

        verdict.must_refuse  = 1'b0;
        verdict.may_refuse   = 1'b0;
        verdict.before_pulse = 1'b0;
        verdict.window       = WINDOW_NONE;
        verdict.span         = 0.0;
        verdict.apb_last     = 1'b0;
        verdict.problem      = "";
        reference            = model;
        setup                = transfer.setup_time;
        ready_edge           = transfer.ready_time - APB_HALF_NS;
        low_since            = last_edge(adc_fall_time, setup);
        fall                 = first_edge(adc_fall_time, setup);
        rise                 = last_edge(adc_rise_time, setup);
        apb_rise             = last_edge(apb_rise_time, ready_edge);
        apb_fall             = last_edge(apb_fall_time, apb_rise);

        // begun in reset
        if (low_since > rise) begin
            if (apb_rise >= 0.0 && setup - apb_rise <= 12.0 * APB_PERIOD_NS) begin
                // The APB side may not have seen the other side's reset yet
                // after its own, so the wait states are free, and a transfer
                // may complete once adc_rst_n has risen while it waits.
                if (last_edge(adc_rise_time, ready_edge) > setup)
                    verdict.may_refuse = 1'b1;
                else
                    verdict.must_refuse = 1'b1;
            end else begin
                verdict.must_refuse = 1'b1;
                if (setup - low_since >= 3.0 * APB_PERIOD_NS && transfer.error && transfer.wait_states != 1)
                    verdict.problem = $sformatf("begun %0.1f ns into adc_rst_n, PSLVERR after %0d wait states",
                                                setup - low_since, transfer.wait_states);
            end

        // pulse during or just after the transfer
        end else if (fall >= 0.0) begin
            verdict.before_pulse = 1'b1;
            if (model_saved_time >= fall)
                reference = model_before_reset;
            if (fall <= ready_edge) begin
                verdict.window = WINDOW_PULSE;
                verdict.span   = (ready_edge - fall) / APB_PERIOD_NS;
            end
            if (fall < ready_edge - 2.0 * APB_PERIOD_NS) begin
                verdict.must_refuse = 1'b1;
                if (transfer.error && ready_edge - fall > 4.0 * APB_PERIOD_NS)
                    verdict.problem = $sformatf("PSLVERR %0.1f ns after adc_rst_n fell", ready_edge - fall);
            end else if (fall <= ready_edge + APB_PERIOD_NS) begin
                verdict.may_refuse = 1'b1;
            end

        // apb_presetn also low while the adc_clk side was not ready
        end else if (rise >= 0.0 && apb_rise >= low_since && apb_fall <= rise + 6.0 * APB_PERIOD_NS) begin
            release_time = apb_rise > rise ? apb_rise : rise;
            if (setup - release_time <= 12.0 * APB_PERIOD_NS) begin
                verdict.may_refuse = 1'b1;
                verdict.window     = WINDOW_RELEASE;
                verdict.span       = (setup - release_time) / APB_PERIOD_NS;
                verdict.apb_last   = apb_rise > rise;
            end

        // begun within six APB cycles after the rise
        end else if (rise >= 0.0 && setup - rise <= 6.0 * APB_PERIOD_NS) begin
            verdict.may_refuse = 1'b1;
            verdict.window     = WINDOW_RISE;
            verdict.span       = (setup - rise) / APB_PERIOD_NS;
        end
        return verdict;
    endfunction

    // Worst refusals, in APB cycles
    real rise_refused_worst;
    real release_refused_worst[2];
    real pulse_refused_worst;

    // A refusal after a rise is free, so none at all is a valid outcome
    function automatic void show_refusal_figure(string name, real worst);
        if (worst < 0.0)
            $display("FIGURE %s none", name);
        else
            $display("FIGURE %s %0.2f", name, worst);
    endfunction

    function automatic void note_refusal(reset_verdict_t verdict);
        case (verdict.window)
            WINDOW_PULSE:
                if (verdict.span > pulse_refused_worst)
                    pulse_refused_worst = verdict.span;
            WINDOW_RISE:
                if (verdict.span > rise_refused_worst)
                    rise_refused_worst = verdict.span;
            WINDOW_RELEASE:
                if (verdict.span > release_refused_worst[verdict.apb_last])
                    release_refused_worst[verdict.apb_last] = verdict.span;
            default: ;
        endcase
    endfunction

    logic [31:0]   last_read;
    bit            last_error;
    apb_transfer_t last_transfer;

    // One process performs every transfer, so the scenarios only post a
    // request and wait for its end.
    bit          request_pending = 1'b0;
    bit          request_write;
    bit          request_immediate;
    logic [15:0] request_address;
    logic [31:0] request_data;

    task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit immediate = 1'b0);
        request_write     = 1'b1;
        request_immediate = immediate;
        request_address   = address;
        request_data      = data;
        request_pending   = 1'b1;
        wait (!request_pending);
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit immediate = 1'b0);
        request_write     = 1'b0;
        request_immediate = immediate;
        request_address   = address;
        request_data      = '0;
        request_pending   = 1'b1;
        wait (!request_pending);
        data = last_read;
    endtask

    always begin
        wait (request_pending);
        if (request_write)
            write_transfer(request_address, request_data, request_immediate);
        else
            read_transfer(request_address, request_immediate);
        request_pending = 1'b0;
    end

    task automatic write_transfer(input logic [15:0] address, input logic [31:0] data, input bit immediate);
        write_class_e   kind;
        bit             refused;
        apb_transfer_t  transfer;
        reset_verdict_t verdict;
        bpm_model       reference;
        string          problem;
        longint         waited;

        if (!immediate)
            @(negedge apb_pclk);
        kind = model.write_class(address, data);
        refused = model.write_refused(address, data);
        waited = 0;
        while (!immediate && !refused && !model.write_window_clear(kind, WRITE_SPAN)) begin
            @(negedge apb_pclk);
            waited++;
            if (waited > 400000) begin
                fail($sformatf("no clear window to write %04h", address));
                finish_run();
            end
        end
        refused = model.write_refused(address, data);
        apb_access(1'b1, address, data, transfer);
        last_transfer = transfer;
        last_error    = transfer.error;
        if (verbose)
            $display("apb write %04h %08h cycles %0d to %0d%s", address, data, transfer.start_cycle, cycle,
                     transfer.error ? " refused" : "");
        if (transfer.lost)
            return;

        verdict = reset_rule(transfer, reference);
        if (verdict.problem != "")
            fail($sformatf("write %04h: %s", address, verdict.problem));
        if (transfer.error)
            note_refusal(verdict);
        if (verdict.must_refuse) begin
            if (!transfer.error)
                fail($sformatf("write %04h across adc_rst_n not refused", address));
            return;
        end
        if (verdict.may_refuse && transfer.error)
            return;
        if (verdict.before_pulse)
            refused = reference.write_refused(address, data);

        if (refused) begin
            if (!transfer.error)
                fail($sformatf("write %08h to %04h not refused", data, address));
        end else if (transfer.error) begin
            fail($sformatf("write %08h to %04h refused", data, address));
        end else if (!verdict.before_pulse) begin
            problem = model.write_window_check(kind, transfer.start_cycle);
            if (problem != "")
                fail($sformatf("write to %04h not clear of its events: %s", address, problem));
            model.apply_write(address, data);
        end
    endtask

    task automatic read_transfer(input logic [15:0] address, input bit immediate);
        apb_transfer_t  transfer;
        reset_verdict_t verdict;
        bpm_model       reference;
        string          problem;

        if (!immediate)
            @(negedge apb_pclk);
        apb_access(1'b0, address, 32'd0, transfer);
        last_transfer = transfer;
        last_read     = transfer.rdata;
        last_error    = transfer.error;
        if (transfer.lost)
            return;

        verdict = reset_rule(transfer, reference);
        if (verdict.problem != "")
            fail($sformatf("read %04h: %s", address, verdict.problem));
        if (transfer.error)
            note_refusal(verdict);
        if (verdict.must_refuse) begin
            if (!transfer.error)
                fail($sformatf("read %04h across adc_rst_n not refused", address));
            return;
        end
        if (verdict.may_refuse && transfer.error)
            return;

        if (reference.read_refused(address)) begin
            if (!transfer.error)
                fail($sformatf("read of %04h not refused", address));
        end else if (transfer.error) begin
            fail($sformatf("read of %04h refused", address));
        end else begin
            problem = reference.check_read(address, transfer.rdata, transfer.start_cycle);
            apb_checked++;
            if (problem != "")
                fail(problem);
        end
    endtask

    task automatic read_check(input logic [15:0] address, input bit immediate = 1'b0);
        logic [31:0] data;
        apb_read(address, data, immediate);
    endtask

    // ========================================================================
    // Scenario helpers
    // ========================================================================

    task automatic wait_cycles(longint count);
        longint target;
        target = cycle + count;
        while (cycle < target)
            @(negedge adc_clk);
    endtask

    task automatic wait_turns(longint count);
        longint target;
        target = model.turn_starts + count;
        while (model.turn_starts < target)
            @(negedge adc_clk);
    endtask

    task automatic wait_dwells(longint count);
        longint target;
        target = model.dwell_starts + count;
        while (model.dwell_starts < target)
            @(negedge adc_clk);
    endtask

    task automatic wait_apb_cycles(int count);
        repeat (count)
            @(negedge apb_pclk);
    endtask

    // Places the next adc_clk negedge this many cycles before a marker.
    task automatic wait_marker_distance(int distance);
        while (!(markers_on && next_marker - cycle == distance && markers_to_drop == 0))
            @(negedge adc_clk);
    endtask

    // Early markers, each the given number of cycles after the one before
    task automatic marker_train(int count, int spacing);
        longint target;
        for (int i = 0; i < count; i++) begin
            target      = last_marker + spacing;
            next_marker = target;
            while (last_marker != target)
                @(negedge adc_clk);
        end
    endtask

    // An on-time marker that leaves the dwell count given, followed by
    // early ones closer together than TURN_OFFSET. The sample turn before
    // the on-time marker still ends TURN_OFFSET after it, 98 samples long.
    task automatic close_markers(int dwell_count, int count, int spacing);
        while (!(model.dwell_count == dwell_count && next_marker - cycle == 97 && model.last_turn_start == last_marker))
            @(negedge adc_clk);
        marker_train(count - 1, spacing);
        wait_turns(10);
    endtask

    // Pulses adc_rst_n for 4 ns at the given offset after a rising edge of
    // apb_pclk. Edge 0 opens the setup cycle of the access and edge -1 the
    // cycle before it. From edge 1 on, the request is high when the adc_clk
    // side leaves reset. The register is read back once the APB side has
    // surely left the free window after the pulse.
    int glitch_refused[2];
    int glitch_completed[2];

    task automatic access_across_reset_glitch(input bit write, input logic [15:0] address, input logic [31:0] data,
                                              input int apb_edge, input real offset_ns);
        wait_marker_distance(70);
        @(negedge apb_pclk);
        fork
            begin
                repeat (2)
                    @(negedge apb_pclk);
                if (write)
                    apb_write(address, data, 1'b1);
                else
                    read_check(address, 1'b1);
            end
            begin
                #(APB_PERIOD_NS * real'(apb_edge + 1) + APB_HALF_NS + offset_ns);
                adc_reset_glitch = 1'b1;
                adc_rst_n        = 1'b0;
                #4.0;
                adc_rst_n        = 1'b1;
            end
        join
        if (last_error)
            glitch_refused[write]++;
        else
            glitch_completed[write]++;
        $display("glitch at edge %2d + %4.1f ns, %s: %s after %0d wait states", apb_edge, offset_ns,
                 write ? "write" : "read ", last_error ? "PSLVERR" : "OKAY   ", last_transfer.wait_states);
        wait_apb_cycles(8);
        read_check(address);
    endtask

    // Clears the adc_rst_n request on a rising edge of adc_clk, so that the
    // pin rises at the next falling edge, in the given eighth of an APB
    // cycle after a rising edge of apb_pclk.
    task automatic release_adc_reset(input int phase_bin);
        real phase;
        do begin
            @(posedge adc_clk);
            phase = $realtime + adc_half_ns - apb_edge_time;
            phase = phase - APB_PERIOD_NS * $floor(phase / APB_PERIOD_NS);
        end while (int'($floor(phase * 8.0 / APB_PERIOD_NS)) != phase_bin);
        adc_reset_request = 1'b0;
        @(posedge adc_rst_n);
    endtask

    // A write is read back once the free window has passed. A read of
    // DWELL checks its reset value.
    task automatic access_after_release(input bit write, input int delay, input int settle);
        repeat (delay + 1)
            @(negedge apb_pclk);
        if (write) begin
            apb_write(ADDR_CAP_POST, 32'(300 + delay), 1'b1);
            wait_apb_cycles(settle);
            read_check(ADDR_CAP_POST);
        end else begin
            read_check(ADDR_DWELL, 1'b1);
        end
    endtask

    task automatic access_after_adc_reset(input bit write, input int phase_bin, input int delay);
        wait_marker_distance(90);
        adc_reset_request = 1'b1;
        wait_cycles(16);
        release_adc_reset(phase_bin);
        access_after_release(write, delay, 8);
    endtask

    // Both resets fall together. The second release follows the first by
    // at least the given number of APB cycles.
    task automatic access_after_both_resets(input bit write, input bit apb_last, input int gap, input int phase_bin,
                                            input int delay);
        wait_marker_distance(90);
        @(negedge apb_pclk);
        adc_reset_request = 1'b1;
        apb_presetn       = 1'b0;
        wait_cycles(16);
        if (apb_last) begin
            release_adc_reset(phase_bin);
            wait_apb_cycles(gap);
            apb_presetn = 1'b1;
        end else begin
            @(negedge apb_pclk);
            apb_presetn = 1'b1;
            wait_apb_cycles(gap);
            release_adc_reset(phase_bin);
        end
        access_after_release(write, delay, 14);
    endtask

    task automatic write_in_mid_dwell(input logic [15:0] address, input logic [31:0] data);
        while (!(model.started && model.dwell_count == model.dwell_length / 2
                 && cycle - model.last_turn_start > 20 && cycle - model.last_turn_start < 30))
            @(negedge adc_clk);
        @(negedge apb_pclk);
        apb_write(address, data);
    endtask

    // Lands a write shortly before the turn start that ends the dwell.
    task automatic write_before_boundary(input logic [15:0] address, input logic [31:0] data);
        while (!(model.started && model.next_boundary() - cycle <= WRITE_SPAN + 12
                 && model.next_boundary() - cycle > WRITE_SPAN + 2))
            @(negedge adc_clk);
        @(negedge apb_pclk);
        apb_write(address, data);
    endtask

    task automatic write_after_boundary(input logic [15:0] address, input logic [31:0] data);
        while (!(model.started && model.dwell_count == 0 && cycle - model.last_turn_start == 3))
            @(negedge adc_clk);
        @(negedge apb_pclk);
        apb_write(address, data);
    endtask

    task automatic bench_start();
        cycle           = 0;
        error_count     = 0;
        latency_worst   = -1;
        switch_worst    = -1;
        position_words         = 0;
        fa_groups       = 0;
        apb_checked     = 0;
        clipped         = 0;
        model           = new();
        model.verbose   = verbose;
        reset_stream_checkers();
        clear_stats();
        stats_on        = 1'b0;
        for (int d = 0; d < 5; d++)
            sw_seen[d] = 4'b0001;

        beam_intensity  = 5000.0;
        beam_x          = 0.05;
        beam_y          = -0.03;
        orbit_amplitude = 0.0;
        orbit_tune      = 0.13;
        channel_gain    = '{1.0, 1.0, 1.0, 1.0};
        channel_phase   = '{0.0, 0.0, 0.0, 0.0};
        harmonic        = 23;
        noise_amplitude = 4;
        scale_word      = {16'd21000, 16'd19000};
        restore_paths();
        set_carrier();

        adc_reset_request      = 1'b1;
        adc_reset_glitch       = 1'b0;
        adc_in_reset           = 1'b1;
        model_before_reset     = model;
        model_saved_time       = 0.0;
        rise_refused_worst     = -1.0;
        release_refused_worst  = '{-1.0, -1.0};
        pulse_refused_worst    = -1.0;
        adc_rst_n       = 1'b1;
        apb_presetn     = 1'b1;
        rev_marker      = 1'b0;
        adc_ch0_data    = '0;
        adc_ch1_data    = '0;
        adc_ch2_data    = '0;
        adc_ch3_data    = '0;
        apb_psel        = 1'b0;
        apb_penable     = 1'b0;
        apb_pwrite      = 1'b0;
        apb_paddr       = '0;
        apb_pwdata      = '0;
        scan_en         = 1'b0;
        test_mode       = 1'b0;
        scan_in         = '0;
        markers_on      = 1'b1;
        markers_to_drop = 0;
        next_marker     = 30;
        last_marker     = 30 - TURN_SAMPLES;

        // Both resets fall just after time zero, so that every flop sees the
        // asynchronous assertion whatever value it starts with.
        #1;
        adc_rst_n   = 1'b0;
        apb_presetn = 1'b0;

        // test_mode only while both resets are low, where its bypass changes nothing
        test_mode = 1'b1;
        wait_cycles(6);
        test_mode = 1'b0;
        wait_cycles(4);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        wait_marker_distance(40);
        adc_reset_request = 1'b0;
        wait_turns(2);
        @(negedge apb_pclk);
    endtask

    task automatic configure(int offset, int dwell, int blank, int fa_shift);
        real gain;
        apb_write(ADDR_TURN_OFFSET, 32'(offset));
        apb_write(ADDR_DWELL, 32'(dwell));
        apb_write(ADDR_NCO_FTW, stepped_tuning_word(harmonic));
        apb_write(ADDR_NCO_PHASE, 32'h1000_0000 - 32'd40);
        apb_write(ADDR_SCALE, scale_word);
        apb_write(ADDR_FA_SHIFT, 32'(fa_shift));
        apb_write(ADDR_BEAM_THRESH, 32'd200000);
        apb_write(ADDR_CAP_POST, 32'd64);
        apb_write(ADDR_BLANK, 32'(blank));
        gain = 65536.0 * TURN_SAMPLES / real'(TURN_SAMPLES - blank);
        apb_write(ADDR_BLANK_GAIN, 32'(longint'(gain)));
    endtask

    // Range checks, read-only and unlisted addresses, CORR while GAIN_EN
    task automatic check_refusals();
        logic [15:0] refused_write[10];
        logic [15:0] refused_read[6];
        refused_write = '{16'h0000, 16'h000C, 16'h0038, 16'h003C, 16'h0204, 16'h4010, 16'h8008, 16'hC004,
                          16'h0040, 16'hF000};
        refused_read  = '{16'h0040, 16'h00FC, 16'h0180, 16'h01FC, 16'h0300, 16'hE000};
        apb_write(ADDR_MODE, 32'd3);
        apb_write(ADDR_TURN_OFFSET, 32'd98);
        apb_write(ADDR_DWELL, 32'd3);
        apb_write(ADDR_DWELL, 32'd257);
        apb_write(ADDR_BLANK, 32'd49);
        apb_write(ADDR_FA_SHIFT, 32'd9);
        foreach (refused_write[i])
            apb_write(refused_write[i], 32'h0000_0001);
        foreach (refused_read[i])
            read_check(refused_read[i]);
        apb_write(ADDR_CONTROL, 32'h1);
        apb_write(ADDR_CORR + 16'h0028, 32'h0_F000);
        apb_write(ADDR_CONTROL, 32'h0);
        apb_write(ADDR_CORR + 16'h0028, 32'h0_F000);
        apb_write(ADDR_CORR + 16'h0028, 32'h1_0000);
        read_registers();
    endtask

    task automatic read_registers();
        for (logic [15:0] a = 16'h0000; a <= 16'h003C; a += 16'd4)
            read_check(a);
    endtask

    task automatic read_corr();
        for (logic [15:0] a = 16'h0100; a < 16'h0180; a += 16'd4)
            read_check(a);
    endtask

    task automatic read_acc(int k, int p);
        logic [15:0] base;
        base = 16'(16'h0200 + 64 * k + 16 * p);
        read_check(base);
        read_check(base + 16'd4);
        read_check(base + 16'd8);
        read_check(base + 16'd12);
    endtask

    task automatic read_all_acc();
        for (int k = 0; k < 4; k++)
            for (int p = 0; p < 4; p++)
                read_acc(k, p);
    endtask

    // Reads written words of one memory, both halves
    task automatic read_memory(int number, int first, int count);
        int entry;
        logic [15:0] address;
        for (int i = 0; i < count; i++) begin
            entry = (first + i) % 512;
            if (number == 8) begin
                for (int w = 0; w < 4; w++) begin
                    if (!model.memory_known(8, entry * 4 + w))
                        continue;
                    read_check(16'(16'hC000 + 16 * entry + 4 * w));
                end
            end else begin
                if (!model.memory_known(number, entry))
                    continue;
                address = (number >= 4) ? 16'(16'h8000 + 16'h1000 * (number - 4) + 8 * entry)
                                        : 16'(16'h4000 + 16'h1000 * number + 8 * entry);
                read_check(address);
                read_check(address + 16'd4);
            end
        end
    endtask

    function automatic real spread(real values[4]);
        real low;
        real high;
        low  = values[0];
        high = values[0];
        for (int i = 1; i < 4; i++) begin
            if (values[i] < low)
                low = values[i];
            if (values[i] > high)
                high = values[i];
        end
        return high - low;
    endfunction

    function automatic void position_means(input real total[4], output real mean[4]);
        for (int p = 0; p < 4; p++)
            mean[p] = (stat_count[p] > 0) ? total[p] / real'(stat_count[p]) : 0.0;
    endfunction

    // ========================================================================
    // Tests
    // ========================================================================

    task automatic test_workload();
        longint target;
        int     entry;
        watchdog_cycles = 58000;
        channel_gain    = '{1.0, 0.93, 1.08, 0.97};
        channel_phase   = '{0.0, 0.3, -0.2, 0.5};
        orbit_amplitude = 0.03;
        set_carrier();
        configure(8, 4, 8, 2);
        apb_write(ADDR_CONTROL, 32'h1);
        apb_write(ADDR_CONTROL, 32'h3);
        apb_write(ADDR_MODE, 32'd2);
        wait_cycles(4000);

        // back-to-back readout of recent words, so that reads keep meeting
        // the capture, history and position-history writes
        target = cycle + 24000;
        while (cycle < target) begin
            entry = 3 + int'(apb_checked % 8);
            case (apb_checked % 3)
                0: read_memory(int'(apb_checked % 4), (model.cap_count + 512 - entry) % 512, 1);
                1: read_memory(8, (model.phist_pointer + 512 - entry) % 512, 1);
                default: read_memory(4 + int'(apb_checked % 4), model.last_history_address[apb_checked % 4], 1);
            endcase
        end
        read_check(ADDR_STATUS);
        read_corr();
        read_acc(1, 2);
        read_check(ADDR_CAP_PTR);
        read_check(ADDR_PHIST_PTR);
        require(position_words > 240, "sustained position words");
    endtask

    task automatic mode_run_readout(int mode);
        watchdog_cycles = 36000;
        channel_gain    = '{1.0, 0.95, 1.05, 0.98};
        orbit_amplitude = 0.02;
        set_carrier();
        configure(8, 4, 6, 1);
        apb_write(ADDR_CONTROL, 32'h2);
        apb_write(ADDR_MODE, 32'd2);
        wait_dwells(12);
        apb_write(ADDR_MODE, 32'(mode));
        wait_dwells(3);
        read_check(ADDR_STATUS);
        read_check(ADDR_CAP_PTR);
        read_check(ADDR_PHIST_PTR);
        wait_cycles(3000);

        // readout in the new mode
        read_check(ADDR_STATUS);
        read_check(ADDR_CAP_PTR);
        read_check(ADDR_PHIST_PTR);
        read_registers();
        read_memory(0, 0, 6);
        read_memory(3, 20, 6);
        read_memory(5, 0, 4);
        read_memory(6, 128, 4);
        read_memory(8, 0, 6);
        for (int k = 0; k < 4; k++)
            read_acc(k, (k + 1) % 4);
        read_corr();
        wait_dwells(2);
        read_check(ADDR_PHIST_PTR);
        read_check(ADDR_CAP_PTR);
        require(model.mode_active == mode, "mode reached");
        require(model.dwells_written >= 8, "history written before the change");
        require(model.phist_pointer >= 20, "position history written before the change");
    endtask

    task automatic test_adc_reset();
        logic [31:0] data;
        bit          first_error;
        real         glitch_offset[3];
        int          release_gap[2];
        real         release_worst;
        watchdog_cycles = 120000;
        glitch_offset   = '{1.0, 10.0, 19.0};
        release_gap     = '{1, 4};
        configure(8, 4, 8, 2);
        apb_write(ADDR_CONTROL, 32'h2);
        apb_write(ADDR_MODE, 32'd2);
        wait_dwells(10);
        read_acc(0, 1);
        read_acc(2, 3);

        // long reset in mid-traffic with reads started inside it, access in
        // the first APB cycle after it
        wait_marker_distance(80);
        adc_reset_request = 1'b1;
        fork
            wait_cycles(32);
            begin
                wait_cycles(2);
                read_check(ADDR_DWELL);
                require(last_error, "read just after adc_rst_n fell answered with PSLVERR");
                read_check(ADDR_DWELL);
                require(last_error, "read during adc_rst_n answered with PSLVERR");
            end
        join
        adc_reset_request = 1'b0;
        @(negedge adc_clk);
        @(negedge apb_pclk);
        apb_write(ADDR_CAP_POST, 32'd77, 1'b1);
        first_error = last_error;
        $display("access in the first APB cycle after adc_rst_n: %s", first_error ? "PSLVERR" : "completed");
        wait_apb_cycles(8);
        read_check(ADDR_CAP_POST);
        require(first_error ? last_read == 0 : last_read == 77, "write after adc_rst_n either refused or done");
        read_registers();
        read_corr();
        read_all_acc();

        // traffic after the reset, history from empty windows
        configure(8, 4, 8, 2);
        apb_write(ADDR_MODE, 32'd2);
        wait_dwells(10);
        read_all_acc();
        read_corr();
        read_memory(4, 0, 6);
        read_memory(7, 256, 6);
        read_check(ADDR_STATUS);

        // write across a short adc_rst_n pulse
        wait_marker_distance(70);
        @(negedge apb_pclk);
        fork
            apb_write(ADDR_SCALE, 32'h1234_5678, 1'b1);
            begin
                wait_cycles(8);
                adc_reset_request = 1'b1;
                wait_cycles(2);
                adc_reset_request = 1'b0;
            end
        join
        $display("write across a short adc_rst_n: %s", last_error ? "PSLVERR" : "completed");
        wait_apb_cycles(8);
        read_check(ADDR_SCALE);
        read_check(ADDR_MODE);

        // Accesses across a glitch from just before the setup cycle to past
        // the end. Offsets just after and just before a rising edge meet
        // both sides of each limit.
        for (int edge_index = -1; edge_index < 8; edge_index++)
            foreach (glitch_offset[o]) begin
                access_across_reset_glitch(1'b1, ADDR_CAP_POST, 32'(100 + edge_index), edge_index, glitch_offset[o]);
                apb_write(ADDR_CAP_POST, 32'(200 + edge_index));
                access_across_reset_glitch(1'b0, ADDR_CAP_POST, 32'd0, edge_index, glitch_offset[o]);
            end
        $display("FIGURE glitch_writes_refused %0d", glitch_refused[1]);
        $display("FIGURE glitch_writes_completed %0d", glitch_completed[1]);
        $display("FIGURE glitch_reads_refused %0d", glitch_refused[0]);
        $display("FIGURE glitch_reads_completed %0d", glitch_completed[0]);
        require(glitch_refused[1] > 0 && glitch_refused[0] > 0, "early glitches refused");

        // accesses after a long reset, in eight phases of its rise
        for (int phase_bin = 0; phase_bin < 8; phase_bin++)
            for (int delay = 0; delay < 8; delay++) begin
                access_after_adc_reset(1'b1, phase_bin, delay);
                access_after_adc_reset(1'b0, phase_bin, delay);
            end
        show_refusal_figure("adc_rise_refused_cycles", rise_refused_worst);
        require(rise_refused_worst <= 6.0, "no refusal later than six APB cycles after the adc_rst_n rise");

        // accesses after apb_presetn while adc_rst_n stays low
        wait_marker_distance(90);
        @(negedge apb_pclk);
        adc_reset_request = 1'b1;
        apb_presetn       = 1'b0;
        wait_cycles(16);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        for (int access = 0; access < 3; access++) begin
            read_check(ADDR_DWELL, access == 0);
            $display("read %0d after apb_presetn with adc_rst_n low: %s after %0d wait states", access,
                     last_error ? "PSLVERR" : "OKAY", last_transfer.wait_states);
            require(last_error, "read after apb_presetn with adc_rst_n low answered with PSLVERR");
        end
        adc_reset_request = 1'b0;
        wait_apb_cycles(14);
        read_check(ADDR_DWELL);

        // both resets released in either order
        foreach (release_gap[g])
            for (int apb_last = 0; apb_last < 2; apb_last++)
                for (int delay = 0; delay < 13; delay++) begin
                    access_after_both_resets(1'b1, apb_last, release_gap[g], delay % 8, delay);
                    access_after_both_resets(1'b0, apb_last, release_gap[g], (delay + 4) % 8, delay);
                end
        release_worst = release_refused_worst[0] > release_refused_worst[1] ? release_refused_worst[0]
                                                                            : release_refused_worst[1];
        $display("latest refusal after the later release: %0.2f APB cycles with adc_rst_n last, %0.2f with apb_presetn last",
                 release_refused_worst[0], release_refused_worst[1]);
        show_refusal_figure("release_refused_cycles", release_worst);
        require(release_worst <= 12.0, "no refusal later than twelve APB cycles after both resets");

        show_refusal_figure("pulse_to_pready_cycles", pulse_refused_worst);
        require(pulse_refused_worst <= 4.0, "PSLVERR within four APB cycles after a pulse begins");

        configure(8, 4, 0, 0);
        apb_write(ADDR_MODE, 32'd2);
        wait_dwells(8);
        read_check(ADDR_STATUS);
        require(position_words > 80, "position words after the resets");
    endtask

    // Reads without the model, for registers whose value is judged here
    task automatic plain_read(input logic [15:0] address, output logic [31:0] data);
        apb_transfer_t transfer;
        @(negedge apb_pclk);
        apb_access(1'b0, address, 32'd0, transfer);
        data = transfer.rdata;
        require(!transfer.error && !transfer.lost,
                $sformatf("read of %04h after apb_presetn completes", address));
    endtask

    // A SCALE write whose first wait state ends in apb_presetn. The reset
    // falls lead_ns before the edge that ends the wait state, and the pins
    // already carry another write, as a master in reset may drive them.
    task automatic reset_in_wait_state(real lead_ns, int low_cycles);
        @(negedge apb_pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_paddr   = ADDR_SCALE;
        apb_pwrite  = 1'b1;
        apb_pwdata  = 32'h0001_0005;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        @(negedge apb_pclk);
        #(APB_HALF_NS - lead_ns);
        apb_presetn = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_paddr   = ADDR_FA_SHIFT;
        apb_pwdata  = 32'd5;
        repeat (low_cycles)
            @(negedge apb_pclk);
        apb_presetn = 1'b1;
        apb_pwrite  = 1'b0;
    endtask

    task automatic test_apb_reset();
        logic [31:0] data;
        logic [31:0] scale;
        int          scale_written;
        int          shift_changed;
        watchdog_cycles = 20000;
        configure(8, 4, 8, 2);
        apb_write(ADDR_CONTROL, 32'h2);
        apb_write(ADDR_MODE, 32'd2);
        wait_turns(30);

        // pulse on an idle bus, access in the first APB cycle after it
        @(negedge apb_pclk);
        apb_presetn = 1'b0;
        wait_apb_cycles(3);
        apb_presetn = 1'b1;
        read_check(ADDR_ID, 1'b1);
        require(!last_error, "access right after apb_presetn completes");

        // pulse during a capture read, then a new write 40 ns later
        fork
            read_check(16'h4008);
            begin
                wait_apb_cycles(3);
                apb_presetn = 1'b0;
                wait_apb_cycles(2);
                apb_presetn = 1'b1;
            end
        join
        wait_apb_cycles(2);
        apb_write(ADDR_CAP_POST, 32'd123);
        require(!last_error, "write after apb_presetn during a read completes");
        read_check(ADDR_CAP_POST);
        require(last_read == 123, "write after apb_presetn not lost");

        // pulse during a history read, access in the first cycle after it
        fork
            read_check(16'h8000);
            begin
                wait_apb_cycles(4);
                apb_presetn = 1'b0;
                wait_apb_cycles(1);
                apb_presetn = 1'b1;
            end
        join
        read_check(ADDR_DWELL, 1'b1);
        require(!last_error && last_read == 4, "read after apb_presetn");
        check_refusals();
        wait_turns(20);
        read_check(ADDR_STATUS);
        read_memory(1, 0, 4);
        require(position_words > 20, "position words during the APB resets");

        // apb_presetn in the wait state of a write, idle so that SCALE may land
        apb_write(ADDR_MODE, 32'd0);
        while (model.mode_active != MODE_IDLE)
            @(negedge adc_clk);
        apb_write(ADDR_FA_SHIFT, 32'd1);
        scale_written = 0;
        shift_changed = 0;
        for (int round = 0; round < 24; round++) begin
            wait_apb_cycles(round % 5);
            reset_in_wait_state(0.4 + 0.7 * real'(round % 4), 1 + round % 3);
            plain_read(ADDR_FA_SHIFT, data);
            plain_read(ADDR_SCALE, scale);
            if (verbose)
                $display("wait-state reset round %0d: FA_SHIFT %0d, SCALE %08h", round, data, scale);
            if (data != 32'd1) begin
                shift_changed++;
                apb_write(ADDR_FA_SHIFT, 32'd1);
            end
            if (scale == 32'h0001_0005) begin
                scale_written++;
                model.apply_write(ADDR_SCALE, scale);
                apb_write(ADDR_SCALE, scale_word);
            end else begin
                require(scale == scale_word, $sformatf("SCALE %08h after apb_presetn, written or kept", scale));
            end
        end
        $display("FIGURE wait_state_reset_scale_written %0d", scale_written);
        $display("FIGURE wait_state_reset_fa_shift_changed %0d", shift_changed);
        require(shift_changed == 0, $sformatf("FA_SHIFT kept through apb_presetn in a write's wait state (changed in %0d of 24 rounds)",
                                              shift_changed));
        read_registers();
    endtask

    task automatic test_modes();
        watchdog_cycles = 36000;
        orbit_amplitude = 0.03;
        set_carrier();
        configure(10, 5, 10, 1);
        apb_write(ADDR_CONTROL, 32'h2);
        apb_write(ADDR_MODE, 32'd2);
        wait_dwells(6);
        write_before_boundary(ADDR_MODE, 32'd1);
        wait_dwells(1);
        read_check(ADDR_STATUS);
        wait_dwells(5);
        read_check(ADDR_PHIST_PTR);
        write_in_mid_dwell(ADDR_MODE, 32'd0);
        wait_dwells(1);
        read_check(ADDR_STATUS);
        wait_dwells(2);
        apb_write(ADDR_CORR + 16'h0030, 32'h0_E000);
        apb_write(ADDR_CORR + 16'h0034, 32'h3_F800);
        wait_dwells(2);
        write_before_boundary(ADDR_MODE, 32'd2);
        wait_dwells(6);
        read_check(ADDR_STATUS);
        write_after_boundary(ADDR_MODE, 32'd1);
        wait_dwells(5);
        write_in_mid_dwell(ADDR_MODE, 32'd2);
        wait_dwells(6);
        read_check(ADDR_CAP_PTR);
        write_in_mid_dwell(ADDR_MODE, 32'd0);
        write_in_mid_dwell(ADDR_MODE, 32'd2);
        wait_dwells(6);
        write_before_boundary(ADDR_MODE, 32'd0);
        wait_dwells(3);
        write_in_mid_dwell(ADDR_MODE, 32'd3);
        read_check(ADDR_MODE);
        write_after_boundary(ADDR_MODE, 32'd2);
        wait_dwells(6);
        read_check(ADDR_STATUS);
        read_check(ADDR_CAP_PTR);
        read_check(ADDR_PHIST_PTR);
        read_all_acc();
        require(position_words > 90, "position words across mode changes");
    endtask

    task automatic test_marker();
        logic [31:0] status;
        watchdog_cycles = 34000;
        configure(8, 4, 8, 1);
        apb_write(ADDR_CONTROL, 32'h2);
        apb_write(ADDR_MODE, 32'd2);

        // a different gain at each position
        for (int k = 0; k < 4; k++)
            for (int p = 0; p < 4; p++)
                apb_write(16'(ADDR_CORR + 32 * k + 8 * p), 32'(65536 - 8192 * p));
        wait_turns(22);
        read_check(ADDR_STATUS);

        // early marker, after the sample turn has begun
        wait_marker_distance(97);
        next_marker = last_marker + 1 + 40;
        wait_turns(24);
        read_check(ADDR_CAP_PTR);
        read_check(ADDR_STATUS);

        // two missing markers, status read while the marker is lost
        wait_marker_distance(90);
        markers_to_drop = 2;
        wait_cycles(90 + TURN_SAMPLES + 20);
        read_check(ADDR_STATUS);
        require(last_read[2] && last_read[3], "marker lost live and since last read");
        wait_turns(3);
        read_check(ADDR_CAP_PTR);
        read_check(ADDR_STATUS);
        require(!last_read[2] && !last_read[3], "marker lost cleared");

        // one missing marker at a dwell boundary, not read until later
        while (!(model.dwell_count == model.dwell_length - 1 && next_marker - cycle == 60))
            @(negedge adc_clk);
        markers_to_drop = 1;
        wait_turns(4);
        read_check(ADDR_CAP_PTR);
        read_check(ADDR_STATUS);
        require(!last_read[2] && last_read[3], "marker lost since last read only");
        read_check(ADDR_STATUS);
        wait_turns(20);

        // early marker that ends a dwell
        while (!(model.dwell_count == model.dwell_length - 1 && next_marker - cycle == 97))
            @(negedge adc_clk);
        next_marker = last_marker + 1 + 60;
        wait_turns(22);
        read_check(ADDR_CAP_PTR);

        // Markers closer together than TURN_OFFSET: after a dwell start, as
        // a dwell boundary, three in a row (the middle one never starts a
        // sample turn) and with a smaller offset taken at the early boundary
        // (the earlier sample-turn start is overtaken and dropped)
        close_markers(0, 2, 4);
        close_markers(model.dwell_length - 1, 2, 5);
        close_markers(model.dwell_length - 1, 3, 3);
        require(model.dropped_starts == 1, "sample-turn start dropped for a third close marker");
        write_in_mid_dwell(ADDR_TURN_OFFSET, 32'd2);
        close_markers(model.dwell_length - 1, 2, 5);
        write_in_mid_dwell(ADDR_TURN_OFFSET, 32'd8);
        wait_turns(10);

        // offset change while running
        write_in_mid_dwell(ADDR_TURN_OFFSET, 32'd21);
        wait_turns(24);
        read_check(ADDR_STATUS);
        write_before_boundary(ADDR_TURN_OFFSET, 32'd1);
        wait_turns(22);
        read_check(ADDR_STATUS);

        // An early marker four cycles after an on-time dwell boundary makes
        // a first turn of four samples, which ends while the word of the
        // last good turn is still in flight. That word must keep the
        // coefficient of its own position. The offset is set to 1 first, so
        // that the short turn begins before the second marker.
        while (!(model.dwell_count == 0 && next_marker - cycle == 97 && model.last_turn_start == last_marker))
            @(negedge adc_clk);
        next_marker = last_marker + 4;
        wait_turns(4);
        require(model.restart_turns >= 6, "restarts seen");
        require(position_words > 30, "position words between the marker faults");

        // two electrodes silent, so the quotient reaches its clamp
        beam_x          = 1.0;
        beam_y          = 0.0;
        noise_amplitude = 0;
        wait_turns(20);

        // Three early markers within 50 cycles of a switch to idle. The
        // words of the last good turns still leave within the latency limit.
        write_before_boundary(ADDR_MODE, 32'd0);
        while (model.mode_active != MODE_IDLE)
            @(negedge adc_clk);
        marker_train(3, 16);
        wait_cycles(LATENCY_LIMIT + 100);
        require(model.tbt_expect.size() == 0, "position words left after the switch to idle");
        apb_write(ADDR_MODE, 32'd2);
        wait_turns(8);
    endtask

    task automatic test_marker_close();
        watchdog_cycles = 12000;
        configure(8, 4, 8, 1);
        apb_write(ADDR_MODE, 32'd2);
        wait_turns(12);
        close_markers(0, 2, 4);
    endtask

    function automatic void gain_beam();
        channel_gain    = '{1.0, 0.85, 1.12, 0.95};
        channel_phase   = '{0.0, 0.4, -0.3, 0.2};
        beam_x          = 0.06;
        beam_y          = 0.02;
        noise_amplitude = 3;
        scale_word      = {16'd20000, 16'd20000};
        set_carrier();
    endfunction

    // Next snapshot point, with on-time markers and a fixed dwell length
    function automatic longint next_snapshot_point();
        longint start;
        longint earliest;
        start    = model.last_dwell_start;
        earliest = model.gain_busy ? model.snapshot_cycle + COMPUTE_TIME : cycle - SNAPSHOT_LAG + 1;
        while (start < earliest)
            start += longint'(model.dwell_length) * TURN_SAMPLES;
        return start + SNAPSHOT_LAG;
    endfunction

    // The first dwell of full load has a snapshot point like any other, so
    // STATUS[4] is set from 49 cycles after its first sample and the update
    // lands one computation time later.
    task automatic gain_after_mode_return(int from_mode);
        longint first_sample;
        longint issued;
        longint seen_after;
        longint updates;
        longint before_re[4][4];
        longint before_im[4][4];
        int     changed;

        // loop off, and coefficients that its next update must move
        apb_write(ADDR_CONTROL, 32'h0);
        for (int k = 0; k < 4; k++)
            apb_write(16'(ADDR_CORR + 32 * k + 8 * k), 32'h1_0000);

        // The wait after the new mode is applied covers the 294-cycle tail
        // of the gain gate, so that the gate is shut at the return.
        apb_write(ADDR_MODE, 32'(from_mode));
        while (model.mode_active != from_mode)
            @(negedge adc_clk);
        wait_cycles(320);
        apb_write(ADDR_CONTROL, 32'h1);
        read_check(ADDR_STATUS);
        require(last_read[5] && model.all_full(), "windows full before the return to full load");

        // return to full load
        apb_write(ADDR_MODE, 32'd2);
        while (model.mode_active != MODE_FULL)
            @(negedge adc_clk);
        first_sample = model.last_dwell_start;
        updates      = model.gain_updates;
        before_re    = model.corr_re;
        before_im    = model.corr_im;

        // STATUS polled until a read issued past the snapshot point
        seen_after = -1;
        do begin
            issued = cycle;
            read_check(ADDR_STATUS);
            if (last_read[4])
                seen_after = issued - first_sample;
        end while (seen_after < 0 && issued < first_sample + SNAPSHOT_LAG + 10);
        $display("FIGURE gain_busy_read_after_mode_%0d_cycles %0d", from_mode, seen_after);
        require(seen_after >= 0, $sformatf("STATUS[4] set by the snapshot point of the first dwell after mode %0d",
                                           from_mode));

        // coefficients just after the update
        while (model.gain_updates == updates)
            @(negedge adc_clk);
        changed = 0;
        for (int k = 0; k < 4; k++)
            for (int p = 0; p < 4; p++)
                if (model.corr_re[k][p] != before_re[k][p] || model.corr_im[k][p] != before_im[k][p])
                    changed++;
        require(changed > 0, "first update after the return moves a coefficient");
        wait_cycles(30);
        read_corr();
    endtask

    // One ACC_I_LO read per snapshot, issued from 80 cycles before to 40
    // cycles after the snapshot point in steps of 4. The model is not told
    // of the reads, so the coefficients read back and the positions of the
    // dwells in which they act must be those of a run without them.
    task automatic acc_reads_against_loop();
        longint point;
        int     offset;
        for (int round = 0; round < 31; round++) begin
            offset = 4 * round - 80;
            point  = next_snapshot_point();
            while (cycle < point + offset)
                @(negedge adc_clk);
            read_check(16'(ADDR_ACC + 64 * (round % 4) + 16 * ((round / 4) % 4)));
            while (cycle <= point)
                @(negedge adc_clk);
            require(model.gain_busy && model.snapshot_cycle == point, "snapshot at the expected point");

            // coefficients of the update before this snapshot
            read_corr();
        end
        while (model.gain_busy)
            @(negedge adc_clk);
        wait_cycles(30);
        read_corr();
        wait_dwells(2);
    endtask

    // The ACC read case of the gain run alone, after the windows fill
    task automatic test_gain_acc();
        watchdog_cycles = 300000;
        gain_beam();
        configure(4, 4, 8, 2);
        apb_write(ADDR_BEAM_THRESH, 32'd100);
        apb_write(ADDR_CONTROL, 32'h1);
        apb_write(ADDR_MODE, 32'd2);
        while (model.gain_updates < 1)
            wait_dwells(1);
        acc_reads_against_loop();
    endtask

    task automatic test_gain();
        real y_before[4];
        real y_after[4];
        longint return_dwell;
        longint updates;
        longint previous_re[4][4];
        longint previous_im[4][4];
        int     abandon_after[3];
        int     early_phase[7];
        longint snapshot_at;
        int     changed;
        int     dwell_cycles;
        watchdog_cycles = 360000;
        abandon_after   = '{150, 500, 1000};
        early_phase     = '{11, 68, 68, 68, 69, 69, 69};
        gain_beam();

        // Offset 4 ends every sample turn before the switch edge reaches the
        // samples, so a dead electrode gives words of exactly zero.
        configure(4, 4, 8, 2);

        // the capture is never armed in this run, so a trigger leaves it idle
        apb_write(ADDR_CONTROL, 32'h4);
        read_check(ADDR_STATUS);
        apb_write(ADDR_MODE, 32'd2);
        wait_dwells(2);
        apb_write(ADDR_CORR + 16'h0048, 32'h0_C000);
        apb_write(ADDR_CORR + 16'h004C, 32'h0_1000);
        apb_write(ADDR_CORR + 16'h0018, 32'h1_4000);
        apb_write(ADDR_CONTROL, 32'h1);
        apb_write(ADDR_CORR, 32'h1_0000);

        // beam loss before the windows are full
        wait_dwells(5);
        read_acc(0, 0);
        beam_intensity = 0.0;
        wait_dwells(3);
        read_check(ADDR_STATUS);
        require(!last_read[5] && last_read[6], "windows not full and beam low after the loss");
        read_acc(0, 0);
        read_acc(3, 2);
        read_corr();

        // beam returns, the first update needs full windows again
        beam_intensity = 5000.0;
        return_dwell   = model.dwell_starts;

        // With no beam threshold, electrode C dead and B faint and inverted on
        // three channels, the first update meets zero denominators, a negative
        // reference and quotients beyond both ends of the coefficient range.
        // X then sits at its clamp, and the convergence is judged on Y.
        apb_write(ADDR_BEAM_THRESH, 32'd0);
        for (int k = 0; k < 4; k++)
            path_gain[k][2] = 0.0;
        path_gain[0][1] = 0.0004;
        path_gain[1][1] = -0.0004;
        path_gain[2][1] = -0.004;
        path_gain[3][1] = -0.004;
        wait_dwells(40);
        read_check(ADDR_STATUS);
        require(!last_read[5] && !last_read[6], "windows filling after the beam returns");
        clear_stats();
        stats_on = 1'b1;
        wait_dwells(40);
        position_means(stat_y, y_before);
        while (model.gain_updates < 1)
            wait_dwells(1);
        require(model.dwell_starts - return_dwell > 4 * WINDOW_DWELLS, "first update only after full windows");
        read_check(ADDR_STATUS);

        // With full windows every dwell update reads the oldest entry from
        // the SRAM. History reads of partition 0 are stepped one cycle at a
        // time across that read, so that some meet it in adjacent cycles.
        for (int step = 0; step < 9; step++) begin
            dwell_cycles = model.dwell_length * TURN_SAMPLES;
            while (cycle - model.last_dwell_start != (dwell_cycles - 6 + step) % dwell_cycles)
                @(negedge adc_clk);
            read_memory(4, model.last_history_address[0], 1);
        end
        require(model.all_full(), "windows full during the history sweep");

        // computations abandoned by GAIN_EN at several points of their
        // course, while the corrected positions are measured
        clear_stats();
        foreach (abandon_after[i]) begin
            while (!model.gain_busy)
                @(negedge adc_clk);
            wait_cycles(abandon_after[i]);
            apb_write(ADDR_CONTROL, 32'h0);
            apb_write(ADDR_CONTROL, 32'h1);
        end
        require(model.gain_abandons == 3, "computations abandoned");
        position_means(stat_y, y_after);
        stats_on = 1'b0;
        $display("gain loop: Y spread over positions %0.1f before, %0.1f after", spread(y_before), spread(y_after));
        require(spread(y_before) > 50.0, "channel gains visible before the loop acts");
        require(spread(y_after) < 0.1 * spread(y_before), "gain loop converged");
        require(model.gain_zero_den > 0, "zero denominator met");
        require(model.gain_clamp_high > 0 && model.gain_clamp_low > 0, "coefficients clamped at both ends");
        read_corr();
        read_all_acc();

        // all electrodes back, first snapshot after a return to full load
        restore_paths();
        apb_write(ADDR_BEAM_THRESH, 32'd100);
        apb_write(ADDR_TURN_OFFSET, 32'd3);
        gain_after_mode_return(MODE_ORBIT);
        gain_after_mode_return(MODE_IDLE);
        acc_reads_against_loop();
        apb_write(ADDR_TURN_OFFSET, 32'd4);

        // electrodes restored, beam threshold back and one channel gain
        // moved, so that the next snapshot differs from the last update
        restore_paths();
        channel_gain[2] = 1.16;
        set_carrier();
        wait_dwells(1);
        apb_write(ADDR_BEAM_THRESH, 32'd200000);
        while (model.gain_busy)
            @(negedge adc_clk);
        while (!model.gain_busy)
            @(negedge adc_clk);
        updates     = model.gain_updates;
        previous_re = model.corr_re;
        previous_im = model.corr_im;
        snapshot_at = model.snapshot_cycle;

        // Seven early markers, 257 cycles in all, bring the sixth dwell start
        // after the snapshot to 2,046 cycles from it: too early for the
        // update by two cycles, so the coefficients read there are the old
        // ones. The beam is lost while the computation runs. The first marker
        // makes a restart only seven samples long, which ends before the last
        // good turn's word has left the partitions.
        foreach (early_phase[i]) begin
            wait_marker_distance(97);
            next_marker = last_marker + 1 + early_phase[i];
            wait_turns(2);
        end
        beam_intensity  = 0.0;
        noise_amplitude = 0;
        while (model.last_dwell_start < snapshot_at + COMPUTE_TIME - 60)
            @(negedge adc_clk);
        require(model.last_dwell_start == snapshot_at + COMPUTE_TIME - 2, "dwell start two cycles short of the update");
        require(model.gain_busy, "update held for the next dwell");
        wait_cycles(60);
        changed = 0;
        for (int k = 0; k < 4 && changed < 2; k++)
            for (int p = 0; p < 4 && changed < 2; p++)
                if (model.new_valid[k][p] && (model.new_re[k][p] != model.corr_re[k][p]
                                              || model.new_im[k][p] != model.corr_im[k][p])) begin
                    read_check(16'(ADDR_CORR + 32 * k + 8 * p));
                    read_check(16'(ADDR_CORR + 32 * k + 8 * p + 4));
                    changed++;
                end
        require(changed > 0, "update changes a coefficient");
        require(model.gain_busy, "coefficients read before the update");
        read_check(ADDR_STATUS);
        require(!last_read[5] && last_read[6], "windows cleared by the loss");

        // the update still lands a dwell later
        wait_dwells(2);
        read_corr();
        read_acc(1, 3);
        require(model.gain_updates == updates + 1, "update of the snapshot taken before the loss");
        require(model.corr_re != previous_re || model.corr_im != previous_im,
                "update after the loss differs from the one before");
        require(model.beam_losses > 0, "beam loss seen by the history");
        require(model.zero_sums > 0, "position words with a zero sum");
    endtask

    task automatic test_blank_dwell();
        real mean_short;
        real mean_long;
        real mean_blanked;
        real mean_clear;
        int  address;
        longint dwell_sum;
        watchdog_cycles = 68000;
        harmonic        = 45;
        beam_intensity  = 6000.0;
        beam_x          = 0.04;
        beam_y          = -0.02;
        noise_amplitude = 3;
        set_carrier();
        configure(8, 4, 12, 8);
        read_check(ADDR_BLANK_GAIN);
        require(last_read == 74681, "BLANK_GAIN of 12 blanked samples");
        apb_write(ADDR_MODE, 32'd2);
        wait_dwells(6);
        clear_stats();
        stats_on = 1'b1;
        wait_dwells(12);
        stats_on = 1'b0;
        mean_blanked = stat_blank_sum / real'(stat_blank_count);
        mean_clear   = stat_clear_sum / real'(stat_clear_count);
        mean_short   = (stat_blank_sum + stat_clear_sum) / real'(stat_blank_count + stat_clear_count);

        // near full scale, largest blank gain and coefficients, so that the
        // corrected words of blanked turns saturate
        beam_intensity = 29000.0;
        apb_write(ADDR_BLANK_GAIN, 32'h3_FFFF);
        for (int k = 0; k < 4; k++)
            for (int p = 0; p < 4; p++)
                apb_write(16'(ADDR_CORR + 32 * k + 8 * p), (k == p) ? 32'h2_0001 : 32'h1_FFFF);
        wait_dwells(5);
        read_corr();
        require(model.saturated_words > 0, "corrected words saturated");
        beam_intensity = 6000.0;
        apb_write(ADDR_BLANK_GAIN, 32'd74681);
        for (int k = 0; k < 4; k++)
            for (int p = 0; p < 4; p++)
                apb_write(16'(ADDR_CORR + 32 * k + 8 * p), 32'h1_0000);
        wait_dwells(2);

        apb_write(ADDR_DWELL, 32'd256);
        wait_dwells(1);
        clear_stats();
        stats_on = 1'b1;
        wait_dwells(1);
        stats_on = 1'b0;
        mean_long = (stat_blank_sum + stat_clear_sum) / real'(stat_blank_count + stat_clear_count);
        wait_cycles(120);
        address = model.last_history_address[0];
        for (int k = 0; k < 4; k++)
            read_memory(4 + k, model.last_history_address[k], 1);
        read_acc(2, model.last_history_position);
        dwell_sum = longint'($signed(model.memory_value(4, address) >> 32));
        $display("blanking: mean sum %0.1f blanked, %0.1f unblanked, %0.1f at dwell 4, %0.1f at dwell 256",
                 mean_blanked, mean_clear, mean_short, mean_long);
        require(stat_blank_count + stat_clear_count > 200, "long dwell measured");
        require(mean_blanked > 0.998 * mean_clear && mean_blanked < 1.002 * mean_clear,
                "blanked and unblanked sums within 0.2%");
        require(mean_long > 0.998 * mean_short && mean_long < 1.002 * mean_short,
                "sums at dwell 4 and 256 within 0.2%");
        require(dwell_sum > 64'sh100_0000 || dwell_sum < -64'sh100_0000, "dwell sum beyond 24 bits");
    endtask

    task automatic test_readout();
        int choice;
        int entry;
        watchdog_cycles = 56000;
        orbit_amplitude = 0.03;
        set_carrier();
        configure(8, 4, 8, 1);
        apb_write(ADDR_CONTROL, 32'h2);
        apb_write(ADDR_MODE, 32'd2);
        wait_dwells(20);

        // capture and position-history reads swept across the turn, so that
        // some meet the write of the same memory
        for (int step = 0; step < 33; step++) begin
            while (cycle - model.last_sample_start != 3 * step)
                @(negedge adc_clk);
            if (step % 2 == 0)
                read_memory(step % 4, (model.cap_count + 512 - 1 - step % 3) % 512, 1);
            else
                read_memory(8, (model.phist_pointer + 512 - 1 - step % 3) % 512, 1);
        end

        // history and ACC reads swept across the dwell start, where the
        // dwell's read-modify-write falls
        for (int step = 0; step < 26; step++) begin
            while (cycle - model.last_dwell_start != (step < 10 ? model.dwell_length * TURN_SAMPLES - 30 + 3 * step
                                                                : 3 * (step - 10)))
                @(negedge adc_clk);
            entry = step % 4;
            case (step % 3)
                0: read_memory(4 + entry, model.last_history_address[entry], 1);
                1: read_memory(4 + entry, 128 * model.dwell_position + model.pointer[entry][model.dwell_position], 1);
                default: read_acc(entry, model.dwell_position);
            endcase
        end

        for (int i = 0; i < 16; i++) begin
            choice = random_range(0, 2);
            case (choice)
                0: read_check(ADDR_STATUS);
                1: read_acc(random_range(0, 3), random_range(0, 3));
                default: begin
                    read_check(ADDR_CAP_PTR);
                    read_check(ADDR_PHIST_PTR);
                end
            endcase
            wait_cycles(random_range(0, 120));
        end

        // trigger in a gap made by an offset change, and a second one in a
        // later gap while the post-trigger words are still being written
        apb_write(ADDR_CAP_POST, 32'd30);
        write_in_mid_dwell(ADDR_TURN_OFFSET, 32'd12);
        apb_write(ADDR_CONTROL, 32'h4);
        wait_turns(12);
        write_in_mid_dwell(ADDR_TURN_OFFSET, 32'd14);
        apb_write(ADDR_CONTROL, 32'h4);
        read_check(ADDR_STATUS);
        require(model.cap_state == CAPTURE_POST && model.cap_post_left < 30,
                "second trigger after some post-trigger words");
        wait_turns(40);
        read_check(ADDR_STATUS);
        read_check(ADDR_CAP_PTR);
        require(model.cap_state == CAPTURE_DONE, "capture done after its post-trigger words");
        read_memory(2, (model.cap_count + 500) % 512, 12);

        // trigger once done, then re-arm in the same gap and trigger with
        // no post-trigger words
        write_in_mid_dwell(ADDR_TURN_OFFSET, 32'd8);
        apb_write(ADDR_CONTROL, 32'h4);
        read_check(ADDR_CAP_PTR);
        apb_write(ADDR_CONTROL, 32'h2);
        read_check(ADDR_STATUS);
        read_check(ADDR_CAP_PTR);
        wait_turns(20);
        apb_write(ADDR_CAP_POST, 32'd0);
        write_in_mid_dwell(ADDR_TURN_OFFSET, 32'd9);
        apb_write(ADDR_CONTROL, 32'h4);
        wait_turns(20);
        read_check(ADDR_STATUS);
        read_check(ADDR_CAP_PTR);
        read_memory(1, 0, 4);

        // Re-arm and stop four words after the trigger, far short of the
        // words the first capture left. Only partition 0 shows its state, so
        // the entries just past the last word are read in every partition.
        apb_write(ADDR_CAP_POST, 32'd4);
        write_in_mid_dwell(ADDR_TURN_OFFSET, 32'd10);
        apb_write(ADDR_CONTROL, 32'h2);
        apb_write(ADDR_CONTROL, 32'h4);
        require(model.cap_state == CAPTURE_POST, "short capture triggered");
        wait_turns(16);
        read_check(ADDR_STATUS);
        read_check(ADDR_CAP_PTR);
        require(model.cap_state == CAPTURE_DONE, "short capture done");
        require(model.memory_known(0, model.cap_count + 1), "earlier words past the short capture");
        for (int k = 0; k < 4; k++)
            read_memory(k, model.cap_count, 2);
        require(apb_checked > 150, "readouts checked");
    endtask

    // Small values reach the range checks and whole words the bits outside
    // the fields. Settings that need a quiet stream, and the capture
    // controls, are left to the directed tests.
    task automatic random_register_write();
        logic [15:0] address;
        logic [31:0] data;
        address = 16'(4 * random_range(0, 127));
        data    = (random_range(0, 1) == 1) ? next_random() : 32'(random_range(0, 300));
        if (address == ADDR_CONTROL)
            data = data & ~32'h6;
        if (model.write_class(address, data) == WRITE_QUIET && !model.write_refused(address, data))
            return;
        apb_write(address, data);
    endtask

    task automatic test_random();
        int  length;
        int  action;
        int  offset;
        int  dwell;
        int  blank;
        int  shift;
        logic [15:0] address;
        watchdog_cycles = 44000;
        harmonic        = random_range(5, 40);
        beam_intensity  = real'(random_range(2000, 7000));
        beam_x          = real'(random_range(-80, 80)) / 1000.0;
        beam_y          = real'(random_range(-80, 80)) / 1000.0;
        orbit_amplitude = real'(random_range(0, 40)) / 1000.0;
        for (int k = 0; k < 4; k++) begin
            channel_gain[k]  = real'(random_range(880, 1120)) / 1000.0;
            channel_phase[k] = real'(random_range(-500, 500)) / 1000.0;
        end
        set_carrier();
        scale_word = {16'(random_range(0, 65535)), 16'(random_range(0, 65535))};
        offset = random_range(6, 60);
        dwell  = random_range(4, 9);
        blank  = random_range(0, 20);
        shift  = random_range(0, 3);
        $display("random: harmonic %0d, offset %0d, dwell %0d, blank %0d, fa shift %0d", harmonic, offset, dwell,
                 blank, shift);
        configure(offset, dwell, blank, shift);
        apb_write(ADDR_NCO_PHASE, next_random());
        apb_write(ADDR_CONTROL, 32'h2);
        apb_write(ADDR_MODE, 32'd2);
        length = 16000;
        void'($value$plusargs("cycles=%d", length));
        watchdog_cycles = length + 11000;
        while (cycle < length) begin
            action = random_range(0, 15);
            case (action)
                0: write_in_mid_dwell(ADDR_MODE, 32'(random_range(0, 2)));
                1: write_before_boundary(ADDR_MODE, 32'(random_range(1, 2)));
                2: apb_write(16'(16'h0100 + 4 * random_range(0, 31)), 32'(random_range(60000, 72000)));
                3: apb_write(ADDR_NCO_PHASE, next_random());
                4: apb_write(ADDR_BLANK, 32'(random_range(0, 30)));
                5: apb_write(ADDR_DWELL, 32'(random_range(4, 10)));
                6: write_in_mid_dwell(ADDR_TURN_OFFSET, 32'(random_range(6, 70)));
                7: random_register_write();
                8: read_check(16'(4 * random_range(0, 127)));
                9: read_check(16'(16'h0100 + 4 * random_range(0, 95)));
                10: read_memory(random_range(0, 8), random_range(0, 511), 2);
                11: begin
                    wait_marker_distance(97);
                    // Count from this cycle, not from last_marker: after dropped markers
                    // last_marker is whole turns behind and the marker would fall in the past.
                    next_marker = cycle + random_range(model.offset_in_use + 1, 96);
                    if (verbose)
                        $display("early marker at cycle %0d", next_marker);
                    wait_turns(1);
                end
                12: begin
                    wait_marker_distance(50);
                    markers_to_drop = random_range(1, 2);
                    if (verbose)
                        $display("%0d markers dropped from cycle %0d", markers_to_drop, next_marker);
                end
                13: apb_write(ADDR_BLANK_GAIN, 32'(random_range(65536, 90000)));
                14: begin
                    read_check(ADDR_STATUS);
                    read_check(ADDR_CAP_PTR);
                    read_check(ADDR_PHIST_PTR);
                end
                default: apb_write(ADDR_NCO_FTW, tuning_word(random_range(5, 40)));
            endcase
            if (model.mode_active == MODE_IDLE && random_range(0, 1) == 1)
                apb_write(ADDR_MODE, 32'd2);
            wait_cycles(random_range(50, 1500));
        end
        read_registers();
        read_corr();
        read_all_acc();
        require(position_words > 50, "position words in the random run");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        random_state    = 32'h9E37_79B9 ^ 32'(seed * 7919);
        watchdog_cycles = 100000;
        bench_start();
        case (test_name)
            "workload":    test_workload();
            "orbit":       mode_run_readout(MODE_ORBIT);
            "idle":        mode_run_readout(MODE_IDLE);
            "adc_reset":   test_adc_reset();
            "apb_reset":   test_apb_reset();
            "modes":       test_modes();
            "marker":      test_marker();
            "marker_close": test_marker_close();
            "gain":        test_gain();
            "gain_acc":    test_gain_acc();
            "blank_dwell": test_blank_dwell();
            "readout":     test_readout();
            "random":      test_random();
            default:       fail({"unknown test ", test_name});
        endcase
        wait_cycles(400);
        require(clipped == 0, "stimulus within 16 bits");
        finish_run();
    end

endmodule
