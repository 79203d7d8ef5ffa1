# an ECO on a routed base
# The base's sources stay as they are. The patches in eco/ are applied to a copy, which is
# synthesized and brought into the base's routed database by the stages below. ECO 2 runs on
# the base of commit 4f24d1d, whose Makefile includes this file. The current Makefile does not.
ECO := eco
ECO_NAME := $(TOP)_eco
ECO_BUILD := build/$(ECO_NAME)
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SRC := build/eco/src
ECO_DESIGN := build/eco/design.json
ECO_RTL_LIST := build/eco/rtl_files.txt
ECO_PATCHES := $(wildcard $(ECO)/rtl.patch $(ECO)/bench.patch)
ECO_CHANGES := $(ECO)/changes.txt
ECO_SIGNOFF_CONFIG := signoff/$(ECO_NAME).toml
# settings of ECO 2
# A metal-only change (ECO_MODE metal) joins spare cells to the patch and routes only the changed
# nets below the held layers. The cell mode of ECO 1 adds and removes cells instead.
ECO_MODE := metal
# instance and net names of the change start with this
ECO_PREFIX := eco2
# cell mode: the hclk chain that a new register joins, and the register whose clock leaf it takes
ECO_SCAN_CHAIN := 15
ECO_CLOCK_FROM := u_regs.response
# metal mode: the patch, its taps, the spare gates that it may use and the layers that it may change
ECO_RECTIFY := $(ECO)/rectify.sv
ECO_TAPS := $(ECO)/taps.py
ECO_SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
  XOR2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R
ECO_ROUTE_LAYERS := M2-M4
ECO_FREE_LAYERS := M1,V1,M2,V2,M3,V3,M4
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_SS_LIBS := $(foreach vt,$(VT_ORDER),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# The ECO's own rules are left out where the release's rules run on the ECO's build folder.
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: eco-patches eco eco-source eco-synth eco-equiv eco-signoff eco-own-checks eco-layout-checks eco-bench eco-latency eco-metal-check \
  eco-except eco-except-check eco-handoff eco-handoff-selftest

$(ECO_REPORTS):
	mkdir -p $@

# every ECO target stops here, before the release's stages run, while eco/ holds no change
eco-patches:
	@if [ ! -f $(ECO)/rtl.patch ]; then echo "eco: $(ECO)/ holds no rtl.patch, so there is no change to build"; exit 1; fi

# patched copy of the rtl, bench and test cases
$(ECO_DESIGN): $(ECO_PATCHES) flow/eco_source.py design.json $(RTL_FILES) $(shell find tb tests -type f 2>/dev/null)
	$(PYTHON) flow/eco_source.py --out $(ECO_SRC) --design $@ --rtl-list $(ECO_RTL_LIST) $(ECO_PATCHES)

eco-source: eco-patches $(ECO_DESIGN)

# synthesis of the patched rtl, with the release's script, libraries and constraints
$(ECO_BUILD)/1_synth.v: $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$$(cat $(ECO_RTL_LIST))" synth

eco-synth: eco-patches $(ECO_BUILD)/1_synth.v

# cones of the changed registers and outputs in the new netlist
$(ECO_BUILD)/eco_cones.tcl: $(ECO_BUILD)/1_synth.v $(ECO_CHANGES) flow/eco_cones.py | $(ECO_REPORTS)
	$(PYTHON) flow/eco_cones.py --netlist $< --changes $(ECO_CHANGES) --out $@

# The released netlist with the same cones put in is the ECO's synthesized netlist for sign-off:
# the unchanged logic keeps the release's gates there, as it does in the layout.
ifneq ($(ECO_MODE),metal)
$(ECO_BUILD)/1_synth_eco.v: $(SYNTH_NETLIST) $(ECO_BUILD)/eco_cones.tcl flow/eco_synth.py flow/eco_cones.py
	$(PYTHON) flow/eco_synth.py --release $(SYNTH_NETLIST) --patch $(ECO_BUILD)/eco_cones.tcl --prefix $(ECO_PREFIX) --out $@
endif

# stages on the released routed database, each saved
ECO_RUN = RESULTS=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) ECO_START=$(RESULTS)/6_final.odb ECO_PREFIX=$(ECO_PREFIX) \
  $(TIMEOUT) $(PNR_RUN)

ifeq ($(ECO_MODE),metal)

# nets of the base layout that carry the patch's inputs, and those whose loads it takes
$(ECO_BUILD)/eco_taps.json: $(RESULTS)/6_final.odb $(ECO_TAPS) $(ECO_CHANGES) flow/eco_taps.py flow/eco_netsim.py | $(ECO_REPORTS)
	$(PYTHON) flow/eco_taps.py --netlist $(RESULTS)/6_final.v --libs "$(ECO_SS_LIBS)" --taps $(ECO_TAPS) \
	  --changes $(ECO_CHANGES) --out $@ > $(ECO_REPORTS)/eco_taps.log 2>&1 || (cat $(ECO_REPORTS)/eco_taps.log; exit 1)
	cat $(ECO_REPORTS)/eco_taps.log

# the patch in spare cells only
$(ECO_BUILD)/eco_patch_top.sv: $(ECO_BUILD)/eco_taps.json flow/eco_spares.py
	$(PYTHON) flow/eco_spares.py wrapper --taps $< --out $@

$(ECO_BUILD)/eco_patch.v: $(ECO_BUILD)/eco_patch_top.sv $(ECO_RECTIFY) $(ECO_PATCH_SYNTH_SCRIPT)
	ECO_PATCH_LIBS="$(ECO_SS_LIBS)" ECO_PATCH_CELLS="$(ECO_SPARE_CELLS)" ECO_PATCH_FILES="$< $(ECO_RECTIFY)" \
	  ECO_PATCH_NETLIST=$@ $(TIMEOUT) $(ECO_PATCH_SYNTH_RUN) > $(ECO_REPORTS)/eco_patch.log 2>&1 \
	  || (tail -20 $(ECO_REPORTS)/eco_patch.log; exit 1)

# each patch gate on the nearest free spare of its cell
$(ECO_BUILD)/eco_spares.tcl: $(ECO_BUILD)/eco_patch.v $(ECO_BUILD)/eco_taps.json flow/eco_spares.py
	$(PYTHON) flow/eco_spares.py assign --taps $(ECO_BUILD)/eco_taps.json --patch $< --def $(RESULTS)/6_final.def \
	  --base-netlist $(RESULTS)/6_final.v --prefix $(ECO_PREFIX) --out $@ --nets $(ECO_BUILD)/eco_nets.txt \
	  --used $(ECO_BUILD)/eco_spares_used.txt --report $(ECO_REPORTS)/eco_spares.rpt

$(ECO_BUILD)/7_1_eco_spares.inputs: $(RESULTS)/6_final.odb $(ECO_BUILD)/eco_spares.tcl FORCE | $(ECO_REPORTS)
	$(STAMP) $@ $(RESULTS)/6_final.odb $(ECO_BUILD)/eco_spares.tcl $(ECO_BUILD)/eco_nets.txt flow/eco_spare_netlist.tcl $(FLOW_COMMON)

$(ECO_BUILD)/7_1_eco_spares.odb: $(ECO_BUILD)/7_1_eco_spares.inputs
	ECO_EDITS=$(ECO_BUILD)/eco_spares.tcl ECO_NETS=$(ECO_BUILD)/eco_nets.txt \
	  $(ECO_RUN) -log $(ECO_REPORTS)/7_1_eco_spares.log flow/eco_spare_netlist.tcl > /dev/null \
	  || (tail -30 $(ECO_REPORTS)/7_1_eco_spares.log; exit 1)

# the changed nets routed in a scratch database that holds every other wire
$(ECO_BUILD)/7_2_eco_route.inputs: $(ECO_BUILD)/7_1_eco_spares.odb FORCE
	$(STAMP) $@ $(ECO_BUILD)/7_1_eco_spares.def flow/eco_metal_route.tcl flow/eco_splice.py $(FLOW_COMMON) -- $(ECO_ROUTE_LAYERS)

$(ECO_BUILD)/7_2_eco_route.def: $(ECO_BUILD)/7_2_eco_route.inputs
	ECO_NETS=$(ECO_BUILD)/eco_nets.txt ECO_LAYERS=$(ECO_ROUTE_LAYERS) \
	  $(ECO_RUN) -log $(ECO_REPORTS)/7_2_eco_route.log flow/eco_metal_route.tcl > /dev/null \
	  || (tail -30 $(ECO_REPORTS)/7_2_eco_route.log; exit 1)
	$(PYTHON) flow/eco_splice.py splice --eco-def $(ECO_BUILD)/7_1_eco_spares.def --scratch-def $(ECO_BUILD)/7_2_eco_scratch.def \
	  --nets $(ECO_BUILD)/eco_nets.txt --layers $(ECO_FREE_LAYERS) --lef $(ECO_TECH_LEF) --out $@

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/7_2_eco_route.def flow/eco_metal_final.tcl
	rm -f $(ECO_BUILD)/6_final.* $(ECO_REPORTS)/6_final.*
	$(ECO_RUN) -log $(ECO_REPORTS)/7_3_eco_final.log flow/eco_metal_final.tcl > /dev/null \
	  || (tail -30 $(ECO_REPORTS)/7_3_eco_final.log; exit 1)
	cp $(REPORTS)/2_1_floorplan.json $(ECO_REPORTS)/
	cp $(RESULTS)/4_cts.chains $(RESULTS)/4_cts.scan_order.flops $(ECO_BUILD)/

# The base's synthesized netlist with the patch put in is the ECO's synthesized netlist for
# sign-off, so that the unchanged logic keeps the base's gates on both sides of its proof.
$(ECO_BUILD)/1_synth_eco.v: $(SYNTH_NETLIST) $(ECO_BUILD)/eco_patch.v $(ECO_BUILD)/eco_taps.json flow/eco_metal_synth.py
	$(PYTHON) flow/eco_metal_synth.py --base $(SYNTH_NETLIST) --patch $(ECO_BUILD)/eco_patch.v --taps $(ECO_BUILD)/eco_taps.json \
	  --libs "$(ECO_SS_LIBS)" --prefix $(ECO_PREFIX) --out $@

# only the changed nets differ from the base, and only on the free layers; spoiled copies must fail
eco-metal-check: eco-patches $(ECO_BUILD)/6_final.odb
	$(PYTHON) flow/eco_splice.py check --base-def $(RESULTS)/6_final.def --final-def $(ECO_BUILD)/6_final.def \
	  --nets $(ECO_BUILD)/eco_nets.txt --layers $(ECO_FREE_LAYERS) --lef $(ECO_TECH_LEF) --selftest

else

$(ECO_BUILD)/7_1_eco_netlist.inputs: $(RESULTS)/6_final.odb $(ECO_BUILD)/eco_cones.tcl FORCE | $(ECO_REPORTS)
	$(STAMP) $@ $(RESULTS)/6_final.odb $(ECO_BUILD)/eco_cones.tcl $(RESULTS)/4_cts.chains flow/eco_netlist.tcl \
	  $(FLOW_COMMON) -- $(ECO_SCAN_CHAIN) $(ECO_CLOCK_FROM) $(ECO_PREFIX)

$(ECO_BUILD)/7_1_eco_netlist.odb: $(ECO_BUILD)/7_1_eco_netlist.inputs
	ECO_CONES=$(ECO_BUILD)/eco_cones.tcl ECO_CHAINS_IN=$(RESULTS)/4_cts.chains \
	  ECO_CHAINS_OUT=$(ECO_BUILD)/4_cts.chains ECO_SCAN_CHAIN=$(ECO_SCAN_CHAIN) ECO_CLOCK_FROM=$(ECO_CLOCK_FROM) \
	  ECO_CHANGES_OUT=$(ECO_REPORTS)/7_1_eco_netlist.changes \
	  $(ECO_RUN) -log $(ECO_REPORTS)/7_1_eco_netlist.log flow/eco_netlist.tcl > /dev/null \
	  || (tail -30 $(ECO_REPORTS)/7_1_eco_netlist.log; exit 1)

$(ECO_BUILD)/7_2_eco_route.inputs: $(ECO_BUILD)/7_1_eco_netlist.odb FORCE
	$(STAMP) $@ $< flow/eco_route.tcl flow/cell_v1.py $(FLOW_COMMON)

$(ECO_BUILD)/7_2_eco_route.odb: $(ECO_BUILD)/7_2_eco_route.inputs
	ECO_CHANGES=$(ECO_REPORTS)/7_1_eco_netlist.changes $(ECO_RUN) -log $(ECO_REPORTS)/7_2_eco_route.log flow/eco_route.tcl > /dev/null \
	  || (tail -30 $(ECO_REPORTS)/7_2_eco_route.log; exit 1)

# The final database takes the release's names, so that the release's extraction, GDS, timing
# and checks read it unchanged. Their outputs are removed with it, since those rules are kept
# from remaking the database itself.
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/7_2_eco_route.odb flow/eco_final.tcl
	rm -f $(ECO_BUILD)/6_final.* $(ECO_REPORTS)/6_final.*
	$(ECO_RUN) -log $(ECO_REPORTS)/7_3_eco_final.log flow/eco_final.tcl > /dev/null \
	  || (tail -30 $(ECO_REPORTS)/7_3_eco_final.log; exit 1)
	cp $(REPORTS)/2_1_floorplan.json $(ECO_REPORTS)/

endif

# the release's rules, on the ECO's database
# LAYOUT_FROM_ECO passes to every make below, unlike -o, and keeps the release's stages off this folder.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) LAYOUT_FROM_ECO=1 \
  RTL_FILES="$$(cat $(ECO_RTL_LIST))" $(if $(filter metal,$(ECO_MODE)),SPARES_USED=$(ECO_BUILD)/eco_spares_used.txt)

eco: eco-patches $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/1_synth_eco.v $(ECO_BUILD)/1_synth.v
	$(ECO_MAKE) $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.gds

# equivalence of the ECO's routed netlist with the patched rtl
$(ECO_BUILD)/equiv.pass: $(ECO_BUILD)/6_final.odb tools/equiv.py
	rm -f $@
	$(TIMEOUT) $(EQUIV_RUN) --top $(TOP) --netlist $(ECO_BUILD)/6_final.v --reference $(ECO_BUILD)/1_synth.ref.v \
	  --libs $(SYNTH_LIBS) --stages $(ECO_BUILD)/synth_stages --via $(ECO_BUILD)/1_synth.v --work $(ECO_BUILD)/equiv \
	  --threads $(THREADS) > $(ECO_REPORTS)/equiv.log 2>&1 \
	  || (tail -20 $(ECO_REPORTS)/equiv.log; exit 1)
	touch $@

eco-equiv: eco-patches $(ECO_BUILD)/equiv.pass

# the bench on the patched copy, and the latency figures of its logs
eco-bench: eco-patches $(ECO_DESIGN)
	SIM_RUN="$(SIM_RUN)" $(ECO_SRC)/tests/run_bench.sh

eco-latency: eco-patches scripts/report_latency.py
	$(PYTHON) scripts/report_latency.py --logs $(ECO_SRC)/build/tb/logs --limit 3500

# the frozen check's list of removed cells, kept in the ECO's configuration
ECO_EXCEPT = $(PYTHON) flow/eco_except.py $(ECO_REPORTS)/7_1_eco_netlist.changes $(ECO_SIGNOFF_CONFIG) \
  --register 'u_regs.desc_error*'

eco-except: eco-patches $(ECO_BUILD)/7_1_eco_netlist.odb
	$(ECO_EXCEPT)

eco-except-check: eco-patches $(ECO_BUILD)/7_1_eco_netlist.odb
	$(ECO_EXCEPT) --check

# the release's own checks of the layout, on the ECO's, and the checks of the change
ECO_LAYOUT_CHECKS := own-scan own-vt own-utilization own-clocks own-targets own-metric own-agreement own-growth
ECO_OWN_CHECKS := $(if $(filter metal,$(ECO_MODE)),eco-metal-check,eco-except-check) eco-equiv eco-bench eco-latency eco-layout-checks

eco-layout-checks: eco-patches eco
	@status=0; for check in $(ECO_LAYOUT_CHECKS); do \
	  $(ECO_MAKE) SIGNOFF_OUT=build/signoff/$(ECO_NAME) $$check || status=1; done; exit $$status

eco-own-checks: eco-patches
	@status=0; for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "ECO own checks: FAIL"; else echo "ECO own checks: PASS"; fi; exit $$status

# sign-off of the ECO, whose frozen check compares it with the release's layout
eco-signoff: eco-patches eco
	@status=0; signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO_BUILD) -D start=$(BUILD) \
	  --out build/signoff/$(ECO_NAME) || status=1; \
	  $(MAKE) --no-print-directory eco-own-checks || status=1; exit $$status

# hand-off views of the ECO's layout, with their checks, and its abstract against the release's
ECO_HANDOFF := $(ECO_BUILD)/handoff
HANDOFF_MORE := $(if $(ECO_PATCHES),eco-handoff)

eco-handoff: eco-patches eco $(HANDOFF)/$(TOP).lef
	@status=0; $(ECO_MAKE) handoff || status=1; \
	  $(CHECK_VIEWS) lef $(ECO_HANDOFF)/$(TOP).lef --netlist $(ECO_HANDOFF)/$(TOP).v --same-as $(HANDOFF)/$(TOP).lef \
	    > $(ECO_REPORTS)/handoff_same_lef.txt 2>&1 || status=1; cat $(ECO_REPORTS)/handoff_same_lef.txt; \
	  $(MAKE) --no-print-directory eco-handoff-selftest || status=1; \
	  if [ $$status -ne 0 ]; then echo "ECO handoff checks: FAIL"; else echo "ECO handoff checks: PASS"; fi; exit $$status

# the comparison of abstracts on a spoiled copy of the ECO's
eco-handoff-selftest: eco-patches $(ECO_HANDOFF)/$(TOP).lef
	$(SPOIL) lef $(ECO_HANDOFF)/$(TOP).lef $(ECO_BUILD)/spoiled.lef
	@if $(CHECK_VIEWS) lef $(ECO_BUILD)/spoiled.lef --same-as $(HANDOFF)/$(TOP).lef > $(ECO_BUILD)/spoiled_lef.out 2>&1; then \
	  echo "FAIL  selftest same pins: a spoiled abstract passed"; exit 1; \
	elif ! grep -q '^FAIL  lef same pins' $(ECO_BUILD)/spoiled_lef.out; then \
	  echo "FAIL  selftest same pins: no 'lef same pins' item failed"; exit 1; \
	else echo "PASS  selftest same pins: the spoiled abstract fails"; \
	  grep '^FAIL  lef same pins' $(ECO_BUILD)/spoiled_lef.out | sed 's/^/  spoiled copy: /'; fi

endif
