`timescale 1ns/1ps

// Self-checking bench of tyne_mpa. A script on cfg_clk drives the register
// port and the resets, and starts stream segments that drive the station and
// overlap pins on clk and compare every output in every cycle with the
// expected values. Both files of a run are written by model/gen_cases.py.
module tyne_mpa_tb;

  localparam int LANES = 3;
  localparam int LINE_BITS = 424;
  localparam int DEPTH = 16384;
  localparam int SEGMENT_DEPTH = 4096;
  localparam int ACK_TIMEOUT = 80;
  localparam int REPORT_LIMIT = 20;

  // Stream line fields
  localparam int LATENCY_LSB = 0;
  localparam int ALT_OVL_LSB = 15;
  localparam int ALT_CAND_LSB = 39;
  localparam int EXP_OVL_LSB = 138;
  localparam int EXP_CAND_LSB = 162;
  localparam int OVL_IN_LSB = 261;
  localparam int ST3_LSB = 285;
  localparam int ST2_LSB = 328;
  localparam int ST1_LSB = 371;
  localparam int CFG_RST_BIT = 414;
  localparam int RST_BIT = 415;
  localparam int FLAGS_LSB = 416;
  localparam int FLAG_WINDOW = 0;
  localparam int FLAG_RESET = 1;
  localparam int FLAG_THROUGHPUT = 2;
  localparam int FLAG_POWER = 3;
  localparam int FLAG_PHASE_LSB = 4;

  // Pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  // Both resets are asserted from power-up until the end of the first reset
  // pulse of the script.
  logic script_rst_n = 1'b0;
  logic script_cfg_rst_n = 1'b0;
  bit power_up = 1'b1;
  logic stream_rst_n = 1'b1;
  logic stream_cfg_rst_n = 1'b1;
  logic rst_n;
  logic cfg_rst_n;
  logic [42:0] station [3];
  logic ovl_in_valid = 1'b0;
  logic [22:0] ovl_in_data = '0;
  logic [LANES-1:0] cand_valid;
  logic [32*LANES-1:0] cand_data;
  logic ovl_out_valid;
  logic [22:0] ovl_out_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0] scan_out;
  logic test_mode = 1'b0;

  assign rst_n = script_rst_n & stream_rst_n;
  assign cfg_rst_n = script_cfg_rst_n & stream_cfg_rst_n;

  tyne_mpa dut (
    .clk(clk), .rst_n(rst_n),
    .st1_valid(station[0][42]), .st1_ring(station[0][41]), .st1_strip(station[0][40:34]),
    .st1_qminus(station[0][33:24]), .st1_qzero(station[0][23:14]), .st1_qplus(station[0][13:4]),
    .st1_crossing(station[0][3:0]),
    .st2_valid(station[1][42]), .st2_ring(station[1][41]), .st2_strip(station[1][40:34]),
    .st2_qminus(station[1][33:24]), .st2_qzero(station[1][23:14]), .st2_qplus(station[1][13:4]),
    .st2_crossing(station[1][3:0]),
    .st3_valid(station[2][42]), .st3_ring(station[2][41]), .st3_strip(station[2][40:34]),
    .st3_qminus(station[2][33:24]), .st3_qzero(station[2][23:14]), .st3_qplus(station[2][13:4]),
    .st3_crossing(station[2][3:0]),
    .cand_valid(cand_valid), .cand_data(cand_data),
    .ovl_in_valid(ovl_in_valid), .ovl_in_data(ovl_in_data),
    .ovl_out_valid(ovl_out_valid), .ovl_out_data(ovl_out_data),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(cfg_req), .cfg_write(cfg_write),
    .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(1'b0), .test_mode(test_mode), .scan_in(9'd0), .scan_out(scan_out)
  );

  // Run selection and bench randomness
  string test_name = "workload";
  string script_file;
  string stream_file;
  int seed = 1;
  int unsigned port_random = 1;
  int unsigned pin_random = 1;
  real period_ns = 7.27;

  // The two clock domains draw from their own sequences, so that the order
  // of coincident clk and cfg_clk edges cannot change either.
  function automatic int unsigned next_random(ref int unsigned state, input int unsigned range);
    state = state * 32'd1103515245 + 32'd12345;
    return (state >> 8) % range;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #12.5 cfg_clk = ~cfg_clk;

  // Verdict
  int errors = 0;
  bit judge_core = 1'b0;
  bit judge_cfg = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("mismatch at %0t ps: %s", $realtime, text);
  endtask

  task automatic abort(input string text);
    $display("mismatch at %0t ps: %s", $realtime, text);
    $display("BENCH FAIL (%0d mismatches before this)", errors);
    $finish;
  endtask

  // Stream state
  logic [LINE_BITS-1:0] stream [0:DEPTH-1];
  int segment_first = 0;
  int segment_count = 0;
  int segment_index = 0;
  int segment_delay = 0;
  bit segment_go = 1'b0;
  bit segment_active = 1'b0;
  bit segment_done = 1'b0;
  longint cycle_count = 0;
  longint segment_base = 0;

  // Reset pins of a stream line, applied a phase after the falling edge
  logic phased_rst_n = 1'b1;
  logic phased_cfg_rst_n = 1'b1;
  real phased_ns = 0.0;
  event phased_reset;

  always @(phased_reset) begin
    #(phased_ns);
    stream_rst_n = phased_rst_n;
    stream_cfg_rst_n = phased_cfg_rst_n;
  end

  // Window of a register write while running
  bit window_armed = 1'b0;
  bit window_used = 1'b0;
  bit window_request_seen = 1'b0;
  bit window_ack_seen = 1'b0;
  int window_kind = 0;
  longint window_request_cycle = 0;
  longint window_ack_cycle = 0;
  bit [1:0] window_cand [SEGMENT_DEPTH];
  bit [1:0] window_ovl [SEGMENT_DEPTH];

  // Figures
  longint throughput_cycles = 0;
  longint throughput_candidates = 0;
  int latency_max = -1;
  real power_start_ns = -1.0;
  real power_end_ns = -1.0;

  always @(posedge clk) cycle_count <= cycle_count + 1;

  always @(posedge cfg_ack)
    if (window_armed && window_request_seen && !window_ack_seen) begin
      window_ack_cycle = cycle_count - segment_base;
      window_ack_seen = 1'b1;
    end

  // Station and overlap pins, output comparison
  always @(negedge clk) begin
    logic [LINE_BITS-1:0] line;
    logic [7:0] flags;
    logic [98:0] seen_cand, expected_cand, alternative_cand;
    logic [23:0] seen_ovl, expected_ovl, alternative_ovl;

    seen_cand = {cand_valid, cand_data};
    seen_ovl = {ovl_out_valid, ovl_out_data};

    if (segment_go && !segment_active) begin
      if (segment_delay > 0) segment_delay--;
      else begin
        segment_go = 1'b0;
        segment_active = 1'b1;
        segment_done = 1'b0;
        segment_index = 0;
        segment_base = cycle_count;
      end
    end

    if (segment_active) begin
      line = stream[segment_first + segment_index];
      flags = line[FLAGS_LSB +: 8];
      expected_cand = line[EXP_CAND_LSB +: 99];
      expected_ovl = line[EXP_OVL_LSB +: 24];
      alternative_cand = line[ALT_CAND_LSB +: 99];
      alternative_ovl = line[ALT_OVL_LSB +: 24];

      if (judge_core) begin
        if (flags[FLAG_WINDOW]) begin
          window_cand[segment_index] = {seen_cand == expected_cand, seen_cand == alternative_cand};
          window_ovl[segment_index] = {seen_ovl == expected_ovl, seen_ovl == alternative_ovl};
          if (window_cand[segment_index] == 2'b00)
            fail($sformatf("%s line %0d: candidates %h, expected %h (new) or %h (old)",
                           test_name, segment_index, seen_cand, expected_cand, alternative_cand));
          if (window_ovl[segment_index] == 2'b00)
            fail($sformatf("%s line %0d: overlap record %h, expected %h (new) or %h (old)",
                           test_name, segment_index, seen_ovl, expected_ovl, alternative_ovl));
        end else if (flags[FLAG_RESET]) begin
          if (seen_cand != expected_cand && seen_cand != '0)
            fail($sformatf("%s line %0d: candidates %h, expected %h or 0 (reset)",
                           test_name, segment_index, seen_cand, expected_cand));
          if (seen_ovl != expected_ovl && seen_ovl != '0)
            fail($sformatf("%s line %0d: overlap record %h, expected %h or 0 (reset)",
                           test_name, segment_index, seen_ovl, expected_ovl));
        end else begin
          if (seen_cand != expected_cand)
            fail($sformatf("%s line %0d: candidates %h, expected %h",
                           test_name, segment_index, seen_cand, expected_cand));
          if (seen_ovl != expected_ovl)
            fail($sformatf("%s line %0d: overlap record %h, expected %h",
                           test_name, segment_index, seen_ovl, expected_ovl));
        end

        if (seen_cand == expected_cand)
          for (int lane = 0; lane < LANES; lane++)
            if (expected_cand[96 + lane] && int'(line[LATENCY_LSB + 5 * lane +: 5]) > latency_max)
              latency_max = int'(line[LATENCY_LSB + 5 * lane +: 5]);

        if (flags[FLAG_THROUGHPUT]) begin
          throughput_cycles++;
          throughput_candidates += $countones(cand_valid);
        end
        if (flags[FLAG_POWER]) begin
          if (power_start_ns < 0.0) power_start_ns = $realtime;
          power_end_ns = $realtime;
        end
      end

      station[0] = line[ST1_LSB +: 43];
      station[1] = line[ST2_LSB +: 43];
      station[2] = line[ST3_LSB +: 43];
      {ovl_in_valid, ovl_in_data} = line[OVL_IN_LSB +: 24];
      // A phase moves the reset pins of the line later into the low half of clk
      phased_rst_n = line[RST_BIT];
      phased_cfg_rst_n = line[CFG_RST_BIT];
      phased_ns = real'(line[FLAGS_LSB + FLAG_PHASE_LSB +: 3]) * period_ns / 16.0;
      if (phased_ns == 0.0) begin
        stream_rst_n = phased_rst_n;
        stream_cfg_rst_n = phased_cfg_rst_n;
      end else ->phased_reset;

      segment_index++;
      if (segment_index == segment_count) begin
        segment_active = 1'b0;
        segment_done = 1'b1;
      end
    end else begin
      if (judge_core && (seen_cand != '0 || seen_ovl != '0))
        fail($sformatf("%s outside traffic: candidates %h, overlap record %h", test_name, seen_cand, seen_ovl));
      for (int k = 0; k < 3; k++) station[k] = {1'b0, 42'(next_random(pin_random, 32'hFFFF_FFFF))};
      {ovl_in_valid, ovl_in_data} = {1'b0, 23'(next_random(pin_random, 32'h7F_FFFF))};
      stream_rst_n = 1'b1;
      stream_cfg_rst_n = 1'b1;
    end

  end

  // Window verdict: every seed used the old value, the new one, or either,
  // by the rule of the register write window, and a seed's record and
  // candidates agree on which.
  task automatic judge_window();
    longint request_cycle, ack_cycle, old_limit;
    bit old_ok, new_ok;
    if (!window_used) return;
    if (!window_request_seen || !window_ack_seen) begin
      fail($sformatf("%s: the window transfer was not acknowledged within its segment", test_name));
      return;
    end
    request_cycle = window_request_cycle;
    ack_cycle = window_ack_cycle;
    $display("%s: window transfer requested in cycle %0d, acknowledged in cycle %0d", test_name, request_cycle, ack_cycle);
    old_limit = window_kind == 1 ? request_cycle - 19 : request_cycle - 2;
    for (int s = -17; s < segment_count; s++) begin
      old_ok = 1'b1;
      new_ok = 1'b1;
      if (s + 17 >= 0 && s + 17 < segment_count) begin
        old_ok &= window_cand[s + 17][0];
        new_ok &= window_cand[s + 17][1];
      end
      if (s + 11 >= 0 && s + 11 < segment_count) begin
        old_ok &= window_ovl[s + 11][0];
        new_ok &= window_ovl[s + 11][1];
      end
      if (s <= old_limit && !old_ok)
        fail($sformatf("%s: cycle %0d before the window (request in %0d) did not use the old value",
                       test_name, s, request_cycle));
      else if (s >= ack_cycle + 2 && !new_ok)
        fail($sformatf("%s: cycle %0d after the window (acknowledge in %0d) did not use the new value",
                       test_name, s, ack_cycle));
      else if (!old_ok && !new_ok)
        fail($sformatf("%s: cycle %0d mixes old and new values", test_name, s));
    end
    window_used = 1'b0;
    window_armed = 1'b0;
  endtask

  // Core reset as seen from the pins: surely active from the third edge
  // after rst_n falls until the second edge after it rises.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_in_reset;
  int front_held = 0;
  int core_held = 0;
  real last_reset_ns = -1000.0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_high_edges != 0 ? 1 : (core_low_edges < 8 ? core_low_edges + 1 : 8);
      core_high_edges <= 0;
    end else if (core_high_edges < 8) core_high_edges <= core_high_edges + 1;
  end

  assign core_in_reset = core_low_edges >= 3 && core_high_edges < 2;

  always @(posedge clk)
    if (!rst_n && core_low_edges == 3 && !judge_core && script_rst_n == 1'b0) judge_core = 1'b1;

  always @(posedge cfg_clk) begin
    front_held <= (!cfg_rst_n || core_in_reset) ? front_held + 1 : 0;
    core_held <= core_in_reset ? core_held + 1 : 0;
    if (!cfg_rst_n || !rst_n) last_reset_ns = $realtime;
  end

  // An acknowledge already in the front end's synchronizer when the core
  // reset asserts may still rise before the front end sees that reset.
  always @(posedge cfg_ack) begin
    if (judge_cfg && core_held >= 3) fail("cfg_ack rose while the core is in reset");
    if (judge_cfg && !cfg_req && $realtime - last_reset_ns > 200.0) fail("cfg_ack rose with no request");
  end

  // Both resets are synchronized on assertion, so an output may change only
  // at a rising edge of its own clock, however its reset pins fall. The
  // outputs are taken 1 ps after each edge, and a fall within that 1 ps is
  // not judged, since the edge itself may still be changing them. Only a run
  // whose script asks for it pays for the extra events.
  bit hold_judged = 1'b0;
  logic [122:0] core_outputs;
  logic [32:0] port_outputs;
  logic [122:0] core_settled;
  logic [32:0] port_settled;
  bit core_watch = 1'b0;
  bit port_watch = 1'b0;
  real clk_rise_ns = -1.0;
  real cfg_clk_rise_ns = -1.0;
  int core_falls_active = 0;
  int port_falls_active = 0;
  int core_falls_needed = 0;
  int port_falls_needed = 0;

  assign core_outputs = {cand_valid, cand_data, ovl_out_valid, ovl_out_data};
  assign port_outputs = {cfg_ack, cfg_rdata};

  task automatic judge_core_hold();
    if (core_outputs != core_settled)
      fail($sformatf("%s: candidates and record changed from %h to %h after a reset fall, before the next clk edge",
                     test_name, core_settled, core_outputs));
  endtask

  task automatic judge_port_hold();
    if (port_outputs != port_settled)
      fail($sformatf("%s: cfg_ack and cfg_rdata changed from %h to %h after a reset fall, before the next cfg_clk edge",
                     test_name, port_settled, port_outputs));
  endtask

  always @(posedge clk)
    if (hold_judged) begin
      if (core_watch) judge_core_hold();
      core_watch = 1'b0;
      clk_rise_ns = $realtime;
      #0.001;
      core_settled = core_outputs;
    end

  always @(posedge cfg_clk)
    if (hold_judged) begin
      if (port_watch) judge_port_hold();
      port_watch = 1'b0;
      cfg_clk_rise_ns = $realtime;
      #0.001;
      port_settled = port_outputs;
    end

  always @(negedge rst_n or negedge cfg_rst_n)
    if (hold_judged) begin
      if (judge_core && $realtime > clk_rise_ns + 0.0015) begin
        judge_core_hold();
        core_watch = 1'b1;
        if (core_settled != '0) core_falls_active++;
      end
      if (judge_cfg && $realtime > cfg_clk_rise_ns + 0.0015) begin
        judge_port_hold();
        port_watch = 1'b1;
        if (port_settled != '0) port_falls_active++;
      end
    end

  always @(core_outputs) if (core_watch) judge_core_hold();

  always @(port_outputs) if (port_watch) judge_port_hold();

  // Register port monitor
  bit transfer_read = 1'b0;
  bit rdata_held = 1'b0;
  logic [31:0] rdata_first = '0;

  always @(negedge cfg_clk) begin
    if (judge_cfg) begin
      if (front_held >= 5 && cfg_ack) fail("cfg_ack high while the register port is in reset");
      if (!cfg_ack || !transfer_read) begin
        if (cfg_rdata != '0) fail($sformatf("cfg_rdata %h while no read is acknowledged", cfg_rdata));
        rdata_held = 1'b0;
      end else if (!rdata_held) begin
        rdata_held = 1'b1;
        rdata_first = cfg_rdata;
      end else if (cfg_rdata != rdata_first)
        fail($sformatf("cfg_rdata changed from %h to %h while acknowledged", rdata_first, cfg_rdata));
    end
  end

  // Handshake timing at nominal clocks, in cfg_clk cycles from the request,
  // for the log
  real request_ns = 0.0;
  real ack_rise_ns = 0.0;
  real ack_fall_ns = 0.0;
  int handshakes = 0;
  int ack_cycles_min = 1000;
  int ack_cycles_max = 0;
  int handshake_cycles_min = 1000;
  int handshake_cycles_max = 0;

  always @(posedge cfg_ack) ack_rise_ns = $realtime;
  always @(negedge cfg_ack) ack_fall_ns = $realtime;

  task automatic time_handshake(input logic [15:0] address);
    int rise, fall;
    if (period_ns < 7.2 || period_ns > 7.35 || last_reset_ns > request_ns - 400.0) return;
    rise = int'((ack_rise_ns - request_ns + 12.5) / 25.0);
    fall = int'((ack_fall_ns - request_ns + 12.5) / 25.0);
    handshakes++;
    if (rise < ack_cycles_min) ack_cycles_min = rise;
    if (rise > ack_cycles_max) ack_cycles_max = rise;
    if (fall < handshake_cycles_min) handshake_cycles_min = fall;
    if (fall > handshake_cycles_max) handshake_cycles_max = fall;
  endtask

  // Register port master
  logic [31:0] read_data;
  bit transfer_done;
  real transfer_seen_ns;

  task automatic wait_ack(input bit level, input bit abandon_on_reset);
    int cycles = 0;
    while (1) begin
      @(negedge cfg_clk);
      if (abandon_on_reset && (!script_rst_n || !script_cfg_rst_n)) return;
      if (cfg_ack == level) return;
      if (!rst_n || !cfg_rst_n) cycles = 0;
      else cycles++;
      if (cycles > ACK_TIMEOUT)
        abort($sformatf("%s: no cfg_ack %0d within %0d cfg_clk cycles (address %h)",
                        test_name, level, ACK_TIMEOUT, cfg_addr));
    end
  endtask

  task automatic start_transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : next_random(port_random, 32'hFFFF_FFFF);
    transfer_read = !write;
    cfg_req = 1'b1;
    request_ns = $realtime;
    if (window_armed && !window_request_seen) begin
      window_request_cycle = cycle_count - segment_base;
      window_request_seen = 1'b1;
    end
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    start_transfer(write, address, data);
    wait_ack(1'b1, 1'b0);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    wait_ack(1'b0, 1'b0);
    time_handshake(address);
    repeat (next_random(port_random, 2)) @(negedge cfg_clk);
  endtask

  task automatic pulse_reset(input int which);
    if (power_up) which = 3;
    power_up = 1'b0;
    if (which & 1) script_rst_n = 1'b0;
    if (which & 2) script_cfg_rst_n = 1'b0;
    fork
      begin
        if (which & 1) begin
          #(32.0 * period_ns);
          script_rst_n = 1'b1;
        end
      end
      begin
        if (which & 2) begin
          #250.0;
          script_cfg_rst_n = 1'b1;
        end
      end
    join
  endtask

  // A transfer with a reset of the given pins asserted a number of cfg_clk
  // cycles after its request rises. The master either holds its request
  // through the reset or abandons it when the reset asserts.
  task automatic reset_sweep(input int which, input int delay, input int abandon, input bit write,
                             input logic [15:0] address, input logic [31:0] data,
                             input logic [31:0] value_before, input logic [31:0] value_after,
                             input int phase);
    real assert_ns, release_ns;
    bit seen;
    assert_ns = 1.0e12;
    release_ns = 1.0e12;
    seen = 1'b0;
    transfer_seen_ns = 0.0;
    start_transfer(write, address, data);
    fork
      begin
        repeat (delay) @(negedge cfg_clk);
        #(real'(phase) * 12.5 / 8.0);
        assert_ns = $realtime;
        if (abandon && !seen) cfg_req = 1'b0;
        pulse_reset(which);
        release_ns = $realtime;
      end
      begin
        int cycles = 0;
        while (!seen) begin
          @(negedge cfg_clk);
          if (abandon && $realtime >= assert_ns) break;
          if (cfg_ack) begin
            seen = 1'b1;
            transfer_seen_ns = $realtime;
            read_data = cfg_rdata;
            cfg_req = 1'b0;
          end else if (!rst_n || !cfg_rst_n) cycles = 0;
          else if (++cycles > ACK_TIMEOUT)
            abort($sformatf("%s: held request at %h not served after the reset", test_name, address));
        end
        if (seen) wait_ack(1'b0, 1'b0);
      end
    join
    if (abandon) transfer_done = seen && transfer_seen_ns <= assert_ns;
    else transfer_done = seen && transfer_seen_ns < release_ns;
    if (!write) begin
      if (transfer_seen_ns <= assert_ns && read_data != value_before)
        fail($sformatf("%s: read of %h before the reset gave %h, expected %h", test_name, address, read_data, value_before));
      else if (transfer_seen_ns > release_ns && read_data != value_after)
        fail($sformatf("%s: read of %h after the reset gave %h, expected %h", test_name, address, read_data, value_after));
      else if (read_data != value_before && read_data != value_after)
        fail($sformatf("%s: read of %h across the reset gave %h, expected %h or %h",
                       test_name, address, read_data, value_before, value_after));
    end
  endtask

  // A read whose request is held through a reset pulse that falls while
  // cfg_ack is 1. From the given cfg_clk edge after the fall until the
  // release, cfg_ack and cfg_rdata must be 0 at every edge; the held request
  // is then served after the reset.
  task automatic held_read_reset(input int which, input int edge_limit, input logic [15:0] address,
                                 input logic [31:0] value_before, input logic [31:0] value_after);
    int judged;
    judged = 0;
    start_transfer(1'b0, address, '0);
    wait_ack(1'b1, 1'b0);
    if (cfg_rdata != value_before)
      fail($sformatf("%s: read of %h before the reset gave %h, expected %h", test_name, address, cfg_rdata, value_before));
    fork
      pulse_reset(which);
      begin
        int edges = 0;
        forever begin
          @(posedge cfg_clk);
          if (cfg_rst_n) break;
          edges++;
          #1.0;
          if (edges >= edge_limit) begin
            judged++;
            if (cfg_ack || cfg_rdata != '0)
              fail($sformatf("%s: cfg_ack %b, cfg_rdata %h at cfg_clk edge %0d after cfg_rst_n fell (test_mode %b), expected 0 from edge %0d",
                             test_name, cfg_ack, cfg_rdata, edges, test_mode, edge_limit));
          end
        end
      end
    join
    if (judged == 0) fail($sformatf("%s: no cfg_clk edge judged after cfg_rst_n fell", test_name));
    wait_ack(1'b1, 1'b0);
    if (cfg_rdata != value_after)
      fail($sformatf("%s: held read of %h after the reset gave %h, expected %h", test_name, address, cfg_rdata, value_after));
    cfg_req = 1'b0;
    wait_ack(1'b0, 1'b0);
    repeat (next_random(port_random, 2)) @(negedge cfg_clk);
  endtask

  // Script
  int watchdog_us = 0;

  task automatic run_script();
    int file, status;
    string text;
    byte command;
    logic [31:0] field [6];
    file = $fopen(script_file, "r");
    if (file == 0) abort($sformatf("cannot open %s", script_file));
    while (!$feof(file)) begin
      status = $fgets(text, file);
      if (status == 0) break;
      if (text.len() < 1 || text[0] == "#" || text[0] == "\n") continue;
      command = text[0];
      for (int k = 0; k < 6; k++) field[k] = '0;
      status = $sscanf(text.substr(1, text.len() - 1), "%h %h %h %h %h %h",
                       field[0], field[1], field[2], field[3], field[4], field[5]);
      case (command)
        "W": transfer(1'b1, field[0][15:0], field[1]);
        "R": begin
          transfer(1'b0, field[0][15:0], '0);
          if ((read_data & field[2]) != field[1])
            fail($sformatf("%s: read of %h gave %h, expected %h under mask %h",
                           test_name, field[0][15:0], read_data, field[1], field[2]));
        end
        "Q": begin
          transfer(1'b0, field[0][15:0], '0);
          if (read_data < field[1] || read_data > field[2])
            fail($sformatf("%s: read of %h gave %h, expected %h to %h",
                           test_name, field[0][15:0], read_data, field[1], field[2]));
        end
        "C": begin
          transfer(1'b0, field[0][15:0], '0);
          if (transfer_done ? (read_data != field[1] && read_data != field[2])
                            : (read_data != field[3] && read_data != field[4]))
            fail($sformatf("%s: read of %h after the reset gave %h, expected %h or %h",
                           test_name, field[0][15:0], read_data,
                           transfer_done ? field[1] : field[3], transfer_done ? field[2] : field[4]));
        end
        "T": reset_sweep(field[0], field[1], field[2], field[3][0], field[4][15:0], field[5],
                         field[5], field[5], 0);
        "U": reset_sweep(field[0], field[1], 0, 1'b0, field[2][15:0], '0, field[3], field[4], field[5]);
        "M": begin
          hold_judged = 1'b1;
          core_falls_needed = field[0];
          port_falls_needed = field[1];
        end
        "X": begin
          pulse_reset(field[0]);
          judge_cfg = 1'b1;
          @(negedge cfg_clk);
        end
        "Y": begin
          test_mode = 1'b1;
          @(negedge cfg_clk);
          pulse_reset(field[0]);
          @(negedge cfg_clk);
          test_mode = 1'b0;
          @(negedge cfg_clk);
        end
        "P": begin
          test_mode = field[0][0];
          @(negedge cfg_clk);
        end
        "V": held_read_reset(field[0], field[1], field[2][15:0], field[3], field[4]);
        "I": repeat (field[0]) @(negedge cfg_clk);
        "G": begin
          segment_first = field[0];
          segment_count = field[1];
          segment_delay = next_random(port_random, 4);
          segment_done = 1'b0;
          segment_go = 1'b1;
          while (!segment_active && !segment_done) @(negedge cfg_clk);
        end
        "A": begin
          while (segment_active && cycle_count - segment_base < longint'(field[0])) @(negedge cfg_clk);
          if (!segment_active) abort($sformatf("%s: segment ended before cycle %0d", test_name, field[0]));
        end
        "K": begin
          window_armed = 1'b1;
          window_used = 1'b1;
          window_kind = field[0];
          window_request_seen = 1'b0;
          window_ack_seen = 1'b0;
        end
        "Z": begin
          while (!segment_done) @(negedge cfg_clk);
          judge_window();
        end
        "B": begin
          watchdog_us = field[0];
          fork
            begin
              #(real'(watchdog_us) * 1000.0);
              abort($sformatf("%s: watchdog after %0d us", test_name, watchdog_us));
            end
          join_none
        end
        default: abort($sformatf("unknown script line '%s'", text));
      endcase
    end
    $fclose(file);
  endtask

  initial begin
    int probe;
    for (int k = 0; k < 3; k++) station[k] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    port_random = 32'(seed) * 32'd2654435761 + 32'd1;
    pin_random = 32'(seed) * 32'd2246822519 + 32'd7;
    script_file = $sformatf("tests/cases/%s_%0d.script", test_name, seed);
    stream_file = $sformatf("tests/cases/%s_%0d.stream", test_name, seed);
    probe = $fopen(script_file, "r");
    if (probe == 0) begin
      script_file = $sformatf("tests/cases/%s.script", test_name);
      stream_file = $sformatf("tests/cases/%s.stream", test_name);
    end else $fclose(probe);
    $readmemh(stream_file, stream);

    @(negedge cfg_clk);
    run_script();
    repeat (4) @(negedge cfg_clk);

    if (throughput_cycles > 0)
      $display("FIGURE lane_triplets_per_cycle %0.4f",
               real'(throughput_candidates) / real'(LANES * throughput_cycles));
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
    if (power_start_ns >= 0.0) begin
      $display("FIGURE power_window_start_ns %0.1f", power_start_ns);
      $display("FIGURE power_window_end_ns %0.1f", power_end_ns);
    end
    if (hold_judged) begin
      $display("reset falls between clock edges with outputs active: %0d judged on clk, %0d on cfg_clk",
               core_falls_active, port_falls_active);
      if (core_falls_active < core_falls_needed || port_falls_active < port_falls_needed)
        fail($sformatf("%s: fewer reset falls with outputs active than the %0d and %0d that the script asks for",
                       test_name, core_falls_needed, port_falls_needed));
    end
    if (handshakes > 0)
      $display("register port: cfg_ack rose %0d to %0d cfg_clk cycles after cfg_req, handshakes took %0d to %0d",
               ack_cycles_min, ack_cycles_max, handshake_cycles_min, handshake_cycles_max);
    if (errors != 0) $display("BENCH FAIL (%0d mismatches)", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
