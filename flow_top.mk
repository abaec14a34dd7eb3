# wfp_top through global placement, on the partition's abstract

TOP_DIR := build/wfp_top
TOP_VIEWS := $(TOP_DIR)/views
TOP_SDC := constraints/wfp_top.sdc
TOP_COMMON := flow/lib/common.tcl flow/lib/checks.tcl flow/wfp_top/setup.tcl

# the partition's placed database, from the partition flow
PART_PLACED ?= build/wfp_part/3_place
TOP_PART_LEF := $(TOP_VIEWS)/wfp_part.lef
TOP_PART_LIB := $(TOP_VIEWS)/wfp_part_slow.lib

.PHONY: views-top place-top timing-top picture-top check-floorplan-top top-key-always

# A stage runs again only when the content of one of its inputs changes. Its key file holds the inputs' hashes and
# is written only when they differ, so its date moves only then. $(call top_key,KEY,INPUTS)
define top_key
$(1): $(2) top-key-always
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call top_stage,SCRIPT,IN,OUT,EXTRA_ENVIRONMENT)
define top_stage
	@start=$$(date +%s); \
	STAGE_IN=$(2) STAGE_OUT=$(3) PARTITION_LEF=$(TOP_PART_LEF) PARTITION_LIB=$(TOP_PART_LIB) $(4) \
	  $(PNR) $(1) > $(3).log 2>&1 \
	  || { grep -e 'FLOW FAIL' -e ERROR $(3).log | head -n 20; echo "$(1) failed, see $(3).log"; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(3).log; then echo "FLOW FAIL: a constraint matches nothing"; exit 1; fi; \
	echo "$(notdir $(3)): $$(( $$(date +%s) - start )) s"
endef

# build/wfp_top/1_synth.v, the top synthesized with the partition as a black box, comes from flow.mk

# partition views, one session per corner
$(eval $(call top_key,$(TOP_VIEWS)/views.key,$(PART_PLACED).def constraints/wfp_part.sdc flow/wfp_top/abstract.tcl \
  flow/wfp_part/setup.tcl flow/lib/common.tcl))
$(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_VIEWS)/wfp_part_fast.lib &: $(TOP_VIEWS)/views.key
	$(call top_stage,flow/wfp_top/abstract.tcl,$(PART_PLACED).odb,$(TOP_VIEWS)/slow,CORNER=slow VIEW_DIR=$(TOP_VIEWS))
	$(call top_stage,flow/wfp_top/abstract.tcl,$(PART_PLACED).odb,$(TOP_VIEWS)/fast,CORNER=fast VIEW_DIR=$(TOP_VIEWS))
views-top: $(TOP_PART_LEF)

# floorplan: die, partitions, pointer macros, pins, strips and keep-outs
$(eval $(call top_key,$(TOP_DIR)/2_1_floorplan.key,$(TOP_DIR)/1_synth.v $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB) \
  $(TOP_COMMON) flow/wfp_top/floorplan.tcl))
$(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/2_1_floorplan.def &: $(TOP_DIR)/2_1_floorplan.key
	$(call top_stage,flow/wfp_top/floorplan.tcl,$(TOP_DIR)/1_synth.v,$(TOP_DIR)/2_1_floorplan,SDC=$(TOP_SDC))

$(eval $(call top_key,$(TOP_DIR)/2_2_grid.key,$(TOP_DIR)/2_1_floorplan.def $(TOP_COMMON) flow/wfp_top/grid.tcl))
$(TOP_DIR)/2_2_grid.odb $(TOP_DIR)/2_2_grid.def &: $(TOP_DIR)/2_2_grid.key
	$(call top_stage,flow/wfp_top/grid.tcl,$(TOP_DIR)/2_1_floorplan.odb,$(TOP_DIR)/2_2_grid)

$(eval $(call top_key,$(TOP_DIR)/2_3_scan.key,$(TOP_DIR)/2_2_grid.def $(TOP_COMMON) flow/lib/scan.tcl flow/stage_scan.tcl))
$(TOP_DIR)/2_3_scan.odb $(TOP_DIR)/2_3_scan.def &: $(TOP_DIR)/2_3_scan.key
	$(call top_stage,flow/stage_scan.tcl,$(TOP_DIR)/2_2_grid.odb,$(TOP_DIR)/2_3_scan,BLOCK=wfp_top)

$(eval $(call top_key,$(TOP_DIR)/2_4_taps.key,$(TOP_DIR)/2_3_scan.def $(TOP_COMMON) flow/wfp_top/taps.tcl))
$(TOP_DIR)/2_4_taps.odb $(TOP_DIR)/2_4_taps.def &: $(TOP_DIR)/2_4_taps.key
	$(call top_stage,flow/wfp_top/taps.tcl,$(TOP_DIR)/2_3_scan.odb,$(TOP_DIR)/2_4_taps)

# placement, scan stitching by location, and placement again with the chains in
$(eval $(call top_key,$(TOP_DIR)/3_1_place.key,$(TOP_DIR)/2_4_taps.def $(TOP_SDC) $(TOP_PART_LIB) $(TOP_COMMON) \
  flow/wfp_top/place_for_stitch.tcl))
$(TOP_DIR)/3_1_place.odb $(TOP_DIR)/3_1_place.def &: $(TOP_DIR)/3_1_place.key
	$(call top_stage,flow/wfp_top/place_for_stitch.tcl,$(TOP_DIR)/2_4_taps.odb,$(TOP_DIR)/3_1_place,SDC=$(TOP_SDC))

$(eval $(call top_key,$(TOP_DIR)/3_2_stitch.key,$(TOP_DIR)/3_1_place.def $(TOP_COMMON) flow/lib/scan.tcl \
  flow/wfp_top/stitch.tcl))
$(TOP_DIR)/3_2_stitch.odb $(TOP_DIR)/3_2_stitch.def &: $(TOP_DIR)/3_2_stitch.key
	$(call top_stage,flow/wfp_top/stitch.tcl,$(TOP_DIR)/3_1_place.odb,$(TOP_DIR)/3_2_stitch)

$(eval $(call top_key,$(TOP_DIR)/3_place.key,$(TOP_DIR)/3_2_stitch.def $(TOP_SDC) $(TOP_PART_LIB) $(TOP_COMMON) \
  flow/wfp_top/place.tcl))
$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v &: $(TOP_DIR)/3_place.key
	$(call top_stage,flow/wfp_top/place.tcl,$(TOP_DIR)/3_2_stitch.odb,$(TOP_DIR)/3_place,SDC=$(TOP_SDC))
place-top: $(TOP_DIR)/3_place.odb

# placed timing at the slow corner, by mode
TOP_MODES := func bist
$(foreach mode,$(TOP_MODES),$(eval $(call top_key,$(TOP_DIR)/3_place.$(mode).key,$(TOP_DIR)/3_place.def \
  $(basename $(TOP_SDC)).$(mode).sdc $(TOP_PART_LIB) $(TOP_COMMON) flow/wfp_top/timing.tcl)))
$(TOP_DIR)/3_place.%.rpt: $(TOP_DIR)/3_place.%.key
	$(call top_stage,flow/wfp_top/timing.tcl,$(TOP_DIR)/3_place.odb,$(TOP_DIR)/3_place.$*,SDC=$(basename $(TOP_SDC)).$*.sdc)
	@mv $(TOP_DIR)/3_place.$*.log $@
	@grep -e '^wns' -e '^tns' -e '^worst paths' -A 12 $@ | sed 's/^/$*: /'
timing-top: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/3_place.$(mode).rpt)

# picture of the placed top, drawn by OpenROAD from the DEF
$(TOP_DIR)/wfp_top_place.png: $(TOP_DIR)/3_place.def flow/wfp_top/picture.tcl
	STAGE_IN=$< IMAGE=$@ PARTITION_LEF=$(TOP_PART_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/wfp_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/picture.log; exit 1; }
picture-top: $(TOP_DIR)/wfp_top_place.png

# floorplan, pin, keep-out and scan targets of the placed top
check-floorplan-top: $(TOP_DIR)/3_place.def $(TOP_PART_LEF)
	python3 scripts/check_floorplan_top.py --def $(TOP_DIR)/3_place.def --settings flow/wfp_top/setup.tcl \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TOP_PART_LEF)
