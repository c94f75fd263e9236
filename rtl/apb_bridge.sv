// ============================================================================
// apb_bridge.sv          sample-clock side of the register bridge
// ============================================================================

module apb_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Handshake with the APB side
    input  logic        req,
    input  logic [15:2] req_addr,
    input  logic        req_write,
    input  logic [31:0] req_wdata,
    output logic        ack,
    output logic        idle,
    output logic        ready,
    input  logic        resync,
    output logic [31:0] rsp_data,
    output logic        rsp_error,

    // Register file
    output logic        reg_write,
    output logic        reg_read,
    output logic [6:0]  reg_index,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error,
    input  logic        reg_read_error,

    // Window sums
    input  logic        gain_acc_start,
    input  logic [1:0]  gain_acc_electrode,
    output logic        gain_acc_done,
    input  logic        gain_acc_hold,
    output logic [1:0]  acc_sel [4],
    output logic        acc_load,
    input  logic [39:0] acc_i [4],
    input  logic [39:0] acc_q [4],
    input  logic [7:0]  acc_fill [4],

    // Capture and history readout
    output logic        cap_busy,
    output logic        hist_busy,
    output logic [3:0]  cap_rd,
    output logic        cap_mem,
    output logic [8:0]  cap_addr,
    output logic        cap_high,
    input  logic [3:0]  cap_ack,
    input  logic [31:0] cap_data [4],

    // Position history readout
    output logic        phist_busy,
    output logic        phist_rd,
    output logic [8:0]  phist_addr,
    output logic [1:0]  phist_word,
    input  logic        phist_ack,
    input  logic [31:0] phist_data
);

    typedef enum logic [2:0] {
        ST_IDLE,
        ST_DECODE,
        ST_ACC,
        ST_OPEN,
        ST_READ,
        ST_WAIT,
        ST_FINISH,
        ST_ACK
    } state_t;

    typedef enum logic [1:0] {
        SV_IDLE,
        SV_SETTLE,
        SV_DONE
    } service_t;

    state_t      state;
    state_t      state_next;
    logic        req_sync;
    logic        resync_sync;
    logic        seen_low;
    logic        accept;
    logic [15:2] addr;
    logic        write;
    logic [31:0] wdata;
    logic        open_count;
    logic        hist_read_busy;

    logic        is_low;
    logic        is_reg;
    logic        is_acc;
    logic        is_cap;
    logic        is_hist;
    logic        is_phist;
    logic [1:0]  channel;
    logic        is_mem;

    logic        bridge_acc_pend;
    logic        gain_acc_pend;
    logic [1:0]  gain_acc_electrode_q;
    service_t    service;
    logic        owner_gain;
    logic [2:0]  settle;
    logic        acc_ready;
    logic [7:0]  snap_i_high;
    logic [39:0] snap_q;
    logic [7:0]  snap_fill;

    logic [31:0] rsp_next;
    logic        rsp_error_next;
    logic        rsp_take;

    logic req_clk;
    logic rsp_clk;
    logic snap_clk;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------
    // The synchronizer resets to 1 and a request is accepted only after a
    // low has been seen, so a request that spanned a reset never lands.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // After a reset this side is ready again only once the APB side has
    // seen it unready and has dropped its request. A request raised just
    // before the APB side saw the reset therefore waits, and is refused.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_resync_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (resync),
        .q     (resync_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (resync_sync && !req_sync) begin
            ready <= 1'b1;
        end
    end

    assign accept = (state == ST_IDLE) & req_sync & seen_low & ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_low <= 1'b0;
        end else if (!req_sync) begin
            seen_low <= 1'b1;
        end else if (accept) begin
            seen_low <= 1'b0;
        end
    end

    clk_gate u_req_gate (
        .clk       (clk),
        .enable    (accept),
        .test_mode (test_mode),
        .gclk      (req_clk)
    );

    always_ff @(posedge req_clk) begin
        addr  <= req_addr;
        write <= req_write;
        wdata <= req_wdata;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    assign is_low   = (addr[15:14] == 2'b00) & (addr[13:10] == 4'd0);
    assign is_reg   = is_low & ~addr[9];
    assign is_acc   = is_low & (addr[9:8] == 2'b10);
    assign is_cap   = (addr[15:14] == 2'b01);
    assign is_hist  = (addr[15:14] == 2'b10);
    assign is_phist = (addr[15:14] == 2'b11) & ~addr[13];
    assign is_mem   = is_cap | is_hist;
    assign channel  = is_acc ? addr[7:6] : addr[13:12];

    assign reg_index = addr[8:2];
    assign reg_wdata = wdata;
    assign reg_write = (state == ST_DECODE) & is_reg & write;
    assign reg_read  = (state == ST_DECODE) & is_reg & ~write;

    // ------------------------------------------------------------------------
    // Operation sequencer
    // ------------------------------------------------------------------------
    // Memory reads raise the busy bit that opens the readout gate and wait
    // two cycles for the gate enable to reach the partition.
    always_comb begin
        state_next     = state;
        rsp_take       = 1'b0;
        rsp_next       = 32'd0;
        rsp_error_next = 1'b0;
        case (state)
            ST_IDLE: begin
                if (accept) begin
                    state_next = ST_DECODE;
                end
            end
            ST_DECODE: begin
                if (is_reg && write) begin
                    rsp_take       = 1'b1;
                    rsp_error_next = reg_error;
                    state_next     = ST_FINISH;
                end else if (is_reg) begin
                    // the register file samples the read word in this cycle
                    state_next = ST_WAIT;
                end else if (write || !(is_acc || is_mem || is_phist)) begin
                    rsp_take       = 1'b1;
                    rsp_error_next = 1'b1;
                    state_next     = ST_FINISH;
                end else if (is_acc) begin
                    if (addr[3:2] == 2'd0) begin
                        state_next = ST_ACC;
                    end else begin
                        rsp_take   = 1'b1;
                        state_next = ST_FINISH;
                        case (addr[3:2])
                            2'd1:    rsp_next = 32'(snap_i_high);
                            2'd2:    rsp_next = snap_q[31:0];
                            default: rsp_next = {8'd0, snap_fill, 8'd0, snap_q[39:32]};
                        endcase
                    end
                end else begin
                    state_next = ST_OPEN;
                end
            end
            ST_ACC: begin
                if (acc_ready && !owner_gain) begin
                    rsp_take   = 1'b1;
                    rsp_next   = acc_i[channel][31:0];
                    state_next = ST_FINISH;
                end
            end
            ST_OPEN: begin
                if (open_count) begin
                    state_next = ST_READ;
                end
            end
            ST_READ: begin
                state_next = ST_WAIT;
            end
            ST_WAIT: begin
                if (is_reg) begin
                    rsp_take       = 1'b1;
                    rsp_next       = reg_rdata;
                    rsp_error_next = reg_read_error;
                    state_next     = ST_FINISH;
                end else if (is_phist) begin
                    if (phist_ack) begin
                        rsp_take   = 1'b1;
                        rsp_next   = phist_data;
                        state_next = ST_FINISH;
                    end
                end else if (cap_ack[channel]) begin
                    rsp_take   = 1'b1;
                    rsp_next   = cap_data[channel];
                    state_next = ST_FINISH;
                end
            end
            ST_FINISH: begin
                // A request that dropped during the operation was lost to an
                // APB reset, so the operation ends without an acknowledge.
                if (seen_low) begin
                    state_next = ST_IDLE;
                end else begin
                    state_next = ST_ACK;
                end
            end
            ST_ACK: begin
                if (!req_sync) begin
                    state_next = ST_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= ST_IDLE;
            idle       <= 1'b1;
            ack        <= 1'b0;
            open_count <= 1'b0;
            cap_busy       <= 1'b0;
            hist_read_busy <= 1'b0;
            phist_busy     <= 1'b0;
        end else begin
            state      <= state_next;
            idle       <= (state_next == ST_IDLE);
            ack        <= (state_next == ST_ACK);
            open_count <= (state == ST_OPEN);
            if (state == ST_DECODE && !write) begin
                cap_busy       <= is_cap;
                hist_read_busy <= is_hist;
                phist_busy     <= is_phist;
            end else if (state == ST_FINISH) begin
                cap_busy       <= 1'b0;
                hist_read_busy <= 1'b0;
                phist_busy     <= 1'b0;
            end
        end
    end

    // The response has no reset. The APB side may be taking it when
    // adc_rst_n falls, and it changes only once a new request is accepted.
    clk_gate u_rsp_gate (
        .clk       (clk),
        .enable    (rsp_take),
        .test_mode (test_mode),
        .gclk      (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
        rsp_data  <= rsp_next;
        rsp_error <= rsp_error_next;
    end

    // ------------------------------------------------------------------------
    // Readout commands
    // ------------------------------------------------------------------------
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            cap_rd[k] = (state == ST_READ) & is_mem & (channel == 2'(k));
        end
    end

    assign cap_mem    = is_hist;
    assign cap_addr   = addr[11:3];
    assign cap_high   = addr[2];
    assign phist_rd   = (state == ST_READ) & is_phist;
    assign phist_addr = addr[12:4];
    assign phist_word = addr[3:2];

    // ------------------------------------------------------------------------
    // Window sum service, shared with the gain loop
    // ------------------------------------------------------------------------
    // The sums are shown by the partition's history unit, so its readout
    // gate is held open while a selection settles. The partition shows the
    // selected position a few cycles after acc_sel changes at its port, and
    // the sums are taken seven cycles after the selection. The gain loop
    // goes first, and a bus read also waits while the loop still takes the
    // sums of its last read from the port registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_acc_pend      <= 1'b0;
            gain_acc_pend        <= 1'b0;
            gain_acc_electrode_q <= 2'd0;
            service              <= SV_IDLE;
            owner_gain           <= 1'b0;
            settle               <= 3'd0;
            for (int k = 0; k < 4; k++) begin
                acc_sel[k] <= 2'd0;
            end
        end else begin
            if (state == ST_DECODE && is_acc && !write && addr[3:2] == 2'd0) begin
                bridge_acc_pend <= 1'b1;
            end
            if (gain_acc_start) begin
                gain_acc_pend        <= 1'b1;
                gain_acc_electrode_q <= gain_acc_electrode;
            end

            case (service)
                SV_IDLE: begin
                    settle <= 3'd0;
                    // The gain loop reads one electrode, from channel k in
                    // position (e - k) mod 4. A bus read shows one position.
                    if (gain_acc_pend) begin
                        service       <= SV_SETTLE;
                        owner_gain    <= 1'b1;
                        gain_acc_pend <= 1'b0;
                        for (int k = 0; k < 4; k++) begin
                            acc_sel[k] <= gain_acc_electrode_q - 2'(k);
                        end
                    end else if (bridge_acc_pend && !gain_acc_hold) begin
                        service         <= SV_SETTLE;
                        owner_gain      <= 1'b0;
                        bridge_acc_pend <= 1'b0;
                        for (int k = 0; k < 4; k++) begin
                            acc_sel[k] <= addr[5:4];
                        end
                    end
                end
                SV_SETTLE: begin
                    settle <= settle + 3'd1;
                    if (acc_load) begin
                        service <= SV_DONE;
                    end
                end
                // SV_DONE
                default: begin
                    service <= SV_IDLE;
                end
            endcase
        end
    end

    assign acc_load      = (service == SV_SETTLE) & (settle == 3'd6);
    assign hist_busy     = hist_read_busy | (service != SV_IDLE);
    assign acc_ready     = (service == SV_DONE);
    assign gain_acc_done = acc_ready & owner_gain;

    clk_gate u_snap_gate (
        .clk       (clk),
        .enable    ((acc_ready & ~owner_gain) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (snap_clk)
    );

    always_ff @(posedge snap_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_i_high <= 8'd0;
            snap_q      <= 40'd0;
            snap_fill   <= 8'd0;
        end else begin
            snap_i_high <= acc_i[channel][39:32];
            snap_q      <= acc_q[channel];
            snap_fill   <= acc_fill[channel];
        end
    end

endmodule
