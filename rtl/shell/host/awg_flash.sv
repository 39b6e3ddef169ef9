// Configuration flash controller: settings load, host flash commands, page buffer and reload.
module awg_flash
  import awg_pkg::*;
  import awg_host_pkg::*;
#(
  parameter logic [47:0] MAC_ADDR        = 48'h02_41_57_00_00_01,
  parameter logic [31:0] IP_ADDR         = 32'hC0_00_02_32,
  parameter logic [15:0] UDP_PORT        = 16'h4157,
  parameter int          PROGRAM_TIMEOUT = 2 ** 18,
  parameter int          ERASE_TIMEOUT   = 2 ** 27,
  parameter int          RELOAD_DELAY    = 4096
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        por_ctrl,

  // control registers 0xF0000 to 0xF01FF, from the command engine
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [7:0]  reg_status,
  output logic [31:0] reg_rdata,
  output logic        reload_accepted,    // with reg_done
  input  logic        reload_sent,        // last word of the answer pushed

  input  logic        sequencer_busy,     // arming, armed, playing or calibrating

  // load
  output logic        loaded,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,

  // settings writes through the register bus
  output logic        bm_valid,
  input  logic        bm_ready,
  output logic [19:0] bm_addr,
  output logic [31:0] bm_wdata,
  input  logic        bs_valid,
  input  logic [7:0]  bs_status,

  // flash pins
  output logic        flash_clk,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output logic        reload_drive
);

  localparam logic [31:0] UNLOCK_KEY    = 32'h554E4C4B;
  localparam logic [31:0] RECORD_MAGIC  = 32'h41575352;
  localparam int          RECORD_BYTES  = 44;
  localparam int          TIMER_BITS    = $clog2(ERASE_TIMEOUT + 1);

  localparam logic [8:0] ADDR_FLASH_ADDR   = 9'h010;
  localparam logic [8:0] ADDR_FLASH_LENGTH = 9'h011;
  localparam logic [8:0] ADDR_FLASH_CMD    = 9'h012;
  localparam logic [8:0] ADDR_FLASH_UNLOCK = 9'h013;
  localparam logic [8:0] ADDR_FLASH_STATUS = 9'h014;
  localparam logic [8:0] ADDR_FLASH_ID     = 9'h015;
  localparam logic [8:0] ADDR_FLASH_SEQ    = 9'h016;
  localparam logic [8:0] ADDR_FLASH_CRC    = 9'h017;
  localparam logic [8:0] ADDR_MAC_HIGH     = 9'h018;
  localparam logic [8:0] ADDR_MAC_LOW      = 9'h019;
  localparam logic [8:0] ADDR_HOST_IP      = 9'h01A;
  localparam logic [8:0] ADDR_HOST_PORT    = 9'h01B;

  localparam logic [3:0] CMD_READ    = 4'd1;
  localparam logic [3:0] CMD_PROGRAM = 4'd2;
  localparam logic [3:0] CMD_ERASE   = 4'd3;
  localparam logic [3:0] CMD_CRC     = 4'd4;
  localparam logic [3:0] CMD_RELOAD  = 4'd5;

  // Settings in record order, one word each from byte 24
  function automatic logic [19:0] setting_addr(input logic [1:0] index);
    case (index)
      2'd0:    return 20'h0000A;    // TRIG_CTRL
      2'd1:    return 20'h00009;    // START_DELAY
      2'd2:    return 20'h0000B;    // TRIG_HOLDOFF
      default: return 20'h00020;    // LOOP
    endcase
  endfunction

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // STATE
  typedef enum logic [3:0] {
    S_IDLE_WAIT,    // status reads until the flash is idle, after every reset
    S_JEDEC,
    S_RECORD,       // one settings copy, record_copy selects it
    S_FIELD,        // addresses and settings from the page buffer
    S_SETTING,      // one settings write on the register bus
    S_READY,
    S_READ,
    S_ENABLE,
    S_LATCH,        // status read for the write enable latch
    S_PROGRAM,
    S_ERASE,
    S_POLL,         // status reads until idle or timeout
    S_CRC,
    S_FINISH,
    S_RELOAD
  } flash_state_t;
  flash_state_t state;

  // SPI
  logic        spi_start, spi_take, spi_rx_valid, spi_done, spi_last;
  logic [7:0]  spi_tx_byte, spi_rx_byte;

  awg_flash_spi u_spi (
    .clk_ctrl, .rst_ctrl,
    .start(spi_start), .tx_byte(spi_tx_byte), .tx_last(spi_last), .take(spi_take),
    .rx_valid(spi_rx_valid), .rx_byte(spi_rx_byte), .done(spi_done),
    .flash_clk, .flash_cs_n, .flash_mosi, .flash_miso
  );

  // REGISTERS
  logic [23:0] flash_addr;
  logic [24:0] flash_length;
  logic        unlocked, buffer_locked, command_done, defaults, copy0_valid, copy1_valid, copy1_used;
  logic [1:0]  error_cause;
  logic [3:0]  last_command;
  logic [23:0] flash_id;
  logic [31:0] flash_sequence, flash_crc;
  logic        erase;             // the running program or erase is an erase

  // TRANSFER
  // A transfer is an opcode, an optional address and a data phase. The
  // header bytes are counted down in header_left and the data bytes in
  // data_left. Received header bytes are skipped.
  logic        running;
  logic [7:0]  opcode;
  logic [2:0]  header_bytes, header_left, skip_left;
  logic [23:0] transfer_addr;
  logic [24:0] data_bytes, data_left;
  logic [7:0]  data_index;        // data bytes taken
  logic [7:0]  rx_index;          // data bytes received
  logic        record_copy;

  always_comb begin
    opcode        = 8'h05;
    header_bytes  = 3'd1;
    transfer_addr = flash_addr;
    data_bytes    = 25'd1;
    case (state)
      S_JEDEC:   begin opcode = 8'h9F; data_bytes = 25'd3; end
      S_RECORD:  begin
        opcode        = 8'h03;
        header_bytes  = 3'd4;
        transfer_addr = record_copy ? 24'hFE0000 : 24'hFD0000;
        data_bytes    = 25'(RECORD_BYTES);
      end
      S_ENABLE:  begin opcode = 8'h06; data_bytes = '0; end
      S_READ:    begin opcode = 8'h03; header_bytes = 3'd4; data_bytes = 25'd256; end
      S_PROGRAM: begin opcode = 8'h02; header_bytes = 3'd4; data_bytes = 25'd256; end
      S_ERASE:   begin opcode = 8'hD8; header_bytes = 3'd4; data_bytes = '0; end
      S_CRC:     begin opcode = 8'h03; header_bytes = 3'd4; data_bytes = flash_length; end
      default: ;
    endcase
  end

  logic        transfer_state;
  logic [31:0] buffer_q;

  assign transfer_state = state inside {S_IDLE_WAIT, S_JEDEC, S_RECORD, S_READ, S_ENABLE, S_LATCH,
                                        S_PROGRAM, S_ERASE, S_POLL, S_CRC};
  assign spi_start      = transfer_state && !running;

  always_comb begin
    spi_tx_byte = 8'h00;
    spi_last    = 1'b0;
    if (!running) begin
      spi_tx_byte = opcode;
      spi_last    = header_bytes == 3'd1 && data_bytes == '0;
    end else begin
      case (header_left)
        3'd3:    spi_tx_byte = transfer_addr[23:16];
        3'd2:    spi_tx_byte = transfer_addr[15:8];
        3'd1:    spi_tx_byte = transfer_addr[7:0];
        default: spi_tx_byte = state == S_PROGRAM ? buffer_q[31 - 8*data_index[1:0] -: 8] : 8'h00;
      endcase
      spi_last = (header_left == 3'd1 && data_left == '0) || (header_left == 3'd0 && data_left == 25'd1);
    end
  end

  // PAGE BUFFER
  // Port A writes, port B reads. The controller owns the buffer while it is
  // locked and during the load, when the command engine is held.
  logic       ctrl_write, host_write, host_read_owned;
  logic [8:0] ctrl_waddr, host_waddr, ctrl_raddr, host_raddr;
  logic [31:0] ctrl_wdata, host_wdata;
  logic [23:0] word_shift;

  // The upper bits of the 36-bit word, and port A's output, stay unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] buffer_data, buffer_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  awg_bram #(.WIDTH(36)) u_buffer (
    .clk(clk_ctrl),
    .write_a(ctrl_write || host_write),
    .addr_a(ctrl_write ? ctrl_waddr : host_waddr),
    .wdata_a({4'b0, ctrl_write ? ctrl_wdata : host_wdata}),
    .rdata_a(buffer_idle),
    .addr_b(host_read_owned ? host_raddr : ctrl_raddr),
    .rdata_b(buffer_data)
  );

  assign buffer_q = buffer_data[31:0];

  // RECORD CHECK
  function automatic logic [7:0] record_header_byte(input logic [2:0] index);
    logic [63:0] header;
    header = {RECORD_MAGIC, 16'd1, 16'(RECORD_BYTES)};
    return header[63 - 8*index -: 8];
  endfunction

  logic        record_ok;
  logic [31:0] crc, record_sequence;
  logic [23:0] record_tail;
  logic        record_valid;

  assign record_valid = record_ok && {record_tail, spi_rx_byte} == ~crc;

  // TIMERS
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_expired;
  logic [1:0]            field_wait;
  logic [2:0]            field_index;
  logic [$clog2(RELOAD_DELAY+1)-1:0] reload_count;
  logic                  reload_counting;

  assign timer_expired = erase || state == S_IDLE_WAIT
                         ? timer >= TIMER_BITS'(ERASE_TIMEOUT)
                         : timer >= TIMER_BITS'(PROGRAM_TIMEOUT);

  // FIELDS OF THE RECORD IN USE
  assign ctrl_raddr = state == S_FIELD ? {4'b0, copy1_used, 4'(3 + field_index)} : {3'b0, data_index[7:2]};

  // REGISTER ACCESS
  // Every access is answered one cycle after it is taken, except a buffer
  // read, which waits for the block RAM.
  logic        access_buffer, command_running, controller_busy;
  logic [3:0]  code;
  logic        code_ok, aligned, protected_range, settings_range, needs_unlock;
  logic [25:0] crc_end;
  logic [7:0]  command_status;
  logic        read_pending;
  logic [1:0]  read_wait;

  assign access_buffer    = reg_addr[8:6] == 3'b100;
  assign command_running  = !(state inside {S_IDLE_WAIT, S_JEDEC, S_RECORD, S_FIELD, S_SETTING, S_READY});
  assign controller_busy  = state != S_READY;
  assign host_read_owned  = read_pending;

  assign code            = reg_wdata[3:0];
  assign code_ok         = reg_wdata[31:3] == '0 ? reg_wdata[2:0] != 3'd0 && reg_wdata[2:0] <= 3'd5 : 1'b0;
  assign crc_end         = {2'b0, flash_addr} + {1'b0, flash_length};
  assign protected_range = flash_addr[23:21] == 3'b001 || flash_addr[23:16] == 8'hFF;
  assign settings_range  = flash_addr[23:16] == 8'hFD || flash_addr[23:16] == 8'hFE;
  assign needs_unlock    = code == CMD_RELOAD || ((code == CMD_PROGRAM || code == CMD_ERASE) && settings_range);

  always_comb begin
    aligned = 1'b1;
    case (code)
      CMD_READ, CMD_PROGRAM: aligned = flash_addr[7:0] == 8'h00;
      CMD_ERASE:             aligned = flash_addr[15:0] == 16'h0000;
      CMD_CRC:               aligned = flash_length != '0 && crc_end <= 26'h1000000;
      default: ;
    endcase

    if (controller_busy)                                                   command_status = HS_BUSY;
    else if (!code_ok || !aligned)                                         command_status = HS_ADDR;
    else if ((code == CMD_PROGRAM || code == CMD_ERASE) && protected_range) command_status = HS_ADDR;
    else if (needs_unlock && !unlocked)                                    command_status = HS_ADDR;
    else if (code == CMD_RELOAD && sequencer_busy)                         command_status = HS_BUSY;
    else                                                                   command_status = HS_OK;
  end

  logic command_accept;
  assign command_accept = reg_valid && reg_write && reg_addr == ADDR_FLASH_CMD && command_status == HS_OK;

  always_ff @(posedge clk_ctrl) begin
    reg_done        <= 1'b0;
    reload_accepted <= 1'b0;
    host_write      <= 1'b0;

    if (por_ctrl) begin
      flash_addr   <= '0;
      flash_length <= '0;
    end

    if (rst_ctrl || por_ctrl) begin
      read_pending <= 1'b0;
      unlocked     <= 1'b0;
    end else if (read_pending) begin
      read_wait <= read_wait + 2'd1;
      if (read_wait == 2'd2) begin
        read_pending <= 1'b0;
        reg_done     <= 1'b1;
        reg_status   <= HS_OK;
        reg_rdata    <= buffer_q;
      end
    end else if (reg_valid) begin
      reg_done   <= 1'b1;
      reg_status <= HS_OK;
      reg_rdata  <= '0;
      if (access_buffer) begin
        if (buffer_locked) begin
          reg_status <= HS_BUSY;
        end else if (reg_write) begin
          host_write <= 1'b1;
          host_waddr <= {3'b0, reg_addr[5:0]};
          host_wdata <= reg_wdata;
        end else begin
          reg_done     <= 1'b0;
          read_pending <= 1'b1;
          read_wait    <= '0;
          host_raddr   <= {3'b0, reg_addr[5:0]};
        end
      end else if (reg_write) begin
        case (reg_addr)
          ADDR_FLASH_ADDR:
            if (command_running) reg_status <= HS_BUSY;
            else                 flash_addr <= reg_wdata[23:0];
          ADDR_FLASH_LENGTH:
            if (command_running) reg_status <= HS_BUSY;
            else                 flash_length <= reg_wdata[24:0];
          ADDR_FLASH_CMD: begin
            reg_status      <= command_status;
            reload_accepted <= command_accept && code == CMD_RELOAD;
            unlocked        <= 1'b0;
          end
          ADDR_FLASH_UNLOCK:
            if (reg_wdata == UNLOCK_KEY) begin
              unlocked <= 1'b1;
            end else begin
              unlocked   <= 1'b0;
              reg_status <= HS_ADDR;
            end
          default: reg_status <= HS_ADDR;
        endcase
      end else begin
        case (reg_addr)
          ADDR_FLASH_ADDR:   reg_rdata <= {8'b0, flash_addr};
          ADDR_FLASH_LENGTH: reg_rdata <= {7'b0, flash_length};
          ADDR_FLASH_CMD, ADDR_FLASH_UNLOCK: ;
          ADDR_FLASH_STATUS:
            reg_rdata <= {16'b0, last_command, 1'b0, copy1_used, copy1_valid, copy0_valid,
                          1'b0, unlocked, defaults, buffer_locked, error_cause, command_done, controller_busy};
          ADDR_FLASH_ID:     reg_rdata <= {8'b0, flash_id};
          ADDR_FLASH_SEQ:    reg_rdata <= flash_sequence;
          ADDR_FLASH_CRC:    reg_rdata <= flash_crc;
          ADDR_MAC_HIGH:     reg_rdata <= host_mac[47:16];
          ADDR_MAC_LOW:      reg_rdata <= {16'b0, host_mac[15:0]};
          ADDR_HOST_IP:      reg_rdata <= host_ip;
          ADDR_HOST_PORT:    reg_rdata <= {16'b0, host_port};
          default:           reg_status <= HS_ADDR;
        endcase
      end
    end
  end

  // IDENTITY AND RECORD IN USE
  // The defaults are taken when the idle wait of the load times out or
  // neither copy is valid. A copy sets the sequence when it is copy 0 or
  // newer than copy 0.
  logic idle_timeout, record_end, record_newer, take_defaults, field_take;

  assign idle_timeout  = state == S_IDLE_WAIT && spi_done && spi_rx_byte[0] && timer_expired;
  assign record_end    = state == S_RECORD && spi_done;
  assign record_newer  = record_valid && (!copy0_valid || record_sequence > flash_sequence);
  assign take_defaults = (idle_timeout && !loaded) || (record_end && record_copy && !record_valid && !copy0_valid);
  assign field_take    = state == S_FIELD && field_wait == 2'd2 && field_index < 3'd3;

  always_ff @(posedge clk_ctrl)
    if (por_ctrl || (!rst_ctrl && take_defaults)) begin
      host_mac       <= MAC_ADDR;
      host_ip        <= IP_ADDR;
      host_port      <= UDP_PORT;
      flash_sequence <= '0;
    end else if (!rst_ctrl) begin
      if (record_end && (!record_copy || record_newer))
        flash_sequence <= record_valid ? record_sequence : '0;
      if (field_take)
        case (field_index)
          3'd0:    host_mac[47:16] <= buffer_q;
          3'd1:    {host_mac[15:0], host_port} <= buffer_q;
          default: host_ip <= buffer_q;
        endcase
    end

  // CONTROLLER
  always_ff @(posedge clk_ctrl) begin
    ctrl_write <= 1'b0;
    bm_valid   <= 1'b0;

    if (por_ctrl) begin
      loaded         <= 1'b0;
      defaults       <= 1'b0;
      copy0_valid    <= 1'b0;
      copy1_valid    <= 1'b0;
      copy1_used     <= 1'b0;
      flash_id       <= '0;
      flash_crc      <= '0;
      last_command   <= '0;
      reload_drive   <= 1'b0;
    end

    if (rst_ctrl || por_ctrl) begin
      state           <= S_IDLE_WAIT;
      running         <= 1'b0;
      timer           <= '0;
      erase           <= 1'b0;
      buffer_locked   <= 1'b0;
      command_done    <= 1'b0;
      error_cause     <= 2'd0;
      record_copy     <= 1'b0;
      reload_counting <= 1'b0;
      reload_count    <= '0;
    end else begin
      if (timer != '1) timer <= timer + 1'b1;

      // TRANSFER BYTES
      if (spi_take) begin
        running <= 1'b1;
        if (!running) begin
          header_left <= header_bytes - 3'd1;
          skip_left   <= header_bytes;
          data_left   <= data_bytes;
          data_index  <= '0;
          rx_index    <= '0;
          record_ok   <= 1'b1;
          crc         <= '1;
        end else if (header_left != 0) begin
          header_left <= header_left - 3'd1;
        end else begin
          data_left  <= data_left - 25'd1;
          data_index <= data_index + 8'd1;
        end
      end

      if (spi_rx_valid) begin
        if (skip_left != 0) begin
          skip_left <= skip_left - 3'd1;
        end else begin
          rx_index    <= rx_index + 8'd1;
          word_shift  <= {word_shift[15:0], spi_rx_byte};
          record_tail <= {record_tail[15:0], spi_rx_byte};
          if (state == S_CRC || rx_index < 8'(RECORD_BYTES - 4)) crc <= crc32_byte(crc, spi_rx_byte);
          if (rx_index < 8'd8 && spi_rx_byte != record_header_byte(rx_index[2:0])) record_ok <= 1'b0;
          if (rx_index >= 8'd8 && rx_index < 8'd12) record_sequence <= {record_sequence[23:0], spi_rx_byte};
          if (state == S_JEDEC) flash_id <= {flash_id[15:0], spi_rx_byte};
          if ((state == S_READ || state == S_RECORD) && rx_index[1:0] == 2'd3) begin
            ctrl_write <= 1'b1;
            ctrl_waddr <= state == S_RECORD ? {4'b0, record_copy, rx_index[5:2]} : {3'b0, rx_index[7:2]};
            ctrl_wdata <= {word_shift, spi_rx_byte};
          end
        end
      end

      if (spi_done) running <= 1'b0;

      // COMMAND ACCEPTANCE
      if (command_accept) begin
        command_done  <= 1'b0;
        error_cause   <= 2'd0;
        last_command  <= code;
        erase         <= code == CMD_ERASE;
        buffer_locked <= code == CMD_READ || code == CMD_PROGRAM;
        case (code)
          CMD_READ:    state <= S_READ;
          CMD_CRC:     state <= S_CRC;
          CMD_RELOAD:  state <= S_RELOAD;
          default:     state <= S_ENABLE;
        endcase
      end

      // SEQUENCE
      case (state)
        // A program or erase inside the flash runs on through a reset.
        S_IDLE_WAIT:
          if (spi_done) begin
            if (!spi_rx_byte[0]) begin
              state <= loaded ? S_READY : S_JEDEC;
            end else if (timer_expired) begin
              error_cause <= 2'd1;
              if (loaded) begin
                state <= S_READY;
              end else begin
                defaults    <= 1'b1;
                copy0_valid <= 1'b0;
                copy1_valid <= 1'b0;
                copy1_used  <= 1'b0;
                loaded      <= 1'b1;
                state       <= S_READY;
              end
            end
          end

        S_JEDEC:
          if (spi_done) begin
            record_copy <= 1'b0;
            state       <= S_RECORD;
          end

        // Copy 0 sets the sequence; copy 1 replaces it when newer.
        S_RECORD:
          if (spi_done) begin
            if (!record_copy) begin
              copy0_valid <= record_valid;
              record_copy <= 1'b1;
            end else begin
              copy1_valid <= record_valid;
              copy1_used  <= record_newer;
              field_index <= '0;
              field_wait  <= '0;
              if (record_valid || copy0_valid) begin
                defaults <= 1'b0;
                state    <= S_FIELD;
              end else begin
                defaults  <= 1'b1;
                loaded    <= 1'b1;
                state     <= S_READY;
              end
            end
          end

        // Words 3 to 5 hold the addresses, words 6 to 9 the settings.
        S_FIELD: begin
          field_wait <= field_wait + 2'd1;
          if (field_wait == 2'd2) begin
            field_wait <= '0;
            if (field_index < 3'd3) begin
              field_index <= field_index + 3'd1;
            end else begin
              bm_addr  <= setting_addr(2'(field_index - 3'd3));
              bm_wdata <= buffer_q;
              bm_valid <= 1'b1;
              state    <= S_SETTING;
            end
          end
        end

        // A write answered RESET is sent again.
        S_SETTING: begin
          bm_valid <= bm_valid && !bm_ready;
          if (bs_valid && !bm_valid) begin
            if (bs_status == HS_RESET) begin
              bm_valid <= 1'b1;
            end else if (field_index == 3'd6) begin
              loaded <= 1'b1;
              state  <= S_READY;
            end else begin
              field_index <= field_index + 3'd1;
              state       <= S_FIELD;
            end
          end
        end

        // The last word is written in S_FINISH, before any host access
        // taken after the lock can reach the buffer.
        S_READ:
          if (spi_done) begin
            buffer_locked <= 1'b0;
            state         <= S_FINISH;
          end

        S_CRC:
          if (spi_done) state <= S_FINISH;

        S_ENABLE:
          if (spi_done) state <= S_LATCH;

        S_LATCH:
          if (spi_done) begin
            if (spi_rx_byte[1]) begin
              state <= erase ? S_ERASE : S_PROGRAM;
            end else begin
              error_cause <= 2'd2;
              state       <= S_FINISH;
            end
          end

        // The busy timeout counts from the rise of chip select after the command.
        S_PROGRAM, S_ERASE:
          if (spi_done) begin
            buffer_locked <= 1'b0;
            timer         <= '0;
            state         <= S_POLL;
          end

        S_POLL:
          if (spi_done) begin
            if (!spi_rx_byte[0]) begin
              state <= S_FINISH;
            end else if (timer_expired) begin
              error_cause <= 2'd1;
              state       <= S_FINISH;
            end
          end

        // The last byte of a CRC has been added by now.
        S_FINISH: begin
          if (last_command == CMD_CRC) flash_crc <= ~crc;
          buffer_locked <= 1'b0;
          command_done  <= 1'b1;
          state         <= S_READY;
        end

        // Reload waits for the answer to leave.
        S_RELOAD:
          if (reload_sent) begin
            reload_counting <= 1'b1;
          end else if (reload_counting) begin
            reload_count <= reload_count + 1'b1;
            if (reload_count == $bits(reload_count)'(RELOAD_DELAY - 1)) reload_drive <= 1'b1;
          end

        default: ;
      endcase

    end
  end

endmodule
