# ==============================================================================
# eco1.mk   ECO 1 on the routed release 1.1 top
# ==============================================================================

.PHONY: eco1 src-eco1 synth-eco1 edits-eco1 route-eco1 views-eco1 gds-eco1 picture-eco1 netlist-eco1 \
        check-eco1-frozen

ECO1_BUILD   := build/eco1
ECO1_LOGS    := $(ECO1_BUILD)/logs
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
PNR_ECO1     := BUILD_DIR=$(ECO1_BUILD) SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) \
                SLICE_LIB_TYPICAL=$(SLICE_LIB_TYPICAL) SLICE_LIB_FAST=$(SLICE_LIB_FAST) $(RUN_LIMIT) $(PNR)

eco1: src-eco1 gds-eco1 views-eco1 netlist-eco1 picture-eco1 check-eco1-frozen

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The release's sources are copied and every patch of the ECO is applied in
# name order. The copy's design file names the patched files, so that the
# sign-off configuration of the ECO can point at it.
ECO1_COPY       := design.json designs rtl models model tb tests constraints
ECO1_COPY_FILES := $(shell find $(ECO1_COPY) -type f -not -path '*/__pycache__/*' | sort)

src-eco1: $(ECO1_BUILD)/design.json

$(ECO1_BUILD)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO1_COPY_FILES) $(ECO1_PATCHES) scripts/eco_design.py -- patch -p1

$(ECO1_SRC)/patches.txt: $(ECO1_BUILD)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC) $(ECO1_LOGS)
	cp -r $(ECO1_COPY) $(ECO1_SRC)/
	@for file in $(ECO1_PATCHES); do \
	    echo "patch: $$file"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SRC) -i $(CURDIR)/$$file \
	        >> $(ECO1_LOGS)/patch.log 2>&1 || { tail -20 $(ECO1_LOGS)/patch.log; exit 1; }; \
	done
	printf '%s\n' $(ECO1_PATCHES) > $@

$(ECO1_BUILD)/design.json: $(ECO1_SRC)/patches.txt scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design $(ECO1_SRC)/design.json --source $(ECO1_SRC) --out $@

# The sign-off command's source checks of the patched copy, as CI runs them.
.PHONY: sources-eco1
sources-eco1: $(ECO1_BUILD)/design.json
	$(SIGNOFF) run signoff/ahq_eco1.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/signoff-eco1

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The release's synthesis script and settings, on the patched RTL.
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(TOP_SYNTH_RTL))

synth-eco1: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.stamp: FORCE | $(ECO1_SRC)/patches.txt $(SLICE_LIB_SLOW)
	@$(STAMP) $@ $(ECO1_RTL) $(TOP_SDC) $(SLICE_LIB_SLOW) $(SYNTH_SCRIPT) flow/common/platform.tcl -- $(SYNTH) $(TOOL_VERSIONS)

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.stamp
	@mkdir -p $(ECO1_LOGS)
	SYNTH_TOP=ahq SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(ECO1_BUILD) \
	    SYNTH_EXTRA_LIBS="$(TOP_SYNTH_LIBS)" \
	    $(RUN_LIMIT) $(SYNTH) > $(ECO1_LOGS)/synth.log 2>&1 || { tail -20 $(ECO1_LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(ECO1_LOGS)/synth.log

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------
# The release's and the ECO's synthesized netlists are compared cone by cone.
# The release's final netlist tells which old gates the layout still holds.
# The comparison proves cones equal with a SAT solver from PyPI (python-sat),
# one of the pinned packages of make python-packages.
ASAP7_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY  := $(foreach vt,LVT SLVT RVT,$(wildcard $(ASAP7_LIBERTY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*)) \
                 $(addprefix $(ASAP7_LIBERTY)/,fakeram_256x128.lib fakeregfile_128x64.lib fakeram7_256x32.lib) \
                 $(SLICE_LIB_SLOW)

edits-eco1: $(ECO1_BUILD)/edits.txt

$(ECO1_BUILD)/edits.txt: $(ECO1_BUILD)/synth.v $(TOP_BUILD)/synth.v $(TOP_NETLIST) scripts/eco_compare.py \
                         | python-packages
	@mkdir -p $(ECO1_BUILD)/reports
	$(PYTHON_PACKAGES) scripts/eco_compare.py --old $(TOP_BUILD)/synth.v --new $(ECO1_BUILD)/synth.v --layout $(TOP_NETLIST) \
	    --liberty $(ECO1_LIBERTY) --edits $@ --summary $(ECO1_BUILD)/reports/compare.txt

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The ECO runs on a copy of the release's final database. It writes the
# removed cells as the sign-off's frozen exceptions, which are committed.
ECO1_FROZEN    := flow/eco/eco1_frozen.toml
ECO1_FINAL_DEF := $(ECO1_BUILD)/6_final.def
ECO1_SPEF      := $(ECO1_BUILD)/ahq.spef

route-eco1: $(ECO1_BUILD)/6_final.odb

$(ECO1_BUILD)/eco.stamp: FORCE | $(TOP_BUILD)/6_final.odb $(ECO1_BUILD)/edits.txt
	@$(STAMP) $@ $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/reports/scan_chains.txt $(ECO1_BUILD)/edits.txt $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(TOP_SDC) \
	    flow/eco/eco1.tcl $(TOP_FLOW) -- $(PNR) $(TOOL_VERSIONS)

$(ECO1_BUILD)/6_final.odb: $(ECO1_BUILD)/eco.stamp
	@mkdir -p $(ECO1_LOGS)
	cp $(TOP_BUILD)/6_final.odb $(ECO1_BUILD)/6_start.odb
	ECO_EDITS=$(ECO1_BUILD)/edits.txt ECO_FROZEN=$(ECO1_BUILD)/frozen.toml \
	    ECO_START_CHAINS=$(TOP_BUILD)/reports/scan_chains.txt \
	    $(PNR_ECO1) flow/eco/eco1.tcl > $(ECO1_LOGS)/6_final.log 2>&1 || { tail -20 $(ECO1_LOGS)/6_final.log; exit 1; }
	@grep -E '^eco:' $(ECO1_LOGS)/6_final.log
	rm -f $(ECO1_BUILD)/6_start.odb

$(ECO1_FINAL_DEF) $(ECO1_SPEF) $(ECO1_BUILD)/frozen.toml: $(ECO1_BUILD)/6_final.odb ;

check-eco1-frozen: $(ECO1_BUILD)/frozen.toml
	@cmp -s $< $(ECO1_FROZEN) || { diff $(ECO1_FROZEN) $< | head -20; \
	    echo "eco1: $(ECO1_FROZEN) differs from the ECO run's $<; commit the new one"; exit 1; }

# ------------------------------------------------------------------------------
# GDS, picture and hand-off views
# ------------------------------------------------------------------------------
ECO1_GDS      := $(ECO1_BUILD)/ahq.gds
ECO1_PICTURE  := $(ECO1_BUILD)/ahq_route.png
ECO1_HEAD_PNG := $(ECO1_BUILD)/ahq_eco1_head.png
ECO1_NETLIST  := $(ECO1_BUILD)/ahq.v
ECO1_FLAT     := $(ECO1_BUILD)/ahq_flat.v
ECO1_MODE_SDC := $(ECO1_BUILD)/ahq_func.sdc $(ECO1_BUILD)/ahq_shift.sdc

gds-eco1: $(ECO1_GDS)
picture-eco1: $(ECO1_PICTURE) $(ECO1_HEAD_PNG)
netlist-eco1: $(ECO1_FLAT)
views-eco1: $(ECO1_BUILD)/ahq.lef $(ECO1_BUILD)/ahq_slow.lib $(ECO1_BUILD)/ahq_typical.lib $(ECO1_BUILD)/ahq_fast.lib \
            $(ECO1_NETLIST) $(ECO1_SPEF) $(ECO1_MODE_SDC)

$(ECO1_GDS): $(ECO1_FINAL_DEF) $(SLICE_GDS) $(SLICE_LEF) flow/common/gds.py
	$(RUN_LIMIT) $(LAYOUT_STREAMER) -r flow/common/gds.py -rd def=$(ECO1_FINAL_DEF) -rd gds=$@ -rd top=ahq \
	    -rd block=ahq_slice -rd block_lef=$(SLICE_LEF) -rd block_gds=$(SLICE_GDS) \
	    > $(ECO1_LOGS)/gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/gds.log; exit 1; }
	@grep -E '^gds:' $(ECO1_LOGS)/gds.log

$(ECO1_PICTURE): $(ECO1_FINAL_DEF) flow/top/picture_routed.tcl flow/common/picture_views.tcl
	PICTURE_DEF=$(ECO1_FINAL_DEF) PICTURE_PNG=$@ PICTURE_LEF=$(SLICE_LEF) QT_QPA_PLATFORM=offscreen \
	    $(RUN_LIMIT) $(VIEWER) flow/top/picture_routed.tcl > $(ECO1_LOGS)/picture_routed.log 2>&1 || \
	    { tail -20 $(ECO1_LOGS)/picture_routed.log; exit 1; }

# The head, with the cells that the ECO added in red among the release's own.
# The LEFs are those of the cell checks (scripts/checks.mk).
$(ECO1_HEAD_PNG): $(ECO1_FINAL_DEF) $(TOP_BUILD)/6_final.def scripts/eco_picture.py scripts/check_cells.py \
                  | python-packages
	$(PYTHON_PACKAGES) scripts/eco_picture.py --start $(TOP_BUILD)/6_final.def --final $(ECO1_FINAL_DEF) \
	    --lef $(CHECK_LEFS) --area 0 560 245 700 --scale 6 --png $@

$(ECO1_BUILD)/ahq_view.sdc: $(TOP_SDC)
	@mkdir -p $(ECO1_BUILD)
	grep -v '^ *set_driving_cell' $< > $@

$(ECO1_BUILD)/ahq_%.lib: $(ECO1_BUILD)/6_final.odb $(ECO1_SPEF) $(ECO1_BUILD)/ahq_view.sdc $(HANDOFF_FLOW) $(TOP_FLOW)
	VIEW_LEVEL=top VIEW_CORNER=$* $(PNR_ECO1) flow/common/handoff.tcl > $(ECO1_LOGS)/views_$*.log 2>&1 || \
	    { tail -20 $(ECO1_LOGS)/views_$*.log; exit 1; }

$(ECO1_BUILD)/ahq.lef $(ECO1_NETLIST): $(ECO1_BUILD)/ahq_slow.lib ;

$(ECO1_BUILD)/ahq_%.sdc: constraints/ahq_%.sdc $(ECO1_BUILD)/6_final.odb $(ECO1_SPEF) $(MODE_FLOW) $(TOP_FLOW)
	VIEW_LEVEL=top VIEW_MODE=$* $(PNR_ECO1) flow/common/mode_sdc.tcl > $(ECO1_LOGS)/sdc_$*.log 2>&1 || \
	    { tail -20 $(ECO1_LOGS)/sdc_$*.log; exit 1; }

$(ECO1_FLAT): $(SLICE_NETLIST) $(ECO1_NETLIST) flow/common/link_flat.tcl flow/common/load.tcl flow/common/platform.tcl
	cat $(SLICE_NETLIST) $(ECO1_NETLIST) > $@
	FLAT_NETLIST=$@ FLAT_TOP=ahq $(RUN_LIMIT) $(PNR) flow/common/link_flat.tcl > $(ECO1_LOGS)/link_flat.log 2>&1 || \
	    { tail -20 $(ECO1_LOGS)/link_flat.log; exit 1; }
	@grep -E '^link:' $(ECO1_LOGS)/link_flat.log

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# The release's own checks, equivalence, scan shift and four-state run, on the
# ECO's layout and patched sources with the release's slice. They build
# nothing and write into build/eco1 alone. Each check fails on a missing
# input, every check runs, and the target fails if any of them did.
.PHONY: checks-eco1 own-checks-eco1 equiv-eco1 scan-shift-eco1 bench-fourstate-eco1

ECO1_CHAINS := $(ECO1_BUILD)/reports/scan_chains.txt
ECO1_RUN    := build/signoff/ahq_eco1

checks-eco1:
	@$(MAKE) --no-print-directory -k own-checks-eco1 equiv-eco1 scan-shift-eco1 bench-fourstate-eco1

# $(call eco1_inputs,FILES)
define eco1_inputs
	@missing=0; for file in $(1); do \
	    test -f $$file || { echo "$@: input $$file is missing"; missing=1; }; \
	done; exit $$missing
endef

# The top's drop is solved with the currents of the ECO's own sign-off run.
own-checks-eco1:
	@$(MAKE) --no-print-directory own-checks CHECK_DIR=$(ECO1_BUILD)/own_checks CHECK_TOP_NETLIST=$(ECO1_NETLIST) \
	    CHECK_TOP_SPEF=$(ECO1_SPEF) CHECK_TOP_DEF=$(ECO1_FINAL_DEF) CHECK_TOP_RUN=$(ECO1_RUN) \
	    CHECK_TOP_CONFIG=signoff/ahq_eco1.toml

# The netlists are named as inputs, not prerequisites, because their rules
# would start the ECO's layout.
equiv-eco1: EQUIV_BUILD := $(ECO1_BUILD)/equiv
equiv-eco1:
	$(call eco1_inputs,$(ECO1_NETLIST) $(EQUIV_SLICE_LIB) $(ECO1_RTL))
	$(call equiv_check,ahq,ahq,$(ECO1_RTL),$(ECO1_NETLIST),$(ECO1_BUILD)/stages,$(EQUIV_LIBS) $(EQUIV_SLICE_LIB),clk apb_pclk)

scan-shift-eco1: SCAN_BUILD := $(ECO1_BUILD)/scan
scan-shift-eco1:
	$(call eco1_inputs,$(ECO1_NETLIST) $(ECO1_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS))
	$(call scan_shift,ahq,--netlist $(ECO1_NETLIST) --netlist $(SCAN_SLICE_NETLIST) --top ahq \
	    --report $(ECO1_CHAINS) --block ahq_slice=$(SCAN_SLICE_CHAINS) \
	    --clock clk --clock apb_pclk --reset rst_n --reset apb_presetn)

# The copy's own testbench rules run inside the copy, so that they read its
# design file, RTL and testbench.
bench-fourstate-eco1:
	$(call eco1_inputs,$(ECO1_SRC)/design.json $(ECO1_SRC)/tb/bench.mk)
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tb/bench.mk bench-fourstate SIM="$(SIM)" BENCH_BUILD=$(CURDIR)/$(ECO1_BUILD)
