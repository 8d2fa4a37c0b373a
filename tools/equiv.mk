# ------------------------------------------------------------------------------
# equiv.mk
# Equivalence of the layout netlists with the RTL
# ------------------------------------------------------------------------------

EQUIV_BUILD   := $(BUILD)/equiv
EQUIV_THREADS := 4
EQUIV_WALL    := 1800

# Last netlist of each level's flow; either can be pointed at another file.
SLICE_EQUIV_NETLIST ?= $(BUILD)/rpl_slice/11_final.v
TOP_EQUIV_NETLIST   ?= $(BUILD)/narooma_rpl/8_eco.v

# The SRAMs and, at the top, the slices are compared at their pins as black
# boxes. The SRAM pins come from their Liberty views and the slice pins from
# its RTL.
EQUIV_LIBS = $(call kit_libs,$(sort $(SLICE_VTS) $(TOP_VTS)),SS) $(call macro_libs,$(SLICE_MACROS))

# Scan is stitched in layout, so scan_en is held low and the chain outputs are
# left out of both sides (the RTL ties them to 0).
EQUIV_SCAN_OUTPUT := scan_out
EQUIV_SCAN        := --hold scan_en=0 --drop-output $(EQUIV_SCAN_OUTPUT)

# $(call equiv_copy,TOP,NETLIST,WORK,EDITS): netlist copy without the chain outputs
equiv_copy = $(PYTHON) scripts/netlist_copy.py --top $(1) --input $(2) --output $(3)/in/net.v \
  --internal-output $(EQUIV_SCAN_OUTPUT) $(4)

# $(call equiv_run,DESIGN,WORK,SOURCE): reference, job and checker run
equiv_run = $(PYTHON) tools/equiv.py --synth-exe $(SYNTH_EXE) --equiv-exe $(EQUIV_EXE) \
  --design $(1) --netlist $(2)/in/net.v --work $(2) --source $(3) \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_SCAN) \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

.PHONY: slice-equiv top-equiv equiv equiv-selftest

slice-equiv:
	$(call equiv_copy,rpl_slice,$(SLICE_EQUIV_NETLIST),$(EQUIV_BUILD)/rpl_slice)
	@$(call equiv_run,$(SLICE_DESIGN),$(EQUIV_BUILD)/rpl_slice,$(SLICE_EQUIV_NETLIST))

top-equiv:
	$(call equiv_copy,narooma_rpl,$(TOP_EQUIV_NETLIST),$(EQUIV_BUILD)/narooma_rpl)
	@$(call equiv_run,designs/narooma_rpl.json,$(EQUIV_BUILD)/narooma_rpl,$(TOP_EQUIV_NETLIST))

equiv: slice-equiv top-equiv

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# One AND2 of the slice netlist becomes an OR2; the check must end on exactly
# a difference (exit 1), not on a pass or any other failure.
equiv-selftest:
	$(call equiv_copy,rpl_slice,$(SLICE_EQUIV_NETLIST),$(EQUIV_BUILD)/selftest,--swap AND2x2 OR2x2)
	@status=0; \
	$(call equiv_run,$(SLICE_DESIGN),$(EQUIV_BUILD)/selftest,$(EQUIV_BUILD)/selftest/in/net.v) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "equiv-selftest: PASS: the changed gate was found"; \
	else \
	  echo "equiv-selftest: FAIL: the check ended with $$status on a netlist with one gate changed"; \
	  exit 1; \
	fi
