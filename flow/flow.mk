# Entiat-TMU floorplan to placement

FLOW_SDC ?= $(SYNTH_SDC)
FLOW_SDC_FILES = $(FLOW_SDC) constraints/common.sdc
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl flow/helpers.tcl
FLOOR_DIR = $(BUILD)/$(TOP)/floorplan
SWAP_DIR = $(BUILD)/$(TOP)/swap
REGION_DIR = $(BUILD)/$(TOP)/regions
DROP_DIR = $(BUILD)/$(TOP)/drop
CHECK_DIR = $(BUILD)/$(TOP)/check
LAYOUT_PICTURE = $(PLACE_DIR)/$(TOP).png
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Run one stage script, keep its log in the stage folder and show its tail on failure.
# Arguments: stage name, script, output folder, extra environment.
define run_stage
	@echo "$(1): $(2) into $(3)"
	@mkdir -p $(3)
	@PLATFORM_DIR=$(PLATFORM_DIR) STAGE_OUTPUT=$(3) $(4) $(PNR) $(2) > $(3)/$(1).log 2>&1 \
	  || { tail -30 $(3)/$(1).log; echo "$(1): failed, see $(3)/$(1).log"; exit 1; }
endef

.PHONY: floorplan swap regions place place-report drop floorplan-check floorplan-check-bad layout-picture

# floorplan, pins, taps and power grid
floorplan: $(FLOOR_DIR)/$(TOP).def

$(FLOOR_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ '$(PNR)' flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl $(FLOW_COMMON) $(SYNTH_NETLIST)

$(FLOOR_DIR)/$(TOP).def: $(FLOOR_DIR)/inputs.sha256
	$(call run_stage,floorplan,flow/floorplan.tcl,$(FLOOR_DIR),SYNTH_NETLIST=$(SYNTH_NETLIST))
	@cat $(FLOOR_DIR)/utilization.rpt

# scan flop swap
swap: $(SWAP_DIR)/$(TOP).def

$(SWAP_DIR)/inputs.sha256: $(FLOOR_DIR)/$(TOP).def FORCE
	@$(STAMP) $@ '$(PNR)' flow/scan_swap.tcl $(FLOW_COMMON) $(FLOOR_DIR)/$(TOP).def

$(SWAP_DIR)/$(TOP).def: $(SWAP_DIR)/inputs.sha256
	$(call run_stage,swap,flow/scan_swap.tcl,$(SWAP_DIR),STAGE_INPUT=$(FLOOR_DIR)/$(TOP).odb)
	@grep Swapped $(SWAP_DIR)/swap.log

# lane and completion unit fences
regions: $(REGION_DIR)/$(TOP).def

$(REGION_DIR)/inputs.sha256: $(SWAP_DIR)/$(TOP).def FORCE
	@$(STAMP) $@ '$(PNR)' flow/regions.tcl $(FLOW_COMMON) $(SWAP_DIR)/$(TOP).def

$(REGION_DIR)/$(TOP).def: $(REGION_DIR)/inputs.sha256
	$(call run_stage,regions,flow/regions.tcl,$(REGION_DIR),STAGE_INPUT=$(SWAP_DIR)/$(TOP).odb)
	@cat $(REGION_DIR)/regions.rpt

# global placement, scan stitching and legalization
place: $(PLACED_DEF)

$(PLACE_DIR)/inputs.sha256: $(REGION_DIR)/$(TOP).def FORCE
	@$(STAMP) $@ '$(PNR)' flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(REGION_DIR)/$(TOP).def

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,place,flow/place.tcl,$(PLACE_DIR),STAGE_INPUT=$(REGION_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC))
	@grep -E '^Chain|^Adopted' $(PLACE_DIR)/place.log
	@cat $(PLACE_DIR)/utilization.rpt

# timing and accumulate loops at placement
place-report: $(PLACE_DIR)/timing_summary.rpt

$(PLACE_DIR)/report.sha256: $(PLACED_DEF) FORCE
	@$(STAMP) $@ '$(PNR)' flow/timing_report.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(PLACED_DEF)

$(PLACE_DIR)/timing_summary.rpt: $(PLACE_DIR)/report.sha256
	$(call run_stage,place_report,flow/timing_report.tcl,$(PLACE_DIR),STAGE_INPUT=$(PLACE_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC))
	@cat $@

# static drop on the placement
drop: $(DROP_DIR)/ir_drop.rpt

$(DROP_DIR)/inputs.sha256: $(PLACED_DEF) FORCE
	@$(STAMP) $@ '$(PNR)' flow/ir_drop.tcl $(FLOW_COMMON) $(PLACED_DEF)

$(DROP_DIR)/ir_drop.rpt: $(DROP_DIR)/inputs.sha256
	$(call run_stage,drop,flow/ir_drop.tcl,$(DROP_DIR),STAGE_INPUT=$(PLACE_DIR)/$(TOP).odb)
	@cat $@

# floorplan and scan targets of the placed design
floorplan-check: $(PLACED_DEF)
	@echo "floorplan-check: $(PLACED_DEF)"
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(PLACED_DEF) $(OPENROAD) scripts/floorplan_check.tcl > $(CHECK_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(check|floorplan_check):' $(CHECK_DIR)/check.log; exit $$status

# the same check on a copy with op_valid moved to the east edge, which it must fail
floorplan-check-bad: $(PLACED_DEF)
	@echo "floorplan-check-bad: moving op_valid to the east edge of a copy of $(PLACED_DEF)"
	@mkdir -p $(CHECK_DIR)
	@awk '/^DIEAREA/ { east = $$7 } /^ *- op_valid \+ NET/ { pin = 1 } \
	  pin && /\+ (FIXED|PLACED) \(/ { sub(/\( -?[0-9]+ /, "( " east - 42 " "); pin = 0 } { print }' \
	  $(PLACED_DEF) > $(CHECK_DIR)/east_pin.def
	@CHECK_DEF=$(CHECK_DIR)/east_pin.def $(OPENROAD) scripts/floorplan_check.tcl > $(CHECK_DIR)/east_pin.log 2>&1; \
	  grep -E '^(check: FAIL|floorplan_check:)' $(CHECK_DIR)/east_pin.log; \
	  if grep -q '^check: FAIL pins/west_edge' $(CHECK_DIR)/east_pin.log; then \
	    echo "floorplan-check-bad: the check failed the moved pin, as it must"; \
	  else echo "floorplan-check-bad: the check did not catch the moved pin"; exit 1; fi

# small picture of the placed layout
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(PLACED_DEF) scripts/layout_picture.tcl
	@echo "layout-picture: $@"
	@PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ $(OPENROAD) scripts/layout_picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
