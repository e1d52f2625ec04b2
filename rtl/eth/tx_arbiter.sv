// Transmit frame arbiter
module tx_arbiter #(
  parameter logic [47:0] CARD_MAC  = 48'h025D_D300_0001,
  parameter logic [15:0] ETHERTYPE = 16'h88B5
) (
  input  logic        clk_core,
  input  logic        rst,

  input  logic [47:0] host_mac,

  // handler responses
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [31:0] response_data,
  input  logic        response_last,
  input  logic [2:0]  response_bytes,
  input  logic        response_mark,

  // result path frames
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [31:0] result_data,
  input  logic        result_last,
  input  logic [2:0]  result_bytes,

  // transmit FIFO
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [31:0] fifo_data,
  output logic        fifo_last,
  output logic [2:0]  fifo_bytes,
  output logic        fifo_mark
);

  typedef enum logic [1:0] {IDLE, HEADER, BODY} state_t;
  state_t      state;
  logic        from_result;
  logic [1:0]  word;
  logic [47:0] destination;

  // Ethernet header, two leading pad bytes keep the payload word aligned
  logic [31:0] header_word;

  always_comb begin
    case (word)
      2'd0:    header_word = {16'h0000, destination[47:32]};
      2'd1:    header_word = destination[31:0];
      2'd2:    header_word = CARD_MAC[47:16];
      default: header_word = {CARD_MAC[15:0], ETHERTYPE};
    endcase
  end

  // Pass the granted source through after the header
  always_comb begin
    fifo_valid     = 1'b0;
    fifo_data      = header_word;
    fifo_last      = 1'b0;
    fifo_bytes     = 3'd4;
    fifo_mark      = 1'b0;
    response_ready = 1'b0;
    result_ready   = 1'b0;
    if (!rst) begin
      case (state)
        HEADER: fifo_valid = 1'b1;
        BODY: begin
          if (from_result) begin
            fifo_valid   = result_valid;
            fifo_data    = result_data;
            fifo_last    = result_last;
            fifo_bytes   = result_bytes;
            result_ready = fifo_ready;
          end else begin
            fifo_valid     = response_valid;
            fifo_data      = response_data;
            fifo_last      = response_last;
            fifo_bytes     = response_bytes;
            fifo_mark      = response_mark && response_last;
            response_ready = fifo_ready;
          end
        end
        default: ;
      endcase
    end
  end

  // Grant whole frames, responses first
  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          word        <= 2'd0;
          destination <= host_mac;
          if (response_valid) begin
            state       <= HEADER;
            from_result <= 1'b0;
          end else if (result_valid) begin
            state       <= HEADER;
            from_result <= 1'b1;
          end
        end

        HEADER: begin
          if (fifo_ready) begin
            word <= word + 2'd1;
            if (word == 2'd3)
              state <= BODY;
          end
        end

        default: begin
          if (fifo_valid && fifo_ready && fifo_last)
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
