ifndef TOOLS_MK
TOOLS_MK := 1

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
FLOW_THREADS ?= 4

# synthesis of one level: $(call SYNTHESIZE,TOP,SDC,OUT,BLACK_BOXES,RTL_FILES)
SYNTHESIZE = SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_BLACKBOX="$(4)" SYNTH_RTL="$(5)" \
  SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl

# place and route: runs one OpenROAD Tcl script and exits
# PNR_HOOKS: the router's own commands, which the top's layout scripts call where they exist
PNR_HOOKS := tools/pnr_hooks.tcl
PNR = env PNR_HOOKS=$(PNR_HOOKS) laypnr -no_splash -no_init -threads $(FLOW_THREADS) -exit
# parasitics of a routed DEF for the ECO stage: the open extractor that sign-off runs, in a session of its own
EXTRACTOR = openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit
# the router's log lines that count a global route's edges over the adjusted capacity or short of tracks
ROUTE_OVERFLOW_LINES := GRT-90(10|14)

# equivalence of a layout netlist with the RTL:
# $(call EQUIVALENCE,TOP,NETLIST,SYNTH_DIR,OUT,RTL_FILES,BLACK_BOXES[,CLOCKS,HELD,RESETS,SCAN_OUTPUTS])
# HELD and RESETS are NAME=VALUE words; left out, the four are clk, scan_en=0, rst_n=0 and scan_out
EQUIVALENCE = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" "$(8)" "$(9)" "$(10)"

# a mutant proved to change no output once reset, the mutated RTL synthesized and compared with the RTL:
# $(call MUTANT_PROOF,TOP,OUT,RTL_FILES,MUTATED_RTL_FILES[,CLOCKS,RESETS]); left out, the last two are clk and rst_n=0
MUTANT_PROOF = tools/mutant_proof.sh $(1) $(2) "$(3)" "$(4)" "$(5)" "$(6)"

# testbench build, as sign-off runs it (the caller adds --top-module, --Mdir, -o and the files)
SIM_BENCH = verilator --binary --timing -Wno-fatal -j $(FLOW_THREADS)

# four-state simulation: $(call SIM_FOUR_STATE,TOP,FILE_LIST,SEED)
SIM_FOUR_STATE = poppy sim -f $(2) --top $(1) --seed $(3)

endif
