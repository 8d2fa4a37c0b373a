# ------------------------------------------------------------------------------
# common.mk
# Kit paths and stage runner of every level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Machine
# ------------------------------------------------------------------------------

THREADS  := 8
EARLY_JOBS := 3
PYTHON   ?= python3
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STAGE    := $(PYTHON) flow/common/stage.py
BUILD    := build
empty    :=
space    := $(empty) $(empty)
comma    := ,

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef
TECH_LEF     := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
RC_SETTINGS  := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# Standard cell Liberty of some Vt flavours (L R SL) at one corner (SS TT FF)
kit_libs = $(foreach vt,$(1),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)

kit_lefs = $(foreach vt,$(1),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAM views; the kit gives them at the typical corner only
macro_libs = $(foreach macro,$(1),$(KIT_LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(KIT_LEF_DIR)/$(macro).lef)

# Cells the flow never picks: weak sizes, falling-edge and asynchronous flops,
# latches, DFFHQx4 (no scan twin), and scan flops and clock gates, which the
# flow places itself
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# $(call stage_args,LEVEL,STAGE): name, stamp and log of one stage
stage_args = --name $(1)/$(2) --stamp $(BUILD)/$(1)/stamps/$(2).sha --log $(BUILD)/$(1)/logs/$(2).log

# $(call stage_sets,WORDS): NAME=VALUE words passed to a stage and hashed
stage_sets = $(foreach word,$(1),--set '$(word)')
