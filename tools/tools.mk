# ------------------------------------------------------------------
# tools.mk   Tool commands of the implementation flow
# ------------------------------------------------------------------

# Synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route
PNR          = laypnr
PNR_OPTIONS  = -no_splash -exit -threads $(THREADS)

# The tree builder bounds skew only when asked. Sign-off holds port
# registers within 300 ps of the mean arrival.
export FLOW_CTS_OPTIONS = -max_skew 0.15

# Simulation and equivalence
SIM          = poppy
EQUIV        = eqcheck

# Open tools for pictures and the layout merge
OPENROAD     = openroad
PYTHON_EXE  ?= python3

# ------------------------------------------------------------------
# Invocation
# ------------------------------------------------------------------

# $(call synthesize,NETLIST,LOG) runs the synthesis script; its settings
# come from the FLOW_* variables that the Makefile exports.
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) > $(2) 2>&1 \
             || { tail -n 30 $(2); exit 1; }

# $(call pnr_stage,STAGE[,LOG]) runs flow/STAGE.tcl in a fresh layout
# session and keeps its log under the build's logs folder.
pnr_stage = $(PNR) $(PNR_OPTIONS) -log $(FLOW_BUILD)/logs/$(or $(2),$(1)).log \
            flow/$(1).tcl > /dev/null 2>&1 \
            || { tail -n 30 $(FLOW_BUILD)/logs/$(or $(2),$(1)).log; exit 1; }

# $(call open_session,SCRIPT,LOG) runs a script in the open OpenROAD,
# which reads DEF only and draws the pictures.
open_session = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
               -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
               || { tail -n 30 $(2); exit 1; }

# $(call four_state_sim,TOP,FILES,LOG) compiles and runs a four-state
# simulation; the run fails on an error or a failed assertion.
four_state_sim = $(SIM) sim -DFUNCTIONAL $(2) --top $(1) > $(3) 2>&1 \
                 || { tail -n 30 $(3); exit 1; }
