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
# Plain OpenROAD draws the pictures, which need its GUI, and reads the block's
# timing views in the integrator read, where the layout tool's timer took no
# clock latency from the views.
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
	@$(STAMP) $@ '$(PNR)' flow/scan_swap.tcl $(FLOW_COMMON) $(FLOOR_DIR)/$(TOP).def $(FLOOR_DIR)/$(TOP).odb

$(SWAP_DIR)/$(TOP).def: $(SWAP_DIR)/inputs.sha256
	$(call run_stage,swap,flow/scan_swap.tcl,$(SWAP_DIR),STAGE_INPUT=$(FLOOR_DIR)/$(TOP).odb)
	@grep Swapped $(SWAP_DIR)/swap.log

# lane and completion unit fences
regions: $(REGION_DIR)/$(TOP).def

$(REGION_DIR)/inputs.sha256: $(SWAP_DIR)/$(TOP).def FORCE
	@$(STAMP) $@ '$(PNR)' flow/regions.tcl $(FLOW_COMMON) $(SWAP_DIR)/$(TOP).def $(SWAP_DIR)/$(TOP).odb

$(REGION_DIR)/$(TOP).def: $(REGION_DIR)/inputs.sha256
	$(call run_stage,regions,flow/regions.tcl,$(REGION_DIR),STAGE_INPUT=$(SWAP_DIR)/$(TOP).odb)
	@cat $(REGION_DIR)/regions.rpt

# global placement, scan stitching and legalization
place: $(PLACED_DEF)

$(PLACE_DIR)/inputs.sha256: $(REGION_DIR)/$(TOP).def $(WORKLOAD_VCD) FORCE
	@$(STAMP) $@ '$(PNR) $(AREA_PER_POWER)' flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) \
	  $(PNR_HOOK_FILES) $(WORKLOAD_VCD) $(REGION_DIR)/$(TOP).def $(REGION_DIR)/$(TOP).odb

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,place,flow/place.tcl,$(PLACE_DIR),STAGE_INPUT=$(REGION_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC))
	@grep -E '^Chain|^Adopted' $(PLACE_DIR)/place.log
	@cat $(PLACE_DIR)/utilization.rpt

# spare cells, fixed among the placed cells
SPARE_DIR = $(BUILD)/$(TOP)/spares
SPARE_DEF = $(SPARE_DIR)/$(TOP).def

.PHONY: spares

spares: $(SPARE_DEF)

$(SPARE_DIR)/inputs.sha256: $(PLACED_DEF) FORCE
	@$(STAMP) $@ '$(PNR)' flow/spares.tcl $(FLOW_COMMON) $(PLACED_DEF) $(PLACE_DIR)/$(TOP).odb

$(SPARE_DEF): $(SPARE_DIR)/inputs.sha256
	$(call run_stage,spares,flow/spares.tcl,$(SPARE_DIR),STAGE_INPUT=$(PLACE_DIR)/$(TOP).odb)
	@grep -E '^(Spare sites|Placed)' $(SPARE_DIR)/spares.log
	@cat $(SPARE_DIR)/utilization.rpt

# timing and accumulate loops at placement
place-report: $(PLACE_DIR)/timing_summary.rpt

$(PLACE_DIR)/report.sha256: $(PLACED_DEF) FORCE
	@$(STAMP) $@ '$(PNR)' flow/timing_report.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(PLACED_DEF) $(PLACE_DIR)/$(TOP).odb

$(PLACE_DIR)/timing_summary.rpt: $(PLACE_DIR)/report.sha256
	$(call run_stage,place_report,flow/timing_report.tcl,$(PLACE_DIR),STAGE_INPUT=$(PLACE_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC))
	@cat $@

# static drop on the placement
drop: $(DROP_DIR)/ir_drop.rpt

$(DROP_DIR)/inputs.sha256: $(PLACED_DEF) FORCE
	@$(STAMP) $@ '$(PNR)' flow/ir_drop.tcl $(FLOW_COMMON) $(PLACED_DEF) $(PLACE_DIR)/$(TOP).odb

$(DROP_DIR)/ir_drop.rpt: $(DROP_DIR)/inputs.sha256
	$(call run_stage,drop,flow/ir_drop.tcl,$(DROP_DIR),STAGE_INPUT=$(PLACE_DIR)/$(TOP).odb)
	@cat $@

# floorplan and scan targets of the placed design with its spares
floorplan-check: $(SPARE_DEF)
	@echo "floorplan-check: $(SPARE_DEF)"
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(SPARE_DEF) $(PNR) scripts/floorplan_check.tcl > $(CHECK_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(check|floorplan_check):' $(CHECK_DIR)/check.log; exit $$status

# the same check on a copy with op_valid moved to the east edge, which it must fail
floorplan-check-bad: $(PLACED_DEF)
	@echo "floorplan-check-bad: moving op_valid to the east edge of a copy of $(PLACED_DEF)"
	@mkdir -p $(CHECK_DIR)
	@awk '/^DIEAREA/ { east = $$7 } /^ *- op_valid \+ NET/ { pin = 1 } \
	  pin && /\+ (FIXED|PLACED) \(/ { sub(/\( -?[0-9]+ /, "( " east - 42 " "); pin = 0 } { print }' \
	  $(PLACED_DEF) > $(CHECK_DIR)/east_pin.def
	@CHECK_DEF=$(CHECK_DIR)/east_pin.def $(PNR) scripts/floorplan_check.tcl > $(CHECK_DIR)/east_pin.log 2>&1; \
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

# clock tree, with setup and hold repair at both corners
CTS_DIR = $(BUILD)/$(TOP)/cts

.PHONY: cts

cts: $(CTS_DIR)/$(TOP).def

$(CTS_DIR)/inputs.sha256: $(SPARE_DEF) $(WORKLOAD_VCD) FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_CTS_ARGS) $(AREA_PER_POWER)' flow/cts.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) \
	  $(PNR_HOOK_FILES) $(WORKLOAD_VCD) $(SPARE_DEF) $(SPARE_DIR)/$(TOP).odb

$(CTS_DIR)/$(TOP).def: $(CTS_DIR)/inputs.sha256
	$(call run_stage,cts,flow/cts.tcl,$(CTS_DIR),STAGE_INPUT=$(SPARE_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC) \
	  CTS_ARGS='$(PNR_CTS_ARGS)')
	@cat $(CTS_DIR)/timing_summary.rpt $(CTS_DIR)/macro_hold.rpt

# global routing, with repair on the global routes
GRT_DIR = $(BUILD)/$(TOP)/grt

.PHONY: grt

grt: $(GRT_DIR)/$(TOP).def

$(GRT_DIR)/inputs.sha256: $(CTS_DIR)/$(TOP).def $(WORKLOAD_VCD) FORCE
	@$(STAMP) $@ '$(PNR) $(AREA_PER_POWER)' flow/global_route.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) \
	  $(PNR_HOOK_FILES) $(WORKLOAD_VCD) $(CTS_DIR)/$(TOP).def $(CTS_DIR)/$(TOP).odb

$(GRT_DIR)/$(TOP).def: $(GRT_DIR)/inputs.sha256
	$(call run_stage,grt,flow/global_route.tcl,$(GRT_DIR),STAGE_INPUT=$(CTS_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC))
	@cat $(GRT_DIR)/timing_summary.rpt $(GRT_DIR)/macro_hold.rpt

# detailed routing, antennas and fill
ROUTE_DIR = $(BUILD)/$(TOP)/route

.PHONY: route

route: $(ROUTE_DIR)/$(TOP).def

$(ROUTE_DIR)/inputs.sha256: $(GRT_DIR)/$(TOP).def FORCE
	@$(STAMP) $@ '$(PNR)' flow/route.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(GRT_DIR)/$(TOP).def $(GRT_DIR)/$(TOP).odb

$(ROUTE_DIR)/$(TOP).def: $(ROUTE_DIR)/inputs.sha256
	$(call run_stage,route,flow/route.tcl,$(ROUTE_DIR),STAGE_INPUT=$(GRT_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC))
	@cat $(ROUTE_DIR)/timing_summary.rpt $(ROUTE_DIR)/macro_hold.rpt

# ECO on the routed layout: repair on extracted parasitics, route the changes, fill again
ECO_DIR = $(BUILD)/$(TOP)/eco

.PHONY: eco

eco: $(ECO_DIR)/$(TOP).def

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(TOP).def $(WORKLOAD_VCD) FORCE
	@$(STAMP) $@ '$(PNR) $(AREA_PER_POWER)' flow/eco.tcl flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) \
	  $(PNR_HOOK_FILES) $(WORKLOAD_VCD) $(ROUTE_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).odb

$(ECO_DIR)/$(TOP).def: $(ECO_DIR)/inputs.sha256
	$(call run_stage,eco,flow/eco.tcl,$(ECO_DIR),STAGE_INPUT=$(ROUTE_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC))
	@cat $(ECO_DIR)/timing_summary.rpt

# base layers: layout, netlist, parasitics and GDS
# The GDS takes the cells' layouts from the kit. The macros have none and stay
# empty cells, which sign-off takes as black boxes.
FINISH_DIR = $(BUILD)/$(TOP)/final
FINISH_DEF = $(FINISH_DIR)/$(TOP).def
FINAL_INPUT = $(ECO_DIR)
CELL_GDS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
STREAM_GDS = python3 flow/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --cells $(CELL_GDS) --allow-empty 'fake.*' --top $(TOP)

# The released layout is the base with the change of ECO in metal, or the base
# itself when ECO is empty. Every check from here on reads the released layout.
ECO_METAL_DIR = $(BUILD)/$(TOP)/eco-metal/$(ECO_NAME)
FINAL_DIR = $(if $(ECO),$(ECO_METAL_DIR),$(FINISH_DIR))
FINAL_DEF = $(FINAL_DIR)/$(TOP).def
FINAL_GDS = $(FINAL_DIR)/$(TOP).gds

.PHONY: finish final-picture

finish: $(FINISH_DEF)

$(FINISH_DIR)/inputs.sha256: $(FINAL_INPUT)/$(TOP).def FORCE
	@$(STAMP) $@ '$(PNR) $(STREAM_GDS)' flow/finish.tcl flow/corners.tcl flow/stream_gds.py $(FLOW_COMMON) \
	  $(FLOW_SDC_FILES) $(FINAL_INPUT)/$(TOP).def $(FINAL_INPUT)/$(TOP).odb

$(FINISH_DEF) $(FINISH_DIR)/$(TOP).gds $(FINISH_DIR)/$(TOP).v $(FINISH_DIR)/$(TOP).spef &: $(FINISH_DIR)/inputs.sha256
	$(call run_stage,finish,flow/finish.tcl,$(FINISH_DIR),STAGE_INPUT=$(FINAL_INPUT)/$(TOP).odb FLOW_SDC=$(FLOW_SDC))
	@cat $(FINISH_DIR)/timing_summary.rpt $(FINISH_DIR)/macro_hold.rpt
	$(STREAM_GDS) $(FINISH_DEF) $(FINISH_DIR)/$(TOP).gds > $(FINISH_DIR)/stream.log 2>&1 \
	  || { cat $(FINISH_DIR)/stream.log; exit 1; }
	@tail -1 $(FINISH_DIR)/stream.log

final-picture: $(FINAL_DIR)/$(TOP).png

$(FINAL_DIR)/$(TOP).png: $(FINAL_DEF) scripts/layout_picture.tcl
	@echo "final-picture: $@"
	@PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(OPENROAD) scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# hand-off views: abstract, timing views by corner, netlist, parasitics, constraints, GDS, spare map
HANDOFF_DIR = $(BUILD)/$(TOP)/handoff
VIEW_CORNERS = SS TT FF
VIEW_SDC = $(HANDOFF_DIR)/model/func.sdc
HANDOFF_COPIES = $(TOP).v $(TOP).spef $(TOP).gds $(TOP).def
VIEW_FILES = $(TOP).lef $(VIEW_CORNERS:%=$(TOP)_%.lib) $(TOP)_func.sdc $(TOP)_shift.sdc
SPARE_MAP = $(HANDOFF_DIR)/$(TOP)_spares.tsv
SCAN_DESCRIPTION = $(HANDOFF_DIR)/$(TOP)_scan.tsv
VIEW_HEADER = Generated by make handoff from the routed $(TOP) layout
VIEW_TRACES = $(firstword $(PNR)) $(CURDIR) $(realpath $(BUILD)) $(PLATFORM_DIR)
hash := \#
view_stage = $(call run_stage,views_$(1),flow/views.tcl,$(HANDOFF_DIR),STAGE_INPUT=$(FINAL_DIR)/$(TOP).odb \
  VIEW_CORNER=$(2) VIEW_SDC=$(3) VIEW_OUTPUTS='$(4)' VIEW_SPEF=$(FINAL_DIR)/$(TOP).spef)

# Put our own first line in place of the layout tool's, which names the tool and
# its build, so that the copies under views/ stay equal to the built views. Fail
# on any other trace of the tool or of this machine's paths. Arguments: file,
# first line.
finish_view = awk -v first='$(2)' 'NR == 1 { print first; if (/generated-by/) next } { print }' $(1) > $(1).new \
  && mv $(1).new $(1) \
  && if grep -n -m 3 -F $(foreach trace,$(VIEW_TRACES),-e '$(trace)') $(1); then \
    echo "handoff: $(1) names the layout tool or a path of this machine"; exit 1; fi

.PHONY: handoff handoff-views views-update

# The loop report of the hand-off needs the parasitics of a sign-off run, so make
# signoff builds the other views first and the loop report after its run.
handoff: handoff-views handoff-loops
	@echo "handoff: views in $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_DIR)

handoff-views: $(VIEW_FILES:%=$(HANDOFF_DIR)/%) $(HANDOFF_COPIES:%=$(HANDOFF_DIR)/%) $(SPARE_MAP) $(SCAN_DESCRIPTION)

$(HANDOFF_DIR)/inputs.sha256: $(FINAL_DEF) FORCE
	@$(STAMP) $@ '$(PNR) $(VIEW_HEADER)' flow/views.tcl $(FLOW_COMMON) $(SDC_FILES) $(FINAL_DEF) $(FINAL_DIR)/$(TOP).odb

# constraints of the timing views, without the port drivers
$(VIEW_SDC): $(HANDOFF_DIR)/inputs.sha256
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' constraints/common.sdc > $(dir $@)common.sdc
	cp constraints/func.sdc $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(VIEW_SDC)
	$(call view_stage,$*,$*,$(VIEW_SDC),lib)
	@$(call finish_view,$@,/* $(VIEW_HEADER) */)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_func.sdc &: $(HANDOFF_DIR)/inputs.sha256
	$(call view_stage,func,SS,constraints/func.sdc,lef sdc)
	@$(call finish_view,$(HANDOFF_DIR)/$(TOP).lef,$(hash) $(VIEW_HEADER))
	@$(call finish_view,$(HANDOFF_DIR)/$(TOP)_func.sdc,$(hash) $(VIEW_HEADER))

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_DIR)/inputs.sha256
	$(call view_stage,shift,SS,constraints/shift.sdc,sdc)
	@$(call finish_view,$@,$(hash) $(VIEW_HEADER))

# order of every scan chain of the routed netlist
$(SCAN_DESCRIPTION): $(FINAL_DIR)/$(TOP).v tests/scan/scan_chains.py
	@mkdir -p $(HANDOFF_DIR)/scan
	@tests/scan/scan_chains.py trace $< $(HANDOFF_DIR)/scan/chains.svh --describe $@ > $(HANDOFF_DIR)/scan/trace.log \
	  || { cat $(HANDOFF_DIR)/scan/trace.log; rm -f $@; exit 1; }
	@grep 'spare flops on chains\|chains hold' $(HANDOFF_DIR)/scan/trace.log

$(HANDOFF_COPIES:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(dir $@)
	cp $< $@

# committed copies of the views that the core links against
views-update: $(VIEW_FILES:%=$(HANDOFF_DIR)/%) $(SPARE_MAP) $(SCAN_DESCRIPTION)
	@mkdir -p views
	cp $^ views/
	@echo "views-update: views/ holds the views of $(HANDOFF_DIR)"

# the views read as the core reads them, against flat timing of the routed netlist
# Each corner takes two sessions: the netlist flat with sign-off's parasitics and
# constraints, then the abstract and one timing view in a top that knows nothing
# else of the block. The flat sessions need a sign-off run of this layout.
INTEGRATOR_DIR = $(BUILD)/$(TOP)/integrator
INTEGRATOR_CORNERS = SS TT FF
INTEGRATOR_TOLERANCE = 10
FLAT_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
flat_session = INTEGRATOR_ROLE=flat INTEGRATOR_CORNER=$(1) INTEGRATOR_DIR=$(INTEGRATOR_DIR) \
  INTEGRATOR_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' INTEGRATOR_LIBS='$(call corner_libs,$(1)) $(MACRO_LIBS)' \
  INTEGRATOR_NETLIST=$(FINAL_DIR)/$(TOP).v INTEGRATOR_DESIGN=$(TOP) INTEGRATOR_SPEF=$(FLAT_SPEF_DIR)/$(1).spef \
  INTEGRATOR_SDC=constraints/func.sdc
model_session = INTEGRATOR_ROLE=model INTEGRATOR_CORNER=$(1) INTEGRATOR_DIR=$(INTEGRATOR_DIR) \
  INTEGRATOR_LEFS='$(TECH_LEF) $(CELL_LEFS) $(2)' INTEGRATOR_LIBS='$(call corner_libs,$(1)) $(HANDOFF_DIR)/$(TOP)_$(1).lib' \
  INTEGRATOR_INTERFACE=doc/interface.rst INTEGRATOR_FLAT=$(INTEGRATOR_DIR)/flat_$(1).tsv \
  INTEGRATOR_TOLERANCE=$(INTEGRATOR_TOLERANCE)

# Run one session, keep its log and show its own lines. Arguments: environment, log.
integrator_run = $(1) $(OPENROAD) scripts/integrator_read.tcl > $(2) 2>&1; status=$$?; \
  grep '^integrator_read:' $(2); [ $$status -eq 0 ] && grep -q '^integrator_read: PASS' $(2)

.PHONY: integrator-read integrator-read-bad

integrator-read: $(VIEW_FILES:%=$(HANDOFF_DIR)/%) $(FINAL_DIR)/$(TOP).v
	@echo "integrator-read: views of $(HANDOFF_DIR) at $(INTEGRATOR_CORNERS), logs in $(INTEGRATOR_DIR)"
	@signed=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(FLAT_SPEF_DIR)/../report.json $(FINAL_DEF) 2> /dev/null); \
	  [ "$$signed" = "$$(sha256sum < $(FINAL_DEF) | cut -d ' ' -f 1)" ] || { \
	  echo "integrator-read: FAIL, $(FLAT_SPEF_DIR) holds no sign-off parasitics of this $(FINAL_DEF), run make signoff first"; exit 1; }
	@mkdir -p $(INTEGRATOR_DIR)
	@failed=""; \
	$(foreach corner,$(INTEGRATOR_CORNERS), \
	  { $(call integrator_run,$(call flat_session,$(corner)),$(INTEGRATOR_DIR)/flat_$(corner).log); } \
	    || failed="$$failed flat_$(corner)"; \
	  { $(call integrator_run,$(call model_session,$(corner),$(HANDOFF_DIR)/$(TOP).lef),$(INTEGRATOR_DIR)/model_$(corner).log); } \
	    || failed="$$failed model_$(corner)";) \
	if [ -n "$$failed" ]; then echo "integrator-read: FAIL:$$failed"; exit 1; fi; \
	echo "integrator-read: PASS, the views read alike at $(INTEGRATOR_CORNERS)"

# the same read at SS of a copy of the abstract with ring_out_valid moved to the north edge, which it must fail
INTEGRATOR_BAD_DIR = $(INTEGRATOR_DIR)/bad

integrator-read-bad: $(VIEW_FILES:%=$(HANDOFF_DIR)/%)
	@echo "integrator-read-bad: moving ring_out_valid to the north edge of a copy of $(HANDOFF_DIR)/$(TOP).lef"
	@mkdir -p $(INTEGRATOR_BAD_DIR)
	@awk '/^ *SIZE / { north = $$4 } /^ *PIN ring_out_valid$$/ { pin = 1 } \
	  pin && /^ *RECT / { $$3 = north - ($$5 - $$3); $$5 = north; pin = 0 } { print }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(INTEGRATOR_BAD_DIR)/north_pin.lef
	@if { $(call integrator_run,$(call model_session,SS,$(INTEGRATOR_BAD_DIR)/north_pin.lef) \
	  INTEGRATOR_DIR=$(INTEGRATOR_BAD_DIR),$(INTEGRATOR_BAD_DIR)/north_pin.log); }; then \
	  echo "integrator-read-bad: FAIL, the read passed the moved pin"; exit 1; fi
	@grep -q '^integrator_read: FAIL pins: north edge lacks {} and has {ring_out_valid}' $(INTEGRATOR_BAD_DIR)/north_pin.log \
	  && grep -q '^integrator_read: FAIL pins: south edge lacks {ring_out_valid} and has {}' $(INTEGRATOR_BAD_DIR)/north_pin.log \
	  || { echo "integrator-read-bad: FAIL, the read failed for another reason"; exit 1; }
	@echo "integrator-read-bad: PASS, the read failed the moved pin, as it must"

# signal pins of the abstract against those of release 2.0, by name, edge and order
# The target builds nothing, so CI can point PIN_LEF at the committed abstract.
PIN_LEF = $(HANDOFF_DIR)/$(TOP).lef
PIN_REFERENCE = tests/cases/pins_release_2.0.tsv
PIN_BAD_DIR = $(BUILD)/$(TOP)/pin_check

.PHONY: pin-check pin-check-bad

pin-check:
	@scripts/pin_check.py $(PIN_LEF) $(PIN_REFERENCE)

# the same on a copy with op_valid moved along the west edge, which it must fail
pin-check-bad:
	@echo "pin-check-bad: moving op_valid in a copy of $(PIN_LEF)"
	@mkdir -p $(PIN_BAD_DIR)
	@cp $(PIN_LEF) $(PIN_BAD_DIR)/moved_pin.lef
	@tests/faults/move_pin.py $(PIN_BAD_DIR)/moved_pin.lef
	@if scripts/pin_check.py $(PIN_BAD_DIR)/moved_pin.lef $(PIN_REFERENCE) > $(PIN_BAD_DIR)/moved_pin.log; then \
	  cat $(PIN_BAD_DIR)/moved_pin.log; echo "pin-check-bad: FAIL, the check passed the moved pin"; exit 1; fi
	@grep '^pin_check: FAIL' $(PIN_BAD_DIR)/moved_pin.log
	@grep -q '^pin_check: FAIL west edge order: op_valid is index' $(PIN_BAD_DIR)/moved_pin.log \
	  || { echo "pin-check-bad: FAIL, the check failed for another reason"; exit 1; }
	@echo "pin-check-bad: PASS, the check failed the moved pin, as it must"

# floorplan and scan targets of the final layout
.PHONY: final-check

final-check: $(FINAL_DEF)
	@echo "final-check: $(FINAL_DEF)"
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=routed $(PNR) scripts/floorplan_check.tcl > $(CHECK_DIR)/final.log 2>&1; status=$$?; \
	  grep -E '^(check|floorplan_check):' $(CHECK_DIR)/final.log; exit $$status

# accumulate loop of each lane on the final layout
# The slow corner's parasitics from sign-off are read where a sign-off run left
# them, else those of the finish stage. The hand-off report takes sign-off's
# alone, and only from a sign-off run of this layout.
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)
SIGNOFF_ARGS =
SIGNOFF_INPUTS = $(SYNTH_NETLIST)
SIGNOFF_SPEF = $(wildcard $(SIGNOFF_OUT)/parasitics/SS*.spef)
LOOP_SPEF = $(firstword $(SIGNOFF_SPEF) $(FINAL_DIR)/$(TOP).spef)
LOOP_SDC = constraints/func.sdc
HANDOFF_LOOPS = $(HANDOFF_DIR)/$(TOP)_loops.rpt
PLANNED_CELLS = 51000

.PHONY: loop-report clock-report vt-mix cell-count spare-map signoff
.PHONY: handoff-loops

# Time the loop of every lane into a report and show its table, keeping the log
# apart. Arguments: target, parasitics, report, log, title.
define loop_report
	@echo "$(1): $(FINAL_DIR)/$(TOP).odb with $(2)"
	@mkdir -p $(dir $(3))
	@LOOP_DB=$(FINAL_DIR)/$(TOP).odb LOOP_SPEF=$(2) LOOP_SDC=$(LOOP_SDC) LOOP_REPORT=$(3) LOOP_TITLE='$(5)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) scripts/loop_report.tcl > $(4) 2>&1; status=$$?; \
	  grep '^loop_report:' $(4) || tail -20 $(4); \
	  if [ $$status -ne 0 ]; then echo "$(1): FAIL, log in $(4)"; exit 1; fi
	@sed '/^# timer report/,$$d' $(3)
endef

loop-report: $(FINAL_DEF)
	$(call loop_report,loop-report,$(LOOP_SPEF),$(FINAL_DIR)/loops.rpt,$(FINAL_DIR)/loop_report.log,\
	  Entiat-TMU accumulate loop of each lane$(comma) generated by make loop-report)

# the same for the hand-off, on the slow parasitics of a sign-off run of this layout
handoff-loops: $(FINAL_DEF)
	@[ $(words $(SIGNOFF_SPEF)) -eq 1 ] || { rm -f $(HANDOFF_LOOPS); \
	  echo "handoff-loops: FAIL, no sign-off parasitics $(SIGNOFF_OUT)/parasitics/SS*.spef, run make signoff first"; exit 1; }
	@signed=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(SIGNOFF_OUT)/report.json $(FINAL_DEF) 2> /dev/null); \
	  [ "$$signed" = "$$(sha256sum < $(FINAL_DEF) | cut -d ' ' -f 1)" ] || { rm -f $(HANDOFF_LOOPS); \
	  echo "handoff-loops: FAIL, the sign-off run in $(SIGNOFF_OUT) was not of this $(FINAL_DEF), run make signoff first"; exit 1; }
	$(call loop_report,handoff-loops,$(SIGNOFF_SPEF),$(HANDOFF_LOOPS),$(FINAL_DIR)/handoff_loops.log,\
	  Entiat-TMU accumulate loop of each lane at SS with 5% OCV on sign-off parasitics$(comma) generated by make handoff)

# clock insertion delay and skew of the final layout, with the tree's skew bound
clock-report: $(FINAL_DEF)
	@echo "clock-report: $(FINAL_DIR)/$(TOP).odb"
	@rm -f $(FINAL_DIR)/clocks.rpt
	@CLOCK_DB=$(FINAL_DIR)/$(TOP).odb CLOCK_SPEF=$(FINAL_DIR)/$(TOP).spef CLOCK_REPORT=$(FINAL_DIR)/clocks.rpt \
	  CTS_ARGS='$(PNR_CTS_ARGS)' FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) scripts/clock_report.tcl > $(FINAL_DIR)/clock_report.log 2>&1; status=$$?; \
	  cat $(FINAL_DIR)/clocks.rpt 2> /dev/null; \
	  grep '^clock_report: [A-Z]\|skew at' $(FINAL_DIR)/clock_report.log || tail -20 $(FINAL_DIR)/clock_report.log; \
	  exit $$status

# SLVT share and placed cells of the final layout
vt-mix: $(FINAL_DEF)
	scripts/vt_mix.py $(FINAL_DEF)

cell-count: $(FINAL_DEF)
	scripts/cell_count.py $(FINAL_DEF) $(PLANNED_CELLS)

# spare cells of the final layout, mapped for the hand-off and judged
# The hand-off views take the map without the judgement, so that spares that
# fail it fail make signoff at its spare-map check and do not hold up the
# sign-off run.
# The base layers put every register within 22 um of a cluster whose spares
# are all free.
SPARE_REACH_UM = 22

spare-map: $(FINAL_DEF)
	@rm -f $(SPARE_MAP)
	@mkdir -p $(HANDOFF_DIR)
	scripts/spare_map.py $(FINAL_DEF) $(SPARE_MAP) --reach-um $(SPARE_REACH_UM)

# picture of the clusters over the floorplan, marked by their flop's clock
.PHONY: spare-picture

spare-picture: $(FINAL_DIR)/spares.png

$(FINAL_DIR)/spares.png: $(SPARE_MAP) scripts/spare_picture.py
	python3 scripts/spare_picture.py $(FINAL_DEF) $(SPARE_MAP) $@

$(SPARE_MAP): $(FINAL_DEF) scripts/spare_map.py
	@mkdir -p $(dir $@)
	scripts/spare_map.py $(FINAL_DEF) $@ --map-only

# everything from a clean checkout to GDS, sign-off and the project's own checks
# Every check runs even after one fails, and the target fails if any failed or
# could not run. The scan shift and four-state simulations join once their
# targets exist. The recipe calls make through CHECK_MAKE, since make -n runs
# every line that names the MAKE variable and would start the whole sign-off.
CHECK_MAKE = $(MAKE)

signoff: $(FINAL_DEF) $(FINAL_DIR)/$(TOP).png handoff-views $(SIGNOFF_INPUTS)
	@failed=""; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG) into $(SIGNOFF_OUT)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	for check in loop-report clock-report vt-mix cell-count spare-map final-check handoff pin-check pin-check-bad \
	  exceptions-report integrator-read; do \
	  $(CHECK_MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in scan-sim xsim gate-check; do \
	  if $(CHECK_MAKE) -n $$check > /dev/null 2>&1; then \
	    $(CHECK_MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  else \
	    echo "signoff: there is no $$check target yet, so it did not run"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS, sign-off and every check of the project"

# static drop on the final layout, with the same estimates of power
FINAL_DROP_DIR = $(FINAL_DIR)/drop

.PHONY: final-drop

final-drop: $(FINAL_DROP_DIR)/ir_drop.rpt

$(FINAL_DROP_DIR)/inputs.sha256: $(FINAL_DEF) FORCE
	@$(STAMP) $@ '$(PNR)' flow/ir_drop.tcl $(FLOW_COMMON) $(FINAL_DEF) $(FINAL_DIR)/$(TOP).odb

$(FINAL_DROP_DIR)/ir_drop.rpt: $(FINAL_DROP_DIR)/inputs.sha256
	$(call run_stage,drop,flow/ir_drop.tcl,$(FINAL_DROP_DIR),STAGE_INPUT=$(FINAL_DIR)/$(TOP).odb)
	@cat $@

# timing exceptions of each mode on the final layout
# The target depends on no flow stage, so that it never starts a rebuild, and it
# fails when the routed database or the sign-off parasitics are missing. Each
# mode is timed in a session of its own, and a last run sums the modes up.
EXCEPTIONS_DIR = $(FINAL_DIR)/exceptions
EXCEPTIONS_BAD_DIR = $(EXCEPTIONS_DIR)/bad
EXCEPTIONS_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/SS*.spef))
EXCEPTIONS_MODES = func shift

# Time one SDC, with the log beside the report. Arguments: mode, SDC, report.
exceptions_run = EXCEPTIONS_MODE=$(1) EXCEPTIONS_SDC=$(2) EXCEPTIONS_REPORT=$(3) EXCEPTIONS_DB=$(FINAL_DIR)/$(TOP).odb \
  EXCEPTIONS_SPEF=$(EXCEPTIONS_SPEF) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR) scripts/exceptions_report.tcl > $(basename $(3)).log 2>&1

define exceptions_inputs
@test -f $(FINAL_DIR)/$(TOP).odb || { echo "$@: FAIL, there is no routed database $(FINAL_DIR)/$(TOP).odb"; exit 1; }
@test -n "$(EXCEPTIONS_SPEF)" || { echo "$@: FAIL, there are no sign-off SS parasitics in $(SIGNOFF_OUT)/parasitics"; exit 1; }
endef

.PHONY: exceptions-report exceptions-report-bad

exceptions-report:
	$(exceptions_inputs)
	@echo "exceptions-report: $(FINAL_DIR)/$(TOP).odb with $(EXCEPTIONS_SPEF), modes $(EXCEPTIONS_MODES)"
	@mkdir -p $(EXCEPTIONS_DIR)
	@for mode in $(EXCEPTIONS_MODES); do \
	  $(call exceptions_run,$$mode,constraints/$$mode.sdc,$(EXCEPTIONS_DIR)/$$mode.rpt); \
	  grep '^exceptions_report: ' $(EXCEPTIONS_DIR)/$$mode.log; \
	done
	@EXCEPTIONS_TOTAL="$(EXCEPTIONS_MODES:%=$(EXCEPTIONS_DIR)/%.rpt)" EXCEPTIONS_REPORT=$(EXCEPTIONS_DIR)/exceptions.rpt \
	  $(PNR) scripts/exceptions_report.tcl

# the same on copies of the functional SDC with a bad exception, which it must fail
# One copy gives the accumulate loop of lane 3 two cycles, the other makes a
# path between two core_clk registers false. That path is not the worst one to
# its endpoint, so only the look at the exception's own paths can find it.
exceptions-report-bad:
	$(exceptions_inputs)
	@echo "exceptions-report-bad: a multicycle loop and a false register path in copies of constraints/func.sdc"
	@for case in multicycle false_path; do \
	  mkdir -p $(EXCEPTIONS_BAD_DIR)/$$case && cp constraints/common.sdc constraints/func.sdc $(EXCEPTIONS_BAD_DIR)/$$case/; \
	done
	@printf '%s\n' '' '# Generated by make exceptions-report-bad: two cycles for the accumulate loop of lane 3.' \
	  'set_multicycle_path -setup 2 -from [get_cells {g_lane[3].u_lane.acc[*}] -to [get_cells {g_lane[3].u_lane.acc[*}]' \
	  >> $(EXCEPTIONS_BAD_DIR)/multicycle/func.sdc
	@printf '%s\n' '' '# Generated by make exceptions-report-bad: a false path between two core_clk registers of lane 0.' \
	  'set_false_path -from [get_cells {g_lane[0].u_lane.fraction_l1[0][5]$$_DFF_P_}] -to [get_cells {g_lane[0].u_lane.product_l2[0][21]$$_DFF_P_}]' \
	  >> $(EXCEPTIONS_BAD_DIR)/false_path/func.sdc
	@for case in multicycle false_path; do \
	  echo "exceptions-report-bad: $$case, log in $(EXCEPTIONS_BAD_DIR)/$$case/func.log"; \
	  if $(call exceptions_run,func,$(EXCEPTIONS_BAD_DIR)/$$case/func.sdc,$(EXCEPTIONS_BAD_DIR)/$$case/func.rpt); then \
	    echo "exceptions-report-bad: FAIL, the report passed the $$case copy"; exit 1; fi; \
	  grep -E '^exceptions_report: (func: problem|func FAIL|func PASS|FAIL)' $(EXCEPTIONS_BAD_DIR)/$$case/func.log; \
	done
	@grep -q '^exceptions_report: func: problem: lane 3: .* change with the exceptions' $(EXCEPTIONS_BAD_DIR)/multicycle/func.log \
	  || { echo "exceptions-report-bad: FAIL, the multicycle copy failed for another reason"; exit 1; }
	@grep -q '^exceptions_report: func: problem: E9 .* covers 1 core_clk to core_clk register endpoints' $(EXCEPTIONS_BAD_DIR)/false_path/func.log \
	  || { echo "exceptions-report-bad: FAIL, the false path copy failed for another reason"; exit 1; }
	@echo "exceptions-report-bad: PASS, the report failed both copies, as it must"

# logic power of a sign-off run by unit and by kind
# OpenROAD runs the session, since it reads sign-off's database and takes the
# pin activities as sign-off sets them. POWER_RUN names the run's folder.
POWER_RUN = $(SIGNOFF_OUT)
POWER_DIR = $(POWER_RUN)/breakdown

.PHONY: power-breakdown

power-breakdown:
	@echo "power-breakdown: the power check of $(POWER_RUN), log in $(POWER_DIR)"
	@mkdir -p $(POWER_DIR)
	@BREAKDOWN_SIGNOFF=$(POWER_RUN) BREAKDOWN_OUT=$(POWER_DIR)/cells.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/power_breakdown.tcl > $(POWER_DIR)/breakdown.log 2>&1; status=$$?; \
	  grep '^power_breakdown:' $(POWER_DIR)/breakdown.log || tail -5 $(POWER_DIR)/breakdown.log; \
	  [ $$status -eq 0 ] && grep -q '^power_breakdown: wrote' $(POWER_DIR)/breakdown.log
	scripts/power_breakdown.py $(POWER_DIR)/cells.tsv $(POWER_RUN)/power/instances.tsv \
	  --json $(POWER_DIR)/breakdown.json | tee $(POWER_DIR)/breakdown.txt

# metal-only ECO on the base layers, as a variant of its own
# The change in $(ECO)/change.eco connects free spares; the base's build is
# only read.
ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)-eco-$(ECO_NAME)

.PHONY: eco-metal eco-signoff

eco-metal: $(ECO_METAL_DIR)/$(TOP).gds

# SCAN_HOLD_MARGIN_PS overrides the hold margin of new scan links (the ECO hold
# margin and 5 ps), so that a drill can make the stage buffer them.
SCAN_HOLD_MARGIN_PS =

$(ECO_METAL_DIR)/inputs.sha256: $(FINISH_DEF) FORCE
	@test -n "$(ECO)" || { echo "eco-metal: FAIL, name the change with ECO=eco/NAME"; exit 1; }
	@$(STAMP) $@ '$(PNR) $(STREAM_GDS) $(SCAN_HOLD_MARGIN_PS)' flow/eco_metal.tcl tests/scan/scan_chains.py \
	  flow/corners.tcl flow/stream_gds.py $(FLOW_COMMON) \
	  $(FLOW_SDC_FILES) $(ECO)/change.eco $(FINISH_DEF) $(FINISH_DIR)/$(TOP).odb

$(ECO_METAL_DIR)/$(TOP).def $(ECO_METAL_DIR)/$(TOP).gds $(ECO_METAL_DIR)/$(TOP).v $(ECO_METAL_DIR)/$(TOP).spef &: \
  $(ECO_METAL_DIR)/inputs.sha256
	@mkdir -p $(ECO_METAL_DIR)/base_scan
	@tests/scan/scan_chains.py trace $(FINISH_DIR)/$(TOP).v $(ECO_METAL_DIR)/base_scan/chains.svh \
	  --describe $(ECO_METAL_DIR)/base_scan/order.tsv > $(ECO_METAL_DIR)/base_scan/trace.log \
	  || { cat $(ECO_METAL_DIR)/base_scan/trace.log; exit 1; }
	$(call run_stage,eco_metal,flow/eco_metal.tcl,$(ECO_METAL_DIR),STAGE_INPUT=$(FINISH_DIR)/$(TOP).odb \
	  FLOW_SDC=$(FLOW_SDC) ECO_CHANGE=$(ECO)/change.eco SCAN_ORDER=$(ECO_METAL_DIR)/base_scan/order.tsv \
	  $(if $(SCAN_HOLD_MARGIN_PS),SCAN_HOLD_MARGIN=$(SCAN_HOLD_MARGIN_PS)))
	@grep '^ECO:' $(ECO_METAL_DIR)/eco_metal.log
	@cat $(ECO_METAL_DIR)/timing_summary.rpt
	$(STREAM_GDS) $(ECO_METAL_DIR)/$(TOP).def $(ECO_METAL_DIR)/$(TOP).gds > $(ECO_METAL_DIR)/stream.log 2>&1 \
	  || { cat $(ECO_METAL_DIR)/stream.log; exit 1; }
	@tail -1 $(ECO_METAL_DIR)/stream.log

# sign-off of the change's layout against the base, with the same limits
# Only the checks that a change in metal can break run: the frozen base, the
# netlist against the change's synthesis, timing and routing.
SIGNOFF_JOBS = $(THREADS)
ECO_SIGNOFF_CONFIG = signoff/$(TOP)_eco.toml
ECO_SIGNOFF_CHECKS = frozen,equiv,timing,routing

eco-signoff: eco-metal $(ECO_DESIGN) $(ECO_SYNTH_NETLIST)
	@echo "eco-signoff: signoff checks $(ECO_SIGNOFF_CHECKS) of $(ECO) into $(ECO_SIGNOFF_OUT)"
	signoff run $(ECO_SIGNOFF_CONFIG) -D eco=$(ECO_NAME) -j $(SIGNOFF_JOBS) --only $(ECO_SIGNOFF_CHECKS) \
	  $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)
