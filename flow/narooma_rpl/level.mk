# ------------------------------------------------------------------------------
# level.mk
# Top level settings and stages
# ------------------------------------------------------------------------------

TOP_BUILD   := $(BUILD)/narooma_rpl
TOP_REPORTS := $(TOP_BUILD)/reports
VIEW_DIR    := $(TOP_BUILD)/views
TOP_THREADS := 4

TOP_RTL := \
  rtl/rpl_pkg.sv \
  rtl/lib/rpl_sync.sv \
  rtl/lib/rpl_reset_sync.sv \
  rtl/lib/rpl_clock_gate.sv \
  rtl/top/rpl_channel_stage.sv \
  rtl/top/rpl_occupancy.sv \
  rtl/top/rpl_rate_limiter.sv \
  rtl/top/rpl_registers.sv \
  rtl/top/rpl_control_port.sv \
  rtl/top/narooma_rpl.sv

# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------

# The abstract and views are taken from the routed slice, with its own kit
# views and its extracted wires.
SLICE_FINAL    := $(BUILD)/rpl_slice/11_final.odb
SLICE_ABSTRACT := $(VIEW_DIR)/rpl_slice.lef
VIEW_CORNERS   := SS TT FF
SLICE_VIEWS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rpl_slice_$(corner).lib)

# The slice's own slack at each port, at the corners where the top repairs;
# the ECO keeps them as margins at the slice pins (budget scenes).
BUDGET_CORNERS := SS FF
SLICE_SLACKS   := $(foreach corner,$(BUDGET_CORNERS),$(VIEW_DIR)/rpl_slice_$(corner).slack.tsv)

# ------------------------------------------------------------------------------
# Top views and constraints
# ------------------------------------------------------------------------------

TOP_VTS        := L R SL
TOP_LIBS       := $(call kit_libs,$(TOP_VTS),SS) $(VIEW_DIR)/rpl_slice_SS.lib
TOP_CELL_LEFS  := $(call kit_lefs,$(TOP_VTS))
TOP_MACRO_LEFS := $(SLICE_ABSTRACT)
TOP_SDC        := constraints/narooma_rpl_func.sdc
TOP_SDC_SHIFT  := constraints/narooma_rpl_shift.sdc
TOP_SDC_FILES  := $(TOP_SDC) $(TOP_SDC_SHIFT)

# The reset synchronizers assert asynchronously and need DFFASRHQN; they stay
# off the scan chains.
TOP_SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))
TOP_PNR_DONT_USE   := $(filter-out SDF* ICG*,$(DONT_USE))

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

TOP_SETTINGS := flow/narooma_rpl/settings.tcl

# ------------------------------------------------------------------------------
# Stage environment
# ------------------------------------------------------------------------------

top_views = \
  --set THREADS=$(THREADS) \
  --set 'TECH_LEF=$(TECH_LEF)' \
  --set 'CELL_LEFS=$(TOP_CELL_LEFS)' \
  --set 'MACRO_LEFS=$(TOP_MACRO_LEFS)' \
  --set 'LIBS=$(TOP_LIBS)' \
  --set 'SDC=$(TOP_SDC)' \
  --set 'RC_SETTINGS=$(RC_SETTINGS)' \
  --set 'RCX_RULES=$(RCX_RULES)' \
  --set 'PLATFORM_DIR=$(PLATFORM_DIR)' \
  --set 'DONT_USE=$(TOP_PNR_DONT_USE)' \
  --set 'PNR_VERSION=$(PNR_VERSION)' \
  --set REPORTS=$(TOP_REPORTS)

top_common_inputs = --input flow/common/open.tcl --input $(TOP_SETTINGS) \
  $(addprefix --input ,$(TOP_SDC_FILES) $(TOP_MACRO_LEFS) $(TOP_LIBS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The top's stages run on their own thread count; private keeps the slice
# stages that they start on the slice's.
TOP_TARGETS := top-abstract top-synth top-floorplan top-place-stage top-place-report \
               top-place-shift top-picture top-place top-early $(SLICE_ABSTRACT) $(SLICE_VIEWS) $(SLICE_SLACKS) \
               top-cts top-grt top-droute top-final top-gds top-route-picture top-route \
               top-eco top-eco-gds
$(TOP_TARGETS): private THREADS := $(TOP_THREADS)

.PHONY: top-abstract top-synth top-floorplan top-place-stage top-place-report \
        top-place-shift top-picture top-place top-early

top-abstract: $(SLICE_ABSTRACT) $(SLICE_VIEWS)

$(SLICE_ABSTRACT): slice-final
	$(STAGE) $(call stage_args,narooma_rpl,0_abstract_lef) \
	  --set THREADS=$(THREADS) \
	  --set SLICE_DB=$(SLICE_FINAL) \
	  --set LEF_OUT=$(SLICE_ABSTRACT) \
	  --set 'PNR_VERSION=$(PNR_VERSION)' \
	  --input flow/abstract/lef.tcl --input $(SLICE_FINAL) \
	  --output $(SLICE_ABSTRACT) \
	  -- $(PNR) flow/abstract/lef.tcl

# One session for each corner, with that corner's kit and SRAM views alone
$(VIEW_DIR)/rpl_slice_%.lib: slice-final
	$(STAGE) $(call stage_args,narooma_rpl,0_abstract_$*) \
	  --set THREADS=$(THREADS) \
	  --set CORNER=$* \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  --set SLICE_DB=$(SLICE_FINAL) \
	  --set VIEW_DIR=$(VIEW_DIR) \
	  --set 'TECH_LEF=$(TECH_LEF)' \
	  --set CELL_LEFS= \
	  --set MACRO_LEFS= \
	  --set 'LIBS=$(call kit_libs,$(SLICE_VTS),$*) $(call macro_libs,$(SLICE_MACROS))' \
	  --set 'SDC=$(SLICE_SDC)' \
	  --set 'RC_SETTINGS=$(RC_SETTINGS)' \
	  --set 'RCX_RULES=$(RCX_RULES)' \
	  --set 'DONT_USE=$(SLICE_PNR_DONT_USE)' \
	  --set 'PNR_VERSION=$(PNR_VERSION)' \
	  --set REPORTS=$(TOP_REPORTS) \
	  --input flow/common/open.tcl --input flow/abstract/lib.tcl --input flow/common/via_resistance.tcl --input $(SLICE_FINAL) \
	  $(addprefix --input ,$(SLICE_SDC_FILES)) \
	  --output $(VIEW_DIR)/rpl_slice_$*.lib \
	  -- $(PNR) flow/abstract/lib.tcl

# One session for each corner, as for the views
$(VIEW_DIR)/rpl_slice_%.slack.tsv: slice-final
	$(STAGE) $(call stage_args,narooma_rpl,0_slack_$*) \
	  --set THREADS=$(THREADS) \
	  --set CORNER=$* \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  --set SLICE_DB=$(SLICE_FINAL) \
	  --set SLACK_OUT=$@ \
	  --set OPENROAD_EXE=$(OPENROAD) \
	  --set 'SLICE_CELL_LEFS=$(SLICE_CELL_LEFS)' \
	  --set 'SLICE_MACRO_LEFS=$(SLICE_MACRO_LEFS)' \
	  --set 'TECH_LEF=$(TECH_LEF)' \
	  --set CELL_LEFS= \
	  --set MACRO_LEFS= \
	  --set 'LIBS=$(call kit_libs,$(SLICE_VTS),$*) $(call macro_libs,$(SLICE_MACROS))' \
	  --set 'SDC=$(SLICE_SDC)' \
	  --set 'RC_SETTINGS=$(RC_SETTINGS)' \
	  --set 'RCX_RULES=$(RCX_RULES)' \
	  --set 'DONT_USE=$(SLICE_PNR_DONT_USE)' \
	  --set 'PNR_VERSION=$(PNR_VERSION)' \
	  --set REPORTS=$(TOP_REPORTS) \
	  --input flow/common/open.tcl --input flow/abstract/port_slack.tcl --input flow/common/via_resistance.tcl \
	  --input flow/common/open_extract.tcl --input flow/common/clock_arrival.tcl --input $(SLICE_FINAL) \
	  $(addprefix --input ,$(SLICE_SDC_FILES)) \
	  --output $@ \
	  -- $(PNR) flow/abstract/port_slack.tcl

top-synth: top-abstract
	$(STAGE) $(call stage_args,narooma_rpl,1_synth) \
	  --set THREADS=$(THREADS) \
	  --set TOP=narooma_rpl \
  --set 'RESETS=core_rst_n ctrl_rst_n' \
	  --set 'RTL_FILES=$(TOP_RTL)' \
	  --set 'LIBS=$(TOP_LIBS)' \
	  --set 'TECH_LEF=$(TECH_LEF)' \
	  --set 'CELL_LEFS=$(TOP_CELL_LEFS)' \
	  --set 'MACRO_LEFS=$(TOP_MACRO_LEFS)' \
	  --set 'DONT_USE=$(TOP_SYNTH_DONT_USE)' \
	  --set 'SDC=$(TOP_SDC)' \
	  --set 'SYNTH_VERSION=$(SYNTH_VERSION)' \
	  --set NETLIST=$(TOP_BUILD)/1_synth.v \
	  --set REPORTS=$(TOP_REPORTS) \
	  --input $(SYNTH_SCRIPT) $(addprefix --input ,$(TOP_RTL) $(TOP_SDC_FILES) $(TOP_MACRO_LEFS) $(TOP_LIBS)) \
	  --output $(TOP_BUILD)/1_synth.v \
	  -- $(SYNTH)

top-floorplan: top-synth
	$(STAGE) $(call stage_args,narooma_rpl,2_floorplan) $(top_views) \
	  --set NETLIST=$(TOP_BUILD)/1_synth.v \
	  --set DB_OUT=$(TOP_BUILD)/2_floorplan \
	  $(top_common_inputs) \
	  --input flow/narooma_rpl/floorplan.tcl --input flow/narooma_rpl/scan_swap.tcl \
	  --input flow/narooma_rpl/power_grid.tcl --input $(TOP_BUILD)/1_synth.v \
	  --output $(TOP_BUILD)/2_floorplan.odb --output $(TOP_BUILD)/2_floorplan.def \
	  --output $(TOP_BUILD)/power_sources.toml \
	  -- $(PNR) flow/narooma_rpl/floorplan.tcl

top-place-stage: top-floorplan
	$(STAGE) $(call stage_args,narooma_rpl,3_place) $(top_views) \
	  --set DB_IN=$(TOP_BUILD)/2_floorplan.odb \
	  --set DB_OUT=$(TOP_BUILD)/3_place \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  $(top_common_inputs) \
	  --input flow/narooma_rpl/place.tcl --input flow/common/case_ports.tcl --input flow/narooma_rpl/scan_stitch.tcl --input flow/narooma_rpl/test_nets.tcl \
	  --input flow/narooma_rpl/port_margins.tcl \
	  --input $(TOP_BUILD)/2_floorplan.odb \
	  --output $(TOP_BUILD)/3_place.odb --output $(TOP_BUILD)/3_place.def \
	  --output $(TOP_REPORTS)/3_scan_chains.txt --output $(TOP_REPORTS)/3_place_clocks.rpt \
	  -- $(PNR) flow/narooma_rpl/place.tcl

top-place-report: top-place-stage
	$(STAGE) $(call stage_args,narooma_rpl,3_report) $(top_views) \
	  --set DB_IN=$(TOP_BUILD)/3_place.odb \
	  --set STAGE_NAME=3_place \
	  $(top_common_inputs) --input flow/common/report.tcl --input $(TOP_BUILD)/3_place.odb \
	  --output $(TOP_REPORTS)/3_place_timing.rpt --output $(TOP_REPORTS)/3_place_metrics.json \
	  -- $(PNR) flow/common/report.tcl

top-place-shift: top-place-stage
	$(STAGE) $(call stage_args,narooma_rpl,3_shift) $(top_views) \
	  --set DB_IN=$(TOP_BUILD)/3_place.odb \
	  --set SDC_SHIFT=$(TOP_SDC_SHIFT) \
	  --set STAGE_NAME=3_place \
	  $(top_common_inputs) --input flow/narooma_rpl/shift_report.tcl --input $(TOP_BUILD)/3_place.odb \
	  --output $(TOP_REPORTS)/3_place_shift.rpt \
	  -- $(PNR) flow/narooma_rpl/shift_report.tcl

top-picture: top-place-stage
	$(STAGE) $(call stage_args,narooma_rpl,3_picture) \
	  --set 'TECH_LEF=$(TECH_LEF)' \
	  --set 'CELL_LEFS=$(TOP_CELL_LEFS)' \
	  --set 'MACRO_LEFS=$(TOP_MACRO_LEFS)' \
	  --set DEF_IN=$(TOP_BUILD)/3_place.def \
	  --set PICTURE=$(TOP_BUILD)/3_place.png \
	  --set QT_QPA_PLATFORM=offscreen \
	  --input flow/common/picture.tcl --input $(TOP_BUILD)/3_place.def \
	  --output $(TOP_BUILD)/3_place.png \
	  -- $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl

top-place: top-place-report top-place-shift top-picture

top-early: top-place-stage
	$(SIGNOFF) run signoff/narooma_rpl.toml -j $(EARLY_JOBS) --early $(TOP_BUILD)/3_place.def

# ------------------------------------------------------------------------------
# Route stages at the slow and fast corners
# ------------------------------------------------------------------------------

TOP_LIBS_FF    := $(call kit_libs,$(TOP_VTS),FF) $(VIEW_DIR)/rpl_slice_FF.lib
TOP_CELL_GDS   := $(foreach vt,$(TOP_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt

SLICE_GDS      := $(BUILD)/rpl_slice/11_final.gds

top_corner_views = \
  --set THREADS=$(THREADS) \
  --set 'TECH_LEF=$(TECH_LEF)' \
  --set 'CELL_LEFS=$(TOP_CELL_LEFS)' \
  --set 'MACRO_LEFS=$(TOP_MACRO_LEFS)' \
  --set 'LIBS_SS=$(TOP_LIBS)' \
  --set 'LIBS_FF=$(TOP_LIBS_FF)' \
  --set 'SDC=$(TOP_SDC)' \
  --set 'SDC_SHIFT=$(TOP_SDC_SHIFT)' \
  --set 'RC_SETTINGS=$(RC_SETTINGS)' \
  --set 'RCX_RULES=$(RCX_RULES)' \
  --set 'PLATFORM_DIR=$(PLATFORM_DIR)' \
  --set 'DONT_USE=$(TOP_PNR_DONT_USE)' \
  --set 'PNR_VERSION=$(PNR_VERSION)' \
  --set REPORTS=$(TOP_REPORTS)

top_route_inputs = --input flow/narooma_rpl/corners.tcl --input $(TOP_SETTINGS) \
  --input flow/common/modes.tcl --input flow/narooma_rpl/shift_mode.tcl --input flow/common/via_resistance.tcl \
  --input flow/narooma_rpl/timing_summary.tcl --input flow/narooma_rpl/port_margins.tcl \
  --input flow/common/checkpoint.tcl \
  $(addprefix --input ,$(TOP_SDC_FILES) $(TOP_MACRO_LEFS) $(TOP_LIBS) $(TOP_LIBS_FF))

.PHONY: top-cts top-grt top-droute top-final top-gds top-route-picture top-route

top-cts: top-place-stage
	$(STAGE) $(call stage_args,narooma_rpl,4_cts) $(top_corner_views) \
	  --set DB_IN=$(TOP_BUILD)/3_place.odb \
	  --set DB_OUT=$(TOP_BUILD)/4_cts \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  $(top_route_inputs) --input flow/narooma_rpl/cts.tcl --input flow/common/case_ports.tcl --input $(TOP_BUILD)/3_place.odb \
	  --output $(TOP_BUILD)/4_cts.odb --output $(TOP_BUILD)/4_cts.def \
	  --output $(TOP_REPORTS)/4_cts_summary.rpt \
	  -- $(PNR) flow/narooma_rpl/cts.tcl

top-grt: top-cts
	$(STAGE) $(call stage_args,narooma_rpl,5_grt) $(top_corner_views) \
	  --set DB_IN=$(TOP_BUILD)/4_cts.odb \
	  --set DB_OUT=$(TOP_BUILD)/5_grt \
	  $(top_route_inputs) --input flow/narooma_rpl/global_route.tcl --input $(TOP_BUILD)/4_cts.odb \
	  --output $(TOP_BUILD)/5_grt.odb --output $(TOP_BUILD)/5_grt.def \
	  --output $(TOP_REPORTS)/5_grt_summary.rpt \
	  -- $(PNR) flow/narooma_rpl/global_route.tcl

top-droute: top-grt
	$(STAGE) $(call stage_args,narooma_rpl,6_route) $(top_corner_views) \
	  --set DB_IN=$(TOP_BUILD)/5_grt.odb \
	  --set DB_OUT=$(TOP_BUILD)/6_route \
	  $(top_route_inputs) --input flow/narooma_rpl/detail_route.tcl --input $(TOP_BUILD)/5_grt.odb \
	  --output $(TOP_BUILD)/6_route.odb --output $(TOP_BUILD)/6_route.def \
	  -- $(PNR) flow/narooma_rpl/detail_route.tcl

top-final: top-droute
	$(STAGE) $(call stage_args,narooma_rpl,7_final) $(top_corner_views) \
	  --set DB_IN=$(TOP_BUILD)/6_route.odb \
	  --set DB_OUT=$(TOP_BUILD)/7_final \
	  $(top_route_inputs) --input flow/narooma_rpl/final.tcl --input $(TOP_BUILD)/6_route.odb \
	  --output $(TOP_BUILD)/7_final.odb --output $(TOP_BUILD)/7_final.def \
	  --output $(TOP_BUILD)/7_final.v --output $(TOP_BUILD)/7_final.spef \
	  --output $(TOP_REPORTS)/7_final_summary.rpt \
	  -- $(PNR) flow/narooma_rpl/final.tcl

# The slice's own GDS goes in whole; the SRAMs have no layout in the kit, at
# either level.
top-gds: top-final slice-gds
	$(STAGE) $(call stage_args,narooma_rpl,7_gds) \
	  --input flow/common/merge_gds.py --input $(TOP_BUILD)/7_final.def \
	  $(addprefix --input ,$(TOP_MACRO_LEFS) $(TOP_CELL_GDS) $(SLICE_GDS)) \
	  --output $(TOP_BUILD)/7_final.gds \
	  -- $(KLAYOUT_PYTHON) flow/common/merge_gds.py \
	  --def $(TOP_BUILD)/7_final.def \
	  --technology $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)) \
	  $(addprefix --gds ,$(TOP_CELL_GDS) $(SLICE_GDS)) \
	  --allow-empty '$(SLICE_GDS_EMPTY)' \
	  --out $(TOP_BUILD)/7_final.gds

top-route-picture: top-eco
	$(STAGE) $(call stage_args,narooma_rpl,8_picture) \
	  --set 'TECH_LEF=$(TECH_LEF)' \
	  --set 'CELL_LEFS=$(TOP_CELL_LEFS)' \
	  --set 'MACRO_LEFS=$(TOP_MACRO_LEFS)' \
	  --set DEF_IN=$(TOP_BUILD)/8_eco.def \
	  --set PICTURE=$(TOP_BUILD)/8_eco.png \
	  --set QT_QPA_PLATFORM=offscreen \
	  --input flow/narooma_rpl/route_picture.tcl --input $(TOP_BUILD)/8_eco.def \
	  --output $(TOP_BUILD)/8_eco.png \
	  -- $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/narooma_rpl/route_picture.tcl

# The ECO stage's database is the top's last; sign-off reads its DEF and GDS.
top-route: top-eco-gds top-route-picture


# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------

.PHONY: top-eco top-eco-gds

top-eco: top-final $(SLICE_SLACKS)
	$(STAGE) $(call stage_args,narooma_rpl,8_eco) $(top_corner_views) \
	  --set DB_IN=$(TOP_BUILD)/7_final.odb \
	  --set 'SLICE_SLACKS=ss $(VIEW_DIR)/rpl_slice_SS.slack.tsv ff $(VIEW_DIR)/rpl_slice_FF.slack.tsv' \
	  $(addprefix --input ,$(SLICE_SLACKS)) --input flow/narooma_rpl/budget_scenes.tcl --input flow/narooma_rpl/port_paths.tcl --input flow/narooma_rpl/slice_clock_eco.tcl --input flow/common/clock_arrival.tcl \
	  --set DB_OUT=$(TOP_BUILD)/8_eco \
	  --set PNR_HOOKS=$(PNR_HOOKS) --input $(PNR_HOOKS) \
	  --set OPENROAD_EXE=$(OPENROAD) \
	  --input flow/common/open_extract.tcl --input flow/common/signoff_extraction.tcl --input flow/common/case_ports.tcl \
	  --input flow/common/reroute.tcl \
	  $(top_route_inputs) --input flow/narooma_rpl/eco.tcl --input flow/narooma_rpl/limit_repeaters.tcl --input $(TOP_BUILD)/7_final.odb \
	  --output $(TOP_BUILD)/8_eco.odb --output $(TOP_BUILD)/8_eco.def \
	  --output $(TOP_BUILD)/8_eco.v --output $(TOP_BUILD)/8_eco.spef \
	  --output $(TOP_REPORTS)/8_eco_summary.rpt \
	  -- $(PNR) flow/narooma_rpl/eco.tcl

top-eco-gds: top-eco slice-gds
	$(STAGE) $(call stage_args,narooma_rpl,8_gds) \
	  --input flow/common/merge_gds.py --input $(TOP_BUILD)/8_eco.def \
	  $(addprefix --input ,$(TOP_MACRO_LEFS) $(TOP_CELL_GDS) $(SLICE_GDS)) \
	  --output $(TOP_BUILD)/8_eco.gds \
	  -- $(KLAYOUT_PYTHON) flow/common/merge_gds.py \
	  --def $(TOP_BUILD)/8_eco.def \
	  --technology $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)) \
	  $(addprefix --gds ,$(TOP_CELL_GDS) $(SLICE_GDS)) \
	  --allow-empty '$(SLICE_GDS_EMPTY)' \
	  --out $(TOP_BUILD)/8_eco.gds
