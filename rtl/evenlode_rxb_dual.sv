// ------------------------------------------------------------------
// evenlode_rxb_dual.sv  two-engine derivative of evenlode_rxb
// ------------------------------------------------------------------

// The derivative is the released receive block with two turbo engines.
// It carries its own module name so that its netlist, layout and views
// do; the released module stands inside it unchanged.
module evenlode_rxb_dual (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        smp_valid,

    output logic        chip_out,
    output logic        chip_strobe,

    output logic [31:0] dec_data,
    output logic        dec_valid,
    output logic        dec_last,
    input  logic        dec_ready,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    evenlode_rxb #(
        .NUM_ENGINES (2)
    ) u_core (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_valid      (smp_valid),
        .chip_out       (chip_out),
        .chip_strobe    (chip_strobe),
        .dec_data       (dec_data),
        .dec_valid      (dec_valid),
        .dec_last       (dec_last),
        .dec_ready      (dec_ready),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
