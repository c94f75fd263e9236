// ============================================================================
// xprop_tb.sv            control outputs and data words known after reset
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

    localparam int IDLE_CYCLES   = 1000;
    localparam int FULL_CYCLES   = 3000;
    localparam int TURN_SAMPLES  = 98;
    localparam int HARMONIC      = 23;
    localparam int CAPTURE_WORDS = 4;
    localparam real TWO_PI       = 6.283185307179586;

    localparam logic [15:0] ADDR_MODE     = 16'h0004;
    localparam logic [15:0] ADDR_CONTROL  = 16'h0008;
    localparam logic [15:0] ADDR_NCO_FTW  = 16'h0020;
    localparam logic [15:0] ADDR_SCALE    = 16'h0028;
    localparam logic [15:0] ADDR_FA_SHIFT = 16'h002C;
    localparam logic [15:0] ADDR_CAP_PTR  = 16'h0038;
    localparam logic [15:0] ADDR_CAPTURE  = 16'h4000;

    logic        adc_clk     = 1'b0;
    logic        apb_pclk    = 1'b0;
    logic        adc_rst_n;
    logic        apb_presetn;
    logic [15:0] adc_data [4];
    logic        rev_marker  = 1'b0;
    logic [15:0] apb_paddr   = 'x;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'bx;
    logic [31:0] apb_pwdata  = 'x;
    logic [3:0]  sw_ctrl;
    logic        tbt_valid;
    logic [1:0]  tbt_tag;
    logic [31:0] tbt_data;
    logic        fa_valid;
    logic [1:0]  fa_tag;
    logic [31:0] fa_data;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [20:0] scan_out;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    // Test and scan are off and the marker arrives every 98 cycles. The ADC
    // samples stay unknown for the whole run, or with +known_samples become
    // a known tone once both resets have ended.
    fireworm_bpm dut (
        .adc_clk      (adc_clk),
        .adc_rst_n    (adc_rst_n),
        .adc_ch0_data (adc_data[0]),
        .adc_ch1_data (adc_data[1]),
        .adc_ch2_data (adc_data[2]),
        .adc_ch3_data (adc_data[3]),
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
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (21'bx),
        .scan_out     (scan_out)
    );

    always #4.25 adc_clk = ~adc_clk;
    always #10.0 apb_pclk = ~apb_pclk;

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------
    localparam int SIGNALS = 5 + 6 * 4;

    function automatic logic [SIGNALS-1:0] unknown();
        logic [SIGNALS-1:0] flags;
        flags[0] = $isunknown(sw_ctrl);
        flags[1] = $isunknown(tbt_valid);
        flags[2] = $isunknown(fa_valid);
        flags[3] = $isunknown(apb_pready);
        flags[4] = $isunknown(apb_pslverr);
        flags[5 +: 6]  = partition(dut.u_chan0.word_valid, dut.u_chan0.res_valid, dut.u_chan0.cap_ack,
                                   dut.u_chan0.acc_full, dut.u_chan0.acc_low, dut.u_chan0.cap_state);
        flags[11 +: 6] = partition(dut.u_chan1.word_valid, dut.u_chan1.res_valid, dut.u_chan1.cap_ack,
                                   dut.u_chan1.acc_full, dut.u_chan1.acc_low, dut.u_chan1.cap_state);
        flags[17 +: 6] = partition(dut.u_chan2.word_valid, dut.u_chan2.res_valid, dut.u_chan2.cap_ack,
                                   dut.u_chan2.acc_full, dut.u_chan2.acc_low, dut.u_chan2.cap_state);
        flags[23 +: 6] = partition(dut.u_chan3.word_valid, dut.u_chan3.res_valid, dut.u_chan3.cap_ack,
                                   dut.u_chan3.acc_full, dut.u_chan3.acc_low, dut.u_chan3.cap_state);
        return flags;
    endfunction

    function automatic logic [5:0] partition(input logic word_valid, input logic res_valid,
                                             input logic cap_ack, input logic acc_full,
                                             input logic acc_low, input logic [1:0] cap_state);
        return {$isunknown(cap_state), $isunknown(acc_low), $isunknown(acc_full),
                $isunknown(cap_ack), $isunknown(res_valid), $isunknown(word_valid)};
    endfunction

    function automatic string signal_name(int index);
        string names [6] = '{"word_valid", "res_valid", "cap_ack", "acc_full", "acc_low", "cap_state"};
        string top [5] = '{"sw_ctrl", "tbt_valid", "fa_valid", "apb_pready", "apb_pslverr"};
        if (index < 5) begin
            return top[index];
        end
        return $sformatf("u_chan%0d.%s", (index - 5) / 6, names[(index - 5) % 6]);
    endfunction

    // ------------------------------------------------------------------------
    // Check on every cycle after reset
    // ------------------------------------------------------------------------
    // A data word counts while its valid is exactly 1. The streams are
    // counted in every run, but only a run with known samples reports them.
    localparam int TBT     = 0;
    localparam int FA      = 1;
    localparam int CAPTURE = 2;

    logic               checking = 1'b0;
    int                 cycle    = 0;
    logic [SIGNALS-1:0] seen_unknown = '0;
    int                 first_cycle [SIGNALS];
    bit                 known_samples;
    string              stream_name [3] = '{"tbt_data", "fa_data", "capture"};
    int                 data_words [3] = '{0, 0, 0};
    int                 unknown_words [3] = '{0, 0, 0};
    string              first_unknown [3];

    function automatic void count_word(int stream, logic [31:0] word, string where);
        if ($isunknown(word)) begin
            if (unknown_words[stream] == 0) begin
                first_unknown[stream] = $sformatf("cycle %0d, %s", cycle, where);
            end
            unknown_words[stream]++;
        end
        data_words[stream]++;
    endfunction

    always @(negedge adc_clk) begin
        logic [SIGNALS-1:0] flags;
        if (checking) begin
            flags = unknown();
            for (int i = 0; i < SIGNALS; i++) begin
                if (flags[i] && !seen_unknown[i]) begin
                    seen_unknown[i] = 1'b1;
                    first_cycle[i] = cycle;
                end
            end
            if (tbt_valid === 1'b1) begin
                count_word(TBT, tbt_data, $sformatf("tag %0d", tbt_tag));
            end
            if (fa_valid === 1'b1) begin
                count_word(FA, fa_data, $sformatf("tag %0d", fa_tag));
            end
            cycle++;
        end
    end

    always @(posedge adc_clk) begin
        rev_marker <= cycle % TURN_SAMPLES == 40;
    end

    // ------------------------------------------------------------------------
    // ADC samples
    // ------------------------------------------------------------------------
    // Harmonic 23 of the turn on every channel, with a gain and phase of
    // its own, so that the four electrodes differ in every position.
    real carrier [4][TURN_SAMPLES];

    initial begin
        for (int k = 0; k < 4; k++) begin
            for (int n = 0; n < TURN_SAMPLES; n++) begin
                carrier[k][n] = (8000.0 + 1500.0 * k) * $cos(TWO_PI * HARMONIC * n / TURN_SAMPLES + 0.4 * k);
            end
        end
    end

    always @(negedge adc_clk) begin
        if (known_samples && checking) begin
            for (int k = 0; k < 4; k++) begin
                adc_data[k] = 16'($rtoi(carrier[k][cycle % TURN_SAMPLES]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB transfers
    // ------------------------------------------------------------------------
    task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata);
        int waited = 0;
        @(posedge apb_pclk);
        apb_paddr  <= address;
        apb_pwdata <= write ? wdata : 'x;
        apb_pwrite <= write;
        apb_psel   <= 1'b1;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        do begin
            @(posedge apb_pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 200);
        rdata = apb_prdata;
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            $display("xprop: FAIL %s of %04h ended with pready %b, pslverr %b", write ? "write" : "read",
                     address, apb_pready, apb_pslverr);
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_paddr   <= 'x;
        apb_pwdata  <= 'x;
        apb_pwrite  <= 1'bx;
    endtask

    task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        apb_transfer(1'b1, address, data, ignored);
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
        apb_transfer(1'b0, address, 'x, data);
    endtask

    // ------------------------------------------------------------------------
    // Resets, idle, settings, full load and capture readout
    // ------------------------------------------------------------------------
    // MODE resets to idle, where the partitions' gates stay closed. Every
    // address and write data is unknown outside its transfer.
    initial begin
        int          failed;
        int          full_start;
        logic [31:0] word;
        logic [15:0] address;
        string       samples;

        known_samples = $test$plusargs("known_samples");
        samples       = known_samples ? "known" : "unknown";

        // Both resets start unknown, as at power-up
        #3;
        adc_rst_n   = 1'b0;
        apb_presetn = 1'b0;
        #(10 * 20 + 7);
        adc_rst_n = 1'b1;
        #(3 * 20 + 5);
        apb_presetn = 1'b1;
        checking = 1'b1;

        repeat (IDLE_CYCLES) @(posedge adc_clk);

        // Settings, capture armed, then full load
        apb_write(ADDR_NCO_FTW, 32'($rtoi(HARMONIC * 4294967296.0 / TURN_SAMPLES)));
        apb_write(ADDR_SCALE, {16'd21000, 16'd19000});
        apb_write(ADDR_FA_SHIFT, 32'd1);
        apb_write(ADDR_CONTROL, 32'd2);
        apb_write(ADDR_MODE, 32'd2);
        full_start = cycle;

        wait (cycle == full_start + FULL_CYCLES);

        // Capture readout
        apb_read(ADDR_CAP_PTR, word);
        if ($isunknown(word) || word < CAPTURE_WORDS) begin
            $display("xprop: FAIL CAP_PTR reads %0d, fewer than %0d captured words", word, CAPTURE_WORDS);
        end
        for (int k = 0; k < 4; k++) begin
            for (int a = 0; a < CAPTURE_WORDS; a++) begin
                for (int half = 0; half < 2; half++) begin
                    address = ADDR_CAPTURE + 16'(4096 * k + 8 * a + 4 * half);
                    apb_read(address, word);
                    count_word(CAPTURE, word, $sformatf("address %04h", address));
                end
            end
        end

        // A run that never reached full load would check little
        if (data_words[TBT] == 0) begin
            $display("xprop: FAIL no turn-by-turn word in full load");
        end

        failed = 0;
        for (int i = 0; i < SIGNALS; i++) begin
            if (seen_unknown[i]) begin
                failed++;
                $display("xprop: FAIL %s unknown from cycle %0d after reset", signal_name(i), first_cycle[i]);
            end
        end
        $display("xprop: %0d control outputs known for %0d cycles in idle and %0d in full load with %s samples, %0d unknown",
                 SIGNALS - failed, full_start, cycle - full_start, samples, failed);

        if (known_samples) begin
            report_words();
        end
        $finish;
    end

    task automatic report_words();
        int words_total   = 0;
        int unknown_total = 0;
        for (int i = 0; i < 3; i++) begin
            if (data_words[i] == 0) begin
                $display("xprop: FAIL no %s word checked", stream_name[i]);
            end
            if (unknown_words[i] > 0) begin
                $display("xprop: FAIL %s unknown while valid in %0d of %0d words, first at %s", stream_name[i],
                         unknown_words[i], data_words[i], first_unknown[i]);
            end
            words_total   += data_words[i];
            unknown_total += unknown_words[i];
        end
        $display("xprop: %0d of %0d data words known while valid (tbt_data %0d of %0d, fa_data %0d of %0d, capture %0d of %0d), %0d unknown",
                 words_total - unknown_total, words_total,
                 data_words[TBT] - unknown_words[TBT], data_words[TBT],
                 data_words[FA] - unknown_words[FA], data_words[FA],
                 data_words[CAPTURE] - unknown_words[CAPTURE], data_words[CAPTURE], unknown_total);
    endtask

endmodule
