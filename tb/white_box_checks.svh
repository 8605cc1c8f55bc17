// White-box checks of the testbench

// The white-box bench compiles these into paut_tb with WHITE_BOX defined, together with the clock gate monitor and
// the SRAM stuck-bit injector, which are bound into the kit's cells and SRAM models.
bit idle_watch_armed = 1'b0;
bit idle_watch = 1'b0;

// Root gates after a window
// Frame W-1 is accepted in the cycle before rx_active falls. Its line sample is formed 20 cycles after that, 19
// after the fall, and the last envelope word is written 4 cycles later, in cycle 23 after the fall. The lanes, line
// MACs and trackers hold nothing after that write, so from cycle 24 on every root gate must have its enable low. A
// trigger, a packet, a reset, a memory test request or scan_en may open them again, so any of these ends the check
// of that window.
localparam int GATE_CLOSE_CYCLES = 24;
localparam int GATE_CHECK_CYCLES = 48;
bit closing_active = 1'b0;
longint unsigned closing_fall = 0;
int closing_last_open = -1;
int closing_latest = -1;
int closing_windows = 0;
logic closing_last_rx_active = 1'b0;

function automatic bit root_gate(input int index);
  return gate_monitor_pkg::kinds[index] inside {gate_monitor_pkg::GATE_LANE, gate_monitor_pkg::GATE_LINE,
                                                gate_monitor_pkg::GATE_TRACKER};
endfunction

always @(negedge clk) begin
  int age;
  string open_gates;
  if (closing_active && !finished) begin
    age = int'(core_cycle - closing_fall);
    if (packet_sent || mbist_requested || trigger !== 1'b0 || rst_n !== 1'b1 || rx_active !== 1'b0 ||
        scan_en !== 1'b0) begin
      end_gate_closing(age);
    end
    else begin
      open_gates = "";
      foreach (gate_monitor_pkg::names[index]) begin
        if (root_gate(index) && gate_monitor_pkg::enables[index] !== 1'b0) begin
          open_gates = {open_gates, " ", gate_monitor_pkg::gate_name(index)};
        end
      end
      if (open_gates != "") begin
        closing_last_open = age;
        if (age >= GATE_CLOSE_CYCLES) begin
          fail($sformatf("root gates open %0d cycles after rx_active fell:%s", age, open_gates));
        end
      end
      if (age >= GATE_CHECK_CYCLES) end_gate_closing(age + 1);
    end
  end
  if (rx_active === 1'b0 && closing_last_rx_active === 1'b1 && rst_n === 1'b1) begin
    closing_active = 1'b1;
    closing_fall = core_cycle;
    closing_last_open = -1;
    packet_sent = 1'b0;
    mbist_requested = 1'b0;
  end
  closing_last_rx_active = rx_active;
end

// Count a window whose check went past the bound
function automatic void end_gate_closing(input int age);
  closing_active = 1'b0;
  if (age > GATE_CLOSE_CYCLES) begin
    closing_windows++;
    if (closing_last_open > closing_latest) closing_latest = closing_last_open;
  end
endfunction

function automatic void report_gate_closing();
  int roots;
  roots = 0;
  foreach (gate_monitor_pkg::names[index]) begin
    if (root_gate(index)) roots++;
  end
  if (roots == 0) fail("no lane, line or tracker root gate found");
  if (windows_done > 0 && closing_windows == 0) fail("no window was followed by enough quiet cycles to check");
  if (closing_windows > 0) begin
    $display("root gates: all %0d closed within %0d cycles after %0d windows, the latest open in cycle %0d", roots,
             GATE_CLOSE_CYCLES, closing_windows, closing_latest);
  end
endfunction

// Tracker registers through each window
// A window works with the registers that stood when its trigger was accepted, up to its status word. A packet may
// commit in the drain, while the trackers still work on the window's last samples, so each tracker's enable and
// tracking inputs must equal the registers at the trigger from the window's first line sample at the trackers to
// the cycle in which tracker 0 gives the window's record. Tracker 0 forms a record in every window, whatever the
// line enables. The check reads RTL signals by name, so it is built only with WHITE_BOX_RTL defined as well. The
// sign-off command's mutant runs simulate a netlist in which only cells keep their names.
`ifdef WHITE_BOX_RTL
localparam int HOLD_LINES = 4;

typedef struct {
  int number;
  logic [3:0] line_enable;
  logic [17:0] threshold;
  logic [13:0] gate_start;
  logic [13:0] gate_length;
  logic [13:0] blank;
  logic [3:0] envelope_shift;
} hold_setting_t;

hold_setting_t hold_pending[$];
hold_setting_t hold_expected;
bit hold_active = 1'b0;
bit hold_last_seen = 1'b0;
int hold_age = 0;
int hold_last_age = 0;
int hold_accepted = 0;
int hold_windows = 0;
longint unsigned hold_cycles = 0;
bit [5:0] hold_reported [HOLD_LINES];

// Probe the inputs of each tracker
logic [HOLD_LINES-1:0] hold_line_enable;
logic [17:0] hold_threshold [HOLD_LINES];
logic [13:0] hold_gate_start [HOLD_LINES];
logic [13:0] hold_gate_length [HOLD_LINES];
logic [13:0] hold_blank [HOLD_LINES];
logic [3:0] hold_envelope_shift [HOLD_LINES];

for (genvar line = 0; line < HOLD_LINES; line++) begin : g_hold_probe
  assign hold_line_enable[line] = dut.u_core.g_line[line].u_track.line_enable;
  assign hold_threshold[line] = dut.u_core.g_line[line].u_track.threshold;
  assign hold_gate_start[line] = dut.u_core.g_line[line].u_track.gate_start;
  assign hold_gate_length[line] = dut.u_core.g_line[line].u_track.gate_length;
  assign hold_blank[line] = dut.u_core.g_line[line].u_track.blank;
  assign hold_envelope_shift[line] = dut.u_core.g_line[line].u_track.envelope_shift;
end

// Report one input that differs from the registers at the trigger, once per window, tracker and input
function automatic void hold_compare(input int line, input int field, input string name, input logic [17:0] seen,
                                     input logic [17:0] expected);
  string after;
  if (seen === expected || hold_reported[line][field]) return;
  hold_reported[line][field] = 1'b1;
  after = $sformatf("%0d cycles after the first line sample", hold_age);
  if (hold_last_seen) after = {after, $sformatf(", %0d after the last", hold_age - hold_last_age)};
  fail($sformatf("tracker hold: window %0d, tracker %0d, %s is %0h, expected %0h from the trigger, %s",
                 hold_expected.number, line, name, seen, expected, after));
endfunction

// Drop the windows at a core reset, which in test mode may come and go while clk stands still
always @(negedge dut.u_core.core_rst_n) begin
  hold_pending.delete();
  hold_active = 1'b0;
end

// Compare every tracker's inputs in one cycle of the window
function automatic void hold_step();
  for (int line = 0; line < HOLD_LINES; line++) begin
    hold_compare(line, 0, "line_enable", 18'(hold_line_enable[line]), 18'(hold_expected.line_enable[line]));
    hold_compare(line, 1, "threshold", hold_threshold[line], hold_expected.threshold);
    hold_compare(line, 2, "gate_start", 18'(hold_gate_start[line]), 18'(hold_expected.gate_start));
    hold_compare(line, 3, "gate_length", 18'(hold_gate_length[line]), 18'(hold_expected.gate_length));
    hold_compare(line, 4, "blank", 18'(hold_blank[line]), 18'(hold_expected.blank));
    hold_compare(line, 5, "envelope_shift", 18'(hold_envelope_shift[line]), 18'(hold_expected.envelope_shift));
  end
  hold_cycles++;
  if (dut.u_core.line_valid === 1'b1 && dut.u_core.line_last === 1'b1) begin
    hold_last_seen = 1'b1;
    hold_last_age = hold_age;
  end
  hold_age++;
endfunction

always @(negedge clk) begin
  bit starting;
  if (dut.u_core.core_rst_n !== 1'b1 || scan_en !== 1'b0 || pins_paused || finished) begin
    hold_pending.delete();
    hold_active = 1'b0;
  end
  else begin
    starting = (dut.u_core.line_valid === 1'b1 && dut.u_core.line_first === 1'b1);

    // Check the window up to the cycle of tracker 0's record
    // The trackers take the next window's registers with its first line sample, so a record in that same cycle
    // ends the check one cycle early.
    if (hold_active && !starting) hold_step();
    if (hold_active && dut.u_core.g_line[0].u_track.record_valid === 1'b1) begin
      if (!hold_last_seen) fail($sformatf("tracker hold: window %0d has a record before its last line sample",
                                          hold_expected.number));
      hold_active = 1'b0;
      hold_windows++;
    end

    // Start the window with its first line sample
    if (starting) begin
      if (hold_active) begin
        fail($sformatf("tracker hold: window %0d has no record before the next first line sample",
                       hold_expected.number));
      end
      if (hold_pending.size() == 0) begin
        fail("tracker hold: a first line sample at the trackers with no accepted trigger");
        hold_active = 1'b0;
      end
      else begin
        hold_expected = hold_pending.pop_front();
        hold_active = 1'b1;
        hold_last_seen = 1'b0;
        hold_age = 0;
        foreach (hold_reported[line]) hold_reported[line] = '0;
        hold_step();
      end
    end

    // Take the registers as the trigger is accepted
    if (dut.u_core.u_shot.trigger_accept === 1'b1) begin
      hold_setting_t setting;
      hold_accepted++;
      setting.number = hold_accepted;
      setting.line_enable = dut.u_core.u_cfg.line_enable;
      setting.threshold = dut.u_core.u_cfg.threshold;
      setting.gate_start = dut.u_core.u_cfg.gate_start;
      setting.gate_length = dut.u_core.u_cfg.gate_length;
      setting.blank = dut.u_core.u_cfg.blank;
      setting.envelope_shift = dut.u_core.u_cfg.envelope_shift;
      hold_pending.push_back(setting);
    end
  end
end

function automatic void report_tracker_hold();
  if (hold_active || hold_pending.size() != 0) begin
    fail($sformatf("tracker hold: %0d accepted windows did not reach their record",
                   hold_pending.size() + int'(hold_active)));
  end
  if ((windows_done > 0 || hold_accepted > 0) && hold_windows == 0) begin
    fail("tracker hold: windows ran, but none was checked from its first line sample to its record");
  end
  $display("tracker hold: %0d of %0d accepted windows checked over %0d cycles, %0d trackers with 6 inputs each",
           hold_windows, hold_accepted, hold_cycles, HOLD_LINES);
endfunction

`endif

// Beat register of the frame assembler
// Idle beats are ignored, so the assembler's beat register may take only the beats that carry a start or a packet's
// payload, one clock edge each. The bench follows the beats at the pins as the link input rules read them, and each
// start or payload beat allows one edge of the register's gate (u_beat_gate) within BEAT_LOAD_CYCLES core cycles
// after its second half is driven. A frame's continuation goes to the frame register and allows none. Beats dropped
// in a reset leave allowances unused, and these expire.
localparam int BEAT_LOAD_CYCLES = 16;
int beat_gate = -1;
bit beat_gate_looked = 1'b0;
bit beat_frame_open = 1'b0;
int beat_payload_left = 0;
longint unsigned beat_allowed[$];
longint unsigned beat_gate_last = 0;
longint unsigned beat_loads = 0;
longint unsigned beat_edges = 0;
longint unsigned beat_latest = 0;
bit beat_reset_seen = 1'b0;

// Find the gate once the monitors have enrolled
function automatic void find_beat_gate();
  beat_gate_looked = 1'b1;
  foreach (gate_monitor_pkg::names[index]) begin
    if (gate_monitor_pkg::name_has(gate_monitor_pkg::names[index], "u_assembler") &&
        gate_monitor_pkg::name_has(gate_monitor_pkg::names[index], "u_beat_gate")) begin
      if (beat_gate >= 0) fail("beat register: two gates named u_beat_gate in the frame assembler");
      beat_gate = index;
    end
  end
  if (beat_gate < 0) fail("beat register: no gate u_beat_gate in the frame assembler");
  else beat_gate_last = gate_monitor_pkg::edges[beat_gate];
endfunction

// Classify a beat as it is driven
function automatic void note_link_beat(input logic [81:0] beat);
  bit loads;
  loads = 1'b0;
  if (beat[80]) begin
    loads = 1'b1;
    beat_frame_open = !beat[81];
    beat_payload_left = beat[81] ? (int'(beat[10:8]) + 2) / 2 : 0;
  end
  else if (beat_frame_open) begin
    beat_frame_open = 1'b0;
  end
  else if (beat_payload_left > 0) begin
    loads = 1'b1;
    beat_payload_left--;
  end
  if (loads) begin
    beat_allowed.push_back(core_cycle);
    beat_loads++;
  end
endfunction

always @(negedge clk) begin
  longint unsigned seen;
  if (!beat_gate_looked) find_beat_gate();
  if (rst_n === 1'b0) beat_reset_seen = 1'b1;
  if (beat_gate >= 0) begin
    seen = gate_monitor_pkg::edges[beat_gate];

    // Drop the allowances that have expired
    while (beat_allowed.size() != 0 && core_cycle - beat_allowed[0] > BEAT_LOAD_CYCLES) void'(beat_allowed.pop_front());

    // Match each new edge to a start or payload beat
    if (beat_reset_seen && rst_n === 1'b1 && scan_en === 1'b0 && !pins_paused && !finished) begin
      for (longint unsigned edge_count = beat_gate_last; edge_count < seen; edge_count++) begin
        beat_edges++;
        if (beat_allowed.size() == 0) begin
          fail($sformatf("beat register: clock edge with no start or payload beat in the last %0d cycles",
                         BEAT_LOAD_CYCLES));
        end
        else begin
          if (core_cycle - beat_allowed[0] > beat_latest) beat_latest = core_cycle - beat_allowed[0];
          void'(beat_allowed.pop_front());
        end
      end
    end
    beat_gate_last = seen;
  end
end

function automatic void report_beat_register();
  if (beat_loads > 0 && beat_edges == 0) fail("beat register: start and payload beats sent, but no clock edge seen");
  $display("beat register: %0d clock edges for %0d start and payload beats, the latest %0d cycles after its beat",
           beat_edges, beat_loads, beat_latest);
endfunction

// Idle stream
// From the first frame of the idle stream on, no lane, line or tracker root gate and no SRAM read gate may pass a
// clock edge. The stream starts more than 60 cycles after the last packet, when its zone 0 reload is over.
longint unsigned idle_edges_start[$];

function automatic bit idle_gate(input int index);
  return root_gate(index) || gate_monitor_pkg::kinds[index] == gate_monitor_pkg::GATE_READ;
endfunction

function automatic void start_idle_watch();
  idle_watch_armed = 1'b0;
  idle_watch = 1'b1;
  idle_edges_start.delete();
  foreach (gate_monitor_pkg::edges[index]) idle_edges_start.push_back(gate_monitor_pkg::edges[index]);
  $display("idle stream starts: clock gate edges counted from here");
endfunction

function automatic void check_idle_gates();
  int counts [gate_monitor_pkg::gate_kind_t];
  longint unsigned added;
  if (!idle_watch) begin
    fail("idle: the stream of frames never started");
    return;
  end
  foreach (gate_monitor_pkg::names[index]) begin
    if (idle_gate(index)) begin
      counts[gate_monitor_pkg::kinds[index]]++;
      added = gate_monitor_pkg::edges[index] - idle_edges_start[index];
      if (added != 0) begin
        fail($sformatf("idle: %s passed %0d clock edges", gate_monitor_pkg::gate_name(index), added));
      end
    end
  end
  if (counts[gate_monitor_pkg::GATE_LANE] != 4 || counts[gate_monitor_pkg::GATE_READ] != 11 ||
      counts[gate_monitor_pkg::GATE_LINE] == 0 || counts[gate_monitor_pkg::GATE_TRACKER] == 0) begin
    fail($sformatf("idle: found %0d lane, %0d line, %0d tracker and %0d read gates, expected 4 lane and 11 read",
                   counts[gate_monitor_pkg::GATE_LANE], counts[gate_monitor_pkg::GATE_LINE],
                   counts[gate_monitor_pkg::GATE_TRACKER], counts[gate_monitor_pkg::GATE_READ]));
  end
  $display("idle: no clock edge at %0d lane, %0d line and %0d tracker root gates and %0d SRAM read gates",
           counts[gate_monitor_pkg::GATE_LANE], counts[gate_monitor_pkg::GATE_LINE],
           counts[gate_monitor_pkg::GATE_TRACKER], counts[gate_monitor_pkg::GATE_READ]);
endfunction

// Test enables of the clock gates
// scan_en high must open every clock gate, whatever its functional enable. The functional checks at the pins
// stop here, because the registers behind the opened gates take whatever is at their inputs.
localparam int SCAN_CYCLES = 32;

task automatic check_scan_clocks();
  longint unsigned test_start [$];
  longint unsigned test_only_start [$];
  longint unsigned added;
  longint unsigned fewest;
  int test_only;
  foreach (gate_monitor_pkg::names[index]) begin
    test_start.push_back(gate_monitor_pkg::test_edges[index]);
    test_only_start.push_back(gate_monitor_pkg::test_only_edges[index]);
  end
  if (test_start.size() == 0) fail("scan_en: no clock gate found");
  pins_paused = 1'b1;
  @(negedge clk);
  scan_en = 1'b1;
  repeat (SCAN_CYCLES) @(posedge clk);
  @(negedge clk);
  scan_en = 1'b0;
  fewest = SCAN_CYCLES;
  test_only = 0;
  foreach (gate_monitor_pkg::names[index]) begin
    added = gate_monitor_pkg::test_edges[index] - test_start[index];
    if (added < fewest) fewest = added;
    if (gate_monitor_pkg::test_only_edges[index] != test_only_start[index]) test_only++;
    if (added == 0) fail($sformatf("scan_en: %s passed no clock edge", gate_monitor_pkg::gate_name(index)));
  end
  $display("scan_en: all %0d clock gates passed at least %0d edges in %0d core cycles, %0d with the enable low",
           test_start.size(), fewest, SCAN_CYCLES, test_only);
endtask

// Memory test with a stuck bit in each SRAM
// Each SRAM model holds one injector, named by its instance. Fail bit b of the status is SRAM b in the order of
// the select word: D0 to D3, L0 to L3, C0, C1, O0.
localparam string SRAM_NAMES [11] = '{"D0", "D1", "D2", "D3", "L0", "L1", "L2", "L3", "C0", "C1", "O0"};

// Find an SRAM's fail bit from its instance path, with every separator taken as an underscore
function automatic int sram_fail_bit(input string path);
  string name;
  name = "_";
  for (int index = 0; index < path.len(); index++) begin
    byte character;
    character = path[index];
    if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
        (character >= "0" && character <= "9")) begin
      name = {name, string'(character)};
    end
    else begin
      name = {name, "_"};
    end
  end
  name = {name, "_"};
  if (gate_monitor_pkg::name_has(name, "_u_law_u_element_ram_")) return 8;
  if (gate_monitor_pkg::name_has(name, "_u_law_u_line_ram_")) return 9;
  if (gate_monitor_pkg::name_has(name, "_u_obuf_u_ram_")) return 10;
  for (int index = 0; index < 4; index++) begin
    if (gate_monitor_pkg::name_has(name, $sformatf("_u_delay_g_lane_%0d__u_lane_u_ram_", index))) return index;
    if (gate_monitor_pkg::name_has(name, $sformatf("_u_line_g_sum_%0d__u_ram_", index))) return 4 + index;
  end
  return -1;
endfunction

// Run the memory test and check the fail bits
task automatic faulty_memory_test(input string label, input logic [10:0] select, input logic [10:0] expected);
  logic [13:0] status;
  write_mbist_control(select, 1'b1);
  tap_instruction(IR_MBIST_STATUS);
  poll_mbist(label, status);
  if (status[1:0] !== 2'b10 || status[2] !== (expected != 11'h0) || status[13:3] !== expected) begin
    fail($sformatf("%s: status busy %b done %b fail %b, SRAM fails %b, expected fail %b and SRAM fails %b", label,
                   status[0], status[1], status[2], status[13:3], expected != 11'h0, expected));
  end
  else begin
    $display("%s: fail %b, SRAM fails %b as expected", label, status[2], status[13:3]);
  end
  write_mbist_control(select, 1'b0);
endtask

task automatic run_mbist_faults();
  int injector_of [11];
  int fail_bit;
  time_limit = 5.0e6;
  checking = 1'b1;
  tap_reset();

  // Match each injector to its fail bit
  foreach (injector_of[index]) injector_of[index] = -1;
  if (sram_fault_pkg::names.size() != 11) begin
    fail($sformatf("found %0d SRAM models, expected 11", sram_fault_pkg::names.size()));
  end
  foreach (sram_fault_pkg::names[id]) begin
    fail_bit = sram_fail_bit(sram_fault_pkg::names[id]);
    if (fail_bit < 0) begin
      fail({"no fail bit for the SRAM model at ", sram_fault_pkg::names[id]});
    end
    else if (injector_of[fail_bit] >= 0) begin
      fail($sformatf("two SRAM models for fail bit %0d", fail_bit));
    end
    else begin
      injector_of[fail_bit] = id;
    end
  end

  // Put a stuck bit into each SRAM in turn
  foreach (injector_of[index]) begin
    if (injector_of[index] < 0) continue;
    sram_fault_pkg::selected = injector_of[index];
    $display("%s: bit %0d of word %0d stuck at %b", SRAM_NAMES[index], sram_fault_pkg::bits[injector_of[index]],
             sram_fault_pkg::words[injector_of[index]], sram_fault_pkg::values[injector_of[index]]);
    faulty_memory_test({"stuck bit in ", SRAM_NAMES[index]}, ALL_SRAMS, 11'(1) << index);
  end

  // Leave the faulty SRAM out of the select word
  if (injector_of[2] >= 0) begin
    sram_fault_pkg::selected = injector_of[2];
    faulty_memory_test("stuck bit in D2, D2 not selected", ALL_SRAMS & ~11'h004, 11'h000);

    // Second request edge in a run with D2, with D2 left out of the new select word
    memory_test_with_second_edge("stuck bit in D2, second edge without D2", ALL_SRAMS, ALL_SRAMS & ~11'h004,
                                 11'h004);
  end
  sram_fault_pkg::selected = -1;
endtask

// Memory test with a stuck bit in each SRAM macro
// An SRAM may be built from several macros of any kit type, as in the scratch build of 256x32 delay memories, and
// each macro gets its own run.
task automatic run_mbist_macros();
  int fail_bits[$];
  int first_of [11];
  int macros;
  int macro;
  string types;
  time_limit = 5.0e6;
  checking = 1'b1;
  tap_reset();

  // Match each injector to its fail bit
  foreach (sram_fault_pkg::names[id]) begin
    fail_bits.push_back(sram_fail_bit(sram_fault_pkg::names[id]));
    if (fail_bits[id] < 0) fail({"no fail bit for the SRAM model at ", sram_fault_pkg::names[id]});
  end

  // List the macros of each SRAM with their types
  foreach (first_of[index]) begin
    first_of[index] = -1;
    macros = 0;
    types = "";
    foreach (fail_bits[id]) begin
      if (fail_bits[id] != index) continue;
      if (macros == 0) first_of[index] = id;
      types = {types, ", ", sram_fault_pkg::types[sram_fault_pkg::names[id]]};
      macros++;
    end
    if (macros == 0) fail($sformatf("no SRAM model found for %s (fail bit %0d)", SRAM_NAMES[index], index));
    else $display("%s: %0d macro(s)%s", SRAM_NAMES[index], macros, types);
  end

  // Put a stuck bit into each macro in turn
  foreach (first_of[index]) begin
    macro = 0;
    foreach (fail_bits[id]) begin
      if (fail_bits[id] != index) continue;
      macro++;
      sram_fault_pkg::selected = id;
      $display("%s, macro %0d (%s): bit %0d of word %0d stuck at %b", SRAM_NAMES[index], macro,
               sram_fault_pkg::types[sram_fault_pkg::names[id]], sram_fault_pkg::bits[id], sram_fault_pkg::words[id],
               sram_fault_pkg::values[id]);
      faulty_memory_test($sformatf("stuck bit in %s, macro %0d", SRAM_NAMES[index], macro), ALL_SRAMS,
                         11'(1) << index);
    end
  end

  // Leave the faulty SRAM out of the select word
  if (first_of[2] >= 0) begin
    sram_fault_pkg::selected = first_of[2];
    faulty_memory_test("stuck bit in D2, D2 not selected", ALL_SRAMS & ~11'h004, 11'h000);

    // Second request edge in a run with D2, with D2 left out of the new select word
    memory_test_with_second_edge("stuck bit in D2, second edge without D2", ALL_SRAMS, ALL_SRAMS & ~11'h004,
                                 11'h004);
  end
  sram_fault_pkg::selected = -1;
endtask
