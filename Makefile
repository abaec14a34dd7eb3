# Valencia-WFP build: RTL checks, both levels' layouts and their sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include flow.mk
include flow_top.mk
include tb/bench.mk
include model/model.mk
include checks.mk
include views.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --release for a release run; it is judged against runs/signoff.csv, which only a run without it may --record
SIGNOFF_FLAGS ?=

# sign-off of the RTL and bench, as CI runs it
.PHONY: check-rtl
check-rtl:
	$(SIGNOFF) run signoff/wfp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top

# constraints and taps before routing, both levels
.PHONY: early
early: build/wfp_part/3_place.def build/wfp_top/1_synth.v
	$(SIGNOFF) run signoff/wfp_part.toml --early build/wfp_part/3_place.def --out build/signoff/early_part
	$(SIGNOFF) run signoff/wfp_top.toml --early build/wfp_top/1_synth.v --out build/signoff/early_top

# the README's test command
.PHONY: test
test: check-rtl place-part equivalence-part early check-floorplan-part

# every level from a clean checkout to GDS and its views, both sign-off runs and the project's own checks
.PHONY: signoff
signoff:
	$(MAKE) views-part finish-top views
	$(MAKE) signoff-part
	$(MAKE) signoff-top
	$(MAKE) -k checks

.PHONY: clean
clean:
	rm -rf build/wfp_part build/wfp_top build/views build/signoff
