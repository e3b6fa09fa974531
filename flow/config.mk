# virtio_rx layout settings

# Design and inputs
export DESIGN_NAME = virtio_rx
export DESIGN_NICKNAME = virtio_rx
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(VIRTIO_RX_NETLIST)
export SDC_FILE = $(VIRTIO_RX_SDC)
export FLOW_DIR = $(VIRTIO_RX_ROOT)/flow

# Libraries and corners
# The slow corner gives the synthesis view; timing repair sees both corners.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline comes from flow/floorplan.py at each run until it is frozen in flow/outline.mk.
ifneq ($(wildcard $(FLOW_DIR)/outline.mk),)
include $(FLOW_DIR)/outline.mk
else
-include $(VIRTIO_RX_BUILD)/floorplan/outline.mk
endif
# Pins are placed by script with the outline, which also keeps the flow's pin placer from moving them.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
# The write data registers stand in a region this deep along their pin band
export PORT_REGISTER_DEPTH_UM = 15
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/m7_reserve.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(VIRTIO_RX_BUILD)/scan_chains.txt
export SCAN_BAND_UM = 20
# Margins are in ps. The hold margin covers the 5 ps that revision B0 adds to the hold uncertainty and the
# difference between estimated and extracted parasitics.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
# Transition and load are repaired 30% and 20% inside their limits at every stage. The routed wires add to the
# estimates, and revision B0 lowers the data transition limit from 150 ps to 110 ps.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# The routed repair aims at margins of its own, since the flow passes the two above only to the stages before
# routing. Sign-off read setup 6 ps worse than the router's extraction on r09, 19 ps on r16 and 18.6 ps on r19,
# so it aims 25 ps on.
export ROUTED_SETUP_MARGIN = 25
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Clock tree
# Timing repair waits for the hook, which reads the constraints again once the tree exists.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CLOCK_REPORT_TCL = $(VIRTIO_RX_ROOT)/scripts/clock_report.tcl
export FLOW_CONSTRAINTS = $(VIRTIO_RX_SDC)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_PS = 10
# The last balance of the stage aims at clk this much later than ctrl_clk, within the target. Routing moved
# r25's difference by -6.7 ps at the slow corner, and the fast corner read 2.6 ps more than the slow one, so
# this aim puts both routed corners nearest zero. It tries these cells at the earlier root.
export CLOCK_BALANCE_AIM_PS = 5
export CLOCK_BALANCE_TARGET_PS = 3
export CLOCK_BALANCE_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L
# The routed layout balances the means again by threshold-flavour swaps on the root chains
# (flow/route_balance.tcl): routing moved the slow corner's difference by -12.8 ps on r30 and -8.0 ps on r28.
# The aim is for the slow corner; the fast one read 2.7 ps lower when r30's slow difference was swapped to -0.1.
export ROUTE_BALANCE_TCL = $(FLOW_DIR)/route_balance.tcl
export ROUTE_BALANCE_AIM_PS = 0
export ROUTE_BALANCE_TARGET_PS = 2
# A clock gate whose enable misses setup drives its registers straight if they are this many or fewer and
# stand with it in a box of this half perimeter, and takes delay buffers of this cell in front of its clock
# pin while they help. Wider groups kept clock slews of 180 to 310 ps without their branch (r10, r13, r14).
export LATE_GATE_SINKS = 24
export LATE_GATE_SPAN_UM = 20
export LATE_GATE_DELAY_CELL = BUFx2_ASAP7_75t_L
# Sign-off holds registers on port paths to 5% of the period or 30 ps around the clock's mean arrival. Registers
# that the sign-off configuration lists as clocked apart for pin timing are named here; there are none.
export PORT_REGISTER_WINDOW_PS = 25
export PORT_REGISTER_OFFSET =
# Registers with less setup slack than this after the tree's repair take delay buffers of this cell on their clock
# pins until they stand this far after the clock's mean, while that raises the worse of their capture and launch
# slack and keeps them inside the window above.
export USEFUL_SKEW_SLACK_PS = 10
export USEFUL_SKEW_TARGET_PS = 10
export USEFUL_SKEW_DELAY_CELL = BUFx2_ASAP7_75t_L
# SRAM clock buffers move to an earlier net of the register tree until their macro's input hold slack reaches
# the margin plus this much, while their input slew stays under the branch limit and the input setup slack above
# the floor.
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_DRIVER = BUFx12_ASAP7_75t_L
export SRAM_HOLD_EXTRA_PS = 10
export SRAM_BRANCH_SLEW_PS = 75
export SRAM_SETUP_FLOOR_PS = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
# Clock nets whose sinks see more than this at global route get the strongest buffer, or the stronger clock gate,
# as their driver
export CLOCK_SLOW_SLEW_PS = 75
export CLOCK_STRONG_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_STRONG_GATE = ICGx4_ASAP7_75t_L
# Detailed routing follows the guides of OpenROAD's global route (flow/global_route_guides.tcl), written by the
# make rule between the global and detailed route stages; this stage's own incremental route ends with gcell
# edges over the adjusted capacity (tools/README.rst), OpenROAD's with none on r30's placement.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_guides.tcl
export ROUTE_GUIDE_FILE = $(VIRTIO_RX_BUILD)/route/detailed_route.guide
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_check.tcl

# Reports
export SKIP_REPORT_METRICS = 1
