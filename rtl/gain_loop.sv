// ============================================================================
// gain_loop.sv           adaptive gain and phase correction
// ============================================================================

module gain_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        run,
    input  logic        dwell_begin,
    input  logic [3:0]  acc_full,

    output logic        acc_start,
    output logic [1:0]  acc_electrode,
    input  logic        acc_done,
    input  logic [39:0] acc_i [4],
    input  logic [39:0] acc_q [4],
    output logic        acc_hold,

    output logic        busy,
    output logic        wr_valid,
    output logic [1:0]  wr_channel,
    output logic [1:0]  wr_pos,
    output logic        wr_enable,
    output logic [17:0] wr_re,
    output logic [17:0] wr_im
);

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_READ,
        ST_SUM,
        ST_RANGE,
        ST_NORM,
        ST_SCALE_R,
        ST_SCALE_S,
        ST_MUL_LOAD,
        ST_MUL_STEP,
        ST_COMBINE,
        ST_DIV,
        ST_DIV_END,
        ST_WAIT,
        ST_WRITE
    } state_t;

    state_t      state;
    logic [1:0]  electrode;
    logic [1:0]  pair;
    logic [1:0]  round;
    logic [5:0]  div_count;
    logic [4:0]  count;
    logic [3:0]  write_count;

    logic        snap_armed;
    logic [5:0]  snap_count;
    logic        snapshot;
    logic [10:0] since;
    logic        ripe;

    logic               pick_load;
    logic [39:0]        offer_i [4];
    logic [39:0]        offer_q [4];
    logic signed [39:0] pick_i;
    logic signed [39:0] pick_q;

    logic signed [41:0] total_i;
    logic signed [41:0] total_q;
    logic signed [39:0] ref_i;
    logic signed [39:0] ref_q;
    logic               ref_next;
    logic               ref_scale;
    logic               ref_range;
    logic               push_next;
    logic               push_operand;
    logic signed [39:0] abs_in_i;
    logic signed [39:0] abs_in_q;
    logic [39:0]        abs_i;
    logic [39:0]        abs_q;
    logic [39:0]        abs_ref_i;
    logic [39:0]        abs_ref_q;
    logic [39:0]        abs_pick_i;
    logic [39:0]        abs_pick_q;
    logic [39:0]        range_or;
    logic [5:0]         bits;
    logic [4:0]         shift;
    logic [4:0]         shift_next;
    logic signed [23:0] scaled_i;
    logic signed [23:0] scaled_q;

    // Scaled operands in the order they are used, r per electrode and s
    // per electrode and channel. The s queue then takes the results.
    logic signed [23:0] r_i_queue [4];
    logic signed [23:0] r_q_queue [4];
    logic [47:0]        queue_in;
    logic signed [23:0] r_i;
    logic signed [23:0] r_q;
    logic signed [23:0] s_i;
    logic signed [23:0] s_q;

    logic        mul_load;
    logic        mul_step;
    logic [23:0] mul_a [2];
    logic [23:0] mul_b [2];
    logic [47:0] mul_p [2];
    logic signed [48:0] combined;

    logic [47:0]        den;
    logic signed [48:0] num_re;
    logic signed [48:0] num_im;
    logic               low_valid;
    logic               low_part;
    logic [4:0]         low_op;
    logic [24:0]        low_num;
    logic [24:0]        low_a;
    logic [24:0]        low_b;
    logic [25:0]        low_result;
    logic [24:0]        low_diff;
    logic               low_borrow;
    logic               high_valid;
    logic               high_part;
    logic               high_first;
    logic               high_clamp;
    logic               part_first [2];
    logic               part_clamp [2];
    logic signed [48:0] high_num;
    logic [24:0]        high_a;
    logic [24:0]        high_b;
    logic [24:0]        high_diff;
    logic [49:0]        diff;
    logic               bit_one;
    logic [48:0]        rem [2];
    logic [16:0]        quot [2];
    logic               negative [2];
    logic               saturate [2];
    logic signed [17:0] quotient [2];

    logic        store;
    logic        keep_new;
    logic        r_shift;
    logic        queue_shift;

    logic pick_clk;
    logic total_clk;
    logic range_clk;
    logic shift_clk;
    logic den_clk;
    logic num_re_clk;
    logic num_im_clk;
    logic stage_clk;
    logic part_clk [2];
    logic r_clk;
    logic queue_clk;

    // ------------------------------------------------------------------------
    // Snapshot point and write delay
    // ------------------------------------------------------------------------
    // The snapshot point is the 49th cycle after the first sample of a
    // dwell's first turn, and that sample reaches the partitions one cycle
    // after dwell_begin.
    assign snapshot = snap_armed & (snap_count == 6'd49);
    assign ripe     = (since == 11'h7FF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_armed <= 1'b0;
            snap_count <= 6'd0;
            since      <= 11'd0;
        end else begin
            if (dwell_begin) begin
                snap_armed <= 1'b1;
                snap_count <= 6'd0;
            end else if (snapshot) begin
                snap_armed <= 1'b0;
            end else if (snap_armed) begin
                snap_count <= snap_count + 6'd1;
            end

            if (state == ST_IDLE) begin
                since <= 11'd1;
            end else if (!ripe) begin
                since <= since + 11'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    // Each electrode's four window sums are read together, one position
    // from each channel, and scaled at once. All reads end long before the
    // next history update. The coefficients are then computed pair by pair.
    assign busy = (state != ST_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= ST_IDLE;
            electrode <= 2'd0;
            pair      <= 2'd0;
            round     <= 2'd0;
            div_count <= 6'd0;
            count     <= 5'd0;
            write_count <= 4'd0;
        end else if (!run) begin
            state <= ST_IDLE;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (snapshot && (&acc_full)) begin
                        state     <= ST_READ;
                        electrode <= 2'd0;
                    end
                end
                ST_READ: begin
                    if (acc_done) begin
                        state <= ST_SUM;
                        pair  <= 2'd0;
                    end
                end
                ST_SUM: begin
                    pair <= pair + 2'd1;
                    if (pair == 2'd3) begin
                        state <= ST_RANGE;
                    end
                end
                ST_RANGE: begin
                    state <= ST_NORM;
                end
                ST_NORM: begin
                    state <= ST_SCALE_R;
                end
                ST_SCALE_R: begin
                    state <= ST_SCALE_S;
                    pair  <= 2'd0;
                end
                ST_SCALE_S: begin
                    pair <= pair + 2'd1;
                    if (pair == 2'd3) begin
                        electrode <= electrode + 2'd1;
                        if (electrode != 2'd3) begin
                            state <= ST_READ;
                        end else begin
                            state <= ST_MUL_LOAD;
                            round <= 2'd0;
                        end
                    end
                end
                ST_MUL_LOAD: begin
                    state <= ST_MUL_STEP;
                    count <= 5'd0;
                end
                ST_MUL_STEP: begin
                    count <= count + 5'd1;
                    if (count == 5'd11) begin
                        state <= ST_COMBINE;
                    end
                end
                ST_COMBINE: begin
                    round <= round + 2'd1;
                    if (round != 2'd2) begin
                        state <= ST_MUL_LOAD;
                    end else if (den != 48'd0) begin
                        state     <= ST_DIV;
                        div_count <= 6'd0;
                    end
                end
                ST_DIV: begin
                    div_count <= div_count + 6'd1;
                    if (div_count == 6'd38) begin
                        state <= ST_DIV_END;
                    end
                end
                ST_DIV_END: begin
                end
                ST_WAIT: begin
                    if (dwell_begin && ripe) begin
                        state       <= ST_WRITE;
                        write_count <= 4'd0;
                    end
                end
                // ST_WRITE
                default: begin
                    write_count <= write_count + 4'd1;
                    if (write_count == 4'd15) begin
                        state <= ST_IDLE;
                    end
                end
            endcase

            // A pair ends after its two divisions, or early when den is zero
            // and the coefficient is kept.
            if (store) begin
                pair  <= pair + 2'd1;
                round <= 2'd0;
                if (pair == 2'd3) begin
                    electrode <= electrode + 2'd1;
                end
                if (pair != 2'd3 || electrode != 2'd3) begin
                    state <= ST_MUL_LOAD;
                end else begin
                    state <= ST_WAIT;
                end
            end
        end
    end

    assign store    = ((state == ST_COMBINE) & (round == 2'd2) & (den == 48'd0))
                    | (state == ST_DIV_END);
    assign keep_new = (state == ST_COMBINE);

    // ------------------------------------------------------------------------
    // Window sum readout
    // ------------------------------------------------------------------------
    assign acc_start = ((state == ST_IDLE) & snapshot & (&acc_full) & run)
                     | ((state == ST_SCALE_S) & (pair == 2'd3) & (electrode != 2'd3));
    assign acc_electrode = (state == ST_IDLE) ? 2'd0 : electrode + 2'd1;

    // The port registers' sums must stay as read until the last of the
    // electrode's loads, so the bridge serves no bus read meanwhile.
    assign acc_hold = (state == ST_SUM) | (state == ST_RANGE) | (state == ST_NORM)
                    | (state == ST_SCALE_R) | (state == ST_SCALE_S);

    // The four sums come from the port registers of the four partitions,
    // along the whole strip, so each is taken into a local register one
    // cycle before it is used. The loads follow the order of use, channels
    // 0 to 3 when the read is done and again from the r scaling on, eight
    // per electrode.
    assign pick_load = ((state == ST_READ) & acc_done)
                     | ((state == ST_SUM) & (pair != 2'd3))
                     | (state == ST_SCALE_R)
                     | ((state == ST_SCALE_S) & (pair != 2'd3));

    // Each partition's sum is gated beside its port registers by a copy of
    // its own of the load count, so only the gated sums cross the strip.
    // The copies are identical registers and carry keep, because merged
    // they would again be one select register driving gates along the
    // whole strip. A computation that is abandoned leaves them through
    // ST_IDLE, which clears them.
    for (genvar c = 0; c < 4; c++) begin : g_offer
        logic [1:0] count_q;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= 2'd0;
            end else if (state == ST_IDLE) begin
                count_q <= 2'd0;
            end else if (pick_load) begin
                count_q <= count_q + 2'd1;
            end
        end

        assign offer_i[c] = acc_i[c] & {40{count_q == 2'(c)}};
        assign offer_q[c] = acc_q[c] & {40{count_q == 2'(c)}};
    end

    clk_gate u_pick_gate (
        .clk       (clk),
        .enable    (pick_load),
        .test_mode (test_mode),
        .gclk      (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
        pick_i <= offer_i[0] | offer_i[1] | offer_i[2] | offer_i[3];
        pick_q <= offer_q[0] | offer_q[1] | offer_q[2] | offer_q[3];
    end

    // ------------------------------------------------------------------------
    // Reference sum and common scale
    // ------------------------------------------------------------------------
    assign ref_i = 40'(total_i >>> 2);
    assign ref_q = 40'(total_q >>> 2);

    // The operand selects are registers decoded from the state one cycle
    // ahead, so that no state decode leads the 40-bit multiplexers, the
    // shifters and the queue input. The reference is taken in ST_RANGE and
    // ST_SCALE_R, and the queue takes scaled operands in ST_SCALE_S. The
    // two reference selects are identical copies for the range and scaling
    // paths, kept apart in synthesis.
    assign ref_next  = run & (((state == ST_SUM) & (pair == 2'd3)) | (state == ST_NORM));
    assign push_next = run & ((state == ST_SCALE_R) | ((state == ST_SCALE_S) & (pair != 2'd3)));

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_scale    <= 1'b0;
            ref_range    <= 1'b0;
            push_operand <= 1'b0;
        end else begin
            ref_scale    <= ref_next;
            ref_range    <= ref_next;
            push_operand <= push_next;
        end
    end

    assign abs_in_i = ref_scale ? ref_i : pick_i;
    assign abs_in_q = ref_scale ? ref_q : pick_q;

    // Both magnitudes are formed before the select, so that the select
    // does not lead the 40-bit negation.
    assign abs_ref_i  = ref_i[39] ? 40'(-ref_i) : 40'(ref_i);
    assign abs_ref_q  = ref_q[39] ? 40'(-ref_q) : 40'(ref_q);
    assign abs_pick_i = pick_i[39] ? 40'(-pick_i) : 40'(pick_i);
    assign abs_pick_q = pick_q[39] ? 40'(-pick_q) : 40'(pick_q);
    assign abs_i      = ref_range ? abs_ref_i : abs_pick_i;
    assign abs_q      = ref_range ? abs_ref_q : abs_pick_q;

    always_comb begin
        bits = 6'd0;
        for (int b = 0; b < 40; b++) begin
            if (range_or[b]) begin
                bits = 6'(b + 1);
            end
        end
        shift_next = (bits > 6'd23) ? 5'(bits - 6'd23) : 5'd0;
    end

    clk_gate u_total_gate (
        .clk       (clk),
        .enable    (state == ST_SUM),
        .test_mode (test_mode),
        .gclk      (total_clk)
    );

    clk_gate u_range_gate (
        .clk       (clk),
        .enable    ((state == ST_SUM) | (state == ST_RANGE)),
        .test_mode (test_mode),
        .gclk      (range_clk)
    );

    clk_gate u_shift_gate (
        .clk       (clk),
        .enable    (state == ST_NORM),
        .test_mode (test_mode),
        .gclk      (shift_clk)
    );

    always_ff @(posedge total_clk) begin
        if (pair == 2'd0) begin
            total_i <= 42'(pick_i);
            total_q <= 42'(pick_q);
        end else begin
            total_i <= total_i + 42'(pick_i);
            total_q <= total_q + 42'(pick_q);
        end
    end

    always_ff @(posedge range_clk) begin
        if (state == ST_SUM && pair == 2'd0) begin
            range_or <= abs_i | abs_q;
        end else begin
            range_or <= range_or | abs_i | abs_q;
        end
    end

    always_ff @(posedge shift_clk) begin
        shift <= shift_next;
    end

    // ------------------------------------------------------------------------
    // Scaled operands
    // ------------------------------------------------------------------------
    // One shifter pair scales the reference sum and then the four sums
    assign scaled_i = 24'(abs_in_i >>> shift);
    assign scaled_q = 24'(abs_in_q >>> shift);

    // The operands are used in the order they are made, electrode by
    // electrode and channel by channel, so they are kept in shift queues
    // whose head is the operand in use. A queue moves when a value enters
    // and when its pair or electrode is done. Each finished pair pushes its
    // result into the s queue, which then holds the sixteen results in the
    // same order.
    assign r_shift     = (state == ST_SCALE_R) | (store & (pair == 2'd3));
    assign queue_shift = (state == ST_SCALE_S) | store | (state == ST_WRITE);
    assign queue_in    = push_operand ? {scaled_i, scaled_q}
                                      : {11'd0, keep_new, quotient[0], quotient[1]};

    clk_gate u_r_gate (
        .clk       (clk),
        .enable    (r_shift),
        .test_mode (test_mode),
        .gclk      (r_clk)
    );

    clk_gate u_queue_gate (
        .clk       (clk),
        .enable    (queue_shift),
        .test_mode (test_mode),
        .gclk      (queue_clk)
    );

    always_ff @(posedge r_clk) begin
        for (int n = 0; n < 3; n++) begin
            r_i_queue[n] <= r_i_queue[n + 1];
            r_q_queue[n] <= r_q_queue[n + 1];
        end
        r_i_queue[3] <= scaled_i;
        r_q_queue[3] <= scaled_q;
    end

    // One named register per entry, so that every entry keeps its own name
    // through synthesis. Entry 0 is the head and entry 15 takes queue_in.
    for (genvar k = 0; k < 16; k++) begin : g_entry
        logic [47:0] entry_q;

        if (k == 15) begin : g_tail
            always_ff @(posedge queue_clk) begin
                entry_q <= queue_in;
            end
        end else begin : g_link
            always_ff @(posedge queue_clk) begin
                entry_q <= g_entry[k + 1].entry_q;
            end
        end
    end

    assign r_i = r_i_queue[0];
    assign r_q = r_q_queue[0];
    assign s_i = g_entry[0].entry_q[47:24];
    assign s_q = g_entry[0].entry_q[23:0];

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    assign mul_load = (state == ST_MUL_LOAD);
    assign mul_step = (state == ST_MUL_STEP);

    always_comb begin
        case (round)
            2'd0: begin
                mul_a[0] = s_i;
                mul_b[0] = s_i;
                mul_a[1] = s_q;
                mul_b[1] = s_q;
            end
            2'd1: begin
                mul_a[0] = r_i;
                mul_b[0] = s_i;
                mul_a[1] = r_q;
                mul_b[1] = s_q;
            end
            default: begin
                mul_a[0] = r_q;
                mul_b[0] = s_i;
                mul_a[1] = r_i;
                mul_b[1] = s_q;
            end
        endcase
    end

    for (genvar m = 0; m < 2; m++) begin : g_mult
        booth_mult u_mult (
            .clk       (clk),
            .test_mode (test_mode),
            .load      (mul_load),
            .step      (mul_step),
            .a         (mul_a[m]),
            .b         (mul_b[m]),
            .product   (mul_p[m])
        );
    end

    clk_gate u_den_gate (
        .clk       (clk),
        .enable    ((state == ST_COMBINE) & (round == 2'd0)),
        .test_mode (test_mode),
        .gclk      (den_clk)
    );

    clk_gate u_num_re_gate (
        .clk       (clk),
        .enable    ((state == ST_COMBINE) & (round == 2'd1)),
        .test_mode (test_mode),
        .gclk      (num_re_clk)
    );

    clk_gate u_num_im_gate (
        .clk       (clk),
        .enable    ((state == ST_COMBINE) & (round == 2'd2)),
        .test_mode (test_mode),
        .gclk      (num_im_clk)
    );

    // One adder forms den, num_re and num_im in turn
    assign combined = (round == 2'd2) ? 49'(signed'(mul_p[0])) - 49'(signed'(mul_p[1]))
                                      : 49'(signed'(mul_p[0])) + 49'(signed'(mul_p[1]));

    always_ff @(posedge den_clk) begin
        den <= 48'(combined);
    end

    always_ff @(posedge num_re_clk) begin
        num_re <= combined;
    end

    always_ff @(posedge num_im_clk) begin
        num_im <= combined;
    end

    // ------------------------------------------------------------------------
    // Coefficient dividers, re and im side by side
    // ------------------------------------------------------------------------
    // Each division runs nineteen operations on a 50-bit subtraction: the
    // magnitude of num, the clamp test |num| >= 2 * den, and seventeen
    // restoring steps. The subtraction is split into a low and a high half
    // in consecutive cycles, and the two divisions take turns, so each half
    // of the adder serves one of them in every cycle. A quotient of 2^17 or
    // more is clamped, which happens exactly when |num| is at least 2 * den.

    // Low half, division div_count mod 2, operation div_count / 2
    assign low_valid = (state == ST_DIV) & (div_count != 6'd38);
    assign low_part  = div_count[0];
    assign low_op    = div_count[5:1];
    assign low_num   = low_part ? num_im[24:0] : num_re[24:0];

    // Operands 0 - num, rem - 2 * den, then rem - den

    always_comb begin
        if (low_op == 5'd0) begin
            low_a = 25'd0;
            low_b = low_num;
        end else if (low_op == 5'd1) begin
            low_a = rem[low_part][24:0];
            low_b = {den[23:0], 1'b0};
        end else begin
            low_a = rem[low_part][24:0];
            low_b = den[24:0];
        end
    end

    assign low_result = {1'b0, low_a} - {1'b0, low_b};

    clk_gate u_stage_gate (
        .clk       (clk),
        .enable    (low_valid | high_valid | ~rst_n),
        .test_mode (test_mode),
        .gclk      (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_valid <= 1'b0;
        end else begin
            high_valid <= low_valid;
        end
    end

    always_ff @(posedge stage_clk) begin
        high_part  <= low_part;
        low_diff   <= low_result[24:0];
        low_borrow <= low_result[25];
    end

    // The operation reaches the high half already decoded, in one copy for
    // the operand multiplexer and one beside each division's registers, so
    // that no 5-bit compare and no single register drives all of them.
    // The copies are identical and carry keep.
    (* keep *)
    always_ff @(posedge stage_clk) begin
        high_first <= (low_op == 5'd0);
        high_clamp <= (low_op == 5'd1);
    end

    // High half of the same operation one cycle later
    assign high_num = high_part ? num_im : num_re;

    always_comb begin
        if (high_first) begin
            high_a = 25'd0;
            high_b = {high_num[48], high_num[48:25]};
        end else if (high_clamp) begin
            high_a = {1'b0, rem[high_part][48:25]};
            high_b = {1'b0, den[47:24]};
        end else begin
            high_a = {1'b0, rem[high_part][48:25]};
            high_b = {2'b00, den[47:25]};
        end
    end

    assign high_diff = high_a - high_b - 25'(low_borrow);
    assign diff      = {high_diff, low_diff};
    assign bit_one   = ~diff[49];

    for (genvar d = 0; d < 2; d++) begin : g_part
        logic [48:0] rem_reg;
        logic [16:0] quot_reg;
        logic        negative_reg;
        logic        saturate_reg;
        logic        first_q;
        logic        clamp_q;

        (* keep *)
        always_ff @(posedge stage_clk) begin
            first_q <= (low_op == 5'd0);
            clamp_q <= (low_op == 5'd1);
        end

        assign part_first[d] = first_q;
        assign part_clamp[d] = clamp_q;

        clk_gate u_gate (
            .clk       (clk),
            .enable    (high_valid & (high_part == 1'(d))),
            .test_mode (test_mode),
            .gclk      (part_clk[d])
        );

        always_ff @(posedge part_clk[d]) begin
            if (part_first[d]) begin
                negative_reg <= high_num[48];
                rem_reg      <= high_num[48] ? diff[48:0] : 49'(high_num);
            end else if (part_clamp[d]) begin
                saturate_reg <= bit_one;
            end else begin
                rem_reg  <= bit_one ? {diff[47:0], 1'b0} : {rem_reg[47:0], 1'b0};
                quot_reg <= {quot_reg[15:0], bit_one};
            end
        end

        assign rem[d]      = rem_reg;
        assign quot[d]     = quot_reg;
        assign negative[d] = negative_reg;
        assign saturate[d] = saturate_reg;

        always_comb begin
            if (saturate[d]) begin
                quotient[d] = negative[d] ? -18'sd131072 : 18'sd131071;
            end else if (negative[d]) begin
                quotient[d] = -signed'({1'b0, quot[d]});
            end else begin
                quotient[d] = signed'({1'b0, quot[d]});
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient writes, one per cycle from the head of the queue
    // ------------------------------------------------------------------------
    // Result n belongs to electrode n / 4 through channel n mod 4, which is
    // position (e - k) mod 4 of that channel.
    assign wr_valid   = (state == ST_WRITE) & run;
    assign wr_channel = write_count[1:0];
    assign wr_pos     = write_count[3:2] - write_count[1:0];
    assign wr_enable  = wr_valid & ~g_entry[0].entry_q[36];
    assign wr_re      = g_entry[0].entry_q[35:18];
    assign wr_im      = g_entry[0].entry_q[17:0];

endmodule
