# ------------------------------------------------------------------
# eco.mk   Release 1.1: functional ECO on release 1.0's layout
# ------------------------------------------------------------------

# The ECO changes the hop decision. Release 1.0's sources stay as they
# are; the patches in eco/ are applied to a copy of them in the ECO's
# build folder, and the layout stage edits release 1.0's final database.
ECO_BUILD   ?= build/tfe-eco
ECO_SOURCES  = $(ECO_BUILD)/src
ECO_PATCHES  = eco/hop_score.patch eco/hop_score_bench.patch
ECO_RTL      = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SCOPE    = u_hop.
ECO_START    = $(BUILD)/final
ECO_STAMPS   = $(ECO_BUILD)/stamps

# A sub-make on the ECO's build folder. The final views are made by the
# ECO stage, so release 1.0's stage rules must never run there.
ECO_MADE     = final.odb final.def final.v final.spef final_max.spef final_min.spef final.gds
ECO_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
               $(addprefix -o $(ECO_BUILD)/,$(ECO_MADE))

.PHONY: eco-sources eco-synth eco-layout eco-finish eco-views eco-own-checks eco-frozen-file eco-check-route \
        eco-timing eco-hop-noise signoff-eco

# The sub-make on the ECO's folder takes release 1.0's stage rules only.
ifneq ($(BUILD),$(ECO_BUILD))

# ---------------- Patched sources
# The copy holds the design description, the RTL and the bench, with the
# description's paths pointing into the copy. The patches apply in the
# order given.
# $(call patched_sources,FOLDER,PATCHES)
define patched_sources
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do \
	    patch -s -p1 -d $(1) < $$patch || { echo "sources: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON_EXE) -c "import json, sys; \
	    design = json.load(open('$(1)/design.json')); prefix = '$(1)/'; \
	    design['files'] = [prefix + name for name in design['files']]; \
	    design['bench']['files'] = [prefix + name for name in design['bench']['files']]; \
	    design['model'] = prefix + design['model']; \
	    json.dump(design, open('$(1)/design.json', 'w'), indent=2)"
endef

$(eval $(call content_stamp,eco_sources,$(ECO_PATCHES) design.json $(RTL_FILES) tb/tfe_model.sv tb/tfe_tb.sv,))

$(ECO_SOURCES)/design.json: $(STAMPS)/eco_sources.sum
	$(call patched_sources,$(ECO_SOURCES),$(ECO_PATCHES))

eco-sources: $(ECO_SOURCES)/design.json

# ---------------- Synthesis of the patched RTL
eco-synth: eco-sources
	@$(ECO_MAKE) synth

$(ECO_BUILD)/synth.v: eco-synth ;

# ---------------- Patch of the released layout
# The register cones of the changed module in the two syntheses give the
# gates to take out of the released layout and the gates to put in.
ECO_LIBERTY = $(FLOW_SLOW_LIBS)

$(ECO_STAMPS)/patch.sum: FORCE $(ECO_BUILD)/synth.v
	@mkdir -p $(ECO_STAMPS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@new=$@.new.$$$$; { md5sum $(BUILD)/synth.v $(ECO_BUILD)/synth.v $(ECO_START).v scripts/eco_patch.py; \
	    echo '$(ECO_SCOPE)'; } > $$new || exit 1; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco patch: inputs changed"; fi

$(ECO_BUILD)/patch.tcl: $(ECO_STAMPS)/patch.sum
	$(PYTHON_EXE) scripts/eco_patch.py --before $(BUILD)/synth.v --after $(ECO_BUILD)/synth.v \
	    --layout $(ECO_START).v --scope $(ECO_SCOPE) --prefix $(ECO_SCOPE)eco_ --liberty $(ECO_LIBERTY) \
	    --tcl $@ --report $(ECO_BUILD)/reports/eco_patch_cones.txt

# ---------------- Layout stage
# From release 1.0's final database to the ECO's, filled and extracted.
$(ECO_STAMPS)/layout.sum: FORCE $(ECO_BUILD)/patch.tcl
	@mkdir -p $(ECO_STAMPS)
	@new=$@.new.$$$$; { md5sum $(ECO_BUILD)/patch.tcl $(ECO_START).odb $(BUILD)/reports/scan_chains.txt flow/eco_patch.tcl \
	    $(FLOW_COMMON); echo 'THREADS=$(THREADS)'; } > $$new || exit 1; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "eco layout: inputs changed"; fi

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/layout.sum
	FLOW_ECO_START=$(ECO_START).odb FLOW_ECO_START_DEF=$(ECO_START).def FLOW_ECO_PATCH=$(ECO_BUILD)/patch.tcl \
	FLOW_ECO_SCAN=$(BUILD)/reports/scan_chains.txt FLOW_BUILD=$(ECO_BUILD) \
	    $(PNR) $(PNR_OPTIONS) -log $(ECO_BUILD)/logs/eco_patch.log flow/eco_patch.tcl > /dev/null 2>&1 \
	    || { tail -n 30 $(ECO_BUILD)/logs/eco_patch.log; exit 1; }

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/final_max.spef \
    $(ECO_BUILD)/final_min.spef: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds_merge.py
	FLOW_BUILD=$(ECO_BUILD) $(PYTHON_EXE) flow/gds_merge.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	    || { cat $(ECO_BUILD)/logs/gds.log; exit 1; }

# The ECO's area with the added and removed cells marked
$(ECO_BUILD)/eco_area.png: $(ECO_BUILD)/final.def $(ECO_START).def scripts/eco_picture.py $(PICTURE_COMMON)
	$(PYTHON_EXE) scripts/eco_picture.py --start $(ECO_START).def --final $(ECO_BUILD)/final.def \
	    --lef $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) --png $@

eco-layout: $(ECO_BUILD)/final.odb
eco-finish: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v

# ---------------- Views and own checks on the ECO's layout
# The ECO's own bench and model drive its netlist's runs.
ECO_BENCH = $(ECO_SOURCES)/tb/tfe_model.sv $(ECO_SOURCES)/tb/tfe_tb.sv

eco-views: eco-finish
	@$(ECO_MAKE) views RUN=$(RUN) VIRUS_BENCH="$(ECO_BENCH) tests/virus_dump.sv"

ECO_OWN_CHECKS = check-layout check-clocks scan-shift scan-shift-fault bist-gate \
                 equivalence check-views power-ratio ir-maps

# The committed frozen table must be the one that the layout stage wrote.
eco-frozen-file: $(ECO_BUILD)/final.odb
	@cmp -s $(ECO_BUILD)/frozen.toml signoff/tfe_eco.frozen.toml \
	    || { echo "eco: signoff/tfe_eco.frozen.toml differs from $(ECO_BUILD)/frozen.toml"; exit 1; }
	@echo "eco: the frozen table lists $$(grep -c '^    \"' signoff/tfe_eco.frozen.toml) names, as the layout stage wrote"

# The ECO's routes are the patch's global and detailed route and those of
# each routed repair round.
ECO_CONGESTION = eco_groute_overflow congestion_eco_patch eco_groute_overflow_round_1 congestion_eco_patch_1 \
                 eco_groute_overflow_round_2 congestion_eco_patch_2
ECO_ROUTER     = eco_route_drc eco_patch_drc

eco-timing: eco-finish
	@$(ECO_MAKE) timing

eco-check-route: $(ECO_BUILD)/final.odb
	@FLOW_CHECK_CONGESTION="$(ECO_CONGESTION)" FLOW_CHECK_ROUTER="$(ECO_ROUTER)" $(ECO_MAKE) check-route

# Release 1.2's workload check runs release 1.1's power ratio too; the
# lock keeps it from running in the ECO's folder while an own check of
# the ECO does, when `make signoff` runs releases side by side.
ECO_OWN_LOCK = $(ECO_BUILD)/own-checks.lock

eco-own-checks: eco-views
	@failed=0; \
	for check in eco-frozen-file eco-check-route; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed on the ECO: $$check"; failed=$$((failed + 1)); }; \
	done; \
	for check in $(ECO_OWN_CHECKS); do \
	    flock $(ECO_OWN_LOCK) $(ECO_MAKE) $$check POWER_BENCH="$(ECO_BENCH)" IR_PLACE_DEF=$(BUILD)/place.def \
	        || { echo "own check failed on the ECO: $$check"; failed=$$((failed + 1)); }; \
	done; \
	echo "ECO own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------- Hop decisions under noise, over many seeds
# The steady and detection runs of the ECO's bench, for thousands of
# lines over 16 noise seeds, on the ECO's RTL and model and on release
# 1.0's RTL and model with the same bench. The figures go to the folder's
# tables; the target fails only when a run fails for another reason.
NOISE        = $(ECO_BUILD)/hop_noise
NOISE_SEEDS ?= 1-16
NOISE_LINES ?= 2000
NOISE_BENCH_MODELS = tests/power_clock_gate.v $(filter %_bist.v,$(SIM_MODELS))

# $(call noise_bench,TREE) builds the bench of a source tree.
noise_bench = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module tfe_tb \
                  -DFUNCTIONAL -Mdir $(1)/obj -o bench $(NOISE_BENCH_MODELS) \
                  $$($(PYTHON_EXE) -c "import json; d = json.load(open('$(1)/design.json')); \
                      print(' '.join(d['files'] + d['bench']['files']))") > $(1)/build.log 2>&1 \
              || { tail -n 30 $(1)/build.log; exit 1; }

eco-hop-noise: eco-sources
	rm -rf $(NOISE) && mkdir -p $(NOISE)/release_1_1 $(NOISE)/release_1_0/src
	cp $(ECO_SOURCES)/design.json $(NOISE)/release_1_1/
	cp -r rtl tb design.json $(NOISE)/release_1_0/src/
	patch -s -p1 -d $(NOISE)/release_1_0/src < eco/hop_score_bench.patch
	$(PYTHON_EXE) -c "import json; path = '$(NOISE)/release_1_0/design.json'; \
	    design = json.load(open('$(NOISE)/release_1_0/src/design.json')); prefix = '$(NOISE)/release_1_0/src/'; \
	    design['files'] = [prefix + name for name in design['files']]; \
	    design['bench']['files'] = [prefix + name for name in design['bench']['files']]; \
	    json.dump(design, open(path, 'w'), indent=2)"
	$(call noise_bench,$(NOISE)/release_1_1)
	$(call noise_bench,$(NOISE)/release_1_0)
	for release in release_1_1 release_1_0; do \
	    $(PYTHON_EXE) scripts/hop_noise_runs.py --bench $(NOISE)/$$release/obj/bench --tree . \
	        --seeds $(NOISE_SEEDS) --lines $(NOISE_LINES) --threads $(THREADS) > $(NOISE)/$$release.txt \
	        || { cat $(NOISE)/$$release.txt; exit 1; }; \
	    echo "== $$release"; cat $(NOISE)/$$release.txt; \
	done

# ---------------- Sign-off of the ECO
signoff-eco: eco-finish
	@status=0; \
	signoff run signoff/tfe_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_BUILD)/signoff $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

endif
