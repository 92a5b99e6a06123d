# ==============================================================================
# Makefile   Build, layout and sign-off of Bytownite-AHQ
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

PYTHON          ?= python3
STAMP           := $(PYTHON) scripts/stamp.py
VIEWER          := openroad -no_splash -exit
LAYOUT_STREAMER := klayout -zz
SIGNOFF         := signoff
RUN_LIMIT       := timeout 3600

FORCE:

.PHONY: all check FORCE synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice gds-slice abstract-slice views-slice \
        picture-slice check-floorplan early-slice signoff ci clean

# ------------------------------------------------------------------------------
# Slice: inputs
# ------------------------------------------------------------------------------
SLICE_BUILD := build/ahq_slice
SLICE_LOGS  := $(SLICE_BUILD)/logs
SLICE_RTL   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ahq_slice.json"))["files"]))')
SLICE_SDC   := constraints/ahq_slice_func.sdc
FLOW_COMMON := flow/common/platform.tcl flow/common/load.tcl flow/common/stage.tcl flow/common/level.tcl
PNR_SLICE   := BUILD_DIR=$(SLICE_BUILD) $(RUN_LIMIT) $(PNR)

# ------------------------------------------------------------------------------
# Slice: views for the top
# ------------------------------------------------------------------------------
SLICE_LEF         := $(SLICE_BUILD)/ahq_slice.lef
SLICE_LIB_SLOW    := $(SLICE_BUILD)/ahq_slice_slow.lib
SLICE_LIB_TYPICAL := $(SLICE_BUILD)/ahq_slice_typical.lib
SLICE_LIB_FAST    := $(SLICE_BUILD)/ahq_slice_fast.lib
SLICE_CLOCK_FAST  := $(SLICE_BUILD)/ahq_slice_fast_clock.txt
SLICE_DEF         := $(SLICE_BUILD)/3_place.def
SLICE_ROUTED_DEF  := $(SLICE_BUILD)/5_route.def
SLICE_FINAL_DEF   := $(SLICE_BUILD)/6_final.def
SLICE_GDS         := $(SLICE_BUILD)/ahq_slice.gds
SLICE_PICTURE     := $(SLICE_BUILD)/ahq_slice_place.png
SLICE_NETLIST     := $(SLICE_BUILD)/ahq_slice.v
SLICE_SPEF        := $(SLICE_BUILD)/ahq_slice.spef
SLICE_MODE_SDC    := $(SLICE_BUILD)/ahq_slice_func.sdc $(SLICE_BUILD)/ahq_slice_shift.sdc

# ------------------------------------------------------------------------------
# Slice: synthesis
# ------------------------------------------------------------------------------
synth-slice: $(SLICE_BUILD)/synth.v

$(SLICE_BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) flow/common/platform.tcl -- $(SYNTH) $(TOOL_VERSIONS)

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	@mkdir -p $(SLICE_LOGS)
	SYNTH_TOP=ahq_slice SYNTH_RTL="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$(SLICE_BUILD) \
	    $(RUN_LIMIT) $(SYNTH) > $(SLICE_LOGS)/synth.log 2>&1 || { tail -20 $(SLICE_LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SLICE_LOGS)/synth.log

# ------------------------------------------------------------------------------
# Slice: floorplan and power grid
# ------------------------------------------------------------------------------
floorplan-slice: $(SLICE_BUILD)/2_power.odb

$(SLICE_BUILD)/floorplan.stamp: FORCE | $(SLICE_BUILD)/synth.v
	@$(STAMP) $@ $(SLICE_BUILD)/synth.v $(SLICE_SDC) flow/slice/floorplan.tcl $(FLOW_COMMON) -- $(PNR) $(TOOL_VERSIONS)

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	@mkdir -p $(SLICE_LOGS)
	$(PNR_SLICE) flow/slice/floorplan.tcl > $(SLICE_LOGS)/1_floorplan.log 2>&1 || { tail -20 $(SLICE_LOGS)/1_floorplan.log; exit 1; }
	@grep -E '^pins:|utilization' $(SLICE_LOGS)/1_floorplan.log

$(SLICE_BUILD)/power.stamp: FORCE | $(SLICE_BUILD)/1_floorplan.odb
	@$(STAMP) $@ $(SLICE_BUILD)/1_floorplan.odb flow/slice/power.tcl $(FLOW_COMMON) -- $(PNR) $(TOOL_VERSIONS)

$(SLICE_BUILD)/2_power.odb: $(SLICE_BUILD)/power.stamp
	@mkdir -p $(SLICE_LOGS)
	$(PNR_SLICE) flow/slice/power.tcl > $(SLICE_LOGS)/2_power.log 2>&1 || { tail -20 $(SLICE_LOGS)/2_power.log; exit 1; }

# ------------------------------------------------------------------------------
# Slice: placement
# ------------------------------------------------------------------------------
place-slice: $(SLICE_BUILD)/3_place.odb $(SLICE_PICTURE)

$(SLICE_BUILD)/place.stamp: FORCE | $(SLICE_BUILD)/2_power.odb
	@$(STAMP) $@ $(SLICE_BUILD)/2_power.odb $(SLICE_SDC) flow/slice/place.tcl flow/common/scan.tcl \
	    $(wildcard $(PNR_HOOKS)/place.tcl) $(FLOW_COMMON) -- $(PNR) $(TOOL_VERSIONS)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/place.stamp
	@mkdir -p $(SLICE_LOGS)
	$(PNR_SLICE) flow/slice/place.tcl > $(SLICE_LOGS)/3_place.log 2>&1 || { tail -20 $(SLICE_LOGS)/3_place.log; exit 1; }
	@grep -E '^(worst slack|tns)|^scan:' $(SLICE_LOGS)/3_place.log

$(SLICE_DEF): $(SLICE_BUILD)/3_place.odb ;

$(SLICE_PICTURE): $(SLICE_DEF) flow/slice/picture.tcl flow/common/picture_views.tcl
	@mkdir -p $(SLICE_LOGS)
	PICTURE_DEF=$(SLICE_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(RUN_LIMIT) $(VIEWER) flow/slice/picture.tcl > $(SLICE_LOGS)/picture.log 2>&1 || { tail -20 $(SLICE_LOGS)/picture.log; exit 1; }

picture-slice: $(SLICE_PICTURE)

# ------------------------------------------------------------------------------
# Slice: clock tree and routing
# ------------------------------------------------------------------------------
cts-slice: $(SLICE_BUILD)/4_cts.odb
route-slice: $(SLICE_BUILD)/5_route.odb
gds-slice: $(SLICE_GDS)

$(SLICE_BUILD)/cts.stamp: FORCE | $(SLICE_BUILD)/3_place.odb
	@$(STAMP) $@ $(SLICE_BUILD)/3_place.odb $(SLICE_SDC) flow/slice/cts.tcl \
	    $(wildcard $(PNR_HOOKS)/cts.tcl) $(FLOW_COMMON) -- $(PNR) $(TOOL_VERSIONS)

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/cts.stamp
	@mkdir -p $(SLICE_LOGS)
	$(PNR_SLICE) flow/slice/cts.tcl > $(SLICE_LOGS)/4_cts.log 2>&1 || { tail -20 $(SLICE_LOGS)/4_cts.log; exit 1; }
	@grep -E '^worst slack|^tns|CTS-0901' $(SLICE_LOGS)/4_cts.log

$(SLICE_BUILD)/route.stamp: FORCE | $(SLICE_BUILD)/4_cts.odb
	@$(STAMP) $@ $(SLICE_BUILD)/4_cts.odb $(SLICE_SDC) flow/slice/route.tcl \
	    $(wildcard $(PNR_HOOKS)/route.tcl) $(FLOW_COMMON) -- $(PNR) $(TOOL_VERSIONS)

$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/route.stamp
	@mkdir -p $(SLICE_LOGS)
	$(PNR_SLICE) flow/slice/route.tcl > $(SLICE_LOGS)/5_route.log 2>&1 || { tail -20 $(SLICE_LOGS)/5_route.log; exit 1; }
	@grep -E '^route:|DRT-9910' $(SLICE_LOGS)/5_route.log

$(SLICE_ROUTED_DEF): $(SLICE_BUILD)/5_route.odb ;

# The last repairs run on extracted wires, in a stage of their own on the
# routed database.
eco-slice: $(SLICE_BUILD)/6_final.odb

$(SLICE_BUILD)/eco.stamp: FORCE | $(SLICE_BUILD)/5_route.odb
	@$(STAMP) $@ $(SLICE_BUILD)/5_route.odb $(SLICE_SDC) flow/slice/eco.tcl $(FLOW_COMMON) -- $(PNR) $(TOOL_VERSIONS)

$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/eco.stamp
	@mkdir -p $(SLICE_LOGS)
	$(PNR_SLICE) flow/slice/eco.tcl > $(SLICE_LOGS)/6_final.log 2>&1 || { tail -20 $(SLICE_LOGS)/6_final.log; exit 1; }
	@grep -E '^eco:|^final:' $(SLICE_LOGS)/6_final.log

$(SLICE_FINAL_DEF) $(SLICE_SPEF): $(SLICE_BUILD)/6_final.odb ;

$(SLICE_GDS): $(SLICE_FINAL_DEF) flow/common/gds.py
	@mkdir -p $(SLICE_LOGS)
	$(RUN_LIMIT) $(LAYOUT_STREAMER) -r flow/common/gds.py -rd def=$(SLICE_FINAL_DEF) -rd gds=$@ -rd top=ahq_slice \
	    > $(SLICE_LOGS)/gds.log 2>&1 || { tail -20 $(SLICE_LOGS)/gds.log; exit 1; }
	@grep -E '^gds:' $(SLICE_LOGS)/gds.log

# ------------------------------------------------------------------------------
# Slice: hand-off views
# ------------------------------------------------------------------------------
# The views come from the final slice and the final stage's SPEF. Each corner's
# timing view is written in a session of its own, from the functional SDC
# without set_driving_cell, and so is each mode's SDC.
HANDOFF_FLOW := flow/common/handoff.tcl $(FLOW_COMMON)
MODE_FLOW    := flow/common/mode_sdc.tcl $(FLOW_COMMON)

abstract-slice: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST)
views-slice: abstract-slice $(SLICE_NETLIST) $(SLICE_SPEF) $(SLICE_MODE_SDC)

$(SLICE_BUILD):
	mkdir -p $@

$(SLICE_BUILD)/ahq_slice_view.sdc: $(SLICE_SDC) | $(SLICE_BUILD)
	grep -v '^ *set_driving_cell' $< > $@

$(SLICE_BUILD)/ahq_slice_%.lib: $(SLICE_BUILD)/6_final.odb $(SLICE_SPEF) $(SLICE_BUILD)/ahq_slice_view.sdc $(HANDOFF_FLOW)
	@mkdir -p $(SLICE_LOGS)
	VIEW_LEVEL=slice VIEW_CORNER=$* $(PNR_SLICE) flow/common/handoff.tcl > $(SLICE_LOGS)/abstract_$*.log 2>&1 || { tail -20 $(SLICE_LOGS)/abstract_$*.log; exit 1; }

$(SLICE_LEF) $(SLICE_NETLIST): $(SLICE_LIB_SLOW) ;
$(SLICE_CLOCK_FAST): $(SLICE_LIB_FAST) ;

$(SLICE_BUILD)/ahq_slice_%.sdc: constraints/ahq_slice_%.sdc $(SLICE_BUILD)/6_final.odb $(SLICE_SPEF) $(MODE_FLOW)
	@mkdir -p $(SLICE_LOGS)
	VIEW_LEVEL=slice VIEW_MODE=$* $(PNR_SLICE) flow/common/mode_sdc.tcl > $(SLICE_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(SLICE_LOGS)/sdc_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Slice: checks
# ------------------------------------------------------------------------------
check-floorplan: $(SLICE_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(SLICE_DEF) --chains $(SLICE_BUILD)/reports/scan_chains.txt \
	    --flow flow/slice/floorplan.tcl

early-slice: $(SLICE_DEF)
	$(SIGNOFF) run signoff/ahq_slice.toml --early $(SLICE_DEF)

# ------------------------------------------------------------------------------
# Python packages
# ------------------------------------------------------------------------------
# The packages of the own checks, pinned in requirements.txt, go into a virtual
# environment in the build folder, which is made again when the list changes.
PYTHON_ENV      := build/python
PYTHON_PACKAGES := $(PYTHON_ENV)/bin/python

.PHONY: python-packages
python-packages: $(PYTHON_ENV)/installed.txt

$(PYTHON_ENV)/packages.stamp: FORCE
	@$(STAMP) $@ requirements.txt -- $(shell $(PYTHON) --version 2>&1)

$(PYTHON_ENV)/installed.txt: $(PYTHON_ENV)/packages.stamp
	rm -rf $(PYTHON_ENV)/bin $(PYTHON_ENV)/lib $(PYTHON_ENV)/include $(PYTHON_ENV)/pyvenv.cfg
	$(PYTHON) -m venv $(PYTHON_ENV)
	$(PYTHON_ENV)/bin/pip install --quiet --disable-pip-version-check -r requirements.txt
	$(PYTHON_ENV)/bin/pip freeze --disable-pip-version-check > $@

# ------------------------------------------------------------------------------
# Other levels and models
# ------------------------------------------------------------------------------
-include flow/top/top.mk
-include tb/bench.mk
-include tb/scan/scan.mk
-include scripts/checks.mk
-include model/murphi/model.mk

# ------------------------------------------------------------------------------
# Slice budgets
# ------------------------------------------------------------------------------
# The slice's port budgets link by link, with the clock arrival at the slice
# pins read from the routed top's tap report.
SLICE_BUDGETS := $(SLICE_BUILD)/ahq_slice_budgets.sdc

.PHONY: budgets-slice
budgets-slice: $(SLICE_BUDGETS)

$(SLICE_BUDGETS): scripts/slice_budgets.py $(SLICE_SDC) $(SLICE_LEF) $(TOP_BUILD)/6_final.odb
	$(PYTHON) scripts/slice_budgets.py --sdc $(SLICE_SDC) --lef $(SLICE_LEF) \
	    --taps $(TOP_BUILD)/reports/htree_taps_routed.rpt --out $@

ifeq ($(wildcard tb/bench.mk),)
bench:
	@echo "bench: tb/bench.mk is missing, so the testbench cannot run"; exit 1
endif
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model: model/murphi/model.mk is missing, so the protocol models cannot run"; exit 1
endif
.PHONY: bench model

# ------------------------------------------------------------------------------
# Whole runs
# ------------------------------------------------------------------------------
# Every hand-off view of both levels: GDS, LEF, Liberty per corner, netlists,
# SPEF and SDC per mode, in build/ahq_slice and build/ahq.
all: gds-slice views-slice budgets-slice gds-top views-top netlist-top tap-report picture-routed-top

# Sign-off of both levels and the project's own checks. Each runs even when an
# earlier one fails, and the target fails if any of them did.
signoff: all python-packages
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(SIGNOFF) run signoff/ahq_slice.toml || status=1; \
	$(SIGNOFF) run signoff/ahq.toml || status=1; \
	$(MAKE) --no-print-directory -k own-checks equiv-slice equiv-top scan-shift-slice scan-shift-top \
	    bench-fourstate || status=1; \
	exit $$status

check:
	bash scripts/checks.sh

ci:
	bash .ci/run

clean:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD) build/own_checks build/equiv build/scan

print-%:
	@echo $($*)
