// EHXPLLL behavioural model
`timescale 1ns / 1ps

// Only the divider, phase, lock and dynamic phase behaviour that the design
// uses is modelled. Loop filter settings are accepted and ignored. The model
// is behavioural code with computed delays and shared variables, which the
// synthesis-style lint rules below do not apply to.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE   = 0,
  parameter integer PLL_LOCK_DELAY  = 200,
  parameter         STDBY_ENABLE    = "DISABLED",
  parameter         REFIN_RESET     = "DISABLED",
  parameter         SYNC_ENABLE     = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE   = "DISABLED",
  parameter         PLLRST_ENA      = "DISABLED",
  parameter         INTFB_WAKE      = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Derived values are variables, not localparams, because a synthesis
  // front end that reads this file as a black box passes every localparam
  // on as a cell parameter.
  integer lock_edges;
  integer feedback_out_div;
  integer os_eighths;
  integer os2_eighths;
  integer os3_eighths;

  // phase after CLKOP in eighths of a VCO period, within one output period
  function integer phase_eighths(input integer cphase, input integer fphase,
                                 input integer divide);
    integer eighths;
    begin
      eighths = cphase * 8 + fphase - (CLKOP_CPHASE * 8 + CLKOP_FPHASE);
      phase_eighths = ((eighths % (8 * divide)) + 8 * divide) % (8 * divide);
    end
  endfunction

  realtime last_edge;
  realtime ref_period;
  realtime vco_period;
  integer  stable_edges;

  // dynamic phase shift still to apply, in eighths of a VCO period
  integer pending_os;
  integer pending_os2;
  integer pending_os3;
  integer pending_op;
  integer applied_os;
  integer applied_os2;
  integer applied_os3;
  integer applied_op;

  // Testbench unlock hook, see the unlock block below
  reg     unlock_request;
  real    unlock_ns;
  integer unlock_drift_percent;
  reg     unlock_held;
  reg     drifting;
  real    period_scale;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  initial begin
    lock_edges = 16;
    if (FEEDBK_PATH == "CLKOS")
      feedback_out_div = CLKOS_DIV;
    else if (FEEDBK_PATH == "CLKOS2")
      feedback_out_div = CLKOS2_DIV;
    else if (FEEDBK_PATH == "CLKOS3")
      feedback_out_div = CLKOS3_DIV;
    else
      feedback_out_div = CLKOP_DIV;
    os_eighths  = phase_eighths(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV);
    os2_eighths = phase_eighths(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV);
    os3_eighths = phase_eighths(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV);
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    last_edge = 0.0;
    ref_period = 0.0;
    vco_period = 0.0;
    stable_edges = 0;
    pending_os = 0;
    pending_os2 = 0;
    pending_os3 = 0;
    pending_op = 0;
    unlock_request = 1'b0;
    unlock_ns = 0.0;
    unlock_drift_percent = 0;
    unlock_held = 1'b0;
    drifting = 1'b0;
    period_scale = 1.0;
  end

  // measure the reference and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST && PLLRST_ENA == "ENABLED") begin
      LOCK <= 1'b0;
      stable_edges = 0;
    end else if (CLKI) begin
      if (unlock_held)
        stable_edges = 0;
      if (last_edge > 0.0) begin
        if (ref_period > 0.0 && ($realtime - last_edge) < 1.01 * ref_period &&
            ($realtime - last_edge) > 0.99 * ref_period) begin
          if (stable_edges < lock_edges)
            stable_edges = stable_edges + 1;
        end else begin
          stable_edges = 0;
        end
        ref_period = $realtime - last_edge;
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * feedback_out_div);
      end
      last_edge = $realtime;
      LOCK <= (stable_edges >= lock_edges) && !unlock_held;
    end
  end

  // drop lock when the reference stops
  always begin
    #1000;
    if (LOCK && ($realtime - last_edge) > 2.0 * ref_period) begin
      LOCK = 1'b0;
      stable_edges = 0;
      last_edge = 0.0;
    end
  end

  // Dynamic phase port. The rules below are those of the comments that
  // ecppll writes with --dynamic: PHASESEL and PHASEDIR settle 5 ns before
  // the falling edge that applies a change, PHASESTEP is high for 5 ns and
  // PHASELOADREG for 10 ns. A fall counts only from a high level, so the
  // power-up change from X to 0 of a four-state simulation is not a step.
  realtime select_changed;
  realtime step_rose;
  realtime load_rose;
  reg      step_high;
  reg      load_high;

  // offset from the static phase, in eighths, as applied or pending
  integer offset_os;
  integer offset_os2;
  integer offset_os3;
  integer offset_op;

  initial begin
    select_changed = 0.0;
    step_rose = 0.0;
    load_rose = 0.0;
    step_high = 1'b0;
    load_high = 1'b0;
    offset_os = 0;
    offset_os2 = 0;
    offset_os3 = 0;
    offset_op = 0;
  end

  always @(PHASESEL1 or PHASESEL0 or PHASEDIR)
    select_changed = $realtime;

  function integer rest_of_period(input integer offset, input integer divide);
    begin
      rest_of_period = ((8 * divide - offset % (8 * divide)) % (8 * divide));
    end
  endfunction

  // check the port timing before a change is applied
  task check_apply(input realtime rose, input realtime high_for, input [8*12-1:0] port);
    begin
      if ($realtime - select_changed < 5.0)
        $fatal(1, "EHXPLLL %m: PHASESEL or PHASEDIR changed %0.2f ns before %0s fell",
               $realtime - select_changed, port);
      if ($realtime - rose < high_for)
        $fatal(1, "EHXPLLL %m: %0s high for %0.2f ns, under %0.1f ns", port, $realtime - rose, high_for);
    end
  endtask

  // move the selected output one eighth later or earlier
  always @(PHASESTEP) begin
    if (PHASESTEP === 1'b1) begin
      step_high = 1'b1;
      step_rose = $realtime;
    end else if (step_high && DPHASE_SOURCE == "ENABLED") begin
      check_apply(step_rose, 5.0, "PHASESTEP");
      case ({PHASESEL1, PHASESEL0})
        2'b00: begin
          pending_os = pending_os + (PHASEDIR ? -1 : 1);
          offset_os  = offset_os + (PHASEDIR ? -1 : 1);
        end
        2'b01: begin
          pending_os2 = pending_os2 + (PHASEDIR ? -1 : 1);
          offset_os2  = offset_os2 + (PHASEDIR ? -1 : 1);
        end
        2'b10: begin
          pending_os3 = pending_os3 + (PHASEDIR ? -1 : 1);
          offset_os3  = offset_os3 + (PHASEDIR ? -1 : 1);
        end
        default: begin
          pending_op = pending_op + (PHASEDIR ? -1 : 1);
          offset_op  = offset_op + (PHASEDIR ? -1 : 1);
        end
      endcase
    end
    if (PHASESTEP !== 1'b1)
      step_high = 1'b0;
  end

  // Return the selected output to its static phase. The output is delayed
  // by the rest of its period, which gives the same phase without a cycle
  // shorter than the static one.
  always @(PHASELOADREG) begin
    if (PHASELOADREG === 1'b1) begin
      load_high = 1'b1;
      load_rose = $realtime;
    end else if (load_high && DPHASE_SOURCE == "ENABLED") begin
      check_apply(load_rose, 10.0, "PHASELOADREG");
      case ({PHASESEL1, PHASESEL0})
        2'b00: begin
          pending_os = pending_os + rest_of_period(offset_os, CLKOS_DIV);
          offset_os  = 0;
        end
        2'b01: begin
          pending_os2 = pending_os2 + rest_of_period(offset_os2, CLKOS2_DIV);
          offset_os2  = 0;
        end
        2'b10: begin
          pending_os3 = pending_os3 + rest_of_period(offset_os3, CLKOS3_DIV);
          offset_os3  = 0;
        end
        default: begin
          pending_op = pending_op + rest_of_period(offset_op, CLKOP_DIV);
          offset_op  = 0;
        end
      endcase
    end
    if (PHASELOADREG !== 1'b1)
      load_high = 1'b0;
  end

  // Loss of lock on request of a testbench, which sets unlock_ns and
  // unlock_drift_percent and raises unlock_request. LOCK is held low for
  // unlock_ns and rises again after the usual lock_edges reference cycles.
  // The sysCLOCK guide was not available, so what the outputs do while the
  // PLL is out of lock is assumed. With a drift of 0 every output finishes
  // its cycle and stops low. Otherwise the outputs run that many percent
  // slower until the hold ends and then stop. Either way they restart
  // together at their static phases when LOCK rises, so a dynamic phase
  // trim does not survive a loss of lock.
  always @(posedge unlock_request) begin
    $display("EHXPLLL %m: lock lost at %0t ns for %0.1f us, outputs %0s", $time, unlock_ns / 1000.0,
             unlock_drift_percent > 0 ? "drifting" : "stopped");
    unlock_held = 1'b1;
    stable_edges = 0;
    if (unlock_drift_percent > 0) begin
      period_scale = 1.0 + unlock_drift_percent / 100.0;
      drifting = LOCK;
    end
    LOCK <= 1'b0;
    #(unlock_ns);
    drifting = 1'b0;

    // clear the trim once every output has stopped
    #100;
    period_scale = 1.0;
    pending_os = 0;
    pending_os2 = 0;
    pending_os3 = 0;
    pending_op = 0;
    offset_os = 0;
    offset_os2 = 0;
    offset_os3 = 0;
    offset_op = 0;
    unlock_held = 1'b0;
    unlock_request = 1'b0;
  end

  // output generators
  always begin
    wait (LOCK);
    while (LOCK || drifting) begin
      CLKOP = (CLKOP_ENABLE == "ENABLED");
      #(vco_period * period_scale * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      applied_op = pending_op;
      #(vco_period * period_scale * (CLKOP_DIV / 2.0 + applied_op / 8.0));
      pending_op = pending_op - applied_op;
    end
  end

  always begin
    wait (LOCK);
    #(vco_period * os_eighths / 8.0);
    while (LOCK || drifting) begin
      CLKOS = (CLKOS_ENABLE == "ENABLED");
      #(vco_period * period_scale * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      applied_os = pending_os;
      #(vco_period * period_scale * (CLKOS_DIV / 2.0 + applied_os / 8.0));
      pending_os = pending_os - applied_os;
    end
  end

  always begin
    wait (LOCK);
    #(vco_period * os2_eighths / 8.0);
    while (LOCK || drifting) begin
      CLKOS2 = (CLKOS2_ENABLE == "ENABLED");
      #(vco_period * period_scale * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      applied_os2 = pending_os2;
      #(vco_period * period_scale * (CLKOS2_DIV / 2.0 + applied_os2 / 8.0));
      pending_os2 = pending_os2 - applied_os2;
    end
  end

  always begin
    wait (LOCK);
    #(vco_period * os3_eighths / 8.0);
    while (LOCK || drifting) begin
      CLKOS3 = (CLKOS3_ENABLE == "ENABLED");
      #(vco_period * period_scale * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
      applied_os3 = pending_os3;
      #(vco_period * period_scale * (CLKOS3_DIV / 2.0 + applied_os3 / 8.0));
      pending_os3 = pending_os3 - applied_os3;
    end
  end

endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
