// ============================================================================
// deswitch_tb.sv         deswitch electrode words in every position
// ============================================================================

`timescale 1ns / 1ps

module deswitch_tb;

    logic        clk        = 1'b0;
    logic        rst_n;
    logic [3:0]  word_valid = 4'd0;
    logic [23:0] word_i [4];
    logic [23:0] word_q [4];
    logic [1:0]  word_pos   = 2'd0;
    logic [3:0]  elec_load;
    logic [23:0] elec_i [4];
    logic [23:0] elec_q [4];
    logic [15:0] tag_number;
    logic [1:0]  tag_pos;
    logic        tag_blank;
    logic        tag_full;

    deswitch dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .word_valid  (word_valid),
        .word_i      (word_i),
        .word_q      (word_q),
        .word_pos    (word_pos),
        .word_blank  (1'b0),
        .done_number (16'd0),
        .done_full   (1'b0),
        .elec_load   (elec_load),
        .elec_i      (elec_i),
        .elec_q      (elec_q),
        .tag_number  (tag_number),
        .tag_pos     (tag_pos),
        .tag_blank   (tag_blank),
        .tag_full    (tag_full)
    );

    always #4.25 clk = ~clk;

    // ------------------------------------------------------------------------
    // One load in each position
    // ------------------------------------------------------------------------
    // The channel words hold their values throughout, as in the port
    // registers, so every electrode word is checked in the cycle of its load.
    initial begin
        int wrong;
        int channel;
        bit right;

        word_i = '{24'd100000, 24'd111111, 24'd222222, 24'd333333};
        word_q = '{24'd444444, 24'd555555, 24'd666666, 24'd777777};
        wrong  = 0;
        rst_n  = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int p = 0; p < 4; p++) begin
            @(negedge clk);
            word_pos   = 2'(p);
            word_valid = 4'hF;
            @(negedge clk);
            word_valid = 4'h0;

            if (elec_load !== 4'hF) begin
                $display("xprop: FAIL deswitch position %0d loads %b", p, elec_load);
            end
            right = 1'b1;
            for (int e = 0; e < 4; e++) begin
                channel = (e - p + 4) % 4;
                if (elec_i[e] !== word_i[channel]) begin
                    wrong++;
                    right = 1'b0;
                end
                if (elec_q[e] !== word_q[channel]) begin
                    wrong++;
                    right = 1'b0;
                end
            end
            if (!right) begin
                $display("xprop: FAIL deswitch position %0d gives I %0d %0d %0d %0d, Q %0d %0d %0d %0d", p,
                         elec_i[0], elec_i[1], elec_i[2], elec_i[3], elec_q[0], elec_q[1], elec_q[2], elec_q[3]);
            end
        end

        $display("xprop: deswitch %0d of 32 electrode words right in 4 positions, %0d wrong", 32 - wrong, wrong);
        $finish;
    end

endmodule
