// Reset handshake, one side
module reset_bridge (
  input  logic clk,
  input  logic rst,
  input  logic rst_next,
  input  logic peer_request,
  input  logic peer_echo,
  output logic request,
  output logic echo,
  output logic busy
);

  // Power-up values stand in for a reset, which this logic cannot take.
  // busy_q powers up set because rst does.
  /* verilator lint_off PROCASSINIT */
  logic raising  = 1'b0;
  logic lowering = 1'b0;
  logic pending  = 1'b0;
  logic busy_q   = 1'b1;
  (* async_reg = "true" *) logic [1:0] peer_meta = '0;
  (* async_reg = "true" *) logic [1:0] peer_seen = '0;
  /* verilator lint_on PROCASSINIT */

  logic peer_request_seen, peer_echo_seen;
  logic raising_next, lowering_next, pending_next;

  // Synchronize the peer's request and echo here rather than in sync_bits,
  // because busy_q needs the first stage.
  always_ff @(posedge clk) begin
    peer_meta <= {peer_request, peer_echo};
    peer_seen <= peer_meta;
  end

  assign {peer_request_seen, peer_echo_seen} = peer_seen;

  // Step the four-phase request. These flops are not cleared by rst because
  // rst is what starts a request, and a request must not be raised again
  // before the peer has seen the last one fall.
  always_comb begin
    raising_next  = raising;
    lowering_next = lowering;
    pending_next  = pending;
    if (raising) begin
      if (!rst && peer_echo_seen) begin
        raising_next  = 1'b0;
        lowering_next = 1'b1;
      end
    end else if (lowering) begin
      if (!peer_echo_seen) begin
        raising_next  = rst || pending;
        lowering_next = 1'b0;
        pending_next  = 1'b0;
      end else if (rst) begin
        pending_next = 1'b1;
      end
    end else if (rst) begin
      raising_next = 1'b1;
    end
  end

  // Register busy from the next values of its terms, so that the ports read
  // a flop and not an OR behind the reset net. It equals
  // rst || raising || lowering || pending || peer_request_seen in every
  // cycle as long as rst_next is the value that rst takes at the next edge.
  // A metastable first stage can still resolve differently into busy_q and
  // peer_seen, which leaves busy and echo a cycle apart once. The peer
  // tolerates that, because it needs two of its own cycles to see the echo.
  always_ff @(posedge clk) begin
    raising  <= raising_next;
    lowering <= lowering_next;
    pending  <= pending_next;
    busy_q   <= rst_next || raising_next || lowering_next || pending_next || peer_meta[1];
  end

  assign request = raising;
  assign echo    = peer_request_seen;
  assign busy    = busy_q;

`ifdef SIMULATION
  // stop at the first cycle where the retimed busy differs
  always @(posedge clk)
    if (busy_q !== (rst || raising || lowering || pending || peer_request_seen))
      $fatal(1, "%m: registered busy is %b, but rst, the handshake and the peer request give %b",
             busy_q, rst || raising || lowering || pending || peer_request_seen);
`endif

endmodule
