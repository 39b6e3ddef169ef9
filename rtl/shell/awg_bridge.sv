// Register bridge from the host bus master in clk_ctrl to clk_sample.
module awg_bridge
  import awg_pkg::*;
  import awg_shell_pkg::*;
(
  // CTRL SIDE
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        bm_valid,
  output logic        bm_ready,
  input  logic        bm_write,
  input  logic [19:0] bm_addr,
  input  logic [31:0] bm_wdata,
  input  logic        bm_last,
  output logic        bs_valid,
  output logic [31:0] bs_rdata,
  output logic [7:0]  bs_status,

  // SAMPLE SIDE
  input  logic        clk_sample,
  input  logic        rst_sample,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_last,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic [7:0]  rsp_status
);

  localparam int MAX_PENDING = 2 ** BRIDGE_DEPTH_LOG2;

  // CTRL SIDE STATE
  // The two sides are reset together. The control side first takes the
  // answers that were sent before the reset, then stops and raises c_hold.
  // The sample side then clears its pointers and acknowledges, after which
  // the control side clears its own. Neither side moves a pointer while the
  // other is being cleared, so neither reads a half-cleared pointer.
  typedef enum logic [2:0] {
    BR_RUN,
    BR_DRAIN,
    BR_STOP,
    BR_CLEAR,
    BR_RELEASE
  } bridge_state_t;

  bridge_state_t state;
  logic c_hold, c_fifo_rst, c_answering;
  logic s_req_c, s_ack_c;
  logic [$clog2(BRIDGE_CLEAR_CYCLES)-1:0] clear_timer;
  logic [$clog2(MAX_PENDING+1)-1:0] pending;

  assign c_hold      = state == BR_STOP || state == BR_CLEAR;
  assign c_fifo_rst  = state == BR_CLEAR || state == BR_RELEASE;
  assign c_answering = state == BR_RUN || state == BR_DRAIN;

  always_ff @(posedge clk_ctrl)
    if (rst_ctrl) begin
      state       <= BR_STOP;
      clear_timer <= '0;
    end else begin
      case (state)
        BR_RUN:
          if (s_req_c) begin
            state       <= BR_DRAIN;
            clear_timer <= '0;
          end
        // An answer is pushed at the latest on the clk_sample edge on which
        // s_req rises, so its pointer crosses one clk_ctrl cycle after
        // s_req_c, and this wait takes it.
        BR_DRAIN: begin
          clear_timer <= clear_timer + 1'b1;
          if (clear_timer == $bits(clear_timer)'(BRIDGE_DRAIN_CYCLES - 1))
            state <= BR_STOP;
        end
        BR_STOP:
          if (s_ack_c) begin
            state       <= BR_CLEAR;
            clear_timer <= '0;
          end
        BR_CLEAR: begin
          clear_timer <= clear_timer + 1'b1;
          if (clear_timer == $bits(clear_timer)'(BRIDGE_CLEAR_CYCLES - 1))
            state <= BR_RELEASE;
        end
        default:
          if (!s_ack_c) state <= s_req_c ? BR_STOP : BR_RUN;
      endcase
    end

  // CTRL SIDE REQUESTS AND RESPONSES
  logic        cmd_full, rsp_empty;
  logic        cmd_push, rsp_pop;
  logic [39:0] rsp_word;

  always_comb
    case (state)
      BR_RUN:   bm_ready = !rst_ctrl && !cmd_full && pending != MAX_PENDING[$bits(pending)-1:0];
      BR_DRAIN: bm_ready = 1'b0;
      default:  bm_ready = !rst_ctrl && pending == '0;
    endcase

  assign cmd_push = state == BR_RUN && bm_valid && bm_ready;
  assign rsp_pop  = c_answering && !rsp_empty;

  always_ff @(posedge clk_ctrl)
    if (rst_ctrl) begin
      pending   <= '0;
      bs_valid  <= 1'b0;
      bs_rdata  <= '0;
      bs_status <= HS_OK;
    end else if (c_answering) begin
      pending   <= pending + cmd_push - rsp_pop;
      bs_valid  <= rsp_pop;
      bs_rdata  <= rsp_word[31:0];
      bs_status <= rsp_word[39:32];
    end else begin
      // Requests in flight, and any new ones, end with RESET.
      bs_rdata  <= '0;
      bs_status <= HS_RESET;
      if (pending != '0) begin
        pending  <= pending - 1'b1;
        bs_valid <= 1'b1;
      end else begin
        bs_valid <= bm_valid;
      end
    end

  // SAMPLE SIDE HANDSHAKE
  logic c_hold_s;
  logic s_req, s_ack;
  logic blocked;

  // s_req powers up set, like the reset that sets it.
  /* verilator lint_off PROCASSINIT */
  logic s_req_q = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sample)
    if (rst_sample)
      s_req_q <= 1'b1;
    else if (c_hold_s)
      s_req_q <= 1'b0;

  assign s_req = s_req_q;

  always_ff @(posedge clk_sample)
    s_ack <= c_hold_s && !rst_sample;

  // Registered to keep the FIFO read enable short. s_req covers the time
  // from the reset to the hold, so no command of the old traffic is taken
  // after a short reset. In the first cycle of a reset the register block
  // refuses the command itself.
  always_ff @(posedge clk_sample)
    blocked <= rst_sample || s_req || c_hold_s;

  // The hold crosses from a register, because the decode of the state can
  // glitch as the state moves. It follows the state one clk_ctrl cycle late,
  // and both waits of the state machine are for the answer to it.
  logic c_hold_q;

  always_ff @(posedge clk_ctrl)
    c_hold_q <= rst_ctrl || c_hold;

  awg_sync #(.WIDTH(1), .STAGES(2)) u_hold_to_sample (
    .clk(clk_sample), .d(c_hold_q), .q(c_hold_s)
  );

  awg_sync #(.WIDTH(2), .STAGES(2)) u_handshake_to_ctrl (
    .clk(clk_ctrl), .d({s_req, s_ack}), .q({s_req_c, s_ack_c})
  );

  // FIFOS
  logic        cmd_empty, rsp_full;
  logic [53:0] cmd_word;
  logic        cmd_take;

  // The response FIFO cannot fill, since the control side keeps at most its
  // depth of requests in flight.
  awg_async_fifo #(.WIDTH(54), .DEPTH_LOG2(BRIDGE_DEPTH_LOG2)) u_commands (
    .wr_clk(clk_ctrl), .wr_rst(c_fifo_rst), .wr_en(cmd_push),
    .wr_data({bm_last, bm_write, bm_addr, bm_wdata}), .wr_full(cmd_full),
    .rd_clk(clk_sample), .rd_rst(c_hold_s), .rd_en(cmd_take),
    .rd_data(cmd_word), .rd_empty(cmd_empty)
  );

  // COMMAND REGISTER
  // A command leaves the FIFO for a register of its own, so the FIFO read
  // enable depends on bridge registers only. A reset or a hold empties the
  // register, so a command there is dropped like one still in the FIFO.
  logic        cmd_held;
  logic [53:0] cmd_held_word;

  assign cmd_take  = !cmd_empty && !cmd_held && !blocked;
  assign req_valid = cmd_held;
  assign {req_last, req_write, req_addr, req_wdata} = cmd_held_word;

  always_ff @(posedge clk_sample) begin
    if (rst_sample || c_hold_s)
      cmd_held <= 1'b0;
    else if (cmd_take)
      cmd_held <= 1'b1;
    else if (req_ready)
      cmd_held <= 1'b0;
    if (cmd_take) cmd_held_word <= cmd_word;
  end

  awg_async_fifo #(.WIDTH(40), .DEPTH_LOG2(BRIDGE_DEPTH_LOG2)) u_responses (
    .wr_clk(clk_sample), .wr_rst(c_hold_s), .wr_en(rsp_valid),
    .wr_data({rsp_status, rsp_rdata}), .wr_full(rsp_full),
    .rd_clk(clk_ctrl), .rd_rst(c_fifo_rst), .rd_en(rsp_pop),
    .rd_data(rsp_word), .rd_empty(rsp_empty)
  );

endmodule
