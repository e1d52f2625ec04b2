// Register-frame handler
module frame_handler #(
  parameter logic [15:0] STATUS_ADDR    = 16'h0008,
  parameter logic [15:0] PASS_INFO_ADDR = 16'h000C,
  parameter logic [15:0] CONTROL_ADDR   = 16'h0014,
  parameter logic [15:0] OVERFLOWS_ADDR = 16'h005C
) (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        rst_next,

  // received frames
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  input  logic [10:0] rx_length,

  // responses
  output logic        response_valid,
  input  logic        response_ready,
  output logic [31:0] response_data,
  output logic        response_last,
  output logic [2:0]  response_bytes,
  output logic        response_mark,
  output logic [47:0] host_mac,
  input  logic        mark_sent,
  output logic        core_reset_request,

  // register bus
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [3:0]  reg_rsp_status,

  // pass sequencer
  output logic        pass_cmd_valid,
  output logic [1:0]  pass_cmd,
  output logic [15:0] pass_cmd_tile,
  input  logic        pass_cmd_ready,
  input  logic        pass_rsp_valid,
  input  logic [3:0]  pass_rsp_status,
  input  logic [15:0] pass_rsp_pass,
  input  logic [15:0] pass_rsp_run,
  input  logic [2:0]  pass_rsp_state,

  // memory-write protection
  input  logic        pass_running,
  input  logic [5*21-1:0] region_base_line,
  input  logic [5*21-1:0] region_limit_line,
  input  logic        sdram_ready,

  // memory hub client
  output logic        hub_req_valid,
  input  logic        hub_req_ready,
  output logic        hub_req_write,
  output logic [20:0] hub_req_line,
  output logic        hub_wr_valid,
  input  logic        hub_wr_ready,
  output logic [63:0] hub_wr_data,
  input  logic        hub_wr_ack,
  input  logic        hub_rd_valid,
  input  logic [63:0] hub_rd_data,
  input  logic [20:0] hub_rd_line,
  input  logic [2:0]  hub_rd_beat,
  output logic        hub_rd_credit,
  input  logic        hub_abort,

  // flash engine
  output logic        flash_cmd_valid,
  input  logic        flash_cmd_ready,
  output logic [31:0] flash_cmd_head,
  output logic [31:0] flash_cmd_address,
  output logic [15:0] flash_cmd_body_length,
  output logic        flash_data_valid,
  output logic [5:0]  flash_data_index,
  output logic [31:0] flash_data_word,
  input  logic        flash_rsp_valid,
  input  logic [3:0]  flash_rsp_status,
  input  logic        flash_read_valid,
  input  logic [5:0]  flash_read_index,
  input  logic [31:0] flash_read_word,

  input  logic [31:0] frames_overflowed,
  output logic [31:0] requests_refused
);

  // Opcodes and status codes
  localparam logic [7:0] OP_REG_WRITE   = 8'h01;
  localparam logic [7:0] OP_REG_READ    = 8'h02;
  localparam logic [7:0] OP_MEM_WRITE   = 8'h03;
  localparam logic [7:0] OP_MEM_READ    = 8'h04;
  localparam logic [7:0] OP_PASS_START  = 8'h10;
  localparam logic [7:0] OP_PASS_STOP   = 8'h11;
  localparam logic [7:0] OP_PASS_RESUME = 8'h12;
  localparam logic [7:0] OP_FLASH       = 8'h30;
  localparam logic [7:0] FLASH_READ     = 8'd3;

  localparam logic [3:0] OK               = 4'd0;
  localparam logic [3:0] BAD_VERSION      = 4'd1;
  localparam logic [3:0] BAD_OPCODE       = 4'd2;
  localparam logic [3:0] BAD_LENGTH       = 4'd3;
  localparam logic [3:0] BAD_ALIGN        = 4'd4;
  localparam logic [3:0] BAD_ADDRESS      = 4'd5;
  localparam logic [3:0] REGION_BUSY      = 4'd6;
  localparam logic [3:0] MEMORY_NOT_READY = 4'd7;
  localparam logic [3:0] READ_ONLY        = 4'd10;
  localparam logic [3:0] READ_BUSY        = 4'd15;

  // Response buffer: body word i is in bank i[0] at pair base + i[8:1].
  // The kept control response has its own area.
  localparam logic [7:0] WORK_BASE = 8'd0;
  localparam logic [7:0] KEPT_BASE = 8'd160;

  // Give up on read lines this many cycles after a hub abort
  localparam int ABORT_WAIT = 1023;

  typedef enum logic [4:0] {
    HEAD_SOURCE, HEAD_TYPE, HEAD_OPCODE, HEAD_LENGTH, DECODE,
    REG_ADDRESS, REG_VALUE, REG_BUS, REG_ANSWER,
    MEM_ADDRESS, MEM_LENGTH, MEM_RANGE, MEM_CHECK, WRITE_REQUEST, WRITE_DATA, WRITE_ACKS,
    READ_REQUEST, READ_DATA,
    PASS_TILE, PASS_COMMAND, PASS_ANSWER,
    FLASH_HEAD, FLASH_ADDRESS, FLASH_DATA, FLASH_COMMAND, FLASH_ANSWER,
    DRAIN, SEND, CREDIT, RESET_WAIT
  } state_t;

  state_t state;

  // ------------------------------------------------------------------ request

  logic [31:0] source_word;
  logic [7:0]  version;
  logic [7:0]  opcode;
  logic [15:0] sequence_number;
  logic [15:0] body_length;
  logic        frame_done;
  logic        take;

  // Response being built or sent
  logic [7:0]  answer_opcode;
  logic [15:0] answer_sequence;
  logic [3:0]  answer_status;
  logic [15:0] answer_length;
  logic [7:0]  answer_base;
  logic        answer_keep;
  logic        answer_read;
  logic        read_busy;
  logic        resend;
  logic        pass_info;
  logic        reset_bit;
  logic        reset_armed;

  // Kept control response
  logic        kept_valid;
  logic [15:0] kept_sequence;
  logic [7:0]  kept_opcode;
  logic [3:0]  kept_status;
  logic [15:0] kept_length;

  // Entry and memory state
  logic [6:0]  entries;
  logic [6:0]  entry;
  logic [15:0] written;
  logic [31:0] address;
  logic [15:0] mem_bytes;
  logic [4:0]  lines;
  logic [4:0]  line;
  logic [2:0]  beat;
  logic        beat_half;
  logic [31:0] beat_low;
  logic        beat_full;
  logic [4:0]  outstanding;
  logic [4:0]  arrived;
  logic        aborted;
  logic [9:0]  abort_timer;
  logic [5:0]  credits;
  logic        line_done;

  assign take      = rx_valid && rx_ready;
  assign line_done = hub_rd_valid && hub_rd_beat == 3'd7;

  // Decode checks in the order of the frame codec
  logic        is_control;
  logic [3:0]  decode_status;
  logic [15:0] payload_room;

  assign payload_room = 16'(rx_length) - 16'd16;

  always_comb begin
    is_control    = 1'b0;
    decode_status = OK;
    case (opcode)
      OP_REG_WRITE: begin
        is_control = 1'b1;
        if (body_length[2:0] != 3'd0 || body_length == 16'd0 || body_length > 16'd512)
          decode_status = BAD_LENGTH;
      end
      OP_REG_READ: begin
        is_control = 1'b1;
        if (body_length[1:0] != 2'd0 || body_length == 16'd0 || body_length > 16'd256)
          decode_status = BAD_LENGTH;
      end
      OP_MEM_WRITE:
        if (body_length < 16'd68 || body_length > 16'd1028)
          decode_status = BAD_LENGTH;
      OP_MEM_READ:
        if (body_length != 16'd8)
          decode_status = BAD_LENGTH;
      OP_PASS_START, OP_PASS_STOP: begin
        is_control = 1'b1;
        if (body_length != 16'd0)
          decode_status = BAD_LENGTH;
      end
      OP_PASS_RESUME: begin
        is_control = 1'b1;
        if (body_length != 16'd4)
          decode_status = BAD_LENGTH;
      end
      OP_FLASH: begin
        is_control = 1'b1;
        if (body_length < 16'd8)
          decode_status = BAD_LENGTH;
      end
      default:
        decode_status = BAD_OPCODE;
    endcase
    if (body_length > payload_room)
      decode_status = BAD_LENGTH;
    if (version != 8'd1)
      decode_status = BAD_VERSION;
  end

  // Memory checks: alignment, range, protected regions, SDRAM state
  logic [20:0] first_line;
  logic [20:0] request_line;
  logic        taken_q;
  logic        line_step;
  logic        write_step_q;
  logic [21:0] end_line;
  logic [32:0] end_address;
  logic        overlap;
  logic [3:0]  memory_status;

  assign first_line = address[26:6];

  // Register the end of the access, so the range checks start from flops
  always_ff @(posedge clk_core) begin
    end_line    <= {1'b0, first_line} + {12'd0, mem_bytes[15:6]};
    end_address <= {1'b0, address} + {17'd0, mem_bytes};
  end

  always_comb begin
    overlap = 1'b0;
    for (int r = 0; r < 5; r++) begin
      if (region_base_line[21*r +: 21] < region_limit_line[21*r +: 21] &&
          {1'b0, first_line} < {1'b0, region_limit_line[21*r +: 21]} &&
          end_line > {1'b0, region_base_line[21*r +: 21]})
        overlap = 1'b1;
    end
  end

  always_comb begin
    memory_status = OK;
    if (address[5:0] != 6'd0 || mem_bytes[5:0] != 6'd0)
      memory_status = BAD_ALIGN;
    else if (end_address > 33'h0_0800_0000)
      memory_status = BAD_ADDRESS;
    else if (opcode == OP_MEM_WRITE && pass_running && overlap)
      memory_status = REGION_BUSY;
    else if (!sdram_ready)
      memory_status = MEMORY_NOT_READY;
  end

  // RX_OVERFLOWS is answered here. The bus access still goes out, and its
  // answer is replaced.
  logic        own_register;
  logic [31:0] overflows_held;
  logic [31:0] answer_rdata;
  logic [3:0]  answer_rsp_status;

  always_ff @(posedge clk_core) begin
    overflows_held <= frames_overflowed;
    if (state == REG_BUS)
      own_register <= reg_addr == OVERFLOWS_ADDR;
  end

  assign answer_rdata      = own_register ? overflows_held : reg_rsp_rdata;
  assign answer_rsp_status = !own_register ? reg_rsp_status : reg_write ? READ_ONLY : OK;

  // ------------------------------------------------------------ response buffer

  logic [31:0] even_bank [256];
  logic [31:0] odd_bank  [256];
  logic        even_we;
  logic        odd_we;
  logic [7:0]  even_waddr;
  logic [7:0]  odd_waddr;
  logic [31:0] even_wdata;
  logic [31:0] odd_wdata;
  logic [7:0]  even_raddr;
  logic [7:0]  odd_raddr;
  logic [31:0] even_q;
  logic [31:0] odd_q;

  always_ff @(posedge clk_core) begin
    if (even_we)
      even_bank[even_waddr] <= even_wdata;
    even_q <= even_bank[even_raddr];
  end

  always_ff @(posedge clk_core) begin
    if (odd_we)
      odd_bank[odd_waddr] <= odd_wdata;
    odd_q <= odd_bank[odd_raddr];
  end

  function automatic logic [31:0] swap(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // Read data: beat k of line n is body words 1 + 16n + 2k and 2 + 16n + 2k
  logic [3:0] rd_offset;
  logic [7:0] rd_pair;
  logic       rd_take;

  assign rd_offset = 4'(hub_rd_line - first_line);
  assign rd_pair   = {1'b0, rd_offset, hub_rd_beat};
  assign rd_take   = hub_rd_valid && !aborted && (state == READ_REQUEST || state == READ_DATA);

  // Write body words
  always_comb begin
    even_we    = 1'b0;
    odd_we     = 1'b0;
    even_waddr = answer_base + {2'd0, entry[6:1]};
    odd_waddr  = answer_base + {2'd0, entry[6:1]};
    even_wdata = answer_rdata;
    odd_wdata  = answer_rdata;
    if (rd_take) begin
      odd_we     = 1'b1;
      odd_waddr  = WORK_BASE + rd_pair;
      odd_wdata  = swap(hub_rd_data[31:0]);
      even_we    = 1'b1;
      even_waddr = WORK_BASE + rd_pair + 8'd1;
      even_wdata = swap(hub_rd_data[63:32]);
    end else begin
      case (state)
        REG_ANSWER: begin
          if (pass_info) begin
            even_we    = reg_rsp_valid && reg_addr == PASS_INFO_ADDR;
            even_waddr = answer_base;
            even_wdata = {reg_rsp_rdata[15:0], reg_rsp_rdata[31:16]};
            odd_we     = reg_rsp_valid && reg_addr != PASS_INFO_ADDR;
            odd_waddr  = answer_base;
            odd_wdata  = {5'd0, reg_rsp_rdata[2:0], 24'd0};
          end else if (reg_rsp_valid && !reg_write) begin
            even_we = !entry[0];
            odd_we  = entry[0];
          end
        end
        MEM_CHECK: begin
          even_we    = opcode == OP_MEM_READ;
          even_waddr = WORK_BASE;
          even_wdata = address;
        end
        WRITE_ACKS: begin
          even_we    = 1'b1;
          even_waddr = WORK_BASE;
          even_wdata = address;
        end
        PASS_ANSWER: begin
          even_we    = pass_rsp_valid;
          even_waddr = answer_base;
          even_wdata = {pass_rsp_pass, pass_rsp_run};
          odd_we     = pass_rsp_valid;
          odd_waddr  = answer_base;
          odd_wdata  = {5'd0, pass_rsp_state, 24'd0};
        end
        // Flash address in body word 0, read word k in body word k + 1
        FLASH_ANSWER: begin
          even_we    = flash_rsp_valid || (flash_read_valid && flash_read_index[0]);
          even_waddr = answer_base + (flash_rsp_valid ? 8'd0 : 8'(({1'b0, flash_read_index} + 7'd1) >> 1));
          even_wdata = flash_rsp_valid ? address : flash_read_word;
          odd_we     = flash_read_valid && !flash_read_index[0];
          odd_waddr  = answer_base + {3'd0, flash_read_index[5:1]};
          odd_wdata  = flash_read_word;
        end
        DRAIN: begin
          even_we    = opcode == OP_REG_WRITE && !resend;
          even_waddr = answer_base;
          even_wdata = {written, 16'd0};
        end
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------------ sender

  logic [8:0]  send_index;
  logic [8:0]  send_words;
  logic [1:0]  send_step;
  logic [15:0] body_left;

  assign send_words = 9'((answer_length + 16'd3) >> 2);

  always_comb begin
    even_raddr = answer_base + send_index[8:1];
    odd_raddr  = answer_base + send_index[8:1];
  end

  // Header words, then body words read one at a time
  logic        send_valid;
  logic        send_ready;
  logic [31:0] send_data;
  logic        send_last;
  logic [2:0]  send_bytes;
  logic        send_mark;
  logic        send_read;

  always_comb begin
    send_valid = 1'b0;
    send_data  = send_index[0] ? odd_q : even_q;
    send_last  = 1'b0;
    send_bytes = 3'd4;
    send_mark  = 1'b0;
    send_read  = answer_read;
    if (!rst && state == SEND) begin
      case (send_step)
        2'd0: begin
          send_valid = 1'b1;
          send_data  = {8'd1, answer_opcode | 8'h80, answer_sequence};
        end
        2'd1: begin
          send_valid = 1'b1;
          send_data  = {answer_length, 12'd0, answer_status};
          send_last  = answer_length == 16'd0;
          send_mark  = reset_armed;
        end
        2'd2: ;
        default: begin
          send_valid = 1'b1;
          send_last  = body_left <= 16'd4;
          send_bytes = (body_left >= 16'd4) ? 3'd4 : 3'(body_left);
          send_mark  = reset_armed;
        end
      endcase
    end
  end

  logic read_queued;

  // Queue whole responses, so that a response waiting behind a flag frame
  // does not hold up the requests behind it
  response_queue #(.DEPTH(512)) responses (
    .clk_core       (clk_core),
    .rst            (rst),
    .push_valid     (send_valid),
    .push_ready     (send_ready),
    .push_data      (send_data),
    .push_last      (send_last),
    .push_bytes     (send_bytes),
    .push_mark      (send_mark),
    .push_read      (send_read),
    .read_queued    (read_queued),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_last  (response_last),
    .response_bytes (response_bytes),
    .response_mark  (response_mark)
  );

  // ------------------------------------------------------------ next state

  logic pass_opcode;
  logic kept_match;

  assign pass_opcode = opcode == OP_PASS_START || opcode == OP_PASS_STOP || opcode == OP_PASS_RESUME;
  assign kept_match  = is_control && kept_valid && sequence_number == kept_sequence;

  state_t      state_next;
  logic        frame_done_next;
  logic        beat_full_next;
  logic        aborted_next;
  logic [4:0]  line_next;
  logic [4:0]  lines_next;
  logic        taken_next;
  logic        write_step_next;
  logic [5:0]  credits_next;

  always_comb begin
    state_next      = state;
    frame_done_next = frame_done;
    beat_full_next  = beat_full;
    aborted_next    = aborted;
    line_next       = line;
    lines_next      = lines;

    if (take && rx_last)
      frame_done_next = 1'b1;

    case (state)
      // Header
      HEAD_SOURCE: if (take) state_next = HEAD_TYPE;
      HEAD_TYPE:   if (take) state_next = HEAD_OPCODE;
      HEAD_OPCODE: if (take) state_next = HEAD_LENGTH;
      HEAD_LENGTH: if (take) state_next = DECODE;

      DECODE: begin
        beat_full_next = 1'b0;
        aborted_next   = 1'b0;
        line_next      = 5'd0;
        if (decode_status != OK) begin
          if (pass_opcode)
            state_next = REG_BUS;
          else
            state_next = DRAIN;
        end else if (kept_match) begin
          state_next = DRAIN;
        end else begin
          case (opcode)
            OP_REG_WRITE, OP_REG_READ: state_next = REG_ADDRESS;
            OP_MEM_WRITE, OP_MEM_READ: state_next = MEM_ADDRESS;
            OP_PASS_RESUME:            state_next = PASS_TILE;
            OP_FLASH:                  state_next = FLASH_HEAD;
            default:                   state_next = PASS_COMMAND;
          endcase
        end
      end

      // Register entries
      REG_ADDRESS: begin
        if (take && opcode == OP_REG_WRITE)
          state_next = REG_VALUE;
        else if (take)
          state_next = REG_BUS;
      end

      REG_VALUE: if (take) state_next = REG_BUS;
      REG_BUS:   if (reg_ready) state_next = REG_ANSWER;

      REG_ANSWER: if (reg_rsp_valid) begin
        if (pass_info && reg_addr == PASS_INFO_ADDR)
          state_next = REG_BUS;
        else if (pass_info)
          state_next = DRAIN;
        else if (answer_rsp_status != OK || entry + 7'd1 == entries)
          state_next = DRAIN;
        else
          state_next = REG_ADDRESS;
      end

      // Memory request body and checks
      MEM_ADDRESS: begin
        if (take && opcode == OP_MEM_READ)
          state_next = MEM_LENGTH;
        else if (take)
          state_next = MEM_RANGE;
      end

      MEM_LENGTH: begin
        if (take && (rx_data[31:16] < 16'd64 || rx_data[31:16] > 16'd1024))
          state_next = DRAIN;
        else if (take)
          state_next = MEM_RANGE;
      end

      MEM_RANGE: state_next = MEM_CHECK;

      MEM_CHECK: begin
        lines_next = mem_bytes[10:6];
        if (memory_status != OK || read_busy)
          state_next = DRAIN;
        else if (opcode == OP_MEM_READ)
          state_next = READ_REQUEST;
        else
          state_next = WRITE_REQUEST;
      end

      // Memory write
      WRITE_REQUEST: begin
        if (hub_abort || !sdram_ready)
          state_next = DRAIN;
        else if (line == lines)
          state_next = WRITE_ACKS;
        else if (taken_q)
          state_next = WRITE_DATA;
      end

      WRITE_DATA: begin
        if (take && beat_half)
          beat_full_next = 1'b1;
        if (hub_wr_valid && hub_wr_ready) begin
          beat_full_next = 1'b0;
          if (beat == 3'd7) begin
            line_next  = line + 5'd1;
            state_next = WRITE_REQUEST;
          end
        end
        if (hub_abort)
          state_next = DRAIN;
      end

      WRITE_ACKS: if (hub_abort || outstanding == 5'd0) state_next = DRAIN;

      // Memory read
      READ_REQUEST: begin
        if (taken_q) begin
          line_next = line + 5'd1;
          if (line + 5'd1 == lines)
            state_next = READ_DATA;
        end
        if (hub_abort) begin
          aborted_next = 1'b1;
          state_next   = READ_DATA;
        end
      end

      READ_DATA: begin
        if (hub_abort)
          aborted_next = 1'b1;
        if (aborted ? abort_timer == 10'(ABORT_WAIT) : arrived == lines)
          state_next = DRAIN;
      end

      // Pass requests
      PASS_TILE:    if (take) state_next = PASS_COMMAND;
      PASS_COMMAND: if (pass_cmd_ready) state_next = PASS_ANSWER;
      PASS_ANSWER:  if (pass_rsp_valid) state_next = DRAIN;

      // Flash requests
      FLASH_HEAD: if (take) state_next = FLASH_ADDRESS;

      FLASH_ADDRESS: begin
        if (take && entries == 7'd0)
          state_next = FLASH_COMMAND;
        else if (take)
          state_next = FLASH_DATA;
      end

      FLASH_DATA:    if (take && entry + 7'd1 == entries) state_next = FLASH_COMMAND;
      FLASH_COMMAND: if (flash_cmd_ready) state_next = FLASH_ANSWER;
      FLASH_ANSWER:  if (flash_rsp_valid) state_next = DRAIN;

      // Rest of the frame, then the response
      DRAIN: if (frame_done || (take && rx_last)) begin
        frame_done_next = 1'b0;
        state_next      = SEND;
      end

      SEND: begin
        if (send_ready && send_step == 2'd1 && answer_length == 16'd0)
          state_next = CREDIT;
        if (send_ready && send_step == 2'd3 && send_index + 9'd1 == send_words)
          state_next = CREDIT;
      end

      CREDIT: begin
        if (credits == 6'd0 && reset_armed)
          state_next = RESET_WAIT;
        else if (credits == 6'd0)
          state_next = HEAD_SOURCE;
      end

      default: ;
    endcase

    if (rst) begin
      state_next      = HEAD_SOURCE;
      frame_done_next = 1'b0;
      beat_full_next  = beat_full;
      aborted_next    = 1'b0;
      line_next       = line;
      lines_next      = lines;
    end
  end

  always_ff @(posedge clk_core) begin
    state      <= state_next;
    frame_done <= frame_done_next;
    beat_full  <= beat_full_next;
    aborted    <= aborted_next;
    line       <= line_next;
    lines      <= lines_next;
  end

  // ------------------------------------------------------------- bus outputs

  // Decide the states that drive an output in the next cycle straight from
  // the transitions into them and out of them. A compare of state_next would
  // put the encoder and decoder of the extracted state machine in series,
  // four LUT levels more from the inputs.
  logic word_state_next;
  logic write_data_next;
  logic credit_next;
  logic pass_command_next;
  logic flash_command_next;
  logic offer_next;

  always_comb begin
    word_state_next =
        state == HEAD_SOURCE || state == HEAD_TYPE || state == HEAD_OPCODE ||
        state == FLASH_HEAD ||
        (state == HEAD_LENGTH && !take) ||
        (state == DECODE && !(decode_status != OK && pass_opcode) &&
         !(decode_status == OK && !kept_match &&
           (opcode == OP_PASS_START || opcode == OP_PASS_STOP))) ||
        (state == REG_ADDRESS && !(take && opcode != OP_REG_WRITE)) ||
        (state == REG_VALUE && !take) ||
        (state == REG_ANSWER && reg_rsp_valid && !(pass_info && reg_addr == PASS_INFO_ADDR)) ||
        (state == MEM_ADDRESS && !(take && opcode != OP_MEM_READ)) ||
        (state == MEM_LENGTH && !(take && rx_data[31:16] >= 16'd64 && rx_data[31:16] <= 16'd1024)) ||
        (state == MEM_CHECK && (memory_status != OK || read_busy)) ||
        (state == WRITE_REQUEST && (hub_abort || !sdram_ready)) ||
        (state == WRITE_DATA && hub_abort) ||
        (state == WRITE_ACKS && (hub_abort || outstanding == 5'd0)) ||
        (state == READ_DATA && (aborted ? abort_timer == 10'(ABORT_WAIT) : arrived == lines)) ||
        (state == PASS_TILE && !take) ||
        (state == PASS_ANSWER && pass_rsp_valid) ||
        (state == FLASH_ADDRESS && !(take && entries == 7'd0)) ||
        (state == FLASH_DATA && !(take && entry + 7'd1 == entries)) ||
        (state == FLASH_ANSWER && flash_rsp_valid) ||
        (state == DRAIN && !(frame_done || (take && rx_last))) ||
        (state == CREDIT && credits == 6'd0 && !reset_armed);

    write_data_next =
        (state == WRITE_REQUEST && !hub_abort && sdram_ready && line != lines && taken_q) ||
        (state == WRITE_DATA && !hub_abort && !(hub_wr_valid && hub_wr_ready && beat == 3'd7));

    credit_next =
        (state == SEND && send_ready &&
         ((send_step == 2'd1 && answer_length == 16'd0) ||
          (send_step == 2'd3 && send_index + 9'd1 == send_words))) ||
        (state == CREDIT && credits != 6'd0);

    pass_command_next =
        (state == DECODE && decode_status == OK && !kept_match &&
         (opcode == OP_PASS_START || opcode == OP_PASS_STOP)) ||
        (state == PASS_TILE && take) ||
        (state == PASS_COMMAND && !pass_cmd_ready);

    flash_command_next =
        (state == FLASH_ADDRESS && take && entries == 7'd0) ||
        (state == FLASH_DATA && take && entry + 7'd1 == entries) ||
        (state == FLASH_COMMAND && !flash_cmd_ready);

    // Leave out the step from the last beat of a write line, which withdraws
    // the request for a cycle anyway, so the hub's write ready does not
    // reach the offer
    offer_next = !aborted_next && !taken_next &&
                 ((state == MEM_CHECK && memory_status == OK && !read_busy &&
                   line != mem_bytes[10:6]) ||
                  (state == WRITE_REQUEST && !hub_abort && sdram_ready && line != lines &&
                   !taken_q) ||
                  (state == READ_REQUEST && !hub_abort &&
                   (taken_q ? line + 5'd1 != lines : line != lines)));
  end

  // Load the valid and ready outputs from the next state, so that each
  // matches the decode of the state registers in every cycle. They are
  // cleared from the core reset a cycle ahead of the handler's own copy,
  // so they are low in the first cycle of rst as well.
  always_ff @(posedge clk_core) begin
    rx_ready <= !rst_next && !frame_done_next &&
                (rst || word_state_next || (write_data_next && !beat_full_next));

    hub_req_valid <= !rst_next && !rst && offer_next;

    hub_wr_valid    <= !rst_next && !rst && write_data_next && beat_full_next;
    hub_rd_credit   <= !rst_next && !rst && credit_next && credits_next != 6'd0;
    pass_cmd_valid  <= !rst_next && !rst && pass_command_next;
    flash_cmd_valid <= !rst_next && !rst && flash_command_next;
  end

`ifdef SIMULATION
  // Check the output states against the next state itself
  always_ff @(posedge clk_core) begin
    if (!rst && (word_state_next != (state_next == HEAD_SOURCE || state_next == HEAD_TYPE ||
                                     state_next == HEAD_OPCODE || state_next == HEAD_LENGTH ||
                                     state_next == REG_ADDRESS || state_next == REG_VALUE ||
                                     state_next == MEM_ADDRESS || state_next == MEM_LENGTH ||
                                     state_next == PASS_TILE || state_next == FLASH_HEAD ||
                                     state_next == FLASH_ADDRESS || state_next == FLASH_DATA ||
                                     state_next == DRAIN) ||
                 write_data_next != (state_next == WRITE_DATA) ||
                 credit_next != (state_next == CREDIT) ||
                 offer_next != ((state_next == WRITE_REQUEST || state_next == READ_REQUEST) &&
                                !aborted_next && line_next != lines_next && !taken_next &&
                                !write_step_next) ||
                 pass_command_next != (state_next == PASS_COMMAND) ||
                 flash_command_next != (state_next == FLASH_COMMAND)))
      $fatal(1, "%m: an output state differs from the next state %0d in state %0d",
             state_next, state);
  end
`endif

  assign hub_req_write = state == WRITE_REQUEST;
  assign hub_req_line  = request_line;
  assign line_step     = write_step_q || (state == READ_REQUEST && taken_q);

  // Keep the requested line in a register that moves with line, so that no
  // adder lies between the handler and the hub's offer. After the last beat
  // of a write line it moves a cycle late, and the next request waits for it. The take is
  // registered before it moves the request on, so that the hub's ready only
  // reaches flip-flops here. The request is withdrawn in that cycle, while it
  // still shows the taken line.
  assign taken_next      = !rst && hub_req_valid && hub_req_ready;
  assign write_step_next = !rst && state == WRITE_DATA && hub_wr_valid && hub_wr_ready &&
                           beat == 3'd7;

  always_ff @(posedge clk_core) begin
    taken_q      <= taken_next;
    write_step_q <= write_step_next;
    if (state != WRITE_REQUEST && state != WRITE_DATA && state != READ_REQUEST)
      request_line <= first_line;
    else if (line_step)
      request_line <= request_line + 21'd1;
  end

  assign pass_cmd = opcode[1:0];

  assign flash_cmd_address     = address;
  assign flash_cmd_body_length = body_length;

  // Register the flash data words. Each reaches the engine's buffer a cycle
  // after it is taken, and the last one in the cycle in which the command
  // is first offered, before the engine can read it.
  always_ff @(posedge clk_core) begin
    flash_data_valid <= state == FLASH_DATA && take;
    flash_data_index <= entry[5:0];
    flash_data_word  <= rx_data;
  end

  // Count writes waiting for their acknowledge
  always_ff @(posedge clk_core) begin
    if (rst || hub_abort)
      outstanding <= 5'd0;
    else
      outstanding <= outstanding + 5'(taken_q && hub_req_write)
                                 - 5'(hub_wr_ack);
  end

  // Return read credit once a response has gone, and at once for a line
  // that arrives after its request was given up
  logic line_stray;

  assign line_stray = line_done && state != READ_REQUEST && state != READ_DATA;

  always_comb begin
    if (rst)
      credits_next = 6'd0;
    else if (state == DRAIN && opcode == OP_MEM_READ && (frame_done || (take && rx_last)))
      credits_next = credits + {1'b0, arrived} + 6'(line_stray);
    else
      credits_next = credits + 6'(line_stray) - 6'(hub_rd_credit);
  end

  always_ff @(posedge clk_core)
    credits <= credits_next;

  // ------------------------------------------------------------------ control

  always_ff @(posedge clk_core) begin
    if (rst) begin
      kept_valid         <= 1'b0;
      reset_armed        <= 1'b0;
      core_reset_request <= 1'b0;
      requests_refused   <= 32'd0;
      reg_valid          <= 1'b0;
      host_mac           <= 48'hFFFF_FFFF_FFFF;
    end else begin
      if (reset_armed && mark_sent)
        core_reset_request <= 1'b1;

      case (state)
        // Header
        HEAD_SOURCE: if (take)
          source_word <= rx_data;

        HEAD_TYPE: if (take)
          host_mac <= {source_word, rx_data[31:16]};

        HEAD_OPCODE: if (take) begin
          version         <= rx_data[31:24];
          opcode          <= rx_data[23:16];
          sequence_number <= rx_data[15:0];
        end

        HEAD_LENGTH: if (take)
          body_length <= rx_data[31:16];

        // Refuse, answer again from the kept response, or execute
        DECODE: begin
          answer_opcode   <= opcode;
          answer_sequence <= sequence_number;
          answer_status   <= decode_status;
          answer_length   <= (opcode == OP_REG_WRITE) ? 16'd2 : 16'd0;
          answer_base     <= WORK_BASE;
          answer_keep     <= 1'b0;
          resend          <= 1'b0;
          pass_info       <= 1'b0;
          entry           <= 7'd0;
          written         <= 16'd0;
          beat            <= 3'd0;
          beat_half       <= 1'b0;
          arrived         <= 5'd0;
          abort_timer     <= 10'd0;
          // A refused pass request still reports the pass, run and state
          if (decode_status != OK) begin
            if (pass_opcode) begin
              answer_length <= 16'd6;
              pass_info     <= 1'b1;
              reg_addr      <= PASS_INFO_ADDR;
              reg_write     <= 1'b0;
              reg_valid     <= 1'b1;
            end
          end else if (kept_match) begin
            answer_opcode <= kept_opcode;
            answer_status <= kept_status;
            answer_length <= kept_length;
            answer_base   <= KEPT_BASE;
            resend        <= 1'b1;
          end else begin
            if (is_control) begin
              answer_base <= KEPT_BASE;
              answer_keep <= 1'b1;
            end
            case (opcode)
              OP_REG_WRITE: entries   <= body_length[9:3];
              OP_REG_READ:  entries   <= body_length[8:2];
              OP_MEM_WRITE: mem_bytes <= body_length - 16'd4;
              OP_FLASH:     entries   <= (body_length > 16'd264) ? 7'd64 :
                                         7'((body_length - 16'd8) >> 2);
              OP_MEM_READ, OP_PASS_RESUME: ;
              default:      pass_cmd_tile <= 16'd0;
            endcase
          end
        end

        // Register entries, one bus access each
        REG_ADDRESS: if (take) begin
          reg_addr  <= rx_data[31:16];
          reg_write <= opcode == OP_REG_WRITE;
          reg_wdata <= 32'd0;
          if (opcode != OP_REG_WRITE)
            reg_valid <= 1'b1;
        end

        // Hold back the core reset bit until the response has been sent
        REG_VALUE: if (take) begin
          reg_wdata <= rx_data;
          reset_bit <= reg_addr == CONTROL_ADDR && rx_data[0];
          if (reg_addr == CONTROL_ADDR)
            reg_wdata[0] <= 1'b0;
          reg_valid <= 1'b1;
        end

        REG_BUS: if (reg_ready)
          reg_valid <= 1'b0;

        REG_ANSWER: if (reg_rsp_valid) begin
          if (pass_info) begin
            if (reg_addr == PASS_INFO_ADDR) begin
              reg_addr  <= STATUS_ADDR;
              reg_valid <= 1'b1;
            end
          end else if (answer_rsp_status != OK) begin
            answer_status <= answer_rsp_status;
          end else begin
            if (reg_write) begin
              written <= written + 16'd1;
              if (reset_bit)
                reset_armed <= 1'b1;
            end
            entry <= entry + 7'd1;
            if (entry + 7'd1 == entries)
              answer_length <= reg_write ? 16'd2 : {7'd0, entries, 2'd0};
          end
        end

        // Memory request body
        MEM_ADDRESS: if (take)
          address <= rx_data;

        MEM_LENGTH: if (take) begin
          mem_bytes <= rx_data[31:16];
          if (rx_data[31:16] < 16'd64 || rx_data[31:16] > 16'd1024)
            answer_status <= BAD_LENGTH;
        end

        // Decide a read's refusal a cycle ahead, off the state decode
        MEM_RANGE:
          read_busy <= opcode == OP_MEM_READ && read_queued;

        MEM_CHECK: begin
          if (memory_status != OK)
            answer_status <= memory_status;
          else if (read_busy)
            answer_status <= READ_BUSY;
        end

        // Memory write: a request, then eight beats, for every line
        WRITE_REQUEST: if (hub_abort || !sdram_ready)
          answer_status <= MEMORY_NOT_READY;

        WRITE_DATA: begin
          if (take) begin
            beat_half <= !beat_half;
            if (!beat_half)
              beat_low <= rx_data;
            else
              hub_wr_data <= {swap(rx_data), swap(beat_low)};
          end
          if (hub_wr_valid && hub_wr_ready)
            beat <= beat + 3'd1;
          if (hub_abort)
            answer_status <= MEMORY_NOT_READY;
        end

        WRITE_ACKS: begin
          if (hub_abort)
            answer_status <= MEMORY_NOT_READY;
          else if (outstanding == 5'd0)
            answer_length <= 16'd4;
        end

        // Memory read: every request, then wait for the lines. A line
        // aborted by the hub never arrives. Lines of the other channel
        // still can, so wait for a quiet period before answering.
        READ_REQUEST: if (line_done)
          arrived <= arrived + 5'd1;

        READ_DATA: begin
          if (line_done)
            arrived <= arrived + 5'd1;
          if (aborted) begin
            abort_timer <= hub_rd_valid ? 10'd0 : abort_timer + 10'd1;
            if (abort_timer == 10'(ABORT_WAIT))
              answer_status <= MEMORY_NOT_READY;
          end else if (arrived == lines) begin
            answer_length <= mem_bytes + 16'd4;
          end
        end

        // Pass requests
        PASS_TILE: if (take)
          pass_cmd_tile <= (rx_data[31:16] != 16'd0) ? 16'hFFFF : rx_data[15:0];

        PASS_ANSWER: if (pass_rsp_valid) begin
          answer_status <= pass_rsp_status;
          answer_length <= 16'd6;
        end

        // Take a flash request's head, address and data, then hand it over
        FLASH_HEAD: if (take)
          flash_cmd_head <= rx_data;

        FLASH_ADDRESS: if (take)
          address <= rx_data;

        FLASH_DATA: if (take)
          entry <= entry + 7'd1;

        FLASH_ANSWER: if (flash_rsp_valid) begin
          answer_status <= flash_rsp_status;
          if (flash_rsp_status != OK)
            answer_length <= 16'd0;
          else if (flash_cmd_head[31:24] == FLASH_READ)
            answer_length <= flash_cmd_head[15:0] + 16'd4;
          else
            answer_length <= 16'd4;
        end

        // Consume the rest of the frame, record a control response
        DRAIN: if (frame_done || (take && rx_last)) begin
          send_step   <= 2'd0;
          send_index  <= 9'd0;
          body_left   <= answer_length;
          answer_read <= answer_opcode == OP_MEM_READ && answer_status == OK;
          if (answer_keep) begin
            kept_valid    <= 1'b1;
            kept_sequence <= answer_sequence;
            kept_opcode   <= answer_opcode;
            kept_status   <= answer_status;
            kept_length   <= answer_length;
          end
          if (answer_status != OK)
            requests_refused <= requests_refused + 32'd1;
        end

        // Header, then one body word every other cycle
        SEND: begin
          case (send_step)
            2'd0: if (send_ready) send_step <= 2'd1;
            2'd1: if (send_ready) send_step <= 2'd2;
            2'd2: send_step <= 2'd3;
            default: if (send_ready) begin
              send_step  <= 2'd2;
              send_index <= send_index + 9'd1;
              body_left  <= body_left - 16'd4;
            end
          endcase
        end

        default: ;
      endcase
    end
  end

endmodule
