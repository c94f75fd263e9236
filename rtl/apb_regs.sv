// ============================================================================
// apb_regs.sv            APB3 slave, request side of the bridge
// ============================================================================

module apb_regs (
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic        adc_rst_n,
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
    logic   adc_up;
    logic   adc_down;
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

    // The sample-clock reset sets the down flag at once and releases it two
    // APB cycles after it ends, however short the pulse was.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_adc_reset_flag (
        .clk   (apb_pclk),
        .rst_n (adc_rst_n),
        .d     (1'b1),
        .q     (adc_up)
    );

    assign adc_down = ~adc_up;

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
    assign raise_req = (state == ST_IDLE) & psel_q & ~adc_down & ~ack_sync & idle_sync;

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
                        if (adc_down) begin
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
                    if (adc_down) begin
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
        .enable    (((state == ST_WAIT) & ack_sync & ~adc_down) | ~rst_n),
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
