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
    if (wr_valid && wr_ready) begin
      write_time[next_seq % ITEMS] = $realtime;
      next_seq = next_seq + 1;
    end
    // Hold valid through a reset, so the first cycle after release is tried.
    if (write_was_busy && !wr_busy)
      check(wr_valid && wr_ready, "no write in the first cycle after release");
    write_was_busy = wr_busy;
    wr_valid <= wr_busy || ($urandom_range(99) < write_duty);
    wr_data  <= next_seq;
  end

  // reader
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      int seq;
      seq = rd_data;
      reads++;
      check(seq > last_read, $sformatf("order: read %0d after %0d", seq, last_read));
      check(write_time[seq % ITEMS] > stale_mark, $sformatf("stale entry %0d read after reset", seq));
      if (seq != last_read + 1) begin
        gaps++;
        check(last_read + 1 < next_seq && write_time[(last_read + 1) % ITEMS] <= last_write_flush,
              $sformatf("lost entries %0d..%0d without a reset", last_read + 1, seq - 1));
      end
      last_read = seq;
    end
    rd_ready <= rd_busy || ($urandom_range(99) < read_duty);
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

  initial begin
    int read_before;
    repeat (4) @(posedge wr_clk);
    repeat (4) @(posedge rd_clk);
    wr_rst_next <= 1'b0;
    rd_rst_next <= 1'b0;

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
