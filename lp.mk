# ------------------------------------------------------------------
# lp.mk   Release 1.3: planned clock tree and in-use measurement
# ------------------------------------------------------------------

# Release 1.3 takes release 1.1's sources with the in-use noise
# measurement of its own patches, synthesizes them and lays them out
# with the planned clock tree of the low-power flow. Its stages run
# release 1.0's stage files through flow/lp_stage.tcl, which adds
# flow/lp_settings.tcl, and its own clock stage. No file that a stage of
# release 1.0 or 1.1 reads changes.
LP_BUILD    ?= build/tfe-lp
LP_STAMPS    = $(LP_BUILD)/stamps
LP_SOURCES   = $(LP_BUILD)/src
LP_PATCHES   = $(ECO_PATCHES) eco/inuse_measure.patch eco/inuse_bench.patch
LP_RTL       = $(addprefix $(LP_SOURCES)/,$(RTL_FILES))
LP_NETLIST   = $(LP_BUILD)/synth.v
LP_SETTINGS ?= flow/lp_settings.tcl
LP_COMMON    = flow/lp_stage.tcl flow/lp_setup.tcl $(LP_SETTINGS) $(wildcard constraints/lp/*.sdc) $(FLOW_COMMON)

# The sub-make on release 1.3's folder for the checks and views of
# release 1.0's rules; the stage rules must never run there.
LP_MADE      = synth.v floorplan.odb place.odb cts.odb groute.odb route.odb eco.odb \
               final.odb final.def final.v final.spef final_max.spef final_min.spef final.gds
LP_MAKE      = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL)" \
               $(addprefix -o $(LP_BUILD)/,$(LP_MADE))

.PHONY: lp-sources lp-synth lp-excite lp-excite-fault lp-equivalence lp-xcheck lp-images lp-floorplan lp-place lp-cts lp-groute lp-route lp-eco lp-finish lp-clock-power release-defs release-defs-fault \
        lef-footprint lef-footprint-fault lp-topmetal2 lp-topmetal2-fault clock-measure lp-workload-saving \
        lp-check-route lp-views lp-own-checks signoff-lp

ifneq ($(BUILD),$(LP_BUILD))

# ---------------- Sources and synthesis
# Release 1.1's patches, then the in-use measurement's RTL and model and
# its bench runs, on a copy of release 1.0's sources. The synthesis runs
# release 1.0's rule in release 1.3's folder.
$(eval $(call content_stamp,lp_sources,$(LP_PATCHES) design.json $(RTL_FILES) tb/tfe_model.sv tb/tfe_tb.sv,))

$(LP_SOURCES)/design.json: $(STAMPS)/lp_sources.sum
	$(call patched_sources,$(LP_SOURCES),$(LP_PATCHES))

lp-sources: $(LP_SOURCES)/design.json

lp-synth: lp-sources
	@$(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL)" synth

$(LP_NETLIST): lp-synth ;

# $(call lp_stamp,STAGE,FILES,SETTINGS) as content_stamp, in release
# 1.3's folder
define lp_stamp
$(LP_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(LP_STAMPS) $(LP_BUILD)/logs
	@new=$$@.new.$$$$$$$$; { md5sum $(2); echo '$(3)'; } > $$$$new || exit 1; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

# $(call lp_stage,STAGE_FILE,LOG) runs a stage in release 1.3's folder.
lp_stage = FLOW_BUILD=$(LP_BUILD) FLOW_LP_SETTINGS=$(LP_SETTINGS) FLOW_NETLIST=$(LP_NETLIST) FLOW_ECO=flow/lp_eco.tcl FLOW_LP_STAGE=$(1) \
           FLOW_CTS_OPTIONS="$(LP_CTS_OPTIONS)" \
           $(PNR) $(PNR_OPTIONS) -log $(LP_BUILD)/logs/$(2).log flow/lp_stage.tcl > /dev/null 2>&1 \
           || { tail -n 30 $(LP_BUILD)/logs/$(2).log; exit 1; }

$(eval $(call lp_stamp,floorplan,$(LP_NETLIST) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl \
    constraints/tfe_pins.txt $(LP_COMMON),THREADS=$(THREADS)))
$(eval $(call lp_stamp,place,$(LP_BUILD)/floorplan.odb flow/place.tcl flow/scan.tcl $(LP_COMMON),THREADS=$(THREADS)))
$(eval $(call lp_stamp,cts,$(LP_BUILD)/place.odb flow/lp_clock.tcl $(LP_COMMON),THREADS=$(THREADS) \
    CTS_OPTIONS=$(LP_CTS_OPTIONS)))
$(eval $(call lp_stamp,groute,$(LP_BUILD)/cts.odb flow/groute.tcl $(LP_COMMON),THREADS=$(THREADS)))
$(eval $(call lp_stamp,route,$(LP_BUILD)/groute.odb flow/droute.tcl $(LP_COMMON),THREADS=$(THREADS)))
$(eval $(call lp_stamp,eco,$(LP_BUILD)/route.odb flow/eco.tcl flow/lp_eco.tcl $(LP_COMMON),THREADS=$(THREADS)))
$(eval $(call lp_stamp,final,$(LP_BUILD)/eco.odb flow/fill.tcl flow/lp_bus.tcl $(LP_COMMON),THREADS=$(THREADS)))
$(eval $(call lp_stamp,gds,$(LP_BUILD)/final.def flow/gds_merge.py,$(FLOW_GDS)))

$(LP_BUILD)/floorplan.odb: $(LP_STAMPS)/floorplan.sum
	$(call lp_stage,floorplan,floorplan)

$(LP_BUILD)/place.odb: $(LP_STAMPS)/place.sum
	$(call lp_stage,place,place)

$(LP_BUILD)/cts.odb: $(LP_STAMPS)/cts.sum
	$(call lp_stage,lp_clock,clock)

$(LP_BUILD)/groute.odb: $(LP_STAMPS)/groute.sum
	$(call lp_stage,groute,groute)

$(LP_BUILD)/route.odb: $(LP_STAMPS)/route.sum
	$(call lp_stage,droute,droute)

$(LP_BUILD)/eco.odb: $(LP_STAMPS)/eco.sum
	$(call lp_stage,eco,eco)

# The fill stage's database is kept as fill.odb, and the supply bus's
# stage (flow/lp_bus.tcl) writes the final one from it.
$(LP_BUILD)/final.odb: $(LP_STAMPS)/final.sum
	@rm -f $(LP_BUILD)/final.odb $(LP_BUILD)/final.def
	$(call lp_stage,fill,fill)
	@mv $(LP_BUILD)/final.odb $(LP_BUILD)/fill.odb && mv $(LP_BUILD)/final.def $(LP_BUILD)/fill.def
	$(call lp_stage,lp_bus,bus)

$(LP_BUILD)/final.gds: $(LP_STAMPS)/gds.sum
	FLOW_BUILD=$(LP_BUILD) $(PYTHON_EXE) flow/gds_merge.py > $(LP_BUILD)/logs/gds.log 2>&1 \
	    || { cat $(LP_BUILD)/logs/gds.log; exit 1; }

$(LP_BUILD)/%.def: $(LP_BUILD)/%.odb ;
$(LP_BUILD)/final.v $(LP_BUILD)/final.spef $(LP_BUILD)/final_max.spef $(LP_BUILD)/final_min.spef: $(LP_BUILD)/final.odb ;

# Pictures of the layout; the congestion map takes release 1.3's layer
# adjustments.
lp-images: lp-finish
	@$(LP_MAKE) images PICTURE_SETTINGS="flow/settings.tcl $(LP_SETTINGS)"

lp-floorplan: $(LP_BUILD)/floorplan.odb
lp-place:     $(LP_BUILD)/place.odb
lp-cts:       $(LP_BUILD)/cts.odb
lp-groute:    $(LP_BUILD)/groute.odb
lp-route:     $(LP_BUILD)/route.odb
lp-eco:       $(LP_BUILD)/eco.odb
lp-finish:    $(LP_BUILD)/final.gds $(LP_BUILD)/final.v

# ---------------- Clock power of a stage
# LP_POWER_STAGE names the stage database, LP_POWER_SHARES the table of
# each gate's open share in the workload, and LP_POWER_SPEF an extraction
# to read in place of the estimates.
LP_POWER_STAGE  ?= cts
LP_POWER_SHARES ?= $(LP_BUILD)/reports/gate_shares.txt
LP_POWER_SPEF   ?=

# The shares come from release 1.1's measured layout (make clock-measure).
$(LP_BUILD)/reports/gate_shares.txt: $(ECO_BUILD)/reports/clock_measure.json scripts/gate_shares.py
	$(PYTHON_EXE) scripts/gate_shares.py --measure $< --out $@

lp-clock-power: $(LP_POWER_SHARES)
	FLOW_BUILD=$(LP_BUILD) FLOW_POWER_DB=$(LP_BUILD)/$(LP_POWER_STAGE).odb FLOW_POWER_SHARES=$(LP_POWER_SHARES) FLOW_POWER_SPEF=$(LP_POWER_SPEF) \
	    $(PNR) $(PNR_OPTIONS) -log $(LP_BUILD)/logs/clock_power_$(LP_POWER_STAGE).log flow/clock_power.tcl > /dev/null 2>&1 \
	    || { tail -n 30 $(LP_BUILD)/logs/clock_power_$(LP_POWER_STAGE).log; exit 1; }
	@sed -n '/^part /,/^CLOCK POWER/p' $(LP_BUILD)/logs/clock_power_$(LP_POWER_STAGE).log

# ---------------- Final DEFs of the releases
# Releases 1.0 and 1.1 must still build their final DEFs with the
# committed sums, since release 1.3's footprint and the ECO start from
# release 1.0's, and release 1.3 must build the final DEF that was signed
# off. The fault changes one line of a copy of release 1.0's.
RELEASE_SUMS  = signoff/release_defs.md5
RELEASE_FAULT = $(LP_BUILD)/checks/release_defs

release-defs: $(BUILD)/final.def $(ECO_BUILD)/final.def $(LP_BUILD)/final.def
	@$(PYTHON_EXE) scripts/release_defs.py --sums $(RELEASE_SUMS)

release-defs-fault: $(BUILD)/final.def $(ECO_BUILD)/final.def $(LP_BUILD)/final.def
	@rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)/$(BUILD) $(RELEASE_FAULT)/$(ECO_BUILD) $(RELEASE_FAULT)/$(LP_BUILD)
	@sed '0,/^DIEAREA /s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BUILD)/final.def > $(RELEASE_FAULT)/$(BUILD)/final.def
	@ln -s $(abspath $(ECO_BUILD))/final.def $(RELEASE_FAULT)/$(ECO_BUILD)/final.def
	@ln -s $(abspath $(LP_BUILD))/final.def $(RELEASE_FAULT)/$(LP_BUILD)/final.def
	@! cmp -s $(BUILD)/final.def $(RELEASE_FAULT)/$(BUILD)/final.def || { echo "release-defs-fault: the copy is unchanged"; exit 1; }
	@if $(PYTHON_EXE) scripts/release_defs.py --sums $(RELEASE_SUMS) --root $(RELEASE_FAULT) > $(RELEASE_FAULT)/result.txt; then \
	    cat $(RELEASE_FAULT)/result.txt; echo "release-defs-fault: the changed DEF passed"; exit 1; fi
	@cat $(RELEASE_FAULT)/result.txt
	@grep -Eqx "RELEASE DEFS FAIL: $(BUILD)/final.def has sum [0-9a-f]{32}, committed [0-9a-f]{32}" $(RELEASE_FAULT)/result.txt \
	    || { echo "release-defs-fault: the run did not fail on the changed DEF alone"; exit 1; }

# ---------------- Footprint of the abstract
# The sign-off command's frozen pins compare signal ports only, so the
# two releases' LEF views are compared whole, supply taps included. The
# fault moves one supply shape by 10 nm.
LEF_FAULT = $(LP_BUILD)/checks/compare_lef

lef-footprint: $(VIEWS)/tfe_top.gds
	@$(PYTHON_EXE) scripts/compare_lef.py $(BUILD)/views/tfe_top.lef $(LP_BUILD)/views/tfe_top.lef

lef-footprint-fault: $(VIEWS)/tfe_top.gds
	@mkdir -p $(LEF_FAULT)
	@sed 's/^\( *RECT \+10.08\) 1876.68 2770.56 1896.68 ;/\1 1876.69 2770.56 1896.69 ;/' $(BUILD)/views/tfe_top.lef \
	    > $(LEF_FAULT)/tfe_top.lef
	@! cmp -s $(BUILD)/views/tfe_top.lef $(LEF_FAULT)/tfe_top.lef || { echo "lef-footprint-fault: the copy is unchanged"; exit 1; }
	@if $(PYTHON_EXE) scripts/compare_lef.py $(BUILD)/views/tfe_top.lef $(LEF_FAULT)/tfe_top.lef > $(LEF_FAULT)/result.txt; then \
	    cat $(LEF_FAULT)/result.txt; echo "lef-footprint-fault: the moved supply shape passed"; exit 1; fi
	@cat $(LEF_FAULT)/result.txt
	@grep -q "^LEF FOOTPRINT FAIL: macro differences 0, pins changed 1 (VDD), removed 0, added 0," $(LEF_FAULT)/result.txt \
	    || { echo "lef-footprint-fault: the run did not fail on the moved VDD shape alone"; exit 1; }

# ---------------- Space beside the wide TopMetal2 lines
# The own deck rules/topmetal2.drc, which the sign-off command also runs
# from [decks] of signoff/tfe_lp.toml, on release 1.3's GDS. The fault
# widens the southern bus strap by 1 um to the north, back to a gap of
# 4 um, and must give one marker in the middle of the gap.
TM2_CHECK = $(LP_BUILD)/checks/topmetal2
TM2_RULES = $(PYTHON_EXE) scripts/own_rules.py check --deck rules/topmetal2.drc --rule TM2.bR --top $(TOP)

lp-topmetal2: lp-finish
	@$(TM2_RULES) --gds $(LP_BUILD)/final.gds --report $(TM2_CHECK)/final.lyrdb

lp-topmetal2-fault: lp-finish
	@mkdir -p $(TM2_CHECK)
	@$(PYTHON_EXE) scripts/own_rules.py widen --gds $(LP_BUILD)/final.gds --top $(TOP) --layer 134/0 \
	    --box 10.08 1871.68 2770.56 1872.68 --out $(TM2_CHECK)/fault.gds
	@if $(TM2_RULES) --gds $(TM2_CHECK)/fault.gds --report $(TM2_CHECK)/fault.lyrdb > $(TM2_CHECK)/fault.txt; then \
	    cat $(TM2_CHECK)/fault.txt; echo "lp-topmetal2-fault: the 4 um gap passed"; exit 1; fi
	@cat $(TM2_CHECK)/fault.txt
	@grep -q "^OWN RULES FAIL: fault.gds, deck topmetal2, rules TM2.bR, 1 marker: TM2.bR 1$$" $(TM2_CHECK)/fault.txt \
	    && grep -q "^  TM2.bR at (1390.32, 1874.68):" $(TM2_CHECK)/fault.txt \
	    || { echo "lp-topmetal2-fault: the run did not fail on the bus gap alone"; exit 1; }

# ---------------- Clock network figures of a routed layout
# Tree parts, sink loads, leaves, gates with their workload share,
# insertion by corner and hold buffers, from the final netlist with the
# power ratio's two gate-level runs and the sign-off run's power table.
# MEASURE_BUILD names the layout; the table goes to its reports.
MEASURE_BUILD ?= $(ECO_BUILD)
MEASURE_DIR    = $(MEASURE_BUILD)/clock_measure
MEASURE_NAME  ?= clock_measure

clock-measure:
	@rm -rf $(MEASURE_DIR) && mkdir -p $(MEASURE_DIR) $(MEASURE_BUILD)/reports
	@for run in workload virus; do \
	    CLOCK_LIBS="$(FLOW_TYP_LIBS)" CLOCK_NETLIST=$(MEASURE_BUILD)/final.v CLOCK_TOP=$(TOP) \
	    CLOCK_SPEF=$(MEASURE_BUILD)/final.spef CLOCK_SDC=constraints/tfe_func.sdc CLOCK_SCOPE=$(POWER_SCOPE) \
	    CLOCK_ACTIVITY=$(MEASURE_BUILD)/power/$$run.saif CLOCK_REPORT=$(MEASURE_DIR)/power_$$run.txt \
	        sta -no_splash -exit -threads 1 scripts/clock_power_run.tcl > $(MEASURE_DIR)/power_$$run.log 2>&1 & \
	done; \
	CLOCK_LIBS="$(FLOW_SLOW_LIBS)" CLOCK_NETLIST=$(MEASURE_BUILD)/final.v CLOCK_TOP=$(TOP) \
	CLOCK_SPEF=$(MEASURE_BUILD)/final_max.spef CLOCK_SDC=constraints/tfe_func.sdc CLOCK_REPORT=$(MEASURE_DIR)/arrival_slow.txt \
	    sta -no_splash -exit -threads 1 scripts/clock_arrival_run.tcl > $(MEASURE_DIR)/arrival_slow.log 2>&1 & \
	CLOCK_LIBS="$(FLOW_FAST_LIBS)" CLOCK_NETLIST=$(MEASURE_BUILD)/final.v CLOCK_TOP=$(TOP) \
	CLOCK_SPEF=$(MEASURE_BUILD)/final_min.spef CLOCK_SDC=constraints/tfe_func.sdc CLOCK_REPORT=$(MEASURE_DIR)/arrival_fast.txt \
	    sta -no_splash -exit -threads 1 scripts/clock_arrival_run.tcl > $(MEASURE_DIR)/arrival_fast.log 2>&1 & \
	wait
	$(PYTHON_EXE) scripts/clock_measure.py --build $(MEASURE_BUILD) --sessions $(MEASURE_DIR) \
	    --lef $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) \
	    --table $(MEASURE_BUILD)/reports/$(MEASURE_NAME).txt --json $(MEASURE_BUILD)/reports/$(MEASURE_NAME).json

# ---------------- Views, own checks and sign-off of release 1.3
# Release 1.3's bench and model drive the netlist runs, and its own
# synthesis stages guide the equivalence proof. The utilization check
# holds the low-power layout's bound of 68.5%. The landing check of the
# routed layout reads release 1.3's settings and constraints, with the
# clk_cfg skew terms, as its stages do.
LP_BENCH  = $(LP_SOURCES)/tb/tfe_model.sv $(LP_SOURCES)/tb/tfe_tb.sv
LP_CHECKS = check-floorplan check-layout check-clocks scan-shift scan-shift-fault bist-gate \
            equivalence check-views power-ratio ir-maps ir-maps-fault

lp-check-route: lp-finish
	$(call lp_stage,check_route,check_route)
	@grep "^Check" $(LP_BUILD)/logs/check_route.log

lp-equivalence: lp-finish
	@$(LP_MAKE) equivalence EQUIV_STAGES=$(LP_BUILD)/synth_stages

# The four-state reset check on release 1.3's RTL, whose design files
# come from its own description.
lp-xcheck: lp-sources
	@$(MAKE) --no-print-directory BUILD=$(LP_BUILD) xcheck \
	    DESIGN_FILES="$$($(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(LP_SOURCES)/design.json'))['files']))")"

lp-views: lp-finish
	@$(LP_MAKE) views RUN=$(RUN) VIRUS_BENCH="$(LP_BENCH) tests/virus_dump.sv"

lp-own-checks: lp-views
	@failed=0; \
	for check in $(LP_CHECKS); do \
	    $(LP_MAKE) $$check POWER_BENCH="$(LP_BENCH)" EQUIV_STAGES=$(LP_BUILD)/synth_stages \
	        FLOW_CHECK_UTILIZATION_ABOVE=0.055 IR_SETTINGS=$(LP_SETTINGS) \
	        || { echo "own check failed on release 1.3: $$check"; failed=$$((failed + 1)); }; \
	done; \
	for check in lp-check-route lp-xcheck lp-excite lp-excite-fault lef-footprint lef-footprint-fault lp-topmetal2 lp-topmetal2-fault \
	             lp-workload-saving; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed on release 1.3: $$check"; failed=$$((failed + 1)); }; \
	done; \
	$(MAKE) --no-print-directory clock-measure MEASURE_BUILD=$(LP_BUILD) \
	    || { echo "own check failed on release 1.3: clock-measure"; failed=$$((failed + 1)); }; \
	echo "release 1.3 own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------- Steady excitation at two mixer counts
# The bench's runs of a steady excitation from exc_phase, built from
# release 1.3's sources with LISTEN_MIXERS 1 and 6. The sign-off bench
# runs them at 1 only. The two builds run side by side.
EXCITE        = $(LP_BUILD)/excite
EXCITE_RUNS   = excite_lock excite_primed
EXCITE_MIXERS = 1 6
EXCITE_JOBS   = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
EXCITE_FILES  = tests/power_clock_gate.v $(filter %_bist.v,$(SIM_MODELS)) \
                $(shell $(PYTHON_EXE) -c "import json, os; path = '$(LP_SOURCES)/design.json'; \
                    d = json.load(open(path)) if os.path.exists(path) else {'files': [], 'bench': {'files': []}}; \
                    print(' '.join(d['files'] + d['bench']['files']))")

lp-excite: lp-sources
	@rm -rf $(EXCITE) && mkdir -p $(EXCITE)
	@$(MAKE) --no-print-directory $(addprefix $(EXCITE)/mixers_,$(addsuffix /bench,$(EXCITE_MIXERS))) -j 2
	@failed=0; \
	for mixers in $(EXCITE_MIXERS); do for run in $(EXCITE_RUNS); do \
	    log=$(EXCITE)/$${run}_$$mixers.log; \
	    $(EXCITE)/mixers_$$mixers/bench +test=$$run > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then \
	        echo "excite: $$run at LISTEN_MIXERS $$mixers: pass"; \
	    else \
	        echo "excite: $$run at LISTEN_MIXERS $$mixers: FAIL"; grep -E "ERROR|BENCH" $$log | head -n 8; failed=$$((failed + 1)); \
	    fi; \
	done; done; \
	[ $$failed -eq 0 ]

$(EXCITE)/mixers_%/bench:
	verilator --binary --timing -j $(EXCITE_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tfe_tb -DFUNCTIONAL \
	    -DLISTEN_MIXERS=$* -Mdir $(EXCITE)/mixers_$* -o bench $(EXCITE_FILES) > $(EXCITE)/build_$*.log 2>&1 \
	    || { tail -n 30 $(EXCITE)/build_$*.log; exit 1; }

# The excitation runs must fail on the in-use rule of releases 1.1 and
# 1.2: without the pair offset the run after priming hops, and without
# settling the run from the lock. Each fault patches a copy of release
# 1.3's sources, whose bench is built at LISTEN_MIXERS 1.
EXCITE_FAULTS = inuse_no_offset:excite_primed inuse_no_settling:excite_lock

lp-excite-fault: lp-sources
	@rm -rf $(EXCITE)/faults && mkdir -p $(EXCITE)/faults
	@for fault in $(EXCITE_FAULTS); do \
	    name=$${fault%:*}; copy=$(EXCITE)/faults/$$name; \
	    mkdir -p $$copy && cp -r $(LP_SOURCES)/. $$copy/ || exit 1; \
	    sed 's#build/tfe-lp/src/##' eco/faults/$$name.patch | patch -s -p1 -d $$copy \
	        || { echo "excite fault: eco/faults/$$name.patch does not apply"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -j 2 $(foreach fault,$(EXCITE_FAULTS),$(EXCITE)/faults/$(firstword $(subst :, ,$(fault)))/bench)
	@failed=0; \
	for fault in $(EXCITE_FAULTS); do \
	    name=$${fault%:*}; run=$${fault#*:}; log=$(EXCITE)/faults/$$name/$$run.log; \
	    $(EXCITE)/faults/$$name/bench +test=$$run > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log || ! grep -q "hops in part" $$log; then \
	        echo "excite fault: $$run passed with eco/faults/$$name.patch, or failed without a hop"; failed=1; \
	    else \
	        echo "excite fault: $$run fails with eco/faults/$$name.patch: $$(grep -m 1 'hops in part' $$log)"; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

$(EXCITE)/faults/%/bench:
	verilator --binary --timing -j $(EXCITE_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tfe_tb -DFUNCTIONAL \
	    -Mdir $(EXCITE)/faults/$* -o bench tests/power_clock_gate.v $(filter %_bist.v,$(SIM_MODELS)) \
	    $$($(PYTHON_EXE) -c "import json; d = json.load(open('$(LP_SOURCES)/design.json')); \
	        print(' '.join(name.replace('$(LP_SOURCES)/', '$(EXCITE)/faults/$*/') for name in d['files'] + d['bench']['files']))") \
	    > $(EXCITE)/faults/$*/build.log 2>&1 || { tail -n 30 $(EXCITE)/faults/$*/build.log; exit 1; }

# ---------------- Workload power against release 1.1
# The power ratio's workload run of both releases' routed netlists, same
# window and corner, each on its own extraction; release 1.3's must lie
# at least LP_SAVING below release 1.1's.
LP_SAVING ?= 0.05

lp-workload-saving:
	@flock $(ECO_OWN_LOCK) $(ECO_MAKE) power-ratio POWER_BENCH="$(ECO_BENCH)"
	@$(LP_MAKE) power-ratio POWER_BENCH="$(LP_BENCH)"
	@$(PYTHON_EXE) scripts/workload_saving.py --before $(ECO_BUILD)/power --after $(LP_BUILD)/power --saving $(LP_SAVING)

# The final DEFs are compared with their sums before the frozen check
# starts from release 1.0's.
signoff-lp: lp-finish
	@status=0; \
	$(MAKE) --no-print-directory release-defs release-defs-fault || status=1; \
	signoff run signoff/tfe_lp.toml -j $(SIGNOFF_JOBS) --out $(LP_BUILD)/signoff $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	exit $$status

endif
