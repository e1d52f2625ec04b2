// Feature buffer side
module feature_side
  import sddmm_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst,
  input  logic                        rst_next,

  // lane reads
  input  logic [BANKS-1:0]            bank_read,
  input  logic [BANKS*10-1:0]         bank_addr,
  output logic [BANKS*WORD_BITS-1:0]  bank_data,

  // loader
  input  logic                        load_valid,
  output logic                        load_ready,
  input  logic                        load_copy,
  input  logic [INDEX_BITS-1:0]       load_vector,
  input  logic [2:0]                  load_word,
  input  logic [DATA_BITS-1:0]        load_data,

  // scrubber
  input  logic                        scrub_valid,
  output logic                        scrub_ready,
  input  logic                        scrub_inject,
  input  logic [3:0]                  scrub_bank,
  input  logic [9:0]                  scrub_addr,
  input  logic [WORD_BITS-1:0]        scrub_mask,
  output logic                        scrub_done,
  output logic [1:0]                  scrub_status,
  output logic [CHECK_BITS-1:0]       scrub_syndrome,
  output logic [DATA_BITS-1:0]        scrub_data
);

  localparam logic [2:0] SCRUB_IDLE     = 3'd0;
  localparam logic [2:0] SCRUB_READ     = 3'd1;
  localparam logic [2:0] SCRUB_WAIT     = 3'd2;
  localparam logic [2:0] SCRUB_CAPTURE  = 3'd3;
  localparam logic [2:0] SCRUB_SYNDROME = 3'd4;
  localparam logic [2:0] SCRUB_DECODE   = 3'd5;
  localparam logic [2:0] SCRUB_WRITE    = 3'd6;

  localparam logic [1:0] STATUS_CLEAN         = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  logic [BANKS-1:0]           read_q;
  logic [BANKS*10-1:0]        address_q;

  logic                       load1_valid;
  logic [3:0]                 load1_bank;
  logic [9:0]                 load1_address;
  logic [DATA_BITS-1:0]       load1_data;
  logic [CHECK_BITS-1:0]      load1_check;
  logic                       load2_valid;
  logic [3:0]                 load2_bank;
  logic [9:0]                 load2_address;
  logic [WORD_BITS-1:0]       load2_word;

  logic [2:0]                 scrub_state;
  logic                       scrub_op_inject;
  logic [3:0]                 scrub_op_bank;
  logic [9:0]                 scrub_op_addr;
  logic [WORD_BITS-1:0]       scrub_op_mask;
  logic [WORD_BITS-1:0]       scrub_word;
  logic [WORD_BITS-1:0]       scrub_write_word;
  logic                       scrub_write_needed;
  logic [CHECK_BITS-1:0]      scrub_recomputed;
  logic [CHECK_BITS-1:0]      check_syndrome;
  logic                       check_single;
  logic                       check_double;
  logic [WORD_BITS-1:0]       check_corrected;
  logic                       scrub_collision;
  logic                       scrub_port;
  logic                       load_stall;

  logic [BANKS-1:0]           port_enable;
  logic                       port_write;
  logic [9:0]                 port_address;
  logic [WORD_BITS-1:0]       port_write_data;
  logic [BANKS*WORD_BITS-1:0] port_read_data;

  // register read commands next to the banks
  always_ff @(posedge clk_core) begin
    if (rst)
      read_q <= '0;
    else
      read_q <= bank_read;
    address_q <= bank_addr;
  end

  // accept a loader word
  always_ff @(posedge clk_core) begin
    if (rst) begin
      load1_valid <= 1'b0;
      load2_valid <= 1'b0;
    end else if (!load_stall) begin
      load1_valid <= load_valid && load_ready;
      load2_valid <= load1_valid;
    end
    if (!load_stall) begin
      load1_bank    <= load_vector[3:0] + 4'(load_word);
      load1_address <= {load_copy, load_vector[9:4], load_word};
      load1_data    <= load_data;
      load2_bank    <= load1_bank;
      load2_address <= load1_address;
      load2_word    <= {load1_check, load1_data};
    end
  end

  // encode on the way in
  secded_encode load_encoder (
    .data  (load1_data),
    .check (load1_check)
  );

  // step the scrubber
  always_ff @(posedge clk_core) begin
    if (rst) begin
      scrub_state <= SCRUB_IDLE;
      scrub_done  <= 1'b0;
    end else begin
      scrub_done <= 1'b0;
      case (scrub_state)
        SCRUB_IDLE:
          if (scrub_valid && scrub_ready)
            scrub_state <= SCRUB_READ;
        SCRUB_READ:
          scrub_state <= SCRUB_WAIT;
        SCRUB_WAIT:
          scrub_state <= SCRUB_CAPTURE;
        SCRUB_CAPTURE:
          scrub_state <= SCRUB_SYNDROME;
        SCRUB_SYNDROME:
          scrub_state <= SCRUB_DECODE;
        SCRUB_DECODE:
          scrub_state <= SCRUB_WRITE;
        SCRUB_WRITE:
          if (!scrub_write_needed || !scrub_collision) begin
            scrub_state <= SCRUB_IDLE;
            scrub_done  <= 1'b1;
          end
        default:
          scrub_state <= SCRUB_IDLE;
      endcase
    end
  end

  // hold the request
  always_ff @(posedge clk_core)
    if (scrub_valid && scrub_ready) begin
      scrub_op_inject <= scrub_inject;
      scrub_op_bank   <= scrub_bank;
      scrub_op_addr   <= scrub_addr;
      scrub_op_mask   <= scrub_mask;
    end

  // capture the word read through port B
  always_ff @(posedge clk_core)
    if (scrub_state == SCRUB_CAPTURE)
      scrub_word <= port_read_data[WORD_BITS*scrub_op_bank +: WORD_BITS];

  // register the syndrome ahead of the decode
  secded_encode scrub_encoder (
    .data  (scrub_word[DATA_BITS-1:0]),
    .check (scrub_recomputed)
  );

  always_ff @(posedge clk_core)
    if (scrub_state == SCRUB_SYNDROME)
      check_syndrome <= scrub_recomputed ^ scrub_word[WORD_BITS-1:DATA_BITS];

  // correct or corrupt
  secded_check scrub_checker (
    .word         (scrub_word),
    .syndrome     (check_syndrome),
    .single_error (check_single),
    .double_error (check_double),
    .corrected    (check_corrected)
  );

  always_ff @(posedge clk_core)
    if (scrub_state == SCRUB_DECODE) begin
      scrub_write_word   <= scrub_op_inject ? (scrub_word ^ scrub_op_mask) : check_corrected;
      scrub_write_needed <= scrub_op_inject || check_single;
      scrub_syndrome     <= check_syndrome;
      scrub_status       <= check_double ? STATUS_UNCORRECTABLE :
                            check_single ? STATUS_CORRECTED : STATUS_CLEAN;
    end

  // The block leaves a read undefined when the other port writes the same
  // address in that cycle, so a port B write waits while port A reads it.
  // Loader words only meet lane reads when a vector of a running copy is
  // fetched again after a double error. Compare against the incoming read
  // commands a cycle ahead, to keep the compare off the block's enable path.
  logic [3:0] next_load_bank;
  logic [9:0] next_load_address;
  logic       load_conflict;
  logic       scrub_conflict;

  assign next_load_bank    = load_stall ? load2_bank : load1_bank;
  assign next_load_address = load_stall ? load2_address : load1_address;

  logic       load_conflict_next;

  assign load_conflict_next = bank_read[next_load_bank] &&
                              (bank_addr[10*next_load_bank +: 10] == next_load_address);

  always_ff @(posedge clk_core)
    if (rst) begin
      load_conflict  <= 1'b0;
      scrub_conflict <= 1'b0;
    end else begin
      load_conflict  <= load_conflict_next;
      scrub_conflict <= bank_read[scrub_op_bank] &&
                        (bank_addr[10*scrub_op_bank +: 10] == scrub_op_addr);
    end

  assign load_stall      = load2_valid && load_conflict;
  assign scrub_collision = scrub_conflict;

  // Load both readies from the next state, so that they leave the side from
  // flip-flops and fall in the first cycle of a reset. Port B is shared by
  // all banks of the side, so a scrub starts only when no loader word was
  // offered in the previous cycle and none is in flight, and the loader is
  // held off until the write-back is done. A scrub therefore waits a cycle
  // after its request, and the loader gives way in the cycle that the scrub
  // is offered.
  logic scrub_idle_next;
  logic load1_valid_next;
  logic load2_valid_next;

  always_comb begin
    case (scrub_state)
      SCRUB_IDLE:  scrub_idle_next = !(scrub_valid && scrub_ready);
      SCRUB_WRITE: scrub_idle_next = !scrub_write_needed || !scrub_collision;
      SCRUB_READ, SCRUB_WAIT, SCRUB_CAPTURE, SCRUB_SYNDROME, SCRUB_DECODE:
                   scrub_idle_next = 1'b0;
      default:     scrub_idle_next = 1'b1;
    endcase
    load1_valid_next = load_stall ? load1_valid : (load_valid && load_ready);
    load2_valid_next = load_stall ? load2_valid : load1_valid;
    if (rst) begin
      scrub_idle_next  = 1'b1;
      load1_valid_next = 1'b0;
      load2_valid_next = 1'b0;
    end
  end

  logic load_ready_next;
  logic scrub_ready_next;

  assign scrub_ready_next = scrub_idle_next && scrub_valid && !load_valid && !load1_valid_next &&
                            !load2_valid_next;
  assign load_ready_next  = scrub_idle_next && !scrub_ready_next &&
                            !(load2_valid_next && load_conflict_next);

  /* verilator lint_off PROCASSINIT */
  logic load_ready_q  = 1'b0;
  logic scrub_ready_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core)
    if (rst_next) begin
      load_ready_q  <= 1'b0;
      scrub_ready_q <= 1'b0;
    end else begin
      load_ready_q  <= load_ready_next;
      scrub_ready_q <= scrub_ready_next;
    end

  assign load_ready  = load_ready_q;
  assign scrub_ready = scrub_ready_q;

`ifdef SIMULATION
  // check the registered readies against the state they were loaded for
  always_ff @(posedge clk_core)
    if (load_ready !== (!rst && scrub_state == SCRUB_IDLE && !load_stall && !scrub_ready))
      $fatal(1, "%m: registered load_ready %b differs from the side state", load_ready);
`endif

  // corrected data of a scrub, for the slow path
  assign scrub_data = scrub_write_word[DATA_BITS-1:0];

  // drive port B
  assign scrub_port = (scrub_state == SCRUB_READ) ||
                      ((scrub_state == SCRUB_WRITE) && scrub_write_needed && !scrub_collision);

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      port_enable[b] = (load2_valid && !load_stall && (load2_bank == 4'(b))) ||
                       (scrub_port && (scrub_op_bank == 4'(b)));
    port_write      = (load2_valid && !load_stall) || (scrub_state == SCRUB_WRITE);
    port_address    = load2_valid ? load2_address : scrub_op_addr;
    port_write_data = load2_valid ? load2_word : scrub_write_word;
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    feature_bank bank (
      .clk_core        (clk_core),
      .read_enable     (read_q[b]),
      .read_address    (address_q[10*b +: 10]),
      .read_data       (bank_data[WORD_BITS*b +: WORD_BITS]),
      .port_enable     (port_enable[b]),
      .port_write      (port_write),
      .port_address    (port_address),
      .port_write_data (port_write_data),
      .port_read_data  (port_read_data[WORD_BITS*b +: WORD_BITS])
    );
  end

endmodule
