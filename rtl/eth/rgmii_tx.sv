// RGMII transmit MAC
module rgmii_tx (
  input  logic        clk_tx,
  input  logic        rst,

  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [31:0] frame_data,
  input  logic        frame_last,
  input  logic [2:0]  frame_bytes,

  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl
);

  localparam int MIN_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;
  state_t      state;
  logic [3:0]  step;
  logic [10:0] sent;
  logic [31:0] word;
  logic [1:0]  index;
  logic [1:0]  final_index;
  logic        word_last;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  data_byte;
  logic [7:0]  crc_byte;
  logic        end_of_word;

  logic       out_enable;
  logic [7:0] out_byte;

  assign data_byte   = word[31 - 8*index -: 8];
  assign crc_byte    = (state == PAD) ? 8'h00 : data_byte;
  assign end_of_word = word_last ? (index == final_index) : (index == 2'd3);

  crc32 fcs_gen (
    .crc_in  (crc),
    .data    (crc_byte),
    .crc_out (crc_next)
  );

  // Run the MAC from its own copy of the reset. The port reset then arrives
  // a cycle ahead of the state it clears, so the registered ask can be
  // dropped in the first cycle of the reset.
  /* verilator lint_off PROCASSINIT */
  logic reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_tx)
    reset <= rst;

  // Ask for a word at the SFD and at each word end, a cycle ahead
  always_ff @(posedge clk_tx) begin
    if (rst || reset)
      frame_ready <= 1'b0;
    else
      frame_ready <= (state == PREAMBLE && step == 4'd6) ||
                     (state == DATA && !word_last && index == 2'd2);
  end

  always_ff @(posedge clk_tx) begin
    if (reset) begin
      state      <= GAP;
      step       <= 4'd0;
      out_enable <= 1'b0;
      out_byte   <= 8'h00;
    end else begin
      case (state)
        IDLE: begin
          out_enable <= 1'b0;
          if (frame_valid) begin
            state <= PREAMBLE;
            step  <= 4'd0;
          end
        end

        // Send seven preamble bytes and the SFD, load the first word
        PREAMBLE: begin
          out_enable <= 1'b1;
          out_byte   <= (step == 4'd7) ? 8'hD5 : 8'h55;
          step       <= step + 4'd1;
          if (step == 4'd7) begin
            state       <= DATA;
            word        <= frame_data;
            word_last   <= frame_last;
            final_index <= 2'(frame_bytes - 3'd1);
            index       <= 2'd2;
            sent        <= 11'd0;
            crc         <= 32'hFFFF_FFFF;
          end
        end

        DATA: begin
          out_enable <= 1'b1;
          out_byte   <= data_byte;
          crc        <= crc_next;
          sent       <= sent + 11'd1;
          index      <= index + 2'd1;
          if (end_of_word) begin
            if (word_last) begin
              if (sent + 11'd1 < 11'(MIN_BYTES))
                state <= PAD;
              else
                state <= FCS;
              step <= 4'd0;
            end else if (frame_valid) begin
              word        <= frame_data;
              word_last   <= frame_last;
              final_index <= 2'(frame_bytes - 3'd1);
              index       <= 2'd0;
            end else begin
              // A missing word can only follow a FIFO clear, which drops
              // the rest of the frame too. Truncate it so the host drops
              // it on its FCS.
              state      <= GAP;
              step       <= 4'd0;
              out_enable <= 1'b0;
            end
          end
        end

        PAD: begin
          out_enable <= 1'b1;
          out_byte   <= 8'h00;
          crc        <= crc_next;
          sent       <= sent + 11'd1;
          if (sent + 11'd1 == 11'(MIN_BYTES))
            state <= FCS;
        end

        FCS: begin
          out_enable <= 1'b1;
          out_byte   <= ~crc[8*step[1:0] +: 8];
          step       <= step + 4'd1;
          if (step == 4'd3) begin
            state <= GAP;
            step  <= 4'd0;
          end
        end

        default: begin
          out_enable <= 1'b0;
          step       <= step + 4'd1;
          if (step == 4'(GAP_BYTES - 1))
            state <= IDLE;
        end
      endcase
    end

    // Idle the pins from the port reset, a cycle ahead of the copy, so that
    // TX_CTL falls as early as it would with the port reset on the state
    if (rst) begin
      out_enable <= 1'b0;
      out_byte   <= 8'h00;
    end
  end

  // Drive the pins
  for (genvar i = 0; i < 4; i++) begin : gen_data
    ODDRX1F data_ddr (
      .SCLK (clk_tx),
      .RST  (1'b0),
      .D0   (out_byte[i]),
      .D1   (out_byte[i+4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F ctl_ddr (
    .SCLK (clk_tx),
    .RST  (1'b0),
    .D0   (out_enable),
    .D1   (out_enable),
    .Q    (rgmii_tx_ctl)
  );

endmodule
