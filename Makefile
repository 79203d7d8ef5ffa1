include tools/tools.mk

TOP ?= geranium_pucch
BUILD ?= build/$(TOP)
RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PYTHON ?= python3
TIMEOUT ?= timeout 7200
SIGNOFF_SDC_DIR ?= /opt/signoff

RTL_FILES ?= $(shell $(PYTHON) flow/design_files.py design.json)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
CONSTRAINTS := $(SDC_FUNC) $(SDC_SHIFT)

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_ORDER := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(VT_ORDER),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(LIB_DIR)/$(macro).lib)

# cells kept out of synthesis
# DFFHQx4 has no scan twin, and every flop must become an SDFH in the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

SYNTH_NETLIST := $(RESULTS)/1_synth.v
SYNTH_SDC := $(SDC_FUNC)
SYNTH_RULES := constraints/design_rules.sdc
# the pins of the released abstract, which the floorplan keeps (Geranium-PUCCH physical and clocking plan, Pins)
FROZEN_PINS := flow/release_1_1.pins.lef
SYNTH_STAGES := $(RESULTS)/synth_stages
SYNTH_REFERENCE := $(RESULTS)/1_synth.ref.v

export TOP RESULTS REPORTS PLATFORM_DIR THREADS RTL_FILES SDC_FUNC SDC_SHIFT SYNTH_LIBS DONT_USE_CELLS \
  SYNTH_NETLIST SYNTH_SDC SYNTH_RULES FROZEN_PINS SYNTH_STAGES SYNTH_REFERENCE SIGNOFF_SDC_DIR PYTHON

FLOW_COMMON := flow/common.tcl $(PNR_SESSION) $(CONSTRAINTS)
STAMP = $(PYTHON) flow/stamp.py

.PHONY: all synth floorplan place cts route final gds equiv ci signoff signoff-record growth survivors check-placed check-targets power-sources outline pictures versions clean docs-check FORCE
.DELETE_ON_ERROR:

all: gds handoff-views

$(REPORTS):
	mkdir -p $@

# The synthesis and layout stages are left out where these rules run on an ECO's build folder
# (LAYOUT_FROM_ECO, set by flow/eco.mk), whose netlist and database the ECO's own stages make.
ifeq ($(LAYOUT_FROM_ECO),)

# synthesis
$(RESULTS)/1_synth.inputs: FORCE | $(REPORTS)
	$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) $(SYNTH_RULES) -- $(TOP) "$(SYNTH_LIBS)" "$(DONT_USE_CELLS)"

$(SYNTH_NETLIST): $(RESULTS)/1_synth.inputs
	rm -rf $(SYNTH_STAGES)
	$(TIMEOUT) $(SYNTH_RUN) > $(REPORTS)/1_synth.log 2>&1 || (tail -20 $(REPORTS)/1_synth.log; exit 1)
	cp $(SDC_FUNC) $(RESULTS)/1_synth.sdc

synth: $(SYNTH_NETLIST)

# layout stages
# Each stage reads the database of the stage before, and reruns only when the content of its
# inputs changed, so an edit restarts the flow at the first stage that it touches.
define stage
$(RESULTS)/$(1).inputs: $(2) FORCE | $(REPORTS)
	$$(STAMP) $$@ $(2) $(3) $$(FLOW_COMMON)

$(RESULTS)/$(1).odb: $(RESULTS)/$(1).inputs
	$$(TIMEOUT) $$(PNR_RUN) -log $$(REPORTS)/$(1).log $(firstword $(3)) > /dev/null || (tail -30 $$(REPORTS)/$(1).log; exit 1)
endef

$(eval $(call stage,2_1_floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl flow/floorplan.py flow/frozen_pins.py $(FROZEN_PINS) $(wildcard flow/outline.json)))
$(eval $(call stage,2_2_scan_swap,$(RESULTS)/2_1_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call stage,2_3_taps,$(RESULTS)/2_2_scan_swap.odb,flow/taps.tcl))
$(eval $(call stage,2_4_power,$(RESULTS)/2_3_taps.odb,flow/power.tcl))
$(eval $(call stage,3_1_place_global,$(RESULTS)/2_4_power.odb,flow/place_global.tcl))
$(eval $(call stage,3_2_scan_stitch,$(RESULTS)/3_1_place_global.odb,flow/scan_stitch.tcl flow/scan_chains.py))
$(eval $(call stage,3_3_place_incremental,$(RESULTS)/3_2_scan_stitch.odb,flow/place_incremental.tcl flow/spares.tcl))
$(eval $(call stage,3_4_place_detail,$(RESULTS)/3_3_place_incremental.odb,flow/place_detail.tcl flow/scan_enable.tcl))
$(eval $(call stage,4_cts,$(RESULTS)/3_4_place_detail.odb,flow/cts.tcl flow/scan_reorder.tcl flow/scan_order.py flow/scan_chains.py $(RESULTS)/3_2_scan_stitch.chains))
$(eval $(call stage,5_1_route_global,$(RESULTS)/4_cts.odb,flow/route_global.tcl))
$(eval $(call stage,5_2_route_detail,$(RESULTS)/5_1_route_global.odb,flow/route_detail.tcl flow/cell_v1.py))
$(eval $(call stage,6_final,$(RESULTS)/5_2_route_detail.odb,flow/final.tcl))

endif

# parasitics of the routed layout, extracted from its DEF by the open tool
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb flow/extract.tcl
	$(TIMEOUT) openroad -no_init -no_splash -exit flow/extract.tcl > $(REPORTS)/6_extract.log 2>&1 \
	  || (tail -20 $(REPORTS)/6_extract.log; exit 1)

floorplan: $(RESULTS)/2_4_power.odb
place: $(RESULTS)/3_4_place_detail.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_2_route_detail.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef

# gds merged with the macro and cell layouts
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(RESULTS)/6_final.def --out $@ --platform $(PLATFORM_DIR) > $(REPORTS)/6_gds.log 2>&1 || (tail -20 $(REPORTS)/6_gds.log; exit 1)

gds: $(RESULTS)/6_final.gds

# outline frozen from the measured areas of the current netlist
outline: $(RESULTS)/2_1_floorplan.odb
	$(PYTHON) flow/floorplan.py $(RESULTS)/2_1_floorplan.facts.json --outline flow/outline.json --freeze

# power feed points of the sign-off configuration, from the M7 straps
power-sources: $(RESULTS)/2_4_power.odb
	$(PYTHON) flow/power_sources.py $(RESULTS)/2_4_power.straps signoff/$(TOP).toml

# pictures of the placed and the routed design
pictures: $(RESULTS)/3_4_place_detail.odb
	for stage in 3_4_place_detail $(if $(wildcard $(RESULTS)/6_final.def),6_final); do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$$stage.def PICTURE_PNG=$(REPORTS)/$$stage.png \
	    $(TIMEOUT) openroad -no_init -exit flow/picture.tcl > $(REPORTS)/$$stage.picture.log 2>&1 || exit 1; \
	done

# pictures for the documents, from the final layout
# The klayout module is installed for the Python that PYTHON_EXE names, which need not be python3.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_TITLE ?= final layout

doc/placement.png: $(RESULTS)/6_final.odb flow/layout_pictures.py
	$(LAYOUT_PYTHON) flow/layout_pictures.py placement $(RESULTS)/6_final.def $@ --platform $(PLATFORM_DIR) --title "$(PICTURE_TITLE)"

doc/units.png: $(RESULTS)/6_final.odb flow/layout_pictures.py
	$(LAYOUT_PYTHON) flow/layout_pictures.py units $(RESULTS)/6_final.def $@ --platform $(PLATFORM_DIR) --width 640 --title "$(PICTURE_TITLE)"

doc/layout.png: $(RESULTS)/6_final.odb flow/layout_pictures.py
	$(LAYOUT_PYTHON) flow/layout_pictures.py routed $(RESULTS)/6_final.def $@ --platform $(PLATFORM_DIR) --width 640

versions:
	$(TOOL_VERSIONS)

# continuous integration
# Sign-off of the sources with coverage and mutants, the runs behind the surviving mutants, the flow through detailed placement with its own checks, equivalence
# of the placed netlist with the rtl, the early sign-off of the placed DEF and the targets.
SIGNOFF_CONFIG := signoff/$(TOP).toml
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) survivors
	$(MAKE) $(RESULTS)/3_4_place_detail.odb
	$(MAKE) check-placed
	$(MAKE) equiv
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_4_place_detail.def --out build/signoff/ci-early
	$(MAKE) check-targets
	$(MAKE) check-targets-selftest
	$(MAKE) scan-reorder-selftest
	$(PYTHON) flow/power_sources.py $(RESULTS)/2_4_power.straps $(SIGNOFF_CONFIG) --check

# The whole run compares its main figures with runs/signoff.csv, which is committed with the layout
# that it judged. After a change that moves them, signoff-record writes the file anew, and a
# comparing run follows once it is committed.
# Six cores kept the whole run of the r2 layout at about 31 GB.
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)

# the sign-off and the own checks both run whole even when the first fails
signoff: gds
	@status=0; $(SIGNOFF_RUN) || status=1; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

signoff-record: gds
	$(SIGNOFF_RUN) --record
	$(MAKE) own-checks

# checks that the sign-off command does not make
# Every part runs, so that one failure does not hide the others, and the target fails if any did.
OWN_CHECKS := own-scan own-vt own-utilization own-clocks own-targets own-metric own-agreement own-agreement-selftest \
  own-growth own-bench own-latency own-power own-docs own-free own-scan-order own-scan-en own-scan-en-selftest \
  scan-reorder-selftest
.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "own checks: FAIL"; else echo "own checks: PASS"; fi; exit $$status

own-scan: $(RESULTS)/6_final.odb scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(PYTHON) scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/4_cts.chains \
	  --models $(PLATFORM_DIR)/verilog/stdcell --macros tb/macros --bench tests/scan/scan_shift_tb.sv \
	  --work $(BUILD)/scan_shift --simulator "$(SIM_RUN)" --timeout 3600

# the routed netlist's chains, flop for flop, against the order that the clock-tree step wrote
own-scan-order: $(RESULTS)/6_final.odb scripts/scan_trace.py
	$(PYTHON) scripts/scan_trace.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/4_cts.chains

SLVT_LIMIT := 0.32
own-vt: $(RESULTS)/6_final.odb scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $(RESULTS)/6_final.v --limit $(SLVT_LIMIT)

own-utilization: $(RESULTS)/6_final.odb scripts/utilization.py
	$(MAKE) --no-print-directory CHECK_STAGE=6_final $(RESULTS)/6_final.facts.tsv
	$(PYTHON) scripts/utilization.py --floorplan $(REPORTS)/2_1_floorplan.json --facts $(RESULTS)/6_final.facts.tsv

# slow corner, extracted parasitics
$(REPORTS)/6_final.clock.rpt $(REPORTS)/6_final.metric.rpt $(REPORTS)/6_final.free.rpt $(REPORTS)/6_final.sram_clock.rpt &: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef scripts/final_timing.tcl $(FLOW_COMMON)
	rm -f $(REPORTS)/6_final.clock.rpt $(REPORTS)/6_final.metric.rpt $(REPORTS)/6_final.free.rpt $(REPORTS)/6_final.sram_clock.rpt
	$(TIMEOUT) $(PNR_RUN) -log $(REPORTS)/6_final.timing.log scripts/final_timing.tcl > /dev/null \
	  || (tail -20 $(REPORTS)/6_final.timing.log; exit 1)

# scan_en timed as data, with the shift mode's constraints and scan_en free, one corner a session
# (scripts/scan_enable_timing.tcl says which budget the tester gets)
SCAN_EN_CORNERS := slow typical fast
$(REPORTS)/6_final.scan_en.%.rpt: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef scripts/scan_enable_timing.tcl constraints/shift.sdc $(FLOW_COMMON)
	rm -f $@ $@.paths
	TIMING_CORNER=$* SCAN_EN_OUT=$@ $(TIMEOUT) $(PNR_RUN) -log $(REPORTS)/6_final.scan_en.$*.log scripts/scan_enable_timing.tcl \
	  > /dev/null || (tail -20 $(REPORTS)/6_final.scan_en.$*.log; exit 1)

own-scan-en: scripts/scan_enable_check.py
	$(MAKE) --no-print-directory -j 3 THREADS=2 $(foreach corner,$(SCAN_EN_CORNERS),$(REPORTS)/6_final.scan_en.$(corner).rpt)
	$(PYTHON) scripts/scan_enable_check.py --report $(REPORTS)/6_final.scan_en.%s.rpt --corners $(SCAN_EN_CORNERS)

# the same check on a bad input: scan_en that may change 500 ps before the clock edge must fail hold
SCAN_EN_SELFTEST := $(REPORTS)/scan_en_selftest
own-scan-en-selftest: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef scripts/scan_enable_timing.tcl scripts/scan_enable_check.py
	rm -rf $(SCAN_EN_SELFTEST)
	mkdir -p $(SCAN_EN_SELFTEST)
	TIMING_CORNER=fast SCAN_EN_MIN_DELAY=-500 SCAN_EN_OUT=$(SCAN_EN_SELFTEST)/fast.rpt $(TIMEOUT) $(PNR_RUN) \
	  -log $(SCAN_EN_SELFTEST)/fast.log scripts/scan_enable_timing.tcl > /dev/null || (tail -20 $(SCAN_EN_SELFTEST)/fast.log; exit 1)
	@if $(PYTHON) scripts/scan_enable_check.py --report $(SCAN_EN_SELFTEST)/%s.rpt --corners fast > $(SCAN_EN_SELFTEST)/check.out; then \
	  echo "FAIL  scan_en selftest: the check passed scan_en changing 500 ps before the edge"; exit 1; \
	  elif ! grep -q '^FAIL  scan_en fast clk hold' $(SCAN_EN_SELFTEST)/check.out; then \
	  echo "FAIL  scan_en selftest: no clk hold item failed"; tail -3 $(SCAN_EN_SELFTEST)/check.out; exit 1; \
	  else echo "PASS  scan_en selftest: scan_en changing 500 ps before the edge fails"; grep '^FAIL' $(SCAN_EN_SELFTEST)/check.out; fi

CLOCK_SKEW_BOUNDS := clk=60 hclk=100
own-clocks: $(REPORTS)/6_final.clock.rpt scripts/clock_tree.py
	$(PYTHON) scripts/clock_tree.py $< $(addprefix --bound ,$(CLOCK_SKEW_BOUNDS))

own-targets:
	$(MAKE) --no-print-directory CHECK_STAGE=6_final check-targets

METRIC_LOOP_MIN_PS := 35
own-free: $(REPORTS)/6_final.free.rpt scripts/free_electrical.py
	$(PYTHON) scripts/free_electrical.py $<

own-metric: $(REPORTS)/6_final.metric.rpt scripts/metric_loop.py
	$(PYTHON) scripts/metric_loop.py $< --min $(METRIC_LOOP_MIN_PS)

# the flow's final slack in each sign-off mode and corner, one session each, against the sign-off's
MODE_CORNERS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode).$(corner)))
$(REPORTS)/6_final.%.slack: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef scripts/mode_timing.tcl $(CONSTRAINTS) flow/common.tcl $(PNR_SESSION)
	rm -f $@
	TIMING_MODE=$(word 1,$(subst ., ,$*)) TIMING_CORNER=$(word 2,$(subst ., ,$*)) $(TIMEOUT) $(PNR_RUN) \
	  -log $(REPORTS)/6_final.$*.timing.log scripts/mode_timing.tcl > /dev/null \
	  || (tail -20 $(REPORTS)/6_final.$*.timing.log; exit 1)

SLACK_BOUND_PS := 5
own-agreement: scripts/slack_agreement.py
	$(MAKE) --no-print-directory -j 6 THREADS=2 $(foreach mc,$(MODE_CORNERS),$(REPORTS)/6_final.$(mc).slack)
	$(PYTHON) scripts/slack_agreement.py --signoff $(SIGNOFF_OUT)/report.json --reports $(REPORTS) \
	  --bound $(SLACK_BOUND_PS)

# own-agreement also fails on a negative flow slack, whatever sign-off reads, since the flow's
# repairs aim at its own slack; this shows it failing on one.
own-agreement-selftest: scripts/agreement_selftest.py scripts/slack_agreement.py
	$(PYTHON) scripts/agreement_selftest.py

# cells that the layout flow added, by kind
# The limits are release 1.2's targets (Geranium-PUCCH specification, Release 1.2 targets).
GROWTH_LIMITS := --limit 'hold buffers on scan shift paths=1000' --limit 'hold buffers at SRAM inputs=1720' \
  --limit 'setup and slew repair=12000'
$(REPORTS)/6_final.growth.rpt: $(RESULTS)/6_final.odb scripts/cell_growth.py
	$(PYTHON) scripts/cell_growth.py $(SYNTH_NETLIST) $(RESULTS)/6_final.v $(GROWTH_LIMITS) > $@.part \
	  || (cat $@.part; exit 1)
	mv $@.part $@

growth: $(REPORTS)/6_final.growth.rpt
	cat $<

own-growth: growth

# the bench's runs and its four-state run, in which no control output may be unknown after reset;
# they leave the logs that own-latency reads
own-bench:
	tests/run_bench.sh

# the runs that answer the surviving mutants of the sign-off's mutant check
survivors:
	SIM_RUN="$(SIM_RUN)" tests/survivors/run.sh

# the survivors' checkers and proofs, and the proof of the range check's full-queue guard, on the sources
.PHONY: eco-survivors
eco-survivors:
	@status=0; $(MAKE) --no-print-directory survivors || status=1; tests/eco/run.sh || status=1; exit $$status

# the sign-off's workload power by group (clock network, registers, combinational, macros)
POWER_LIMIT_MW := 60.0
own-power: scripts/power_groups.py
	$(PYTHON) scripts/power_groups.py $(SIGNOFF_OUT) --netlist $(RESULTS)/6_final.v --limit $(POWER_LIMIT_MW)

# every document renders without a warning
own-docs docs-check: scripts/render_docs.py
	$(PYTHON) scripts/render_docs.py

# reads the logs of the last tests/run_bench.sh, which must be newer than the RTL and the bench
own-latency: scripts/report_latency.py
	$(PYTHON) scripts/report_latency.py --logs build/tb/logs --limit 3500

# equivalence of the placed, scan-stitched netlist with the rtl
$(RESULTS)/equiv.pass: $(RESULTS)/3_4_place_detail.odb tools/equiv.py
	rm -f $@
	$(TIMEOUT) $(EQUIV_RUN) --top $(TOP) --netlist $(RESULTS)/3_4_place_detail.v --reference $(SYNTH_REFERENCE) \
	  --libs $(SYNTH_LIBS) --stages $(SYNTH_STAGES) --via $(SYNTH_NETLIST) --work $(RESULTS)/equiv --threads $(THREADS) \
	  > $(REPORTS)/equiv.log 2>&1 \
	  || (tail -20 $(REPORTS)/equiv.log; exit 1)
	touch $@

equiv: $(RESULTS)/equiv.pass

# constraints, macros and supplies of the placed design, in each sign-off mode
# A name in a constraint that matches nothing only warns in the timer, so the log is searched.
$(RESULTS)/3_4_place_detail.%.check: $(RESULTS)/3_4_place_detail.odb flow/check_placed.tcl $(CONSTRAINTS)
	rm -f $@
	CHECK_STAGE=3_4_place_detail CHECK_MODE=$* $(TIMEOUT) $(PNR_RUN) -log $(REPORTS)/3_4_place_detail.$*.check.log flow/check_placed.tcl > /dev/null \
	  || (tail -5 $(REPORTS)/3_4_place_detail.$*.check.log; exit 1)
	! grep -E "not found|does nothing|matches nothing" $(REPORTS)/3_4_place_detail.$*.check.log
	touch $@

check-placed: $(RESULTS)/3_4_place_detail.func.check $(RESULTS)/3_4_place_detail.shift.check

# floorplan and scan targets of a saved stage
CHECK_STAGE ?= 3_4_place_detail
$(RESULTS)/$(CHECK_STAGE).facts.tsv: $(RESULTS)/$(CHECK_STAGE).odb flow/dump_layout.tcl
	CHECK_STAGE=$(CHECK_STAGE) $(TIMEOUT) $(PNR_RUN) -log $(REPORTS)/$(CHECK_STAGE).facts.log flow/dump_layout.tcl > /dev/null \
	  || (tail -20 $(REPORTS)/$(CHECK_STAGE).facts.log; exit 1)

# the standard-cell area target without the spares (Geranium-PUCCH specification, Release 1.3 targets)
CELL_AREA_MAX := 25200
check-targets: $(RESULTS)/$(CHECK_STAGE).facts.tsv flow/check_targets.py flow/spares.tcl
	$(PYTHON) flow/check_targets.py $< --summary $(REPORTS)/2_1_floorplan.json --spares flow/spares.tcl \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) $(if $(filter 6_final,$(CHECK_STAGE)),--area-max $(CELL_AREA_MAX)) \
	  $(if $(filter 6_final,$(CHECK_STAGE)),--def $(RESULTS)/6_final.def) > $(REPORTS)/$(CHECK_STAGE).targets.rpt; \
	  status=$$?; cat $(REPORTS)/$(CHECK_STAGE).targets.rpt; exit $$status

# the scan reorder's removal of unloaded repeater chains, CKINVDC inverters included, on planted chains
scan-reorder-selftest: $(RESULTS)/$(CHECK_STAGE).odb tests/scan/reorder_cleanup.tcl flow/scan_reorder.tcl
	CHECK_STAGE=$(CHECK_STAGE) $(TIMEOUT) $(PNR_RUN) -log $(REPORTS)/$(CHECK_STAGE).reorder_cleanup.log \
	  tests/scan/reorder_cleanup.tcl > /dev/null || (grep -E '^(PASS|FAIL)|Error' $(REPORTS)/$(CHECK_STAGE).reorder_cleanup.log; exit 1)
	grep -E '^(PASS|FAIL)' $(REPORTS)/$(CHECK_STAGE).reorder_cleanup.log

# the same check on spoiled copies of the stage's facts, each of which must fail its own item
# It needs facts that pass every target, and takes about 40 s with four checks at a time.
.PHONY: check-targets-selftest scan-reorder-selftest
check-targets-selftest: $(RESULTS)/$(CHECK_STAGE).facts.tsv flow/check_targets.py flow/spares.tcl tests/targets/selftest.py
	$(PYTHON) tests/targets/selftest.py $< --summary $(REPORTS)/2_1_floorplan.json --spares flow/spares.tcl \
	  --work $(REPORTS)/$(CHECK_STAGE).targets_selftest

clean:
	rm -rf $(BUILD)

FORCE:

include flow/handoff.mk

# ECO stage
# eco/ holds ECO 2, a metal-only change on the spare cells of an earlier base, which
# flow/eco.mk builds from the sources and layout of commit 4f24d1d. Its rules are not part
# of this layout's build.
.PHONY: eco
eco:
	@echo "eco: eco/ holds ECO 2 for the base of commit 4f24d1d; check that commit out and run make eco there"; exit 1
