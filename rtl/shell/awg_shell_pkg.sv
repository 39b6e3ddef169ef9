// Constants of the shell's sample side, clocks and resets.
package awg_shell_pkg;

  // CLOCK CONTROLLER (clk_ctrl at 50 MHz)
  localparam int REF_TIMEOUT_CYCLES = 20;        // 400 ns without a reference edge
  localparam int LOCK_HOLD_CYCLES   = 50_000;    // 1 ms of lock before a return
  localparam int SWITCH_WAIT_CYCLES = 16;        // hold before and after the DCSC switch
  localparam int POR_CYCLES         = 1024;      // after the crystal PLL locks
  localparam int LED_STRETCH_LOG2   = 21;        // about 42 ms per link blink

  // RESETS
  localparam int RESET_STAGES = 3;

  // BRIDGE
  localparam int BRIDGE_DEPTH_LOG2 = 4;
  localparam int BRIDGE_CLEAR_CYCLES = 4;         // clk_ctrl cycles both sides stay cleared
  localparam int BRIDGE_DRAIN_CYCLES = 4;         // clk_ctrl cycles answers are still taken after a reset

  // IMAGE
  localparam logic [7:0] IMAGE_VERSION = 8'h32;   // major in 7:4, minor in 3:0

  // REGISTER MAP
  localparam logic [19:0] A_ID            = 20'h00000;
  localparam logic [19:0] A_STATE         = 20'h00001;
  localparam logic [19:0] A_SHOTS_DONE    = 20'h00002;
  localparam logic [19:0] A_EXECUTED      = 20'h00003;
  localparam logic [19:0] A_CMD           = 20'h00004;
  localparam logic [19:0] A_TRIG_MISSED   = 20'h00005;
  localparam logic [19:0] A_FB_STATUS     = 20'h00006;
  localparam logic [19:0] A_FB_BRANCHES   = 20'h00007;
  localparam logic [19:0] A_SHOTS         = 20'h00008;
  localparam logic [19:0] A_START_DELAY   = 20'h00009;
  localparam logic [19:0] A_TRIG_CTRL     = 20'h0000A;
  localparam logic [19:0] A_TRIG_HOLDOFF  = 20'h0000B;
  localparam logic [19:0] A_FB_PULSES     = 20'h0000C;
  localparam logic [19:0] A_ADC_OVERRANGE = 20'h0000D;
  localparam logic [19:0] A_LOOP          = 20'h00020;
  localparam logic [19:0] A_REGION_ID     = {1'b1, awg_pkg::COMMON_SLOT, 15'd0};

  localparam logic [3:0] CMD_ARM       = 4'd1;
  localparam logic [3:0] CMD_ABORT     = 4'd2;
  localparam logic [3:0] CMD_CALIBRATE = 4'd3;
  localparam logic [3:0] CMD_RESET     = 4'd4;

  // Cycles from bus_read at the shell output to bus_rvalid at the shell
  // input. A read that sees no bus_rvalid by then returns 0.
  localparam int REGION_READ_LAT = 7;

  // SEQUENCER
  localparam int PROGRAM_STEPS = 1024;
  localparam int HOP_STAGES    = 2;              // sequencer to boundary, hop path

  // Cycles from a shell output to its pin, through the output DDR cell in
  // the top. The region's dac_lane path is assumed to have the same count.
  localparam int PIN_CELL_LAT = 1;
  localparam int LANE_NOMINAL = 8;               // nominal lane delay in samples

  // TRIGGER
  localparam int TRIG_PULSE_CYCLES = 16;         // master trigger-out pulse
  localparam int DELAYF_MOVE_PERIOD = 4;         // cycles per DELAYF tap step
  localparam logic DELAYF_DIR_UP = 1'b0;         // DIRECTION 0 adds delay
  localparam int START_CONFIRM = 14;             // cycles a start pulse must stay high
  localparam int TRIG_GUARD    = awg_pkg::LAT_REGION + 31;   // region latency and the longest lane delay

  // FEEDBACK SYMBOLS
  localparam int FEEDBACK_LINE_DEPTH = 4096;     // entries of the delayed input pair
  localparam int SYMBOL_OPEN     = 2;            // cycles after the edge at which each level is taken
  localparam int SYMBOL_EARLY    = 6;
  localparam int SYMBOL_BIT      = 8;
  localparam int SYMBOL_LATE     = 10;
  localparam int SYMBOL_END      = 14;
  localparam int SYMBOL_LATENCY  = SYMBOL_BIT + 1; // edge to the sequencer
  localparam int DECISION_LEAD   = 18;           // decision cycle before the next step

endpackage
