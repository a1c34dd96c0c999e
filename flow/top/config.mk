# pimc_top flow settings

export DESIGN_NAME = pimc_top
export DESIGN_NICKNAME = pimc_top
export PLATFORM = asap7

# Partition views
# The partition flow writes the LEF and one Liberty view per corner from its placed database.
BRANCH_VIEWS ?= build/branch/views
export BRANCH_LEF = $(BRANCH_VIEWS)/pimc_branch.lef
export BRANCH_SLOW_LIB = $(BRANCH_VIEWS)/pimc_branch_slow.lib
export BRANCH_FAST_LIB = $(BRANCH_VIEWS)/pimc_branch_fast.lib
export ADDITIONAL_LEFS = $(BRANCH_LEF)
export ADDITIONAL_LIBS = $(BRANCH_SLOW_LIB)

# Sources
# The partitions come in as black boxes from their Liberty view, so their RTL stays out.
export VERILOG_FILES = $(filter-out rtl/branch/% rtl/adaptation/%, \
  $(shell python3 flow/common/design_files.py designs/pimc_top.json))
export SDC_FILE = flow/top/flow.sdc

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BRANCH_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BRANCH_FAST_LIB)
export ASAP7_USE_VT = RVT LVT SLVT

# Synthesis
export SYNTH_SCRIPT = flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS =
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_ABC_DONT_USE =
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK SE
export SYNTH_CLOCK_GATE_MIN = 4
# Reset stations, one copy beside each group of partitions
export SYNTH_KEEP_REGISTERS = u_reset_control.half_reset u_reset_control.pair_reset u_reset_control.north_reset

# Floorplan
# The die follows the partition's LEF. Its width takes the row of eight with 8 um channels
# and a margin of 5.76 um at each end, in whole sites. Its height takes the partition, a
# south strip of 18 um for the top logic and a north band of 7.2 um for the cancel
# stations, in whole rows. The core is four rows and 20 sites in from each die edge.
BRANCH_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BRANCH_LEF) 2>/dev/null)
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", int((8 * $(word 1,$(BRANCH_SIZE)) + 56 + 11.52) \
  / 0.054 + 0.999) * 0.054 }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", int(($(word 2,$(BRANCH_SIZE)) + 25.2) / 0.27 \
  + 0.999) * 0.27 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { printf "%.3f %.2f", $(DIE_WIDTH) - 1.08, \
  $(DIE_HEIGHT) - 1.08 }')
export FOOTPRINT_TCL = flow/top/floorplan.tcl
export IO_CONSTRAINTS = flow/top/pins.tcl
export POST_FLOORPLAN_TCL = flow/top/post_floorplan.tcl
export SCAN_EXCLUDE_INSTANCES = u_clock_divider.divided_clock$$_SDFF_PP0_
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = flow/top/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/top/clock_cells.tcl
export POST_DETAIL_PLACE_TCL = flow/top/post_place.tcl
export PLACE_DENSITY = 0.50
# Routability-driven placement reads the partitions as blocked tiles (over 70% overflow)
# and inflates cells without end, so it is left off. The top's rows are lightly used.
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven global placement aborts in the resizer's rebuffering (an assertion on STA's
# required times) once the partition's timing views are loaded, so it is left off.
export GPL_TIMING_DRIVEN = 0
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Reports
export SKIP_REPORT_METRICS = 0
