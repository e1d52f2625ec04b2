// SDRAM controller testbench
`timescale 1ns/1ps
module tb_sdram;

  // PLANT selects a deliberate fault, to show that the checks catch it:
  // 1 tRCD one cycle short, 2 refresh interval too long, 3 capture FIFO
  // written under an enable taken from clk_sdr, 4 no write recovery time.
  // Fault 1 is equivalent in the four-cycle command round, because no
  // command follows an activate within four cycles. It is kept listed.
  parameter int PLANT = 0;
  parameter int RANDOM_LINES = 64;
  parameter int MIXED_CYCLES = 60000;
  // Board delays swept, from the start of the list below. CI runs the two
  // extremes; 4 gives the full sweep.
  parameter int BOARD_DELAYS = 2;

  localparam real CLOCK_SDR  = 7.5;
  localparam real CLOCK_CORE = 13.333;
  localparam real TRIM_STEP  = CLOCK_SDR / 32.0;
  localparam int  INIT_WAIT  = 400;

  // ------------------------------------------------------------------
  // clocks, resets and the PLL phase model
  // ------------------------------------------------------------------
  logic clk_sdr = 1'b0, clk_core = 1'b0, capture_clk = 1'b0;
  logic rst_sdr_next = 1'b1, rst_core_next = 1'b1;
  logic rst_sdr = 1'b1, rst_core = 1'b1;
  real  jitter = 0.0;
  int   trim_applied = 0;

  always #(CLOCK_SDR / 2)  clk_sdr  = ~clk_sdr;
  always #(CLOCK_CORE / 2) clk_core = ~clk_core;

  // Take each reset from a register, as the engine does, so that the FIFOs
  // see its next value a cycle ahead.
  always @(posedge clk_sdr)  rst_sdr  <= rst_sdr_next;
  always @(posedge clk_core) rst_core <= rst_core_next;

  function automatic real capture_delay();
    real noise;
    noise = (jitter == 0.0) ? 0.0 : jitter * (($urandom_range(2000) / 1000.0) - 1.0);
    return trim_applied * TRIM_STEP + 0.05 + noise;
  endfunction

  always @(posedge clk_sdr) capture_clk <= #(capture_delay()) 1'b1;
  always @(negedge clk_sdr) capture_clk <= #(capture_delay()) 1'b0;

  // ------------------------------------------------------------------
  // request and return FIFOs, as the hub builds them
  // ------------------------------------------------------------------
  logic        request_valid = 1'b0, request_ready, request_busy;
  logic [64:0] request_data = '0;
  logic        cmd_valid, cmd_ready, cmd_busy;
  logic [64:0] cmd_data;
  logic        ret_valid, ret_ready, ret_busy;
  logic [64:0] ret_data;
  logic        return_valid, return_busy;
  logic [64:0] return_data;

  async_fifo #(.WIDTH(65), .ADDR_BITS(9)) request_fifo (
    .wr_clk (clk_core), .wr_rst (rst_core), .wr_rst_next (rst_core_next), .wr_valid (request_valid),
    .wr_ready (request_ready), .wr_data (request_data), .wr_busy (request_busy),
    .rd_clk (clk_sdr), .rd_rst (rst_sdr), .rd_rst_next (rst_sdr_next), .rd_valid (cmd_valid),
    .rd_ready (cmd_ready), .rd_data (cmd_data), .rd_busy (cmd_busy)
  );

  async_fifo #(.WIDTH(65), .ADDR_BITS(9)) return_fifo (
    .wr_clk (clk_sdr), .wr_rst (rst_sdr), .wr_rst_next (rst_sdr_next), .wr_valid (ret_valid),
    .wr_ready (ret_ready), .wr_data (ret_data), .wr_busy (ret_busy),
    .rd_clk (clk_core), .rd_rst (rst_core), .rd_rst_next (rst_core_next), .rd_valid (return_valid),
    .rd_ready (1'b1), .rd_data (return_data), .rd_busy (return_busy)
  );

  // ------------------------------------------------------------------
  // controller, pads, capture and the SDRAM
  // ------------------------------------------------------------------
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [1:0]  sd_ba;
  logic [12:0] sd_addr;
  logic [3:0]  sd_dqm;
  logic [31:0] sd_dq, dq_captured, capture_data;
  logic        capture_restart, capture_running;
  logic        phase_request, phase_step, phase_load, phase_dir;
  logic        train_start = 1'b0, trim_set = 1'b0;
  logic [4:0]  trim_value = '0;
  logic        ready, init_done, training, train_failed, ctrl_error;
  logic [4:0]  trim, offset;
  logic [31:0] trim_pass;

  wire         pad_clk, pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n;
  wire  [1:0]  pad_ba;
  wire  [12:0] pad_addr;
  wire  [3:0]  pad_dqm;
  wire  [31:0] pad_dq;

  sdram_ctrl #(
    .INIT_WAIT        (INIT_WAIT),
    .T_RCD            (PLANT == 1 ? 2 : 3),
    .T_WR             (PLANT == 4 ? 0 : 2),
    .REFRESH_INTERVAL (PLANT == 2 ? 1100 : 960)
  ) ctrl (
    .clk_sdr (clk_sdr), .rst (rst_sdr), .rst_next (rst_sdr_next),
    .cmd_valid, .cmd_ready, .cmd_data, .cmd_busy, .return_cmd_busy (cmd_busy),
    .ret_valid, .ret_ready, .ret_data, .ret_busy, .return_ret_busy (ret_busy),
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_addr, .sd_dqm, .sd_dq, .sd_dq_oe,
    .capture_data, .capture_restart, .capture_running,
    .phase_request, .phase_grant (phase_request), .phase_step, .phase_load, .phase_dir,
    .train_start, .trim_set, .trim_value,
    .ready, .init_done, .training, .train_failed, .trim, .offset, .trim_pass, .error (ctrl_error)
  );

  sdram_phy phy (
    .clk_sdr, .capture_clk,
    .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n), .we_n (sd_we_n),
    .ba (sd_ba), .addr (sd_addr), .dqm (sd_dqm), .dq_out (sd_dq), .dq_oe (sd_dq_oe),
    .dq_captured,
    .pad_clk, .pad_cke, .pad_cs_n, .pad_ras_n, .pad_cas_n, .pad_we_n,
    .pad_ba, .pad_addr, .pad_dqm, .pad_dq
  );

  real enable_path_delay = 0.3;

  if (PLANT == 3) begin : capture
    capture_enable_from_sdr unit (
      .capture_clk, .dq_captured, .clk_sdr, .rst (rst_sdr),
      .restart (capture_restart), .running (capture_running), .data (capture_data),
      .read_command ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} == 4'b0101),
      .path_delay (enable_path_delay)
    );
  end else begin : capture
    sdram_capture unit (
      .capture_clk, .dq_captured, .clk_sdr, .rst (rst_sdr),
      .restart (capture_restart), .running (capture_running), .data (capture_data)
    );
  end

  // I/O cell delays, which the primitive models leave out: clock to pad
  // for every output and the tristate enable, and pad to capture register
  // for read data. Data that changes inside the capture register's setup
  // and hold window is captured as a random bit, as a metastable flop
  // resolves.
  localparam real CLOCK_TO_PAD    = 3.0;
  localparam real PAD_TO_REGISTER = 1.0;
  localparam real CAPTURE_SETUP   = 1.0;
  localparam real CAPTURE_HOLD    = 0.5;

  wire         pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  wire  [1:0]  pin_ba;
  wire  [12:0] pin_addr;
  wire  [3:0]  pin_dqm;
  wire  [31:0] pin_dq;
  int          window_violations = 0;

  assign #(CLOCK_TO_PAD) {pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba,
                          pin_addr, pin_dqm} =
         {pad_clk, pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n, pad_ba, pad_addr, pad_dqm};

  // Split the data pins into two delayed directions. Each direction is
  // enabled by its own driver, so contention still shows as X at the pin.
  for (genvar i = 0; i < 32; i++) begin : data_pin
    real         last_change = -1.0e9, last_edge = -1.0e9;
    logic [31:0] noise;

    assign #(CLOCK_TO_PAD)    pin_dq[i] = phy.dq_enable[i] ? pad_dq[i] : 1'bz;
    assign #(PAD_TO_REGISTER) pad_dq[i] = chip.drive_enable ? pin_dq[i] : 1'bz;

    task scramble;
      noise = $urandom;
      window_violations++;
      if (noise[0]) force phy.data_cell[i].captured = 1'b1;
      else          force phy.data_cell[i].captured = 1'b0;
      #0.001 release phy.data_cell[i].captured;
    endtask

    // check hold against the last capture edge, and setup at each edge
    always @(pad_dq[i]) begin
      last_change = $realtime;
      if ($realtime - last_edge < CAPTURE_HOLD) scramble();
    end

    always @(posedge capture_clk) begin
      last_edge = $realtime;
      if ($realtime - last_change < CAPTURE_SETUP || $isunknown(pad_dq[i])) begin
        #0.001;
        scramble();
      end
    end
  end

  sdram_model #(.T_POWERUP(INIT_WAIT * CLOCK_SDR - 100.0), .ROW_SLOTS(160)) chip (
    .clk (pin_clk), .cke (pin_cke), .cs_n (pin_cs_n), .ras_n (pin_ras_n), .cas_n (pin_cas_n),
    .we_n (pin_we_n), .ba (pin_ba), .addr (pin_addr), .dqm (pin_dqm), .dq (pin_dq)
  );

  // PLL phase port: each PHASESTEP fall delays the capture clock by one
  // octant of the VCO period, PHASELOADREG returns it to the static phase.
  always @(negedge phase_step) if (!rst_sdr) trim_applied = (trim_applied + 1) % 32;
  always @(negedge phase_load) if (!rst_sdr) trim_applied = 0;

  // ------------------------------------------------------------------
  // scoreboard
  // ------------------------------------------------------------------
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  // lines under test: 4 rows x 4 banks x 32 lines in a row
  localparam int LINES = 512;
  logic [12:0] test_rows [4] = '{13'd0, 13'd1, 13'd4097, 13'd8190};
  logic [63:0] reference [LINES * 8];
  bit          known [LINES];

  function automatic logic [19:0] line_address(input int index);
    return {test_rows[index[8:7]], index[6:5], index[4:0]};
  endfunction

  // expected returns, in request order
  localparam int EXPECT_DEPTH = 4096;
  logic [64:0] expect_data [EXPECT_DEPTH];
  bit          expect_known [EXPECT_DEPTH];
  int          expect_head = 0, expect_tail = 0;
  int          returned = 0, mismatches = 0;
  bit          checking = 1'b1;

  task automatic expect_return(input logic [64:0] value, input bit is_known);
    expect_data[expect_tail % EXPECT_DEPTH]  = value;
    expect_known[expect_tail % EXPECT_DEPTH] = is_known;
    expect_tail++;
  endtask

  always @(posedge clk_core) begin
    if (return_valid) begin
      returned++;
      if (expect_head == expect_tail) begin
        check(1'b0, "return with nothing outstanding");
      end else begin
        if (expect_known[expect_head % EXPECT_DEPTH] && checking) begin
          if (return_data !== expect_data[expect_head % EXPECT_DEPTH]) begin
            mismatches++;
            check(1'b0, $sformatf("return %0d: got %h, expected %h", expect_head,
                                  return_data, expect_data[expect_head % EXPECT_DEPTH]));
          end else begin
            passed++;
          end
        end
        expect_head++;
      end
    end
  end

  // ------------------------------------------------------------------
  // return timing at the controller's ports
  // ------------------------------------------------------------------
  // A read entry leaves READ_RETURN + offset cycles after the READ of its
  // burst at the pads, and then one every two cycles. An acknowledge leaves
  // ACK_RETURN + offset cycles after the second WRITE of its line. Training
  // would absorb a marker a cycle early or late into a different offset, so
  // that every data check still passes, and only these checks see it.
  localparam int READ_RETURN = 3;
  localparam int ACK_RETURN  = 2;
  localparam int HISTORY     = 64;
  bit     was_read [HISTORY], was_write_end [HISTORY], was_entry [HISTORY], was_flush [HISTORY];
  longint burst_ends [$];
  longint sdr_cycle = 0;
  int     entries_timed = 0, bursts_timed = 0;

  function automatic int slot(input longint cycle);
    return int'(cycle % HISTORY);
  endfunction

  always @(posedge clk_sdr) begin
    longint now;
    now = sdr_cycle;
    sdr_cycle <= sdr_cycle + 1;
    was_read[slot(now)]      = !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b101;
    was_write_end[slot(now)] = !sd_cs_n && {sd_ras_n, sd_cas_n, sd_we_n} == 3'b100 && sd_addr[3];
    was_entry[slot(now)]     = ret_valid && !ret_data[64];
    was_flush[slot(now)]     = rst_sdr || cmd_busy || ret_busy;

    // match each entry and acknowledge with the command it answers
    if (ret_valid && now >= HISTORY) begin
      entries_timed++;
      if (ret_data[64]) begin
        check(was_write_end[slot(now - offset - ACK_RETURN)],
              $sformatf("acknowledge not %0d cycles after its write at offset %0d", offset + ACK_RETURN,
                        offset));
      end else begin
        int commands;
        commands = 0;
        for (int j = 0; j < 4; j++)
          commands += was_read[slot(now - offset - READ_RETURN - 2 * j)];
        check(commands == 1, $sformatf("read entry not %0d cycles after its READ at offset %0d",
                                      offset + READ_RETURN, offset));
      end
    end

    // A read burst returns all four entries or, when it trains or is
    // dropped, none. The burst is judged in the cycle of its last entry.
    if (was_read[slot(now)])
      burst_ends.push_back(now + offset + READ_RETURN + 6);
    while (burst_ends.size() != 0 && burst_ends[0] <= now) begin
      if (burst_ends[0] == now && now >= HISTORY) begin
        int entries;
        bit flushed;
        entries = 0;
        flushed = 1'b0;
        for (int j = 0; j < 4; j++)
          entries += was_entry[slot(now - 2 * j)];
        for (int k = 0; k <= offset + READ_RETURN + 6; k++)
          flushed |= was_flush[slot(now - k)];
        if (!flushed) begin
          bursts_timed++;
          check(entries == 0 || entries == 4,
                $sformatf("read burst returned %0d of its four entries on time", entries));
        end
      end
      void'(burst_ends.pop_front());
    end
  end

  // push one entry into the request FIFO
  task automatic push_entry(input logic [64:0] value);
    request_valid <= 1'b1;
    request_data  <= value;
    @(posedge clk_core);
    while (!request_ready) @(posedge clk_core);
    request_valid <= 1'b0;
  endtask

  task automatic write_line(input int index);
    logic [63:0] beat;
    push_entry({1'b1, 43'd0, 1'b1, line_address(index)});
    for (int k = 0; k < 8; k++) begin
      beat = {$urandom, $urandom};
      reference[index * 8 + k] = beat;
      push_entry({1'b0, beat});
    end
    known[index] = 1'b1;
    expect_return({1'b1, 64'd0}, 1'b1);
  endtask

  task automatic read_line(input int index);
    push_entry({1'b1, 43'd0, 1'b0, line_address(index)});
    for (int k = 0; k < 8; k++)
      expect_return({1'b0, reference[index * 8 + k]}, known[index]);
  endtask

  task automatic wait_returns(input int limit_cycles);
    int waited;
    waited = 0;
    while (expect_head != expect_tail && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    check(expect_head == expect_tail, $sformatf("%0d returns missing", expect_tail - expect_head));
    expect_head = expect_tail;
  endtask

  task automatic random_traffic(input int lines);
    int mismatch_start;
    mismatch_start = mismatches;
    for (int n = 0; n < lines; n++) begin
      int index;
      index = $urandom_range(LINES - 1);
      if (!known[index] || $urandom_range(2) == 0) write_line(index);
      else read_line(index);
    end
    wait_returns(20000);
  endtask

  // ------------------------------------------------------------------
  // phases of the test
  // ------------------------------------------------------------------
  task automatic reset_sdr(input int cycles);
    @(posedge clk_sdr) rst_sdr_next <= 1'b1;
    repeat (cycles) @(posedge clk_sdr);
    rst_sdr_next <= 1'b0;
    for (int i = 0; i < LINES; i++) known[i] = 1'b0;
  endtask

  task automatic wait_trained(input string what);
    int waited;
    waited = 0;
    @(posedge clk_sdr);
    while ((training || !init_done || !(ready || train_failed)) && waited < 400000) begin
      @(posedge clk_sdr);
      waited++;
    end
    check(ready && !train_failed, $sformatf("%s: training did not finish", what));
  endtask

  task automatic set_trim(input int value);
    @(posedge clk_sdr);
    trim_value <= 5'(value);
    trim_set   <= 1'b1;
    @(posedge clk_sdr);
    trim_set   <= 1'b0;
    repeat (4) @(posedge clk_sdr);
    wait_trained($sformatf("trim %0d", value));
  endtask

  function automatic int count_ones(input logic [31:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 32; i++) total += value[i];
    return total;
  endfunction

  // mixed stream of the pass: edges, feature blocks, host writes
  task automatic mixed_stream(input int cycles, output real efficiency);
    int  edge_line, feature_line, write_line_number, write_left;
    int  beats_before, start_cycle;
    real start_time;
    edge_line = 0;
    feature_line = 2048;
    write_line_number = 4096;
    write_left = 0;
    checking = 1'b0;
    beats_before = chip.data_beats;
    start_time   = $realtime;
    while ($realtime - start_time < cycles * CLOCK_SDR) begin
      int pick;
      pick = $urandom_range(616);
      if (write_left != 0 || pick < 122) begin
        // host writes come as 1 KiB, eight lines of this channel
        if (write_left == 0) write_left = 8;
        push_entry({1'b1, 43'd0, 1'b1, 20'(write_line_number)});
        for (int k = 0; k < 8; k++) push_entry({1'b0, {$urandom, $urandom}});
        expect_return({1'b1, 64'd0}, 1'b0);
        write_line_number = (write_line_number + 1) % 6144;
        if (write_line_number == 0) write_line_number = 4096;
        write_left--;
      end else if (pick < 122 + 240) begin
        push_entry({1'b1, 43'd0, 1'b0, 20'(edge_line)});
        for (int k = 0; k < 8; k++) expect_return('0, 1'b0);
        edge_line = (edge_line + 1) % 2048;
      end else begin
        // a 64 KiB feature block is 512 lines of this channel
        push_entry({1'b1, 43'd0, 1'b0, 20'(feature_line)});
        for (int k = 0; k < 8; k++) expect_return('0, 1'b0);
        feature_line = 2048 + ((feature_line - 2048 + 1) % 2048);
      end
    end
    efficiency = (chip.data_beats - beats_before) / (($realtime - start_time) / CLOCK_SDR);
    wait_returns(40000);
    checking = 1'b1;
  endtask

  // Board delays to sweep: clock, command, data (ns). The traces of one
  // channel are length-matched to 0.5 ns, so the data delay stays within
  // 0.5 ns of the clock delay.
  real board_sweep [4][3] = '{'{0.3, 0.3, 0.3}, '{2.5, 2.5, 2.5}, '{0.8, 0.8, 1.3}, '{1.5, 1.5, 1.0}};

  initial begin
    real efficiency;
    int  accepted_count;
    logic [31:0] accepted;
    $display("tb_sdram: plant %0d", PLANT);

    repeat (10) @(posedge clk_core);
    rst_core_next <= 1'b0;
    repeat (20) @(posedge clk_sdr);
    rst_sdr_next <= 1'b0;

    for (int sweep = 0; sweep < BOARD_DELAYS; sweep++) begin
      chip.board_clock   = board_sweep[sweep][0];
      chip.board_command = board_sweep[sweep][1];
      chip.board_data    = board_sweep[sweep][2];
      if (sweep != 0) reset_sdr(8);
      wait_trained("initial training");
      for (int t = 0; t < 32; t++)
        accepted[t] = trim_pass[(t + 31) % 32] && trim_pass[t] && trim_pass[(t + 1) % 32];
      accepted_count = count_ones(accepted);
      $display("board delay %.1f/%.1f/%.1f ns: pass map %b, %0d accepted, trim %0d, offset %0d",
               chip.board_clock, chip.board_command, chip.board_data, trim_pass, accepted_count,
               trim, offset);
      check(accepted_count >= 6, "fewer than six accepted trims");

      // every accepted trim, with a drift of the untimed enable path
      for (int t = 0; t < 32; t++)
        if (accepted[t]) begin
          int mismatch_start;
          mismatch_start = mismatches;
          enable_path_delay = 0.3;
          set_trim(t);
          enable_path_delay = 1.3;
          random_traffic(RANDOM_LINES);
          enable_path_delay = 0.3;
          $display("  trim %2d: offset %0d, %0d mismatches", t, offset, mismatches - mismatch_start);
          if (PLANT != 0 && failed > 0) break;
        end
      if (PLANT != 0 && failed > 0) break;
    end

    // a core reset in mid-traffic must not bring back old returns
    if (PLANT == 0) begin
      $display("core reset in mid-traffic");
      fork
        random_traffic(RANDOM_LINES);
        begin
          repeat (300) @(posedge clk_core);
          rst_core_next <= 1'b1;
          repeat (3) @(posedge clk_core);
          rst_core_next <= 1'b0;
        end
      join_any
      disable fork;
      request_valid <= 1'b0;
      @(posedge clk_core);
      while (request_busy || return_busy) @(posedge clk_core);
      expect_head = expect_tail;
      for (int i = 0; i < LINES; i++) known[i] = 1'b0;
      // first cycle after release
      random_traffic(RANDOM_LINES);

      // A retrain requested in the cycle a write line's command is taken
      // must let that line finish. Kept short so that a hang cannot fill
      // the request FIFO.
      $display("retrain as a write line arrives");
      fork
        random_traffic(16);
        begin
          do @(negedge clk_sdr);
          while (!(cmd_valid && cmd_ready && cmd_data[64] && cmd_data[20]));
          train_start = 1'b1;
          @(posedge clk_sdr);
          #0.1 train_start = 1'b0;
        end
      join
      wait_trained("retrain during a write");

      // A controller that stopped taking requests would hang the rest.
      if (!ready) begin
        $display("controller not ready after the retrain, mixed stream skipped");
      end else begin
        random_traffic(RANDOM_LINES);

        // efficiency on the mixed stream
        mixed_stream(MIXED_CYCLES, efficiency);
        $display("mixed stream: %0d refreshes in total, bus efficiency %.1f%%", chip.refreshes,
                 100.0 * efficiency);
        check(efficiency >= 0.70, "efficiency under 70%");
      end
    end

    chip.final_check();
    check(!ctrl_error, "controller error flag");
    $display("return timing: %0d entries and acknowledges, %0d read bursts", entries_timed,
             bursts_timed);
    check(entries_timed > 0 && bursts_timed > 0, "no return timed");
    $display("SDRAM model: %0d commands, %0d reads, %0d writes, %0d refreshes, %0d violations",
             chip.commands, chip.reads, chip.writes, chip.refreshes, chip.errors);
    check(chip.errors == 0, "SDRAM timing violations");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $stop(0);
    $finish(0);
  end

endmodule

// Capture FIFO written under an enable from clk_sdr. This is the design the
// capture-enable finding rejected, kept here only as a planted fault.
module capture_enable_from_sdr (
  input  logic        capture_clk,
  input  logic [31:0] dq_captured,
  input  logic        clk_sdr,
  input  logic        rst,
  input  logic        restart,
  output logic        running,
  output logic [31:0] data,
  input  logic        read_command,
  input  real         path_delay
);
  localparam int WINDOW_DELAY = 4;
  localparam int READ_DELAY   = 8;

  logic [31:0] slots [16];
  logic [3:0]  write_index = '0, read_index = '0;
  logic [READ_DELAY+8:0] history = '0;
  logic        window, window_late, read_window;

  always_ff @(posedge clk_sdr) history <= {history[READ_DELAY+7:0], read_command};

  assign window = |history[WINDOW_DELAY +: 8];
  assign read_window = |history[READ_DELAY +: 8];
  always @(window) window_late <= #(path_delay) window;

  always_ff @(posedge capture_clk)
    if (window_late) begin
      slots[write_index] <= dq_captured;
      write_index        <= write_index + 1'b1;
    end

  always_ff @(posedge clk_sdr) begin
    if (rst || restart) begin
      running    <= 1'b0;
      read_index <= write_index;
    end else begin
      running <= 1'b1;
      if (read_window) read_index <= read_index + 1'b1;
    end
    data <= slots[read_index];
  end
endmodule
