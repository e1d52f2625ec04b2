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

  // status
  output logic [1:0]             mem_ready,
  output logic [1:0]             dropped,
  output logic                   error,

  // SDRAM controllers
  input  logic                   clk_sdr,
  input  logic                   rst_sdr,
  output logic [1:0]             cmd_valid,
  input  logic [1:0]             cmd_ready,
  output logic [129:0]           cmd_data,
  output logic [1:0]             cmd_busy,
  input  logic [1:0]             ret_valid,
  output logic [1:0]             ret_ready,
  input  logic [129:0]           ret_data,
  output logic [1:0]             ret_busy,
  input  logic [1:0]             sdr_ready
);

  localparam int INDEX_BITS  = (CLIENTS > 1) ? $clog2(CLIENTS) : 1;
  localparam int TAG_DEPTH   = 1 << TAG_ADDR_BITS;
  localparam int FIFO_DEPTH  = 1 << FIFO_ADDR_BITS;
  localparam int COUNT_BITS  = $clog2(ACK_DEPTH + 1) + 1;
  localparam int TAG_BITS    = INDEX_BITS + 21 + 1;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // ------------------------------------------------------------------
  // per-channel FIFOs and their core-side view
  // ------------------------------------------------------------------
  logic [1:0]  request_valid, request_ready, request_busy;
  logic [64:0] request_data [2];
  logic [1:0]  return_valid, return_ready, return_busy;
  logic [64:0] return_data [2];
  logic [1:0]  sdr_ready_seen;
  logic [1:0]  channel_busy, channel_busy_last, drop;

  for (genvar c = 0; c < 2; c++) begin : channel_fifo
    async_fifo #(.WIDTH(65), .ADDR_BITS(FIFO_ADDR_BITS)) request_fifo (
      .wr_clk   (clk_core),
      .wr_rst   (rst_core),
      .wr_valid (request_valid[c]),
      .wr_ready (request_ready[c]),
      .wr_data  (request_data[c]),
      .wr_busy  (request_busy[c]),
      .rd_clk   (clk_sdr),
      .rd_rst   (rst_sdr),
      .rd_valid (cmd_valid[c]),
      .rd_ready (cmd_ready[c]),
      .rd_data  (cmd_data[65*c +: 65]),
      .rd_busy  (cmd_busy[c])
    );

    async_fifo #(.WIDTH(65), .ADDR_BITS(FIFO_ADDR_BITS)) return_fifo (
      .wr_clk   (clk_sdr),
      .wr_rst   (rst_sdr),
      .wr_valid (ret_valid[c]),
      .wr_ready (ret_ready[c]),
      .wr_data  (ret_data[65*c +: 65]),
      .wr_busy  (ret_busy[c]),
      .rd_clk   (clk_core),
      .rd_rst   (rst_core),
      .rd_valid (return_valid[c]),
      .rd_ready (return_ready[c]),
      .rd_data  (return_data[c]),
      .rd_busy  (return_busy[c])
    );
  end

  sync_bits #(.WIDTH(2)) ready_sync (
    .clk (clk_core),
    .d   (sdr_ready),
    .q   (sdr_ready_seen)
  );

  assign channel_busy = request_busy | return_busy;
  assign drop         = channel_busy & ~channel_busy_last & {2{!rst_core}};
  assign mem_ready    = sdr_ready_seen & ~channel_busy;
  assign dropped      = drop;

  always_ff @(posedge clk_core)
    channel_busy_last <= rst_core ? 2'b11 : channel_busy;

  // ------------------------------------------------------------------
  // client bookkeeping
  // ------------------------------------------------------------------
  logic [7:0]           credit [CLIENTS];
  count_t               reads_out [CLIENTS][2];
  count_t               writes_out [CLIENTS][2];
  count_t               writes_done [CLIENTS][2];
  count_t               writes_ignored [CLIENTS][2];
  logic [ACK_DEPTH-1:0] order [CLIENTS];
  count_t               order_count [CLIENTS];

  // ------------------------------------------------------------------
  // arbitration and request path, per channel
  // ------------------------------------------------------------------
  logic [1:0]  streaming;
  logic [1:0]  stream_dropped;
  index_t      stream_owner [2];
  logic [2:0]  stream_beat [2];
  index_t      last_grant [2];
  logic [1:0]  grant_valid;
  index_t      grant [2];
  logic [1:0]  accept;
  logic [CLIENTS-1:0] writer_busy;
  logic [FIFO_ADDR_BITS:0] reserved [2];
  logic [TAG_ADDR_BITS:0]  tag_count [2];

  always_comb begin
    writer_busy = '0;
    for (int c = 0; c < 2; c++)
      if (streaming[c]) writer_busy[stream_owner[c]] = 1'b1;
  end

  function automatic index_t round_robin(input logic [CLIENTS-1:0] want, input index_t last);
    int position;
    round_robin = last;
    for (int step = CLIENTS; step >= 1; step--) begin
      position = int'(last) + step;
      if (position >= CLIENTS) position -= CLIENTS;
      if (want[position]) round_robin = index_t'(position);
    end
  endfunction

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [CLIENTS-1:0] eligible, favoured;
      logic [FIFO_ADDR_BITS:0] need;
      for (int i = 0; i < CLIENTS; i++) begin
        eligible[i] = req_valid[i] && req_line[21*i] == c[0] && !writer_busy[i] &&
                      (req_write[i] ? (mem_ready[c] && order_count[i] != count_t'(ACK_DEPTH))
                                    : credit[i] != 0);
      end
      favoured       = eligible & urgent;
      grant_valid[c] = |eligible;
      grant[c]       = round_robin((favoured != 0) ? favoured : eligible, last_grant[c]);
      need           = req_write[grant[c]] ? (FIFO_ADDR_BITS+1)'(1) : (FIFO_ADDR_BITS+1)'(8);
      accept[c]      = grant_valid[c] && !rst_core && !channel_busy[c] && !streaming[c] &&
                       request_ready[c] && tag_count[c] != TAG_DEPTH[TAG_ADDR_BITS:0] &&
                       reserved[c] + need <= FIFO_DEPTH[FIFO_ADDR_BITS:0];
    end
  end

  always_comb begin
    req_ready = '0;
    wr_ready  = '0;
    for (int c = 0; c < 2; c++) begin
      if (accept[c]) req_ready[grant[c]] = 1'b1;
      if (streaming[c] && !rst_core && (stream_dropped[c] || (request_ready[c] && !channel_busy[c])))
        wr_ready[stream_owner[c]] = 1'b1;
    end
  end

  // request FIFO input: the command word, then eight data beats for a write
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      request_valid[c] = 1'b0;
      request_data[c]  = {1'b1, 43'd0, req_write[grant[c]], req_line[21*grant[c] + 1 +: 20]};
      if (accept[c]) begin
        request_valid[c] = 1'b1;
      end else if (streaming[c] && !stream_dropped[c]) begin
        request_valid[c] = wr_valid[stream_owner[c]];
        request_data[c]  = {1'b0, wr_data[64*stream_owner[c] +: 64]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (rst_core) begin
        streaming[c]      <= 1'b0;
        stream_dropped[c] <= 1'b0;
        last_grant[c]     <= '0;
      end else begin
        if (accept[c]) begin
          last_grant[c] <= grant[c];
          if (req_write[grant[c]]) begin
            streaming[c]      <= 1'b1;
            stream_dropped[c] <= 1'b0;
            stream_owner[c]   <= grant[c];
            stream_beat[c]    <= '0;
          end
        end
        if (streaming[c] && wr_valid[stream_owner[c]] && wr_ready[stream_owner[c]]) begin
          stream_beat[c] <= stream_beat[c] + 1'b1;
          if (stream_beat[c] == 3'd7) streaming[c] <= 1'b0;
        end
        // A reset of the channel drops the line, but its remaining beats
        // are still taken so the client's write sequence stays whole.
        if (channel_busy[c] && streaming[c]) stream_dropped[c] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // tags, per channel in request order
  // ------------------------------------------------------------------
  logic [TAG_ADDR_BITS:0] tag_head [2], tag_tail [2];
  logic [TAG_BITS-1:0]    head_tag [2];
  logic [1:0]             tag_pop;
  logic [1:0]             completed_write;
  index_t                 completed_client [2];
  logic [1:0]             line_done;
  index_t                 line_client [2];

  for (genvar c = 0; c < 2; c++) begin : tag_store
    logic [TAG_BITS-1:0] tags [TAG_DEPTH];

    always_ff @(posedge clk_core)
      if (accept[c])
        tags[tag_tail[c][TAG_ADDR_BITS-1:0]] <= {grant[c], req_line[21*grant[c] +: 21], req_write[grant[c]]};

    assign head_tag[c] = tags[tag_head[c][TAG_ADDR_BITS-1:0]];
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (rst_core || channel_busy[c]) begin
        tag_head[c]  <= '0;
        tag_tail[c]  <= '0;
        tag_count[c] <= '0;
        reserved[c]  <= '0;
      end else begin
        if (accept[c]) tag_tail[c] <= tag_tail[c] + 1'b1;
        if (tag_pop[c]) tag_head[c] <= tag_head[c] + 1'b1;
        if (accept[c] && !tag_pop[c]) tag_count[c] <= tag_count[c] + 1'b1;
        if (!accept[c] && tag_pop[c]) tag_count[c] <= tag_count[c] - 1'b1;
        reserved[c]  <= reserved[c] + (accept[c] ? (req_write[grant[c]] ? 1 : 8) : 0)
                                    - (return_valid[c] && return_ready[c] ? 1 : 0);
      end
    end
  end

  // ------------------------------------------------------------------
  // return path: acknowledges and read beats
  // ------------------------------------------------------------------
  logic [1:0]  delivering;
  logic [2:0]  deliver_beat [2];
  logic [1:0]  start_line;
  logic        tie, tie_break;
  logic        protocol_error;

  logic [1:0]  out_valid;
  index_t      out_client [2];
  logic [63:0] out_data [2];
  logic [20:0] out_line [2];
  logic [2:0]  out_beat [2];

  always_comb begin
    logic [1:0] want_start;
    for (int c = 0; c < 2; c++) begin
      want_start[c] = return_valid[c] && tag_count[c] != 0 && !head_tag[c][0] && !delivering[c];
    end
    start_line = want_start;
    for (int c = 0; c < 2; c++) begin
      // a client takes one line at a time
      if (delivering[1-c] && head_tag[c][TAG_BITS-1 -: INDEX_BITS] == out_client[1-c])
        start_line[c] = 1'b0;
    end
    // two channels starting a line to one client take turns
    tie = &start_line && head_tag[0][TAG_BITS-1 -: INDEX_BITS] == head_tag[1][TAG_BITS-1 -: INDEX_BITS];
    if (tie)
      start_line[tie_break] = 1'b0;

    for (int c = 0; c < 2; c++) begin
      return_ready[c]     = 1'b0;
      tag_pop[c]          = 1'b0;
      completed_write[c]  = 1'b0;
      completed_client[c] = head_tag[c][TAG_BITS-1 -: INDEX_BITS];
      line_done[c]        = 1'b0;
      line_client[c]      = head_tag[c][TAG_BITS-1 -: INDEX_BITS];
      if (!rst_core && !channel_busy[c] && return_valid[c] && tag_count[c] != 0) begin
        if (head_tag[c][0]) begin
          return_ready[c]    = 1'b1;
          tag_pop[c]         = 1'b1;
          completed_write[c] = 1'b1;
        end else if (delivering[c] || start_line[c]) begin
          return_ready[c] = 1'b1;
          if ((delivering[c] ? deliver_beat[c] : 3'd0) == 3'd7) begin
            tag_pop[c]   = 1'b1;
            line_done[c] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      delivering     <= '0;
      out_valid      <= '0;
      tie_break      <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if (tie) tie_break <= ~tie_break;
      for (int c = 0; c < 2; c++) begin
        out_valid[c] <= 1'b0;
        if (channel_busy[c]) begin
          delivering[c] <= 1'b0;
        end else if (return_ready[c] && !head_tag[c][0]) begin
          out_valid[c]  <= 1'b1;
          out_client[c] <= head_tag[c][TAG_BITS-1 -: INDEX_BITS];
          out_line[c]   <= head_tag[c][21:1];
          out_data[c]   <= return_data[c][63:0];
          out_beat[c]   <= delivering[c] ? deliver_beat[c] : 3'd0;
          deliver_beat[c] <= (delivering[c] ? deliver_beat[c] : 3'd0) + 1'b1;
          delivering[c] <= !line_done[c];
          if (return_data[c][64]) protocol_error <= 1'b1;
        end else if (return_ready[c] && !return_data[c][64]) begin
          protocol_error <= 1'b1;
        end
        if (return_valid[c] && tag_count[c] == 0 && !channel_busy[c])
          protocol_error <= 1'b1;
      end
    end
  end

  assign error = protocol_error;

  // client read ports
  always_comb begin
    rd_valid = '0;
    rd_data  = '0;
    rd_line  = '0;
    rd_beat  = '0;
    for (int c = 0; c < 2; c++)
      if (out_valid[c]) begin
        rd_valid[out_client[c]]               = 1'b1;
        rd_data[64*out_client[c] +: 64]       = out_data[c];
        rd_line[21*out_client[c] +: 21]       = out_line[c];
        rd_beat[3*out_client[c] +: 3]         = out_beat[c];
      end
  end

  // ------------------------------------------------------------------
  // credits, outstanding counts and write acknowledges
  // ------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < CLIENTS; i++) begin
      if (rst_core) begin
        credit[i]      <= CREDITS[8*i +: 8];
        order_count[i] <= '0;
        wr_ack[i]      <= 1'b0;
        aborted[i]       <= 1'b0;
        for (int c = 0; c < 2; c++) begin
          reads_out[i][c]      <= '0;
          writes_out[i][c]     <= '0;
          writes_done[i][c]    <= '0;
          writes_ignored[i][c] <= '0;
        end
      end else begin
        logic [7:0]   next_credit;
        count_t       next_reads [2], next_out [2], next_done [2], next_ignored [2];
        logic [ACK_DEPTH-1:0] next_order;
        count_t       next_count;
        logic         lost;

        next_credit = credit[i] + (rd_credit[i] ? 8'd1 : 8'd0);
        next_order  = order[i];
        next_count  = order_count[i];
        lost        = 1'b0;
        for (int c = 0; c < 2; c++) begin
          next_reads[c]   = reads_out[i][c];
          next_out[c]     = writes_out[i][c];
          next_done[c]    = writes_done[i][c];
          next_ignored[c] = writes_ignored[i][c];
        end

        // requests taken
        for (int c = 0; c < 2; c++)
          if (accept[c] && grant[c] == index_t'(i)) begin
            if (req_write[i]) begin
              next_out[c]             = next_out[c] + 1'b1;
              next_order[next_count[$clog2(ACK_DEPTH)-1:0]] = 1'(c);
              next_count              = next_count + 1'b1;
            end else begin
              next_credit   = next_credit - 1'b1;
              next_reads[c] = next_reads[c] + 1'b1;
            end
          end

        // lines delivered and writes completed
        for (int c = 0; c < 2; c++) begin
          if (line_done[c] && line_client[c] == index_t'(i))
            next_reads[c] = next_reads[c] - 1'b1;
          if (completed_write[c] && completed_client[c] == index_t'(i)) begin
            next_out[c] = next_out[c] - 1'b1;
            if (next_ignored[c] != 0) next_ignored[c] = next_ignored[c] - 1'b1;
            else next_done[c] = next_done[c] + 1'b1;
          end
        end

        // Acknowledge in request order: the oldest write's channel must
        // have a completion waiting.
        wr_ack[i] <= 1'b0;
        if (next_count != 0 && next_done[next_order[0]] != 0) begin
          wr_ack[i]  <= 1'b1;
          next_done[next_order[0]] = next_done[next_order[0]] - 1'b1;
          next_order = next_order >> 1;
          next_count = next_count - 1'b1;
        end

        // A dropped channel loses its reads, which return their credit, and
        // cancels every acknowledge this client still waits for.
        for (int c = 0; c < 2; c++)
          if (drop[c]) begin
            if (next_reads[c] != 0 || next_count != 0) lost = 1'b1;
            next_credit   = next_credit + 8'(next_reads[c]);
            next_reads[c] = '0;
            next_out[c]   = '0;
          end
        if (drop != 0) begin
          for (int c = 0; c < 2; c++) begin
            next_ignored[c] = next_ignored[c] + next_out[c];
            next_out[c]     = '0;
            next_done[c]    = '0;
          end
          next_count = '0;
          if (lost) wr_ack[i] <= 1'b0;
        end

        credit[i]      <= next_credit;
        order[i]       <= next_order;
        order_count[i] <= next_count;
        aborted[i]       <= lost;
        for (int c = 0; c < 2; c++) begin
          reads_out[i][c]      <= next_reads[c];
          writes_out[i][c]     <= next_out[c];
          writes_done[i][c]    <= next_done[c];
          writes_ignored[i][c] <= next_ignored[c];
        end
      end
    end
  end

endmodule
