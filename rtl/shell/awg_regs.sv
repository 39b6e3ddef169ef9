// Shell registers, program memory and region bus, in clk_sample.
module awg_regs
  import awg_pkg::*;
  import awg_shell_pkg::*;
#(
  parameter int READ_LAT = REGION_READ_LAT
) (
  input  logic        clk_sample,
  input  logic        rst_sample,
  input  logic        por_sample,     // clears the settings

  // BRIDGE
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [19:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_last,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic [7:0]  rsp_status,

  // REGION BUS
  output logic [19:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_write,
  output logic        bus_read,
  input  logic [31:0] bus_rdata,
  input  logic        bus_rvalid,

  // CALIBRATION ENGINE
  input  logic        engine_valid,
  output logic        engine_ready,
  input  logic        engine_write,
  input  logic [19:0] engine_addr,
  input  logic [31:0] engine_wdata,
  output logic        engine_rvalid,
  output logic [31:0] engine_rdata,

  // SEQUENCER
  input  logic [31:0] state_word,
  input  logic [31:0] shots_done,
  input  logic [15:0] trig_missed,
  input  logic [1:0]  fb_status,
  input  logic [31:0] fb_branches,
  input  logic [31:0] fb_pulses,
  input  logic        busy,           // arming, armed, playing or calibrating
  input  logic        guard_running,  // calibrate waits for the guard after a shot
  input  logic        in_fallback,
  input  logic [3:0]  loop_live,
  output logic        cmd_arm,
  output logic        abort_next,     // cmd_abort in the next cycle
  output logic        cmd_abort,
  output logic        cmd_calibrate,
  output logic        cmd_reset,
  input  logic [9:0]  step_addr,
  input  logic        step_read,
  output logic [31:0] step_word0,
  output logic [31:0] step_word1,
  output logic [3:0]  variant,        // REGION_ID, read after every sample reset
  output logic        correction_written,

  // ADC
  input  logic [1:0]  adc_or,
  input  logic        adc_valid,

  // SETTINGS
  output logic [31:0] shots,
  output logic [11:0] start_delay,
  output logic [14:0] trig_ctrl,
  output logic [31:0] trig_holdoff,
  output logic [3:0]  loop_setting,
  output logic [31:0] cal_tone_1,
  output logic [31:0] cal_tone_2,
  output logic [31:0] cal_tone_3,
  output logic [31:0] cal_freq,
  output logic [15:0] cal_level,
  output logic [15:0] cal_count,
  output logic [7:0]  cal_settle
);

  // REQUEST CAPTURE
  typedef enum logic [3:0] {
    RG_VARIANT,
    RG_IDLE,
    RG_DECODE,
    RG_CLASSIFY,
    RG_EXEC,
    RG_ANSWER,
    RG_MEMORY,
    RG_MEMORY_WAIT,
    RG_MEMORY_OUT,
    RG_SHELL_OUT,
    RG_REGION
  } regs_state_t;

  regs_state_t state;
  logic        write;
  logic [19:0] addr;
  logic [31:0] wdata;
  logic        last;
  logic        variant_pending;    // the REGION_ID read is under way
  logic [15:0] executed;           // EXECUTED count

  // Nothing is taken from the bridge while this block is in reset, or before
  // the variant has been read after it.
  assign req_ready = state == RG_IDLE && !rst_sample;

  // DECODE
  // Two cycles of their own, because the command FIFO output comes straight
  // from distributed RAM and the execute cycle must stay shallow. The
  // execute cycle then sees a few flags only.
  logic in_shell, in_program, in_region, in_cal_settings;
  logic sel_shots, sel_start_delay, sel_trig_ctrl, sel_holdoff, sel_loop, sel_cmd, sel_setting;
  logic sel_overrange;
  logic correction;             // DELAY, NCO_OFFSET, DELAY_Q or CAL_SKEW of a lane or pair
  logic small_value;            // wdata below 8, so wdata[2:0] is the CMD code
  logic [2:0] command_code;
  logic [3:0] read_select;

  // The register selects look at the low byte only and are used together
  // with in_shell.
  function automatic logic [3:0] read_code(input logic [7:0] a);
    case (a)
      A_ID[7:0]:             return 4'd1;
      A_STATE[7:0]:          return 4'd2;
      A_SHOTS_DONE[7:0]:     return 4'd3;
      A_SHOTS[7:0]:          return 4'd4;
      A_START_DELAY[7:0]:    return 4'd5;
      A_TRIG_CTRL[7:0]:      return 4'd6;
      A_TRIG_HOLDOFF[7:0]:   return 4'd7;
      A_LOOP[7:0]:           return 4'd8;
      A_EXECUTED[7:0]:       return 4'd10;
      A_TRIG_MISSED[7:0]:    return 4'd11;
      A_FB_STATUS[7:0]:      return 4'd12;
      A_FB_BRANCHES[7:0]:    return 4'd13;
      A_FB_PULSES[7:0]:      return 4'd14;
      A_ADC_OVERRANGE[7:0]:  return 4'd15;
      default:               return a[7:4] == 4'h1 ? 4'd9 : 4'd0;
    endcase
  endfunction

  // Variant B has four pairs and the Q lane registers of each.
  logic lane_slot, correction_offset;

  assign lane_slot         = variant == 4'hB ? addr[18:17] == 2'b00 : !addr[18];
  assign correction_offset = addr[14:0] inside {15'h1000, 15'h1001} ||
                             (variant == 4'hB && addr[14:0] inside {15'h1008, 15'h100C});

  always_ff @(posedge clk_sample)
    if (state == RG_DECODE) begin
      in_shell        <= addr[19:8] == '0;
      in_cal_settings <= addr[19:4] == 16'h0001;
      in_program      <= addr[19:11] == 9'd1;
      in_region       <= addr[19] && addr[18:15] != 4'hF;
      sel_shots       <= addr[7:0] == A_SHOTS[7:0];
      sel_start_delay <= addr[7:0] == A_START_DELAY[7:0];
      sel_trig_ctrl   <= addr[7:0] == A_TRIG_CTRL[7:0];
      sel_holdoff     <= addr[7:0] == A_TRIG_HOLDOFF[7:0];
      sel_loop        <= addr[7:0] == A_LOOP[7:0];
      sel_cmd         <= addr[7:0] == A_CMD[7:0];
      sel_overrange   <= addr[7:0] == A_ADC_OVERRANGE[7:0];
      correction      <= addr[19] && lane_slot && correction_offset;
      sel_setting     <= addr[7:0] inside {A_SHOTS[7:0], A_START_DELAY[7:0], A_TRIG_CTRL[7:0],
                                           A_TRIG_HOLDOFF[7:0], A_LOOP[7:0]};
      small_value     <= wdata[31:3] == '0;
      command_code    <= wdata[2:0];
      read_select     <= read_code(addr[7:0]);
    end

  logic arm_request, calibrate_request, abort_request, reset_request, overrange_request;
  logic needs_idle;     // a memory or setting write, refused while busy

  always_ff @(posedge clk_sample)
    if (state == RG_CLASSIFY) begin
      arm_request       <= in_shell && sel_cmd && small_value && command_code == 3'(CMD_ARM);
      calibrate_request <= in_shell && sel_cmd && small_value && command_code == 3'(CMD_CALIBRATE);
      abort_request     <= in_shell && sel_cmd && small_value && command_code == 3'(CMD_ABORT);
      reset_request     <= in_shell && sel_cmd && small_value && command_code == 3'(CMD_RESET);
      overrange_request <= in_shell && sel_overrange;
      needs_idle        <= (in_shell && sel_setting) || in_cal_settings || in_program || in_region;
    end

  // WRITE STATUS
  // The one place where a write is judged. The answer, its effect and the
  // EXECUTED count all follow it. The refusals are formed once, and both the
  // flag and the status code take them side by side, so the commands do not
  // wait for the code.
  logic       known_write, fallback_refused, busy_refused;
  logic       write_accepted;
  logic [7:0] write_status;

  assign known_write      = arm_request || calibrate_request || abort_request || overrange_request || needs_idle;
  assign fallback_refused = (arm_request || calibrate_request) && in_fallback;
  assign busy_refused     = ((arm_request || calibrate_request || needs_idle) && busy) ||
                            (calibrate_request && guard_running);
  assign write_accepted   = known_write && !reset_request && !fallback_refused && !busy_refused;

  always_comb
    if (reset_request)
      write_status = HS_RESET;
    else if (fallback_refused)
      write_status = HS_FALLBACK;
    else if (busy_refused)
      write_status = HS_BUSY;
    else if (known_write)
      write_status = HS_OK;
    else
      write_status = HS_ADDR;

  assign abort_next = !rst_sample && state == RG_EXEC && write && abort_request;

  // A write takes effect and is answered in the cycle after its execute
  // cycle, the cycle in which the region boundary register takes a region
  // write. A sample reset in that cycle stops all three together, so a write
  // is never answered OK and then dropped at the boundary. write_ok is the
  // status of that answer, high in the answer cycle only.
  logic write_ok, commit;

  assign commit = write_ok && !rst_sample;

  // PROGRAM MEMORY
  // One read port serves the sequencer and the host, with the sequencer
  // first. A second read port would double the block RAMs. Word 0 keeps
  // only its 29 defined bits (reserved bits read 0) in two memories, word 1
  // takes two more, and every memory is at most 18 bits wide, so each is
  // one block RAM. The block RAM output register is followed by a fabric
  // register, because the memories and the sequencer are placed apart.
  // Writes are refused while the sequencer fetches.
  logic [28:0] fields_write;
  logic [9:0]  program_read_addr;
  logic        program_write;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] fields_low_read, fields_high_read;   // 17:11 of the high half unused
  logic [17:0] low_read, high_read;                 // 17:16 unused
  logic [17:0] fields_low_idle, fields_high_idle, low_idle, high_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fields_write      = {wdata[31:30], wdata[26:0]};
  assign program_write     = commit && in_program;
  assign program_read_addr = step_read ? step_addr : addr[10:1];

  awg_bram #(.WIDTH(18)) u_program_fields_low (
    .clk     (clk_sample),
    .write_a (program_write && !addr[0]),
    .addr_a  (addr[10:1]),
    .wdata_a (fields_write[17:0]),
    .rdata_a (fields_low_idle),
    .addr_b  (program_read_addr),
    .rdata_b (fields_low_read)
  );

  awg_bram #(.WIDTH(18)) u_program_fields_high (
    .clk     (clk_sample),
    .write_a (program_write && !addr[0]),
    .addr_a  (addr[10:1]),
    .wdata_a ({7'd0, fields_write[28:18]}),
    .rdata_a (fields_high_idle),
    .addr_b  (program_read_addr),
    .rdata_b (fields_high_read)
  );

  awg_bram #(.WIDTH(18)) u_program_low (
    .clk     (clk_sample),
    .write_a (program_write && addr[0]),
    .addr_a  (addr[10:1]),
    .wdata_a ({2'd0, wdata[15:0]}),
    .rdata_a (low_idle),
    .addr_b  (program_read_addr),
    .rdata_b (low_read)
  );

  awg_bram #(.WIDTH(18)) u_program_high (
    .clk     (clk_sample),
    .write_a (program_write && addr[0]),
    .addr_a  (addr[10:1]),
    .wdata_a ({2'd0, wdata[31:16]}),
    .rdata_a (high_idle),
    .addr_b  (program_read_addr),
    .rdata_b (high_read)
  );

  always_ff @(posedge clk_sample) begin
    step_word0 <= {fields_high_read[10:9], 3'd0, fields_high_read[8:0], fields_low_read};
    step_word1 <= {high_read[15:0], low_read[15:0]};
  end

  // SETTINGS
  // Settings follow power-on only and survive a sample-domain reset, like
  // the memories, so a reference loss leaves the unit configured. The
  // calibration settings are cleared at configuration only. The host reads
  // them back from distributed RAM, and the engine takes 0x10 to 0x16 from
  // registers of their own.
  (* ram_style = "distributed" *) logic [31:0] cal_settings [16];
  logic setting_write;

  assign setting_write = commit && in_shell;

  initial begin
    for (int i = 0; i < 16; i++) cal_settings[i] = '0;
    cal_tone_1 = '0;
    cal_tone_2 = '0;
    cal_tone_3 = '0;
    cal_freq   = '0;
    cal_level  = '0;
    cal_count  = '0;
    cal_settle = '0;
  end

  always_ff @(posedge clk_sample)
    if (setting_write && in_cal_settings) cal_settings[addr[3:0]] <= wdata;

  always_ff @(posedge clk_sample)
    if (setting_write && in_cal_settings)
      case (addr[3:0])
        4'h0:    cal_tone_1 <= wdata;
        4'h1:    cal_tone_2 <= wdata;
        4'h2:    cal_tone_3 <= wdata;
        4'h3:    cal_freq   <= wdata;
        4'h4:    cal_level  <= wdata[15:0];
        4'h5:    cal_count  <= wdata[15:0];
        4'h6:    cal_settle <= wdata[7:0];
        default: ;
      endcase

  always_ff @(posedge clk_sample)
    if (por_sample) begin
      shots        <= 32'd1;
      start_delay  <= '0;
      trig_ctrl    <= '0;
      trig_holdoff <= '0;
      loop_setting <= '0;
    end else if (setting_write) begin
      if (sel_shots)       shots        <= wdata;
      if (sel_start_delay) start_delay  <= wdata[11:0];
      if (sel_trig_ctrl)   trig_ctrl    <= {wdata[14:8], 5'd0, wdata[2:0]};
      if (sel_holdoff)     trig_holdoff <= wdata;
      if (sel_loop)        loop_setting <= wdata[3:0];
    end

  // ADC OVERRANGE
  // A sample in the cycle of a clearing write sets its bit again.
  logic [1:0] overrange;

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      overrange <= '0;
    end else begin
      if (setting_write && sel_overrange)
        overrange <= (overrange & ~wdata[1:0]) | (adc_valid ? adc_or : 2'b00);
      else
        overrange <= overrange | (adc_valid ? adc_or : 2'b00);
    end

  // CALIBRATION VALID
  // A host write of a correction makes the calibration stale. The engine's
  // own writes never pass through commit.
  always_ff @(posedge clk_sample)
    if (rst_sample)
      correction_written <= 1'b0;
    else
      correction_written <= commit && in_region && correction;

  // SHELL REGISTER READ
  // Two stages, with the calibration settings apart from the rest, so that
  // neither half of the read multiplexer limits clk_sample.
  logic [31:0] cal_read, misc_read;

  always_ff @(posedge clk_sample) begin
    cal_read <= cal_settings[addr[3:0]];
    case (read_select)
      4'd1:    misc_read <= {16'h4157, IMAGE_VERSION, 4'd0, variant};
      4'd2:    misc_read <= state_word;
      4'd3:    misc_read <= shots_done;
      4'd4:    misc_read <= shots;
      4'd5:    misc_read <= {20'd0, start_delay};
      4'd6:    misc_read <= {17'd0, trig_ctrl};
      4'd7:    misc_read <= trig_holdoff;
      4'd8:    misc_read <= {28'd0, loop_live};
      4'd10:   misc_read <= {16'd0, executed};
      4'd11:   misc_read <= {16'd0, trig_missed};
      4'd12:   misc_read <= {30'd0, fb_status};
      4'd13:   misc_read <= fb_branches;
      4'd14:   misc_read <= fb_pulses;
      4'd15:   misc_read <= {30'd0, overrange};
      default: misc_read <= '0;
    endcase
  end

  // EXECUTED COUNT
  // Counts write requests on the cycle their last word is answered, so a
  // host can tell after a clk_ctrl reset whether its request was carried
  // out. Only power-on clears it.
  always_ff @(posedge clk_sample)
    if (por_sample)
      executed <= '0;
    else if (commit && last)
      executed <= executed + 1'b1;

  // REGION BUS
  // The host has the bus in its execute cycle and for the REGION_ID read,
  // the engine in every other cycle. Reads return in a fixed number of
  // cycles, so a shift register of owners sends each answer to its reader
  // in request order.
  localparam int READ_STAGES = READ_LAT + 2;

  logic                   host_bus, host_claim, engine_take;
  logic [READ_STAGES-1:0] host_reads, engine_reads;
  logic [31:0]            rdata_in;
  logic                   rvalid_in;
  logic [31:0]            read_data;

  assign host_bus = state == RG_VARIANT || (state == RG_EXEC && in_region);

  // The engine's request logic is deep, so its ready comes straight from a register.
  // host_claim equals host_bus in every cycle: RG_VARIANT only follows a reset, and a
  // region access always reaches RG_EXEC from RG_CLASSIFY with in_region already set.
  always_ff @(posedge clk_sample)
    if (rst_sample)
      host_claim <= 1'b1;
    else
      host_claim <= state == RG_CLASSIFY && in_region;

  assign engine_ready = !rst_sample && !host_claim;

`ifndef SYNTHESIS
  always_ff @(posedge clk_sample)
    if (!rst_sample && host_claim != host_bus)
      $error("awg_regs: host_claim differs from host_bus");
`endif
  assign engine_take  = engine_valid && engine_ready;

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      bus_write    <= 1'b0;
      bus_read     <= 1'b0;
      host_reads   <= '0;
      engine_reads <= '0;
    end else begin
      bus_write    <= host_bus ? write && !busy : engine_take && engine_write;
      bus_read     <= host_bus ? !write : engine_take && !engine_write;
      host_reads   <= {host_reads[READ_STAGES-2:0], host_bus && !write};
      engine_reads <= {engine_reads[READ_STAGES-2:0], engine_take && !engine_write};
    end

  always_ff @(posedge clk_sample)
    if (host_bus) begin
      bus_addr  <= addr;
      bus_wdata <= wdata;
    end else if (engine_valid) begin
      bus_addr  <= engine_addr;
      bus_wdata <= engine_wdata;
    end

  always_ff @(posedge clk_sample) begin
    rdata_in  <= bus_rdata;
    rvalid_in <= bus_rvalid;
  end

  // A read that sees no bus_rvalid in its slot returns 0.
  assign read_data     = rvalid_in ? rdata_in : '0;
  assign engine_rvalid = engine_reads[READ_STAGES-1];
  assign engine_rdata  = read_data;

  // REQUEST SEQUENCE
  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      state           <= RG_VARIANT;
      write           <= 1'b0;
      addr            <= A_REGION_ID;
      variant_pending <= 1'b1;
      variant         <= '0;
      rsp_valid       <= 1'b0;
      write_ok        <= 1'b0;
      cmd_arm         <= 1'b0;
      cmd_abort       <= 1'b0;
      cmd_calibrate   <= 1'b0;
      cmd_reset       <= 1'b0;
    end else begin
      rsp_valid     <= 1'b0;
      write_ok      <= 1'b0;
      cmd_arm       <= 1'b0;
      cmd_abort     <= 1'b0;
      cmd_calibrate <= 1'b0;
      cmd_reset     <= 1'b0;

      case (state)
        RG_VARIANT:
          state <= RG_REGION;

        RG_IDLE:
          if (req_valid) begin
            state <= RG_DECODE;
            write <= req_write;
            addr  <= req_addr;
            wdata <= req_wdata;
            last  <= req_last;
          end

        RG_DECODE:
          state <= RG_CLASSIFY;

        RG_CLASSIFY:
          state <= RG_EXEC;

        RG_EXEC: begin
          rsp_rdata  <= '0;
          rsp_status <= HS_OK;
          if (write) begin
            rsp_status    <= write_status;
            write_ok      <= write_accepted;
            cmd_arm       <= arm_request && write_accepted;
            cmd_abort     <= abort_request;
            cmd_calibrate <= calibrate_request && write_accepted;
            cmd_reset     <= reset_request;
            state         <= RG_ANSWER;
          end else if (in_shell) begin
            state <= RG_SHELL_OUT;
          end else if (in_program) begin
            // Wait a cycle when the sequencer has the read port.
            state <= step_read ? RG_EXEC : RG_MEMORY;
          end else if (in_region) begin
            state <= RG_REGION;
          end else begin
            rsp_valid  <= 1'b1;
            rsp_status <= HS_ADDR;
            state      <= RG_IDLE;
          end
        end

        RG_ANSWER: begin
          rsp_valid <= 1'b1;
          state     <= RG_IDLE;
        end

        RG_MEMORY:
          state <= RG_MEMORY_WAIT;

        RG_MEMORY_WAIT:
          state <= RG_MEMORY_OUT;

        RG_SHELL_OUT: begin
          rsp_valid <= 1'b1;
          rsp_rdata <= read_select == 4'd9 ? cal_read : misc_read;
          state     <= RG_IDLE;
        end

        RG_MEMORY_OUT: begin
          rsp_valid <= 1'b1;
          rsp_rdata <= addr[0] ? step_word1 : step_word0;
          state     <= RG_IDLE;
        end

        default:
          if (host_reads[READ_STAGES-1]) begin
            state <= RG_IDLE;
            if (variant_pending) begin
              variant_pending <= 1'b0;
              variant         <= read_data[3:0];
            end else begin
              rsp_valid <= 1'b1;
              rsp_rdata <= read_data;
            end
          end
      endcase
    end

endmodule
