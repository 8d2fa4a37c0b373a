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

# The read and forward buses run east through the bank channels, one AND-OR
# stage a bank. Left free, synthesis joins the stages into gates that take
# the data of banks 0 and 3 at once, and the read bits of the west banks then
# cross the middle of the macro row, where global routing overflowed.
SLICE_KEEP_NETS := u_frame_buffer.read_bus* u_frame_buffer.forward_bus*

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
  MACRO_GAP=0.1 \
  STACK_GAP=0.96 \
  MACRO_HALO_X=1.0 \
  MACRO_HALO_Y=1.08 \
  TAP_CELL=TAPCELL_ASAP7_75t_L \
  TAP_DISTANCE=25 \
  PIN_LAYER_H=M4 \
  PIN_LAYER_V=M5 \
  SCAN_CHAINS=4

SLICE_HALO = $(patsubst MACRO_HALO_X=%,%,$(filter MACRO_HALO_X=%,$(SLICE_FLOORPLAN))) \
             $(patsubst MACRO_HALO_Y=%,%,$(filter MACRO_HALO_Y=%,$(SLICE_FLOORPLAN)))

# Power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6. The
# rails and their via stacks carry most of the static drop, so M5 straps stand
# at 2.7 um (1.03% at 5.4 um), and the M6 straps are centred on the outline so
# that the rows at the north edge are not 7.6 um from the nearest one.
SLICE_PDN := \
  RAIL_WIDTH=0.018 \
  M5_WIDTH=0.12 \
  M5_SPACING=0.072 \
  M5_PITCH=2.7 \
  M5_OFFSET=0.3 \
  M6_WIDTH=0.288 \
  M6_SPACING=0.096 \
  M6_PITCH=10.8 \
  M6_OFFSET=4.5

# Global placement. The placer's draw is pinned: the slice routes with little
# to spare over the macro row, and with the netlist of the word check the first
# draw left global route 118 gcell edges short of tracks (run record rpl_slice
# route 7).
SLICE_GPLACE := \
  PLACE_DENSITY=0.60 \
  PLACE_SEED=2 \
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

# Clock tree: BUFx tree on M4 to M6, timed on M5; SRAM clocks hung on the
# register tree; repair at SS and FF with a hold margin for extraction
SLICE_CTS := \
  SIGNAL_LAYERS=M2-M6 \
  CLOCK_LAYERS=M4-M6 \
  CLOCK_WIRE_LAYER=M5 \
  CLOCK_BUFFERS=BUFx8_ASAP7_75t_L,BUFx12_ASAP7_75t_L,BUFx16f_ASAP7_75t_L,BUFx24_ASAP7_75t_L \
  CLOCK_ROOT_BUFFER=BUFx24_ASAP7_75t_L \
  CLOCK_MAX_SKEW=30 \
  CLOCK_NDR=half \
  SRAM_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
  SRAM_CLOCK_LEAVES=3 \
  SRAM_CLOCK_LEVELS=3 \
  SETUP_MARGIN=10 \
  HOLD_MARGIN=10

# Global route and repair on its wires
SLICE_GROUTE := \
  SIGNAL_LAYERS=M2-M6 \
  CLOCK_LAYERS=M4-M6 \
  CLOCK_WIRE_LAYER=M5 \
  LAYER_ADJUSTMENT=0.25 \
  SETUP_MARGIN=10 \
  HOLD_MARGIN=10

# Detailed route
SLICE_DROUTE := \
  SIGNAL_LAYERS=M2-M6 \
  CLOCK_LAYERS=M4-M6 \
  ROUTE_BOTTOM_LAYER=M2 \
  ROUTE_TOP_LAYER=M6 \
  ROUTE_TIME_LIMIT=3600 \
  ROUTE_PASSES=3

# Fill, in every threshold flavour, since rows take the implant of their cells
SLICE_FILL_CELLS := $(subst $(space),$(comma),$(foreach vt,$(SLICE_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt)))
SLICE_FILL := \
  FILL_CELLS=$(SLICE_FILL_CELLS)

# Timing repair on the routed database
SLICE_ECO := \
  SIGNAL_LAYERS=M2-M6 \
  CLOCK_LAYERS=M4-M6 \
  ROUTE_BOTTOM_LAYER=M2 \
  ROUTE_TOP_LAYER=M6 \
  FILL_CELLS=$(SLICE_FILL_CELLS) \
  SETUP_MARGIN=10 \
  HOLD_MARGIN=10 \
  ECO_ROUNDS=3 \
  OPEN_ROUNDS=3 \
  OPEN_SETUP_MARGIN=5 \
  OPEN_HOLD_MARGIN=8

# GDS: the kit's cell layouts; the SRAMs have none and stay empty cells
SLICE_CELL_GDS := $(foreach vt,$(SLICE_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS_EMPTY := fakeram.*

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

# Slow and fast corners for repair, and the typical one for reports
slice_corners = \
  --set 'CORNERS=$(1)' \
  --set 'LIBS_SS=$(call kit_libs,$(SLICE_VTS),SS)' \
  --set 'LIBS_TT=$(call kit_libs,$(SLICE_VTS),TT)' \
  --set 'LIBS_FF=$(call kit_libs,$(SLICE_VTS),FF)' \
  --set 'MACRO_LIBS=$(call macro_libs,$(SLICE_MACROS))' \
  --set 'RCX_RULES=$(RCX_RULES)'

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
	  --set 'KEEP_NETS=$(SLICE_KEEP_NETS)' \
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

slice-early: slice-dplace slice-power-views
	@$(SIGNOFF) run signoff/rpl_slice.toml -j $(EARLY_JOBS) --early $(SLICE_BUILD)/6_dplace.def

# ------------------------------------------------------------------------------
# Stages from the clock tree to GDS
# ------------------------------------------------------------------------------

.PHONY: slice-cts slice-groute slice-droute slice-fill slice-final slice-gds \
        slice-route-report slice-route-picture slice-power-views slice-route

slice-cts: slice-dplace
	@$(STAGE) $(call stage_args,rpl_slice,7_cts) $(slice_views) $(call slice_corners,SS FF) \
	  $(call stage_sets,$(SLICE_CTS)) \
	  --set DB_IN=$(SLICE_BUILD)/6_dplace.odb \
	  --set DB_OUT=$(SLICE_BUILD)/7_cts \
	  $(slice_common_inputs) --input flow/common/open_corners.tcl --input flow/common/corner_report.tcl \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  --input flow/rpl_slice/cts.tcl --input $(SLICE_BUILD)/6_dplace.odb \
	  --output $(SLICE_BUILD)/7_cts.odb --output $(SLICE_BUILD)/7_cts.def \
	  --output $(SLICE_REPORTS)/7_cts.rpt \
	  -- $(PNR) flow/rpl_slice/cts.tcl

slice-groute: slice-cts
	@$(STAGE) $(call stage_args,rpl_slice,8_groute) $(slice_views) $(call slice_corners,SS FF) \
	  $(call stage_sets,$(SLICE_GROUTE)) \
	  --set DB_IN=$(SLICE_BUILD)/7_cts.odb \
	  --set DB_OUT=$(SLICE_BUILD)/8_groute \
	  $(slice_common_inputs) --input flow/common/open_corners.tcl --input flow/common/corner_report.tcl \
	  --input flow/rpl_slice/groute.tcl --input $(SLICE_BUILD)/7_cts.odb \
	  --output $(SLICE_BUILD)/8_groute.odb --output $(SLICE_BUILD)/8_groute.def \
	  --output $(SLICE_REPORTS)/8_groute.rpt \
	  -- $(PNR) flow/rpl_slice/groute.tcl

slice-droute: slice-groute
	@$(STAGE) $(call stage_args,rpl_slice,9_droute) $(slice_views) $(call slice_corners,SS FF) \
	  $(call stage_sets,$(SLICE_DROUTE)) \
	  --set DB_IN=$(SLICE_BUILD)/8_groute.odb \
	  --set DB_OUT=$(SLICE_BUILD)/9_droute \
	  $(slice_common_inputs) --input flow/common/open_corners.tcl --input flow/common/corner_report.tcl \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  --input flow/rpl_slice/droute.tcl --input $(SLICE_BUILD)/8_groute.odb \
	  --output $(SLICE_BUILD)/9_droute.odb --output $(SLICE_BUILD)/9_droute.def \
	  -- $(PNR) flow/rpl_slice/droute.tcl

slice-fill: slice-droute
	@$(STAGE) $(call stage_args,rpl_slice,10_fill) $(slice_views) \
	  $(call stage_sets,$(SLICE_FILL)) \
	  --set DB_IN=$(SLICE_BUILD)/9_droute.odb \
	  --set DB_OUT=$(SLICE_BUILD)/10_fill \
	  $(slice_common_inputs) --input flow/rpl_slice/fill.tcl --input $(SLICE_BUILD)/9_droute.odb \
	  --output $(SLICE_BUILD)/10_fill.odb --output $(SLICE_BUILD)/10_fill.def \
	  -- $(PNR) flow/rpl_slice/fill.tcl

slice-final: slice-fill
	@$(STAGE) $(call stage_args,rpl_slice,11_final) $(slice_views) $(call slice_corners,SS FF) \
	  $(call stage_sets,$(SLICE_ECO)) \
	  --set DB_IN=$(SLICE_BUILD)/10_fill.odb \
	  --set DB_OUT=$(SLICE_BUILD)/11_final \
	  $(slice_common_inputs) --input flow/common/open_corners.tcl --input flow/common/corner_report.tcl \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  --input flow/rpl_slice/eco.tcl --input flow/common/via_resistance.tcl --input flow/common/reroute.tcl --input $(SLICE_BUILD)/10_fill.odb \
	  --set OPENROAD_EXE=$(OPENROAD) \
	  --input flow/common/open_extract.tcl --input flow/common/signoff_extraction.tcl --input flow/common/case_ports.tcl \
	  --output $(SLICE_BUILD)/11_final.odb --output $(SLICE_BUILD)/11_final.def \
	  --output $(SLICE_BUILD)/11_final.v \
	  -- $(PNR) flow/rpl_slice/eco.tcl

slice-gds: slice-final
	@$(STAGE) $(call stage_args,rpl_slice,11_gds) \
	  --input flow/common/merge_gds.py --input $(SLICE_BUILD)/11_final.def \
	  $(addprefix --input ,$(SLICE_CELL_GDS)) \
	  --output $(SLICE_BUILD)/11_final.gds \
	  -- $(KLAYOUT_PYTHON) flow/common/merge_gds.py \
	  --def $(SLICE_BUILD)/11_final.def \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(SLICE_CELL_LEFS) $(SLICE_MACRO_LEFS)) \
	  $(addprefix --gds ,$(SLICE_CELL_GDS)) \
	  --allow-empty '$(SLICE_GDS_EMPTY)' \
	  --out $(SLICE_BUILD)/11_final.gds

# Timing, clock arrival and area of the routed slice at SS, TT and FF
slice-route-report: slice-final
	@$(STAGE) $(call stage_args,rpl_slice,11_report) $(slice_views) $(call slice_corners,SS TT FF) \
	  --set DB_IN=$(SLICE_BUILD)/11_final.odb \
	  --set SDC_SHIFT=$(SLICE_SDC_SHIFT) \
	  $(slice_common_inputs) --input flow/common/open_corners.tcl --input flow/common/corner_report.tcl \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  --input flow/common/route_report.tcl --input flow/common/via_resistance.tcl --input $(SLICE_BUILD)/11_final.odb \
	  --output $(SLICE_REPORTS)/11_final_timing.rpt --output $(SLICE_REPORTS)/11_final_metrics.json \
	  -- $(PNR) flow/common/route_report.tcl

slice-route-picture: slice-final
	@$(STAGE) $(call stage_args,rpl_slice,11_picture) \
	  --set 'TECH_LEF=$(TECH_LEF)' \
	  --set 'CELL_LEFS=$(SLICE_CELL_LEFS)' \
	  --set 'MACRO_LEFS=$(SLICE_MACRO_LEFS)' \
	  --set DEF_IN=$(SLICE_BUILD)/11_final.def \
	  --set PICTURE=$(SLICE_BUILD)/11_final.png \
	  --set QT_QPA_PLATFORM=offscreen \
	  --input flow/common/route_picture.tcl --input $(SLICE_BUILD)/11_final.def \
	  --output $(SLICE_BUILD)/11_final.png \
	  -- $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/common/route_picture.tcl

# SRAM views for power and IR without the kit's generic clock energy; the
# specification's estimate is added to each instance by the sign-off limits.
slice-power-views:
	@$(STAGE) $(call stage_args,rpl_slice,0_power_views) \
	  --input flow/common/strip_internal_power.py $(addprefix --input ,$(call macro_libs,$(SLICE_MACROS))) \
	  $(foreach macro,$(SLICE_MACROS),--output $(SLICE_BUILD)/views/$(macro).lib) \
	  -- $(PYTHON) flow/common/strip_internal_power.py --out-dir $(SLICE_BUILD)/views \
	  $(call macro_libs,$(SLICE_MACROS))

slice-route: slice-gds slice-route-report slice-route-picture slice-power-views
