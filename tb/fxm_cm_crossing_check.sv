`timescale 1ns / 1ps

module fxm_cm_crossing_check #(
  parameter real RESET_WINDOW_NS = 100.0,   // captures counted as following a core reset
  parameter real CLK_PERIOD_NS = 0.8889     // bound of the path from cm_hold to the ring side
) (
  input logic        rst_n,
  input logic        clk_ring,
  input logic        cm_request,
  input logic        cm_request_ring,
  input logic        cm_ack,
  input logic [11:0] cm_hold
);

  realtime toggled [2];                     // latest change of cm_request to each value
  realtime hold_changed = 0.0;
  realtime reset_ns = -1.0;
  logic        request_seen;
  logic [11:0] hold_seen;

  initial begin
    toggled[0] = 0.0;
    toggled[1] = 0.0;
    fxm_tb.cm_checkers++;
  end

  // CHANGES
  // These blocks may also run when nothing has changed, so each compares with the value that it
  // saw last.
  always @(cm_request) begin
    if (cm_request !== request_seen && !$isunknown(cm_request)) begin
      toggled[cm_request] = $realtime;
      if (cm_request) begin
        fxm_tb.cm_request_rise = fxm_tb.cycle;
      end
    end
    request_seen = cm_request;
  end

  always @(cm_hold) begin
    if (cm_hold !== hold_seen) begin
      hold_changed = $realtime;
    end
    hold_seen = cm_hold;
  end

  always @(negedge rst_n) begin
    reset_ns = $realtime;
  end

  // CAPTURE
  // The ring side loads cm_hold on a clk_ring edge at which the synchronized request differs
  // from cm_ack. The held word must not change after the request toggle that the load answers,
  // whatever core reset falls in between. A change on the toggle's own edge is the core's load.
  // Whichever toggle a load answers, it must also come at least one clk period after the held
  // word last changed.
  always @(posedge clk_ring) begin
    if (!$isunknown(cm_request_ring) && cm_request_ring !== cm_ack) begin
      fxm_tb.cm_captures++;
      if (reset_ns >= 0.0 && $realtime - reset_ns < RESET_WINDOW_NS) begin
        fxm_tb.cm_reset_captures++;
      end
      if ($realtime - hold_changed < CLK_PERIOD_NS) begin
        fxm_tb.miss($sformatf("%m: the clk_ring edge at %.3f ns loads cm_hold %0d ps after it changed, less than one clk period",
                              $realtime, longint'(1000.0 * ($realtime - hold_changed))));
      end else if (hold_changed > toggled[cm_request_ring]) begin
        fxm_tb.miss($sformatf("%m: cm_hold changed %0d ps before the clk_ring edge at %.3f ns that loads it, %0d ps after the request toggle that the load answers",
                              longint'(1000.0 * ($realtime - hold_changed)), $realtime,
                              longint'(1000.0 * (hold_changed - toggled[cm_request_ring]))));
      end
    end
  end

endmodule

// Bound into the RTL's ring nodes, which a netlist does not keep.
bind fxm_ring_node fxm_cm_crossing_check u_cm_crossing_check (.*);
