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

// Resets taken asynchronously at a reset synchronizer and synchronously elsewhere
lint_off -rule SYNCASYNCNET -file "rtl/top/awg_top.sv" -match "*rst_sample*"
lint_off -rule SYNCASYNCNET -file "rtl/shell/awg_shell.sv" -match "*por_ctrl*"
