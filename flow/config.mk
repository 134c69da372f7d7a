# ORFS design configuration of iqm

IQM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IQM_FLOW := $(IQM_ROOT)/flow

export DESIGN_NAME = iqm
export DESIGN_NICKNAME = iqm
export PLATFORM = asap7

# Sources
IQM_RTL_DIR ?= $(IQM_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(IQM_RTL_DIR)/*.v))

# SDC_FILE is dropped from the environment after synthesis, so later hooks
# read the same file through IQM_SDC_FILE.
FLOW_SDC ?= $(IQM_ROOT)/constraints/flow.sdc
export SDC_FILE = $(FLOW_SDC)
export IQM_SDC_FILE = $(FLOW_SDC)
export IQM_FLOW_DIR = $(IQM_FLOW)

# Macros
IQM_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(IQM_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(IQM_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first because the first Vt named gives the flops, the tie cells
# and the clock buffers, and the tree needs LVT buffers to stay within 350 ps.
# The macros have a typical view only, so both corners read the same one.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS outright, so only an override keeps
# DFFHQx4 out. It has no scan twin, and without it Yosys maps to DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# Floorplan
# Core of 1.8:1, a whole number of sites wide and rows high. It is sized for
# 52% utilization and is reset from the measured cell area.
export IQM_CORE_WIDTH ?= 362.07
export IQM_CORE_HEIGHT ?= 201.15
export IQM_CORE_MARGIN ?= 2.16
export DIE_AREA = 0 0 $(shell echo "$(IQM_CORE_WIDTH) $(IQM_CORE_HEIGHT) $(IQM_CORE_MARGIN)" | awk '{ print $$1 + 2 * $$3, $$2 + 2 * $$3 }')
export CORE_AREA = $(IQM_CORE_MARGIN) $(IQM_CORE_MARGIN) $(shell echo "$(IQM_CORE_WIDTH) $(IQM_CORE_HEIGHT) $(IQM_CORE_MARGIN)" | awk '{ print $$1 + $$3, $$2 + $$3 }')

# The register-port strip leaves rows of 14 um beside the 2 um macro halo. The control units
# take about 7,800 um2 of cells and a slice about 550, so the control channel gets the width
# that the slice channels do not need (runs t10 and fp14).
export IQM_REGPORT_STRIP ?= 16.2
export IQM_SLICE_CHANNEL ?= 18
export IQM_CONTROL_CHANNEL ?= 82
export IQM_PIN_BAND ?= 4

export FOOTPRINT_TCL = $(IQM_FLOW)/hooks/footprint.tcl
export POST_FLOORPLAN_TCL = $(IQM_FLOW)/hooks/post_floorplan.tcl
export PDN_TCL = $(IQM_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The cells fill about a fifth of the free rows, and a target density of 0.45
# keeps each unit close to its macros and pins instead of spreading it out.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(IQM_FLOW)/hooks/post_global_place.tcl

# Clock tree
# The register tree is built from LVT buffers on an M7 wire estimate. The macro clock pins
# join it afterwards, and the post-tree hook reads the constraints again with propagated clocks and
# repairs both corners, since port budgets follow the mean clock arrival.
export PRE_CTS_TCL = $(IQM_FLOW)/hooks/pre_cts.tcl
# With IQM_CLOCK_TRUNK = 1 the register tree is built stage by stage by our own script, with the
# builder left only the register port clock (runs t11 and t12). IQM_CLOCK_TRUNK = 0 gives the
# builder's tree of run t10.
export IQM_CLOCK_TRUNK ?= 1
export POST_CTS_TCL ?= $(IQM_FLOW)/hooks/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(IQM_FLOW)/hooks/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Timing repair (ps)
# On run t10, near the margin the flow's hold slack was at most 11 ps above sign-off's for 99% of
# register endpoints, and the macro inputs up to 28 ps, which the flow constraints cover with a
# larger hold uncertainty on the macro clock pins. Re-running the repair of that run at 10 ps
# instead of 20 gave 4,800 hold buffers instead of 11,550. The repair after detailed routing mends
# the few that the estimate misses.
export HOLD_SLACK_MARGIN = 10
export IQM_HOLD_SLACK_MARGIN = $(HOLD_SLACK_MARGIN)
export SETUP_SLACK_MARGIN = 0

# Routed repair
# Ahead of fill, the routed block is extracted and repaired for slew, capacitance, setup and
# hold; only new and resized cells are legalized and only changed nets are routed again.
export PRE_FILLCELL_TCL = $(IQM_FLOW)/hooks/pre_fillcell.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(IQM_FLOW)/hooks/pre_final_report.tcl
