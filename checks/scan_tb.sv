// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

    localparam real PERIOD = 50.0;
    localparam int CHAINS = 8;
    localparam int DEPTH = 16384;

    logic       clk = 1'b0;
    logic       scan_en = 1'b1;
    logic       test_mode = 1'b1;
    logic       rst_n = 1'b0;
    logic       ring_rst_n = 1'b0;
    logic [7:0] scan_in = 8'h00;
    wire  [7:0] scan_out;

    rans_enc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_sym_tdata    (64'd0),
        .s_sym_tkeep    (8'h00),
        .s_sym_tuser    (3'd0),
        .s_sym_tlast    (1'b0),
        .s_sym_tvalid   (1'b0),
        .s_sym_tready   (),
        .m_rec_tdata    (),
        .m_rec_tlast    (),
        .m_rec_tvalid   (),
        .m_rec_tready   (1'b0),
        .s_ret_tdata    (64'd0),
        .s_ret_tlast    (1'b0),
        .s_ret_tvalid   (1'b0),
        .s_ret_tready   (),
        .m_code_tdata   (),
        .m_code_tkeep   (),
        .m_code_tlast   (),
        .m_code_tvalid  (),
        .m_code_tready  (1'b0),
        .ring_clk       (clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'h00),
        .ring_out_valid (),
        .ring_out_data  ()
    );

    // Shift both domains on one 50 ns clock
    always #(PERIOD / 2) clk = ~clk;

    int   expected [CHAINS];
    bit   invert [CHAINS];
    logic stimulus [CHAINS][DEPTH];
    logic observed [CHAINS][DEPTH];
    int   flush;
    int   pattern = 512;
    int   total;
    int   longest = 0;
    int   failures = 0;

    // Test protocol: the flow times paths from scan_en and test_mode over three core cycles (flow/open.tcl and
    // flow/open_corners.tcl), so no clock edge that captures functional data, a rising edge with scan_en low,
    // may come within three core periods of a change of either
    localparam real CORE_PERIOD = 13.333;
    realtime control_changed = -1.0e9;
    int      protocol_violations = 0;

    always @(scan_en, test_mode)
        control_changed = $realtime;

    always @(posedge clk) begin
        if (scan_en === 1'b0) begin
            assert ($realtime - control_changed >= 3 * CORE_PERIOD)
            else begin
                protocol_violations++;
                $display("scan: PROTOCOL capture edge at %0.3f ns, %0.3f ns after scan_en or test_mode changed, within three core periods (%0.3f ns)",
                         $realtime, $realtime - control_changed, 3 * CORE_PERIOD);
            end
        end
    end

    // Read the traced chain lengths and polarities
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            int value;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("scan: no +length%0d given", chain);
                $finish;
            end
            expected[chain] = value;
            name = $sformatf("invert%0d=%%d", chain);
            invert[chain] = $value$plusargs(name, value) ? value[0] : 1'b0;
            if (expected[chain] > longest)
                longest = expected[chain];
        end
        void'($value$plusargs("pattern=%d", pattern));
        flush = longest + 16;
        total = flush + pattern + flush;
        if (total > DEPTH) begin
            $display("scan: %0d shift cycles exceed the testbench depth of %0d", total, DEPTH);
            $finish;
        end
    end

    // Build a zero flush, a pseudo-random pattern that starts with a one, and a zero tail
    initial begin
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [30:0] lfsr;
            lfsr = 31'h5A5A_0001 + 31'(chain * 7919);
            for (int cycle = 0; cycle < total; cycle++) begin
                if (cycle < flush || cycle >= flush + pattern) begin
                    stimulus[chain][cycle] = 1'b0;
                end else if (cycle == flush) begin
                    stimulus[chain][cycle] = 1'b1;
                end else begin
                    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                    stimulus[chain][cycle] = lfsr[0];
                end
            end
        end
    end

    // Reset, then shift, sampling scan_out before driving scan_in at each falling edge
    initial begin
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("scan: resets released at %0.1f ns, shifting %0d cycles on all eight chains", $realtime, total);
        for (int cycle = 0; cycle < total; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = stimulus[chain][cycle];
            end
            if (cycle % 400 == 399)
                $display("scan: %0d of %0d cycles shifted", cycle + 1, total);
        end
        judge();
        capture();
        $display("scan: RESULT failures=%0d protocol=%0d", failures, protocol_violations);
        $finish;
    end

    // One capture after the shift, as a tester gives it: scan_en falls just after a rising edge, so the capture
    // edge comes a whole shift period later, and rises again just after the capture edge
    task automatic capture();
        realtime fell;
        @(posedge clk);
        #1;
        scan_en = 1'b0;
        fell = $realtime;
        @(posedge clk);
        $display("scan: capture edge %0.1f ns after scan_en fell", $realtime - fell);
        #1;
        scan_en = 1'b1;
        @(posedge clk);
    endtask

    // Measure each chain from the marker and compare the pattern bit by bit
    task automatic judge();
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured = -1;
            int wrong = 0;
            int unknown = 0;
            for (int cycle = flush; cycle < total && measured < 0; cycle++) begin
                if (observed[chain][cycle] === (1'b1 ^ invert[chain]))
                    measured = cycle - flush;
                else if (observed[chain][cycle] !== (1'b0 ^ invert[chain]))
                    unknown++;
            end
            if (measured >= 0) begin
                for (int bit_index = 0; bit_index < pattern; bit_index++) begin
                    logic seen;
                    seen = observed[chain][flush + measured + bit_index];
                    if ($isunknown(seen))
                        unknown++;
                    else if (seen !== (stimulus[chain][flush + bit_index] ^ invert[chain]))
                        wrong++;
                end
            end
            $display("scan: CHAIN %0d measured=%0d expected=%0d wrong=%0d unknown=%0d", chain, measured,
                     expected[chain], wrong, unknown);
            if (measured != expected[chain] || wrong || unknown)
                failures++;
        end
    endtask

endmodule
