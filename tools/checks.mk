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
