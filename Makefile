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

.PHONY: lib synth floorplan place groute cts route eco eco-names final groute-probe picture routed-picture \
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
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(CHECK_LOGS) groute

# Global route is its own stage (groute), so route starts at detailed routing.
route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(CHECK_LOGS) route

# Repair with extracted parasitics on the routed block, which it replaces
# (flow/eco.tcl), in CFP_ECO_ROUNDS rounds of extraction, repair and
# routing. On fallback-2's routed block (1,626 router violations) every
# attempt left the routing worse (runs fallback, section 7), and the stage
# was off; on fallback-9's clean routed block, with the nets at the SRAM
# pins left out of the repair, one round took the sign-off's slew pins at
# ss from 117 to 58, its capacitance pins from 4 to 0 and its antenna nets
# from 4 to 0, with routing, DRC and LVS still clean (runs fallback,
# section 13). The pins left lay mostly on the round's own new nets,
# which the repair had judged on the placement estimate, so a later
# round repairs them on extracted parasitics; after two rounds on
# fallback-12's routed block 37 slew pins at ss were left on the second
# round's nets (fallback-14), 20 after a third, on drivers that global
# routing had taken the long way round, which a fourth round with a
# buffer beside each such driver took up (fallback-16; runs fallback,
# section 13). With the tree's repeaters round the macros four rounds
# left 41 slew pins at ss on the fourth round's own routes (fallback-20),
# so the rounds now go on until one finds nothing left to repair at the
# sign-off's bar (CFP_ECO_DONE), and CFP_ECO_ROUNDS is the most that it
# runs. CFP_ECO=0 skips the stage.
CFP_ECO        ?= 1
CFP_ECO_ROUNDS ?= 8
export CFP_ECO_DONE = $(RESULTS)/5_eco_done.txt

eco:
	@if [ "$(CFP_ECO)" != 1 ]; then \
	  echo "eco: not run (CFP_ECO=$(CFP_ECO)); the routed block goes to final unchanged"; \
	  exit 0; \
	fi; \
	rm -f $(CFP_ECO_DONE); \
	for round in $$(seq 1 $(CFP_ECO_ROUNDS)); do \
	  for corner in slow fast; do \
	    CORNER=$$corner ODB=$(RESULTS)/5_route.odb SPEF=$(RESULTS)/5_eco_$$corner.spef \
	      openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl \
	      > $(LOGS)/5_4_eco_extract_$${corner}_$$round.log 2>&1 || exit 1; \
	  done; \
	  CFP_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	  if [ -f $(CFP_ECO_DONE) ]; then break; fi; \
	done; \
	if [ ! -f $(CFP_ECO_DONE) ]; then \
	  echo "eco: $(CFP_ECO_ROUNDS) rounds run, repair still left at the last one"; \
	fi; \
	$(CHECK_LOGS) eco

# fallback-30's routed block takes the status synchronizer's new names
# (flow/eco_names.tcl). A block routed from the current RTL has them already,
# so make signoff leaves this out.
eco-names:
	ODB=$(RESULTS)/5_route.odb SDC=$(RESULTS)/5_route.sdc \
	  openroad -no_init -no_splash -exit flow/eco_names.tcl > $(LOGS)/5_5_eco_names.log 2>&1
	$(CHECK_LOGS) eco-names

final:
	$(ORFS) do-final do-gds
	$(CHECK_LOGS) final

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The timing models and SPEF come from the project SDC in the functional
# mode, one openroad session per corner. The SDC handed over is the
# project's, which holds both modes. VIEWS_PARASITICS=placement
# estimates the SPEF for a database without detailed routing.
HANDOFF          ?= $(FLOW_WORK)/handoff
VIEWS_SDC        ?= $(if $(SDC),$(SDC),$(CURDIR)/constraints/cfp.sdc)
VIEWS_PARASITICS ?= extract

WRITE_VIEWS = ODB=$(RESULTS)/6_final.odb SDC=$(VIEWS_SDC) BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF) \
              PARASITICS=$(VIEWS_PARASITICS) LAYER_RC_TCL=$(FLOW_WORK)/layer_rc.tcl \
              openroad -no_init -no_splash -exit flow/write_views.tcl

.PHONY: views

views:
	test -s $(RESULTS)/6_final.odb
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/floorplan $(HANDOFF)/scripts
	cp $(RESULTS)/6_final.gds $(HANDOFF)/cfp_top.gds
	test -s $(HANDOFF)/cfp_top.gds
	ODB=$(RESULTS)/6_final.odb LEF=$(HANDOFF)/cfp_top.lef \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/write_abstract.tcl
	test -s $(HANDOFF)/cfp_top.lef
	CORNER=slow $(WRITE_VIEWS)
	test -s $(HANDOFF)/cfp_top_slow.lib
	test -s $(HANDOFF)/cfp_top_slow.spef
	CORNER=fast $(WRITE_VIEWS)
	test -s $(HANDOFF)/cfp_top_fast.lib
	test -s $(HANDOFF)/cfp_top_fast.spef
	cp $(RESULTS)/6_final.v $(HANDOFF)/cfp_top.v
	test -s $(HANDOFF)/cfp_top.v
	cp constraints/cfp.sdc $(HANDOFF)/cfp_top.sdc
	test -s $(HANDOFF)/cfp_top.sdc
	cp floorplan/pins.tcl $(HANDOFF)/floorplan/pins.tcl
	test -s $(HANDOFF)/floorplan/pins.tcl
	cp $(SCRIPTS)/approved_cells.py $(HANDOFF)/scripts/approved_cells.py
	test -s $(HANDOFF)/scripts/approved_cells.py

# ---------------------------------------------------------------------------
# View checks and release views
# ---------------------------------------------------------------------------
# The hand-off abstract against the final database and the pin file, and
# both timing models against the SDC's port budgets. scan_out is gated by
# scan_en, which the functional mode holds low, so the functional models
# have no arc for it.
VIEWS_CHECK ?= $(BUILD)/views_check
VIEW_LIBS    = $(HANDOFF)/cfp_top_slow.lib=ss_100C_1v60 $(HANDOFF)/cfp_top_fast.lib=ff_n40C_1v95

.PHONY: check-views release-views rebuilt-views

check-views:
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	ODB=$(RESULTS)/6_final.odb PINS=$(VIEWS_CHECK)/database_pins.txt \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/database_pins.tcl
	status=0; \
	python3 $(SCRIPTS)/check_pins.py $(HANDOFF)/cfp_top.lef floorplan/pins.tcl --handoff \
	  --database $(VIEWS_CHECK)/database_pins.txt || status=1; \
	python3 $(SCRIPTS)/check_liberty.py --sdc $(VIEWS_SDC) --untimed 'scan_out*' $(VIEW_LIBS) || status=1; \
	exit $$status

# Copies of one run's abstract and timing models for views/, each headed by
# a comment that names the run and the commit it was made from (RELEASE_RUN,
# RELEASE_COMMIT). Views that fail check-views (a design not signed off)
# are copied only with RELEASE_UNCHECKED=1, and signoff/pending lists why.
RELEASE_VIEWS  ?= $(CURDIR)/views
RELEASE_RUN    ?=
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)
RELEASED        = cfp_top.lef cfp_top_slow.lib cfp_top_fast.lib

release-views:
	test -n "$(RELEASE_RUN)" || { echo "release-views: set RELEASE_RUN to the run's name"; exit 1; }
	if $(MAKE) --no-print-directory check-views; then checked=passed; else checked=failed; fi; \
	  echo "release-views: check-views $$checked"; \
	  test "$$checked" = passed || test "$(RELEASE_UNCHECKED)" = 1 || \
	  { echo "release-views: views that fail check-views are copied only with RELEASE_UNCHECKED=1"; exit 1; }
	for view in $(RELEASED); do \
	  test -s $(HANDOFF)/$$view || { echo "release-views: no $(HANDOFF)/$$view"; exit 1; }; \
	done
	mkdir -p $(RELEASE_VIEWS)
	for view in $(RELEASED); do \
	  header="$$view from make views of run $(RELEASE_RUN) at commit $(RELEASE_COMMIT)"; \
	  case $$view in *.lef) header="# $$header" ;; *) header="/* $$header */" ;; esac; \
	  { echo "$$header"; cat $(HANDOFF)/$$view; } > $(RELEASE_VIEWS)/$$view; \
	  head -n 1 $(RELEASE_VIEWS)/$$view; \
	done

# The sign-off's rebuilt check compares the LEF as text, so the views just
# built get the header line of the committed ones and the comparison covers
# the rest. A view that views/ lacks gets no header.
REBUILT ?= $(FLOW_WORK)/rebuilt

rebuilt-views:
	rm -rf $(REBUILT)
	mkdir -p $(REBUILT)
	for view in $(RELEASED); do \
	  test -s $(HANDOFF)/$$view || { echo "rebuilt-views: no $(HANDOFF)/$$view"; exit 1; }; \
	  header=$$(head -n 1 $(RELEASE_VIEWS)/$$view 2> /dev/null | grep -E '^(# |/\* )'"$$view from make views of run " || true); \
	  { [ -z "$$header" ] || echo "$$header"; cat $(HANDOFF)/$$view; } > $(REBUILT)/$$view; \
	done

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

ROUTED_PICTURE ?= runs/route.png

routed-picture:
	QT_QPA_PLATFORM=offscreen CFP_IMAGE_ODB=$(RESULTS)/6_final.odb CFP_IMAGE=$(FLOW_WORK)/route.png \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl
	convert $(FLOW_WORK)/route.png -resize 1000x -colors 64 $(ROUTED_PICTURE)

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
	bash tests/reset_skew/run.sh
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
# SIGNOFF_FLAGS go to the sign-off command (--release for a release run).
SIGNOFF_FLAGS ?=
signoff:
	signoff lock
	$(MAKE) clean-flow
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) groute
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) final
	$(MAKE) views
	$(MAKE) rebuilt-views
	status=0; \
	signoff run signoff/cfp.toml -D flow=$(FLOW_WORK) --out $(BUILD)/signoff $(SIGNOFF_FLAGS) || status=1; \
	bash scripts/own_checks.sh $(FLOW_WORK) $(BUILD)/signoff || status=1; \
	exit $$status
