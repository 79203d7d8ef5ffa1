# hand-off views of the routed block and their checks
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
# the die that the LEF and GDS must have; empty takes the frozen outline with the plan's margins
HANDOFF_DIE ?=
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) $(TIMEOUT) $(PNR_RUN)

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef $(HANDOFF)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_CHECKS := handoff-lef handoff-gds handoff-netlist handoff-sdc handoff-liberty
CHECK_VIEWS = $(PYTHON) flow/check_views.py

.PHONY: handoff handoff-views handoff-selftest $(HANDOFF_CHECKS)

# HANDOFF_MORE adds the views of an ECO on this layout (flow/eco.mk)
handoff: handoff-views
	@status=0; for check in $(HANDOFF_CHECKS) $(HANDOFF_MORE); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "handoff checks: FAIL"; else echo "handoff checks: PASS"; fi; exit $$status

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_WORK):
	mkdir -p $(HANDOFF) $@

# parasitics, abstract and netlist
# The kit has one set of extraction rules, so the slow and the fast SPEF are the flow's one extraction.
$(HANDOFF)/$(TOP)_%.spef: $(RESULTS)/6_final.spef | $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v &: $(RESULTS)/6_final.odb flow/handoff_layout.tcl | $(HANDOFF_WORK)
	$(HANDOFF_RUN) -log $(HANDOFF_WORK)/layout.log flow/handoff_layout.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_WORK)/layout.log; exit 1)

# constraints of each mode and corner, with the port delays resolved
# Sign-off takes the register nearest the mean clock arrival at each corner on its own, and the
# clock reconvergence credit of a port path depends on where that register sits in the tree, so
# one file for both corners would differ from sign-off by several ps at one of them.
define mode_sdc
$(HANDOFF)/$(TOP)_$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF)/$(TOP)_$(2).spef flow/handoff_sdc.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(HANDOFF_RUN) -log $(HANDOFF_WORK)/sdc_$(1)_$(2).log flow/handoff_sdc.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call mode_sdc,$(mode),$(corner)))))

# The timing models are written without the driving cells of the inputs, which would otherwise be
# counted into every arc of the model.
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF)/$(TOP)_func_%.sdc
	grep -v '^set_driving_cell' $< > $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views_$(corner).sdc $(HANDOFF_WORK)/writer_$(corner).lib \
  $(HANDOFF_WORK)/model_omit.$(corner).tsv)

$(HANDOFF_WORK)/writer_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_WORK)/views_%.sdc flow/views.tcl
	VIEW_CORNER=$* VIEW_SDC=$(HANDOFF_WORK)/views_$*.sdc VIEW_OUT=$@ $(HANDOFF_RUN) -log $(HANDOFF_WORK)/views_$*.log flow/views.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1)

# The kit's full and half adders have timing arcs from one output to another, which the flow's timer
# counts and the model writer leaves out. The model is raised by what they add to the block's own
# timing, read with and without them (flow/model_fold.py says how).
MODEL_OMITTED_ARCS := */FAx1_ASAP7_75t_* CON SN */HAxp5_ASAP7_75t_* CON SN
KIT_CORNER_LIBS = $(wildcard $(LIB_DIR)/*_$(1)_nldm_*)

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_WORK)/writer_%.lib $(HANDOFF_WORK)/model.%.tsv $(HANDOFF_WORK)/model_omit.%.tsv flow/model_fold.py
	$(PYTHON) flow/model_fold.py --model $< --with-arcs $(HANDOFF_WORK)/model.$*.tsv.edges \
	  --without-arcs $(HANDOFF_WORK)/model_omit.$*.tsv.edges --omitted '$(MODEL_OMITTED_ARCS)' \
	  --kit-libs $(call KIT_CORNER_LIBS,$(if $(filter ss,$*),SS,FF)) --out $@ > $(HANDOFF_WORK)/fold_$*.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/fold_$*.log; exit 1)
	tail -1 $(HANDOFF_WORK)/fold_$*.log

$(HANDOFF)/$(TOP).gds: $(RESULTS)/6_final.gds flow/handoff_gds.py | $(HANDOFF_WORK)
	$(PYTHON) flow/handoff_gds.py --gds $< --out $@ --platform $(PLATFORM_DIR) --top $(TOP) > $(HANDOFF_WORK)/gds.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/gds.log; exit 1)

# timing of the routed block for the checks, each in a session of its own
# ports.MODE.CORNER.SOURCE.tsv holds the worst slack at each port under the sign-off constraints
# (SOURCE signoff) or under the hand-off file; model.CORNER.tsv the block's own port timing.
PORTS_RUN = CHECK_CORNER=$(2) CHECK_SPEF=$(HANDOFF)/$(TOP)_$(2).spef CHECK_OUT=$(3) $(HANDOFF_RUN) -log $(3:.tsv=.log) flow/handoff_ports.tcl \
  > /dev/null || (tail -20 $(3:.tsv=.log); exit 1)

define port_slacks
$(HANDOFF_WORK)/ports.$(1).$(2).signoff.tsv: constraints/$(1).sdc $(HANDOFF)/$(TOP)_$(2).spef flow/handoff_ports.tcl
	CHECK_SDC=constraints/$(1).sdc CHECK_HELPER=1 $$(call PORTS_RUN,$(1),$(2),$$@)

$(HANDOFF_WORK)/ports.$(1).$(2).handoff.tsv: $(HANDOFF)/$(TOP)_$(1)_$(2).sdc $(HANDOFF)/$(TOP)_$(2).spef flow/handoff_ports.tcl
	CHECK_SDC=$(HANDOFF)/$(TOP)_$(1)_$(2).sdc CHECK_HELPER=0 $$(call PORTS_RUN,$(1),$(2),$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call port_slacks,$(mode),$(corner)))))

$(HANDOFF_WORK)/model.%.tsv: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_WORK)/views_%.sdc flow/handoff_model.tcl
	CHECK_CORNER=$* CHECK_SPEF=$(HANDOFF)/$(TOP)_$*.spef CHECK_SDC=$(HANDOFF_WORK)/views_$*.sdc CHECK_OUT=$@ \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/model.$*.log flow/handoff_model.tcl > /dev/null || (tail -20 $(HANDOFF_WORK)/model.$*.log; exit 1)

$(HANDOFF_WORK)/model_omit.%.tsv: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_WORK)/views_%.sdc flow/handoff_model.tcl
	CHECK_CORNER=$* CHECK_SPEF=$(HANDOFF)/$(TOP)_$*.spef CHECK_SDC=$(HANDOFF_WORK)/views_$*.sdc CHECK_OUT=$@ \
	  CHECK_OMIT='$(MODEL_OMITTED_ARCS)' $(HANDOFF_RUN) -log $(HANDOFF_WORK)/model_omit.$*.log flow/handoff_model.tcl > /dev/null \
	  || (tail -20 $(HANDOFF_WORK)/model_omit.$*.log; exit 1)

# view checks
# The abstract must keep release 1.1's pins and size (flow/release_1_1.pins.lef, made by flow/lef_pins.py).
HANDOFF_SAME_AS ?= flow/release_1_1.pins.lef
handoff-lef: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v
	$(CHECK_VIEWS) lef $< --netlist $(HANDOFF)/$(TOP).v --outline flow/outline.json $(if $(HANDOFF_DIE),--die $(HANDOFF_DIE)) \
	  $(if $(HANDOFF_SAME_AS),--same-as $(HANDOFF_SAME_AS))

handoff-gds: $(HANDOFF)/$(TOP).gds
	$(CHECK_VIEWS) gds $< --top $(TOP) --platform $(PLATFORM_DIR) --outline flow/outline.json $(if $(HANDOFF_DIE),--die $(HANDOFF_DIE))

handoff-netlist: $(HANDOFF)/$(TOP).v
	$(CHECK_VIEWS) netlist $< --def $(RESULTS)/6_final.def --platform $(PLATFORM_DIR)

HANDOFF_PORT_SLACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach source,signoff handoff,\
  $(HANDOFF_WORK)/ports.$(mode).$(corner).$(source).tsv)))
handoff-sdc: $(HANDOFF_PORT_SLACKS)
	$(CHECK_VIEWS) sdc --work $(HANDOFF_WORK) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --sdc $(HANDOFF)/$(TOP)_%s_%s.sdc --netlist $(HANDOFF)/$(TOP).v

handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF_WORK)/model.$(corner).tsv)
	$(CHECK_VIEWS) liberty $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/$(TOP)_$(corner).lib \
	  $(HANDOFF_WORK)/model.$(corner).tsv $(HANDOFF_WORK)/views_$(corner).sdc)

# each check on a spoiled copy of its view
# A selftest passes only if the check exits with a failure and names the item that was spoiled, so
# a check that merely crashes does not count.
SELFTEST := $(HANDOFF_WORK)/selftest
SPOIL = $(PYTHON) flow/handoff_spoil.py

define expect_failure
	@if $(2) > $(SELFTEST)/$(1).out 2>&1; then echo "FAIL  selftest $(1): the check passed a spoiled view"; exit 1; \
	  elif ! grep -q '^FAIL  $(3)' $(SELFTEST)/$(1).out; then echo "FAIL  selftest $(1): no '$(3)' item failed"; \
	  tail -3 $(SELFTEST)/$(1).out; exit 1; \
	  else echo "PASS  selftest $(1): the spoiled view fails"; grep '^FAIL' $(SELFTEST)/$(1).out; fi
endef

handoff-selftest: handoff-views $(HANDOFF_WORK)/ports.func.ss.signoff.tsv $(HANDOFF_WORK)/model.ss.tsv
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	$(SPOIL) lef $(HANDOFF)/$(TOP).lef $(SELFTEST)/$(TOP).lef
	$(SPOIL) gds $(HANDOFF)/$(TOP).gds $(SELFTEST)/$(TOP).gds
	$(SPOIL) netlist $(HANDOFF)/$(TOP).v $(SELFTEST)/$(TOP).v
	$(SPOIL) sdc $(HANDOFF)/$(TOP)_func_ss.sdc $(SELFTEST)/$(TOP)_func_ss.sdc
	$(SPOIL) liberty $(HANDOFF)/$(TOP)_ss.lib $(SELFTEST)/$(TOP)_ss.lib
	$(SPOIL) liberty-earlier $(HANDOFF)/$(TOP)_ss.lib $(SELFTEST)/$(TOP)_ss_earlier.lib
	cp $(HANDOFF_WORK)/ports.func.ss.signoff.tsv $(SELFTEST)/
	CHECK_SDC=$(SELFTEST)/$(TOP)_func_ss.sdc CHECK_HELPER=0 $(call PORTS_RUN,func,ss,$(SELFTEST)/ports.func.ss.handoff.tsv)
	$(call expect_failure,lef,$(CHECK_VIEWS) lef $(SELFTEST)/$(TOP).lef --netlist $(HANDOFF)/$(TOP).v \
	  --outline flow/outline.json $(if $(HANDOFF_DIE),--die $(HANDOFF_DIE)),lef size)
	$(if $(HANDOFF_SAME_AS),$(call expect_failure,lef-same,$(CHECK_VIEWS) lef $(SELFTEST)/$(TOP).lef --netlist $(HANDOFF)/$(TOP).v \
	  --outline flow/outline.json $(if $(HANDOFF_DIE),--die $(HANDOFF_DIE)) --same-as $(HANDOFF_SAME_AS),lef same pins))
	$(call expect_failure,gds,$(CHECK_VIEWS) gds $(SELFTEST)/$(TOP).gds --top $(TOP) --platform $(PLATFORM_DIR) \
	  --outline flow/outline.json $(if $(HANDOFF_DIE),--die $(HANDOFF_DIE)),gds empty cells)
	$(call expect_failure,netlist,$(CHECK_VIEWS) netlist $(SELFTEST)/$(TOP).v --def $(RESULTS)/6_final.def \
	  --platform $(PLATFORM_DIR),netlist names)
	$(call expect_failure,sdc,$(CHECK_VIEWS) sdc --work $(SELFTEST) --modes func --corners ss \
	  --sdc $(SELFTEST)/$(TOP)_%s_%s.sdc --netlist $(HANDOFF)/$(TOP).v,sdc func/ss setup)
	$(call expect_failure,liberty,$(CHECK_VIEWS) liberty --corner ss $(SELFTEST)/$(TOP)_ss.lib \
	  $(HANDOFF_WORK)/model.ss.tsv $(HANDOFF_WORK)/views_ss.sdc,liberty ss re setup)
	$(call expect_failure,liberty-earlier,$(CHECK_VIEWS) liberty --corner ss $(SELFTEST)/$(TOP)_ss_earlier.lib \
	  $(HANDOFF_WORK)/model.ss.tsv $(HANDOFF_WORK)/views_ss.sdc,liberty ss re setup)
