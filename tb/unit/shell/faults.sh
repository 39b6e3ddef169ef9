#!/usr/bin/env bash
# Plants one fault at a time in a copy of rtl/ and expects run.sh to fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

faults=(
  "shell/awg_sequencer.sv%load_slot     <= remaining == 32'(HOP_LOAD_LEAD + 2);%load_slot     <= remaining == 32'(HOP_LOAD_LEAD + 3);%hop_load one cycle early"
  "shell/awg_bridge.sv%if (s_req_c) begin%if (1'b0) begin%bridge ignores a sample reset"
  "shell/awg_trigger.sv%assign late_sum    = !early ^ start_delay[0];%assign late_sum    = early ^ start_delay[0];%late-half flag inverted"
  "shell/awg_regs.sv%assign program_write     = commit && in_program;%assign program_write     = state == RG_ANSWER && in_program;%program write while busy"
  "shell/awg_regs.sv%(state == RG_EXEC && in_region);%(state == (write ? RG_ANSWER : RG_EXEC) && in_region);%region write answered before the boundary takes it"
  "shell/awg_bridge.sv%state       <= BR_DRAIN;%state       <= BR_STOP;%answers sent before a reset replaced by RESET"
  "shell/awg_bridge.sv%blocked <= rst_sample || s_req || c_hold_s;%blocked <= rst_sample || c_hold_s;%commands taken between a short reset and the hold"
  "shell/awg_regs.sv%assign req_ready = state == RG_IDLE && !rst_sample;%assign req_ready = state == RG_IDLE;%command taken in a sample reset"
  "shell/awg_regs.sv%variant         <= read_data[3:0];%variant         <= 4'hA;%variant fixed"
  "shell/awg_shell.sv%stage_shot_start <= seq_shot_start || cal_shot_start;%stage_shot_start <= seq_shot_start;%calibration shot_start lost"
  "shell/awg_sequencer.sv%cal_valid <= 1'b1;%cal_valid <= 1'b0;%calibration valid never set"
  "shell/awg_sequencer.sv%cal_abort <= 1'b1;%cal_abort <= 1'b0;%abort not passed to the engine"
  "shell/awg_sequencer.sv%loop_sel <= cal_loop_sel;%loop_sel <= 3'd0;%switches ignore the engine"
  "shell/awg_shell.sv%adc_valid_q <= adc_phase;%adc_valid_q <= 1'b1;%adc_valid stuck"
  "shell/awg_clocks.sv%ref_return_ok   <= return_start;%ref_return_ok   <= clk_status[2] && clk_status[3];%CLK_CMD answered from a status one cycle old"
  "shell/awg_clocks.sv%SEL_RETURN_HOLD:\n          if (ref_lost) begin%SEL_RETURN_HOLD:\n          if (1'b0) begin%loss during the hold of a return ignored"
  "shell/awg_clocks.sv%SEL_RETURN_SWITCHED:\n          if (ref_lost) begin%SEL_RETURN_SWITCHED:\n          if (1'b0) begin%loss after the switch of a return ignored"
  "shell/awg_regs.sv%else if (commit && last)%else if (state == RG_ANSWER && last)%EXECUTED counts refused writes"
  "shell/awg_sequencer.sv%window_wait     <= 4'(SYMBOL_LATENCY);%window_wait     <= 4'(SYMBOL_LATENCY + 1);%window opens a cycle late%feedback"
  "shell/awg_sequencer.sv%decision_slot <= remaining == 32'(DECISION_LEAD + 1);%decision_slot <= remaining == 32'(DECISION_LEAD + 2);%window closes a cycle early%feedback"
  "shell/awg_shell_pkg.sv%SYMBOL_BIT      = 8;%SYMBOL_BIT      = 7;%symbol bit taken at 7%feedback"
  "shell/awg_trigger.sv%trig_out <= trig_ctrl[0] ? {2{pulse_count != '0}} : capture_s;%trig_out <= trig_ctrl[0] ? {2{pulse_count != '0}} : {2{capture_s[0]}};%repeat carries the rising half only%feedback"
  "shell/awg_trigger.sv%confirm_timer <= 4'(START_CONFIRM - 1);%confirm_timer <= 4'(START_CONFIRM - 2);%start confirmed at 13 cycles%feedback"
  "shell/awg_trigger.sv%tail_count <= shot_whole + 12'd2;%tail_count <= shot_whole + 12'd1;%judging ends a cycle early%feedback"
  "shell/awg_trigger.sv%if (malformed && pulses[31:16] != '1)%if (malformed)%malformed count wraps%saturation"
  "shell/awg_regs.sv%overrange <= (overrange & ~wdata[1:0]) | (adc_valid ? adc_or : 2'b00);%overrange <= overrange & ~wdata[1:0];%overrange write beats the sample%feedback"
  "shell/awg_sequencer.sv%end else if (guard_timer == '0) begin\n      loop_en  <= loop_setting[0];%end else begin\n      loop_en  <= loop_setting[0];%switches move in the guard%feedback"
  "shell/awg_regs.sv%inside {15'h1000, 15'h1001}%inside {15'h1000}%NCO_OFFSET write keeps calibration valid%feedback"
  "shell/awg_trigger.sv%2'(input_edge) + 2'(cancel) + 2'(symbol_missed)%2'(input_edge) + 2'(symbol_missed)%cancelled start not counted%feedback"
  "shell/awg_trigger.sv%confirming    <= feedback;%confirming    <= 1'b1;%start confirmed with feedback off%feedback"
  "shell/awg_trigger.sv%judging    <= feedback;%judging    <= 1'b1;%symbols decoded with feedback off%feedback"
  "shell/awg_trigger.sv%(in_guard || (!feedback && ((ready && start_busy) || playing)))%(in_guard)%edges of a shot not counted with feedback off%feedback"
  "shell/awg_regs.sv%trig_ctrl    <= {wdata[14:8], 5'd0, wdata[2:0]};%trig_ctrl    <= {wdata[14:8], 6'd0, wdata[1:0]};%feedback bit not stored%main"
  "shell/awg_sequencer.sv%fetch_num <= pending_target;%fetch_num <= upcoming.follower;%branch target not fetched%feedback"
)

# A fault given on the command line, as "file%pattern%replacement%name",
# replaces the list. The separator is % because patterns hold | and ^. An
# optional fifth field names the testbench phases to run, all by default.
if [ "$#" -gt 0 ]; then
  faults=("$@")
fi

missed=0
for index in "${!faults[@]}"; do
  IFS='%' read -r file pattern replacement name phases <<< "${faults[$index]}"
  copy=${FAULT_DIR:-build/shell/faults}/$index
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  # A literal \n in a pattern stands for a line break.
  if ! python3 - "$copy/rtl/$file" "$pattern" "$replacement" <<'PY'
import sys
path, old, new = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if old not in text:
    sys.exit(1)
open(path, "w").write(text.replace(old, new, 1))
PY
  then
    echo "fault $index ($name): pattern not found in $file"
    missed=$((missed + 1))
    continue
  fi
  if PHASES=${phases:-} RTL_DIR=$copy/rtl OUT_DIR=$copy/tb tb/unit/shell/run.sh > "$copy/result.log" 2>&1; then
    echo "fault $index ($name): MISSED"
    missed=$((missed + 1))
  else
    echo "fault $index ($name): caught, $(tail -n 1 "$copy/result.log")"
  fi
done

[ "$missed" -eq 0 ]
