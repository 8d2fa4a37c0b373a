# ------------------------------------------------------------------------------
# level.mk
# Slice level settings and stages
# ------------------------------------------------------------------------------

SLICE_BUILD   := $(BUILD)/rpl_slice
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_DESIGN  := designs/rpl_slice.json
SLICE_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SLICE_DESIGN)"))["files"]))')

# ------------------------------------------------------------------------------
# Views and constraints
# ------------------------------------------------------------------------------

SLICE_VTS        := L R SL
SLICE_MACROS     := fakeram_256x128 fakeram7_128x64
SLICE_LIBS       := $(call kit_libs,$(SLICE_VTS),SS) $(call macro_libs,$(SLICE_MACROS))
SLICE_CELL_LEFS  := $(call kit_lefs,$(SLICE_VTS))
SLICE_MACRO_LEFS := $(call macro_lefs,$(SLICE_MACROS))
SLICE_SDC        := constraints/rpl_slice_func.sdc
SLICE_SDC_SHIFT  := constraints/rpl_slice_shift.sdc
SLICE_SDC_FILES  := $(SLICE_SDC) $(SLICE_SDC_SHIFT) constraints/rpl_slice_common.sdc

# Layout may size the scan flops that it puts in and the clock gates of the RTL.
SLICE_PNR_DONT_USE := $(filter-out SDF* ICG*,$(DONT_USE))

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

# Floorplan: macro row along the north edge, pins by edge. The core was sized
# from the first synthesis (16,706 um2 of cells and macros at 62% and 2.5:1)
# and is held at that size; empty CORE_WIDTH and CORE_HEIGHT size it anew.
SLICE_FLOORPLAN := \
  UTILIZATION=0.62 \
  ASPECT_RATIO=2.5 \
  CORE_WIDTH=261.630 \
  CORE_HEIGHT=104.760 \
  CORE_MARGIN=1.08 \
  WEST_CHANNEL=16.2 \
  PAIR_CHANNEL=16.2 \
  MACRO_HALO_X=1.0 \
  MACRO_HALO_Y=1.08 \
  TAP_CELL=TAPCELL_ASAP7_75t_L \
  TAP_DISTANCE=25 \
  PIN_LAYER_H=M4 \
  PIN_LAYER_V=M5 \
  SCAN_CHAINS=4

SLICE_HALO = $(patsubst MACRO_HALO_X=%,%,$(filter MACRO_HALO_X=%,$(SLICE_FLOORPLAN))) \
             $(patsubst MACRO_HALO_Y=%,%,$(filter MACRO_HALO_Y=%,$(SLICE_FLOORPLAN)))

# Power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
SLICE_PDN := \
  RAIL_WIDTH=0.018 \
  M5_WIDTH=0.12 \
  M5_SPACING=0.072 \
  M5_PITCH=5.4 \
  M5_OFFSET=0.3 \
  M6_WIDTH=0.288 \
  M6_SPACING=0.096 \
  M6_PITCH=10.8 \
  M6_OFFSET=0.513

# Global placement
SLICE_GPLACE := \
  PLACE_DENSITY=0.60 \
  LAYER_ADJUSTMENT=0.25 \
  SIGNAL_LAYERS=M2-M6 \
  CLOCK_LAYERS=M4-M6

# Scan stitch
SLICE_SCAN := \
  SCAN_CHAINS=4 \
  SCAN_COLUMN=10.0

# Detailed placement and repair
SLICE_DPLACE := \
  SIGNAL_LAYERS=M2-M6 \
  PORT_BUFFER=BUFx4_ASAP7_75t_L \
  REPAIR_TIMING=1 \
  SETUP_MARGIN=0

# ------------------------------------------------------------------------------
# Stage environment
# ------------------------------------------------------------------------------

slice_views = \
  --set THREADS=$(THREADS) \
  --set 'TECH_LEF=$(TECH_LEF)' \
  --set 'CELL_LEFS=$(SLICE_CELL_LEFS)' \
  --set 'MACRO_LEFS=$(SLICE_MACRO_LEFS)' \
  --set 'LIBS=$(SLICE_LIBS)' \
  --set 'SDC=$(SLICE_SDC)' \
  --set 'RC_SETTINGS=$(RC_SETTINGS)' \
  --set 'TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl' \
  --set 'DONT_USE=$(SLICE_PNR_DONT_USE)' \
  --set 'PNR_VERSION=$(PNR_VERSION)' \
  --set REPORTS=$(SLICE_REPORTS)

slice_common_inputs = --input flow/common/open.tcl --input flow/common/checkpoint.tcl $(addprefix --input ,$(SLICE_SDC_FILES))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-pdn slice-gplace slice-scan slice-dplace \
        slice-place-report slice-picture slice-check slice-place slice-early

slice-synth:
	@$(STAGE) $(call stage_args,rpl_slice,1_synth) \
	  --set THREADS=$(THREADS) \
	  --set TOP=rpl_slice \
	  --set RESETS=core_rst_n \
	  --set 'RTL_FILES=$(SLICE_RTL)' \
	  --set 'LIBS=$(SLICE_LIBS)' \
	  --set 'TECH_LEF=$(TECH_LEF)' \
	  --set 'CELL_LEFS=$(SLICE_CELL_LEFS)' \
	  --set 'MACRO_LEFS=$(SLICE_MACRO_LEFS)' \
	  --set 'DONT_USE=$(DONT_USE)' \
	  --set 'SDC=$(SLICE_SDC)' \
	  --set 'SYNTH_VERSION=$(SYNTH_VERSION)' \
	  --set NETLIST=$(SLICE_BUILD)/1_synth.v \
	  --set REPORTS=$(SLICE_REPORTS) \
	  --input $(SYNTH_SCRIPT) $(addprefix --input ,$(SLICE_RTL) $(SLICE_SDC_FILES)) \
	  --output $(SLICE_BUILD)/1_synth.v \
	  -- $(SYNTH)

slice-floorplan: slice-synth
	@$(STAGE) $(call stage_args,rpl_slice,2_floorplan) $(slice_views) \
	  $(call stage_sets,$(SLICE_FLOORPLAN)) \
	  --set NETLIST=$(SLICE_BUILD)/1_synth.v \
	  --set DB_OUT=$(SLICE_BUILD)/2_floorplan \
	  $(slice_common_inputs) --input flow/common/scan.tcl \
	  --input flow/rpl_slice/floorplan.tcl --input $(SLICE_BUILD)/1_synth.v \
	  --output $(SLICE_BUILD)/2_floorplan.odb --output $(SLICE_BUILD)/2_floorplan.def \
	  -- $(PNR) flow/rpl_slice/floorplan.tcl

slice-pdn: slice-floorplan
	@$(STAGE) $(call stage_args,rpl_slice,3_pdn) $(slice_views) \
	  $(call stage_sets,$(SLICE_PDN)) \
	  --set DB_IN=$(SLICE_BUILD)/2_floorplan.odb \
	  --set DB_OUT=$(SLICE_BUILD)/3_pdn \
	  $(slice_common_inputs) --input flow/rpl_slice/pdn.tcl --input $(SLICE_BUILD)/2_floorplan.odb \
	  --output $(SLICE_BUILD)/3_pdn.odb --output $(SLICE_BUILD)/3_pdn.def \
	  -- $(PNR) flow/rpl_slice/pdn.tcl

slice-gplace: slice-pdn
	@$(STAGE) $(call stage_args,rpl_slice,4_gplace) $(slice_views) \
	  $(call stage_sets,$(SLICE_GPLACE)) \
	  --set DB_IN=$(SLICE_BUILD)/3_pdn.odb \
	  --set DB_OUT=$(SLICE_BUILD)/4_gplace \
	  $(slice_common_inputs) --input flow/rpl_slice/gplace.tcl --input $(SLICE_BUILD)/3_pdn.odb \
	  --output $(SLICE_BUILD)/4_gplace.odb --output $(SLICE_BUILD)/4_gplace.def \
	  -- $(PNR) flow/rpl_slice/gplace.tcl

slice-scan: slice-gplace
	@$(STAGE) $(call stage_args,rpl_slice,5_scan) $(slice_views) \
	  $(call stage_sets,$(SLICE_SCAN)) \
	  --set DB_IN=$(SLICE_BUILD)/4_gplace.odb \
	  --set DB_OUT=$(SLICE_BUILD)/5_scan \
	  $(slice_common_inputs) --input flow/common/scan.tcl \
	  --input flow/rpl_slice/scan.tcl --input $(SLICE_BUILD)/4_gplace.odb \
	  --output $(SLICE_BUILD)/5_scan.odb --output $(SLICE_BUILD)/5_scan.def \
	  --output $(SLICE_REPORTS)/scan_chains.txt \
	  -- $(PNR) flow/rpl_slice/scan.tcl

slice-dplace: slice-scan
	@$(STAGE) $(call stage_args,rpl_slice,6_dplace) $(slice_views) \
	  $(call stage_sets,$(SLICE_DPLACE)) \
	  --set DB_IN=$(SLICE_BUILD)/5_scan.odb \
	  --set DB_OUT=$(SLICE_BUILD)/6_dplace \
	  $(slice_common_inputs) --input flow/rpl_slice/dplace.tcl --input $(SLICE_BUILD)/5_scan.odb \
	  --output $(SLICE_BUILD)/6_dplace.odb --output $(SLICE_BUILD)/6_dplace.def \
	  -- $(PNR) flow/rpl_slice/dplace.tcl

slice-place-report: slice-dplace
	@$(STAGE) $(call stage_args,rpl_slice,6_report) $(slice_views) \
	  --set DB_IN=$(SLICE_BUILD)/6_dplace.odb \
	  --set SDC_SHIFT=$(SLICE_SDC_SHIFT) \
	  --set STAGE_NAME=6_place \
	  $(slice_common_inputs) --input flow/common/report.tcl --input $(SLICE_BUILD)/6_dplace.odb \
	  --output $(SLICE_REPORTS)/6_place_timing.rpt --output $(SLICE_REPORTS)/6_place_metrics.json \
	  -- $(PNR) flow/common/report.tcl

slice-picture: slice-dplace
	@$(STAGE) $(call stage_args,rpl_slice,6_picture) \
	  --set 'TECH_LEF=$(TECH_LEF)' \
	  --set 'CELL_LEFS=$(SLICE_CELL_LEFS)' \
	  --set 'MACRO_LEFS=$(SLICE_MACRO_LEFS)' \
	  --set DEF_IN=$(SLICE_BUILD)/6_dplace.def \
	  --set PICTURE=$(SLICE_BUILD)/6_place.png \
	  --set QT_QPA_PLATFORM=offscreen \
	  --input flow/common/picture.tcl --input $(SLICE_BUILD)/6_dplace.def \
	  --output $(SLICE_BUILD)/6_place.png \
	  -- $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl

# Floorplan, pin sides, keep-outs, starting utilization and scan chains
slice-check: slice-dplace
	@$(PYTHON) scripts/check_slice_floorplan.py \
	  --netlist $(SLICE_BUILD)/1_synth.v \
	  --floorplan $(SLICE_BUILD)/2_floorplan.def \
	  --placed $(SLICE_BUILD)/6_dplace.def \
	  --halo $(SLICE_HALO) \
	  $(addprefix --lef ,$(SLICE_CELL_LEFS) $(SLICE_MACRO_LEFS))

slice-place: slice-place-report slice-picture slice-check

slice-early: slice-dplace
	@$(SIGNOFF) run signoff/rpl_slice.toml --early $(SLICE_BUILD)/6_dplace.def
