// Command engine of the host port: replay rules, echo replies, bus master and control registers.
module awg_host_engine
  import awg_pkg::*;
  import awg_host_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        por_ctrl,
  input  logic        hold,           // the load has not finished

  // request words from clk_rx
  input  logic [34:0] req_data,       // {echo, tag, word}
  input  logic        req_empty,
  output logic        req_pop,

  // response words towards clk_tx
  output logic        rsp_push,
  output logic [33:0] rsp_data,
  input  logic        rsp_full,

  // frames counted in clk_rx, already synchronized
  input  logic [7:0]  answered_gray,
  input  logic [7:0]  dropped_gray,
  input  logic [7:0]  other_gray,

  // register bus master
  output logic        bm_valid,
  input  logic        bm_ready,
  output logic        bm_write,
  output logic [19:0] bm_addr,
  output logic [31:0] bm_wdata,
  output logic        bm_last,        // last word of a write request
  input  logic        bs_valid,
  input  logic [31:0] bs_rdata,
  input  logic [7:0]  bs_status,

  // control registers
  input  logic [7:0]  clk_status,
  output logic        ref_return,
  input  logic        ref_return_done,
  input  logic        ref_return_ok,
  output logic        mdio_start,
  output logic [26:0] mdio_command,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_rdata,
  input  logic        mdio_answered,
  output logic        rx_event,

  // flash registers and page buffer, 0xF0010 to 0xF001F and 0xF0100 to 0xF01FF
  output logic        flash_valid,
  output logic        flash_write,
  output logic [8:0]  flash_addr,
  output logic [31:0] flash_wdata,
  input  logic        flash_done,
  input  logic [7:0]  flash_status,
  input  logic [31:0] flash_rdata,
  input  logic        flash_reload,   // the access was an accepted reload
  output logic        reload_sent
);

  localparam logic [19:0] ADDR_CMD        = 20'h00004;
  localparam logic [19:0] ADDR_STATE      = 20'h00001;
  localparam logic [19:0] ADDR_SHOTS_DONE = 20'h00002;
  localparam logic [19:0] ADDR_EXECUTED   = 20'h00003;
  localparam logic [19:0] ADDR_CLK_STATUS = 20'hF0000;
  localparam logic [19:0] ADDR_CLK_CMD    = 20'hF0001;
  localparam logic [19:0] ADDR_SESSION    = 20'hF0002;
  localparam logic [19:0] ADDR_RX_FRAMES  = 20'hF0003;
  localparam logic [19:0] ADDR_RX_ERRORS  = 20'hF0004;
  localparam logic [19:0] ADDR_MDIO_CMD   = 20'hF0005;
  localparam logic [19:0] ADDR_MDIO_STATE = 20'hF0006;
  localparam logic [19:0] ADDR_RX_OTHER   = 20'hF0007;

  typedef enum logic [3:0] {
    WAIT_FIRST, COLLECT, CHECK, ECHO, LOAD, ISSUE, WAIT_BUS, WAIT_CLOCK, WAIT_FLASH, STORE, SEND, HALT
  } engine_state_t;
  engine_state_t state;

  // The engine stands still in reset and while the load runs. Only a
  // clk_ctrl reset starts a new session.
  logic halt;
  assign halt = rst_ctrl || hold;

  // SESSION
  // Only power-on clears the session. A clk_ctrl reset that is already
  // asserted when power-on ends does not count as a new session.
  logic [15:0] session;
  logic        rst_seen;

  always_ff @(posedge clk_ctrl) begin
    if (por_ctrl) begin
      session  <= 16'd1;
      rst_seen <= 1'b1;
    end else begin
      rst_seen <= rst_ctrl;
      if (rst_ctrl && !rst_seen) session <= (session == 16'hFFFF) ? 16'd1 : session + 16'd1;
    end
  end

  // BUFFER
  // Lower half holds request or echo data, upper half the stored response
  // data, which an echo request leaves alone.
  logic [31:0] buffer [512];
  logic        buf_we;
  logic [8:0]  buf_waddr, buf_raddr;
  logic [31:0] buf_wdata, buf_q;

  always_ff @(posedge clk_ctrl) begin
    if (buf_we) buffer[buf_waddr] <= buf_wdata;
    buf_q <= buffer[buf_raddr];
  end

  // REQUEST FIELDS
  logic [9:0]  word_index;
  logic [15:0] peer_port, payload_len;
  logic [31:0] peer_ip;
  logic [47:0] peer_mac;
  logic [15:0] req_magic, req_session, req_seq, req_count, req_reserved;
  logic [7:0]  req_op, req_flags;
  logic [31:0] req_addr;

  // The first four echo data words stay in the request field registers.
  logic        echo;
  logic [15:0] echo_seq, echo_check, echo_sum;
  logic [17:0] echo_total;
  logic [16:0] echo_fold;
  logic [8:0]  echo_words;
  logic        echo_sum_ok;

  assign echo_total  = {2'b0, echo_sum} + {2'b0, echo_check} + 18'h00800;
  assign echo_fold   = {1'b0, echo_total[15:0]} + {15'b0, echo_total[17:16]};
  assign echo_sum_ok = echo_fold == 17'h0FFFF;
  assign echo_words  = 9'((payload_len[10:0] + 11'd3) >> 2);

  logic [1:0]  tag;
  logic [31:0] word;
  assign tag  = req_data[33:32];
  assign word = req_data[31:0];

  // In HALT, after the answer to a reload, a word is taken and dropped until
  // the flash controller holds the engine a cycle later. From then on requests
  // stay in the receive FIFO until the reconfiguration.
  assign req_pop = !halt && !req_empty && (state == WAIT_FIRST || state == COLLECT || state == HALT);

  // FORMAT CHECK
  logic op_known, op_has_data, op_is_range, count_ok, length_ok, range_ok, covers_cmd, format_ok;
  logic [15:0] expected_len;

  always_comb begin
    op_known    = req_op inside {OP_WRITE, OP_READ, OP_BURST, OP_ARM, OP_ABORT, OP_CALIBRATE, OP_STATUS};
    op_has_data = req_op == OP_WRITE || req_op == OP_BURST;
    op_is_range = op_has_data || req_op == OP_READ;
    case (req_op)
      OP_WRITE:          count_ok = req_count == 16'd1;
      OP_READ, OP_BURST: count_ok = req_count >= 16'd1 && req_count <= 16'(MAX_WORDS);
      default:           count_ok = req_count == 16'd0;
    endcase
    expected_len = op_has_data ? 16'd16 + {req_count[13:0], 2'b00} : 16'd16;
    length_ok    = payload_len == expected_len;
    range_ok     = !op_is_range || {1'b0, req_addr[19:0]} + {12'b0, req_count[8:0]} <= 21'h100000;
    covers_cmd   = req_op == OP_BURST && req_addr[19:3] == 0 && req_addr[2:0] <= ADDR_CMD[2:0]
                   && (req_count[8:3] != 0 || {1'b0, req_addr[2:0]} + {1'b0, req_count[2:0]} > {1'b0, ADDR_CMD[2:0]});
    format_ok    = op_known && count_ok && length_ok && range_ok && !covers_cmd
                   && req_flags == 0 && req_reserved == 0 && req_addr[31:20] == 0;
  end

  // EXECUTION
  logic [15:0] expected_seq;
  logic        stored_valid;
  logic [15:0] stored_seq, stored_count;
  logic [7:0]  stored_op, stored_status;
  logic [31:0] stored_addr;

  logic        reply_stored;       // send the stored response, else a refusal
  logic [7:0]  refuse_status;
  logic        refuse_word;        // SEQ and SESSION carry {S, E} as one data word

  logic [8:0]  exec_index, exec_total;
  logic [7:0]  exec_status;
  logic [19:0] exec_addr;
  logic        exec_write, exec_local, exec_flash;
  logic [31:0] exec_wdata, next_wdata;
  logic        exec_done;          // word finished this cycle
  logic [7:0]  done_status;
  logic [31:0] done_rdata;

  always_comb begin
    case (req_op)
      OP_STATUS:
        case (exec_index[2:0])
          3'd0:    exec_addr = ADDR_STATE;
          3'd1:    exec_addr = ADDR_SHOTS_DONE;
          3'd2:    exec_addr = ADDR_CLK_STATUS;
          3'd3:    exec_addr = ADDR_SESSION;
          default: exec_addr = ADDR_EXECUTED;
        endcase
      OP_ARM, OP_ABORT, OP_CALIBRATE: exec_addr = ADDR_CMD;
      default: exec_addr = req_addr[19:0] + {11'b0, exec_index};
    endcase
    exec_write = req_op inside {OP_WRITE, OP_BURST, OP_ARM, OP_ABORT, OP_CALIBRATE};
    case (req_op)
      OP_ARM:       next_wdata = 32'd1;
      OP_ABORT:     next_wdata = 32'd2;
      OP_CALIBRATE: next_wdata = 32'd3;
      default:      next_wdata = buf_q;
    endcase
    exec_local = exec_addr[19:16] == 4'hF;
    exec_flash = exec_local && exec_addr[15:9] == '0 && (exec_addr[8:4] == 5'h01 || exec_addr[8]);
  end

  // CONTROL REGISTERS
  // A return to the reference is answered by the clock controller itself,
  // from the condition on which it acts. An MDIO command waits for the
  // frame before it to end.
  logic [31:0] rx_frames, rx_errors, rx_other;
  logic [31:0] local_rdata;
  logic [7:0]  local_status;
  logic        clock_request, mdio_request, local_wait;

  assign clock_request = exec_write && exec_addr == ADDR_CLK_CMD && exec_wdata == 32'd1;
  assign mdio_request  = exec_write && exec_addr == ADDR_MDIO_CMD;
  assign local_wait    = clock_request || (mdio_request && mdio_busy) || exec_flash;
  assign mdio_start    = state == ISSUE && exec_local && mdio_request && !mdio_busy && !halt;
  assign flash_valid   = state == ISSUE && exec_flash && !halt;
  assign flash_write   = exec_write;
  assign flash_addr    = exec_addr[8:0];
  assign flash_wdata   = exec_wdata;
  assign mdio_command  = exec_wdata[26:0];

  always_comb begin
    local_rdata  = '0;
    local_status = HS_OK;
    if (exec_write) begin
      if (exec_addr != ADDR_CLK_CMD && exec_addr != ADDR_MDIO_CMD) local_status = HS_ADDR;
    end else begin
      case (exec_addr)
        ADDR_CLK_STATUS: local_rdata = {24'b0, clk_status};
        ADDR_CLK_CMD:    local_rdata = '0;
        ADDR_SESSION:    local_rdata = {16'b0, session};
        ADDR_RX_FRAMES:  local_rdata = rx_frames;
        ADDR_RX_ERRORS:  local_rdata = rx_errors;
        ADDR_MDIO_CMD:   local_rdata = '0;
        ADDR_MDIO_STATE: local_rdata = {14'b0, mdio_answered, mdio_busy, mdio_rdata};
        ADDR_RX_OTHER:   local_rdata = rx_other;
        default:         local_status = HS_ADDR;
      endcase
    end
  end

  always_comb begin
    exec_done   = 1'b0;
    done_status = HS_OK;
    done_rdata  = '0;
    if (state == ISSUE && exec_local) begin
      exec_done   = !local_wait;
      done_status = local_status;
      done_rdata  = local_rdata;
    end else if (state == WAIT_CLOCK) begin
      exec_done   = ref_return_done;
      done_status = ref_return_ok ? HS_OK : HS_FALLBACK;
    end else if (state == WAIT_FLASH) begin
      exec_done   = flash_done;
      done_status = flash_status;
      done_rdata  = flash_rdata;
    end else if ((state == ISSUE && bm_ready) || state == WAIT_BUS) begin
      exec_done   = bs_valid;
      done_status = bs_status;
      done_rdata  = bs_rdata;
    end
  end

  assign bm_valid = state == ISSUE && !exec_local && !halt;
  assign bm_write = exec_write;
  assign bm_addr  = exec_addr;
  assign bm_wdata = exec_wdata;
  assign bm_last  = exec_write && exec_index + 9'd1 == exec_total;

  // RESPONSE WORDS
  logic [9:0]  send_index, send_total;
  logic [15:0] reply_count;
  logic [31:0] reply_word;
  logic [1:0]  reply_tag;

  assign reply_count = reply_stored ? stored_count : {15'b0, refuse_word};
  assign send_total  = echo ? 10'd4 + {1'b0, echo_words} : 10'd8 + reply_count[9:0];

  // An echo reply has the words of a response, with the data in place of
  // the request header and read data, and one more word after the first.
  // Every answered request has the magic number, so req_magic stands for it.
  logic echo_due, echo_sent;

  assign echo_due = echo && send_index == 10'd1 && !echo_sent;

  always_comb begin
    reply_tag = TAG_DATA;
    case (send_index)
      10'd0: begin
        reply_tag  = TAG_FIRST;
        reply_word = {peer_port, echo ? payload_len : 16'd16 + {reply_count[13:0], 2'b00}};
      end
      10'd1: reply_word = peer_ip;
      10'd2: reply_word = peer_mac[47:16];
      10'd3: reply_word = {peer_mac[15:0], 16'h0};
      10'd4: reply_word = {req_magic, req_session};
      10'd5: reply_word = echo ? {req_seq, req_op, req_flags}
                        : reply_stored ? {stored_seq, stored_op, stored_status}
                        : {req_seq, req_op, refuse_status};
      10'd6: reply_word = reply_stored ? stored_addr : req_addr;
      10'd7: reply_word = echo ? {req_count, req_reserved} : {reply_count, 16'h0};
      default: reply_word = (reply_stored || echo) ? buf_q : {session, expected_seq};
    endcase
    if (echo_due) begin
      reply_tag  = TAG_ECHO;
      reply_word = {~echo_sum, echo_seq};
    end
  end

  assign rsp_push = state == SEND && !rsp_full && !halt;
  assign rsp_data = {reply_tag, reply_word};

  // BUFFER PORTS
  logic [7:0] send_next, exec_next;
  assign send_next = send_index[7:0] + 8'(rsp_push && !echo_due);
  assign exec_next = exec_index[7:0] + 8'(exec_done);

  always_comb begin
    buf_we    = 1'b0;
    buf_waddr = {1'b0, word_index[7:0] - 8'd8};
    buf_wdata = word;
    if (state == COLLECT) begin
      buf_we = req_pop && tag == TAG_DATA && word_index >= 10'd8 && word_index < 10'd264;
    end else if (exec_done && !exec_write) begin
      buf_we    = 1'b1;
      buf_waddr = {1'b1, exec_index[7:0]};
      buf_wdata = done_status == HS_OK ? done_rdata : 32'h0;
    end

    case (state)
      SEND:    buf_raddr = {!echo, send_next - 8'd8};
      CHECK:   buf_raddr = '0;
      default: buf_raddr = {1'b0, exec_next};
    endcase
  end

  // ENGINE
  logic frame_counted, error_counted, reload_taken;

  always_ff @(posedge clk_ctrl) begin
    frame_counted <= 1'b0;
    error_counted <= 1'b0;
    ref_return    <= 1'b0;
    reload_sent   <= 1'b0;

    if (halt || por_ctrl) begin
      state        <= WAIT_FIRST;
      expected_seq <= '0;
      stored_valid <= 1'b0;
      exec_index   <= '0;
      word_index   <= '0;
      reload_taken <= 1'b0;
    end else begin
      case (state)
        WAIT_FIRST, COLLECT:
          if (req_pop) begin
            word_index <= word_index + 10'(word_index != 10'h3FF);
            if (tag == TAG_FIRST) begin
              state       <= COLLECT;
              word_index  <= 10'd1;
              peer_port   <= word[31:16];
              payload_len <= word[15:0];
              echo        <= req_data[34];
            end else if (state == COLLECT) begin
              if (tag == TAG_GOOD) begin
                state                  <= echo ? ECHO : word_index >= 10'd8 ? CHECK : WAIT_FIRST;
                {echo_check, echo_sum} <= word;
              end else if (tag == TAG_BAD) begin
                state <= WAIT_FIRST;
              end
              case (word_index)
                10'd1: peer_ip <= word;
                10'd2: peer_mac[47:16] <= word;
                10'd3: {peer_mac[15:0], echo_seq} <= word;
                10'd4: {req_magic, req_session} <= word;
                10'd5: {req_seq, req_op, req_flags} <= word;
                10'd6: req_addr <= word;
                10'd7: {req_count, req_reserved} <= word;
                default: ;
              endcase
            end
          end

        CHECK: begin
          exec_index    <= '0;
          exec_status   <= HS_OK;
          exec_total    <= req_op == OP_STATUS ? 9'd5 : req_op inside {OP_READ, OP_BURST} ? req_count[8:0] : 9'd1;
          reply_stored  <= 1'b0;
          refuse_word   <= 1'b1;
          send_index    <= '0;
          if (req_magic != MAGIC) begin
            error_counted <= 1'b1;
            state         <= WAIT_FIRST;
          end else if (!format_ok) begin
            error_counted <= 1'b1;
            refuse_word   <= 1'b0;
            refuse_status <= HS_FORMAT;
            state         <= SEND;
          end else begin
            frame_counted <= 1'b1;
            if (req_session != session) begin
              refuse_status <= HS_SESSION;
              state         <= SEND;
            end else if (req_seq == expected_seq) begin
              state <= LOAD;
            end else if (stored_valid && req_seq == expected_seq - 16'd1) begin
              reply_stored <= 1'b1;
              state        <= SEND;
            end else begin
              refuse_status <= HS_SEQ;
              state         <= SEND;
            end
          end
        end

        // An echo reply leaves the sequence and the stored response as they are.
        ECHO: begin
          send_index   <= '0;
          echo_sent    <= 1'b0;
          reply_stored <= 1'b0;
          if (echo_sum_ok) begin
            frame_counted <= 1'b1;
            state         <= SEND;
          end else begin
            error_counted <= 1'b1;
            state         <= WAIT_FIRST;
          end
        end

        ISSUE, WAIT_BUS, WAIT_CLOCK, WAIT_FLASH:
          if (state == ISSUE && !exec_local && bm_ready && !bs_valid) begin
            state <= WAIT_BUS;
          end else if (state == ISSUE && exec_local && clock_request) begin
            ref_return <= 1'b1;
            state      <= WAIT_CLOCK;
          end else if (state == ISSUE && exec_flash) begin
            state <= WAIT_FLASH;
          end else if (exec_done) begin
            if (state == WAIT_FLASH && flash_reload) reload_taken <= 1'b1;
            if (done_status != HS_OK && exec_status == HS_OK) exec_status <= done_status;
            // a failed word ends a read or write run, status reads go on
            if ((done_status != HS_OK && req_op != OP_STATUS) || exec_index + 9'd1 == exec_total) begin
              stored_count <= req_op == OP_STATUS ? 16'd5
                            : req_op == OP_READ ? {7'b0, exec_index} + 16'(done_status == HS_OK)
                            : 16'd0;
              state <= STORE;
            end else begin
              exec_index <= exec_index + 9'd1;
              state      <= LOAD;
            end
          end

        // the buffer output is registered before it reaches the bus
        LOAD: begin
          exec_wdata <= next_wdata;
          state      <= ISSUE;
        end

        STORE: begin
          stored_valid  <= 1'b1;
          stored_seq    <= expected_seq;
          stored_op     <= req_op;
          stored_status <= exec_status;
          stored_addr   <= req_addr;
          expected_seq  <= expected_seq + 16'd1;
          reply_stored  <= 1'b1;
          state         <= SEND;
        end

        // After the answer to a reload the engine takes no request.
        SEND:
          if (rsp_push && echo_due) begin
            echo_sent <= 1'b1;
          end else if (rsp_push) begin
            send_index <= send_index + 10'd1;
            if (send_index + 10'd1 == send_total) begin
              state       <= reload_taken ? HALT : WAIT_FIRST;
              reload_sent <= reload_taken;
            end
          end

        HALT: ;

        default: state <= WAIT_FIRST;
      endcase
    end
  end

  // COUNTERS
  // Frame outcomes from clk_rx arrive as Gray counts and are added as deltas.
  function automatic logic [7:0] gray_to_binary(input logic [7:0] g);
    logic [7:0] b;
    b[7] = g[7];
    for (int i = 6; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [7:0] answered_bin, dropped_bin, other_bin, answered_last, dropped_last, other_last;
  logic [7:0] answered_delta, dropped_delta, other_delta;

  always_ff @(posedge clk_ctrl) begin
    answered_bin   <= gray_to_binary(answered_gray);
    dropped_bin    <= gray_to_binary(dropped_gray);
    other_bin      <= gray_to_binary(other_gray);
    answered_last  <= answered_bin;
    dropped_last   <= dropped_bin;
    other_last     <= other_bin;
    answered_delta <= answered_bin - answered_last;
    dropped_delta  <= dropped_bin - dropped_last;
    other_delta    <= other_bin - other_last;
    rx_event       <= answered_bin != answered_last || dropped_bin != dropped_last || other_bin != other_last
                      || frame_counted || error_counted;

    if (rst_ctrl || por_ctrl) begin
      rx_frames <= '0;
      rx_errors <= '0;
      rx_other  <= '0;
    end else begin
      rx_frames <= rx_frames + {24'b0, answered_delta} + 32'(frame_counted);
      rx_errors <= rx_errors + {24'b0, dropped_delta} + 32'(error_counted);
      rx_other  <= rx_other + {24'b0, other_delta};
    end
  end

endmodule
