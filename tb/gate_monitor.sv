// Clock gate monitor
`timescale 1ns/1ps

// The monitor is bound to the kit's clock gate cell, which the RTL places inside every clock_gate wrapper and which
// netlists keep under the same instance name, so the bench sees the same gates on the RTL and on a netlist.
package gate_monitor_pkg;

  typedef enum int {
    GATE_OTHER,
    GATE_LANE,
    GATE_LINE,
    GATE_TRACKER,
    GATE_READ
  } gate_kind_t;

  string names[$];
  gate_kind_t kinds[$];
  logic enables[$];
  longint unsigned edges[$];
  longint unsigned test_edges[$];
  longint unsigned test_only_edges[$];

  function automatic bit name_has(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Tell the root gates of lanes, lines and trackers, and the SRAM read gates, by their instance names
  function automatic gate_kind_t kind_of(input string name);
    if (name_has(name, "u_lane_gate")) return GATE_LANE;
    if (name_has(name, "u_line_gate")) return GATE_LINE;
    if (name_has(name, "u_timing_gate") || name_has(name, "u_track_gate")) return GATE_TRACKER;
    if (name_has(name, "u_read_gate")) return GATE_READ;
    return GATE_OTHER;
  endfunction

  function automatic int enroll(input string name);
    names.push_back(name);
    kinds.push_back(kind_of(name));
    enables.push_back(1'bx);
    edges.push_back(0);
    test_edges.push_back(0);
    test_only_edges.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic int count_kind(input gate_kind_t kind);
    int count;
    count = 0;
    foreach (kinds[index]) begin
      if (kinds[index] == kind) count++;
    end
    return count;
  endfunction

  // Drop the cell's own name from a monitor path
  function automatic string gate_name(input int index);
    string name;
    name = names[index];
    for (int cut = name.len() - 1; cut > 0; cut--) begin
      if (name.substr(cut, cut + 6) == ".u_cell") return name.substr(0, cut - 1);
    end
    return name;
  endfunction

endpackage

module gate_monitor (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);

  int id = -1;
  logic gate_at_fall = 1'bx;

  initial begin
    id = gate_monitor_pkg::enroll($sformatf("%m"));
    gate_monitor_pkg::enables[id] = GATE;
  end

  // Follow the enable
  always @(GATE) begin
    if (id >= 0) gate_monitor_pkg::enables[id] = GATE;
  end

  // Note the enable that the latch takes for the next edge
  always @(negedge CLK) gate_at_fall = GATE;

  // Count the gated clock's rising edges, and those that the test enable alone lets through
  always @(posedge GCLK) begin
    if (id >= 0) begin
      gate_monitor_pkg::edges[id]++;
      if (SCE === 1'b1) begin
        gate_monitor_pkg::test_edges[id]++;
        if (gate_at_fall === 1'b0) gate_monitor_pkg::test_only_edges[id]++;
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_monitor u_monitor (
  .CLK (CLK),
  .GATE(GATE),
  .SCE (SCE),
  .GCLK(GCLK)
);
