# wfp_top from synthesis to GDS, on the partition's views

TOP_DIR := build/wfp_top
TOP_SDC := constraints/wfp_top.sdc
TOP_COMMON := flow/lib/common.tcl flow/lib/checks.tcl flow/wfp_top/setup.tcl $(PNR_HOOKS)

# the partition's LEF and its timing views at each corner, written by the partition flow from its final database
TOP_VIEWS := build/wfp_part/views
TOP_PART_LEF := $(TOP_VIEWS)/wfp_part.lef
TOP_PART_LIB := $(TOP_VIEWS)/wfp_part_slow.lib
TOP_PART_LIBS := $(TOP_PART_LIB) $(TOP_VIEWS)/wfp_part_fast.lib

.PHONY: place-top clock-top route-top eco-top finish-top views-top congestion-top route-probes signoff-top timing-top picture-top check-floorplan-top \
  top-key-always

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
	STAGE_IN=$(2) STAGE_OUT=$(3) PARTITION_LEF=$(TOP_PART_LEF) PARTITION_LIB=$(TOP_PART_LIB) \
	  PARTITION_VIEWS=$(TOP_VIEWS) $(4) $(PNR) $(1) > $(3).log 2>&1 \
	  || { grep -e 'FLOW FAIL' -e ERROR $(3).log | head -n 20; echo "$(1) failed, see $(3).log"; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(3).log; then echo "FLOW FAIL: a constraint matches nothing"; exit 1; fi; \
	echo "$(notdir $(3)): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/stage_times.txt; \
	grep -E '^(clock|route|gds|wns):' $(3).log || true
endef

# build/wfp_top/1_synth.v, the top synthesized with the partition as a black box, comes from flow.mk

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

# clock tree up the vertical channel, then setup and hold repair at the slow and fast corners
$(eval $(call top_key,$(TOP_DIR)/4_clock.key,$(TOP_DIR)/3_place.def $(TOP_SDC) $(TOP_PART_LIBS) $(TOP_COMMON) \
  flow/wfp_top/clock.tcl))
$(TOP_DIR)/4_clock.odb $(TOP_DIR)/4_clock.def &: $(TOP_DIR)/4_clock.key
	$(call top_stage,flow/wfp_top/clock.tcl,$(TOP_DIR)/3_place.odb,$(TOP_DIR)/4_clock,SDC=$(TOP_SDC))
clock-top: $(TOP_DIR)/4_clock.odb

# global route, repair on its wires, detailed route and fill
$(eval $(call top_key,$(TOP_DIR)/5_route.key,$(TOP_DIR)/4_clock.def $(TOP_SDC) $(TOP_PART_LIBS) $(TOP_COMMON) \
  flow/lib/routed.tcl flow/wfp_top/route.tcl))
$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.def &: $(TOP_DIR)/5_route.key
	$(call top_stage,flow/wfp_top/route.tcl,$(TOP_DIR)/4_clock.odb,$(TOP_DIR)/5_route,SDC=$(TOP_SDC))
route-top: $(TOP_DIR)/5_route.odb

# ECO on the routed database: slew, setup by sizes and hold on the extracted wires, with only the changed cells'
# nets routed again
$(eval $(call top_key,$(TOP_DIR)/5_1_eco.key,$(TOP_DIR)/5_route.def $(TOP_SDC) $(TOP_PART_LIBS) $(TOP_COMMON) \
  flow/lib/routed.tcl flow/lib/extract.tcl flow/wfp_top/eco.tcl))
$(TOP_DIR)/5_1_eco.odb $(TOP_DIR)/5_1_eco.def &: $(TOP_DIR)/5_1_eco.key
	$(call top_stage,flow/wfp_top/eco.tcl,$(TOP_DIR)/5_route.odb,$(TOP_DIR)/5_1_eco,SDC=$(TOP_SDC) EXTRACTOR="$(EXTRACTOR)")
eco-top: $(TOP_DIR)/5_1_eco.odb

# final database, DEF and netlist, and the GDS with the partition's own layout merged in
$(eval $(call top_key,$(TOP_DIR)/6_final.key,$(TOP_DIR)/5_1_eco.def $(TOP_PART_LEF) build/wfp_part/6_final.gds \
  $(TOP_COMMON) flow/wfp_top/finish.tcl flow/wfp_top/gds.py))
$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.gds &: $(TOP_DIR)/6_final.key
	$(call top_stage,flow/wfp_top/finish.tcl,$(TOP_DIR)/5_1_eco.odb,$(TOP_DIR)/6_final,PARTITION_GDS=build/wfp_part/6_final.gds)
finish-top: $(TOP_DIR)/6_final.gds

# the whole sign-off of the top, once the partition's own run has passed
signoff-top: $(TOP_DIR)/6_final.gds
	@test -f build/signoff/wfp_part/report.json || { echo "the partition has no sign-off report"; exit 1; }
	$(SIGNOFF) run signoff/wfp_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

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

# views for integration, one corner a session, from the final database: Liberty and parasitics at each corner, and
# the abstract with the slow corner
TOP_VIEW_DIR := $(TOP_DIR)/views
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_key,$(TOP_VIEW_DIR)/wfp_top_$(corner).key,$(TOP_DIR)/6_final.def \
  constraints/wfp_top.views.sdc $(TOP_VIEWS)/wfp_part_$(corner).lib $(TOP_COMMON) flow/lib/extract.tcl \
  flow/wfp_top/views.tcl)))
$(TOP_VIEW_DIR)/wfp_top_%.lib: $(TOP_VIEW_DIR)/wfp_top_%.key
	$(call top_stage,flow/wfp_top/views.tcl,$(TOP_DIR)/6_final.odb,$(TOP_VIEW_DIR)/wfp_top_$*,MODE=$* EXTRACTOR="$(EXTRACTOR)")
$(TOP_VIEW_DIR)/wfp_top.lef $(TOP_VIEW_DIR)/wfp_top_slow.spef: $(TOP_VIEW_DIR)/wfp_top_slow.lib
$(TOP_VIEW_DIR)/wfp_top_%.spef: $(TOP_VIEW_DIR)/wfp_top_%.lib ;
views-top: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/wfp_top_$(corner).lib)

# the global route's congestion over the die, first route and after the repairs
CONGESTION_LEFS := $(TOP_PART_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CONGESTION_MAPS := $(TOP_DIR)/5_route_congestion.png $(TOP_DIR)/5_route_congestion_repaired.png
$(CONGESTION_MAPS): $(TOP_DIR)/%.png: $(TOP_DIR)/5_route.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --report $(TOP_DIR)/$*.rpt --def $(TOP_DIR)/5_route.def --lef $(CONGESTION_LEFS) \
	  --out $@
congestion-top: $(CONGESTION_MAPS)

# the first global route's overflow read at its causes, on the clock-stage database: as routed, without partition
# 0's north pin groups, without the supply vias between M1 and M5, and without both; and the route stage's wires
# across the north strip (runs/top_f_route.rst)
ROUTE_PROBES := base corner stacks both
ROUTE_PROBE_DIR := $(TOP_DIR)/probes
$(ROUTE_PROBE_DIR)/%_congestion.rpt: $(TOP_DIR)/4_clock.odb scripts/route_probe.tcl $(TOP_SDC) $(TOP_PART_LIBS) \
    $(TOP_COMMON)
	@mkdir -p $(@D)
	STAGE_IN=$< SDC=$(TOP_SDC) PROBE=$* PROBE_OUT=$@ PARTITION_LEF=$(TOP_PART_LEF) PARTITION_LIB=$(TOP_PART_LIB) \
	  PARTITION_VIEWS=$(TOP_VIEWS) $(PNR) scripts/route_probe.tcl > $(ROUTE_PROBE_DIR)/$*.log 2>&1 \
	  || { tail -n 5 $(ROUTE_PROBE_DIR)/$*.log; exit 1; }
	@grep -E '^probe:|$(ROUTE_OVERFLOW_LINES)' $(ROUTE_PROBE_DIR)/$*.log || true
route-probes: $(foreach probe,$(ROUTE_PROBES),$(ROUTE_PROBE_DIR)/$(probe)_congestion.rpt) $(TOP_DIR)/5_route.def
	python3 scripts/congestion_causes.py $(foreach probe,$(ROUTE_PROBES),$(probe)=$(ROUTE_PROBE_DIR)/$(probe)_congestion.rpt)
	python3 scripts/route_cut.py $(TOP_DIR)/5_route.def 49.3,100,140,165,176,200,250 293.8,341.2
