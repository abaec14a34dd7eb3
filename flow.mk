PART := build/wfp_part
TOP := build/wfp_top
RTL_FILES := $(sort $(wildcard rtl/*.v))
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)
PART_SETTINGS := flow/wfp_part/setup.tcl

.SECONDARY:

.PHONY: FORCE synth-part floorplan-part place-part clock-part route-part finish-part views-part signoff-part abstract-part \
  timing-part equivalence-part equivalence-top check-floorplan-part picture-part synth-top
FORCE:

# a stamp holds the sha256 of a stage's inputs and is rewritten only when that changes, so each stage reruns
# when the content of its inputs changes and not on their dates
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# runs one layout script on a stage's input and output, and stops on a constraint that matches nothing
define layout_stage
	@mkdir -p build/$(1)/logs
	@start=$$(date +%s); \
	BLOCK=$(1) STAGE_IN=$(2) STAGE_OUT=$(3) MODE=$(5) $(PNR) $(4) > build/$(1)/logs/$(notdir $(3)).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(notdir $(3)).log; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' build/$(1)/logs/$(notdir $(3)).log; then \
	  echo "FLOW FAIL: a constraint matches nothing"; exit 1; fi; \
	echo "$(notdir $(3)) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/stage_times.txt; \
	grep -E '^(floorplan|scan|macros|supplies|constraints|clock|route|gds|views|wns):' build/$(1)/logs/$(notdir $(3)).log || true
endef

# synthesis
synth-part: $(PART)/1_synth.v

$(PART)/stamps/1_synth.sha: FORCE tools/synth.tcl constraints/wfp_part.sdc $(RTL_FILES)
	$(content_stamp)

$(PART)/1_synth.v: $(PART)/stamps/1_synth.sha
	@mkdir -p $(PART)/logs
	@start=$$(date +%s); \
	$(call SYNTHESIZE,wfp_part,constraints/wfp_part.sdc,$(PART)/synth,,$(RTL_FILES)) > $(PART)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(PART)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(PART)/logs/stage_times.txt
	@sed -n '2,4p' $(PART)/synth/results.txt
	cp $(PART)/synth/wfp_part.v $@

# floorplan, with macros, pins, taps and the power grid
floorplan-part: $(PART)/2_1_floorplan.odb

$(PART)/stamps/2_1_floorplan.sha: FORCE $(PART)/1_synth.v flow/stage_floorplan.tcl flow/wfp_part/floorplan.tcl \
    $(PART_SETTINGS) $(FLOW_LIBRARY) constraints/wfp_part.sdc
	$(content_stamp)

$(PART)/2_1_floorplan.odb: $(PART)/stamps/2_1_floorplan.sha
	$(call layout_stage,wfp_part,$(PART)/1_synth.v,$(PART)/2_1_floorplan,flow/stage_floorplan.tcl)

# scan flops in place of plain ones
$(PART)/stamps/2_2_scan.sha: FORCE $(PART)/2_1_floorplan.odb flow/stage_scan.tcl $(PART_SETTINGS) $(FLOW_LIBRARY)
	$(content_stamp)

$(PART)/2_2_scan.odb: $(PART)/stamps/2_2_scan.sha
	$(call layout_stage,wfp_part,$(PART)/2_1_floorplan.odb,$(PART)/2_2_scan,flow/stage_scan.tcl)

# first placement and the chains by location
$(PART)/stamps/3_1_stitch.sha: FORCE $(PART)/2_2_scan.odb flow/stage_stitch.tcl $(PART_SETTINGS) $(FLOW_LIBRARY) \
    constraints/wfp_part.sdc
	$(content_stamp)

$(PART)/3_1_stitch.odb: $(PART)/stamps/3_1_stitch.sha
	$(call layout_stage,wfp_part,$(PART)/2_2_scan.odb,$(PART)/3_1_stitch,flow/stage_stitch.tcl)

# timing-driven placement of the stitched netlist, design repair and legalization
place-part: $(PART)/3_place.odb

$(PART)/stamps/3_place.sha: FORCE $(PART)/3_1_stitch.odb flow/stage_place.tcl $(PART_SETTINGS) $(FLOW_LIBRARY) \
    constraints/wfp_part.sdc
	$(content_stamp)

$(PART)/3_place.odb: $(PART)/stamps/3_place.sha
	$(call layout_stage,wfp_part,$(PART)/3_1_stitch.odb,$(PART)/3_place,flow/stage_place.tcl)

$(PART)/3_place.def $(PART)/3_place.v: $(PART)/3_place.odb

# clock tree, with setup and hold repair at the slow and fast corners, outside what CI runs
clock-part: $(PART)/4_clock.odb

$(PART)/stamps/4_clock.sha: FORCE $(PART)/3_place.odb flow/stage_clock.tcl flow/wfp_part/clock.tcl $(PART_SETTINGS) \
    $(FLOW_LIBRARY) constraints/wfp_part.sdc
	$(content_stamp)

$(PART)/4_clock.odb: $(PART)/stamps/4_clock.sha
	$(call layout_stage,wfp_part,$(PART)/3_place.odb,$(PART)/4_clock,flow/stage_clock.tcl)

# global and detailed routing, with the antenna check and fill
route-part: $(PART)/5_route.odb

$(PART)/stamps/5_route.sha: FORCE $(PART)/4_clock.odb flow/stage_route.tcl flow/wfp_part/route.tcl $(PART_SETTINGS) \
    $(FLOW_LIBRARY) constraints/wfp_part.sdc
	$(content_stamp)

$(PART)/5_route.odb: $(PART)/stamps/5_route.sha
	$(call layout_stage,wfp_part,$(PART)/4_clock.odb,$(PART)/5_route,flow/stage_route.tcl)

# final database, DEF, netlist and GDS, all written before any extraction
finish-part: $(PART)/6_final.gds

$(PART)/stamps/6_final.sha: FORCE $(PART)/5_route.odb flow/stage_finish.tcl flow/stage_gds.py $(PART_SETTINGS) \
    $(FLOW_LIBRARY)
	$(content_stamp)

$(PART)/6_final.gds: $(PART)/stamps/6_final.sha
	$(call layout_stage,wfp_part,$(PART)/5_route.odb,$(PART)/6_final,flow/stage_finish.tcl)

$(PART)/6_final.odb $(PART)/6_final.def $(PART)/6_final.v: $(PART)/6_final.gds

# views for the top, one corner a session, from the final database
VIEW_CORNERS := slow typical fast
views-part: $(foreach corner,$(VIEW_CORNERS),$(PART)/views/wfp_part_$(corner).lib)

$(PART)/stamps/views_%.sha: FORCE $(PART)/6_final.odb flow/stage_views.tcl constraints/wfp_part.views.sdc \
    $(PART_SETTINGS) $(FLOW_LIBRARY)
	$(content_stamp)

$(PART)/views/wfp_part_%.lib: $(PART)/stamps/views_%.sha
	$(call layout_stage,wfp_part,$(PART)/6_final.odb,$(PART)/views/wfp_part_$*,flow/stage_views.tcl,$*)

$(PART)/views/wfp_part.lef $(PART)/views/wfp_part.v: $(PART)/views/wfp_part_slow.lib

# the whole sign-off of the partition
signoff-part: $(PART)/6_final.gds
	$(SIGNOFF) run signoff/wfp_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the partition's abstract for the top's floorplan, from its latest placement
abstract-part: $(PART)/wfp_part.lef

$(PART)/stamps/abstract.sha: FORCE $(PART)/3_place.odb flow/stage_abstract.tcl
	$(content_stamp)

$(PART)/wfp_part.lef: $(PART)/stamps/abstract.sha
	$(call layout_stage,wfp_part,$(PART)/3_place.odb,$(PART)/wfp_part,flow/stage_abstract.tcl)

# placed timing at the slow corner, by mode
timing-part: $(PART)/timing/func.rpt $(PART)/timing/bist.rpt

$(PART)/stamps/timing_%.sha: FORCE $(PART)/3_place.odb flow/stage_timing.tcl constraints/wfp_part.%.sdc \
    $(PART_SETTINGS) $(FLOW_LIBRARY)
	$(content_stamp)

$(PART)/timing/%.rpt: $(PART)/stamps/timing_%.sha
	@mkdir -p $(@D)
	$(call layout_stage,wfp_part,$(PART)/3_place.odb,$(PART)/timing/$*,flow/stage_timing.tcl,$*)
	cp $(PART)/logs/$*.log $@

# the placed netlist, scan inserted, against the RTL
equivalence-part: $(PART)/equivalence/passed

$(PART)/stamps/equivalence.sha: FORCE $(PART)/3_place.v tools/equivalence.sh tools/equivalence_job.sh $(RTL_FILES)
	$(content_stamp)

$(PART)/equivalence/passed: $(PART)/stamps/equivalence.sha
	@rm -f $@
	@start=$$(date +%s); \
	$(call EQUIVALENCE,wfp_part,$(PART)/3_place.v,$(PART)/synth,$(PART)/equivalence,$(RTL_FILES),) \
	  || { tail -n 8 $(PART)/equivalence/check.log; exit 1; }; \
	echo "equivalence $$(( $$(date +%s) - start )) s" >> $(PART)/logs/stage_times.txt
	@tail -n 1 $(PART)/equivalence/check.log
	@touch $@

# the top's latest netlist against the RTL, with the partition a black box as in its synthesis.
# With two clocks the proof leaves glitches and clock crossings unchecked, which its pass line states.
EQUIVALENCE_TOP_NETLIST ?= $(firstword $(wildcard $(TOP)/6_final.v) $(TOP)/3_place.v)
EQUIVALENCE_TOP_DIR ?= build/equivalence_top
equivalence-top: $(EQUIVALENCE_TOP_DIR)/passed

$(EQUIVALENCE_TOP_DIR)/stamps/equivalence.sha: FORCE $(EQUIVALENCE_TOP_NETLIST) tools/equivalence.sh tools/equivalence_job.sh $(RTL_FILES)
	$(content_stamp)

$(EQUIVALENCE_TOP_DIR)/passed: $(EQUIVALENCE_TOP_DIR)/stamps/equivalence.sha
	@rm -f $@
	@cp $(EQUIVALENCE_TOP_NETLIST) $(@D)/wfp_top.v
	@start=$$(date +%s); \
	$(call EQUIVALENCE,wfp_top,$(@D)/wfp_top.v,$(TOP)/synth,$(@D)/check,$(RTL_FILES),wfp_part,clk pclk,scan_en=0 test_mode=0,rst_n=0 presetn=0,scan_out) \
	  || { tail -n 8 $(@D)/check/check.log; exit 1; }; \
	echo "equivalence $(notdir $(EQUIVALENCE_TOP_NETLIST)) $$(( $$(date +%s) - start )) s" >> $(@D)/times.txt
	@tail -n 1 $(@D)/check/check.log
	@touch $@

# floorplan and scan targets
check-floorplan-part: $(PART)/3_place.def
	python3 scripts/check_floorplan.py --def $(PART)/3_place.def --floorplan $(PART)/2_1_floorplan.def \
	  --settings flow/wfp_part/setup.tcl

# layout pictures, placed and routed
picture-part: $(PART)/3_place.png $(PART)/6_final.png

$(PART)/%.png: $(PART)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ MACROS="fakeregfile_128x64 fakeram7_64x256" \
	  openroad -no_splash -no_init -exit scripts/layout_picture.tcl > $(PART)/logs/picture_$*.log 2>&1

# the routed layouts' pictures in doc/images, drawn from the final DEFs
.PHONY: doc-images
doc-images: doc/images/wfp_part_route.png doc/images/wfp_top_route.png

doc/images/wfp_part_route.png: $(PART)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=800 MACROS="fakeregfile_128x64 fakeram7_64x256" \
	  openroad -no_splash -no_init -exit scripts/layout_picture.tcl > $(PART)/logs/picture_doc.log 2>&1

doc/images/wfp_top_route.png: $(TOP)/6_final.def $(PART)/views/wfp_part.lef scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=800 MACROS=fakeram7_256x32 BLOCK_LEFS=$(PART)/views/wfp_part.lef \
	  openroad -no_splash -no_init -exit scripts/layout_picture.tcl > $(TOP)/picture_doc.log 2>&1

# the top, with the partition as a black box
synth-top: $(TOP)/1_synth.v

$(TOP)/stamps/1_synth.sha: FORCE tools/synth.tcl constraints/wfp_top.sdc $(RTL_FILES)
	$(content_stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth.sha
	@mkdir -p $(TOP)/logs
	$(call SYNTHESIZE,wfp_top,constraints/wfp_top.sdc,$(TOP)/synth,wfp_part,$(RTL_FILES)) > $(TOP)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP)/logs/1_synth.log; exit 1; }
	@sed -n '2,4p' $(TOP)/synth/results.txt
	cp $(TOP)/synth/wfp_top.v $@

