// Four-state reset testbench
`timescale 1ns / 1ps

module xreset_tb;

    // Reset lengths at their minimum of three cycles of the cleared clock
    localparam real CORE_PERIOD = 13.333;
    localparam real RING_PERIOD = 50.0;
    localparam real CORE_RESET = 3 * CORE_PERIOD;
    localparam real RING_RESET = 3 * RING_PERIOD;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [7:0]  scan_out;
    logic        s_sym_tready;
    logic [63:0] m_rec_tdata;
    logic        m_rec_tlast;
    logic        m_rec_tvalid;
    logic        s_ret_tready;
    logic [31:0] m_code_tdata;
    logic [3:0]  m_code_tkeep;
    logic        m_code_tlast;
    logic        m_code_tvalid;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;

    rans_enc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out),
        .s_sym_tdata    (64'd0),
        .s_sym_tkeep    (8'h00),
        .s_sym_tuser    (3'd0),
        .s_sym_tlast    (1'b0),
        .s_sym_tvalid   (1'b0),
        .s_sym_tready   (s_sym_tready),
        .m_rec_tdata    (m_rec_tdata),
        .m_rec_tlast    (m_rec_tlast),
        .m_rec_tvalid   (m_rec_tvalid),
        .m_rec_tready   (1'b1),
        .s_ret_tdata    (64'd0),
        .s_ret_tlast    (1'b0),
        .s_ret_tvalid   (1'b0),
        .s_ret_tready   (s_ret_tready),
        .m_code_tdata   (m_code_tdata),
        .m_code_tkeep   (m_code_tkeep),
        .m_code_tlast   (m_code_tlast),
        .m_code_tvalid  (m_code_tvalid),
        .m_code_tready  (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'h00),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Run both clocks out of phase
    always #(CORE_PERIOD / 2) clk = ~clk;
    initial begin
        #7.0;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Release each reset after its minimum length
    initial begin
        #(CORE_RESET) rst_n = 1'b1;
        $display("xreset: rst_n released at %0.3f ns", $realtime);
    end
    initial begin
        #(RING_RESET) ring_rst_n = 1'b1;
        $display("xreset: ring_rst_n released at %0.3f ns", $realtime);
    end

    int core_cycles = 18500;
    int core_checked = 0;
    int ring_checked = 0;
    int errors = 0;
    int symbol_ready_cycle = -1;
    int return_ready_cycle = -1;

    function automatic void judge(string name, logic value, int cycle);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 20)
                $display("xreset: %s is %b in cycle %0d at %0.3f ns", name, value, cycle, $realtime);
        end
    endfunction

    // Check the core outputs in the middle of every core cycle
    always @(negedge clk) begin
        if (rst_n) begin
            judge("s_sym_tready", s_sym_tready, core_checked);
            judge("m_rec_tvalid", m_rec_tvalid, core_checked);
            judge("m_rec_tlast", m_rec_tlast, core_checked);
            judge("s_ret_tready", s_ret_tready, core_checked);
            judge("m_code_tvalid", m_code_tvalid, core_checked);
            judge("m_code_tlast", m_code_tlast, core_checked);
            if (symbol_ready_cycle < 0 && s_sym_tready === 1'b1)
                symbol_ready_cycle = core_checked;
            if (return_ready_cycle < 0 && s_ret_tready === 1'b1)
                return_ready_cycle = core_checked;
            core_checked++;
            if (core_checked % 2000 == 0)
                $display("xreset: %0d core cycles checked, %0d errors", core_checked, errors);
        end
    end

    // Check the ring output in the middle of every ring cycle
    always @(negedge ring_clk) begin
        if (ring_rst_n) begin
            judge("ring_out_valid", ring_out_valid, ring_checked);
            ring_checked++;
        end
    end

    // Finish after the requested core cycles
    initial begin
        void'($value$plusargs("cycles=%d", core_cycles));
        wait (core_checked == core_cycles);
        $display("xreset: s_sym_tready rose in cycle %0d, s_ret_tready in cycle %0d", symbol_ready_cycle,
                 return_ready_cycle);
        $display("xreset: RESULT core_cycles=%0d ring_cycles=%0d errors=%0d", core_checked, ring_checked, errors);
        $finish;
    end

endmodule
