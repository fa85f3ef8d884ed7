# Project checks beside sign-off

# Stage of the layout that the checks read: final (routed) or placed
CHECK_STAGE ?= final
CHECK_THREADS ?= 4
CHECKS := build/checks

CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v)
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))

.PHONY: checks check-scan-dir_slice check-scan-anchoveta_dir check-reset check-flat check-targets
checks: check-scan-dir_slice check-scan-anchoveta_dir check-reset check-flat check-targets

# Scan shift through every chain of a level's netlist
# The chains are traced in the layout, and the netlist is written from the
# same layout. At the top the slices are stand-ins of known length.
SCAN_DEF_dir_slice ?= build/dir_slice/$(CHECK_STAGE).def
SCAN_DEF_anchoveta_dir ?= build/anchoveta_dir/$(CHECK_STAGE).def
scan_options_anchoveta_dir := -DSCAN_TOP -I$(CHECKS)/anchoveta_dir/scan

check-scan-dir_slice check-scan-anchoveta_dir: check-scan-%:
	@echo "check scan $*: $(SCAN_DEF_$*)"
	@test -f $(SCAN_DEF_$*) || { echo "check scan $*: FAIL, no $(SCAN_DEF_$*)"; exit 1; }
	@mkdir -p $(CHECKS)/$*/scan
	@LEVEL=$* DEF=$(SCAN_DEF_$*) OUT=$(CHECKS)/$*/scan THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/scan_chains.tcl \
		> $(CHECKS)/$*/scan/chains.log 2>&1 || { tail -20 $(CHECKS)/$*/scan/chains.log; exit 1; }
	@grep -h '^scan:' $(CHECKS)/$*/scan/chains.log
	@$(SIM) sim -nospecify --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) $(scan_options_$*) \
		$(CELL_MODELS) $(SRAM_MODELS) $(CHECKS)/$*/scan/netlist.v tb/scan_shift_tb.sv \
		+chains=$(CHECKS)/$*/scan/chains.txt

# Four-state simulation of the RTL through reset, idle cycles and a few requests
RESET_RTL ?= $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

check-reset:
	@echo "check reset: anchoveta_dir RTL"
	@$(SIM) sim -nospecify --top reset_x_tb --seed 1 --threads $(CHECK_THREADS) \
		$(filter %SEQ_RVT_TT_220101.v,$(CELL_MODELS)) $(RESET_RTL) $(SRAM_MODELS) tb/reset_x_tb.sv

# Netlists and parasitics of a level: the routed ones, or the placed ones with
# wires estimated from the placement
ifeq ($(CHECK_STAGE),placed)
check_netlist = $(CHECKS)/$(1)/placed.v
check_spef = $(CHECKS)/$(1)/placed.spef
else
check_netlist = build/$(1)/$(CHECK_STAGE).v
check_spef = build/$(1)/$(CHECK_STAGE).spef
endif

$(CHECKS)/%/placed.v $(CHECKS)/%/placed.spef &: build/%/placed.def
	@mkdir -p $(@D)
	@LEVEL=$* DEF=$< OUT=$(@D) THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/estimate_parasitics.tcl \
		> $(@D)/parasitics.log 2>&1 || { tail -20 $(@D)/parasitics.log; exit 1; }
	@echo "check: $* placed netlist and estimated parasitics"

# Timing of the slice alone and of the top with the slices' netlists, in both
# modes at both corners. Every run is made before the result is given.
check-flat: $(if $(filter placed,$(CHECK_STAGE)),$(foreach level,dir_slice anchoveta_dir,\
		$(call check_netlist,$(level)) $(call check_spef,$(level))))
	@mkdir -p $(CHECKS)/timing/$(CHECK_STAGE)
	@status=0; for level in dir_slice anchoveta_dir; do for mode in func shift; do for corner in slow fast; do \
		echo "check flat: $$level $$mode $$corner"; \
		log=$(CHECKS)/timing/$(CHECK_STAGE)/$${level}_$${mode}_$$corner.log; \
		LEVEL=$$level MODE=$$mode CORNER=$$corner OUT=$(CHECKS)/timing/$(CHECK_STAGE) THREADS=$(CHECK_THREADS) \
			NETLIST=$(call check_netlist,$$level) SPEF=$(call check_spef,$$level) \
			SLICE_NETLIST=$(call check_netlist,dir_slice) SLICE_SPEF=$(call check_spef,dir_slice) \
			$(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -h -E '^flat:|^Error' $$log; \
	done; done; done; exit $$status

# Utilization, channels, aspect, keep-out, SLVT share, clock trees and IR drop
# The clock figures come from the last flat timing run.
check-targets:
	@$(PYTHON) scripts/check_targets.py --stage $(CHECK_STAGE) --timing $(CHECKS)/timing/$(CHECK_STAGE) --signoff build/signoff

# Revision by ECO: the same checks on its layout, constraints and report
ECO_DEF := build/anchoveta_dir_eco/final.def
.PHONY: checks-eco check-scan-eco check-flat-eco check-targets-eco check-floorplan-eco
checks-eco: check-floorplan-eco check-scan-eco check-flat-eco check-targets-eco

check-floorplan-eco:
	$(PYTHON) scripts/check_floorplan.py --level anchoveta_dir --revision eco --def $(ECO_DEF) \
		--settings flow/settings/anchoveta_dir.tcl

check-scan-eco:
	@$(MAKE) --no-print-directory check-scan-anchoveta_dir SCAN_DEF_anchoveta_dir=$(ECO_DEF)

# The slice is the base's, timed again so that the targets check finds both levels.
check-flat-eco:
	@mkdir -p $(CHECKS)/timing/eco
	@status=0; for level in dir_slice anchoveta_dir; do for mode in func shift; do for corner in slow fast; do \
		echo "check flat: $$level (revision) $$mode $$corner"; \
		log=$(CHECKS)/timing/eco/$${level}_$${mode}_$$corner.log; \
		netlist=build/anchoveta_dir_eco/final.v; spef=build/anchoveta_dir_eco/final.spef; \
		revision_sdc=SDC_func=build/anchoveta_dir_eco/anchoveta_dir_func.sdc; \
		if [ $$level = dir_slice ]; then netlist=build/dir_slice/final.v; spef=build/dir_slice/final.spef; revision_sdc=; fi; \
		env $$revision_sdc LEVEL=$$level MODE=$$mode CORNER=$$corner OUT=$(CHECKS)/timing/eco THREADS=$(CHECK_THREADS) \
			NETLIST=$$netlist SPEF=$$spef SLICE_NETLIST=build/dir_slice/final.v SLICE_SPEF=build/dir_slice/final.spef \
			$(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -h -E '^flat:|^Error' $$log; \
	done; done; done; exit $$status

check-targets-eco:
	@$(PYTHON) scripts/check_targets.py --top-def $(ECO_DEF) --timing $(CHECKS)/timing/eco --signoff build/signoff \
		--top-report anchoveta_dir_eco

# Hand-off views read back: the top's abstract against the floorplan of each
# revision, and port arcs of its timing models against the routed timing at
# each corner
.PHONY: check-handoff
check-handoff: handoff
	@mkdir -p $(CHECKS)/handoff
	@status=0; for revision in anchoveta_dir anchoveta_dir_eco; do \
		views=$(HANDOFF)/$$revision; floorplan=base; [ $$revision = anchoveta_dir ] || floorplan=eco; \
		$(PYTHON) scripts/check_abstract.py --revision $$floorplan --lef $$views/final.lef \
			--plan build/anchoveta_dir/plan.tcl --model $$views/anchoveta_dir_slow.lib \
			--slice-lef $(HANDOFF)/dir_slice/final.lef || status=1; \
		for pair in $(foreach role,slow typical fast,$(role):$(corner_$(role))); do \
			role=$${pair%:*}; echo "check model: $$revision $$role"; \
			log=$(CHECKS)/handoff/$${revision}_$$role.log; \
			BUILD=build/$$revision OUT=$(CHECKS)/handoff/$$revision CORNER=$${pair#*:} THREADS=$(CHECK_THREADS) \
				MODEL=$$views/anchoveta_dir_$$role.lib SDC=$$views/anchoveta_dir_func.sdc SPEF=$$views/final.spef \
				$(PNR_RUN) scripts/check_timing_model.tcl > $$log 2>&1 || status=1; \
			grep -h -E '^model:|^Error' $$log; \
		done; \
	done; exit $$status

# Each own check on its bad input from tests/cases, where it must fail for
# the planted fault. A check that passes there, or fails for another
# reason, is a miss.
CASES := $(CHECKS)/cases
case_run = log=$(CASES)/$(1).log; \
	if { $(2); } > $$log 2>&1; then echo "check cases: $(1): MISS, the check passed"; status=1; \
	elif grep -q -E '$(3)' $$log; then echo "check cases: $(1): caught ($$(grep -h -o -m1 -E '$(3)' $$log))"; \
	else echo "check cases: $(1): MISS, it failed for another reason, see $$log"; status=1; fi
case_rtl := $(filter-out rtl/top/invalidation_merge.sv,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)) $(CASES)/invalidation_merge.sv

.PHONY: check-cases
check-cases:
	@mkdir -p $(CASES)
	@cat flow/settings/dir_slice.tcl tests/cases/dir_slice_routed_to_m7.tcl > $(CASES)/dir_slice_routed_to_m7.tcl
	@sed -f tests/cases/reset_x_inv_mask.sed rtl/top/invalidation_merge.sv > $(CASES)/invalidation_merge.sv
	@cmp -s rtl/top/invalidation_merge.sv $(CASES)/invalidation_merge.sv && { echo "check cases: the reset case changed nothing"; exit 1; } || true
	@sed -f tests/cases/flat_timing_short_period.sed constraints/anchoveta_dir_func.sdc > $(CASES)/short_period.sdc
	@$(PNR_RUN) tests/cases/scan_enable_cut.tcl > $(CASES)/scan_enable_cut_make.log 2>&1
	@$(PNR_RUN) tests/cases/scan_in_stray_load.tcl > $(CASES)/scan_in_stray_load_make.log 2>&1
	@$(PNR_RUN) tests/cases/targets_wide_channel.tcl > $(CASES)/targets_wide_channel_make.log 2>&1
	@$(PYTHON) tests/cases/eco_pin_in_keepout.py $(ECO_DEF) $(CASES)/eco_pin_in_keepout.def
	@sed -f tests/cases/top_lef_open_m7.sed build/anchoveta_dir/final.lef > $(CASES)/top_lef_open_m7.lef
	@sed -f tests/cases/timing_model_stale_setup.sed build/anchoveta_dir/anchoveta_dir_slow.lib \
		> $(CASES)/timing_model_stale_setup.lib
	@status=0; \
	$(call case_run,floorplan_routed_to_m7,$(PYTHON) scripts/check_floorplan.py --level dir_slice \
		--def build/dir_slice/placed.def --settings $(CASES)/dir_slice_routed_to_m7.tcl,the flow routes to M7); \
	$(call case_run,floorplan_eco_pin_in_keepout,$(PYTHON) scripts/check_floorplan.py --level anchoveta_dir \
		--revision eco --def $(CASES)/eco_pin_in_keepout.def --settings flow/settings/anchoveta_dir.tcl,outside the south edge); \
	$(call case_run,scan_enable_cut,$(MAKE) --no-print-directory check-scan-dir_slice \
		SCAN_DEF_dir_slice=$(CASES)/scan_enable_cut.def,scan: FAIL); \
	$(call case_run,scan_in_stray_load,$(MAKE) --no-print-directory check-scan-dir_slice \
		SCAN_DEF_dir_slice=$(CASES)/scan_in_stray_load.def,outside its chain); \
	$(call case_run,reset_x_inv_mask,$(MAKE) --no-print-directory check-reset RESET_RTL="$(case_rtl)",reset: FAIL); \
	$(call case_run,flat_timing_short_period,LEVEL=anchoveta_dir MODE=func CORNER=slow OUT=$(CASES)/flat \
		THREADS=$(CHECK_THREADS) NETLIST=build/anchoveta_dir/final.v SPEF=build/anchoveta_dir/final.spef \
		SLICE_NETLIST=build/dir_slice/final.v SLICE_SPEF=build/dir_slice/final.spef \
		SDC_func=$(CASES)/short_period.sdc $(PNR_RUN) scripts/flat_timing.tcl,negative slack); \
	$(call case_run,targets_wide_channel,$(PYTHON) scripts/check_targets.py --stage placed \
		--top-def $(CASES)/targets_wide_channel.def,channels: FAIL.*); \
	$(call case_run,abstract_open_m7,$(PYTHON) scripts/check_abstract.py --lef $(CASES)/top_lef_open_m7.lef \
		--plan build/anchoveta_dir/plan.tcl --model build/anchoveta_dir/anchoveta_dir_slow.lib \
		--slice-lef build/dir_slice/final.lef,no M7 obstruction over the whole block outside the keep-out); \
	$(call case_run,abstract_base_as_revision,$(PYTHON) scripts/check_abstract.py --revision eco \
		--lef build/anchoveta_dir/final.lef --plan build/anchoveta_dir/plan.tcl \
		--model build/anchoveta_dir/anchoveta_dir_slow.lib --slice-lef build/dir_slice/final.lef,on the bottom edge); \
	$(call case_run,timing_model_stale_setup,BUILD=build/anchoveta_dir OUT=$(CASES)/model CORNER=SS \
		THREADS=$(CHECK_THREADS) MODEL=$(CASES)/timing_model_stale_setup.lib SDC=constraints/anchoveta_dir_func.sdc \
		SPEF=build/anchoveta_dir/final.spef $(PNR_RUN) scripts/check_timing_model.tcl,arcs off by more than); \
	exit $$status
