SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# synthesis
SYNTH_RUN = $(SYNTH) --run-record $(REPORTS)/synth.run.json $(SYNTH_SCRIPT)

# a metal-only ECO's patch, in spare cells only
ECO_PATCH_SYNTH_SCRIPT := tools/eco_patch.tcl
ECO_PATCH_SYNTH_RUN = $(SYNTH) $(ECO_PATCH_SYNTH_SCRIPT)

# place and route, one Tcl stage per call
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# the place-and-route tool's own timer settings, which each of its sessions sources first
PNR_SESSION := tools/pnr_session.tcl
export PNR_SESSION

# options of the place-and-route tool's own, added to the clock tree step
# Its tree builder spends skew on data slack unless a bound is given. 25 ps stays inside the 30 ps by
# which sign-off lets port registers differ from their mean clock arrival.
CTS_TOOL_ARGS := -max_skew 25
export CTS_TOOL_ARGS

# equivalence of a netlist against the rtl
EQUIV_RUN = $(PYTHON) tools/equiv.py

# four-state simulation of the testbench, called by tests/run_bench.sh
SIM_RUN = $(SIM) sim

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
