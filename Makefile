# virtio_rx build

DESIGN := virtio_rx
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
NUM_CORES := 8

include tools/tools.mk
# OpenROAD itself: pictures, view read-back and the global route of the guides
OPENROAD ?= openroad
-include model/model.mk

NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),$(BUILD)/synth/$(DESIGN).v)
# The layout reads the functional constraints with an early arrival on the reset pins (constraints/layout_resets.sdc)
FLOW_SDC ?= $(BUILD)/constraints/func_layout.sdc
LAYOUT_SDC_PARTS := constraints/func.sdc constraints/layout_resets.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS := $(BUILD)/orfs/results/asap7/$(DESIGN)/base
LOGS := $(BUILD)/orfs/logs/asap7/$(DESIGN)/base
REPORTS := $(BUILD)/orfs/reports/asap7/$(DESIGN)/base
# Guides of detailed routing, from OpenROAD's global route of the repaired placement (flow/global_route_guides.tcl)
ROUTE_GUIDES := $(BUILD)/route/detailed_route.guide

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(DONT_USE)" GENERATE_ARTIFACTS_ON_FAILURE=0 \
  VIRTIO_RX_ROOT=$(CURDIR) VIRTIO_RX_BUILD=$(CURDIR)/$(BUILD) \
  VIRTIO_RX_NETLIST=$(abspath $(NETLIST)) VIRTIO_RX_SDC=$(abspath $(FLOW_SDC))

# Write a stage's database as DEF in a fresh session
WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(OPENROAD_EXE) -exit scripts/write_def.tcl > $(2).log 2>&1

# Write a stage's database as a Verilog netlist without physical cells
WRITE_NETLIST = ODB_FILE=$(1) VERILOG_FILE=$(2) $(OPENROAD_EXE) -exit scripts/write_netlist.tcl > $(2).log 2>&1

# Join the layout's constraints
$(BUILD)/constraints/func_layout.sdc: $(LAYOUT_SDC_PARTS)
	@mkdir -p $(dir $@)
	cat $^ > $@

# Rewrite a hash file only when the content of its inputs changes
define hash_inputs
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) flow/config.mk flow/floorplan.py flow/layer_rc.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/m7_reserve.tcl \
  $(wildcard flow/outline.mk tools/tools.mk)
PLACE_INPUTS := $(STAMPS)/floorplan.sha flow/scan_stitch.tcl
CTS_INPUTS := $(STAMPS)/place.sha flow/cts.tcl flow/cts_post.tcl scripts/clock_report.tcl
ROUTE_INPUTS := $(STAMPS)/cts.sha flow/grt_post.tcl flow/global_route_guides.tcl flow/route_guides.tcl flow/route_check.tcl \
  flow/route_balance.tcl tools/route_repair.tcl
FINAL_INPUTS := $(STAMPS)/route.sha
VIEWS_INPUTS := $(STAMPS)/final.sha scripts/write_spef.tcl scripts/lef_open_tracks.py scripts/liberty_derate.py

.PHONY: flow floorplan place cts route final views views-b0 picture check-floorplan timing b0 b0-budget FORCE

flow: route

# Stage hashes
$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))
$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	$(call hash_inputs,$(PLACE_INPUTS))
$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	$(call hash_inputs,$(CTS_INPUTS))
$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))
$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	$(call hash_inputs,$(FINAL_INPUTS))
$(STAMPS)/views.sha: $(VIEWS_INPUTS) FORCE
	$(call hash_inputs,$(VIEWS_INPUTS))

# Floorplan, macros, pins, grid and scan flops
floorplan: $(BUILD)/floorplan/$(DESIGN).def
$(BUILD)/floorplan/$(DESIGN).def: $(STAMPS)/floorplan.sha
	@test -n "$(OPENROAD_EXE)" || (echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1)
	@echo "floorplan: sizing the outline"
	@mkdir -p $(BUILD)/floorplan $(RESULTS) $(LOGS)
	python3 flow/floorplan.py --netlist $(NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --lef ,$(MACRO_LEFS)) --output $(BUILD)/floorplan/outline.mk
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call WRITE_DEF,$(RESULTS)/2_floorplan.odb,$@)

# Placement and scan stitching
place: $(BUILD)/place/$(DESIGN).def
$(BUILD)/place/$(DESIGN).def: $(BUILD)/floorplan/$(DESIGN).def $(STAMPS)/place.sha
	@mkdir -p $(BUILD)/place
	$(ORFS) do-place
	$(call WRITE_DEF,$(RESULTS)/3_place.odb,$@)

# Clock tree
cts: $(BUILD)/cts/$(DESIGN).def
$(BUILD)/cts/$(DESIGN).def: $(BUILD)/place/$(DESIGN).def $(STAMPS)/cts.sha
	@mkdir -p $(BUILD)/cts
	$(ORFS) do-cts
	$(call WRITE_DEF,$(RESULTS)/4_cts.odb,$@)

# Global and detailed routing
route: $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).v
$(BUILD)/route/$(DESIGN).def: $(BUILD)/cts/$(DESIGN).def $(STAMPS)/route.sha
	@mkdir -p $(BUILD)/route
	@echo "route: global and detailed routing"
	@rm -f $(REPORTS)/5_route_drc.rpt
	$(ORFS) do-5_1_grt
	@echo "route: global route for the guides of detailed routing, log in $(BUILD)/route/global_route_guides.log"
	$(call WRITE_DEF,$(RESULTS)/5_1_grt.odb,$(BUILD)/route/5_1_grt.def)
	@rm -f $(ROUTE_GUIDES)
	@PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/route/5_1_grt.def SDC_FILE=$(RESULTS)/5_1_grt.sdc \
	  GUIDE_FILE=$(ROUTE_GUIDES) CONGESTION_REPORT=$(REPORTS)/congestion_guides.rpt NUM_THREADS=$(NUM_CORES) \
	  SIGNAL_LAYERS=$(call config_value,MIN_ROUTING_LAYER)-$(call config_value,MAX_ROUTING_LAYER) \
	  CLOCK_LAYERS=$(call config_value,MIN_CLK_ROUTING_LAYER)-$(call config_value,MAX_ROUTING_LAYER) \
	  LAYER_ADJUSTMENT=$(call config_value,ROUTING_LAYER_ADJUSTMENT) \
	  $(OPENROAD) -exit flow/global_route_guides.tcl > $(BUILD)/route/global_route_guides.log 2>&1 \
	  || { tail -n 20 $(BUILD)/route/global_route_guides.log; exit 1; }
	@grep -A12 'Final congestion report' $(BUILD)/route/global_route_guides.log
	@test -s $(ROUTE_GUIDES) || { echo "route: no guides in $(ROUTE_GUIDES)"; exit 1; }
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@test -f $(REPORTS)/5_route_drc.rpt || { echo "route: the router wrote no violation report"; exit 1; }
	$(call WRITE_DEF,$(RESULTS)/5_route.odb,$@)
$(BUILD)/route/$(DESIGN).v: $(BUILD)/route/$(DESIGN).def
	@echo "route: writing the routed netlist"
	$(call WRITE_NETLIST,$(RESULTS)/5_route.odb,$@)

# Final database, GDS and DEF
final: $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/route/$(DESIGN).def $(STAMPS)/final.sha
	@mkdir -p $(BUILD)/final
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.def $(BUILD)/final/$(DESIGN).def
	cp $(RESULTS)/6_final.v $(BUILD)/final/$(DESIGN).v
	cp $(RESULTS)/6_final.gds $@

# Hand-off views, each corner's timing written in a session of its own
# $(1) results folder, $(2) flow variant's make command, $(3) final folder, $(4) views folder
define write_views
	@mkdir -p $(4)
	@echo "views: timing views of $(1)/6_final.odb into $(4), without the ports' driving cells"
	cp $(1)/6_final.odb $(1)/7_views.odb
	cp $(1)/6_final.spef $(1)/7_views.spef
	grep -v '^set_driving_cell' $(1)/6_final.sdc > $(1)/7_views.sdc
	$(2) ABSTRACT_SOURCE=7_views CORNERS=slow do-generate_abstract
	$(2) ABSTRACT_SOURCE=7_views CORNERS=fast do-generate_abstract
	for corner in slow fast; do \
	  ODB_FILE=$(1)/6_final.odb SPEF_CORNER=$$corner RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    SPEF_FILE=$(4)/$(DESIGN)_$$corner.spef $(OPENROAD_EXE) -exit scripts/write_spef.tcl \
	    > $(4)/$(DESIGN)_$$corner.spef.log 2>&1 || exit 1; \
	done
	@echo "views: LEF with M7 open over the reserved tracks, Liberty with the SDC's derates on clock-to-output arcs"
	$(PYTHON) scripts/lef_open_tracks.py $(1)/$(DESIGN).lef --def $(3)/$(DESIGN).def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef-library $(CELL_LEFS) $(MACRO_LEFS) \
	  -o $(4)/$(DESIGN).lef
	for corner in slow fast; do \
	  $(PYTHON) scripts/liberty_derate.py $(1)/$(DESIGN)_$$corner.lib --sdc $(1)/7_views.sdc \
	    -o $(4)/$(DESIGN)_$$corner.lib || exit 1; \
	done
	cp $(3)/$(DESIGN).gds $(3)/$(DESIGN).v $(4)/
	for mode in $(MODES); do cp constraints/$$mode.sdc $(4)/$(DESIGN)_$$mode.sdc; done
	cp $(1)/6_final.sdc $(4)/$(DESIGN).sdc
endef
MODES := func shift capture

views: $(BUILD)/views/$(DESIGN).sdc
$(BUILD)/views/$(DESIGN).sdc: $(BUILD)/final/$(DESIGN).gds $(STAMPS)/views.sha
	$(call write_views,$(RESULTS),$(ORFS),$(BUILD)/final,$(BUILD)/views)

# Revision B0
# The ECO repairs hold and transition under the B0 rules on the routed A0 database, with the clock tree,
# registers and macros held, and the flow's own finishing steps then give B0 its fill, reports and GDS.
B0_RESULTS := $(BUILD)/orfs/results/asap7/$(DESIGN)/b0
B0_SDC := constraints/b0_aging.sdc
B0_ROUNDS ?= 3
B0_HOLD_MARGIN ?= 5
# Percent below the B0 data transition limit that the ECO repairs to
B0_SLEW_MARGIN ?= 5
B0_INPUTS := $(STAMPS)/final.sha $(FLOW_SDC) $(B0_SDC) $(B0_ECO_TCL)
ORFS_B0 = $(subst FLOW_VARIANT=base,FLOW_VARIANT=b0,$(ORFS))
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

$(STAMPS)/b0.sha: $(B0_INPUTS) FORCE
	$(call hash_inputs,$(B0_INPUTS))

b0: $(BUILD)/b0/$(DESIGN).gds
$(BUILD)/b0/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds $(STAMPS)/b0.sha
	@mkdir -p $(BUILD)/b0 $(B0_RESULTS) $(BUILD)/orfs/logs/asap7/$(DESIGN)/b0
	@echo "b0: ECO on $(RESULTS)/6_final.odb, log in $(BUILD)/b0/eco.log"
	cat $(RESULTS)/6_final.sdc $(B0_SDC) > $(B0_RESULTS)/5_route.sdc
	@IN_ODB=$(RESULTS)/6_final.odb OUT_ODB=$(B0_RESULTS)/5_route.odb SDC_FILES="$(FLOW_SDC) $(B0_SDC)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_CORES) ROUNDS=$(B0_ROUNDS) HOLD_MARGIN=$(B0_HOLD_MARGIN) SLEW_MARGIN_PCT=$(B0_SLEW_MARGIN) \
	  SIGNAL_LAYERS=$(call config_value,MIN_ROUTING_LAYER)-$(call config_value,MAX_ROUTING_LAYER) \
	  CLOCK_LAYERS=$(call config_value,MIN_CLK_ROUTING_LAYER)-$(call config_value,MAX_ROUTING_LAYER) \
	  LAYER_ADJUSTMENT=$(call config_value,ROUTING_LAYER_ADJUSTMENT) \
	  $(OPENROAD_EXE) -exit $(B0_ECO_TCL) > $(BUILD)/b0/eco.log 2>&1 || { tail -n 20 $(BUILD)/b0/eco.log; exit 1; }
	@grep '^b0_eco:' $(BUILD)/b0/eco.log
	$(ORFS_B0) do-finish do-gds
	cp $(B0_RESULTS)/6_final.def $(BUILD)/b0/$(DESIGN).def
	cp $(B0_RESULTS)/6_final.v $(BUILD)/b0/$(DESIGN).v
	cp $(B0_RESULTS)/6_final.gds $@

# B0 hand-off views
# Each mode's SDC is A0's with the B0 aging rules after it.
views-b0: $(BUILD)/b0_views/$(DESIGN).sdc
$(BUILD)/b0_views/$(DESIGN).sdc: $(BUILD)/b0/$(DESIGN).gds $(STAMPS)/views.sha
	$(call write_views,$(B0_RESULTS),$(ORFS_B0),$(BUILD)/b0,$(BUILD)/b0_views)
	for mode in $(MODES); do cat $(B0_SDC) >> $(BUILD)/b0_views/$(DESIGN)_$$mode.sdc; done

# Read the hand-off views back against the final layout
.PHONY: check-views check-views-b0
check-views: $(BUILD)/views/$(DESIGN).sdc
	$(PYTHON) scripts/check_views.py $(BUILD)/views --def $(BUILD)/final/$(DESIGN).def \
	  --work $(CHECKS)/views --threads 4 --openroad $(OPENROAD)
check-views-b0: $(BUILD)/b0_views/$(DESIGN).sdc
	$(PYTHON) scripts/check_views.py $(BUILD)/b0_views --def $(BUILD)/b0/$(DESIGN).def \
	  --work $(CHECKS)/b0_views --threads 4 --openroad $(OPENROAD)

# Hold the B0 changes to their budget against the A0 layout
b0-budget: $(BUILD)/b0/$(DESIGN).gds
	$(PYTHON) scripts/b0_budget.py --start $(BUILD)/final/$(DESIGN).def --final $(BUILD)/b0/$(DESIGN).def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

# Layout picture of the latest stage
PICTURE_DEF = $(lastword $(wildcard $(BUILD)/place/$(DESIGN).def $(BUILD)/cts/$(DESIGN).def \
  $(BUILD)/route/$(DESIGN).def $(BUILD)/final/$(DESIGN).def))
picture: $(BUILD)/place/$(DESIGN).def scripts/layout_picture.tcl
	@mkdir -p $(BUILD)/picture doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PICTURE_DEF) PICTURE_WIDTH=800 \
	  PNG_FILE=doc/images/$(DESIGN)_layout.png openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(BUILD)/picture/$(DESIGN).log 2>&1
	@tail -n 1 $(BUILD)/picture/$(DESIGN).log

# Slow-corner timing of one stage (STAGE = place, cts or route)
STAGE ?= place
STAGE_ODB = $(RESULTS)/$(if $(filter place,$(STAGE)),3_place,$(if $(filter cts,$(STAGE)),4_cts,5_route)).odb
timing:
	@mkdir -p $(BUILD)/timing
	SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" ODB_FILE=$(STAGE_ODB) SDC_FILE=$(FLOW_SDC) \
	  LAYER_RC_TCL=flow/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) CLOCKS_BUILT=$(if $(filter place,$(STAGE)),0,1) \
	  $(OPENROAD_EXE) -exit scripts/stage_timing.tcl > $(BUILD)/timing/$(STAGE).txt 2>&1
	@grep -A1 -E "^(worst slack|tns)" $(BUILD)/timing/$(STAGE).txt || tail -n 5 $(BUILD)/timing/$(STAGE).txt

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def \
	  --floorplan-def $(BUILD)/floorplan/$(DESIGN).def --chains $(BUILD)/scan_chains.txt --config flow/config.mk \
	  --pending signoff/pending $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

# Sign-off command and its folders
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
# A whole run took 15 to 22 GB and two and a quarter hours on six threads at this size (r22). Its design
# rule windows and mutants run one thread each, so the run takes twelve to shorten its time.
SIGNOFF_FULL_CORES ?= 12
CHECKS := $(BUILD)/checks

.PHONY: ci function early route-report flow-gate scan-shift xprop b0-impact clock-balance check-outline signoff

# Lint: no register written from blocks on different clocks (design review, G2)
# Verilator's full lint reports such a register as MULTIDRIVEN; the other lint classes are not judged here.
# An error of the linter fails the check as well.
LINT_LOG := $(BUILD)/lint/lint.log
.PHONY: lint
lint:
	@mkdir -p $(dir $(LINT_LOG))
	@verilator --lint-only -Wall -Wno-fatal --top-module $(DESIGN) rtl/*.sv sim/*.sv > $(LINT_LOG) 2>&1 \
	  || { echo "lint: the linter stopped, log in $(LINT_LOG)"; tail -n 5 $(LINT_LOG); exit 1; }
	@if grep -q '^%Error' $(LINT_LOG); then echo "lint: errors in $(LINT_LOG)"; exit 1; fi
	@if grep '^%Warning-MULTIDRIVEN' $(LINT_LOG); then echo "lint: FAIL, registers driven from several clocks"; exit 1; fi
	@echo "lint: PASS, no register driven from several clocks ($$(grep -c '^%Warning' $(LINT_LOG)) other lint warnings not judged)"

# The bench with the checks that read the design's registers, and the directed runs of tests/inside
INSIDE_RUNS := "+test=workload" "+test=records" "+test=drops" "+test=park_wrap" "+test=replay" "+test=offsets" \
  "+test=resets" "+test=sync" "+test=control" "+test=early_free" "+test=stress +seed=1" "+test=stress +seed=2" \
  "+test=w_rate" "+test=bready" "+test=hit_replay" "+test=aw_queue" "+test=replay_count"
.PHONY: inside
inside:
	@echo "inside: the bench with tests/inside into $(BUILD)/tb_inside"
	BENCH_INSIDE=1 BENCH_BUILD=$(BUILD)/tb_inside bash tb/run_bench.sh $(INSIDE_RUNS)

# Function checks of the sign-off command
function:
	@echo "function: lock, design, bench, coverage and mutants into $(BUILD)/signoff_function"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_function

# Constraints and taps of the placed design
early: $(BUILD)/place/$(DESIGN).def
	@echo "early: constraints and taps of $(BUILD)/place/$(DESIGN).def"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/place/$(DESIGN).def \
	  --out $(BUILD)/signoff_early

# Timing, connections, macros and router violations of the routed design
ROUTE_REPORT := $(BUILD)/route_report/route_report.txt
route-report: $(ROUTE_REPORT)
$(ROUTE_REPORT): $(BUILD)/route/$(DESIGN).def scripts/route_report.tcl
	@mkdir -p $(dir $@)
	@echo "route-report: extracted timing and checks of $(RESULTS)/5_route.odb, log in $(basename $@).log"
	@rm -f $@
	@ODB_FILE=$(RESULTS)/5_route.odb SDC_FILE=$(FLOW_SDC) DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
	  REPORT_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_CORES) \
	  $(OPENROAD_EXE) -exit scripts/route_report.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }
	@grep '^route_report:' $(basename $@).log

# Hold the routed design to the bars, less the pending rows
flow-gate: $(ROUTE_REPORT)
	$(PYTHON) scripts/flow_gate.py $(ROUTE_REPORT) --design $(DESIGN) --pending signoff/pending \
	  --logs $(LOGS) --sdc-messages $(ROUTER_SDC_MESSAGES) --guides-log $(BUILD)/route/global_route_guides.log

# Shift through every scan chain of the final netlist
scan-shift: $(BUILD)/final/$(DESIGN).gds
	$(PYTHON) scripts/scan_shift.py $(BUILD)/final/$(DESIGN).v --chains $(BUILD)/scan_chains.txt \
	  --work $(CHECKS)/scan_shift

# No unknown control output after reset, four-state
XPROP_NETLIST ?= $(BUILD)/final/$(DESIGN).v
xprop: $(BUILD)/final/$(DESIGN).gds
	XPROP_SIMULATOR="$(XPROP_SIMULATOR)" $(PYTHON) scripts/xprop_reset.py $(XPROP_NETLIST) \
	  --work $(CHECKS)/xprop_reset

# Work that the B0 rules leave to an ECO
b0-impact: $(BUILD)/views/$(DESIGN).sdc
	@mkdir -p $(CHECKS)/b0_impact
	@echo "b0-impact: log in $(CHECKS)/b0_impact.log"
	@DEF_FILE=$(BUILD)/final/$(DESIGN).def SPEF_SLOW=$(BUILD)/views/$(DESIGN)_slow.spef \
	  SPEF_FAST=$(BUILD)/views/$(DESIGN)_fast.spef SDC_FILE=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_DIR=$(CHECKS)/b0_impact NUM_THREADS=4 $(OPENROAD) -exit scripts/b0_impact.tcl \
	  > $(CHECKS)/b0_impact.log 2>&1 || { tail -n 20 $(CHECKS)/b0_impact.log; exit 1; }
	@grep '^b0_impact:' $(CHECKS)/b0_impact.log

# Die area, rows and pins against release 1.1
# The block is a drop-in replacement, so every pin keeps its layer, position and size.
OUTLINE_REFERENCE := runs/release_1_1_outline.txt
OUTLINE_DEF ?= $(BUILD)/route/$(DESIGN).def
check-outline:
	$(PYTHON) scripts/outline_pins.py check $(OUTLINE_REFERENCE) $(OUTLINE_DEF)

# Clock insertion balance at both corners
clock-balance: $(BUILD)/views/$(DESIGN).sdc
	@mkdir -p $(CHECKS)
	@for corner in slow fast; do \
	  echo "clock-balance: $$corner corner, log in $(CHECKS)/clock_balance_$$corner.log"; \
	  DEF_FILE=$(BUILD)/final/$(DESIGN).def SPEF_FILE=$(BUILD)/views/$(DESIGN)_$$corner.spef CORNER=$$corner \
	    SDC_FILE=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=4 $(OPENROAD) -exit scripts/clock_balance.tcl \
	    > $(CHECKS)/clock_balance_$$corner.log 2>&1 || { tail -n 20 $(CHECKS)/clock_balance_$$corner.log; exit 1; }; \
	  grep '^clock_balance:' $(CHECKS)/clock_balance_$$corner.log; \
	done

# Whole sign-off runs and the project's own checks
# Every check runs and the target fails at the end if any of them failed. The two sign-off runs go one after
# the other, since each takes 15 to 22 GB at six threads and more at twelve.
OWN_CHECKS := check-floorplan check-outline slvt scan-shift xprop b0-impact clock-balance check-views
SIGNOFF_RECORD ?= --record
# Both runs record their figures in runs/signoff.csv, each under its configuration's name.
# SIGNOFF_RELEASE=--release applies the release bars to both runs
SIGNOFF_RELEASE ?=
signoff: views
	@echo "signoff: revision A0 into build/signoff/$(DESIGN)"
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff/$(DESIGN) \
	  || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/final/$(DESIGN).v || failed="$$failed equiv"; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check SLVT_NETLIST=$(BUILD)/final/$(DESIGN).v OUTLINE_DEF=$(BUILD)/final/$(DESIGN).def \
	    || failed="$$failed $$check"; \
	done; \
	echo "signoff: revision B0 into build/signoff/$(DESIGN)_b0"; \
	if $(MAKE) --no-print-directory b0 views-b0; then \
	  $(MAKE) --no-print-directory b0-equiv || failed="$$failed b0-equiv"; \
	  $(MAKE) --no-print-directory b0-budget || failed="$$failed b0-budget"; \
	  $(MAKE) --no-print-directory check-views-b0 || failed="$$failed check-views-b0"; \
	  $(MAKE) --no-print-directory check-outline OUTLINE_DEF=$(BUILD)/b0/$(DESIGN).def || failed="$$failed b0-check-outline"; \
	  $(SIGNOFF) run signoff/$(DESIGN)_b0.toml -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff/$(DESIGN)_b0 \
	    || failed="$$failed b0-sign-off"; \
	else \
	  failed="$$failed b0"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed for A0 and B0"

# Continuous integration
# The function checks need no layout, so they run beside the layout steps, which stop at the first failure.
# Their cores and the flow's together fill the machine's 15.
CI_FUNCTION_CORES ?= 7
CI_LAYOUT_STEPS := lint synth route check-floorplan check-outline early flow-gate equiv inside
ci:
	@mkdir -p $(BUILD)
	@echo "ci: tools"
	@$(MAKE) --no-print-directory tools || { echo "ci: tools failed"; exit 1; }
	@echo "ci: function, beside the layout steps, log in $(BUILD)/ci_function.log"
	@start=$$(date +%s); \
	( $(MAKE) --no-print-directory function SIGNOFF_CORES=$(CI_FUNCTION_CORES) > $(BUILD)/ci_function.log 2>&1; \
	  echo $$? > $(BUILD)/ci_function.status ) & \
	function_job=$$!; \
	failed=""; \
	for step in $(CI_LAYOUT_STEPS); do \
	  step_start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step SIGNOFF_CORES=$(CI_FUNCTION_CORES); then \
	    echo "ci: $$step passed in $$(( $$(date +%s) - step_start )) s"; \
	  else \
	    echo "ci: $$step failed after $$(( $$(date +%s) - step_start )) s"; failed="$$step"; break; \
	  fi; \
	done; \
	echo "ci: waiting for function"; \
	wait $$function_job; \
	cat $(BUILD)/ci_function.log; \
	if [ "$$(cat $(BUILD)/ci_function.status 2>/dev/null)" != "0" ]; then \
	  echo "ci: function failed"; failed="$$failed function"; \
	else \
	  echo "ci: function passed"; \
	fi; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	echo "ci: all steps passed in $$(( $$(date +%s) - start )) s"
