# ------------------------------------------------------------------
# Makefile   Deyang-TFE from RTL to GDS and hand-off views
# ------------------------------------------------------------------

include tools/tools.mk

# ---------------- Design
DESIGN        ?= tfe
TOP           ?= tfe_top
LISTEN_MIXERS ?= 1
THREADS       ?= 8
BUILD         ?= build/$(DESIGN)
RTL_FILES     ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
ECO           ?=

# ---------------- Views of the kit
# Macro views are taken from the flow's platform where it has them, else
# from the kit's SRAM library, in the order that sign-off searches.
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS        = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
macro_view    = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
macro_views   = $(foreach macro,$(MACROS),$(call macro_view,$(macro),$(1),$(2)))

export FLOW_BUILD      = $(BUILD)
export FLOW_THREADS    = $(THREADS)
export FLOW_TOP        = $(TOP)
export FLOW_RTL        = $(RTL_FILES)
export FLOW_SDC        = constraints/tfe_flow.sdc
export FLOW_NETLIST    = $(BUILD)/synth.v
export FLOW_ECO        = $(ECO)
export FLOW_PLATFORM   = $(PLATFORM_DIR)
export FLOW_TECH_LEF   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export FLOW_CELL_LEF   = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export FLOW_MACRO_LEFS = $(call macro_views,lef,.lef)
export FLOW_SLOW_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call macro_views,lib,_slow_1p08V_125C.lib)
export FLOW_TYP_LIBS   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_views,lib,_typ_1p20V_25C.lib)
export FLOW_FAST_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call macro_views,lib,_fast_1p32V_m55C.lib)
export FLOW_GDS        = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(call macro_views,gds,.gds)
export FLOW_RCX_RULES  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export LISTEN_MIXERS
export PYTHON_EXE

# ---------------- Stage inputs
CONSTRAINTS  = $(wildcard constraints/*.sdc)
FLOW_COMMON  = flow/settings.tcl flow/setup.tcl flow/rc.tcl $(CONSTRAINTS)
STAMPS       = $(BUILD)/stamps

# ------------------------------------------------------------------
# Restart by content
# ------------------------------------------------------------------

# A stage's stamp holds the checksums of its inputs and is rewritten only
# when they change, so a stage runs again after a change of content and
# not after a new date alone. The stage's outputs depend on the stamp.
# $(call content_stamp,STAGE,FILES,SETTINGS)
define content_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS) $(BUILD)/logs
	@new=$$@.new.$$$$$$$$; { md5sum $(2); echo '$(3)'; } > $$$$new || exit 1; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),LISTEN_MIXERS=$(LISTEN_MIXERS) THREADS=$(THREADS) $(FLOW_SLOW_LIBS)))
$(eval $(call content_stamp,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl constraints/tfe_pins.txt $(FLOW_COMMON),THREADS=$(THREADS)))
$(eval $(call content_stamp,place,$(BUILD)/floorplan.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON),THREADS=$(THREADS)))
$(eval $(call content_stamp,cts,$(BUILD)/place.odb flow/clock.tcl $(FLOW_COMMON),THREADS=$(THREADS) CTS_OPTIONS=$(FLOW_CTS_OPTIONS)))
$(eval $(call content_stamp,groute,$(BUILD)/cts.odb flow/groute.tcl $(FLOW_COMMON),THREADS=$(THREADS)))
$(eval $(call content_stamp,route,$(BUILD)/groute.odb flow/droute.tcl $(FLOW_COMMON),THREADS=$(THREADS)))
$(eval $(call content_stamp,eco,$(BUILD)/route.odb flow/eco.tcl $(ECO) $(FLOW_COMMON),THREADS=$(THREADS) ECO=$(ECO)))
$(eval $(call content_stamp,final,$(BUILD)/eco.odb flow/fill.tcl $(FLOW_COMMON),THREADS=$(THREADS)))
$(eval $(call content_stamp,gds,$(BUILD)/final.def flow/gds_merge.py,$(FLOW_GDS)))
$(eval $(call content_stamp,views,$(BUILD)/final.odb flow/views.tcl constraints/tfe_pins.txt $(FLOW_COMMON),$(FLOW_SLOW_LIBS) $(FLOW_TYP_LIBS) $(FLOW_FAST_LIBS)))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan place cts groute route eco finish views timing images early check-floorplan signoff signoff-tfe \
        pins-file clean FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
groute:    $(BUILD)/groute.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
finish:    $(BUILD)/final.gds
views:     $(BUILD)/views/tfe_top.gds

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(call synthesize,$@,$(BUILD)/logs/synth.log)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call pnr_stage,floorplan)

$(BUILD)/place.odb: $(STAMPS)/place.sum
	$(call pnr_stage,place)

$(BUILD)/cts.odb: $(STAMPS)/cts.sum
	$(call pnr_stage,clock)

$(BUILD)/groute.odb: $(STAMPS)/groute.sum
	$(call pnr_stage,groute)

$(BUILD)/route.odb: $(STAMPS)/route.sum
	$(call pnr_stage,droute)

$(BUILD)/eco.odb: $(STAMPS)/eco.sum
	$(call pnr_stage,eco)

$(BUILD)/final.odb: $(STAMPS)/final.sum
	$(call pnr_stage,fill)

$(BUILD)/final.gds: $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py > $(BUILD)/logs/gds.log 2>&1 || { cat $(BUILD)/logs/gds.log; exit 1; }

# Each stage writes its DEF beside its database, and the last one also
# the netlist and the extraction of each RC corner.
$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final_max.spef $(BUILD)/final_min.spef: $(BUILD)/final.odb ;
.PRECIOUS: $(BUILD)/%.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final_max.spef $(BUILD)/final_min.spef

# ---------------- Hand-off views
# Netlist, LEF and SPEF come first, then the constraints of each mode and
# the Liberty view of each corner, every one in a session of its own. The
# Liberty views are timed with the functional mode's constraints. The
# manifest is written anew by every call, after all other views. RUN
# names the run in it.
VIEWS        = $(BUILD)/views
RUN         ?= $(shell git describe --always)

views: $(VIEWS)/tfe_top.gds $(VIEWS)/tfe_top_virus.vcd
	$(PYTHON_EXE) scripts/views_manifest.py --views $(VIEWS) --run $(RUN)

$(VIEWS)/tfe_top.gds: $(STAMPS)/views.sum $(BUILD)/final.gds
	FLOW_VIEW=abstract $(call pnr_stage,views,views_abstract)
	for mode in func shift bist; do \
	    FLOW_VIEW=mode:$$mode $(call pnr_stage,views,views_$$mode) || exit 1; \
	done
	for corner in slow typ fast; do \
	    FLOW_VIEW=corner:$$corner $(call pnr_stage,views,views_$$corner) || exit 1; \
	done
	cp constraints/tfe_pins.txt $(VIEWS)/
	cp $(BUILD)/final.gds $@

# Virus activity of the final netlist over two panel lines of its steady
# state, 1024 clk_core cycles from 102.4 us, inside the power ratio's
# window. The four-state run starts from unknown flops and must pass its
# own checks. The dump stops with every value unknown, so the file is cut
# before that stop and ends on the window's last time.
VIRUS_FROM   ?= 16384
VIRUS_CYCLES ?= 1024
VIRUS_BENCH   = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
                tests/virus_dump.sv

$(eval $(call content_stamp,virus,$(BUILD)/final.v $(VIRUS_BENCH),FROM=$(VIRUS_FROM) CYCLES=$(VIRUS_CYCLES)))

$(VIEWS)/tfe_top_virus.vcd: $(STAMPS)/virus.sum
	@mkdir -p $(VIEWS) $(GATE_SIM)
	rm -f $@ $(GATE_SIM)/virus.vcd
	$(call netlist_sim,virus_dump_tb,$(SIM_MODELS) $(BUILD)/final.v $(VIRUS_BENCH) +test=virus \
	    +dump=$(GATE_SIM)/virus.vcd +dump_from=$(VIRUS_FROM) +dump_cycles=$(VIRUS_CYCLES),$(BUILD)/logs/virus_dump.log) \
	    || { tail -n 30 $(BUILD)/logs/virus_dump.log; exit 1; }
	@grep -q "BENCH PASS" $(BUILD)/logs/virus_dump.log && grep -q "VIRUS DUMP window closed" $(BUILD)/logs/virus_dump.log \
	    || { echo "views: the virus run on the netlist did not pass"; tail -n 30 $(BUILD)/logs/virus_dump.log; exit 1; }
	@stop=$$(grep -a -b -m 1 '^\$$dumpoff' $(GATE_SIM)/virus.vcd | cut -d: -f1); \
	    test -n "$$stop" || { echo "views: the virus dump has no stop"; exit 1; }; \
	    truncate -s $$stop $(GATE_SIM)/virus.vcd
	mv $(GATE_SIM)/virus.vcd $@
	@grep "VIRUS DUMP" $(BUILD)/logs/virus_dump.log

# ---------------- Timing by mode and corner
# Each mode at each corner in a session of its own, on the final layout.
# TIMING_SPEFS=FOLDER times it on other files, one named after each
# corner (slow_*.spef), and TIMING_NAME names the reports.
TIMING_SPEFS ?=
TIMING_NAME  ?= timing

timing: $(BUILD)/final.odb
	@for mode in func bist shift; do for corner in slow typ fast; do \
	    FLOW_TIMING=$$mode:$$corner FLOW_TIMING_SPEFS=$(TIMING_SPEFS) FLOW_TIMING_NAME=$(TIMING_NAME) \
	        $(call pnr_stage,report_timing,$(TIMING_NAME)_$${mode}_$$corner) || exit 1; \
	    grep "^Timing" $(BUILD)/reports/$(TIMING_NAME)_$${mode}_$$corner.txt; \
	done; done

# ---------------- Pictures
images: $(BUILD)/floorplan.png $(BUILD)/place.png $(BUILD)/final.png \
        $(BUILD)/layout.png $(BUILD)/congestion.png $(BUILD)/clock_tree.png

$(BUILD)/%.png: $(BUILD)/%.def
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_SCALE=2 \
	    $(call open_session,flow/picture.tcl,$(BUILD)/logs/picture_$*.log)

PICTURE_COMMON = scripts/layout_draw.py

# The clock stage removes the regions, so their outlines come from the
# placement DEF.
$(BUILD)/layout.png: $(BUILD)/final.def $(BUILD)/place.def scripts/layout_picture.py $(PICTURE_COMMON)
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD)/final.def --regions $(BUILD)/place.def \
	    --lef $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) --png $@

# The global-route stage writes its guides beside its database.
$(BUILD)/reports/groute.guide: $(BUILD)/groute.odb ;

# PICTURE_SETTINGS: the settings files whose layer adjustments the
# layout's global route read, in turn.
PICTURE_SETTINGS ?= flow/settings.tcl
$(BUILD)/congestion.png: $(BUILD)/groute.def $(BUILD)/reports/groute.guide $(PICTURE_SETTINGS) \
                         scripts/congestion_map.py $(PICTURE_COMMON)
	$(PYTHON_EXE) scripts/congestion_map.py --def $(BUILD)/groute.def --guide $(BUILD)/reports/groute.guide \
	    --tech-lef $(FLOW_TECH_LEF) --macro-lef $(FLOW_MACRO_LEFS) --settings $(PICTURE_SETTINGS) --png $@

$(BUILD)/clock_tree.png: $(BUILD)/final.def scripts/clock_tree_picture.py $(PICTURE_COMMON)
	$(PYTHON_EXE) scripts/clock_tree_picture.py --def $(BUILD)/final.def \
	    --lef $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) --clock clk_core --png $@

# ---------------- Checks
early: $(BUILD)/place.def
	signoff run signoff/tfe.toml --early $< --out $(BUILD)/signoff-early

check-floorplan: $(BUILD)/place.def
	FLOW_CHECK_DEF=$< $(call open_session,flow/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log)
	@grep "^Check" $(BUILD)/logs/check_floorplan.log

# The sign-off command first, then the own checks of what it does not
# measure, for release 1.0 (signoff-tfe), the ECO of release 1.1
# (signoff-eco, eco.mk) and the new layout of release 1.2 (signoff-lp,
# lp.mk). `make signoff` builds the three layouts one after the other,
# since releases 1.1 and 1.2 start from release 1.0's, with release 1.0's
# views, which release 1.2's footprint check reads. The three sign-off
# runs with their own checks then follow, each with a log of its own in
# the build folder (scripts/signoff_all.sh). A full sign-off run uses up
# to about 30 GB at 6 jobs, 12 GB of it in the command's own process
# whatever the job count, so by default they run one after another; two
# side by side at 4 jobs each left 1.8 GB free 20 minutes in on this
# machine (47 GB). SIGNOFF_SIDE=N runs up to N at once, each with
# SIGNOFF_SIDE_JOBS jobs, and starts the next release as soon as one
# ends, for a machine with the memory. Release 1.2 comes
# first, as the longest. All run to the end, and any failure fails the
# target. SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change
# that moves the main figures.
SIGNOFF_OPTIONS   ?=
SIGNOFF_JOBS      ?= $(THREADS)
SIGNOFF_SIDE      ?= 1
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_RELEASES   = lp tfe eco

signoff:
	@$(MAKE) --no-print-directory finish $(VIEWS)/tfe_top.gds eco-finish lp-finish
	@scripts/signoff_all.sh $(SIGNOFF_SIDE) $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_RELEASES)

signoff-tfe: $(BUILD)/final.gds $(BUILD)/final.v
	@status=0; \
	signoff run signoff/tfe.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ---------------- Files
# make ECO=eco/NAME.tcl adds that edit script to the routed repair stage.
pins-file:
	tclsh flow/pin_order.tcl constraints/tfe_pins.txt

clean:
	rm -rf $(BUILD)

FORCE:

include checks.mk
include eco.mk
include lp.mk
