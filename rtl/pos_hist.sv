// ============================================================================
// pos_hist.sv            position history in two SRAMs
// ============================================================================

module pos_hist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        pos_valid,
    input  logic        pos_full,
    input  logic [16:0] pos_x,
    input  logic [16:0] pos_y,
    input  logic [26:0] pos_sum,
    input  logic [31:0] pos_status,

    input  logic        rd_req,
    input  logic [8:0]  rd_addr,
    input  logic [1:0]  rd_word,
    output logic        rd_ack,
    output logic [31:0] rd_data,

    output logic [8:0]  ptr
);

    logic        write;
    logic        rd_pending;
    logic        rd_sram_q;
    logic        read;
    logic [2:0]  read_stage;

    logic        men [2];
    logic        wen [2];
    logic        ren [2];
    logic [8:0]  addr [2];
    logic [63:0] din [2];
    logic [63:0] dout [2];
    logic [63:0] dout_q [2];
    logic [31:0] half_q [2];
    logic        access [2];
    logic        capture [2];

    logic cmd_clk;
    logic mem_clk [2];
    logic dout_clk [2];
    logic half_clk [2];

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    // A write takes the SRAM cycle, and a read waiting beside it goes one
    // cycle later.
    assign write = pos_valid & pos_full;
    assign read  = rd_pending & ~write;

    // A read takes four cycles from the read to the acknowledge: the SRAM
    // pin registers, the SRAM, its output registers and the half registers
    // beside it.
    //
    // The pointer that the registers show is a register of its own; each
    // SRAM has an identical copy beside it (section SRAM pin registers).
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ptr <= 9'd0;
        end else if (write) begin
            ptr <= ptr + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pending <= 1'b0;
            read_stage <= 3'd0;
            rd_ack     <= 1'b0;
        end else begin
            if (rd_req) begin
                rd_pending <= 1'b1;
            end else if (read) begin
                rd_pending <= 1'b0;
            end
            read_stage <= {read_stage[1:0], read};
            rd_ack     <= read_stage[2];
        end
    end

    // The central command register has its gate here; each SRAM's copies
    // of the read address and word have a gate of their own beside them
    // (section SRAM pin registers).
    clk_gate u_cmd_gate (
        .clk       (clk),
        .enable    (rd_req),
        .test_mode (test_mode),
        .gclk      (cmd_clk)
    );

    // The SRAM that holds the word, for the access and the final select
    always_ff @(posedge cmd_clk) begin
        rd_sram_q <= rd_word[1];
    end

    // ------------------------------------------------------------------------
    // SRAM pin registers
    // ------------------------------------------------------------------------
    // X and Y go to the first SRAM and sum and status to the second, both
    // at the same address. A read uses only the SRAM that holds the word.
    //
    // The two SRAMs stand in the south-west and south-east corners of the
    // strip, about 2.8 mm apart. Each has its own copy of the write pointer
    // and of the read address and word, so that its address multiplexer
    // and its pin registers take only local signals; the request crosses
    // the strip register to register into the copies. The copies are
    // identical registers, so their processes carry keep, which synthesis
    // gives to the flops: it would otherwise merge them into one register
    // that drives both corners.
    always_comb begin
        access[0] = write | (read & ~rd_sram_q);
        access[1] = write | (read & rd_sram_q);
    end

    // Each SRAM's command copies and data registers are gated beside it.
    // With one gate for both corners, the command and data gates each
    // clocked registers at both ends of the strip, 3.1 and 3.6 mm apart,
    // and the data gate's tree was the top's deepest (25 buffer levels,
    // 5.19 ns at the slow corner), to which the tree builder delayed every
    // other branch (runs/r13_gate_split.rst).
    for (genvar m = 0; m < 2; m++) begin : g_mem
        logic [8:0] ptr_q;
        logic [8:0] rd_addr_q;
        logic       rd_high_q;
        logic       half_load;
        logic       copy_clk;
        logic       din_clk;
        logic [63:0] din_reg;

        clk_gate u_cmd_gate (
            .clk       (clk),
            .enable    (rd_req),
            .test_mode (test_mode),
            .gclk      (copy_clk)
        );

        clk_gate u_din_gate (
            .clk       (clk),
            .enable    (write),
            .test_mode (test_mode),
            .gclk      (din_clk)
        );

        always_ff @(posedge din_clk) begin
            din_reg <= (m == 0) ? {32'(signed'(pos_y)), 32'(signed'(pos_x))}
                                : {pos_status, 32'(pos_sum)};
        end

        assign din[m] = din_reg;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ptr_q <= 9'd0;
            end else if (write) begin
                ptr_q <= ptr_q + 9'd1;
            end
        end

        (* keep *)
        always_ff @(posedge copy_clk) begin
            rd_addr_q <= rd_addr;
            rd_high_q <= rd_word[0];
        end

        clk_gate u_mem_gate (
            .clk       (clk),
            .enable    (access[m]),
            .test_mode (test_mode),
            .gclk      (mem_clk[m])
        );

        // The write enables of the two SRAMs are identical registers too
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                men[m]     <= 1'b0;
                wen[m]     <= 1'b0;
                ren[m]     <= 1'b0;
                capture[m] <= 1'b0;
                half_load  <= 1'b0;
            end else begin
                men[m]     <= access[m];
                wen[m]     <= write;
                ren[m]     <= access[m] & ~write;
                capture[m] <= men[m] & ren[m];
                half_load  <= capture[m];
            end
        end

        logic [8:0]  addr_reg;
        logic [63:0] dout_reg;
        logic [31:0] half_reg;

        always_ff @(posedge mem_clk[m]) begin
            addr_reg <= write ? ptr_q : rd_addr_q;
        end

        assign addr[m] = addr_reg;

        clk_gate u_dout_gate (
            .clk       (clk),
            .enable    (capture[m]),
            .test_mode (test_mode),
            .gclk      (dout_clk[m])
        );

        always_ff @(posedge dout_clk[m]) begin
            dout_reg <= dout[m];
        end

        assign dout_q[m] = dout_reg;

        // The half that the read asks for is selected beside the SRAM and
        // registered there, so that only 32 bits of each SRAM cross the
        // strip to the bus, from one register each.
        clk_gate u_half_gate (
            .clk       (clk),
            .enable    (half_load),
            .test_mode (test_mode),
            .gclk      (half_clk[m])
        );

        always_ff @(posedge half_clk[m]) begin
            half_reg <= rd_high_q ? dout_reg[63:32] : dout_reg[31:0];
        end

        assign half_q[m] = half_reg;
    end

    sram_512x64 u_phist_sram0 (
        .clk  (clk),
        .men  (men[0]),
        .wen  (wen[0]),
        .ren  (ren[0]),
        .addr (addr[0]),
        .din  (din[0]),
        .dout (dout[0])
    );

    sram_512x64 u_phist_sram1 (
        .clk  (clk),
        .men  (men[1]),
        .wen  (wen[1]),
        .ren  (ren[1]),
        .addr (addr[1]),
        .din  (din[1]),
        .dout (dout[1])
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    assign rd_data = rd_sram_q ? half_q[1] : half_q[0];

endmodule
