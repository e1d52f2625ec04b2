// Memory hub testbench
`timescale 1ns/1ps
module tb_mem_hub;

  localparam int CLIENTS = 4;
  localparam int LINES   = 1024;
  // client 0 and 1 read with four and two lines of credit, client 1 stops
  // taking data for a while; clients 2 and 3 write and read
  localparam logic [CLIENTS*8-1:0] CREDITS = {8'd3, 8'd4, 8'd2, 8'd4};

  logic clk_core = 1'b0, clk_sdr = 1'b0;
  logic rst_core_next = 1'b1, rst_sdr_next = 1'b1;
  logic rst_core = 1'b1, rst_sdr = 1'b1;
  real  core_half = 6.667, sdr_half = 3.75;
  always #(core_half) clk_core = ~clk_core;
  // A stopped clk_sdr finishes its cycle and stays low, as an unlocked PLL may
  bit   sdr_stopped = 1'b0;
  always #(sdr_half)  if (!sdr_stopped || clk_sdr) clk_sdr = ~clk_sdr;

  // Take each reset from a register, as the engine does, so that the hub
  // sees its next value a cycle ahead.
  always @(posedge clk_core) rst_core <= rst_core_next;
  always @(posedge clk_sdr)  rst_sdr  <= rst_sdr_next;

  // extra SDRAM reset of channel 0 alone
  logic drop_a_next = 1'b0, drop_a = 1'b0;
  always @(posedge clk_sdr) drop_a <= drop_a_next;

  logic [CLIENTS-1:0]    req_valid = '0, req_ready, req_write = '0, urgent = 4'b0001;
  logic [CLIENTS*21-1:0] req_line = '0;
  logic [CLIENTS-1:0]    wr_valid = '0, wr_ready, wr_ack;
  logic [CLIENTS*64-1:0] wr_data = '0;
  logic [CLIENTS-1:0]    rd_valid, rd_credit = '0, aborted;
  logic [CLIENTS-1:0]    client_reset = '0;
  logic                  sdr_down = 1'b0;
  logic [CLIENTS*64-1:0] rd_data;
  logic [CLIENTS*21-1:0] rd_line;
  logic [CLIENTS*3-1:0]  rd_beat;
  logic [1:0]            mem_ready, dropped;
  logic                  hub_error;
  logic [1:0]            cmd_valid, cmd_ready = '0, cmd_busy;
  logic [129:0]          cmd_data;
  logic [1:0]            ret_valid = '0, ret_ready, ret_busy;
  logic [129:0]          ret_data = '0;
  logic [1:0]            sdr_ready = '0;

  mem_hub #(.CLIENTS(CLIENTS), .CREDITS(CREDITS), .FIFO_ADDR_BITS(6), .TAG_ADDR_BITS(4)) dut (
    .clk_core, .rst_core, .rst_core_next, .req_valid, .req_ready, .req_write, .req_line, .urgent,
    .wr_valid, .wr_ready, .wr_data, .wr_ack, .rd_valid, .rd_data, .rd_line, .rd_beat, .rd_credit,
    .aborted, .client_reset, .sdr_down, .mem_ready, .dropped, .error (hub_error),
    .clk_sdr, .rst_sdr ({rst_sdr, rst_sdr || drop_a}),
    .rst_sdr_next ({rst_sdr_next, rst_sdr_next || drop_a_next}),
    .cmd_valid, .cmd_ready, .cmd_data, .cmd_busy,
    .ret_valid, .ret_ready, .ret_data, .ret_busy, .sdr_ready
  );

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 25) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Print the count and stop. A failure ends the run with exit code 1.
  task automatic finish_bench;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $stop(0);
    $finish(0);
  endtask

  // Each phase of the run has a limit in core cycles. A phase that runs past
  // its limit has hung on a handshake, so the bench fails and stops there.
  int    core_cycle = 0;
  int    phase_start = 0;
  int    phase_limit = 400;
  string phase_name = "";

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  task automatic begin_phase(input string name, input int limit);
    if (phase_name != "")
      $display("  %s took %0d core cycles", phase_name, core_cycle - phase_start);
    $display("%s", name);
    phase_name  = name;
    phase_start = core_cycle;
    phase_limit = limit;
  endtask

  always @(posedge clk_core)
    if (core_cycle - phase_start > phase_limit) begin
      failed++;
      $display("FAIL at %0t: %s still running after %0d core cycles", $time, phase_name, phase_limit);
      finish_bench();
    end

  // ------------------------------------------------------------------
  // SDRAM side: two controllers reduced to in-order responders
  // ------------------------------------------------------------------
  logic [63:0] memory [LINES * 8];
  int          stall_percent = 20;
  bit   [1:0]  cmd_hold = '0;

  // request words as the clients gave them and as the controllers took them
  localparam int LOG_WORDS = 4096;
  bit          logging = 1'b0;
  logic [64:0] sent_log [2][LOG_WORDS];
  logic [64:0] taken_log [2][LOG_WORDS];
  int          sent_count [2] = '{0, 0};
  int          taken_count [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : responder
    logic [64:0] queue [256];
    int          queue_head = 0, queue_tail = 0;
    int          collecting = 0;
    int          line;
    int          ready_delay = 0;

    always @(posedge clk_sdr) begin
      if (rst_sdr) begin
        queue_head   = 0;
        queue_tail   = 0;
        collecting   = 0;
        ready_delay  = 40;
        sdr_ready[c] <= 1'b0;
        cmd_ready[c] <= 1'b0;
        ret_valid[c] <= 1'b0;
      end else begin
        if (ready_delay != 0) ready_delay--;
        sdr_ready[c] <= (ready_delay == 0);

        // take requests
        if (cmd_valid[c] && cmd_ready[c] && logging) begin
          if (taken_count[c] < LOG_WORDS) taken_log[c][taken_count[c]] = cmd_data[65*c +: 65];
          taken_count[c]++;
        end
        if (cmd_valid[c] && cmd_ready[c]) begin
          if (collecting != 0) begin
            memory[line * 8 + 8 - collecting] = cmd_data[65*c +: 64];
            collecting--;
            if (collecting == 0) begin
              queue[queue_tail % 256] = {1'b1, 64'd0};
              queue_tail++;
            end
          end else begin
            line = {cmd_data[65*c +: 9], 1'(c)};
            if (cmd_data[65*c + 20]) collecting = 8;
            else
              for (int k = 0; k < 8; k++) begin
                queue[queue_tail % 256] = {1'b0, memory[line * 8 + k]};
                queue_tail++;
              end
          end
        end
        cmd_ready[c] <= (ready_delay == 0) && !cmd_hold[c] && ($urandom_range(99) >= stall_percent) &&
                        (queue_tail - queue_head < 200);

        // return data in order, with gaps
        if (ret_valid[c] && ret_ready[c]) queue_head++;
        // An entry offered as the FIFO goes into reset is dropped with it,
        // as the controller's overrun flag also allows.
        else if (ret_valid[c] && !ret_busy[c])
          check(1'b0, $sformatf("channel %0d: return FIFO full although space was reserved", c));
        if (queue_head != queue_tail && $urandom_range(99) >= stall_percent) begin
          ret_valid[c] <= 1'b1;
          ret_data[65*c +: 65] <= queue[queue_head % 256];
        end else begin
          ret_valid[c] <= 1'b0;
        end
        if (cmd_busy[c] || ret_busy[c]) begin
          queue_head = queue_tail;
          collecting = 0;
          ret_valid[c] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // clients
  // ------------------------------------------------------------------
  logic [63:0] reference [LINES * 8];
  bit          written [LINES];
  int          lines_received [CLIENTS];
  int          lines_requested [CLIENTS];
  int          held [CLIENTS];
  int          acks [CLIENTS];
  int          writes_issued [CLIENTS];
  bit          consume [CLIENTS] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic [63:0] expected [CLIENTS][64][8];
  int          expected_line [CLIENTS][64];
  bit          expected_known [CLIENTS][64];
  int          expect_head [CLIENTS], expect_tail [CLIENTS];
  int          write_lines [CLIENTS][64];
  logic [63:0] write_first [CLIENTS][64];

  initial
    for (int i = 0; i < CLIENTS; i++) begin
      lines_received[i] = 0;
      lines_requested[i] = 0;
      held[i] = 0;
      acks[i] = 0;
      writes_issued[i] = 0;
      expect_head[i] = 0;
      expect_tail[i] = 0;
    end

  // A reset leaves every unacknowledged write line undefined
  task automatic forget_outstanding;
    for (int i = 0; i < CLIENTS; i++) begin
      for (int k = acks[i]; k < writes_issued[i]; k++) written[write_lines[i][k % 64]] = 1'b0;
      expect_head[i] = expect_tail[i];
      acks[i] = writes_issued[i];
    end
  endtask

  // A write line can stop before beat pause_beat, with wr_valid low, until
  // resume_line is set or the client is aborted
  int          pause_beat [CLIENTS] = '{8, 8, 8, 8};
  bit          resume_line [CLIENTS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          line_paused [CLIENTS] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // one request, then the write beats
  task automatic request(input int client, input bit write, input int line);
    logic [63:0] beat;
    req_valid[client]            <= 1'b1;
    req_write[client]            <= write;
    req_line[21*client +: 21]    <= 21'(line);
    @(posedge clk_core);
    while (!req_ready[client]) @(posedge clk_core);
    req_valid[client] <= 1'b0;
    if (write) begin
      int slot;
      // counted with the hub, after the accepting edge
      slot = writes_issued[client] % 64;
      write_lines[client][slot] = line;
      writes_issued[client] <= writes_issued[client] + 1;
      written[line] = 1'b1;
      // An aborted client sends no more beats; the hub completes the line
      for (int k = 0; k < 8 && !aborted[client]; k++) begin
        if (k == pause_beat[client]) begin
          line_paused[client] = 1'b1;
          while (!resume_line[client] && !aborted[client]) @(posedge clk_core);
          line_paused[client] = 1'b0;
          if (aborted[client]) break;
        end
        beat = {$urandom, $urandom};
        reference[line * 8 + k] = beat;
        if (k == 0) write_first[client][slot] = beat;
        wr_valid[client]          <= 1'b1;
        wr_data[64*client +: 64]  <= beat;
        @(posedge clk_core);
        while (!wr_ready[client] && !aborted[client]) @(posedge clk_core);
        wr_valid[client] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 8; k++)
        expected[client][expect_tail[client] % 64][k] = reference[line * 8 + k];
      expected_line[client][expect_tail[client] % 64]  = line;
      expected_known[client][expect_tail[client] % 64] = written[line];
      expect_tail[client]++;
      lines_requested[client]++;
    end
  endtask

  // Check read beats. Lines of the two channels may arrive in either order,
  // so a line is matched against the oldest outstanding line of its channel.
  int          beat_expected [CLIENTS];
  int          current_slot [CLIENTS];
  int          current_channel [CLIENTS];

  initial for (int i = 0; i < CLIENTS; i++) beat_expected[i] = 0;

  // A dropped channel loses the reads it holds and cancels every pending
  // write acknowledge, including a write taken at the same edge.
  task automatic apply_drops;
    for (int c = 0; c < 2; c++)
      if (dropped[c])
        for (int i = 0; i < CLIENTS; i++) begin
          int kept;
          kept = expect_head[i];
          for (int n = expect_head[i]; n < expect_tail[i]; n++)
            if (expected_line[i][n % 64] % 2 != c) begin
              for (int k = 0; k < 8; k++) expected[i][kept % 64][k] = expected[i][n % 64][k];
              expected_line[i][kept % 64]  = expected_line[i][n % 64];
              expected_known[i][kept % 64] = expected_known[i][n % 64];
              kept++;
            end
          expect_tail[i] = kept;
          if (beat_expected[i] != 0 && current_channel[i] == c) beat_expected[i] = 0;
        end
    // lines of cancelled writes hold unknown data from now on
    if (dropped != 0)
      for (int i = 0; i < CLIENTS; i++) begin
        int cancelled_end;
        cancelled_end = writes_issued[i] + ((req_valid[i] && req_ready[i] && req_write[i]) ? 1 : 0);
        for (int k = acks[i]; k < cancelled_end; k++) begin
          int line;
          line = (k == writes_issued[i]) ? int'(req_line[21*i +: 21]) : write_lines[i][k % 64];
          written[line] = 1'b0;
          for (int j = 0; j < CLIENTS; j++)
            for (int n = expect_head[j]; n < expect_tail[j]; n++)
              if (expected_line[j][n % 64] == line) expected_known[j][n % 64] = 1'b0;
        end
        acks[i] = cancelled_end;
      end
  endtask

  always @(posedge clk_core) begin
    for (int i = 0; i < CLIENTS; i++) begin
      if (rd_valid[i]) begin
        int line, beat, slot;
        line = rd_line[21*i +: 21];
        beat = rd_beat[3*i +: 3];
        check(beat == beat_expected[i], $sformatf("client %0d beat %0d, expected %0d", i, beat, beat_expected[i]));
        if (beat == 0) begin
          slot = -1;
          for (int n = expect_head[i]; n < expect_tail[i]; n++)
            if (slot < 0 && expected_line[i][n % 64] % 2 == line % 2) slot = n;
          check(slot >= 0 && expected_line[i][slot % 64] == line,
                $sformatf("client %0d line %0d out of order", i, line));
          current_slot[i] = slot;
          current_channel[i] = line % 2;
          check(held[i] < CREDITS[8*i +: 8], $sformatf("client %0d got a line beyond its credit", i));
        end
        slot = current_slot[i];
        if (slot >= 0 && expected_known[i][slot % 64])
          check(rd_data[64*i +: 64] === expected[i][slot % 64][beat],
                $sformatf("client %0d line %0d beat %0d data", i, line, beat));
        beat_expected[i] = (beat + 1) % 8;
        if (beat == 7) begin
          // retire the slot; later slots move up
          if (slot >= 0) begin
            for (int n = slot; n > expect_head[i]; n--) begin
              for (int k = 0; k < 8; k++) expected[i][n % 64][k] = expected[i][(n - 1) % 64][k];
              expected_line[i][n % 64]  = expected_line[i][(n - 1) % 64];
              expected_known[i][n % 64] = expected_known[i][(n - 1) % 64];
            end
            expect_head[i]++;
          end
          lines_received[i]++;
          held[i]++;
        end
      end
      if (rst_core) beat_expected[i] = 0;
      if (wr_ack[i]) begin
        int index;
        index = acks[i] % 64;
        check(acks[i] < writes_issued[i], $sformatf("client %0d ack without a write", i));
        check(memory[write_lines[i][index] * 8] === write_first[i][index] ||
              reference[write_lines[i][index] * 8] !== write_first[i][index],
              $sformatf("client %0d ack %0d before its line was written", i, acks[i]));
        acks[i]++;
      end
    end
    apply_drops();
  end

  // free buffered lines, one credit each
  always @(posedge clk_core) begin
    for (int i = 0; i < CLIENTS; i++) begin
      rd_credit[i] <= 1'b0;
      if (consume[i] && held[i] > 0 && $urandom_range(3) == 0 && !rst_core) begin
        rd_credit[i] <= 1'b1;
        held[i]--;
      end
    end
  end

  // ------------------------------------------------------------------
  // write ready and the request words given to each channel
  // ------------------------------------------------------------------
  int beats_left [CLIENTS] = '{0, 0, 0, 0};
  int stream_channel [CLIENTS] = '{0, 0, 0, 0};
  int beats_taken [2] = '{0, 0};

  // The request FIFO of the bench holds 64 entries and four more in its
  // block RAM read side
  localparam int REQUEST_WORDS = (1 << 6) + 4;

  bit         line_dropped [CLIENTS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [1:0] almost_full_last = 2'b11;
  int         ready_cycles = 0;
  int         ready_mismatches = 0;
  int         full_beats = 0;
  int         request_in_line = 0;
  int         peak_words [2] = '{0, 0};
  int         aborts_in_line = 0;
  int         abort_beats [CLIENTS];
  int         abort_channel [CLIENTS];

  // A client streams a line from the edge that takes its write request
  // until its eighth beat, an abort or a core reset. Its wr_ready follows
  // the stream from the registered almost-full flag of the cycle before and
  // the channel's busy flag, except on a line whose channel has dropped,
  // which takes its remaining beats whatever the room.
  always @(posedge clk_core) begin
    bit line_open [CLIENTS];
    if (rst_core) check(wr_ready == '0, $sformatf("wr_ready %b during a core reset", wr_ready));
    for (int i = 0; i < CLIENTS; i++) begin
      bit expected, room;
      int c;
      c = stream_channel[i];
      line_open[i] = beats_left[i] > 0;
      room     = !almost_full_last[c] && !dut.channel_busy[c];
      expected = !rst_core && line_open[i] && (line_dropped[i] || room);
      ready_cycles++;
      if (wr_ready[i] !== expected) begin
        ready_mismatches++;
        check(1'b0, $sformatf("client %0d wr_ready %b, expected %b (line open %b, %0d beats left, channel %0d almost full %b the cycle before, busy %b, dropped %b)",
                              i, wr_ready[i], expected, line_open[i], beats_left[i], c, almost_full_last[c],
                              dut.channel_busy[c], line_dropped[i]));
      end
      if (wr_valid[i] && wr_ready[i] && !line_dropped[i] && dut.request_full[c]) begin
        full_beats++;
        check(1'b0, $sformatf("client %0d beat written into the full request FIFO of channel %0d", i, c));
      end
    end
    for (int c = 0; c < 2; c++)
      if (logging) begin
        if (sent_count[c] - taken_count[c] > peak_words[c]) begin
          peak_words[c] = sent_count[c] - taken_count[c];
          if (peak_words[c] > REQUEST_WORDS)
            check(1'b0, $sformatf("channel %0d: %0d request words held, more than the FIFO's %0d",
                                  c, peak_words[c], REQUEST_WORDS));
        end
      end
    almost_full_last = dut.request_almost_full;
    for (int i = 0; i < CLIENTS; i++) begin
      if (wr_ready[i])
        check(beats_left[i] > 0, $sformatf("wr_ready to client %0d without a write line being streamed", i));
      if (wr_valid[i] && wr_ready[i]) begin
        beats_taken[stream_channel[i]]++;
        if (beats_left[i] > 0) beats_left[i]--;
        if (logging) begin
          if (sent_count[stream_channel[i]] < LOG_WORDS)
            sent_log[stream_channel[i]][sent_count[stream_channel[i]]] = {1'b0, wr_data[64*i +: 64]};
          sent_count[stream_channel[i]]++;
        end
      end
    end
    for (int i = 0; i < CLIENTS; i++) begin
      if (line_open[i] && dut.channel_busy[stream_channel[i]]) line_dropped[i] = 1'b1;
      if (req_valid[i] && req_ready[i]) begin
        // a channel's request words must not fall between the beats of a line
        for (int j = 0; j < CLIENTS; j++)
          if (j != i && line_open[j] && stream_channel[j] == int'(req_line[21*i])) begin
            request_in_line++;
            check(1'b0, $sformatf("client %0d %s taken on channel %0d inside the write line of client %0d, %0d beats left",
                                  i, kind(req_write[i]), stream_channel[j], j, beats_left[j]));
          end
        stream_channel[i] = int'(req_line[21*i]);
        line_dropped[i]   = 1'b0;
        if (req_write[i]) beats_left[i] = 8;
        if (logging) begin
          if (sent_count[stream_channel[i]] < LOG_WORDS)
            sent_log[stream_channel[i]][sent_count[stream_channel[i]]] =
              {1'b1, 43'd0, req_write[i], req_line[21*i + 1 +: 20]};
          sent_count[stream_channel[i]]++;
        end
      end
      if (aborted[i] && beats_left[i] > 0 && !rst_core) begin
        aborts_in_line++;
        abort_beats[i]   = 8 - beats_left[i];
        abort_channel[i] = stream_channel[i];
      end
      if (aborted[i] || rst_core) beats_left[i] = 0;
    end
  end

  // ------------------------------------------------------------------
  // clients reset by a drop, as the engine resets the scheduler
  // ------------------------------------------------------------------
  bit [CLIENTS-1:0] reset_by_drop = '0;
  bit [CLIENTS-1:0] held_by_engine = '0;
  int               drop_hold = 0;
  int               since_drop = 1000;
  int               taken_unasked = 0;
  int               taken_in_reset = 0;

  // The client is in reset in the drop cycle and the 15 after it, and
  // client_reset is raised from registers in all but the first of them
  always @(posedge clk_core) begin
    if (dropped != 0) begin
      drop_hold  <= 15;
      since_drop <= 0;
    end else begin
      if (drop_hold != 0) drop_hold <= drop_hold - 1;
      if (since_drop < 1000) since_drop <= since_drop + 1;
    end
    client_reset <= (dropped != 0 || drop_hold > 1) ? held_by_engine : '0;
  end

  // A request is taken only while its client asks for it and is not in reset
  always @(posedge clk_core)
    for (int i = 0; i < CLIENTS; i++) begin
      if (req_ready[i] && !req_valid[i]) begin
        taken_unasked++;
        if (taken_unasked <= 5)
          $display("FAIL at %0t: client %0d taken without a request, %0d cycles after the drop pulse",
                   $time, i, since_drop);
      end
      if (req_ready[i] && reset_by_drop[i] && (dropped != 0 || drop_hold != 0)) begin
        taken_in_reset++;
        if (taken_in_reset <= 5)
          $display("FAIL at %0t: client %0d taken in reset, %0d cycles after the drop pulse",
                   $time, i, since_drop);
      end
    end

  // Drop channel 0 alone through its own SDRAM-side reset. In the engine
  // both copies follow one domain reset, but each channel's bridges have
  // their own synchronizers, so the channels can go busy cycles apart.
  task automatic drop_channel_0;
    @(posedge clk_sdr);
    drop_a_next <= 1'b1;
    repeat (6) @(posedge clk_sdr);
    drop_a_next <= 1'b0;
  endtask

  // Read odd lines until a drop resets the client, which may have come
  // already. Its request falls in the cycle after the pulse, when its reset
  // has taken effect.
  task automatic read_until_drop(input int client);
    while (dropped == 0 && since_drop > 20) begin
      int line;
      line = 2 * $urandom_range(31) + 1;
      req_valid[client]         <= 1'b1;
      req_write[client]         <= 1'b0;
      req_line[21*client +: 21] <= 21'(line);
      @(posedge clk_core);
      while (!req_ready[client] && dropped == 0) @(posedge clk_core);
      if (req_ready[client]) begin
        for (int k = 0; k < 8; k++)
          expected[client][expect_tail[client] % 64][k] = reference[line * 8 + k];
        expected_line[client][expect_tail[client] % 64]  = line;
        expected_known[client][expect_tail[client] % 64] = written[line];
        expect_tail[client]++;
        lines_requested[client]++;
      end
    end
    req_valid[client] <= 1'b0;
  endtask

  // ------------------------------------------------------------------
  // clk_sdr stopped by a loss of PLL_SDR lock
  // ------------------------------------------------------------------
  int               drop_pulses [2] = '{0, 0};
  int               stopped_events = 0;
  int               down_cycles = 0;
  bit [CLIENTS-1:0] aborted_seen = '0;

  int               orphaned_lines = 0;
  logic [1:0]       orphan_last = '0;

  always @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (dropped[c]) drop_pulses[c]++;
      if (dut.stream_orphan[c] && !orphan_last[c]) orphaned_lines++;
    end
    orphan_last <= dut.stream_orphan;
    // The hub may deliver what it holds until sdr_down reaches it
    down_cycles <= dut.sdr_down_q ? down_cycles + 1 : 0;
    if (down_cycles > 1 && (rd_valid != 0 || wr_ack != 0 || req_ready != 0)) stopped_events++;
    aborted_seen <= aborted_seen | aborted;
  end

  // Stop clk_sdr while reads and writes are in the hub and client 1 waits
  // with its request and no work in the hub. The core sees the SDRAM reset
  // through sdr_down a few cycles later, as from the reset controller, and
  // the hub must finish every client's work at once without clk_sdr.
  task automatic stop_clock_with_requests;
    bit [CLIENTS-1:0] busy_clients;
    int               pulses_before_0, pulses_before_1;
    begin_phase("clk_sdr stopped with requests in the hub", 30000);
    consume[1] = 1'b0;
    reader(1, CREDITS[15:8], 0, 64);
    repeat (2000) @(posedge clk_core);
    pulses_before_0 = drop_pulses[0];
    pulses_before_1 = drop_pulses[1];
    fork
      begin
        fork
          reader(0, 400, 0, 64);
          writer(3, 400, 128, 64);
          reader(1, 1, 0, 64);
        join
      end
      begin
        repeat (300) @(posedge clk_core);
        sdr_stopped = 1'b1;
        repeat (3) @(posedge clk_core);
        sdr_down <= 1'b1;
        @(posedge clk_core);
        busy_clients = req_valid;
        for (int i = 0; i < CLIENTS; i++)
          if (expect_head[i] != expect_tail[i] || acks[i] != writes_issued[i]) busy_clients[i] = 1'b1;
        aborted_seen <= '0;
        repeat (20) @(posedge clk_core);
      end
    join_any
    disable fork;
    req_valid <= '0;
    wr_valid  <= '0;
    check(busy_clients[1] && busy_clients[0] && busy_clients[3],
          $sformatf("clients with work when clk_sdr stopped %b", busy_clients));
    check((aborted_seen & busy_clients) == busy_clients,
          $sformatf("clients aborted %b within 20 cycles of sdr_down, with work %b", aborted_seen, busy_clients));
    check(drop_pulses[0] == pulses_before_0 + 1 && drop_pulses[1] == pulses_before_1 + 1,
          "both channels dropped once on sdr_down");
    for (int i = 0; i < CLIENTS; i++) begin
      check(expect_head[i] == expect_tail[i], $sformatf("client %0d: lines still expected after the drop", i));
      check(acks[i] == writes_issued[i], $sformatf("client %0d: writes still unacknowledged", i));
    end

    // Nothing moves while the clock is stopped, and the credit comes back
    repeat (3000) @(posedge clk_core);
    check(stopped_events == 0, $sformatf("%0d reads, acknowledges or takes while sdr_down was high",
                                         stopped_events));
    check(mem_ready == 2'b00, "memory not ready while clk_sdr is stopped");
    for (int i = 0; i < CLIENTS; i++)
      check(dut.credit[i] == CREDITS[8*i +: 8] - held[i],
            $sformatf("client %0d credit %0d with %0d lines held", i, dut.credit[i], held[i]));

    // Restart the clock with the SDRAM reset, which ends 16 edges later
    consume[1] = 1'b1;
    sdr_stopped = 1'b0;
    @(posedge clk_sdr);
    rst_sdr_next <= 1'b1;
    repeat (16) @(posedge clk_sdr);
    rst_sdr_next <= 1'b0;
    repeat (2) @(posedge clk_core);
    sdr_down <= 1'b0;
    while (mem_ready != 2'b11) @(posedge clk_core);
    check(drop_pulses[0] == pulses_before_0 + 1 && drop_pulses[1] == pulses_before_1 + 1,
          "no second drop when the FIFOs reset after sdr_down");
    repeat (200) @(posedge clk_core);
    warm_up();
    fork
      reader(0, 100, 0, 64);
      reader(1, 50, 0, 64);
      writer(3, 60, 128, 64);
    join
    wait_idle(40000);
    for (int i = 0; i < CLIENTS; i++)
      check(dut.credit[i] == CREDITS[8*i +: 8] - held[i],
            $sformatf("client %0d credit %0d after the restart", i, dut.credit[i]));
  endtask

  // ------------------------------------------------------------------
  // request latency
  // ------------------------------------------------------------------
  // The hub registers each request before its grant, so on an idle hub a
  // request is taken in its third cycle, as the hub's rate table gives. The
  // grant needs its channel out of reset, so after a core reset
  // a waiting request is taken in the second cycle of mem_ready.
  localparam int IDLE_LATENCY = 3;
  localparam int OPEN_LATENCY = 2;

  int valid_cycles [CLIENTS];
  int latency [CLIENTS];
  int open_cycles [2] = '{0, 0};
  int open_at_take [CLIENTS];
  bit reset_cycles = 1'b0;
  bit first_after_reset [CLIENTS];

  initial for (int i = 0; i < CLIENTS; i++) valid_cycles[i] = 0;

  always @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) open_cycles[c] = mem_ready[c] ? open_cycles[c] + 1 : 0;
    for (int i = 0; i < CLIENTS; i++)
      if (!req_valid[i]) valid_cycles[i] = 0;
      else begin
        if (valid_cycles[i] == 0) first_after_reset[i] = reset_cycles && !rst_core;
        valid_cycles[i]++;
        if (req_ready[i]) begin
          latency[i]      = valid_cycles[i];
          open_at_take[i] = open_cycles[req_line[21*i]];
          valid_cycles[i] = 0;
        end
      end
    reset_cycles = rst_core;
  end

  // wait until no line is outstanding or held, so that every client has
  // its full credit
  task automatic settle;
    wait_idle(20000);
    while (held[0] + held[1] + held[2] + held[3] != 0) @(posedge clk_core);
    repeat (8) @(posedge clk_core);
  endtask

  function automatic int line_of(input int client, input int channel);
    return 64 * (client >= 2 ? client - 1 : 0) + 2 * $urandom_range(31) + channel;
  endfunction

  function automatic string kind(input bit write);
    return write ? "write" : "read";
  endfunction

  // one request at a time, from every client on both channels
  task automatic idle_latency;
    for (int i = 0; i < CLIENTS; i++)
      for (int c = 0; c < 2; c++)
        for (int write = 0; write < (i >= 2 ? 2 : 1); write++) begin
          settle();
          request(i, 1'(write), line_of(i, c));
          @(posedge clk_core);
          check(latency[i] == IDLE_LATENCY,
                $sformatf("client %0d %s on channel %0d taken in cycle %0d of req_valid on an idle hub, expected %0d",
                          i, kind(write), c, latency[i], IDLE_LATENCY));
        end
    settle();
  endtask

  // a long core reset while idle, then a request in the first cycle after it
  task automatic request_after_core_reset(input int client, input bit write, input int channel);
    settle();
    rst_core_next <= 1'b1;
    repeat (20) @(posedge clk_core);
    rst_core_next <= 1'b0;
    @(posedge clk_core);
    request(client, write, line_of(client, channel));
    @(posedge clk_core);
    check(first_after_reset[client], $sformatf("client %0d request raised in the first cycle after the reset", client));
    $display("  client %0d %s on channel %0d after the core reset: taken in cycle %0d of req_valid, cycle %0d of mem_ready",
             client, kind(write), channel, latency[client], open_at_take[client]);
    check(open_at_take[client] == OPEN_LATENCY,
          $sformatf("client %0d request after a core reset taken in cycle %0d of mem_ready, expected %0d",
                    client, open_at_take[client], OPEN_LATENCY));
    check(latency[client] > OPEN_LATENCY,
          $sformatf("client %0d request taken %0d cycles after a core reset, before the FIFOs came out of reset",
                    client, latency[client]));
  endtask

  // ------------------------------------------------------------------
  // scenarios
  // ------------------------------------------------------------------
  bit stop_traffic = 1'b0;

  task automatic reader(input int client, input int count, input int base, input int span);
    for (int n = 0; n < count && !stop_traffic; n++) request(client, 1'b0, base + $urandom_range(span - 1));
  endtask

  task automatic writer(input int client, input int count, input int base, input int span);
    for (int n = 0; n < count && !stop_traffic; n++) begin
      int line;
      line = base + $urandom_range(span - 1);
      request(client, 1'b1, line);
      if ($urandom_range(1)) request(client, 1'b0, line);
    end
  endtask

  function automatic bit all_idle();
    for (int i = 0; i < CLIENTS; i++)
      if (consume[i] && (expect_head[i] != expect_tail[i] || acks[i] != writes_issued[i])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && !all_idle()) begin
      @(posedge clk_core);
      waited++;
    end
    for (int i = 0; i < CLIENTS; i++)
      if (consume[i]) begin
        check(expect_head[i] == expect_tail[i],
              $sformatf("client %0d: %0d lines missing", i, expect_tail[i] - expect_head[i]));
        check(acks[i] == writes_issued[i],
              $sformatf("client %0d: %0d acks missing", i, writes_issued[i] - acks[i]));
      end
  endtask

  task automatic warm_up;
    for (int line = 0; line < 64; line++) request(2, 1'b1, line);
    wait_idle(20000);
  endtask

  // raise the core reset for three cycles
  task automatic pulse_core_reset;
    rst_core_next <= 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_next <= 1'b0;
    @(posedge clk_core);
  endtask

  // drop every client request and beat that a reset cut off
  task automatic abandon_clients;
    req_valid <= '0;
    wr_valid  <= '0;
    forget_outstanding();
    for (int i = 0; i < CLIENTS; i++) held[i] = 0;
  endtask

  // write lines of one channel only
  task automatic channel_writer(input int client, input int count, input int channel, input int base);
    for (int n = 0; n < count; n++) request(client, 1'b1, base + 2 * $urandom_range(31) + channel);
  endtask

  // Stop the command side of channel 0 while clients 2 and 3 stream write
  // lines into it, hold it until the request FIFO is within a word of full
  // and the streams have paused, then compare every word the controller
  // takes with what the clients gave.
  task automatic command_side_stall;
    int  waited, beats_before, held_words, paused_clients;
    bit  almost_full_seen;
    begin_phase("channel 0 stops taking commands while two clients write", 8000);
    settle();
    sent_count  = '{0, 0};
    taken_count = '{0, 0};
    logging     = 1'b1;
    cmd_hold[0] = 1'b1;
    fork
      begin
        fork
          channel_writer(2, 16, 0, 64);
          channel_writer(3, 16, 0, 128);
        join
      end
      begin
        // wait for the request FIFO to fill
        waited = 0;
        almost_full_seen = 1'b0;
        while (!almost_full_seen && waited < 2000) begin
          @(posedge clk_core);
          almost_full_seen = dut.request_almost_full[0];
          waited++;
        end
        check(almost_full_seen, "request FIFO of channel 0 never came within a word of full");
        repeat (20) @(posedge clk_core);

        // the streams must stay paused while the command side is stopped
        beats_before = beats_taken[0];
        paused_clients = 0;
        repeat (300) begin
          @(posedge clk_core);
          for (int i = 2; i < 4; i++)
            if (beats_left[i] > 0 && wr_valid[i] && !wr_ready[i]) paused_clients++;
        end
        held_words = sent_count[0] - taken_count[0];
        $display("  request FIFO of channel 0 holds %0d words, %0d client cycles paused in 300",
                 held_words, paused_clients);
        check(beats_taken[0] == beats_before,
              $sformatf("%0d beats taken on channel 0 while its command side was stopped",
                        beats_taken[0] - beats_before));
        check(paused_clients > 0, "no write stream paused with wr_ready low while channel 0 was stopped");
        check(held_words >= (1 << 6) - 1,
              $sformatf("request FIFO of channel 0 holds %0d words when the streams pause", held_words));
        check(dut.request_almost_full[0], "request FIFO of channel 0 not almost full while stopped");
        cmd_hold[0] = 1'b0;
      end
    join
    wait_idle(20000);
    logging = 1'b0;
    compare_request_words();
    $display("  %0d words on channel 0 compared", taken_count[0]);
  endtask

  // compare the request words of both channels in order
  task automatic compare_request_words;
    for (int c = 0; c < 2; c++) begin
      int mismatches;
      mismatches = 0;
      check(sent_count[c] == taken_count[c] && sent_count[c] <= LOG_WORDS,
            $sformatf("channel %0d: %0d request words given, %0d taken", c, sent_count[c], taken_count[c]));
      for (int n = 0; n < sent_count[c] && n < taken_count[c] && n < LOG_WORDS; n++) begin
        logic [64:0] given, taken;
        given = sent_log[c][n];
        taken = taken_log[c][n];
        if (given[64] ? (taken[64] !== 1'b1 || taken[20:0] !== given[20:0]) : taken !== given) begin
          mismatches++;
          if (mismatches <= 5)
            $display("  channel %0d word %0d: given %h, taken %h", c, n, given, taken);
        end
      end
      check(mismatches == 0, $sformatf("channel %0d: %0d request words lost, duplicated or reordered", c, mismatches));
    end
  endtask

  // Release the pause of a client's write line
  task automatic resume(input int client);
    resume_line[client] = 1'b1;
  endtask

  task automatic wait_paused(input int client);
    while (!line_paused[client]) @(posedge clk_core);
  endtask

  // check that every listed line holds the data last written to it
  task automatic check_lines(input int first, input int count, input int step);
    for (int n = 0; n < count; n++) begin
      int line, wrong;
      line  = first + step * n;
      wrong = 0;
      for (int k = 0; k < 8; k++)
        if (memory[line * 8 + k] !== reference[line * 8 + k]) wrong++;
      check(wrong == 0, $sformatf("line %0d: %0d of 8 words differ from the last write", line, wrong));
    end
  endtask

  // Clients 2 and 3 stop inside write lines on channels 0 and 1 at once,
  // with wr_valid low and both request FIFOs within a few words of full,
  // while client 1 asks to write and client 0 to read on channel 0. A
  // channel takes one line at a time, so these requests must wait until
  // the line on channel 0 is complete. Each round stops the lines at other
  // beats and resumes clients and command sides in another order.
  int both_paused_cycles = 0;
  int held_behind_line = 0;

  task automatic paused_write_lines;
    int pause_0 [3] = '{2, 4, 3};
    int pause_1 [3] = '{2, 3, 1};
    begin_phase("two clients stop inside their write lines at once", 6000);
    for (int round = 0; round < 3; round++) begin
      int paused_before, held_before, waited;
      settle();
      sent_count  = '{0, 0};
      taken_count = '{0, 0};
      peak_words  = '{0, 0};
      logging     = 1'b1;
      cmd_hold    = 2'b11;
      paused_before = both_paused_cycles;
      held_before   = held_behind_line;

      // fill both request FIFOs with seven lines each
      fork
        for (int n = 0; n < 7; n++) request(2, 1'b1, 64 + 2 * n);
        for (int n = 0; n < 7; n++) request(3, 1'b1, 129 + 2 * n);
      join
      pause_beat[2] = pause_0[round];
      pause_beat[3] = pause_1[round];
      fork
        request(2, 1'b1, 78);
        request(3, 1'b1, 143);
        begin
          wait_paused(2);
          wait_paused(3);
          fork
            request(1, 1'b1, 192 + 2 * round);
            request(0, 1'b0, 64);
          join_none

          // hold both lines stopped
          repeat (40) begin
            @(posedge clk_core);
            if (line_paused[2] && line_paused[3] && beats_left[2] > 0 && beats_left[3] > 0 &&
                !wr_valid[2] && !wr_valid[3])
              both_paused_cycles++;
            if (req_valid[1] && beats_left[2] > 0) held_behind_line++;
          end
          $display("  round %0d: lines stopped at beats %0d and %0d, request FIFOs hold %0d and %0d words",
                   round, pause_0[round], pause_1[round], sent_count[0] - taken_count[0],
                   sent_count[1] - taken_count[1]);
          check(sent_count[0] - taken_count[0] == 64 + pause_0[round],
                $sformatf("channel 0 holds %0d words with its line stopped at beat %0d",
                          sent_count[0] - taken_count[0], pause_0[round]));

          // resume in the order of the round
          case (round)
            0: begin
              resume(2);
              repeat (20) @(posedge clk_core);
              resume(3);
              repeat (20) @(posedge clk_core);
              cmd_hold[0] = 1'b0;
              repeat (20) @(posedge clk_core);
              cmd_hold[1] = 1'b0;
            end
            1: begin
              cmd_hold = 2'b00;
              repeat (30) @(posedge clk_core);
              resume(3);
              repeat (10) @(posedge clk_core);
              resume(2);
            end
            default: begin
              resume(2);
              resume(3);
              repeat (30) @(posedge clk_core);
              cmd_hold = 2'b00;
            end
          endcase
        end
      join
      wait fork;
      wait_idle(20000);
      logging = 1'b0;
      for (int i = 0; i < CLIENTS; i++) begin
        pause_beat[i]  = 8;
        resume_line[i] = 1'b0;
      end
      compare_request_words();
      check_lines(64, 8, 2);
      check_lines(129, 8, 2);
      check_lines(192 + 2 * round, 1, 2);
      $display("  round %0d: %0d and %0d words compared, at most %0d and %0d held",
               round, taken_count[0], taken_count[1], peak_words[0], peak_words[1]);
      check(both_paused_cycles > paused_before, $sformatf("round %0d: the two lines never stopped at once", round));
      check(held_behind_line > held_before,
            $sformatf("round %0d: no write request waited behind the stopped line", round));
      check(peak_words[0] >= REQUEST_WORDS - 2 && peak_words[1] >= REQUEST_WORDS - 3,
            $sformatf("round %0d: request FIFOs filled to %0d and %0d words only", round, peak_words[0], peak_words[1]));
    end
  endtask

  // A client stops inside a write line, and an abort reaches it there. On
  // a channel that did not drop, the line must reach the SDRAM with the
  // client's beats and zeros after them, with no acknowledge. On a channel
  // that dropped or a core reset, nothing of the line may reach the SDRAM
  // and the channel's next word must be a command.
  int aborts_elsewhere = 0, aborts_own_channel = 0, resets_in_line = 0;

  task automatic aborted_write_lines;
    begin_phase("abort of a client stopped inside its write line", 4000);

    // channel 0 drops while client 3 is inside a line on channel 1
    begin
      int aborts_before, acks_before;
      logic [63:0] given [3];
      $display("  channel 0 drops, client 3 inside a line on channel 1");
      settle();
      sent_count  = '{0, 0};
      taken_count = '{0, 0};
      logging     = 1'b1;
      pause_beat[3] = 3;
      aborts_before = aborts_in_line;
      fork
        request(3, 1'b1, 151);
        begin
          wait_paused(3);
          for (int k = 0; k < 3; k++) given[k] = reference[151 * 8 + k];
          acks_before = acks[3];
          drop_channel_0();

          // let the line go on if no abort came
          repeat (20) @(posedge clk_core);
          resume(3);
        end
      join
      pause_beat[3]  = 8;
      resume_line[3] = 1'b0;
      while (mem_ready != 2'b11) @(posedge clk_core);
      request(2, 1'b1, 153);
      request(2, 1'b0, 153);
      wait_idle(20000);
      logging = 1'b0;
      if (aborts_in_line > aborts_before && abort_channel[3] == 1 && abort_beats[3] == 3) aborts_elsewhere++;
      check(aborts_in_line == aborts_before + 1 && abort_beats[3] == 3,
            $sformatf("client 3 aborted %0d times inside its line on channel 1, after %0d beats",
                      aborts_in_line - aborts_before, abort_beats[3]));
      check(acks[3] == acks_before + 1 && acks[3] == writes_issued[3],
            "client 3: the aborted line is not acknowledged");
      check(taken_count[1] == 19, $sformatf("channel 1 took %0d words, expected the aborted line and one write and one read",
                                            taken_count[1]));
      if (taken_count[1] >= 19) begin
        check(taken_log[1][0] === {1'b1, 43'd0, 1'b1, 20'(151 >> 1)}, "channel 1: the aborted line's command");
        for (int k = 0; k < 8; k++)
          check(taken_log[1][1 + k] === (k < 3 ? {1'b0, given[k]} : 65'd0),
                $sformatf("channel 1: beat %0d of the aborted line is %h", k, taken_log[1][1 + k]));
        check(taken_log[1][9][64] === 1'b1 && taken_log[1][9][20:0] === {1'b1, 20'(153 >> 1)},
              $sformatf("channel 1: word after the aborted line is %h, not the next command", taken_log[1][9]));
      end
      for (int k = 0; k < 8; k++)
        check(memory[151 * 8 + k] === (k < 3 ? given[k] : 64'd0),
              $sformatf("line 151 word %0d holds %h after the abort", k, memory[151 * 8 + k]));
      for (int k = 0; k < 8; k++) reference[151 * 8 + k] = memory[151 * 8 + k];
      check_lines(153, 1, 2);
    end

    // channel 0 drops while client 2 is inside a line on channel 0, with the
    // command side stopped so that the controller has taken none of it
    begin
      int aborts_before;
      $display("  channel 0 drops, client 2 inside a line on channel 0");
      settle();
      sent_count  = '{0, 0};
      taken_count = '{0, 0};
      logging     = 1'b1;
      cmd_hold[0] = 1'b1;
      pause_beat[2] = 5;
      aborts_before = aborts_in_line;
      fork
        request(2, 1'b1, 86);
        begin
          wait_paused(2);
          drop_channel_0();
          repeat (20) @(posedge clk_core);
          resume(2);
        end
      join
      pause_beat[2]  = 8;
      resume_line[2] = 1'b0;
      while (mem_ready != 2'b11) @(posedge clk_core);
      repeat (20) @(posedge clk_core);
      cmd_hold[0] = 1'b0;
      request(2, 1'b1, 88);
      request(2, 1'b0, 88);
      wait_idle(20000);
      logging = 1'b0;
      if (aborts_in_line > aborts_before && abort_channel[2] == 0 && abort_beats[2] == 5) aborts_own_channel++;
      check(aborts_in_line == aborts_before + 1 && abort_beats[2] == 5,
            $sformatf("client 2 aborted %0d times inside its line on channel 0, after %0d beats",
                      aborts_in_line - aborts_before, abort_beats[2]));
      check(taken_count[0] == 10, $sformatf("channel 0 took %0d words after the drop, expected one write and one read",
                                            taken_count[0]));
      check(taken_log[0][0] === {1'b1, 43'd0, 1'b1, 20'(88 >> 1)},
            $sformatf("channel 0: first word after the drop is %h, not the next write", taken_log[0][0]));
      check_lines(88, 1, 2);
    end

    // core reset while client 2 is inside a line on channel 0, with the
    // command side stopped
    begin
      $display("  core reset, client 2 inside a line on channel 0");
      settle();
      sent_count  = '{0, 0};
      taken_count = '{0, 0};
      logging     = 1'b1;
      cmd_hold[0] = 1'b1;
      pause_beat[2] = 4;
      fork
        request(2, 1'b1, 90);
        begin
          wait_paused(2);
          if (beats_left[2] == 4 && !wr_valid[2]) resets_in_line++;
          pulse_core_reset();
        end
      join_any
      disable fork;
      abandon_clients();
      line_paused[2] = 1'b0;
      pause_beat[2]  = 8;
      while (mem_ready != 2'b11) @(posedge clk_core);
      repeat (20) @(posedge clk_core);
      cmd_hold[0] = 1'b0;
      request(2, 1'b1, 92);
      request(2, 1'b0, 92);
      wait_idle(20000);
      logging = 1'b0;
      check(taken_count[0] == 10, $sformatf("channel 0 took %0d words after the core reset, expected one write and one read",
                                            taken_count[0]));
      check(taken_log[0][0] === {1'b1, 43'd0, 1'b1, 20'(92 >> 1)},
            $sformatf("channel 0: first word after the core reset is %h, not the next write", taken_log[0][0]));
      check_lines(92, 1, 2);
    end

    $display("  client aborted inside a line: %0d on the other channel, %0d on its own; %0d core resets inside a line",
             aborts_elsewhere, aborts_own_channel, resets_in_line);
    check(aborts_elsewhere > 0, "no abort of a line on a channel that did not drop");
    check(aborts_own_channel > 0, "no abort of a line on the channel that dropped");
    check(resets_in_line > 0, "no core reset inside a write line");
  endtask

  initial begin
    int received_before;
    for (int i = 0; i < LINES; i++) written[i] = 1'b0;
    begin_phase("start-up and warm-up", 3000);
    repeat (5) @(posedge clk_sdr);
    rst_sdr_next <= 1'b0;
    repeat (5) @(posedge clk_core);
    rst_core_next <= 1'b0;
    @(posedge clk_core);
    while (mem_ready != 2'b11) @(posedge clk_core);
    $display("tb_mem_hub: hub ready");
    warm_up();

    // all clients, all consuming
    begin_phase("four clients with credits", 10000);
    fork
      reader(0, 200, 0, 64);
      reader(1, 100, 0, 64);
      writer(2, 100, 64, 64);
      writer(3, 100, 128, 64);
    join
    wait_idle(40000);
    for (int i = 0; i < CLIENTS; i++)
      $display("  client %0d: %0d lines read, %0d writes acknowledged", i, lines_received[i], acks[i]);

    // client 1 stops taking data; the others must carry on
    begin_phase("client 1 stops taking data", 16000);
    consume[1] = 1'b0;
    received_before = lines_received[0];
    fork
      reader(1, 20, 0, 64);
    join_none
    fork
      reader(0, 200, 0, 64);
      writer(2, 60, 64, 64);
      writer(3, 60, 128, 64);
    join
    repeat (2000) @(posedge clk_core);
    check(lines_received[0] - received_before >= 200, "client 0 blocked behind client 1");
    check(held[1] == CREDITS[15:8], $sformatf("client 1 holds %0d lines", held[1]));
    consume[1] = 1'b1;
    wait fork;
    wait_idle(40000);
    $display("  client 0 read %0d lines while client 1 was stalled", lines_received[0] - received_before);

    // write then read of one line, back to back
    begin_phase("write then read of one line", 3000);
    for (int n = 0; n < 40; n++) begin
      int line;
      line = 192 + $urandom_range(63);
      request(2, 1'b1, line);
      request(2, 1'b0, line);
    end
    wait_idle(20000);

    // reset of the SDRAM side in mid-traffic
    begin_phase("SDRAM-side reset in mid-traffic", 8000);
    fork
      begin
        fork
          reader(0, 400, 0, 64);
          writer(3, 400, 128, 64);
        join
      end
      begin
        repeat (400) @(posedge clk_sdr);
        rst_sdr_next <= 1'b1;
        repeat (6) @(posedge clk_sdr);
        rst_sdr_next <= 1'b0;
        @(posedge clk_sdr);
        // clients finish the request in hand, then stop
        stop_traffic = 1'b1;
      end
    join
    stop_traffic = 1'b0;
    repeat (20) @(posedge clk_core);
    check(dropped == 2'b00, "drop still pulsing");
    while (mem_ready != 2'b11) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    check(dut.credit[0] == CREDITS[7:0], $sformatf("client 0 credit %0d after the reset", dut.credit[0]));
    warm_up();
    fork
      reader(0, 100, 0, 64);
      writer(3, 60, 128, 64);
    join
    wait_idle(40000);

    // Channel 0 drops on its own while client 0 asks on channel 1. The
    // client is reset by the drop, so nothing of it may be taken from the
    // pulse on, although its offer on channel 1 can still be held.
    begin_phase("channel 0 drops while client 0 asks on channel 1", 3000);
    reset_by_drop[0] = 1'b1;
    // the first request starts a cycle later on each attempt
    for (int attempt = 0; attempt < 12; attempt++) begin
      int wrong_before;
      wrong_before = taken_unasked + taken_in_reset;
      fork
        drop_channel_0();
        begin
          repeat (attempt) @(posedge clk_core);
          read_until_drop(0);
        end
      join
      repeat (40) @(posedge clk_core);
      check(taken_unasked + taken_in_reset == wrong_before,
            $sformatf("drop %0d: client 0 taken after the drop of channel 0", attempt));
      while (mem_ready != 2'b11) @(posedge clk_core);
      wait_idle(20000);
    end
    reset_by_drop[0] = 1'b0;
    check(dut.credit[0] == CREDITS[7:0], $sformatf("client 0 credit %0d after the drops of channel 0", dut.credit[0]));

    // A client reset by a drop loses the lines in its buffer. The hub must
    // give their credit back and serve the client in full once its reset
    // ends.
    begin_phase("client 0 reset by a drop while it holds lines", 16000);
    consume[0] = 1'b0;
    reader(0, 4, 0, 64);
    repeat (2000) @(posedge clk_core);
    check(held[0] == CREDITS[7:0], $sformatf("client 0 holds %0d lines before the drop", held[0]));
    reset_by_drop[0]  = 1'b1;
    held_by_engine[0] = 1'b1;
    @(posedge clk_sdr);
    rst_sdr_next <= 1'b1;
    @(posedge clk_sdr);
    rst_sdr_next <= 1'b0;
    while (dropped == 0) @(posedge clk_core);
    held[0] = 0;
    @(posedge clk_core);
    while (drop_hold != 0) @(posedge clk_core);
    reset_by_drop[0]  = 1'b0;
    held_by_engine[0] = 1'b0;

    // ask for every line of credit once out of reset
    fork
      reader(0, 4, 0, 64);
      repeat (3000) @(posedge clk_core);
    join_any
    disable fork;
    req_valid[0] <= 1'b0;
    repeat (2000) @(posedge clk_core);
    check(held[0] == CREDITS[7:0], $sformatf("client 0 holds %0d of %0d lines after its reset",
                                             held[0], CREDITS[7:0]));
    check(dut.credit[0] == 0, $sformatf("client 0 credit %0d with every line held", dut.credit[0]));
    consume[0] = 1'b1;
    wait_idle(20000);

    stop_clock_with_requests();

    // reset of the core side in mid-traffic
    begin_phase("core reset in mid-traffic", 4000);
    fork
      begin
        fork
          reader(0, 400, 0, 64);
          writer(2, 400, 64, 64);
        join
      end
      begin
        repeat (300) @(posedge clk_core);
        pulse_core_reset();
      end
    join_any
    disable fork;
    abandon_clients();
    // request in the first cycle after the reset ends
    fork
      reader(0, 50, 0, 64);
      writer(2, 50, 64, 64);
    join
    wait_idle(40000);

    command_side_stall();
    paused_write_lines();
    aborted_write_lines();

    // core reset in the middle of a write line, wr_ready high
    begin_phase("core reset while a write line streams", 3000);
    fork
      writer(2, 40, 64, 64);
      begin
        int waited;
        waited = 0;
        while (!(wr_valid[2] && wr_ready[2] && beats_left[2] > 1 && beats_left[2] < 7) && waited < 2000) begin
          @(posedge clk_core);
          waited++;
        end
        check(waited < 2000, "no write line streaming for the core reset");
        pulse_core_reset();
      end
    join_any
    disable fork;
    abandon_clients();
    settle();

    begin_phase("request latency on an idle hub", 2000);
    idle_latency();

    begin_phase("request in the first cycle after a core reset", 2000);
    for (int i = 0; i < CLIENTS; i++) request_after_core_reset(i, 1'b0, i % 2);
    request_after_core_reset(2, 1'b1, 0);
    request_after_core_reset(3, 1'b1, 1);
    settle();
    begin_phase("end of run", 100);

    $display("  %0d write lines completed by the hub after their client was aborted", orphaned_lines);
    check(orphaned_lines > 0, "a write line completed by the hub after an abort");
    $display("  wr_ready compared in %0d client cycles, %0d differ", ready_cycles, ready_mismatches);
    check(ready_cycles > 0 && ready_mismatches == 0, "wr_ready as the stream state gives it");
    check(full_beats == 0, $sformatf("%0d beats written into a full request FIFO", full_beats));
    check(request_in_line == 0, $sformatf("%0d requests taken inside another client's write line", request_in_line));
    check(!hub_error, "hub protocol error");
    check(taken_unasked == 0, $sformatf("%0d requests taken that their client did not make", taken_unasked));
    check(taken_in_reset == 0, $sformatf("%0d requests taken from a client in reset", taken_in_reset));
    finish_bench();
  end

endmodule
