// Tenerife-SEG lidar ground segmentation and clustering engine
module tenerife_seg #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rng_valid,
    output logic        rng_ready,
    input  logic [63:0] rng_data,
    input  logic        rng_sof,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,

    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Clocks and resets
    logic reset_n;
    logic apb_clock;
    logic apb_reset_n;

    // APB crossing
    logic request_toggle;
    logic [9:0] request_word;
    logic request_write;
    logic [31:0] request_data;
    logic acknowledge_toggle;
    logic [31:0] acknowledge_data;
    logic acknowledge_error;
    logic frame_done_toggle;

    // Configuration
    logic run_next;
    logic [15:0] slope;
    logic [15:0] band_low;
    logic [15:0] band_high;
    logic [15:0] cycle_budget;
    logic [31:0][15:0] sin_e;
    logic [31:0][15:0] cos_e;
    logic [31:0][15:0] pair_a;
    logic [31:0][15:0] pair_b;

    // Frame
    logic busy;
    logic sof_error_set;
    logic beat_accept;
    logic beat_keep;
    logic beat_first;
    logic [10:0] beat_index;
    logic frame_written;
    logic cluster_start;
    logic cluster_done;
    logic output_start;
    logic output_done;
    logic frame_end;

    // Cluster engine
    logic [LANES-1:0] ingest_we;
    logic [LANES-1:0][2:0] ingest_bank;
    logic [LANES-1:0][10:0] ingest_addr;
    logic [LANES-1:0][15:0] ingest_range;
    logic [LANES-1:0] ingest_ground;
    logic [7:0] cluster_count;
    logic status_dropped;
    logic status_exhausted;
    logic status_truncated;
    logic [13:0] drop_count;
    logic out_rd_en;
    logic [10:0] out_rd_addr;
    logic [4:0][38:0] out_rd_data;
    logic tab_rd_en;
    logic [7:0] tab_rd_addr;
    logic [63:0] tab_rd_data;

    seg_reset_sync core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (reset_n)
    );

    seg_clock_mux apb_clock_mux (
        .clk_a   (pclk),
        .clk_b   (clk),
        .select  (test_mode),
        .clk_out (apb_clock)
    );

    seg_reset_sync apb_reset_sync (
        .clk         (apb_clock),
        .reset_in_n  (presetn),
        .test_mode   (test_mode),
        .reset_out_n (apb_reset_n)
    );

    seg_apb_bridge apb_bridge (
        .clk                (apb_clock),
        .reset_n            (apb_reset_n),
        .core_reset_n       (reset_n),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .irq                (irq),
        .request_toggle     (request_toggle),
        .request_word       (request_word),
        .request_write      (request_write),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data),
        .acknowledge_error  (acknowledge_error),
        .frame_done_toggle  (frame_done_toggle)
    );

    seg_registers registers (
        .clk                (clk),
        .reset_n            (reset_n),
        .test_enable        (scan_en),
        .apb_reset_n        (apb_reset_n),
        .request_toggle     (request_toggle),
        .request_word       (request_word),
        .request_write      (request_write),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data),
        .acknowledge_error  (acknowledge_error),
        .frame_done_toggle  (frame_done_toggle),
        .busy               (busy),
        .sof_error_set      (sof_error_set),
        .cluster_done       (cluster_done),
        .cluster_count      (cluster_count),
        .status_dropped     (status_dropped),
        .status_exhausted   (status_exhausted),
        .status_truncated   (status_truncated),
        .drop_count         (drop_count),
        .frame_done         (frame_end),
        .run_next           (run_next),
        .slope              (slope),
        .band_low           (band_low),
        .band_high          (band_high),
        .cycle_budget       (cycle_budget),
        .sin_e              (sin_e),
        .cos_e              (cos_e),
        .pair_a             (pair_a),
        .pair_b             (pair_b)
    );

    seg_frame_control #(
        .LANES (LANES)
    ) frame_control (
        .clk           (clk),
        .reset_n       (reset_n),
        .run_next      (run_next),
        .rng_valid     (rng_valid),
        .rng_sof       (rng_sof),
        .rng_ready     (rng_ready),
        .beat_accept   (beat_accept),
        .beat_keep     (beat_keep),
        .beat_first    (beat_first),
        .beat_index    (beat_index),
        .frame_written (frame_written),
        .cluster_start (cluster_start),
        .cluster_done  (cluster_done),
        .output_start  (output_start),
        .output_done   (output_done),
        .busy          (busy),
        .sof_error_set (sof_error_set)
    );

    seg_ingest #(
        .LANES (LANES)
    ) ingest (
        .clk           (clk),
        .reset_n       (reset_n),
        .rng_data      (rng_data),
        .beat_accept   (beat_accept),
        .beat_keep     (beat_keep),
        .beat_first    (beat_first),
        .beat_index    (beat_index),
        .sin_e         (sin_e),
        .cos_e         (cos_e),
        .slope         (slope),
        .band_low      (band_low),
        .band_high     (band_high),
        .ingest_we     (ingest_we),
        .ingest_bank   (ingest_bank),
        .ingest_addr   (ingest_addr),
        .ingest_range  (ingest_range),
        .ingest_ground (ingest_ground),
        .frame_written (frame_written)
    );

    seg_cluster #(
        .LANES (LANES)
    ) cluster (
        .clk              (clk),
        .reset_n          (reset_n),
        .test_en          (scan_en),
        .ingest_we        (ingest_we),
        .ingest_bank      (ingest_bank),
        .ingest_addr      (ingest_addr),
        .ingest_range     (ingest_range),
        .ingest_ground    (ingest_ground),
        .cluster_start    (cluster_start),
        .cluster_done     (cluster_done),
        .cluster_count    (cluster_count),
        .status_dropped   (status_dropped),
        .status_exhausted (status_exhausted),
        .status_truncated (status_truncated),
        .drop_count       (drop_count),
        .pair_a           (pair_a),
        .pair_b           (pair_b),
        .cycle_budget     (cycle_budget),
        .out_rd_en        (out_rd_en),
        .out_rd_addr      (out_rd_addr),
        .out_rd_data      (out_rd_data),
        .tab_rd_en        (tab_rd_en),
        .tab_rd_addr      (tab_rd_addr),
        .tab_rd_data      (tab_rd_data)
    );

    seg_output result_output (
        .clk           (clk),
        .reset_n       (reset_n),
        .output_start  (output_start),
        .cluster_count (cluster_count),
        .out_rd_en     (out_rd_en),
        .out_rd_addr   (out_rd_addr),
        .out_rd_data   (out_rd_data),
        .tab_rd_en     (tab_rd_en),
        .tab_rd_addr   (tab_rd_addr),
        .tab_rd_data   (tab_rd_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .res_last      (res_last),
        .output_done   (output_done),
        .frame_end     (frame_end)
    );

    // Chains are stitched after synthesis, and the scan script gates their tails with scan_en
    assign scan_out = 8'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic scan_unused;
    assign scan_unused = ^scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
