# ===========================================================================
# Makefile: physical flow and continuous integration of cfp_top
# ===========================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD     ?= $(CURDIR)/build
FLOW_WORK ?= $(BUILD)/flow
SCRIPTS   ?= $(CURDIR)/scripts
NUM_CORES ?= 8

include flow/floorplan.mk

RESULTS = $(FLOW_WORK)/results/sky130hd/cfp/base
LOGS    = $(FLOW_WORK)/logs/sky130hd/cfp/base
REPORTS = $(FLOW_WORK)/reports/sky130hd/cfp/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) \
       $(if $(RTL_DIR),RTL_DIR=$(RTL_DIR)) $(if $(SDC),SDC_FILE=$(SDC))

CHECK_LOGS = python3 flow/check_logs.py $(LOGS) $(REPORTS)

.PHONY: lib synth floorplan place groute cts route final groute-probe picture \
        check-cells check-floorplan early ci clean-flow signoff

# ---------------------------------------------------------------------------
# Approved cells, SRAM run-time views and wire RC
# ---------------------------------------------------------------------------
lib:
	python3 $(SCRIPTS)/approved_cells.py $(BUILD)/lib
	test -s $(BUILD)/lib/dont_use.txt
	python3 $(SCRIPTS)/sram_views.py $(BUILD)/views
	python3 flow/layer_rc.py $(FLOW_WORK)/layer_rc.tcl

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Each stage restarts from its own first step, so a changed hook or
# setting reruns only that stage and the ones after it.
synth: lib
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	$(CHECK_LOGS) synth
	python3 flow/outline.py $(REPORTS)/synth_stat.txt $(FLOW_WORK)

floorplan:
	$(ORFS) do-floorplan
	$(CHECK_LOGS) floorplan

place:
	$(ORFS) do-place
	$(CHECK_LOGS) place

cts:
	$(ORFS) do-cts
	$(CHECK_LOGS) cts

groute:
	$(ORFS) do-grt
	$(CHECK_LOGS) groute

route:
	$(ORFS) do-route
	$(CHECK_LOGS) route

final:
	$(ORFS) do-final do-gds
	$(CHECK_LOGS) final

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# ---------------------------------------------------------------------------
# Floorplan judgement: global route of the placed block, and pictures
# ---------------------------------------------------------------------------
PICTURE ?= runs/place.png

groute-probe:
	QT_QPA_PLATFORM=offscreen $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/groute_probe.tcl RUN_LOG_NAME_STEM=probe
	$(CHECK_LOGS) probe

picture:
	QT_QPA_PLATFORM=offscreen CFP_IMAGE_ODB=$(RESULTS)/3_place.odb CFP_IMAGE=$(FLOW_WORK)/place.png \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl
	convert $(FLOW_WORK)/place.png -resize 1000x -colors 32 $(PICTURE)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
STAGE_ODBS = 2_floorplan 3_place 4_cts 5_route 6_final

check-cells:
	test -s $(RESULTS)/1_synth.v
	mkdir -p $(FLOW_WORK)/netlists
	python3 $(SCRIPTS)/check_cells.py $(BUILD)/lib/approved_cells.txt $(RESULTS)/1_synth.v
	for stage in $(STAGE_ODBS); do \
	  if [ -f $(RESULTS)/$$stage.odb ]; then \
	    ODB=$(RESULTS)/$$stage.odb NETLIST=$(FLOW_WORK)/netlists/$$stage.v \
	      openroad -no_init -no_splash -exit flow/write_netlist.tcl; \
	    python3 $(SCRIPTS)/check_cells.py $(BUILD)/lib/approved_cells.txt $(FLOW_WORK)/netlists/$$stage.v; \
	  fi; \
	done

check-floorplan:
	test -s $(RESULTS)/3_place.odb
	PLACED_ODB=$(RESULTS)/3_place.odb TARGET_UTILIZATION=$(CFP_UTILIZATION) \
	  UTILIZATION_TOLERANCE=$(CFP_PLACED_TOLERANCE) \
	  MACRO_PLACE_HALO="$(MACRO_PLACE_HALO)" MACRO_ORIENTATION="$(MACRO_ORIENTATION)" \
	  MAX_ROUTING_LAYER=met4 \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/check_floorplan.tcl

early:
	signoff run signoff/cfp.toml --early $(RESULTS)/3_place.odb

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	signoff lock
	signoff run signoff/cfp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	python3 -m pytest -q model
	python3 tests/gen_cases.py --check
	$(MAKE) clean-flow
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) check-cells
	$(MAKE) check-floorplan
	bash tests/run_checks.sh
	$(MAKE) early

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The level from a clean flow folder to GDS, the sign-off command, then the
# project's own checks on the final layout. Both run even if one fails.
signoff:
	signoff lock
	$(MAKE) clean-flow
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) groute
	$(MAKE) route
	$(MAKE) final
	status=0; \
	signoff run signoff/cfp.toml -D flow=$(FLOW_WORK) --out $(BUILD)/signoff || status=1; \
	bash scripts/own_checks.sh $(FLOW_WORK) $(BUILD)/signoff || status=1; \
	exit $$status
