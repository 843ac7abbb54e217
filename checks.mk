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
check-route: $(BUILD)/route.odb
	$(call pnr_stage,check_route)
	@grep "^Check" $(BUILD)/logs/check_route.log

# ---------------- Landing checks
ci:
	THREADS=$(THREADS) scripts/ci.sh
