// ============================================================================
// apb_regs.sv            APB3 slave, request side of the bridge
// ============================================================================

module apb_regs (
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic        test_mode,

    input  logic [15:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        req,
    output logic [15:2] req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,
    input  logic        ack,
    input  logic        idle,
    input  logic        ready,
    output logic        resync,
    input  logic [31:0] rsp_data,
    input  logic        rsp_error
);

    typedef enum logic [1:0] {
        ST_IDLE,
        ST_WAIT,
        ST_END
    } state_t;

    state_t state;
    logic   rst_n;
    logic   psel_q;
    logic   penable_q;
    logic   ready_sync;
    logic   raise_req;
    logic   req_clk;
    logic   ack_sync;
    logic   idle_sync;
    logic   prdata_clk;

    // ------------------------------------------------------------------------
    // Resets and synchronizers
    // ------------------------------------------------------------------------
    reset_sync #(
        .OUTPUTS (1)
    ) u_reset_sync (
        .clk       (apb_pclk),
        .arst_n    (apb_presetn),
        .test_mode (test_mode),
        .rst_n     (rst_n)
    );

    // The adc_clk side's ready level falls with its reset and rises again
    // only after it has seen resync and the request low, so a request
    // raised before this side saw the reset is never performed. The
    // synchronizer resets to 1, and no request is raised before the idle
    // level has passed its own two stages.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ready_sync (
        .clk   (apb_pclk),
        .rst_n (rst_n),
        .d     (ready),
        .q     (ready_sync)
    );

    always_ff @(posedge apb_pclk or negedge rst_n) begin
        if (!rst_n) begin
            resync <= 1'b0;
        end else begin
            resync <= ~ready_sync;
        end
    end

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (apb_pclk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_idle_sync (
        .clk   (apb_pclk),
        .rst_n (rst_n),
        .d     (idle),
        .q     (idle_sync)
    );

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    always_ff @(posedge apb_pclk or negedge rst_n) begin
        if (!rst_n) begin
            psel_q    <= 1'b0;
            penable_q <= 1'b0;
        end else begin
            psel_q    <= apb_psel;
            penable_q <= apb_penable;
        end
    end

    // The request fields are loaded only at the edge that raises the
    // request and held until the next one. An APB reset leaves the pins
    // free while the other side may still take the fields.
    assign raise_req = (state == ST_IDLE) & psel_q & ready_sync & ~ack_sync & idle_sync;

    clk_gate u_req_gate (
        .clk       (apb_pclk),
        .enable    (raise_req),
        .test_mode (test_mode),
        .gclk      (req_clk)
    );

    always_ff @(posedge req_clk) begin
        req_addr  <= apb_paddr[15:2];
        req_write <= apb_pwrite;
        req_wdata <= apb_pwdata;
    end

    // ------------------------------------------------------------------------
    // Transfer sequencer
    // ------------------------------------------------------------------------
    // A new request waits until the other side is idle with its acknowledge
    // low. After a completed transfer the registered enable still shows the
    // old access phase for a cycle, so the sequencer waits for it to fall.
    always_ff @(posedge apb_pclk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= ST_IDLE;
            req         <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            case (state)
                ST_IDLE: begin
                    if (psel_q) begin
                        if (!ready_sync) begin
                            apb_pready  <= 1'b1;
                            apb_pslverr <= 1'b1;
                            state       <= ST_END;
                        end else if (raise_req) begin
                            req   <= 1'b1;
                            state <= ST_WAIT;
                        end
                    end
                end
                ST_WAIT: begin
                    if (!ready_sync) begin
                        req         <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state       <= ST_END;
                    end else if (ack_sync) begin
                        req         <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= rsp_error;
                        state       <= ST_END;
                    end
                end
                default: begin
                    if (!penable_q) begin
                        state <= ST_IDLE;
                    end
                end
            endcase
        end
    end

    clk_gate u_prdata_gate (
        .clk       (apb_pclk),
        .enable    (((state == ST_WAIT) & ack_sync & ready_sync) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (prdata_clk)
    );

    always_ff @(posedge prdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            apb_prdata <= 32'd0;
        end else begin
            apb_prdata <= rsp_data;
        end
    end

endmodule
