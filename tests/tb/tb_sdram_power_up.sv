// SDRAM controller power-up testbench
`timescale 1ns/1ps
module tb_sdram_power_up;

  // In Icarus, the first DEPOSITS units power up with init_state set to
  // their own index and the others with every register unknown. The
  // two-state build run with +verilator+rand+reset+2 powers every unit up
  // random. The netlist run takes one unit and no deposit.
  parameter int UNITS    = 9;
  parameter int DEPOSITS = 8;

  localparam real CLOCK_SDR  = 7.5;
  localparam real RESET_HOLD = 4000.0;

  // Interface specification figures
  localparam real         POWER_UP_WAIT  = 200000.0;
  localparam int          INIT_REFRESHES = 8;
  localparam logic [12:0] MODE_WORD      = 13'h033;

  // Window for the first command of each round. A reset after the first
  // initialization precharges at once, because rows may be open.
  localparam real FIRST_WAIT_LIMIT = POWER_UP_WAIT + 10000.0;
  localparam real AGAIN_LIMIT      = 20 * CLOCK_SDR;

  localparam logic [3:0] COMMAND_NOP  = 4'b0111;
  localparam logic [3:0] COMMAND_PRE  = 4'b0010;
  localparam logic [3:0] COMMAND_REF  = 4'b0001;
  localparam logic [3:0] COMMAND_MRS  = 4'b0000;

  logic clk_sdr = 1'b0;
  logic rst_next = 1'b1, rst = 1'b1;
  int   round = 0;
  real  released_at = 0.0;

  always #(CLOCK_SDR / 2) clk_sdr = ~clk_sdr;

  // Take the reset from a register, as the engine does
  always @(posedge clk_sdr) rst <= rst_next;

  // Watch the outputs from the end of the power-up reset
  bit watching = 1'b0;

  task automatic release_reset();
    @(posedge clk_sdr) rst_next <= 1'b0;
    @(negedge rst);
    released_at = $realtime;
    watching    = 1'b1;
  endtask

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("  FAIL at %.3f us: %s", $realtime / 1000.0, what);
    end
  endtask

  // Progress of each unit through one initialization
  localparam int STAGE_HELD     = 0;
  localparam int STAGE_WAIT     = 1;
  localparam int STAGE_REFRESH  = 2;
  localparam int STAGE_SETTLE   = 3;
  localparam int STAGE_DONE     = 4;

  int  stage [UNITS];
  bit  done_round [UNITS];
  bit  unknown_seen [UNITS];
  int  unknown_cycles [UNITS];

  for (genvar k = 0; k < UNITS; k++) begin : unit
    logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
    logic [1:0]  sd_ba;
    logic [12:0] sd_addr;
    logic [3:0]  sd_dqm;
    logic [31:0] sd_dq;
    logic        cmd_ready, ret_valid;
    logic [64:0] ret_data;
    logic        capture_restart, phase_request, phase_step, phase_load, phase_dir;
    logic        ready, init_done, training, train_failed, error;
    logic [4:0]  trim, offset;
    logic [31:0] trim_pass;

    sdram_ctrl ctrl (
      .clk_sdr, .rst, .rst_next,
      .cmd_valid (1'b0), .cmd_ready, .cmd_data ('0), .cmd_busy (1'b0), .return_cmd_busy (1'b0),
      .ret_valid, .ret_ready (1'b1), .ret_data, .ret_busy (1'b0), .return_ret_busy (1'b0),
      .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_addr, .sd_dqm, .sd_dq, .sd_dq_oe,
      .capture_data ('0), .capture_restart, .capture_running (1'b1),
      .phase_request, .phase_grant (phase_request), .phase_step, .phase_load, .phase_dir,
      .train_start (1'b0), .trim_set (1'b0), .trim_value ('0),
      .ready, .init_done, .training, .train_failed, .trim, .offset, .trim_pass, .error
    );

    // Deposit the power-up state before the first clock edge, unless the
    // register has an initial value, which the device loads at configuration
    if (k < DEPOSITS) begin : deposit
      initial
        if ($isunknown(ctrl.init_state)) ctrl.init_state = 3'(k);
        else $display("unit %0d: init_state has an initial value, kept", k);
    end

    logic [3:0]  command;
    logic [78:0] controls;
    logic        control_unknown;
    int          refreshes = 0;

    // Gather the outputs in one vector first. Icarus 13 gives wrong results
    // for $isunknown of some concatenations.
    assign command  = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
    assign controls = {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_addr, sd_dqm, sd_dq_oe, cmd_ready,
                       ret_valid, capture_restart, phase_request, phase_step, phase_load, phase_dir, ready,
                       init_done, training, train_failed, error, trim, offset, trim_pass};
    assign control_unknown = $isunknown(controls) || (sd_dq_oe === 1'b1 && $isunknown(sd_dq)) ||
                             (ret_valid === 1'b1 && $isunknown(ret_data));

    // Judge every change of an output 0.1 ns later. The flip-flops of one
    // edge update in turn, and a netlist output enable that rises before
    // its data shows a zero-width unknown that no pin carries.
    always @(control_unknown, watching) begin
      #0.1;
      if (watching && control_unknown && !unknown_seen[k]) begin
        unknown_seen[k] = 1'b1;
        check(1'b0, $sformatf("unit %0d: control output unknown (command %b, ba %b, addr %b, dqm %b, dq_oe %b, init_done %b)",
                              k, command, sd_ba, sd_addr, sd_dqm, sd_dq_oe, init_done));
      end
    end

    // Count the cycles with an unknown output, for the report
    always @(negedge clk_sdr)
      if (watching && control_unknown) unknown_cycles[k]++;

    // Sample the registered outputs between clock edges
    always @(negedge clk_sdr) begin
      real elapsed;
      elapsed = $realtime - released_at;

      if (rst) begin
        stage[k] = STAGE_HELD;
      end else begin
        case (stage[k])
          STAGE_HELD: begin
            stage[k] = STAGE_WAIT;
            refreshes = 0;
          end

          STAGE_WAIT:
            if (command[3] == 1'b0 && command !== COMMAND_NOP) begin
              $display("unit %0d round %0d: first command %b (A10 %b) %.3f us after the release", k, round,
                       command, sd_addr[10], elapsed / 1000.0);
              check(command === COMMAND_PRE && sd_addr[10] === 1'b1,
                    $sformatf("unit %0d round %0d: first command %b, A10 %b, is not PRECHARGE ALL", k, round,
                              command, sd_addr[10]));
              if (round == 0)
                check(elapsed >= POWER_UP_WAIT,
                      $sformatf("unit %0d: first command %.3f us after the power-up reset, 200 us required", k,
                                elapsed / 1000.0));
              else
                check(elapsed <= AGAIN_LIMIT,
                      $sformatf("unit %0d: first command %.3f us after a later reset, %.3f us allowed", k,
                                elapsed / 1000.0, AGAIN_LIMIT / 1000.0));
              stage[k] = STAGE_REFRESH;
            end else if (elapsed > (round == 0 ? FIRST_WAIT_LIMIT : AGAIN_LIMIT)) begin
              check(1'b0, $sformatf("unit %0d round %0d: no command %.3f us after the release", k, round,
                                    elapsed / 1000.0));
              stage[k] = STAGE_DONE;
            end

          STAGE_REFRESH:
            if (command === COMMAND_REF) begin
              refreshes++;
            end else if (command === COMMAND_MRS) begin
              check(refreshes == INIT_REFRESHES && sd_addr === MODE_WORD && sd_ba === 2'b00,
                    $sformatf("unit %0d round %0d: mode register set %h on bank %b after %0d refreshes", k,
                              round, sd_addr, sd_ba, refreshes));
              stage[k] = STAGE_SETTLE;
            end else if (command[3] == 1'b0 && command !== COMMAND_NOP) begin
              check(1'b0, $sformatf("unit %0d round %0d: command %b inside the initialization", k, round,
                                    command));
              stage[k] = STAGE_DONE;
            end

          STAGE_SETTLE:
            if (init_done === 1'b1) begin
              $display("unit %0d round %0d: initialized %.3f us after the release", k, round, elapsed / 1000.0);
              passed++;
              stage[k] = STAGE_DONE;
              done_round[k] = 1'b1;
            end

          default: ;
        endcase
      end
    end
  end

  // Wait until every unit has initialized, or the limit has passed
  task automatic wait_round(input real limit);
    bit all_done;
    do begin
      @(negedge clk_sdr);
      all_done = 1'b1;
      for (int k = 0; k < UNITS; k++) all_done &= done_round[k] || stage[k] == STAGE_DONE;
    end while (!all_done && $realtime - released_at < limit);
    for (int k = 0; k < UNITS; k++)
      check(done_round[k], $sformatf("unit %0d round %0d: initialization not finished", k, round));
  endtask

  initial begin
    for (int k = 0; k < UNITS; k++) begin
      stage[k] = STAGE_HELD;
      done_round[k] = 1'b0;
      unknown_seen[k] = 1'b0;
      unknown_cycles[k] = 0;
    end
    $display("tb_sdram_power_up: %0d controllers, init_state deposited in %0d", UNITS, DEPOSITS);

    // power-up reset, then the full wait
    #(RESET_HOLD);
    release_reset();
    $display("power-up reset released at %.3f us", released_at / 1000.0);
    wait_round(FIRST_WAIT_LIMIT + 20000.0);

    // a later reset precharges at once
    repeat (400) @(posedge clk_sdr);
    for (int k = 0; k < UNITS; k++) done_round[k] = 1'b0;
    round = 1;
    $display("second reset at %.3f us", $realtime / 1000.0);
    @(posedge clk_sdr) rst_next <= 1'b1;
    repeat (16) @(posedge clk_sdr);
    release_reset();
    wait_round(5000.0);

    for (int k = 0; k < UNITS; k++)
      if (unknown_seen[k]) $display("unit %0d: control outputs unknown in %0d cycles", k, unknown_cycles[k]);
      else passed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $stop(0);
    $finish(0);
  end

endmodule
