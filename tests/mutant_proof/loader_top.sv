// ------------------------------------------------------------------
// loader_top.sv  frame loader with one engine, ports made flat
// ------------------------------------------------------------------

module loader_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sym_valid,
    input  logic [5:0]  sym_soft,
    input  logic [5:0]  cfg_sync_threshold,
    input  logic [3:0]  cfg_sync_loss_limit,
    input  logic [2:0]  cfg_engine_mask,
    output logic        eng_start,
    input  logic        eng_rd_en,
    input  logic [8:0]  eng_rd_addr,
    output logic [63:0] pp_rd_data,
    input  logic        eng_load_done,
    input  logic        eng_idle,
    output logic        disp_valid,
    output logic [1:0]  disp_engine,
    output logic [31:0] sts_sync_status,
    output logic [31:0] sts_frames_received,
    output logic [31:0] sts_frames_dropped
);
    logic start [1];
    logic rd_en [1];
    logic [8:0] rd_addr [1];
    logic load_done [1];
    logic idle [1];

    assign eng_start    = start[0];
    assign rd_en[0]     = eng_rd_en;
    assign rd_addr[0]   = eng_rd_addr;
    assign load_done[0] = eng_load_done;
    assign idle[0]      = eng_idle;

    rxb_loader #(.NUM_ENGINES(1)) u_loader (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .sym_valid (sym_valid), .sym_soft (sym_soft),
        .cfg_sync_threshold (cfg_sync_threshold), .cfg_sync_loss_limit (cfg_sync_loss_limit),
        .cfg_engine_mask (cfg_engine_mask),
        .eng_start (start), .eng_rd_en (rd_en), .eng_rd_addr (rd_addr),
        .pp_rd_data (pp_rd_data), .eng_load_done (load_done), .eng_idle (idle),
        .disp_valid (disp_valid), .disp_engine (disp_engine),
        .sts_sync_status (sts_sync_status), .sts_frames_received (sts_frames_received),
        .sts_frames_dropped (sts_frames_dropped)
    );
endmodule
