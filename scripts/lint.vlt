`verilator_config

// BEHAVIOURAL MODELS OF THE DEVICE PRIMITIVES
lint_off -file "tb/prims/*"

// PACKAGE CONSTANTS KEPT FOR TESTBENCHES AND FLOW
lint_off -rule UNUSEDPARAM -file "rtl/common/*_pkg.sv"

// UNUSED PLL, DCSC AND DELAYF OUTPUTS
lint_off -rule PINCONNECTEMPTY -file "rtl/top/awg_top.sv"

// FIELDS AND FLAGS WITH NO READER
lint_off -rule UNUSEDSIGNAL -file "rtl/shell/awg_bridge.sv" -match "*'rsp_full'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/shell/awg_sequencer.sv" -match "*'step_word0'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/shell/awg_trigger.sv" -match "*'trig_ctrl'*"

// por_ctrl is a clk_ctrl register that clk_ctrl logic takes synchronously. It is also the request
// of the other domains' reset synchronizers, whose catch flip-flop it sets asynchronously.
lint_off -rule SYNCASYNCNET -file "rtl/shell/awg_resets.sv" -match "*por_q*"
