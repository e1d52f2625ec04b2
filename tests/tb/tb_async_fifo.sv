// Dual-clock FIFO testbench, for the FIFO read from an array (BLOCK_READ
// 0) or through block RAM output registers (BLOCK_READ 1, tb_async_fifo_block)
`timescale 1ns/1ps
module tb_async_fifo #(
  parameter bit BLOCK_READ = 1'b0
);

  localparam int WIDTH     = 32;
  localparam int ADDR_BITS = 4;
  localparam int ROUNDS    = 40;
  localparam int ITEMS     = 1 << 16;

  logic             wr_clk = 1'b0, rd_clk = 1'b0;
  logic             wr_rst_next = 1'b1, rd_rst_next = 1'b1;
  logic             wr_rst = 1'b1, rd_rst = 1'b1;
  logic             wr_valid = 1'b0, rd_ready = 1'b0;
  logic             wr_ready, rd_valid, wr_busy, rd_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             wr_busy_next, rd_busy_next, wr_full, wr_almost_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] wr_data = '0, rd_data;

  async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .BLOCK_READ(BLOCK_READ)) dut (.*);

  real wr_half = 5.0, rd_half = 7.0;
  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // Drive each reset through a register, as the engine's reset copies do,
  // so that the FIFO sees the next value of its reset a cycle ahead.
  always @(posedge wr_clk) wr_rst <= wr_rst_next;
  always @(posedge rd_clk) rd_rst <= rd_rst_next;

  int  passed = 0, failed = 0;
  real write_time [ITEMS];
  int  next_seq = 0;
  int  last_read = -1;
  int  reads = 0, gaps = 0;
  real last_write_flush = -1.0;
  real stale_mark = -1.0;
  int  write_duty = 80, read_duty = 80;
  bit  write_was_busy = 1'b0;
  // Count edges of one side while the other side is held in reset and has
  // raised its request, so that the synchronizer delay has been allowed for.
  int  read_reset_seen = 0, write_reset_seen = 0;

  // Almost-full flag bookkeeping. Entries held are those written since
  // either side was last busy and not yet read, because a reset of either
  // side flushes the rest. The capacity is measured with the read side
  // stalled, since the read side holds words of its own.
  int  capacity = 0;
  int  flush_base = 0, live_reads = 0;
  int  writes_wanted = 0, reads_wanted = 0;
  real last_read_time = 0.0;

  function automatic int held_entries();
    return next_seq - flush_base - live_reads;
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed < 20) $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  // Mark flush points. A write-side busy period flushes every entry written
  // before it; once a read-side busy period ends after that, no such entry
  // may be read.
  always @(posedge wr_busy) last_write_flush = $realtime;
  always @(negedge rd_busy) stale_mark = last_write_flush;

  // Check port states mid-cycle, clear of the edge.
  always @(negedge wr_clk) begin
    if (wr_rst) check(!wr_ready, "write port ready during write reset");
    read_reset_seen = (rd_rst && dut.read_bridge.request) ? read_reset_seen + 1 : 0;
    if (read_reset_seen > 3) check(!wr_ready, "write port ready during read reset");
  end

  always @(negedge rd_clk) begin
    if (rd_rst) check(!rd_valid, "read port valid during read reset");
    write_reset_seen = (wr_rst && dut.write_bridge.request) ? write_reset_seen + 1 : 0;
    if (write_reset_seen > 3) check(!rd_valid, "read port valid during write reset");
  end

  // writer
  always @(posedge wr_clk) begin
    // The flag of the cycle that ends here covers the writes up to its
    // start, so check it before this edge's write is counted.
    if (capacity != 0 && !wr_almost_full)
      check(capacity - held_entries() >= 2,
            $sformatf("almost-full flag low with %0d of %0d entries free", capacity - held_entries(), capacity));
    if (wr_busy || rd_busy) begin
      flush_base = next_seq;
      live_reads = 0;
    end

    if (wr_valid && wr_ready) begin
      write_time[next_seq % ITEMS] = $realtime;
      next_seq = next_seq + 1;
      if (writes_wanted > 0) writes_wanted--;
    end
    // Hold valid through a reset, so the first cycle after release is tried.
    if (write_was_busy && !wr_busy)
      check(wr_valid && wr_ready, "no write in the first cycle after release");
    write_was_busy = wr_busy;
    wr_valid <= wr_busy || ($urandom_range(99) < write_duty) || writes_wanted > 0;
    wr_data  <= next_seq;
  end

  // reader
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      int seq;
      seq = rd_data;
      reads++;
      if (seq >= flush_base) live_reads++;
      if (reads_wanted > 0) reads_wanted--;
      last_read_time = $realtime;
      check(seq > last_read, $sformatf("order: read %0d after %0d", seq, last_read));
      check(write_time[seq % ITEMS] > stale_mark, $sformatf("stale entry %0d read after reset", seq));
      if (seq != last_read + 1) begin
        gaps++;
        check(last_read + 1 < next_seq && write_time[(last_read + 1) % ITEMS] <= last_write_flush,
              $sformatf("lost entries %0d..%0d without a reset", last_read + 1, seq - 1));
      end
      last_read = seq;
    end
    rd_ready <= rd_busy || ($urandom_range(99) < read_duty) || reads_wanted > 0;
  end

  // Change the next reset on the falling edge, so that every flop of the
  // FIFO samples the same value at the rising edge in Icarus and Verilator
  task automatic pulse_write_reset(input int cycles);
    @(negedge wr_clk) wr_rst_next <= 1'b1;
    repeat (cycles) @(negedge wr_clk);
    wr_rst_next <= 1'b0;
  endtask

  task automatic pulse_read_reset(input int cycles);
    @(negedge rd_clk) rd_rst_next <= 1'b1;
    repeat (cycles) @(negedge rd_clk);
    rd_rst_next <= 1'b0;
  endtask

  // wait long enough for both pointers to cross and the flags to follow
  task automatic settle;
    repeat (8) @(posedge wr_clk);
    repeat (8) @(posedge rd_clk);
    @(negedge wr_clk);
  endtask

  // Write until the full flag holds. It can rise early and fall again while
  // the read side still loads its first words.
  task automatic fill_to_full;
    real full_since;
    int  waited;
    writes_wanted = 4 << ADDR_BITS;
    full_since = -1.0;
    waited = 0;
    while ((full_since < 0.0 || $realtime - full_since < 16.0 * (wr_half + rd_half)) && waited < 2000) begin
      @(posedge wr_clk);
      if (!wr_full) full_since = -1.0;
      else if (full_since < 0.0) full_since = $realtime;
      waited++;
    end
    writes_wanted = 0;
    settle();
    check(wr_full, "fill: full flag not raised");
  endtask

  // The read clock may be far slower than the write clock, so the bound is
  // in both clocks: the read side loads its next word and moves its pointer
  // within two read cycles of a take, then two synchronizer flops and the
  // flag register take three write cycles, and one more absorbs the phase.
  function automatic real fall_bound();
    return 4.0 * rd_half + 8.0 * wr_half;
  endfunction

  // Fill word by word with the read side stalled, then read word by word,
  // then reset from full. The flag is registered and exact for writes, so in
  // each write-clock cycle it must be high exactly when at most one entry is
  // free, once the pointers have settled; a read may take fall_bound() to
  // reach it.
  task automatic almost_full_fill(input real write_half, input real read_half);
    int free_entries, measured;
    real read_at, fell_at;
    wr_half    = write_half;
    rd_half    = read_half;
    write_duty = 0;
    read_duty  = 100;
    #3000;
    check(last_read == next_seq - 1, "almost-full: FIFO not empty before the fill");
    read_duty = 0;
    settle();
    check(!wr_almost_full && !wr_full, "almost-full: flag set on an empty FIFO");

    // measure the capacity, then empty the FIFO again
    fill_to_full();
    measured = held_entries();
    $display("  capacity %0d entries at write period %.1f ns, read period %.1f ns",
             measured, 2 * write_half, 2 * read_half);
    check(measured >= 1 << ADDR_BITS, $sformatf("capacity %0d below %0d", measured, 1 << ADDR_BITS));
    check(capacity == 0 || measured == capacity, $sformatf("capacity %0d, before %0d", measured, capacity));
    capacity  = measured;
    read_duty = 100;
    #3000;
    read_duty = 0;
    settle();

    // fill word by word
    for (int k = 1; k <= capacity; k++) begin
      int waited;
      writes_wanted = 1;
      waited = 0;
      while (writes_wanted != 0 && waited < 100) begin
        @(posedge wr_clk);
        waited++;
      end
      check(writes_wanted == 0, $sformatf("almost-full: write %0d of the fill not taken", k));
      settle();
      free_entries = capacity - held_entries();
      check(wr_almost_full == (free_entries <= 1),
            $sformatf("almost-full flag %b with %0d of %0d entries free during the fill",
                      wr_almost_full, free_entries, capacity));
    end
    check(wr_full && held_entries() == capacity, "almost-full: FIFO not full after the fill");

    // read word by word, timing the fall
    for (int k = 1; k <= capacity; k++) begin
      int waited;
      reads_wanted = 1;
      waited = 0;
      while (reads_wanted != 0 && waited < 100) begin
        @(posedge rd_clk);
        waited++;
      end
      check(reads_wanted == 0, $sformatf("almost-full: read %0d not taken", k));
      read_at = last_read_time;
      free_entries = capacity - held_entries();
      fell_at = -1.0;
      while ($realtime < read_at + fall_bound() + 4.0 * wr_half) begin
        @(negedge wr_clk);
        if (fell_at < 0.0 && !wr_almost_full) fell_at = $realtime;
      end
      if (free_entries == 2) begin
        if (fell_at < 0.0)
          check(1'b0, $sformatf("almost-full flag still high %.1f ns after the read that left 2 entries free",
                                $realtime - read_at));
        else begin
          check(fell_at <= read_at + fall_bound(),
                $sformatf("almost-full flag fell %.1f ns after the read that left 2 entries free, bound %.1f ns",
                          fell_at - read_at, fall_bound()));
          $display("  flag fell %.1f ns after the read, bound %.1f ns", fell_at - read_at, fall_bound());
        end
      end
      check(wr_almost_full == (free_entries <= 1),
            $sformatf("almost-full flag %b with %0d of %0d entries free after reads",
                      wr_almost_full, free_entries, capacity));
    end

    // reset each side from full
    for (int side = 0; side < 2; side++) begin
      string side_name;
      side_name = side == 0 ? "write" : "read";
      fill_to_full();
      check(wr_almost_full, "almost-full flag low on a full FIFO");
      if (side == 0) pulse_write_reset(3);
      else pulse_read_reset(3);
      while (!wr_busy) @(posedge wr_clk);
      while (wr_busy) @(posedge wr_clk);
      repeat (8) begin
        @(negedge wr_clk);
        check(!wr_almost_full, $sformatf("almost-full flag high after a %s reset with %0d entries held",
                                         side_name, held_entries()));
      end
    end

    read_duty = 100;
    #3000;
    check(last_read == next_seq - 1, "almost-full: FIFO not empty after the fill");
  endtask

  initial begin
    int read_before;
    repeat (4) @(posedge wr_clk);
    repeat (4) @(posedge rd_clk);
    wr_rst_next <= 1'b0;
    rd_rst_next <= 1'b0;

    // almost-full flag at three clock ratios
    $display("almost-full flag, read side stalled");
    almost_full_fill(5.0, 7.0);
    almost_full_fill(2.5, 9.0);
    almost_full_fill(9.0, 2.5);

    for (int round = 0; round < ROUNDS; round++) begin
      // pick clock ratio and duty
      wr_half    = 2.0 + $urandom_range(180) / 10.0;
      rd_half    = 2.0 + $urandom_range(180) / 10.0;
      write_duty = 20 + $urandom_range(80);
      read_duty  = 20 + $urandom_range(80);
      $display("round %0d: write period %.1f ns, read period %.1f ns, duty %0d/%0d",
               round, 2 * wr_half, 2 * rd_half, write_duty, read_duty);

      // run traffic with resets of one side
      for (int event_index = 0; event_index < 6; event_index++) begin
        read_before = reads;
        #($urandom_range(3000, 1000));
        check(reads > read_before, "traffic stopped");
        case ($urandom_range(2))
          0: pulse_write_reset(1 + $urandom_range(8));
          1: pulse_read_reset(1 + $urandom_range(8));
          default: fork
            pulse_write_reset(1 + $urandom_range(8));
            pulse_read_reset(1 + $urandom_range(8));
          join
        endcase
      end

      // drain and check nothing is left behind
      #2000;
      write_duty = 0;
      read_duty  = 100;
      #2000;
      check(last_read == next_seq - 1,
            $sformatf("drain: last read %0d, last written %0d", last_read, next_seq - 1));
      $display("  %0d entries written, %0d read, %0d gaps at resets", next_seq, reads, gaps);
    end

    // Throughput: with both clocks at 10 ns and both sides always willing,
    // the read side must take a word in nearly every cycle
    wr_half    = 5.0;
    rd_half    = 5.0;
    write_duty = 100;
    read_duty  = 100;
    #2000;
    begin
      int reads_at_start;
      reads_at_start = reads;
      repeat (1000) @(posedge rd_clk);
      $display("throughput: %0d words in 1000 read cycles", reads - reads_at_start);
      check(reads - reads_at_start >= 990, $sformatf("throughput: %0d words in 1000 read cycles", reads - reads_at_start));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $stop(0);
    $finish(0);
  end

endmodule
