// ------------------------------------------------------------------
// rxb_siso_alpha_store.sv  one window of forward metrics in flops
// ------------------------------------------------------------------

module rxb_siso_alpha_store (
    input  logic              clk,
    input  logic              clock_enable,
    input  logic              test_enable,
    input  logic              write_enable,
    input  logic [4:0]        address,
    input  logic [14:0][10:0] write_metrics,
    output logic [14:0][10:0] read_metrics
);

    // A packed array, so that synthesis builds registers and no memory.
    // Each entry is written through a clock gate of its own, which takes
    // the place of a hold multiplexer at every one of its 165 flops. The
    // gates take the engine clock with the SISO's enable in their own, so
    // that no gate stands behind another in the clock tree.
    logic [31:0][14:0][10:0] store;

    // The read returns the old word in the cycle where the same entry is
    // written, which the up and down addressing of alternate windows
    // relies on.
    for (genvar e = 0; e < 32; e++) begin : g_entry
        logic entry_clk;

        rxb_clock_gate u_gate (
            .clk         (clk),
            .enable      (clock_enable && write_enable && address == 5'(e)),
            .test_enable (test_enable),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            store[e] <= write_metrics;
        end
    end

    assign read_metrics = store[address];

endmodule
