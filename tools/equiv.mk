# ==============================================================================
# equiv.mk   Equivalence of each level's last netlist with its RTL
# ==============================================================================

.PHONY: equiv-slice equiv-top

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# This file is read before the levels' make files, so the netlists are named by
# path here. The stages are the synthesis run's own and guide the search only.
EQUIV_BUILD         ?= build/equiv
EQUIV_SLICE_NETLIST ?= build/ahq_slice/ahq_slice.v
EQUIV_SLICE_STAGES  ?= build/ahq_slice/stages
EQUIV_TOP_NETLIST   ?= build/ahq/ahq.v
EQUIV_TOP_STAGES    ?= build/ahq/stages
EQUIV_SLICE_LIB     ?= build/ahq_slice/ahq_slice_slow.lib

EQUIV_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [concat $$cell_libs(slow) $$macro_libs]' | tclsh)

# ------------------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------------------
# The search stops at EQUIV_WALL seconds with no answer (exit 2), which fails
# the target as a difference does.
EQUIV_WALL  := 270
EQUIV_LIMIT := timeout 330

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# $(call equiv_check,NAME,TOP,RTL,NETLIST,STAGES,LIBS,CLOCKS)
#
# The scan outputs leave the reference and a copy of the netlist, because the
# RTL ties them low until the layout stitches the chains, and scan_en is held
# at 0. The check refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
define equiv_check
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in
	@test -n "$(EQUIV_LIBS)" || { echo "equiv: no Liberty files from flow/common/platform.tcl"; exit 1; }
	@test -f $(5)/ladder.txt || { echo "equiv: no synthesis stages in $(5); synthesize again"; exit 1; }
	cp -r $(5) $(EQUIV_BUILD)/$(1)/in/stages
	@echo "equiv: reference of $(2) and job in $(EQUIV_BUILD)/$(1)"
	@gatesyn ref --top $(2) $(addprefix --lib ,$(6)) --remove-port scan_out \
	    -o $(EQUIV_BUILD)/$(1)/in/ref.v --findings $(EQUIV_BUILD)/$(1)/in/findings.txt $(3) \
	    > $(EQUIV_BUILD)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/ref.log; exit 1; }
	@$(PYTHON) tools/equiv.py --top $(2) --netlist $(4) --work $(EQUIV_BUILD)/$(1) --remove-port scan_out \
	    $(addprefix --lib ,$(6)) $(addprefix --clock ,$(7)) --constant scan_en=0 \
	    --wall $(EQUIV_WALL) --threads $(THREADS)
	@cd "$$(cd $(EQUIV_BUILD)/$(1) && pwd -P)" && \
	    start=$$(date +%s); $(EQUIV_LIMIT) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' eqcheck.log run.log | tail -1; \
	    echo "equiv: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0
endef

equiv-slice: $(EQUIV_SLICE_NETLIST)
	$(call equiv_check,ahq_slice,ahq_slice,$(SLICE_RTL),$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_STAGES),$(EQUIV_LIBS),clk)

# The slice is a box at the top, read from its slow Liberty view as in
# synthesis and compared at its pins.
equiv-top: $(EQUIV_TOP_NETLIST) $(EQUIV_SLICE_LIB)
	$(call equiv_check,ahq,ahq,$(TOP_SYNTH_RTL),$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_STAGES),$(EQUIV_LIBS) $(EQUIV_SLICE_LIB),clk apb_pclk)
