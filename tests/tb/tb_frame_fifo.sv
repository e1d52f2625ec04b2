// Frame FIFO power-up testbench
`timescale 1ps/1fs
module tb_frame_fifo;

  // The far clock of each unit (RXC or clk_tx) is stopped at power-up and
  // starts at its own time, after the core reset has ended
  localparam int  RX_UNITS = 6;
  localparam int  TX_UNITS = 4;

  function automatic real start_time(input int unit);
    case (unit)
      0: return 20.0e6;
      1: return 45.0e6;
      2: return 65.0e6;
      3: return 90.0e6;
      4: return 120.0e6;
      default: return 150.0e6;
    endcase
  endfunction

  localparam real CORE_PERIOD = 40000.0 / 3.0;
  localparam real FAR_PERIOD  = 8000.0;
  localparam real CORE_RESET  = 2.0e6;
  localparam int  FAR_RESET_EDGES = 16;

  // Frames are sent 2 us after the far side leaves reset, when the clear
  // handshake has long finished. A frame that starts during the clear may
  // be dropped (Ethernet unit, section Resets).
  localparam real SEND_DELAY = 2.0e6;
  localparam real DRAIN_TIME = 10.0e6;

  // Receive frames of 61 and 120 bytes, transmit frames of 17 and 9 words
  // with 3 and 4 bytes in the last
  function automatic int rx_length(input int frame);
    return frame == 0 ? 61 : 120;
  endfunction

  function automatic int tx_words(input int frame);
    return frame == 0 ? 17 : 9;
  endfunction

  function automatic int tx_last_bytes(input int frame);
    return frame == 0 ? 3 : 4;
  endfunction

  int seed = 1;

  logic clk_core = 1'b0;
  logic rst_core_next = 1'b1, rst_core = 1'b1;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  // Take the core reset from a register, as the engine does
  always @(posedge clk_core) rst_core <= rst_core_next;

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 60) $display("  FAIL at %.3f us: %s", $realtime / 1.0e6, what);
    end
  endtask

  // Results of each unit, gathered at the end
  bit rx_stale_seen [RX_UNITS];
  bit rx_mismatch [RX_UNITS];
  int rx_frames_out [RX_UNITS];
  logic [31:0] rx_bad [RX_UNITS];
  logic [31:0] rx_overflowed [RX_UNITS];
  bit tx_early_accept [TX_UNITS];
  bit tx_stale_seen [TX_UNITS];
  bit tx_mismatch [TX_UNITS];
  int tx_frames_out [TX_UNITS];

  // ------------------------------------------------------------ receive FIFO

  for (genvar k = 0; k < RX_UNITS; k++) begin : rx
    logic clk_rx = 1'b0;
    logic rst_rx = 1'b1;
    logic frame_start = 1'b0, byte_valid = 1'b0, frame_end = 1'b0, frame_good = 1'b0;
    logic [7:0] byte_data = '0;
    logic        rd_valid, rd_last;
    logic [31:0] rd_data;
    logic [2:0]  rd_bytes;
    logic [10:0] rd_length;
    logic [31:0] frames_bad, frames_overflowed;

    rx_frame_fifo fifo (
      .clk_rx, .rst_rx, .frame_start, .byte_valid, .byte_data, .frame_end, .frame_good,
      .frame_filtered (1'b0),
      .clk_core, .rst_core, .rd_valid, .rd_ready (1'b1), .rd_data, .rd_last, .rd_bytes, .rd_length,
      .frames_bad, .frames_overflowed
    );

    logic [7:0] frame_bytes [2][128];
    int         frames_sent = 0;
    int         word_index = 0;
    int         state;

    always @(posedge clk_core) begin
      rx_bad[k]        = frames_bad;
      rx_overflowed[k] = frames_overflowed;
    end

    // Power up with the receive side's state left from before, the
    // acknowledge high, and the storage full of old words. The request
    // synchronizer holds 11, 10, 01 or 00 by unit. A register that has an
    // initial value keeps it, as the device loads it at configuration.
    initial begin
      state = seed * 1000 + k;
      if ($isunknown(fifo.clear_meta)) fifo.clear_meta = 2'(3 - k % 4);
      if ($isunknown(fifo.clear_ack)) fifo.clear_ack = 1'b1;
      if ($isunknown(fifo.wr_ptr)) fifo.wr_ptr = 11'($random(state)) | 11'd1;
      if ($isunknown(fifo.commit_ptr)) fifo.commit_ptr = 11'($random(state)) | 11'd1;
      if ($isunknown(fifo.committed)) fifo.committed = 8'($random(state)) | 8'd1;
      if ($isunknown(fifo.committed_gray)) fifo.committed_gray = 8'($random(state)) | 8'd1;
      if ($isunknown(fifo.bad_count)) fifo.bad_count = $random(state);
      if ($isunknown(fifo.bad_gray)) fifo.bad_gray = $random(state);
      if ($isunknown(fifo.overflow_toggle)) fifo.overflow_toggle = 1'($random(state));
      for (int i = 0; i < 1024; i++)
        if ($isunknown(fifo.ram[i])) fifo.ram[i] = $random(state);
      for (int f = 0; f < 2; f++)
        for (int i = 0; i < rx_length(f); i++) frame_bytes[f][i] = 8'($random(state));
      $display("rx unit %0d: powered up with clear_meta %b, clear_ack %b, wr_ptr %0d, committed %0d", k,
               fifo.clear_meta, fifo.clear_ack, fifo.wr_ptr, fifo.committed);
    end

    // Start RXC late, release its reset, then send two good frames
    initial begin
      #(start_time(k));
      $display("rx unit %0d: RXC starts at %.1f us", k, $realtime / 1.0e6);
      forever #(FAR_PERIOD / 2.0) clk_rx = !clk_rx;
    end

    initial begin
      #(start_time(k));
      repeat (FAR_RESET_EDGES) @(posedge clk_rx);
      rst_rx <= 1'b0;
      #(SEND_DELAY);
      for (int f = 0; f < 2; f++) begin
        @(posedge clk_rx);
        frame_start <= 1'b1;
        @(posedge clk_rx);
        frame_start <= 1'b0;
        for (int i = 0; i < rx_length(f); i++) begin
          byte_valid <= 1'b1;
          byte_data  <= frame_bytes[f][i];
          @(posedge clk_rx);
        end
        byte_valid <= 1'b0;
        frame_end  <= 1'b1;
        frame_good <= 1'b1;
        @(posedge clk_rx);
        frame_end  <= 1'b0;
        frame_good <= 1'b0;
        frames_sent = f + 1;
        repeat (40) @(posedge clk_rx);
      end
      $display("rx unit %0d: two frames written by %.3f us", k, $realtime / 1.0e6);
    end

    // Every word must belong to a frame already written, byte for byte
    always @(posedge clk_core) begin
      if ($realtime > CORE_PERIOD && $isunknown(rd_valid) && !rx_stale_seen[k]) begin
        rx_stale_seen[k] = 1'b1;
        check(1'b0, $sformatf("rx unit %0d: rd_valid unknown", k));
      end
      if (rd_valid === 1'b1) begin
        int frame, bytes;
        frame = rx_frames_out[k];
        if (frame >= frames_sent) begin
          if (!rx_stale_seen[k])
            check(1'b0, $sformatf("rx unit %0d: word %h read before frame %0d was written (RXC %s)", k, rd_data,
                                  frame, $realtime < start_time(k) ? "stopped" : "running"));
          rx_stale_seen[k] = 1'b1;
        end else begin
          bytes = rx_length(frame) - 4 * word_index;
          if (bytes > 4) bytes = 4;
          for (int b = 0; b < bytes; b++)
            if (rd_data[31 - 8 * b -: 8] !== frame_bytes[frame][4 * word_index + b]) rx_mismatch[k] = 1'b1;
          if (rd_length !== 11'(rx_length(frame)) || rd_bytes !== 3'(bytes) ||
              rd_last !== (4 * (word_index + 1) >= rx_length(frame))) begin
            if (!rx_mismatch[k])
              $display("  rx unit %0d frame %0d word %0d: length %0d, bytes %0d, last %b", k, frame, word_index,
                       rd_length, rd_bytes, rd_last);
            rx_mismatch[k] = 1'b1;
          end
          word_index++;
          if (rd_last === 1'b1) begin
            rx_frames_out[k]++;
            word_index = 0;
            $display("rx unit %0d: frame %0d read at %.3f us", k, frame, $realtime / 1.0e6);
          end
        end
      end
    end
  end

  // ----------------------------------------------------------- transmit FIFO

  for (genvar k = 0; k < TX_UNITS; k++) begin : tx
    logic        clk_tx = 1'b0;
    logic        rst_tx = 1'b1;
    logic        wr_valid = 1'b0, wr_ready, wr_last = 1'b0, mark_sent;
    logic [31:0] wr_data = '0;
    logic [2:0]  wr_bytes = 3'd4;
    logic        rd_valid, rd_last;
    logic [31:0] rd_data;
    logic [2:0]  rd_bytes;

    tx_frame_fifo fifo (
      .clk_core, .rst_core, .wr_valid, .wr_ready, .wr_data, .wr_last, .wr_bytes, .wr_mark (1'b0),
      .mark_sent,
      .clk_tx, .rst_tx, .rd_valid, .rd_ready (1'b1), .rd_data, .rd_last, .rd_bytes
    );

    logic [31:0] frame_words [2][32];
    int          frames_accepted = 0;
    int          write_frame = 0, write_index = 0;
    int          read_index = 0;
    bit          released = 1'b0;
    int          state;

    // Power up with the transmit side's acknowledge high and its busy low,
    // again only in registers without an initial value
    initial begin
      state = seed * 1000 + 100 + k;
      if ($isunknown(fifo.req_meta)) fifo.req_meta = 2'(3 - k % 4);
      if ($isunknown(fifo.tx_ack)) fifo.tx_ack = 1'b1;
      if ($isunknown(fifo.tx_busy)) fifo.tx_busy = 1'b0;
      if ($isunknown(fifo.tx_pending)) fifo.tx_pending = 1'b0;
      if ($isunknown(fifo.committed_meta)) fifo.committed_meta = 8'($random(state));
      if ($isunknown(fifo.committed_sync)) fifo.committed_sync = 8'($random(state));
      if ($isunknown(fifo.committed_tx)) fifo.committed_tx = 8'($random(state));
      if ($isunknown(fifo.mark_toggle)) fifo.mark_toggle = 1'($random(state));
      if ($isunknown(fifo.rd_gray)) fifo.rd_gray = 10'($random(state));
      for (int f = 0; f < 2; f++)
        for (int i = 0; i < tx_words(f); i++) frame_words[f][i] = $random(state);
      $display("tx unit %0d: powered up with req_meta %b, tx_ack %b, tx_busy %b", k, fifo.req_meta, fifo.tx_ack,
               fifo.tx_busy);
    end

    initial begin
      #(start_time(k));
      $display("tx unit %0d: clk_tx starts at %.1f us", k, $realtime / 1.0e6);
      forever #(FAR_PERIOD / 2.0) clk_tx = !clk_tx;
    end

    initial begin
      #(start_time(k));
      repeat (FAR_RESET_EDGES) @(posedge clk_tx);
      rst_tx <= 1'b0;
      released = 1'b1;
    end

    // Offer the first frame from the end of the core reset, the second after
    // the first has been taken
    always @(posedge clk_core) begin
      if (wr_valid && wr_ready === 1'b1) begin
        if (!released && !tx_early_accept[k]) begin
          tx_early_accept[k] = 1'b1;
          check(1'b0, $sformatf("tx unit %0d: word accepted with the transmit side in reset (clk_tx %s)", k,
                                $realtime < start_time(k) ? "stopped" : "running"));
        end
        write_index++;
        if (write_index == tx_words(write_frame)) begin
          frames_accepted++;
          write_frame++;
          write_index = 0;
        end
      end
      if (!rst_core && write_frame < 2 && (write_frame == 0 || released)) begin
        wr_valid <= 1'b1;
        wr_data  <= frame_words[write_frame][write_index];
        wr_last  <= write_index == tx_words(write_frame) - 1;
        wr_bytes <= (write_index == tx_words(write_frame) - 1) ? 3'(tx_last_bytes(write_frame)) : 3'd4;
      end else begin
        wr_valid <= 1'b0;
      end
    end

    // Every word must belong to a frame already taken, in order
    always @(posedge clk_tx) begin
      if (rd_valid === 1'b1) begin
        int frame;
        frame = tx_frames_out[k];
        if (frame >= frames_accepted || frame >= 2) begin
          if (!tx_stale_seen[k])
            check(1'b0, $sformatf("tx unit %0d: word %h offered before frame %0d was written", k, rd_data, frame));
          tx_stale_seen[k] = 1'b1;
        end else begin
          bit last;
          last = read_index == tx_words(frame) - 1;
          if (rd_data !== frame_words[frame][read_index] || rd_last !== last ||
              rd_bytes !== (last ? 3'(tx_last_bytes(frame)) : 3'd4)) begin
            if (!tx_mismatch[k])
              $display("  tx unit %0d frame %0d word %0d: %h, expected %h, last %b, bytes %0d", k, frame,
                       read_index, rd_data, frame_words[frame][read_index], rd_last, rd_bytes);
            tx_mismatch[k] = 1'b1;
          end
          read_index++;
          if (last || rd_last === 1'b1) begin
            tx_frames_out[k]++;
            read_index = 0;
            $display("tx unit %0d: frame %0d sent at %.3f us", k, frame, $realtime / 1.0e6);
          end
        end
      end
    end
  end

  // -------------------------------------------------------------- the run

  real last_start;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < RX_UNITS; k++) begin
      rx_stale_seen[k] = 1'b0;
      rx_mismatch[k] = 1'b0;
      rx_frames_out[k] = 0;
    end
    for (int k = 0; k < TX_UNITS; k++) begin
      tx_early_accept[k] = 1'b0;
      tx_stale_seen[k] = 1'b0;
      tx_mismatch[k] = 1'b0;
      tx_frames_out[k] = 0;
    end
    $display("tb_frame_fifo: seed %0d, %0d receive and %0d transmit FIFOs", seed, RX_UNITS, TX_UNITS);

    // core reset released while every far clock is stopped
    #(CORE_RESET);
    @(posedge clk_core) rst_core_next <= 1'b0;
    $display("core reset released at %.3f us", $realtime / 1.0e6);

    last_start = start_time(RX_UNITS - 1);
    #(last_start - $realtime + SEND_DELAY + DRAIN_TIME);

    // each frame once, intact, with no overflow or bad frame counted
    for (int k = 0; k < RX_UNITS; k++) begin
      check(!rx_stale_seen[k], $sformatf("rx unit %0d: words offered before any frame was written", k));
      check(rx_frames_out[k] == 2 && !rx_mismatch[k],
            $sformatf("rx unit %0d: %0d of 2 frames read, %s", k, rx_frames_out[k],
                      rx_mismatch[k] ? "with a mismatch" : "intact"));
      check(rx_overflowed[k] === 32'd0, $sformatf("rx unit %0d: frames_overflowed %0d", k, rx_overflowed[k]));
      check(rx_bad[k] === 32'd0, $sformatf("rx unit %0d: frames_bad %0d", k, rx_bad[k]));
    end
    for (int k = 0; k < TX_UNITS; k++) begin
      check(!tx_early_accept[k], $sformatf("tx unit %0d: a word was taken before the transmit side left reset", k));
      check(!tx_stale_seen[k], $sformatf("tx unit %0d: words offered that were never written", k));
      check(tx_frames_out[k] == 2 && !tx_mismatch[k],
            $sformatf("tx unit %0d: %0d of 2 frames sent, %s", k, tx_frames_out[k],
                      tx_mismatch[k] ? "with a mismatch" : "intact"));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $stop(0);
    $finish(0);
  end

endmodule
