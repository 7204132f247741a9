// ------------------------------------------------------------------
// rxb_regen.sv  T4B code regenerator and chip output
// ------------------------------------------------------------------

module rxb_regen (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       chip_valid,
    input  logic       phase_valid,
    input  logic       phase_p1,
    input  logic [2:0] phase_p2,
    input  logic [3:0] phase_p3,
    input  logic [3:0] phase_p4,
    input  logic [4:0] phase_p5,
    input  logic [4:0] phase_p6,
    output logic       chip_out,
    output logic       chip_strobe
);

    // ------------------------------------------------------------------
    // Code sequences
    // ------------------------------------------------------------------

    // Element k of each code sits in bit k
    localparam logic [1:0]  C1_SEQUENCE = 2'b01;
    localparam logic [6:0]  C2_SEQUENCE = 7'b0100111;
    localparam logic [10:0] C3_SEQUENCE = 11'b01101000111;
    localparam logic [14:0] C4_SEQUENCE = 15'b010110010001111;
    localparam logic [18:0] C5_SEQUENCE = 19'b0011011000010101111;
    localparam logic [22:0] C6_SEQUENCE = 23'b00001010011001101011111;

    // Tables padded to a power of two
    localparam logic [7:0]  C2_TABLE    = 8'(C2_SEQUENCE);
    localparam logic [15:0] C3_TABLE    = 16'(C3_SEQUENCE);
    localparam logic [15:0] C4_TABLE    = 16'(C4_SEQUENCE);
    localparam logic [31:0] C5_TABLE    = 32'(C5_SEQUENCE);
    localparam logic [31:0] C6_TABLE    = 32'(C6_SEQUENCE);

    // ------------------------------------------------------------------
    // Chip counters
    // ------------------------------------------------------------------

    logic       count_c1;
    logic [2:0] count_c2;
    logic [3:0] count_c3;
    logic [3:0] count_c4;
    logic [4:0] count_c5;
    logic [4:0] count_c6;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_c1 <= '0;
            count_c2 <= '0;
            count_c3 <= '0;
            count_c4 <= '0;
            count_c5 <= '0;
            count_c6 <= '0;
        end else if (chip_valid) begin
            count_c1 <= !count_c1;
            count_c2 <= (count_c2 == 3'd6)  ? '0 : count_c2 + 1'b1;
            count_c3 <= (count_c3 == 4'd10) ? '0 : count_c3 + 1'b1;
            count_c4 <= (count_c4 == 4'd14) ? '0 : count_c4 + 1'b1;
            count_c5 <= (count_c5 == 5'd18) ? '0 : count_c5 + 1'b1;
            count_c6 <= (count_c6 == 5'd22) ? '0 : count_c6 + 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Code elements
    // ------------------------------------------------------------------

    logic [3:0] sum_c2;
    logic [4:0] sum_c3;
    logic [4:0] sum_c4;
    logic [5:0] sum_c5;
    logic [5:0] sum_c6;
    logic [2:0] index_c2;
    logic [3:0] index_c3;
    logic [3:0] index_c4;
    logic [4:0] index_c5;
    logic [4:0] index_c6;
    logic       element_c1;
    logic       element_c2;
    logic       element_c3;
    logic       element_c4;
    logic       element_c5;
    logic       element_c6;

    assign sum_c2 = 4'(count_c2) + 4'(phase_p2);
    assign sum_c3 = 5'(count_c3) + 5'(phase_p3);
    assign sum_c4 = 5'(count_c4) + 5'(phase_p4);
    assign sum_c5 = 6'(count_c5) + 6'(phase_p5);
    assign sum_c6 = 6'(count_c6) + 6'(phase_p6);

    assign index_c2 = 3'((sum_c2 >= 4'd7)  ? sum_c2 - 4'd7  : sum_c2);
    assign index_c3 = 4'((sum_c3 >= 5'd11) ? sum_c3 - 5'd11 : sum_c3);
    assign index_c4 = 4'((sum_c4 >= 5'd15) ? sum_c4 - 5'd15 : sum_c4);
    assign index_c5 = 5'((sum_c5 >= 6'd19) ? sum_c5 - 6'd19 : sum_c5);
    assign index_c6 = 5'((sum_c6 >= 6'd23) ? sum_c6 - 6'd23 : sum_c6);

    assign element_c1 = C1_SEQUENCE[count_c1 ^ phase_p1];
    assign element_c2 = C2_TABLE[index_c2];
    assign element_c3 = C3_TABLE[index_c3];
    assign element_c4 = C4_TABLE[index_c4];
    assign element_c5 = C5_TABLE[index_c5];
    assign element_c6 = C6_TABLE[index_c6];

    // ------------------------------------------------------------------
    // Recombination
    // ------------------------------------------------------------------

    // Weight -1 for C3, C4 and C6
    logic signed [4:0] code_sum;

    always_comb begin
        code_sum = element_c1 ? 5'sd4 : -5'sd4;
        code_sum = code_sum + (element_c2 ? 5'sd1 : -5'sd1);
        code_sum = code_sum + (element_c3 ? -5'sd1 : 5'sd1);
        code_sum = code_sum + (element_c4 ? -5'sd1 : 5'sd1);
        code_sum = code_sum + (element_c5 ? 5'sd1 : -5'sd1);
        code_sum = code_sum + (element_c6 ? -5'sd1 : 5'sd1);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_out    <= 1'b0;
            chip_strobe <= 1'b0;
        end else begin
            chip_strobe <= chip_valid && phase_valid;
            if (chip_valid && phase_valid) begin
                chip_out <= code_sum > 5'sd0;
            end
        end
    end

endmodule
