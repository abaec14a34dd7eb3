include tools/tools.mk

CHECKS_DIR := build/checks
CHECK_RTL := $(sort $(wildcard rtl/*.v))
CHECK_MODELS := $(sort $(wildcard tb/models/*.v))
CHECK_TIMEOUT := timeout 1800

# the latest netlist of each level: routed once the flow has written it, else placed
CHECK_PART_NETLIST ?= $(firstword $(wildcard build/wfp_part/6_final.v) build/wfp_part/3_place.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard build/wfp_top/6_final.v) build/wfp_top/3_place.v)

.PHONY: checks check-scan check-scan-part check-scan-top check-reset check-reset-top check-reset-part \
  check-figures check-flat-timing check-clock-tree check-clock-tree-part check-ir check-power

checks: check-scan check-reset check-figures check-flat-timing check-clock-tree check-ir check-power

# a missing input fails the check by name, rather than as a make rule that is not found
define need_files
	@for file in $(1); do test -f $$file || { echo "CHECK FAIL: $$file is missing"; exit 1; }; done
endef

# cell models for the project's own simulations; the clock gate of tb/models is kept
CHECK_CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_CELL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

$(CHECK_CELL_MODELS): scripts/cell_models.sh
	$(call need_files,$(CHECK_CELL_LIBERTY))
	@mkdir -p $(@D)
	scripts/cell_models.sh $@ $(PLATFORM_DIR)/lef "$(CHECK_MODELS)" -- $(CHECK_CELL_LIBERTY)

# scan shift through every chain

SCAN_DIR := $(CHECKS_DIR)/scan

$(SCAN_DIR)/wfp_part.args: $(CHECK_PART_NETLIST) scripts/scan_chains.py
	$(call need_files,$(CHECK_PART_NETLIST))
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --top wfp_part --plusargs $@.new $(CHECK_PART_NETLIST) | tee $(@D)/wfp_part.chains
	@mv $@.new $@

$(SCAN_DIR)/wfp_top.args: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) scripts/scan_chains.py
	$(call need_files,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --top wfp_top --plusargs $@.new $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) \
	  | tee $(@D)/wfp_top.chains
	@mv $@.new $@

$(SCAN_DIR)/wfp_part/scan_shift: scripts/scan_shift_tb.sv $(CHECK_PART_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MODELS)
	@mkdir -p $(@D)
	$(SIM_BENCH) --top-module scan_shift_tb --Mdir $(@D) -o scan_shift $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

$(SCAN_DIR)/wfp_top/scan_shift: scripts/scan_shift_tb.sv $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MODELS)
	@mkdir -p $(@D)
	$(SIM_BENCH) --top-module scan_shift_tb --Mdir $(@D) -o scan_shift +define+WFP_TOP $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# $(call scan_shift,LEVEL)
define scan_shift
	$(CHECK_TIMEOUT) $(SCAN_DIR)/$(1)/scan_shift $$(cat $(SCAN_DIR)/$(1).args) +seed=1 > $(SCAN_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -e '^chain' -e '^SCAN' $(SCAN_DIR)/$(1).log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1).log \
	  || { echo "CHECK FAIL: scan shift of $(1), see $(SCAN_DIR)/$(1).log"; exit 1; }
endef

check-scan-part: $(SCAN_DIR)/wfp_part/scan_shift $(SCAN_DIR)/wfp_part.args
	@$(call scan_shift,wfp_part)

check-scan-top: $(SCAN_DIR)/wfp_top/scan_shift $(SCAN_DIR)/wfp_top.args
	@$(call scan_shift,wfp_top)

check-scan: check-scan-part check-scan-top

# no unknown control output after reset, from an all-unknown start

RESET_DIR := $(CHECKS_DIR)/reset

# $(call reset_x,NAME,TESTBENCH,FILES)
define reset_x
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(3) > $(RESET_DIR)/$(1).f
	@$(CHECK_TIMEOUT) $(call SIM_FOUR_STATE,$(2),$(RESET_DIR)/$(1).f,1) > $(RESET_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e 'checked' -e '^RESET' $(RESET_DIR)/$(1).log | head -n 20; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(RESET_DIR)/$(1).log \
	  || { echo "CHECK FAIL: four-state reset of $(1), see $(RESET_DIR)/$(1).log"; exit 1; }
endef

check-reset-top: scripts/reset_x_top_tb.sv $(CHECK_RTL) $(CHECK_MODELS)
	$(call need_files,$^)
	$(call reset_x,wfp_top_rtl,reset_x_top_tb,$^)

check-reset-part: scripts/reset_x_part_tb.sv $(CHECK_PART_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MODELS)
	$(call need_files,$^)
	$(call reset_x,wfp_part_netlist,reset_x_part_tb,$^)

check-reset: check-reset-top check-reset-part

# floorplan figures: SLVT share at both levels, the partition's starting utilization, the top's channels

FIGURES_DIR := $(CHECKS_DIR)/figures
CHECK_PART_DEF ?= $(firstword $(wildcard build/wfp_part/6_final.def) build/wfp_part/3_place.def)
CHECK_TOP_DEF ?= $(firstword $(wildcard build/wfp_top/6_final.def) build/wfp_top/3_place.def)
CHECK_PART_FLOORPLAN := build/wfp_part/2_1_floorplan.def
CHECK_PARTITION_LEF := build/wfp_part/views/wfp_part.lef

# the floorplan checks' own verdicts are their targets' business; only their figures are read here
check-figures: scripts/floorplan_figures.py scripts/check_floorplan.py scripts/check_floorplan_top.py
	$(call need_files,$(CHECK_PART_DEF) $(CHECK_TOP_DEF) $(CHECK_PART_FLOORPLAN) build/wfp_part/1_synth.v $(CHECK_PARTITION_LEF))
	@mkdir -p $(FIGURES_DIR)
	@python3 scripts/check_floorplan.py --def $(CHECK_PART_FLOORPLAN) --floorplan $(CHECK_PART_FLOORPLAN) \
	  --settings flow/wfp_part/setup.tcl > $(FIGURES_DIR)/wfp_part_floorplan.txt 2>&1 || true
	@python3 scripts/check_floorplan_top.py --def $(CHECK_TOP_DEF) --settings flow/wfp_top/setup.tcl \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(CHECK_PARTITION_LEF) > $(FIGURES_DIR)/wfp_top_floorplan.txt 2>&1 || true
	python3 scripts/floorplan_figures.py --part-def $(CHECK_PART_DEF) --top-def $(CHECK_TOP_DEF) --part-synth build/wfp_part/1_synth.v \
	  --part-floorplan-report $(FIGURES_DIR)/wfp_part_floorplan.txt --top-floorplan-report $(FIGURES_DIR)/wfp_top_floorplan.txt

# flat timing across the hierarchy: the top's netlist linked with each partition copy's, each level's parasitics

FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_MODES := func shift bist
SIGNOFF_PART_OUT := build/signoff/wfp_part
SIGNOFF_TOP_OUT := build/signoff/wfp_top
FLAT_PART_DB ?= $(lastword $(wildcard build/wfp_part/3_place.odb build/wfp_part/4_clock.odb build/wfp_part/6_final.odb))
FLAT_TOP_DB ?= $(lastword $(wildcard build/wfp_top/3_place.odb build/wfp_top/4_clock.odb build/wfp_top/6_final.odb))

# each level's final netlist and sign-off's own extraction of it once its run has one, else an estimate from the
# level's latest database, the same at every corner
ifneq ($(wildcard $(SIGNOFF_PART_OUT)/layout/final.v),)
FLAT_PART_KIND := extracted
FLAT_PART_V := $(SIGNOFF_PART_OUT)/layout/final.v
FLAT_PART_SPEF := $(SIGNOFF_PART_OUT)/parasitics/CORNER.spef
else
FLAT_PART_KIND := estimated
FLAT_PART_V := $(FLAT_DIR)/wfp_part.v
FLAT_PART_SPEF := $(FLAT_DIR)/wfp_part.spef
endif
ifneq ($(wildcard $(SIGNOFF_TOP_OUT)/layout/final.v),)
FLAT_TOP_KIND := extracted
FLAT_TOP_V := $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_TOP_SPEF := $(SIGNOFF_TOP_OUT)/parasitics/CORNER.spef
else
FLAT_TOP_KIND := estimated
FLAT_TOP_V := $(FLAT_DIR)/wfp_top.v
FLAT_TOP_SPEF := $(FLAT_DIR)/wfp_top.spef
endif

$(FLAT_DIR)/wfp_part.v $(FLAT_DIR)/wfp_part.spef &: $(FLAT_PART_DB) scripts/level_parasitics.tcl
	$(call need_files,$(FLAT_PART_DB))
	@mkdir -p $(@D)
	LEVEL_DB=$(FLAT_PART_DB) LEVEL_MACROS="fakeregfile_128x64 fakeram7_64x256" LEVEL_SPEF=$(FLAT_DIR)/wfp_part.spef \
	  LEVEL_NETLIST=$(FLAT_DIR)/wfp_part.v $(PNR) scripts/level_parasitics.tcl > $(FLAT_DIR)/wfp_part_parasitics.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/wfp_part_parasitics.log; exit 1; }

$(FLAT_DIR)/wfp_top.v $(FLAT_DIR)/wfp_top.spef &: $(FLAT_TOP_DB) scripts/level_parasitics.tcl
	$(call need_files,$(FLAT_TOP_DB) $(CHECK_PARTITION_LEF))
	@mkdir -p $(@D)
	LEVEL_DB=$(FLAT_TOP_DB) LEVEL_MACROS=fakeram7_256x32 LEVEL_SPEF=$(FLAT_DIR)/wfp_top.spef \
	  LEVEL_NETLIST=$(FLAT_DIR)/wfp_top.v $(PNR) scripts/level_parasitics.tcl > $(FLAT_DIR)/wfp_top_parasitics.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/wfp_top_parasitics.log; exit 1; }

# $(call flat_sessions,TOP,MODES,CORNERS,CLOCKS,NETLISTS,TOP_SPEF,PART_SPEF,LOG_PREFIX,PARASITICS)
define flat_sessions
	@mkdir -p $(FLAT_DIR)
	@for mode in $(2); do for corner in $(3); do \
	  log=$(FLAT_DIR)/$(8)$$mode.$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(1) FLAT_NETLISTS="$(5)" FLAT_CLOCKS=$(4) \
	    FLAT_TOP_SPEF=$$(echo $(6) | sed "s/CORNER/$$corner/") FLAT_PART_SPEF=$$(echo $(7) | sed "s/CORNER/$$corner/") \
	    FLAT_PARASITICS="$(9)" $(CHECK_TIMEOUT) $(PNR) scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -e '^flat' -e '^FLAT' -e '^clock sinks' $$log || echo "$$log: the session ended without a result"; \
	done; done
endef

FLAT_PART_INPUTS := $(FLAT_PART_V) $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(FLAT_PART_SPEF)))
FLAT_INPUTS := $(FLAT_TOP_V) $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(FLAT_TOP_SPEF))) $(FLAT_PART_INPUTS)
FLAT_ESTIMATES := $(sort $(filter $(FLAT_DIR)/%,$(FLAT_INPUTS)))
FLAT_PARASITICS := top $(FLAT_TOP_KIND) partition $(FLAT_PART_KIND)

check-flat-timing: $(FLAT_ESTIMATES) scripts/flat_timing.tcl scripts/flat_results.py
	$(call need_files,$(FLAT_INPUTS))
	$(call flat_sessions,wfp_top,$(FLAT_MODES),SS FF,0,$(FLAT_TOP_V) $(FLAT_PART_V),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),,$(FLAT_PARASITICS))
	python3 scripts/flat_results.py slack --modes $(FLAT_MODES) --corners SS FF --logs \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,SS FF,$(FLAT_DIR)/$(mode).$(corner).log))

# clock insertion and skew at every flop and SRAM clock pin, flat, at every corner
check-clock-tree: $(FLAT_ESTIMATES) scripts/flat_timing.tcl scripts/flat_results.py
	$(call need_files,$(FLAT_INPUTS))
	$(call flat_sessions,wfp_top,func,SS TT FF,1,$(FLAT_TOP_V) $(FLAT_PART_V),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),clock.,$(FLAT_PARASITICS))
	python3 scripts/flat_results.py clocks --corners SS TT FF --logs $(foreach corner,SS TT FF,$(FLAT_DIR)/clock.func.$(corner).log)

# the same on the partition alone, which has a tree of its own before the top has one
check-clock-tree-part: $(sort $(filter $(FLAT_DIR)/%,$(FLAT_PART_INPUTS))) scripts/flat_timing.tcl scripts/flat_results.py
	$(call need_files,$(FLAT_PART_INPUTS))
	$(call flat_sessions,wfp_part,func,SS TT FF,1,$(FLAT_PART_V),$(FLAT_PART_SPEF),,part_clock.,partition $(FLAT_PART_KIND))
	python3 scripts/flat_results.py clocks --corners SS TT FF --logs $(foreach corner,SS TT FF,$(FLAT_DIR)/part_clock.func.$(corner).log)

# power: idle and quarter load against full load, each from its own bench run on the final netlists

POWER_DIR := $(CHECKS_DIR)/power
# the bench build with a SAIF dump of every net, the netlist's underscored names included
SIM_ACTIVITY ?= $(SIM_BENCH) --trace-saif --trace-underscore
POWER_PART_V ?= $(SIGNOFF_PART_OUT)/layout/final.v
POWER_TOP_V ?= $(SIGNOFF_TOP_OUT)/layout/final.v
POWER_PART_SPEF ?= $(SIGNOFF_PART_OUT)/parasitics/TT.spef
POWER_TOP_SPEF ?= $(SIGNOFF_TOP_OUT)/parasitics/TT.spef
POWER_INPUTS := $(POWER_TOP_V) $(POWER_PART_V) $(POWER_TOP_SPEF) $(POWER_PART_SPEF)
POWER_TESTS := workload:workload quarter_load:quarter idle:idle

$(POWER_DIR)/bench/power_harness: scripts/power_harness.sv tb/wfp_tb.sv tb/wfp_tb_tests.svh $(POWER_TOP_V) $(POWER_PART_V) \
    $(CHECK_CELL_MODELS) $(CHECK_MODELS)
	$(call need_files,$(POWER_TOP_V) $(POWER_PART_V))
	@mkdir -p $(@D)
	$(SIM_ACTIVITY) --top-module power_harness -Itb --Mdir $(@D) -o power_harness scripts/power_harness.sv tb/wfp_tb.sv \
	  $(POWER_TOP_V) $(POWER_PART_V) $(CHECK_CELL_MODELS) $(CHECK_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# each run's window is that of the figures it prints, and power is read at the typical corner as in sign-off
check-power: scripts/power_activity.sh scripts/saif_window.py scripts/power_report.tcl scripts/power_ratios.py
	$(call need_files,$(POWER_INPUTS))
	@$(MAKE) -f checks.mk --no-print-directory $(POWER_DIR)/bench/power_harness
	@for entry in $(POWER_TESTS); do \
	  test=$${entry%%:*}; \
	  $(CHECK_TIMEOUT) scripts/power_activity.sh $(POWER_DIR)/bench/power_harness $$test $${entry##*:} $(POWER_DIR) \
	    || { echo "CHECK FAIL: no activity for test=$$test"; exit 1; }; \
	  POWER_CORNER=TT POWER_NETLISTS="$(POWER_TOP_V) $(POWER_PART_V)" POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	    POWER_PART_SPEF=$(POWER_PART_SPEF) POWER_SAIF=$(POWER_DIR)/$$test.saif POWER_SCOPE=power_harness/bench/dut \
	    POWER_JSON=$(POWER_DIR)/$$test.json $(CHECK_TIMEOUT) $(PNR) scripts/power_report.tcl > $(POWER_DIR)/$$test.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/$$test.log; echo "CHECK FAIL: no power for test=$$test"; exit 1; }; \
	done
	python3 scripts/power_ratios.py --dir $(POWER_DIR) --limits signoff/wfp_part.limits.toml signoff/wfp_top.limits.toml

# the two levels' static drop per rail, added, at 1.25 times full load

check-ir: scripts/ir_total.py
	python3 scripts/ir_total.py --part $(SIGNOFF_PART_OUT)/report.json --top $(SIGNOFF_TOP_OUT)/report.json
