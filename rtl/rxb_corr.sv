// ------------------------------------------------------------------
// rxb_corr.sv  T4B correlator bank and phase decision
// ------------------------------------------------------------------

module rxb_corr (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              chip_valid,
    input  logic signed [7:0] chip_soft,
    input  logic       [15:0] cfg_corr_length,
    output logic              phase_valid,
    output logic              phase_p1,
    output logic       [2:0]  phase_p2,
    output logic       [3:0]  phase_p3,
    output logic       [3:0]  phase_p4,
    output logic       [4:0]  phase_p5,
    output logic       [4:0]  phase_p6,
    output logic       [31:0] sts_code_phase
);

    // ------------------------------------------------------------------
    // Integration schedule
    // ------------------------------------------------------------------

    logic        integrating;
    logic [15:0] chip_count;
    logic [15:0] corr_length;
    logic        last_chip;
    logic        apply;

    assign corr_length = (cfg_corr_length == '0) ? 16'd1 : cfg_corr_length;
    assign last_chip   = 17'(chip_count) + 17'd1 >= 17'(corr_length);

    // The fourth skipped chip hands the decision to the regenerator,
    // which then uses it from the next chip on.
    assign apply = chip_valid && !integrating && chip_count == 16'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrating <= 1'b1;
            chip_count  <= '0;
        end else if (chip_valid) begin
            if (integrating && last_chip) begin
                integrating <= 1'b0;
                chip_count  <= '0;
            end else if (apply) begin
                integrating <= 1'b1;
                chip_count  <= '0;
            end else begin
                chip_count <= chip_count + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Fan-out root
    // ------------------------------------------------------------------

    logic              valid_root;
    logic              integrate_root;
    logic              first_root;
    logic              last_root;
    logic signed [7:0] chip_root;
    logic signed [7:0] negated_root;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_root     <= 1'b0;
            integrate_root <= 1'b0;
            first_root     <= 1'b0;
            last_root      <= 1'b0;
        end else begin
            valid_root <= chip_valid;
            if (chip_valid) begin
                integrate_root <= integrating;
                first_root     <= integrating && chip_count == '0;
                last_root      <= integrating && last_chip;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (chip_valid) begin
            chip_root    <= chip_soft;
            negated_root <= -chip_soft;
        end
    end

    // ------------------------------------------------------------------
    // Correlators
    // ------------------------------------------------------------------

    logic       clock_negative;
    logic [2:0] decided_p2;
    logic [3:0] decided_p3;
    logic [3:0] decided_p4;
    logic [4:0] decided_p5;
    logic [4:0] decided_p6;
    logic [6:2] searching;

    rxb_corr_clock u_clock (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .chip_valid   (valid_root),
        .chip_value   (chip_root),
        .chip_negated (negated_root),
        .integrate    (integrate_root),
        .first        (first_root),
        .negative     (clock_negative)
    );

    rxb_corr_component #(
        .LENGTH      (7),
        .INDEX_WIDTH (3),
        .SEQUENCE    (7'b0100111),
        .NEGATIVE    (1'b0)
    ) u_c2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .chip_valid   (valid_root),
        .chip_value   (chip_root),
        .chip_negated (negated_root),
        .integrate    (integrate_root),
        .first        (first_root),
        .last         (last_root),
        .phase        (decided_p2),
        .searching    (searching[2])
    );

    rxb_corr_component #(
        .LENGTH      (11),
        .INDEX_WIDTH (4),
        .SEQUENCE    (11'b01101000111),
        .NEGATIVE    (1'b1)
    ) u_c3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .chip_valid   (valid_root),
        .chip_value   (chip_root),
        .chip_negated (negated_root),
        .integrate    (integrate_root),
        .first        (first_root),
        .last         (last_root),
        .phase        (decided_p3),
        .searching    (searching[3])
    );

    rxb_corr_component #(
        .LENGTH      (15),
        .INDEX_WIDTH (4),
        .SEQUENCE    (15'b010110010001111),
        .NEGATIVE    (1'b1)
    ) u_c4 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .chip_valid   (valid_root),
        .chip_value   (chip_root),
        .chip_negated (negated_root),
        .integrate    (integrate_root),
        .first        (first_root),
        .last         (last_root),
        .phase        (decided_p4),
        .searching    (searching[4])
    );

    rxb_corr_component #(
        .LENGTH      (19),
        .INDEX_WIDTH (5),
        .SEQUENCE    (19'b0011011000010101111),
        .NEGATIVE    (1'b0)
    ) u_c5 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .chip_valid   (valid_root),
        .chip_value   (chip_root),
        .chip_negated (negated_root),
        .integrate    (integrate_root),
        .first        (first_root),
        .last         (last_root),
        .phase        (decided_p5),
        .searching    (searching[5])
    );

    rxb_corr_component #(
        .LENGTH      (23),
        .INDEX_WIDTH (5),
        .SEQUENCE    (23'b00001010011001101011111),
        .NEGATIVE    (1'b1)
    ) u_c6 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .chip_valid   (valid_root),
        .chip_value   (chip_root),
        .chip_negated (negated_root),
        .integrate    (integrate_root),
        .first        (first_root),
        .last         (last_root),
        .phase        (decided_p6),
        .searching    (searching[6])
    );

    // ------------------------------------------------------------------
    // Decision and hand-over
    // ------------------------------------------------------------------

    // The decision is complete once every search has ended. The register
    // holds it 28 cycles after the last chip arrives, and the fourth
    // skipped chip arrives no sooner than 32 cycles after it.
    logic search_previous;
    logic decision_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_previous <= 1'b0;
        end else begin
            search_previous <= |searching;
        end
    end

    assign decision_done = search_previous && !(|searching);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_code_phase <= '0;
        end else if (decision_done) begin
            sts_code_phase <= {1'b1, 9'd0, decided_p6, decided_p5, decided_p4,
                               decided_p3, decided_p2, clock_negative};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_p1    <= 1'b0;
            phase_p2    <= '0;
            phase_p3    <= '0;
            phase_p4    <= '0;
            phase_p5    <= '0;
            phase_p6    <= '0;
        end else if (apply) begin
            phase_valid <= sts_code_phase[31];
            phase_p1    <= sts_code_phase[0];
            phase_p2    <= sts_code_phase[3:1];
            phase_p3    <= sts_code_phase[7:4];
            phase_p4    <= sts_code_phase[11:8];
            phase_p5    <= sts_code_phase[16:12];
            phase_p6    <= sts_code_phase[21:17];
        end
    end

endmodule
