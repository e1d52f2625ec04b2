// Ethernet unit testbench
`timescale 1ps/1fs
module tb_eth;

  string case_file = "tests/cases/eth/requests.txt";
  localparam int    WIRE_DEPTH  = 1 << 16;
  localparam int    STORE_BYTES = 1 << 20;
  localparam int    MAX_FRAMES  = 1024;
  localparam int    STUB_LINES  = 32768;
  localparam int    CREDIT_LINES = 16;
  localparam real   TX_PERIOD   = 8000.0;
  localparam real   CORE_PERIOD = 40000.0 / 3.0;

  int   passed = 0;
  int   failed = 0;
  logic verbose = 1'b0;

  task automatic fail(input string message);
    failed++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  // ------------------------------------------------------------------ clocks

  logic clk_rx   = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_core = 1'b0;

  always #(TX_PERIOD / 2.0) clk_tx = !clk_tx;
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  // Receive clock drifts between -100 and +100 ppm against the board clock
  real rx_ppm  = 0.0;
  real rx_step = 0.02;

  function automatic real rx_period();
    return 8000.0 * (1.0 + rx_ppm * 1.0e-6);
  endfunction

  // ------------------------------------------------------------------ resets

  logic rst_rx   = 1'b1;
  logic rst_tx   = 1'b1;
  logic rst_core = 1'b1;

  // Drive the core reset from a register, whose input the arbiter reads
  logic rst_core_next = 1'b1;

  always @(posedge clk_core)
    rst_core <= rst_core_next;

  // ------------------------------------------------------------------ DUT

  logic [3:0] rgmii_rxd = 4'h0;
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_txd;
  logic       rgmii_tx_ctl;

  logic       mac_start, mac_valid, mac_end, mac_good, mac_filtered;
  logic [7:0] mac_byte;

  rgmii_rx receive_mac (
    .clk_rx, .rst(rst_rx), .rgmii_rxd, .rgmii_rx_ctl,
    .frame_start(mac_start), .byte_valid(mac_valid), .byte_data(mac_byte),
    .frame_end(mac_end), .frame_good(mac_good), .frame_filtered(mac_filtered)
  );

  logic        rx_valid, rx_ready, rx_last;
  logic [31:0] rx_data;
  logic [2:0]  rx_bytes;
  logic [10:0] rx_length;
  logic [31:0] frames_bad;
  logic [31:0] frames_overflowed;

  rx_frame_fifo receive_fifo (
    .clk_rx, .rst_rx, .frame_start(mac_start), .byte_valid(mac_valid), .byte_data(mac_byte),
    .frame_end(mac_end), .frame_good(mac_good), .frame_filtered(mac_filtered),
    .clk_core, .rst_core, .rd_valid(rx_valid), .rd_ready(rx_ready), .rd_data(rx_data),
    .rd_last(rx_last), .rd_bytes(rx_bytes), .rd_length(rx_length), .frames_bad,
    .frames_overflowed
  );

  logic        response_valid, response_ready, response_last, response_mark;
  logic [31:0] response_data;
  logic [2:0]  response_bytes;
  logic [47:0] host_mac;
  logic        mark_sent, core_reset_request;

  logic        reg_valid, reg_write, reg_ready, reg_rsp_valid;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rsp_rdata;
  logic [3:0]  reg_rsp_status;

  logic        pass_cmd_valid, pass_cmd_ready, pass_rsp_valid;
  logic [1:0]  pass_cmd;
  logic [15:0] pass_cmd_tile, pass_rsp_pass, pass_rsp_run;
  logic [3:0]  pass_rsp_status;
  logic [2:0]  pass_rsp_state;
  logic        pass_running;
  logic        sdram_ready = 1'b1;

  logic        hub_req_valid, hub_req_ready, hub_req_write;
  logic [20:0] hub_req_line;
  logic        hub_wr_valid, hub_wr_ready, hub_wr_ack;
  logic [63:0] hub_wr_data;
  logic        hub_rd_valid, hub_rd_credit, hub_abort;
  logic [63:0] hub_rd_data;
  logic [20:0] hub_rd_line;
  logic [2:0]  hub_rd_beat;
  logic [31:0] requests_refused;

  // Protected regions: table, edge, user, item, checkpoint
  localparam logic [5*21-1:0] REGION_BASE = {
    21'(32'h0510_0000 >> 6), 21'(32'h0440_0000 >> 6), 21'(32'h0400_0000 >> 6),
    21'(32'h0000_0000 >> 6), 21'(32'h0500_0000 >> 6)};
  localparam logic [5*21-1:0] REGION_LIMIT = {
    21'(32'h0530_0000 >> 6), 21'(32'h0450_0000 >> 6), 21'(32'h0410_0000 >> 6),
    21'(32'h0010_0000 >> 6), 21'(32'h0500_4000 >> 6)};

  // Flash engine stub, below
  logic        flash_cmd_valid;
  logic        flash_cmd_ready = 1'b0;
  logic [31:0] flash_cmd_head;
  logic [31:0] flash_cmd_address;
  logic [15:0] flash_cmd_body_length;
  logic        flash_data_valid;
  logic [5:0]  flash_data_index;
  logic [31:0] flash_data_word;
  logic        flash_rsp_valid = 1'b0;
  logic [3:0]  flash_rsp_status = 4'd0;
  logic        flash_read_valid = 1'b0;
  logic [5:0]  flash_read_index = 6'd0;
  logic [31:0] flash_read_word = 32'd0;
  logic [31:0] flash_page [64];

  frame_handler handler (
    .clk_core, .rst(rst_core), .rst_next(rst_core_next),
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_length,
    .response_valid, .response_ready, .response_data, .response_last, .response_bytes,
    .response_mark, .host_mac, .mark_sent, .core_reset_request,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .pass_cmd_valid, .pass_cmd, .pass_cmd_tile, .pass_cmd_ready,
    .pass_rsp_valid, .pass_rsp_status, .pass_rsp_pass, .pass_rsp_run, .pass_rsp_state,
    .pass_running, .region_base_line(REGION_BASE), .region_limit_line(REGION_LIMIT),
    .sdram_ready,
    .hub_req_valid, .hub_req_ready, .hub_req_write, .hub_req_line,
    .hub_wr_valid, .hub_wr_ready, .hub_wr_data, .hub_wr_ack,
    .hub_rd_valid, .hub_rd_data, .hub_rd_line, .hub_rd_beat, .hub_rd_credit, .hub_abort,
    .flash_cmd_valid, .flash_cmd_ready, .flash_cmd_head, .flash_cmd_address,
    .flash_cmd_body_length, .flash_data_valid, .flash_data_index, .flash_data_word,
    .flash_rsp_valid, .flash_rsp_status, .flash_read_valid, .flash_read_index, .flash_read_word,
    .frames_overflowed, .requests_refused
  );

  // ------------------------------------------------------------ flash stub

  // One page of program data, returned by every read

  always @(posedge clk_core)
    if (flash_data_valid)
      flash_page[flash_data_index] <= flash_data_word;

  // Answer each command three cycles after it is taken, a read with one word
  // every other cycle. The stub is a clocked process because Verilator and
  // Icarus resume a process waiting on a clock edge at different points of
  // the time step.
  logic [31:0] stub_head;
  int          stub_step = 0;
  int          stub_word = 0;

  always @(posedge clk_core) begin
    flash_read_valid <= 1'b0;
    flash_rsp_valid  <= 1'b0;
    if (stub_step == 0) begin
      flash_cmd_ready <= !rst_core;
      if (flash_cmd_valid && flash_cmd_ready) begin
        stub_head       <= flash_cmd_head;
        flash_cmd_ready <= 1'b0;
        stub_step       <= 1;
        stub_word       <= 0;
      end
    end else if (stub_step < 3) begin
      stub_step <= stub_step + 1;
    end else if (stub_step == 3) begin
      if (stub_head[23:16] != 8'd0 || stub_head[31:24] == 8'd0 || stub_head[31:24] > 8'd4) begin
        flash_rsp_status <= 4'd2;
        flash_rsp_valid  <= 1'b1;
        stub_step        <= 5;
      end else begin
        flash_rsp_status <= 4'd0;
        stub_step        <= 4;
      end
    end else if (stub_step == 4) begin
      // send the read words, then the response
      if (stub_head[31:24] == 8'd3 && stub_word < 2 * int'(stub_head[15:2])) begin
        flash_read_valid <= stub_word[0] == 1'b0;
        flash_read_index <= 6'(stub_word / 2);
        flash_read_word  <= flash_page[stub_word / 2];
        stub_word        <= stub_word + 1;
      end else begin
        flash_rsp_valid <= 1'b1;
        stub_step       <= 5;
      end
    end else begin
      stub_step <= 0;
    end
  end

  logic        result_valid, result_ready, result_last;
  logic [31:0] result_data;
  logic [2:0]  result_bytes;
  logic        fifo_valid, fifo_ready, fifo_last, fifo_mark;
  logic [31:0] fifo_data;
  logic [2:0]  fifo_bytes;

  tx_arbiter arbiter (
    .clk_core, .rst(rst_core), .rst_next(rst_core_next), .host_mac,
    .response_valid, .response_ready, .response_data, .response_last, .response_bytes,
    .response_mark,
    .result_valid, .result_ready, .result_data, .result_last, .result_bytes,
    .fifo_valid, .fifo_ready, .fifo_data, .fifo_last, .fifo_bytes, .fifo_mark
  );

  logic        tx_valid, tx_ready, tx_last;
  logic [31:0] tx_data;
  logic [2:0]  tx_bytes;

  tx_frame_fifo transmit_fifo (
    .clk_core, .rst_core, .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_data),
    .wr_last(fifo_last), .wr_bytes(fifo_bytes), .wr_mark(fifo_mark), .mark_sent,
    .clk_tx, .rst_tx, .rd_valid(tx_valid), .rd_ready(tx_ready), .rd_data(tx_data),
    .rd_last(tx_last), .rd_bytes(tx_bytes)
  );

  rgmii_tx transmit_mac (
    .clk_tx, .rst(rst_tx),
    .frame_valid(tx_valid), .frame_ready(tx_ready), .frame_data(tx_data),
    .frame_last(tx_last), .frame_bytes(tx_bytes),
    .rgmii_txd, .rgmii_tx_ctl
  );

  // ------------------------------------------------------------ register stub

  logic [1:0]  reg_access [64];
  logic        reg_mapped [64];
  logic [31:0] reg_mask   [64];
  logic [31:0] reg_value  [64];
  int          reg_writes = 0;

  logic [2:0]  pass_state;
  logic [15:0] pass_number, run_number;

  assign reg_ready = !rst_core;

  always @(posedge clk_core) begin
    reg_rsp_valid <= 1'b0;
    if (rst_core) begin
      for (int i = 0; i < 64; i++)
        reg_value[i] <= 32'd0;
    end else if (reg_valid) begin
      reg_rsp_valid  <= 1'b1;
      reg_rsp_rdata  <= 32'd0;
      reg_rsp_status <= 4'd0;
      if (reg_addr[1:0] != 2'd0 || reg_addr >= 16'h100 || !reg_mapped[reg_addr[7:2]]) begin
        reg_rsp_status <= 4'd5;
      end else if (reg_write) begin
        if (reg_access[reg_addr[7:2]] == 2'd0) begin
          reg_rsp_status <= 4'd10;
        end else begin
          reg_value[reg_addr[7:2]] <= reg_wdata & reg_mask[reg_addr[7:2]];
          reg_writes <= reg_writes + 1;
          if (reg_addr == 16'h014 && reg_wdata[0])
            fail("core reset bit reached the register bus");
        end
      end else begin
        case (reg_addr)
          16'h000: reg_rsp_rdata <= 32'h5DD3_0001;
          16'h008: reg_rsp_rdata <= {29'd0, pass_state};
          16'h00C: reg_rsp_rdata <= {run_number, pass_number};
          default: reg_rsp_rdata <= (reg_access[reg_addr[7:2]] == 2'd1) ? 32'd0
                                                                      : reg_value[reg_addr[7:2]];
        endcase
      end
    end
  end

  // ---------------------------------------------------------- sequencer stub

  localparam int STOP_CYCLES = 300;
  int   pass_commands = 0;
  int   stop_timer = 0;
  logic pass_busy;

  assign pass_cmd_ready = !rst_core && !pass_busy;
  assign pass_running   = pass_state == 3'd1;

  always @(posedge clk_core) begin
    pass_rsp_valid <= 1'b0;
    if (rst_core) begin
      pass_state  <= 3'd0;
      pass_number <= 16'd0;
      run_number  <= 16'd0;
      pass_busy   <= 1'b0;
      stop_timer  <= 0;
    end else if (pass_busy) begin
      if (stop_timer == 0) begin
        pass_busy       <= 1'b0;
        pass_rsp_valid  <= 1'b1;
        pass_state      <= 3'd2;
        pass_rsp_state  <= 3'd2;
        pass_rsp_status <= 4'd0;
        pass_rsp_pass   <= pass_number;
        pass_rsp_run    <= run_number;
      end else begin
        stop_timer <= stop_timer - 1;
      end
    end else if (pass_cmd_valid) begin
      pass_commands <= pass_commands + 1;
      pass_rsp_status <= 4'd0;
      pass_rsp_pass   <= pass_number;
      pass_rsp_run    <= run_number;
      pass_rsp_state  <= pass_state;
      pass_rsp_valid  <= 1'b1;
      case (pass_cmd)
        2'd0: begin
          if (pass_state == 3'd1) begin
            pass_rsp_status <= 4'd8;
          end else if (!sdram_ready) begin
            pass_rsp_status <= 4'd7;
          end else begin
            pass_number    <= pass_number + 16'd1;
            run_number     <= run_number + 16'd1;
            pass_state     <= 3'd1;
            pass_rsp_pass  <= pass_number + 16'd1;
            pass_rsp_run   <= run_number + 16'd1;
            pass_rsp_state <= 3'd1;
          end
        end
        2'd1: begin
          if (pass_state == 3'd1) begin
            pass_rsp_valid <= 1'b0;
            pass_busy      <= 1'b1;
            stop_timer     <= STOP_CYCLES;
          end else if (pass_state == 3'd3) begin
            pass_state     <= 3'd2;
            pass_rsp_state <= 3'd2;
          end
        end
        default: begin
          if (pass_state == 3'd0 || pass_state == 3'd1) begin
            pass_rsp_status <= 4'd8;
          end else if (!sdram_ready) begin
            pass_rsp_status <= 4'd7;
          end else if (pass_cmd_tile > 16'd16) begin
            pass_rsp_status <= 4'd9;
          end else begin
            run_number     <= run_number + 16'd1;
            pass_state     <= 3'd1;
            pass_rsp_run   <= run_number + 16'd1;
            pass_rsp_state <= 3'd1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- hub stub

  logic [63:0] memory [STUB_LINES * 8];
  logic        hub_stall = 1'b0;
  int          credit;
  int          write_beats;
  logic [20:0] write_line;
  int          ack_time [64];
  int          ack_head, ack_tail;
  int          cycle = 0;

  // Read lines waiting, per channel
  logic [20:0] read_line [2][32];
  int          read_time [2][32];
  int          read_head [2];
  int          read_tail [2];
  int          send_channel;
  int          send_beat;
  logic        sending;

  initial
    for (int i = 0; i < STUB_LINES * 8; i++)
      memory[i] = 64'd0;

  // Abort armed by the script, pulsed the given number of cycles after the
  // given number of requests is taken (event 0) or of write beats (event 1).
  // It drops every write and the reads of channel 0, and takes back their
  // read credit, so the lines of channel 1 still arrive.
  int   abort_event = -1;
  int   abort_count = 0;
  int   abort_wait = 0;
  int   abort_delay = -1;
  logic abort_pulse = 1'b0;
  int   reads_dropped;

  assign hub_abort     = abort_pulse;
  assign hub_req_ready = !rst_core && !hub_stall && !hub_abort && write_beats == 0 &&
                         (hub_req_write ? sdram_ready : credit > 0);
  assign hub_wr_ready  = !rst_core && !hub_abort && write_beats > 0 && (cycle % 5 != 0);

  always @(posedge clk_core) begin
    abort_pulse <= 1'b0;
    if (abort_delay > 0) begin
      abort_delay <= abort_delay - 1;
    end else if (abort_delay == 0) begin
      abort_pulse <= 1'b1;
      abort_delay <= -1;
    end
    if ((abort_event == 0 && hub_req_valid && hub_req_ready) ||
        (abort_event == 1 && hub_wr_valid && hub_wr_ready)) begin
      abort_count <= abort_count - 1;
      if (abort_count == 1) begin
        abort_event <= -1;
        abort_delay <= abort_wait;
      end
    end
  end

  always @(posedge clk_core) begin
    cycle      <= cycle + 1;
    hub_wr_ack <= 1'b0;
    hub_rd_valid <= 1'b0;
    if (rst_core) begin
      credit       <= CREDIT_LINES;
      write_beats  <= 0;
      ack_head     <= 0;
      ack_tail     <= 0;
      read_head[0] <= 0;
      read_head[1] <= 0;
      read_tail[0] <= 0;
      read_tail[1] <= 0;
      sending      <= 1'b0;
    end else begin
      // Take requests
      if (hub_req_valid && hub_req_ready) begin
        if (hub_req_write) begin
          write_beats <= 8;
          write_line  <= hub_req_line;
        end else begin
          read_line[hub_req_line[0]][read_tail[hub_req_line[0]] % 32] <= hub_req_line;
          read_time[hub_req_line[0]][read_tail[hub_req_line[0]] % 32] <=
            cycle + 20 + (hub_req_line[0] ? 25 : 0) + (cycle % 7);
          read_tail[hub_req_line[0]] <= read_tail[hub_req_line[0]] + 1;
        end
      end

      // Store write beats and acknowledge each line later
      if (hub_wr_valid && hub_wr_ready) begin
        memory[(int'(write_line) % STUB_LINES) * 8 + (8 - write_beats)] <= hub_wr_data;
        write_beats <= write_beats - 1;
        if (write_beats == 1) begin
          ack_time[ack_tail % 64] <= cycle + 12 + (cycle % 11);
          ack_tail <= ack_tail + 1;
        end
      end
      if (ack_head != ack_tail && ack_time[ack_head % 64] <= cycle) begin
        hub_wr_ack <= 1'b1;
        ack_head   <= ack_head + 1;
      end

      // Return read lines whole, either channel first
      if (!sending) begin
        for (int c = 1; c >= 0; c--)
          if (read_head[c] != read_tail[c] && read_time[c][read_head[c] % 32] <= cycle) begin
            sending      <= 1'b1;
            send_channel <= c;
            send_beat    <= 0;
          end
      end else if (cycle % 6 != 0) begin
        hub_rd_valid <= 1'b1;
        hub_rd_line  <= read_line[send_channel][read_head[send_channel] % 32];
        hub_rd_beat  <= 3'(send_beat);
        hub_rd_data  <= memory[(int'(read_line[send_channel][read_head[send_channel] % 32])
                               % STUB_LINES) * 8 + send_beat];
        send_beat    <= send_beat + 1;
        if (send_beat == 7) begin
          sending <= 1'b0;
          read_head[send_channel] <= read_head[send_channel] + 1;
        end
      end

      // Drop the writes and the reads of channel 0 on an abort
      reads_dropped = 0;
      if (hub_abort) begin
        write_beats   <= 0;
        ack_head      <= ack_tail;
        reads_dropped = read_tail[0] - read_head[0];
        read_head[0]  <= read_tail[0];
        if (!sending || send_channel == 0)
          sending <= 1'b0;
      end

      // Track read credit
      credit <= credit - int'(hub_req_valid && hub_req_ready && !hub_req_write)
                       + int'(hub_rd_credit) + reads_dropped;
      if (credit > CREDIT_LINES)
        fail("read credit returned twice");
    end
  end

  // ------------------------------------------------------------ result source

  logic [35:0] result_queue [STORE_BYTES / 4];
  int          result_head = 0;
  int          result_tail = 0;

  assign result_valid = result_head != result_tail;
  assign result_data  = result_queue[result_head][31:0];
  assign result_bytes = result_queue[result_head][34:32];
  assign result_last  = result_queue[result_head][35];

  always @(posedge clk_core)
    if (result_valid && result_ready)
      result_head <= result_head + 1;

  // -------------------------------------------------------------- reset stub

  int resets = 0;

  always @(posedge core_reset_request) begin
    resets++;
    $display("  core reset requested at %0t ps", $time);
    @(posedge clk_core);
    rst_core_next <= 1'b1;
    repeat (8) @(posedge clk_core);
    rst_core_next <= 1'b0;
  end

  // ------------------------------------------------------------- wire driver

  logic [9:0] wire_queue [WIRE_DEPTH];
  int         wire_head = 0;
  int         wire_tail = 0;
  int         rx_reset_at = -1;
  int         rx_reset_position = -1;
  int         rx_reset_before = -1;
  int         error_at = -1;
  int         error_position = -1;
  int         idle_slots = 0;
  int         reset_slots = 0;

  // Drive data a quarter period ahead of each edge, as a PHY with its
  // receive delay enabled does. An rx reset lasts eight cycles; before a
  // frame it is released at the edge that takes the first preamble byte.
  initial begin : driver
    logic [9:0] entry;
    real        period;
    forever begin
      entry = 10'h000;
      if (wire_head == rx_reset_before && wire_head != wire_tail) begin
        rx_reset_before = -1;
        idle_slots      = 8;
        reset_slots     = 8;
      end
      if (idle_slots > 0) begin
        idle_slots--;
      end else if (wire_head != wire_tail) begin
        entry = wire_queue[wire_head % WIRE_DEPTH];
        if (wire_head == rx_reset_position)
          reset_slots = 8;
        if (wire_head == error_position)
          entry[9] = 1'b1;
        wire_head++;
      end
      period = rx_period();
      rx_ppm = rx_ppm + rx_step;
      if (rx_ppm > 100.0 || rx_ppm < -100.0)
        rx_step = -rx_step;
      rgmii_rxd    = entry[3:0];
      rgmii_rx_ctl = entry[8];
      #(period / 4.0) clk_rx = 1'b1;
      if (reset_slots > 0) begin
        rst_rx <= 1'b1;
        reset_slots--;
      end else if (rst_rx) begin
        rst_rx <= 1'b0;
      end
      #(period / 4.0);
      rgmii_rxd    = entry[7:4];
      rgmii_rx_ctl = entry[8] ^ entry[9];
      #(period / 4.0) clk_rx = 1'b0;
      #(period / 4.0);
    end
  end

  task automatic push_wire(input logic [9:0] entry);
    wire_queue[wire_tail % WIRE_DEPTH] = entry;
    wire_tail++;
  endtask

  // --------------------------------------------------------------- monitor

  logic [7:0] store [STORE_BYTES];
  int         store_top = 0;

  int expect_start [2][MAX_FRAMES];
  int expect_size  [2][MAX_FRAMES];
  int expect_head  [2];
  int expect_tail  [2];
  int truncated = 0;

  logic [7:0] seen [2048];
  int         seen_count = 0;
  logic       seen_enable = 1'b0;
  logic [3:0] seen_low;
  int         tx_reset_at = -1;

  function automatic logic [31:0] crc_of(input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, seen[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  task automatic frame_seen();
    int  kind;
    int  start;
    int  size;
    bit  same;
    int  preamble;
    int  body;
    preamble = 0;
    while (preamble < seen_count && seen[preamble] == 8'h55)
      preamble++;
    if (preamble != 7 || seen_count < 8 || seen[7] != 8'hD5) begin
      fail($sformatf("frame of %0d bytes without a 7-byte preamble and SFD", seen_count));
      return;
    end
    for (int i = 0; i < seen_count - 8; i++)
      seen[i] = seen[i + 8];
    body = seen_count - 8;
    if (verbose)
      $display("  %0t ps: frame of %0d bytes sent, opcode %02x sequence %02x%02x", $time, body,
               seen[15], seen[16], seen[17]);
    if (body < 64 || crc_of(body) != 32'hDEBB_20E3) begin
      truncated++;
      $display("  dropped a frame of %0d bytes with a bad FCS", body);
      if ($test$plusargs("dump"))
        for (int i = 0; i < body; i++)
          $display("    %0d: %02x", i, seen[i]);
      return;
    end
    kind = (seen[15] & 8'h80) ? 0 : 1;
    if (expect_head[kind] == expect_tail[kind]) begin
      fail($sformatf("unexpected %s frame, opcode %02x", kind ? "flag" : "response", seen[15]));
      return;
    end
    start = expect_start[kind][expect_head[kind] % MAX_FRAMES];
    size  = expect_size[kind][expect_head[kind] % MAX_FRAMES];
    expect_head[kind]++;
    same = size == body;
    for (int i = 0; i < size && i < body; i++)
      if (store[start + i] != seen[i]) begin
        if (same)
          $display("  first difference at byte %0d: %02x, expected %02x", i, seen[i],
                   store[start + i]);
        same = 1'b0;
      end
    if (same)
      passed++;
    else
      fail($sformatf("%s frame of %0d bytes differs from the expected %0d bytes (opcode %02x, sequence %02x%02x)",
                     kind ? "flag" : "response", body, size, seen[15], seen[16], seen[17]));
  endtask

  // Sample the low nibble after the rising edge, the high one after the falling edge
  always @(posedge clk_tx) begin
    #(TX_PERIOD / 4.0);
    seen_low = rgmii_txd;
    if (rgmii_tx_ctl) begin
      seen_enable = 1'b1;
    end else if (seen_enable) begin
      seen_enable = 1'b0;
      frame_seen();
      seen_count = 0;
    end
  end

  always @(negedge clk_tx) begin
    #(TX_PERIOD / 4.0);
    if (seen_enable && seen_count < 2048) begin
      seen[seen_count] = {rgmii_txd, seen_low};
      seen_count++;
      if (tx_reset_at >= 0 && seen_count == tx_reset_at + 8) begin
        tx_reset_at = -1;
        fork
          begin
            @(posedge clk_tx);
            rst_tx <= 1'b1;
            repeat (8) @(posedge clk_tx);
            rst_tx <= 1'b0;
          end
        join_none
      end
    end
  end

  // Report every request taken and every frame sent when asked to

  always @(posedge clk_core)
    if (verbose && handler.state == handler.DECODE)
      $display("  %0t ps: request opcode %02x sequence %04x", $time, handler.opcode,
               handler.sequence_number);

  always @(posedge clk_core)
    if (verbose && rst_tx)
      $display("  %0t ps: transmit reset", $time);

  // ------------------------------------------------------------- assertions

  // Sample the ports on the falling edge, where every output has settled in
  // both simulators
  int rst_tx_cycles = 0;

  always @(negedge clk_core) begin
    rst_tx_cycles = rst_tx ? rst_tx_cycles + 1 : 0;
    if (rst_core && (rx_valid && rx_ready))
      fail("receive FIFO transfer during a core reset");
    if (rst_core && (fifo_valid && fifo_ready))
      fail("transmit FIFO write during a core reset");
    if (rst_core && (response_ready || result_ready || reg_valid || pass_cmd_valid || hub_req_valid))
      fail("handler or arbiter port active during a core reset");
    if (rst_tx_cycles > 4 && fifo_ready)
      fail("transmit FIFO write port ready during a transmit reset");
  end

  // The transmit FIFO's read side and the MAC run from copies of rst_tx one
  // clock behind it, so a word can still pass in the first cycle of rst_tx
  // between two units that are both running. Check the port against the copy.
  int   rst_core_cycles = 0;
  logic rst_tx_copy = 1'b1;

  always @(posedge clk_tx)
    rst_tx_copy <= rst_tx;

  // The MAC's ask is registered from its next state, and must equal in every
  // cycle what a decode of the present state gives, low while it is in reset
  int   tx_edges = 0;
  logic mac_ask;

  always @(posedge clk_tx)
    tx_edges <= tx_edges + 1;

  assign mac_ask = !transmit_mac.reset &&
                   ((transmit_mac.state == transmit_mac.PREAMBLE && transmit_mac.step == 4'd7) ||
                    (transmit_mac.state == transmit_mac.DATA && transmit_mac.end_of_word &&
                     !transmit_mac.word_last));

  always @(negedge clk_tx) begin
    rst_core_cycles = rst_core ? rst_core_cycles + 1 : 0;
    if (rst_tx_copy && tx_valid)
      fail("transmit FIFO read port valid during a transmit reset");
    if (tx_edges > 0 && tx_ready !== mac_ask)
      fail("transmit MAC's registered ask differs from the decode of its state");
    if (rst_core_cycles > 6 && tx_valid)
      fail("transmit FIFO read port valid during a core reset");
  end

  // ---------------------------------------------------------------- script

  int gap = 12;
  int fd;
  int count;
  logic [8*16-1:0]  command;
  logic [8*16-1:0]  name;
  logic [8*160-1:0] line;

  task automatic read_bytes(output int size);
    int value;
    void'($fscanf(fd, "%d", size));
    for (int i = 0; i < size; i++) begin
      void'($fscanf(fd, "%h", value));
      store[store_top + i] = value[7:0];
    end
  endtask

  task automatic add_expect(input int kind);
    int size;
    read_bytes(size);
    expect_start[kind][expect_tail[kind] % MAX_FRAMES] = store_top;
    expect_size[kind][expect_tail[kind] % MAX_FRAMES]  = size;
    expect_tail[kind]++;
    store_top = store_top + size;
    if (store_top > STORE_BYTES - 4096)
      store_top = 0;
  endtask

  task automatic send_frame();
    int size;
    read_bytes(size);
    for (int i = 0; i < 7; i++)
      push_wire(10'h155);
    push_wire(10'h1D5);
    if (rx_reset_at >= 0)
      rx_reset_position = wire_tail + rx_reset_at;
    if (error_at >= 0)
      error_position = wire_tail + error_at;
    rx_reset_at = -1;
    error_at    = -1;
    for (int i = 0; i < size; i++)
      push_wire({2'b01, store[store_top + i]});
    for (int i = 0; i < gap; i++)
      push_wire(10'h000);
    wait (wire_head == wire_tail);
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while ((expect_head[0] != expect_tail[0] || expect_head[1] != expect_tail[1]) &&
           timeout < 100000) begin
      @(posedge clk_tx);
      timeout++;
    end
    if (timeout >= 100000) begin
      fail($sformatf("timed out with %0d responses and %0d flag frames missing",
                     expect_tail[0] - expect_head[0], expect_tail[1] - expect_head[1]));
      $display("  handler state %0d, arbiter state %0d, transmit MAC state %0d",
               handler.state, arbiter.state, transmit_mac.state);
      $display("  receive FIFO valid %b, transmit FIFO write ready %b, read valid %b",
               rx_valid, fifo_ready, tx_valid);
      expect_head[0] = expect_tail[0];
      expect_head[1] = expect_tail[1];
    end
    repeat (400) @(posedge clk_tx);
  endtask

  task automatic check_value(input string what, input int actual, input int expected);
    if (actual == expected)
      passed++;
    else
      fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
  endtask

  initial begin : script
    int address, access, mask, value;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("case=%s", case_file))
      $display("case file %s", case_file);
    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", case_file);
      $display("0 passed, 1 failed");
      $stop(0);
    end
    for (int i = 0; i < 64; i++)
      reg_mapped[i] = 1'b0;
    for (int k = 0; k < 2; k++) begin
      expect_head[k] = 0;
      expect_tail[k] = 0;
    end

    repeat (19) @(posedge clk_core);
    rst_core_next <= 1'b0;
    @(posedge clk_core);
    rst_tx <= 1'b0;
    @(posedge clk_rx);
    rst_rx <= 1'b0;
    repeat (40) @(posedge clk_core);

    forever begin
      count = $fscanf(fd, "%s", command);
      if (count != 1 || command == "end")
        break;
      case (command)
        "register": begin
          void'($fscanf(fd, "%h %d %h", address, access, mask));
          reg_mapped[address / 4] = 1'b1;
          reg_access[address / 4] = 2'(access);
          reg_mask[address / 4]   = mask;
        end
        "note": void'($fgets(line, fd));
        "section": begin
          void'($fscanf(fd, "%s", name));
          $display("section %s at %0t ps", name, $time);
        end
        "send":        send_frame();
        "expect":      add_expect(0);
        "expect_flag": add_expect(1);
        "flag": begin
          int size;
          read_bytes(size);
          for (int i = 0; i < size; i += 4) begin
            result_queue[result_tail % (STORE_BYTES / 4)] = {
              (i + 4 >= size), 3'((size - i >= 4) ? 4 : size - i),
              store[store_top + i], store[store_top + i + 1],
              store[store_top + i + 2], store[store_top + i + 3]};
            result_tail++;
          end
        end
        "wait":        wait_idle();
        "settle":      repeat (2000) @(posedge clk_core);
        "wait_truncated": begin
          void'($fscanf(fd, "%d", value));
          for (int i = 0; i < 100000 && truncated < value; i++)
            @(posedge clk_tx);
          if (truncated < value)
            fail("timed out waiting for a truncated frame");
        end
        "gap":         void'($fscanf(fd, "%d", gap));
        "sdram": begin
          void'($fscanf(fd, "%d", value));
          @(posedge clk_core);
          sdram_ready <= value[0];
        end
        "abort": begin
          void'($fscanf(fd, "%d %d %d", abort_event, abort_count, abort_wait));
        end
        "stall": begin
          void'($fscanf(fd, "%d", value));
          @(posedge clk_core);
          hub_stall <= value[0];
        end
        "rx_reset_at": void'($fscanf(fd, "%d", rx_reset_at));
        "error_at":    void'($fscanf(fd, "%d", error_at));
        "tx_reset_at": void'($fscanf(fd, "%d", tx_reset_at));
        "rx_reset": begin
          // The next frame starts in the first cycle after the release
          rx_reset_before = wire_tail;
        end
        "core_reset": begin
          rst_core_next <= 1'b1;
          repeat (8) @(posedge clk_core);
          rst_core_next <= 1'b0;
          @(posedge clk_core);
        end
        "tx_reset": begin
          @(posedge clk_tx);
          rst_tx <= 1'b1;
          repeat (8) @(posedge clk_tx);
          rst_tx <= 1'b0;
          @(posedge clk_core);
        end
        "check": begin
          void'($fscanf(fd, "%s %d", name, value));
          case (name)
            "bad":       check_value("frames_bad", int'(frames_bad), value);
            "overflows": check_value("frames_overflowed", int'(frames_overflowed), value);
            "refused":   check_value("requests_refused", int'(requests_refused), value);
            "writes":    check_value("register writes", reg_writes, value);
            "passes":    check_value("pass commands", pass_commands, value);
            "truncated": check_value("truncated frames", truncated, value);
            "resets":    check_value("core resets", resets, value);
            default:     fail($sformatf("unknown check %s", name));
          endcase
        end
        default: fail($sformatf("unknown command %s", command));
      endcase
    end

    if (command != "end")
      fail("case file ended without its end command");
    check_value("read credit", credit, CREDIT_LINES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop(0);
    $finish(0);
  end

endmodule
