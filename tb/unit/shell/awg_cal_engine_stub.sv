// Stand-in for the calibration engine: a bus master and shot source scripted by the testbench.
`timescale 1ps/1fs
module awg_cal_engine (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               abort,
  output logic               busy,
  output logic               done,
  output logic               ok,
  output logic [1:0]         fail_cause,
  input  logic [3:0]         variant,
  input  logic [31:0]        tone_1,
  input  logic [31:0]        tone_2,
  input  logic [31:0]        tone_3,
  input  logic [31:0]        freq,
  input  logic [15:0]        level,
  input  logic [15:0]        count,
  input  logic [7:0]         settle,
  output logic [2:0]         loop_sel,
  output logic               shot_start,
  output logic               late_half,
  output logic               play,
  output logic               rx_start,
  output logic [7:0]         rx_settle,
  output logic [15:0]        rx_count,
  input  logic               rx_done,
  input  logic signed [53:0] cross_re,
  input  logic signed [53:0] cross_im,
  input  logic [52:0]        power_a,
  input  logic [52:0]        power_b,
  input  logic               adc_valid,
  input  logic [1:0]         adc_or,
  output logic               bm_valid,
  input  logic               bm_ready,
  output logic               bm_write,
  output logic [19:0]        bm_addr,
  output logic [31:0]        bm_wdata,
  input  logic               bm_rvalid,
  input  logic [31:0]        bm_rdata
);

  // SCRIPT
  // Set by the testbench before calibrate. The run issues the bus requests
  // back to back, then plays one shot, and ends after run_cycles at least.
  logic        op_write [$];
  logic [19:0] op_addr [$];
  logic [31:0] op_wdata [$];
  int          shot_cycles  = 0;
  logic        shot_late    = 1'b0;
  logic [2:0]  shot_lane    = 3'd0;
  int          run_cycles   = 64;
  int          abort_cycles = 40;
  logic        finish_ok    = 1'b0;
  logic [1:0]  finish_cause = 2'd1;

  // RECORD
  int          starts = 0, aborts = 0, dones = 0, ready_in_reset = 0;
  logic [31:0] read_data [$];
  logic [3:0]  variant_seen;
  logic [31:0] settings_seen [7];
  logic        seen_valid;
  logic [1:0]  seen_or;
  longint      cycle = 0, shot_at = -1, abort_at = -1, done_at = -1;

  typedef enum {IDLE, BUS, SHOT, WAIT, ABORTING} stub_state_t;
  stub_state_t state = IDLE;
  int          op_index, elapsed, shot_left, abort_left, reads_out;

  assign rx_start  = shot_start;
  assign rx_settle = settle;
  assign rx_count  = count;

  always @(posedge clk) begin
    seen_valid <= adc_valid;
    seen_or    <= adc_or;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst && bm_ready) ready_in_reset++;
    if (rst) begin
      state      <= IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      ok         <= 1'b0;
      fail_cause <= 2'd0;
      bm_valid   <= 1'b0;
      shot_start <= 1'b0;
      late_half  <= 1'b0;
      play       <= 1'b0;
      loop_sel   <= '0;
    end else begin
      done       <= 1'b0;
      shot_start <= 1'b0;
      if (bm_rvalid) begin
        read_data.push_back(bm_rdata);
        reads_out--;
      end
      if (bm_valid && bm_ready && !bm_write) reads_out++;
      elapsed++;

      if (busy && abort && state != ABORTING) begin
        aborts++;
        abort_at   = cycle;
        abort_left = abort_cycles;
        state      <= ABORTING;
        bm_valid   <= 1'b0;
        play       <= 1'b0;
      end else begin
        case (state)
          IDLE:
            if (start) begin
              starts++;
              variant_seen  = variant;
              settings_seen = '{tone_1, tone_2, tone_3, freq, {16'd0, level}, {16'd0, count}, {24'd0, settle}};
              elapsed       = 0;
              op_index      = 0;
              reads_out     = 0;
              busy         <= 1'b1;
              read_data.delete();
              state <= BUS;
              if (op_addr.size() != 0) begin
                bm_valid <= 1'b1;
                bm_write <= op_write[0];
                bm_addr  <= op_addr[0];
                bm_wdata <= op_wdata[0];
              end
            end

          BUS:
            if (op_index >= op_addr.size()) begin
              state <= SHOT;
            end else if (bm_valid && bm_ready) begin
              op_index++;
              if (op_index < op_addr.size()) begin
                bm_write <= op_write[op_index];
                bm_addr  <= op_addr[op_index];
                bm_wdata <= op_wdata[op_index];
              end else begin
                bm_valid <= 1'b0;
              end
            end

          SHOT:
            if (shot_cycles == 0) begin
              state <= WAIT;
            end else if (!play) begin
              loop_sel   <= shot_lane;
              shot_start <= 1'b1;
              late_half  <= shot_late;
              play       <= 1'b1;
              shot_at    = cycle;
              shot_left  = shot_cycles;
            end else if (--shot_left == 0) begin
              play  <= 1'b0;
              state <= WAIT;
            end

          WAIT:
            if (elapsed >= run_cycles && reads_out == 0) begin
              busy       <= 1'b0;
              done       <= 1'b1;
              ok         <= finish_ok;
              fail_cause <= finish_ok ? 2'd0 : finish_cause;
              dones++;
              done_at = cycle;
              state  <= IDLE;
            end

          default:
            if (--abort_left <= 0) begin
              busy       <= 1'b0;
              done       <= 1'b1;
              ok         <= 1'b0;
              fail_cause <= 2'd0;
              dones++;
              done_at = cycle;
              state  <= IDLE;
            end
        endcase
      end
    end
  end

endmodule
