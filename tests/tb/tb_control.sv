// Control unit testbench
`timescale 1ns / 1ps

module tb_control;
  import sddmm_pkg::*;

  localparam real CORE_PERIOD = 13.333;

  // status codes of the host interface
  localparam logic [3:0] OK               = 4'd0;
  localparam logic [3:0] BAD_ADDRESS      = 4'd5;
  localparam logic [3:0] MEMORY_NOT_READY = 4'd7;
  localparam logic [3:0] BAD_STATE        = 4'd8;
  localparam logic [3:0] BAD_TILE         = 4'd9;
  localparam logic [3:0] READ_ONLY        = 4'd10;

  // sequencer commands
  localparam logic [1:0] START  = 2'd0;
  localparam logic [1:0] STOP   = 2'd1;
  localparam logic [1:0] RESUME = 2'd2;

  logic clk_core = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // Drive the domain reset and give the unit its registered copy a cycle later
  logic rst_source = 1'b1;
  logic rst = 1'b1;

  always @(posedge clk_core)
    rst <= rst_source;

  // register bus
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ready;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic [3:0]  reg_rsp_status;

  // pass requests
  logic        pass_cmd_valid = 1'b0;
  logic [1:0]  pass_cmd = '0;
  logic [15:0] pass_cmd_tile = '0;
  logic        pass_cmd_ready;
  logic        pass_rsp_valid;
  logic [3:0]  pass_rsp_status;
  logic [15:0] pass_rsp_pass;
  logic [15:0] pass_rsp_run;
  logic [2:0]  pass_rsp_state;

  // copied configuration
  logic [21:0] cfg_threshold;
  logic [21:0] cfg_hist_base;
  logic [4:0]  cfg_hist_shift;
  logic [20:0] cfg_table_line;
  logic [12:0] cfg_tile_count;
  logic [20:0] cfg_edge_base_line;
  logic [20:0] cfg_edge_limit_line;
  logic [10:0] cfg_user_base;
  logic [10:0] cfg_user_limit;
  logic [10:0] cfg_item_base;
  logic [10:0] cfg_item_limit;
  logic [15:0] cfg_checkpoint_base;
  logic [15:0] pass_number;
  logic [15:0] run_number;
  logic        pass_running;
  logic [104:0] region_base_line;
  logic [104:0] region_limit_line;

  // units around the sequencer
  logic        sched_start;
  logic [12:0] sched_first_tile;
  logic        sched_flush;
  logic        sched_idle = 1'b1;
  logic        sched_error = 1'b0;
  logic [3:0]  sched_error_code = '0;
  logic [12:0] tile_fetching = '0;
  logic        rp_start;
  logic        rp_resume;
  logic [12:0] rp_resume_tile;
  logic        rp_flush;
  logic        rp_flushed = 1'b1;
  logic        rp_quiet = 1'b1;
  logic        rp_pass_end_sent = 1'b0;
  logic        rp_error = 1'b0;
  logic [3:0]  rp_error_code = '0;
  logic [15:0] markers_queued = '0;
  logic [31:0] edges_scored = 32'h1111_0060;
  logic [31:0] records_flagged = 32'h2222_0064;
  logic [31:0] ecc_corrected = 32'h3333_0070;
  logic [31:0] ecc_uncorrectable = 32'h4444_0074;
  logic [31:0] ecc_slow = 32'h5555_007C;
  logic [63:0] residual_total = 64'h1234_5678_9ABC_DEF0;
  logic        cfg_residual_flag, cfg_residual_sum;
  logic [2:0]  cfg_residual_shift;
  logic [17:0] cfg_residual_scale;
  logic [35:0] cfg_residual_threshold;
  logic [31:0] replays = 32'h5555_0078;
  logic        issue_allowed;
  logic        issue_flush;
  logic [31:0] frames_bad = 32'h6666_0068;
  logic [31:0] requests_refused = 32'h7777_006C;
  logic        pll_eth_locked = 1'b1;
  logic        pll_sdr_locked = 1'b1;
  logic        rxc_active = 1'b1;
  logic [1:0]  sdram_ready = 2'b11;
  logic [9:0]  trim;
  logic [1:0]  trim_write;
  logic [1:0]  train_start;
  logic [9:0]  trim_applied = '0;
  logic [9:0]  trained_offset = '0;
  logic [1:0]  trained = '0;
  logic [1:0]  train_failed = '0;
  logic        inject_valid;
  logic        inject_side;
  logic [3:0]  inject_bank;
  logic [9:0]  inject_address;
  logic [6:0]  inject_bit;
  logic        core_reset_write;
  logic        sdr_reset_request;

  // flash engine
  logic [31:0] flash_command = 32'h0100_0B02;
  logic [31:0] flash_address = 32'h0040_0000;
  logic [7:0]  flash_status = 8'h51;
  logic        trial_boot = 1'b0;
  logic        confirm_write;
  int          confirms = 0;

  always @(posedge clk_core)
    if (confirm_write)
      confirms++;

  // MDIO bus with two PHYs
  logic phy_mdc;
  logic phy_mdio_out;
  logic phy_mdio_oe;
  wire  mdio_line;
  logic phy0_link = 1'b0;
  logic phy5_link = 1'b0;
  wire  phy0_int_n;
  wire  phy5_int_n;
  int   phy0_reads, phy0_writes, phy0_status_reads;
  int   phy5_reads, phy5_writes, phy5_status_reads;
  realtime phy0_last_status, phy5_last_status;

  assign mdio_line = phy_mdio_oe ? phy_mdio_out : 1'bz;
  pullup (mdio_line);

  mdio_phy_model #(.PHY_ADDRESS(5'd0)) phy0 (
    .mdc (phy_mdc), .mdio (mdio_line), .link_up (phy0_link), .int_n (phy0_int_n),
    .reads (phy0_reads), .writes (phy0_writes), .status_reads (phy0_status_reads),
    .last_status_read (phy0_last_status)
  );

  mdio_phy_model #(.PHY_ADDRESS(5'd5), .PHY_ID2(16'h0DD5)) phy5 (
    .mdc (phy_mdc), .mdio (mdio_line), .link_up (phy5_link), .int_n (phy5_int_n),
    .reads (phy5_reads), .writes (phy5_writes), .status_reads (phy5_status_reads),
    .last_status_read (phy5_last_status)
  );

  control dut (
    .clk_core (clk_core), .rst (rst), .rst_next (rst_source),
    .reg_valid (reg_valid), .reg_write (reg_write), .reg_addr (reg_addr),
    .reg_wdata (reg_wdata), .reg_ready (reg_ready), .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata), .reg_rsp_status (reg_rsp_status),
    .pass_cmd_valid (pass_cmd_valid), .pass_cmd (pass_cmd), .pass_cmd_tile (pass_cmd_tile),
    .pass_cmd_ready (pass_cmd_ready), .pass_rsp_valid (pass_rsp_valid),
    .pass_rsp_status (pass_rsp_status), .pass_rsp_pass (pass_rsp_pass),
    .pass_rsp_run (pass_rsp_run), .pass_rsp_state (pass_rsp_state),
    .cfg_threshold (cfg_threshold), .cfg_hist_base (cfg_hist_base),
    .cfg_hist_shift (cfg_hist_shift), .cfg_table_line (cfg_table_line),
    .cfg_tile_count (cfg_tile_count), .cfg_edge_base_line (cfg_edge_base_line),
    .cfg_edge_limit_line (cfg_edge_limit_line), .cfg_user_base (cfg_user_base),
    .cfg_user_limit (cfg_user_limit), .cfg_item_base (cfg_item_base),
    .cfg_item_limit (cfg_item_limit), .cfg_checkpoint_base (cfg_checkpoint_base),
    .pass_number (pass_number), .run_number (run_number),
    .pass_running (pass_running), .region_base_line (region_base_line),
    .region_limit_line (region_limit_line),
    .sched_start (sched_start), .sched_first_tile (sched_first_tile),
    .sched_flush (sched_flush), .sched_idle (sched_idle), .sched_error (sched_error),
    .sched_error_code (sched_error_code), .tile_fetching (tile_fetching),
    .rp_start (rp_start), .rp_resume (rp_resume), .rp_resume_tile (rp_resume_tile),
    .rp_flush (rp_flush), .rp_flushed (rp_flushed), .rp_quiet (rp_quiet),
    .rp_pass_end_sent (rp_pass_end_sent),
    .rp_error (rp_error), .rp_error_code (rp_error_code), .markers_queued (markers_queued),
    .edges_scored (edges_scored), .records_flagged (records_flagged),
    .ecc_corrected (ecc_corrected), .ecc_uncorrectable (ecc_uncorrectable), .ecc_slow (ecc_slow),
    .residual_total (residual_total), .cfg_residual_flag (cfg_residual_flag),
    .cfg_residual_sum (cfg_residual_sum), .cfg_residual_shift (cfg_residual_shift),
    .cfg_residual_scale (cfg_residual_scale), .cfg_residual_threshold (cfg_residual_threshold),
    .replays (replays), .issue_allowed (issue_allowed), .issue_flush (issue_flush),
    .frames_bad (frames_bad), .requests_refused (requests_refused),
    .pll_eth_locked (pll_eth_locked), .pll_sdr_locked (pll_sdr_locked),
    .rxc_active (rxc_active), .sdram_ready (sdram_ready),
    .trim (trim), .trim_write (trim_write), .train_start (train_start),
    .trim_applied (trim_applied), .trained_offset (trained_offset),
    .trained (trained), .train_failed (train_failed),
    .inject_valid (inject_valid), .inject_side (inject_side), .inject_bank (inject_bank),
    .inject_address (inject_address), .inject_bit (inject_bit),
    .flash_command (flash_command), .flash_address (flash_address),
    .flash_status (flash_status), .trial_boot (trial_boot), .confirm_write (confirm_write),
    .core_reset_write (core_reset_write), .sdr_reset_request (sdr_reset_request),
    .phy_mdc (phy_mdc), .phy_mdio_out (phy_mdio_out), .phy_mdio_oe (phy_mdio_oe),
    .phy_mdio_in (mdio_line), .phy_int_n (phy0_int_n & phy5_int_n)
  );

  // Check bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Count the one-cycle strobes
  int sched_starts = 0, rp_starts = 0, rp_resumes = 0;
  int sched_flushes = 0, rp_flushes = 0, issue_flushes = 0;
  int sdr_resets = 0, inject_pulses = 0;
  int train_pulses_a = 0, train_pulses_b = 0;
  int trim_writes_a = 0, trim_writes_b = 0;
  logic [12:0] last_first_tile;
  logic [12:0] last_resume_tile;
  int          rp_flush_mark = 0;

  function automatic int rp_flushes_now;
    return rp_flushes - rp_flush_mark;
  endfunction

  always @(posedge clk_core) begin
    if (sched_start) begin
      sched_starts++;
      last_first_tile = sched_first_tile;
    end
    if (rp_start) rp_starts++;
    if (rp_resume) begin
      rp_resumes++;
      last_resume_tile = rp_resume_tile;
    end
    if (sched_flush) sched_flushes++;
    if (rp_flush) rp_flushes++;
    if (issue_flush) issue_flushes++;
    if (sdr_reset_request) sdr_resets++;
    if (inject_valid) inject_pulses++;
    if (train_start[0]) train_pulses_a++;
    if (train_start[1]) train_pulses_b++;
    if (trim_write[0]) trim_writes_a++;
    if (trim_write[1]) trim_writes_b++;
  end

  // Every ready is low in reset
  always @(posedge clk_core) begin
    if (rst && (reg_ready || pass_cmd_ready)) begin
      failed++;
      $display("FAIL at %0t: a ready output is high in reset", $time);
    end
  end

  // One register access, answered in the cycle after it is taken
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] value,
                                 output logic [3:0] status, output logic [31:0] data);
    @(negedge clk_core);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    @(posedge clk_core);
    while (!reg_ready) @(posedge clk_core);
    @(negedge clk_core);
    reg_valid = 1'b0;
    if (!reg_rsp_valid) begin
      failed++;
      $display("FAIL at %0t: no register answer in the cycle after the access to 0x%03h",
               $time, address);
      status = 4'hF;
      data = 32'hDEAD_BEEF;
    end else begin
      status = reg_rsp_status;
      data = reg_rsp_rdata;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                input logic [3:0] expected);
    logic [3:0] status;
    logic [31:0] data;
    register_access(1'b1, address, value, status, data);
    check(status == expected, $sformatf("write 0x%03h = 0x%08h: status %0d, expected %0d",
                                        address, value, status, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] status;
    register_access(1'b0, address, 32'd0, status, data);
    check(status == OK, $sformatf("read 0x%03h: status %0d, expected OK", address, status));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h",
                                      name, address, data, expected));
  endtask

  // One pass request and its response
  logic [3:0]  response_status;
  logic [15:0] response_pass;
  logic [15:0] response_run;
  logic [2:0]  response_state;

  task automatic pass_request(input logic [1:0] command, input logic [15:0] tile,
                              input int limit, output logic answered);
    int waited;
    @(negedge clk_core);
    pass_cmd_valid = 1'b1;
    pass_cmd       = command;
    pass_cmd_tile  = tile;
    @(posedge clk_core);
    while (!pass_cmd_ready) @(posedge clk_core);
    @(negedge clk_core);
    pass_cmd_valid = 1'b0;
    answered = 1'b0;
    for (waited = 0; waited < limit && !answered; waited++) begin
      if (pass_rsp_valid) begin
        answered = 1'b1;
        response_status = pass_rsp_status;
        response_pass   = pass_rsp_pass;
        response_run    = pass_rsp_run;
        response_state  = pass_rsp_state;
      end else begin
        @(negedge clk_core);
      end
    end
  endtask

  task automatic expect_pass(input logic [1:0] command, input logic [15:0] tile,
                             input logic [3:0] status, input logic [2:0] state,
                             input logic [15:0] pass, input logic [15:0] run,
                             input string what);
    logic answered;
    pass_request(command, tile, 64, answered);
    check(answered, {what, ": response within 64 cycles"});
    if (answered) begin
      check(response_status == status,
            $sformatf("%s: status %0d, expected %0d", what, response_status, status));
      check(response_state == state,
            $sformatf("%s: state %0d, expected %0d", what, response_state, state));
      check(response_pass == pass && response_run == run,
            $sformatf("%s: pass %0d run %0d, expected pass %0d run %0d",
                      what, response_pass, response_run, pass, run));
    end
  endtask

  function automatic logic [2:0] status_state(input logic [31:0] status);
    return status[2:0];
  endfunction

  task automatic expect_state(input logic [2:0] state, input string what);
    logic [31:0] status;
    read_register(16'h008, status);
    check(status[2:0] == state,
          $sformatf("%s: STATUS state %0d, expected %0d", what, status[2:0], state));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait for MDIO reads of register 1, with a limit in core cycles
  task automatic await_status_reads(input int phy, input int target, input int limit,
                                    input string what);
    int waited;
    waited = 0;
    while ((phy == 0 ? phy0_status_reads : phy5_status_reads) < target && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(waited < limit, {what, ": seen within the time limit"});
  endtask

  // Drain model: the scheduler and result path report idle after a delay
  task automatic finish_drain(input int delay);
    cycles(delay);
    sched_idle = 1'b1;
    rp_flushed = 1'b1;
  endtask

  task automatic pulse_pass_end;
    @(negedge clk_core);
    rp_pass_end_sent = 1'b1;
    @(negedge clk_core);
    rp_pass_end_sent = 1'b0;
  endtask

  task automatic busy_units;
    sched_idle = 1'b0;
    rp_flushed = 1'b0;
  endtask

  // Writable registers of the host interface: address, field mask, name
  logic [15:0] rw_address [0:11];
  logic [31:0] rw_mask [0:11];
  string       rw_name [0:11];
  initial begin
    rw_address = '{16'h020, 16'h024, 16'h028, 16'h02C, 16'h030, 16'h034,
                   16'h038, 16'h03C, 16'h040, 16'h044, 16'h048, 16'h04C};
    rw_mask    = '{32'h003F_FFFF, 32'h003F_FFFF, 32'h0000_001F, 32'h07FF_FFC0,
                   32'h0000_1FFF, 32'h07FF_0000, 32'h07FF_0000, 32'h07FF_0000,
                   32'h07FF_0000, 32'h07FF_FFC0, 32'h07FF_FFC0, 32'h07FF_F800};
    rw_name    = '{"THRESHOLD", "HIST_BASE", "HIST_SHIFT", "TABLE_BASE", "TILE_COUNT",
                   "USER_BASE", "USER_LIMIT", "ITEM_BASE", "ITEM_LIMIT", "EDGE_BASE",
                   "EDGE_LIMIT", "CHECKPOINT_BASE"};
  end

  logic [15:0] read_only_addresses [0:15];
  initial begin
    read_only_addresses = '{16'h000, 16'h004, 16'h008, 16'h00C, 16'h010, 16'h060, 16'h064,
                            16'h068, 16'h06C, 16'h070, 16'h074, 16'h078, 16'h07C, 16'h0C8,
                            16'h0F0, 16'h0F4};
  end

  logic [15:0] residual_address [0:4];
  logic [31:0] residual_mask [0:4];
  initial begin
    residual_address = '{16'h0DC, 16'h0E0, 16'h0E4, 16'h0E8, 16'h0EC};
    residual_mask    = '{32'h0000_0003, 32'h0000_0007, 32'h0003_FFFF, 32'hFFFF_FFFF, 32'h0000_000F};
  end

  logic [15:0] unmapped_addresses [0:9];
  initial begin
    unmapped_addresses = '{16'h018, 16'h01C, 16'h050, 16'h05C, 16'h088, 16'h0AC, 16'h0D0,
                           16'h0FC, 16'h100, 16'hFFFC};
  end

  // Test sequence
  logic [31:0] value;
  logic [31:0] previous;
  logic [3:0]  status;
  logic        answered;
  int          starts_before;
  int          resumes_before;
  int          flushes_before;
  realtime     first_read;
  realtime     interval;
  int          polls_before;
  logic [15:0] pass_now;
  logic [15:0] run_now;

  // Start a pass from any state but RUNNING, numbered from pass_now and run_now
  task automatic start_pass_now(input string what);
    busy_units();
    expect_pass(START, 16'd0, OK, PASS_RUNNING, pass_now + 16'd1, run_now + 16'd1, what);
    pass_now = pass_now + 16'd1;
    run_now = run_now + 16'd1;
  endtask

  task automatic table_error(input int length);
    @(negedge clk_core);
    sched_error = 1'b1;
    sched_error_code = 4'd1;
    repeat (length) @(negedge clk_core);
    sched_error = 1'b0;
  endtask

  task automatic expect_failed(input logic [3:0] code, input string what);
    logic [31:0] status;
    finish_drain(5);
    cycles(60);
    read_register(16'h008, status);
    check(status[2:0] == PASS_FAILED && status[15:12] == code,
          $sformatf("%s: state %0d code %0d, expected FAILED code %0d", what, status[2:0],
                    status[15:12], code));
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("tb_control: reset");
    cycles(20);
    @(negedge clk_core) rst_source = 1'b0;
    cycles(4);

    check(!issue_allowed && !pass_running, "issue_allowed and pass_running low after reset");

    // Reset values
    $display("tb_control: reset values and register map");
    expect_register(16'h000, 32'h5DD3_0001, "ID");
    expect_register(16'h004, 32'h0000_0111, "IMAGE");
    expect_register(16'h00C, 32'h0000_0000, "PASS_INFO");
    expect_register(16'h0A8, 32'h0000_00FA, "LINK_POLL");
    expect_register(16'h0A0, 32'h0000_0000, "MDIO_COMMAND");
    for (int i = 0; i < 12; i++)
      expect_register(rw_address[i], 32'd0, rw_name[i]);
    expect_register(16'h080, 32'h0000_0000, "SDRAM_A_TRIM");
    expect_register(16'h084, 32'h0000_0000, "SDRAM_B_TRIM");
    for (int i = 0; i < 5; i++)
      expect_register(residual_address[i], 32'd0, $sformatf("residual register 0x%03h", residual_address[i]));
    expect_register(16'h0F4, 32'd0, "RESIDUAL_SUM_HIGH before any RESIDUAL_SUM_LOW read");

    // Counters pass through
    expect_register(16'h060, edges_scored, "EDGES_SCORED");
    expect_register(16'h064, records_flagged, "RECORDS_FLAGGED");
    expect_register(16'h068, frames_bad, "FRAMES_BAD");
    expect_register(16'h06C, requests_refused, "REQUESTS_REFUSED");
    expect_register(16'h070, ecc_corrected, "ECC_CORRECTED");
    expect_register(16'h074, ecc_uncorrectable, "ECC_UNCORRECTABLE");
    expect_register(16'h078, replays, "REPLAYS");
    expect_register(16'h07C, ecc_slow, "ECC_SLOW");
    markers_queued = 16'h0123;
    tile_fetching  = 13'h0456;
    expect_register(16'h010, 32'h0456_0123, "TILE_PROGRESS");

    // Writable fields and reserved bits
    for (int i = 0; i < 12; i++) begin
      write_register(rw_address[i], 32'hFFFF_FFFF, OK);
      expect_register(rw_address[i], rw_mask[i],
                      {rw_name[i], " after writing ones"});
      write_register(rw_address[i], 32'hA5C3_5A3C, OK);
      expect_register(rw_address[i], 32'hA5C3_5A3C & rw_mask[i],
                      {rw_name[i], " after writing a pattern"});
      write_register(rw_address[i], 32'd0, OK);
      expect_register(rw_address[i], 32'd0, {rw_name[i], " after writing zero"});
    end
    write_register(16'h0A8, 32'hFFFF_FFFF, OK);
    expect_register(16'h0A8, 32'h001F_FFFF, "LINK_POLL after writing ones");
    write_register(16'h0A8, 32'd250, OK);

    // Read-only registers refuse writes and keep their value
    for (int i = 0; i < 16; i++) begin
      read_register(read_only_addresses[i], previous);
      write_register(read_only_addresses[i], 32'h0BAD_F00D, READ_ONLY);
      read_register(read_only_addresses[i], value);
      check(value == previous, $sformatf("read-only 0x%03h unchanged by a write",
                                       read_only_addresses[i]));
    end

    // Flash registers and the confirm write
    $display("tb_control: flash registers");
    expect_register(16'h0C0, 32'h0100_0B02, "FLASH_COMMAND");
    expect_register(16'h0C4, 32'h0040_0000, "FLASH_ADDRESS");
    expect_register(16'h0C8, 32'h0000_0051, "FLASH_STATUS");
    write_register(16'h0C0, 32'd1, READ_ONLY);
    write_register(16'h0C8, 32'd1, READ_ONLY);
    trial_boot = 1'b1;
    read_register(16'h008, value);
    check(value[9], "STATUS bit 9 shows the trial boot");
    trial_boot = 1'b0;
    write_register(16'h0CC, 32'hC0FF_EE00, OK);
    cycles(2);
    check(confirms == 0, "a wrong CONFIRM value confirms nothing");
    write_register(16'h0CC, 32'hC0FF_EE01, OK);
    cycles(2);
    check(confirms == 1, "CONFIRM with 0xC0FF_EE01 gives one confirm pulse");
    expect_register(16'h0CC, 32'd0, "CONFIRM reads as zero");

    // Unmapped addresses
    for (int i = 0; i < 10; i++) begin
      register_access(1'b0, unmapped_addresses[i], 32'd0, status, value);
      check(status == BAD_ADDRESS, $sformatf("read of unmapped 0x%03h: status %0d",
                                             unmapped_addresses[i], status));
      write_register(unmapped_addresses[i], 32'h1234_5678, BAD_ADDRESS);
    end

    // Residual registers keep their fields, and a low sum read latches the high half
    $display("tb_control: residual, flash and write-only registers");
    for (int i = 0; i < 5; i++) begin
      write_register(residual_address[i], 32'hFFFF_FFFF, OK);
      expect_register(residual_address[i], residual_mask[i], $sformatf("residual register 0x%03h", residual_address[i]));
      write_register(residual_address[i], 32'd0, OK);
      expect_register(residual_address[i], 32'd0, $sformatf("residual register 0x%03h cleared", residual_address[i]));
    end
    expect_register(16'h0F0, 32'h9ABC_DEF0, "RESIDUAL_SUM_LOW");
    residual_total = 64'h0FED_CBA9_8765_4321;
    cycles(3);
    expect_register(16'h0F4, 32'h1234_5678, "RESIDUAL_SUM_HIGH latched by the low read");
    expect_register(16'h0F0, 32'h8765_4321, "RESIDUAL_SUM_LOW of the new total");
    expect_register(16'h0F4, 32'h0FED_CBA9, "RESIDUAL_SUM_HIGH of the new total");

    // Flash registers are read-only, CONFIRM is write-only
    write_register(16'h0C0, 32'd0, READ_ONLY);
    write_register(16'h0C4, 32'd0, READ_ONLY);
    read_register(16'h0C8, value);
    write_register(16'h0CC, 32'hC0FF_EE01, OK);

    // STATUS fields follow their sources
    $display("tb_control: STATUS fields");
    pll_eth_locked = 1'b0;
    pll_sdr_locked = 1'b1;
    sdram_ready = 2'b01;
    rxc_active = 1'b0;
    cycles(2);
    read_register(16'h008, value);
    check(value[8:4] == 5'b1_0010 && value[9] == 1'b0 && value[31:16] == 16'd0,
          $sformatf("STATUS fields 0x%08h with PLL_SDR locked and SDRAM A ready", value));
    pll_eth_locked = 1'b1;
    pll_sdr_locked = 1'b0;
    sdram_ready = 2'b10;
    rxc_active = 1'b1;
    cycles(2);
    read_register(16'h008, value);
    check(value[8:4] == 5'b0_1101, $sformatf("STATUS fields 0x%08h with PLL_ETH, B, RXC", value));
    pll_sdr_locked = 1'b1;
    sdram_ready = 2'b11;

    // Capture trim and training
    $display("tb_control: trim, training and error injection");
    write_register(16'h080, 32'h0001_0015, OK);
    cycles(2);
    check(trim[4:0] == 5'h15 && train_pulses_a == 1 && train_pulses_b == 0 &&
          trim_writes_a == 1 && trim_writes_b == 0,
          "SDRAM_A_TRIM sets trim A and starts training A once");
    write_register(16'h084, 32'h0001_000A, OK);
    cycles(2);
    check(trim[9:5] == 5'h0A && train_pulses_b == 1 && train_pulses_a == 1 &&
          trim_writes_b == 1 && trim_writes_a == 1,
          "SDRAM_B_TRIM sets trim B and starts training B once");

    // Bits 4:0 read the trim in effect, here other than the trims written
    trim_applied = {5'd2, 5'd7};
    trained_offset = {5'd21, 5'd19};
    trained = 2'b10;
    train_failed = 2'b01;
    cycles(2);
    expect_register(16'h080, 32'h0004_1307, "SDRAM_A_TRIM with trim 7 in effect, offset 19, failed");
    expect_register(16'h084, 32'h0002_1502, "SDRAM_B_TRIM with trim 2 in effect, offset 21, trained");
    check(train_pulses_a == 1 && train_pulses_b == 1, "training start bits clear themselves");

    // Every write of a trim sets it, also the value written before
    write_register(16'h080, 32'h0000_0015, OK);
    write_register(16'h084, 32'h0000_000A, OK);
    write_register(16'h084, 32'h0000_000A, OK);
    cycles(2);
    check(trim == {5'h0A, 5'h15} && trim_writes_a == 2 && trim_writes_b == 3 &&
          train_pulses_a == 1 && train_pulses_b == 1,
          $sformatf("trims written again: %0d writes on A and %0d on B, expected 2 and 3",
                    trim_writes_a, trim_writes_b));
    begin : other_register
      int writes_seen;
      writes_seen = trim_writes_a + trim_writes_b;
      write_register(16'h020, 32'h0000_0015, OK);
      cycles(2);
      check(trim_writes_a + trim_writes_b == writes_seen, "a write of another register sets no trim");
    end

    // Error injection strobe
    write_register(16'h0F8, 32'h8045_4A37, OK);
    cycles(2);
    check(inject_pulses == 1 && inject_bank == 4'h7 && inject_address == 10'h0A3 &&
          inject_side == 1'b1 && inject_bit == 7'h45,
          $sformatf("ECC_INJECT fields bank %0d word %0d side %0d bit %0d",
                    inject_bank, inject_address, inject_side, inject_bit));

    // SDRAM reset request clears itself
    write_register(16'h014, 32'h0000_0002, OK);
    cycles(3);
    check(sdr_resets == 1 && !sdr_reset_request, "CONTROL bit 1 gives one SDRAM reset request");

    // Host MDIO access
    $display("tb_control: MDIO host access");
    write_register(16'h0A0, 32'h8000_0002, OK);
    read_register(16'h0A4, value);
    check(value[31] == 1'b1, "MDIO_DATA busy while a command runs");
    for (int i = 0; i < 5000 && value[31]; i++)
      read_register(16'h0A4, value);
    check(value == 32'h0000_0141, $sformatf("MDIO read of PHY 0 register 2 gives 0x%08h", value));
    write_register(16'h0A0, 32'h8000_00A3, OK);
    for (int i = 0; i < 5000; i++) begin
      read_register(16'h0A4, value);
      if (!value[31]) break;
    end
    check(value == 32'h0000_0DD5, $sformatf("MDIO read of PHY 5 register 3 gives 0x%08h", value));
    write_register(16'h0A4, 32'h0000_BEEF, OK);
    write_register(16'h0A0, 32'h8000_0404, OK);
    for (int i = 0; i < 5000; i++) begin
      read_register(16'h0A4, value);
      if (!value[31]) break;
    end
    check(phy0.registers[4] == 16'hBEEF, "MDIO write reaches PHY 0 register 4");
    write_register(16'h0A0, 32'h8000_0004, OK);
    for (int i = 0; i < 5000; i++) begin
      read_register(16'h0A4, value);
      if (!value[31]) break;
    end
    check(value == 32'h0000_BEEF, $sformatf("MDIO read back of register 4 gives 0x%08h", value));

    // Link poll interval and link bit
    $display("tb_control: link poll");
    phy0_link = 1'b1;
    await_status_reads(0, phy0_status_reads + 3, 80_000, "polls of PHY 0 after link up");
    first_read = phy0_last_status;
    await_status_reads(0, phy0_status_reads + 1, 30_000, "next poll of PHY 0");
    interval = phy0_last_status - first_read;
    check(interval > 245_000.0 && interval < 256_000.0,
          $sformatf("default poll interval %0.1f us, expected 250 us", interval / 1000.0));
    read_register(16'h008, value);
    check(value[3] == 1'b1, "STATUS link up after a poll of PHY 0");

    // Poll the PHY named in LINK_POLL
    write_register(16'h0A8, 32'h0005_0064, OK);
    await_status_reads(5, phy5_status_reads + 2, 30_000, "polls of PHY 5 at address 5");
    cycles(800);
    read_register(16'h008, value);
    check(value[3] == 1'b0, "STATUS link down from PHY 5 at address 5");
    phy5_link = 1'b1;
    await_status_reads(5, phy5_status_reads + 3, 30_000, "polls of PHY 5 after link up");
    cycles(800);
    read_register(16'h008, value);
    check(value[3] == 1'b1, "STATUS link up from PHY 5");
    first_read = phy5_last_status;
    await_status_reads(5, phy5_status_reads + 1, 30_000, "next poll of PHY 5");
    interval = phy5_last_status - first_read;
    check(interval > 95_000.0 && interval < 110_000.0,
          $sformatf("100 us poll interval measured as %0.1f us", interval / 1000.0));

    // The interrupt pin triggers a poll long before the interval
    write_register(16'h0A8, 32'h0005_FFFF, OK);
    cycles(6000);
    polls_before = phy5_status_reads;
    phy5_link = 1'b0;
    first_read = $realtime;
    for (int i = 0; i < 8000 && phy5_status_reads == polls_before; i++)
      cycles(1);
    check(phy5_status_reads > polls_before && $realtime - first_read < 70_000.0,
          "a PHY interrupt starts a poll within 70 us");
    cycles(800);
    read_register(16'h008, value);
    check(value[3] == 1'b0, "STATUS link down after the interrupt poll");
    phy5_link = 1'b1;
    cycles(1);
    for (int i = 0; i < 8000 && !phy5_int_n; i++)
      cycles(1);
    cycles(800);
    read_register(16'h008, value);
    check(value[3] == 1'b1, "STATUS link up again");
    write_register(16'h0A8, 32'h0005_000A, OK);

    // Pass configuration
    $display("tb_control: PASS_START copies the configuration");
    write_register(16'h020, 32'h003F_FF00, OK);
    write_register(16'h024, 32'h0000_1000, OK);
    write_register(16'h028, 32'h0000_0009, OK);
    write_register(16'h02C, 32'h04E0_0000, OK);
    write_register(16'h030, 32'd6, OK);
    write_register(16'h034, 32'h0440_0000, OK);
    write_register(16'h038, 32'h0480_0000, OK);
    write_register(16'h03C, 32'h0480_0000, OK);
    write_register(16'h040, 32'h0490_0000, OK);
    write_register(16'h044, 32'h0000_0000, OK);
    write_register(16'h048, 32'h0440_0000, OK);
    write_register(16'h04C, 32'h04F0_0000, OK);

    // Order of checks for a start
    sdram_ready = 2'b01;
    write_register(16'h030, 32'd0, OK);
    expect_pass(START, 16'd0, MEMORY_NOT_READY, PASS_IDLE, 16'd0, 16'd0,
                "PASS_START in IDLE, SDRAM B not ready and no tiles");
    sdram_ready = 2'b11;
    expect_pass(START, 16'd0, BAD_TILE, PASS_IDLE, 16'd0, 16'd0,
                "PASS_START with TILE_COUNT 0");
    write_register(16'h030, 32'd4097, OK);
    expect_pass(START, 16'd0, BAD_TILE, PASS_IDLE, 16'd0, 16'd0,
                "PASS_START with TILE_COUNT 4097");
    write_register(16'h030, 32'd6, OK);

    // residual settings of the first pass
    write_register(16'h0DC, 32'd2, OK);
    write_register(16'h0E0, 32'd5, OK);
    write_register(16'h0E4, 32'h0002_ABCD, OK);
    write_register(16'h0E8, 32'h89AB_CDEF, OK);
    write_register(16'h0EC, 32'h0000_000A, OK);

    // IDLE row
    $display("tb_control: pass requests in IDLE");
    expect_pass(STOP, 16'd0, OK, PASS_IDLE, 16'd0, 16'd0, "PASS_STOP in IDLE");
    expect_pass(RESUME, 16'd0, BAD_STATE, PASS_IDLE, 16'd0, 16'd0, "PASS_RESUME in IDLE");
    sdram_ready = 2'b10;
    expect_pass(RESUME, 16'd0, BAD_STATE, PASS_IDLE, 16'd0, 16'd0,
                "PASS_RESUME in IDLE with SDRAM A not ready");
    sdram_ready = 2'b11;
    check(sched_starts == 0 && rp_starts == 0 && rp_resumes == 0,
          "no scheduler or result path start from refused requests");

    starts_before = sched_starts;
    busy_units();
    expect_pass(START, 16'd0, OK, PASS_RUNNING, 16'd1, 16'd1, "PASS_START in IDLE");
    cycles(2);
    check(sched_starts == starts_before + 1 && last_first_tile == 13'd0 && rp_starts == 1,
          "start strobes the scheduler at tile 0 and the result path");
    check(issue_allowed && pass_running, "issue_allowed and pass_running in RUNNING");
    expect_register(16'h00C, 32'h0001_0001, "PASS_INFO after the first start");
    check(cfg_threshold == 22'h3FFF00 && cfg_hist_base == 22'h001000 && cfg_hist_shift == 5'd9 &&
          cfg_table_line == 21'h13_8000 && cfg_tile_count == 13'd6 &&
          cfg_user_base == 11'h440 && cfg_user_limit == 11'h480 &&
          cfg_item_base == 11'h480 && cfg_item_limit == 11'h490 &&
          cfg_edge_base_line == 21'd0 && cfg_edge_limit_line == 21'h11_0000 &&
          cfg_checkpoint_base == 16'h9E00, "configuration copied at PASS_START");
    check(!cfg_residual_flag && cfg_residual_sum && cfg_residual_shift == 3'd5 &&
          cfg_residual_scale == 18'h2_ABCD && cfg_residual_threshold == 36'hA_89AB_CDEF,
          "residual registers copied at PASS_START");

    // Protected regions of the copy, in lines
    check(region_base_line[0 +: 21] == 21'h13_8000 && region_limit_line[0 +: 21] == 21'h13_8002,
          $sformatf("tile table region 0x%06h to 0x%06h for 6 entries",
                    region_base_line[0 +: 21], region_limit_line[0 +: 21]));
    check(region_base_line[21 +: 21] == 21'd0 && region_limit_line[21 +: 21] == 21'h11_0000,
          "edge region");
    check(region_base_line[42 +: 21] == 21'h11_0000 && region_limit_line[42 +: 21] == 21'h12_0000,
          "user region");
    check(region_base_line[63 +: 21] == 21'h12_0000 && region_limit_line[63 +: 21] == 21'h12_4000,
          "item region");
    check(region_base_line[84 +: 21] == 21'h13_C000 &&
          region_limit_line[84 +: 21] == 21'h13_C000 + 21'd6 * 21'd32,
          "checkpoint region of 2 KiB a tile");

    // Writes during a pass are stored, the copy stays
    write_register(16'h020, 32'h0000_0100, OK);
    write_register(16'h030, 32'd9, OK);
    write_register(16'h03C, 32'h0400_0000, OK);
    write_register(16'h0DC, 32'd1, OK);
    write_register(16'h0E0, 32'd0, OK);
    expect_register(16'h020, 32'h0000_0100, "THRESHOLD written during a pass");
    expect_register(16'h030, 32'd9, "TILE_COUNT written during a pass");
    check(cfg_threshold == 22'h3FFF00 && cfg_tile_count == 13'd6 && cfg_item_base == 11'h480 &&
          region_base_line[63 +: 21] == 21'h12_0000 && !cfg_residual_flag && cfg_residual_sum &&
          cfg_residual_shift == 3'd5,
          "running pass keeps its copied configuration");
    expect_state(PASS_RUNNING, "after PASS_START");

    // RUNNING row
    $display("tb_control: pass requests in RUNNING");
    expect_pass(START, 16'd0, BAD_STATE, PASS_RUNNING, 16'd1, 16'd1, "PASS_START in RUNNING");
    sdram_ready = 2'b00;
    expect_pass(START, 16'd0, BAD_STATE, PASS_RUNNING, 16'd1, 16'd1,
                "PASS_START in RUNNING with no SDRAM ready");
    expect_pass(RESUME, 16'd2, BAD_STATE, PASS_RUNNING, 16'd1, 16'd1,
                "PASS_RESUME in RUNNING with no SDRAM ready");
    sdram_ready = 2'b11;
    expect_pass(RESUME, 16'd2, BAD_STATE, PASS_RUNNING, 16'd1, 16'd1, "PASS_RESUME in RUNNING");

    // Stop answers only after the flush
    flushes_before = sched_flushes;
    pass_request(STOP, 16'd0, 200, answered);
    check(!answered, "PASS_STOP in RUNNING not answered while the units flush");
    check(!issue_allowed, "issue_allowed low during the stop drain");
    check(sched_flushes == flushes_before + 1 && rp_flushes >= 1 && issue_flushes >= 1,
          "stop flushes the scheduler, the result path and the issue window");
    expect_state(PASS_RUNNING, "during the stop drain");
    check(pass_running, "regions stay protected during the drain");
    fork
      finish_drain(10);
    join_none
    answered = 1'b0;
    for (int i = 0; i < 200 && !answered; i++) begin
      @(negedge clk_core);
      if (pass_rsp_valid) begin
        answered = 1'b1;
        check(pass_rsp_status == OK && pass_rsp_state == PASS_STOPPED &&
              pass_rsp_pass == 16'd1 && pass_rsp_run == 16'd1,
              $sformatf("PASS_STOP response OK, STOPPED, pass 1 run 1 (got %0d, %0d, %0d, %0d)",
                        pass_rsp_status, pass_rsp_state, pass_rsp_pass, pass_rsp_run));
      end
    end
    check(answered, "PASS_STOP in RUNNING answered after the flush");
    check(!pass_running && !issue_allowed, "no protection and no issue when STOPPED");
    expect_state(PASS_STOPPED, "after the stop");

    // STOPPED row
    $display("tb_control: pass requests in STOPPED");
    expect_pass(STOP, 16'd0, OK, PASS_STOPPED, 16'd1, 16'd1, "PASS_STOP in STOPPED");
    expect_pass(RESUME, 16'd7, BAD_TILE, PASS_STOPPED, 16'd1, 16'd1,
                "PASS_RESUME 7 with 6 tiles in the pass");
    sdram_ready = 2'b01;
    expect_pass(RESUME, 16'd7, MEMORY_NOT_READY, PASS_STOPPED, 16'd1, 16'd1,
                "PASS_RESUME 7 with SDRAM B not ready (MEMORY_NOT_READY comes before BAD_TILE)");
    expect_pass(RESUME, 16'd2, MEMORY_NOT_READY, PASS_STOPPED, 16'd1, 16'd1,
                "PASS_RESUME 2 with SDRAM B not ready");
    sdram_ready = 2'b11;
    resumes_before = rp_resumes;
    starts_before = sched_starts;
    busy_units();
    expect_pass(RESUME, 16'd2, OK, PASS_RUNNING, 16'd1, 16'd2, "PASS_RESUME 2 in STOPPED");
    cycles(2);
    check(rp_resumes == resumes_before + 1 && last_resume_tile == 13'd2 &&
          sched_starts == starts_before + 1 && last_first_tile == 13'd2,
          "resume strobes the result path and the scheduler at tile 2");
    check(cfg_tile_count == 13'd6 && cfg_threshold == 22'h3FFF00,
          "resume keeps the configuration of the start");

    // Link loss by the receive clock during RUNNING
    $display("tb_control: link loss and INTERRUPTED");
    cycles(5);
    flushes_before = sched_flushes;
    rxc_active = 1'b0;
    cycles(10);
    check(!issue_allowed && sched_flushes == flushes_before + 1,
          "a stopped receive clock stops issue and flushes");
    expect_state(PASS_RUNNING, "during the link-loss drain");
    finish_drain(5);
    cycles(60);
    expect_state(PASS_INTERRUPTED, "after a stopped receive clock");
    rxc_active = 1'b1;
    cycles(10);
    expect_state(PASS_INTERRUPTED, "receive clock back, state kept");

    // INTERRUPTED row
    sdram_ready = 2'b10;
    expect_pass(RESUME, 16'd3, MEMORY_NOT_READY, PASS_INTERRUPTED, 16'd1, 16'd2,
                "PASS_RESUME in INTERRUPTED with SDRAM A not ready");
    sdram_ready = 2'b11;
    expect_pass(RESUME, 16'd7, BAD_TILE, PASS_INTERRUPTED, 16'd1, 16'd2,
                "PASS_RESUME 7 in INTERRUPTED");
    busy_units();
    expect_pass(RESUME, 16'd3, OK, PASS_RUNNING, 16'd1, 16'd3, "PASS_RESUME 3 in INTERRUPTED");
    cycles(2);
    check(last_resume_tile == 13'd3 && last_first_tile == 13'd3, "resume at tile 3");

    // Link loss reported by the PHY
    cycles(100);
    phy5_link = 1'b0;
    for (int i = 0; i < 20000 && issue_allowed; i++)
      cycles(1);
    check(!issue_allowed, "PHY link down stops issue during a pass");
    finish_drain(5);
    cycles(60);
    expect_state(PASS_INTERRUPTED, "after the PHY reports link down");
    phy5_link = 1'b1;
    cycles(1);
    for (int i = 0; i < 20000 && !phy5_int_n; i++)
      cycles(1);
    cycles(3000);
    expect_state(PASS_INTERRUPTED, "link back, state kept");

    // Stop in INTERRUPTED
    expect_pass(STOP, 16'd0, OK, PASS_STOPPED, 16'd1, 16'd3, "PASS_STOP in INTERRUPTED");
    expect_pass(START, 16'd0, OK, PASS_RUNNING, 16'd2, 16'd4, "PASS_START in STOPPED");
    cycles(3);

    // A new start from INTERRUPTED
    rxc_active = 1'b0;
    busy_units();
    cycles(5);
    finish_drain(5);
    cycles(60);
    expect_state(PASS_INTERRUPTED, "second interruption");
    rxc_active = 1'b1;
    cycles(5);
    busy_units();
    expect_pass(START, 16'd0, OK, PASS_RUNNING, 16'd3, 16'd5, "PASS_START in INTERRUPTED");
    check(cfg_threshold == 22'h000100 && cfg_tile_count == 13'd9 && cfg_item_base == 11'h400,
          "a new start copies the registers written during the last pass");

    // A stop during a link-loss drain ends STOPPED
    rxc_active = 1'b0;
    cycles(5);
    pass_request(STOP, 16'd0, 100, answered);
    check(!answered, "PASS_STOP during a link-loss drain waits for the flush");
    fork
      finish_drain(5);
    join_none
    answered = 1'b0;
    for (int i = 0; i < 200 && !answered; i++) begin
      @(negedge clk_core);
      if (pass_rsp_valid) begin
        answered = 1'b1;
        check(pass_rsp_status == OK && pass_rsp_state == PASS_STOPPED,
              $sformatf("stop during a link-loss drain gives OK, STOPPED (got %0d, %0d)",
                        pass_rsp_status, pass_rsp_state));
      end
    end
    check(answered, "PASS_STOP during a link-loss drain answered");
    rxc_active = 1'b1;
    cycles(5);

    // Link loss in other states changes nothing
    rxc_active = 1'b0;
    cycles(400);
    expect_state(PASS_STOPPED, "link loss in STOPPED");
    rxc_active = 1'b1;
    cycles(10);

    // DONE row
    $display("tb_control: pass requests in DONE");
    busy_units();
    expect_pass(START, 16'd0, OK, PASS_RUNNING, 16'd4, 16'd6, "PASS_START in STOPPED");
    pulse_pass_end();
    cycles(2);
    expect_state(PASS_DONE, "after the pass-end frame");
    check(!issue_allowed && !pass_running, "no issue and no protection in DONE");
    rxc_active = 1'b0;
    cycles(400);
    expect_state(PASS_DONE, "link loss in DONE");
    rxc_active = 1'b1;
    cycles(10);
    expect_pass(STOP, 16'd0, OK, PASS_DONE, 16'd4, 16'd6, "PASS_STOP in DONE");
    expect_pass(RESUME, 16'd10, BAD_TILE, PASS_DONE, 16'd4, 16'd6, "PASS_RESUME 10 of 9 in DONE");
    resumes_before = rp_resumes;
    starts_before = sched_starts;
    expect_pass(RESUME, 16'd9, OK, PASS_RUNNING, 16'd4, 16'd7,
                "PASS_RESUME at the tile count in DONE");
    cycles(2);
    check(rp_resumes == resumes_before + 1 && last_resume_tile == 13'd9 &&
          sched_starts == starts_before,
          "resume at the tile count reloads the checkpoint without scheduling a tile");
    pulse_pass_end();
    cycles(2);
    expect_state(PASS_DONE, "pass-end frame sent again");
    busy_units();
    expect_pass(RESUME, 16'd4, OK, PASS_RUNNING, 16'd4, 16'd8, "PASS_RESUME 4 in DONE");
    pulse_pass_end();
    cycles(2);
    expect_pass(START, 16'd0, OK, PASS_RUNNING, 16'd5, 16'd9, "PASS_START in DONE");

    // FAILED row
    $display("tb_control: pass errors and FAILED");
    rp_quiet = 1'b0;
    flushes_before = sched_flushes;
    rp_flush_mark = rp_flushes;
    @(negedge clk_core);
    sched_error = 1'b1;
    sched_error_code = 4'd1;
    @(negedge clk_core);
    sched_error = 1'b0;
    check(!issue_allowed, "a tile table error stops issue");
    cycles(200);
    check(sched_flushes == flushes_before && rp_flushes_now() == 0,
          "no flush while the markers before the bad entry are still queued");
    expect_state(PASS_RUNNING, "while the markers before the bad entry go out");
    rp_quiet = 1'b1;
    cycles(3);
    check(sched_flushes == flushes_before + 1, "flush once the result path is quiet");
    finish_drain(5);
    cycles(60);
    read_register(16'h008, value);
    check(value[2:0] == PASS_FAILED && value[15:12] == 4'd1,
          $sformatf("STATUS after a tile table error: state %0d code %0d", value[2:0], value[15:12]));
    rxc_active = 1'b0;
    cycles(400);
    expect_state(PASS_FAILED, "link loss in FAILED");
    rxc_active = 1'b1;
    cycles(10);
    expect_pass(STOP, 16'd0, OK, PASS_FAILED, 16'd5, 16'd9, "PASS_STOP in FAILED");
    expect_pass(RESUME, 16'd10, BAD_TILE, PASS_FAILED, 16'd5, 16'd9, "PASS_RESUME 10 in FAILED");
    busy_units();
    expect_pass(RESUME, 16'd1, OK, PASS_RUNNING, 16'd5, 16'd10, "PASS_RESUME 1 in FAILED");

    // A checkpoint that fails its check
    @(negedge clk_core);
    rp_error = 1'b1;
    rp_error_code = 4'd2;
    @(negedge clk_core);
    rp_error = 1'b0;
    finish_drain(5);
    cycles(60);
    read_register(16'h008, value);
    check(value[2:0] == PASS_FAILED && value[15:12] == 4'd2,
          $sformatf("STATUS after a checkpoint error: state %0d code %0d", value[2:0], value[15:12]));
    busy_units();
    expect_pass(START, 16'd0, OK, PASS_RUNNING, 16'd6, 16'd11, "PASS_START in FAILED");

    // TILE_COUNT 4096 is the largest pass
    rxc_active = 1'b0;
    cycles(5);
    finish_drain(5);
    cycles(60);
    write_register(16'h030, 32'd4096, OK);
    expect_pass(START, 16'd0, OK, PASS_RUNNING, 16'd7, 16'd12, "PASS_START with TILE_COUNT 4096");
    rxc_active = 1'b1;
    cycles(3);
    markers_queued = 16'd4096;
    pulse_pass_end();
    cycles(2);
    expect_pass(RESUME, 16'd4096, OK, PASS_RUNNING, 16'd7, 16'd13,
                "PASS_RESUME 4096 with 4096 tiles");
    pulse_pass_end();
    cycles(2);
    expect_pass(RESUME, 16'd65535, BAD_TILE, PASS_DONE, 16'd7, 16'd13, "PASS_RESUME 65535");

    // Pass and run numbers wrap at 65,536
    $display("tb_control: pass and run numbers wrap");
    pass_now = 16'd7;
    run_now = 16'd13;
    while (pass_now != 16'hFFFF) begin
      pass_request(START, 16'd0, 16, answered);
      pass_now = pass_now + 16'd1;
      run_now = run_now + 16'd1;
      if (!answered || response_status != OK || response_pass != pass_now ||
          response_run != run_now) begin
        check(1'b0, $sformatf("start %0d: status %0d pass %0d run %0d", pass_now,
                              response_status, response_pass, response_run));
        break;
      end
      pulse_pass_end();
    end
    expect_pass(START, 16'd0, OK, PASS_RUNNING, 16'd0, 16'(run_now + 16'd1),
                "pass number wraps to 0 after 65,535");
    pulse_pass_end();
    cycles(2);

    // A resume needs a slot written by this pass
    $display("tb_control: resume checks the slots written by this pass");
    pass_now = 16'd0;
    run_now = run_now + 16'd1;
    markers_queued = 16'd3;
    busy_units();
    expect_pass(START, 16'd0, OK, PASS_RUNNING, pass_now + 16'd1, run_now + 16'd1, "PASS_START");
    pass_now = pass_now + 16'd1;
    run_now = run_now + 16'd1;
    cycles(10);
    fork
      finish_drain(10);
    join_none
    pass_request(STOP, 16'd0, 200, answered);
    check(answered && response_state == PASS_STOPPED, "stop after three markers");
    resumes_before = rp_resumes;
    starts_before = sched_starts;
    run_now = run_now + 16'd1;
    expect_pass(RESUME, 16'd5, OK, PASS_RUNNING, pass_now, run_now,
                "PASS_RESUME 5 after three markers is answered RUNNING");
    cycles(3);
    read_register(16'h008, value);
    check(value[2:0] == PASS_FAILED && value[15:12] == 4'd2,
          $sformatf("resume past the written slots fails with code 2 (state %0d code %0d)",
                    value[2:0], value[15:12]));
    check(rp_resumes == resumes_before && sched_starts == starts_before,
          "a resume past the written slots starts nothing");
    busy_units();
    run_now = run_now + 16'd1;
    expect_pass(RESUME, 16'd3, OK, PASS_RUNNING, pass_now, run_now, "PASS_RESUME 3 after three markers");
    cycles(2);
    check(rp_resumes == resumes_before + 1 && last_resume_tile == 13'd3, "resume at tile 3 starts");

    // A stop that meets the pass end is answered with DONE
    @(negedge clk_core);
    pass_cmd_valid = 1'b1;
    pass_cmd       = STOP;
    pass_cmd_tile  = 16'd0;
    rp_pass_end_sent = 1'b1;
    @(negedge clk_core);
    pass_cmd_valid = 1'b0;
    rp_pass_end_sent = 1'b0;
    answered = 1'b0;
    for (int i = 0; i < 64 && !answered; i++) begin
      if (pass_rsp_valid) begin
        answered = 1'b1;
        check(pass_rsp_status == OK && pass_rsp_state == PASS_DONE,
              $sformatf("stop in the pass-end cycle answered OK, DONE (got %0d, %0d)",
                        pass_rsp_status, pass_rsp_state));
      end else begin
        @(negedge clk_core);
      end
    end
    check(answered, "stop in the pass-end cycle answered");
    cycles(2);
    check(pass_cmd_ready, "pass requests taken again after that stop");
    finish_drain(1);

    // Link loss and a second error while the markers before a bad entry go out
    $display("tb_control: link loss and errors while the last markers go out");
    start_pass_now("PASS_START");
    rp_quiet = 1'b0;
    table_error(1);
    cycles(20);
    expect_state(PASS_RUNNING, "while the markers before the bad entry go out");
    flushes_before = sched_flushes;
    rxc_active = 1'b0;
    cycles(10);
    check(sched_flushes == flushes_before + 1, "link loss while the markers go out flushes");
    finish_drain(5);
    cycles(60);
    expect_state(PASS_INTERRUPTED, "link loss while the markers go out");
    rxc_active = 1'b1;
    cycles(10);

    start_pass_now("PASS_START in INTERRUPTED");
    table_error(1);
    cycles(20);
    @(negedge clk_core);
    rp_error = 1'b1;
    rp_error_code = 4'd3;
    @(negedge clk_core);
    rp_error = 1'b0;
    expect_failed(4'd3, "an uncorrectable word while the markers go out");

    start_pass_now("PASS_START in FAILED");
    table_error(2);
    rp_quiet = 1'b1;
    expect_failed(4'd1, "a table error held while the markers go out");

    // Take a stop in the cycle in which the drain of an error ends
    $display("tb_control: stop in the last cycle of an error drain");
    rp_quiet = 1'b0;
    start_pass_now("PASS_START in FAILED");
    @(negedge clk_core);
    rp_error = 1'b1;
    rp_error_code = 4'd3;
    @(negedge clk_core);
    rp_error = 1'b0;
    cycles(60);
    check(pass_cmd_ready, "pass requests taken during an error drain");
    @(negedge clk_core);
    pass_cmd_valid = 1'b1;
    pass_cmd       = STOP;
    sched_idle     = 1'b1;
    rp_flushed     = 1'b1;
    @(negedge clk_core);
    pass_cmd_valid = 1'b0;
    answered = 1'b0;
    for (int i = 0; i < 64 && !answered; i++) begin
      if (pass_rsp_valid) begin
        answered = 1'b1;
        check(pass_rsp_status == OK && pass_rsp_state == PASS_STOPPED,
              $sformatf("stop at the end of an error drain answered OK, STOPPED (got %0d, %0d)",
                        pass_rsp_status, pass_rsp_state));
      end else begin
        @(negedge clk_core);
      end
    end
    check(answered, "stop at the end of an error drain answered");
    cycles(2);
    check(pass_cmd_ready, "pass requests taken again after that stop");

    // Core reset returns every register to its default
    $display("tb_control: core reset");
    write_register(16'h0A8, 32'h0003_0040, OK);
    for (int i = 0; i < 5; i++)
      write_register(residual_address[i], 32'hFFFF_FFFF, OK);
    expect_register(16'h0F0, residual_total[31:0], "RESIDUAL_SUM_LOW before a core reset");
    expect_register(16'h0F4, residual_total[63:32], "RESIDUAL_SUM_HIGH latched before a core reset");
    @(negedge clk_core) rst_source = 1'b1;
    cycles(3);
    check(!reg_ready && !pass_cmd_ready, "no transfer accepted in reset");
    @(negedge clk_core) rst_source = 1'b0;
    @(negedge clk_core);
    check(!rst && reg_ready && pass_cmd_ready, "both readies high in the first cycle after reset");
    cycles(1);
    check(!issue_allowed && !pass_running, "core reset ends the pass");
    expect_register(16'h00C, 32'd0, "PASS_INFO after a core reset");
    expect_state(PASS_IDLE, "after a core reset");
    expect_register(16'h0A8, 32'h0000_00FA, "LINK_POLL after a core reset");
    for (int i = 0; i < 12; i++)
      expect_register(rw_address[i], 32'd0, {rw_name[i], " after a core reset"});
    for (int i = 0; i < 5; i++)
      expect_register(residual_address[i], 32'd0,
                      $sformatf("residual register 0x%03h after a core reset", residual_address[i]));
    expect_register(16'h0F4, 32'd0, "RESIDUAL_SUM_HIGH cleared by a core reset");
    expect_register(16'h000, 32'h5DD3_0001, "ID after a core reset");
    expect_register(16'h080, 32'h0004_1307, "SDRAM_A_TRIM after a core reset, trim 7 still in effect");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $finish(0);
    else
      $stop(0);
  end

  // Overall time limit
  initial begin
    #(200_000_000);
    $display("FAIL: time limit reached");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $stop(0);
  end

endmodule
