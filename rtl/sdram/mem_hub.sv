// Memory hub
module mem_hub #(
  parameter int                   CLIENTS        = 4,
  parameter logic [CLIENTS*8-1:0] CREDITS        = {CLIENTS{8'd4}},
  parameter int                   ACK_DEPTH      = 16,
  parameter int                   FIFO_ADDR_BITS = 9,
  parameter int                   TAG_ADDR_BITS  = 6
) (
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   rst_core_next,

  // clients
  input  logic [CLIENTS-1:0]     req_valid,
  output logic [CLIENTS-1:0]     req_ready,
  input  logic [CLIENTS-1:0]     req_write,
  input  logic [CLIENTS*21-1:0]  req_line,
  input  logic [CLIENTS-1:0]     urgent,
  input  logic [CLIENTS-1:0]     wr_valid,
  output logic [CLIENTS-1:0]     wr_ready,
  input  logic [CLIENTS*64-1:0]  wr_data,
  output logic [CLIENTS-1:0]     wr_ack,
  output logic [CLIENTS-1:0]     rd_valid,
  output logic [CLIENTS*64-1:0]  rd_data,
  output logic [CLIENTS*21-1:0]  rd_line,
  output logic [CLIENTS*3-1:0]   rd_beat,
  input  logic [CLIENTS-1:0]     rd_credit,
  output logic [CLIENTS-1:0]     aborted,
  input  logic [CLIENTS-1:0]     client_reset,
  input  logic                   sdr_down,

  // status
  output logic [1:0]             mem_ready,
  output logic [1:0]             dropped,
  output logic                   error,

  // SDRAM controllers
  input  logic                   clk_sdr,
  input  logic [1:0]             rst_sdr,
  input  logic [1:0]             rst_sdr_next,
  output logic [1:0]             cmd_valid,
  input  logic [1:0]             cmd_ready,
  output logic [129:0]           cmd_data,
  output logic [1:0]             cmd_busy,
  output logic [1:0]             cmd_busy_next,
  input  logic [1:0]             ret_valid,
  output logic [1:0]             ret_ready,
  input  logic [129:0]           ret_data,
  output logic [1:0]             ret_busy,
  output logic [1:0]             ret_busy_next,
  input  logic [1:0]             sdr_ready
);

  localparam int INDEX_BITS = (CLIENTS > 1) ? $clog2(CLIENTS) : 1;
  localparam int TAG_DEPTH  = 1 << TAG_ADDR_BITS;
  localparam int FIFO_DEPTH = 1 << FIFO_ADDR_BITS;
  localparam int ORDER_BITS = $clog2(ACK_DEPTH + 1);
  localparam int SLOT_BITS  = (ACK_DEPTH > 1) ? $clog2(ACK_DEPTH) : 1;
  localparam int TAG_BITS   = INDEX_BITS + 21 + 1;

  typedef logic [CLIENTS-1:0]    onehot_t;
  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [ORDER_BITS-1:0] order_count_t;
  typedef logic [TAG_ADDR_BITS:0] tag_count_t;
  typedef logic [TAG_ADDR_BITS+1:0] return_count_t;

  function automatic index_t encode(input onehot_t value);
    encode = '0;
    for (int i = 0; i < CLIENTS; i++)
      if (value[i]) encode = encode | index_t'(i);
  endfunction

  // Lowest set bit of the first non-empty vector, in the order given.
  function automatic onehot_t pick_first(input logic [4*CLIENTS-1:0] candidates);
    logic [4*CLIENTS-1:0] isolated;
    isolated = candidates & (~candidates + 1'b1);
    pick_first = '0;
    for (int group = 0; group < 4; group++)
      pick_first = pick_first | isolated[CLIENTS*group +: CLIENTS];
  endfunction

  // ------------------------------------------------------------------
  // per-channel FIFOs and their core-side view
  // ------------------------------------------------------------------
  logic [1:0]  request_valid, request_busy, request_full, request_almost_full;
  // The request side reads the FIFO's full flag and a busy copy instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  request_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [64:0] request_data [2];
  logic [1:0]  return_valid, return_ready, return_busy;
  logic [64:0] return_data [2];
  logic [1:0]  fifo_return_valid, fifo_return_ready;
  logic [64:0] fifo_return_data [2];
  logic [1:0]  sdr_ready_seen;
  logic [1:0]  channel_busy, channel_busy_last, drop, drop_q;
  logic [1:0]  channel_ready;
  logic [1:0]  request_busy_next, return_busy_next;
  // Power up busy, as the FIFOs' busy flags do
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  pop_busy = 2'b11;
  /* verilator lint_on PROCASSINIT */
  logic [1:0]  drop_last;
  logic        dropping;
  logic [1:0]  write_open;

  for (genvar c = 0; c < 2; c++) begin : channel_fifo
    // Both FIFOs read through the block RAM output registers. A block's
    // clock-to-output without one takes 5 ns of the 7.5 ns clk_sdr cycle,
    // and on the return side its read data leaves from a flop towards the
    // buffer at the pop logic.
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(65), .ADDR_BITS(FIFO_ADDR_BITS), .BLOCK_READ(1'b1)) request_fifo (
      .wr_clk      (clk_core),
      .wr_rst      (rst_core),
      .wr_rst_next (rst_core_next),
      .wr_valid    (request_valid[c]),
      .wr_ready    (request_ready[c]),
      .wr_data     (request_data[c]),
      .wr_busy     (request_busy[c]),
      .wr_busy_next(request_busy_next[c]),
      .wr_full     (request_full[c]),
      .wr_almost_full(request_almost_full[c]),
      .rd_clk      (clk_sdr),
      .rd_rst      (rst_sdr[c]),
      .rd_rst_next (rst_sdr_next[c]),
      .rd_valid    (cmd_valid[c]),
      .rd_ready    (cmd_ready[c]),
      .rd_data     (cmd_data[65*c +: 65]),
      .rd_busy     (cmd_busy[c]),
      .rd_busy_next(cmd_busy_next[c])
    );

    async_fifo #(.WIDTH(65), .ADDR_BITS(FIFO_ADDR_BITS), .BLOCK_READ(1'b1)) return_fifo (
      .wr_clk      (clk_sdr),
      .wr_rst      (rst_sdr[c]),
      .wr_rst_next (rst_sdr_next[c]),
      .wr_valid    (ret_valid[c]),
      .wr_ready    (ret_ready[c]),
      .wr_data     (ret_data[65*c +: 65]),
      .wr_busy     (ret_busy[c]),
      .wr_busy_next(ret_busy_next[c]),
      .wr_full     (),
      .wr_almost_full(),
      .rd_clk      (clk_core),
      .rd_rst      (rst_core),
      .rd_rst_next (rst_core_next),
      .rd_valid    (fifo_return_valid[c]),
      .rd_ready    (fifo_return_ready[c]),
      .rd_data     (fifo_return_data[c]),
      .rd_busy     (return_busy[c]),
      .rd_busy_next(return_busy_next[c])
    );

    // Pass return words from the FIFO at the channel's controller to a
    // four-word buffer at the pop logic on credit. The FIFO side takes a word
    // only against a credit, and a pop returns its credit through a register,
    // so every path between the two sides starts and ends at a flop wherever
    // the placer puts them. Four credits cover the four cycles from a take to
    // the return of its credit, for one word a cycle. Both sides clear on the
    // FIFO's busy flag, and no pop is made while it is set, because every pop
    // waits for pop_busy.
    logic [2:0]  return_credit;
    logic        forward_valid;
    logic [64:0] forward_data;
    logic        credit_back;
    logic        return_take;

    assign return_take          = fifo_return_valid[c] && return_credit != 3'd0;
    assign fifo_return_ready[c] = return_credit != 3'd0;

    always_ff @(posedge clk_core) begin
      if (rst_core || return_busy[c]) begin
        return_credit <= 3'd4;
        forward_valid <= 1'b0;
      end else begin
        return_credit <= return_credit - 3'(return_take) + 3'(credit_back);
        forward_valid <= return_take;
      end
      forward_data <= fifo_return_data[c];
    end

    logic [64:0] return_buffer [4];
    logic [1:0]  buffer_write, buffer_read;
    logic [2:0]  buffer_count;

    always_ff @(posedge clk_core) begin
      if (rst_core || return_busy[c]) begin
        buffer_write <= '0;
        buffer_read  <= '0;
        buffer_count <= '0;
        credit_back  <= 1'b0;
      end else begin
        buffer_write <= buffer_write + 2'(forward_valid);
        buffer_read  <= buffer_read + 2'(return_ready[c]);
        buffer_count <= buffer_count + 3'(forward_valid) - 3'(return_ready[c]);
        credit_back  <= return_ready[c];
      end
      if (forward_valid)
        return_buffer[buffer_write] <= forward_data;
    end

    assign return_valid[c] = buffer_count != 3'd0;
    assign return_data[c]  = return_buffer[buffer_read];

`ifdef SIMULATION
    always @(posedge clk_core)
      if (!rst_core && !return_busy[c] &&
          32'(return_credit) + 32'(forward_valid) + 32'(buffer_count) + 32'(credit_back) != 4)
        $fatal(1, "%m: return credits %0d, forwarded %0d, buffered %0d, returning %0d do not add up to 4",
               return_credit, forward_valid, buffer_count, credit_back);
`endif
    /* verilator lint_on PINCONNECTEMPTY */
  end

  sync_bits #(.WIDTH(2)) ready_sync (
    .clk (clk_core),
    .d   (sdr_ready),
    .q   (sdr_ready_seen)
  );

  // Take the SDRAM reset from the core's own view as well, because the
  // FIFO handshake waits for clk_sdr, which a loss of PLL_SDR lock stops.
  logic sdr_down_q;

  always_ff @(posedge clk_core)
    sdr_down_q <= sdr_down;

  // A channel drop is acted on one cycle after the FIFOs go busy, so that
  // every client event of the cycle before is counted first.
  assign channel_busy = request_busy | return_busy | {2{sdr_down_q}};
  assign drop         = channel_busy & ~channel_busy_last;
  assign channel_ready = sdr_ready_seen & ~channel_busy;

  // Keep a copy of each channel's busy flag for the return pops, loaded from
  // the FIFOs' next busy values, so that the placer can put it at the pops
  // and not at the FIFOs. It equals channel_busy in every cycle. The request
  // side loads its stream room flag from the same next values, and tests the
  // FIFO's full flag instead of its ready, which holds the FIFO's own busy
  // flag.
  logic [1:0] channel_busy_next;

  assign channel_busy_next = request_busy_next | return_busy_next | {2{sdr_down}};

  always_ff @(posedge clk_core)
    pop_busy <= channel_busy_next;

`ifdef SIMULATION
  // Check that the FIFOs have reset before the SDRAM reset ends, since only
  // their reset clears the entries left behind by a drop on sdr_down
  logic [1:0] fifo_reset_seen;

  always @(posedge clk_core) begin
    for (int c = 0; c < 2; c++)
      if (!sdr_down && sdr_down_q && !fifo_reset_seen[c] && !(request_busy[c] || return_busy[c]))
        $fatal(1, "%m: SDRAM reset ended with no reset of the channel %0d FIFOs", c);
    if (!sdr_down_q)
      fifo_reset_seen <= 2'b00;
    else
      fifo_reset_seen <= fifo_reset_seen | request_busy | return_busy;
  end
`endif

`ifdef SIMULATION
  always @(posedge clk_core)
    if (pop_busy !== channel_busy)
      $fatal(1, "%m: busy copy %b differs from channel_busy %b", pop_busy, channel_busy);
`endif
  assign dropped      = drop_q;

  always_ff @(posedge clk_core) begin
    channel_busy_last <= rst_core ? 2'b11 : channel_busy;
    drop_q            <= rst_core ? 2'b00 : drop;
    dropping          <= !rst_core && (drop != 2'b00 || drop_q != 2'b00 || drop_last != 2'b00);
    drop_last         <= rst_core ? 2'b00 : drop_q;
    write_open        <= rst_core ? 2'b00 : channel_ready;
    mem_ready         <= rst_core ? 2'b00 : channel_ready;
  end

  // ------------------------------------------------------------------
  // client flags, from registered bookkeeping
  // ------------------------------------------------------------------
  logic [7:0] credit [CLIENTS];

  // Channel B's arbiter reads its own copy of the acknowledge room, loaded
  // from a compare that is equal while the count stays within ACK_DEPTH,
  // so that synthesis keeps the copy and each arbiter's copy can be placed
  // on its side of the die.
  onehot_t    has_credit, ack_room, ack_room_b, just_taken;
  onehot_t    writer_busy;

  // ------------------------------------------------------------------
  // arbitration: an offer is registered, then accepted a cycle later
  // ------------------------------------------------------------------
  logic [1:0]  offer_valid;
  onehot_t     offer_client [2];
  onehot_t     above_last [2];
  logic [1:0]  streaming, stream_dropped, stream_orphan, stream_room;
  onehot_t     stream_owner [2];
  logic [2:0]  stream_beat [2];
  logic [FIFO_ADDR_BITS:0] reserved [2];
  tag_count_t  in_flight [2];

  logic [1:0]  offer_write, stream_valid, stream_take;
  logic [1:0]  offer_valid_next, offer_write_next, accept_next;
  onehot_t     offer_client_next [2];
  // Power up with nothing accepted, ahead of the first reset edge
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  accept = 2'b00;
  /* verilator lint_on PROCASSINIT */
  logic [20:0] offer_line [2];
  logic [63:0] stream_data [2];
  onehot_t     grant [2];
  logic [1:0]  grant_valid, channel_open;

  always_comb begin
    writer_busy = '0;
    for (int c = 0; c < 2; c++)
      if (streaming[c]) writer_busy = writer_busy | stream_owner[c];
  end

  // Register every client's request as it enters the hub, so that the grant
  // starts from flip-flops here. The grant sees a request a cycle late, so a
  // client taken two cycles ago is held off once more, and a drop keeps the
  // channels closed until the registered request of a client it resets is
  // clear. A client holds its request until taken except in a drop.
  onehot_t                seen_valid, seen_write, seen_urgent, taken_before;
  logic [CLIENTS*21-1:0]  seen_line;

  always_ff @(posedge clk_core) begin
    seen_valid   <= rst_core ? '0 : req_valid;
    seen_write   <= req_write;
    seen_urgent  <= urgent;
    seen_line    <= req_line;
    taken_before <= rst_core ? '0 : just_taken;
  end

  // Pick one client per channel. A client taken in the last cycle sits out
  // one cycle, because its credit and acknowledge counts are updated from
  // registered events and are one cycle behind. The channel state is read
  // a cycle late here, and exactly at the accept.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      onehot_t eligible, favoured;
      for (int i = 0; i < CLIENTS; i++)
        eligible[i] = seen_valid[i] && seen_line[21*i] == c[0] && !writer_busy[i] && !just_taken[i] &&
                      !taken_before[i] && (seen_write[i] ? (write_open[c] && (c == 0 ? ack_room[i] : ack_room_b[i])) : has_credit[i]);
      favoured     = eligible & seen_urgent;
      // The space counts see an accept one cycle late, so room is kept for
      // two requests. A drop on either channel closes both for three cycles,
      // because a client reset by the drop still shows its old request
      // until its registered reset has taken effect and the hub has
      // registered the cleared request.
      channel_open[c] = !rst_core && !channel_busy_last[c] && !dropping && !streaming[c] && !offer_valid[c] &&
                     reserved[c] <= (FIFO_ADDR_BITS+1)'(FIFO_DEPTH - 16) &&
                     in_flight[c] <= tag_count_t'(TAG_DEPTH - 2);
      grant[c]       = pick_first({eligible, eligible & above_last[c], favoured, favoured & above_last[c]});
      grant_valid[c] = channel_open[c] && eligible != '0;
    end
  end

  // A client holds req_valid, req_write and req_line until it is taken, so
  // the offer registers its request at the grant and the accept looks at
  // the client no more.
  logic [1:0]  granted_write;
  logic [20:0] granted_line [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      granted_write[c] = |(grant[c] & seen_write);
      granted_line[c]  = '0;
      for (int i = 0; i < CLIENTS; i++)
        if (grant[c][i]) granted_line[c] = granted_line[c] | seen_line[21*i +: 21];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      stream_valid[c]  = |(stream_owner[c] & wr_valid) || stream_orphan[c];
      stream_data[c]   = '0;
      for (int i = 0; i < CLIENTS; i++)
        if (stream_owner[c][i] && !stream_orphan[c]) stream_data[c] = stream_data[c] | wr_data[64*i +: 64];
      stream_take[c] = streaming[c] && stream_valid[c] && !rst_core &&
                       (stream_dropped[c] || stream_room[c]);
    end
  end

  // wr_ready is a register per client, loaded from the next values of the
  // stream state and of the core reset, so the port passes neither the reset
  // net nor the hub's stream logic through to the client. The request FIFO sits at its controller, at the edge of
  // the die, so its full flag of the same cycle cannot reach a client's
  // ready logic in time. A stream instead writes while the room flag is
  // set, which is loaded from the FIFO's almost-full flag and the channel's
  // next busy value: with at least two entries free in this cycle, one is
  // still free in the next whatever is written now. A stream therefore stops
  // a beat earlier when the FIFO is one word from full.
  logic [1:0]  streaming_next, stream_dropped_next, stream_orphan_next;
  onehot_t     stream_owner_next [2];
  onehot_t     wr_ready_next;

  always_ff @(posedge clk_core)
    for (int c = 0; c < 2; c++)
      stream_room[c] <= !request_almost_full[c] && !channel_busy_next[c];

  // Take the same steps as the stream registers below, a cycle ahead, but
  // leave out the end of a line. A client's own last beat is the only input
  // that ends its line, so it clears the client's ready last, and the beat
  // then passes one LUT on its way to the ready. A client cannot be accepted
  // for a new write in the cycle of its last beat.
  onehot_t stream_kept, last_beat;

  always_comb begin
    stream_kept = '0;
    last_beat   = '0;
    for (int c = 0; c < 2; c++) begin
      streaming_next[c]      = streaming[c];
      stream_dropped_next[c] = stream_dropped[c];
      stream_orphan_next[c]  = stream_orphan[c];
      stream_owner_next[c]   = stream_owner[c];
      if (accept[c] && offer_write[c]) begin
        streaming_next[c]      = 1'b1;
        stream_dropped_next[c] = 1'b0;
        stream_orphan_next[c]  = 1'b0;
        stream_owner_next[c]   = offer_client[c];
      end
      if (channel_busy[c] && streaming[c]) stream_dropped_next[c] = 1'b1;
      if (streaming[c] && (stream_owner[c] & aborted) != '0) stream_orphan_next[c] = 1'b1;
      if (!rst_core_next && !rst_core && streaming_next[c] && !stream_orphan_next[c] &&
          (stream_dropped_next[c] || (!request_almost_full[c] && !channel_busy_next[c])))
        stream_kept = stream_kept | stream_owner_next[c];
      if (stream_beat[c] == 3'd7)
        last_beat = last_beat | stream_owner[c];
    end
    wr_ready_next = stream_kept & ~(wr_valid & wr_ready & last_beat);
  end

  // Power up not ready, ahead of the first reset edge
  /* verilator lint_off PROCASSINIT */
  onehot_t ready_q = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core)
    ready_q <= wr_ready_next;

  assign wr_ready = ready_q;

`ifdef SIMULATION
  // The registered ready must be the ready of the stream state it stands for
  always @(posedge clk_core) begin
    onehot_t expected;
    expected = '0;
    for (int c = 0; c < 2; c++) begin
      if (streaming[c] && !stream_orphan[c] && !rst_core && (stream_dropped[c] || stream_room[c]))
        expected = expected | stream_owner[c];
      if (request_valid[c] && !accept[c] && request_full[c])
        $fatal(1, "%m: channel %0d stream beat with its request FIFO full", c);
    end
    if (wr_ready !== expected)
      $fatal(1, "%m: wr_ready %b differs from the stream state's ready %b", wr_ready, expected);
  end
`endif

  // request FIFO input: the command word, then eight data beats for a write
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (accept[c]) begin
        request_valid[c] = 1'b1;
        request_data[c]  = {1'b1, 43'd0, offer_write[c], offer_line[c][20:1]};
      end else begin
        request_valid[c] = streaming[c] && !stream_dropped[c] && stream_valid[c] && stream_room[c];
        request_data[c]  = {1'b0, stream_data[c]};
      end
    end
  end

  // Hold the offer until it is taken. A drop on either channel withdraws
  // it, since its client may be reset by the drop.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      offer_valid_next[c]  = offer_valid[c];
      offer_client_next[c] = offer_client[c];
      offer_write_next[c]  = offer_write[c];
      if (rst_core) begin
        offer_valid_next[c]  = 1'b0;
        offer_client_next[c] = '0;
        offer_write_next[c]  = 1'b0;
      end else if (grant_valid[c]) begin
        offer_valid_next[c]  = 1'b1;
        offer_client_next[c] = grant[c];
        offer_write_next[c]  = granted_write[c];
      end else if (accept[c] || channel_busy[c] || dropping || (offer_write[c] && !channel_ready[c])) begin
        offer_valid_next[c] = 1'b0;
      end
    end
  end

  // Decide the accept a cycle ahead, from the offer's next value, so that
  // accept and req_ready are flip-flops. The request FIFO is written only
  // by an accept or a stream beat, and neither happens in a cycle with a
  // next offer, so its full flag cannot rise before the accept. A full flag
  // that falls in that cycle costs the offer one cycle. The SDRAM ready
  // term is the synchronizer output of the cycle before.
  //
  // Take each client's bit straight from its grant bit or from the held
  // offer, and not through grant_valid and the next offer, because the
  // grant is the deepest logic of the hub. A grant bit is set only for an
  // eligible client, and a grant finds no offer held.
  logic [1:0] room_read, room_write, offer_kept;
  onehot_t    take_next [2];

  always_comb
    for (int c = 0; c < 2; c++) begin
      room_read[c]  = !request_full[c] && !channel_busy_next[c] && drop == 2'b00;
      room_write[c] = room_read[c] && sdr_ready_seen[c];
      offer_kept[c] = !rst_core && offer_valid[c] && !accept[c] && !channel_busy[c] && !dropping &&
                      (!offer_write[c] || channel_ready[c]) && (offer_write[c] ? room_write[c] : room_read[c]);
      for (int i = 0; i < CLIENTS; i++)
        take_next[c][i] = (channel_open[c] && grant[c][i] && (seen_write[i] ? room_write[c] : room_read[c])) ||
                          (offer_kept[c] && offer_client[c][i]);
      accept_next[c] = take_next[c] != '0;
    end

  always_ff @(posedge clk_core) begin
    accept    <= accept_next;
    req_ready <= take_next[0] | take_next[1];
  end

`ifdef SIMULATION
  logic [1:0] sdr_ready_seen_last;

  always @(posedge clk_core)
    for (int c = 0; c < 2; c++)
      if (accept[c] && (request_full[c] || channel_busy[c] || drop_q != 2'b00 || !offer_valid[c] ||
                        (offer_write[c] && !sdr_ready_seen_last[c])))
        $fatal(1, "%m: channel %0d accepted a request with full %b, busy %b, drop %b, offer %b", c,
               request_full[c], channel_busy[c], drop_q, offer_valid[c]);

  // Check the registered readies against the accepts they stand for
  always @(posedge clk_core) begin
    sdr_ready_seen_last <= sdr_ready_seen;
    if (!rst_core && req_ready !== ((accept[0] ? offer_client[0] : '0) | (accept[1] ? offer_client[1] : '0)))
      $fatal(1, "%m: req_ready %b differs from the accepted offers", req_ready);
  end
`endif

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (rst_core) begin
        offer_valid[c]    <= 1'b0;
        offer_client[c]   <= '0;
        offer_write[c]    <= 1'b0;
        above_last[c]     <= '0;
        streaming[c]      <= 1'b0;
        stream_dropped[c] <= 1'b0;
        stream_orphan[c]  <= 1'b0;
        stream_owner[c]   <= '0;
      end else begin
        offer_valid[c]  <= offer_valid_next[c];
        offer_client[c] <= offer_client_next[c];
        offer_write[c]  <= offer_write_next[c];
        if (grant_valid[c])
          offer_line[c] <= granted_line[c];

        // round robin starts after the last client taken
        if (accept[c])
          for (int i = 0; i < CLIENTS; i++)
            above_last[c][i] <= |(offer_client[c] & onehot_t'((1 << i) - 1));

        if (accept[c] && offer_write[c]) begin
          streaming[c]      <= 1'b1;
          stream_dropped[c] <= 1'b0;
          stream_orphan[c]  <= 1'b0;
          stream_owner[c]   <= offer_client[c];
          stream_beat[c]    <= '0;
        end
        if (stream_take[c]) begin
          stream_beat[c] <= stream_beat[c] + 1'b1;
          if (stream_beat[c] == 3'd7) streaming[c] <= 1'b0;
        end
        // A reset of the channel drops the line, but its remaining beats
        // are still taken so the client's write sequence stays whole.
        if (channel_busy[c] && streaming[c]) stream_dropped[c] <= 1'b1;
        // An aborted client sends no more beats of its line, so the hub
        // fills the line with zeros itself. Otherwise the channel would wait
        // for the beats for good, or take the next command as one of them.
        if (streaming[c] && (stream_owner[c] & aborted) != '0) stream_orphan[c] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // tags, per channel in request order, with the next two held in registers
  // ------------------------------------------------------------------
  logic [TAG_ADDR_BITS:0] tag_write_index [2], tag_read_index [2];
  logic [TAG_BITS-1:0]    tag_read_data [2];
  logic [1:0]             tag_fill;
  logic [1:0]             head_pop;

  logic [1:0]  head_count [2];
  logic [1:0]  head_valid, head_write, next_valid, next_write;
  onehot_t     head_client [2], next_client [2];
  logic [20:0] head_line [2], next_line [2];

  for (genvar c = 0; c < 2; c++) begin : tag_store
    logic [TAG_BITS-1:0] tags [TAG_DEPTH];

    always_ff @(posedge clk_core)
      if (accept[c])
        tags[tag_write_index[c][TAG_ADDR_BITS-1:0]] <= {encode(offer_client[c]), offer_line[c], offer_write[c]};

    assign tag_read_data[c] = tags[tag_read_index[c][TAG_ADDR_BITS-1:0]];
  end

  always_comb
    for (int c = 0; c < 2; c++)
      tag_fill[c] = tag_read_index[c] != tag_write_index[c] && head_count[c] != 2'd2;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (rst_core || channel_busy[c]) begin
        tag_write_index[c] <= '0;
        tag_read_index[c]  <= '0;
        head_count[c]      <= '0;
        head_valid[c]      <= 1'b0;
        next_valid[c]      <= 1'b0;
      end else begin
        logic              fill_write;
        onehot_t           fill_client;
        logic [20:0]       fill_line;
        logic [1:0]        kept;

        fill_write  = tag_read_data[c][0];
        fill_line   = tag_read_data[c][21:1];
        fill_client = onehot_t'(1) << tag_read_data[c][TAG_BITS-1 -: INDEX_BITS];

        if (accept[c]) tag_write_index[c] <= tag_write_index[c] + 1'b1;
        if (tag_fill[c]) tag_read_index[c] <= tag_read_index[c] + 1'b1;

        // shift out the head, then append the entry read from the store
        kept = head_count[c] - (head_pop[c] ? 2'd1 : 2'd0);
        if (head_pop[c]) begin
          head_valid[c]  <= next_valid[c];
          head_write[c]  <= next_write[c];
          head_client[c] <= next_client[c];
          head_line[c]   <= next_line[c];
          next_valid[c]  <= 1'b0;
        end
        if (tag_fill[c]) begin
          if (kept == 2'd0) begin
            head_valid[c]  <= 1'b1;
            head_write[c]  <= fill_write;
            head_client[c] <= fill_client;
            head_line[c]   <= fill_line;
          end else begin
            next_valid[c]  <= 1'b1;
            next_write[c]  <= fill_write;
            next_client[c] <= fill_client;
            next_line[c]   <= fill_line;
          end
        end
        head_count[c] <= kept + (tag_fill[c] ? 2'd1 : 2'd0);
      end
    end
  end

  // ------------------------------------------------------------------
  // return path: acknowledges and read beats
  // ------------------------------------------------------------------
  logic [1:0]  delivering;
  logic [2:0]  deliver_beat [2];
  logic [1:0]  want_start, start_line, blocked;
  logic        tie, tie_break;
  logic [1:0]  beat_pop, ack_pop, line_done;
  logic [2:0]  pop_beat [2];
  logic        protocol_error;

  onehot_t     discarding [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      want_start[c] = return_valid[c] && head_valid[c] && !head_write[c] && !delivering[c];
      // a client takes one line at a time
      blocked[c]    = delivering[1-c] && (head_client[c] & head_client[1-c]) != '0;
    end
    // two channels starting a line to one client take turns
    tie = want_start[0] && want_start[1] && (head_client[0] & head_client[1]) != '0;
    for (int c = 0; c < 2; c++) begin
      start_line[c] = want_start[c] && !blocked[c] && !(tie && tie_break == c[0]);
      pop_beat[c]   = delivering[c] ? deliver_beat[c] : 3'd0;
      ack_pop[c]    = !pop_busy[c] && return_valid[c] && head_valid[c] && head_write[c];
      beat_pop[c]   = !pop_busy[c] && return_valid[c] && head_valid[c] && !head_write[c] &&
                      (delivering[c] || start_line[c]);
      line_done[c]  = beat_pop[c] && pop_beat[c] == 3'd7;
      head_pop[c]   = ack_pop[c] || line_done[c];
      return_ready[c] = ack_pop[c] || beat_pop[c];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      delivering     <= '0;
      tie_break      <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if (tie) tie_break <= ~tie_break;
      for (int c = 0; c < 2; c++) begin
        if (channel_busy[c]) begin
          delivering[c] <= 1'b0;
        end else if (beat_pop[c]) begin
          deliver_beat[c] <= pop_beat[c] + 1'b1;
          delivering[c]   <= !line_done[c];
        end
        // return entries that do not fit the tags
        if ((beat_pop[c] && return_data[c][64]) || (ack_pop[c] && !return_data[c][64]))
          protocol_error <= 1'b1;
        if (return_valid[c] && in_flight[c] == '0 && !channel_busy[c])
          protocol_error <= 1'b1;
      end
    end
  end

  assign error = protocol_error;

  // Load each client's read port from the beat popped for it, so that the
  // port leaves from flip-flops with the timing of the popped beat. A client
  // takes one line at a time, so at most one channel serves it in a cycle.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < CLIENTS; i++) begin
      logic [1:0] serve;

      for (int c = 0; c < 2; c++)
        serve[c] = !rst_core && beat_pop[c] && head_client[c][i] && !discarding[c][i];

      rd_valid[i] <= serve != 2'b00;
      if (serve[1]) begin
        rd_data[64*i +: 64] <= return_data[1][63:0];
        rd_line[21*i +: 21] <= head_line[1];
        rd_beat[3*i +: 3]   <= pop_beat[1];
      end else if (serve[0]) begin
        rd_data[64*i +: 64] <= return_data[0][63:0];
        rd_line[21*i +: 21] <= head_line[0];
        rd_beat[3*i +: 3]   <= pop_beat[0];
      end else begin
        rd_data[64*i +: 64] <= '0;
        rd_line[21*i +: 21] <= '0;
        rd_beat[3*i +: 3]   <= '0;
      end
    end
  end

  // ------------------------------------------------------------------
  // channel space, from registered accepts and pops
  // ------------------------------------------------------------------
  logic [1:0] popped, retired, space_taken, space_write;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (rst_core || channel_busy[c]) begin
        reserved[c]    <= '0;
        in_flight[c]   <= '0;
        popped[c]      <= 1'b0;
        retired[c]     <= 1'b0;
        space_taken[c] <= 1'b0;
      end else begin
        popped[c]      <= return_ready[c];
        retired[c]     <= head_pop[c];
        space_taken[c] <= accept[c];
        space_write[c] <= offer_write[c];
        reserved[c]    <= reserved[c] + (space_taken[c] ? (space_write[c] ? 1 : 8) : 0) - (popped[c] ? 1 : 0);
        in_flight[c]   <= in_flight[c] + (space_taken[c] ? 1 : 0) - (retired[c] ? 1 : 0);
      end
    end
  end

  // ------------------------------------------------------------------
  // credits, outstanding counts and write acknowledges
  // ------------------------------------------------------------------
  // Every update below comes from registered events, one cycle after the
  // accept or pop that caused it, and each counter moves by at most one
  // step a cycle so that it needs a single adder.
  logic [1:0] taken_q, taken_write_q, line_done_q, ack_pop_q;
  onehot_t    taken_client_q [2], done_client_q [2];

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      taken_q[c]        <= accept[c];
      taken_write_q[c]  <= offer_write[c];
      taken_client_q[c] <= offer_client[c];
      line_done_q[c]    <= line_done[c];
      ack_pop_q[c]      <= ack_pop[c];
      done_client_q[c]  <= head_client[c];
    end
    just_taken <= (accept[0] ? offer_client[0] : '0) | (accept[1] ? offer_client[1] : '0);
    if (rst_core) begin
      taken_q     <= '0;
      line_done_q <= '0;
      ack_pop_q   <= '0;
      just_taken  <= '0;
    end
  end

  // Events of one client. A channel is busy in the cycle before its drop
  // takes effect, so no event of a dropped channel arrives with the drop.
  onehot_t    take_read [2], take_write [2], line_end [2], write_end [2];

  always_comb
    for (int c = 0; c < 2; c++) begin
      take_read[c]  = taken_q[c] && !taken_write_q[c] ? taken_client_q[c] : '0;
      take_write[c] = taken_q[c] &&  taken_write_q[c] ? taken_client_q[c] : '0;
      line_end[c]   = line_done_q[c] ? done_client_q[c] : '0;
      write_end[c]  = ack_pop_q[c]   ? done_client_q[c] : '0;
    end

  tag_count_t           reads_out [CLIENTS][2];
  tag_count_t           reads_discarded [CLIENTS][2];
  return_count_t        returning [CLIENTS];
  onehot_t              abort_now;
  order_count_t         writes_out [CLIENTS][2];
  order_count_t         writes_done [CLIENTS][2];
  order_count_t         writes_ignored [CLIENTS][2];
  logic [ACK_DEPTH-1:0] order [CLIENTS];
  order_count_t         order_count [CLIENTS];
  onehot_t              acknowledge;

  // Acknowledge in request order: the oldest write's channel must have a
  // completion waiting. Nothing is acknowledged while a drop takes effect.
  always_comb
    for (int i = 0; i < CLIENTS; i++)
      acknowledge[i] = order_count[i] != 0 && writes_done[i][order[i][0]] != 0 && drop_q == 2'b00;

  // A client reset by a drop forgets its lines in flight. Those of a
  // channel that dropped are lost, but those of a channel that did not drop
  // still arrive, after the client may have left its reset. They are counted
  // as discarded and their beats are not delivered, so they neither reach
  // the client nor give credit back twice. Lines of one client on one
  // channel arrive in request order, so the discarded ones come first.
  always_comb
    for (int i = 0; i < CLIENTS; i++) begin
      abort_now[i] = (drop_q[0] && reads_out[i][0] != 0) || (drop_q[1] && reads_out[i][1] != 0) ||
                     (drop_q != 2'b00 && order_count[i] != 0) ||
                     (sdr_down_q && req_valid[i] && !aborted[i]);
      for (int c = 0; c < 2; c++)
        discarding[c][i] = reads_discarded[i][c] != 0;
    end

  // Read credit, with the reads of a dropped channel given back one a cycle.
  // A client in reset loses the lines in its buffer, so its credit is set
  // back to the full count.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < CLIENTS; i++) begin
      for (int c = 0; c < 2; c++) begin
        logic       end_discarded, end_kept;
        tag_count_t in_flight_now;

        end_discarded = line_end[c][i] && reads_discarded[i][c] != 0;
        end_kept      = line_end[c][i] && reads_discarded[i][c] == 0;
        in_flight_now = reads_out[i][c] + tag_count_t'(take_read[c][i]) - tag_count_t'(end_kept);
        if (rst_core || drop_q[c]) begin
          reads_out[i][c]       <= '0;
          reads_discarded[i][c] <= '0;
        end else if (client_reset[i]) begin
          reads_out[i][c]       <= '0;
          reads_discarded[i][c] <= reads_discarded[i][c] + in_flight_now - tag_count_t'(end_discarded);
        end else begin
          reads_out[i][c]       <= in_flight_now;
          reads_discarded[i][c] <= reads_discarded[i][c] - tag_count_t'(end_discarded);
        end
      end

      if (rst_core || client_reset[i]) begin
        credit[i]     <= CREDITS[8*i +: 8];
        has_credit[i] <= CREDITS[8*i +: 8] != 0;
        returning[i]  <= '0;
      end else begin
        logic       give_back, take;
        logic [7:0] next_credit;

        give_back = returning[i] != 0;
        take      = take_read[0][i] || take_read[1][i];
        case ({rd_credit[i], give_back, take})
          3'b100, 3'b010:        next_credit = credit[i] + 8'd1;
          3'b110:                next_credit = credit[i] + 8'd2;
          3'b001:                next_credit = credit[i] - 8'd1;
          3'b111:                next_credit = credit[i] + 8'd1;
          default:               next_credit = credit[i];
        endcase
        credit[i]     <= next_credit;
        has_credit[i] <= next_credit != 0;

        returning[i] <= returning[i] - return_count_t'(give_back)
                        + (drop_q[0] ? return_count_t'(reads_out[i][0]) : '0)
                        + (drop_q[1] ? return_count_t'(reads_out[i][1]) : '0);
      end
    end
  end

  // write completions and acknowledges
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < CLIENTS; i++) begin
      if (rst_core) begin
        ack_room[i]    <= 1'b1;
        ack_room_b[i]  <= 1'b1;
        order[i]       <= '0;
        order_count[i] <= '0;
        wr_ack[i]      <= 1'b0;
        aborted[i]     <= 1'b0;
        for (int c = 0; c < 2; c++) begin
          writes_out[i][c]     <= '0;
          writes_done[i][c]    <= '0;
          writes_ignored[i][c] <= '0;
        end
      end else begin
        logic [ACK_DEPTH-1:0] next_order;
        order_count_t         next_count;
        logic                 taken_write;
        logic                 taken_channel;
        logic [SLOT_BITS-1:0] slot;

        taken_write   = take_write[0][i] || take_write[1][i];
        taken_channel = take_write[1][i];

        // Take the oldest entry off, then append a new write behind the
        // remaining ones.
        next_order = acknowledge[i] ? order[i] >> 1 : order[i];
        next_count = order_count[i];
        if (acknowledge[i] && !taken_write)
          next_count = order_count[i] - 1'b1;
        else if (!acknowledge[i] && taken_write)
          next_count = order_count[i] + 1'b1;
        slot = SLOT_BITS'(acknowledge[i] ? order_count[i] - 1'b1 : order_count[i]);
        if (taken_write)
          next_order[slot] = taken_channel;

        for (int c = 0; c < 2; c++) begin
          logic counted, acked;
          counted = write_end[c][i] && writes_ignored[i][c] == 0;
          acked   = acknowledge[i] && order[i][0] == c[0];
          if (drop_q != 2'b00) begin
            // Writes still on a channel that did not drop complete later
            // and are ignored then.
            writes_out[i][c]     <= '0;
            writes_done[i][c]    <= '0;
            writes_ignored[i][c] <= drop_q[c] ? '0
                                              : writes_ignored[i][c] + writes_out[i][c] +
                                                order_count_t'(take_write[c][i]) -
                                                order_count_t'(write_end[c][i]);
          end else begin
            if (take_write[c][i] && !write_end[c][i])
              writes_out[i][c] <= writes_out[i][c] + 1'b1;
            else if (!take_write[c][i] && write_end[c][i])
              writes_out[i][c] <= writes_out[i][c] - 1'b1;
            if (write_end[c][i] && !counted)
              writes_ignored[i][c] <= writes_ignored[i][c] - 1'b1;
            if (counted && !acked)
              writes_done[i][c] <= writes_done[i][c] + 1'b1;
            else if (!counted && acked)
              writes_done[i][c] <= writes_done[i][c] - 1'b1;
          end
        end

        if (drop_q != 2'b00) begin
          order_count[i] <= '0;
          ack_room[i]    <= 1'b1;
          ack_room_b[i]  <= 1'b1;
        end else begin
          order_count[i] <= next_count;
          ack_room[i]    <= next_count != order_count_t'(ACK_DEPTH);
          ack_room_b[i]  <= next_count < order_count_t'(ACK_DEPTH);
        end
        order[i]   <= next_order;
        wr_ack[i]  <= acknowledge[i];
        aborted[i] <= abort_now[i];
      end
    end
  end

`ifdef SIMULATION
  always @(posedge clk_core)
    if (ack_room_b !== ack_room)
      $fatal(1, "%m: channel B's acknowledge room %b differs from %b", ack_room_b, ack_room);
`endif

endmodule
