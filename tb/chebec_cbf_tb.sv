// Top-level testbench of chebec_cbf

`timescale 1ns / 1ps
`include "cbf_config.vh"

module chebec_cbf_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 8192;
  localparam int DRAIN_CYCLES = 2000;
  localparam int MAX_ERRORS = 8;

  // Stimulus and expectation entry codes
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_SEGMENT = 4'd4;
  localparam logic [3:0] OP_WAIT = 4'd5;
  localparam logic [3:0] OP_BLOCK = 4'd6;
  localparam logic [3:0] OP_SETTINGS = 4'd8;
  localparam logic [3:0] OP_END = 4'd15;

  // Clock and reset
  real    period_ns = 0.9009;
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  longint cycle = 0;

  // Channel port
  logic         ch_valid = 1'b0;
  logic         ch_ready;
  logic         ch_type = 1'b0;
  logic [191:0] ch_data = '0;

  // Report port
  logic         rpt_valid;
  logic         rpt_ready;
  logic         rpt_last;
  logic [255:0] rpt_data;
  logic         mac_accept = 1'b1;

  // Scan held in functional mode
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  chebec_cbf dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .ch_valid  (ch_valid),
    .ch_ready  (ch_ready),
    .ch_type   (ch_type),
    .ch_data   (ch_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // MAC model, reset only through the block's reset connection
  wire mac_rst_n;
  assign mac_rst_n = core_rst_n;

  cbf_mac_receiver u_mac (
    .clk      (core_clk),
    .rst_n    (mac_rst_n),
    .cycle    (cycle),
    .accept   (mac_accept),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_last (rpt_last),
    .rpt_data (rpt_data)
  );

  // Vectors
  logic [199:0] stim [0:STIM_DEPTH-1];
  logic [263:0] expect_mem [0:EXPECT_DEPTH-1];
  string        test_name = "";
  string        cases_dir = "tests/cases";

  // Run settings
  int      ch_gap_pct = 0;
  int      ch_gap_max = 1;
  int      rpt_stall_pct = 0;
  int      rpt_stall_max = 1;
  int      rpt_ready_period = 0;
  int      reset_edges = 5;
  bit      workload = 1'b0;
  bit      withdraw = 1'b0;
  longint  watchdog_cycles = 0;
  longint  progress_limit = 0;
  int      workload_tones = 0;
  int      seed = 1;

  // Pseudo-random streams
  logic [31:0] ch_random = 32'h1;
  logic [31:0] rpt_random = 32'h2;
  logic [31:0] data_random = 32'h3;

  // Channel driver
  int      stim_index = 1;
  bit      offering = 1'b0;
  bit      gap_decided = 1'b0;
  int      gap_left = 0;
  longint  idle_left = 0;
  bit      driver_done = 1'b0;
  bit      force_offer = 1'b1;
  longint  ch_beats = 0;
  longint  segment_ch_beats = 0;
  longint  segment_rx_base = 0;
  int      segment_reports = 0;
  int      segment = 0;

  // Armed mid-traffic reset
  bit      armed = 1'b0;
  longint  arm_rx_beats = 0;
  longint  arm_ch_beats = 0;
  int      arm_edges = 5;
  longint  arm_delay = 0;
  bit      arm_met = 1'b0;
  bit      arm_cut_report = 1'b0;
  bit      arm_channel_busy = 1'b0;

  // Reset window of the latest reset
  bit      reset_active = 1'b1;
  longint  reset_edge0 = 1;
  longint  reset_release = 6;
  bit      first_after_reset = 1'b1;
  int      resets_done = 0;
  longint  reset_pending [$];

  // Report port state
  int      rpt_stall_left = 0;
  longint  rpt_block_left = 0;
  bit      held_valid = 1'b0;
  logic    held_last = 1'b0;
  logic [255:0] held_data = '0;

  // Checker
  int      expect_ptr = 0;
  int      reports_checked = 0;
  longint  beats_checked = 0;
  longint  last_beat_cycle [$];
  int      last_beat_tones [$];
  int      errors = 0;
  longint  last_progress = 0;
  longint  last_rx_total = 0;
  bit      draining = 1'b0;
  longint  drain_end = 0;
  bit      finished = 1'b0;

  // Back-pressure seen on the channel port
  longint  ch_held_cycles = 0;
  longint  ch_held_run = 0;
  longint  ch_held_longest = 0;

  // Advance a xorshift stream
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string edge_name(input longint at);
    if (at >= reset_release) return $sformatf("R+%0d", at - reset_release);
    return $sformatf("%0d", at - reset_edge0);
  endfunction

  function automatic int first_set_bit(input logic [255:0] value);
    for (int i = 0; i < 256; i++)
      if (value[i]) return i;
    return -1;
  endfunction

  task automatic stop_run();
    $display("[%0d] run %s: %0d errors, %0d reports and %0d beats checked, %0d channel beats sent",
             cycle, test_name, errors, reports_checked, beats_checked, ch_beats);
    $display("[%0d] channel port held off for %0d cycles with a beat offered, longest %0d cycles",
             cycle, ch_held_cycles, ch_held_longest);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL %s", test_name);
    $error("chebec_cbf_tb: run %s failed with %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= MAX_ERRORS && !finished) begin
      $display("[%0d] stopping after %0d errors", cycle, errors);
      finished = 1'b1;
      stop_run();
    end
  endtask

  // Skip the rest of the segment that a reset cut
  task automatic next_expect_segment();
    int skipped;
    skipped = 0;
    while (expect_ptr < EXPECT_DEPTH && expect_mem[expect_ptr][263:260] == OP_BEAT) begin
      if (expect_mem[expect_ptr][256]) skipped = skipped + 1;
      expect_ptr = expect_ptr + 1;
    end
    if (expect_ptr >= EXPECT_DEPTH || expect_mem[expect_ptr][263:260] != OP_SEGMENT) begin
      fail("expectation file has no segment for the reset");
      return;
    end
    expect_ptr = expect_ptr + 1;
    segment = segment + 1;
    $display("[%0d] checker: segment %0d starts, %0d reports of the previous segment discarded by the reset",
             cycle, segment, skipped);
  endtask

  // Compare one complete report with the expectation
  task automatic check_report(input int beats, input longint delivered);
    logic [255:0] got;
    logic [263:0] entry;
    bit           got_last;
    int           mismatches;
    int           first_bad;
    mismatches = 0;
    first_bad = -1;
    for (int i = 0; i < beats; i++) begin
      got = u_mac.report_q.pop_front();
      got_last = (i == beats - 1);
      if (expect_ptr >= EXPECT_DEPTH) begin
        entry = '0;
      end else begin
        entry = expect_mem[expect_ptr];
      end
      if (entry[263:260] != OP_BEAT) begin
        if (mismatches == 0)
          $display("[%0d] report %0d beat %0d: got %s%064h, expected no further report beat",
                   cycle, reports_checked, i, got_last ? "last " : "", got);
        mismatches = mismatches + 1;
        if (first_bad < 0) first_bad = i;
      end else begin
        if (entry[255:0] !== got || entry[256] !== got_last) begin
          if (first_bad < 0) begin
            first_bad = i;
            $display("[%0d] report %0d (segment %0d) beat %0d of %0d mismatches:",
                     cycle, reports_checked, segment, i, beats);
            $display("    got      last=%0d data=%064h", got_last, got);
            $display("    expected last=%0d data=%064h", entry[256], entry[255:0]);
            if (entry[255:0] !== got)
              $display("    first differing report bit %0d", i * 256 + first_set_bit(entry[255:0] ^ got));
          end
          mismatches = mismatches + 1;
        end
        expect_ptr = expect_ptr + 1;
      end
      beats_checked = beats_checked + 1;
    end
    if (mismatches != 0) begin
      fail($sformatf("report %0d: %0d of %0d beats differ from the model, first at beat %0d",
                     reports_checked, mismatches, beats, first_bad));
    end else begin
      $display("[%0d] checker: report %0d matches (%0d beats)", cycle, reports_checked, beats);
    end
    reports_checked = reports_checked + 1;
    segment_reports = segment_reports + 1;
    last_beat_cycle.push_back(delivered);
  endtask

  // Read settings and vectors
  initial begin
    int fd;
    string stim_file;
    string expect_file;
    logic [199:0] settings;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9009;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $error("chebec_cbf_tb: no test named");
      $finish;
    end
    void'($value$plusargs("cases=%s", cases_dir));
    stim_file = {cases_dir, "/bench_", test_name, "_in.hex"};
    expect_file = {cases_dir, "/bench_", test_name, "_out.hex"};
    fd = $fopen(stim_file, "r");
    if (fd != 0) $fclose(fd);
    if (fd == 0) begin
      $display("ERROR cannot open %s", stim_file);
      $display("BENCH FAIL");
      $error("chebec_cbf_tb: missing vectors");
      $finish;
    end
    fd = $fopen(expect_file, "r");
    if (fd != 0) $fclose(fd);
    if (fd == 0) begin
      $display("ERROR cannot open %s", expect_file);
      $display("BENCH FAIL");
      $error("chebec_cbf_tb: missing vectors");
      $finish;
    end
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '0;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_mem);

    // Decode the settings entry
    settings = stim[0];
    if (settings[199:196] != OP_SETTINGS) begin
      $display("ERROR %s does not start with a settings entry", stim_file);
      $display("BENCH FAIL");
      $error("chebec_cbf_tb: bad vectors");
      $finish;
    end
    ch_gap_pct = int'(settings[7:0]);
    ch_gap_max = int'(settings[23:8]);
    rpt_stall_pct = int'(settings[31:24]);
    rpt_stall_max = int'(settings[47:32]);
    reset_edges = int'(settings[55:48]);
    workload = settings[56];
    withdraw = settings[57];
    watchdog_cycles = longint'(settings[95:64]);
    workload_tones = int'(settings[127:96]);
    progress_limit = longint'(settings[159:128]);
    rpt_ready_period = int'(settings[175:160]);
    seed = int'(settings[191:176]);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    if (ch_gap_max < 1) ch_gap_max = 1;
    if (rpt_stall_max < 1) rpt_stall_max = 1;

    ch_random = 32'h9e3779b9 ^ (32'(seed) * 32'd2654435761);
    rpt_random = 32'h7f4a7c15 ^ (32'(seed) * 32'd40503);
    data_random = 32'h2545f491 ^ 32'(seed);
    if (ch_random == 0) ch_random = 32'h1;
    if (rpt_random == 0) rpt_random = 32'h2;
    if (data_random == 0) data_random = 32'h3;

    $display("chebec_cbf_tb: run %s, lanes %0d, period %0.4f ns, seed %0d", test_name, `CBF_LANES, period_ns, seed);
    $display("chebec_cbf_tb: channel gaps %0d%% up to %0d, report stalls %0d%% up to %0d, ready period %0d, reset %0d edges",
             ch_gap_pct, ch_gap_max, rpt_stall_pct, rpt_stall_max, rpt_ready_period, reset_edges);

    // Offer the first beat while the reset is applied
    stim_index = 1;
    reset_active = 1'b1;
    reset_edge0 = 1;
    reset_release = 1 + reset_edges;
    first_after_reset = 1'b1;
    force_offer = 1'b1;
    reset_pending.delete();
    while (stim[stim_index][199:196] == OP_SETTINGS) stim_index = stim_index + 1;
    if (stim[stim_index][199:196] == OP_BEAT) begin
      offering = 1'b1;
      ch_valid = 1'b1;
      ch_type = stim[stim_index][192];
      ch_data = stim[stim_index][191:0];
    end
    core_rst_n = 1'b0;

    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Driver, reset control and checks, one edge at a time
  always @(posedge core_clk) begin
    logic [3:0]   op;
    bit           accepted;
    bit           stalled;
    longint       rx_total;
    logic [191:0] garbage;
    int           guard;

    cycle = cycle + 1;

    // Port windows around the latest reset
    if (cycle >= reset_edge0 + 2 && cycle <= reset_release + 4 && ch_ready === 1'b1)
      fail($sformatf("ch_ready high after reset edge %s (edge 0 at cycle %0d, R at cycle %0d)",
                     edge_name(cycle - 1), reset_edge0, reset_release));
    if (cycle >= reset_edge0 + 2 && cycle <= reset_release + 5 && rpt_valid === 1'b1)
      fail($sformatf("rpt_valid high after reset edge %s (edge 0 at cycle %0d, R at cycle %0d)",
                     edge_name(cycle - 1), reset_edge0, reset_release));
    if (cycle == reset_release + 5 && ch_ready !== 1'b1)
      fail($sformatf("ch_ready not high after edge R+4 (R at %0d)", reset_release));

    // Report beats hold while stalled
    if (held_valid && cycle > reset_release + 5) begin
      if (rpt_valid !== 1'b1 || rpt_last !== held_last || rpt_data !== held_data)
        fail("rpt_valid, rpt_last or rpt_data changed while rpt_ready was low");
    end
    held_valid = (rpt_valid === 1'b1) && (rpt_ready === 1'b0) && core_rst_n;
    held_last = rpt_last;
    held_data = rpt_data;

    // Channel handshake
    accepted = offering && (ch_ready === 1'b1);
    if (offering && !accepted && !reset_active) begin
      ch_held_cycles = ch_held_cycles + 1;
      ch_held_run = ch_held_run + 1;
      if (ch_held_run > ch_held_longest) ch_held_longest = ch_held_run;
    end else begin
      ch_held_run = 0;
    end
    if (accepted) begin
      if (cycle >= reset_edge0 && cycle <= reset_release + 4) begin
        // Taken while the block enters reset; lost, offered again after it
        if (cycle >= reset_edge0 + 2)
          fail($sformatf("channel beat taken at reset edge %s", edge_name(cycle)));
      end else begin
        if (first_after_reset) begin
          if (cycle != reset_release + 5)
            fail($sformatf("first beat after reset moved at edge R+%0d, expected R+5", cycle - reset_release));
          else
            $display("[%0d] driver: first beat after reset moved at edge R+5", cycle);
          first_after_reset = 1'b0;
          force_offer = 1'b0;
        end
        ch_beats = ch_beats + 1;
        segment_ch_beats = segment_ch_beats + 1;
        stim_index = stim_index + 1;
        offering = 1'b0;
        gap_decided = 1'b0;
        last_progress = cycle;
      end
    end

    // Release the reset after its low edges
    if (reset_active && cycle == reset_release - 1) begin
      core_rst_n <= 1'b1;
    end
    if (reset_active && cycle >= reset_release) begin
      reset_active = 1'b0;
      $display("[%0d] reset released, edge R = %0d", cycle, reset_release);
    end

    // Fire an armed reset once its conditions hold
    rx_total = u_mac.beats_total;
    if (armed && !reset_active) begin
      if (!arm_met && rx_total - segment_rx_base >= arm_rx_beats && segment_ch_beats >= arm_ch_beats
          && (!arm_cut_report || u_mac.partial_beats > 0)) begin
        arm_met = 1'b1;
        if (arm_channel_busy && stim[stim_index][199:196] != OP_BEAT)
          fail("reset meant for mid-sounding finds the channel driver past its sounding");
      end
      if (arm_met) begin
        if (arm_delay > 0) begin
          arm_delay = arm_delay - 1;
        end else begin
          armed = 1'b0;
          arm_met = 1'b0;
          core_rst_n <= 1'b0;
          reset_active = 1'b1;
          reset_edge0 = cycle + 1;
          reset_release = cycle + 1 + arm_edges;
          reset_pending.push_back(reset_edge0);
          resets_done = resets_done + 1;
          $display("[%0d] reset %0d asserted for %0d edges: edge 0 = %0d, R = %0d, ch_valid %0d, ch_ready %0d, %0d channel beats of the segment sent, rpt_valid %0d, %0d report beats received in part",
                   cycle, resets_done, arm_edges, reset_edge0, reset_release, offering, ch_ready, segment_ch_beats,
                   rpt_valid, u_mac.partial_beats);

          // Abandon the segment and hold the next one's first beat
          while (stim_index < STIM_DEPTH && stim[stim_index][199:196] != OP_SEGMENT && stim[stim_index][199:196] != OP_END) stim_index = stim_index + 1;
          if (stim[stim_index][199:196] == OP_SEGMENT) stim_index = stim_index + 1;
          offering = 1'b0;
          gap_left = 0;
          idle_left = 0;
          gap_decided = 1'b0;
          force_offer = 1'b1;
          first_after_reset = 1'b1;
          segment_ch_beats = 0;
          segment_rx_base = rx_total;
          segment_reports = 0;
        end
      end
    end

    // Withdraw an offer now and then
    if (offering && !accepted && withdraw && !force_offer) begin
      ch_random = next_random(ch_random);
      if (ch_random[6:0] < 7'd4) begin
        offering = 1'b0;
        gap_decided = 1'b1;
        gap_left = 1 + int'(ch_random[10:8]);
      end
    end

    // Fetch the next beat
    if (!offering && !driver_done) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
        last_progress = cycle;
      end else if (idle_left > 0) begin
        idle_left = idle_left - 1;
        last_progress = cycle;
      end
      guard = 0;
      while (!offering && !driver_done && gap_left == 0 && idle_left == 0 && guard < 64) begin
        guard = guard + 1;
        if (stim_index >= STIM_DEPTH) begin
          fail("stimulus runs past its array");
          driver_done = 1'b1;
          break;
        end
        op = stim[stim_index][199:196];
        if (op == OP_BEAT) begin
          if (!gap_decided && !force_offer && ch_gap_pct > 0) begin
            ch_random = next_random(ch_random);
            gap_decided = 1'b1;
            if (int'(ch_random[15:0] % 100) < ch_gap_pct) begin
              gap_left = 1 + int'(ch_random[31:16] % ch_gap_max);
              break;
            end
          end
          offering = 1'b1;
        end else if (op == OP_IDLE) begin
          idle_left = longint'(stim[stim_index][31:0]);
          stim_index = stim_index + 1;
        end else if (op == OP_RESET) begin
          armed = 1'b1;
          arm_met = 1'b0;
          arm_rx_beats = longint'(stim[stim_index][31:0]);
          arm_edges = int'(stim[stim_index][47:32]);
          arm_delay = longint'(stim[stim_index][79:48]);
          arm_ch_beats = longint'(stim[stim_index][127:96]);
          arm_cut_report = stim[stim_index][80];
          arm_channel_busy = stim[stim_index][81];
          stim_index = stim_index + 1;
        end else if (op == OP_SEGMENT) begin
          if (armed) break;
          stim_index = stim_index + 1;
        end else if (op == OP_WAIT) begin
          if (segment_reports < int'(stim[stim_index][31:0])) break;
          stim_index = stim_index + 1;
        end else if (op == OP_BLOCK) begin
          rpt_block_left = longint'(stim[stim_index][31:0]);
          $display("[%0d] driver: report port blocked for %0d cycles", cycle, rpt_block_left);
          stim_index = stim_index + 1;
        end else if (op == OP_SETTINGS) begin
          stim_index = stim_index + 1;
        end else if (op == OP_END) begin
          driver_done = 1'b1;
          $display("[%0d] driver: all %0d channel beats sent", cycle, ch_beats);
        end else begin
          fail($sformatf("unknown stimulus entry %0d at line %0d", op, stim_index));
          driver_done = 1'b1;
        end
      end
    end

    // Drive the channel port; data is random while idle
    data_random = next_random(data_random);
    garbage = {6{data_random}};
    ch_valid <= offering;
    ch_type <= offering ? stim[stim_index][192] : data_random[7];
    ch_data <= offering ? stim[stim_index][191:0] : garbage;

    // Report port stalls
    stalled = 1'b0;
    if (reset_active || cycle <= reset_release + 5) begin
      stalled = 1'b0;
    end else if (rpt_block_left > 0) begin
      rpt_block_left = rpt_block_left - 1;
      stalled = 1'b1;
      last_progress = cycle;
    end else if (rpt_ready_period > 0) begin
      stalled = (cycle % rpt_ready_period) != 0;
    end else if (rpt_stall_left > 0) begin
      rpt_stall_left = rpt_stall_left - 1;
      stalled = 1'b1;
    end else if (rpt_stall_pct > 0) begin
      rpt_random = next_random(rpt_random);
      if (int'(rpt_random[15:0] % 100) < rpt_stall_pct) begin
        rpt_stall_left = int'(rpt_random[31:16] % rpt_stall_max);
        stalled = 1'b1;
      end
    end
    mac_accept <= !stalled;

    // Check delivered reports, oldest first
    while (u_mac.report_beats_q.size() > 0) begin
      int     beats;
      longint delivered;
      beats = u_mac.report_beats_q.pop_front();
      delivered = u_mac.report_cycle_q.pop_front();
      while (reset_pending.size() > 0 && reset_pending[0] <= delivered) begin
        void'(reset_pending.pop_front());
        next_expect_segment();
      end
      check_report(beats, delivered);
    end
    while (reset_pending.size() > 0 && reset_pending[0] <= cycle) begin
      void'(reset_pending.pop_front());
      next_expect_segment();
    end
    if (u_mac.overflow != 0 && errors == 0)
      fail("report longer than 1024 beats without rpt_last");

    // Progress and watchdogs
    if (rx_total != last_rx_total || reset_active) last_progress = cycle;
    last_rx_total = rx_total;
    if (!finished && watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("[%0d] ERROR watchdog: run exceeds %0d cycles (driver at entry %0d, %0d reports checked)",
               cycle, watchdog_cycles, stim_index, reports_checked);
      errors = errors + 1;
      finished = 1'b1;
      stop_run();
    end
    if (!finished && progress_limit > 0 && cycle - last_progress > progress_limit) begin
      $display("[%0d] ERROR watchdog: no transfer for %0d cycles (driver at entry %0d, ch_ready %0d, rpt_valid %0d, %0d reports checked)",
               cycle, progress_limit, stim_index, ch_ready, rpt_valid, reports_checked);
      errors = errors + 1;
      finished = 1'b1;
      stop_run();
    end

    // Drain, then finish
    if (!finished && !draining && driver_done && !reset_active && reset_pending.size() == 0
        && expect_mem[expect_ptr][263:260] == OP_END && u_mac.partial_beats == 0) begin
      draining = 1'b1;
      drain_end = cycle + DRAIN_CYCLES;
      $display("[%0d] checker: all expected reports received, draining", cycle);
    end
    if (draining && !finished && cycle > drain_end - DRAIN_CYCLES) begin
      if (rpt_valid === 1'b1)
        fail("rpt_valid high after the last expected report");
      if (cycle >= drain_end) begin
        finished = 1'b1;
        if (ch_ready !== 1'b1)
          fail("ch_ready low with the block idle at the end of the run");
        if (workload) begin
          longint interval;
          longint worst;
          real    per_tone;
          worst = 0;
          if (last_beat_cycle.size() < 2 || workload_tones == 0) begin
            fail("workload needs two reports and its tone count");
          end else begin
            for (int i = 1; i < last_beat_cycle.size(); i++) begin
              interval = last_beat_cycle[i] - last_beat_cycle[i - 1];
              $display("workload: last beats of soundings %0d and %0d are %0d cycles apart, %0.2f cycles per tone",
                       i - 1, i, interval, real'(interval) / real'(workload_tones));
              if (interval > worst) worst = interval;
            end
            per_tone = real'(worst) / real'(workload_tones);
            $display("FIGURE cycles_per_tone %0.2f", per_tone);
            $display("FIGURE lanes %0d", `CBF_LANES);
            $display("workload: %0.2f cycles per tone per lane, the specification allows 256", per_tone * `CBF_LANES);
          end
        end
        $display("[%0d] receiver: %0d partial reports dropped at reset", cycle, u_mac.discarded_reports);
        stop_run();
      end
    end
  end

endmodule
