// ------------------------------------------------------------------
// rxb_engine.sv  turbo decoder engine with its memories
// ------------------------------------------------------------------

module rxb_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Frame load
    input  logic        start,
    output logic        rd_en,
    output logic [8:0]  rd_addr,
    input  logic [63:0] rd_data,
    output logic        load_done,
    output logic        idle,

    // Hard decisions
    output logic        hd_valid,
    output logic [3:0]  hd_data,
    output logic        hd_last,
    input  logic        hd_ready,

    output logic [15:0] frame_cycles
);

    // ==================================================================
    // Sequencing
    // ==================================================================

    logic frame_start;
    logic load_finish;
    logic last_ahead;
    logic readout_finish;
    logic phase_load;
    logic phase_readout;
    logic half_start;
    logic decoder_b;
    logic readout_start;
    logic siso_enable;

    assign frame_start = start && idle;

    rxb_engine_control u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (frame_start),
        .load_finish    (load_finish),
        .last_ahead     (last_ahead),
        .readout_finish (readout_finish),
        .idle           (idle),
        .phase_load     (phase_load),
        .phase_readout  (phase_readout),
        .half_start     (half_start),
        .decoder_b      (decoder_b),
        .readout_start  (readout_start),
        .siso_enable    (siso_enable),
        .frame_cycles   (frame_cycles)
    );

    // ==================================================================
    // Load
    // ==================================================================

    logic [3:0]       load_a_write;
    logic [3:0][8:0]  load_a_row;
    logic [3:0][5:0]  load_a_systematic;
    logic [3:0]       load_b_write;
    logic [3:0][8:0]  load_b_row;
    logic [3:0][5:0]  load_b_systematic;
    logic             load_parity_write;
    logic [8:0]       load_parity_word;
    logic [63:0]      load_parity_data;
    logic [63:0]      load_parity_mask;

    rxb_engine_load u_load (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (frame_start),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .rd_data      (rd_data),
        .load_done    (load_done),
        .load_finish  (load_finish),
        .a_write      (load_a_write),
        .a_row        (load_a_row),
        .a_systematic (load_a_systematic),
        .b_write      (load_b_write),
        .b_row        (load_b_row),
        .b_systematic (load_b_systematic),
        .parity_write (load_parity_write),
        .parity_word  (load_parity_word),
        .parity_data  (load_parity_data),
        .parity_mask  (load_parity_mask)
    );

    // ==================================================================
    // Fetch and SISO
    // ==================================================================

    logic [3:0]        fetch_read;
    logic [8:0]        fetch_row;
    logic              fetch_parity_read;
    logic [8:0]        fetch_parity_word;
    logic [3:0][15:0]  bank_a_rdata;
    logic [63:0]       parity_rdata;

    logic              begin_half;
    logic              entry_valid;
    logic [6:0]        entry_index;
    logic signed [5:0] entry_systematic;
    logic signed [7:0] entry_extrinsic;
    logic signed [5:0] entry_parity;
    logic [3:0][18:0]  window_states;

    rxb_engine_fetch u_fetch (
        .clk              (clk),
        .rst_n            (rst_n),
        .half_start       (half_start),
        .decoder_b        (decoder_b),
        .bank_read        (fetch_read),
        .bank_row         (fetch_row),
        .bank_data        (bank_a_rdata),
        .parity_read      (fetch_parity_read),
        .parity_word      (fetch_parity_word),
        .parity_data      (parity_rdata),
        .begin_half       (begin_half),
        .entry_valid      (entry_valid),
        .entry_index      (entry_index),
        .entry_systematic (entry_systematic),
        .entry_extrinsic  (entry_extrinsic),
        .entry_parity     (entry_parity),
        .window_states    (window_states)
    );

    // The SISO state only runs while a frame is in the engine
    logic siso_clk;

    rxb_clock_gate u_siso_gate (
        .clk         (clk),
        .enable      (siso_enable),
        .test_enable (scan_en),
        .gclk        (siso_clk)
    );

    logic        writeback_valid;
    logic [10:0] writeback_address;
    logic [7:0]  writeback_extrinsic;
    logic        writeback_hard;

    rxb_siso u_siso (
        .clk                 (siso_clk),
        .rst_n               (rst_n),
        .engine_clk          (clk),
        .clock_enable        (siso_enable),
        .scan_en             (scan_en),
        .begin_half          (begin_half),
        .decoder_b           (decoder_b),
        .entry_valid         (entry_valid),
        .entry_index         (entry_index),
        .entry_systematic    (entry_systematic),
        .entry_extrinsic     (entry_extrinsic),
        .entry_parity        (entry_parity),
        .window_states       (window_states),
        .writeback_valid     (writeback_valid),
        .last_ahead          (last_ahead),
        .writeback_address   (writeback_address),
        .writeback_extrinsic (writeback_extrinsic),
        .writeback_hard      (writeback_hard)
    );

    // ==================================================================
    // Read-out
    // ==================================================================

    logic       readout_read;
    logic [8:0] readout_row;
    logic [3:0] readout_hard;

    rxb_engine_readout u_readout (
        .clk            (clk),
        .rst_n          (rst_n),
        .readout_start  (readout_start),
        .bank_read      (readout_read),
        .bank_row       (readout_row),
        .bank_hard      (readout_hard),
        .hd_valid       (hd_valid),
        .hd_data        (hd_data),
        .hd_last        (hd_last),
        .hd_ready       (hd_ready),
        .readout_finish (readout_finish)
    );

    // ==================================================================
    // Bank ports
    // ==================================================================

    // Port A carries the load's first four steps, the half-iteration reads
    // and the read-out. Port B carries the load's fifth step and the
    // extrinsic write-back.
    localparam logic [15:0] WRITEBACK_MASK = 16'h7FC0;

    logic [3:0]       a_en;
    logic [3:0]       a_we;
    logic [3:0][8:0]  a_addr;
    logic [3:0][15:0] a_wdata;
    logic [3:0][15:0] a_wmask;
    logic [3:0]       b_en;
    logic [3:0]       b_we;
    logic [3:0][8:0]  b_addr;
    logic [3:0][15:0] b_wdata;
    logic [3:0][15:0] b_wmask;
    logic [3:0][15:0] bank_b_rdata;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (phase_load) begin
                a_en[b]    = load_a_write[b];
                a_we[b]    = 1'b1;
                a_addr[b]  = load_a_row[b];
                a_wdata[b] = {10'd0, load_a_systematic[b]};
                a_wmask[b] = 16'hFFFF;
                b_en[b]    = load_b_write[b];
                b_we[b]    = 1'b1;
                b_addr[b]  = load_b_row[b];
                b_wdata[b] = {10'd0, load_b_systematic[b]};
                b_wmask[b] = 16'hFFFF;
            end else begin
                a_en[b]    = phase_readout ? readout_read : fetch_read[b];
                a_we[b]    = 1'b0;
                a_addr[b]  = phase_readout ? readout_row : fetch_row;
                a_wdata[b] = 16'd0;
                a_wmask[b] = 16'd0;
                b_en[b]    = writeback_valid && writeback_address[1:0] == 2'(b);
                b_we[b]    = 1'b1;
                b_addr[b]  = writeback_address[10:2];
                b_wdata[b] = {1'b0, writeback_hard, writeback_extrinsic, 6'd0};
                b_wmask[b] = WRITEBACK_MASK;
            end
            readout_hard[b] = bank_a_rdata[b][14];
        end
    end

    rxb_sram_dp512x16 u_bank_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (a_en[0]),
        .a_we    (a_we[0]),
        .a_addr  (a_addr[0]),
        .a_wdata (a_wdata[0]),
        .a_wmask (a_wmask[0]),
        .a_rdata (bank_a_rdata[0]),
        .b_en    (b_en[0]),
        .b_we    (b_we[0]),
        .b_addr  (b_addr[0]),
        .b_wdata (b_wdata[0]),
        .b_wmask (b_wmask[0]),
        .b_rdata (bank_b_rdata[0])
    );

    rxb_sram_dp512x16 u_bank_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (a_en[1]),
        .a_we    (a_we[1]),
        .a_addr  (a_addr[1]),
        .a_wdata (a_wdata[1]),
        .a_wmask (a_wmask[1]),
        .a_rdata (bank_a_rdata[1]),
        .b_en    (b_en[1]),
        .b_we    (b_we[1]),
        .b_addr  (b_addr[1]),
        .b_wdata (b_wdata[1]),
        .b_wmask (b_wmask[1]),
        .b_rdata (bank_b_rdata[1])
    );

    rxb_sram_dp512x16 u_bank_2 (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (a_en[2]),
        .a_we    (a_we[2]),
        .a_addr  (a_addr[2]),
        .a_wdata (a_wdata[2]),
        .a_wmask (a_wmask[2]),
        .a_rdata (bank_a_rdata[2]),
        .b_en    (b_en[2]),
        .b_we    (b_we[2]),
        .b_addr  (b_addr[2]),
        .b_wdata (b_wdata[2]),
        .b_wmask (b_wmask[2]),
        .b_rdata (bank_b_rdata[2])
    );

    rxb_sram_dp512x16 u_bank_3 (
        .clk     (clk),
        .scan_en (scan_en),
        .a_en    (a_en[3]),
        .a_we    (a_we[3]),
        .a_addr  (a_addr[3]),
        .a_wdata (a_wdata[3]),
        .a_wmask (a_wmask[3]),
        .a_rdata (bank_a_rdata[3]),
        .b_en    (b_en[3]),
        .b_we    (b_we[3]),
        .b_addr  (b_addr[3]),
        .b_wdata (b_wdata[3]),
        .b_wmask (b_wmask[3]),
        .b_rdata (bank_b_rdata[3])
    );

    // ==================================================================
    // Parity memory
    // ==================================================================

    logic        parity_en;
    logic        parity_we;
    logic [8:0]  parity_addr;
    logic [63:0] parity_wdata;
    logic [63:0] parity_wmask;

    assign parity_en    = phase_load ? load_parity_write : fetch_parity_read;
    assign parity_we    = phase_load;
    assign parity_addr  = phase_load ? load_parity_word : fetch_parity_word;
    assign parity_wdata = load_parity_data;
    assign parity_wmask = phase_load ? load_parity_mask : 64'd0;

    rxb_sram_sp512x64 u_parity (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (parity_en),
        .we      (parity_we),
        .addr    (parity_addr),
        .wdata   (parity_wdata),
        .wmask   (parity_wmask),
        .rdata   (parity_rdata)
    );

endmodule
