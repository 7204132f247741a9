// ------------------------------------------------------------------
// rxb_timing_loop.sv  early-late timing loop with prompt sums
// ------------------------------------------------------------------

module rxb_timing_loop #(
    parameter int SOFT_WIDTH = 8
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         mix_valid,
    input  logic signed [12:0]           mix_q,
    input  logic        [31:0]           cfg_freq,
    input  logic        [4:0]            cfg_kp,
    input  logic        [4:0]            cfg_ki,
    input  logic                         cfg_en,
    input  logic        [3:0]            cfg_shift,
    output logic                         soft_valid,
    output logic signed [SOFT_WIDTH-1:0] soft_value
);

    localparam int SOFT_LIMIT = 2 ** (SOFT_WIDTH - 1) - 1;

    // Per-sample stages
    logic [2:0] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[1:0], mix_valid};
        end
    end

    // ------------------------------------------------------------------
    // Half sums and phase
    // ------------------------------------------------------------------

    logic               boundary;
    logic        [31:0] theta;
    logic        [31:0] theta_next;
    logic        [31:0] step;
    logic        [31:0] integral;
    logic        [31:0] correction;
    logic signed [23:0] half_early;
    logic signed [23:0] half_late;
    logic signed [23:0] sample;
    logic               two_sample;

    logic        [2:0]  count_early;
    logic        [2:0]  count_late;

    assign sample     = 24'(mix_q);
    assign theta_next = theta + step;

    // count_early and count_late are the samples in the half sums, held
    // to 7.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta       <= '0;
            boundary    <= 1'b0;
            half_early  <= '0;
            half_late   <= '0;
            count_early <= '0;
            count_late  <= '0;
        end else begin
            if (mix_valid && !theta[31]) begin
                half_early <= half_early + sample;
                if (count_early != 3'd7) begin
                    count_early <= count_early + 3'd1;
                end
            end
            if (mix_valid && theta[31]) begin
                half_late <= half_late + sample;
                if (count_late != 3'd7) begin
                    count_late <= count_late + 3'd1;
                end
            end
            if (stage[0]) begin
                theta    <= theta_next;
                boundary <= theta[31] && !theta_next[31];
            end
            if (stage[1] && boundary) begin
                half_early  <= '0;
                half_late   <= '0;
                count_early <= '0;
                count_late  <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (mix_valid) begin
            step <= cfg_freq + integral + correction;
        end
    end

    // ------------------------------------------------------------------
    // Zero crossings
    // ------------------------------------------------------------------

    // From 2.9985 samples an interval to the two-sample mode, a sign change between two
    // samples puts a symbol edge halfway between them, where theta should
    // wrap. lead is the phase by which that point lies before the wrap,
    // from theta of the second sample and the step that led to it.
    logic               crossing_mode;
    logic               sampled;
    logic               negative;
    logic               crossing;
    logic        [31:0] lead;
    logic signed [9:0]  lead_proportional;
    logic signed [7:0]  lead_integral;

    assign crossing_mode = !two_sample && cfg_freq >= 32'h55600000;
    assign lead          = {1'b0, step[31:1]} - theta;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled  <= 1'b0;
            negative <= 1'b0;
            crossing <= 1'b0;
        end else if (mix_valid) begin
            sampled  <= 1'b1;
            negative <= mix_q[12];
            crossing <= crossing_mode && cfg_en && sampled && mix_q[12] != negative;
        end else begin
            crossing <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (mix_valid) begin
            lead_proportional <= lead[31:22];
            lead_integral     <= lead[31:24];
        end
    end

    // ------------------------------------------------------------------
    // Interval sums and error
    // ------------------------------------------------------------------

    logic               have_previous;
    logic               previous_negative;
    logic signed [23:0] prompt;
    logic signed [23:0] prompt_shifted;
    logic signed [23:0] late_previous;
    logic signed [23:0] boundary_sum;
    logic signed [24:0] error;
    logic               rising;
    logic               falling;
    logic        [22:0] prompt_magnitude;
    logic        [22:0] boundary_magnitude;
    logic               grouping_up;
    logic               grouping_down;
    logic        [4:0]  grouping;
    logic               grouping_full;
    logic               grouping_slip;
    logic signed [14:0] hold;
    logic signed [23:0] inner_difference;
    logic signed [23:0] outer_difference;
    logic        [22:0] inner_magnitude;
    logic        [22:0] outer_magnitude;
    logic        [14:0] inner_level;
    logic        [14:0] outer_level;
    logic               inner_change;
    logic               outer_change;
    logic        [14:0] inner_step;
    logic        [14:0] outer_step;
    logic signed [15:0] step_difference;
    logic signed [15:0] pair_difference;
    logic        [14:0] pair_smaller;
    logic        [14:0] pair_spread;
    logic signed [24:0] pair_next;
    logic        [12:0] move_period;
    logic        [12:0] move_since;
    logic        [5:0]  move_rise;
    logic        [12:0] since_next;
    logic        [12:0] since_rise;
    logic        [12:0] period_next;
    logic        [12:0] since_after;
    logic        [5:0]  rise_next;
    logic signed [13:0] move_lead;
    logic               period_known;
    logic               move_near;
    logic               move_far;
    logic               noise_middle;
    logic        [23:0] pair_bound;
    logic        [22:0] pair_sum;
    logic        [22:0] pair_limit;
    logic        [27:0] noise_limit;
    logic        [27:0] sum_limit;
    logic        [22:0] noise;
    logic        [22:0] level;
    logic        [8:0]  taken;
    logic               started;
    logic               pair_slip;
    logic               three_band;
    logic        [2:0]  count_late_previous;
    logic signed [3:0]  wrong;
    logic signed [4:0]  wrong_push;
    logic signed [4:0]  wrong_next;
    logic signed [3:0]  wrong_pull;
    logic               error_positive;
    logic               error_negative;
    logic               wrong_side;
    logic               halves_same;
    logic               three_count;
    logic               three_steady;
    logic               gap_shorter;
    logic               gap_longer;

    always_ff @(posedge clk) begin
        if (stage[0]) begin
            prompt           <= half_early + half_late;
            boundary_sum     <= late_previous + half_early;
            inner_level      <= |inner_magnitude[22:15] ? 15'h7FFF : inner_magnitude[14:0];
            outer_level      <= |outer_magnitude[22:15] ? 15'h7FFF : outer_magnitude[14:0];
            inner_change     <= half_early[23] ^ half_late[23];
            outer_change     <= late_previous[23] ^ half_early[23];
        end
    end

    assign rising         = have_previous && previous_negative && !prompt[23];
    assign falling        = have_previous && !previous_negative && prompt[23];
    assign prompt_shifted = prompt >>> cfg_shift;

    // Crossing mode's grouping count
    assign two_sample         = cfg_freq >= 32'h7FA00000;
    assign prompt_magnitude   = prompt[23] ? ~prompt[22:0] : prompt[22:0];
    assign boundary_magnitude = boundary_sum[23] ? ~boundary_sum[22:0] : boundary_sum[22:0];
    assign grouping_up        = {1'b0, boundary_magnitude} > {prompt_magnitude, 1'b0};
    assign grouping_down      = {1'b0, prompt_magnitude} > {boundary_magnitude, 1'b0};
    assign grouping_full      = grouping_up && grouping == 5'd31;

    // Two-sample mode: the differences inside the interval and across its
    // start, held to 15 bits, and the grouping sum against its limit
    assign inner_difference = half_late - half_early;
    assign outer_difference = half_early - late_previous;
    assign inner_magnitude  = inner_difference[23] ? ~inner_difference[22:0] : inner_difference[22:0];
    assign outer_magnitude  = outer_difference[23] ? ~outer_difference[22:0] : outer_difference[22:0];
    assign pair_difference  = $signed({1'b0, inner_level}) - $signed({1'b0, outer_level});
    assign pair_smaller     = pair_difference[15] ? inner_level : outer_level;
    // The grouping and level sums take a difference only where its two
    // samples have opposite signs, so that a second component below the
    // symbols' level adds nothing to them; the noise sum takes every
    // difference.
    assign inner_step       = inner_change ? inner_level : '0;
    assign outer_step       = outer_change ? outer_level : '0;
    assign step_difference  = $signed({1'b0, inner_step}) - $signed({1'b0, outer_step});
    assign pair_spread      = step_difference[15] ? 15'(-step_difference) : step_difference[14:0];
    assign pair_next        = $signed(25'(pair_sum)) + 25'(step_difference);
    assign started         = |taken[8:5];
    assign pair_slip       = started && !pair_next[24] && pair_next > 25'(pair_bound);

    // Limit near the next move: 5/8 from P + 6 to P + 24 boundaries since
    // the last move where 16 N < 9 A, and twice below P - 24
    assign period_known = move_period != '0;
    assign move_lead    = $signed({1'b0, move_since}) - $signed({1'b0, move_period});
    assign move_near    = period_known && move_lead >= 14'sd6 && move_lead <= 14'sd24;
    assign move_far     = period_known && move_lead < -14'sd24;
    assign noise_middle = {noise, 4'b0} >= {level, 3'b0} + {3'b0, level};

    always_comb begin
        if (move_near && !noise_middle) begin
            pair_bound = 24'(pair_limit >> 1) + 24'(pair_limit >> 3);
        end else if (move_far) begin
            pair_bound = {pair_limit, 1'b0};
        end else begin
            pair_bound = {1'b0, pair_limit};
        end
    end

    // Move counts of the next boundary. A slip dates its move to the last
    // boundary at which G was 0.
    assign since_next  = move_since == 13'h1FFF ? move_since : move_since + 13'd1;
    assign since_rise  = since_next - 13'(move_rise);
    assign period_next = since_next == 13'h1FFF ? 13'd0 : since_rise >= 13'd64 ? since_rise : move_period;
    assign since_after = grouping_slip ? 13'(move_rise) : since_next;
    assign rise_next   = grouping_slip || pair_sum == '0 ? 6'd0 : move_rise == 6'h3F ? move_rise : move_rise + 6'd1;

    // The limit is the larger of 8 A and N times 18, 22 or 30 where 16 N
    // reaches 6 A, 9 A or 10 A, over the 256 boundaries that the sums hold,
    // or over the power of 2 at or below the count of those they have taken
    // since reset. It follows N and A a cycle late, well before the next
    // boundary.
    always_comb begin
        noise_limit = '0;
        if ({noise, 3'b0} >= {level, 1'b0} + {1'b0, level}) begin
            noise_limit = noise_limit + {1'b0, noise, 4'b0} + {4'b0, noise, 1'b0};
        end
        if (noise_middle) begin
            noise_limit = noise_limit + {3'b0, noise, 2'b0};
        end
        if ({noise, 3'b0} >= {level, 2'b0} + {2'b0, level}) begin
            noise_limit = noise_limit + {2'b0, noise, 3'b0};
        end
        sum_limit = noise_limit > {2'b0, level, 3'b0} ? noise_limit : {2'b0, level, 3'b0};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_limit <= '0;
        end else if (taken[8]) begin
            pair_limit <= 23'(sum_limit >> 8);
        end else if (taken[7]) begin
            pair_limit <= 23'(sum_limit >> 7);
        end else if (taken[6]) begin
            pair_limit <= 23'(sum_limit >> 6);
        end else begin
            pair_limit <= 23'(sum_limit >> 5);
        end
    end

    // Three-sample band of the normal mode: in the right grouping the
    // error is positive where the early half holds more samples than the
    // late half before it and negative where it holds fewer. A boundary with
    // the other sign is wrong and pushes the signed count by its error's
    // sign, by 2 where the early half and the late half before it share a
    // sign and the boundary sum is at least half the prompt sum. A right
    // boundary whose halves differ pulls the count 2 steps towards 0.
    // A count past 7 either way moves the grouping by one sample, one
    // sample earlier where it is positive and one later where it is
    // negative. Boundaries whose sum passes twice the prompt sum are
    // skipped, and an interval of other than three samples clears the
    // count, since the grouping has moved.
    assign three_band     = cfg_freq >= 32'h55400000 && cfg_freq < 32'h55600000;
    assign error_positive = (rising && !boundary_sum[23] && boundary_sum != '0) || (falling && boundary_sum[23]);
    assign error_negative = (rising && boundary_sum[23]) || (falling && !boundary_sum[23] && boundary_sum != '0);
    assign wrong_side     = error_positive == (count_early < count_late_previous);
    assign halves_same    = half_early[23] == late_previous[23];
    assign three_count    = three_band && have_previous && cfg_en && (error_positive || error_negative) && !grouping_up;
    assign three_steady   = {1'b0, count_early} + {1'b0, count_late} == 4'd3;
    assign wrong_push     = halves_same && !grouping_down ? 5'sd2 : 5'sd1;
    assign wrong_pull     = wrong == 4'sd1 || wrong == -4'sd1 ? 4'sd1 : 4'sd2;
    assign wrong_next     = error_positive ? {wrong[3], wrong} + wrong_push : {wrong[3], wrong} - wrong_push;

    // theta lies below 2^31 right after a boundary
    assign hold = 15'sd8192 - 15'(theta[30:17]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_previous     <= 1'b0;
            previous_negative <= 1'b0;
            late_previous     <= '0;
            error             <= '0;
            grouping          <= '0;
            grouping_slip     <= 1'b0;
            noise             <= '0;
            level             <= '0;
            pair_sum          <= '0;
            taken             <= '0;
            count_late_previous <= '0;
            wrong             <= '0;
            gap_shorter       <= 1'b0;
            gap_longer        <= 1'b0;
        end else if (stage[1] && boundary) begin
            have_previous     <= 1'b1;
            previous_negative <= prompt[23];
            late_previous     <= half_late;
            count_late_previous <= count_late;
            grouping_slip     <= 1'b0;
            gap_shorter       <= 1'b0;
            gap_longer        <= 1'b0;
            if (two_sample) begin
                error <= (have_previous && !(cfg_en && pair_slip)) ? 25'(hold) : '0;
                if (have_previous && cfg_en) begin
                    // The grouping sum starts at the 32nd boundary, and the
                    // noise and level sums add their first 256 whole.
                    if (pair_slip) begin
                        pair_sum      <= '0;
                        grouping_slip <= 1'b1;
                    end else if (started && !pair_next[24]) begin
                        pair_sum <= pair_next[22:0];
                    end else begin
                        pair_sum <= '0;
                    end
                    if (!taken[8]) begin
                        taken <= taken + 9'd1;
                        noise <= noise + 23'(pair_smaller);
                        level <= level + 23'(pair_spread);
                    end else begin
                        noise <= noise - (noise >> 8) + 23'(pair_smaller);
                        level <= level - (level >> 8) + 23'(pair_spread);
                    end
                end
            end else if (crossing_mode) begin
                error <= '0;
                if (have_previous && cfg_en) begin
                    if (grouping_full) begin
                        grouping      <= '0;
                        grouping_slip <= 1'b1;
                    end else if (grouping_up) begin
                        grouping <= grouping + 5'd1;
                    end else if (grouping_down && grouping != '0) begin
                        grouping <= grouping - 5'd1;
                    end
                end
            end else begin
                if (rising) begin
                    error <= 25'(boundary_sum);
                end else if (falling) begin
                    error <= -25'(boundary_sum);
                end else begin
                    error <= '0;
                end
                if (three_band && have_previous && cfg_en && !three_steady) begin
                    wrong <= '0;
                end else if (three_count) begin
                    if (wrong_side) begin
                        if (wrong_next > 5'sd7 || wrong_next < -5'sd7) begin
                            wrong       <= '0;
                            gap_shorter <= !wrong_next[4];
                            gap_longer  <= wrong_next[4];
                        end else begin
                            wrong <= wrong_next[3:0];
                        end
                    end else if (!halves_same && wrong != '0) begin
                        wrong <= wrong[3] ? wrong + wrong_pull : wrong - wrong_pull;
                    end
                end
            end
        end
    end

    // Move counts of the two-sample mode, from the boundary after the sums
    // fill. They clear outside the mode, so that a mode taken later starts
    // with no period.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_period <= '0;
            move_since  <= '0;
            move_rise   <= '0;
        end else if (!two_sample) begin
            move_period <= '0;
            move_since  <= '0;
            move_rise   <= '0;
        end else if (stage[2] && boundary && cfg_en && taken[8]) begin
            if (grouping_slip) begin
                move_period <= period_next;
            end
            move_since <= since_after;
            move_rise  <= rise_next;
        end
    end

    // ------------------------------------------------------------------
    // Soft output
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
            soft_value <= '0;
        end else begin
            soft_valid <= stage[1] && boundary;
            if (stage[1] && boundary) begin
                if (prompt_shifted > 24'(SOFT_LIMIT)) begin
                    soft_value <= SOFT_WIDTH'(SOFT_LIMIT);
                end else if (prompt_shifted < -24'(SOFT_LIMIT)) begin
                    soft_value <= SOFT_WIDTH'(-SOFT_LIMIT);
                end else begin
                    soft_value <= prompt_shifted[SOFT_WIDTH-1:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Loop filter
    // ------------------------------------------------------------------

    logic [31:0] error_wide;

    assign error_wide = 32'(error);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral   <= '0;
            correction <= '0;
        end else begin
            if (mix_valid) begin
                correction <= '0;
            end
            if (stage[0] && crossing) begin
                integral   <= integral + (32'(lead_integral) << cfg_ki);
                correction <= 32'(lead_proportional) << cfg_kp;
            end
            if (stage[2] && boundary && cfg_en && !two_sample && !crossing_mode) begin
                integral <= integral + (error_wide << cfg_ki);
            end

            // The integrator holds in two-sample mode, and a grouping slip
            // (error 0) adds 2^31 to one step, which delays the next
            // interval by one sample.
            if (stage[2] && boundary && cfg_en) begin
                if (crossing_mode) begin
                    correction <= correction + {grouping_slip, 31'b0};
                end else if (gap_shorter) begin
                    // The first sample after the boundary moves to half a
                    // step after the wrap, in the gap one sample earlier
                    correction <= cfg_freq + (cfg_freq >> 1) - theta;
                end else if (gap_longer) begin
                    // or in the gap one sample later
                    correction <= -(cfg_freq >> 1) - theta;
                end else begin
                    correction <= (error_wide << cfg_kp) | {grouping_slip, 31'b0};
                end
            end
        end
    end

endmodule
