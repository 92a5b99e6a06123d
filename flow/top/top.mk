# ==============================================================================
# top.mk   Top flow from synthesis to GDS and views
# ==============================================================================

.PHONY: synth-top floorplan-top power-top bumps-top place-top check-scan-top picture-top early-top

TOP_BUILD      := build/ahq
TOP_LOGS       := $(TOP_BUILD)/logs
TOP_SDC        := constraints/ahq_func.sdc
TOP_SPEF       := $(TOP_BUILD)/ahq.spef
TOP_NETLIST    := $(TOP_BUILD)/ahq.v
TOP_FLOW       := flow/top/views.tcl $(FLOW_COMMON)
TOP_PLACED_DEF := $(TOP_BUILD)/3_place.def
TOP_PICTURE    := $(TOP_BUILD)/ahq_place.png
TOP_SOURCES    := flow/top/power_sources.toml
PNR_TOP        := BUILD_DIR=$(TOP_BUILD) SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) \
                  SLICE_LIB_TYPICAL=$(SLICE_LIB_TYPICAL) SLICE_LIB_FAST=$(SLICE_LIB_FAST) \
                  SLICE_CLOCK_FAST=$(SLICE_CLOCK_FAST) $(RUN_LIMIT) $(PNR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The slice is a black box bound to its own Liberty view, so its RTL stays out
# of the top's synthesis. The modules that both levels use stay in.
TOP_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SLICE_ONLY := $(filter-out rtl/ahq_pkg.sv rtl/ahq_clock_gate.sv rtl/ahq_sram_1p_256x128.sv,$(SLICE_RTL))
TOP_SYNTH_RTL  := $(filter-out $(TOP_SLICE_ONLY),$(TOP_RTL))
TOP_SYNTH_LIBS := $(SLICE_LIB_SLOW)

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.stamp: FORCE | $(SLICE_LIB_SLOW)
	@$(STAMP) $@ $(TOP_SYNTH_RTL) $(TOP_SDC) $(SLICE_LIB_SLOW) $(SYNTH_SCRIPT) flow/common/platform.tcl -- $(SYNTH) $(TOOL_VERSIONS)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_LOGS)
	SYNTH_TOP=ahq SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_BUILD) \
	    SYNTH_EXTRA_LIBS="$(TOP_SYNTH_LIBS)" \
	    $(RUN_LIMIT) $(SYNTH) > $(TOP_LOGS)/synth.log 2>&1 || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(TOP_LOGS)/synth.log

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
power-top: $(TOP_BUILD)/2_power.odb

$(TOP_BUILD)/floorplan.stamp: FORCE | $(TOP_BUILD)/synth.v $(SLICE_LEF)
	@$(STAMP) $@ $(TOP_BUILD)/synth.v $(SLICE_LEF) $(SLICE_LIB_SLOW) $(TOP_SDC) flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_FLOW) -- $(PNR) $(TOOL_VERSIONS)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@mkdir -p $(TOP_LOGS)
	$(PNR_TOP) flow/top/floorplan.tcl > $(TOP_LOGS)/1_floorplan.log 2>&1 || { tail -20 $(TOP_LOGS)/1_floorplan.log; exit 1; }
	@grep -E '^floorplan:' $(TOP_LOGS)/1_floorplan.log

$(TOP_BUILD)/power.stamp: FORCE | $(TOP_BUILD)/1_floorplan.odb
	@$(STAMP) $@ $(TOP_BUILD)/1_floorplan.odb flow/top/power.tcl flow/top/bump_grid.tcl $(TOP_FLOW) -- $(PNR) $(TOOL_VERSIONS)

$(TOP_BUILD)/2_power.odb: $(TOP_BUILD)/power.stamp
	@mkdir -p $(TOP_LOGS)
	$(PNR_TOP) flow/top/power.tcl > $(TOP_LOGS)/2_power.log 2>&1 || { tail -20 $(TOP_LOGS)/2_power.log; exit 1; }
	@grep -E 'PSM-0040' $(TOP_LOGS)/2_power.log

# The feed points are committed with the configuration, so this target is run
# by hand after a change of the die or the grid.
bumps-top: $(TOP_BUILD)/2_power.odb
	BUMP_SOURCES=$(TOP_SOURCES) $(PNR_TOP) flow/top/bumps.tcl > $(TOP_LOGS)/bumps.log 2>&1 || { tail -20 $(TOP_LOGS)/bumps.log; exit 1; }
	@grep -E '^bumps:' $(TOP_LOGS)/bumps.log

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place-top: $(TOP_PLACED_DEF) $(TOP_PICTURE) check-scan-top

# A chain over the architecture's 2,000 flops fails the target, but leaves
# the database for the checks that follow.
check-scan-top: $(TOP_BUILD)/3_place.odb
	@! grep -E '^scan: over the limit' $(TOP_LOGS)/3_place.log

$(TOP_BUILD)/place.stamp: FORCE | $(TOP_BUILD)/2_power.odb
	@$(STAMP) $@ $(TOP_BUILD)/2_power.odb $(SLICE_LIB_SLOW) $(TOP_SDC) flow/top/place.tcl flow/top/pins.tcl flow/top/scan.tcl flow/common/scan.tcl \
	    $(wildcard $(PNR_HOOKS)/place.tcl) $(TOP_FLOW) -- $(PNR) $(TOOL_VERSIONS)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	@mkdir -p $(TOP_LOGS)
	$(PNR_TOP) flow/top/place.tcl > $(TOP_LOGS)/3_place.log 2>&1 || { tail -20 $(TOP_LOGS)/3_place.log; exit 1; }
	@grep -E '^(worst slack|tns)|^scan:|^place:' $(TOP_LOGS)/3_place.log

$(TOP_PLACED_DEF): $(TOP_BUILD)/3_place.odb ;

$(TOP_PICTURE): $(TOP_PLACED_DEF) flow/top/picture.tcl flow/common/picture_views.tcl
	@mkdir -p $(TOP_LOGS)
	PICTURE_DEF=$(TOP_PLACED_DEF) PICTURE_PNG=$@ PICTURE_LEF=$(SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	    $(RUN_LIMIT) $(VIEWER) flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }

picture-top: $(TOP_PICTURE)

early-top: $(TOP_PLACED_DEF)
	$(SIGNOFF) run signoff/ahq.toml --early $(TOP_PLACED_DEF)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
.PHONY: cts-top route-top final-top gds-top views-top picture-routed-top tap-report

TOP_CTS_FLOW := flow/top/cts.tcl flow/top/htree.tcl

cts-top: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/cts.stamp: FORCE | $(TOP_BUILD)/3_place.odb $(SLICE_LIB_FAST)
	@$(STAMP) $@ $(TOP_BUILD)/3_place.odb $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_SDC) $(TOP_CTS_FLOW) flow/top/clock_report.tcl \
	    $(wildcard $(PNR_HOOKS)/top_cts.tcl) $(TOP_FLOW) -- $(PNR) $(TOOL_VERSIONS)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	@mkdir -p $(TOP_LOGS)
	$(PNR_TOP) flow/top/cts.tcl > $(TOP_LOGS)/4_cts.log 2>&1 || { tail -20 $(TOP_LOGS)/4_cts.log; exit 1; }
	@grep -E '^htree:|^worst slack|^tns' $(TOP_LOGS)/4_cts.log

# Taps, local trees and port registers of the routed top, one corner a
# session, measured the way the project's clock check takes arrivals.
TOP_TAP_REPORT := $(TOP_BUILD)/reports/tap_report.txt

tap-report: $(TOP_TAP_REPORT)

$(TOP_TAP_REPORT): $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/ahq.spef flow/top/tap_report.tcl flow/top/clock_report.tcl $(TOP_SDC) \
                   $(TOP_FLOW)
	@mkdir -p $(TOP_LOGS)
	@for corner in slow fast; do \
	    TAP_CORNER=$$corner $(PNR_TOP) flow/top/tap_report.tcl > $(TOP_LOGS)/tap_report_$$corner.log 2>&1 || \
	        { tail -20 $(TOP_LOGS)/tap_report_$$corner.log; exit 1; }; \
	done
	cat $(TOP_BUILD)/reports/tap_report_slow.txt $(TOP_BUILD)/reports/tap_report_fast.txt > $@

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
route-top: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/route.stamp: FORCE | $(TOP_BUILD)/4_cts.odb
	@$(STAMP) $@ $(TOP_BUILD)/4_cts.odb $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_SDC) flow/top/route.tcl \
	    $(wildcard $(PNR_HOOKS)/route.tcl) $(TOP_FLOW) -- $(PNR) $(TOOL_VERSIONS)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	@mkdir -p $(TOP_LOGS)
	$(PNR_TOP) flow/top/route.tcl > $(TOP_LOGS)/5_route.log 2>&1 || { tail -20 $(TOP_LOGS)/5_route.log; exit 1; }
	@grep -E '^groute:|^route:|DRT-9910' $(TOP_LOGS)/5_route.log

# ------------------------------------------------------------------------------
# ECO and final database
# ------------------------------------------------------------------------------
# Timing still missed after routing is repaired on the routed database. The
# final verdict fails on router violations, negative slack and limits over.
TOP_FINAL_DEF := $(TOP_BUILD)/6_final.def

final-top: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/final.stamp: FORCE | $(TOP_BUILD)/5_route.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_route.odb $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(SLICE_CLOCK_FAST) $(TOP_SDC) \
	    flow/top/final.tcl flow/top/clock_report.tcl \
	    $(TOP_FLOW) -- $(PNR) $(TOOL_VERSIONS)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.stamp
	@mkdir -p $(TOP_LOGS)
	$(PNR_TOP) flow/top/final.tcl > $(TOP_LOGS)/6_final.log 2>&1 || { tail -20 $(TOP_LOGS)/6_final.log; exit 1; }
	@grep -E '^final:' $(TOP_LOGS)/6_final.log

$(TOP_FINAL_DEF) $(TOP_SPEF): $(TOP_BUILD)/6_final.odb ;

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------
TOP_GDS            := $(TOP_BUILD)/ahq.gds
TOP_ROUTED_PICTURE := $(TOP_BUILD)/ahq_route.png

gds-top: $(TOP_GDS)

$(TOP_GDS): $(TOP_FINAL_DEF) $(SLICE_GDS) $(SLICE_LEF) flow/common/gds.py
	@mkdir -p $(TOP_LOGS)
	$(RUN_LIMIT) $(LAYOUT_STREAMER) -r flow/common/gds.py -rd def=$(TOP_FINAL_DEF) -rd gds=$@ -rd top=ahq \
	    -rd block=ahq_slice -rd block_lef=$(SLICE_LEF) -rd block_gds=$(SLICE_GDS) \
	    > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@grep -E '^gds:' $(TOP_LOGS)/gds.log

picture-routed-top: $(TOP_ROUTED_PICTURE)

$(TOP_ROUTED_PICTURE): $(TOP_FINAL_DEF) flow/top/picture_routed.tcl flow/common/picture_views.tcl
	@mkdir -p $(TOP_LOGS)
	PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_PNG=$@ PICTURE_LEF=$(SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	    $(RUN_LIMIT) $(VIEWER) flow/top/picture_routed.tcl > $(TOP_LOGS)/picture_routed.log 2>&1 || { tail -20 $(TOP_LOGS)/picture_routed.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# As for the slice: one session for each corner's timing view and for each
# mode's SDC, on the final database and the final stage's SPEF.
.PHONY: netlist-top

TOP_MODE_SDC := $(TOP_BUILD)/ahq_func.sdc $(TOP_BUILD)/ahq_shift.sdc

views-top: $(TOP_BUILD)/ahq.lef $(TOP_BUILD)/ahq_slow.lib $(TOP_BUILD)/ahq_typical.lib $(TOP_BUILD)/ahq_fast.lib \
           $(TOP_NETLIST) $(TOP_SPEF) $(TOP_MODE_SDC)

$(TOP_BUILD):
	mkdir -p $@

$(TOP_BUILD)/ahq_view.sdc: $(TOP_SDC) | $(TOP_BUILD)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_BUILD)/ahq_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_SPEF) $(TOP_BUILD)/ahq_view.sdc $(HANDOFF_FLOW) $(TOP_FLOW)
	@mkdir -p $(TOP_LOGS)
	VIEW_LEVEL=top VIEW_CORNER=$* $(PNR_TOP) flow/common/handoff.tcl > $(TOP_LOGS)/views_$*.log 2>&1 || { tail -20 $(TOP_LOGS)/views_$*.log; exit 1; }

$(TOP_BUILD)/ahq.lef $(TOP_NETLIST): $(TOP_BUILD)/ahq_slow.lib ;

$(TOP_BUILD)/ahq_%.sdc: constraints/ahq_%.sdc $(TOP_BUILD)/6_final.odb $(TOP_SPEF) $(MODE_FLOW) $(TOP_FLOW)
	@mkdir -p $(TOP_LOGS)
	VIEW_LEVEL=top VIEW_MODE=$* $(PNR_TOP) flow/common/mode_sdc.tcl > $(TOP_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(TOP_LOGS)/sdc_$*.log; exit 1; }

# The flat netlist holds the top's and the slice's final netlists in one file.
# It is kept only if it links with the kit's cells and the SRAM macros alone.
TOP_FLAT_NETLIST := $(TOP_BUILD)/ahq_flat.v

netlist-top: $(TOP_FLAT_NETLIST)

$(TOP_FLAT_NETLIST): $(SLICE_NETLIST) $(TOP_NETLIST) flow/common/link_flat.tcl flow/common/load.tcl flow/common/platform.tcl
	@mkdir -p $(TOP_LOGS)
	cat $(SLICE_NETLIST) $(TOP_NETLIST) > $@
	FLAT_NETLIST=$@ FLAT_TOP=ahq $(RUN_LIMIT) $(PNR) flow/common/link_flat.tcl > $(TOP_LOGS)/link_flat.log 2>&1 || { tail -20 $(TOP_LOGS)/link_flat.log; exit 1; }
	@grep -E '^link:' $(TOP_LOGS)/link_flat.log
