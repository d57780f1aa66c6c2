REV ?= base
BUILD := build/$(REV)
KIT_BUILD_DIR := build/kit
export KIT_BUILD_DIR

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
PYTHON_EXE ?= python3
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(KIT_BUILD_DIR)/$(sram)_TT_1p8V_25C.lib)
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT_BUILD_DIR)/$(sram).lef)

# packages first, then every unit; EXTRA_RTL can stand in for a unit that has not landed yet
PACKAGES := rtl/tdcp_pkg.sv rtl/tdcp_rev_$(REV)_pkg.sv $(filter-out rtl/tdcp_pkg.sv rtl/tdcp_rev_%,$(wildcard rtl/*_pkg.sv))
EXTRA_RTL ?=
RTL := $(PACKAGES) $(filter-out $(PACKAGES) rtl/tdcp_rev_%,$(wildcard rtl/*.sv)) $(EXTRA_RTL)
SDC := constraints/tdcp_func.sdc constraints/tdcp_shift.sdc constraints/tdcp_common.sdc
FLOW := flow/settings.tcl flow/common.tcl

.PHONY: all synth units function-cells floorplan place picture check-floorplan cts route eco final layout-picture \
	clock-report check-exceptions outline-report compare-outline signoff-slack views model-check abstract-check pin-table scan-table signoff \
	congestion-picture clean
.DELETE_ON_ERROR:

all: place

# kit copies
# the SRAMs' address and mask pins carry a 0.04 ns limit that no cell meets, so the layout reads a copy
# without it and the SDC's own limit applies there
$(KIT_BUILD_DIR)/%_TT_1p8V_25C.lib: $(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# the SRAM LEF states no antenna values, so each input pin gets a gate area that antenna repair can see
$(KIT_BUILD_DIR)/%.lef: $(SRAM_LEF_DIR)/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# synthesis
synth: $(BUILD)/synth/tdcp.v

$(BUILD)/synth/tdcp.v: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL))

# cells by unit, from the same synthesis with each module kept as a group of cells
units: $(BUILD)/units/units.v
	python3 scripts/unit_cells.py $<

# cells, area and flops of each function of the solver and the loop engine, both revisions
function-cells:
	$(MAKE) REV=base build/base/units/units.v
	$(MAKE) REV=final build/final/units/units.v
	python3 scripts/function_cells.py build/base/units/units.v build/final/units/units.v

$(BUILD)/units/units.v: $(RTL) $(SDC) tools/synth_units.tcl tools/tools.mk flow/settings.tcl $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call synthesize_units,$(@D),$(RTL))

# floorplan and power grid
floorplan: $(BUILD)/floorplan/2_pdn.odb

$(BUILD)/floorplan/1_floorplan.odb: $(BUILD)/synth/tdcp.v flow/floorplan.tcl $(FLOW) $(SDC) $(SRAM_LEFS)
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/floorplan.tcl,$(@D)/1_floorplan.log)

$(BUILD)/floorplan/2_pdn.odb: $(BUILD)/floorplan/1_floorplan.odb flow/pdn.tcl $(FLOW)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/pdn.tcl,$(@D)/2_pdn.log)

# scan and placement
place: $(BUILD)/place/6_detail_place.odb

$(BUILD)/place/3_scan_swap.odb: $(BUILD)/floorplan/2_pdn.odb flow/scan_swap.tcl $(FLOW)
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/scan_swap.tcl,$(@D)/3_scan_swap.log)

$(BUILD)/place/4_global_place.odb: $(BUILD)/place/3_scan_swap.odb flow/global_place.tcl $(FLOW) $(SDC)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/global_place.tcl,$(@D)/4_global_place.log)

$(BUILD)/place/5_scan_stitch.odb: $(BUILD)/place/4_global_place.odb flow/scan_stitch.tcl $(FLOW)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/scan_stitch.tcl,$(@D)/5_scan_stitch.log)

$(BUILD)/place/6_detail_place.odb: $(BUILD)/place/5_scan_stitch.odb flow/detail_place.tcl $(FLOW) $(SDC)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/detail_place.tcl,$(@D)/6_detail_place.log)

$(BUILD)/place/tdcp_placed.def: $(BUILD)/place/6_detail_place.odb

# pictures
picture: $(BUILD)/place/tdcp_placed.png

$(BUILD)/place/tdcp_placed.png: $(BUILD)/place/tdcp_placed.def flow/picture.tcl $(SRAM_LEFS)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< STAGE_OUT=$@ openroad -threads 4 -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(BUILD)/place/tdcp_placed.def

check-floorplan: $(CHECK_DEF) $(SRAM_LEFS)
	CHECK_DEF=$(CHECK_DEF) REV=$(REV) openroad -threads 4 -no_splash -exit scripts/check_floorplan.tcl

# timing repair and clock tree
cts: $(BUILD)/cts/8_cts.odb

$(BUILD)/place/7_repair_timing.odb: $(BUILD)/place/6_detail_place.odb flow/repair_place.tcl $(FLOW) $(SDC)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/repair_place.tcl,$(@D)/7_repair_timing.log)

$(BUILD)/cts/8_cts.odb: $(BUILD)/place/7_repair_timing.odb flow/clock_tree.tcl $(FLOW) $(SDC)
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/clock_tree.tcl,$(@D)/8_cts.log)

# routing
route: $(BUILD)/route/11_fill.odb

$(BUILD)/route/9_global_route.odb: $(BUILD)/cts/8_cts.odb flow/global_route.tcl $(FLOW) $(SDC) $(LAYOUT_HOOKS)
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/global_route.tcl,$(@D)/9_global_route.log)

$(BUILD)/route/10_detail_route.odb: $(BUILD)/route/9_global_route.odb flow/detail_route.tcl $(FLOW)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/detail_route.tcl,$(@D)/10_detail_route.log)

$(BUILD)/route/11_fill.odb: $(BUILD)/route/10_detail_route.odb flow/fill.tcl $(FLOW)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/fill.tcl,$(@D)/11_fill.log)

# incremental repair on the routed database
eco: $(BUILD)/eco/12_eco.odb

$(BUILD)/eco/12_eco.odb: $(BUILD)/route/11_fill.odb flow/eco.tcl $(FLOW) $(SDC)
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/eco.tcl,$(@D)/12_eco.log)

# final database, DEF, netlist and GDS
final: $(BUILD)/final/tdcp.gds

$(BUILD)/final/tdcp.odb: $(BUILD)/eco/12_eco.odb flow/final.tcl $(FLOW) $(SDC)
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/final.tcl,$(@D)/final.log)

$(BUILD)/final/tdcp.def $(BUILD)/final/tdcp.v: $(BUILD)/final/tdcp.odb

$(BUILD)/final/tdcp.gds: $(BUILD)/final/tdcp.odb flow/gds_merge.py $(SRAM_LEFS)
	klayout -zz -r flow/gds_merge.py \
	  -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lef_files="$(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS))" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)" \
	  -rd def_file=$(@D)/tdcp.def -rd gds_file=$@ > $(@D)/gds.log 2>&1

# hand-off views: abstract, a functional timing model and parasitics for each corner, shift-mode
# models at the slow and fast corners, and both SDCs, beside the GDS and netlist of the final stage
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SHIFT_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_DIR := build/views/$(REV)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/tdcp_$(corner).lib) \
  $(foreach corner,$(SHIFT_CORNERS),$(VIEW_DIR)/tdcp_shift_$(corner).lib)

views: $(VIEW_LIBS) $(VIEW_DIR)/tdcp.gds $(VIEW_DIR)/tdcp.v

$(VIEW_DIR)/tdcp_%.lib: $(BUILD)/final/tdcp.odb flow/views.tcl flow/settings.tcl $(SDC)
	@mkdir -p $(@D)
	VIEW_MODE=func VIEW_CORNER=$* STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/views.tcl,$(@D)/views_$*.log)

# the shift sessions read the functional session's parasitics of their corner
$(VIEW_DIR)/tdcp_shift_%.lib: $(BUILD)/final/tdcp.odb $(VIEW_DIR)/tdcp_%.lib flow/views.tcl flow/settings.tcl $(SDC)
	VIEW_MODE=shift VIEW_CORNER=$* STAGE_IN=$< STAGE_OUT=$@ $(call layout_stage,flow/views.tcl,$(@D)/views_shift_$*.log)

$(VIEW_DIR)/tdcp.lef $(VIEW_DIR)/tdcp_func.sdc: $(VIEW_DIR)/tdcp_ss_100C_1v60.lib
$(VIEW_DIR)/tdcp_shift.sdc: $(VIEW_DIR)/tdcp_shift_ss_100C_1v60.lib

$(VIEW_DIR)/tdcp.gds: $(BUILD)/final/tdcp.gds
	cp $< $@

$(VIEW_DIR)/tdcp.v: $(BUILD)/final/tdcp.v
	cp $< $@

# each timing model in a wrapper against the flat routed block, with the same parasitics and SDC, at
# the slow and fast corners of both modes; MODEL_VIEW_DIR can name other models to check.
# Nothing of the layout is rebuilt from here: the sessions wait on the parasitics, which have no rule
# of their own, and on the models of another folder.
MODEL_CASES := $(foreach mode,func shift,$(foreach corner,$(SHIFT_CORNERS),$(mode)_$(corner)))
MODEL_SPEFS := $(foreach corner,$(SHIFT_CORNERS),$(VIEW_DIR)/tdcp_$(corner).spef)
FLAT_CHECK_DIR := build/model_check/$(REV)
MODEL_VIEW_DIR ?= $(VIEW_DIR)
MODEL_CHECK_DIR ?= $(FLAT_CHECK_DIR)
MODEL_CHECK_TABLE ?= doc/generated/model_check_$(REV).rst
check_case = VIEW_DIR=$(VIEW_DIR) MODEL_DIR=$(MODEL_VIEW_DIR) CHECK_MODE=$(firstword $(subst _, ,$(1))) \
  CHECK_CORNER=$(patsubst shift_%,%,$(patsubst func_%,%,$(1))) CHECK_OUT=$(2)

model-check: $(foreach case,$(MODEL_CASES),$(FLAT_CHECK_DIR)/flat_$(case).txt $(MODEL_CHECK_DIR)/model_$(case).txt)
	python3 scripts/model_check.py $(REV) $(FLAT_CHECK_DIR) $(MODEL_CHECK_DIR) $(MODEL_CHECK_TABLE)

$(FLAT_CHECK_DIR)/flat_%.txt: $(MODEL_SPEFS) scripts/model_check.tcl $(SDC)
	@mkdir -p $(@D)
	$(call check_case,$*,$@) CHECK_SIDE=flat sta -threads 1 -no_splash -exit scripts/model_check.tcl > $@.log 2>&1

$(MODEL_CHECK_DIR)/model_%.txt: $(MODEL_SPEFS) $(if $(filter $(VIEW_DIR),$(MODEL_VIEW_DIR)),,$(wildcard $(MODEL_VIEW_DIR)/*.lib)) \
  scripts/model_check.tcl $(SDC)
	@mkdir -p $(@D)
	$(call check_case,$*,$@) CHECK_SIDE=model sta -threads 1 -no_splash -exit scripts/model_check.tcl > $@.log 2>&1

# the abstracts against their routed layouts and against each other
abstract-check:
	python3 scripts/check_abstract.py build/views/base/tdcp.lef build/base/final/tdcp.def \
	  build/views/final/tdcp.lef build/final/final/tdcp.def

# pins of the routed layouts, with their clock domains from the constraints
pin-table:
	python3 scripts/pin_table.py build/base/final/tdcp.def build/final/final/tdcp.def doc/generated/pins.rst

# scan chain lengths of the placed layouts, for the integration notes
scan-table:
	python3 scripts/scan_table.py build/base/place/scan_chains.rpt build/final/place/scan_chains.rpt doc/generated/scan_chains.rst

# the gcell edges over the routing reserve after global routing, committed for each revision
congestion-picture: doc/congestion_$(REV).png

doc/congestion_$(REV).png: $(BUILD)/final/tdcp.def $(BUILD)/route/9_global_route.odb scripts/congestion_picture.py $(SRAM_LEFS)
	$(PYTHON_EXE) scripts/congestion_picture.py $(BUILD)/final/tdcp.def $(SRAM_LEFS) -- $(BUILD)/route/9_congestion_final.rpt $@

# the README's picture of the base revision
layout-picture: doc/layout.png

doc/layout.png: build/base/final/tdcp.def flow/picture.tcl $(SRAM_LEFS)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< STAGE_OUT=$@ PICTURE_RESOLUTION=5.0 openroad -threads 4 -no_splash -exit flow/picture.tcl > build/base/final/picture.log 2>&1

# own reports on a layout
REPORT_DEF ?= $(BUILD)/final/tdcp.def

clock-report: $(REPORT_DEF) $(SRAM_LEFS) $(SRAM_LIBS)
	CHECK_DEF=$(REPORT_DEF) EXTRACT=1 openroad -threads 4 -no_splash -exit scripts/clock_report.tcl

# every timing exception of each mode matches a path of the routed layout
check-exceptions: $(REPORT_DEF) $(SRAM_LEFS) $(SRAM_LIBS)
	CHECK_DEF=$(REPORT_DEF) MODE=func openroad -threads 4 -no_splash -exit scripts/check_exceptions.tcl
	CHECK_DEF=$(REPORT_DEF) MODE=shift openroad -threads 4 -no_splash -exit scripts/check_exceptions.tcl

outline-report: $(REPORT_DEF) $(SRAM_LEFS)
	CHECK_DEF=$(REPORT_DEF) openroad -threads 4 -no_splash -exit scripts/outline_report.tcl

compare-outline: build/base/final/tdcp.def build/final/final/tdcp.def
	python3 scripts/compare_outline.py $^

# slack and electrical limits of the routed layout, each run in its own folder
signoff-slack: $(BUILD)/final/tdcp.gds
	signoff run signoff/tdcp.toml -D rev=$(REV) --only slack,electrical --out build/signoff-$(REV)-slack

# both revisions from RTL to GDS, the whole sign-off command and the own checks, outside CI
signoff:
	sh scripts/signoff.sh base final

# bench, sign-off and continuous integration
include verify.mk
include checks.mk

clean:
	rm -rf $(BUILD)
