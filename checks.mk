include tools/tools.mk

CHECKS_DIR := build/checks
CHECK_RTL := $(sort $(wildcard rtl/*.v))
CHECK_MODELS := $(sort $(wildcard tb/models/*.v))
CHECK_MODEL_INCLUDES := tb/wfp_tb_watch.svh $(sort $(wildcard tb/models/*.svh))
CHECK_TIMEOUT := timeout 1800

# the latest netlist of each level: routed once the flow has written it, else placed
CHECK_PART_NETLIST ?= $(firstword $(wildcard build/wfp_part/6_final.v) build/wfp_part/3_place.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard build/wfp_top/6_final.v) build/wfp_top/3_place.v)

.PHONY: checks check-scan check-scan-part check-scan-top check-reset check-reset-top check-reset-part \
  check-figures check-flat-timing check-clock-tree check-clock-tree-part check-timing-model check-ir check-power \
  check-bist check-proofs check-rate

checks: check-scan check-reset check-figures check-flat-timing check-clock-tree check-timing-model check-ir check-power \
  check-bist check-proofs check-rate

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
	set -o pipefail; python3 scripts/scan_chains.py --top wfp_part --plusargs $@.new $(CHECK_PART_NETLIST) | tee $(@D)/wfp_part.chains
	@mv $@.new $@

$(SCAN_DIR)/wfp_top.args: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) scripts/scan_chains.py
	$(call need_files,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	@mkdir -p $(@D)
	set -o pipefail; python3 scripts/scan_chains.py --top wfp_top --plusargs $@.new $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) \
	  | tee $(@D)/wfp_top.chains
	@mv $@.new $@

$(SCAN_DIR)/wfp_part/scan_shift: scripts/scan_shift_tb.sv $(CHECK_PART_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MODELS) \
    $(CHECK_MODEL_INCLUDES)
	@mkdir -p $(@D)
	$(SIM_BENCH) --top-module scan_shift_tb --Mdir $(@D) -o scan_shift $(filter-out $(CHECK_MODEL_INCLUDES),$^) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

$(SCAN_DIR)/wfp_top/scan_shift: scripts/scan_shift_tb.sv $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MODELS) \
    $(CHECK_MODEL_INCLUDES)
	@mkdir -p $(@D)
	$(SIM_BENCH) --top-module scan_shift_tb --Mdir $(@D) -o scan_shift +define+WFP_TOP $(filter-out $(CHECK_MODEL_INCLUDES),$^) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# pclk may reach the top's pin this much later or earlier than clk in shift, as the integration notes derive under
# "Scan", and the top's chains are shifted again at each
SCAN_PCLK_LATE_PS := 4600
SCAN_PCLK_EARLY_PS := 4600

# $(call scan_shift,LEVEL,RUN,PLUSARGS) shifts every chain once, and sets failed on a miss
define scan_shift
	$(CHECK_TIMEOUT) $(SCAN_DIR)/$(1)/scan_shift $$(cat $(SCAN_DIR)/$(1).args) +seed=1 $(3) > $(SCAN_DIR)/$(2).log 2>&1; \
	  status=$$?; grep -e '^chain' -e '^SCAN' $(SCAN_DIR)/$(2).log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(2).log \
	  || { echo "CHECK FAIL: scan shift of $(2), see $(SCAN_DIR)/$(2).log"; failed=1; }
endef

check-scan-part: $(SCAN_DIR)/wfp_part/scan_shift $(SCAN_DIR)/wfp_part.args
	@failed=0; $(call scan_shift,wfp_part,wfp_part); exit $$failed

check-scan-top: $(SCAN_DIR)/wfp_top/scan_shift $(SCAN_DIR)/wfp_top.args
	@failed=0; $(call scan_shift,wfp_top,wfp_top); \
	  $(call scan_shift,wfp_top,wfp_top_pclk_late,+pclk_skew_ps=$(SCAN_PCLK_LATE_PS)); \
	  $(call scan_shift,wfp_top,wfp_top_pclk_early,+pclk_skew_ps=-$(SCAN_PCLK_EARLY_PS)); \
	  exit $$failed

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
CHECK_PART_SYNTH ?= build/wfp_part/1_synth.v

# the floorplan checks' own verdicts are their targets' business; only their figures are read here
check-figures: scripts/floorplan_figures.py scripts/check_floorplan.py scripts/check_floorplan_top.py
	$(call need_files,$(CHECK_PART_DEF) $(CHECK_TOP_DEF) $(CHECK_PART_FLOORPLAN) $(CHECK_PART_SYNTH) $(CHECK_PARTITION_LEF))
	@mkdir -p $(FIGURES_DIR)
	@python3 scripts/check_floorplan.py --def $(CHECK_PART_FLOORPLAN) --floorplan $(CHECK_PART_FLOORPLAN) \
	  --settings flow/wfp_part/setup.tcl > $(FIGURES_DIR)/wfp_part_floorplan.txt 2>&1 || true
	@python3 scripts/check_floorplan_top.py --def $(CHECK_TOP_DEF) --settings flow/wfp_top/setup.tcl \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(CHECK_PARTITION_LEF) > $(FIGURES_DIR)/wfp_top_floorplan.txt 2>&1 || true
	python3 scripts/floorplan_figures.py --part-def $(CHECK_PART_DEF) --top-def $(CHECK_TOP_DEF) --part-synth $(CHECK_PART_SYNTH) \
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
# the top's port budgets count from the reference registers that its sign-off applied
FLAT_TOP_REFERENCES := $(SIGNOFF_TOP_OUT)/timing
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
	    FLAT_REFERENCES=$(if $(filter wfp_top,$(1)),$(FLAT_TOP_REFERENCES)) FLAT_SDC_OUT=$(FLAT_DIR)/$(8)$$mode.$$corner.sdc \
	    FLAT_TOP_SPEF=$$(echo $(6) | sed "s/CORNER/$$corner/") FLAT_PART_SPEF=$$(echo $(7) | sed "s/CORNER/$$corner/") \
	    FLAT_PARASITICS="$(9)" $(CHECK_TIMEOUT) $(PNR) scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -e '^flat' -e '^FLAT' -e '^clock sinks' $$log || echo "$$log: the session ended without a result"; \
	done; done
endef

# one session of the top on its extracted netlists, whose exit status alone is judged; its log is the caller's:
# $(call flat_session,MODE,CORNER,REFERENCES,SDC_PREFIX)
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=wfp_top FLAT_NETLISTS="$(FLAT_TOP_V) $(FLAT_PART_V)" FLAT_CLOCKS=0 \
  FLAT_REFERENCES=$(3) FLAT_SDC_OUT=$(4).sdc FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) \
  FLAT_PART_SPEF=$(subst CORNER,$(2),$(FLAT_PART_SPEF)) FLAT_PARASITICS="$(FLAT_PARASITICS)" \
  $(CHECK_TIMEOUT) $(PNR) scripts/flat_timing.tcl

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

# the top's timing model against flat timing, port by port, at SS and FF: flat on sign-off's extraction as in
# check-flat-timing, and flat on the views' own parasitics, from which the model was written

MODEL_DIR := $(CHECKS_DIR)/model
MODEL_VIEWS ?= build/views
MODEL_KINDS ?= model flat views
MODEL_CORNERS := SS FF
MODEL_GROUPS := slc=clk:slc* command_tile=clk:cmd_*,tile_* apb=pclk:apb_* scan=clk:scan_*
model_view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# $(call port_session,KIND,CORNER): the model alone, flat on sign-off's extraction, or flat on the views' parasitics
port_session = env PORT_KIND=$(1) FLAT_CORNER=$(2) FLAT_TOP=wfp_top PORT_GROUPS="$(MODEL_GROUPS)" \
  $(if $(filter model,$(1)),PORT_MODEL=$(MODEL_VIEWS)/wfp_top/wfp_top_$(call model_view_corner,$(2)).lib \
    PORT_WRAPPER=$(MODEL_DIR)/wrapper.v FLAT_NETLISTS=$(MODEL_VIEWS)/wfp_top/wfp_top.v) \
  $(if $(filter flat,$(1)),FLAT_NETLISTS="$(FLAT_TOP_V) $(FLAT_PART_V)" FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) \
    FLAT_PART_SPEF=$(subst CORNER,$(2),$(FLAT_PART_SPEF)) FLAT_PARASITICS="$(FLAT_PARASITICS)") \
  $(if $(filter views,$(1)),FLAT_NETLISTS="$(MODEL_VIEWS)/wfp_top/wfp_top.v $(MODEL_VIEWS)/wfp_part/wfp_part.v" \
    FLAT_TOP_SPEF=$(MODEL_VIEWS)/wfp_top/wfp_top_$(call model_view_corner,$(2)).spef \
    FLAT_PART_SPEF=$(MODEL_VIEWS)/wfp_part/wfp_part_$(call model_view_corner,$(2)).spef FLAT_PARASITICS="top views partition views") \
  $(CHECK_TIMEOUT) $(PNR) scripts/port_timing.tcl

check-timing-model: $(if $(filter flat,$(MODEL_KINDS)),$(FLAT_ESTIMATES)) scripts/port_timing.tcl scripts/flat_design.tcl \
    scripts/timing_model.py
	@mkdir -p $(MODEL_DIR)
	@$(foreach kind,$(MODEL_KINDS),$(foreach corner,$(MODEL_CORNERS),\
	  $(call port_session,$(kind),$(corner)) > $(MODEL_DIR)/$(kind).$(corner).log 2>&1 \
	    || echo "$(MODEL_DIR)/$(kind).$(corner).log: the session failed";))
	python3 scripts/timing_model.py --corners $(MODEL_CORNERS) \
	  --logs $(foreach kind,model flat views,$(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/$(kind).$(corner).log))

# power: full load, idle and quarter load, each from its own bench run on the final netlists of both levels

POWER_DIR := $(CHECKS_DIR)/power
# the bench build with a SAIF dump of every net, the netlist's underscored names included
SIM_ACTIVITY ?= $(SIM_BENCH) --trace-saif --trace-underscore
POWER_PART_V ?= $(SIGNOFF_PART_OUT)/layout/final.v
POWER_TOP_V ?= $(SIGNOFF_TOP_OUT)/layout/final.v
# sign-off reads power at its typical corner, as [power] of the top's configuration names none; the ratios
# script fails a run made at any other
POWER_CORNER ?= TT
POWER_PART_SPEF ?= $(SIGNOFF_PART_OUT)/parasitics/$(POWER_CORNER).spef
POWER_TOP_SPEF ?= $(SIGNOFF_TOP_OUT)/parasitics/$(POWER_CORNER).spef
POWER_INPUTS := $(POWER_TOP_V) $(POWER_PART_V) $(POWER_TOP_SPEF) $(POWER_PART_SPEF)
POWER_SEED := 1
POWER_TESTS := workload quarter_load idle
POWER_TABLE := runs/power.rst
POWER_RUN ?=
power_prefix = $(if $(filter quarter_load,$(1)),quarter,$(1))

$(POWER_DIR)/bench/power_harness: scripts/power_harness.sv tb/wfp_tb.sv tb/wfp_tb_tests.svh $(POWER_TOP_V) $(POWER_PART_V) \
    $(CHECK_CELL_MODELS) $(CHECK_MODELS) $(CHECK_MODEL_INCLUDES)
	$(call need_files,$(POWER_TOP_V) $(POWER_PART_V))
	@mkdir -p $(@D)
	start=$$(date +%s); $(SIM_ACTIVITY) --top-module power_harness -Itb --Mdir $(@D) -o power_harness scripts/power_harness.sv \
	  tb/wfp_tb.sv $(POWER_TOP_V) $(POWER_PART_V) $(CHECK_CELL_MODELS) $(CHECK_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }; echo $$(( $$(date +%s) - start )) > $(@D)/build.seconds

# each run's window is that of the figures it prints; the activity, window counts and wall time of one measurement
$(POWER_DIR)/%.saif: $(POWER_DIR)/bench/power_harness scripts/power_activity.sh scripts/saif_window.py tests/cases/run_%.hex
	@rm -f $(POWER_DIR)/$*.seconds
	start=$$(date +%s); $(CHECK_TIMEOUT) scripts/power_activity.sh $< $* $(call power_prefix,$*) $(POWER_SEED) $(POWER_DIR) \
	  || { echo "CHECK FAIL: no activity for test=$*"; exit 1; }; echo "activity $$(( $$(date +%s) - start ))" > $(POWER_DIR)/$*.activity

$(POWER_DIR)/%.json: $(POWER_DIR)/%.saif $(POWER_INPUTS) scripts/power_report.tcl scripts/flat_design.tcl
	$(call need_files,$(POWER_INPUTS))
	start=$$(date +%s); POWER_CORNER=$(POWER_CORNER) POWER_NETLISTS="$(POWER_TOP_V) $(POWER_PART_V)" POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	  POWER_PART_SPEF=$(POWER_PART_SPEF) POWER_SAIF=$< POWER_SCOPE=power_harness/bench/dut POWER_JSON=$@.new \
	  POWER_INSTANCES=$(POWER_DIR)/$*.instances.json $(CHECK_TIMEOUT) $(PNR) scripts/power_report.tcl > $(POWER_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*.log; echo "CHECK FAIL: no power for test=$*"; exit 1; }; \
	  { cat $(POWER_DIR)/$*.activity; echo "power $$(( $$(date +%s) - start ))"; } > $(POWER_DIR)/$*.seconds
	@mv $@.new $@

.PRECIOUS: $(POWER_DIR)/%.saif $(POWER_DIR)/%.json

POWER_LIMITS := signoff/wfp_part.limits.toml signoff/wfp_top.limits.toml
# $(call power_ratios,DIR): the judgement alone, without the table
power_ratios = python3 scripts/power_ratios.py --dir $(1) --limits $(POWER_LIMITS) --config signoff/wfp_top.toml --seed $(POWER_SEED)

check-power: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).json) scripts/power_ratios.py
	$(call power_ratios,$(POWER_DIR)) --table $(POWER_TABLE) --commit $$(git describe --always --dirty) \
	  --run "$(POWER_RUN)" --reports $(wildcard $(SIGNOFF_TOP_OUT)/report.json $(SIGNOFF_PART_OUT)/report.json) \
	  $$(test -f $(POWER_DIR)/bench/build.seconds && echo --build-seconds $$(cat $(POWER_DIR)/bench/build.seconds))

# the two levels' static drop per rail, added, at 1.25 times full load

check-ir: scripts/ir_total.py
	python3 scripts/ir_total.py --part $(SIGNOFF_PART_OUT)/report.json --top $(SIGNOFF_TOP_OUT)/report.json

# sign-off's mutants that no test can catch, each proved to change no output

PROOF_DIR := $(CHECKS_DIR)/proofs

# Bit 1 of the last byte that the second pointer of a d3 pair reaches, stuck at 1. Halves and spans compare that
# byte only against multiples of 32, so bits 1 and 0 never count. PROOF_DECODE_BIT gives another bit for check-faults.
PROOF_DECODE_BIT ?= 1
PROOF_DECODE := $(PROOF_DIR)/decode_last/wfp_walk_decode.v

$(PROOF_DECODE): rtl/wfp_walk_decode.v
	@mkdir -p $(@D)
	sed "s/\(wire \[7:0\]  last   = .* - 8'd1\);/\1 | ({7'd0, r == 1} << $(PROOF_DECODE_BIT));/" $< > $@
	@! cmp -s $< $@ || { echo "CHECK FAIL: the mutated line is not in $<"; exit 1; }

# Slot 52's count update wins over the reset on a reset edge that moves the slot. The harness gives the count the
# partition's context: the row that frees slots is a register with the same reset, every core reset lasts two edges
# or more, and the one-edge clear after BIST finds no descriptor or finishing row on the edge before it.
# PROOF_SLOT_EDGES=1 lets a core reset last one edge, for check-faults.
PROOF_SLOT_EDGES ?= 2
PROOF_SLOT := $(PROOF_DIR)/slot_reset/wfp_slot_count.v
PROOF_SLOT_HARNESS := $(PROOF_DIR)/slot_reset/wfp_slot_count_long_reset.v

$(PROOF_SLOT): rtl/wfp_slot_count.v
	@mkdir -p $(@D)
	sed "s/^        if (!rst_n) begin$$/        if (!rst_n \&\& !(s == 52 \&\& add_set[s] != remove_set[s])) begin/" $< > $@
	@! cmp -s $< $@ || { echo "CHECK FAIL: the mutated line is not in $<"; exit 1; }

$(PROOF_SLOT_HARNESS): tests/proofs/wfp_slot_count_long_reset.v
	@mkdir -p $(@D)
	if [ $(PROOF_SLOT_EDGES) -eq 1 ]; then sed "s/rst_n & rst_n_hold & /rst_n \& /" $< > $@; else cp $< $@; fi

check-proofs: $(PROOF_DECODE) $(PROOF_SLOT) $(PROOF_SLOT_HARNESS)
	@$(call MUTANT_PROOF,wfp_walk_decode,$(PROOF_DIR)/decode_last,rtl/wfp_walk_decode.v rtl/wfp_clock_gate.v,\
	  $(PROOF_DECODE) rtl/wfp_clock_gate.v) \
	  || { tail -n 3 $(PROOF_DIR)/decode_last/check.log; echo "CHECK FAIL: the decode mutant is not proved equal to the RTL"; exit 1; }
	@grep -m 1 Verdict $(PROOF_DIR)/decode_last/check.log
	@$(call MUTANT_PROOF,wfp_slot_count_long_reset,$(PROOF_DIR)/slot_reset/run,\
	  rtl/wfp_slot_count.v $(PROOF_SLOT_HARNESS),$(PROOF_SLOT) $(PROOF_SLOT_HARNESS)) \
	  || { tail -n 3 $(PROOF_DIR)/slot_reset/run/check.log; echo "CHECK FAIL: the slot count mutant is not proved equal to the RTL"; exit 1; }
	@grep -m 1 Verdict $(PROOF_DIR)/slot_reset/run/check.log
	@echo "mutant proofs: PASS"

# each check above seen to fail on a bad copy of a good input

FAULTS_DIR := build/checks_faults
FAULTS_INPUTS := $(FAULTS_DIR)/inputs
FAULT_POWER_RUNS := $(foreach test,$(POWER_TESTS),$(foreach suffix,.log .json .instances.json .window .seconds,$(POWER_DIR)/$(test)$(suffix)))
FAULT_TOP_SLACK_LOGS := $(foreach mode,$(FLAT_MODES),$(foreach corner,SS FF,$(FLAT_DIR)/$(mode).$(corner).log))
FAULT_TOP_CLOCK_LOGS := $(foreach corner,SS TT FF,$(FLAT_DIR)/clock.func.$(corner).log)
FAULT_MODEL_LOGS := $(foreach kind,flat views,$(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/$(kind).$(corner).log))
FAULT_MODEL_VIEWS := $(addprefix $(MODEL_VIEWS)/wfp_top/,wfp_top_slow.lib wfp_top_fast.lib wfp_top.v)
FAULT_SOURCES := $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PART_DEF) $(CHECK_TOP_DEF) $(CHECK_PART_FLOORPLAN) \
  $(CHECK_PART_SYNTH) $(CHECK_PARTITION_LEF) $(SIGNOFF_PART_OUT)/layout/final.v \
  $(foreach corner,SS TT FF,$(SIGNOFF_PART_OUT)/parasitics/$(corner).spef) \
  $(SIGNOFF_PART_OUT)/report.json $(SIGNOFF_TOP_OUT)/report.json $(FAULT_POWER_RUNS) $(FAULT_TOP_SLACK_LOGS) $(FAULT_TOP_CLOCK_LOGS) \
  $(SIGNOFF_TOP_OUT)/timing/func/SS/effective.sdc $(FAULT_MODEL_LOGS) $(FAULT_MODEL_VIEWS)

# good inputs are copied first because the flow may rewrite them; a missing one stays missing and its faults say so
fault_input = $(addprefix $(FAULTS_INPUTS)/,$(1))
FAULT_PART_V := $(call fault_input,$(CHECK_PART_NETLIST))
FAULT_TOP_V := $(call fault_input,$(CHECK_TOP_NETLIST))
FAULT_PART_REPORT := $(call fault_input,$(SIGNOFF_PART_OUT)/report.json)
FAULT_TOP_REPORT := $(call fault_input,$(SIGNOFF_TOP_OUT)/report.json)
FAULT_PART_SESSIONS := $(foreach corner,SS TT FF,$(FAULTS_DIR)/flat/part_clock.func.$(corner).log)
FAULT_FIGURES := CHECK_PART_DEF=$(call fault_input,$(CHECK_PART_DEF)) CHECK_PART_FLOORPLAN=$(call fault_input,$(CHECK_PART_FLOORPLAN)) \
  CHECK_PART_SYNTH=$(call fault_input,$(CHECK_PART_SYNTH)) CHECK_PARTITION_LEF=$(call fault_input,$(CHECK_PARTITION_LEF))
FAULT = python3 scripts/make_faults.py
# $(call expect,fail|pass,CHECK,NAME,[INPUTS]): the rest of the line is the check's own command
expect = scripts/run_fault.sh $(1) $(2) $(3) $(FAULTS_DIR) $(4) --
SUBMAKE = $(MAKE) --no-print-directory

# BIST on the final netlists of both levels together, in the power bench's build of them: every BIST run of the bench,
# each of which must end in BENCH PASS. Sign-off's gate-level runs simulate one level's netlist at a time.
BIST_DIR := $(CHECKS_DIR)/bist
BIST_HARNESS := $(POWER_DIR)/bench/power_harness
BIST_RUNS ?= $(filter test=bist%,$(BENCH_RUNS))

check-bist: $(BIST_HARNESS)
	$(call need_files,$(BIST_HARNESS))
	@test -n "$(strip $(BIST_RUNS))" || { echo "CHECK FAIL: the bench lists no BIST run"; exit 1; }
	@mkdir -p $(BIST_DIR)
	@{ $(call bench_runs,$(CHECK_TIMEOUT) $(BIST_HARNESS),$(BIST_DIR),$(BIST_RUNS),+seed=$(POWER_SEED)); } \
	  || { echo "CHECK FAIL: a BIST run fails on the final netlists"; exit 1; }
	@echo "BIST on both final netlists: PASS, $(words $(BIST_RUNS)) runs"

# the BIST fault, also run alone by check-faults-bist: the run with partition 3's faults expects one more failing
# macro than it has
comma := ,
BIST_GOOD_RUN := $(foreach run,$(BIST_RUNS),$(if $(findstring bist_macro=21$(comma),$(run)),$(run)))
BIST_BAD_RUN := $(subst bist_fail=02E00000,bist_fail=02E00001,$(BIST_GOOD_RUN))
define bist_faults
	@if [ -n "$(BIST_BAD_RUN)" ] && [ "$(BIST_BAD_RUN)" != "$(BIST_GOOD_RUN)" ]; then \
	  echo "BIST: the run with partition 3's faults expects failing macros 02E00001 for 02E00000" > $(FAULTS_DIR)/bist_expected.fault; \
	else echo "FAULT NOT MADE: no BIST run with bist_fail=02E00000" > $(FAULTS_DIR)/bist_expected.fault; fi
	@$(call expect,pass,check-bist,bist_good,$(BIST_HARNESS)) $(SUBMAKE) BIST_DIR=$(FAULTS_DIR)/bist_good check-bist
	@$(call expect,fail,check-bist,bist_expected,$(BIST_HARNESS)) $(SUBMAKE) BIST_DIR=$(FAULTS_DIR)/bist_expected \
	  BIST_RUNS='$(BIST_BAD_RUN)' check-bist
endef

.PHONY: check-faults-bist
check-faults-bist: scripts/run_fault.sh
	@mkdir -p $(FAULTS_DIR); rm -f $(FAULTS_DIR)/missed.txt $(FAULTS_DIR)/bist_*.fault
	$(bist_faults)
	@test ! -s $(FAULTS_DIR)/missed.txt || { sed 's/^/CHECK FAIL: /' $(FAULTS_DIR)/missed.txt; exit 1; }
	@echo "check faults, BIST: PASS"

# the power faults, also run alone by check-faults-power on copies of the latest power runs
define power_faults
	@rm -rf $(FAULTS_DIR)/power_*/
	@$(FAULT) power-copy --dir $(call fault_input,$(POWER_DIR)) --out $(FAULTS_DIR)/power_good > $(FAULTS_DIR)/power_good.fault || true
	@$(FAULT) power-share --dir $(call fault_input,$(POWER_DIR)) --limits $(POWER_LIMITS) --test idle --share 0.20 \
	  --out $(FAULTS_DIR)/power_idle > $(FAULTS_DIR)/power_idle.fault || true
	@$(FAULT) power-share --dir $(call fault_input,$(POWER_DIR)) --limits $(POWER_LIMITS) --test quarter_load --share 0.45 \
	  --out $(FAULTS_DIR)/power_quarter > $(FAULTS_DIR)/power_quarter.fault || true
	@$(FAULT) power-field --dir $(call fault_input,$(POWER_DIR)) --test workload --group macro \
	  --out $(FAULTS_DIR)/power_field > $(FAULTS_DIR)/power_field.fault || true
	@$(FAULT) power-missing --dir $(call fault_input,$(POWER_DIR)) --file quarter_load.instances.json \
	  --out $(FAULTS_DIR)/power_missing > $(FAULTS_DIR)/power_missing.fault || true
	@$(FAULT) power-macros --dir $(call fault_input,$(POWER_DIR)) --test workload --master fakeram7_64x256 \
	  --out $(FAULTS_DIR)/power_macros > $(FAULTS_DIR)/power_macros.fault || true
	@$(call expect,pass,check-power,power_good,$(call fault_input,$(FAULT_POWER_RUNS))) $(call power_ratios,$(FAULTS_DIR)/power_good)
	@for name in power_idle power_quarter power_field power_missing power_macros; do \
	  $(call expect,fail,check-power,$$name) $(call power_ratios,$(FAULTS_DIR)/$$name); done
endef

.PHONY: check-faults-power
check-faults-power: scripts/make_faults.py scripts/run_fault.sh
	@rm -rf $(FAULTS_DIR)/missed.txt $(FAULTS_DIR)/power_*.fault $(call fault_input,$(POWER_DIR))
	@for file in $(FAULT_POWER_RUNS); do \
	  if [ -f $$file ]; then mkdir -p $(FAULTS_INPUTS)/$$(dirname $$file); cp -p $$file $(FAULTS_INPUTS)/$$file; fi; \
	done
	$(power_faults)
	@test ! -s $(FAULTS_DIR)/missed.txt || { sed 's/^/CHECK FAIL: /' $(FAULTS_DIR)/missed.txt; exit 1; }
	@echo "check faults, power: PASS"

.PHONY: check-faults
check-faults: scripts/make_faults.py scripts/run_fault.sh $(CHECK_CELL_MODELS)
	@rm -rf $(FAULTS_INPUTS) $(FAULTS_DIR)/logs $(FAULTS_DIR)/missed.txt $(FAULTS_DIR)/*.fault $(FAULTS_DIR)/scan_*/*.args
	@for file in $(FAULT_SOURCES); do \
	  if [ -f $$file ]; then mkdir -p $(FAULTS_INPUTS)/$$(dirname $$file); cp -p $$file $(FAULTS_INPUTS)/$$file; fi; \
	done

	@echo "scan"
	@$(FAULT) scan cut --netlist $(FAULT_PART_V) --top wfp_part --out $(FAULTS_DIR)/scan_cut.v > $(FAULTS_DIR)/scan_cut.fault || true
	@$(FAULT) scan skip --netlist $(FAULT_PART_V) --top wfp_part --out $(FAULTS_DIR)/scan_skip.v > $(FAULTS_DIR)/scan_skip.fault || true
	@$(FAULT) scan enable --netlist $(FAULT_PART_V) --top wfp_part --out $(FAULTS_DIR)/scan_enable.v > $(FAULTS_DIR)/scan_enable.fault || true
	@$(FAULT) scan cut --netlist $(FAULT_TOP_V) --partition $(FAULT_PART_V) --top wfp_top --out $(FAULTS_DIR)/scan_top_cut.v \
	  > $(FAULTS_DIR)/scan_top_cut.fault || true
	@$(call expect,pass,check-scan-part,scan_good,$(FAULT_PART_V)) \
	  $(SUBMAKE) CHECK_PART_NETLIST=$(FAULT_PART_V) SCAN_DIR=$(FAULTS_DIR)/scan_good check-scan-part
	@$(call expect,fail,check-scan-part,scan_cut) \
	  $(SUBMAKE) CHECK_PART_NETLIST=$(FAULTS_DIR)/scan_cut.v SCAN_DIR=$(FAULTS_DIR)/scan_cut $(FAULTS_DIR)/scan_cut/wfp_part.args
	@$(call expect,fail,check-scan-part,scan_skip) \
	  $(SUBMAKE) CHECK_PART_NETLIST=$(FAULTS_DIR)/scan_skip.v SCAN_DIR=$(FAULTS_DIR)/scan_skip $(FAULTS_DIR)/scan_skip/wfp_part.args
	@$(call expect,fail,check-scan-part,scan_enable) \
	  $(SUBMAKE) CHECK_PART_NETLIST=$(FAULTS_DIR)/scan_enable.v SCAN_DIR=$(FAULTS_DIR)/scan_enable check-scan-part
	@$(call expect,pass,check-scan-top,scan_top_good,$(FAULT_TOP_V) $(FAULT_PART_V)) $(SUBMAKE) CHECK_TOP_NETLIST=$(FAULT_TOP_V) \
	  CHECK_PART_NETLIST=$(FAULT_PART_V) SCAN_DIR=$(FAULTS_DIR)/scan_top_good $(FAULTS_DIR)/scan_top_good/wfp_top.args
	@$(call expect,fail,check-scan-top,scan_top_cut) $(SUBMAKE) CHECK_TOP_NETLIST=$(FAULTS_DIR)/scan_top_cut.v \
	  CHECK_PART_NETLIST=$(FAULT_PART_V) SCAN_DIR=$(FAULTS_DIR)/scan_top_cut $(FAULTS_DIR)/scan_top_cut/wfp_top.args

	@echo "reset"
	@$(FAULT) reset --netlist $(FAULT_PART_V) --top wfp_part --register 'u_queue.level[0]' --out $(FAULTS_DIR)/reset_part.v \
	  > $(FAULTS_DIR)/reset_part.fault || true
	@rm -rf $(FAULTS_DIR)/reset_top_rtl
	@$(FAULT) rtl-reset --rtl rtl --file wfp_cmd_queue.v --register count --out $(FAULTS_DIR)/reset_top_rtl \
	  > $(FAULTS_DIR)/reset_top.fault || true
	@$(call expect,pass,check-reset-part,reset_part_good,$(FAULT_PART_V)) \
	  $(SUBMAKE) CHECK_PART_NETLIST=$(FAULT_PART_V) RESET_DIR=$(FAULTS_DIR)/reset_good check-reset-part
	@$(call expect,fail,check-reset-part,reset_part) \
	  $(SUBMAKE) CHECK_PART_NETLIST=$(FAULTS_DIR)/reset_part.v RESET_DIR=$(FAULTS_DIR)/reset check-reset-part
	@$(call expect,pass,check-reset-top,reset_top_good) $(SUBMAKE) RESET_DIR=$(FAULTS_DIR)/reset_good check-reset-top
	@$(call expect,fail,check-reset-top,reset_top) $(SUBMAKE) RESET_DIR=$(FAULTS_DIR)/reset \
	  CHECK_RTL='$$(sort $$(wildcard $(FAULTS_DIR)/reset_top_rtl/*.v))' check-reset-top

	@echo "figures"
	@$(FAULT) channel --def $(call fault_input,$(CHECK_TOP_DEF)) --lef $(call fault_input,$(CHECK_PARTITION_LEF)) \
	  --out $(FAULTS_DIR)/channel.def > $(FAULTS_DIR)/figures_channel.fault || true
	@$(call expect,pass,check-figures,figures_good,$(call fault_input,$(CHECK_TOP_DEF))) \
	  $(SUBMAKE) $(FAULT_FIGURES) CHECK_TOP_DEF=$(call fault_input,$(CHECK_TOP_DEF)) FIGURES_DIR=$(FAULTS_DIR)/figures_good check-figures
	@$(call expect,fail,check-figures,figures_channel) \
	  $(SUBMAKE) $(FAULT_FIGURES) CHECK_TOP_DEF=$(FAULTS_DIR)/channel.def FIGURES_DIR=$(FAULTS_DIR)/figures check-figures
	@$(FAULT) drop-line --input $(FAULTS_DIR)/figures_good/wfp_top_floorplan.txt --pattern '^partitions: ' \
	  --out $(FAULTS_DIR)/figures_report/wfp_top_floorplan.txt > $(FAULTS_DIR)/figures_report.fault || true
	@$(call expect,fail,check-figures,figures_report) python3 scripts/floorplan_figures.py \
	  --part-def $(call fault_input,$(CHECK_PART_DEF)) --top-def $(call fault_input,$(CHECK_TOP_DEF)) --part-synth $(call fault_input,$(CHECK_PART_SYNTH)) \
	  --part-floorplan-report $(FAULTS_DIR)/figures_good/wfp_part_floorplan.txt \
	  --top-floorplan-report $(FAULTS_DIR)/figures_report/wfp_top_floorplan.txt

	@echo "flat timing and clock tree"
	@$(call expect,pass,check-clock-tree-part,clock_part_good,$(call fault_input,$(SIGNOFF_PART_OUT)/layout/final.v)) \
	  $(SUBMAKE) FLAT_DIR=$(FAULTS_DIR)/flat FLAT_PART_V=$(call fault_input,$(SIGNOFF_PART_OUT)/layout/final.v) \
	  FLAT_PART_SPEF=$(call fault_input,$(SIGNOFF_PART_OUT)/parasitics/CORNER.spef) check-clock-tree-part
	@mkdir -p $(FAULTS_DIR)/clock_part_insertion $(FAULTS_DIR)/clock_part_skew $(FAULTS_DIR)/slack_part_setup \
	  $(FAULTS_DIR)/slack_part_result
	@for name in clock_part_insertion clock_part_skew slack_part_setup slack_part_result; do \
	  cp $(FAULT_PART_SESSIONS) $(FAULTS_DIR)/$$name 2>/dev/null; done; true
	@$(FAULT) flat-log --log $(FAULTS_DIR)/flat/part_clock.func.SS.log --corner SS --set insertion=610.0 \
	  --out $(FAULTS_DIR)/clock_part_insertion/part_clock.func.SS.log > $(FAULTS_DIR)/clock_part_insertion.fault || true
	@$(FAULT) flat-log --log $(FAULTS_DIR)/flat/part_clock.func.TT.log --corner TT --set skew=105.0 \
	  --out $(FAULTS_DIR)/clock_part_skew/part_clock.func.TT.log > $(FAULTS_DIR)/clock_part_skew.fault || true
	@$(FAULT) flat-log --log $(FAULTS_DIR)/flat/part_clock.func.SS.log --corner SS --set setup=-12.0 \
	  --out $(FAULTS_DIR)/slack_part_setup/part_clock.func.SS.log > $(FAULTS_DIR)/slack_part_setup.fault || true
	@$(FAULT) drop-line --input $(FAULTS_DIR)/flat/part_clock.func.FF.log --pattern '^flat func FF ' \
	  --out $(FAULTS_DIR)/slack_part_result/part_clock.func.FF.log > $(FAULTS_DIR)/slack_part_result.fault || true
	@$(call expect,fail,check-clock-tree-part,clock_part_insertion) python3 scripts/flat_results.py clocks --corners SS TT FF \
	  --logs $(subst $(FAULTS_DIR)/flat,$(FAULTS_DIR)/clock_part_insertion,$(FAULT_PART_SESSIONS))
	@$(call expect,fail,check-clock-tree-part,clock_part_skew) python3 scripts/flat_results.py clocks --corners SS TT FF \
	  --logs $(subst $(FAULTS_DIR)/flat,$(FAULTS_DIR)/clock_part_skew,$(FAULT_PART_SESSIONS))
	@$(call expect,pass,check-flat-timing,slack_part_good,$(FAULT_PART_SESSIONS)) python3 scripts/flat_results.py slack \
	  --modes func --corners SS TT FF --logs $(FAULT_PART_SESSIONS)
	@$(call expect,fail,check-flat-timing,slack_part_setup) python3 scripts/flat_results.py slack --modes func --corners SS TT FF \
	  --logs $(subst $(FAULTS_DIR)/flat,$(FAULTS_DIR)/slack_part_setup,$(FAULT_PART_SESSIONS))
	@$(call expect,fail,check-flat-timing,slack_part_result) python3 scripts/flat_results.py slack --modes func --corners SS TT FF \
	  --logs $(subst $(FAULTS_DIR)/flat,$(FAULTS_DIR)/slack_part_result,$(FAULT_PART_SESSIONS))
	@mkdir -p $(FAULTS_DIR)/slack_top_setup $(FAULTS_DIR)/clock_top_skew
	@cp $(call fault_input,$(FAULT_TOP_SLACK_LOGS)) $(FAULTS_DIR)/slack_top_setup 2>/dev/null; \
	  cp $(call fault_input,$(FAULT_TOP_CLOCK_LOGS)) $(FAULTS_DIR)/clock_top_skew 2>/dev/null; true
	@$(FAULT) flat-log --log $(call fault_input,$(FLAT_DIR)/func.SS.log) --corner SS --set setup=-12.0 \
	  --out $(FAULTS_DIR)/slack_top_setup/func.SS.log > $(FAULTS_DIR)/slack_top_setup.fault || true
	@$(FAULT) flat-log --log $(call fault_input,$(FLAT_DIR)/clock.func.SS.log) --corner SS --set skew=105.0 \
	  --out $(FAULTS_DIR)/clock_top_skew/clock.func.SS.log > $(FAULTS_DIR)/clock_top_skew.fault || true
	@$(call expect,fail,check-flat-timing,slack_top_setup,$(call fault_input,$(FAULT_TOP_SLACK_LOGS))) python3 scripts/flat_results.py \
	  slack --modes $(FLAT_MODES) --corners SS FF --logs $(subst $(FLAT_DIR),$(FAULTS_DIR)/slack_top_setup,$(FAULT_TOP_SLACK_LOGS))
	@$(call expect,fail,check-clock-tree,clock_top_skew,$(call fault_input,$(FAULT_TOP_CLOCK_LOGS))) python3 scripts/flat_results.py \
	  clocks --corners SS TT FF --logs $(subst $(FLAT_DIR),$(FAULTS_DIR)/clock_top_skew,$(FAULT_TOP_CLOCK_LOGS))

	@$(FAULT) drop-line --input $(call fault_input,$(SIGNOFF_TOP_OUT)/timing/func/SS/effective.sdc) --pattern 'reference_pin' \
	  --out $(FAULTS_DIR)/references/func/SS/effective.sdc > $(FAULTS_DIR)/flat_top_references.fault || true
	@$(call expect,pass,check-flat-timing,flat_top_references_good,$(call fault_input,$(SIGNOFF_TOP_OUT)/timing/func/SS/effective.sdc)) \
	  $(call flat_session,func,SS,$(FAULTS_INPUTS)/$(SIGNOFF_TOP_OUT)/timing,$(FAULTS_DIR)/flat_top_references_good)
	@$(call expect,fail,check-flat-timing,flat_top_references) \
	  $(call flat_session,func,SS,$(FAULTS_DIR)/references,$(FAULTS_DIR)/flat_top_references)

	@echo "timing model"
	@rm -rf $(FAULTS_DIR)/model_good $(FAULTS_DIR)/model_hold $(FAULTS_DIR)/model_output
	@for name in model_good model_hold model_output; do \
	  mkdir -p $(FAULTS_DIR)/$$name/views/wfp_top; cp $(call fault_input,$(FAULT_MODEL_LOGS)) $(FAULTS_DIR)/$$name 2>/dev/null; \
	  cp $(call fault_input,$(FAULT_MODEL_VIEWS)) $(FAULTS_DIR)/$$name/views/wfp_top 2>/dev/null; done; true
	@$(FAULT) liberty-arc --lib $(call fault_input,$(MODEL_VIEWS)/wfp_top/wfp_top_fast.lib) --pins 'slc*' --timing-type hold_rising \
	  --add -40 --out $(FAULTS_DIR)/model_hold/views/wfp_top/wfp_top_fast.lib > $(FAULTS_DIR)/model_hold.fault || true
	@$(FAULT) liberty-arc --lib $(call fault_input,$(MODEL_VIEWS)/wfp_top/wfp_top_fast.lib) --pins 'tile_*' --timing-type rising_edge \
	  --add 150 --out $(FAULTS_DIR)/model_output/views/wfp_top/wfp_top_fast.lib > $(FAULTS_DIR)/model_output.fault || true
	@$(call expect,pass,check-timing-model,model_good,$(call fault_input,$(FAULT_MODEL_LOGS) $(FAULT_MODEL_VIEWS))) \
	  $(SUBMAKE) MODEL_DIR=$(FAULTS_DIR)/model_good MODEL_VIEWS=$(FAULTS_DIR)/model_good/views MODEL_KINDS=model check-timing-model
	@$(call expect,fail,check-timing-model,model_hold) \
	  $(SUBMAKE) MODEL_DIR=$(FAULTS_DIR)/model_hold MODEL_VIEWS=$(FAULTS_DIR)/model_hold/views MODEL_KINDS=model check-timing-model
	@$(call expect,fail,check-timing-model,model_output) \
	  $(SUBMAKE) MODEL_DIR=$(FAULTS_DIR)/model_output MODEL_VIEWS=$(FAULTS_DIR)/model_output/views MODEL_KINDS=model check-timing-model

	@echo "power"
	$(power_faults)

	@echo "bist"
	$(bist_faults)

	@echo "ir"
	@$(FAULT) ir-drop --report $(FAULT_PART_REPORT) --percent 2.5 --out $(FAULTS_DIR)/ir_drop/report.json \
	  > $(FAULTS_DIR)/ir_drop.fault || true
	@$(FAULT) ir-remove --report $(FAULT_PART_REPORT) --out $(FAULTS_DIR)/ir_remove/report.json > $(FAULTS_DIR)/ir_remove.fault || true
	@$(call expect,pass,check-ir,ir_good,$(FAULT_PART_REPORT) $(FAULT_TOP_REPORT)) \
	  python3 scripts/ir_total.py --part $(FAULT_PART_REPORT) --top $(FAULT_TOP_REPORT)
	@$(call expect,fail,check-ir,ir_drop,$(FAULT_TOP_REPORT)) \
	  python3 scripts/ir_total.py --part $(FAULTS_DIR)/ir_drop/report.json --top $(FAULT_TOP_REPORT)
	@$(call expect,fail,check-ir,ir_remove) \
	  python3 scripts/ir_total.py --part $(FAULTS_DIR)/ir_remove/report.json --top $(FAULT_TOP_REPORT)

	@echo "proofs"
	@echo "decode: last[5] of pointer 1 stuck at 1, which the 32-byte half compares see" > $(FAULTS_DIR)/proof_bit5.fault
	@$(call expect,pass,check-proofs,proof_good) $(SUBMAKE) PROOF_DIR=$(FAULTS_DIR)/proof_good check-proofs
	@$(call expect,fail,check-proofs,proof_bit5) $(SUBMAKE) PROOF_DIR=$(FAULTS_DIR)/proof_bit5 PROOF_DECODE_BIT=5 check-proofs
	@echo "slot count: a partition reset may last one edge" > $(FAULTS_DIR)/proof_one_edge.fault
	@$(call expect,fail,check-proofs,proof_one_edge) $(SUBMAKE) PROOF_DIR=$(FAULTS_DIR)/proof_one_edge PROOF_SLOT_EDGES=1 \
	  check-proofs

	@test ! -s $(FAULTS_DIR)/missed.txt || { sed 's/^/CHECK FAIL: /' $(FAULTS_DIR)/missed.txt; exit 1; }
	@echo "check faults: PASS"

# the flow's timer against OpenSTA on the top's hold path to scan_out[2], at FF in shift, in a session of the top
# alone: the same netlist, parasitics, libraries and constraints in each

PROBE_DIR := $(CHECKS_DIR)/probe
OPENSTA ?= sta -no_splash -exit
OPENROAD ?= openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit
PROBE_CORNER := FF
PROBE_PORT := scan_out[2]
PROBE_CELL_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  OA_$(vt)_FF_nldm_211120.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
PROBE_SEQ_LIBS := $(foreach vt,RVT LVT,$(PROBE_DIR)/lib/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
PROBE_MACRO_LIBS := $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
PROBE_LIBS := $(PROBE_CELL_LIBS) $(PROBE_SEQ_LIBS) build/wfp_part/views/wfp_part_fast.lib $(PROBE_MACRO_LIBS)
PROBE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) $(CHECK_PARTITION_LEF)
PROBE_INPUTS := $(SIGNOFF_TOP_OUT)/layout/final.v $(SIGNOFF_TOP_OUT)/parasitics/$(PROBE_CORNER).spef \
  $(SIGNOFF_TOP_OUT)/timing/shift/$(PROBE_CORNER)/effective.sdc build/wfp_part/views/wfp_part_fast.lib $(CHECK_PARTITION_LEF)

# OpenSTA 3.1.0 passes no rising clock through the ICG's GCLK while its enabled fall arc carries a condition, so
# every timer reads the sequential libraries with that condition taken off
$(PROBE_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { fall = 1 } fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; next } \
	  /^ *timing \(\)/ { fall = 0 } { print }' $< > $@

# $(call probe_session,TIMER,COMMAND,LEFS)
define probe_session
	PROBE_TIMER=$(1) PROBE_CORNER=$(PROBE_CORNER) PROBE_MODE=shift PROBE_PORT='$(PROBE_PORT)' PROBE_LIBS="$(PROBE_LIBS)" \
	  PROBE_LEFS="$(3)" PROBE_NETLIST=$(SIGNOFF_TOP_OUT)/layout/final.v PROBE_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$(PROBE_CORNER).spef \
	  PROBE_REFERENCES=$(SIGNOFF_TOP_OUT)/timing PROBE_SDC_OUT=$(PROBE_DIR)/$(1).sdc \
	  $(CHECK_TIMEOUT) $(2) scripts/hold_probe.tcl > $(PROBE_DIR)/$(1).log 2>&1 || { tail -n 5 $(PROBE_DIR)/$(1).log; exit 1; }
endef

.PHONY: probe-hold-ff
probe-hold-ff: $(PROBE_SEQ_LIBS) scripts/hold_probe.tcl scripts/hold_probe.py
	$(call need_files,$(PROBE_INPUTS))
	@mkdir -p $(PROBE_DIR)
	$(call probe_session,layout,$(PNR))
	$(call probe_session,opensta,$(OPENSTA))
	$(call probe_session,openroad,$(OPENROAD),$(PROBE_LEFS))
	python3 scripts/hold_probe.py --port '$(PROBE_PORT)' --logs $(foreach timer,layout opensta openroad,$(timer)=$(PROBE_DIR)/$(timer).log)

# full rate with unequal slice round trips, on the RTL bench; it is not one of sign-off's bench runs.
# The interval depends on where the rows fall in lines and slices, so the run is repeated with the rows
# starting at each of 32 offsets (8-byte steps over four lines) from the first line after the tables,
# each with its own generated inputs. A run's status is left to the tabulation, which reads every log, so that a
# failing last offset does not stop the loop before the summary.
RATE_DIR := $(CHECKS_DIR)/rate
RATE_ROW_STARTS := $(shell seq 64 8 312)

check-rate: $(BENCH_BIN) model/gen_cases.py scripts/rate_layouts.py
	@rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)
	@for start in $(RATE_ROW_STARTS); do \
	  dir=$(RATE_DIR)/start_$$start; \
	  python3 model/gen_cases.py --out $$dir/tests/cases --rate-row-start $$start > $$dir.gen.log 2>&1 \
	    || mkdir -p $$dir; \
	  ( cd $$dir && $(CHECK_TIMEOUT) $(abspath $(BENCH_BIN)) +test=rate +period_ns=$(BENCH_PERIOD_NS) > rate.log 2>&1 ) \
	    || true; \
	done
	@python3 scripts/rate_layouts.py $(foreach start,$(RATE_ROW_STARTS),start_$(start)=$(RATE_DIR)/start_$(start)/rate.log) \
	  | tee $(RATE_DIR)/summary.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "CHECK FAIL: rate with unequal round trips, see $(RATE_DIR)/summary.txt"; exit 1; }
