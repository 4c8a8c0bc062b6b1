# Top swc_core

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW := $(ROOT)/flow/swc_core

export DESIGN_NAME = swc_core
export DESIGN_NICKNAME = swc_core
export PLATFORM = ihp-sg13g2

# Threads and seeds
export NUM_CORES = 8
export OR_SEED = 1

# Sources from the design description, less the partition, which comes in
# as a macro through its Liberty view
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(ROOT)/,$(filter-out rtl/swc_port.sv,$(DESIGN_FILES)))
export SYNTH_HDL_FRONTEND = slang
# Scan enable and test mode stay free in the flow, so that repair reaches
# their nets. Sign-off holds them by case analysis in each mode.
export SDC_FILE = $(ROOT)/constraints/swc_core.common.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export PROJECT_DIR = $(ROOT)

# Macros: kit SRAMs and the port partition
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
PORT_VIEWS ?= $(ROOT)/build/flow/swc_port/views

export ADDITIONAL_LEFS = $(foreach s,$(SRAMS),$(SRAM_DIR)/lef/$(s).lef) $(PORT_VIEWS)/swc_port.lef
export ADDITIONAL_SLOW_LIBS = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib) $(PORT_VIEWS)/swc_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_fast_1p32V_m55C.lib) $(PORT_VIEWS)/swc_port_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach s,$(SRAMS),$(SRAM_DIR)/lib/$(s)_typ_1p20V_25C.lib) $(PORT_VIEWS)/swc_port_typ.lib
export ADDITIONAL_GDS = $(foreach s,$(SRAMS),$(SRAM_DIR)/gds/$(s).gds) $(wildcard $(PORT_VIEWS)/swc_port.gds)

# Timing at the slow and fast corners, mapping at the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan: the die follows the partition outline
OUTLINE := $(shell tclsh $(FLOW)/outline.tcl $(PORT_VIEWS)/swc_port.lef)
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export MAKE_TRACKS = $(ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export IO_CONSTRAINTS = $(FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW)/macros.tcl
export TAPCELL_TCL = $(FLOW)/tapcell.tcl
export PDN_TCL = $(FLOW)/pdn.tcl
export POST_PDN_TCL = $(FLOW)/pdn_partitions.tcl

# Placement
# A density of 0.32 in place of 0.50 spreads the band's logic. In run T16,
# global route needed 22 rounds of overflow repair at 0.32, 28 at 0.40 and
# 29 at 0.50 (run T14's base), with 10% less wire demand than at 0.50, and
# the detailed route's iterations took a third of the time
export PLACE_DENSITY = 0.32
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(ROOT)/flow/common/place_repair.tcl

# Improve_placement stops on the filled register columns, so only legalize
export ENABLE_DPO = 0

# Clock tree, with the Liberty fanout limit of 8 at the leaves
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Repair in the hook instead, once the port delays count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Leave 20% of the slew and capacitance limits for routing, which took an
# SRAM data pin to 0.65 ns against 0.60 and a read data pin to 67 fF against
# 64 in run P6
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global route. With a tenth of the upper layers reserved, 30 rounds of
# rerouting left 7 gcells over capacity in run T8, falling by half every 5.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# Filler without decap cells, whose Metal1 breaks rule M1.b of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO rounds: detailed route in chunks of iterations, each saved. The last
# violations of round eco1 in run T15 took over 30 minutes an iteration.
# A chunk is the router's whole schedule of 64 iterations: each chunk
# starts the schedule again, and chunks of ten never reached the later
# iterations that clear the last markers, so round eco1 of run T16 stopped
# at 140 and then 235 markers after two chunks.
export ECO_ROUTE_ITERATIONS = 64
export ECO_ROUTE_CHUNKS = 3
