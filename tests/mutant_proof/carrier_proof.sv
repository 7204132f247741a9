// ------------------------------------------------------------------
// carrier_proof.sv  carrier loop against its mutant, by induction
// ------------------------------------------------------------------

// FREQ_MODE 0 gives both loops CARRIER_FREQ as it comes, 1 holds it
// across every edge that takes a sample, and 2 gives it to the
// reference one cycle later.
module carrier_proof #(
    parameter int FREQ_MODE = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [11:0] smp_i,
    input  logic signed [11:0] smp_q,
    input  logic               smp_valid,
    input  logic        [31:0] cfg_carrier_freq,
    input  logic        [4:0]  cfg_carrier_kp,
    input  logic        [4:0]  cfg_carrier_ki,
    input  logic               cfg_carrier_en
);

    // ------------------------------------------------------------------
    // Legal input
    // ------------------------------------------------------------------

    logic        sample_taken;
    logic [31:0] held_freq;
    logic [31:0] late_freq;
    logic [31:0] reference_freq;
    logic [31:0] mutant_freq;

    carrier_sample_gap u_gap (
        .clk (clk), .rst_n (rst_n), .smp_valid (smp_valid), .sample_taken (sample_taken)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_freq <= '0;
        end else if (!sample_taken) begin
            held_freq <= cfg_carrier_freq;
        end
    end

    always_ff @(posedge clk) begin
        late_freq <= cfg_carrier_freq;
    end

    assign reference_freq = FREQ_MODE == 1 ? held_freq : FREQ_MODE == 2 ? late_freq : cfg_carrier_freq;
    assign mutant_freq    = FREQ_MODE == 1 ? held_freq : cfg_carrier_freq;

    // Reset in the first cycle, free after it
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // ------------------------------------------------------------------
    // Reference and mutant
    // ------------------------------------------------------------------

    logic               reference_valid;
    logic               mutant_valid;
    logic signed [12:0] reference_q;
    logic signed [12:0] mutant_q;

    rxb_carrier u_reference (
        .clk (clk), .rst_n (rst_n),
        .smp_i (smp_i), .smp_q (smp_q), .smp_valid (sample_taken),
        .cfg_carrier_freq (reference_freq), .cfg_carrier_kp (cfg_carrier_kp),
        .cfg_carrier_ki (cfg_carrier_ki), .cfg_carrier_en (cfg_carrier_en),
        .mix_valid (reference_valid), .mix_q (reference_q)
    );

    rxb_carrier_mutant u_mutant (
        .clk (clk), .rst_n (rst_n),
        .smp_i (smp_i), .smp_q (smp_q), .smp_valid (sample_taken),
        .cfg_carrier_freq (mutant_freq), .cfg_carrier_kp (cfg_carrier_kp),
        .cfg_carrier_ki (cfg_carrier_ki), .cfg_carrier_en (cfg_carrier_en),
        .mix_valid (mutant_valid), .mix_q (mutant_q)
    );

    // Products are cut free by the proof script. Both loops get the same
    // product for the same operands, which holds for any multiplier, so
    // the solver never has to compare two multipliers bit by bit.
    always_comb begin
        if (u_mutant.multiplicand == u_reference.multiplicand && u_mutant.multiplier == u_reference.multiplier) begin
            assume (u_mutant.product == u_reference.product);
        end
    end

    // ------------------------------------------------------------------
    // Claim
    // ------------------------------------------------------------------

    always_comb begin
        assert (mutant_valid == reference_valid);
        assert (mutant_q == reference_q);
    end

    // ------------------------------------------------------------------
    // Lemmas
    // ------------------------------------------------------------------

    // Every lemma is proved along with the claim, so none of them is an
    // assumption. They make the claim provable by induction of a few
    // steps, where the outputs alone would not be.

    logic       sample_valid;
    logic [2:0] stage;

    assign sample_valid = u_reference.sample_valid;
    assign stage        = u_reference.stage;

    // Pipeline position against the gap counter
    always_comb begin
        case (u_gap.idle_cycles)
            2'd0:    assert (sample_valid && stage == 3'b000);
            2'd1:    assert (!sample_valid && stage == 3'b001);
            2'd2:    assert (!sample_valid && stage == 3'b010);
            default: assert (!sample_valid && stage[1:0] == 2'b00);
        endcase
    end

    // Loop state
    always_comb begin
        assert (u_mutant.sample_valid == u_reference.sample_valid);
        assert (u_mutant.stage == u_reference.stage);
        assert (u_mutant.phase == u_reference.phase);
        assert (u_mutant.integral == u_reference.integral);
    end

    // Sample in flight
    always_comb begin
        if (sample_valid || stage != 3'b000) begin
            assert (u_mutant.sample_i == u_reference.sample_i);
            assert (u_mutant.sample_q == u_reference.sample_q);
        end
        if (stage[0] || stage[1]) begin
            assert (u_mutant.sin_value == u_reference.sin_value);
            assert (u_mutant.proportional == u_reference.proportional);
            assert (u_mutant.phase_sum == u_reference.phase_sum);
        end
        if (stage[0]) begin
            assert (u_mutant.cos_value == u_reference.cos_value);
        end
        if (stage[1] || stage[2]) begin
            assert (u_mutant.product_qc == u_reference.product_qc);
        end
        if (stage[2]) begin
            assert (u_mutant.product_is == u_reference.product_is);
        end
    end

endmodule
