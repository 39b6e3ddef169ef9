// Stand-in for the host port: a bus master driven from testbench queues.
`timescale 1ps/1fs
module awg_host #(
  parameter logic [47:0] MAC_ADDR = '0,
  parameter logic [31:0] IP_ADDR  = '0,
  parameter logic [15:0] UDP_PORT = '0
) (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic [7:0]  gmii_rxd,
  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,
  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic [7:0]  gmii_txd,
  output logic        gmii_tx_en,
  output logic        gmii_tx_er,
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        por_ctrl,
  output logic        bm_valid,
  input  logic        bm_ready,
  output logic        bm_write,
  output logic [19:0] bm_addr,
  output logic [31:0] bm_wdata,
  output logic        bm_last,
  input  logic        bs_valid,
  input  logic [31:0] bs_rdata,
  input  logic [7:0]  bs_status,
  input  logic [7:0]  clk_status,
  output logic        ref_return,
  input  logic        ref_return_done,
  input  logic        ref_return_ok,
  output logic        link_activity,
  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,
  output logic        phy_rst_n,
  input  logic        sequencer_busy,
  output logic        loaded,
  output logic        flash_clk,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output logic        reload_drive
);

  import awg_pkg::*;

  assign gmii_txd      = '0;
  assign gmii_tx_en    = 1'b0;
  assign gmii_tx_er    = 1'b0;
  assign link_activity = 1'b0;
  assign mdc           = 1'b0;
  assign mdio_o        = 1'b0;
  assign mdio_oe       = 1'b0;
  assign phy_rst_n     = 1'b1;

  // The stand-in has no flash and no load.
  assign loaded        = 1'b1;
  assign flash_clk     = 1'b0;
  assign flash_cs_n    = 1'b1;
  assign flash_mosi    = 1'b0;
  assign flash_wp_n    = 1'b1;
  assign flash_hold_n  = 1'b1;
  assign reload_drive  = 1'b0;

  // QUEUES
  logic        queue_write [$];
  logic [19:0] queue_addr [$];
  logic [31:0] queue_data [$];
  logic        queue_last [$];
  int          queue_tag [$];
  int          issued_tag [$];
  int          current_tag;
  int          next_tag = 1;

  logic [7:0]  result_status [int];
  logic [31:0] result_data [int];
  longint      result_time [int];
  longint      accept_time [int];
  logic        issued_write [int];
  int          unexpected = 0;
  int          lost = 0;
  int          ok_writes = 0;       // writes answered OK
  logic        return_request = 1'b0;
  int          return_burst = 0;      // cycles of back-to-back return requests
  int          return_answers = 0, return_oks = 0;
  logic        return_accepted;
  longint      return_time;

  // A burst is a run of words of which only the final one has `last` set.
  function automatic int send_word(input logic write, input logic [19:0] addr, input logic [31:0] data, input logic last);
    queue_write.push_back(write);
    queue_addr.push_back(addr);
    queue_data.push_back(data);
    queue_last.push_back(last);
    queue_tag.push_back(next_tag);
    next_tag++;
    return next_tag - 1;
  endfunction

  function automatic int send(input logic write, input logic [19:0] addr, input logic [31:0] data);
    return send_word(write, addr, data, write);
  endfunction

  function automatic logic done(input int tag);
    return result_status.exists(tag);
  endfunction

  function automatic int idle();
    return queue_tag.size() == 0 && issued_tag.size() == 0 && !bm_valid;
  endfunction

  // CLK_CMD of 1, as the command engine executes it.
  task automatic clock_command(output logic accepted);
    int answers;
    answers = return_answers;
    @(posedge clk_ctrl);
    return_request = 1'b1;
    while (return_answers == answers) @(posedge clk_ctrl);
    accepted = return_accepted;
  endtask

  // DRIVER
  always @(posedge clk_ctrl) begin
    ref_return <= return_request || return_burst > 0;
    return_request = 1'b0;
    if (return_burst > 0) return_burst--;
    if (ref_return_done) begin
      return_answers++;
      if (ref_return_ok) return_oks++;
      return_accepted = ref_return_ok;
      return_time     = $time;
    end
    if (rst_ctrl) begin
      lost += issued_tag.size() + queue_tag.size() + (bm_valid ? 1 : 0);
      issued_tag.delete();
      queue_write.delete();
      queue_addr.delete();
      queue_data.delete();
      queue_last.delete();
      queue_tag.delete();
      bm_valid <= 1'b0;
    end else begin
      if (bs_valid) begin
        if (issued_tag.size() == 0) begin
          unexpected++;
        end else begin
          int tag;
          tag = issued_tag.pop_front();
          if (bs_status == HS_OK && issued_write[tag]) ok_writes++;
          result_status[tag] = bs_status;
          result_data[tag]   = bs_rdata;
          result_time[tag]   = $time;
        end
      end
      if (bm_valid && bm_ready) begin
        issued_tag.push_back(current_tag);
        issued_write[current_tag] = bm_write;
        accept_time[current_tag] = $time;
      end
      if (!bm_valid || bm_ready) begin
        if (queue_tag.size() != 0) begin
          bm_valid    <= 1'b1;
          bm_write    <= queue_write.pop_front();
          bm_addr     <= queue_addr.pop_front();
          bm_wdata    <= queue_data.pop_front();
          bm_last     <= queue_last.pop_front();
          current_tag  = queue_tag.pop_front();
        end else begin
          bm_valid <= 1'b0;
        end
      end
    end
  end

endmodule
