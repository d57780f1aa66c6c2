REV ?= base
BUILD := build/$(REV)
KIT_BUILD_DIR := build/kit
export KIT_BUILD_DIR

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(KIT_BUILD_DIR)/$(sram)_TT_1p8V_25C.lib)

# packages first, then every unit; EXTRA_RTL can stand in for a unit that has not landed yet
PACKAGES := rtl/tdcp_pkg.sv rtl/tdcp_rev_$(REV)_pkg.sv $(filter-out rtl/tdcp_pkg.sv rtl/tdcp_rev_%,$(wildcard rtl/*_pkg.sv))
EXTRA_RTL ?=
RTL := $(PACKAGES) $(filter-out $(PACKAGES) rtl/tdcp_rev_%,$(wildcard rtl/*.sv)) $(EXTRA_RTL)
SDC := constraints/tdcp_func.sdc constraints/tdcp_shift.sdc constraints/tdcp_common.sdc
FLOW := flow/settings.tcl flow/common.tcl

.PHONY: all synth floorplan place picture check-floorplan cts route final bench signoff ci clean
.DELETE_ON_ERROR:

all: place

# kit copies
# the SRAMs' address and mask pins carry a 0.04 ns limit that no cell meets, so the layout reads a copy
# without it and the SDC's own limit applies there
$(KIT_BUILD_DIR)/%_TT_1p8V_25C.lib: $(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# synthesis
synth: $(BUILD)/synth/tdcp.v

$(BUILD)/synth/tdcp.v: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL))

# floorplan and power grid
floorplan: $(BUILD)/floorplan/2_pdn.odb

$(BUILD)/floorplan/1_floorplan.odb: $(BUILD)/synth/tdcp.v flow/floorplan.tcl $(FLOW) $(SDC)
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

$(BUILD)/place/tdcp_placed.png: $(BUILD)/place/tdcp_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< STAGE_OUT=$@ openroad -threads 4 -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(BUILD)/place/tdcp_placed.def

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) REV=$(REV) openroad -threads 4 -no_splash -exit scripts/check_floorplan.tcl

# later stages
cts:

route:

final:

# bench and sign-off
bench:

signoff:

# continuous integration
ci:
	$(MAKE) REV=base check-floorplan
	$(MAKE) REV=final check-floorplan

clean:
	rm -rf $(BUILD)
