# TOOLS
YOSYS      ?= yosys
NEXTPNR    ?= nextpnr-ecp5
ECPPACK    ?= ecppack
ECPMULTI   ?= ecpmulti
PYTHON     ?= python3
FLOW_DIR   ?= build/flow
PNR_DIR    ?= build/pnr
STAGE       = $(PYTHON) scripts/stage.py --stamps $(FLOW_DIR)/stamps
CELLS_BB   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
CELLS_SIM  := $(shell yosys-config --datdir)/ecp5/cells_sim.v

DEVICE     := --85k --package CABGA554 --speed 7
LPF        := constraints/awg.lpf

# RUN SELECTION
VARIANT    ?= A
SEED       ?= 1
SHELL_SEED ?= 1
SEEDS      ?= 1 2 3 4
VARIANTS   ?= A $(if $(wildcard rtl/region/awg_region_b.sv),B)
LOCK       ?=

TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# SOURCES
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SHELL_RTL  := $(COMMON_RTL) $(sort $(shell find rtl/shell -name '*.sv'))
REGION_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/region/*.sv))
ALL_RTL    := $(sort $(shell find rtl -name '*.sv'))
SLANG      := read_slang -I rtl/common
# Shell and region instantiate DP16KD and MULT18X18D, declared in the two cell libraries.
PRIMITIVES := --allow-lib-module-redef -v $(CELLS_SIM) -v $(CELLS_BB)

region_module = awg_region_$(shell echo $(1) | tr A-Z a-z)

# The pattern targets (synth-region-%, top-%, assemble-%, release-%) are not marked phony, because
# make skips pattern rules for phony targets. No file of those names is ever made.
.PHONY: synth synth-shell pnr pack lock release pnr-report check-constraints ooc flow-selftest ci-pack flash

# SYNTHESIS
# The shell is synthesized once with its default parameters and read by both variants.
synth: synth-shell $(addprefix assemble-,$(VARIANTS))

synth-shell:
	$(STAGE) shell --in $(SHELL_RTL) --out $(FLOW_DIR)/shell.json -- \
	  $(YOSYS) -q -l $(FLOW_DIR)/shell.log -p "$(SLANG) $(PRIMITIVES) --top awg_shell $(SHELL_RTL); \
	  synth_ecp5 -top awg_shell -nowidelut -noiopad; tee -q -o $(FLOW_DIR)/shell_stat.txt stat; \
	  write_json $(FLOW_DIR)/shell.json"

synth-region-%:
	$(STAGE) region_$* --in $(REGION_RTL) --out $(FLOW_DIR)/region_$*.json -- \
	  $(YOSYS) -q -l $(FLOW_DIR)/region_$*.log -p "$(SLANG) $(PRIMITIVES) --top $(call region_module,$*) $(REGION_RTL); \
	  synth_ecp5 -top $(call region_module,$*) -nowidelut -noiopad; tee -q -o $(FLOW_DIR)/region_$*_stat.txt stat; \
	  write_json $(FLOW_DIR)/region_$*.json"

# The top level keeps the shell and the region as black boxes. The shell cell must carry
# the parameters the shell netlist was built with, because they are dropped here.
# BB is kept a black box too, because its simulation model folds the enable of the MDIO
# pad to a constant. Synthesis then maps the MDIO and reload_n pads to TRELLIS_IO cells
# with their T inputs intact.
TOP_READ = read_verilog -lib -specify +/ecp5/cells_sim.v; \
  $(SLANG) --top awg_top -G VARIANT=\"$*\" $(PRIMITIVES) \
  --blackboxed-module awg_shell --blackboxed-module awg_region_a --blackboxed-module awg_region_b \
  --blackboxed-module BB $(ALL_RTL); \
  hierarchy -check -top awg_top

top-%:
	$(STAGE) top_$*_elaborate --in $(ALL_RTL) $(CELLS_BB) $(CELLS_SIM) --out $(FLOW_DIR)/top_$*_elaborated.json -- \
	  $(YOSYS) -q -l $(FLOW_DIR)/top_$*_elaborate.log -p "$(TOP_READ); \
	  select -assert-count 1 t:awg_shell r:MAC_ADDR=48'h024157000001 %i r:IP_ADDR=32'hC0000232 %i r:UDP_PORT=16'h4157 %i; \
	  select -clear; proc; select awg_top; write_json -selected $(FLOW_DIR)/top_$*_elaborated.json"
	$(STAGE) top_$*_unset --in flow/unset_parameters.py $(FLOW_DIR)/top_$*_elaborated.json \
	  --out $(FLOW_DIR)/top_$*_unset.ys -- \
	  $(PYTHON) flow/unset_parameters.py $(FLOW_DIR)/top_$*_elaborated.json $(FLOW_DIR)/top_$*_unset.ys \
	  --types awg_shell $(call region_module,$*)
	$(STAGE) top_$* --in $(ALL_RTL) $(CELLS_BB) $(CELLS_SIM) $(FLOW_DIR)/top_$*_unset.ys --out $(FLOW_DIR)/top_$*_bb.json -- \
	  $(YOSYS) -q -l $(FLOW_DIR)/top_$*.log -p "$(TOP_READ); script $(FLOW_DIR)/top_$*_unset.ys; \
	  synth_ecp5 -top awg_top -nowidelut -noiopad; \
  select -assert-none t:\$$_TBUF_; select -assert-count 2 t:TRELLIS_IO; \
	  write_json $(FLOW_DIR)/top_$*_bb.json"

assemble-%: synth-shell synth-region-% top-%
	$(STAGE) assemble_$* --in flow/assemble.py $(FLOW_DIR)/top_$*_bb.json $(FLOW_DIR)/shell.json \
	  $(FLOW_DIR)/region_$*.json --out $(FLOW_DIR)/top_$*.json -- \
	  $(PYTHON) flow/assemble.py $(FLOW_DIR)/top_$*_bb.json awg_shell=$(FLOW_DIR)/shell.json \
	  $(call region_module,$*)=$(FLOW_DIR)/region_$*.json -o $(FLOW_DIR)/top_$*.json

# PLACE AND ROUTE
# One run of one variant and seed. With LOCK set, the shell cells are bound to the BELs in
# that file before placement.
PNR_RUN  = $(FLOW_DIR)/pnr_$(VARIANT)_s$(SEED)
PNR_DEPS = assemble-$(VARIANT)
PNR_HOOK = $(if $(LOCK),flow/apply_lock.py,flow/constrain_regions.py)

pnr: $(PNR_DEPS)
	$(STAGE) $(subst /,_,$(PNR_RUN)) --in $(FLOW_DIR)/top_$(VARIANT).json $(LPF) flow/split_constants.py flow/constrain_regions.py \
	  $(if $(LOCK),flow/apply_lock.py $(LOCK)) --out $(PNR_RUN)/routed.json -- \
	  env AWG_SHELL_LOCK=$(LOCK) $(NEXTPNR) $(DEVICE) --lpf $(LPF) --json $(FLOW_DIR)/top_$(VARIANT).json \
	  --placer static --seed $(SEED) --pre-pack flow/split_constants.py --pre-place $(PNR_HOOK) \
	  --write $(PNR_RUN)/routed.json --textcfg $(PNR_RUN)/awg.config --report $(PNR_RUN)/report.json \
	  --sdf $(PNR_RUN)/awg.sdf --log $(PNR_RUN)/nextpnr.log --quiet

pnr-report:
	$(PYTHON) scripts/pnr_report.py $(PNR_RUN) --stamp $(FLOW_DIR)/stamps/$(subst /,_,$(PNR_RUN)).json

pack: pnr
	$(STAGE) $(subst /,_,$(PNR_RUN))_pack --in $(PNR_RUN)/awg.config --out $(PNR_RUN)/awg.bit -- \
	  $(ECPPACK) --compress $(PNR_RUN)/awg.config $(PNR_RUN)/awg.bit

# SHELL LOCK AND FULL-SIZE RUNS
# The reference run places the shell from the committed seed. Its placement is the lock.
# The nested runs take the netlists as they stand (PNR_DEPS empty), so an edit made while a
# release runs cannot give one run a shell other than the locked one.
REF_RUN := $(PNR_DIR)/reference_A_s$(SHELL_SEED)

# A setup miss of a clock in KNOWN_TIMING_MISS does not stop the lock, because the shell
# placement is usable while that miss stands as a listed known issue. pnr_report still
# fails on any other fault of the reference run.
lock: assemble-A
	-$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory pnr VARIANT=A SEED=$(SHELL_SEED) LOCK= PNR_DEPS= PNR_RUN=$(REF_RUN)
	$(PYTHON) scripts/pnr_report.py $(REF_RUN) --known-miss=$(KNOWN_TIMING_MISS)
	$(STAGE) lock --in $(REF_RUN)/routed.json scripts/lock_shell.py --out $(PNR_DIR)/shell_lock.json -- \
	  $(PYTHON) scripts/lock_shell.py $(REF_RUN)/routed.json -o $(PNR_DIR)/shell_lock.json

# Each run is its own target, so make -j2 runs two at a time. A run whose timing fails still
# gets its report, picture and BEL comparison before the target fails.
RELEASE_RUNS := $(foreach variant,$(VARIANTS),$(foreach seed,$(SEEDS),release-$(variant)-$(seed)))

release: $(RELEASE_RUNS)
	$(PYTHON) scripts/compare_bels.py $(PNR_DIR)/shell_lock.json \
	  $(foreach run,$(RELEASE_RUNS),$(PNR_DIR)/$(subst release-,,$(run))/routed.json)

release-%: synth lock
	status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory pack VARIANT=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*)) \
	  LOCK=$(PNR_DIR)/shell_lock.json PNR_DEPS= PNR_RUN=$(PNR_DIR)/$* || status=1; \
	$(PYTHON) scripts/pnr_report.py $(PNR_DIR)/$* --stamp $(FLOW_DIR)/stamps/$(subst /,_,$(PNR_DIR)/$*).json \
	  > $(PNR_DIR)/$*/summary.txt || status=1; \
	cat $(PNR_DIR)/$*/summary.txt; \
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/$*/routed.json -o $(PNR_DIR)/$*/placement.png || status=1; \
	$(PYTHON) scripts/crossings.py $(PNR_DIR)/$* --out $(PNR_DIR)/$*/crossings || status=1; \
	exit $$status

# CI PLACE, ROUTE AND PACK
# Both variants are placed, routed and packed in every CI run after one synthesis whose stages
# run in parallel. Variant A is the release's reference run, and variant B is placed under the
# shell lock taken from it, as in the release, because an unlocked B places the shell anew and
# its clk_sample margin then depends on that placement alone. A setup miss of a clock in
# KNOWN_TIMING_MISS is reported as such, every other fault fails.
CI_LOCK = $(FLOW_DIR)/ci_shell_lock.json

ci-pack:
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory -j3 synth
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory ci-pnr-A
	$(PYTHON) scripts/lock_shell.py $(FLOW_DIR)/ci_A/routed.json -o $(CI_LOCK)
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory ci-pnr-B CI_RUN_LOCK=$(CI_LOCK)

# The run folder is emptied first, so the report never reads the log of an earlier run.
ci-pnr-%:
	rm -rf $(FLOW_DIR)/ci_$*
	-$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory pnr VARIANT=$* SEED=1 LOCK=$(CI_RUN_LOCK) PNR_DEPS= PNR_RUN=$(FLOW_DIR)/ci_$*
	$(PYTHON) scripts/pnr_report.py $(FLOW_DIR)/ci_$* --known-miss=$(KNOWN_TIMING_MISS)
	$(PYTHON) scripts/crossings.py $(FLOW_DIR)/ci_$* --out $(FLOW_DIR)/ci_$*/crossings
	$(ECPPACK) --compress $(FLOW_DIR)/ci_$*/awg.config $(FLOW_DIR)/ci_$*/awg.bit
	test -s $(FLOW_DIR)/ci_$*/awg.bit

# FLASH FILE
# make flash VARIANT=A MAC=02:41:57:00:01:07 IP=192.0.2.61 writes one unit's flash file from the
# run in FLASH_RUN, for example FLASH_RUN=build/flow/ci_A. The golden image is the release the unit
# ships with, so GOLDEN_RUN is the same run at production. Plain assignments, so a PORT or IP of
# the environment never reaches the record.
FLASH_DIR    = build/flash
FLASH_RUN    = $(PNR_DIR)/$(VARIANT)-$(SEED)
GOLDEN_RUN   = $(FLASH_RUN)
MAC          = 02:41:57:00:00:01
IP           = 192.0.2.50
PORT         = 16727
TRIG_CTRL    = 0
START_DELAY  = 0
TRIG_HOLDOFF = 0
LOOP         = 0
SEQUENCE     = 1

FLASH_UNIT   = $(VARIANT)_$(subst :,,$(MAC))
FLASH_FILE   = $(FLASH_DIR)/awg_$(FLASH_UNIT).bin

# ecpmulti gives its first image the address of the next as boot address and writes a third image
# whenever it writes a jump page, so it supplies only the jump page here, made from an image of an
# empty device. The images come from ecppack --bootaddr 0, the bytes that ecpmulti writes for an
# image with boot address 0.
flash:
	$(STAGE) flash_record_$(FLASH_UNIT) --in scripts/flash_record.py --out $(FLASH_DIR)/record_$(FLASH_UNIT).bin -- \
	  $(PYTHON) scripts/flash_record.py encode --mac $(MAC) --ip $(IP) --port $(PORT) --trig-ctrl $(TRIG_CTRL) \
	  --start-delay $(START_DELAY) --trig-holdoff $(TRIG_HOLDOFF) --loop $(LOOP) --sequence $(SEQUENCE) \
	  -o $(FLASH_DIR)/record_$(FLASH_UNIT).bin
	$(STAGE) flash_primary_$(VARIANT) --in $(FLASH_RUN)/awg.config --out $(FLASH_DIR)/primary_$(VARIANT).bit -- \
	  $(ECPPACK) --bootaddr 0 $(FLASH_RUN)/awg.config $(FLASH_DIR)/primary_$(VARIANT).bit
	$(STAGE) flash_golden_$(VARIANT) --in $(GOLDEN_RUN)/awg.config --out $(FLASH_DIR)/golden_$(VARIANT).bit -- \
	  $(ECPPACK) --bootaddr 0 $(GOLDEN_RUN)/awg.config $(FLASH_DIR)/golden_$(VARIANT).bit
	mkdir -p $(FLASH_DIR)
	printf '.device LFE5U-85F\n' > $(FLASH_DIR)/empty.config
	$(STAGE) flash_empty --in $(FLASH_DIR)/empty.config --out $(FLASH_DIR)/empty.bit -- \
	  $(ECPPACK) --bootaddr 0 $(FLASH_DIR)/empty.config $(FLASH_DIR)/empty.bit
	$(STAGE) flash_jump --in $(FLASH_DIR)/empty.bit --out $(FLASH_DIR)/multi.bin -- \
	  $(ECPMULTI) --flashsize 128 --input $(FLASH_DIR)/empty.bit --golden $(FLASH_DIR)/empty.bit \
	  --goldenaddr 0x280000 --address 0x500000 --input $(FLASH_DIR)/empty.bit $(FLASH_DIR)/multi.bin
	$(STAGE) flash_$(FLASH_UNIT) --in flow/flash_image.py scripts/flash_record.py $(FLASH_DIR)/primary_$(VARIANT).bit \
	  $(FLASH_DIR)/golden_$(VARIANT).bit $(FLASH_DIR)/multi.bin $(FLASH_DIR)/record_$(FLASH_UNIT).bin \
	  --out $(FLASH_FILE) -- \
	  $(PYTHON) flow/flash_image.py --primary $(FLASH_DIR)/primary_$(VARIANT).bit --golden $(FLASH_DIR)/golden_$(VARIANT).bit \
	  --multi $(FLASH_DIR)/multi.bin --record $(FLASH_DIR)/record_$(FLASH_UNIT).bin -o $(FLASH_FILE)
	$(PYTHON) scripts/check_flash.py $(FLASH_FILE)

# CHECKS
check-constraints:
	$(PYTHON) scripts/check_constraints.py

flow-selftest:
	$(PYTHON) flow/selftest.py

# OUT-OF-CONTEXT RUN OF ONE MODULE
# make ooc TOP=awg_lane_real CLK=clk_sample MHZ=125, with CLK a comma-separated list when the
# module has several clocks. A clock left out is reported as unconstrained.
OOC_RUN = $(FLOW_DIR)/ooc_$(TOP)

ooc:
	@test -n "$(TOP)" -a -n "$(CLK)" -a -n "$(MHZ)" || { echo "usage: make ooc TOP=module CLK=net MHZ=target"; exit 1; }
	$(STAGE) ooc_$(TOP)_synth --in $(ALL_RTL) --out $(OOC_RUN)/netlist.json -- \
	  $(YOSYS) -q -l $(OOC_RUN)/yosys.log -p "$(SLANG) $(PRIMITIVES) --top $(TOP) $(ALL_RTL); \
	  synth_ecp5 -top $(TOP) -nowidelut -noiopad; tee -q -o $(OOC_RUN)/stat.txt stat; write_json $(OOC_RUN)/netlist.json"
	$(STAGE) ooc_$(TOP)_pnr --in $(OOC_RUN)/netlist.json flow/ooc_clock.py --out $(OOC_RUN)/report.json -- \
	  env AWG_OOC_CLOCK=$(CLK) AWG_OOC_MHZ=$(MHZ) $(NEXTPNR) $(DEVICE) --out-of-context --pre-pack flow/ooc_clock.py \
	  --json $(OOC_RUN)/netlist.json --placer static --seed 1 --report $(OOC_RUN)/report.json \
	  --log $(OOC_RUN)/nextpnr.log --quiet
	$(PYTHON) scripts/pnr_report.py --ooc $(OOC_RUN) --expect $(CLK)
