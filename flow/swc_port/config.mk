# Port partition swc_port

export DESIGN_NAME = swc_port
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
PARTITION_DIR := $(PROJECT_DIR)/flow/swc_port
COMMON_DIR := $(PROJECT_DIR)/flow/common
export PROJECT_DIR

# Sources, as listed in the design description; give VERILOG_FILES on the
# command line to build another netlist
DESIGN_JSON := $(PROJECT_DIR)/designs/swc_port.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/swc_port.flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Descriptor queue SRAM
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Reproducible runs
export NUM_CORES = 4
export OR_SEED = 42

# Synthesis
# The area script maps for delay and gives faster logic on this kit than the
# speed script
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export DIE_AREA = 0 0 906.24 1251.18
export CORE_AREA = 4.80 7.56 901.44 1243.62
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PARTITION_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(PARTITION_DIR)/pins.tcl

# Macro, rows and supply grid
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macro.tcl
export TAPCELL_TCL = $(PARTITION_DIR)/tapcell.tcl
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_DIR)/supply_check.tcl

# Placement
export PLACE_DENSITY = 0.62
# Timing-driven placement stays off with scan on this kit; setup is repaired
# on the global placement before legalization instead
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

# Clock tree
# The kit's Liberty limits every fanout to 8, clock nets included
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Repair in the hook instead, once the port delays count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_DIR)/cts.tcl
# A hold margin of 0.03 ns has left nothing at sign-off on this kit
export HOLD_SLACK_MARGIN = 0.05
# Leave 20% of the slew and capacitance limits for routing, which took an
# SRAM data pin to 0.65 ns against 0.60 and a read data pin to 67 fF against
# 64 in run P6
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Filler without decap cells, whose Metal1 breaks rule M1.b of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
