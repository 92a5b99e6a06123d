# ==============================================================================
# checks.mk   The project's own checks of the routed design
# ==============================================================================

.PHONY: own-checks flat-timing neighbour-timing clock-check check-utilization check-slvt check-hold-buffers check-slice-feed check-ir-top

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The checks build nothing. A missing input fails the check that reads it.
SLICE_BUILD ?= build/ahq_slice
TOP_BUILD   ?= build/ahq

CHECK_DIR           := build/own_checks
CHECK_SLICE_NETLIST ?= $(SLICE_BUILD)/ahq_slice.v
CHECK_SLICE_SPEF    ?= $(SLICE_BUILD)/ahq_slice.spef
CHECK_SLICE_DEF     ?= $(firstword $(wildcard $(SLICE_BUILD)/6_final.def) $(SLICE_BUILD)/5_route.def)
CHECK_SLICE_LEF     ?= $(SLICE_BUILD)/ahq_slice.lef
CHECK_TOP_NETLIST   ?= $(TOP_BUILD)/ahq.v
CHECK_TOP_SPEF      ?= $(TOP_BUILD)/ahq.spef
CHECK_TOP_DEF       ?= $(TOP_BUILD)/6_final.def

CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS    := $(addprefix $(CHECK_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                     asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef fakeram7_256x32.lef) \
                 $(CHECK_SLICE_LEF)
CHECK_CELLS   := $(PYTHON) scripts/check_cells.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
                     $(addprefix --lef ,$(CHECK_LEFS))

CHECK_LIMIT := timeout 900
FLAT_INPUTS := TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
               TOP_SPEF=$(CHECK_TOP_SPEF) SLICE_SPEF=$(CHECK_SLICE_SPEF) CHECK_DIR=$(CHECK_DIR)

# ------------------------------------------------------------------------------
# Flat timing and clock
# ------------------------------------------------------------------------------
# One session for each corner and mode, run one after the other. A session
# that stops before its closing count fails, whatever it printed before.
define flat_session
log=$(CHECK_DIR)/$(1)_$(2)_$(3).log; \
$(FLAT_INPUTS) FLAT_SDC=constraints/ahq_$(2).sdc FLAT_CORNER=$(3) \
    $(CHECK_LIMIT) $(PNR) scripts/$(1).tcl > $$log 2>&1 || status=1; \
grep -E '^(PASS|FAIL|INFO) |^[0-9]+ passed, ' $$log; \
grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log || { \
    status=1; echo "FAIL  $(1) $(2) $(3): stopped without a verdict, see $$log"; grep -m3 -E 'Error|ERROR' $$log; };
endef

flat-timing:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call flat_session,flat_timing,func,slow) \
	$(call flat_session,flat_timing,func,fast) \
	$(call flat_session,flat_timing,shift,slow) \
	$(call flat_session,flat_timing,shift,fast) \
	exit $$status

# The fast session of each mode reads the slow session's mean insertion, so
# slow runs first and a mean left from an earlier run is removed.
neighbour-timing:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/neighbour_*_slow_mean.txt
	@status=0; \
	$(call flat_session,neighbour_timing,func,slow) \
	$(call flat_session,neighbour_timing,func,fast) \
	$(call flat_session,neighbour_timing,shift,slow) \
	$(call flat_session,neighbour_timing,shift,fast) \
	exit $$status

clock-check:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call flat_session,clock_check,func,slow) \
	$(call flat_session,clock_check,func,fast) \
	exit $$status

# ------------------------------------------------------------------------------
# Cell shares
# ------------------------------------------------------------------------------
# Make's shell runs with pipefail, so tee keeps the check's status.
check-utilization check-slvt check-hold-buffers:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_CELLS) $(patsubst check-%,%,$@) | tee $(CHECK_DIR)/$@.txt

# ------------------------------------------------------------------------------
# Supply joints of the slices
# ------------------------------------------------------------------------------
# Every joint between the top grid and each slice's M5 straps is present.
check-slice-feed:
	@mkdir -p $(CHECK_DIR)
	@FEED_DEF=$(CHECK_TOP_DEF) FEED_SLICE_LEF=$(CHECK_SLICE_LEF) \
	    $(CHECK_LIMIT) $(PNR) scripts/check_slice_feed.tcl > $(CHECK_DIR)/$@.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^[0-9]+ passed, ' $(CHECK_DIR)/$@.log; \
	test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(CHECK_DIR)/$@.log

# ------------------------------------------------------------------------------
# Static drop of the top
# ------------------------------------------------------------------------------
# Each slice's current, from the slice's own power report, enters the top grid
# at its M5-M6 joints. The sign-off analysis draws it along one line across
# the slice instead.
CHECK_TOP_RUN    ?= build/signoff/ahq
CHECK_SLICE_RUN  ?= build/signoff/ahq_slice
CHECK_TOP_CONFIG ?= signoff/ahq.toml
CHECK_IR_TOP     := $(PYTHON_PACKAGES) scripts/ir_top.py --top-def $(CHECK_TOP_DEF) --slice-def $(CHECK_SLICE_DEF) \
                        $(addprefix --lef ,$(CHECK_LEFS)) --tech-lef $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
                        --layer-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
                        --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
                        --top-config $(CHECK_TOP_CONFIG) --slice-config signoff/ahq_slice.toml \
                        --top-run $(CHECK_TOP_RUN) --slice-run $(CHECK_SLICE_RUN) --drops $(CHECK_DIR)/ir_top

check-ir-top: python-packages
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_LIMIT) $(CHECK_IR_TOP) | tee $(CHECK_DIR)/$@.txt

# ------------------------------------------------------------------------------
# All of them
# ------------------------------------------------------------------------------
own-checks:
	@$(MAKE) --no-print-directory -k flat-timing neighbour-timing clock-check check-utilization check-slvt check-hold-buffers \
	    check-slice-feed check-ir-top
