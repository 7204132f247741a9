// ------------------------------------------------------------------
// rxb_ring_status.sv  status handshake from core to ring
// ------------------------------------------------------------------

module rxb_ring_status (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] sts_sync_status,
    input  logic [31:0] sts_frames_received,
    input  logic [31:0] sts_frames_dropped,
    input  logic [31:0] sts_frames_decoded,
    input  logic [31:0] sts_code_phase,
    input  logic [15:0] sts_frame_cycles,

    output logic        status_write,
    output logic [2:0]  status_index,
    output logic [31:0] status_value
);

    localparam logic [2:0] LAST_INDEX = 3'd5;

    // Core side
    logic        ring_ready_sync;
    logic        acknowledge_sync;
    logic [4:0]  quiet_count;
    logic        quiet;
    logic        start;
    logic        request;
    logic [2:0]  next_index;
    logic [31:0] next_value;
    logic [2:0]  hold_index;
    logic [31:0] hold_value;

    // Ring side
    logic        ring_ready;
    logic        request_sync;
    logic        acknowledge;

    // ------------------------------------------------------------------
    // Core side: register sequence
    // ------------------------------------------------------------------

    rxb_sync u_ring_ready_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ring_ready),
        .sync_out (ring_ready_sync)
    );

    // Resets high, so that after a core reset the first transfer waits
    // until the ring has dropped its acknowledge of the last one.
    rxb_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // A core reset clears the request while the ring side may still hold
    // it in its synchronizer. The first transfer after the reset waits 32
    // cycles (251 ns), by which time that request has left the ring side
    // and its acknowledge has fallen, which takes at most four ring periods.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count <= '0;
            quiet       <= 1'b0;
        end else if (!quiet) begin
            quiet_count <= quiet_count + 5'd1;
            quiet       <= quiet_count == 5'd31;
        end
    end

    assign start = !request && !acknowledge_sync && ring_ready_sync && quiet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= '0;
        end else if (start) begin
            next_index <= next_index == LAST_INDEX ? '0 : next_index + 3'd1;
        end
    end

    always_comb begin
        case (next_index)
            3'd0:    next_value = sts_sync_status;
            3'd1:    next_value = sts_frames_received;
            3'd2:    next_value = sts_frames_dropped;
            3'd3:    next_value = sts_frames_decoded;
            3'd4:    next_value = sts_code_phase;
            default: next_value = {16'h0000, sts_frame_cycles};
        endcase
    end

    // ------------------------------------------------------------------
    // Core side: request and holding register
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    // Not reset, so that a core reset cannot tear a word being captured
    always_ff @(posedge clk) begin
        if (start) begin
            hold_index <= next_index;
            hold_value <= next_value;
        end
    end

    // ------------------------------------------------------------------
    // Ring side: ready level
    // ------------------------------------------------------------------

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_ready <= 1'b0;
        end else begin
            ring_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Ring side: capture and acknowledge
    // ------------------------------------------------------------------

    rxb_sync u_request_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    assign status_write = request_sync && !acknowledge;
    assign status_index = hold_index;
    assign status_value = hold_value;

endmodule
