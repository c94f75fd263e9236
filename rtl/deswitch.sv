// ============================================================================
// deswitch.sv            channel words to electrode words
// ============================================================================

module deswitch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic [3:0]  word_valid,
    input  logic [23:0] word_i [4],
    input  logic [23:0] word_q [4],
    input  logic [1:0]  word_pos,
    input  logic        word_blank,
    input  logic [15:0] done_number,
    input  logic        done_full,

    // Electrode e goes to the port registers of partition e, which take it
    // in the cycle where elec_load[e] is high
    output logic [3:0]  elec_load,
    output logic [23:0] elec_i [4],
    output logic [23:0] elec_q [4],

    output logic [15:0] tag_number,
    output logic [1:0]  tag_pos,
    output logic        tag_blank,
    output logic        tag_full
);

    logic send;
    logic tag_clk;

    // ------------------------------------------------------------------------
    // Electrode e from channel (e - p) mod 4
    // ------------------------------------------------------------------------
    // The channel words come from the port registers of the four partitions,
    // up to 3 mm apart along the strip, and electrode e leaves through the
    // port registers of partition e. Each electrode has a slice of its own
    // beside those port registers: a copy of the switch position and of the
    // load strobe, and the multiplexer of that electrode, whose result the
    // port registers take directly.
    //
    // The position and the strobe cross the strip in a cycle of their own,
    // register to register, into the slice's copies. The channel words stay
    // in their port registers for the whole turn, so the multiplexer takes
    // them one cycle after they arrive, with the slice's local copy of the
    // position as its select. Only the words themselves cross the strip in
    // the multiplexer's cycle; the select never does.
    //
    // The copies are identical registers, so their process carries keep,
    // which synthesis gives to the flops: it would otherwise merge the
    // copies into one register that drives all four slices across the
    // strip again.
    assign send = &word_valid;

    for (genvar e = 0; e < 4; e++) begin : g_slice
        logic [1:0] pos_q;
        logic       load_q;
        logic [1:0] source;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pos_q  <= 2'd0;
                load_q <= 1'b0;
            end else begin
                if (send) begin
                    pos_q <= word_pos;
                end
                load_q <= send;
            end
        end

        assign source       = 2'(e) - pos_q;
        assign elec_load[e] = load_q;
        assign elec_i[e]    = word_i[source];
        assign elec_q[e]    = word_q[source];
    end

    // ------------------------------------------------------------------------
    // Turn tag
    // ------------------------------------------------------------------------
    // The tag of the turn now entering the filters. A filtered word leaves
    // before the next turn's word enters, so one register is enough.
    clk_gate u_tag_gate (
        .clk       (clk),
        .enable    (send | ~rst_n),
        .test_mode (test_mode),
        .gclk      (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_number <= 16'd0;
            tag_pos    <= 2'd0;
            tag_blank  <= 1'b0;
            tag_full   <= 1'b0;
        end else begin
            tag_number <= done_number;
            tag_pos    <= word_pos;
            tag_blank  <= word_blank;
            tag_full   <= done_full;
        end
    end

endmodule
