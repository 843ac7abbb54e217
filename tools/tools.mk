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

# Release 1.2's tree has options of its own, so that release 1.0's
# clock stage reads the same ones as before.
LP_CTS_OPTIONS = -max_skew 0.15 -max_slew 0.18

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

# $(call netlist_sim,TOP,FILES,LOG) runs a testbench on a routed netlist
# with the kit's models and no timing. The caller reads the exit status.
netlist_sim = $(SIM) sim -DFUNCTIONAL -nospecify --threads $(THREADS) --build-threads $(THREADS) \
              $(2) --top $(1) > $(3) 2>&1

# $(call equivalence_check,NETLIST,STAGES,FOLDER,THREADS) proves a netlist
# of the layout against the RTL and fails on anything but a full proof.
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real FOLDER with the inputs in FOLDER/inputs.
# The stages of synthesis guide the search where they exist. The RTL ties
# the scan outputs low, so the reference and a copy of the netlist go
# without them, and fill, decap and antenna cells leave the copy.
EQUIV_REMOVED_PORTS = scan_out
EQUIV_DROPPED_CELLS = 'sg13g2_fill_*' 'sg13g2_decap_*' 'sg13g2_antennanp'
EQUIV_LIBS          = $(shell echo $(FLOW_SLOW_LIBS) | sed 's/ /, /g')

equivalence_check = rm -rf $(3) && mkdir -p $(3)/inputs \
    && { $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(FLOW_SLOW_LIBS)) \
             -G LISTEN_MIXERS=$(LISTEN_MIXERS) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
             --threads $(4) --findings $(3)/inputs/findings.txt -o $(3)/inputs/reference.v \
             $(RTL_FILES) > $(3)/reference.log 2>&1 || { tail -n 30 $(3)/reference.log; exit 1; }; } \
    && $(PYTHON_EXE) tools/netlist_copy.py $(1) $(3)/inputs/netlist.v \
           --remove-port $(EQUIV_REMOVED_PORTS) --drop-cells $(EQUIV_DROPPED_CELLS) \
    && { cat tools/equivalence.yaml; \
         echo "liberty_files:       [$(EQUIV_LIBS)]"; \
         echo "threads:             $(4)"; \
         if [ -d $(2) ]; then cp -r $(2) $(3)/inputs/stages; echo "hints:               ['inputs/stages']"; fi; \
       } > $(3)/job.yaml \
    && cd $$(realpath $(3)) \
    && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
         grep "Verdict" eqcheck.log || tail -n 30 run.log; \
         echo "eqcheck exit $$status"; exit $$status; }
