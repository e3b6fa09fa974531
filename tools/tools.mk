# Tool commands and rules

DESIGN ?= virtio_rx
BUILD ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
TOOL_THREADS ?= 8

# Tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# Place and route settings
# High effort adds setup repair and places new logic again. The routed design gets a repair of its own on
# extracted wires (tools/route_repair.tcl), sourced by flow/route_check.tcl.
export PNR_EFFORT = high
export ROUTE_REPAIR_TCL = $(CURDIR)/tools/route_repair.tcl
# The revision B0 ECO script, run on the routed A0 database
B0_ECO_TCL = tools/b0_eco.tcl

# Simulator commands
POPPY_SIM = $(POPPY) sim
POPPY_VERILATE = $(POPPY) verilate

# Slow corner libraries
# LVT is read first and gives the flops; the macros come last.
TOOL_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOOL_CELL_LIBS = $(TOOL_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT RVT SLVT,$(TOOL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(TOOL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(TOOL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(TOOL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
TOOL_MACRO_LIBS = $(TOOL_LIB_DIR)/fakeram_256x128.lib $(TOOL_LIB_DIR)/fakeram7_64x256.lib \
  $(TOOL_LIB_DIR)/fakeregfile_64x64.lib

# Synthesis
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC ?= constraints/func.sdc
SLVT_LIMIT ?= 35
# Top parameter overrides as NAME=VALUE words, none by default
SYNTH_PARAMETERS ?=
SYNTH_CMD = FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) \
  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" RTL_FILES="$(RTL_FILES)" $(GATESYN) tools/synth.tcl

.PHONY: tools synth slvt equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "synth: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log
	$(PYTHON) scripts/slvt_share.py $@ --limit $(SLVT_LIMIT) | tee $(SYNTH_DIR)/slvt.txt

# SLVT share of the last netlist
SLVT_NETLIST ?= $(SYNTH_NETLIST)
slvt: $(SLVT_NETLIST)
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLIST) --limit $(SLVT_LIMIT)

# Check that the tools are installed
tools:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$($$tool --version 2>&1 | head -n 1)"; \
	done

# Router messages about constraints that match nothing
ROUTER_SDC_MESSAGES = tools/sdc_unmatched.txt

# Four-state simulation of a netlist
XPROP_SIMULATOR = $(POPPY) sim -nospecify --threads 2

# Equivalence of a netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the resolved
# build folder with its inputs one level down. Scan outputs leave both designs; scan_en is held at 0.
EQUIV_NETLIST ?= $(BUILD)/route/$(DESIGN).v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(shell realpath -m $(BUILD)/equiv)
EQUIV_WALL ?= 1200
EQUIV_THREADS ?= $(TOOL_THREADS)
# The layout swaps in scan flops and resizes cells of every threshold voltage.
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(TOOL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(TOOL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(TOOL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(TOOL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(TOOL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
tool_comma := ,
tool_empty :=
tool_space := $(tool_empty) $(tool_empty)
EQUIV_LIBERTY = $(subst $(tool_space),$(tool_comma) ,$(strip $(foreach lib,$(EQUIV_CELL_LIBS) $(TOOL_MACRO_LIBS),'$(lib)')))

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@echo "equiv: $(EQUIV_NETLIST) against $(words $(RTL_FILES)) RTL files in $(EQUIV_DIR)"
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the reference"
	@$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(TOOL_CELL_LIBS) $(TOOL_MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@grep -E '^(x|undriven|full_case|parallel_case|z|latch|stop) ' $(EQUIV_DIR)/in/ref.findings \
	  | sed 's/^/equiv: finding /' || true
	@$(PYTHON) tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --top $(DESIGN) --port scan_out
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" -e "/^#/d" tools/eqcheck_job.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving, log in $(EQUIV_DIR)/run.log"
	@cd $(EQUIV_DIR) && start=$$(date +%s) && status=0 && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -E 'Verdict|diagnosis' run.log | head -n 12; \
	  echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status

# Equivalence of the B0 netlist with the A0 netlist
# Registers pair one to one and every port is compared, scan and test ports included.
B0_EQUIV_GOLDEN ?= $(BUILD)/final/$(DESIGN).v
B0_EQUIV_NETLIST ?= $(BUILD)/b0/$(DESIGN).v
B0_EQUIV_DIR ?= $(shell realpath -m $(BUILD)/b0_equiv)

.PHONY: b0-equiv
b0-equiv: $(B0_EQUIV_GOLDEN) $(B0_EQUIV_NETLIST)
	@echo "b0-equiv: $(B0_EQUIV_NETLIST) against $(B0_EQUIV_GOLDEN) in $(B0_EQUIV_DIR)"
	@rm -rf $(B0_EQUIV_DIR)
	@mkdir -p $(B0_EQUIV_DIR)/in
	@cp $(B0_EQUIV_GOLDEN) $(B0_EQUIV_DIR)/in/a0.v
	@cp $(B0_EQUIV_NETLIST) $(B0_EQUIV_DIR)/in/b0.v
	@sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" -e "/^#/d" tools/eqcheck_b0_job.yaml.in > $(B0_EQUIV_DIR)/job.yaml
	@echo "b0-equiv: proving, log in $(B0_EQUIV_DIR)/run.log"
	@cd $(B0_EQUIV_DIR) && start=$$(date +%s) && status=0 && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -E 'Verdict|diagnosis' run.log | head -n 12; \
	  echo "b0-equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status

# One port's worst hold path in the views read-back's timer (OpenROAD) and in laypnr, which writes the
# views' Liberty, with the arcs of named cells; each log ends in build/.../checks/hold_trace
TRACE_PORT ?= rx_axis_tvalid
TRACE_CLOCK ?= clk
TRACE_CORNER ?= slow
TRACE_VIEWS ?= $(BUILD)/views
TRACE_CELLS ?=
TRACE_FROM_PIN ?= B2
TRACE_TO_PIN ?= Y
TRACE_DIR ?= $(BUILD)/checks/hold_trace

.PHONY: hold-trace
hold-trace: $(TRACE_VIEWS)/$(DESIGN).sdc
	@mkdir -p $(TRACE_DIR)
	@for timer in $(OPENROAD) $(LAYPNR); do \
	  log=$(TRACE_DIR)/$(TRACE_PORT)_$(TRACE_CORNER)_$$(basename $$timer).log; \
	  echo "hold-trace: $(TRACE_PORT) at $(TRACE_CORNER) in $$timer, log in $$log"; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(TRACE_CORNER) NETLIST=$(TRACE_VIEWS)/$(DESIGN).v \
	    SPEF_FILE=$(TRACE_VIEWS)/$(DESIGN)_$(TRACE_CORNER).spef SDC_FILE=$(TRACE_VIEWS)/$(DESIGN).sdc \
	    PORT='$(TRACE_PORT)' CLOCK=$(TRACE_CLOCK) CELLS='$(TRACE_CELLS)' FROM_PIN=$(TRACE_FROM_PIN) TO_PIN=$(TRACE_TO_PIN) \
	    WORK_DIR=$(TRACE_DIR)/$$(basename $$timer) \
	    $$timer -no_init -exit scripts/port_hold_path.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  grep -q '^port_hold_path: done' $$log || { echo "hold-trace: $$log did not finish"; exit 1; }; \
	  grep -m 1 'data arrival time' $$log; grep -m 1 'slack (' $$log; \
	done
