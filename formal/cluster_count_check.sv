// Check that a mutant of cluster_count holds the original's value whenever a reader samples it.
// The readers sample in three places: seg_registers takes the count into STATUS.CLUSTERS when
// status_update is set (cluster_done one cycle late, both cleared by reset), and seg_output
// takes it into record_count and beats_left on output_start. Nothing else reads it, so equal
// samples mean equal designs.
//
// The scope holds what decides those cycles: frame control, ingest and the cluster control.
// The rest of tenerife_seg arrives as free inputs, including everything that the readers feed
// back (run_next, cycle_budget and output_done), so every behaviour of the full design is
// covered.
module cluster_count_check #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   reset_n,

    // Range port
    input  logic                   rng_valid,
    input  logic [63:0]            rng_data,
    input  logic                   rng_sof,

    // Register file
    input  logic                   run_next,
    input  logic [15:0]            slope,
    input  logic [15:0]            band_low,
    input  logic [15:0]            band_high,
    input  logic [15:0]            cycle_budget,
    input  logic [31:0][15:0]      sin_e,
    input  logic [31:0][15:0]      cos_e,

    // Result output
    input  logic                   output_done,

    // Cluster engine
    input  logic                   pop_slot,
    input  logic                   in_flight,
    input  logic                   queued,
    input  logic                   pending,
    input  logic [2:0]             dropped,
    input  logic                   seed_valid,
    input  logic                   scan_done,
    input  logic [13:0]            point_count,
    input  logic [4:0]             lowest_beam,
    input  logic [4:0]             highest_beam,
    input  logic [7:0]             lowest_column,
    input  logic [7:0]             highest_column,
    input  logic [15:0]            nearest_range
);

    // Frame
    logic rng_ready;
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

    // Ingest writes, unused here
    logic [LANES-1:0] ingest_we;
    logic [LANES-1:0][2:0] ingest_bank;
    logic [LANES-1:0][10:0] ingest_addr;
    logic [LANES-1:0][15:0] ingest_range;
    logic [LANES-1:0] ingest_ground;

    // Cluster control
    logic active;
    logic seed_take;
    logic stop;
    logic discard;
    logic [7:0] label;
    logic record_write;
    logic [7:0] record_address;
    logic [63:0] record;
    logic [7:0] cluster_count;
    logic [7:0] cluster_count_mutant;
    logic status_dropped;
    logic status_exhausted;
    logic status_truncated;
    logic [13:0] drop_count;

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

    seg_cluster_control_twin control (
        .clk                  (clk),
        .reset_n              (reset_n),
        .cluster_start        (cluster_start),
        .cycle_budget         (cycle_budget),
        .pop_slot             (pop_slot),
        .in_flight            (in_flight),
        .queued               (queued),
        .pending              (pending),
        .dropped              (dropped),
        .seed_valid           (seed_valid),
        .scan_done            (scan_done),
        .point_count          (point_count),
        .lowest_beam          (lowest_beam),
        .highest_beam         (highest_beam),
        .lowest_column        (lowest_column),
        .highest_column       (highest_column),
        .nearest_range        (nearest_range),
        .active               (active),
        .seed_take            (seed_take),
        .stop                 (stop),
        .discard              (discard),
        .label                (label),
        .record_write         (record_write),
        .record_address       (record_address),
        .record               (record),
        .cluster_done         (cluster_done),
        .cluster_count        (cluster_count),
        .cluster_count_mutant (cluster_count_mutant),
        .status_dropped       (status_dropped),
        .status_exhausted     (status_exhausted),
        .status_truncated     (status_truncated),
        .drop_count           (drop_count)
    );

    // Reset in the first cycle
    // Nothing else is assumed. Every input, reset included, is free from the second cycle on.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!reset_n);
        end
    end

    // Sample points
    // status_update is rebuilt here exactly as seg_registers registers it.
    logic status_update;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            status_update <= 1'b0;
        end else begin
            status_update <= cluster_done;
        end
    end

    // Lemmas
    // Facts of the original design that pdr would otherwise take thousands of frames to find,
    // because a frame is 2,048 beats long. Each is asserted, not assumed, so each is proved
    // along with the samples. Together they say that the cluster control runs only in the
    // CLUSTER phase, after the last beat of the frame has left ingest, so cluster_start can
    // never meet FINISH.
    localparam logic [1:0] PHASE_CLUSTER = 2'd2;
    localparam logic [2:0] STATE_IDLE = 3'd0;

    logic pipeline_empty;
    logic no_start;

    assign pipeline_empty = !ingest.beat_valid && !ingest.step_valid && ingest.delay_valid == '0 && !ingest.write_valid;
    assign no_start = control.state == STATE_IDLE && !frame_control.written && !cluster_start;

    // The control run leaves them out, because pdr then walks toward the 4,112-frame trace once
    // for each lemma, which is many times slower. The sample check below is the same.
`ifndef MUTANT_CONTROL
    always_comb begin
        if (started) begin
            assert (frame_control.final_beat == (frame_control.beat_count == 11'd2047));
            if (frame_control.phase == PHASE_CLUSTER) begin
                assert (!frame_control.ready);
            end
            if (ingest.beat_valid && ingest.beat_number == 11'd2047) begin
                assert (frame_control.phase == PHASE_CLUSTER && no_start);
            end
            if (ingest.step_valid && ingest.step_frame_last) begin
                assert (frame_control.phase == PHASE_CLUSTER && no_start && !ingest.beat_valid);
            end
            for (int stage = 0; stage < 6; stage++) begin
                if (ingest.delay_valid[stage] && ingest.delay_last[stage]) begin
                    assert (frame_control.phase == PHASE_CLUSTER && no_start && !ingest.beat_valid && !ingest.step_valid
                            && (ingest.delay_valid & ((6'd1 << stage) - 6'd1)) == '0);
                end
            end
            if (ingest.write_valid && ingest.write_last) begin
                assert (frame_control.phase == PHASE_CLUSTER && no_start && !ingest.beat_valid && !ingest.step_valid
                        && ingest.delay_valid == '0);
            end
            if (frame_control.written || cluster_start) begin
                assert (frame_control.phase == PHASE_CLUSTER && pipeline_empty && control.state == STATE_IDLE
                        && !(frame_control.written && cluster_start));
            end
            if (control.state != STATE_IDLE) begin
                assert (frame_control.phase == PHASE_CLUSTER && pipeline_empty && !frame_control.written && !cluster_start);
            end
            if (cluster_done) begin
                assert (frame_control.phase == PHASE_CLUSTER && control.state == STATE_IDLE && !cluster_start
                        && cluster_count == label);
            end
        end
    end
`endif

    // Samples
    always_comb begin
        if (started && (status_update || output_start)) begin
            assert (cluster_count_mutant == cluster_count);
        end
`ifdef MUTANT_NONE
        if (started) begin
            assert (cluster_count_mutant == cluster_count);
        end
`endif
    end

endmodule
