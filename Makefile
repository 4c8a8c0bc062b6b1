# Switching core build

SHELL := /bin/bash
ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME)
PORT_WORK = $(ROOT)/build/flow/swc_port
TOP_WORK = $(ROOT)/build/flow/swc_core
PORT_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/swc_port/base
# The partition's final database: its last ECO round (make final-port)
PORT_ROUNDS = eco1
PORT_VARIANT = $(lastword $(PORT_ROUNDS))
PORT_FINAL = $(PORT_WORK)/results/ihp-sg13g2/swc_port/final
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/swc_core/base

# The top reads the partition's views, written from the routed partition,
# or after its clock tree where routing is too long to wait for (CI)
PORT_VIEWS = $(PORT_WORK)/views
VIEW_CORNERS = fast typ slow
VIEW_STAGE ?= 6_final

PORT_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/swc_port/config.mk WORK_HOME=$(PORT_WORK)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/swc_core/config.mk WORK_HOME=$(TOP_WORK) PORT_VIEWS=$(PORT_VIEWS)

.PHONY: all synth place route gds signoff model ci bench clean views cts-port \
	synth-port place-port route-port gds-port final-port \
	synth-top place-top route-top gds-top final-link eco-top eco-round eco-route-top eco-finish-top final-top report-top congestion-top grt-timing-top power-sources \
	signoff-port signoff-top early-port early-top floorplan-check clock-report-port handoff \
	clock-report utilization flat-timing hold-report clock-flat scan-shift xprop nwell-check reset-state unit self-test restamp

all: gds

# Each level
synth: synth-port synth-top
place: place-port place-top
route: route-port route-top
gds: gds-port gds-top

synth-port:
	$(PORT_FLOW) synth

place-port:
	$(PORT_FLOW) place

route-port:
	$(PORT_FLOW) route

gds-port:
	$(PORT_FLOW) finish

cts-port:
	$(PORT_FLOW) cts

# Write each corner's view in a session of its own, from the partition's
# final database after routing and from the flow's own after its tree. A
# view whose content has not changed keeps its file and date, so that a new
# round on the partition that leaves its pins and timing arcs as they were
# does not start the top again from synthesis.
VIEW_VARIANT = $(if $(filter 6_final,$(VIEW_STAGE)),$(PORT_VARIANT),base)
views: $(if $(filter 4_cts,$(VIEW_STAGE)),cts-port,final-port)
	rm -rf $(PORT_WORK)/views.new
	for corner in $(VIEW_CORNERS); do \
	  $(PORT_FLOW) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/swc_port/views.tcl VIEW_CORNER=$$corner \
	    VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=views.new RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	if [ $(VIEW_STAGE) = 6_final ]; then cp $(PORT_FINAL)/6_final.gds $(PORT_WORK)/views.new/swc_port.gds; fi
	mkdir -p $(PORT_VIEWS)
	for file in $(PORT_WORK)/views.new/*; do \
	  if cmp -s $$file $(PORT_VIEWS)/$$(basename $$file); then echo "views: $$(basename $$file) unchanged"; \
	  else cp $$file $(PORT_VIEWS)/ && echo "views: $$(basename $$file) written"; fi; \
	done
	rm -rf $(PORT_WORK)/views.new
	touch $(PORT_VIEWS)/views.stamp

# Written anew when the partition's database is newer than the last writing
# (the stamp, since a view that has not changed keeps its date). Sign-off
# asks for the stamp rather than the views target, which would always
# write them.
$(PORT_VIEWS)/views.stamp: $(wildcard $(if $(filter 6_final,$(VIEW_STAGE)),$(PORT_FINAL),$(PORT_RESULTS))/$(VIEW_STAGE).odb)
	$(MAKE) views

# ECO rounds on the routed partition (flow/swc_port/eco.tcl), each a variant
# of its own from the flow's result or the round before, with sign-off's
# extraction of it. Detailed route, antenna loop, filler, final report and
# GDS as in a round on the top. A round whose GDS is newer than its inputs
# is not run again.
PORT_ROUND_INPUTS = flow/swc_port/config.mk flow/swc_port/eco.tcl flow/common/sram_clock.tcl \
	flow/swc_core/eco_route.tcl flow/swc_core/eco_finish.tcl flow/swc_core/eco_resume.tcl signoff/swc_port.toml
PORT_ECO_ROUTE = ECO_ROUTE_ITERATIONS=64 ECO_ROUTE_CHUNKS=3

final-port: gds-port
	from=base; \
	for round in $(PORT_ROUNDS); do \
	  gds=$(PORT_WORK)/results/ihp-sg13g2/swc_port/$$round/6_final.gds; \
	  if [ -s $$gds ] && [ -z "$$(find $(PORT_ROUND_INPUTS) $(PORT_WORK)/results/ihp-sg13g2/swc_port/$$from/6_final.odb -newer $$gds)" ]; then \
	    echo "final-port: round $$round is newer than its inputs, not run again"; \
	  else \
	    signoff run signoff/swc_port.toml --only parasitics -D flow=$(PORT_WORK)/results/ihp-sg13g2/swc_port/$$from \
	      --out build/signoff/port_$$from > build/signoff_port_$$from.log || true; \
	    test -s build/signoff/port_$$from/parasitics/slow_1p08V_125C.spef || exit 1; \
	    ECO_FROM=$$from ECO_SPEF_DIR=$(ROOT)/build/signoff/port_$$from/parasitics \
	      $(PORT_FLOW) FLOW_VARIANT=$$round run RUN_SCRIPT=$(ROOT)/flow/swc_port/eco.tcl RUN_LOG_NAME_STEM=6_0_eco || exit 1; \
	    $(PORT_FLOW) FLOW_VARIANT=$$round $(PORT_ECO_ROUTE) run RUN_SCRIPT=$(ROOT)/flow/swc_core/eco_route.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_route || exit 1; \
	    $(PORT_FLOW) FLOW_VARIANT=$$round run RUN_SCRIPT=$(ROOT)/flow/swc_core/eco_finish.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_finish || exit 1; \
	    $(PORT_FLOW) FLOW_VARIANT=$$round do-6_report do-gds || exit 1; \
	  fi; \
	  from=$$round; \
	done
	test -s $(PORT_WORK)/results/ihp-sg13g2/swc_port/$(PORT_VARIANT)/6_final.gds
	ln -sfn $(PORT_VARIANT) $(PORT_FINAL)

synth-top: $(PORT_VIEWS)/views.stamp
	$(TOP_FLOW) synth

place-top: synth-top
	$(TOP_FLOW) place

route-top: place-top
	$(TOP_FLOW) route

gds-top: route-top
	$(TOP_FLOW) finish

# ECO rounds on the routed top (flow/swc_core/eco.tcl). Each round is a
# variant of its own that starts from the round before, or from the flow's
# own result, with sign-off's extraction of it, and ends with the flow's
# final report and GDS. The last round is the top's final database.
ECO_ROUNDS = eco1 eco2 eco3 eco4 eco5 eco6 eco7 eco8 eco9 eco10 eco11 eco12 eco13 eco14 eco15 eco16 eco17 eco18 eco19 eco20 eco21 eco22 eco23 eco24 eco25
TOP_VARIANT = $(lastword $(ECO_ROUNDS))
TOP_FINAL = $(TOP_WORK)/results/ihp-sg13g2/swc_core/$(TOP_VARIANT)
TOP_VARIANTS = build/flow/swc_core/results/ihp-sg13g2/swc_core
ECO_VARIANT ?= eco1
ECO_FROM ?= base

# A round whose GDS is newer than its inputs and the database that it starts
# from is not run again, so a build that was stopped goes on from the last
# round that ended (after scripts/restamp.py on a new checkout). The round
# before is dated by its database and constraints, not its GDS, since the
# flow's finish step merges the GDS again on every call.
ROUND_INPUTS = flow/swc_core/config.mk flow/swc_core/eco.tcl flow/swc_core/eco_edits.tcl \
	flow/swc_core/eco_route.tcl flow/swc_core/eco_finish.tcl flow/swc_core/eco_resume.tcl signoff/swc_core.toml \
	scripts/guide_dedupe.py

# Files that only some rounds' edits read
ROUND_SOURCES_eco18 = flow/swc_core/eco_leads.tcl
ROUND_SOURCES_eco19 = flow/swc_core/eco_leads.tcl
ROUND_SOURCES_eco20 = flow/swc_core/eco_leads.tcl flow/swc_core/eco_skew.tcl
ROUND_SOURCES_eco21 = flow/swc_core/eco_leads.tcl flow/swc_core/eco_skew.tcl
ROUND_SOURCES_eco22 = flow/swc_core/eco_leads.tcl flow/swc_core/eco_skew.tcl

eco-top:
	@gds=$(TOP_VARIANTS)/$(ECO_VARIANT)/6_final.gds; \
	before="$(TOP_VARIANTS)/$(ECO_FROM)/6_final.odb $(TOP_VARIANTS)/$(ECO_FROM)/6_final.sdc"; \
	routed=$(TOP_VARIANTS)/$(ECO_VARIANT)/6_0_eco_route.odb; placed=$(TOP_VARIANTS)/$(ECO_VARIANT)/6_0_eco_grt.odb; \
	inputs="$(ROUND_INPUTS) $(ROUND_SOURCES_$(ECO_VARIANT)) $(wildcard flow/swc_core/edits_$(ECO_VARIANT).tcl) $$before"; \
	for file in $$before; do test -s $$file || { echo "eco-top: $$file is missing"; exit 1; }; done; \
	if [ -s $$gds ] && [ -z "$$(find $$inputs -newer $$gds)" ]; then \
	  echo "eco-top: round $(ECO_VARIANT) is newer than its inputs, not run again"; \
	elif [ -s $$routed ] && [ -z "$$(find $$inputs -newer $$routed)" ]; then \
	  echo "eco-top: round $(ECO_VARIANT) is routed, going on with its antenna loop"; \
	  $(MAKE) --no-print-directory eco-finish-top ECO_VARIANT=$(ECO_VARIANT); \
	elif [ -s $$placed ] && [ -z "$$(find $$inputs -newer $$placed)" ]; then \
	  echo "eco-top: round $(ECO_VARIANT) is repaired, going on with its detailed route"; \
	  $(MAKE) --no-print-directory eco-route-top eco-finish-top ECO_VARIANT=$(ECO_VARIANT); \
	else \
	  $(MAKE) --no-print-directory eco-round ECO_VARIANT=$(ECO_VARIANT) ECO_FROM=$(ECO_FROM); \
	fi

eco-round:
	signoff run signoff/swc_core.toml --only parasitics -D flow=$(TOP_VARIANTS)/$(ECO_FROM) \
	  --out build/signoff/$(ECO_FROM) > build/signoff_$(ECO_FROM).log || true
	test -s build/signoff/$(ECO_FROM)/parasitics/slow_1p08V_125C.spef
	ECO_FROM=$(ECO_FROM) ECO_SPEF_DIR=$(ROOT)/build/signoff/$(ECO_FROM)/parasitics \
	  ECO_EDITS=$(wildcard $(ROOT)/flow/swc_core/edits_$(ECO_VARIANT).tcl) \
	  $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/swc_core/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) --no-print-directory eco-route-top eco-finish-top ECO_VARIANT=$(ECO_VARIANT)

# The round's detailed route, in chunks that a stopped build takes up again
eco-route-top:
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/swc_core/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route

# The round's antenna loop, filler, final report and GDS, from its routed database
eco-finish-top:
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/swc_core/eco_finish.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_finish
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

final-top:
	python3 scripts/restamp.py
	$(MAKE) --no-print-directory gds-top
	from=base; \
	for round in $(ECO_ROUNDS); do \
	  $(MAKE) --no-print-directory eco-top ECO_VARIANT=$$round ECO_FROM=$$from || exit 1; \
	  from=$$round; \
	done
	$(MAKE) --no-print-directory final-link

# The link that sign-off's configuration reads the top's layout through
final-link:
	test -s $(TOP_FINAL)/6_final.gds
	ln -sfn $(TOP_VARIANT) $(TOP_VARIANTS)/final

# Hand-off views for chip integration, from the signed-off layout and
# sign-off's own export and extraction of it. The top's netlist and
# parasitics take in the partition's, so that the block reads flat.
# HANDOFF_DESIGN=swc_port writes the partition's set the same way.
HANDOFF_DESIGN ?= swc_core
HANDOFF_OUT = $(ROOT)/build/handoff/$(HANDOFF_DESIGN)
ifeq ($(HANDOFF_DESIGN),swc_port)
HANDOFF_FLOW = $(PORT_FLOW)
HANDOFF_RESULTS = $(PORT_FINAL)
HANDOFF_PARTS =
else
HANDOFF_FLOW = $(TOP_FLOW)
HANDOFF_RESULTS = $(ROOT)/$(TOP_VARIANTS)/final
HANDOFF_PARTS = swc_port
endif
HANDOFF_LAYOUT = $(SIGNOFF_OUT)/$(HANDOFF_DESIGN)/layout

handoff:
	@test -s $(HANDOFF_RESULTS)/6_final.odb || { echo "handoff: FAIL, no signed-off database $(HANDOFF_RESULTS)/6_final.odb"; exit 1; }
	@test -s $(HANDOFF_RESULTS)/6_final.gds || { echo "handoff: FAIL, no GDS $(HANDOFF_RESULTS)/6_final.gds"; exit 1; }
	# Check that sign-off passed each level on its database and left its extraction
	$(PYTHON_EXE) scripts/handoff_check.py --signed-off $(SIGNOFF_OUT)/$(HANDOFF_DESIGN) \
	  $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds
	$(if $(HANDOFF_PARTS),$(PYTHON_EXE) scripts/handoff_check.py --signed-off $(SIGNOFF_OUT)/swc_port $(PORT_FINAL)/6_final.odb)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	# Write each corner's timing model in a session of its own, then the abstract and each mode's constraints at the slow corner
	for session in func:fast func:typ func:slow shift:slow; do \
	  HANDOFF_MODE=$${session%%:*} HANDOFF_CORNER=$${session#*:} HANDOFF_DIR=$(HANDOFF_OUT) \
	    HANDOFF_ODB=$(HANDOFF_LAYOUT)/final.odb HANDOFF_PARASITICS=$(SIGNOFF_OUT)/$(HANDOFF_DESIGN)/parasitics \
	    $(HANDOFF_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/handoff.tcl RUN_LOG_NAME_STEM=handoff_$${session/:/_} || exit 1; \
	done
	@cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/$(HANDOFF_DESIGN).gds
	@echo "handoff: wrote $(HANDOFF_OUT)/$(HANDOFF_DESIGN).gds"
	# Put the partition's module ahead of the top's, without and with supply pins
	@for kind in v pg.v; do \
	  cat $(foreach level,$(HANDOFF_PARTS) $(HANDOFF_DESIGN),$(SIGNOFF_OUT)/$(level)/layout/final.$$kind) > $(HANDOFF_OUT)/$(HANDOFF_DESIGN).$$kind; \
	  echo "handoff: wrote $(HANDOFF_OUT)/$(HANDOFF_DESIGN).$$kind"; \
	done
	# Join the top's wires to the partitions' at their pins
	@for entry in $(CORNER_NAMES); do \
	  name=$${entry#*:}; spef=$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_$$name.spef; \
	  if [ -n "$(HANDOFF_PARTS)" ]; then \
	    python3 scripts/spef_stitch.py --top $(SIGNOFF_OUT)/$(HANDOFF_DESIGN)/parasitics/$$name.spef \
	      --partition $(SIGNOFF_OUT)/$(HANDOFF_PARTS)/parasitics/$$name.spef --out $$spef || exit 1; \
	  else \
	    cp $(SIGNOFF_OUT)/$(HANDOFF_DESIGN)/parasitics/$$name.spef $$spef; \
	  fi; \
	  echo "handoff: wrote $$spef"; \
	done
	$(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF_OUT) $(HANDOFF_DESIGN) $(HANDOFF_PARTS)

# Size, slack and congestion of the placed top
report-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/swc_core/report_place.tcl RUN_LOG_NAME_STEM=report_place

congestion-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/swc_core/congestion.tcl RUN_LOG_NAME_STEM=congestion

# Timing of the top's tree after a global route, without writing a result
grt-timing-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/swc_core/grt_timing.tcl RUN_LOG_NAME_STEM=grt_timing

# Supply feed points for the sign-off configuration, from the floorplan
power-sources:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/swc_core/power_sources.tcl RUN_LOG_NAME_STEM=power_sources

# Sign-off: both levels to GDS, the command on each, then the project's own
# checks on the final databases. Every step runs, and any failure fails it.
SIGNOFF_STEPS = signoff-port signoff-top clock-report utilization flat-timing hold-report clock-flat \
	scan-shift xprop nwell-check reset-state

signoff:
	python3 scripts/restamp.py
	$(MAKE) --no-print-directory final-port
	$(MAKE) --no-print-directory $(PORT_VIEWS)/views.stamp
	$(MAKE) --no-print-directory final-top
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=FAILED; failed=$$((failed + 1)); fi; \
	  echo "signoff: $$step $$verdict"; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

signoff-port:
	signoff run signoff/swc_port.toml

signoff-top: final-link
	signoff run signoff/swc_core.toml

# The project's own checks on the final databases and sign-off's parasitics
SIGNOFF_OUT = $(ROOT)/build/signoff
CORNER_NAMES = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

clock-report:
	@failed=0; \
	for entry in $(CORNER_NAMES); do \
	  corner=$${entry%%:*}; name=$${entry#*:}; \
	  LEVEL=swc_port ODB=$(PORT_FINAL)/6_final.odb SDC=$(PORT_FINAL)/6_final.sdc CORNER=$$corner \
	    SPEF=$(SIGNOFF_OUT)/swc_port/parasitics/$$name.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -exit -no_splash scripts/clock_report.tcl || failed=1; \
	  LEVEL=swc_core ODB=$(TOP_FINAL)/6_final.odb SDC=$(TOP_FINAL)/6_final.sdc CORNER=$$corner \
	    SPEF=$(SIGNOFF_OUT)/swc_core/parasitics/$$name.spef EXTRA_LIBS=$(PORT_VIEWS)/swc_port_$$corner.lib \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -exit -no_splash scripts/clock_report.tcl || failed=1; \
	done; \
	test $$failed -eq 0

utilization:
	PORT_ODB=$(PORT_FINAL)/6_final.odb CORE_ODB=$(TOP_FINAL)/6_final.odb openroad -exit -no_splash scripts/utilization.tcl

flat-timing:
	sta -no_splash -exit scripts/flat_timing.tcl

hold-report:
	sta -no_splash -exit scripts/hold_report.tcl

clock-flat:
	sta -no_splash -exit scripts/clock_flat.tcl

scan-shift:
	python3 scripts/scan_shift.py --port $(PORT_FINAL)/6_final.odb --top $(TOP_FINAL)/6_final.odb

xprop:
	python3 scripts/xprop.py --port $(PORT_FINAL)/6_final.odb --top $(TOP_FINAL)/6_final.odb

# NWell rules on the top's GDS with the SRAMs as drawn
nwell-check:
	$(PYTHON_EXE) scripts/nwell_check.py $(TOP_FINAL)/6_final.gds swc_core --out build/nwell_check/top

# Hidden registers at every reset assertion, on the RTL
reset-state:
	python3 scripts/reset_state.py --work build/reset_state

# FIFO resets asserted between the other side's clock edges
UNIT_DIR = build/unit
UNIT_FILES = tb/unit/swc_async_fifo_tb.sv rtl/swc_fifo_reset.sv rtl/swc_sync.sv rtl/swc_reset_sync.sv

unit:
	rm -rf $(UNIT_DIR)/fifo && mkdir -p $(UNIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module swc_async_fifo_tb -Mdir $(UNIT_DIR)/fifo \
	  $(UNIT_FILES) rtl/swc_async_fifo.sv > $(UNIT_DIR)/fifo_build.log
	$(UNIT_DIR)/fifo/Vswc_async_fifo_tb | tee $(UNIT_DIR)/fifo.log
	grep -q "swc_async_fifo_tb: PASS" $(UNIT_DIR)/fifo.log

# Date the tracked files by their last commit (scripts/restamp.py)
restamp:
	python3 scripts/restamp.py

# Each own check fails on a bad input
self-test:
	$(PYTHON_EXE) scripts/nwell_check.py --self-test --out build/nwell_check
	python3 scripts/scan_shift.py --self-test
	python3 scripts/xprop.py --self-test
	python3 scripts/reset_state.py --self-test --work build/reset_state_self_test
	# The FIFO test must fail when the write pointers follow the read side's reset pin
	rm -rf $(UNIT_DIR)/mutant && mkdir -p $(UNIT_DIR)/mutant
	sed 's/: !wclear_q;/: (wrst_n \&\& rrst_n);/' rtl/swc_async_fifo.sv > $(UNIT_DIR)/mutant/swc_async_fifo.sv
	! cmp -s rtl/swc_async_fifo.sv $(UNIT_DIR)/mutant/swc_async_fifo.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module swc_async_fifo_tb -Mdir $(UNIT_DIR)/mutant/obj \
	  $(UNIT_FILES) $(UNIT_DIR)/mutant/swc_async_fifo.sv > $(UNIT_DIR)/mutant/build.log
	$(UNIT_DIR)/mutant/obj/Vswc_async_fifo_tb | tee $(UNIT_DIR)/mutant/run.log
	grep -q "swc_async_fifo_tb: FAIL" $(UNIT_DIR)/mutant/run.log
	# It must fail too when a side drops its request without the other side's answer
	rm -rf $(UNIT_DIR)/early_release && mkdir -p $(UNIT_DIR)/early_release
	sed 's/assign request_next = !rst_n || (request \&\& !(far_clear_seen \&\& clear));/assign request_next = !rst_n;/' rtl/swc_fifo_reset.sv \
	  > $(UNIT_DIR)/early_release/swc_fifo_reset.sv
	! cmp -s rtl/swc_fifo_reset.sv $(UNIT_DIR)/early_release/swc_fifo_reset.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module swc_async_fifo_tb -Mdir $(UNIT_DIR)/early_release/obj \
	  tb/unit/swc_async_fifo_tb.sv $(UNIT_DIR)/early_release/swc_fifo_reset.sv rtl/swc_sync.sv rtl/swc_reset_sync.sv \
	  rtl/swc_async_fifo.sv > $(UNIT_DIR)/early_release/build.log
	$(UNIT_DIR)/early_release/obj/Vswc_async_fifo_tb | tee $(UNIT_DIR)/early_release/run.log
	grep -q "swc_async_fifo_tb: FAIL" $(UNIT_DIR)/early_release/run.log
	# And when a side takes the other side's answer as given
	rm -rf $(UNIT_DIR)/answered && mkdir -p $(UNIT_DIR)/answered
	sed -e 's/    .q(far_clear_seen)/    .q()/' -e 's/  logic far_clear_seen;/  logic far_clear_seen = 1'"'"'b1;/' \
	  rtl/swc_fifo_reset.sv > $(UNIT_DIR)/answered/swc_fifo_reset.sv
	! cmp -s rtl/swc_fifo_reset.sv $(UNIT_DIR)/answered/swc_fifo_reset.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module swc_async_fifo_tb -Mdir $(UNIT_DIR)/answered/obj \
	  tb/unit/swc_async_fifo_tb.sv $(UNIT_DIR)/answered/swc_fifo_reset.sv rtl/swc_sync.sv rtl/swc_reset_sync.sv \
	  rtl/swc_async_fifo.sv > $(UNIT_DIR)/answered/build.log
	$(UNIT_DIR)/answered/obj/Vswc_async_fifo_tb | tee $(UNIT_DIR)/answered/run.log
	grep -q "swc_async_fifo_tb: FAIL" $(UNIT_DIR)/answered/run.log
	# Flat timing on the top's wires alone must stop on the unjoined partition pins
	set -o pipefail; if FLAT_SPEF=$(SIGNOFF_OUT)/swc_core/parasitics/slow_1p08V_125C.spef MODES=func CORNERS=slow \
	  sta -no_splash -exit scripts/flat_timing.tcl | tee build/flat_self_test.log; then exit 1; fi
	grep -q "drivers have only part of their wires" build/flat_self_test.log
	# The hand-off must refuse a database that sign-off did not judge
	set -o pipefail; if $(PYTHON_EXE) scripts/handoff_check.py --signed-off $(SIGNOFF_OUT)/swc_port $(PORT_RESULTS)/3_place.odb \
	  | tee build/handoff_self_test.log; then exit 1; fi
	grep -q "is not among the inputs" build/handoff_self_test.log

# Constraints and taps before routing
early-port:
	signoff run signoff/swc_port.toml --early $(PORT_RESULTS)/3_place.odb

early-top:
	signoff run signoff/swc_core.toml --early $(TOP_RESULTS)/1_2_yosys.v

clock-report-port:
	LEVEL=swc_port ODB=$(PORT_RESULTS)/4_cts.odb SDC=$(PORT_RESULTS)/4_cts.sdc CORNER=slow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -exit -no_splash scripts/clock_report.tcl

floorplan-check:
	LEVEL=swc_port ODB=$(PORT_RESULTS)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

model:
	$(MAKE) -C model/murphi

# The continuous integration test: every step runs, and any failure fails it
CI_STEPS = bench unit reset-state place-port early-port floorplan-check views synth-top early-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step VIEW_STAGE=4_cts; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	  fi; \
	  echo "ci: $$step $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench:
	signoff run signoff/swc_core.toml --only lock,design,bench,coverage,mutants

clean:
	rm -rf build/flow build/signoff
