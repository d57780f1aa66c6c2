CHECK_DIR := build/verify/$(REV)
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# the last netlist of the flow: the final one where it is newer than the placement, else one
# written from the placed database. Nothing of the layout is rebuilt from here, since a check must
# not start the flow, so the placed netlist is written afresh on every call.
LAST_NETLIST := $(shell [ $(BUILD)/final/tdcp.v -nt $(BUILD)/place/6_detail_place.odb ] \
  && echo $(BUILD)/final/tdcp.v || echo $(CHECK_DIR)/tdcp_placed.v)
CHECK_NETLIST ?= $(LAST_NETLIST)
SCAN_REPORT ?= $(BUILD)/place/scan_chains.rpt
CHECK_RTL_DIR ?= rtl

.PHONY: equivalence scan-shift four-state $(CHECK_DIR)/tdcp_placed.v

$(CHECK_DIR)/tdcp_placed.v:
	@mkdir -p $(@D)
	STAGE_IN=$(BUILD)/place/6_detail_place.odb STAGE_OUT=$@ \
	  $(call netlist_from_layout,scripts/write_netlist.tcl,$(@D)/write_netlist.log)

# netlist against the RTL, scan held off
equivalence: $(filter $(CHECK_DIR)/%,$(CHECK_NETLIST)) $(SRAM_LIBS)
	$(call equivalence,$(CHECK_DIR)/equivalence,$(CHECK_NETLIST),$(CELL_LIB) $(SRAM_LIBS),$(RTL))

# a known pattern through every chain of the stitched netlist
scan-shift: $(filter $(CHECK_DIR)/%,$(CHECK_NETLIST))
	SIM_RUN="$(simulate)" sh scripts/scan_shift.sh $(CHECK_NETLIST) $(SCAN_REPORT) $(CHECK_DIR)/scan_shift

# no unknown control output after any reset, on the RTL
four-state:
	SIM_RUN="$(simulate)" sh tests/four_state/run.sh $(CHECK_DIR)/four_state \
	  $(patsubst rtl/%,$(CHECK_RTL_DIR)/%,$(RTL))
