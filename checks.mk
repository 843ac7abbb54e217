# ------------------------------------------------------------------
# checks.mk   Own checks of the block beside the sign-off command
# ------------------------------------------------------------------

KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS   = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
DESIGN_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: xcheck model-schedule check-route ci

# ---------------- Four-state reset check
# The block starts from unknown flops and macros, and no control output
# may stay unknown after reset.
xcheck:
	@mkdir -p $(BUILD)/logs
	$(call four_state_sim,reset_xcheck_tb,$(SIM_MODELS) $(DESIGN_FILES) tests/reset_xcheck_tb.sv,$(BUILD)/logs/xcheck.log)
	@grep -q "XCHECK PASS" $(BUILD)/logs/xcheck.log && grep "XCHECK" $(BUILD)/logs/xcheck.log

# ---------------- Candidate schedule of the model at every mixer count
model-schedule:
	@mkdir -p $(BUILD)/model_schedule
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module model_schedule_tb \
	    -Mdir $(BUILD)/model_schedule tb/tfe_model.sv tests/model_schedule_tb.sv > $(BUILD)/logs/model_schedule_build.log 2>&1 \
	    || { tail -n 30 $(BUILD)/logs/model_schedule_build.log; exit 1; }
	$(BUILD)/model_schedule/Vmodel_schedule_tb > $(BUILD)/logs/model_schedule.log 2>&1 \
	    || { tail -n 30 $(BUILD)/logs/model_schedule.log; exit 1; }
	@! grep -q "SCHEDULE FAIL" $(BUILD)/logs/model_schedule.log && grep "SCHEDULE PASS" $(BUILD)/logs/model_schedule.log

# ---------------- Routed database: violations, opens and slack
check-route: $(BUILD)/final.odb
	$(call pnr_stage,check_route)
	@grep "^Check" $(BUILD)/logs/check_route.log

# ---------------- Scan shift and memory BIST on the final netlist
# Both run the routed netlist with the kit's cell and SRAM models, from
# unknown flops. The chain lengths come from the layout's scan report.
NETLIST      ?= $(BUILD)/final.v
SCAN_REPORT  ?= $(BUILD)/reports/scan_chains.txt
GATE_SIM     ?= $(BUILD)/gate_sim
CUT_CHAIN    ?= 5
SCAN_FILES    = +incdir+$(GATE_SIM) $(SIM_MODELS)

.PHONY: scan-shift scan-shift-fault bist-gate

scan-shift: $(NETLIST)
	@mkdir -p $(GATE_SIM)
	$(PYTHON_EXE) scripts/scan_chains.py include $(SCAN_REPORT) $(GATE_SIM)/scan_chains.svh
	$(call netlist_sim,scan_shift_tb,$(SCAN_FILES) $(NETLIST) tests/scan_shift_tb.sv,$(GATE_SIM)/scan_shift.log) \
	    || { tail -n 30 $(GATE_SIM)/scan_shift.log; exit 1; }
	@! grep -q "SCAN FAIL" $(GATE_SIM)/scan_shift.log && grep "SCAN PASS" $(GATE_SIM)/scan_shift.log

# A copy of the netlist with one chain cut must fail, on that chain alone.
scan-shift-fault: $(NETLIST)
	@mkdir -p $(GATE_SIM)
	$(PYTHON_EXE) scripts/scan_chains.py include $(SCAN_REPORT) $(GATE_SIM)/scan_chains.svh
	$(PYTHON_EXE) scripts/scan_chains.py cut $(SCAN_REPORT) $(NETLIST) $(CUT_CHAIN) $(GATE_SIM)/scan_cut.v
	@if $(call netlist_sim,scan_shift_tb,$(SCAN_FILES) $(GATE_SIM)/scan_cut.v tests/scan_shift_tb.sv,$(GATE_SIM)/scan_cut.log); then \
	    echo "scan-shift-fault: the run with chain $(CUT_CHAIN) cut passed"; exit 1; fi
	@test "$$(grep -c '^SCAN FAIL chain' $(GATE_SIM)/scan_cut.log)" = 1 \
	    && grep -q "^SCAN FAIL chain $(CUT_CHAIN):" $(GATE_SIM)/scan_cut.log \
	    || { echo "scan-shift-fault: chain $(CUT_CHAIN) was cut, but the run did not fail on it alone"; \
	         tail -n 30 $(GATE_SIM)/scan_cut.log; exit 1; }
	@grep "SCAN FAIL" $(GATE_SIM)/scan_cut.log

bist-gate: $(NETLIST)
	@mkdir -p $(GATE_SIM)
	$(call netlist_sim,bist_gate_tb,$(SIM_MODELS) $(NETLIST) tests/bist_gate_tb.sv,$(GATE_SIM)/bist.log) \
	    || { tail -n 30 $(GATE_SIM)/bist.log; exit 1; }
	@! grep -q "BIST FAIL" $(GATE_SIM)/bist.log && grep "BIST PASS" $(GATE_SIM)/bist.log

# ------------------------------------------------------------------
# Routed layout and its clock trees
# ------------------------------------------------------------------

# The checks read the layout as it stands and never start a stage, so a
# missing file is one of their failures. Bounds may be tightened from the
# command line, such as FLOW_CHECK_FANOUT=6.
LAYOUT_DEF  ?= $(BUILD)/final.def
LAYOUT_SPEF_STEM ?= $(BUILD)/final

# $(call layout_check,SCRIPT,LOG,SETTINGS) runs a check in the open
# OpenROAD with the settings in its environment, and prints its verdicts
# whether it passes or not.
layout_check = ( $(3) $(OPENROAD) -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1; \
                 status=$$?; grep -E "^(Check|Clock|Layout)" $(2) || tail -n 20 $(2); exit $$status )

.PHONY: check-layout check-clocks

check-layout:
	@mkdir -p $(BUILD)/logs
	@$(call layout_check,flow/check_layout.tcl,$(BUILD)/logs/check_layout.log,FLOW_CHECK_DEF=$(LAYOUT_DEF))

# One corner is loaded in each session, with its RC corner's extraction.
check-clocks:
	@mkdir -p $(BUILD)/logs
	@status=0; for corner in slow:max fast:min; do \
	    $(call layout_check,flow/check_clocks.tcl,$(BUILD)/logs/check_clocks_$${corner%:*}.log,FLOW_CHECK_CORNER=$${corner%:*} \
	        FLOW_CHECK_DEF=$(LAYOUT_DEF) FLOW_CHECK_SPEF=$(LAYOUT_SPEF_STEM)_$${corner#*:}.spef) || status=1; \
	done; exit $$status

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The check reads the views as they stand and never starts a stage. It
# prints its verdicts whether it passes or not.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_DEF ?= $(BUILD)/final.def

.PHONY: check-views

check-views:
	@mkdir -p $(BUILD)/logs
	@$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_DEF) --pins constraints/tfe_pins.txt \
	    --threads $(THREADS) > $(BUILD)/logs/check_views.log 2>&1; \
	    status=$$?; grep -E "^(Check|Views)" $(BUILD)/logs/check_views.log || tail -n 20 $(BUILD)/logs/check_views.log; exit $$status

# ------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ------------------------------------------------------------------

# The proof holds the scan enable low, the functional mode, and leaves
# out the scan outputs, which the RTL ties low. It reads the netlist as
# it stands and never starts a stage. Any result but a full proof fails.
NETLIST      ?= $(BUILD)/final.v
EQUIV_STAGES ?= $(BUILD)/synth_stages
EQUIV_DIR    ?= $(BUILD)/equivalence

.PHONY: equivalence

equivalence:
	@test -f $(NETLIST) || { echo "equivalence: no netlist $(NETLIST)"; exit 1; }
	@$(call equivalence_check,$(NETLIST),$(EQUIV_STAGES),$(EQUIV_DIR),$(THREADS))

# ------------------------------------------------------------------
# Virus to workload power ratio
# ------------------------------------------------------------------

# Both runs are simulated on the routed netlist and traced over the same
# window of clk_core cycles, about lines 31 to 39 of the panel in either,
# where every lane is in steady traffic. Their power is taken at the
# typical corner (1.20 V, 25 C) with the same parasitics. The check reads
# the netlist and parasitics as they stand and never starts a stage. A
# missing input, figure or annotation fails it, and the bounds can be set
# from the command line, such as POWER_RATIO=2.
NETLIST         ?= $(BUILD)/final.v
SPEF            ?= $(BUILD)/final.spef
POWER_DIR       ?= $(BUILD)/power
POWER_RATIO     ?= 1.4
POWER_ANNOTATED ?= 0.95
POWER_SCOPE     ?= tfe_tb/dut
POWER_FROM      ?= 16384
POWER_CYCLES    ?= 4096
POWER_SIM        = $(POWER_DIR)/sim/Vtfe_tb
POWER_SOURCES    = tests/power.vlt tests/power_clock_gate.v tests/power_main.cpp
POWER_MODELS     = $(POWER_DIR)/power_cells.v tests/power_clock_gate.v $(filter %_bist.v,$(SIM_MODELS))
POWER_BENCH      = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# $(call power_fail,MESSAGE) ends a recipe with the verdict line.
power_fail = { echo "POWER RATIO FAIL: $(1)"; exit 1; }

# $(call power_stamp,FILE,CONTENT) rewrites FILE only when CONTENT changes.
# The netlist is no prerequisite, so that no stage runs for it.
power_stamp = mkdir -p $(POWER_DIR); { $(2); } > $(1).new; \
              if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: power-ratio power-inputs

power-inputs:
	@for input in $(NETLIST) $(SPEF) $(FLOW_TYP_LIBS) constraints/tfe_func.sdc; do \
	    test -s $$input || $(call power_fail,$$input is missing); \
	done

$(POWER_DIR)/sim.sum: FORCE
	@$(call power_stamp,$@,md5sum $(NETLIST) $(POWER_BENCH) $(POWER_SOURCES); echo THREADS=$(THREADS))

$(POWER_DIR)/window.sum: FORCE
	@$(call power_stamp,$@,echo FROM=$(POWER_FROM) CYCLES=$(POWER_CYCLES))

# Cell models from the typical Liberty view. The kit's own models rest on
# primitives that only a four-state simulator runs.
$(POWER_DIR)/power_cells.v: $(firstword $(FLOW_TYP_LIBS))
	@mkdir -p $(POWER_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" \
	    || $(call power_fail,no cell models from $<)

# Most cell instances of the netlist have names that begin with an
# underscore, which the trace leaves out unless told.
$(POWER_SIM): $(POWER_DIR)/sim.sum $(POWER_DIR)/power_cells.v
	verilator --cc --exe --build --timing -j $(THREADS) --top-module tfe_tb -Wno-fatal -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --trace-saif --trace-underscore --timescale 1ns/1ps \
	    -Mdir $(POWER_DIR)/sim -o Vtfe_tb tests/power.vlt $(POWER_MODELS) $(NETLIST) $(POWER_BENCH) \
	    tests/power_main.cpp > $(POWER_DIR)/sim_build.log 2>&1 \
	    || { tail -n 30 $(POWER_DIR)/sim_build.log; $(call power_fail,the netlist simulation did not build); }

$(POWER_DIR)/%.saif: $(POWER_SIM) $(POWER_DIR)/window.sum
	@rm -f $@
	$(POWER_SIM) +test=$* +verilator+rand+reset+2 +activity=$@ +activity_from=$(POWER_FROM) \
	    +activity_cycles=$(POWER_CYCLES) > $(POWER_DIR)/$*_sim.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(POWER_DIR)/$*_sim.log; $(call power_fail,the $* run on the netlist failed); }
	@grep -q "BENCH PASS" $(POWER_DIR)/$*_sim.log || { rm -f $@; $(call power_fail,the $* run did not pass); }

# The two runs are measured side by side, one session each.
power-ratio: power-inputs
	@$(MAKE) --no-print-directory $(POWER_DIR)/workload.saif $(POWER_DIR)/virus.saif
	@for run in workload virus; do \
	    rm -f $(POWER_DIR)/$$run.power $(POWER_DIR)/$$run.power.annotation; \
	    POWER_LIBS="$(FLOW_TYP_LIBS)" POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) POWER_SDC=constraints/tfe_func.sdc \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(POWER_DIR)/$$run.saif POWER_REPORT=$(POWER_DIR)/$$run.power \
	        sta -no_splash -exit -threads 1 scripts/power_run.tcl > $(POWER_DIR)/$${run}_power.log 2>&1 & \
	done; wait
	@$(PYTHON_EXE) scripts/power_ratio.py $(POWER_DIR) --bound $(POWER_RATIO) --annotated $(POWER_ANNOTATED)

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------

# The own checks of what the sign-off command does not measure. Each one
# runs, and the target fails if any failed.
OWN_CHECKS = xcheck model-schedule check-floorplan check-route check-layout check-clocks \
             scan-shift scan-shift-fault bist-gate equivalence views check-views mutant-proofs \
             mutant-proofs-fault power-ratio ir-maps ir-maps-fault

.PHONY: own-checks

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

ci:
	THREADS=$(THREADS) scripts/ci.sh

# ------------------------------------------------------------------
# Formal proofs of the surviving mutants
# ------------------------------------------------------------------

# The two mutants that the bench leaves are proved equivalent to the RTL
# at one listen mixer, each on a copy of the RTL with its patch applied.
# mutant-proofs-fault runs the same proofs on two mutations that reach a
# port and passes only if both end in a counterexample. Any other
# verdict, a time-out included, fails either target.
MUTANT_PROOFS = $(BUILD)/mutant_proofs
MUTANT_COPIES = original base_wrap_26 base_wrap_23 read_flag_no_reset read_flag_stuck

# $(call mutant_proof,NAME,TASK,VERDICT) runs task TASK of
# tests/mutant_proofs/NAME.sby, prints its summary and fails unless it
# ends in VERDICT.
mutant_proof = MUTANT_RTL=$(abspath $(MUTANT_PROOFS)/rtl) PDK_ROOT=$(PDK_ROOT) \
                   sby -f -d $(MUTANT_PROOFS)/$(1)_$(2) tests/mutant_proofs/$(1).sby $(2) > $(MUTANT_PROOFS)/$(1)_$(2).log 2>&1; \
               grep -E "summary: (Elapsed clock|engine|counterexample|  failed)" $(MUTANT_PROOFS)/$(1)_$(2).log \
                   | sed 's/^.*summary: /$(1) $(2): /'; \
               verdict=$$(cut -d' ' -f1 $(MUTANT_PROOFS)/$(1)_$(2)/status 2>/dev/null); \
               echo "MUTANT PROOF $(1) $(2): $${verdict:-ERROR}"; \
               test "$$verdict" = $(3)

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-rtl

mutant-proofs-rtl:
	@test "$(LISTEN_MIXERS)" = 1 || { echo "mutant-proofs: the mutants are equivalent only at LISTEN_MIXERS = 1"; exit 1; }
	@rm -rf $(MUTANT_PROOFS)/rtl
	@for copy in $(MUTANT_COPIES); do \
	    mkdir -p $(MUTANT_PROOFS)/rtl/$$copy && cp rtl/*.sv $(MUTANT_PROOFS)/rtl/$$copy/ || exit 1; \
	    test $$copy = original || patch -s -p2 -d $(MUTANT_PROOFS)/rtl/$$copy < tests/mutant_proofs/$$copy.patch \
	        || { echo "mutant-proofs: $$copy.patch does not apply"; exit 1; }; \
	done

mutant-proofs: mutant-proofs-rtl
	@status=0; \
	{ $(call mutant_proof,hop_controller,mutant,PASS); } || status=1; \
	{ $(call mutant_proof,spectrum_store,mutant,PASS); } || status=1; \
	exit $$status

mutant-proofs-fault: mutant-proofs-rtl
	@status=0; \
	{ $(call mutant_proof,hop_controller,fault,FAIL); } || status=1; \
	{ $(call mutant_proof,spectrum_store,fault,FAIL); } || status=1; \
	exit $$status

# ------------------------------------------------------------------
# IR maps
# ------------------------------------------------------------------

# Maps of both rails and a table of the static drop that the sign-off
# command found, at 1.25 times the virus power. They read the run and
# the DEFs as they stand and never start a stage. The regions come from
# the placement DEF, because the clock stage removes them.
IR_RUN       ?= $(BUILD)/signoff
IR_OUT       ?= $(BUILD)/ir_maps
IR_DEF       ?= $(BUILD)/final.def
IR_PLACE_DEF ?= $(BUILD)/place.def
IR_HOT_MV    ?= 1.0
IR_SETTINGS  ?= flow/settings.tcl
IR_LABEL     ?= $(IR_RUN)
IR_FAULT      = $(IR_OUT)/fault

# $(call ir_map,RUN,OUT) draws the maps of RUN into OUT.
ir_map = $(PYTHON_EXE) scripts/ir_map.py --run $(1) --def $(IR_DEF) --regions $(IR_PLACE_DEF) \
             --lef $(FLOW_MACRO_LEFS) --hot-mv $(IR_HOT_MV) --label "$(IR_LABEL)" \
             --settings $(IR_SETTINGS) --out $(2)

.PHONY: ir-maps ir-maps-fault

ir-maps:
	@$(call ir_map,$(IR_RUN),$(IR_OUT))

# Copies of the run whose VDD voltage file is cut inside its last row,
# and short by its last 1000 rows, must both be refused on that file.
ir-maps-fault:
	@test -s $(IR_RUN)/ir/VDD.voltage.csv || { echo "ir-maps-fault: no $(IR_RUN)/ir/VDD.voltage.csv"; exit 1; }
	@for cut in "-c -7" "-n -1000"; do \
	    rm -rf $(IR_FAULT) && mkdir -p $(IR_FAULT)/run/ir || exit 1; \
	    ln -s $(abspath $(IR_RUN))/ir/* $(IR_FAULT)/run/ir/ && rm $(IR_FAULT)/run/ir/VDD.voltage.csv \
	        && head $$cut $(IR_RUN)/ir/VDD.voltage.csv > $(IR_FAULT)/run/ir/VDD.voltage.csv || exit 1; \
	    if $(call ir_map,$(IR_FAULT)/run,$(IR_FAULT)/out) > $(IR_FAULT)/log 2>&1; then \
	        echo "ir-maps-fault: head $$cut of the voltage file passed"; exit 1; fi; \
	    grep -q "^ir_map: .*VDD.voltage.csv" $(IR_FAULT)/log \
	        || { echo "ir-maps-fault: head $$cut failed, but not on the voltage file"; cat $(IR_FAULT)/log; exit 1; }; \
	    echo "ir-maps-fault: head $$cut refused: $$(tail -n 1 $(IR_FAULT)/log)"; \
	done
