// Trigger capture, start delay, master pulse and DELAYF control.
module awg_trigger
  import awg_shell_pkg::*;
(
  input  logic        clk_sample,
  input  logic        rst_sample,

  input  logic [1:0]  trig_capture,   // {Q1 falling, Q0 rising}
  input  logic [11:0] start_delay,    // half samples
  input  logic [14:0] trig_ctrl,
  input  logic [31:0] trig_holdoff,
  input  logic        ready,
  input  logic        may_move,
  input  logic        active,         // armed or playing
  input  logic        arm_taken,

  output logic        fire,
  output logic        fire_late,
  output logic        delay_settled,
  output logic [15:0] missed,         // edges that fired nothing since the arm
  output logic        trig_out,
  output logic        trig_del_loadn,
  output logic        trig_del_move,
  output logic        trig_del_dir
);

  // CAPTURE
  logic [1:0] capture_s;
  logic       early, late, previous;
  logic       edge_seen;

  awg_sync #(.WIDTH(2), .STAGES(2)) u_sync (
    .clk(clk_sample), .d(trig_capture), .q(capture_s)
  );

  assign early = capture_s[0] ^ trig_ctrl[1];
  assign late  = capture_s[1] ^ trig_ctrl[1];

  always_ff @(posedge clk_sample)
    previous <= late;

  // An edge between the previous falling-edge sample and this rising-edge
  // sample is early. One between this rising and falling sample is late.
  assign edge_seen = !previous && (early || late);

  // START DELAY
  // The half bit of the delay adds to the late flag, and its carry to the
  // whole samples, so the shot lands on the half-sample grid.
  logic        counting, fired;
  logic [11:0] count;
  logic [11:0] whole;
  logic        late_sum;

  assign whole    = {1'b0, start_delay[11:1]} + 12'(!early && start_delay[0]);
  assign late_sum = !early ^ start_delay[0];

  always_ff @(posedge clk_sample)
    if (rst_sample || !ready) begin
      counting  <= 1'b0;
      fired     <= 1'b0;
      fire      <= 1'b0;
      fire_late <= 1'b0;
      count     <= '0;
    end else begin
      fire <= 1'b0;
      if (!counting && !fired && edge_seen) begin
        counting  <= 1'b1;
        count     <= whole;
        fire_late <= late_sum;
      end else if (counting) begin
        if (count == '0) begin
          counting <= 1'b0;
          fired    <= 1'b1;
          fire     <= 1'b1;
        end else begin
          count <= count - 1'b1;
        end
      end
    end

  // MISSED EDGES
  // An edge while armed or playing that does not start the count, for
  // instance one inside the guard after a shot, is counted and dropped.
  logic taken;

  assign taken = ready && !counting && !fired && edge_seen;

  always_ff @(posedge clk_sample)
    if (rst_sample || arm_taken)
      missed <= '0;
    else if (active && edge_seen && !taken && missed != '1)
      missed <= missed + 1'b1;

  // TRIGGER OUT
  // A master sends one pulse per ready period and fires from its return
  // through trig_in. Otherwise the input is repeated. The holdoff counts
  // down from TRIG_HOLDOFF - 1 and ends on its borrow bit, so no wide
  // compare sits in front of the counter enable.
  logic        ready_last;
  logic        holdoff_run;
  logic [32:0] holdoff_count;
  logic [$clog2(TRIG_PULSE_CYCLES+1)-1:0] pulse_count;

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      ready_last    <= 1'b0;
      holdoff_run   <= 1'b0;
      holdoff_count <= '0;
      pulse_count   <= '0;
      trig_out      <= 1'b0;
    end else begin
      ready_last <= ready;
      if (!ready || !trig_ctrl[0]) begin
        holdoff_run <= 1'b0;
      end else if (!ready_last) begin
        holdoff_run   <= 1'b1;
        holdoff_count <= {1'b0, trig_holdoff} - 33'd1;
      end else if (holdoff_run) begin
        if (holdoff_count[32]) begin
          holdoff_run <= 1'b0;
          pulse_count <= $bits(pulse_count)'(TRIG_PULSE_CYCLES);
        end else begin
          holdoff_count <= holdoff_count - 1'b1;
        end
      end
      if (pulse_count != '0) pulse_count <= pulse_count - 1'b1;
      trig_out <= trig_ctrl[0] ? pulse_count != '0 : capture_s[0];
    end

  // DELAYF
  // After a reset the cell is reloaded to zero taps, then stepped one tap
  // per DELAYF_MOVE_PERIOD cycles towards TRIG_CTRL[14:8]. The comparisons
  // with the setting are registered. taps moves in the third cycle of a
  // step, so they are current again when the next step begins.
  logic [6:0] taps;
  logic [2:0] load_count;
  logic [$clog2(DELAYF_MOVE_PERIOD)-1:0] move_phase;
  logic       at_setting, below_setting;

  always_ff @(posedge clk_sample) begin
    at_setting    <= taps == trig_ctrl[14:8];
    below_setting <= taps < trig_ctrl[14:8];
  end

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      taps           <= '0;
      load_count     <= '1;
      move_phase     <= '0;
      trig_del_loadn <= 1'b0;
      trig_del_move  <= 1'b0;
      trig_del_dir   <= DELAYF_DIR_UP;
      delay_settled  <= 1'b0;
    end else begin
      trig_del_move <= 1'b0;
      delay_settled <= 1'b0;
      if (load_count != '0) begin
        load_count     <= load_count - 1'b1;
        trig_del_loadn <= 1'b0;
      end else begin
        trig_del_loadn <= 1'b1;
        if (at_setting) begin
          move_phase    <= '0;
          delay_settled <= 1'b1;
        end else if (may_move) begin
          move_phase <= move_phase + 1'b1;
          case (move_phase)
            0: trig_del_dir <= below_setting ? DELAYF_DIR_UP : !DELAYF_DIR_UP;
            1: trig_del_move <= 1'b1;
            2: taps <= trig_del_dir == DELAYF_DIR_UP ? taps + 1'b1 : taps - 1'b1;
            default: ;
          endcase
        end
      end
    end

endmodule
