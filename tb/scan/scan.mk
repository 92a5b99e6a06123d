# ==============================================================================
# scan.mk   Scan shift simulation of the final netlists
# ==============================================================================

.PHONY: scan-shift-slice scan-shift-top

SCAN_BUILD         ?= build/scan
SCAN_SLICE_NETLIST ?= $(SLICE_NETLIST)
SCAN_SLICE_CHAINS  ?= $(SLICE_BUILD)/reports/scan_chains.txt
SCAN_TOP_NETLIST   ?= $(TOP_BUILD)/ahq.v
SCAN_TOP_CHAINS    ?= $(TOP_BUILD)/reports/scan_chains.txt
SCAN_LIMIT         := timeout 900

# The kit ships RVT models only, and every threshold shares their function.
SCAN_CELLS  := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                 AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_MODELS := $(wildcard models/*.sv)

# ------------------------------------------------------------------------------
# Chain check and shift
# ------------------------------------------------------------------------------
# $(call scan_shift,NAME,CHAIN_OPTIONS)
#
# The chain check compares the netlist's chains with the flow's report and
# writes the testbench's table and the simulation copy of the netlist. The
# shift runs even when the check finds a difference, and either failure fails
# the target.
define scan_shift
	rm -rf $(SCAN_BUILD)/$(1)
	mkdir -p $(SCAN_BUILD)/$(1)
	@$(PYTHON) tb/scan/chains.py $(2) --out $(SCAN_BUILD)/$(1) > $(SCAN_BUILD)/$(1)/chains.log 2>&1; \
	    chains=$$?; grep -v '^chain .* ok$$' $(SCAN_BUILD)/$(1)/chains.log; \
	    cd $(SCAN_BUILD)/$(1) && start=$$(date +%s); \
	    $(SCAN_LIMIT) $(call SIM_GATES,.,$(CURDIR)/tb/scan/scan_tb.sv netlist.v $(addprefix $(CURDIR)/,$(SCAN_MODELS)),$(SCAN_CELLS),scan_tb) \
	        > shift.log 2>&1; shift=$$?; \
	    grep -E '^scan: chain .* wrong [1-9]|SCAN (PASS|FAIL)' shift.log; \
	    echo "scan-shift: $(1) chain check exit $$chains, shift exit $$shift after $$(( $$(date +%s) - start )) s"; \
	    test $$chains -eq 0 && test $$shift -eq 0 && grep -q '^SCAN PASS' shift.log
endef

scan-shift-slice: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	$(call scan_shift,ahq_slice,--netlist $(SCAN_SLICE_NETLIST) --top ahq_slice --report $(SCAN_SLICE_CHAINS) \
	    --clock clk --reset rst_n)

# The top runs flat, with the slice's netlist in each of its places.
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	$(call scan_shift,ahq,--netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) --top ahq \
	    --report $(SCAN_TOP_CHAINS) --block ahq_slice=$(SCAN_SLICE_CHAINS) \
	    --clock clk --clock apb_pclk --reset rst_n --reset apb_presetn)
