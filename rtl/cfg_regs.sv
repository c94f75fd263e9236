// ============================================================================
// cfg_regs.sv            configuration, status and coefficient registers
// ============================================================================

module cfg_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Access from the bridge, word address of 0x000 to 0x1FC
    input  logic        reg_write,
    input  logic        reg_read,
    input  logic [6:0]  reg_index,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_error,
    output logic        reg_read_error,

    // Status
    input  logic [1:0]  active_mode,
    input  logic        marker_lost,
    input  logic        marker_missing,
    input  logic        gain_busy,
    input  logic [3:0]  acc_full,
    input  logic [3:0]  acc_low,
    input  logic [1:0]  cap_state,
    input  logic [8:0]  cap_ptr,
    input  logic [8:0]  phist_ptr,
    input  logic [15:0] restart_count,

    // Settings
    output logic [1:0]  mode,
    output logic        gain_en,
    output logic        cap_arm,
    output logic        cap_trig,
    output logic [6:0]  turn_offset,
    output logic [8:0]  dwell,
    output logic [5:0]  blank,
    output logic [17:0] blank_gain,
    output logic [31:0] nco_ftw,
    output logic [31:0] nco_phase,
    output logic [15:0] kx,
    output logic [15:0] ky,
    output logic [3:0]  fa_shift,
    output logic [31:0] beam_thresh,
    output logic [8:0]  cap_post,
    output logic        cfg_load,

    // Coefficients from the gain loop and to the partitions
    input  logic        gain_wr,
    input  logic [1:0]  gain_wr_channel,
    input  logic [1:0]  gain_wr_pos,
    input  logic        gain_wr_enable,
    input  logic [17:0] gain_wr_re,
    input  logic [17:0] gain_wr_im,
    output logic [3:0]  corr_load,
    output logic [1:0]  corr_pos [4],
    output logic [17:0] corr_re [4],
    output logic [17:0] corr_im [4]
);

    localparam logic [31:0] ID_VALUE = 32'hB9A0_0100;

    localparam logic [6:0] IX_ID          = 7'd0;
    localparam logic [6:0] IX_MODE        = 7'd1;
    localparam logic [6:0] IX_CONTROL     = 7'd2;
    localparam logic [6:0] IX_STATUS      = 7'd3;
    localparam logic [6:0] IX_TURN_OFFSET = 7'd4;
    localparam logic [6:0] IX_DWELL       = 7'd5;
    localparam logic [6:0] IX_BLANK       = 7'd6;
    localparam logic [6:0] IX_BLANK_GAIN  = 7'd7;
    localparam logic [6:0] IX_NCO_FTW     = 7'd8;
    localparam logic [6:0] IX_NCO_PHASE   = 7'd9;
    localparam logic [6:0] IX_SCALE       = 7'd10;
    localparam logic [6:0] IX_FA_SHIFT    = 7'd11;
    localparam logic [6:0] IX_BEAM_THRESH = 7'd12;
    localparam logic [6:0] IX_CAP_POST    = 7'd13;
    localparam logic [6:0] IX_CAP_PTR     = 7'd14;
    localparam logic [6:0] IX_PHIST_PTR   = 7'd15;

    logic        is_corr;
    logic [1:0]  corr_channel;
    logic [1:0]  corr_position;
    logic        corr_imag;
    logic        listed;
    logic        read_only;
    logic        out_of_range;
    logic        do_write;
    logic        setting_write;
    logic        lost_since_read;
    logic        partition_setting;

    logic [17:0] coef_re [4][4];
    logic [17:0] coef_im [4][4];
    logic [17:0] entry_re;
    logic [17:0] entry_im;
    logic [17:0] next_re;
    logic [17:0] next_im;

    logic        narrow_setting;
    logic [31:0] read_word;
    logic        read_clk;
    logic [31:0] scale;
    logic setting_clk;
    logic blank_gain_clk;
    logic nco_ftw_clk;
    logic nco_phase_clk;
    logic scale_clk;
    logic beam_thresh_clk;
    logic cap_post_clk;

    // ------------------------------------------------------------------------
    // Decode and checks
    // ------------------------------------------------------------------------
    assign is_corr       = (reg_index[6:5] == 2'b10);
    assign corr_channel  = reg_index[4:3];
    assign corr_position = reg_index[2:1];
    assign corr_imag     = reg_index[0];
    assign listed        = is_corr | (reg_index <= IX_PHIST_PTR);

    always_comb begin
        read_only    = 1'b0;
        out_of_range = 1'b0;
        case (reg_index)
            IX_ID,
            IX_STATUS,
            IX_CAP_PTR,
            IX_PHIST_PTR:   read_only    = 1'b1;
            IX_MODE:        out_of_range = (reg_wdata > 32'd2);
            IX_TURN_OFFSET: out_of_range = (reg_wdata > 32'd97);
            IX_DWELL:       out_of_range = (reg_wdata < 32'd4) | (reg_wdata > 32'd256);
            IX_BLANK:       out_of_range = (reg_wdata > 32'd48);
            IX_FA_SHIFT:    out_of_range = (reg_wdata > 32'd8);
            default: begin
            end
        endcase
    end

    // Writes to CORR are refused while the gain loop owns the coefficients
    assign reg_error = ~listed
                     | (reg_write & read_only)
                     | (reg_write & out_of_range)
                     | (reg_write & is_corr & gain_en);

    assign do_write      = reg_write & ~reg_error;
    assign setting_write = do_write & ~is_corr;
    assign kx            = scale[15:0];
    assign ky            = scale[31:16];

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    // Gates in front of reset registers also open while rst_n is low, so
    // the reset value is taken in simulation when the reset is low from
    // time zero. The narrow settings share one gate and the wide ones have
    // a gate each.
    clk_gate u_setting_gate (
        .clk       (clk),
        .enable    ((setting_write & narrow_setting) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (setting_clk)
    );

    always_ff @(posedge setting_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode        <= 2'd0;
            gain_en     <= 1'b0;
            turn_offset <= 7'd0;
            dwell       <= 9'd4;
            blank       <= 6'd0;
            fa_shift    <= 4'd0;
        end else begin
            // The gate opens only for these six, so FA_SHIFT takes the rest
            case (reg_index)
                IX_MODE:        mode        <= reg_wdata[1:0];
                IX_CONTROL:     gain_en     <= reg_wdata[0];
                IX_TURN_OFFSET: turn_offset <= reg_wdata[6:0];
                IX_DWELL:       dwell       <= reg_wdata[8:0];
                IX_BLANK:       blank       <= reg_wdata[5:0];
                default:        fa_shift    <= reg_wdata[3:0];
            endcase
        end
    end

    clk_gate u_blank_gain_gate (
        .clk       (clk),
        .enable    ((setting_write & (reg_index == IX_BLANK_GAIN)) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (blank_gain_clk)
    );

    always_ff @(posedge blank_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            blank_gain <= 18'h10000;
        end else begin
            blank_gain <= reg_wdata[17:0];
        end
    end

    clk_gate u_nco_ftw_gate (
        .clk       (clk),
        .enable    ((setting_write & (reg_index == IX_NCO_FTW)) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (nco_ftw_clk)
    );

    always_ff @(posedge nco_ftw_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_ftw <= 32'd0;
        end else begin
            nco_ftw <= reg_wdata;
        end
    end

    clk_gate u_nco_phase_gate (
        .clk       (clk),
        .enable    ((setting_write & (reg_index == IX_NCO_PHASE)) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (nco_phase_clk)
    );

    always_ff @(posedge nco_phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_phase <= 32'd0;
        end else begin
            nco_phase <= reg_wdata;
        end
    end

    clk_gate u_scale_gate (
        .clk       (clk),
        .enable    ((setting_write & (reg_index == IX_SCALE)) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (scale_clk)
    );

    always_ff @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n) begin
            scale <= 32'd0;
        end else begin
            scale <= reg_wdata;
        end
    end

    clk_gate u_beam_thresh_gate (
        .clk       (clk),
        .enable    ((setting_write & (reg_index == IX_BEAM_THRESH)) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (beam_thresh_clk)
    );

    always_ff @(posedge beam_thresh_clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_thresh <= 32'd0;
        end else begin
            beam_thresh <= reg_wdata;
        end
    end

    clk_gate u_cap_post_gate (
        .clk       (clk),
        .enable    ((setting_write & (reg_index == IX_CAP_POST)) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (cap_post_clk)
    );

    always_ff @(posedge cap_post_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_post <= 9'd0;
        end else begin
            cap_post <= reg_wdata[8:0];
        end
    end

    // ------------------------------------------------------------------------
    // Pulses and the marker-lost flag
    // ------------------------------------------------------------------------
    always_comb begin
        case (reg_index)
            IX_MODE,
            IX_CONTROL,
            IX_TURN_OFFSET,
            IX_DWELL,
            IX_BLANK,
            IX_FA_SHIFT: narrow_setting = 1'b1;
            default:     narrow_setting = 1'b0;
        endcase
        case (reg_index)
            IX_BLANK_GAIN,
            IX_NCO_FTW,
            IX_NCO_PHASE,
            IX_BEAM_THRESH,
            IX_CAP_POST: partition_setting = 1'b1;
            default:     partition_setting = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_arm         <= 1'b0;
            cap_trig        <= 1'b0;
            cfg_load        <= 1'b0;
            lost_since_read <= 1'b0;
        end else begin
            cap_arm  <= setting_write & (reg_index == IX_CONTROL) & reg_wdata[1];
            cap_trig <= setting_write & (reg_index == IX_CONTROL) & reg_wdata[2];
            cfg_load <= setting_write & partition_setting;
            if (marker_missing) begin
                lost_since_read <= 1'b1;
            end else if (reg_read && reg_index == IX_STATUS) begin
                lost_since_read <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------
    // Each half of an entry has its own gate, so a bus write of one half
    // needs no hold path, and every entry shares one input selection.
    assign next_re = gain_wr ? gain_wr_re : reg_wdata[17:0];
    assign next_im = gain_wr ? gain_wr_im : reg_wdata[17:0];

    for (genvar k = 0; k < 4; k++) begin : g_coef_k
        for (genvar p = 0; p < 4; p++) begin : g_coef_p
            logic        bus_write;
            logic        loop_write;
            logic        re_clk;
            logic        im_clk;
            logic [17:0] re_reg;
            logic [17:0] im_reg;

            assign bus_write  = do_write & is_corr & (corr_channel == 2'(k)) & (corr_position == 2'(p));
            assign loop_write = gain_wr & gain_wr_enable & (gain_wr_channel == 2'(k)) & (gain_wr_pos == 2'(p));

            clk_gate u_re_gate (
                .clk       (clk),
                .enable    (loop_write | (bus_write & ~corr_imag) | ~rst_n),
                .test_mode (test_mode),
                .gclk      (re_clk)
            );

            clk_gate u_im_gate (
                .clk       (clk),
                .enable    (loop_write | (bus_write & corr_imag) | ~rst_n),
                .test_mode (test_mode),
                .gclk      (im_clk)
            );

            always_ff @(posedge re_clk or negedge rst_n) begin
                if (!rst_n) begin
                    re_reg <= 18'h10000;
                end else begin
                    re_reg <= next_re;
                end
            end

            always_ff @(posedge im_clk or negedge rst_n) begin
                if (!rst_n) begin
                    im_reg <= 18'h00000;
                end else begin
                    im_reg <= next_im;
                end
            end

            assign coef_re[k][p] = re_reg;
            assign coef_im[k][p] = im_reg;
        end
    end

    // The partition port takes both halves of the entry in the cycle it is
    // written. A bus write changes one half, and the other comes from the
    // addressed entry, which the read path selects already.
    assign entry_re = coef_re[corr_channel][corr_position];
    assign entry_im = coef_im[corr_channel][corr_position];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            corr_load[k] = (do_write & is_corr & (corr_channel == 2'(k)))
                         | (gain_wr & gain_wr_enable & (gain_wr_channel == 2'(k)));
            if (gain_wr) begin
                corr_pos[k] = gain_wr_pos;
                corr_re[k]  = gain_wr_re;
                corr_im[k]  = gain_wr_im;
            end else begin
                corr_pos[k] = corr_position;
                corr_re[k]  = corr_imag ? entry_re : reg_wdata[17:0];
                corr_im[k]  = corr_imag ? reg_wdata[17:0] : entry_im;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // The read word is registered in the cycle of reg_read, so that the
    // bridge takes it one cycle later from a register beside the multiplexer
    // instead of through the multiplexer and across the die. The word and
    // the error are sampled in the same cycle as before: a read of STATUS
    // still sees the sticky bit that its own read clears.
    always_comb begin
        read_word = 32'd0;
        if (is_corr) begin
            read_word = corr_imag ? 32'(entry_im) : 32'(entry_re);
        end else begin
            case (reg_index)
                IX_ID:          read_word = ID_VALUE;
                IX_MODE:        read_word = 32'(mode);
                IX_CONTROL:     read_word = 32'(gain_en);
                IX_STATUS:      read_word = {restart_count, 6'd0, cap_state, 1'b0,
                                             |acc_low, &acc_full, gain_busy,
                                             lost_since_read, marker_lost, active_mode};
                IX_TURN_OFFSET: read_word = 32'(turn_offset);
                IX_DWELL:       read_word = 32'(dwell);
                IX_BLANK:       read_word = 32'(blank);
                IX_BLANK_GAIN:  read_word = 32'(blank_gain);
                IX_NCO_FTW:     read_word = nco_ftw;
                IX_NCO_PHASE:   read_word = nco_phase;
                IX_SCALE:       read_word = scale;
                IX_FA_SHIFT:    read_word = 32'(fa_shift);
                IX_BEAM_THRESH: read_word = beam_thresh;
                IX_CAP_POST:    read_word = 32'(cap_post);
                IX_CAP_PTR:     read_word = 32'(cap_ptr);
                IX_PHIST_PTR:   read_word = 32'(phist_ptr);
                default: begin
                end
            endcase
        end
    end

    clk_gate u_read_gate (
        .clk       (clk),
        .enable    (reg_read | ~rst_n),
        .test_mode (test_mode),
        .gclk      (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata      <= 32'd0;
            reg_read_error <= 1'b0;
        end else begin
            reg_rdata      <= read_word;
            reg_read_error <= reg_error;
        end
    end

endmodule
