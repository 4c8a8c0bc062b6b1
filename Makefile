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
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/swc_core/base

# The top reads the partition's views, written after its clock tree
PORT_VIEWS = $(PORT_WORK)/views
VIEW_CORNERS = fast typ slow

PORT_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/swc_port/config.mk WORK_HOME=$(PORT_WORK)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/swc_core/config.mk WORK_HOME=$(TOP_WORK) PORT_VIEWS=$(PORT_VIEWS)

.PHONY: all synth place route gds signoff model ci bench clean views cts-port \
	synth-port place-port route-port gds-port \
	synth-top place-top route-top gds-top report-top congestion-top power-sources \
	signoff-port signoff-top early-port early-top floorplan-check clock-report-port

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

# Write each corner's view in a session of its own
cts-port:
	$(PORT_FLOW) cts

# Write each corner's view in a session of its own
views: cts-port
	for corner in $(VIEW_CORNERS); do \
	  $(PORT_FLOW) run RUN_SCRIPT=$(ROOT)/flow/swc_port/views.tcl VIEW_CORNER=$$corner VIEW_STAGE=4_cts \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

$(PORT_VIEWS)/swc_port.lef:
	$(MAKE) views

synth-top: $(PORT_VIEWS)/swc_port.lef
	$(TOP_FLOW) synth

place-top: synth-top
	$(TOP_FLOW) place

route-top: place-top
	$(TOP_FLOW) route

gds-top: route-top
	$(TOP_FLOW) finish

# Size, slack and congestion of the placed top
report-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/swc_core/report_place.tcl RUN_LOG_NAME_STEM=report_place

congestion-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/swc_core/congestion.tcl RUN_LOG_NAME_STEM=congestion

# Supply feed points for the sign-off configuration, from the floorplan
power-sources:
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/swc_core/power_sources.tcl RUN_LOG_NAME_STEM=power_sources

# Sign-off of both levels, the partition first
signoff: signoff-port signoff-top

signoff-port:
	signoff run signoff/swc_port.toml

signoff-top:
	signoff run signoff/swc_core.toml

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
CI_STEPS = bench place-port early-port floorplan-check views synth-top early-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	  fi; \
	  echo "ci: $$step $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench:
	signoff run signoff/swc_core.toml --only lock,design,bench,mutants

clean:
	rm -rf build/flow build/signoff
