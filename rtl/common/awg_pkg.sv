// Shared constants of the coherent AWG.
package awg_pkg;

  // DEVICE AND VARIANT
  localparam int LANES      = 8;
  localparam int DAC_BITS   = 14;
  localparam int BUS_ADDR_W = 20;
  localparam int TABLE_ROWS = 512;
  localparam int ENV_DEPTH  = 8192;
  localparam logic [3:0] COMMON_SLOT = 4'd13;   // region registers common to every lane

  // HOP PATH
  localparam int HOP_LOAD_LEAD = 16;   // hop_load precedes its hop_apply by exactly this
  localparam int MIN_STEP      = 32;

  // LATENCY
  // Cycles from shot_start at the region inputs to sample t = 0 at the DAC pin.
  // Both regions pad to this value.
  localparam int LAT_REGION = 48;      // variant B needs 42, the rest is margin for pipelining

  // SEQUENCER STATES
  typedef enum logic [2:0] {
    ST_IDLE        = 3'd0,
    ST_ARMED       = 3'd1,
    ST_PLAYING     = 3'd2,
    ST_CALIBRATING = 3'd3,
    ST_FALLBACK    = 3'd4,
    ST_ARMING      = 3'd5
  } seq_state_t;

  // HOST STATUS CODES
  localparam logic [7:0] HS_OK       = 8'd0;
  localparam logic [7:0] HS_SEQ      = 8'd1;
  localparam logic [7:0] HS_SESSION  = 8'd2;
  localparam logic [7:0] HS_BUSY     = 8'd3;
  localparam logic [7:0] HS_ADDR     = 8'd4;
  localparam logic [7:0] HS_FORMAT   = 8'd5;
  localparam logic [7:0] HS_RESET    = 8'd6;
  localparam logic [7:0] HS_FALLBACK = 8'd7;

endpackage
