// ------------------------------------------------------------------
// carrier_top.sv  carrier loop with legally spaced samples
// ------------------------------------------------------------------

// Sample strobes four or more cycles apart
module carrier_sample_gap (
    input  logic clk,
    input  logic rst_n,
    input  logic smp_valid,
    output logic sample_taken
);
    logic [1:0] idle_cycles;

    assign sample_taken = smp_valid && idle_cycles == 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles <= 2'd3;
        end else if (sample_taken) begin
            idle_cycles <= 2'd0;
        end else if (idle_cycles != 2'd3) begin
            idle_cycles <= idle_cycles + 2'd1;
        end
    end
endmodule

// Configuration free in every cycle
module carrier_top (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [11:0] smp_i,
    input  logic signed [11:0] smp_q,
    input  logic               smp_valid,
    input  logic        [31:0] cfg_carrier_freq,
    input  logic        [4:0]  cfg_carrier_kp,
    input  logic        [4:0]  cfg_carrier_ki,
    input  logic               cfg_carrier_en,
    output logic               mix_valid,
    output logic signed [12:0] mix_q
);
    logic sample_taken;

    carrier_sample_gap u_gap (
        .clk (clk), .rst_n (rst_n), .smp_valid (smp_valid), .sample_taken (sample_taken)
    );

    rxb_carrier u_carrier (
        .clk (clk), .rst_n (rst_n),
        .smp_i (smp_i), .smp_q (smp_q), .smp_valid (sample_taken),
        .cfg_carrier_freq (cfg_carrier_freq), .cfg_carrier_kp (cfg_carrier_kp),
        .cfg_carrier_ki (cfg_carrier_ki), .cfg_carrier_en (cfg_carrier_en),
        .mix_valid (mix_valid), .mix_q (mix_q)
    );
endmodule

// CARRIER_FREQ never changes at an edge that takes a sample
module carrier_hold_top (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [11:0] smp_i,
    input  logic signed [11:0] smp_q,
    input  logic               smp_valid,
    input  logic        [31:0] cfg_carrier_freq,
    input  logic        [4:0]  cfg_carrier_kp,
    input  logic        [4:0]  cfg_carrier_ki,
    input  logic               cfg_carrier_en,
    output logic               mix_valid,
    output logic signed [12:0] mix_q
);
    logic        sample_taken;
    logic [31:0] carrier_freq;

    carrier_sample_gap u_gap (
        .clk (clk), .rst_n (rst_n), .smp_valid (smp_valid), .sample_taken (sample_taken)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_freq <= '0;
        end else if (!sample_taken) begin
            carrier_freq <= cfg_carrier_freq;
        end
    end

    rxb_carrier u_carrier (
        .clk (clk), .rst_n (rst_n),
        .smp_i (smp_i), .smp_q (smp_q), .smp_valid (sample_taken),
        .cfg_carrier_freq (carrier_freq), .cfg_carrier_kp (cfg_carrier_kp),
        .cfg_carrier_ki (cfg_carrier_ki), .cfg_carrier_en (cfg_carrier_en),
        .mix_valid (mix_valid), .mix_q (mix_q)
    );
endmodule
