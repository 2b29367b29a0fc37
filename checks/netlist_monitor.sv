`timescale 1ns/1ps
`include "clamp_state.svh"

// With +rail_off, pipes 4 to 7 lose their rail once vdd_sw_good is low and every clamp is asserted,
// until good rises again: their outputs are forced unknown, and their flops load unknown values on
// an unknown clock edge, so they return from an unknown state. +rail_off_early is a deliberately
// wrong model for the check's own test, which lets the rail fall before the clamps close.
module netlist_monitor;

  `include "switched_state.svh"

  localparam int SETTLE = 16;
  localparam int REPORT_LIMIT = 20;

  bit rail_off;
  bit rail_early;
  int samples;
  int unknowns;
  int core_reset_cycles;
  int fabric_reset_cycles;
  bit core_armed;
  bit fabric_armed;
  bit switched_forced;
  int forced_spans;
  int unknown_state_spans;
  int pipe_reset_cycles [8];
  bit pipe_armed [8];

  function automatic void unknown(string name, logic [127:0] value, bit known);
    if (known)
      return;
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("UNKNOWN %0t %s = %h", $time, name, value);
  endfunction

  // spine pins of one partition, the partition's own control outputs
`define PIPE_PINS(n) \
  if (n < 4 || (pipe_armed[n] && !switched_forced)) begin \
    unknown(`"u_pipe``n``.bc_credit`", ovl_tb.dut.netlist.u_pipe``n``.bc_credit, !$isunknown(ovl_tb.dut.netlist.u_pipe``n``.bc_credit)); \
    unknown(`"u_pipe``n``.lrn_valid`", ovl_tb.dut.netlist.u_pipe``n``.lrn_valid, !$isunknown(ovl_tb.dut.netlist.u_pipe``n``.lrn_valid)); \
    unknown(`"u_pipe``n``.rb_valid`", ovl_tb.dut.netlist.u_pipe``n``.rb_valid, !$isunknown(ovl_tb.dut.netlist.u_pipe``n``.rb_valid)); \
    unknown(`"u_pipe``n``.res_valid`", ovl_tb.dut.netlist.u_pipe``n``.res_valid, !$isunknown(ovl_tb.dut.netlist.u_pipe``n``.res_valid)); \
    unknown(`"u_pipe``n``.mbist_done`", ovl_tb.dut.netlist.u_pipe``n``.mbist_done, !$isunknown(ovl_tb.dut.netlist.u_pipe``n``.mbist_done)); \
    unknown(`"u_pipe``n``.mbist_fail`", ovl_tb.dut.netlist.u_pipe``n``.mbist_fail, !$isunknown(ovl_tb.dut.netlist.u_pipe``n``.mbist_fail)); \
    unknown(`"u_pipe``n``.pipe_ready`", ovl_tb.dut.netlist.u_pipe``n``.pipe_ready, !$isunknown(ovl_tb.dut.netlist.u_pipe``n``.pipe_ready)); \
  end

  // a switched partition's pins count once its reset has been held with the rail on
`define PIPE_SETTLE(n) \
  always @(posedge ovl_tb.dut.netlist.u_pipe``n``.core_clk) \
    if (!switched_forced) begin \
      pipe_reset_cycles[n] = ovl_tb.dut.netlist.u_pipe``n``.pipe_rst_n === 1'b0 ? pipe_reset_cycles[n] + 1 : 0; \
      if (pipe_reset_cycles[n] >= SETTLE) \
        pipe_armed[n] = 1; \
    end

`define PIPE_OFF(n) \
  force ovl_tb.dut.netlist.u_pipe``n``.core_clk = 1'b0; \
  force ovl_tb.dut.netlist.u_pipe``n``.bc_credit = 1'bx; \
  force ovl_tb.dut.netlist.u_pipe``n``.lrn_valid = 1'bx; \
  force ovl_tb.dut.netlist.u_pipe``n``.lrn_data = 'x; \
  force ovl_tb.dut.netlist.u_pipe``n``.rb_valid = 1'bx; \
  force ovl_tb.dut.netlist.u_pipe``n``.rb_data = 'x; \
  force ovl_tb.dut.netlist.u_pipe``n``.res_valid = 1'bx; \
  force ovl_tb.dut.netlist.u_pipe``n``.res_data = 'x; \
  force ovl_tb.dut.netlist.u_pipe``n``.mbist_done = 1'bx; \
  force ovl_tb.dut.netlist.u_pipe``n``.mbist_fail = 'x; \
  force ovl_tb.dut.netlist.u_pipe``n``.pipe_ready = 1'bx; \
  force ovl_tb.dut.netlist.u_pipe``n``.scan_out = 'x;

`define PIPE_ON(n) \
  release ovl_tb.dut.netlist.u_pipe``n``.core_clk; \
  release ovl_tb.dut.netlist.u_pipe``n``.bc_credit; \
  release ovl_tb.dut.netlist.u_pipe``n``.lrn_valid; \
  release ovl_tb.dut.netlist.u_pipe``n``.lrn_data; \
  release ovl_tb.dut.netlist.u_pipe``n``.rb_valid; \
  release ovl_tb.dut.netlist.u_pipe``n``.rb_data; \
  release ovl_tb.dut.netlist.u_pipe``n``.res_valid; \
  release ovl_tb.dut.netlist.u_pipe``n``.res_data; \
  release ovl_tb.dut.netlist.u_pipe``n``.mbist_done; \
  release ovl_tb.dut.netlist.u_pipe``n``.mbist_fail; \
  release ovl_tb.dut.netlist.u_pipe``n``.pipe_ready; \
  release ovl_tb.dut.netlist.u_pipe``n``.scan_out;

  `PIPE_SETTLE(4)
  `PIPE_SETTLE(5)
  `PIPE_SETTLE(6)
  `PIPE_SETTLE(7)

  initial begin
    rail_off = $test$plusargs("rail_off");
    rail_early = $test$plusargs("rail_off_early");
  end

  // The clamp registers reset to clamped and the flops give QN, so all-zero outputs mean clamped.
  wire [7:0] clamp_qn = `CLAMP_STATE;
  wire clamps_asserted = clamp_qn === 8'h00;
  bit clamp_reset_seen;
  int clamp_reset_errors;

  always @(negedge ovl_tb.bus.core_clk)
    if (core_reset_cycles >= SETTLE) begin
      clamp_reset_seen = 1;
      if (!clamps_asserted) begin
        clamp_reset_errors++;
        if (clamp_reset_errors <= REPORT_LIMIT)
          $display("CLAMP %0t clamp registers %b in reset, expected all clamped", $time, clamp_qn);
      end
    end

  // rail of pipes 4 to 7
  initial forever begin
    @(ovl_tb.bus.vdd_sw_good or clamps_asserted or rail_off);
    if (rail_off && ovl_tb.bus.vdd_sw_good !== 1'b1 && (clamps_asserted || rail_early) && !switched_forced) begin
      switched_forced = 1;
      forced_spans++;
      for (int p = 4; p < 8; p++) begin
        pipe_armed[p] = 0;
        pipe_reset_cycles[p] = 0;
      end
      $display("rail off at %0t: pipes 4 to 7 forced unknown", $time);
      `PIPE_OFF(4)
      `PIPE_OFF(5)
      `PIPE_OFF(6)
      `PIPE_OFF(7)
      force_switched_state();
      #0.1;
      force ovl_tb.dut.netlist.u_pipe4.core_clk = 1'bx;
      force ovl_tb.dut.netlist.u_pipe5.core_clk = 1'bx;
      force ovl_tb.dut.netlist.u_pipe6.core_clk = 1'bx;
      force ovl_tb.dut.netlist.u_pipe7.core_clk = 1'bx;
    end else if (ovl_tb.bus.vdd_sw_good === 1'b1 && switched_forced) begin
      switched_forced = 0;
      if ($isunknown(`SWITCHED_SAMPLE))
        unknown_state_spans++;
      $display("rail on at %0t", $time);
      `PIPE_ON(4)
      `PIPE_ON(5)
      `PIPE_ON(6)
      `PIPE_ON(7)
      release_switched_state();
    end
  end

  // resets must have acted before outputs are judged
  always @(posedge ovl_tb.bus.core_clk) begin
    core_reset_cycles = ovl_tb.bus.core_rst_n === 1'b0 ? core_reset_cycles + 1 : 0;
    if (core_reset_cycles >= SETTLE)
      core_armed = 1;
  end
  always @(posedge ovl_tb.bus.hclk) begin
    fabric_reset_cycles = ovl_tb.bus.hresetn === 1'b0 ? fabric_reset_cycles + 1 : 0;
    if (fabric_reset_cycles >= SETTLE)
      fabric_armed = 1;
  end

  // Outputs are judged in mission mode only: test_mode opens the clamps whatever the rail does.
  function automatic bit judged();
    return core_armed && fabric_armed && ovl_tb.bus.test_mode === 1'b0 && ovl_tb.bus.scan_en === 1'b0;
  endfunction

  // core outputs at the top and at the partitions' spine pins
  always @(negedge ovl_tb.bus.core_clk)
    if (judged()) begin
      samples++;
      for (int p = 0; p < 8; p++)
        unknown($sformatf("res_p%0d_valid", p), ovl_tb.res_valid[p], !$isunknown(ovl_tb.res_valid[p]));
      for (int p = 4; p < 8; p++)
        unknown($sformatf("res_p%0d_data", p), ovl_tb.res_data[p], !$isunknown(ovl_tb.res_data[p]) || ovl_tb.res_valid[p] === 1'b1);
      unknown("vdd_sw_req", ovl_tb.vdd_sw_req, !$isunknown(ovl_tb.vdd_sw_req));
      `PIPE_PINS(0)
      `PIPE_PINS(1)
      `PIPE_PINS(2)
      `PIPE_PINS(3)
      `PIPE_PINS(4)
      `PIPE_PINS(5)
      `PIPE_PINS(6)
      `PIPE_PINS(7)
    end

  // fabric outputs
  always @(negedge ovl_tb.bus.hclk)
    if (judged()) begin
      unknown("ahb_hreadyout", ovl_tb.ahb_hreadyout, !$isunknown(ovl_tb.ahb_hreadyout));
      unknown("ahb_hresp", ovl_tb.ahb_hresp, !$isunknown(ovl_tb.ahb_hresp));
      unknown("ahb_irq", ovl_tb.ahb_irq, !$isunknown(ovl_tb.ahb_irq));
    end

  final begin
    $display("FIGURE monitor_samples %0d", samples);
    $display("FIGURE monitor_unknowns %0d", unknowns);
    $display("FIGURE monitor_rail_off_spans %0d", forced_spans);
    $display("FIGURE monitor_clamp_reset_errors %0d", clamp_reset_errors);
    $display("FIGURE monitor_unknown_state_spans %0d", unknown_state_spans);
    if (samples == 0)
      $display("MONITOR FAIL: no sample after reset");
    else if (!clamp_reset_seen || clamp_reset_errors != 0)
      $display("MONITOR FAIL: the clamp registers were not seen clamped in reset");
    else if (rail_off && forced_spans == 0)
      $display("MONITOR FAIL: the rail of pipes 4 to 7 never went off");
    else if (rail_off && unknown_state_spans == 0)
      $display("MONITOR FAIL: pipes 4 to 7 never held an unknown state when the rail returned");
    else if (unknowns != 0)
      $display("MONITOR FAIL: %0d unknown control outputs", unknowns);
    else
      $display("MONITOR PASS");
  end

endmodule
