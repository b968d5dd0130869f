// Self-checking testbench of powassan_rl
module powassan_rl_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rl_tb_pkg::*;

  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam real TEST_CLOCK_HALF_NS = 1.0;
  localparam real SCAN_QUIET_NS = 4.0;
  localparam real SLOT_LEAD_NS = 0.25;
  localparam int  SHIFT_CYCLES = 600;
  localparam int  SLOT_AFTER_EDGES = 300;
  localparam int  GROUPS = 5;
  localparam int  FRAME_CYCLES = 3;
  localparam int  SEND_TO_VERDICT = 7;
  localparam int  STAGGER_FLOW_CYCLES = 60;
  localparam int  STAGGER_DRAIN_CYCLES = 30;
  localparam real RESET_NS = 40.0;
  localparam int  TEST_RESET_CYCLES = 24;
  localparam int  LATENCY_LIMIT = 12;
  localparam int  INIT_CYCLES = 256;
  localparam int  READY_DEADLINE = 400;
  localparam int  APB_TIMEOUT = 100;
  localparam int  SWEEP_PERIOD = 3072;
  localparam int  MAX_WAIT = 8192;
  localparam int  MAX_ERRORS_SHOWN = 30;
  localparam int  DATA_BIT_BUCKET = 768;
  localparam int  HISTORY_BUCKETS = 16;
  localparam int  SWEEP_LATENCY = 24;
  localparam int  PASS_CARRY = 65536 + 64;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TICK = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PROF_DATA0 = 12'h010;
  localparam logic [11:0] ADDR_PROF_DATA1 = 12'h014;
  localparam logic [11:0] ADDR_PROF_WRITE = 12'h018;
  localparam logic [11:0] ADDR_SNAP_CTRL = 12'h020;
  localparam logic [11:0] ADDR_SNAP_PKT_PASS = 12'h024;
  localparam logic [11:0] ADDR_SNAP_PKT_DROP = 12'h028;
  localparam logic [11:0] ADDR_SNAP_BYTES_PASS_LO = 12'h02C;
  localparam logic [11:0] ADDR_SNAP_BYTES_PASS_HI = 12'h030;
  localparam logic [11:0] ADDR_SNAP_BYTES_DROP_LO = 12'h034;
  localparam logic [11:0] ADDR_SNAP_BYTES_DROP_HI = 12'h038;
  localparam logic [11:0] ADDR_SNAP_ERRORS = 12'h03C;
  localparam logic [11:0] ADDR_SNAP_LOST = 12'h040;
  localparam logic [11:0] ADDR_EVT_COUNT = 12'h044;
  localparam logic [11:0] ADDR_EVT_DATA_LO = 12'h048;
  localparam logic [11:0] ADDR_EVT_DATA_HI = 12'h04C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h050;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h524C_0001;

  // DUT ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [7:0]   desc_valid;
  logic [7:0]   desc_ready;
  logic [79:0]  desc_hash;
  logic [111:0] desc_length;
  logic [39:0]  desc_class;
  logic [127:0] desc_arrival;
  logic [15:0]  desc_time_now;
  logic [7:0]   verdict_valid;
  logic [7:0]   verdict_pass;
  logic [7:0]   verdict_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         test_mode;
  logic         scan_en;
  logic [87:0]  scan_in;
  logic [87:0]  scan_out;

  powassan_rl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_hash    (desc_hash),
    .desc_length  (desc_length),
    .desc_class   (desc_class),
    .desc_arrival (desc_arrival),
    .desc_time_now(desc_time_now),
    .verdict_valid(verdict_valid),
    .verdict_pass (verdict_pass),
    .verdict_ready(verdict_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Bench records

  typedef struct {
    int     hash;
    int     length;
    int     class_id;
    int     gap;
    int     lag;
    bit     fixed_arrival;
    longint arrival;
    bit     probe;
    bit     given;
    bit     given_pass;
    bit     given_event;
    int     given_cause;
    int     given_rate;
  } descriptor_t;

  typedef struct {
    bit     pass;
    bit     probe;
    bit     clean;
    longint handshake_cycle;
    longint serial;
  } expected_verdict_t;

  typedef struct {
    logic [63:0] record;
    longint      time_low;
    longint      time_high;
    longint      serial;
    bit          flushable;
    longint      verdict_now;
  } expected_event_t;

  typedef struct packed {
    longint pass;
    longint drop;
    longint bytes_pass;
    longint bytes_drop;
    longint uncorrectable;
  } counts_t;

  typedef struct {
    logic [63:0] record;
    int          lane;
    longint      verdict_now;
  } popped_event_t;

  typedef struct {
    int     lane;
    int     bucket;
    longint settle_cycle;
  } pending_fault_t;

  // Run state
  string  test_name;
  bit     pclk_stopped;
  real    period_ns;
  bit     test_clock;
  bit     clock_hold;
  bit     pclk_was_running;
  event   clock_parked;
  event   clock_release;
  bit     break_scan_rule;
  bit     break_pclk_rule;
  bit     break_shift_hold_rule;
  bit     break_falling_edge;
  bit     break_capture_reset;
  bit     break_capture_scan_in;
  int     error_count;
  longint cycle;
  bit     monitor_on;

  // Core reset tracking
  bit     core_reset_pending;
  bit     rst_n_at_posedge;
  int     reset_posedges;
  longint release_cycle;
  bit     release_seen;

  // Time base tracking
  longint      now_unwrapped;
  logic [15:0] last_time_now;
  longint      last_tick_cycle;
  int          tick_divider;
  int          tick_skip;

  // Descriptor driver and generator
  descriptor_t send_queue [LANES][$];
  descriptor_t current [LANES];
  bit          have_current [LANES];
  bit          traffic_on [LANES];
  int          gap_percent;
  int          gap_max;
  int          hash_base [LANES];
  int          hash_span [LANES];
  int          wide_percent;
  int          repeat_percent [3];
  int          recent_hash [LANES][3];
  int          class_low;
  int          class_high;
  int          length_low;
  int          length_high;
  int          jumbo_percent;
  int          lag_low;
  int          lag_high;
  int          lag_max_percent;
  bit          class_blocked [CLASSES];
  bit          bucket_reserved [LANES][BUCKETS];
  longint      last_commit_cycle [LANES][BUCKETS];

  // Verdict side
  int                ready_percent [LANES];
  bit                ready_hold_low [LANES];
  expected_verdict_t expected_verdicts [LANES][$];
  int                outstanding [LANES];
  longint            accepted [LANES];
  longint            delivered [LANES];
  longint            commit_serial [LANES];
  bit                stalled [LANES];
  bit                stalled_pass [LANES];
  bit                lane_dirty [LANES];
  int                latency_max;
  int                latency_min;
  bit                probe_done [LANES];
  bit                probe_pass [LANES];

  // Throughput window
  int     window_remaining;
  longint window_verdicts;
  longint window_accepted [LANES];

  // Events and counters
  expected_event_t expected_events [LANES][$];
  popped_event_t   popped_log [$];
  bit              popped_logging;
  popped_event_t   storm_log [$];
  bit              storm_logging;
  counts_t         counter_history [LANES][$];
  pending_fault_t  pending_faults [$];
  bit              drainer_on;
  bit              drainer_busy;
  int              probe_next_bucket [LANES];

  // APB
  bit     apb_busy;
  int     apb_reset_count;
  int     pclk_since_reset;

  // Errors

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("MISMATCH at %0.2f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void section(string name);
    $display("%0.2f ns: %s", $realtime, name);
  endfunction

  // Clocks

  initial begin
    period_ns = 1.12;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core clock period %0.3f ns", period_ns);
    end
    test_clock = 1'b0;
    clock_hold = 1'b0;
    pclk_stopped = 1'b0;
    clk = 1'b0;
    forever begin
      // Held low after a falling edge
      if (clock_hold) begin
        -> clock_parked;
        @(clock_release);
      end
      if (test_clock) begin
        #(TEST_CLOCK_HALF_NS);
        clk = 1'b1;
        #(TEST_CLOCK_HALF_NS);
        clk = 1'b0;
      end else begin
        #(period_ns / 2.0);
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    end
  end

  // The APB clock is asynchronous; its odd phase keeps its edges off the core clock's edges
  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = !pclk_stopped;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // Scan enable and test mode rule

  // The flow times scan_en and test_mode as static signals, so any change of them within SCAN_QUIET_NS of
  // an edge of clk fails the run. Their first values at time zero are set before clk starts and are not
  // checked.
  longint clock_edge_ps = -1_000_000;
  longint clock_rise_ps = -1_000_000;
  longint mode_change_ps = -1_000_000;

  // The product $realtime * 1000.0 comes out in whole nanoseconds in Verilator, so the time goes through a
  // variable first
  function automatic longint now_ps();
    realtime now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint quiet_ps();
    return longint'(SCAN_QUIET_NS * 1000.0);
  endfunction

  always @(clk) begin
    if (now_ps() - mode_change_ps < quiet_ps()) begin
      fail($sformatf("scan rule: clk %s %0.3f ns after a change of test_mode or scan_en", clk ? "rose" : "fell",
                     (now_ps() - mode_change_ps) / 1000.0));
    end
    clock_edge_ps = now_ps();
    if (clk) begin
      clock_rise_ps = now_ps();
    end
  end

  always @(test_mode or scan_en) begin
    if (now_ps() > 0) begin
      if (now_ps() - clock_edge_ps < quiet_ps()) begin
        fail($sformatf("scan rule: test_mode %b scan_en %b changed %0.3f ns after an edge of clk", test_mode,
                       scan_en, (now_ps() - clock_edge_ps) / 1000.0));
      end
      mode_change_ps = now_ps();
    end
  end

  // Test mode and pclk rule

  // rl_clock_mux switches the APB clock between pclk and group 4's clock on test_mode with a plain multiplexer,
  // so test_mode changes only while pclk is stopped too, with no edge of pclk within SCAN_QUIET_NS.
  longint pclk_edge_ps = -1_000_000;
  longint test_mode_change_ps = -1_000_000;

  always @(pclk) begin
    if (now_ps() - test_mode_change_ps < quiet_ps()) begin
      fail($sformatf("pclk rule: pclk %s %0.3f ns after a change of test_mode", pclk ? "rose" : "fell",
                     (now_ps() - test_mode_change_ps) / 1000.0));
    end
    pclk_edge_ps = now_ps();
  end

  always @(test_mode) begin
    if (now_ps() > 0) begin
      if (now_ps() - pclk_edge_ps < quiet_ps()) begin
        fail($sformatf("pclk rule: test_mode %b changed %0.3f ns after an edge of pclk", test_mode,
                       (now_ps() - pclk_edge_ps) / 1000.0));
      end
      test_mode_change_ps = now_ps();
    end
  end

  // Shift hold rule and capture rule

  // In shift the tester holds every functional input still, with rst_n and presetn deasserted: it sets them
  // before shift begins and holds them until shift has ended, so a change at the very instant shift begins or
  // ends fails too. In capture it holds scan_in still in the same way, and it changes rst_n and presetn only
  // with no edge of clk within SCAN_QUIET_NS.
  longint shift_change_ps = -1_000_000;
  longint functional_change_ps = -1_000_000;
  longint capture_change_ps = -1_000_000;
  longint scan_in_change_ps = -1_000_000;
  longint capture_reset_ps = -1_000_000;
  bit     shift_was = 1'b0;
  bit     capture_was = 1'b0;

  function automatic bit in_shift();
    return test_mode === 1'b1 && scan_en === 1'b1;
  endfunction

  function automatic bit in_capture();
    return test_mode === 1'b1 && scan_en === 1'b0;
  endfunction

  function automatic void functional_input_changed(string name);
    if (now_ps() > 0 && (in_shift() || now_ps() == shift_change_ps)) begin
      fail($sformatf("shift hold rule: %s changed in shift", name));
    end
    if (in_capture() && clk !== 1'b0) begin
      fail($sformatf("falling edge rule: %s changed in capture with clk high", name));
    end
    functional_change_ps = now_ps();
  endfunction

  always @(desc_valid) functional_input_changed("desc_valid");
  always @(desc_hash) functional_input_changed("desc_hash");
  always @(desc_length) functional_input_changed("desc_length");
  always @(desc_class) functional_input_changed("desc_class");
  always @(desc_arrival) functional_input_changed("desc_arrival");
  always @(verdict_ready) functional_input_changed("verdict_ready");
  always @(apb_psel) functional_input_changed("apb_psel");
  always @(apb_penable) functional_input_changed("apb_penable");
  always @(apb_pwrite) functional_input_changed("apb_pwrite");
  always @(apb_paddr) functional_input_changed("apb_paddr");
  always @(apb_pwdata) functional_input_changed("apb_pwdata");
  always @(rst_n) functional_input_changed("rst_n");
  always @(presetn) functional_input_changed("presetn");

  always @(scan_in) begin
    if (now_ps() > 0 && (in_capture() || now_ps() == capture_change_ps)) begin
      fail("capture rule: scan_in changed in capture");
    end
    if (in_shift() && clk !== 1'b0) begin
      fail("falling edge rule: scan_in changed in shift with clk high");
    end
    scan_in_change_ps = now_ps();
  end

  always @(clk) begin
    if (now_ps() - capture_reset_ps < quiet_ps()) begin
      fail($sformatf("capture rule: clk %s %0.3f ns after a change of rst_n or presetn in capture",
                     clk ? "rose" : "fell", (now_ps() - capture_reset_ps) / 1000.0));
    end
  end

  always @(rst_n or presetn) begin
    if (in_capture()) begin
      if (now_ps() - clock_edge_ps < quiet_ps()) begin
        fail($sformatf("capture rule: rst_n %b presetn %b changed %0.3f ns after an edge of clk", rst_n, presetn,
                       (now_ps() - clock_edge_ps) / 1000.0));
      end
      capture_reset_ps = now_ps();
    end
  end

  always @(test_mode or scan_en) begin
    if (in_shift() != shift_was) begin
      if (now_ps() == functional_change_ps) begin
        fail($sformatf("shift hold rule: a functional input changed as shift %s", in_shift() ? "began" : "ended"));
      end
      if (in_shift() && (rst_n !== 1'b1 || presetn !== 1'b1)) begin
        fail($sformatf("shift hold rule: shift began with rst_n %b presetn %b", rst_n, presetn));
      end
      shift_change_ps = now_ps();
      shift_was = in_shift();
    end
    if (in_capture() != capture_was) begin
      if (now_ps() == scan_in_change_ps) begin
        fail($sformatf("capture rule: scan_in changed as capture %s", in_capture() ? "began" : "ended"));
      end
      capture_change_ps = now_ps();
      capture_was = in_capture();
    end
  end

  // Reset observers

  always @(negedge rst_n) begin
    core_reset_pending = 1'b1;
  end

  always @(negedge presetn) begin
    apb_reset_count++;
  end

  always @(posedge pclk) begin
    pclk_since_reset = presetn ? pclk_since_reset + 1 : 0;
  end

  always @(posedge clk) begin
    rst_n_at_posedge = rst_n;
  end

  // Core reset in the reference

  function automatic void on_core_reset();
    reference_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      expected_verdicts[lane].delete();
      expected_events[lane].delete();
      counter_history[lane].delete();
      counter_history[lane].push_back('{0, 0, 0, 0, 0});
      outstanding[lane] = 0;
      accepted[lane] = 0;
      delivered[lane] = 0;
      stalled[lane] = 1'b0;
      lane_dirty[lane] = 1'b0;
      probe_next_bucket[lane] = 1023;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        last_commit_cycle[lane][bucket] = -1000000;
      end
    end
    pending_faults.delete();
    tick_divider = 0;
    tick_skip = 2;
    last_tick_cycle = -1;
    now_unwrapped = 0;
    release_seen = 1'b0;
    reset_posedges = 0;
  endfunction

  // Traffic generator

  function automatic bit generate_descriptor(int lane, output descriptor_t descriptor);
    int roll;
    int hash;
    int class_id;
    bit found;

    descriptor = '{default: 0};
    descriptor.gap = ($urandom_range(99) < gap_percent) ? $urandom_range(gap_max, 1) : 0;

    // Bucket
    found = 1'b0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      roll = $urandom_range(99);
      if (roll < repeat_percent[0]) begin
        hash = recent_hash[lane][0];
      end else if (roll < repeat_percent[0] + repeat_percent[1]) begin
        hash = recent_hash[lane][1];
      end else if (roll < repeat_percent[0] + repeat_percent[1] + repeat_percent[2]) begin
        hash = recent_hash[lane][2];
      end else if ($urandom_range(99) < wide_percent) begin
        hash = $urandom_range(BUCKETS - 1);
      end else begin
        hash = (hash_base[lane] + $urandom_range(hash_span[lane] - 1)) % BUCKETS;
      end
      found = !bucket_reserved[lane][hash];
    end
    if (!found) begin
      return 1'b0;
    end

    // Class
    found = 1'b0;
    for (int attempt = 0; attempt < 16 && !found; attempt++) begin
      class_id = $urandom_range(class_high, class_low);
      found = !class_blocked[class_id];
    end
    if (!found) begin
      return 1'b0;
    end

    descriptor.hash = hash;
    descriptor.class_id = class_id;
    if ($urandom_range(99) < jumbo_percent) begin
      descriptor.length = $urandom_range(16383, 9000);
    end else begin
      descriptor.length = $urandom_range(length_high, length_low);
    end
    if ($urandom_range(99) < lag_max_percent) begin
      descriptor.lag = lag_high;
    end else begin
      descriptor.lag = $urandom_range(lag_high, lag_low);
    end
    recent_hash[lane][2] = recent_hash[lane][1];
    recent_hash[lane][1] = recent_hash[lane][0];
    recent_hash[lane][0] = hash;
    return 1'b1;
  endfunction

  function automatic descriptor_t packet(int hash, int class_id, int length);
    descriptor_t descriptor;
    descriptor = '{default: 0};
    descriptor.hash = hash;
    descriptor.class_id = class_id;
    descriptor.length = length;
    return descriptor;
  endfunction

  // Reference commit of an accepted descriptor

  function automatic void commit_descriptor(int lane, descriptor_t descriptor, longint arrival);
    expected_verdict_t verdict;
    expected_event_t   event_entry;
    outcome_t          outcome;
    bit                make_event;
    int                rate;
    int                cause;

    verdict.handshake_cycle = cycle;
    verdict.clean = !lane_dirty[lane];
    verdict.probe = descriptor.probe;
    verdict.serial = commit_serial[lane];
    verdict.pass = 1'b0;
    commit_serial[lane]++;
    last_commit_cycle[lane][descriptor.hash] = cycle;
    for (int n = 0; n < pending_faults.size(); n++) begin
      if (pending_faults[n].lane == lane && pending_faults[n].bucket == descriptor.hash
          && pending_faults[n].settle_cycle > cycle + 24) begin
        pending_faults[n].settle_cycle = cycle + 24;
      end
    end

    if (descriptor.probe) begin
      probe_done[lane] = 1'b0;
    end else begin
      if (descriptor.given) begin
        outcome = '0;
        outcome.bucket = lane_bucket[lane][descriptor.hash];
        outcome.pass = descriptor.given_pass;
        make_event = descriptor.given_event;
        rate = descriptor.given_rate;
        cause = descriptor.given_cause;
      end else begin
        outcome = lane_outcome(lane, descriptor.hash, arrival, descriptor.length, class_profile[descriptor.class_id]);
        make_event = outcome.make_event;
        rate = outcome.bucket.rate;
        cause = outcome.cause;
      end
      lane_commit(lane, descriptor.hash, descriptor.length, outcome);
      push_history(lane);
      verdict.pass = outcome.pass;
      if (make_event && event_enable[lane]) begin
        event_entry.record = event_record(lane, descriptor.hash, descriptor.class_id, rate, cause);
        event_entry.time_low = now_unwrapped;
        event_entry.time_high = -1;
        event_entry.serial = verdict.serial;
        event_entry.flushable = 1'b0;
        event_entry.verdict_now = -1;
        expected_events[lane].push_back(event_entry);
      end
    end

    expected_verdicts[lane].push_back(verdict);
    if (outstanding[lane] >= CREDITS) begin
      fail($sformatf("lane %0d accepted a descriptor with %0d verdicts outstanding", lane, outstanding[lane]));
    end
    outstanding[lane]++;
    accepted[lane]++;
    if (window_remaining > 0) begin
      window_accepted[lane]++;
    end
  endfunction

  function automatic void push_history(int lane);
    counts_t counts;
    counts.pass = count_pass[lane];
    counts.drop = count_drop[lane];
    counts.bytes_pass = count_bytes_pass[lane];
    counts.bytes_drop = count_bytes_drop[lane];
    counts.uncorrectable = count_uncorrectable[lane];
    counter_history[lane].push_back(counts);
  endfunction

  // Verdict delivery

  function automatic void deliver_verdict(int lane, bit pass);
    expected_verdict_t verdict;
    popped_event_t storm_entry;
    int latency;

    if (expected_verdicts[lane].size() == 0) begin
      fail($sformatf("lane %0d gave a verdict that no descriptor asked for", lane));
      return;
    end
    verdict = expected_verdicts[lane].pop_front();
    if (verdict.probe) begin
      probe_pass[lane] = pass;
      probe_done[lane] = 1'b1;
    end else if (verdict.pass != pass) begin
      fail($sformatf("lane %0d packet %0d: verdict %s, expected %s", lane, verdict.serial,
                     pass ? "pass" : "drop", verdict.pass ? "pass" : "drop"));
    end

    // Latency without contention
    latency = int'(cycle - verdict.handshake_cycle);
    if (verdict.clean) begin
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("lane %0d packet %0d: verdict %0d cycles after the handshake", lane, verdict.serial, latency));
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
    end

    // The packet's event, if any, is among the newest entries
    for (int n = expected_events[lane].size() - 1; n >= 0 && expected_events[lane][n].serial >= verdict.serial; n--) begin
      if (expected_events[lane][n].serial == verdict.serial) begin
        expected_events[lane][n].time_high = now_unwrapped;
        expected_events[lane][n].verdict_now = now_unwrapped;
        if (storm_logging) begin
          storm_entry.record = expected_events[lane][n].record;
          storm_entry.lane = lane;
          storm_entry.verdict_now = now_unwrapped;
          storm_log.push_back(storm_entry);
        end
      end
    end
    outstanding[lane]--;
    delivered[lane]++;
    if (outstanding[lane] == 0) begin
      lane_dirty[lane] = 1'b0;
    end
    if (window_remaining > 0) begin
      window_verdicts++;
    end
  endfunction

  // Core-side monitor and driver, at the falling edge of clk

  always @(negedge clk) begin
    if (monitor_on) begin
      core_step();
    end
  end

  function automatic void core_step();
    logic [7:0]  ready_now;
    logic [7:0]  valid_now;
    logic [7:0]  pass_now;
    logic [15:0] time_now;
    bit          in_reset;
    bit          ready_next;
    longint      arrival;
    int          interval;

    cycle++;
    ready_now = desc_ready;
    valid_now = verdict_valid;
    pass_now = verdict_pass;
    time_now = desc_time_now;

    if (!scan_en && scan_out !== '0) begin
      fail($sformatf("scan_out %h with scan_en low", scan_out));
    end

    // No pass without a verdict
    if (rst_n_at_posedge && (pass_now & ~valid_now) !== 8'h00) begin
      fail($sformatf("verdict_pass %h with verdict_valid %h", pass_now, valid_now));
    end

    in_reset = !rst_n || !rst_n_at_posedge;
    if (!rst_n_at_posedge) begin
      reset_posedges++;
      if (reset_posedges >= 2) begin
        if (ready_now !== 8'h00) begin
          fail($sformatf("desc_ready %h during core reset", ready_now));
        end
        if (valid_now !== 8'h00) begin
          fail($sformatf("verdict_valid %h during core reset", valid_now));
        end
        if (time_now !== 16'h0000) begin
          fail($sformatf("desc_time_now %h during core reset", time_now));
        end
      end
    end else if (!release_seen && rst_n) begin
      release_seen = 1'b1;
      release_cycle = cycle;
      last_time_now = time_now;
    end
    if (release_seen && cycle - release_cycle < INIT_CYCLES && ready_now !== 8'h00) begin
      fail($sformatf("desc_ready %h only %0d cycles after the core reset", ready_now, cycle - release_cycle));
    end

    // Time base
    if (release_seen && !in_reset && !core_reset_pending) begin
      if (((time_now - last_time_now) & 16'hFFFF) > 1) begin
        fail($sformatf("desc_time_now stepped from %h to %h", last_time_now, time_now));
      end
      if (time_now != last_time_now) begin
        now_unwrapped++;
        interval = int'(cycle - last_tick_cycle);
        if (tick_skip > 0) begin
          tick_skip--;
        end else if (last_tick_cycle >= 0 && interval != tick_divider + 1) begin
          fail($sformatf("time tick after %0d cycles with divider %0d", interval, tick_divider));
        end
        last_tick_cycle = cycle;
      end else if (tick_skip == 0 && last_tick_cycle >= 0 && cycle - last_tick_cycle > tick_divider + 1) begin
        fail($sformatf("time base stopped %0d cycles with divider %0d", cycle - last_tick_cycle, tick_divider));
        last_tick_cycle = cycle;
      end
      last_time_now = time_now;
    end

    for (int lane = 0; lane < LANES; lane++) begin

      // Verdict side
      if (ready_hold_low[lane]) begin
        ready_next = 1'b0;
      end else begin
        ready_next = $urandom_range(99) < ready_percent[lane];
      end
      verdict_ready[lane] = ready_next;

      // Verdicts are not judged while the core reset is applied, which also covers the random start of a netlist
      if (valid_now[lane] && !in_reset) begin
        if (stalled[lane] && pass_now[lane] != stalled_pass[lane]) begin
          fail($sformatf("lane %0d verdict changed while held", lane));
        end
        if (ready_next) begin
          stalled[lane] = 1'b0;
          deliver_verdict(lane, pass_now[lane]);
        end else begin
          stalled[lane] = 1'b1;
          stalled_pass[lane] = pass_now[lane];
          lane_dirty[lane] = 1'b1;
          for (int n = 0; n < expected_verdicts[lane].size(); n++) begin
            expected_verdicts[lane][n].clean = 1'b0;
          end
        end
      end else begin
        if (stalled[lane] && !in_reset) begin
          fail($sformatf("lane %0d verdict withdrawn before it was taken", lane));
        end
        stalled[lane] = 1'b0;
      end

      // Descriptor side
      if (!have_current[lane]) begin
        if (send_queue[lane].size() > 0) begin
          current[lane] = send_queue[lane].pop_front();
          have_current[lane] = 1'b1;
        end else if (traffic_on[lane]) begin
          have_current[lane] = generate_descriptor(lane, current[lane]);
        end
      end
      if (have_current[lane] && current[lane].gap == 0) begin
        arrival = current[lane].fixed_arrival ? current[lane].arrival : now_unwrapped - current[lane].lag;
        desc_valid[lane] = 1'b1;
        desc_hash[10 * lane +: 10] = current[lane].hash[9:0];
        desc_length[14 * lane +: 14] = current[lane].length[13:0];
        desc_class[5 * lane +: 5] = current[lane].class_id[4:0];
        desc_arrival[16 * lane +: 16] = arrival[15:0];
        if (ready_now[lane]) begin
          commit_descriptor(lane, current[lane], arrival);
          have_current[lane] = 1'b0;
        end
      end else begin
        if (have_current[lane]) begin
          current[lane].gap--;
        end
        desc_valid[lane] = 1'b0;
        desc_hash[10 * lane +: 10] = 10'($urandom);
        desc_length[14 * lane +: 14] = 14'($urandom);
        desc_class[5 * lane +: 5] = 5'($urandom);
        desc_arrival[16 * lane +: 16] = 16'($urandom);
      end
    end

    if (window_remaining > 0) begin
      window_remaining--;
    end

    // A reset that falls before the next rising edge also drops what was handed over in this cycle
    if (core_reset_pending) begin
      core_reset_pending = 1'b0;
      on_core_reset();
    end
  endfunction

  // Inputs set by the sequences reach the DUT through module processes: Verilator does not settle the logic
  // behind a variable that only class code writes
  logic        bench_psel;
  logic        bench_penable;
  logic        bench_pwrite;
  logic [11:0] bench_paddr;
  logic [31:0] bench_pwdata;
  logic        bench_rst_n;
  logic        bench_presetn;
  logic        bench_test_mode;
  logic        bench_scan_en;
  logic [87:0] bench_scan_in;
  bit          bench_offer;
  bit          bench_ready;
  event        apb_drive;
  event        reset_drive;
  event        test_drive;
  event        hold_drive;

  always @(apb_drive) begin
    apb_psel = bench_psel;
    apb_penable = bench_penable;
    apb_pwrite = bench_pwrite;
    apb_paddr = bench_paddr;
    apb_pwdata = bench_pwdata;
  end

  always @(reset_drive) begin
    rst_n = bench_rst_n;
    presetn = bench_presetn;
  end

  always @(test_drive) begin
    test_mode = bench_test_mode;
    scan_en = bench_scan_en;
    scan_in = bench_scan_in;
  end

  // Descriptor and verdict ports for the test modes, set with the monitor off before shift begins: no
  // descriptor, or the same descriptor offered on every lane
  always @(hold_drive) begin
    desc_valid = bench_offer ? '1 : '0;
    if (bench_offer) begin
      for (int lane = 0; lane < LANES; lane++) begin
        desc_hash[10 * lane +: 10] = 10'(lane);
        desc_length[14 * lane +: 14] = 14'd64;
        desc_class[5 * lane +: 5] = 5'd0;
        desc_arrival[16 * lane +: 16] = 16'd0;
      end
    end
    verdict_ready = bench_ready ? '1 : '0;
  end

  // Stagger monitor. It samples the ports at every falling edge of clk while the stagger test runs and checks
  // that group 4's outputs move exactly on the edges that clock group 4. It also records, in group 4 cycles,
  // each lane's accepted descriptors, the cycle of its first verdict and the verdicts taken, for the test to
  // judge the lanes and so the partitions' clocks. The inputs are taken at the rising edge that uses them.
  bit          stagger_on;
  logic [1:0]  stagger_state;
  int          stagger_state_edges;
  int          stagger_cycles;
  bit          stagger_offered [LANES];
  bit          stagger_taking [LANES];
  logic [15:0] stagger_time;
  logic [7:0]  stagger_ready;
  logic [7:0]  stagger_valid;
  logic [7:0]  stagger_pass;
  int          stagger_accepts [LANES][$];
  int          stagger_first_verdict [LANES];
  int          stagger_taken [LANES];

  function automatic string state_name(logic [1:0] state);
    case (state)
      2'b00: return "function";
      2'b01: return "scan_en without test_mode";
      2'b11: return "shift";
      default: return "capture";
    endcase
  endfunction

  // Starts a phase with the clocks stopped: the ports as they are now, and no record
  function automatic void stagger_begin();
    stagger_on = 1'b1;
    stagger_cycles = 0;
    stagger_time = desc_time_now;
    stagger_ready = desc_ready;
    stagger_valid = verdict_valid;
    stagger_pass = verdict_pass;
    for (int lane = 0; lane < LANES; lane++) begin
      stagger_accepts[lane].delete();
      stagger_first_verdict[lane] = -1;
      stagger_taken[lane] = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (stagger_on) begin
      if ({test_mode, scan_en} !== stagger_state) begin
        stagger_state = {test_mode, scan_en};
        stagger_state_edges = 0;
      end
      stagger_state_edges++;
      for (int lane = 0; lane < LANES; lane++) begin
        stagger_offered[lane] = desc_valid[lane];
        stagger_taking[lane] = verdict_ready[lane];
      end
    end
  end

  always @(negedge clk) begin
    if (stagger_on) begin
      stagger_step();
    end
  end

  // Edge n of shift clocks group (n - 1) mod 5; every other edge clocks every group
  function automatic void stagger_step();
    bit group4;
    group4 = stagger_state != 2'b11 || stagger_state_edges % GROUPS == 0;
    if (group4) begin
      stagger_cycles++;
      if (desc_time_now !== stagger_time + 16'd1) begin
        fail($sformatf("stagger: desc_time_now went from %h to %h at edge %0d of %s, which clocks group 4",
                       stagger_time, desc_time_now, stagger_state_edges, state_name(stagger_state)));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (stagger_offered[lane] && stagger_ready[lane]) begin
          stagger_accepts[lane].push_back(stagger_cycles);
        end
        if (stagger_valid[lane] && stagger_taking[lane]) begin
          stagger_taken[lane]++;
        end
        if (verdict_valid[lane] && stagger_first_verdict[lane] < 0) begin
          stagger_first_verdict[lane] = stagger_cycles;
        end
      end
    end else if (desc_time_now !== stagger_time || desc_ready !== stagger_ready || verdict_valid !== stagger_valid
                 || verdict_pass !== stagger_pass) begin
      fail($sformatf("stagger: group 4's outputs moved at edge %0d of shift, which clocks group %0d only",
                     stagger_state_edges, (stagger_state_edges - 1) % GROUPS));
    end
    stagger_time = desc_time_now;
    stagger_ready = desc_ready;
    stagger_valid = verdict_valid;
    stagger_pass = verdict_pass;
  endfunction

  // Sequences live in a class: Verilator compiles a class task once, where it would copy a module task into
  // every caller
  class sequences;

    // APB master; every access starts and ends at a falling edge of pclk

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
      int resets_at_start;
      int waits;
      bit settled;

      while (apb_busy) begin
        @(negedge pclk);
      end
      apb_busy = 1'b1;
      read_data = '0;
      error = 1'b0;
      aborted = 1'b0;
      resets_at_start = apb_reset_count;
      if (pclk !== 1'b0) begin
        @(negedge pclk);
      end
      settled = pclk_since_reset > 4;

      // Setup phase
      bench_psel = 1'b1;
      bench_penable = 1'b0;
      bench_pwrite = write;
      bench_paddr = address;
      bench_pwdata = write ? write_data : $urandom;
      -> apb_drive;
      @(negedge pclk);

      // Access phase
      bench_penable = 1'b1;
      -> apb_drive;
      waits = 0;
      forever begin
        if (!presetn || apb_reset_count != resets_at_start) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          break;
        end
        @(negedge pclk);
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h hung", address));
          aborted = 1'b1;
          break;
        end
      end
      if (!aborted) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
      end
      bench_psel = 1'b0;
      bench_penable = 1'b0;
      bench_pwrite = 1'b0;
      bench_paddr = 12'($urandom);
      -> apb_drive;
      if (!aborted && waits != 0 && settled && apb_local(address, write)) begin
        fail($sformatf("APB-side register %h took %0d wait states", address, waits));
      end
      apb_busy = 1'b0;
    endtask

    function automatic bit apb_local(logic [11:0] address, bit write);
      case (address[11:2])
        ADDR_ID[11:2], ADDR_PROF_DATA0[11:2], ADDR_PROF_DATA1[11:2], ADDR_EVT_COUNT[11:2], ADDR_EVT_DATA_LO[11:2],
        ADDR_EVT_DATA_HI[11:2], ADDR_IRQ_ENABLE[11:2], ADDR_IRQ_STATUS[11:2]: return 1'b1;
        ADDR_STATUS[11:2]: return !write;
        ADDR_PROF_WRITE[11:2], ADDR_SNAP_CTRL[11:2]: return !write;
        default: return 1'b0;
      endcase
    endfunction

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      apb_access(1'b0, address, '0, data, error, aborted);
      if (error || aborted) begin
        fail($sformatf("read of %h: pslverr %0d aborted %0d", address, error, aborted));
      end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit aborted;
      apb_access(1'b1, address, data, unused, error, aborted);
      if (error || aborted) begin
        fail($sformatf("write of %h to %h: pslverr %0d aborted %0d", data, address, error, aborted));
      end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("register %h reads %h, expected %h", address, data, expected));
      end
    endtask

    task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input bit check_zero);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(write, address, data, read_data, error, aborted);
      if (!error || aborted) begin
        fail($sformatf("%s of %h completed without pslverr", write ? "write" : "read", address));
      end
      if (check_zero && read_data !== '0) begin
        fail($sformatf("failed read of %h returned %h", address, read_data));
      end
    endtask

    // Waiting

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_pclk(int count);
      repeat (count) @(negedge pclk);
    endtask

    task automatic stop_traffic();
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_on[lane] = 1'b0;
      end
    endtask

    function automatic void withdraw_descriptors();
      for (int lane = 0; lane < LANES; lane++) begin
        have_current[lane] = 1'b0;
        send_queue[lane].delete();
      end
    endfunction

    task automatic start_traffic();
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_on[lane] = 1'b1;
      end
    endtask

    function automatic bit lanes_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        if (have_current[lane] || send_queue[lane].size() > 0 || outstanding[lane] != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    task automatic wait_idle();
      int waited;
      waited = 0;
      while (!lanes_idle()) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          fail("lanes never went idle");
          return;
        end
      end
      wait_cycles(24);
    endtask

    task automatic wait_lane_idle(int lane);
      int waited;
      waited = 0;
      while (have_current[lane] || send_queue[lane].size() > 0 || outstanding[lane] != 0) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("lane %0d never went idle", lane));
          return;
        end
      end
    endtask

    task automatic wait_core_ready();
      int waited;
      waited = 0;
      while (!release_seen || cycle - release_cycle < INIT_CYCLES || desc_ready === 8'h00) begin
        @(negedge clk);
        waited++;
        if (waited > READY_DEADLINE + INIT_CYCLES) begin
          fail($sformatf("desc_ready stuck at %h after reset", desc_ready));
          return;
        end
      end
      wait_status_ready();
    endtask

    // Core-domain registers answer once core_ready has crossed to pclk
    task automatic wait_status_ready();
      logic [31:0] status;
      status = '0;
      for (int attempt = 0; attempt < 40 && !status[0]; attempt++) begin
        reg_read(ADDR_STATUS, status);
      end
      if (!status[0]) begin
        fail("STATUS.core_ready never rose");
      end
    endtask

    // Resets

    task automatic apply_reset(bit core, bit apb, real length_ns);
      if (core) begin
        bench_rst_n = 1'b0;
      end
      if (apb) begin
        bench_presetn = 1'b0;
      end
      -> reset_drive;
      #(length_ns);
      if (core) begin
        bench_rst_n = 1'b1;
      end
      if (apb) begin
        bench_presetn = 1'b1;
      end
      -> reset_drive;
    endtask

    // The reset ends 1.5 ns after a rising pclk edge, so the access set up at the next falling edge is in the
    // first pclk cycle after it
    task automatic reset_then_access(bit core, bit apb, logic [11:0] address, bit expect_error,
                                     bit check_data = 1'b0, logic [31:0] expected = '0);
      logic [31:0] data;
      bit error;
      bit aborted;
      while (apb_busy) begin
        @(negedge pclk);
      end
      apb_busy = 1'b1;
      @(posedge pclk);
      #(1.5);
      if (core) begin
        bench_rst_n = 1'b0;
      end
      if (apb) begin
        bench_presetn = 1'b0;
      end
      -> reset_drive;
      #(RESET_NS);

      // Traffic stops and the offered descriptors are withdrawn while the core reset is held, so the lanes come
      // out of it idle. A descriptor left on the port would be taken as soon as desc_ready rises.
      if (core) begin
        stop_traffic();
        withdraw_descriptors();
        bench_rst_n = 1'b1;
      end
      if (apb) begin
        bench_presetn = 1'b1;
      end
      -> reset_drive;
      apb_busy = 1'b0;
      apb_access(1'b0, address, '0, data, error, aborted);
      if (aborted) begin
        fail($sformatf("access to %h in the first cycle after reset was aborted", address));
      end else if (expect_error) begin
        if (!error || data !== '0) begin
          fail($sformatf("core access to %h during initialization: pslverr %0d data %h", address, error, data));
        end
      end else if (error) begin
        fail($sformatf("access to %h in the first cycle after reset failed", address));
      end else if (address == ADDR_ID && data !== ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after reset gave %h", data));
      end else if (check_data && data !== expected) begin
        fail($sformatf("read of %h in the first cycle after reset gave %h, expected %h", address, data, expected));
      end
    endtask

    // Configuration

    task automatic write_profile(int class_id, profile_t profile);
      class_blocked[class_id] = 1'b1;
      wait_class_quiet(class_id);
      reg_write(ADDR_PROF_DATA0, profile[31:0]);
      reg_write(ADDR_PROF_DATA1, {18'b0, profile[45:32]});
      reg_write(ADDR_PROF_WRITE, class_id);
      wait_cycles(16);
      class_profile[class_id] = profile;
      class_blocked[class_id] = 1'b0;
    endtask

    // A packet reads its profile a few cycles after its handshake, so the class stays blocked until then
    task automatic wait_class_quiet(int class_id);
      bit busy;
      busy = 1'b1;
      while (busy) begin
        busy = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (have_current[lane] && current[lane].class_id == class_id) begin
            busy = 1'b1;
          end
          foreach (send_queue[lane][n]) begin
            if (send_queue[lane][n].class_id == class_id) begin
              busy = 1'b1;
            end
          end
        end
        @(negedge clk);
      end
      wait_cycles(8);
    endtask

    task automatic set_tick(int divider);
      tick_skip = 1000000000;
      reg_write(ADDR_TICK, divider);
      tick_divider = divider;
      tick_skip = 2;
    endtask

    task automatic set_event_enable(logic [7:0] enable);
      bit saved [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        saved[lane] = traffic_on[lane];
        if (enable[lane] != event_enable[lane]) begin
          traffic_on[lane] = 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (enable[lane] != event_enable[lane]) begin
          wait_lane_idle(lane);
        end
      end
      wait_cycles(4);
      reg_write(ADDR_CTRL, enable);
      wait_cycles(8);
      event_enable = enable;
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_on[lane] = saved[lane];
      end
    endtask

    function automatic profile_t random_profile(bit wide);
      if (wide) begin
        return make_profile($urandom_range(4095), $urandom_range(255), $urandom_range(4095), $urandom_range(255),
                            $urandom_range(7), $urandom_range(7));
      end
      return make_profile($urandom_range(24, 1), $urandom_range(1), $urandom_range(16, 2), $urandom_range(4, 1),
                          $urandom_range(3, 1), $urandom_range(3, 1));
    endfunction

    // Events

    function automatic bit stamp_in_window(logic [15:0] stamp, expected_event_t entry);
      longint high;
      longint offset;
      high = (entry.time_high >= 0 ? entry.time_high : now_unwrapped) + 4;
      offset = (longint'(stamp) - entry.time_low) & 64'hFFFF;
      return offset <= high - entry.time_low;
    endfunction

    function automatic void check_event(logic [63:0] record);
      int lane;
      int found;
      popped_event_t popped;

      lane = record[18:16];
      if (record[63:52] != 0) begin
        fail($sformatf("event %h has nonzero reserved bits", record));
      end
      found = -1;
      for (int n = 0; n < expected_events[lane].size() && found < 0; n++) begin
        if (expected_events[lane][n].record == {record[63:16], 16'b0} && stamp_in_window(record[15:0], expected_events[lane][n])) begin
          found = n;
        end
      end
      if (found < 0) begin
        fail($sformatf("event %h (lane %0d bucket %0d class %0d rate %h cause %0d time %h) was not expected",
                       record, lane, record[28:19], record[33:29], record[49:34], record[51:50], record[15:0]));
        return;
      end
      for (int n = 0; n < found; n++) begin
        if (!expected_events[lane][0].flushable) begin
          count_lost[lane]++;
        end
        void'(expected_events[lane].pop_front());
      end
      popped.record = record;
      popped.lane = lane;
      popped.verdict_now = expected_events[lane][0].verdict_now;
      if (popped_logging) begin
        popped_log.push_back(popped);
      end
      void'(expected_events[lane].pop_front());
    endfunction

    task automatic pop_event(output logic [63:0] record);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(ADDR_EVT_DATA_LO, low);
      reg_read(ADDR_EVT_DATA_HI, high);
      record = {high, low};
    endtask

    task automatic drain_once(output int popped);
      logic [31:0] count;
      logic [63:0] record;
      popped = 0;
      reg_read(ADDR_EVT_COUNT, count);
      if (count > RING_ENTRIES) begin
        fail($sformatf("EVT_COUNT reads %h", count));
        count = RING_ENTRIES;
      end
      for (int n = 0; n < count; n++) begin
        pop_event(record);
        check_event(record);
        popped++;
      end
    endtask

    task automatic drain_all();
      int popped;
      int quiet;
      int rounds;
      bit drainer_was_on;
      drainer_was_on = drainer_on;
      pause_drainer();
      quiet = 0;
      rounds = 0;
      while (quiet < 2) begin
        drain_once(popped);
        quiet = popped == 0 ? quiet + 1 : 0;
        wait_pclk(8);
        rounds++;
        if (rounds > 100) begin
          fail("the event ring never stayed empty");
          break;
        end
      end
      drainer_on = drainer_was_on;
    endtask

    task automatic pause_drainer();
      drainer_on = 1'b0;
      while (drainer_busy) begin
        @(negedge pclk);
      end
    endtask

    // Counter snapshots

    task automatic read_snapshot(int lane, output counts_t counts, output longint corrected, output longint lost);
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] errors;
      logic [31:0] lost_word;
      reg_write(ADDR_SNAP_CTRL, lane);
      reg_read(ADDR_SNAP_PKT_PASS, low);
      counts.pass = low;
      reg_read(ADDR_SNAP_PKT_DROP, low);
      counts.drop = low;
      reg_read(ADDR_SNAP_BYTES_PASS_LO, low);
      reg_read(ADDR_SNAP_BYTES_PASS_HI, high);
      if (high[31:16] != 0) begin
        fail($sformatf("SNAP_BYTES_PASS_HI %h has bits above 15", high));
      end
      counts.bytes_pass = {high[15:0], low};
      reg_read(ADDR_SNAP_BYTES_DROP_LO, low);
      reg_read(ADDR_SNAP_BYTES_DROP_HI, high);
      if (high[31:16] != 0) begin
        fail($sformatf("SNAP_BYTES_DROP_HI %h has bits above 15", high));
      end
      counts.bytes_drop = {high[15:0], low};
      reg_read(ADDR_SNAP_ERRORS, errors);
      counts.uncorrectable = errors[31:16];
      corrected = errors[15:0];
      reg_read(ADDR_SNAP_LOST, lost_word);
      if (lost_word[31:16] != 0) begin
        fail($sformatf("SNAP_LOST %h has bits above 15", lost_word));
      end
      lost = lost_word[15:0];
    endtask

    function automatic bit faults_settled(int lane);
      for (int n = 0; n < pending_faults.size(); n++) begin
        if (pending_faults[n].lane == lane && pending_faults[n].settle_cycle > cycle) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function automatic int unsettled_faults(int lane);
      int count;
      count = 0;
      for (int n = 0; n < pending_faults.size(); n++) begin
        if (pending_faults[n].lane == lane && pending_faults[n].settle_cycle > cycle) begin
          count++;
        end
      end
      return count;
    endfunction

    // Quiet lane: every field exact, events lost only when the ring has been drained
    task automatic check_counters(int lane, bit lost_exact);
      counts_t counts;
      longint corrected;
      longint lost;
      longint lost_expected;
      read_snapshot(lane, counts, corrected, lost);
      if (counts.pass != count_pass[lane] || counts.drop != count_drop[lane]) begin
        fail($sformatf("lane %0d packets passed %0d dropped %0d, expected %0d and %0d", lane, counts.pass,
                       counts.drop, count_pass[lane], count_drop[lane]));
      end
      if (counts.bytes_pass != count_bytes_pass[lane] || counts.bytes_drop != count_bytes_drop[lane]) begin
        fail($sformatf("lane %0d bytes passed %0d dropped %0d, expected %0d and %0d", lane, counts.bytes_pass,
                       counts.bytes_drop, count_bytes_pass[lane], count_bytes_drop[lane]));
      end
      if (counts.uncorrectable != (count_uncorrectable[lane] & 16'hFFFF)) begin
        fail($sformatf("lane %0d uncorrectable %0d, expected %0d", lane, counts.uncorrectable, count_uncorrectable[lane]));
      end
      if (faults_settled(lane)) begin
        if (corrected != (count_corrected[lane] & 16'hFFFF)) begin
          fail($sformatf("lane %0d corrected %0d, expected %0d", lane, corrected, count_corrected[lane]));
        end
      end else if (corrected > count_corrected[lane] || corrected < count_corrected[lane] - unsettled_faults(lane)) begin
        fail($sformatf("lane %0d corrected %0d, expected %0d less up to %0d unsettled", lane, corrected,
                       count_corrected[lane], unsettled_faults(lane)));
      end
      lost_expected = count_lost[lane];
      if (lost_exact) begin
        foreach (expected_events[lane][n]) begin
          if (!expected_events[lane][n].flushable) begin
            lost_expected++;
          end
        end
        if (lost != (lost_expected & 16'hFFFF)) begin
          fail($sformatf("lane %0d events lost %0d, expected %0d", lane, lost, lost_expected));
        end
        count_lost[lane] = lost_expected;
        expected_events[lane].delete();
      end else if (lost < count_lost[lane]) begin
        fail($sformatf("lane %0d events lost %0d, already %0d seen missing", lane, lost, count_lost[lane]));
      end
    endtask

    // Snapshot while the lane runs: one consistent copy between the verdicts delivered before the request and
    // the descriptors accepted when it completes
    task automatic check_counters_running(int lane);
      counts_t counts;
      counts_t expected;
      longint corrected;
      longint lost;
      longint low;
      longint high;
      longint index;
      low = delivered[lane];
      read_snapshot(lane, counts, corrected, lost);
      high = accepted[lane];
      index = counts.pass + counts.drop;
      if (index < low || index > high || index >= counter_history[lane].size()) begin
        fail($sformatf("lane %0d snapshot counts %0d packets, outside %0d to %0d", lane, index, low, high));
        return;
      end
      expected = counter_history[lane][index];
      if (counts != expected) begin
        fail($sformatf("lane %0d snapshot torn: %0d/%0d/%0d/%0d/%0d against %0d/%0d/%0d/%0d/%0d", lane,
                       counts.pass, counts.drop, counts.bytes_pass, counts.bytes_drop, counts.uncorrectable,
                       expected.pass, expected.drop, expected.bytes_pass, expected.bytes_drop, expected.uncorrectable));
      end
    endtask

    // Fault injection

    task automatic wait_bucket_quiet(int lane, int bucket);
      while (cycle - last_commit_cycle[lane][bucket] < 40) begin
        @(negedge clk);
      end
    endtask

    task automatic inject(int lane, int bucket, logic [63:0] mask, bit count_faults);
      int unsigned applied;
      int flips;
      wait_bucket_quiet(lane, bucket);
      @(negedge clk);
      applied = inject_applied;
      inject_partition = lane / 2;
      inject_lane = lane % 2;
      inject_bank = bucket % 4;
      inject_address = bucket / 4;
      inject_mask = mask;
      inject_serial++;
      wait_cycles(3);
      if (inject_applied != applied + 1) begin
        fail($sformatf("%0d bank models took the fault for lane %0d bucket %0d", inject_applied - applied, lane, bucket));
      end
      if (!count_faults) begin
        return;
      end
      flips = $countones(mask[62:0]);
      if (flips == 1) begin
        note_single_error(lane, bucket);
      end else if (flips == 2) begin
        lane_poisoned[lane][bucket] = 1'b1;
      end
    endtask

    // The packet or the sweep that finds a single error counts it, within one sweep pass
    function automatic void note_single_error(int lane, int bucket);
      pending_fault_t fault;
      count_corrected[lane] = (count_corrected[lane] + 1) & 64'hFFFF;
      fault.lane = lane;
      fault.bucket = bucket;
      fault.settle_cycle = cycle + SWEEP_PERIOD + 200;
      pending_faults.push_back(fault);
    endfunction

    // Flips the same bits in the selected buckets of every lane. Counters are checked only after a full sweep pass.
    task automatic inject_selected(logic [63:0] mask);
      int unsigned applied;
      int selected;
      @(negedge clk);
      applied = inject_applied;
      inject_partition = -1;
      inject_lane = -1;
      inject_bank = -1;
      inject_address = -1;
      inject_mask = mask;
      inject_serial++;
      wait_cycles(3);
      if (inject_applied != applied + LANES * 4) begin
        fail($sformatf("%0d bank models took the fault meant for all of them", inject_applied - applied));
      end
      selected = 0;
      foreach (inject_select[bucket]) begin
        selected += inject_select[bucket];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        count_corrected[lane] = (count_corrected[lane] + selected) & 64'hFFFF;
      end
    endtask

    task automatic inject_everywhere(logic [63:0] mask);
      foreach (inject_select[bucket]) begin
        inject_select[bucket] = 1'b1;
      end
      inject_selected(mask);
    endtask

    function automatic logic [63:0] one_bit(int position);
      return 64'b1 << position;
    endfunction

    // Start of every test

    task automatic start_run();
      pause_drainer();
      stop_traffic();
      apply_reset(1'b1, 1'b1, 50.0);
      wait_core_ready();
      check_codewords = 1'b1;
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(ADDR_STATUS, 32'h0000_0003);
      reg_expect(ADDR_CTRL, 32'h0000_00FF);
      reg_expect(ADDR_TICK, 32'h0000_0000);
      reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0000);
      reg_expect(ADDR_EVT_COUNT, 32'h0000_0000);
    endtask

    task automatic traffic_defaults();
      gap_percent = 0;
      gap_max = 3;
      wide_percent = 0;
      repeat_percent = '{10, 10, 10};
      class_low = 0;
      class_high = 3;
      length_low = 64;
      length_high = 1518;
      jumbo_percent = 0;
      lag_low = 0;
      lag_high = 64;
      lag_max_percent = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        hash_base[lane] = 0;
        hash_span[lane] = 64;
        ready_percent[lane] = 100;
        ready_hold_low[lane] = 1'b0;
      end
    endtask

    // Drains the ring and checks every lane's counters exactly
    task automatic final_checks();
      stop_traffic();
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 100;
        ready_hold_low[lane] = 1'b0;
      end
      wait_idle();
      pause_drainer();
      drain_all();
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end
    endtask

    // Profile probe: one packet on a fresh bucket shows which candidate profile the class holds

    task automatic probe_profile(int class_id, profile_t candidates [$], output int chosen);
      descriptor_t descriptor;
      outcome_t    outcome;
      outcome_t    chosen_outcome;
      logic [63:0] record;
      logic [31:0] count;
      int          lane;
      int          bucket;
      int          waited;

      lane = probe_lane;
      probe_lane = (probe_lane + 1) % LANES;
      bucket = probe_next_bucket[lane];
      probe_next_bucket[lane]--;
      descriptor = packet(bucket, class_id, 1200);
      descriptor.probe = 1'b1;
      descriptor.fixed_arrival = 1'b1;
      descriptor.arrival = now_unwrapped;
      probe_done[lane] = 1'b0;
      send_queue[lane].push_back(descriptor);
      chosen = -1;

      waited = 0;
      while (!probe_done[lane]) begin
        @(negedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("probe of class %0d on lane %0d got no verdict", class_id, lane));
          return;
        end
      end
      count = 0;
      waited = 0;
      while (count == 0) begin
        reg_read(ADDR_EVT_COUNT, count);
        waited++;
        if (waited > 50) begin
          fail($sformatf("probe of class %0d on lane %0d made no event", class_id, lane));
          return;
        end
      end
      pop_event(record);

      for (int n = 0; n < candidates.size(); n++) begin
        outcome = bucket_update(lane_bucket[lane][bucket], candidates[n], descriptor.arrival, 1200, 1'b0, 1'b0);
        if (outcome.pass == probe_pass[lane] && outcome.make_event && record[18:16] == lane
            && record[28:19] == bucket && record[33:29] == class_id && record[49:34] == outcome.bucket.rate
            && record[51:50] == outcome.cause) begin
          chosen = n;
          chosen_outcome = outcome;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("class %0d holds no expected profile: verdict %s, event %h", class_id,
                       probe_pass[lane] ? "pass" : "drop", record));
        return;
      end
      lane_commit(lane, bucket, 1200, chosen_outcome);
      push_history(lane);
      class_profile[class_id] = candidates[chosen];
    endtask

    // Resets against clock-crossing transfers

    task automatic access_under_reset(bit write, logic [11:0] address, logic [31:0] data, bit core, bit apb,
                                      real offset_ns, output logic [31:0] read_data, output bit error,
                                      output bit aborted);
      @(negedge pclk);
      fork
        begin
          #(0.01);
          apb_access(write, address, data, read_data, error, aborted);
        end
        begin
          #(0.01 + offset_ns);
          apply_reset(core, apb, RESET_NS);
        end
      join
    endtask

    task automatic transfer_resets();
      profile_t    profile_a;
      profile_t    profile_b;
      profile_t    target;
      profile_t    candidates [$];
      logic [31:0] read_data;
      logic [31:0] value;
      bit          error;
      bit          aborted;
      int          chosen;
      real         start_ns;
      real         transfer_ns;
      counts_t     counts_a;
      counts_t     counts_b;
      counts_t     seen;
      longint      corrected;
      longint      lost;
      int          steps;

      stop_traffic();
      wait_idle();
      pause_drainer();
      drain_all();
      profile_a = make_profile(12'h123, 8'h01, 12'h004, 8'h10, 2, 1);
      profile_b = make_profile(12'h3A0, 8'h02, 12'h00C, 8'h20, 3, 1);

      // Length of an undisturbed profile write
      reg_write(ADDR_PROF_DATA0, profile_a[31:0]);
      reg_write(ADDR_PROF_DATA1, {18'b0, profile_a[45:32]});
      start_ns = $realtime;
      reg_write(ADDR_PROF_WRITE, 5);
      transfer_ns = $realtime - start_ns;
      wait_cycles(16);
      class_profile[5] = profile_a;
      $display("profile write takes %0.1f ns", transfer_ns);

      // APB reset alone in each core cycle of the profile write
      section("APB resets across a profile write");
      steps = 0;
      for (real offset = 0.13; offset < transfer_ns + 12.0; offset += period_ns) begin
        target = class_profile[5] == profile_a ? profile_b : profile_a;
        reg_write(ADDR_PROF_DATA0, target[31:0]);
        reg_write(ADDR_PROF_DATA1, {18'b0, target[45:32]});
        access_under_reset(1'b1, ADDR_PROF_WRITE, 5, 1'b0, 1'b1, offset, read_data, error, aborted);
        wait_pclk(4);
        wait_status_ready();
        reg_expect(ADDR_PROF_DATA0, target[31:0]);
        reg_expect(ADDR_PROF_DATA1, {18'b0, target[45:32]});
        wait_cycles(16);
        candidates = '{class_profile[5], target};
        probe_profile(5, candidates, chosen);
        steps++;
      end
      $display("profile write under APB reset: %0d offsets", steps);

      // Core reset, then both, in each pclk cycle of the profile write
      section("core resets across a profile write");
      for (int both = 0; both < 2; both++) begin
        steps = 0;
        for (real offset = 0.13; offset < transfer_ns + 12.0; offset += 10.0 + period_ns) begin
          write_profile(5, profile_a);
          reg_write(ADDR_PROF_DATA0, profile_b[31:0]);
          reg_write(ADDR_PROF_DATA1, {18'b0, profile_b[45:32]});
          access_under_reset(1'b1, ADDR_PROF_WRITE, 5, 1'b1, both == 1, offset, read_data, error, aborted);
          if (!aborted && error && read_data !== '0) begin
            fail($sformatf("profile write cut by a core reset returned data %h", read_data));
          end
          wait_core_ready();
          wait_cycles(16);
          candidates = '{default_profile()};
          probe_profile(5, candidates, chosen);
          steps++;
        end
        if (both) begin
          $display("profile write under both resets: %0d offsets", steps);
        end else begin
          $display("profile write under a core reset: %0d offsets", steps);
        end
      end

      // Two lanes with different counters for the snapshot
      for (int n = 0; n < 5; n++) begin
        send_queue[0].push_back(packet(n, 0, 100 + n));
      end
      for (int n = 0; n < 9; n++) begin
        send_queue[1].push_back(packet(n, 1, 2000 + n));
      end
      wait_idle();
      drain_all();
      check_counters(0, 1'b1);
      check_counters(1, 1'b1);
      read_snapshot(0, counts_a, corrected, lost);
      read_snapshot(1, counts_b, corrected, lost);

      // APB reset alone in each pclk cycle of a snapshot request and of a snapshot read
      section("APB resets across snapshots");
      for (real offset = 0.13; offset < transfer_ns + 12.0; offset += 10.0 + period_ns) begin
        reg_write(ADDR_SNAP_CTRL, 0);
        access_under_reset(1'b1, ADDR_SNAP_CTRL, 1, 1'b0, 1'b1, offset, read_data, error, aborted);
        wait_pclk(4);
        wait_status_ready();
        read_snapshot_registers(seen);
        if (seen != counts_a && seen != counts_b) begin
          fail($sformatf("snapshot torn by an APB reset at %0.2f ns: %0d/%0d/%0d/%0d", offset, seen.pass, seen.drop,
                         seen.bytes_pass, seen.bytes_drop));
        end
        reg_write(ADDR_SNAP_CTRL, 1);
        access_under_reset(1'b0, ADDR_SNAP_BYTES_PASS_LO, 0, 1'b0, 1'b1, offset, read_data, error, aborted);
        if (!aborted && !error && read_data !== counts_b.bytes_pass[31:0]) begin
          fail($sformatf("snapshot read cut by an APB reset returned %h", read_data));
        end
        wait_pclk(4);
        wait_status_ready();
        reg_expect(ADDR_SNAP_BYTES_PASS_LO, counts_b.bytes_pass[31:0]);
      end

      // Core reset in each pclk cycle of a snapshot request and of a snapshot read
      section("core resets across snapshots");
      for (real offset = 0.13; offset < transfer_ns + 12.0; offset += 10.0 + period_ns) begin
        for (int n = 0; n < 9; n++) begin
          send_queue[1].push_back(packet(n, 1, 2000 + n));
        end
        wait_idle();
        reg_write(ADDR_SNAP_CTRL, 1);
        reg_read(ADDR_SNAP_BYTES_PASS_LO, value);
        access_under_reset(1'b0, ADDR_SNAP_BYTES_PASS_LO, 0, 1'b1, 1'b0, offset, read_data, error, aborted);
        if (aborted) begin
          fail("snapshot read aborted by a core reset");
        end else if (error ? read_data !== '0 : read_data !== value) begin
          fail($sformatf("snapshot read cut by a core reset: pslverr %0d data %h, snapshot %h", error, read_data, value));
        end
        wait_core_ready();
        read_snapshot_registers(seen);
        if (seen != '0) begin
          fail("snapshot survived a core reset");
        end
        for (int n = 0; n < 9; n++) begin
          send_queue[1].push_back(packet(n, 1, 2000 + n));
        end
        wait_idle();
        access_under_reset(1'b1, ADDR_SNAP_CTRL, 1, 1'b1, 1'b0, offset, read_data, error, aborted);
        wait_core_ready();
        read_snapshot_registers(seen);
        if (seen != '0) begin
          fail("snapshot taken across a core reset is not empty");
        end
      end
      drain_all();
    endtask

    task automatic read_snapshot_registers(output counts_t counts);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(ADDR_SNAP_PKT_PASS, low);
      counts.pass = low;
      reg_read(ADDR_SNAP_PKT_DROP, low);
      counts.drop = low;
      reg_read(ADDR_SNAP_BYTES_PASS_LO, low);
      reg_read(ADDR_SNAP_BYTES_PASS_HI, high);
      counts.bytes_pass = {high[15:0], low};
      reg_read(ADDR_SNAP_BYTES_DROP_LO, low);
      reg_read(ADDR_SNAP_BYTES_DROP_HI, high);
      counts.bytes_drop = {high[15:0], low};
      reg_read(ADDR_SNAP_ERRORS, low);
      counts.uncorrectable = low[31:16];
    endtask

    // Test: attack workload and throughput

    task automatic test_attack();
      real start_ns;
      real end_ns;
      real mpps;
      int  window;

      start_run();
      for (int class_id = 0; class_id < 4; class_id++) begin
        write_profile(class_id, make_profile($urandom_range(4095, 2048), $urandom_range(16), 0, $urandom_range(4, 1),
                                             $urandom_range(3, 1), $urandom_range(2)));
      end
      traffic_defaults();
      length_low = 64;
      length_high = 64;
      wide_percent = 100;
      repeat_percent = '{0, 0, 0};
      drainer_on = 1'b1;
      start_traffic();
      wait_cycles(90);

      // Steady window of a whole number of frames
      window = 1800;
      window_verdicts = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        window_accepted[lane] = 0;
      end
      @(posedge clk);
      start_ns = $realtime;
      window_remaining = window;
      while (window_remaining > 0) begin
        @(negedge clk);
      end
      end_ns = start_ns + window * period_ns;
      mpps = window_verdicts / (window * period_ns / 1000.0);
      $display("FIGURE mpps %0.2f", mpps);
      $display("FIGURE attack_start_ns %0.2f", start_ns);
      $display("FIGURE attack_end_ns %0.2f", end_ns);
      for (int lane = 0; lane < LANES; lane++) begin
        if (window_accepted[lane] != window / 3) begin
          fail($sformatf("lane %0d took %0d descriptors in %0d cycles", lane, window_accepted[lane], window));
        end
      end
      if (window_verdicts != LANES * window / 3) begin
        fail($sformatf("%0d verdicts in %0d cycles", window_verdicts, window));
      end
      final_checks();
    endtask

    // Test: mixed traffic

    task automatic test_mixed();
      start_run();
      set_tick($urandom_range(3));
      for (int class_id = 0; class_id < 8; class_id++) begin
        write_profile(class_id, random_profile(1'b0));
      end
      write_profile(8, random_profile(1'b1));
      write_profile(9, random_profile(1'b1));
      traffic_defaults();
      gap_percent = 20;
      gap_max = 4;
      wide_percent = 10;
      repeat_percent = '{20, 15, 15};
      class_high = 11;
      length_low = 0;
      length_high = 1600;
      jumbo_percent = 3;
      lag_high = 400;
      for (int lane = 0; lane < LANES; lane++) begin
        hash_base[lane] = $urandom_range(BUCKETS - 1);
        hash_span[lane] = 24;
        ready_percent[lane] = 85;
      end
      drainer_on = 1'b1;
      start_traffic();
      wait_cycles(1500);
      check_counters_running(3);
      check_counters_running(6);
      write_profile(2, random_profile(1'b0));
      write_profile(8, random_profile(1'b1));
      set_event_enable(8'b1010_1101);
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = $urandom_range(100, 40);
      end
      wait_cycles(1500);
      set_event_enable(8'hFF);
      wait_cycles(500);
      final_checks();
    endtask

    // Test: SEC-DED errors

    function automatic int fault_bucket(int lane, int kind);
      return 512 + 32 * lane + 4 * kind + (lane + kind) % 4;
    endfunction

    function automatic logic [63:0] single_flip(int lane);
      case (lane % 4)
        0: return one_bit($urandom_range(55));
        1: return one_bit($urandom_range(61, 56));
        2: return one_bit(62);
        default: return one_bit($urandom_range(62));
      endcase
    endfunction

    function automatic logic [63:0] double_flip();
      int first;
      int second;
      first = $urandom_range(62);
      second = (first + $urandom_range(62, 1)) % 63;
      return one_bit(first) | one_bit(second);
    endfunction

    // Every lane gets one bucket per data bit, from DATA_BIT_BUCKET upward, with a single error in that bit and a
    // state in which a wrong correction changes a verdict or an event. A rate bit shows in the rate after a cut,
    // a token or time bit in the verdicts of an empty bucket at a fixed rate, and a history bit in whether a drop
    // cuts. Bit 55, the oldest outcome, leaves the history before any packet uses it.
    task automatic data_bit_errors();
      int          order [$];
      int          bit_class [56];
      bucket_t     state;
      outcome_t    first;
      longint      stamp;
      logic [63:0] fresh_word;
      descriptor_t descriptor;

      section("single errors in every data bit");
      write_profile(4, make_profile(12'hFFF, 0, 12'hFFF, 0, 1, 1));
      write_profile(5, make_profile(12'h010, 1, 12'hFFF, 0, 1, 1));
      write_profile(6, make_profile(12'hFFF, 0, 12'hFFF, 0, 1, 2));

      // Rate bits spread out, so that their events never queue
      for (int step = 0; step < 20; step++) begin
        if (step < 16) begin
          order.push_back(step);
        end
        order.push_back(16 + step);
        if (step < 16) begin
          order.push_back(36 + step);
        end
        if (step < 4) begin
          order.push_back(52 + step);
        end
      end
      for (int n = 0; n < 56; n++) begin
        bit_class[n] = n < 16 ? 4 : n < 52 ? 5 : 6;
      end

      // Each fault turns the fresh word into the state and flips one bit
      stamp = now_unwrapped;
      fresh_word = secded_encode(bucket_data(initial_bucket()));
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (order[n]) begin
          state.rate = bit_class[order[n]] == 5 ? 16'h0100 : 16'h0101;
          state.tokens = '0;
          state.last = stamp;
          state.hist = '0;
          inject(lane, DATA_BIT_BUCKET + n, fresh_word ^ secded_encode(bucket_data(state)) ^ one_bit(order[n]), 1'b0);
          lane_bucket[lane][DATA_BIT_BUCKET + n] = state;
          note_single_error(lane, DATA_BIT_BUCKET + n);
        end
      end

      // One packet with no elapsed time and a length of 1, one a tick later that needs exactly a tick of refill
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (order[n]) begin
          descriptor = packet(DATA_BIT_BUCKET + n, bit_class[order[n]], 1);
          descriptor.fixed_arrival = 1'b1;
          descriptor.arrival = stamp;
          send_queue[lane].push_back(descriptor);
          first = lane_outcome(lane, DATA_BIT_BUCKET + n, stamp, 1, class_profile[bit_class[order[n]]]);
          descriptor = packet(DATA_BIT_BUCKET + n, bit_class[order[n]], first.bucket.rate);
          descriptor.fixed_arrival = 1'b1;
          descriptor.arrival = stamp + 1;
          send_queue[lane].push_back(descriptor);
        end
      end
      wait_idle();
      drain_all();
    endtask

    // Every lane's packets walk down through all buckets, one per frame, while the sweep walks up. The one-frame
    // gap between the two halves changes the parity of their distance, so in one half a packet reads its bucket
    // in the frame in which the sweep reads it. Every word holds a single error, and a sweep write that should
    // have been dropped counts a second correction.
    task automatic sweep_against_packets(int first_bit);
      descriptor_t descriptor;

      section("sweep against packets");
      write_profile(7, make_profile(12'hFFF, 0, 12'h001, 0, 1, 2));
      set_event_enable(8'h00);
      inject_everywhere(one_bit(first_bit));
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < BUCKETS; n++) begin
          descriptor = packet(BUCKETS - 1 - n, 7, 1000);
          if (n == BUCKETS / 2) begin
            descriptor.gap = 6;
          end
          send_queue[lane].push_back(descriptor);
        end
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end
    endtask

    // Two rounds of single errors, each left to one sweep pass. A bucket that the first pass missed would end up
    // with a double error. The history buckets have no violation or three among their last three outcomes
    // before the passes, and one drop each afterwards shows whether the sweep wrote their history back.
    task automatic scrub_passes(int second_bit, int third_bit);
      section("sweep passes over single errors");
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < HISTORY_BUCKETS; n++) begin
          for (int k = 0; k < 3; k++) begin
            send_queue[lane].push_back(packet(history_bucket(n), 7, n % 2 ? 1000 : 0));
          end
        end
      end
      wait_idle();
      inject_everywhere(one_bit(second_bit));
      wait_cycles(SWEEP_PERIOD + 64);
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end
      sweep_order(third_bit);
      set_event_enable(8'hFF);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < HISTORY_BUCKETS; n++) begin
          send_queue[lane].push_back(packet(history_bucket(n), 7, 1000));
        end
      end
      wait_idle();
      drain_all();
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end
    endtask

    // Buckets whose index bit 9 equals bit 0 take a single error. A sweep in index order meets one of them every
    // second frame wherever it starts, so each lane's corrected count grows on a straight line for a whole pass.
    task automatic sweep_order(int flip);
      longint      start;
      longint      request_start;
      longint      request_end;
      longint      base [LANES];
      longint      low;
      longint      high;
      longint      scrubbed;
      logic [31:0] errors;

      section("sweep order");
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        inject_select[bucket] = bucket[9] == bucket[0];
      end
      pause_drainer();
      for (int lane = 0; lane < LANES; lane++) begin
        base[lane] = count_corrected[lane];
      end
      inject_selected(one_bit(flip));
      start = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        wait_cycles(200);
        request_start = cycle;
        reg_write(ADDR_SNAP_CTRL, lane);
        request_end = cycle;
        reg_read(ADDR_SNAP_ERRORS, errors);
        scrubbed = (longint'(errors[15:0]) - base[lane]) & 64'hFFFF;
        low = (request_start - start - SWEEP_LATENCY) / 6 - 1;
        high = (request_end - start) / 6 + 1;
        if (scrubbed < low || scrubbed > high) begin
          fail($sformatf("lane %0d sweep corrected %0d words %0d to %0d cycles after the fault, expected %0d to %0d",
                         lane, scrubbed, request_start - start, request_end - start, low, high));
        end
      end
      while (cycle < start + SWEEP_PERIOD + 64) begin
        @(negedge clk);
      end
      drainer_on = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end
    endtask

    function automatic int history_bucket(int n);
      return 64 * n + 1;
    endfunction

    task automatic test_errors();
      int first_bit;
      int second_bit;

      start_run();
      drainer_on = 1'b1;
      data_bit_errors();
      first_bit = $urandom_range(62);
      second_bit = $urandom_range(62);
      sweep_against_packets(first_bit);
      scrub_passes(second_bit, (second_bit + $urandom_range(62, 1)) % 63);
      set_tick(3);
      program_quiet_profiles();
      traffic_defaults();
      gap_percent = 30;
      wide_percent = 0;
      repeat_percent = '{10, 5, 5};
      for (int lane = 0; lane < LANES; lane++) begin
        hash_span[lane] = 256;
        for (int kind = 0; kind < 6; kind++) begin
          bucket_reserved[lane][fault_bucket(lane, kind)] = 1'b1;
        end
      end
      drainer_on = 1'b1;
      start_traffic();

      // Give every target bucket a state of its own
      for (int lane = 0; lane < LANES; lane++) begin
        for (int kind = 0; kind < 6; kind++) begin
          send_queue[lane].push_back(packet(fault_bucket(lane, kind), kind % 4, 200 + 100 * kind));
        end
      end
      wait_cycles(200);

      // Kinds: 0 single and 1 double under three packets, 2 single and 3 double left to the sweep,
      // 4 bit 63 alone, 5 single under packets one and two slots apart
      for (int lane = 0; lane < LANES; lane++) begin
        inject(lane, fault_bucket(lane, 0), single_flip(lane), 1'b1);
        inject(lane, fault_bucket(lane, 1), double_flip(), 1'b1);
        inject(lane, fault_bucket(lane, 2), single_flip(lane + 1), 1'b1);
        inject(lane, fault_bucket(lane, 3), double_flip(), 1'b1);
        inject(lane, fault_bucket(lane, 4), one_bit(63), 1'b1);
        inject(lane, fault_bucket(lane, 5), single_flip(lane + 2), 1'b1);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < 3; n++) begin
          send_queue[lane].push_back(packet(fault_bucket(lane, 0), 0, 300 + 500 * n));
        end
        for (int n = 0; n < 3; n++) begin
          send_queue[lane].push_back(packet(fault_bucket(lane, 1), 1, 64 + 700 * n));
        end
        for (int n = 0; n < 3; n++) begin
          send_queue[lane].push_back(packet(fault_bucket(lane, 4), 2, 1000));
        end
        send_queue[lane].push_back(packet(fault_bucket(lane, 5), 3, 400));
        send_queue[lane].push_back(packet(fault_bucket(lane, 0), 3, 400));
        send_queue[lane].push_back(packet(fault_bucket(lane, 5), 3, 400));
        send_queue[lane].push_back(packet(fault_bucket(lane, 0), 3, 400));
        send_queue[lane].push_back(packet(fault_bucket(lane, 1), 3, 400));
        send_queue[lane].push_back(packet(fault_bucket(lane, 5), 3, 400));
      end

      // One full sweep over every lane
      section("sweep pass");
      wait_cycles(SWEEP_PERIOD + 400);
      stop_traffic();
      wait_idle();
      pause_drainer();
      drain_all();
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end

      // The sweep has rewritten single errors and leaves double errors for the next packet
      for (int lane = 0; lane < LANES; lane++) begin
        send_queue[lane].push_back(packet(fault_bucket(lane, 2), 2, 500));
        send_queue[lane].push_back(packet(fault_bucket(lane, 3), 2, 500));
        send_queue[lane].push_back(packet(fault_bucket(lane, 3), 2, 500));
      end
      wait_idle();
      drain_all();
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end

      // A second round on the same buckets while traffic runs
      section("second round");
      drainer_on = 1'b1;
      start_traffic();
      for (int lane = 0; lane < LANES; lane++) begin
        inject(lane, fault_bucket(lane, 2), double_flip(), 1'b1);
        inject(lane, fault_bucket(lane, 3), single_flip(lane + 3), 1'b1);
        send_queue[lane].push_back(packet(fault_bucket(lane, 2), 1, 900));
        send_queue[lane].push_back(packet(fault_bucket(lane, 3), 1, 900));
        send_queue[lane].push_back(packet(fault_bucket(lane, 2), 1, 900));
      end
      wait_cycles(600);
      final_checks();
    endtask

    // Test: resets

    // Minimum and maximum rate meet and are the same in every class, so a bucket makes an event on its first
    // packet and on a double error only
    task automatic program_quiet_profiles();
      int rate;
      rate = $urandom_range(16, 1);
      for (int class_id = 0; class_id < 4; class_id++) begin
        write_profile(class_id, make_profile(rate << 4, rate, $urandom_range(8, 2), 1, 1, 1));
      end
    endtask

    // First touches with events off, so that the quiet profiles make no events afterwards
    task automatic warm_pool();
      bit saved [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        saved[lane] = traffic_on[lane];
        traffic_on[lane] = 1'b0;
      end
      set_event_enable(8'h00);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bucket = 0; bucket < 32; bucket++) begin
          send_queue[lane].push_back(packet(bucket, bucket % 4, 64));
        end
      end
      wait_idle();
      set_event_enable(8'hFF);
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_on[lane] = saved[lane];
      end
    endtask

    task automatic test_resets();
      logic [31:0] value;
      profile_t    last_profile;

      start_run();
      reg_write(ADDR_IRQ_ENABLE, 5);
      traffic_defaults();
      gap_percent = 10;
      wide_percent = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        hash_span[lane] = 32;
      end
      drainer_on = 1'b1;
      program_quiet_profiles();
      last_profile = class_profile[3];
      warm_pool();
      drain_all();

      // Core reset alone in mid-traffic, with events in the ring
      section("core reset alone");
      start_traffic();
      wait_cycles(300);
      pause_drainer();
      for (int lane = 0; lane < LANES; lane++) begin
        send_queue[lane].push_back(packet(100, 0, 64));
        send_queue[lane].push_back(packet(101, 1, 64));
      end
      wait_cycles(60);
      reg_read(ADDR_EVT_COUNT, value);
      if (value == 0) begin
        fail("no events in the ring before the core reset");
      end
      reset_then_access(1'b1, 1'b0, ADDR_CTRL, 1'b1);

      // Offered during initialization, so taken in the cycle desc_ready rises
      for (int lane = 0; lane < LANES; lane++) begin
        send_queue[lane].push_back(packet(102, 2, 64));
      end
      reg_expect(ADDR_EVT_COUNT, 0);
      reg_expect(ADDR_STATUS, 32'h2);
      reg_expect(ADDR_IRQ_ENABLE, 5);
      reg_expect(ADDR_PROF_DATA0, last_profile[31:0]);
      reg_expect(ADDR_PROF_DATA1, {18'b0, last_profile[45:32]});
      wait_core_ready();
      reg_expect(ADDR_CTRL, 32'hFF);
      reg_expect(ADDR_TICK, 0);
      wait_pclk(3);
      if (apb_irq !== 1'b1) begin
        fail("apb_irq low with defaults_restored set and enabled");
      end
      reg_write(ADDR_STATUS, 32'h2);
      wait_pclk(3);
      reg_read(ADDR_STATUS, value);
      if (value[1:0] != 2'b01) begin
        fail($sformatf("STATUS %h after clearing defaults_restored", value));
      end
      drainer_on = 1'b1;
      program_quiet_profiles();
      warm_pool();
      drain_all();
      start_traffic();
      wait_cycles(200);

      // APB reset alone in mid-traffic: fill the ring from lane 0, hold one event in every lane
      section("APB reset alone");
      pause_drainer();
      traffic_on[0] = 1'b0;
      for (int bucket = 200; bucket < 458; bucket++) begin
        send_queue[0].push_back(packet(bucket, 0, 64));
      end
      wait_lane_idle(0);
      wait_cycles(40);
      reg_expect(ADDR_EVT_COUNT, RING_ENTRIES);
      reg_expect(ADDR_IRQ_STATUS, 32'h3);
      for (int lane = 1; lane < LANES; lane++) begin
        send_queue[lane].push_back(packet(200, 1, 64));
      end
      wait_cycles(40);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n + 1 < expected_events[lane].size(); n++) begin
          expected_events[lane][n].flushable = 1'b1;
        end
      end
      if (expected_events[0].size() >= 2) begin
        expected_events[0][expected_events[0].size() - 2].flushable = 1'b0;
        expected_events[0][expected_events[0].size() - 1].flushable = 1'b1;
      end
      reset_then_access(1'b0, 1'b1, ADDR_ID, 1'b0);
      traffic_on[0] = 1'b1;
      reg_expect(ADDR_IRQ_ENABLE, 0);
      wait_pclk(20);
      reg_expect(ADDR_EVT_COUNT, LANES);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq set after an APB reset");
      end
      drain_all();
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected_events[lane].size() != (lane == 0)) begin
          fail($sformatf("lane %0d lost its held event across the APB reset", lane));
        end
      end
      wait_status_ready();
      reg_expect(ADDR_CTRL, 32'hFF);
      reg_expect(ADDR_TICK, 0);
      check_counters_running(2);
      drainer_on = 1'b1;
      wait_cycles(300);

      // Both resets together in mid-traffic
      section("both resets");
      pause_drainer();
      reset_then_access(1'b1, 1'b1, ADDR_SNAP_PKT_PASS, 1'b1);
      reg_expect(ADDR_EVT_COUNT, 0);
      reg_expect(ADDR_IRQ_ENABLE, 0);
      wait_core_ready();
      reg_expect(ADDR_STATUS, 32'h3);
      drainer_on = 1'b1;
      program_quiet_profiles();
      warm_pool();
      start_traffic();
      wait_cycles(300);

      transfer_resets();
      final_checks();
    endtask

    // Test: APB registers, extreme profiles, ring overflow and merge

    task automatic expect_error_in_init(bit write, logic [11:0] address, logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(write, address, data, read_data, error, aborted);
      if (release_seen && cycle - release_cycle < INIT_CYCLES - 8) begin
        if (!error || read_data !== '0) begin
          fail($sformatf("%s of %h during initialization: pslverr %0d data %h", write ? "write" : "read", address,
                         error, read_data));
        end
      end
    endtask

    task automatic ring_overflow();
      stop_traffic();
      wait_idle();
      pause_drainer();
      drain_all();
      reset_then_access(1'b1, 1'b0, ADDR_ID, 1'b0);
      wait_core_ready();
      reg_write(ADDR_STATUS, 32'h2);
      reg_write(ADDR_IRQ_ENABLE, 1);
      wait_pclk(3);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq set with an empty ring");
      end

      // Lane 0 fills the ring, keeps one event and loses two
      section("ring overflow");
      for (int bucket = 0; bucket < 127; bucket++) begin
        send_queue[0].push_back(packet(bucket, 0, 64));
      end
      wait_idle();
      reg_expect(ADDR_EVT_COUNT, 127);
      reg_expect(ADDR_IRQ_STATUS, 32'h1);
      send_queue[0].push_back(packet(127, 0, 64));
      wait_idle();
      reg_expect(ADDR_EVT_COUNT, 128);
      reg_expect(ADDR_IRQ_STATUS, 32'h3);
      for (int bucket = 128; bucket < 258; bucket++) begin
        send_queue[0].push_back(packet(bucket, 0, 64));
      end
      wait_idle();
      reg_expect(ADDR_EVT_COUNT, RING_ENTRIES);
      reg_expect(ADDR_IRQ_STATUS, 32'h3);
      reg_expect(ADDR_STATUS, 32'h5);
      if (apb_irq !== 1'b1) begin
        fail("apb_irq low with a nonempty ring enabled");
      end
      reg_write(ADDR_IRQ_ENABLE, 2);
      wait_pclk(3);
      if (apb_irq !== 1'b1) begin
        fail("apb_irq low with a half-full ring enabled");
      end
      reg_write(ADDR_IRQ_ENABLE, 4);
      wait_pclk(3);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq set by a cleared defaults_restored");
      end
      for (int lane = 1; lane < LANES; lane++) begin
        send_queue[lane].push_back(packet(0, 0, 64));
      end
      send_queue[0].push_back(packet(258, 0, 64));
      wait_idle();
      check_counters(0, 1'b0);

      // Held events drain in rotating order as software frees entries
      popped_log.delete();
      popped_logging = 1'b1;
      drain_all();
      popped_logging = 1'b0;
      if (popped_log.size() != RING_ENTRIES + LANES) begin
        fail($sformatf("%0d events popped after the overflow, expected %0d", popped_log.size(), RING_ENTRIES + LANES));
      end else begin
        for (int n = 0; n < RING_ENTRIES; n++) begin
          if (popped_log[n].lane != 0) begin
            fail($sformatf("ring entry %0d came from lane %0d", n, popped_log[n].lane));
          end
        end
        for (int n = 0; n < LANES; n++) begin
          if (popped_log[RING_ENTRIES + n].lane != (n + 1) % LANES) begin
            fail($sformatf("held event %0d came from lane %0d, expected lane %0d", n, popped_log[RING_ENTRIES + n].lane,
                           (n + 1) % LANES));
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end
      if (count_lost[0] + expected_events[0].size() != 2) begin
        fail($sformatf("lane 0 lost %0d events at overflow, expected 2", count_lost[0] + expected_events[0].size()));
      end
    endtask

    task automatic event_storm();
      longint offset [LANES];
      bit     offset_known [LANES];
      longint stamp;
      int     storm_lost [LANES];
      int     popped;

      stop_traffic();
      wait_idle();
      pause_drainer();
      drain_all();
      reset_then_access(1'b1, 1'b0, ADDR_ID, 1'b0);
      wait_core_ready();
      write_profile(7, make_profile(12'hFFF, 0, 0, 1, 1, 0));

      // A lone lane-7 event sets the merge priority to lane 0
      send_queue[7].push_back(packet(1000, 7, 64));
      wait_idle();
      drain_all();

      // Every lane makes an event in every slot for twenty frames
      section("event storm");
      for (int lane = 0; lane < LANES; lane++) begin
        storm_lost[lane] = count_lost[lane];
      end
      storm_log.delete();
      storm_logging = 1'b1;
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < 20; n++) begin
          send_queue[lane].push_back(packet(100 + n, 7, 64));
        end
      end
      wait_idle();
      storm_logging = 1'b0;
      popped_log.delete();
      popped_logging = 1'b1;
      drain_all();
      popped_logging = 1'b0;

      // Holding-register timing from the stamps of the popped events
      for (int lane = 0; lane < LANES; lane++) begin
        offset_known[lane] = 1'b0;
      end
      foreach (popped_log[n]) begin
        stamp = popped_log[n].verdict_now - ((popped_log[n].verdict_now - longint'(popped_log[n].record[15:0])) & 64'hFFFF);
        if (!offset_known[popped_log[n].lane]) begin
          offset[popped_log[n].lane] = popped_log[n].verdict_now - stamp;
          offset_known[popped_log[n].lane] = 1'b1;
          if (offset[popped_log[n].lane] < -2 || offset[popped_log[n].lane] > 8) begin
            fail($sformatf("lane %0d events stamped %0d ticks before their verdicts", popped_log[n].lane,
                           offset[popped_log[n].lane]));
          end
        end else if (popped_log[n].verdict_now - stamp != offset[popped_log[n].lane]) begin
          fail($sformatf("lane %0d event stamps move against the verdicts", popped_log[n].lane));
        end
      end

      // Merge reference
      merge_count = storm_log.size();
      foreach (storm_log[n]) begin
        if (!offset_known[storm_log[n].lane]) begin
          fail($sformatf("no storm event of lane %0d reached the ring", storm_log[n].lane));
          return;
        end
        merge_cycle[n] = storm_log[n].verdict_now - offset[storm_log[n].lane];
        merge_lane[n] = storm_log[n].lane;
      end
      merge_run(0, RING_ENTRIES);
      if (merge_order_count != popped_log.size()) begin
        fail($sformatf("%0d storm events reached the ring, expected %0d", popped_log.size(), merge_order_count));
      end else begin
        for (int n = 0; n < merge_order_count; n++) begin
          if (popped_log[n].record[63:16] != storm_log[merge_order[n]].record[63:16]) begin
            fail($sformatf("ring entry %0d holds %h, expected %h", n, popped_log[n].record,
                           storm_log[merge_order[n]].record));
            break;
          end
        end
      end
      popped = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (count_lost[lane] - storm_lost[lane] + expected_events[lane].size() != merge_lost[lane]) begin
          fail($sformatf("lane %0d lost %0d storm events, expected %0d", lane,
                         count_lost[lane] - storm_lost[lane] + expected_events[lane].size(), merge_lost[lane]));
        end
        popped += merge_lost[lane];
      end
      $display("event storm: %0d events, %0d lost", merge_count, popped);
      for (int lane = 0; lane < LANES; lane++) begin
        check_counters(lane, 1'b1);
      end
    endtask

    task automatic test_apb();
      logic [11:0] unmapped [$];
      logic [11:0] read_only [$];
      logic [31:0] value;
      profile_t    extremes [$];

      start_run();

      // Core-domain reads in the first cycle after an APB reset alone
      section("core-domain access after an APB reset");
      reset_then_access(1'b0, 1'b1, ADDR_STATUS, 1'b0, 1'b1, 32'h3);
      reset_then_access(1'b0, 1'b1, ADDR_CTRL, 1'b0, 1'b1, 32'hFF);
      reset_then_access(1'b0, 1'b1, ADDR_TICK, 1'b0, 1'b1, 32'h0);

      // Decode
      reg_expect(12'h001, ID_VALUE);
      reg_expect(12'h002, ID_VALUE);
      reg_expect(12'h003, ID_VALUE);
      unmapped = '{12'h01C, 12'h058, 12'h05C, 12'h060, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
      foreach (unmapped[n]) begin
        reg_expect_error(1'b0, unmapped[n], 0, 1'b0);
        reg_expect_error(1'b1, unmapped[n], $urandom, 1'b0);
      end
      read_only = '{ADDR_ID, ADDR_SNAP_PKT_PASS, ADDR_SNAP_PKT_DROP, ADDR_SNAP_BYTES_PASS_LO, ADDR_SNAP_BYTES_PASS_HI,
                    ADDR_SNAP_BYTES_DROP_LO, ADDR_SNAP_BYTES_DROP_HI, ADDR_SNAP_ERRORS, ADDR_SNAP_LOST, ADDR_EVT_COUNT,
                    ADDR_EVT_DATA_LO, ADDR_EVT_DATA_HI, ADDR_IRQ_STATUS};
      foreach (read_only[n]) begin
        reg_expect_error(1'b1, read_only[n], 32'hFFFF_FFFF, 1'b0);
      end
      reg_expect_error(1'b0, ADDR_PROF_WRITE, 0, 1'b1);
      reg_expect_error(1'b0, ADDR_SNAP_CTRL, 0, 1'b1);
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect_error(1'b0, ADDR_EVT_DATA_LO, 0, 1'b1);
      reg_expect_error(1'b0, ADDR_EVT_DATA_HI, 0, 1'b1);

      // Read-write registers, each read twice because a read must leave it alone
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      repeat (2) begin
        reg_expect(ADDR_IRQ_ENABLE, 32'h7);
      end
      reg_write(ADDR_IRQ_ENABLE, 0);
      repeat (2) begin
        reg_expect(ADDR_IRQ_ENABLE, 0);
      end
      value = $urandom;
      reg_write(ADDR_PROF_DATA0, value);
      repeat (2) begin
        reg_expect(ADDR_PROF_DATA0, value);
      end
      reg_write(ADDR_PROF_DATA1, 32'hFFFF_FFFF);
      repeat (2) begin
        reg_expect(ADDR_PROF_DATA1, 32'h3FFF);
      end
      reg_write(ADDR_CTRL, 32'hFFFF_FF5A);
      event_enable = 8'h5A;
      repeat (2) begin
        reg_expect(ADDR_CTRL, 32'h5A);
      end
      set_event_enable(8'hFF);
      tick_skip = 1000000000;
      reg_write(ADDR_TICK, 32'h0001_0002);
      reg_expect(ADDR_TICK, 32'h2);
      tick_divider = 2;
      tick_skip = 2;
      reg_expect(ADDR_STATUS, 32'h3);
      reg_write(ADDR_STATUS, 32'h0);
      reg_expect(ADDR_STATUS, 32'h3);
      reg_expect(ADDR_IRQ_STATUS, 32'h4);
      reg_write(ADDR_STATUS, 32'h2);
      reg_expect(ADDR_STATUS, 32'h1);
      reg_expect(ADDR_IRQ_STATUS, 32'h0);

      // Core-side accesses while the core initializes
      section("accesses during initialization");
      reset_then_access(1'b1, 1'b0, ADDR_CTRL, 1'b1);
      expect_error_in_init(1'b1, ADDR_CTRL, 32'h0F);
      expect_error_in_init(1'b1, ADDR_PROF_WRITE, 3);
      expect_error_in_init(1'b1, ADDR_STATUS, 32'h2);
      expect_error_in_init(1'b0, ADDR_TICK, 0);
      expect_error_in_init(1'b1, ADDR_SNAP_CTRL, 0);
      expect_error_in_init(1'b0, ADDR_SNAP_PKT_PASS, 0);
      wait_core_ready();
      reg_expect(ADDR_CTRL, 32'hFF);
      reg_expect(ADDR_STATUS, 32'h3);
      reg_write(ADDR_STATUS, 32'h2);

      // Extreme profiles, checked through verdicts and events
      section("extreme profiles");
      extremes = '{make_profile(12'hFFF, 8'hFF, 12'hFFF, 8'hFF, 7, 7),
                   make_profile(0, 0, 0, 0, 0, 0),
                   make_profile(0, 8'hFF, 12'h010, 8'h01, 1, 2),
                   make_profile(12'hFFF, 0, 12'hFFF, 8'hFF, 0, 0),
                   make_profile(12'hFFF, 0, 12'h001, 8'h01, 7, 1),
                   make_profile(12'h010, 0, 0, 8'hFF, 1, 1),
                   make_profile(12'hFFF, 8'hFF, 12'hFFF, 0, 0, 7),
                   make_profile(1, 0, 1, 1, 1, 4),
                   make_profile(12'h800, 8'h80, 12'h800, 8'h80, 4, 4),
                   make_profile(12'hFFF, 0, 12'h003, 0, 7, 0),
                   make_profile(12'h001, 8'h01, 12'hFFF, 8'hFF, 0, 3),
                   make_profile(12'hFFF, 8'h00, 12'h000, 8'hFF, 3, 7)};
      foreach (extremes[n]) begin
        write_profile(n, extremes[n]);
      end
      for (int class_id = extremes.size(); class_id < CLASSES; class_id++) begin
        write_profile(class_id, random_profile(1'b1));
      end
      traffic_defaults();
      gap_percent = 15;
      wide_percent = 5;
      repeat_percent = '{25, 15, 15};
      class_high = CLASSES - 1;
      length_low = 0;
      length_high = 300;
      jumbo_percent = 10;
      lag_high = 2000;
      lag_max_percent = 10;
      for (int lane = 0; lane < LANES; lane++) begin
        hash_base[lane] = 64 * lane;
        hash_span[lane] = 8;
        ready_percent[lane] = 90;
      end
      drainer_on = 1'b1;
      start_traffic();
      wait_cycles(1500);
      set_event_enable(8'h5A);
      wait_cycles(800);
      set_event_enable(8'hFF);
      set_tick(5);
      wait_cycles(300);
      set_tick(9);
      wait_cycles(300);
      final_checks();

      ring_overflow();
      event_storm();
      final_checks();
    endtask

    // Test: backpressure

    task automatic test_backpressure();
      start_run();
      set_tick(7);
      program_quiet_profiles();
      traffic_defaults();
      repeat_percent = '{15, 10, 10};
      for (int lane = 0; lane < LANES; lane++) begin
        hash_span[lane] = 32;
      end
      drainer_on = 1'b1;
      start_traffic();
      wait_cycles(200);

      // Every lane stalls until its credits run out
      section("credit stall");
      for (int lane = 0; lane < LANES; lane++) begin
        ready_hold_low[lane] = 1'b1;
      end
      wait_cycles(300);
      for (int lane = 0; lane < LANES; lane++) begin
        if (outstanding[lane] != CREDITS || desc_ready[lane] !== 1'b0) begin
          fail($sformatf("lane %0d holds %0d descriptors with desc_ready %b after a long stall", lane,
                         outstanding[lane], desc_ready[lane]));
        end
        ready_hold_low[lane] = 1'b0;
      end
      wait_cycles(200);

      // Staggered stalls
      for (int round = 0; round < 8; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          ready_hold_low[lane] = $urandom_range(1);
        end
        wait_cycles($urandom_range(200, 20));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        ready_hold_low[lane] = 1'b0;
        ready_percent[lane] = $urandom_range(90, 10);
      end
      gap_percent = 10;
      wait_cycles(2000);
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = $urandom_range(1) ? 50 : 100;
      end
      wait_cycles(1000);
      final_checks();

      // Zero-length packets pass at full rate until every lane's pass count has carried out of its low 16 bits
      section("packet counter carry");
      traffic_defaults();
      length_low = 0;
      length_high = 0;
      hash_span = '{default: 16};
      start_traffic();
      while (!passed_at_least(PASS_CARRY)) begin
        wait_cycles(1000);
      end
      final_checks();
    endtask

    function automatic bit passed_at_least(longint count);
      for (int lane = 0; lane < LANES; lane++) begin
        if (count_pass[lane] < count) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Test: time wrap and the refresh sweep

    // Large packets empty the bucket, then halving lengths measure what is left to a byte
    task automatic slow_visit(int first, int count, int class_id, int full_packets);
      int bucket;
      int lag;
      descriptor_t descriptor;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < count; n++) begin
          bucket = first + n;
          lag = $urandom_range(3) == 0 ? MAX_WAIT : $urandom_range(MAX_WAIT);
          for (int k = 0; k < full_packets + 14; k++) begin
            descriptor = packet(bucket, class_id, k < full_packets ? 16383 : 8192 >> (k - full_packets + 1));
            descriptor.lag = lag;
            send_queue[lane].push_back(descriptor);
          end
        end
      end
    endtask

    task automatic test_time();
      start_run();
      write_profile(0, make_profile(1, 0, 12'hFFF, 0, 0, 7));
      write_profile(1, make_profile(2, 0, 12'h100, 1, 2, 2));
      write_profile(2, make_profile(12'h040, 1, 12'h020, 8, 1, 1));
      write_profile(3, make_profile(1, 0, 12'h200, 0, 0, 7));
      traffic_defaults();
      gap_percent = 60;
      gap_max = 6;
      class_low = 1;
      class_high = 2;
      lag_high = MAX_WAIT;
      lag_max_percent = 20;
      for (int lane = 0; lane < LANES; lane++) begin
        hash_span[lane] = 64;
        for (int bucket = 512; bucket < 560; bucket++) begin
          bucket_reserved[lane][bucket] = 1'b1;
        end
      end
      wide_percent = 0;
      drainer_on = 1'b1;
      start_traffic();

      // Buckets 512-527 every 22,000 ticks, 528-543 after 44,000, 544-559 once before and once after the wrap
      slow_visit(512, 16, 0, 70);
      slow_visit(528, 32, 3, 10);
      wait_cycles(22000);
      slow_visit(512, 16, 0, 24);
      wait_cycles(22000);
      slow_visit(512, 16, 0, 24);
      slow_visit(528, 16, 3, 10);
      while (now_unwrapped < 65536 + 1500) begin
        @(negedge clk);
      end
      slow_visit(512, 16, 0, 24);
      slow_visit(544, 16, 3, 10);
      wait_cycles(3000);
      final_checks();
      if (now_unwrapped < 65536) begin
        fail("the time base never wrapped");
      end
    endtask

    // Test: scan shift, then back to function through a reset

    task automatic test_clock_access(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected);
      int waits;
      bench_psel = 1'b1;
      bench_penable = 1'b0;
      bench_pwrite = write;
      bench_paddr = address;
      bench_pwdata = data;
      -> apb_drive;
      @(negedge clk);
      bench_penable = 1'b1;
      -> apb_drive;
      waits = 0;
      while (apb_pready !== 1'b1 && waits <= APB_TIMEOUT) begin
        @(negedge clk);
        waits++;
      end
      if (apb_pready !== 1'b1) begin
        fail($sformatf("APB access to %h on the test clock hung", address));
      end else if (apb_pslverr !== 1'b0 || (!write && apb_prdata !== expected)) begin
        fail($sformatf("APB %s of %h on the test clock: pslverr %b data %h, expected %h", write ? "write" : "read",
                       address, apb_pslverr, apb_prdata, expected));
      end
      @(negedge clk);
      bench_psel = 1'b0;
      bench_penable = 1'b0;
      bench_pwrite = 1'b0;
      -> apb_drive;
      @(negedge clk);
    endtask

    // Tester steps with the clocks stopped (specification, section "Clocks and modes")

    // Parks clk low after a falling edge and holds pclk low, and returns once neither has had an edge for
    // SCAN_QUIET_NS. +break_pclk_rule leaves pclk running, for the negative check in tb/scan_rule.mk.
    task automatic stop_clocks();
      longint wait_ps;
      pclk_was_running = !pclk_stopped;
      clock_hold = 1'b1;
      if (!break_pclk_rule) begin
        pclk_stopped = 1'b1;
      end
      @(clock_parked);
      forever begin
        if (pclk_stopped && pclk === 1'b1) begin
          @(negedge pclk);
        end
        wait_ps = quiet_ps() - (now_ps() - clock_edge_ps);
        if (pclk_stopped && quiet_ps() - (now_ps() - pclk_edge_ps) > wait_ps) begin
          wait_ps = quiet_ps() - (now_ps() - pclk_edge_ps);
        end
        if (wait_ps <= 0) begin
          break;
        end
        #(wait_ps / 1000.0);
      end
    endtask

    // Restarts clk SCAN_QUIET_NS after the last change, and pclk too if it ran before stop_clocks
    task automatic start_clocks();
      #(SCAN_QUIET_NS);
      pclk_stopped = !pclk_was_running;
      clock_hold = 1'b0;
      -> clock_release;
    endtask

    // Changes test_mode and scan_en with the clocks stopped, and switches the clock source
    task automatic change_test_inputs(logic test_mode_value, logic scan_en_value, bit on_test_clock);
      bench_test_mode = test_mode_value;
      bench_scan_en = scan_en_value;
      -> test_drive;
      test_clock = on_test_clock;
    endtask

    task automatic set_test_inputs(logic test_mode_value, logic scan_en_value, bit on_test_clock);
      stop_clocks();
      change_test_inputs(test_mode_value, scan_en_value, on_test_clock);
      start_clocks();
    endtask

    // Sets the descriptor and verdict ports for the test modes with the monitor off, outside shift
    task automatic hold_functional_inputs(bit offer, bit ready);
      monitor_on = 1'b0;
      bench_offer = offer;
      bench_ready = ready;
      -> hold_drive;
    endtask

    // Asserts or releases both resets in capture with clk stopped. +break_capture_reset changes them at a
    // falling edge of the running clk instead, for the negative check in tb/scan_rule.mk.
    task automatic capture_resets(bit asserted);
      if (break_capture_reset) begin
        @(negedge clk);
      end else begin
        stop_clocks();
      end
      bench_rst_n = !asserted;
      bench_presetn = !asserted;
      -> reset_drive;
      if (!break_capture_reset) begin
        start_clocks();
      end
    endtask

    // Back in function: both resets, then traffic with every check on
    task automatic function_after_test_mode();
      repeat (4) @(negedge clk);
      bench_rst_n = 1'b0;
      bench_presetn = 1'b0;
      -> reset_drive;
      repeat (4) @(negedge clk);
      monitor_on = 1'b1;
      #(50.0);
      bench_rst_n = 1'b1;
      bench_presetn = 1'b1;
      -> reset_drive;
      wait_core_ready();
      check_codewords = 1'b1;
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(ADDR_STATUS, 32'h3);
      reg_expect(ADDR_EVT_COUNT, 0);
      program_quiet_profiles();
      traffic_defaults();
      gap_percent = 10;
      repeat_percent = '{20, 10, 10};
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 80;
      end
      drainer_on = 1'b1;
      start_traffic();
      wait_cycles(1000);
      final_checks();
    endtask

    // Test: scan shift, then back to function through a reset

    task automatic test_shift();
      real start_ns;
      real slot_start_ns [GROUPS];
      int  shift_edges;
      start_run();
      program_quiet_profiles();
      traffic_defaults();
      drainer_on = 1'b1;
      start_traffic();
      wait_cycles(300);
      final_checks();

      // Shift, with no descriptor offered and verdicts taken
      section("shift");
      @(negedge clk);
      monitor_on = 1'b0;
      release_seen = 1'b0;
      check_codewords = 1'b0;
      stop_clocks();
      hold_functional_inputs(1'b0, 1'b1);
      #(SCAN_QUIET_NS);
      change_test_inputs(1'b1, 1'b1, 1'b1);
      start_clocks();
      @(posedge clk);
      start_ns = $realtime;
      shift_edges = 0;
      repeat (SHIFT_CYCLES) begin
        @(negedge clk);
        shift_edges++;

        // Edge n after scan_en rises clocks group (n - 1) mod 5, because group_select rests on group 0
        if (shift_edges > SLOT_AFTER_EDGES && shift_edges <= SLOT_AFTER_EDGES + GROUPS) begin
          slot_start_ns[(shift_edges - 1) % GROUPS] = clock_rise_ps / 1000.0 - SLOT_LEAD_NS;
        end

        bench_scan_in = {$urandom, $urandom, $urandom};
        -> test_drive;

        // +break_falling_edge changes scan_in on a rising edge in shift, for the negative check in tb/scan_rule.mk
        if (break_falling_edge && shift_edges == SLOT_AFTER_EDGES) begin
          @(posedge clk);
          bench_scan_in = ~bench_scan_in;
          -> test_drive;
        end

        // +break_shift_hold_rule changes a functional input in shift, for the negative check in tb/scan_rule.mk
        if (break_shift_hold_rule && shift_edges == SLOT_AFTER_EDGES) begin
          bench_pwdata = ~bench_pwdata;
          -> apb_drive;
        end
      end
      @(posedge clk);
      $display("FIGURE shift_start_ns %0.2f", start_ns);
      $display("FIGURE shift_end_ns %0.2f", $realtime);
      for (int group = 0; group < GROUPS; group++) begin
        $display("FIGURE group%0d_slot_start_ns %0.2f", group, slot_start_ns[group]);
        $display("FIGURE group%0d_slot_end_ns %0.2f", group, slot_start_ns[group] + 2.0 * TEST_CLOCK_HALF_NS);
      end

      // Capture: the APB side runs on the test clock and its resets bypass the synchronizers, so its
      // registers answer with pclk stopped
      section("capture");
      pclk_stopped = 1'b1;
      // +break_scan_rule drops scan_en with clk running, for the negative check in tb/scan_rule.mk
      if (break_scan_rule) begin
        @(negedge clk);
        bench_scan_en = 1'b0;
        -> test_drive;
      end else begin
        set_test_inputs(1'b1, 1'b0, 1'b1);
      end
      capture_resets(1'b1);
      repeat (TEST_RESET_CYCLES) @(negedge clk);
      capture_resets(1'b0);
      repeat (4) @(negedge clk);

      // +break_capture_scan_in changes scan_in in capture, for the negative check in tb/scan_rule.mk
      if (break_capture_scan_in) begin
        bench_scan_in = ~bench_scan_in;
        -> test_drive;
      end
      test_clock_access(1'b0, ADDR_ID, 0, ID_VALUE);
      test_clock_access(1'b1, ADDR_IRQ_ENABLE, 5, 0);
      test_clock_access(1'b0, ADDR_IRQ_ENABLE, 0, 5);
      test_clock_access(1'b1, ADDR_IRQ_ENABLE, 0, 0);

      section("back to function");
      set_test_inputs(1'b0, 1'b0, 1'b0);
      pclk_stopped = 1'b0;
      function_after_test_mode();
    endtask

    // Test: group clock stagger, seen at the ports

    // Each phase starts and ends with the clocks stopped. A flow phase offers the same descriptor on every lane
    // with verdicts held, so each lane takes CREDITS descriptors, one per frame after the first, and stops with
    // its verdicts queued and nothing in flight. The first descriptor waits for the lane's send cycle, where the
    // second is taken, and its verdict shows send_to_verdict group 4 cycles after that.
    task automatic stagger_flow(logic test_mode_value, logic scan_en_value, int edges, int send_to_verdict);
      string name;
      int    latency;
      name = state_name({test_mode_value, scan_en_value});
      hold_functional_inputs(1'b1, 1'b0);
      #(SCAN_QUIET_NS);
      stagger_begin();
      change_test_inputs(test_mode_value, scan_en_value, 1'b1);
      start_clocks();
      repeat (edges) @(negedge clk);
      stop_clocks();
      for (int lane = 0; lane < LANES; lane++) begin
        if (stagger_accepts[lane].size() != CREDITS) begin
          fail($sformatf("stagger: lane %0d took %0d descriptors in %s, expected %0d", lane,
                         stagger_accepts[lane].size(), name, CREDITS));
          continue;
        end
        for (int n = 2; n < CREDITS; n++) begin
          if (stagger_accepts[lane][n] - stagger_accepts[lane][n - 1] != FRAME_CYCLES) begin
            fail($sformatf("stagger: lane %0d took descriptors %0d and %0d of %s %0d group 4 cycles apart", lane,
                           n - 1, n, name, stagger_accepts[lane][n] - stagger_accepts[lane][n - 1]));
          end
        end
        latency = stagger_first_verdict[lane] - stagger_accepts[lane][1];
        if (latency != send_to_verdict) begin
          fail($sformatf("stagger: lane %0d's first verdict in %s came %0d group 4 cycles after its send, not %0d",
                         lane, name, latency, send_to_verdict));
        end
      end
    endtask

    // A drain phase withdraws the descriptors and takes the queued verdicts, CREDITS on every lane
    task automatic stagger_drain(int edges);
      #(SCAN_QUIET_NS);
      hold_functional_inputs(1'b0, 1'b1);
      stagger_begin();
      start_clocks();
      repeat (edges) @(negedge clk);
      stop_clocks();
      for (int lane = 0; lane < LANES; lane++) begin
        if (stagger_taken[lane] != CREDITS || stagger_accepts[lane].size() != 0) begin
          fail($sformatf("stagger: lane %0d gave %0d verdicts and took %0d descriptors in %s, expected %0d and none",
                         lane, stagger_taken[lane], stagger_accepts[lane].size(), state_name(stagger_state), CREDITS));
        end
      end
    endtask

    // With test_mode low every gate is open whatever scan_en is, and a verdict shows SEND_TO_VERDICT cycles after
    // its send cycle as in function. In shift group 4 takes each partition output in the same 10 ns window in
    // which the partition's clock made it, so the verdict shows a cycle earlier. A partition clocked on other
    // edges than its own slot changes that count. Group 4's outputs are checked on every edge (stagger_step).
    task automatic test_stagger();
      start_run();
      @(negedge clk);
      monitor_on = 1'b0;
      release_seen = 1'b0;
      stop_clocks();

      section("scan_en without test_mode");
      stagger_flow(1'b0, 1'b1, STAGGER_FLOW_CYCLES, SEND_TO_VERDICT);
      stagger_drain(STAGGER_DRAIN_CYCLES);

      section("shift");
      stagger_flow(1'b1, 1'b1, GROUPS * STAGGER_FLOW_CYCLES, SEND_TO_VERDICT - 1);

      section("capture");
      change_test_inputs(1'b1, 1'b0, 1'b1);
      stagger_drain(STAGGER_DRAIN_CYCLES);
      stagger_on = 1'b0;

      section("back to function");
      change_test_inputs(1'b0, 1'b0, 1'b0);
      start_clocks();
      function_after_test_mode();
    endtask

    // Test: cases of the Python reference model

    function automatic bit case_file(string name);
      int handle;
      handle = $fopen(name, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s is missing", name));
        return 1'b0;
      end
      $fclose(handle);
      return 1'b1;
    endfunction

    task automatic test_model_cases();
      decoded_t    decoded;
      outcome_t    outcome;
      sweep_t      swept;
      bucket_t     bucket;
      profile_t    profile;
      logic [63:0] expected_word;
      int          checked;
      int          driven;
      int          skipped;
      profile_t    class_of [CLASSES];
      int          used_classes;
      int          lane;
      int          next_bucket [LANES];
      longint      age;
      descriptor_t descriptor;
      logic [63:0] mask;

      for (int n = 0; n < 4096; n++) begin
        secded_cases[n] = '1;
        update_cases[n] = '1;
        sweep_cases[n] = '1;
      end
      if (!case_file("tests/cases/secded.hex") || !case_file("tests/cases/bucket_update.hex")
          || !case_file("tests/cases/sweep.hex")) begin
        return;
      end
      $readmemh("tests/cases/secded.hex", secded_cases);
      $readmemh("tests/cases/bucket_update.hex", update_cases);
      $readmemh("tests/cases/sweep.hex", sweep_cases);

      // SEC-DED
      checked = 0;
      for (int n = 0; n < 4096 && secded_cases[n] !== '1; n++) begin
        if (secded_encode(secded_cases[n][247:192]) !== secded_cases[n][191:128]) begin
          fail($sformatf("secded case %0d: encode gives %h", n, secded_encode(secded_cases[n][247:192])));
        end
        decoded = secded_decode(secded_cases[n][127:64]);
        if (decoded.data !== secded_cases[n][63:8] || decoded.corrected !== secded_cases[n][4]
            || decoded.uncorrectable !== secded_cases[n][0]) begin
          fail($sformatf("secded case %0d: decode gives %h %b %b", n, decoded.data, decoded.corrected,
                         decoded.uncorrectable));
        end
        checked++;
      end
      $display("secded cases: %0d", checked);

      // Bucket update
      checked = 0;
      for (int n = 0; n < 4096 && update_cases[n] !== '1; n++) begin
        bucket = data_bucket(update_cases[n][223:168]);
        profile = update_cases[n][165:120];
        outcome = bucket_update(bucket, profile, update_cases[n][119:104], update_cases[n][101:88],
                                update_cases[n][84], 1'b1);
        if (bucket_data(outcome.bucket) !== update_cases[n][83:28] || outcome.pass !== update_cases[n][24]
            || outcome.make_event !== update_cases[n][20]
            || (outcome.make_event && (outcome.cause !== update_cases[n][17:16]
                                       || outcome.bucket.rate !== update_cases[n][15:0]))) begin
          fail($sformatf("update case %0d: bucket %h pass %b event %b cause %0d", n, bucket_data(outcome.bucket),
                         outcome.pass, outcome.make_event, outcome.cause));
        end
        checked++;
      end
      $display("bucket update cases: %0d", checked);

      // Sweep
      checked = 0;
      for (int n = 0; n < 4096 && sweep_cases[n] !== '1; n++) begin
        swept = sweep_update(sweep_cases[n][151:88], sweep_cases[n][87:72]);
        expected_word = swept.write ? secded_encode(swept.data) : 64'b0;
        if (swept.write !== sweep_cases[n][68] || (swept.write && swept.corrected) !== sweep_cases[n][64]
            || expected_word !== sweep_cases[n][63:0]) begin
          fail($sformatf("sweep case %0d: write %b corrected %b word %h", n, swept.write, swept.corrected, expected_word));
        end
        checked++;
      end
      $display("sweep cases: %0d", checked);

      // Bucket cases through the lanes: the fresh bucket's word is turned into the case's word by the fault mask
      start_run();
      traffic_defaults();
      drainer_on = 1'b1;
      used_classes = 0;
      driven = 0;
      skipped = 0;
      for (int l = 0; l < LANES; l++) begin
        next_bucket[l] = 0;
      end
      lane = 0;
      for (int n = 0; n < 4096 && update_cases[n] !== '1; n++) begin
        int class_id;
        profile = update_cases[n][165:120];
        class_id = -1;
        for (int c = 0; c < used_classes; c++) begin
          if (class_of[c] == profile) begin
            class_id = c;
          end
        end
        if (class_id < 0 && used_classes < CLASSES) begin
          class_id = used_classes;
          class_of[class_id] = profile;
          used_classes++;
          write_profile(class_id, profile);
        end
        bucket = data_bucket(update_cases[n][223:168]);
        age = (now_unwrapped - longint'(bucket.last)) & 64'hFFFF;
        if (class_id < 0 || (age >= SWEEP_MIN_AGE - 256 && age < 2 * SWEEP_MIN_AGE + 256)) begin
          skipped++;
          continue;
        end
        mask = secded_encode(bucket_data(initial_bucket())) ^ secded_encode(update_cases[n][223:168]);
        if (update_cases[n][84]) begin
          mask ^= double_flip();
        end
        inject(lane, next_bucket[lane], mask, 1'b0);
        lane_poisoned[lane][next_bucket[lane]] = update_cases[n][84];
        descriptor = packet(next_bucket[lane], class_id, update_cases[n][101:88]);
        descriptor.fixed_arrival = 1'b1;
        descriptor.arrival = update_cases[n][119:104];
        descriptor.given = 1'b1;
        descriptor.given_pass = update_cases[n][24];
        descriptor.given_event = update_cases[n][20];
        descriptor.given_cause = update_cases[n][17:16];
        descriptor.given_rate = update_cases[n][15:0];
        send_queue[lane].push_back(descriptor);
        next_bucket[lane]++;
        lane = (lane + 1) % LANES;
        driven++;
      end
      $display("bucket update cases through the lanes: %0d, %0d left out", driven, skipped);
      final_checks();
    endtask

  endclass

  sequences run;

  int           probe_lane;
  logic [247:0] secded_cases [0:4095];
  logic [223:0] update_cases [0:4095];
  logic [151:0] sweep_cases [0:4095];

  // Event drainer in the background
  initial begin
    forever begin
      @(negedge pclk);
      if (drainer_on && presetn && run != null) begin
        int popped;
        drainer_busy = 1'b1;
        run.drain_once(popped);
        drainer_busy = 1'b0;
        run.wait_pclk(4);
      end
    end
  end

  // Watchdog

  initial begin
    real limit_us;
    limit_us = 400.0;
    if ($value$plusargs("watchdog_us=%f", limit_us)) begin
      $display("watchdog %0.1f us", limit_us);
    end
    #(limit_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Main

  initial begin
    int seed;
    error_count = 0;
    cycle = 0;
    monitor_on = 1'b1;
    core_reset_pending = 1'b0;
    rst_n_at_posedge = 1'b0;
    reset_posedges = 0;
    release_seen = 1'b0;
    release_cycle = 0;
    now_unwrapped = 0;
    last_time_now = '0;
    last_tick_cycle = -1;
    tick_divider = 0;
    tick_skip = 2;
    window_remaining = 0;
    window_verdicts = 0;
    latency_max = 0;
    latency_min = 1000;
    drainer_on = 1'b0;
    drainer_busy = 1'b0;
    popped_logging = 1'b0;
    storm_logging = 1'b0;
    apb_busy = 1'b0;
    apb_reset_count = 0;
    pclk_since_reset = 0;
    probe_lane = 0;
    inject_serial = 0;
    inject_applied = 0;
    check_codewords = 1'b0;
    model_errors = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      have_current[lane] = 1'b0;
      traffic_on[lane] = 1'b0;
      commit_serial[lane] = 0;
      probe_done[lane] = 1'b0;
      probe_pass[lane] = 1'b0;
      window_accepted[lane] = 0;
      for (int n = 0; n < 3; n++) begin
        recent_hash[lane][n] = 0;
      end
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        bucket_reserved[lane][bucket] = 1'b0;
      end
    end
    for (int class_id = 0; class_id < CLASSES; class_id++) begin
      class_blocked[class_id] = 1'b0;
    end
    on_core_reset();
    run = new();
    run.traffic_defaults();

    // Inputs from time zero, both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    desc_valid = '0;
    desc_hash = '0;
    desc_length = '0;
    desc_class = '0;
    desc_arrival = '0;
    verdict_ready = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bench_rst_n = 1'b0;
    bench_presetn = 1'b0;
    bench_psel = 1'b0;
    bench_penable = 1'b0;
    bench_pwrite = 1'b0;
    bench_paddr = '0;
    bench_pwdata = '0;
    bench_test_mode = 1'b0;
    bench_scan_en = 1'b0;
    bench_scan_in = '0;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    break_scan_rule = $test$plusargs("break_scan_rule");
    break_pclk_rule = $test$plusargs("break_pclk_rule");
    break_shift_hold_rule = $test$plusargs("break_shift_hold_rule");
    break_falling_edge = $test$plusargs("break_falling_edge");
    break_capture_reset = $test$plusargs("break_capture_reset");
    break_capture_scan_in = $test$plusargs("break_capture_scan_in");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    $display("test %s", test_name);

    case (test_name)
      "attack": run.test_attack();
      "mixed": run.test_mixed();
      "errors": run.test_errors();
      "resets": run.test_resets();
      "apb": run.test_apb();
      "backpressure": run.test_backpressure();
      "time": run.test_time();
      "shift": run.test_shift();
      "stagger": run.test_stagger();
      "model_cases": run.test_model_cases();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    if (model_errors != 0) begin
      fail($sformatf("%0d SRAM model errors", model_errors));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("verdict latency without contention: %0d to %0d cycles", latency_min, latency_max);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", error_count);
    end
    $finish;
  end

endmodule
