// ------------------------------------------------------------------
// scan_shift_tb.sv  shift test of every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The released level unless the run names the derivative
`ifndef RXB_TOP
`define RXB_TOP evenlode_rxb
`endif

module scan_shift_tb;

    localparam int  CHAINS     = 16;
    localparam int  MAX_LENGTH = 4096;
    localparam int  COMPARED   = 512;
    localparam real PERIOD     = 40.0;

    // ==================================================================
    // Netlist in shift mode
    // ==================================================================

    // One tester clock drives both domains in phase, and the resets
    // stay released so that every flop shifts.
    logic              clock   = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clock = ~clock;

    `RXB_TOP dut (
        .clk            (clock),
        .ring_clk       (clock),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .test_mode      (1'b1),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .smp_i          (12'd0),
        .smp_q          (12'd0),
        .smp_valid      (1'b0),
        .chip_out       (),
        .chip_strobe    (),
        .dec_data       (),
        .dec_valid      (),
        .dec_last       (),
        .dec_ready      (1'b0),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid ()
    );

    // ==================================================================
    // Chain table
    // ==================================================================

    int lengths [CHAINS];
    int listed  [CHAINS];

    task automatic read_chains(input string path);
        int    file;
        int    current;
        int    index;
        int    length;
        int    in_port;
        int    out_port;
        string line;
        string word;

        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "FAIL: cannot open the chain table %s", path);

        foreach (lengths[c]) begin
            lengths[c] = 0;
            listed[c]  = 0;
        end

        current = -1;
        while ($fgets(line, file) != 0) begin
            if (line.len() > 0 && line[line.len() - 1] == "\n")
                line = line.substr(0, line.len() - 2);
            word = "";
            void'($sscanf(line, "%s", word));
            if (word == "" || word[0] == "#")
                continue;

            if (word == "chain") begin
                if ($sscanf(line, "chain %d length %d scan_in[%d] scan_out[%d]",
                            index, length, in_port, out_port) != 4)
                    $fatal(1, "FAIL: unparsed chain line in %s: %s", path, line);
                if (index < 0 || index >= CHAINS || lengths[index] != 0)
                    $fatal(1, "FAIL: chain index %0d missing, repeated or out of range", index);
                if (in_port != index || out_port != index)
                    $fatal(1, "FAIL: chain %0d runs from scan_in[%0d] to scan_out[%0d]",
                           index, in_port, out_port);
                if (length < 1 || length > MAX_LENGTH)
                    $fatal(1, "FAIL: chain %0d has length %0d", index, length);
                lengths[index] = length;
                current = index;
            end else if (word == "flop" && current >= 0) begin
                listed[current]++;
            end else if (word != "latch" || current < 0) begin
                $fatal(1, "FAIL: unparsed line in %s: %s", path, line);
            end
        end
        $fclose(file);

        foreach (lengths[c]) begin
            if (lengths[c] == 0)
                $fatal(1, "FAIL: chain %0d is not in %s", c, path);
            if (listed[c] != lengths[c])
                $fatal(1, "FAIL: chain %0d has length %0d but lists %0d flops",
                       c, lengths[c], listed[c]);
        end
    endtask

    // ==================================================================
    // SRAM enables in shift
    // ==================================================================

    // The macros keep their instance names through the flow, so their
    // enable pins are read directly in the netlist. The derivative has
    // a second engine, and its units stand under u_core.
`ifdef RXB_DUAL
    localparam int ENABLES = 20;

    wire [ENABLES-1:0] memory_enable = {
        dut.\u_core.g_engine[0].u_engine.u_bank_0.u_macro .A_MEN,
        dut.\u_core.g_engine[0].u_engine.u_bank_0.u_macro .B_MEN,
        dut.\u_core.g_engine[0].u_engine.u_bank_1.u_macro .A_MEN,
        dut.\u_core.g_engine[0].u_engine.u_bank_1.u_macro .B_MEN,
        dut.\u_core.g_engine[0].u_engine.u_bank_2.u_macro .A_MEN,
        dut.\u_core.g_engine[0].u_engine.u_bank_2.u_macro .B_MEN,
        dut.\u_core.g_engine[0].u_engine.u_bank_3.u_macro .A_MEN,
        dut.\u_core.g_engine[0].u_engine.u_bank_3.u_macro .B_MEN,
        dut.\u_core.g_engine[0].u_engine.u_parity.u_macro .A_MEN,
        dut.\u_core.g_engine[1].u_engine.u_bank_0.u_macro .A_MEN,
        dut.\u_core.g_engine[1].u_engine.u_bank_0.u_macro .B_MEN,
        dut.\u_core.g_engine[1].u_engine.u_bank_1.u_macro .A_MEN,
        dut.\u_core.g_engine[1].u_engine.u_bank_1.u_macro .B_MEN,
        dut.\u_core.g_engine[1].u_engine.u_bank_2.u_macro .A_MEN,
        dut.\u_core.g_engine[1].u_engine.u_bank_2.u_macro .B_MEN,
        dut.\u_core.g_engine[1].u_engine.u_bank_3.u_macro .A_MEN,
        dut.\u_core.g_engine[1].u_engine.u_bank_3.u_macro .B_MEN,
        dut.\u_core.g_engine[1].u_engine.u_parity.u_macro .A_MEN,
        dut.\u_core.u_loader.u_buffer_0.u_macro .A_MEN,
        dut.\u_core.u_loader.u_buffer_1.u_macro .A_MEN
    };

    string enable_name [ENABLES] = '{
        "u_core.g_engine[0].u_engine.u_bank_0.u_macro.A_MEN",
        "u_core.g_engine[0].u_engine.u_bank_0.u_macro.B_MEN",
        "u_core.g_engine[0].u_engine.u_bank_1.u_macro.A_MEN",
        "u_core.g_engine[0].u_engine.u_bank_1.u_macro.B_MEN",
        "u_core.g_engine[0].u_engine.u_bank_2.u_macro.A_MEN",
        "u_core.g_engine[0].u_engine.u_bank_2.u_macro.B_MEN",
        "u_core.g_engine[0].u_engine.u_bank_3.u_macro.A_MEN",
        "u_core.g_engine[0].u_engine.u_bank_3.u_macro.B_MEN",
        "u_core.g_engine[0].u_engine.u_parity.u_macro.A_MEN",
        "u_core.g_engine[1].u_engine.u_bank_0.u_macro.A_MEN",
        "u_core.g_engine[1].u_engine.u_bank_0.u_macro.B_MEN",
        "u_core.g_engine[1].u_engine.u_bank_1.u_macro.A_MEN",
        "u_core.g_engine[1].u_engine.u_bank_1.u_macro.B_MEN",
        "u_core.g_engine[1].u_engine.u_bank_2.u_macro.A_MEN",
        "u_core.g_engine[1].u_engine.u_bank_2.u_macro.B_MEN",
        "u_core.g_engine[1].u_engine.u_bank_3.u_macro.A_MEN",
        "u_core.g_engine[1].u_engine.u_bank_3.u_macro.B_MEN",
        "u_core.g_engine[1].u_engine.u_parity.u_macro.A_MEN",
        "u_core.u_loader.u_buffer_0.u_macro.A_MEN",
        "u_core.u_loader.u_buffer_1.u_macro.A_MEN"
    };

`else
    localparam int ENABLES = 11;

    wire [ENABLES-1:0] memory_enable = {
        dut.\g_engine[0].u_engine.u_bank_0.u_macro .A_MEN,
        dut.\g_engine[0].u_engine.u_bank_0.u_macro .B_MEN,
        dut.\g_engine[0].u_engine.u_bank_1.u_macro .A_MEN,
        dut.\g_engine[0].u_engine.u_bank_1.u_macro .B_MEN,
        dut.\g_engine[0].u_engine.u_bank_2.u_macro .A_MEN,
        dut.\g_engine[0].u_engine.u_bank_2.u_macro .B_MEN,
        dut.\g_engine[0].u_engine.u_bank_3.u_macro .A_MEN,
        dut.\g_engine[0].u_engine.u_bank_3.u_macro .B_MEN,
        dut.\g_engine[0].u_engine.u_parity.u_macro .A_MEN,
        dut.\u_loader.u_buffer_0.u_macro .A_MEN,
        dut.\u_loader.u_buffer_1.u_macro .A_MEN
    };

    string enable_name [ENABLES] = '{
        "g_engine[0].u_engine.u_bank_0.u_macro.A_MEN",
        "g_engine[0].u_engine.u_bank_0.u_macro.B_MEN",
        "g_engine[0].u_engine.u_bank_1.u_macro.A_MEN",
        "g_engine[0].u_engine.u_bank_1.u_macro.B_MEN",
        "g_engine[0].u_engine.u_bank_2.u_macro.A_MEN",
        "g_engine[0].u_engine.u_bank_2.u_macro.B_MEN",
        "g_engine[0].u_engine.u_bank_3.u_macro.A_MEN",
        "g_engine[0].u_engine.u_bank_3.u_macro.B_MEN",
        "g_engine[0].u_engine.u_parity.u_macro.A_MEN",
        "u_loader.u_buffer_0.u_macro.A_MEN",
        "u_loader.u_buffer_1.u_macro.A_MEN"
    };

`endif

    int      enable_edges = 0;
    int      enable_faults [ENABLES];
    realtime enable_first  [ENABLES];
    logic    enable_value  [ENABLES];

    initial begin
        foreach (enable_faults[e])
            enable_faults[e] = 0;
    end

    // An unknown enable counts as a fault, as the macro may write on it
    always @(posedge clock or negedge clock) begin
        if (scan_en === 1'b1) begin
            enable_edges++;
            for (int e = 0; e < ENABLES; e++) begin
                if (memory_enable[ENABLES - 1 - e] !== 1'b0) begin
                    if (enable_faults[e] == 0) begin
                        enable_first[e] = $realtime;
                        enable_value[e] = memory_enable[ENABLES - 1 - e];
                    end
                    enable_faults[e]++;
                end
            end
        end
    end

    // ==================================================================
    // Shift and compare
    // ==================================================================

    // Bit n driven into a chain of length L must leave it at cycle
    // n + L. Each chain gets its own maximal-length sequence, so a
    // chain one flop short or long fails as surely as a broken one.
    function automatic logic [31:0] advance(input logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    bit          driven         [CHAINS][MAX_LENGTH + COMPARED];
    logic [31:0] sequence_state [CHAINS];
    int          mismatches     [CHAINS];
    int          first_cycle    [CHAINS];
    logic        first_value    [CHAINS];
    bit          first_expected [CHAINS];

    initial begin
        string chain_file;
        int    longest;
        int    cycles;
        int    failed;
        int    raised;
        int    flops;

        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "FAIL: no chain table given (+chains=FILE)");
        read_chains(chain_file);

        longest = 0;
        flops   = 0;
        foreach (lengths[c]) begin
            longest = (lengths[c] > longest) ? lengths[c] : longest;
            flops  += lengths[c];
            sequence_state[c] = 32'h9e3779b9 * (c + 1);
            mismatches[c]     = 0;
        end
        cycles = longest + COMPARED;

        for (int n = 0; n < cycles; n++) begin
            @(negedge clock);
            for (int c = 0; c < CHAINS; c++) begin
                if (n >= lengths[c] && scan_out[c] !== driven[c][n - lengths[c]]) begin
                    if (mismatches[c] == 0) begin
                        first_cycle[c]    = n;
                        first_value[c]    = scan_out[c];
                        first_expected[c] = driven[c][n - lengths[c]];
                    end
                    mismatches[c]++;
                end

                sequence_state[c] = advance(sequence_state[c]);
                driven[c][n]      = sequence_state[c][0];
                scan_in[c]        = sequence_state[c][0];
            end
        end

        // Report
        failed = 0;
        $display("Chain  Length  Compared  Mismatches");
        for (int c = 0; c < CHAINS; c++) begin
            $display("%5d  %6d  %8d  %10d", c, lengths[c], cycles - lengths[c], mismatches[c]);
        end
        for (int c = 0; c < CHAINS; c++) begin
            if (mismatches[c] != 0) begin
                failed++;
                $display("FAIL: chain %0d, first mismatch at shift %0d: scan_out[%0d] = %b, expected %b",
                         c, first_cycle[c], c, first_value[c], first_expected[c]);
            end
        end

        raised = 0;
        for (int e = 0; e < ENABLES; e++) begin
            if (enable_faults[e] != 0) begin
                raised++;
                $display("FAIL: %s is %b at %0.1f ns in shift, not low on %0d of %0d edges",
                         enable_name[e], enable_value[e], enable_first[e],
                         enable_faults[e], enable_edges);
            end
        end
        if (enable_edges == 0)
            $display("FAIL: no clock edge checked the SRAM enables");

        if (failed != 0 || raised != 0 || enable_edges == 0)
            $error("FAIL: scan shift, %0d of %0d chains broken, %0d of %0d SRAM enables not low, %0d edges checked",
                   failed, CHAINS, raised, ENABLES, enable_edges);
        else
            $display("PASS: scan shift, %0d chains, %0d flops, %0d shifts, %0d SRAM enables low on %0d edges",
                     CHAINS, flops, cycles, ENABLES, enable_edges);
        $finish;
    end

endmodule
