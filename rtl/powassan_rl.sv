// Powassan-RL top: four partitions in a row above the spine. The west ingress feeds each
// partition directly in its lane's slot, verdicts cross the spine to the east egress, and the
// counters, event ring and APB registers sit between them. Partition k runs on group clock k and
// every flop of the top on group clock 4; in test mode the APB domain runs on group clock 4 too.
module powassan_rl
  import rl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic [LANES-1:0] desc_valid,
  output logic [LANES-1:0] desc_ready,
  input  logic [LANES*HASH_W-1:0] desc_hash,
  input  logic [LANES*LENGTH_W-1:0] desc_length,
  input  logic [LANES*CLASS_W-1:0] desc_class,
  input  logic [LANES*TIME_W-1:0] desc_arrival,
  output logic [TIME_W-1:0] desc_time_now,

  output logic [LANES-1:0] verdict_valid,
  output logic [LANES-1:0] verdict_pass,
  input  logic [LANES-1:0] verdict_ready,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains (bits 87:64) are stitched in layout
  input  logic [SCAN_W-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0] scan_out
);

  localparam int PART_HASH_W = LANES_PER_PARTITION * HASH_W;
  localparam int PART_LENGTH_W = LANES_PER_PARTITION * LENGTH_W;
  localparam int PART_CLASS_W = LANES_PER_PARTITION * CLASS_W;
  localparam int PART_TIME_W = LANES_PER_PARTITION * TIME_W;
  localparam int PART_CAUSE_W = LANES_PER_PARTITION * CAUSE_W;
  localparam int PART_RATE_W = LANES_PER_PARTITION * RATE_W;
  localparam int REQUEST_W = APB_WORD_W + 17;

  // Clocks and resets
  logic [PARTITIONS:0] group_clk;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_n_seen;
  logic core_rst_n_seen;
  logic [PARTITIONS-1:0] partition_rst_n;

  // Spine toward the partitions
  logic slot_sync;
  logic [TIME_W-1:0] now;
  logic [TIME_W-1:0] time_now;
  logic [LANES-1:0] send_valid;
  logic [LANES*HASH_W-1:0] send_hash;
  logic [LANES*LENGTH_W-1:0] send_length;
  logic [LANES*CLASS_W-1:0] send_class;
  logic [LANES*TIME_W-1:0] send_arrival;
  logic prof_wr_valid;
  logic [CLASS_W-1:0] prof_wr_class;
  logic [PROFILE_W-1:0] prof_wr_data;

  // Partition outputs
  logic [PARTITIONS-1:0] init_done;
  logic [LANES-1:0] lane_verdict_valid;
  logic [LANES-1:0] lane_verdict_pass;
  logic [LANES*LENGTH_W-1:0] lane_verdict_length;
  logic [LANES-1:0] lane_err_corrected;
  logic [LANES-1:0] lane_err_uncorrectable;
  logic [LANES-1:0] lane_sweep_corrected;
  logic [LANES-1:0] lane_event_valid;
  logic [LANES*CAUSE_W-1:0] lane_event_cause;
  logic [LANES*HASH_W-1:0] lane_event_bucket;
  logic [LANES*CLASS_W-1:0] lane_event_class;
  logic [LANES*RATE_W-1:0] lane_event_rate;
  /* verilator lint_off UNUSEDSIGNAL */
  // Partition chains are stitched in layout
  logic [PARTITIONS*PARTITION_CHAINS-1:0] partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Core side
  logic core_ready;
  logic [LANES-1:0] verdict_taken_toggle;
  logic [LANES-1:0] event_lost;
  logic [LANES-1:0] event_enable;
  logic [TIME_W-1:0] tick_divider;
  logic defaults_restored;
  logic [LANES-1:0] snapshot_request;
  logic [PARTITIONS-1:0][PKT_COUNT_W-1:0] snapshot_pkt_pass;
  logic [PARTITIONS-1:0][PKT_COUNT_W-1:0] snapshot_pkt_drop;
  logic [PARTITIONS-1:0][BYTE_COUNT_W-1:0] snapshot_bytes_pass;
  logic [PARTITIONS-1:0][BYTE_COUNT_W-1:0] snapshot_bytes_drop;
  logic [PARTITIONS-1:0][ERROR_COUNT_W-1:0] snapshot_corrected;
  logic [PARTITIONS-1:0][ERROR_COUNT_W-1:0] snapshot_uncorrectable;
  logic [PARTITIONS-1:0][ERROR_COUNT_W-1:0] snapshot_events_lost;

  // APB crossing
  logic request_valid;
  logic [REQUEST_W-1:0] target_request;
  logic [31:0] target_response;
  logic core_start;
  logic [REQUEST_W-1:0] core_request;
  logic core_idle;
  logic core_done;
  logic [31:0] core_response;
  logic [PROFILE_W-1:0] profile_word;
  logic core_ready_seen;
  logic defaults_restored_seen;
  logic [EVENT_POINTER_W:0] event_count;
  logic [EVENT_W-1:0] event_head;
  logic event_pop;

  assign scan_out = '0;

  // Test clocks
  rl_test_clocks u_test_clocks (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .group_clk (group_clk)
  );

  assign core_clk = group_clk[PARTITIONS];

  rl_clock_mux u_apb_clock_mux (
    .clk_main    (pclk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  // Reset synchronizers and each side's view of the other's reset
  rl_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rl_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Each side's copy of the other's reset, and the APB side's copy of the core's status, sample
  // through their own domain's reset: the other domain's state does not change with it
  rl_sync #(
    .RESET (1'b0)
  ) u_apb_reset_seen (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (apb_rst_n),
    .sync_out (apb_rst_n_seen)
  );

  rl_sync #(
    .RESET (1'b0)
  ) u_core_reset_seen (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_seen)
  );

  // One reset flop per partition, placed at the partition, gives the long reset net a full cycle
  always_ff @(posedge core_clk) begin
    partition_rst_n <= {PARTITIONS{core_rst_n}};
  end

  // Core ready once every partition has initialized
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &init_done;
    end
  end

  // Time base
  rl_timebase u_timebase (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .divider     (tick_divider),
    .now         (now),
    .now_delayed (time_now)
  );

  assign desc_time_now = time_now;

  // West ingress
  rl_ingress u_ingress (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .core_ready           (core_ready),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_hash            (desc_hash),
    .desc_length          (desc_length),
    .desc_class           (desc_class),
    .desc_arrival         (desc_arrival),
    .verdict_taken_toggle (verdict_taken_toggle),
    .slot_sync            (slot_sync),
    .send_valid           (send_valid),
    .send_hash            (send_hash),
    .send_length          (send_length),
    .send_class           (send_class),
    .send_arrival         (send_arrival)
  );

  // Partitions
  rl_partition u_partition0 (
    .clk               (group_clk[0]),
    .rst_n             (partition_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out          (partition_scan_out[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .slot_sync         (slot_sync),
    .time_now          (time_now),
    .desc_valid        (send_valid[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .desc_hash         (send_hash[0*PART_HASH_W +: PART_HASH_W]),
    .desc_length       (send_length[0*PART_LENGTH_W +: PART_LENGTH_W]),
    .desc_class        (send_class[0*PART_CLASS_W +: PART_CLASS_W]),
    .desc_arrival      (send_arrival[0*PART_TIME_W +: PART_TIME_W]),
    .prof_wr_valid     (prof_wr_valid),
    .prof_wr_class     (prof_wr_class),
    .prof_wr_data      (prof_wr_data),
    .init_done         (init_done[0]),
    .verdict_valid     (lane_verdict_valid[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .verdict_pass      (lane_verdict_pass[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .verdict_length    (lane_verdict_length[0*PART_LENGTH_W +: PART_LENGTH_W]),
    .err_corrected     (lane_err_corrected[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .err_uncorrectable (lane_err_uncorrectable[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .sweep_corrected   (lane_sweep_corrected[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .event_valid       (lane_event_valid[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .event_cause       (lane_event_cause[0*PART_CAUSE_W +: PART_CAUSE_W]),
    .event_bucket      (lane_event_bucket[0*PART_HASH_W +: PART_HASH_W]),
    .event_class       (lane_event_class[0*PART_CLASS_W +: PART_CLASS_W]),
    .event_rate        (lane_event_rate[0*PART_RATE_W +: PART_RATE_W])
  );

  rl_partition u_partition1 (
    .clk               (group_clk[1]),
    .rst_n             (partition_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out          (partition_scan_out[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .slot_sync         (slot_sync),
    .time_now          (time_now),
    .desc_valid        (send_valid[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .desc_hash         (send_hash[1*PART_HASH_W +: PART_HASH_W]),
    .desc_length       (send_length[1*PART_LENGTH_W +: PART_LENGTH_W]),
    .desc_class        (send_class[1*PART_CLASS_W +: PART_CLASS_W]),
    .desc_arrival      (send_arrival[1*PART_TIME_W +: PART_TIME_W]),
    .prof_wr_valid     (prof_wr_valid),
    .prof_wr_class     (prof_wr_class),
    .prof_wr_data      (prof_wr_data),
    .init_done         (init_done[1]),
    .verdict_valid     (lane_verdict_valid[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .verdict_pass      (lane_verdict_pass[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .verdict_length    (lane_verdict_length[1*PART_LENGTH_W +: PART_LENGTH_W]),
    .err_corrected     (lane_err_corrected[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .err_uncorrectable (lane_err_uncorrectable[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .sweep_corrected   (lane_sweep_corrected[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .event_valid       (lane_event_valid[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .event_cause       (lane_event_cause[1*PART_CAUSE_W +: PART_CAUSE_W]),
    .event_bucket      (lane_event_bucket[1*PART_HASH_W +: PART_HASH_W]),
    .event_class       (lane_event_class[1*PART_CLASS_W +: PART_CLASS_W]),
    .event_rate        (lane_event_rate[1*PART_RATE_W +: PART_RATE_W])
  );

  rl_partition u_partition2 (
    .clk               (group_clk[2]),
    .rst_n             (partition_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out          (partition_scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .slot_sync         (slot_sync),
    .time_now          (time_now),
    .desc_valid        (send_valid[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .desc_hash         (send_hash[2*PART_HASH_W +: PART_HASH_W]),
    .desc_length       (send_length[2*PART_LENGTH_W +: PART_LENGTH_W]),
    .desc_class        (send_class[2*PART_CLASS_W +: PART_CLASS_W]),
    .desc_arrival      (send_arrival[2*PART_TIME_W +: PART_TIME_W]),
    .prof_wr_valid     (prof_wr_valid),
    .prof_wr_class     (prof_wr_class),
    .prof_wr_data      (prof_wr_data),
    .init_done         (init_done[2]),
    .verdict_valid     (lane_verdict_valid[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .verdict_pass      (lane_verdict_pass[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .verdict_length    (lane_verdict_length[2*PART_LENGTH_W +: PART_LENGTH_W]),
    .err_corrected     (lane_err_corrected[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .err_uncorrectable (lane_err_uncorrectable[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .sweep_corrected   (lane_sweep_corrected[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .event_valid       (lane_event_valid[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .event_cause       (lane_event_cause[2*PART_CAUSE_W +: PART_CAUSE_W]),
    .event_bucket      (lane_event_bucket[2*PART_HASH_W +: PART_HASH_W]),
    .event_class       (lane_event_class[2*PART_CLASS_W +: PART_CLASS_W]),
    .event_rate        (lane_event_rate[2*PART_RATE_W +: PART_RATE_W])
  );

  rl_partition u_partition3 (
    .clk               (group_clk[3]),
    .rst_n             (partition_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out          (partition_scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .slot_sync         (slot_sync),
    .time_now          (time_now),
    .desc_valid        (send_valid[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .desc_hash         (send_hash[3*PART_HASH_W +: PART_HASH_W]),
    .desc_length       (send_length[3*PART_LENGTH_W +: PART_LENGTH_W]),
    .desc_class        (send_class[3*PART_CLASS_W +: PART_CLASS_W]),
    .desc_arrival      (send_arrival[3*PART_TIME_W +: PART_TIME_W]),
    .prof_wr_valid     (prof_wr_valid),
    .prof_wr_class     (prof_wr_class),
    .prof_wr_data      (prof_wr_data),
    .init_done         (init_done[3]),
    .verdict_valid     (lane_verdict_valid[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .verdict_pass      (lane_verdict_pass[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .verdict_length    (lane_verdict_length[3*PART_LENGTH_W +: PART_LENGTH_W]),
    .err_corrected     (lane_err_corrected[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .err_uncorrectable (lane_err_uncorrectable[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .sweep_corrected   (lane_sweep_corrected[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .event_valid       (lane_event_valid[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .event_cause       (lane_event_cause[3*PART_CAUSE_W +: PART_CAUSE_W]),
    .event_bucket      (lane_event_bucket[3*PART_HASH_W +: PART_HASH_W]),
    .event_class       (lane_event_class[3*PART_CLASS_W +: PART_CLASS_W]),
    .event_rate        (lane_event_rate[3*PART_RATE_W +: PART_RATE_W])
  );

  // East egress
  rl_egress u_egress (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .partition_verdict_valid (lane_verdict_valid),
    .partition_verdict_pass  (lane_verdict_pass),
    .verdict_ready           (verdict_ready),
    .verdict_valid           (verdict_valid),
    .verdict_pass            (verdict_pass),
    .verdict_taken_toggle    (verdict_taken_toggle)
  );

  // Lane counters, one block under each partition
  for (genvar k = 0; k < PARTITIONS; k++) begin : gen_counters
    localparam int FIRST = k * LANES_PER_PARTITION;

    rl_lane_counters u_lane_counters (
      .clk                    (core_clk),
      .rst_n                  (core_rst_n),
      .verdict_valid          (lane_verdict_valid[FIRST +: LANES_PER_PARTITION]),
      .verdict_pass           (lane_verdict_pass[FIRST +: LANES_PER_PARTITION]),
      .verdict_length         (lane_verdict_length[k*PART_LENGTH_W +: PART_LENGTH_W]),
      .err_corrected          (lane_err_corrected[FIRST +: LANES_PER_PARTITION]),
      .err_uncorrectable      (lane_err_uncorrectable[FIRST +: LANES_PER_PARTITION]),
      .sweep_corrected        (lane_sweep_corrected[FIRST +: LANES_PER_PARTITION]),
      .event_lost             (event_lost[FIRST +: LANES_PER_PARTITION]),
      .snapshot_request       (snapshot_request[FIRST +: LANES_PER_PARTITION]),
      .snapshot_pkt_pass      (snapshot_pkt_pass[k]),
      .snapshot_pkt_drop      (snapshot_pkt_drop[k]),
      .snapshot_bytes_pass    (snapshot_bytes_pass[k]),
      .snapshot_bytes_drop    (snapshot_bytes_drop[k]),
      .snapshot_corrected     (snapshot_corrected[k]),
      .snapshot_uncorrectable (snapshot_uncorrectable[k]),
      .snapshot_events_lost   (snapshot_events_lost[k])
    );
  end

  // Event ring
  rl_event_ring u_event_ring (
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_peer_rst_n (apb_rst_n_seen),
    .now              (now),
    .event_enable     (event_enable),
    .event_valid      (lane_event_valid),
    .event_cause      (lane_event_cause),
    .event_bucket     (lane_event_bucket),
    .event_class      (lane_event_class),
    .event_rate       (lane_event_rate),
    .event_lost       (event_lost),
    .read_clk         (apb_clk),
    .read_rst_n       (apb_rst_n),
    .read_peer_rst_n  (core_rst_n_seen),
    .pop              (event_pop),
    .entry_count      (event_count),
    .head_entry       (event_head)
  );

  // Core registers and the APB crossing
  rl_core_regs u_core_regs (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .request_valid          (request_valid),
    .request_word           (target_request[17 +: APB_WORD_W]),
    .request_write          (target_request[16]),
    .request_data           (target_request[15:0]),
    .response_data          (target_response),
    .profile_word           (profile_word),
    .event_enable           (event_enable),
    .tick_divider           (tick_divider),
    .defaults_restored      (defaults_restored),
    .prof_wr_valid          (prof_wr_valid),
    .prof_wr_class          (prof_wr_class),
    .prof_wr_data           (prof_wr_data),
    .snapshot_request       (snapshot_request),
    .snapshot_pkt_pass      (snapshot_pkt_pass),
    .snapshot_pkt_drop      (snapshot_pkt_drop),
    .snapshot_bytes_pass    (snapshot_bytes_pass),
    .snapshot_bytes_drop    (snapshot_bytes_drop),
    .snapshot_corrected     (snapshot_corrected),
    .snapshot_uncorrectable (snapshot_uncorrectable),
    .snapshot_events_lost   (snapshot_events_lost)
  );

  rl_cdc_handshake #(
    .REQUEST_W  (REQUEST_W),
    .RESPONSE_W (32)
  ) u_apb_handshake (
    .source_clk        (apb_clk),
    .source_rst_n      (apb_rst_n),
    .source_peer_rst_n (core_rst_n_seen),
    .source_start      (core_start),
    .source_request    (core_request),
    .source_idle       (core_idle),
    .source_done       (core_done),
    .source_response   (core_response),
    .target_clk        (core_clk),
    .target_rst_n      (core_rst_n),
    .target_peer_rst_n (apb_rst_n_seen),
    .target_valid      (request_valid),
    .target_request    (target_request),
    .target_response   (target_response)
  );

  rl_sync #(
    .WIDTH (2),
    .RESET (1'b0)
  ) u_status_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in ({defaults_restored, core_ready}),
    .sync_out ({defaults_restored_seen, core_ready_seen})
  );

  rl_apb_regs u_apb_regs (
    .clk               (apb_clk),
    .rst_n             (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .core_rst_n        (core_rst_n_seen),
    .core_ready        (core_ready_seen),
    .defaults_restored (defaults_restored_seen),
    .core_start        (core_start),
    .core_request      (core_request),
    .core_idle         (core_idle),
    .core_done         (core_done),
    .core_response     (core_response),
    .profile_word      (profile_word),
    .event_count       (event_count),
    .event_head        (event_head),
    .event_pop         (event_pop)
  );

endmodule
