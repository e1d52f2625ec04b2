// Edge queue
module edge_queue
  import sddmm_pkg::*;
#(
  parameter int ROWS = 512
) (
  input  logic                    clk_core,
  input  logic                    rst,
  input  logic                    flush,
  output logic                    empty,

  // beats from edge fetch
  input  logic                    beat_valid,
  input  logic                    beat_keep,
  input  logic                    beat_second,
  input  logic [1:0]              beat_slot,
  input  logic [63:0]             beat_data,
  output logic                    hub_rd_credit,

  // tile context by slot
  input  logic [3:0]              slot_released,
  input  logic [4*TILE_BITS-1:0]  slot_tile,
  input  logic [3:0]              slot_user_copy,
  input  logic [3:0]              slot_item_copy,

  // replays from the result path
  input  logic                    replay_valid,
  input  logic [ENTRY_BITS-1:0]   replay_entry,
  output logic                    replay_ready,

  // issue unit
  output logic [1:0]              queue_valid,
  output logic [2*ENTRY_BITS-1:0] queue_entry,
  input  logic [1:0]              queue_ready
);

  localparam int AW = $clog2(ROWS);
  localparam int RW = 67;

  // row store, one row per beat: slot, second edge valid, two edges
  logic [RW-1:0] memory [ROWS];
  logic [AW-1:0] write_pointer;
  logic [AW-1:0] read_pointer;
  logic [AW:0]   rows;
  logic          row_write;
  logic          row_read;
  logic          read_pending;
  logic          rows_left;
  logic [RW-1:0] read_row;
  logic          landed_valid;
  logic [RW-1:0] landed_row;

  assign row_write = beat_valid && beat_keep;

  always_ff @(posedge clk_core) begin
    if (row_write)
      memory[write_pointer] <= {beat_slot, beat_second, beat_data};
    if (row_read)
      read_row <= memory[read_pointer];
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      rows          <= '0;
      read_pending  <= 1'b0;
      landed_valid  <= 1'b0;
    end else begin
      if (row_write)
        write_pointer <= write_pointer + 1'b1;
      if (row_read)
        read_pointer <= read_pointer + 1'b1;
      rows         <= rows + (AW+1)'(row_write) - (AW+1)'(read_pending);
      read_pending <= row_read;
      landed_valid <= read_pending;
    end
  end

  // Land each row in fabric first, because the block's clock-to-output
  // delay leaves no time for the output stage logic behind it.
  always_ff @(posedge clk_core)
    landed_row <= read_row;

  // Keep the output stage as a ring, so that a take moves only the read
  // pointer and never the stored edges
  localparam int OUT = 8;

  logic [31:0] out_edge [OUT];
  logic [1:0]  out_slot [OUT];
  logic [2:0]  out_read;
  logic [2:0]  out_write;
  logic [3:0]  out_count;
  logic [31:0] head_edge [2];
  logic [1:0]  head_slot [2];
  logic [1:0]  out_ok;

  always_comb
    for (int n = 0; n < 2; n++) begin
      head_edge[n] = out_edge[out_read + 3'(n)];
      head_slot[n] = out_slot[out_read + 3'(n)];
      out_ok[n]    = 4'(n) < out_count && slot_released[head_slot[n]] && !flush;
    end

  // form an issue entry from an edge and its tile context
  logic [TILE_BITS-1:0] slot_number [4];

  always_comb
    for (int n = 0; n < 4; n++)
      slot_number[n] = slot_tile[TILE_BITS*n +: TILE_BITS];

  function automatic logic [ENTRY_BITS-1:0] entry_of(input logic [31:0] edge_word,
                                                      input logic [1:0]  slot);
    logic [ENTRY_BITS-1:0] entry;
    logic [TILE_BITS-1:0]  tile;
    tile  = slot_number[slot];
    entry = '0;
    entry[ENTRY_EDGE_LSB +: 32]        = edge_word;
    entry[ENTRY_UCOPY]                 = slot_user_copy[slot];
    entry[ENTRY_ICOPY]                 = slot_item_copy[slot];
    entry[ENTRY_PARITY]                = tile[0];
    entry[ENTRY_TILE_LSB +: TILE_BITS] = tile;
    return entry;
  endfunction

  // Replays go ahead of new edges in entry 0
  always_comb begin
    if (replay_valid && !flush) begin
      queue_valid = {out_ok[0], 1'b1};
      queue_entry = {entry_of(head_edge[0], head_slot[0]), replay_entry};
    end else begin
      queue_valid = {out_ok[1] && out_ok[0], out_ok[0]};
      queue_entry = {entry_of(head_edge[1], head_slot[1]), entry_of(head_edge[0], head_slot[0])};
    end
    if (rst)
      queue_valid = 2'b00;
  end

  // Drop replays during a flush so that the result path can empty its queue
  assign replay_ready = !rst && (flush || queue_ready[0]);

  logic [1:0] taken;
  logic [1:0] consumed;
  logic [1:0] incoming;
  logic [3:0] committed;

  assign taken    = 2'(queue_valid[0] && queue_ready[0]) + 2'(queue_valid[1] && queue_ready[1]);
  assign consumed = (replay_valid && !flush) ? 2'(queue_valid[1] && queue_ready[1]) : taken;
  assign incoming = landed_valid ? (landed_row[64] ? 2'd2 : 2'd1) : 2'd0;

  // Read a row when it fits even if nothing is taken until it arrives, or drain
  // it during a flush. Leaving this cycle's takes out of the test keeps the
  // issue unit's ready off the read path, and eight entries still give two
  // edges a cycle. The row count takes a read a cycle late to keep the read
  // decision out of its adder, so a row read in the last cycle still counts.
  assign committed = out_count + 4'(incoming) + (read_pending ? 4'd2 : 4'd0);
  assign rows_left = rows > (AW+1)'(1) || (rows == (AW+1)'(1) && !read_pending);
  assign row_read  = rows_left && (flush || committed <= 4'(OUT - 2));

  always_ff @(posedge clk_core) begin
    if (rst || flush) begin
      out_count <= '0;
      out_read  <= '0;
      out_write <= '0;
    end else begin
      out_count <= out_count - 4'(consumed) + 4'(incoming);
      out_read  <= out_read + 3'(consumed);
      out_write <= out_write + 3'(incoming);
    end
  end

  // write a landed row
  always_ff @(posedge clk_core)
    if (landed_valid) begin
      out_edge[out_write]        <= landed_row[31:0];
      out_slot[out_write]        <= landed_row[66:65];
      out_edge[out_write + 3'd1] <= landed_row[63:32];
      out_slot[out_write + 3'd1] <= landed_row[66:65];
    end

  // return a line of credit for every eight rows freed
  logic [9:0] freed;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      freed         <= '0;
      hub_rd_credit <= 1'b0;
    end else begin
      freed <= freed + 10'(read_pending) + 10'(beat_valid && !beat_keep)
                     - (freed >= 10'd8 ? 10'd8 : 10'd0);
      hub_rd_credit <= freed >= 10'd8;
    end
  end

  assign empty = rows == '0 && out_count == '0 && !read_pending && !landed_valid &&
                 freed < 10'd8 && !hub_rd_credit;

endmodule
