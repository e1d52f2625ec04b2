// RGMII receive MAC
module rgmii_rx #(
  parameter logic [47:0] CARD_MAC  = 48'h025D_D300_0001,
  parameter logic [15:0] ETHERTYPE = 16'h88B5
) (
  input  logic       clk_rx,
  input  logic       rst,

  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  output logic       frame_start,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       frame_end,
  output logic       frame_good,
  output logic       frame_filtered
);

  localparam int MIN_BYTES = 64;
  localparam int MAX_BYTES = 1518;
  localparam int KEEP_FROM = 6;

  // Capture both edges
  //
  // RXC reaches the IDDRs through the primary clock network, which delays it
  // against the data. The input delay's SCLK_CENTERED setting delays RXD and
  // RX_CTL to match, so the PHY's centred eye stays centred at the IDDR.
  logic [4:0] rx_pins;
  logic [4:0] rx_delayed;
  logic [4:0] rise_sample;
  logic [4:0] fall_sample;
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};
  assign {rise_ctl, rise_data} = rise_sample;
  assign {fall_ctl, fall_data} = fall_sample;

  for (genvar i = 0; i < 5; i++) begin : gen_pin
    DELAYG #(
      .DEL_MODE ("SCLK_CENTERED")
    ) input_delay (
      .A (rx_pins[i]),
      .Z (rx_delayed[i])
    );

    IDDRX1F input_ddr (
      .D    (rx_delayed[i]),
      .SCLK (clk_rx),
      .RST  (1'b0),
      .Q0   (rise_sample[i]),
      .Q1   (fall_sample[i])
    );
  end

  // Take the reset through a register of its own, so that rst_rx meets one
  // flip-flop at the port. The MAC then enters and leaves reset a cycle after
  // the receive FIFO's write side, which is in reset and ignores the strobes
  // of that first cycle.
  /* verilator lint_off PROCASSINIT */
  logic reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_rx)
    reset <= rst;

  // Register the byte, valid and error
  logic       in_valid;
  logic       in_error;
  logic [7:0] in_byte;

  always_ff @(posedge clk_rx) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_error <= 1'b0;
    end else begin
      in_valid <= rise_ctl;
      in_error <= rise_ctl ^ fall_ctl;
    end
    in_byte <= {fall_data, rise_data};
  end

  // Frame state
  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;
  state_t      state;
  logic [10:0] count;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        error_seen;
  logic        own_match;
  logic        broadcast_match;
  logic        type_match;
  logic [31:0] tail;
  logic [3:0]  tail_valid;

  crc32 fcs_check (
    .crc_in  (crc),
    .data    (in_byte),
    .crc_out (crc_next)
  );

  logic [7:0] own_byte;
  logic [7:0] type_byte;

  always_comb begin
    own_byte  = 8'h00;
    type_byte = (count == 11'd12) ? ETHERTYPE[15:8] : ETHERTYPE[7:0];
    for (int i = 0; i < 6; i++)
      if (count == 11'(i)) own_byte = CARD_MAC[47-8*i -: 8];
  end

  logic length_ok;
  assign length_ok = (count >= 11'(MIN_BYTES)) && (count <= 11'(MAX_BYTES));

  always_ff @(posedge clk_rx) begin
    frame_start <= 1'b0;
    byte_valid  <= 1'b0;
    frame_end   <= 1'b0;
    if (reset) begin
      state          <= IDLE;
      tail_valid     <= 4'b0;
      frame_good     <= 1'b0;
      frame_filtered <= 1'b0;
    end else begin
      case (state)
        // Accept a preamble of any length, or a bare SFD
        IDLE, PREAMBLE: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (in_byte == 8'hD5) begin
            state           <= DATA;
            frame_start     <= 1'b1;
            count           <= 11'd0;
            crc             <= 32'hFFFF_FFFF;
            error_seen      <= in_error;
            own_match       <= 1'b1;
            broadcast_match <= 1'b1;
            type_match      <= 1'b1;
            tail_valid      <= 4'b0;
          end else if (in_byte == 8'h55) begin
            state <= PREAMBLE;
          end else begin
            state <= DISCARD;
          end
        end

        DATA: begin
          if (in_valid) begin
            if (count != 11'h7FF)
              count <= count + 11'd1;
            crc <= crc_next;
            if (in_error)
              error_seen <= 1'b1;

            // Check destination and EtherType
            if (count < 11'd6) begin
              if (in_byte != own_byte)
                own_match <= 1'b0;
              if (in_byte != 8'hFF)
                broadcast_match <= 1'b0;
            end
            if ((count == 11'd12 || count == 11'd13) && in_byte != type_byte)
              type_match <= 1'b0;

            // Hold back four bytes so the FCS never reaches the FIFO
            if (count >= 11'(KEEP_FROM) && count < 11'(MAX_BYTES + 1)) begin
              tail       <= {tail[23:0], in_byte};
              tail_valid <= {tail_valid[2:0], 1'b1};
              byte_valid <= tail_valid[3];
              byte_data  <= tail[31:24];
            end
          end else begin
            state          <= IDLE;
            frame_end      <= 1'b1;
            frame_good     <= (crc == 32'hDEBB_20E3) && length_ok && !error_seen;
            frame_filtered <= !(own_match || broadcast_match) || !type_match;
          end
        end

        default: begin
          if (!in_valid)
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
