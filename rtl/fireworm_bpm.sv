// ============================================================================
// fireworm_bpm.sv        beam position monitor core, top level
// ============================================================================

module fireworm_bpm (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [15:0] adc_ch0_data,
    input  logic [15:0] adc_ch1_data,
    input  logic [15:0] adc_ch2_data,
    input  logic [15:0] adc_ch3_data,
    input  logic        rev_marker,
    output logic [3:0]  sw_ctrl,
    output logic        tbt_valid,
    output logic [1:0]  tbt_tag,
    output logic [31:0] tbt_data,
    output logic        fa_valid,
    output logic [1:0]  fa_tag,
    output logic [31:0] fa_data,
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic [15:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [20:0] scan_in,
    output logic [20:0] scan_out
);

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    logic [4:0]  adc_rst_sync;
    logic        rst_n;
    logic        sample_pin_clk;
    logic        position_clk;
    logic        gain_clk;
    logic        poshist_clk;
    logic [15:0] adc_pin [4];

    // Turn timing, switch and mode
    logic        turn_start;
    logic        turn_begin;
    logic        turn_good;
    logic        dwell_begin;
    logic        blank_sample;
    logic [15:0] done_number;
    logic        done_full;
    logic        marker_lost;
    logic        marker_missing;
    logic [15:0] restart_count;
    logic        boundary;
    logic [1:0]  switch_pos;
    logic [1:0]  active_mode;
    logic        mode_restart;
    logic        mode_running;
    logic        mode_full;
    logic        sample_enable;
    logic [3:0]  en_front;
    logic [3:0]  en_turn;
    logic [3:0]  en_capture;
    logic [3:0]  en_history;
    logic        en_position;
    logic        en_gain;
    logic        en_poshist;

    // Settings
    logic [1:0]  cfg_mode;
    logic        cfg_gain_en;
    logic        cfg_cap_arm;
    logic        cfg_cap_trig;
    logic [6:0]  cfg_turn_offset;
    logic [8:0]  cfg_dwell;
    logic [5:0]  cfg_blank;
    logic [17:0] cfg_blank_gain;
    logic [31:0] cfg_nco_ftw;
    logic [31:0] cfg_nco_phase;
    logic [15:0] cfg_kx;
    logic [15:0] cfg_ky;
    logic [3:0]  cfg_fa_shift;
    logic [31:0] cfg_beam_thresh;
    logic [8:0]  cfg_cap_post;
    logic        cfg_load;
    logic [3:0]  corr_load;
    logic [1:0]  corr_pos [4];
    logic [17:0] corr_re [4];
    logic [17:0] corr_im [4];

    // Bridge
    logic        bridge_req;
    logic [15:2] bridge_addr;
    logic        bridge_write;
    logic [31:0] bridge_wdata;
    logic        bridge_ack;
    logic        bridge_idle;
    logic        bridge_ready;
    logic        bridge_resync;
    logic [31:0] bridge_rsp_data;
    logic        bridge_rsp_error;
    logic        reg_write;
    logic        reg_read;
    logic [6:0]  reg_index;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_error;
    logic        reg_read_error;
    logic [1:0]  acc_sel [4];
    logic        acc_load;
    logic        cap_busy;
    logic        hist_busy;
    logic [3:0]  cap_rd;
    logic        cap_mem;
    logic [8:0]  cap_addr;
    logic        cap_high;
    logic        phist_busy;
    logic        phist_rd;
    logic [8:0]  phist_addr;
    logic [1:0]  phist_word;
    logic        phist_ack;
    logic [31:0] phist_data;
    logic [8:0]  phist_ptr;

    // Gain loop
    logic        gain_run;
    logic        gain_busy;
    logic        gain_acc_start;
    logic [1:0]  gain_acc_electrode;
    logic        gain_acc_done;
    logic        gain_acc_hold;
    logic        gain_wr;
    logic [1:0]  gain_wr_channel;
    logic [1:0]  gain_wr_pos;
    logic        gain_wr_enable;
    logic [17:0] gain_wr_re;
    logic [17:0] gain_wr_im;

    // Partition ports
    logic [15:0] part_smp_data [4];
    logic        part_ctl_turn [4];
    logic        part_ctl_ok [4];
    logic        part_ctl_first [4];
    logic [1:0]  part_ctl_pos [4];
    logic        part_ctl_blank [4];
    logic        part_ctl_cap_arm [4];
    logic        part_ctl_cap_trig [4];
    logic [31:0] part_cfg_nco_ftw [4];
    logic [31:0] part_cfg_nco_phase [4];
    logic [17:0] part_cfg_blank_gain [4];
    logic [31:0] part_cfg_beam_thresh [4];
    logic [8:0]  part_cfg_cap_post [4];
    logic        part_corr_wr [4];
    logic [1:0]  part_corr_pos [4];
    logic [17:0] part_corr_re [4];
    logic [17:0] part_corr_im [4];
    logic        part_word_valid [4];
    logic [23:0] part_word_i [4];
    logic [23:0] part_word_q [4];
    logic [1:0]  part_word_pos [4];
    logic        part_word_blank [4];
    logic        part_elec_valid [4];
    logic [23:0] part_elec_i [4];
    logic [23:0] part_elec_q [4];
    logic        part_res_valid [4];
    logic [23:0] part_res_i [4];
    logic [23:0] part_res_q [4];
    logic [1:0]  part_acc_sel [4];
    logic [39:0] part_acc_i [4];
    logic [39:0] part_acc_q [4];
    logic [7:0]  part_acc_fill [4];
    logic        part_acc_full [4];
    logic        part_acc_low [4];
    logic        part_cap_rd [4];
    logic        part_cap_mem [4];
    logic [8:0]  part_cap_addr [4];
    logic        part_cap_ack [4];
    logic [63:0] part_cap_data [4];
    logic [1:0]  part_cap_state [4];
    logic [8:0]  part_cap_ptr [4];

    // Port registers, top side
    logic [3:0]  word_valid_q;
    logic [23:0] word_i_q [4];
    logic [23:0] word_q_q [4];
    logic [1:0]  word_pos_q [4];
    logic [3:0]  word_blank_q;
    logic [3:0]  res_valid_q;
    logic [23:0] res_i_q [4];
    logic [23:0] res_q_q [4];
    logic [39:0] acc_i_q [4];
    logic [39:0] acc_q_q [4];
    logic [7:0]  acc_fill_q [4];
    logic [3:0]  acc_full_q;
    logic [3:0]  acc_low_q;
    logic [3:0]  cap_ack_q;
    logic [31:0] cap_data_q [4];
    logic [1:0]  cap_state_q [4];
    logic [8:0]  cap_ptr_q [4];

    // Position path
    logic [3:0]  elec_load;
    logic [23:0] elec_i [4];
    logic [23:0] elec_q [4];
    logic [15:0] filter_number;
    logic [1:0]  filter_pos;
    logic        filter_blank;
    logic        filter_full;
    logic        mag_done;
    logic [24:0] mag [4];
    logic [15:0] mag_number;
    logic [1:0]  mag_pos;
    logic        mag_blank;
    logic        mag_full;
    logic        pos_done;
    logic [16:0] pos_x;
    logic [16:0] pos_y;
    logic [26:0] pos_sum;
    logic [31:0] pos_status;
    logic        pos_full;
    logic        fa_done;
    logic [16:0] fa_x;
    logic [16:0] fa_y;
    logic [26:0] fa_sum;
    logic [31:0] fa_status;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Stages 0 to 3 go to the partitions and stage 4 to the top's own logic
    reset_sync #(
        .OUTPUTS (5)
    ) u_adc_reset_sync (
        .clk       (adc_clk),
        .arst_n    (adc_rst_n),
        .test_mode (test_mode),
        .rst_n     (adc_rst_sync)
    );

    assign rst_n = adc_rst_sync[4];

    // ------------------------------------------------------------------------
    // Root clock gates
    // ------------------------------------------------------------------------
    clk_gate u_position_gate (
        .clk       (adc_clk),
        .enable    (en_position),
        .test_mode (test_mode),
        .gclk      (position_clk)
    );

    clk_gate u_gain_gate (
        .clk       (adc_clk),
        .enable    (en_gain),
        .test_mode (test_mode),
        .gclk      (gain_clk)
    );

    clk_gate u_poshist_gate (
        .clk       (adc_clk),
        .enable    (en_poshist),
        .test_mode (test_mode),
        .gclk      (poshist_clk)
    );

    // ------------------------------------------------------------------------
    // ADC pin registers
    // ------------------------------------------------------------------------
    clk_gate u_sample_pin_gate (
        .clk       (adc_clk),
        .enable    (sample_enable),
        .test_mode (test_mode),
        .gclk      (sample_pin_clk)
    );

    always_ff @(posedge sample_pin_clk) begin
        adc_pin[0] <= adc_ch0_data;
        adc_pin[1] <= adc_ch1_data;
        adc_pin[2] <= adc_ch2_data;
        adc_pin[3] <= adc_ch3_data;
    end

    // ------------------------------------------------------------------------
    // Turn timing, switch sequence and modes
    // ------------------------------------------------------------------------
    turn_timing u_turn_timing (
        .clk             (adc_clk),
        .rst_n           (rst_n),
        .rev_marker      (rev_marker),
        .cfg_turn_offset (cfg_turn_offset),
        .cfg_blank       (cfg_blank),
        .boundary        (boundary),
        .mode_restart    (mode_restart),
        .mode_running    (mode_running),
        .mode_full       (mode_full),
        .turn_start      (turn_start),
        .turn_begin      (turn_begin),
        .turn_good       (turn_good),
        .dwell_begin     (dwell_begin),
        .blank_sample    (blank_sample),
        .done_number     (done_number),
        .done_full       (done_full),
        .marker_lost     (marker_lost),
        .marker_missing  (marker_missing),
        .restart_count   (restart_count)
    );

    sw_seq u_sw_seq (
        .clk        (adc_clk),
        .rst_n      (rst_n),
        .turn_start (turn_start),
        .cfg_dwell  (cfg_dwell),
        .boundary   (boundary),
        .position   (switch_pos),
        .sw_ctrl    (sw_ctrl)
    );

    mode_ctrl u_mode_ctrl (
        .clk           (adc_clk),
        .rst_n         (rst_n),
        .cfg_mode      (cfg_mode),
        .boundary      (boundary),
        .turn_begin    (turn_begin),
        .dwell_begin   (dwell_begin),
        .cap_busy      (cap_busy),
        .hist_busy     (hist_busy),
        .phist_busy    (phist_busy),
        .active_mode   (active_mode),
        .mode_restart  (mode_restart),
        .mode_running  (mode_running),
        .mode_full     (mode_full),
        .sample_enable (sample_enable),
        .en_front      (en_front),
        .en_turn       (en_turn),
        .en_capture    (en_capture),
        .en_history    (en_history),
        .en_position   (en_position),
        .en_gain       (en_gain),
        .en_poshist    (en_poshist)
    );

    // ------------------------------------------------------------------------
    // Partition port registers
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < 4; k++) begin : g_port
        port_regs u_port_regs (
            .clk             (adc_clk),
            .position_clk    (position_clk),
            .rst_n           (rst_n),
            .test_mode       (test_mode),
            .sample_enable   (sample_enable),
            .sample_in       (adc_pin[k]),
            .turn_in         (turn_begin),
            .ok_in           (turn_begin & turn_good),
            .first_in        (dwell_begin),
            .pos_in          (switch_pos),
            .blank_in        (blank_sample),
            .cap_arm_in      (cfg_cap_arm),
            .cap_trig_in     (cfg_cap_trig),
            .smp_data        (part_smp_data[k]),
            .ctl_turn        (part_ctl_turn[k]),
            .ctl_ok          (part_ctl_ok[k]),
            .ctl_first       (part_ctl_first[k]),
            .ctl_pos         (part_ctl_pos[k]),
            .ctl_blank       (part_ctl_blank[k]),
            .ctl_cap_arm     (part_ctl_cap_arm[k]),
            .ctl_cap_trig    (part_ctl_cap_trig[k]),
            .cfg_load        (cfg_load),
            .nco_ftw_in      (cfg_nco_ftw),
            .nco_phase_in    (cfg_nco_phase),
            .blank_gain_in   (cfg_blank_gain),
            .beam_thresh_in  (cfg_beam_thresh),
            .cap_post_in     (cfg_cap_post),
            .cfg_nco_ftw     (part_cfg_nco_ftw[k]),
            .cfg_nco_phase   (part_cfg_nco_phase[k]),
            .cfg_blank_gain  (part_cfg_blank_gain[k]),
            .cfg_beam_thresh (part_cfg_beam_thresh[k]),
            .cfg_cap_post    (part_cfg_cap_post[k]),
            .corr_load       (corr_load[k]),
            .corr_pos_in     (corr_pos[k]),
            .corr_re_in      (corr_re[k]),
            .corr_im_in      (corr_im[k]),
            .corr_wr         (part_corr_wr[k]),
            .corr_pos        (part_corr_pos[k]),
            .corr_re         (part_corr_re[k]),
            .corr_im         (part_corr_im[k]),
            .word_valid      (part_word_valid[k]),
            .word_i          (part_word_i[k]),
            .word_q          (part_word_q[k]),
            .word_pos        (part_word_pos[k]),
            .word_blank      (part_word_blank[k]),
            .word_valid_q    (word_valid_q[k]),
            .word_i_q        (word_i_q[k]),
            .word_q_q        (word_q_q[k]),
            .word_pos_q      (word_pos_q[k]),
            .word_blank_q    (word_blank_q[k]),
            .elec_load       (elec_load[k]),
            .elec_i_in       (elec_i[k]),
            .elec_q_in       (elec_q[k]),
            .elec_valid      (part_elec_valid[k]),
            .elec_i          (part_elec_i[k]),
            .elec_q          (part_elec_q[k]),
            .res_valid       (part_res_valid[k]),
            .res_i           (part_res_i[k]),
            .res_q           (part_res_q[k]),
            .res_valid_q     (res_valid_q[k]),
            .res_i_q         (res_i_q[k]),
            .res_q_q         (res_q_q[k]),
            .acc_sel_in      (acc_sel[k]),
            .acc_load        (acc_load),
            .acc_sel         (part_acc_sel[k]),
            .acc_i           (part_acc_i[k]),
            .acc_q           (part_acc_q[k]),
            .acc_fill        (part_acc_fill[k]),
            .acc_full        (part_acc_full[k]),
            .acc_low         (part_acc_low[k]),
            .acc_i_q         (acc_i_q[k]),
            .acc_q_q         (acc_q_q[k]),
            .acc_fill_q      (acc_fill_q[k]),
            .acc_full_q      (acc_full_q[k]),
            .acc_low_q       (acc_low_q[k]),
            .cap_rd_in       (cap_rd[k]),
            .cap_mem_in      (cap_mem),
            .cap_addr_in     (cap_addr),
            .cap_high_in     (cap_high),
            .cap_rd          (part_cap_rd[k]),
            .cap_mem         (part_cap_mem[k]),
            .cap_addr        (part_cap_addr[k]),
            .cap_ack         (part_cap_ack[k]),
            .cap_data        (part_cap_data[k]),
            .cap_state       (part_cap_state[k]),
            .cap_ptr         (part_cap_ptr[k]),
            .cap_ack_q       (cap_ack_q[k]),
            .cap_data_q      (cap_data_q[k]),
            .cap_state_q     (cap_state_q[k]),
            .cap_ptr_q       (cap_ptr_q[k])
        );
    end

    // ------------------------------------------------------------------------
    // Channel partitions
    // ------------------------------------------------------------------------
    bpm_channel u_chan0 (
        .adc_clk         (adc_clk),
        .rst_n           (adc_rst_sync[0]),
        .smp_data        (part_smp_data[0]),
        .ctl_turn        (part_ctl_turn[0]),
        .ctl_ok          (part_ctl_ok[0]),
        .ctl_first       (part_ctl_first[0]),
        .ctl_pos         (part_ctl_pos[0]),
        .ctl_blank       (part_ctl_blank[0]),
        .ctl_cap_arm     (part_ctl_cap_arm[0]),
        .ctl_cap_trig    (part_ctl_cap_trig[0]),
        .cfg_nco_ftw     (part_cfg_nco_ftw[0]),
        .cfg_nco_phase   (part_cfg_nco_phase[0]),
        .cfg_blank_gain  (part_cfg_blank_gain[0]),
        .cfg_beam_thresh (part_cfg_beam_thresh[0]),
        .cfg_cap_post    (part_cfg_cap_post[0]),
        .corr_wr         (part_corr_wr[0]),
        .corr_pos        (part_corr_pos[0]),
        .corr_re         (part_corr_re[0]),
        .corr_im         (part_corr_im[0]),
        .en_front        (en_front[0]),
        .en_turn         (en_turn[0]),
        .en_capture      (en_capture[0]),
        .en_history      (en_history[0]),
        .word_valid      (part_word_valid[0]),
        .word_i          (part_word_i[0]),
        .word_q          (part_word_q[0]),
        .word_pos        (part_word_pos[0]),
        .word_blank      (part_word_blank[0]),
        .elec_valid      (part_elec_valid[0]),
        .elec_i          (part_elec_i[0]),
        .elec_q          (part_elec_q[0]),
        .res_valid       (part_res_valid[0]),
        .res_i           (part_res_i[0]),
        .res_q           (part_res_q[0]),
        .acc_sel         (part_acc_sel[0]),
        .acc_i           (part_acc_i[0]),
        .acc_q           (part_acc_q[0]),
        .acc_fill        (part_acc_fill[0]),
        .acc_full        (part_acc_full[0]),
        .acc_low         (part_acc_low[0]),
        .cap_rd          (part_cap_rd[0]),
        .cap_mem         (part_cap_mem[0]),
        .cap_addr        (part_cap_addr[0]),
        .cap_ack         (part_cap_ack[0]),
        .cap_data        (part_cap_data[0]),
        .cap_state       (part_cap_state[0]),
        .cap_ptr         (part_cap_ptr[0]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    bpm_channel u_chan1 (
        .adc_clk         (adc_clk),
        .rst_n           (adc_rst_sync[1]),
        .smp_data        (part_smp_data[1]),
        .ctl_turn        (part_ctl_turn[1]),
        .ctl_ok          (part_ctl_ok[1]),
        .ctl_first       (part_ctl_first[1]),
        .ctl_pos         (part_ctl_pos[1]),
        .ctl_blank       (part_ctl_blank[1]),
        .ctl_cap_arm     (part_ctl_cap_arm[1]),
        .ctl_cap_trig    (part_ctl_cap_trig[1]),
        .cfg_nco_ftw     (part_cfg_nco_ftw[1]),
        .cfg_nco_phase   (part_cfg_nco_phase[1]),
        .cfg_blank_gain  (part_cfg_blank_gain[1]),
        .cfg_beam_thresh (part_cfg_beam_thresh[1]),
        .cfg_cap_post    (part_cfg_cap_post[1]),
        .corr_wr         (part_corr_wr[1]),
        .corr_pos        (part_corr_pos[1]),
        .corr_re         (part_corr_re[1]),
        .corr_im         (part_corr_im[1]),
        .en_front        (en_front[1]),
        .en_turn         (en_turn[1]),
        .en_capture      (en_capture[1]),
        .en_history      (en_history[1]),
        .word_valid      (part_word_valid[1]),
        .word_i          (part_word_i[1]),
        .word_q          (part_word_q[1]),
        .word_pos        (part_word_pos[1]),
        .word_blank      (part_word_blank[1]),
        .elec_valid      (part_elec_valid[1]),
        .elec_i          (part_elec_i[1]),
        .elec_q          (part_elec_q[1]),
        .res_valid       (part_res_valid[1]),
        .res_i           (part_res_i[1]),
        .res_q           (part_res_q[1]),
        .acc_sel         (part_acc_sel[1]),
        .acc_i           (part_acc_i[1]),
        .acc_q           (part_acc_q[1]),
        .acc_fill        (part_acc_fill[1]),
        .acc_full        (part_acc_full[1]),
        .acc_low         (part_acc_low[1]),
        .cap_rd          (part_cap_rd[1]),
        .cap_mem         (part_cap_mem[1]),
        .cap_addr        (part_cap_addr[1]),
        .cap_ack         (part_cap_ack[1]),
        .cap_data        (part_cap_data[1]),
        .cap_state       (part_cap_state[1]),
        .cap_ptr         (part_cap_ptr[1]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    bpm_channel u_chan2 (
        .adc_clk         (adc_clk),
        .rst_n           (adc_rst_sync[2]),
        .smp_data        (part_smp_data[2]),
        .ctl_turn        (part_ctl_turn[2]),
        .ctl_ok          (part_ctl_ok[2]),
        .ctl_first       (part_ctl_first[2]),
        .ctl_pos         (part_ctl_pos[2]),
        .ctl_blank       (part_ctl_blank[2]),
        .ctl_cap_arm     (part_ctl_cap_arm[2]),
        .ctl_cap_trig    (part_ctl_cap_trig[2]),
        .cfg_nco_ftw     (part_cfg_nco_ftw[2]),
        .cfg_nco_phase   (part_cfg_nco_phase[2]),
        .cfg_blank_gain  (part_cfg_blank_gain[2]),
        .cfg_beam_thresh (part_cfg_beam_thresh[2]),
        .cfg_cap_post    (part_cfg_cap_post[2]),
        .corr_wr         (part_corr_wr[2]),
        .corr_pos        (part_corr_pos[2]),
        .corr_re         (part_corr_re[2]),
        .corr_im         (part_corr_im[2]),
        .en_front        (en_front[2]),
        .en_turn         (en_turn[2]),
        .en_capture      (en_capture[2]),
        .en_history      (en_history[2]),
        .word_valid      (part_word_valid[2]),
        .word_i          (part_word_i[2]),
        .word_q          (part_word_q[2]),
        .word_pos        (part_word_pos[2]),
        .word_blank      (part_word_blank[2]),
        .elec_valid      (part_elec_valid[2]),
        .elec_i          (part_elec_i[2]),
        .elec_q          (part_elec_q[2]),
        .res_valid       (part_res_valid[2]),
        .res_i           (part_res_i[2]),
        .res_q           (part_res_q[2]),
        .acc_sel         (part_acc_sel[2]),
        .acc_i           (part_acc_i[2]),
        .acc_q           (part_acc_q[2]),
        .acc_fill        (part_acc_fill[2]),
        .acc_full        (part_acc_full[2]),
        .acc_low         (part_acc_low[2]),
        .cap_rd          (part_cap_rd[2]),
        .cap_mem         (part_cap_mem[2]),
        .cap_addr        (part_cap_addr[2]),
        .cap_ack         (part_cap_ack[2]),
        .cap_data        (part_cap_data[2]),
        .cap_state       (part_cap_state[2]),
        .cap_ptr         (part_cap_ptr[2]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    bpm_channel u_chan3 (
        .adc_clk         (adc_clk),
        .rst_n           (adc_rst_sync[3]),
        .smp_data        (part_smp_data[3]),
        .ctl_turn        (part_ctl_turn[3]),
        .ctl_ok          (part_ctl_ok[3]),
        .ctl_first       (part_ctl_first[3]),
        .ctl_pos         (part_ctl_pos[3]),
        .ctl_blank       (part_ctl_blank[3]),
        .ctl_cap_arm     (part_ctl_cap_arm[3]),
        .ctl_cap_trig    (part_ctl_cap_trig[3]),
        .cfg_nco_ftw     (part_cfg_nco_ftw[3]),
        .cfg_nco_phase   (part_cfg_nco_phase[3]),
        .cfg_blank_gain  (part_cfg_blank_gain[3]),
        .cfg_beam_thresh (part_cfg_beam_thresh[3]),
        .cfg_cap_post    (part_cfg_cap_post[3]),
        .corr_wr         (part_corr_wr[3]),
        .corr_pos        (part_corr_pos[3]),
        .corr_re         (part_corr_re[3]),
        .corr_im         (part_corr_im[3]),
        .en_front        (en_front[3]),
        .en_turn         (en_turn[3]),
        .en_capture      (en_capture[3]),
        .en_history      (en_history[3]),
        .word_valid      (part_word_valid[3]),
        .word_i          (part_word_i[3]),
        .word_q          (part_word_q[3]),
        .word_pos        (part_word_pos[3]),
        .word_blank      (part_word_blank[3]),
        .elec_valid      (part_elec_valid[3]),
        .elec_i          (part_elec_i[3]),
        .elec_q          (part_elec_q[3]),
        .res_valid       (part_res_valid[3]),
        .res_i           (part_res_i[3]),
        .res_q           (part_res_q[3]),
        .acc_sel         (part_acc_sel[3]),
        .acc_i           (part_acc_i[3]),
        .acc_q           (part_acc_q[3]),
        .acc_fill        (part_acc_fill[3]),
        .acc_full        (part_acc_full[3]),
        .acc_low         (part_acc_low[3]),
        .cap_rd          (part_cap_rd[3]),
        .cap_mem         (part_cap_mem[3]),
        .cap_addr        (part_cap_addr[3]),
        .cap_ack         (part_cap_ack[3]),
        .cap_data        (part_cap_data[3]),
        .cap_state       (part_cap_state[3]),
        .cap_ptr         (part_cap_ptr[3]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    // The top's own chains are stitched after synthesis
    assign scan_out[20:16] = 5'd0;

    // ------------------------------------------------------------------------
    // Position path
    // ------------------------------------------------------------------------
    deswitch u_deswitch (
        .clk         (position_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .word_valid  (word_valid_q),
        .word_i      (word_i_q),
        .word_q      (word_q_q),
        .word_pos    (word_pos_q[0]),
        .word_blank  (|word_blank_q),
        .done_number (done_number),
        .done_full   (done_full),
        .elec_load   (elec_load),
        .elec_i      (elec_i),
        .elec_q      (elec_q),
        .tag_number  (filter_number),
        .tag_pos     (filter_pos),
        .tag_blank   (filter_blank),
        .tag_full    (filter_full)
    );

    magnitude u_magnitude (
        .clk           (position_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .start         (&res_valid_q),
        .res_i         (res_i_q),
        .res_q         (res_q_q),
        .tag_number_in (filter_number),
        .tag_pos_in    (filter_pos),
        .tag_blank_in  (filter_blank),
        .tag_full_in   (filter_full),
        .done          (mag_done),
        .mag           (mag),
        .tag_number    (mag_number),
        .tag_pos       (mag_pos),
        .tag_blank     (mag_blank),
        .tag_full      (mag_full)
    );

    position u_position (
        .clk         (position_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .start       (mag_done),
        .mag         (mag),
        .tag_number  (mag_number),
        .tag_pos     (mag_pos),
        .tag_blank   (mag_blank),
        .tag_full    (mag_full),
        .cfg_kx      (cfg_kx),
        .cfg_ky      (cfg_ky),
        .marker_lost (marker_lost),
        .done        (pos_done),
        .pos_x       (pos_x),
        .pos_y       (pos_y),
        .pos_sum     (pos_sum),
        .pos_status  (pos_status),
        .pos_full    (pos_full)
    );

    fa_decim u_fa_decim (
        .clk          (position_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .pos_valid    (pos_done),
        .pos_x        (pos_x),
        .pos_y        (pos_y),
        .pos_sum      (pos_sum),
        .pos_status   (pos_status),
        .cfg_fa_shift (cfg_fa_shift),
        .marker_lost  (marker_lost),
        .done         (fa_done),
        .fa_x         (fa_x),
        .fa_y         (fa_y),
        .fa_sum       (fa_sum),
        .fa_status    (fa_status)
    );

    stream_out u_stream_out (
        .clk        (position_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .tbt_start  (pos_done),
        .tbt_x      (pos_x),
        .tbt_y      (pos_y),
        .tbt_sum    (pos_sum),
        .tbt_status (pos_status),
        .fa_start   (fa_done),
        .fa_x       (fa_x),
        .fa_y       (fa_y),
        .fa_sum     (fa_sum),
        .fa_status  (fa_status),
        .tbt_valid  (tbt_valid),
        .tbt_tag    (tbt_tag),
        .tbt_data   (tbt_data),
        .fa_valid   (fa_valid),
        .fa_tag     (fa_tag),
        .fa_data    (fa_data)
    );

    // ------------------------------------------------------------------------
    // Position history
    // ------------------------------------------------------------------------
    pos_hist u_pos_hist (
        .clk        (poshist_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .pos_valid  (pos_done),
        .pos_full   (pos_full),
        .pos_x      (pos_x),
        .pos_y      (pos_y),
        .pos_sum    (pos_sum),
        .pos_status (pos_status),
        .rd_req     (phist_rd),
        .rd_addr    (phist_addr),
        .rd_word    (phist_word),
        .rd_ack     (phist_ack),
        .rd_data    (phist_data),
        .ptr        (phist_ptr)
    );

    // ------------------------------------------------------------------------
    // Gain loop
    // ------------------------------------------------------------------------
    assign gain_run = mode_full & cfg_gain_en;

    gain_loop u_gain_loop (
        .clk           (gain_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .run           (gain_run),
        .dwell_begin   (dwell_begin),
        .acc_full      (acc_full_q),
        .acc_start     (gain_acc_start),
        .acc_electrode (gain_acc_electrode),
        .acc_done      (gain_acc_done),
        .acc_hold      (gain_acc_hold),
        .acc_i         (acc_i_q),
        .acc_q         (acc_q_q),
        .busy          (gain_busy),
        .wr_valid      (gain_wr),
        .wr_channel    (gain_wr_channel),
        .wr_pos        (gain_wr_pos),
        .wr_enable     (gain_wr_enable),
        .wr_re         (gain_wr_re),
        .wr_im         (gain_wr_im)
    );

    // ------------------------------------------------------------------------
    // Registers and bridge
    // ------------------------------------------------------------------------
    apb_regs u_apb_regs (
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .test_mode   (test_mode),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .req         (bridge_req),
        .req_addr    (bridge_addr),
        .req_write   (bridge_write),
        .req_wdata   (bridge_wdata),
        .ack         (bridge_ack),
        .idle        (bridge_idle),
        .ready       (bridge_ready),
        .resync      (bridge_resync),
        .rsp_data    (bridge_rsp_data),
        .rsp_error   (bridge_rsp_error)
    );

    apb_bridge u_apb_bridge (
        .clk                (adc_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .req                (bridge_req),
        .req_addr           (bridge_addr),
        .req_write          (bridge_write),
        .req_wdata          (bridge_wdata),
        .ack                (bridge_ack),
        .idle               (bridge_idle),
        .ready              (bridge_ready),
        .resync             (bridge_resync),
        .rsp_data           (bridge_rsp_data),
        .rsp_error          (bridge_rsp_error),
        .reg_write          (reg_write),
        .reg_read           (reg_read),
        .reg_index          (reg_index),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_error          (reg_error),
        .reg_read_error     (reg_read_error),
        .gain_acc_start     (gain_acc_start),
        .gain_acc_electrode (gain_acc_electrode),
        .gain_acc_done      (gain_acc_done),
        .gain_acc_hold      (gain_acc_hold),
        .acc_sel            (acc_sel),
        .acc_load           (acc_load),
        .acc_i              (acc_i_q),
        .acc_q              (acc_q_q),
        .acc_fill           (acc_fill_q),
        .cap_busy           (cap_busy),
        .hist_busy          (hist_busy),
        .cap_rd             (cap_rd),
        .cap_mem            (cap_mem),
        .cap_addr           (cap_addr),
        .cap_high           (cap_high),
        .cap_ack            (cap_ack_q),
        .cap_data           (cap_data_q),
        .phist_busy         (phist_busy),
        .phist_rd           (phist_rd),
        .phist_addr         (phist_addr),
        .phist_word         (phist_word),
        .phist_ack          (phist_ack),
        .phist_data         (phist_data)
    );

    cfg_regs u_cfg_regs (
        .clk             (adc_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .reg_write       (reg_write),
        .reg_read        (reg_read),
        .reg_index       (reg_index),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_error       (reg_error),
        .reg_read_error  (reg_read_error),
        .active_mode     (active_mode),
        .marker_lost     (marker_lost),
        .marker_missing  (marker_missing),
        .gain_busy       (gain_busy),
        .acc_full        (acc_full_q),
        .acc_low         (acc_low_q),
        .cap_state       (cap_state_q[0]),
        .cap_ptr         (cap_ptr_q[0]),
        .phist_ptr       (phist_ptr),
        .restart_count   (restart_count),
        .mode            (cfg_mode),
        .gain_en         (cfg_gain_en),
        .cap_arm         (cfg_cap_arm),
        .cap_trig        (cfg_cap_trig),
        .turn_offset     (cfg_turn_offset),
        .dwell           (cfg_dwell),
        .blank           (cfg_blank),
        .blank_gain      (cfg_blank_gain),
        .nco_ftw         (cfg_nco_ftw),
        .nco_phase       (cfg_nco_phase),
        .kx              (cfg_kx),
        .ky              (cfg_ky),
        .fa_shift        (cfg_fa_shift),
        .beam_thresh     (cfg_beam_thresh),
        .cap_post        (cfg_cap_post),
        .cfg_load        (cfg_load),
        .gain_wr         (gain_wr),
        .gain_wr_channel (gain_wr_channel),
        .gain_wr_pos     (gain_wr_pos),
        .gain_wr_enable  (gain_wr_enable),
        .gain_wr_re      (gain_wr_re),
        .gain_wr_im      (gain_wr_im),
        .corr_load       (corr_load),
        .corr_pos        (corr_pos),
        .corr_re         (corr_re),
        .corr_im         (corr_im)
    );

endmodule
