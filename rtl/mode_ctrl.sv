// ============================================================================
// mode_ctrl.sv           power modes and root clock-gate enables
// ============================================================================

module mode_ctrl (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [1:0] cfg_mode,
    input  logic       boundary,
    // Unused since the stop tails count cycles
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic       turn_begin,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic       dwell_begin,
    input  logic       cap_busy,
    input  logic       hist_busy,
    input  logic       phist_busy,

    output logic [1:0] active_mode,
    output logic       mode_restart,
    output logic       mode_running,
    output logic       mode_full,
    output logic       sample_enable,

    output logic [3:0] en_front,
    output logic [3:0] en_turn,
    output logic [3:0] en_capture,
    output logic [3:0] en_history,
    output logic       en_position,
    output logic       en_gain,
    output logic       en_poshist
);

    localparam logic [1:0] MODE_IDLE  = 2'd0;
    localparam logic [1:0] MODE_FULL  = 2'd2;

    // three turns of 98 cycles, and the integrate-and-dump drain
    localparam logic [8:0] TAIL_CYCLES  = 9'd294;
    localparam logic [3:0] FRONT_CYCLES = 4'd15;

    logic [1:0] next_mode;
    logic       pending;
    logic [8:0] run_tail;
    logic [8:0] full_tail;
    logic [3:0] front_tail;

    logic [1:0] active_next;
    logic       run_now;
    logic       full_now;
    logic       front_on;
    logic       turn_on;
    logic       full_on;
    logic       run_soon;
    logic       full_soon;
    logic       sample_next;

    // ------------------------------------------------------------------------
    // Requested mode, taken at a boundary and applied at the dwell start
    // ------------------------------------------------------------------------
    assign mode_restart = boundary & (cfg_mode != active_mode);
    assign mode_running = (active_mode != MODE_IDLE);
    assign mode_full    = (active_mode == MODE_FULL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_mode <= MODE_IDLE;
            pending   <= 1'b0;
        end else if (boundary) begin
            next_mode <= cfg_mode;
            pending   <= 1'b1;
        end else if (dwell_begin) begin
            pending <= 1'b0;
        end
    end

    assign active_next = dwell_begin ? next_mode : active_mode;
    assign run_now     = (active_next != MODE_IDLE);
    assign full_now    = (active_next == MODE_FULL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_mode <= MODE_IDLE;
        end else begin
            active_mode <= active_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stop tails
    // ------------------------------------------------------------------------
    // A stopping function keeps the units after it clocked for 294 cycles
    // (three turns) and the front for 15, counted from the last cycle of the
    // old mode. A tail counted in turn starts ended too soon when early
    // markers followed the change, before the words in flight had left.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_tail   <= 9'd0;
            full_tail  <= 9'd0;
            front_tail <= 4'd0;
        end else begin
            if (run_now) begin
                run_tail   <= TAIL_CYCLES;
                front_tail <= FRONT_CYCLES;
            end else begin
                if (run_tail != 9'd0) begin
                    run_tail <= run_tail - 9'd1;
                end
                if (front_tail != 4'd0) begin
                    front_tail <= front_tail - 4'd1;
                end
            end

            if (full_now) begin
                full_tail <= TAIL_CYCLES;
            end else if (full_tail != 9'd0) begin
                full_tail <= full_tail - 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gate enables
    // ------------------------------------------------------------------------
    // A gate also opens while a mode that needs it waits for its dwell
    // start, so that its units see the clock edge that ends that cycle.
    assign run_soon  = (boundary & (cfg_mode != MODE_IDLE)) | (pending & (next_mode != MODE_IDLE));
    assign full_soon = (boundary & (cfg_mode == MODE_FULL)) | (pending & (next_mode == MODE_FULL));

    assign front_on = run_now | run_soon | (front_tail != 4'd0);
    assign turn_on  = run_now | run_soon | (run_tail != 9'd0);
    assign full_on  = full_now | full_soon | (full_tail != 9'd0);

    // The top root gates are open during reset, so the reset registers
    // behind them see clock edges. Edge-triggered simulation needs these
    // when the reset is low from time zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_position <= 1'b1;
            en_gain     <= 1'b1;
            en_poshist  <= 1'b1;
        end else begin
            en_position <= turn_on;
            en_gain     <= full_on;
            en_poshist  <= full_on | phist_busy;
        end
    end

    // Each partition's enables come from its own registers at its pins
    for (genvar k = 0; k < 4; k++) begin : g_part
        enable_regs u_enable_regs (
            .clk        (clk),
            .rst_n      (rst_n),
            .front_on   (front_on),
            .turn_on    (turn_on),
            .capture_on (full_on | cap_busy),
            .history_on (full_on | hist_busy),
            .en_front   (en_front[k]),
            .en_turn    (en_turn[k]),
            .en_capture (en_capture[k]),
            .en_history (en_history[k])
        );
    end

    // The top's sample registers must already run two cycles before the
    // first sample of a dwell, which is before the boundary has been
    // registered, so their gate also opens on the requested mode. The
    // enable is a register, computed from the pending and active modes of
    // the next cycle, so only a newly requested mode opens the gate one
    // cycle later than the request.
    assign sample_next = (cfg_mode != MODE_IDLE)
                       | (~boundary & ~dwell_begin & pending & (next_mode != MODE_IDLE))
                       | run_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_enable <= 1'b0;
        end else begin
            sample_enable <= sample_next;
        end
    end

endmodule
