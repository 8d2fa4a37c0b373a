# ------------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ------------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_SLICE   := $(HANDOFF)/rpl_slice
HANDOFF_TOP     := $(HANDOFF)/narooma_rpl
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF

# Every step runs under step.py, which fails it on a tool error or on an
# output that is missing or empty.
HANDOFF_STEP := $(PYTHON) flow/handoff/step.py

# $(call handoff_outputs,FILES): output words for the stage and for the step
handoff_outputs = $(addprefix --output ,$(1))

# $(call handoff_copy,NAME,SOURCE,TARGET): one file copied
handoff_copy = $(STAGE) $(call stage_args,handoff,$(1)) \
  --input $(2) --output $(3) \
  -- $(HANDOFF_STEP) --output $(3) -- cp $(2) $(3)

# $(call handoff_sdc,NAME,SOURCE,OUTPUT,OPTIONS,INPUTS): one generated SDC
handoff_sdc = $(STAGE) $(call stage_args,handoff,$(1)) \
  --input flow/handoff/sdc.py $(addprefix --input ,$(5)) \
  $(call handoff_outputs,$(3)) \
  -- $(HANDOFF_STEP) $(call handoff_outputs,$(3)) \
  -- $(PYTHON) flow/handoff/sdc.py --source $(2) --out $(3) $(4)

# $(call handoff_extract,NAME,DEF,CELL_LEFS,MACRO_LEFS,PREFIX): SPEF at each corner
handoff_extract = $(STAGE) $(call stage_args,handoff,$(1)) \
  --set THREADS=$(THREADS) \
  --set 'TECH_LEF=$(TECH_LEF)' \
  --set 'CELL_LEFS=$(3)' \
  --set 'MACRO_LEFS=$(4)' \
  --set 'RCX_RULES=$(RCX_RULES)' \
  --set EXTRACT_DEF=$(2) \
  --set EXTRACT_SPEF=$(5)_$(firstword $(HANDOFF_CORNERS)).spef \
  --set 'CORNER_COPIES=$(foreach corner,$(wordlist 2,9,$(HANDOFF_CORNERS)),$(5)_$(corner).spef)' \
  --input flow/handoff/extract.tcl --input flow/common/open_extract.tcl \
  --input flow/common/via_resistance.tcl --input $(RCX_RULES) --input $(2) $(addprefix --input ,$(4)) \
  $(call handoff_outputs,$(foreach corner,$(HANDOFF_CORNERS),$(5)_$(corner).spef)) \
  -- $(HANDOFF_STEP) $(call handoff_outputs,$(foreach corner,$(HANDOFF_CORNERS),$(5)_$(corner).spef)) \
  -- $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/handoff/extract.tcl

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

HANDOFF_SLICE_SDC := \
  $(HANDOFF_SLICE)/sdc/rpl_slice_func.sdc \
  $(HANDOFF_SLICE)/sdc/rpl_slice_shift.sdc \
  $(HANDOFF_SLICE)/sdc/rpl_slice_func_set1.sdc \
  $(HANDOFF_SLICE)/sdc/rpl_slice_shift_set1.sdc

HANDOFF_SLICE_FILES := \
  $(HANDOFF_SLICE)/gds/rpl_slice.gds \
  $(HANDOFF_SLICE)/lef/rpl_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/lib/rpl_slice_$(corner).lib) \
  $(HANDOFF_SLICE)/netlist/rpl_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/spef/rpl_slice_$(corner).spef) \
  $(HANDOFF_SLICE_SDC)

.PHONY: handoff-slice-copy handoff-slice-spef handoff-slice-sdc

# The views that the top was built with, and the netlist that the
# equivalence check proves
handoff-slice-copy: slice-gds top-abstract
	@$(call handoff_copy,rpl_slice_gds,$(SLICE_GDS),$(HANDOFF_SLICE)/gds/rpl_slice.gds)
	@$(call handoff_copy,rpl_slice_lef,$(SLICE_ABSTRACT),$(HANDOFF_SLICE)/lef/rpl_slice.lef)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,rpl_slice_lib_$(corner),$(VIEW_DIR)/rpl_slice_$(corner).lib,$(HANDOFF_SLICE)/lib/rpl_slice_$(corner).lib) &&) true
	@$(call handoff_copy,rpl_slice_netlist,$(SLICE_EQUIV_NETLIST),$(HANDOFF_SLICE)/netlist/rpl_slice.v)

handoff-slice-spef: slice-final
	@$(call handoff_extract,rpl_slice_spef,$(SLICE_BUILD)/11_final.def,$(SLICE_CELL_LEFS),$(SLICE_MACRO_LEFS),$(HANDOFF_SLICE)/spef/rpl_slice)

handoff-slice-sdc:
	@$(call handoff_sdc,rpl_slice_func,$(SLICE_SDC),$(HANDOFF_SLICE)/sdc/rpl_slice_func.sdc,,$(SLICE_SDC_FILES))
	@$(call handoff_sdc,rpl_slice_shift,$(SLICE_SDC_SHIFT),$(HANDOFF_SLICE)/sdc/rpl_slice_shift.sdc,,$(SLICE_SDC_FILES))
	@$(call handoff_sdc,rpl_slice_func_set1,$(SLICE_SDC),$(HANDOFF_SLICE)/sdc/rpl_slice_func_set1.sdc,--set 1,$(SLICE_SDC_FILES))
	@$(call handoff_sdc,rpl_slice_shift_set1,$(SLICE_SDC_SHIFT),$(HANDOFF_SLICE)/sdc/rpl_slice_shift_set1.sdc,--set 1,$(SLICE_SDC_FILES))

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

HANDOFF_TOP_DB   := $(TOP_BUILD)/8_eco.odb
HANDOFF_TOP_SPEF := $(HANDOFF_TOP)/spef/narooma_rpl
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/narooma_rpl_view.sdc

HANDOFF_TOP_FILES := \
  $(HANDOFF_TOP)/gds/narooma_rpl.gds \
  $(HANDOFF_TOP)/lef/narooma_rpl.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/lib/narooma_rpl_$(corner).lib) \
  $(HANDOFF_TOP)/netlist/narooma_rpl.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SPEF)_$(corner).spef) \
  $(HANDOFF_TOP)/sdc/narooma_rpl_func.sdc \
  $(HANDOFF_TOP)/sdc/narooma_rpl_shift.sdc

.PHONY: handoff-top-copy handoff-top-spef handoff-top-lef handoff-top-sdc handoff-top-lib

# The GDS that sign-off judges, with the slice merged in
handoff-top-copy: top-eco-gds
	@$(call handoff_copy,narooma_rpl_gds,$(TOP_BUILD)/8_eco.gds,$(HANDOFF_TOP)/gds/narooma_rpl.gds)
	@$(call handoff_copy,narooma_rpl_netlist,$(TOP_EQUIV_NETLIST),$(HANDOFF_TOP)/netlist/narooma_rpl.v)

handoff-top-spef: top-eco top-abstract
	@$(call handoff_extract,narooma_rpl_spef,$(TOP_BUILD)/8_eco.def,$(TOP_CELL_LEFS),$(TOP_MACRO_LEFS),$(HANDOFF_TOP_SPEF))

# The top's layout sessions take up to 10 GB each, so they run one at a time.
handoff-top-lef: top-eco | handoff-top-spef
	@$(STAGE) $(call stage_args,handoff,narooma_rpl_lef) \
	  --set THREADS=$(THREADS) \
	  --set TOP_DB=$(HANDOFF_TOP_DB) \
	  --set LEF_OUT=$(HANDOFF_TOP)/lef/narooma_rpl.lef \
	  --set 'PNR_VERSION=$(PNR_VERSION)' \
	  --input flow/handoff/top_lef.tcl --input $(HANDOFF_TOP_DB) \
	  --output $(HANDOFF_TOP)/lef/narooma_rpl.lef \
	  -- $(HANDOFF_STEP) --output $(HANDOFF_TOP)/lef/narooma_rpl.lef \
	  -- $(PNR) flow/handoff/top_lef.tcl

handoff-top-sdc:
	@$(call handoff_sdc,narooma_rpl_func,$(TOP_SDC),$(HANDOFF_TOP)/sdc/narooma_rpl_func.sdc,--same-in-both-sets,$(TOP_SDC))
	@$(call handoff_sdc,narooma_rpl_shift,$(TOP_SDC_SHIFT),$(HANDOFF_TOP)/sdc/narooma_rpl_shift.sdc,--same-in-both-sets,$(TOP_SDC_SHIFT))
	@$(call handoff_sdc,narooma_rpl_view_sdc,$(TOP_SDC),$(HANDOFF_VIEW_SDC),--drop-driving-cell,$(TOP_SDC))

# $(call handoff_top_lib,CORNER): timing view of the top at one corner, with
# the kit's cells and the slice view of that corner alone, on the hand-off SPEF
handoff_top_lib = $(STAGE) $(call stage_args,handoff,narooma_rpl_lib_$(1)) \
  --set THREADS=$(THREADS) \
  --set CORNER=$(1) \
  --set 'LIBS=$(call kit_libs,$(TOP_VTS),$(1)) $(VIEW_DIR)/rpl_slice_$(1).lib' \
  --set TOP_DB=$(HANDOFF_TOP_DB) \
  --set SPEF=$(HANDOFF_TOP_SPEF)_$(1).spef \
  --set VIEW_SDC=$(HANDOFF_VIEW_SDC) \
  --set LIB_OUT=$(HANDOFF_TOP)/lib/narooma_rpl_$(1).lib \
  --set 'PNR_VERSION=$(PNR_VERSION)' \
  --input flow/handoff/top_lib.tcl --input $(HANDOFF_TOP_DB) --input $(HANDOFF_VIEW_SDC) \
  --input $(HANDOFF_TOP_SPEF)_$(1).spef --input $(VIEW_DIR)/rpl_slice_$(1).lib \
  --output $(HANDOFF_TOP)/lib/narooma_rpl_$(1).lib \
  -- $(HANDOFF_STEP) --output $(HANDOFF_TOP)/lib/narooma_rpl_$(1).lib \
  -- $(PNR) flow/handoff/top_lib.tcl

handoff-top-lib: top-eco top-abstract handoff-top-spef handoff-top-sdc | handoff-top-lef
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_lib,$(corner)) &&) true

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

HANDOFF_TARGETS := handoff handoff-slice-copy handoff-slice-spef handoff-slice-sdc \
                   handoff-top-copy handoff-top-spef handoff-top-lef handoff-top-sdc handoff-top-lib
$(HANDOFF_TARGETS): private THREADS := $(HANDOFF_THREADS)

.PHONY: handoff

# Reads the stages that sign-off reads and writes only under build/handoff,
# so sign-off never waits on it.
handoff: handoff-slice-copy handoff-slice-spef handoff-slice-sdc \
         handoff-top-copy handoff-top-spef handoff-top-lef handoff-top-sdc handoff-top-lib
	@$(PYTHON) flow/handoff/manifest.py --root $(HANDOFF) --readme flow/handoff/README.rst \
	  --level rpl_slice --level narooma_rpl \
	  $(patsubst $(HANDOFF)/%,%,$(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES))
