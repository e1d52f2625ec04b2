// Top-level testbench against the Python model
`timescale 1ns / 1ps

module tb_top;
  import sddmm_pkg::*;

  // Board
  logic clk_ref = 1'b0;
  logic board_reset_n = 1'b0;
  wire  flash_miso;

  wire rgmii_rxc;
  wire rgmii_rx_ctl;
  wire [3:0] rgmii_rxd;
  wire rgmii_txc;
  wire rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire phy_mdc;
  wire phy_mdio;
  wire phy_reset_n;
  wire phy_int_n;
  wire sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0] sdram_a_ba;
  wire [12:0] sdram_a_addr;
  wire [3:0] sdram_a_dqm;
  wire [31:0] sdram_a_dq;
  wire sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0] sdram_b_ba;
  wire [12:0] sdram_b_addr;
  wire [3:0] sdram_b_dqm;
  wire [31:0] sdram_b_dq;
  wire flash_cs_n;
  wire flash_mosi;
  wire programn_drive;
  wire [5:0] led;

  pullup (phy_mdio);
  pullup (programn_drive);

  // The watchdog period is 2^12 oscillator cycles (1.7 ms) here, 2^28 in the build.
  // The synthesized netlist has no parameters and keeps 2^28.
`ifdef NETLIST
  sddmm_top dut (
`else
  sddmm_top #(.WATCHDOG_BITS(12)) dut (
`endif
    .clk_ref        (clk_ref),
    // one oscillator feeds both reference pins
    .clk_ref_sdr    (clk_ref),
    .board_reset_n  (board_reset_n),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .phy_int_n      (phy_int_n),
    .sdram_a_clk    (sdram_a_clk),
    .sdram_a_cke    (sdram_a_cke),
    .sdram_a_cs_n   (sdram_a_cs_n),
    .sdram_a_ras_n  (sdram_a_ras_n),
    .sdram_a_cas_n  (sdram_a_cas_n),
    .sdram_a_we_n   (sdram_a_we_n),
    .sdram_a_ba     (sdram_a_ba),
    .sdram_a_addr   (sdram_a_addr),
    .sdram_a_dqm    (sdram_a_dqm),
    .sdram_a_dq     (sdram_a_dq),
    .sdram_b_clk    (sdram_b_clk),
    .sdram_b_cke    (sdram_b_cke),
    .sdram_b_cs_n   (sdram_b_cs_n),
    .sdram_b_ras_n  (sdram_b_ras_n),
    .sdram_b_cas_n  (sdram_b_cas_n),
    .sdram_b_we_n   (sdram_b_we_n),
    .sdram_b_ba     (sdram_b_ba),
    .sdram_b_addr   (sdram_b_addr),
    .sdram_b_dqm    (sdram_b_dqm),
    .sdram_b_dq     (sdram_b_dq),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .programn_drive (programn_drive),
    .led            (led)
  );

  // Host, PHY management and memories
  logic host_link;
  logic event_armed;
  int   event_kind;
  int   event_tile;
  logic event_hit = 1'b0;
  logic reset_armed;
  int   reset_kind;
  int   reset_length_ns;
  logic reset_hold = 1'b0;
  logic reset_first = 1'b0;
  logic reset_active = 1'b0;
  logic host_phy_down;
  logic host_phy_interrupts;
  logic host_done;
  int   host_errors;
  int   host_sent;
  int   host_received;

  host_rgmii host (
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .link_up         (host_link),
    .event_armed     (event_armed),
    .event_kind      (event_kind),
    .event_tile      (event_tile),
    .event_hit       (event_hit),
    .reset_armed     (reset_armed),
    .reset_kind      (reset_kind),
    .reset_length_ns (reset_length_ns),
    .reset_hold      (reset_hold),
    .reset_first     (reset_first),
    .reset_active    (reset_active),
    .phy_down        (host_phy_down),
    .phy_interrupts  (host_phy_interrupts),
    .phy_status_reads (phy_status_reads),
    .done            (host_done),
    .errors          (host_errors),
    .frames_sent     (host_sent),
    .frames_received (host_received)
  );

  int phy_reads, phy_writes, phy_status_reads;
  realtime phy_last_status;

  mdio_phy_model #(.PHY_ADDRESS(5'd0)) phy (
    .mdc              (phy_mdc),
    .mdio             (phy_mdio),
    .link_up          (host_link && !host_phy_down),
    .int_n            (phy_int_n),
    .reads            (phy_reads),
    .writes           (phy_writes),
    .status_reads     (phy_status_reads),
    .last_status_read (phy_last_status)
  );

  // The models wait out a power-up shorter than the controller's wait
  sdram_model #(.T_POWERUP(199_000.0), .ROW_SLOTS(256)) sdram_a (
    .clk (sdram_a_clk), .cke (sdram_a_cke), .cs_n (sdram_a_cs_n), .ras_n (sdram_a_ras_n),
    .cas_n (sdram_a_cas_n), .we_n (sdram_a_we_n), .ba (sdram_a_ba), .addr (sdram_a_addr),
    .dqm (sdram_a_dqm), .dq (sdram_a_dq)
  );

  sdram_model #(.T_POWERUP(199_000.0), .ROW_SLOTS(256)) sdram_b (
    .clk (sdram_b_clk), .cke (sdram_b_cke), .cs_n (sdram_b_cs_n), .ras_n (sdram_b_ras_n),
    .cas_n (sdram_b_cas_n), .we_n (sdram_b_we_n), .ba (sdram_b_ba), .addr (sdram_b_addr),
    .dqm (sdram_b_dqm), .dq (sdram_b_dq)
  );

  always @(host_phy_interrupts)
    phy.interrupt_enable = host_phy_interrupts;

  // Different board delays on the two sides, or one delay on every trace of
  // both with +board_delay=NS
  real board_delay;

  initial begin
    sdram_a.board_clock   = 0.4;
    sdram_a.board_command = 0.6;
    sdram_a.board_data    = 0.6;
    sdram_b.board_clock   = 1.8;
    sdram_b.board_command = 2.3;
    sdram_b.board_data    = 2.3;
    if ($value$plusargs("board_delay=%f", board_delay)) begin
      // Stop on a delay that does not parse, which reads as zero, so that a
      // misnamed run never passes as a CI run
      if (!(board_delay > 0.0)) begin
        $display("tb_top: FAIL: +board_delay needs a delay above 0 ns");
        $display("0 passed, 1 failed");
        $stop(0);
      end
      sdram_a.board_clock   = board_delay;
      sdram_a.board_command = board_delay;
      sdram_a.board_data    = board_delay;
      sdram_b.board_clock   = board_delay;
      sdram_b.board_command = board_delay;
      sdram_b.board_data    = board_delay;
    end
    $display("tb_top: board delays A %.1f/%.1f/%.1f ns, B %.1f/%.1f/%.1f ns (clock/command/data)",
             sdram_a.board_clock, sdram_a.board_command, sdram_a.board_data,
             sdram_b.board_clock, sdram_b.board_command, sdram_b.board_data);
  end

  // Report each channel's read-capture training as it ends
  logic [1:0] trained_seen = '0;
  int         trainings = 0;
  int         fewest_accepted = 32;

  // The netlist keeps no internal hierarchy, so the probes of the RTL run
  // are left out of it and its frames are the check
`ifndef NETLIST
  always @(posedge dut.clk_sdr)
    for (int c = 0; c < 2; c++) begin
      if (dut.u_engine.ctrl_ready[c] && !trained_seen[c]) begin
        logic [31:0] pass_map;
        int          accepted;
        pass_map = dut.u_engine.ctrl_trim_pass[32*c +: 32];
        accepted = 0;
        for (int t = 0; t < 32; t++)
          accepted += int'(pass_map[(t + 31) % 32] && pass_map[t] && pass_map[(t + 1) % 32]);
        trainings++;
        fewest_accepted = accepted < fewest_accepted ? accepted : fewest_accepted;
        $display("tb_top: channel %s trained at %0t ns: pass map %b, %0d accepted, trim %0d, offset %0d",
                 c == 0 ? "A" : "B", $time, pass_map, accepted,
                 dut.u_engine.ctrl_trim[5*c +: 5], dut.u_engine.ctrl_offset[5*c +: 5]);
      end
      trained_seen[c] = dut.u_engine.ctrl_ready[c];
    end
`endif

  // Configuration flash on the MCLK wire of USRMCLK, with short busy times
  wire flash_sck = dut.u_flash_clock.mclk;

  spi_flash_model #(
    .PAGE_TIME_NS   (5_000.0),
    .SECTOR_TIME_NS (50_000.0)
  ) flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // The device loads the upgrade while its head holds data, else the golden image
  function automatic string boot_image;
    for (int i = 0; i < 512; i++)
      if (flash.peek(i) != 8'hFF)
        return "upgrade";
    return "golden";
  endfunction

  // The flash as a board leaves the factory with one confirmed upgrade: its
  // head, the mark, a page of the golden image and the jump table. The log
  // carries the contents to the model.
  task automatic preload(input int address, input int length, input int seed);
    string text;
    text = "";
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      value = address == 24'h80_0000 ? 8'(32'hC0FF_EE01 >> (24 - 8 * i)) : 8'(i * 13 + seed);
      flash.inverted[address + i] = ~value;
      text = {text, $sformatf("%02x", value)};
    end
    $fdisplay(host.log_file, "E %0t flash %06x %s", $time, address, text);
  endtask

  initial begin
    #1;
    preload(24'h00_0000, 512, 33);
    preload(24'h80_0000, 4, 0);
    preload(24'h40_0000, 256, 90);
    preload(24'hFF_FF00, 256, 7);
  end

  // Board resets asked for by the script, and the reconfiguration that a
  // PROGRAMN pulse starts. Either clears the whole card but the flash.
  int reconfigurations = 0;

  task automatic reset_board(input int hold_us, input string cause);
    host.boot_image = boot_image();
    $fdisplay(host.log_file, "E %0t %s %s", $time, cause, host.boot_image);
    $display("tb_top: %s at %0t ns, the flash loads the %s image", cause, $time, host.boot_image);
    board_reset_n = 1'b0;
    #(hold_us * 1000.0);
    board_reset_n = 1'b1;
  endtask

  always @(host.board_reset_requests)
    if (host.board_reset_requests > 0)
      reset_board(host.board_reset_us, "board_reset");

  always @(negedge programn_drive) if ($time > 2000) begin
    reconfigurations++;
    host.reconfigurations = reconfigurations;
    reset_board(20, "reconfigure");
  end

`ifndef NETLIST
  always @(posedge dut.u_engine.u_flash.watchdog_expired) begin
    $fdisplay(host.log_file, "E %0t watchdog", $time);
    $display("tb_top: the watchdog expired at %0t ns", $time);
  end
`endif

  // Board oscillator
  always #20.0 clk_ref = !clk_ref;

  // Check bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("tb_top: pass: %s", what);
    end else begin
      failed++;
      $display("tb_top: FAIL at %0t ns: %s", $time, what);
    end
  endtask

`ifndef NETLIST
  // Coverage of lanes, banks and tile boundaries
  int lane_starts [LANES];
  int user_bank_reads [BANKS];
  int item_bank_reads [BANKS];
  int boundary_pairs = 0;
  int reservation_stalls = 0;
  int queue_peak = 0;
  int queue_overdrawn = 0;
  realtime queue_overdrawn_at = 0.0;

  logic [2*ENTRY_BITS-1:0] recent_entry [8];
  logic [1:0]              recent_valid [8];

  initial begin
    for (int i = 0; i < LANES; i++) lane_starts[i] = 0;
    for (int i = 0; i < BANKS; i++) begin
      user_bank_reads[i] = 0;
      item_bank_reads[i] = 0;
    end
    for (int i = 0; i < 8; i++) recent_valid[i] = '0;
  end

  // Count starts of different tiles on one item index within eight cycles
  function automatic bit boundary_pair(input logic [ENTRY_BITS-1:0] a,
                                       input logic [ENTRY_BITS-1:0] b);
    return a[ENTRY_TILE_LSB +: TILE_BITS] != b[ENTRY_TILE_LSB +: TILE_BITS] &&
           a[ENTRY_EDGE_LSB + EDGE_ITEM_LSB +: INDEX_BITS] ==
           b[ENTRY_EDGE_LSB + EDGE_ITEM_LSB +: INDEX_BITS] &&
           a[ENTRY_ICOPY] != b[ENTRY_ICOPY];
  endfunction

  // Pick 1 of the issue unit with a younger ready entry of another tile on
  // its item index in the other copy. The two must not start together.
  int copy_meetings = 0;
  int same_cycle_starts = 0;

  always @(posedge dut.clk_core) begin
    logic [WINDOW-1:0]            ready;
    logic [WINDOW-1:0]            first;
    logic [WINDOW*ENTRY_BITS-1:0] slots;
    ready = dut.u_engine.u_issue.ready;
    first = dut.u_engine.u_issue.grant_first;
    slots = dut.u_engine.u_issue.slot_entry;
    for (int j = 0; j < WINDOW; j++)
      if (first[j])
        for (int i = j + 1; i < WINDOW; i++)
          if (ready[i] && boundary_pair(slots[ENTRY_BITS*j +: ENTRY_BITS], slots[ENTRY_BITS*i +: ENTRY_BITS])) begin
            copy_meetings++;
            if (copy_meetings <= 3)
              $display("tb_top: tiles %0d and %0d ready on item %0d in different copies at %0t ns",
                       slots[ENTRY_BITS*j + ENTRY_TILE_LSB +: TILE_BITS],
                       slots[ENTRY_BITS*i + ENTRY_TILE_LSB +: TILE_BITS],
                       slots[ENTRY_BITS*j + ENTRY_EDGE_LSB + EDGE_ITEM_LSB +: INDEX_BITS], $time);
          end
  end

  always @(posedge dut.clk_core) begin
    logic [1:0]              valid;
    logic [2*ENTRY_BITS-1:0] entry;
    valid = dut.u_engine.start_valid;
    entry = dut.u_engine.start_entry;
    for (int p = 0; p < 2; p++) begin
      if (valid[p]) begin
        lane_starts[dut.u_engine.start_lane[4*p +: 4]]++;
        for (int c = 0; c < 8; c++)
          for (int q = 0; q < 2; q++)
            if (recent_valid[c][q] && boundary_pair(entry[ENTRY_BITS*p +: ENTRY_BITS],
                                                    recent_entry[c][ENTRY_BITS*q +: ENTRY_BITS]))
              boundary_pairs++;
      end
    end
    if (valid[0] && valid[1] && boundary_pair(entry[0 +: ENTRY_BITS], entry[ENTRY_BITS +: ENTRY_BITS])) begin
      boundary_pairs++;
      same_cycle_starts++;
      if (same_cycle_starts <= 5)
        $display("tb_top: FAIL: tiles %0d and %0d started on item %0d in different copies in one cycle at %0t ns",
                 entry[ENTRY_TILE_LSB +: TILE_BITS], entry[ENTRY_BITS + ENTRY_TILE_LSB +: TILE_BITS],
                 entry[ENTRY_EDGE_LSB + EDGE_ITEM_LSB +: INDEX_BITS], $time);
    end
    for (int c = 7; c > 0; c--) begin
      recent_entry[c] = recent_entry[c - 1];
      recent_valid[c] = recent_valid[c - 1];
    end
    recent_entry[0] = entry;
    recent_valid[0] = valid;

    for (int b = 0; b < BANKS; b++) begin
      if (dut.u_engine.user_bank_read[b]) user_bank_reads[b]++;
      if (dut.u_engine.item_bank_read[b]) item_bank_reads[b]++;
    end
    if (dut.u_engine.issue_allowed && !dut.u_engine.reservation_met)
      reservation_stalls++;

    // Every pending marker must still have its flag queue entry
    queue_peak = dut.u_engine.u_result.queue_count > queue_peak ?
                 dut.u_engine.u_result.queue_count : queue_peak;
    if (32'(dut.u_engine.u_result.queue_count) + 32'(dut.u_engine.u_result.pending_markers) > 512) begin
      if (queue_overdrawn == 0)
        queue_overdrawn_at = $realtime;
      queue_overdrawn++;
    end
  end

  // Peak fill of the receive FIFO as its write side sees it
  int rx_fifo_peak = 0;

  always @(posedge dut.u_engine.u_rx_fifo.clk_rx)
    if (32'(dut.u_engine.u_rx_fifo.used) > rx_fifo_peak)
      rx_fifo_peak = 32'(dut.u_engine.u_rx_fifo.used);

  // Checkpoint writes and reads against the lines the channels completed.
  // The hub counts a checkpoint line as completed when its channel reports
  // the burst written, before the acknowledge that the hub gives in order.
  localparam int SLOTS = 64;
  localparam int CHECKPOINT_CLIENT = 5;

  int      slot_lines [SLOTS];
  bit      slot_written [SLOTS];
  bit      slot_overlapped [SLOTS];
  int      writing_tile = -1;
  int      markers_checked = 0;
  int      early_markers = 0;
  int      checkpoint_reads = 0;
  int      partial_reads = 0;
  int      overlapped_reads = 0;
  int      overlap_cycles = 0;

  initial
    for (int t = 0; t < SLOTS; t++) begin
      slot_lines[t]      = 0;
      slot_written[t]    = 1'b0;
      slot_overlapped[t] = 1'b0;
    end

  // True while the checkpoint unit writes the lines of tile k and tile k + 1 folds
  function automatic bit fold_over_checkpoint(input int k);
    logic [3:0] state;
    state = dut.u_engine.u_result.checkpoint.state;
    return dut.u_engine.u_result.folding && dut.u_engine.u_result.folding_tile == 13'(k + 1) &&
           ((state >= 4'd1 && state <= 4'd6) || state == 4'd11) &&
           dut.u_engine.u_result.checkpoint.field_tile == 32'(k);
  endfunction

  always @(posedge dut.clk_core) begin
    int read_tile;

    // Start a slot's count at its write
    if (dut.u_engine.u_result.write_start) begin
      writing_tile = int'(dut.u_engine.u_result.checkpoint_tile);
      if (writing_tile < SLOTS) begin
        slot_lines[writing_tile]      = 0;
        slot_written[writing_tile]    = 1'b1;
        slot_overlapped[writing_tile] = 1'b0;
      end
    end

    // Count completed lines on both channels
    for (int c = 0; c < 2; c++)
      if (dut.u_engine.u_hub.write_end[c][CHECKPOINT_CLIENT] && writing_tile >= 0 &&
          writing_tile < SLOTS)
        slot_lines[writing_tile]++;

    // Note a fold of the next tile during the write
    if (writing_tile >= 0 && writing_tile < SLOTS && fold_over_checkpoint(writing_tile)) begin
      slot_overlapped[writing_tile] = 1'b1;
      overlap_cycles++;
    end

    // A marker needs every line of its checkpoint in memory
    if (dut.u_engine.u_result.marker_write) begin
      int tile;
      tile = int'(dut.u_engine.u_result.marker_tile);
      markers_checked++;
      if (tile < SLOTS && slot_lines[tile] < 17) begin
        early_markers++;
        if (early_markers <= 5)
          $display("tb_top: marker %0d queued at %0t ns with %0d of 17 checkpoint lines written",
                   tile, $time, slot_lines[tile]);
      end
    end

    // A resume reads only a slot whose every line is in memory
    if (dut.u_engine.u_result.checkpoint.state == 4'd0 && dut.u_engine.u_result.checkpoint.read_start &&
        !dut.u_engine.u_result.write_start) begin
      read_tile = int'(dut.u_engine.u_result.checkpoint.read_tile);
      checkpoint_reads++;
      if (read_tile < SLOTS && slot_written[read_tile]) begin
        if (slot_lines[read_tile] < 17) begin
          partial_reads++;
          $display("tb_top: checkpoint %0d read at %0t ns with %0d of 17 lines written",
                   read_tile, $time, slot_lines[read_tile]);
        end
        if (slot_overlapped[read_tile]) begin
          overlapped_reads++;
          $display("tb_top: checkpoint %0d, written while tile %0d folded, read at %0t ns",
                   read_tile, read_tile + 1, $time);
        end
      end
    end
  end

  // Hold channel A from the second checkpoint line it would write, so that
  // channel B completes its own lines of that checkpoint first. Closing the
  // controller's intake lowers the ready that both the controller and its
  // command slice see. The hold ends at the time limit of the script or when
  // a checkpoint read starts.
  localparam int HOLD_LINE = 2;

  bit      hold_on = 1'b0;
  bit      hold_done = 1'b0;
  int      hold_lines_a = 0;
  int      hold_lines_b = 0;
  realtime hold_started = 0.0;

  always @(negedge dut.clk_sdr)
    if (host.hold_armed && !hold_on && !hold_done && writing_tile == host.hold_tile &&
        dut.u_engine.g_channel[0].ctrl_cmd_valid &&
        dut.u_engine.g_channel[0].ctrl_cmd_data[64] && dut.u_engine.g_channel[0].ctrl_cmd_data[20] &&
        dut.u_engine.g_channel[0].ctrl_cmd_data[19:4] == dut.u_engine.u_result.checkpoint.slot &&
        dut.u_engine.g_channel[0].ctrl_cmd_data[3:0] == 4'(HOLD_LINE / 2)) begin
      force dut.u_engine.g_channel[0].u_ctrl.intake = 1'b0;
      hold_on = 1'b1;
      hold_started = $realtime;
      $display("tb_top: channel A held at line %0d of checkpoint %0d at %0t ns", HOLD_LINE,
               host.hold_tile, $time);
    end

  always @(posedge dut.clk_core)
    if (hold_on)
      for (int c = 0; c < 2; c++)
        if (dut.u_engine.u_hub.write_end[c][CHECKPOINT_CLIENT]) begin
          if (c == 0)
            hold_lines_a++;
          else
            hold_lines_b++;
        end

  // The intake register is written in every cycle, so a release takes effect
  // at the next edge
  always @(posedge hold_on) begin
    fork
      #(host.hold_us * 1000.0);
      wait (dut.u_engine.u_result.checkpoint.state == 4'd7);
    join_any
    disable fork;
    @(negedge dut.clk_sdr);
    release dut.u_engine.g_channel[0].u_ctrl.intake;
    hold_on = 1'b0;
    hold_done = 1'b1;
    $display("tb_top: channel A released after %0.1f us, %0d lines of A and %0d of B completed meanwhile",
             ($realtime - hold_started) / 1000.0, hold_lines_a, hold_lines_b);
  end

  // Link events at exact points of the pass. The activity monitor sees a
  // stopped RXC only 4 us later, so its output is forced low in the cycle of
  // the event and released once the link is back.
  int checkpoint_acks = 0;
  int fold_wait = -1;

  // Kind 3 drops the link while tile k + 1 folds and checkpoint k is written,
  // kind 4 once the host holds marker k of the current run
  int event_in_fold = 0;
  int event_in_overlap = 0;

  always @(posedge dut.clk_core) begin
    if (dut.u_engine.hub_wr_ack[5])
      checkpoint_acks++;
    if (!event_armed)
      event_hit <= 1'b0;
    else if (!event_hit) begin
      if (fold_wait > 0)
        fold_wait--;
      case (event_kind)
        0: event_hit <= dut.u_engine.tile_open && dut.u_engine.tile_open_number == 13'(event_tile);
        1: begin
          if (dut.u_engine.tile_done && dut.u_engine.tile_done_number == 13'(event_tile))
            fold_wait = 8;
          event_hit <= fold_wait == 0;
        end
        2: event_hit <= dut.u_engine.hub_wr_ack[5] && checkpoint_acks == 17 * (event_tile + 1);
        3: if (fold_over_checkpoint(event_tile)) begin
          event_hit <= 1'b1;
          event_in_overlap++;
          $display("tb_top: tile %0d folds while checkpoint %0d is written (state %0d) at %0t ns",
                   event_tile + 1, event_tile, dut.u_engine.u_result.checkpoint.state, $time);
        end
        default: event_hit <= host.last_marker_tile == event_tile &&
                              host.last_marker_run == host.run_number;
      endcase
    end
  end

  always @(posedge event_hit) begin
    if (event_kind == 1)
      event_in_fold = dut.u_engine.u_result.folding;
    force dut.u_engine.rxc_active = 1'b0;
    wait (host_link === 1'b0);
    wait (host_link === 1'b1);
    #2000;
    release dut.u_engine.rxc_active;
  end

  // Domain resets armed by the host script. A forced net is forced back to
  // its driver afterwards, because Verilator keeps a released net at the
  // forced value until its driver next changes.
  int      rx_run = 0;
  int      tx_run = 0;
  int      frames_sent_by_card = 0;
  realtime reset_released_at = 0.0;
  int      resets_applied = 0;
  bit      cut_allowed = 1'b0;
  int      tx_ready_wait = -1;
  bit      tx_first_taken = 1'b0;

  always @(posedge dut.clk_rx)
    rx_run <= rgmii_rx_ctl ? rx_run + 1 : 0;

  always @(posedge dut.clk_tx) begin
    if (tx_run > 0 && !rgmii_tx_ctl)
      frames_sent_by_card <= frames_sent_by_card + 1;
    tx_run <= rgmii_tx_ctl ? tx_run + 1 : 0;
  end

  // Wait for a pass with flag frames out and a request 100 bytes into the wire
  task automatic wait_receive_traffic;
    int sent;
    wait (dut.u_engine.pass_running === 1'b1);
    sent = frames_sent_by_card;
    wait (frames_sent_by_card > sent + 1);
    wait (rx_run >= 100);
  endtask

  // Wait for a pass with a card frame 100 bytes into the wire
  task automatic wait_transmit_traffic;
    wait (dut.u_engine.pass_running === 1'b1);
    wait (tx_run >= 100);
  endtask

  // Start the host's probe frame and let it send again
  task automatic first_access;
    reset_released_at = $realtime;
    reset_first = 1'b1;
    reset_hold = 1'b0;
    #1;
    reset_first = 1'b0;
    reset_active = 1'b0;
  endtask

  // Wait for the receive FIFO to finish the clear that a core reset starts
  task automatic wait_receive_clear;
    wait (dut.u_engine.u_rx_fifo.clearing === 1'b1);
    @(negedge dut.u_engine.u_rx_fifo.clearing);
    if (dut.rst_rx)
      @(negedge dut.rst_rx);
  endtask

  // Domains of reset_ctrl, in the order of its clock and reset vectors
  localparam int DOMAINS = 7;
  localparam logic [DOMAINS-1:0] SDR_TARGETS = 7'b0111000;
  localparam logic [DOMAINS-1:0] ETH_TARGETS = 7'b0000110;
  string domain_names [DOMAINS] = '{"rx", "tx", "core", "sdr", "cap_a", "cap_b", "osc"};

  // Record, for every domain, when its hold register and its reset change
  // after a loss of lock, counted in edges of its own clock
  bit                 unlock_watch = 1'b0;
  bit                 relocked = 1'b0;
  realtime            unlock_at = 0.0;
  realtime            relock_at = 0.0;
  logic [DOMAINS-1:0] unlock_targets = '0;
  logic [DOMAINS-1:0] release_targets = '0;
  int                 edges_since_unlock [DOMAINS];
  int                 edges_since_relock [DOMAINS];
  int                 rise_edge [DOMAINS];
  int                 fall_edge [DOMAINS];
  realtime            rise_at [DOMAINS];
  realtime            fall_at [DOMAINS];
  realtime            pending_at [DOMAINS];
  realtime            last_edge_at [DOMAINS];
  int                 off_edge [DOMAINS];
  realtime            sdr_status_at = -1.0;
  bit                 both_lost = 1'b0;
  realtime            handler_done_at = -1.0;

  task automatic unlock_start(input logic [DOMAINS-1:0] targets);
    for (int d = 0; d < DOMAINS; d++) begin
      edges_since_unlock[d] = 0;
      edges_since_relock[d] = 0;
      rise_edge[d] = -1;
      fall_edge[d] = -1;
      rise_at[d] = -1.0;
      fall_at[d] = -1.0;
      pending_at[d] = -1.0;
      off_edge[d] = 0;
    end
    unlock_targets = targets;
    release_targets = targets;
    unlock_at = $realtime;
    relocked = 1'b0;
    unlock_watch = 1'b1;
  endtask

  task automatic relock_seen(input string name);
    relock_at = $realtime;
    relocked = 1'b1;
    $fdisplay(host.log_file, "E %0t %s", $time, name);
    $display("tb_top: %s at %0t ns, %0.1f us after the loss of lock", name, $time,
             (relock_at - unlock_at) / 1000.0);
  endtask

  // Wait until every domain of release_targets has been reset and released,
  // at most 20 us.
  // The forked waits read only module variables, because Verilator loses the
  // arguments of an automatic task in a fork.
  task automatic wait_released;
    fork
      begin
        wait ((dut.u_reset_ctrl.resets & release_targets) == release_targets);
        wait ((dut.u_reset_ctrl.resets & release_targets) == '0);
      end
      #20_000;
    join_any
    disable fork;
    #1;
  endtask

  // Wait for the receive FIFO clear, at most 20 us
  task automatic wait_receive_clear_within;
    fork
      wait_receive_clear();
      #20_000;
    join_any
    disable fork;
  endtask

  for (genvar d = 0; d < DOMAINS; d++) begin : g_unlock_watch
    always @(posedge dut.u_reset_ctrl.clocks[d]) begin
      last_edge_at[d] = $realtime;
      if (unlock_watch) begin
        edges_since_unlock[d]++;
        if (relocked && $realtime > relock_at)
          edges_since_relock[d]++;
      end
    end

    always @(dut.u_reset_ctrl.resets[d])
      if (unlock_watch) begin
        if ($realtime != last_edge_at[d])
          off_edge[d]++;
        if (dut.u_reset_ctrl.resets[d] && rise_edge[d] < 0) begin
          rise_edge[d] = edges_since_unlock[d];
          rise_at[d] = $realtime;
        end else if (!dut.u_reset_ctrl.resets[d]) begin
          fall_edge[d] = edges_since_relock[d];
          fall_at[d] = $realtime;
        end
      end

    always @(posedge dut.u_reset_ctrl.pending[d])
      if (unlock_watch && pending_at[d] < 0.0)
        pending_at[d] = $realtime;
  end

  always @(posedge dut.sdr_in_reset)
    if (unlock_watch && sdr_status_at < 0.0)
      sdr_status_at = $realtime;

  // Check the reset rules of Clocks and resets for one loss of lock
  task automatic check_unlock_rules;
    realtime last_rise;
    realtime first_fall;
    string   names;
    bit      all_reset;
    last_rise = -1.0;
    first_fall = 1.0e18;
    names = "";
    all_reset = 1'b1;
    for (int d = 0; d < DOMAINS; d++) begin
      if (unlock_targets[d]) begin
        names = {names, names == "" ? "" : " and ", domain_names[d]};
        check(pending_at[d] >= 0.0 && pending_at[d] - unlock_at < 0.001,
              $sformatf("%s hold register set at the loss of lock (%0.3f ns after it)", domain_names[d],
                        pending_at[d] - unlock_at));
        check(rise_edge[d] == 1,
              $sformatf("%s reset rises on the first %s clock edge after the loss of lock (edge %0d, %0.1f ns)",
                        domain_names[d], domain_names[d], rise_edge[d], rise_at[d]));
        check(fall_edge[d] >= 15 && fall_edge[d] <= 17,
              $sformatf("%s reset falls 16 clock edges, give or take one, after the lock returns (edge %0d, %0.1f ns)",
                        domain_names[d], fall_edge[d], fall_at[d]));
        check(off_edge[d] == 0,
              $sformatf("%s reset changes only on its own clock edges (%0d changes away from one)",
                        domain_names[d], off_edge[d]));
        all_reset = all_reset && rise_at[d] >= 0.0 && fall_at[d] >= 0.0;
        last_rise = rise_at[d] > last_rise ? rise_at[d] : last_rise;
        first_fall = fall_at[d] >= 0.0 && fall_at[d] < first_fall ? fall_at[d] : first_fall;
      end else begin
        check(rise_edge[d] < 0, $sformatf("%s domain not reset by the loss of lock (first rise %0.1f ns)",
                                          domain_names[d], rise_at[d]));
      end
    end
    // With both PLLs lost, the core is stopped and each group of domains
    // leaves reset after its own PLL relocks
    if (!both_lost)
      check(all_reset && last_rise < first_fall,
            $sformatf("%s resets overlap (last rise %0.1f ns, first fall %0.1f ns)", names, last_rise, first_fall));
    else
      check(all_reset, $sformatf("%s all reset and released", names));
    if (reset_kind == 8)
      check(handler_done_at >= 0.0 && handler_done_at - unlock_at < 20_000.0 && handler_done_at < relock_at,
            $sformatf("memory request taken before the loss of lock answered %0.1f ns after it, before the lock returns",
                      handler_done_at - unlock_at));
    if (unlock_targets[3] && !both_lost)
      check(sdr_status_at >= 0.0 && sdr_status_at - unlock_at < 4 * 13.334 && sdr_status_at < relock_at,
            $sformatf("sdr_in_reset seen in clk_core %0.1f ns after the loss of lock, before the lock returns",
                      sdr_status_at - unlock_at));
  endtask

  // Take PLL_SDR out of lock for the scripted time, with the host going on
  task automatic pll_sdr_unlock;
    unlock_start(SDR_TARGETS);
    dut.u_clock_gen.u_pll_sdr.unlock_ns = reset_length_ns * 1.0;
    dut.u_clock_gen.u_pll_sdr.unlock_drift_percent = host.pll_drift_percent;
    dut.u_clock_gen.u_pll_sdr.unlock_request = 1'b1;
    reset_active = 1'b1;
    reset_first = 1'b1;
    #1;
    reset_first = 1'b0;
    dut.u_clock_gen.u_pll_sdr.unlock_request = 1'b0;
    reset_active = 1'b0;
  endtask

  task automatic pll_sdr_relocked;
    wait (dut.u_clock_gen.pll_sdr_locked === 1'b1);
    relock_seen("pll_sdr_locked");
    wait_released();
    reset_released_at = $realtime;
  endtask

  always @(posedge reset_armed) begin
    resets_applied++;
    case (reset_kind)
      0: begin
        wait_receive_traffic();
        force dut.u_reset_ctrl.rx_reset_request = 1'b1;
        reset_active = 1'b1;
        @(posedge dut.rst_rx);
        reset_hold = 1'b1;
        #(reset_length_ns * 1.0);
        force dut.u_reset_ctrl.rx_reset_request = dut.rx_reset_request;
        @(negedge dut.rst_rx);
        first_access();
      end

      // Both causes of the tx reset, the board reset and PLL_ETH unlock, also
      // reset the core, so a tx reset alone can only be made by forcing the
      // tx hold register
      1: begin
        cut_allowed = 1'b1;
        wait_transmit_traffic();
        force dut.u_reset_ctrl.g_domain[1].hold = '1;
        reset_active = 1'b1;
        @(posedge dut.rst_tx);
        reset_first = 1'b1;
        #1;
        reset_first = 1'b0;
        #(reset_length_ns * 1.0);
        release dut.u_reset_ctrl.g_domain[1].hold;
        @(negedge dut.rst_tx);
        reset_released_at = $realtime;
        reset_active = 1'b0;

        // Count core cycles until the transmit FIFO takes words again
        tx_ready_wait = 0;
        do begin
          @(negedge dut.clk_core);
          tx_ready_wait++;
        end while (!dut.u_engine.u_tx_fifo.wr_ready && tx_ready_wait < 1000);
        tx_first_taken = dut.u_engine.u_tx_fifo.wr_valid;
        $display("tb_top: transmit FIFO ready %0d core cycles after the tx reset, frame waiting %0d",
                 tx_ready_wait, tx_first_taken);
      end

      // The host's CONTROL write causes the core reset
      2: begin
        cut_allowed = 1'b1;
        @(posedge dut.rst_core);
        reset_active = 1'b1;
        reset_hold = 1'b1;
        wait_receive_clear();
        first_access();
      end

      3: begin
        cut_allowed = 1'b1;
        wait_receive_traffic();
        host.boot_image = boot_image();
        board_reset_n = 1'b0;
        reset_active = 1'b1;
        reset_hold = 1'b1;
        #(reset_length_ns * 1.0);
        board_reset_n = 1'b1;
        wait_receive_clear();
        first_access();
      end

      // One SDRAM channel alone, its controller, capture and hub side. Force
      // the input of the channel's first reset stage between clock edges,
      // so that every flop of one edge samples it together; forced at the
      // edge, the simulator may let some flops of that edge see the change.
      4: begin
        wait (dut.u_engine.pass_running === 1'b1 && dut.u_engine.u_hub.req_valid != '0);
        @(negedge dut.clk_sdr);
        force dut.u_engine.u_rst_sdr_near_a.rst_in = 1'b1;
        force dut.u_reset_ctrl.g_domain[4].hold = '1;
        reset_active = 1'b1;
        #(reset_length_ns * 1.0);
        @(negedge dut.clk_sdr);
        force dut.u_engine.u_rst_sdr_near_a.rst_in = dut.rst_sdr;
        release dut.u_reset_ctrl.g_domain[4].hold;
        first_access();
      end

      5: begin
        wait (dut.u_engine.pass_running === 1'b1 && dut.u_engine.u_hub.req_valid != '0);
        @(negedge dut.clk_sdr);
        force dut.u_engine.u_rst_sdr_near_b.rst_in = 1'b1;
        force dut.u_reset_ctrl.g_domain[5].hold = '1;
        reset_active = 1'b1;
        #(reset_length_ns * 1.0);
        @(negedge dut.clk_sdr);
        force dut.u_engine.u_rst_sdr_near_b.rst_in = dut.rst_sdr;
        release dut.u_reset_ctrl.g_domain[5].hold;
        first_access();
      end

      // PLL_SDR loses lock while the hub has requests waiting. The host
      // goes on at once, so its STATUS reads and memory probes meet the
      // unlocked PLL.
      6: begin
        wait (dut.u_engine.pass_running === 1'b1 && dut.u_engine.u_hub.req_valid != '0);
        @(posedge dut.clk_sdr);
        #1;
        pll_sdr_unlock();
        pll_sdr_relocked();
      end

      // PLL_ETH loses lock while a request and a card frame are on the wire,
      // which resets tx and core together. The host is held over the reset
      // and probes on the first RXC edge after the receive FIFO clear.
      7: begin
        cut_allowed = 1'b1;
        wait_receive_traffic();
        wait (rx_run >= 100 && tx_run >= 100);
        unlock_start(ETH_TARGETS);
        dut.u_clock_gen.u_pll_eth.unlock_ns = reset_length_ns * 1.0;
        dut.u_clock_gen.u_pll_eth.unlock_drift_percent = host.pll_drift_percent;
        dut.u_clock_gen.u_pll_eth.unlock_request = 1'b1;
        reset_active = 1'b1;
        reset_hold = 1'b1;
        #1;
        dut.u_clock_gen.u_pll_eth.unlock_request = 1'b0;
        wait (dut.u_clock_gen.pll_eth_locked === 1'b1);
        relock_seen("pll_eth_locked");
        wait_released();
        wait_receive_clear_within();
        first_access();
      end

      // PLL_SDR loses lock right after the hub takes a memory request of the
      // frame handler. Its states WRITE_REQUEST to READ_DATA (13 to 17) hold
      // the request until it is answered.
      8: begin
        do @(posedge dut.clk_core);
        while (!(dut.u_engine.u_hub.req_valid[4] && dut.u_engine.u_hub.req_ready[4]));
        #1;
        pll_sdr_unlock();
        fork
          wait (int'(dut.u_engine.u_handler.state) < 13 || int'(dut.u_engine.u_handler.state) > 17);
          wait (dut.u_clock_gen.pll_sdr_locked === 1'b1);
        join_any
        disable fork;
        if (!dut.u_clock_gen.pll_sdr_locked)
          handler_done_at = $realtime;
        $display("tb_top: frame handler done with its memory request %0.1f us after the loss of lock",
                 ($realtime - unlock_at) / 1000.0);
        pll_sdr_relocked();
      end

      // Both PLLs lose lock at once during the pass while a card frame is on
      // the wire. PLL_ETH returns after the scripted time and PLL_SDR after
      // three times as long, so the host meets the SDRAM still out of lock
      // once the core runs again. The host logs the PLL_ETH events.
      9: begin
        cut_allowed = 1'b1;
        both_lost = 1'b1;
        wait (dut.u_engine.pass_running === 1'b1 && tx_run >= 100);
        unlock_start(SDR_TARGETS | ETH_TARGETS);
        dut.u_clock_gen.u_pll_eth.unlock_ns = reset_length_ns * 1.0;
        dut.u_clock_gen.u_pll_eth.unlock_drift_percent = host.pll_drift_percent;
        dut.u_clock_gen.u_pll_sdr.unlock_ns = reset_length_ns * 3.0;
        dut.u_clock_gen.u_pll_sdr.unlock_drift_percent = host.pll_drift_percent;
        dut.u_clock_gen.u_pll_eth.unlock_request = 1'b1;
        dut.u_clock_gen.u_pll_sdr.unlock_request = 1'b1;
        $fdisplay(host.log_file, "E %0t pll_sdr_unlock", $time);
        reset_active = 1'b1;
        reset_hold = 1'b1;
        #1;
        dut.u_clock_gen.u_pll_eth.unlock_request = 1'b0;
        dut.u_clock_gen.u_pll_sdr.unlock_request = 1'b0;
        wait (dut.u_clock_gen.pll_eth_locked === 1'b1);
        relock_seen("pll_eth_locked");
        release_targets = ETH_TARGETS;
        wait_released();
        check(!dut.u_clock_gen.pll_sdr_locked, "PLL_SDR still out of lock when the core restarts");
        wait_receive_clear_within();
        first_access();
        wait (dut.u_clock_gen.pll_sdr_locked === 1'b1);
        $fdisplay(host.log_file, "E %0t pll_sdr_locked", $time);
        $display("tb_top: pll_sdr_locked at %0t ns, %0.1f us after the loss of lock", $time,
                 ($realtime - unlock_at) / 1000.0);
      end

      default: check(1'b0, $sformatf("reset kind %0d is not known", reset_kind));
    endcase
  end

  // No port takes a transfer while the logic behind it is in reset
  int      rx_commits_in_reset = 0;
  int      tx_cycles_in_reset = 0;
  int      core_takes_in_reset = 0;
  logic [7:0] last_committed = '0;
  int      tx_reset_cycles = 0;

  // A clear of the FIFO zeroes the count, and only an increment is a commit
  always @(negedge dut.clk_rx) begin
    if (dut.rst_rx && dut.u_engine.u_rx_fifo.committed == last_committed + 8'd1)
      rx_commits_in_reset++;
    last_committed = dut.u_engine.u_rx_fifo.committed;
  end

  // The MAC register and the ODDR cell take three edges to idle the pins
  always @(negedge dut.clk_tx) begin
    tx_reset_cycles = dut.rst_tx ? tx_reset_cycles + 1 : 0;
    if (tx_reset_cycles > 3 && rgmii_tx_ctl)
      tx_cycles_in_reset++;
  end

  // The receive FIFO's read side and the handler take their reset from
  // copies one clock behind rst_core (Clocks and resets, section Resets), so
  // the port is in reset while its copy is
  int core_reset_cycles = 0;

  always @(negedge dut.clk_core) begin
    core_reset_cycles = dut.u_engine.rst_core_rx_fifo ? core_reset_cycles + 1 : 0;
    if (dut.u_engine.rst_core_rx_fifo && dut.u_engine.u_rx_fifo.rd_valid && dut.u_engine.u_rx_fifo.rd_ready) begin
      core_takes_in_reset++;
      if (core_takes_in_reset <= 5)
        $display("  core took a receive FIFO word in cycle %0d of its reset copy at %0t ns", core_reset_cycles,
                 $time);
    end
  end

  // The receive clock monitor must stay up while only MDIO reports the link down
  int  rxc_falls = 0;
  bit  mdio_case = 1'b0;
  logic rxc_seen = 1'b0;

  always @(posedge dut.clk_core) begin
    if (host_phy_down)
      mdio_case = 1'b1;
    if (rxc_seen && !dut.u_engine.rxc_active)
      rxc_falls++;
    rxc_seen = dut.u_engine.rxc_active;
  end

  // Hold the stuck cells of the script at their value. The cells are set
  // between clock edges, so every read on either port sees them and every
  // write is undone before the next read.
  for (genvar b = 0; b < BANKS; b++) begin : g_stuck_bank
    for (genvar s = 0; s < 4; s++) begin : g_stuck_slice
      always @(negedge dut.clk_core)
        for (int n = 0; n < host.stuck_count; n++)
          if (host.stuck_bank[n] == b && host.stuck_bit[n] / 18 == s) begin
            if (host.stuck_side[n] == 0)
              dut.u_engine.u_datapath.user_side.g_bank[b].bank.g_slice[s].memory.words[host.stuck_address[n]][host.stuck_bit[n] % 18] = 1'(host.stuck_value[n]);
            else
              dut.u_engine.u_datapath.item_side.g_bank[b].bank.g_slice[s].memory.words[host.stuck_address[n]][host.stuck_bit[n] % 18] = 1'(host.stuck_value[n]);
          end
    end
  end

  // Hub read credit of each client while the hub is idle after power-up
  logic [7:0] credit_idle [6];
  bit         credit_taken = 1'b0;

  always @(posedge dut.clk_core)
    if (!credit_taken && dut.u_engine.mem_ready == 2'b11) begin
      for (int i = 0; i < 6; i++)
        credit_idle[i] = dut.u_engine.u_hub.credit[i];
      credit_taken = 1'b1;
    end

  // Hub requests taken while their client does not ask
  int taken_unasked = 0;

  always @(posedge dut.clk_core)
    for (int i = 0; i < 6; i++)
      if (dut.u_engine.u_hub.req_ready[i] && !dut.u_engine.u_hub.req_valid[i]) begin
        taken_unasked++;
        if (taken_unasked <= 5)
          $display("  hub took a request of client %0d without req_valid at %0t", i, $time);
      end

  // Hub request payloads changing while they wait
  int request_changed = 0;
  logic [5:0]   last_waiting;
  logic [125:0] last_line;
  logic [5:0]   last_write;

  always @(posedge dut.clk_core) begin
    for (int i = 0; i < 6; i++)
      if (last_waiting[i] && dut.u_engine.u_hub.req_valid[i] &&
          (dut.u_engine.u_hub.req_line[21*i +: 21] != last_line[21*i +: 21] ||
           dut.u_engine.u_hub.req_write[i] != last_write[i])) begin
        request_changed++;
        if (request_changed <= 5)
          $display("  request of client %0d changed while it waited at %0t", i, $time);
      end
    last_waiting = dut.u_engine.u_hub.req_valid & ~dut.u_engine.u_hub.req_ready;
    last_line    = dut.u_engine.u_hub.req_line;
    last_write   = dut.u_engine.u_hub.req_write;
  end
`else
  bit cut_allowed = 1'b0;
`endif

  // Run the case, then check every frame against the model
  string case_dir;
  string script_name;
  string log_path;
  string command;
  int    status;
  int    lanes_used;
  int    user_banks_used;
  int    item_banks_used;
  int    limit_us;
  bit    ci_case;
  bit    flash_case;
  bit    credit_back;
  string credit_text;

  initial begin
    $timeformat(-9, 0, "", 0);
    if (!$value$plusargs("top_case=%s", case_dir))
      case_dir = "tests/cases/top";
    if (!$value$plusargs("top_log=%s", log_path))
      log_path = "build/test/tb_top.log";
    ci_case = !$value$plusargs("top_script=%s", script_name);
    flash_case = !ci_case && script_name.len() > 13 && script_name.substr(0, 12) == "script_flash_";
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 30_000;

    $display("tb_top: case %s, frames logged to %s", case_dir, log_path);
    #1000;
    host.boot_image = boot_image();
    $display("tb_top: power-up, the flash loads the %s image", host.boot_image);
    board_reset_n = 1'b1;

    fork
      wait (host_done);
      #(limit_us * 1000.0);
    join_any
    disable fork;
    check(host_done, $sformatf("host script finished within %0d us", limit_us));
    #20000;

    check(host_errors == 0, $sformatf("host saw every response (%0d errors)", host_errors));
`ifndef NETLIST
    check(trainings >= 2 && fewest_accepted >= 6,
          $sformatf("%0d read-capture trainings, fewest accepted trims %0d (6 needed)",
                    trainings, trainings == 0 ? 0 : fewest_accepted));
`endif
    check(sdram_a.errors == 0 && sdram_b.errors == 0,
          $sformatf("SDRAM timing and protocol (%0d errors on A, %0d on B)",
                    sdram_a.errors, sdram_b.errors));
    check(flash.protocol_errors == 0 && flash.program_errors == 0 && flash.timing_errors == 0,
          $sformatf("flash model: %0d protocol, %0d program and %0d timing errors",
                    flash.protocol_errors, flash.program_errors, flash.timing_errors));
    if (flash_case) begin
      $display("tb_top: flash script, %0d reconfigurations, %0d erases and %0d programs",
               reconfigurations, flash.erases, flash.programs);
    end else begin
      check(sdram_a.reads > 0 && sdram_a.writes > 0 && sdram_b.reads > 0 && sdram_b.writes > 0,
            $sformatf("both channels read and written (A %0d/%0d, B %0d/%0d bursts)",
                      sdram_a.reads, sdram_a.writes, sdram_b.reads, sdram_b.writes));
`ifndef NETLIST

      lanes_used = 0;
      user_banks_used = 0;
      item_banks_used = 0;
      for (int i = 0; i < LANES; i++)
        if (lane_starts[i] > 0) lanes_used++;
      for (int i = 0; i < BANKS; i++) begin
        if (user_bank_reads[i] > 0) user_banks_used++;
        if (item_bank_reads[i] > 0) item_banks_used++;
      end
      check(lanes_used == LANES, $sformatf("%0d of %0d lanes started edges", lanes_used, LANES));
      check(user_banks_used == BANKS && item_banks_used == BANKS,
            $sformatf("%0d user and %0d item banks read", user_banks_used, item_banks_used));
`endif
    end
`ifndef NETLIST
    // The directed tiles of the CI case must reach their conditions
    if (ci_case) begin
      check(boundary_pairs > 0,
            $sformatf("%0d starts of adjacent tiles on one item index in different copies within 8 cycles",
                      boundary_pairs));
      check(reservation_stalls > 0,
            $sformatf("flag queue reservation held the issue for %0d cycles", reservation_stalls));
    end

    $display("tb_top: receive FIFO peak %0d of %0d words", rx_fifo_peak,
             1 << dut.u_engine.u_rx_fifo.ADDR_BITS);
    check(queue_overdrawn == 0,
          $sformatf("flag queue entries and pending markers within 512 (peak %0d entries, %0d cycles over, first at %0.1f ns)",
                    queue_peak, queue_overdrawn, queue_overdrawn_at));
    if (event_kind == 1)
      check(event_in_fold == 1, "the link event fell inside the fold");

    // Tile boundaries and checkpoints (DR3, DR11, DR17)
    check(same_cycle_starts == 0,
          $sformatf("no start of two tiles on one item index in different copies in one cycle (%0d starts)",
                    same_cycle_starts));
    if (host.require_copy_meeting)
      check(copy_meetings > 0,
            $sformatf("%0d cycles in which tiles met on one item index in different copies and one started",
                      copy_meetings));
    if (host.require_fold_overlap)
      check(event_in_overlap > 0 && overlap_cycles > 0,
            $sformatf("link lost while tile %0d folded and checkpoint %0d was written (%0d overlap cycles)",
                      event_tile + 1, event_tile, overlap_cycles));
    if (host.require_overlap_read)
      check(overlapped_reads > 0,
            $sformatf("%0d resumes read a checkpoint written while the next tile folded", overlapped_reads));
    if (host.require_channel_order)
      check(hold_done && hold_lines_b == 8 && hold_lines_a <= 1,
            $sformatf("channel B completed %0d of its 8 lines of checkpoint %0d while channel A held lines %0d to 16 (%0d line of A completed meanwhile)",
                      hold_lines_b, host.hold_tile, HOLD_LINE, hold_lines_a));
    if (!flash_case)
      check(early_markers == 0 && partial_reads == 0,
            $sformatf("%0d markers and %0d checkpoint reads, each after all 17 lines of its checkpoint were written (%0d markers, %0d reads too early)",
                      markers_checked, checkpoint_reads, early_markers, partial_reads));

    // Every line of credit is back once the card is idle, whatever reset came
    credit_back = credit_taken;
    credit_text = "";
    for (int i = 0; i < 6; i++) begin
      credit_back = credit_back && dut.u_engine.u_hub.credit[i] == credit_idle[i];
      credit_text = {credit_text, $sformatf(" %0d/%0d", dut.u_engine.u_hub.credit[i], credit_idle[i])};
    end
    check(credit_back, {"hub read credit of every client back at its idle value (", credit_text.substr(1, credit_text.len() - 1), ")"});

    check(rx_commits_in_reset == 0 && tx_cycles_in_reset == 0 && core_takes_in_reset == 0,
          $sformatf("no transfer while its domain is in reset (%0d rx commits, %0d tx cycles, %0d core reads)",
                    rx_commits_in_reset, tx_cycles_in_reset, core_takes_in_reset));
`endif
    if (!cut_allowed)
      check(host.frames_cut == 0, $sformatf("no card frame cut short on the wire (%0d cut)", host.frames_cut));
    else
      $display("tb_top: %0d card frames cut short by the reset", host.frames_cut);
`ifndef NETLIST
    if (resets_applied > 0)
      $display("tb_top: %0d domain resets applied, last released at %0.1f ns", resets_applied,
               reset_released_at);
    if (reset_kind >= 6 && resets_applied > 0)
      check_unlock_rules();
    if (reset_kind == 1 && resets_applied > 0)
      check(tx_ready_wait > 0 && tx_ready_wait < 1000 && tx_first_taken,
            $sformatf("a waiting frame taken in the first cycle the transmit FIFO is ready, %0d cycles after the tx reset",
                      tx_ready_wait));
    if (mdio_case)
      check(rxc_falls == 0, $sformatf("receive clock monitor stayed up while MDIO reported the link down (%0d falls)",
                                      rxc_falls));

    check(taken_unasked == 0, $sformatf("no hub request taken without req_valid (%0d taken)", taken_unasked));
    check(request_changed == 0, $sformatf("no hub request changed while it waited (%0d changed)", request_changed));
`endif

    // Check the frames against the model
    $fflush();
    command = {"python3 tools/check_top_run.py --case ", case_dir, " --log ", log_path};
    if ($value$plusargs("top_script=%s", script_name))
      command = {command, " --script ", script_name};
    $display("tb_top: %s", command);
    status = $system(command);
    check(status == 0, "every frame agrees with the model (tools/check_top_run.py)");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop(0);
    $finish(0);
  end

endmodule
