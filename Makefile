# ---------------------------------------------------------------------------
# Makefile  flow stages of the AVP slice
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= $(or $(PYTHON_EXE),python3)

BUILD  := build/avp_slice
LOGS   := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
ORFS   := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/orfs

SYNTH_DB   := $(BUILD)/orfs/results/asap7/avp_slice/base/1_synth.odb
RTL        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETTINGS   := flow/config.mk flow/avp_slice.sdc flow/scripts/load.tcl

export TMPDIR := /tmp

.PHONY: synth floorplan pdn scan place report ci-place check-floorplan clean-flow

# ---------------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------------

# $(call stage,NAME,INPUTS,OUTPUT,COMMAND): the command runs only when the
# hash of the inputs' contents differs from the last good run, or the output
# is missing
define stage
	@mkdir -p $(LOGS) $(STAMPS)
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(4) ) > $(LOGS)/$(1).log 2>&1; then \
	    echo $$sum > $(STAMPS)/$(1); \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -v -e STA-1212 -e STA-1111 -e STA-1140 -e read_liberty $(LOGS)/$(1).log | tail -30; \
	    echo "$(1): FAILED"; \
	    exit 1; \
	  fi; \
	fi
endef

# $(call openroad,SCRIPT,EXTRA): one of the flow's own Tcl stages
openroad = $(ORFS) run RUN_SCRIPT=flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
  STAGE_DIR=$(BUILD) SYNTH_DB=$(SYNTH_DB) $(2)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

synth:
	$(call stage,synth,design.json $(RTL) $(SETTINGS) flow/scripts/synth_names.tcl,$(BUILD)/1_synth.v,\
	  $(ORFS) clean_synth && $(ORFS) synth && cp $(BUILD)/orfs/results/asap7/avp_slice/base/1_2_yosys.v $(BUILD)/1_synth.v)

floorplan: synth
	$(call stage,floorplan,$(SYNTH_DB) $(SETTINGS) flow/scripts/floorplan.tcl,$(BUILD)/2_floorplan.odb,$(call openroad,floorplan))

pdn: floorplan
	$(call stage,pdn,$(BUILD)/2_floorplan.odb $(SETTINGS) flow/scripts/pdn.tcl,$(BUILD)/3_pdn.odb,$(call openroad,pdn))

scan: pdn
	$(call stage,scan,$(BUILD)/3_pdn.odb $(SETTINGS) flow/scripts/scan.tcl,$(BUILD)/4_scan.odb,$(call openroad,scan))

place: scan
	$(call stage,place,$(BUILD)/4_scan.odb $(SETTINGS) flow/scripts/place.tcl,$(BUILD)/5_place.odb,\
	  $(call openroad,place,PLACE_SEED=1 RUN_LOG_NAME_STEM=place_seed) && $(call openroad,place) && cp $(BUILD)/5_place.odb $(BUILD)/placed.odb)

# Slack of every mode, utilization, region density and the layout picture.
# An endpoint that no mode constrains stops the flow.
report: place
	$(call stage,report,$(BUILD)/5_place.odb $(SETTINGS) flow/scripts/report.tcl flow/scripts/picture.py,$(BUILD)/reports/placed.png,\
	  for mode in func capture shift; do $(call openroad,report,REPORT_MODE=$$mode) || exit 1; done && \
	  $(PYTHON) flow/scripts/picture.py $(BUILD)/reports/shapes.tsv $(CURDIR)/$(BUILD)/reports/placed.png && \
	  sort $(BUILD)/reports/unconstrained_func.txt > $(BUILD)/reports/unconstrained.txt && \
	  for mode in capture shift; do sort $(BUILD)/reports/unconstrained_$$mode.txt | comm -12 - $(BUILD)/reports/unconstrained.txt > $(BUILD)/reports/unconstrained.tmp; \
	    mv $(BUILD)/reports/unconstrained.tmp $(BUILD)/reports/unconstrained.txt; done && \
	  if [ -s $(BUILD)/reports/unconstrained.txt ]; then echo "unconstrained in every mode:"; cat $(BUILD)/reports/unconstrained.txt; exit 1; fi)
	@cat $(BUILD)/reports/layout.txt
	@for mode in func capture shift; do echo "mode $$mode"; cat $(BUILD)/reports/timing_$$mode.txt; done

check-floorplan: place
	CHECK_DB=$(BUILD)/placed.odb openroad -exit -no_splash scripts/check_floorplan.tcl

ci-place: report check-floorplan

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Clock tree, routing and stream-out
# ---------------------------------------------------------------------------

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/avp_slice/base

.PHONY: cts route eco gds views signoff

cts: place
	$(call stage,cts,$(BUILD)/5_place.odb $(SETTINGS) flow/scripts/cts.tcl flow/scripts/clock_report.tcl,$(BUILD)/5_cts.odb,\
	  $(call openroad,cts) && $(call openroad,clock_report,CLOCK_REPORT_STAGE=5_cts))
	@cat $(BUILD)/reports/clocks_5_cts.txt

# Stops when global routing leaves any overflow
route: cts
	$(call stage,route,$(BUILD)/5_cts.odb $(SETTINGS) flow/scripts/route.tcl flow/scripts/clock_report.tcl,$(BUILD)/6_route.odb,\
	  $(call openroad,route) && $(call openroad,clock_report,CLOCK_REPORT_STAGE=6_route))
	@cat $(BUILD)/reports/clocks_6_route.txt

# Slew, setup and hold repair on the routed database, then routing of the
# changed nets, in two rounds: the second starts from the first one's
# extraction. Extraction runs in a session of its own, because it drops the
# router's patches from the wires that it reads. A third round gives the
# flops that still miss setup a delayed clock (eco_loop.tcl), and a last
# session swaps the threshold flavour of cells on the paths that still miss
# by less than 10 ps, on the extracted parasitics, which changes no wire.
eco: route
	$(call stage,eco,$(BUILD)/6_route.odb $(SETTINGS) flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/eco_loop.tcl flow/scripts/eco_flavour.tcl flow/scripts/clock_report.tcl,$(BUILD)/final.odb,\
	  $(call openroad,extract,EXTRACT_STAGE=6_route) && $(call openroad,eco) && \
	  $(call openroad,eco,ECO_ROUND=2 RUN_LOG_NAME_STEM=eco_2) && \
	  $(call openroad,eco,ECO_ROUND=3 RUN_LOG_NAME_STEM=eco_3) && $(call openroad,eco_flavour) && \
	  $(call openroad,clock_report,CLOCK_REPORT_STAGE=final))
	@cat $(BUILD)/reports/eco.txt
	@head -1 $(BUILD)/reports/eco_flavour.txt
	@cat $(BUILD)/reports/clocks_final.txt

# The platform's layer map and KLayout stream the DEF with the cells' layouts;
# the SRAMs have only their LEF abstracts, which GDS_ALLOW_EMPTY accepts
gds: eco
	$(call stage,gds,$(BUILD)/final.odb flow/config.mk flow/scripts/gds.tcl,$(BUILD)/final.gds,\
	  $(call openroad,gds) && \
	  $(ORFS) do-klayout_tech do-klayout do-gds-merged && \
	  cp $(ORFS_RESULTS)/6_1_merged.gds $(BUILD)/final.gds)

# Views for chip integration: GDS, abstract LEF, netlists, parasitics, the
# constraints of each mode and a Liberty model of each corner. Each model is
# written in a session that holds its corner alone. Every view is then read
# by its consumer, and the models' port slack is held to the flat run's; a
# view that fails to read fails the target.
VIEW_SCRIPTS    := flow/scripts/views.tcl flow/scripts/timing_model.tcl $(wildcard flow/scripts/view_*)

# A model arc is one value without the block's own 5% derates, so its port
# slack may be better than flat by up to 10% of the SS clock latency (34 ps).
# core_rst_n is bounded by a maximum delay that ignores the clock latency,
# which no arc carries, so it is left out of the comparison.
VIEWS_MARGIN_PS    ?= 35
VIEWS_ASYNCHRONOUS := core_rst_n

# $(call views_commands,DIR,ORFS WORK_HOME): the views of DIR/final.odb in DIR/views
define views_commands
  mkdir -p $(1)/reports && \
  $(call openroad,views,VIEWS_DIR=$(1)/views STAGE_DIR=$(1) WORK_HOME=$(2)) && \
  $(call openroad,view_lef,VIEWS_DIR=$(1)/views STAGE_DIR=$(1) WORK_HOME=$(2)) && \
  for mode in func capture shift; do \
    $(call openroad,view_sdc,VIEWS_DIR=$(1)/views STAGE_DIR=$(1) WORK_HOME=$(2) VIEWS_MODE=$$mode) || exit 1; done && \
  for corner in slow typical fast; do \
    $(call openroad,timing_model,VIEWS_DIR=$(1)/views STAGE_DIR=$(1) WORK_HOME=$(2) VIEWS_CORNER=$$corner) || exit 1; done && \
  $(call openroad,view_read,VIEWS_DIR=$(1)/views STAGE_DIR=$(1) WORK_HOME=$(2)) && \
  $(call openroad,view_power,VIEWS_DIR=$(1)/views STAGE_DIR=$(1) WORK_HOME=$(2)) && \
  for mode in func capture shift; do \
    VIEWS_DIR=$(1)/views STAGE_DIR=$(1) VIEWS_CORNER=slow VIEWS_MODE=$$mode VIEWS_SDC=$(1)/views/avp_slice_$$mode.sdc \
      sta -no_splash -exit flow/scripts/view_flat.tcl || exit 1; done && \
  for corner in slow typical fast; do \
    VIEWS_DIR=$(1)/views STAGE_DIR=$(1) VIEWS_CORNER=$$corner VIEWS_MODE=func VIEWS_SDC=$(1)/views_compare.sdc \
      VIEWS_PORTS=$(1)/views_ports_$$corner.txt sta -no_splash -exit flow/scripts/view_flat.tcl || exit 1; \
    VIEWS_DIR=$(1)/views STAGE_DIR=$(1) VIEWS_CORNER=$$corner VIEWS_MARGIN=$(VIEWS_MARGIN_PS) \
      VIEWS_ASYNCHRONOUS="$(VIEWS_ASYNCHRONOUS)" sta -no_splash -exit flow/scripts/view_model.tcl || exit 1; done && \
  $(PYTHON) flow/scripts/view_gds.py $(1)/final.gds $(1)/views/avp_slice.lef
endef

VIEWS_SUMMARY := -e "^macro avp_slice" -e "^OVERLAP" -e "^model " -e "read back clean" -e "reaches" -e "^mode " \
  -e "^parasitics on" -e "^ports at" -e "excluded:" -e "^top cell" -e "^notch" -e "^empty cell" \
  -e "^pin labels" -e "^M5 density"

views: eco gds
	$(call stage,views,$(BUILD)/final.odb $(BUILD)/final.gds $(SETTINGS) $(VIEW_SCRIPTS),$(BUILD)/reports/views_ports_fast.txt,\
	  $(call views_commands,$(BUILD),$(BUILD)/orfs))
	@grep -h $(VIEWS_SUMMARY) $(LOGS)/views.log

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every stage from the checkout to GDS, then three jobs side by side: the
# sign-off command, followed by the baseline figures, the hand-off views and
# the project's own layout checks.
# The RTL checks need no layout and run beside the flow from its start. The
# run takes hours and runs outside CI; its figures are recorded.
SIGNOFF_OUT   ?= build/signoff/avp_slice
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?= --record
OWN           := $(BUILD)/own

.PHONY: rtl-checks layout-checks pictures baseline

rtl-checks:
	status=0; \
	$(PYTHON) scripts/four_state.py --work $(OWN)/four_state || status=1; \
	OUT=$(OWN)/latency bash tests/latency/run.sh || status=1; \
	exit $$status

layout-checks: gds
	status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	CHECK_STAGE=final CHECK_DB=$(BUILD)/final.odb openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	$(PYTHON) scripts/scan_shift.py $(BUILD)/final.odb --work $(OWN)/scan_shift || status=1; \
	$(PYTHON) scripts/pad_gaps.py $(BUILD)/final.gds || status=1; \
	$(MAKE) --no-print-directory pictures || status=1; \
	cat $(BUILD)/reports/clocks_final.txt; \
	exit $$status

# Routed layout, and the placed cells coloured by unit
pictures: gds
	$(PYTHON) flow/scripts/route_picture.py $(BUILD)/final.gds $(CURDIR)/$(BUILD)/reports/routed.png
	SHAPES_DB=$(BUILD)/final.odb SHAPES_OUT=$(BUILD)/reports/units.tsv openroad -exit -no_splash flow/scripts/shapes.tcl
	$(PYTHON) flow/scripts/unit_picture.py $(BUILD)/reports/units.tsv $(BUILD)/reports/units.png

# Clock arrivals, clock transition, clock and hold cells, SLVT by unit and
# the workload power by part, of the final database on its extracted
# parasitics. The power comes from the sign-off run's output, so this runs
# once the sign-off command has ended.
BASELINE_OUT := $(BUILD)/reports/baseline.txt

baseline: eco
	@mkdir -p $(LOGS) && rm -f $(BASELINE_OUT)
	@echo "baseline: running, log in $(LOGS)/baseline.log"
	@$(call openroad,baseline,BASELINE_DB=$(BUILD)/final.odb BASELINE_SPEF=$(BUILD)/reports/clocks_final.spef \
	  BASELINE_OUT=$(BASELINE_OUT)) > $(LOGS)/baseline.log 2>&1 || \
	  { grep -v -e STA-1212 -e STA-1111 -e STA-1140 -e read_liberty $(LOGS)/baseline.log | tail -30; echo "baseline: FAILED"; exit 1; }
	BASELINE_OUT=$(BASELINE_OUT) BASELINE_SIGNOFF=$(SIGNOFF_OUT) $(PYTHON) flow/scripts/baseline.py
	@cat $(BASELINE_OUT)

# Each job writes its log and exit status to $(OWN), and the logs are printed
# in a fixed order once all have ended
define background
( $(MAKE) --no-print-directory $(1) > $(OWN)/$(1).log 2>&1; echo $$? > $(OWN)/$(1).status ) &
endef

signoff:
	@mkdir -p $(OWN) && rm -f $(OWN)/*.status
	@$(call background,rtl-checks) \
	$(MAKE) --no-print-directory gds; flow=$$?; \
	if [ $$flow = 0 ]; then \
	  ( signoff run signoff/avp_slice.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    > $(OWN)/command.log 2>&1; echo $$? > $(OWN)/command.status; \
	    $(MAKE) --no-print-directory baseline > $(OWN)/baseline.log 2>&1; echo $$? > $(OWN)/baseline.status ) & \
	  $(call background,views) \
	  $(call background,layout-checks) \
	  true; \
	fi; \
	wait; \
	status=$$flow; \
	for job in rtl-checks command baseline views layout-checks; do \
	  [ -f $(OWN)/$$job.log ] || continue; \
	  echo "=== $$job"; \
	  cat $(OWN)/$$job.log; \
	  [ "$$(cat $(OWN)/$$job.status 2>/dev/null)" = 0 ] || { echo "=== $$job: FAIL"; status=1; }; \
	done; \
	echo "flow, sign-off and own checks: status $$status"; \
	exit $$status
