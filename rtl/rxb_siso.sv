// ------------------------------------------------------------------
// rxb_siso.sv  sliding-window log-MAP SISO for one half-iteration
// ------------------------------------------------------------------

module rxb_siso (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              engine_clk,
    input  logic              clock_enable,
    input  logic              scan_en,

    // Steps from the fetch, in step order
    input  logic              begin_half,
    input  logic              decoder_b,
    input  logic              entry_valid,
    input  logic [6:0]        entry_index,
    input  logic signed [5:0] entry_systematic,
    input  logic signed [7:0] entry_extrinsic,
    input  logic signed [5:0] entry_parity,
    input  logic [3:0][18:0]  window_states,

    // Write-back request
    output logic              writeback_valid,
    output logic              last_ahead,
    output logic [10:0]       writeback_address,
    output logic [7:0]        writeback_extrinsic,
    output logic              writeback_hard
);

    localparam logic [10:0] LAST_TIME  = 11'd1887;
    localparam logic [10:0] TERMINATED = 11'h700;
    localparam logic [10:0] INFO_STEPS = 11'd1784;

    // ==================================================================
    // Window schedule
    // ==================================================================

    // Slot T of 32 cycles: the acquisition runs window T-1 downwards one
    // cycle early, the forward unit window T-2 upwards and the backward
    // unit window T-3 downwards. Step k is in the buffer from time k.
    logic        running;
    logic [10:0] siso_time;
    logic [10:0] ahead_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            siso_time  <= '0;
            ahead_time <= '0;
        end else if (begin_half) begin
            running    <= 1'b1;
            siso_time  <= 11'd0;
            ahead_time <= 11'd1;
        end else if (running) begin
            running    <= siso_time != LAST_TIME;
            siso_time  <= siso_time + 11'd1;
            ahead_time <= ahead_time + 11'd1;
        end
    end

    logic [5:0]  slot;
    logic [4:0]  offset;
    logic [5:0]  ahead_slot;
    logic [4:0]  ahead_offset;
    logic [10:0] backward_step;

    assign slot          = siso_time[10:5];
    assign offset        = siso_time[4:0];
    assign ahead_slot    = ahead_time[10:5];
    assign ahead_offset  = ahead_time[4:0];
    assign backward_step = {slot - 6'd3, ~offset};

    logic [6:0] acquisition_index;
    logic [6:0] forward_index;
    logic [6:0] backward_index;

    assign acquisition_index = {ahead_slot[1:0] + 2'd3, ~ahead_offset};
    assign forward_index     = {slot[1:0] + 2'd2, offset};
    assign backward_index    = {slot[1:0] + 2'd1, ~offset};

    // Controls for the recursion cycle
    logic       forward_load;
    logic       store_write;
    logic [4:0] store_address;
    logic       acquisition_restart;
    logic       acquisition_terminated;
    logic       backward_load;
    logic       backward_terminated;
    logic       step_valid;
    logic       step_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_load           <= 1'b0;
            store_write            <= 1'b0;
            store_address          <= '0;
            acquisition_restart    <= 1'b0;
            acquisition_terminated <= 1'b0;
            backward_load          <= 1'b0;
            backward_terminated    <= 1'b0;
            step_valid             <= 1'b0;
            step_last              <= 1'b0;
        end else begin
            forward_load           <= slot < 6'd2;
            store_write            <= running && slot >= 6'd2 && slot <= 6'd57;
            store_address          <= slot[0] ? ~offset : offset;

            // The last window holds 28 steps, so its acquisition starts
            // from the terminated metrics four cycles into the slot.
            acquisition_restart    <= ahead_offset == 5'd0
                                   || (ahead_slot == 6'd56 && ahead_offset == 5'd4);
            acquisition_terminated <= ahead_slot == 6'd56;

            // The last window's four missing steps keep the terminated
            // metrics in the backward unit.
            backward_load          <= offset == 5'd31 || (slot == 6'd58 && offset < 5'd4);
            backward_terminated    <= slot == 6'd57 || slot == 6'd58;
            step_valid             <= running && slot >= 6'd3 && backward_step < INFO_STEPS;
            step_last              <= running && slot == 6'd58 && offset == 5'd31;
        end
    end

    // ==================================================================
    // Window buffer
    // ==================================================================

    logic signed [8:0] acquisition_apriori_sum;
    logic signed [5:0] acquisition_parity;
    logic signed [8:0] forward_apriori_sum;
    logic signed [5:0] forward_parity;
    logic signed [8:0] backward_apriori_sum;
    logic signed [5:0] backward_parity;

    rxb_siso_window u_window (
        .clk                     (clk),
        .write_enable            (entry_valid),
        .write_index             (entry_index),
        .write_apriori_sum       (9'(entry_systematic) + 9'(entry_extrinsic)),
        .write_parity            (entry_parity),
        .acquisition_index       (acquisition_index),
        .acquisition_apriori_sum (acquisition_apriori_sum),
        .acquisition_parity      (acquisition_parity),
        .forward_index           (forward_index),
        .forward_apriori_sum     (forward_apriori_sum),
        .forward_parity          (forward_parity),
        .backward_index          (backward_index),
        .backward_apriori_sum    (backward_apriori_sum),
        .backward_parity         (backward_parity)
    );

    // ==================================================================
    // Write-back addresses
    // ==================================================================

    // Decoder b's entries are regenerated downwards through each window,
    // starting from the interleaver state that the fetch kept for the
    // window's last step.
    logic [10:0] permuted;
    logic [10:0] step_address;

    rxb_interleaver u_interleaver (
        .clk        (clk),
        .rst_n      (rst_n),
        .restart    (1'b0),
        .load       (offset == 5'd31),
        .load_state (window_states[slot[1:0] + 2'd2]),
        .advance    (1'b0),
        .retreat    (running),
        .state      (),
        .address    (permuted)
    );

    always_ff @(posedge clk) begin
        step_address <= decoder_b ? permuted : backward_step;
    end

    // ==================================================================
    // Recursion units
    // ==================================================================

    logic [15:0][10:0] terminated_metrics;
    logic [15:0][10:0] acquisition_metrics;
    logic [15:0][10:0] forward_metrics;
    logic [15:0][10:0] backward_metrics;
    logic [15:0][10:0] backward_start;

    always_comb begin
        for (int s = 0; s < 16; s++)
            terminated_metrics[s] = (s == 0) ? 11'd0 : TERMINATED;
    end

    assign backward_start = backward_terminated ? terminated_metrics : acquisition_metrics;

    rxb_siso_recursion #(
        .BACKWARD (1'b1)
    ) u_acquisition (
        .clk                (clk),
        .apriori_sum        (acquisition_apriori_sum),
        .parity             (acquisition_parity),
        .restart            (acquisition_restart),
        .restart_terminated (acquisition_terminated),
        .load               (1'b0),
        .load_metrics       ('0),
        .metrics            (acquisition_metrics),
        .branch_systematic  (),
        .branch_parity      (),
        .branch_both        ()
    );

    rxb_siso_recursion #(
        .BACKWARD (1'b0)
    ) u_forward (
        .clk                (clk),
        .apriori_sum        (forward_apriori_sum),
        .parity             (forward_parity),
        .restart            (1'b0),
        .restart_terminated (1'b0),
        .load               (forward_load),
        .load_metrics       (terminated_metrics),
        .metrics            (forward_metrics),
        .branch_systematic  (),
        .branch_parity      (),
        .branch_both        ()
    );

    logic signed [8:0] backward_systematic;
    logic signed [5:0] backward_branch_parity;
    logic signed [8:0] backward_both;

    rxb_siso_recursion #(
        .BACKWARD (1'b1)
    ) u_backward (
        .clk                (clk),
        .apriori_sum        (backward_apriori_sum),
        .parity             (backward_parity),
        .restart            (1'b0),
        .restart_terminated (1'b0),
        .load               (backward_load),
        .load_metrics       (backward_start),
        .metrics            (backward_metrics),
        .branch_systematic  (backward_systematic),
        .branch_parity      (backward_branch_parity),
        .branch_both        (backward_both)
    );

    // ==================================================================
    // Forward metric store
    // ==================================================================

    logic [14:0][10:0] forward_relative;
    logic [14:0][10:0] alpha_relative;

    always_comb begin
        for (int s = 1; s < 16; s++)
            forward_relative[s-1] = forward_metrics[s] - forward_metrics[0];
    end

    rxb_siso_alpha_store u_alpha_store (
        .clk           (engine_clk),
        .clock_enable  (clock_enable),
        .test_enable   (scan_en),
        .write_enable  (store_write),
        .address       (store_address),
        .write_metrics (forward_relative),
        .read_metrics  (alpha_relative)
    );

    // ==================================================================
    // Output metrics
    // ==================================================================

    rxb_siso_output u_output (
        .clk                 (clk),
        .rst_n               (rst_n),
        .step_valid          (step_valid),
        .step_last           (step_last),
        .step_address        (step_address),
        .alpha_relative      (alpha_relative),
        .beta                (backward_metrics),
        .branch_systematic   (backward_systematic),
        .branch_parity       (backward_branch_parity),
        .branch_both         (backward_both),
        .writeback_valid     (writeback_valid),
        .last_ahead          (last_ahead),
        .writeback_address   (writeback_address),
        .writeback_extrinsic (writeback_extrinsic),
        .writeback_hard      (writeback_hard)
    );

endmodule
