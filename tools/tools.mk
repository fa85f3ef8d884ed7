# Tool commands

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, which takes OpenROAD scripts
PNR ?= laypnr
PNR_RUN = $(PNR) -exit

# Simulation and equivalence
SIM ?= poppy
EQUIV ?= eqcheck

# Equivalence of a placed netlist with the RTL, scan held off
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real build folder with its inputs one folder below. The scan
# outputs come off both sides, as the RTL ties them low.
EQUIV_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(EQUIV_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(EQUIV_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(patsubst %,$(EQUIV_KIT)/%.lib,$(SLICE_MACROS))
equiv_clocks_dir_slice := clk_core
equiv_clocks_anchoveta_dir := clk_core, clk_mem
equiv_rtl_dir_slice = $(RTL_COMMON) $(RTL_SLICE)
equiv_rtl_anchoveta_dir = $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)
equiv_boxes_anchoveta_dir := --blackbox dir_slice
comma := ,

.PHONY: equiv-dir_slice equiv-anchoveta_dir
equiv-dir_slice equiv-anchoveta_dir: equiv-%: build/%/placed.def
	@echo "equiv $*"
	@rm -rf build/$*/equiv && mkdir -p build/$*/equiv/in
	@$(SYNTH) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(equiv_boxes_$*) --remove-port scan_out \
		-o build/$*/equiv/in/ref.v $(equiv_rtl_$*) > build/$*/equiv/ref.log 2>&1 || { tail -20 build/$*/equiv/ref.log; exit 1; }
	@perl -0pe 's/^\s*scan_out,\n//m; s/,\s*\n\s*scan_out\)/)/; s/output (\[\d+:0\]) scan_out;/wire $$1 scan_out;/' \
		build/$*/placed.v > build/$*/equiv/in/placed.v
	@cp -r build/$*/stages build/$*/equiv/in/stages
	@printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/placed.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $*" "verilog_design2_top: $*" \
		"liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
		"mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [$(equiv_clocks_$*)]" \
		"constants: {scan_en: 0}" "control_rule: off" "hints: [in/stages]" "report_json: report.json" \
		"log_file: equiv.log" "budget_wall_s: 1800" "threads: $(FLOW_THREADS)" > build/$*/equiv/job.yaml
	@cd $(realpath build)/$*/equiv && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
		grep -h 'Verdict' equiv.out; exit $$status

# Clock tree options of the place-and-route tool
# Its tree builder spends skew on timing unless -max_skew bounds it. The bound
# is the 30 ps that port registers may lie from the mean, and clock gates are
# kept as the netlist has them.
PNR_TREE_OPTIONS := -max_skew 30 -no_gate_clones

# Design settings of the place-and-route tool, which the floorplan stores
# Its repairs also buffer nets into and over the slices against crosstalk,
# which no limit asks for: at the top that took about 9,000 buffers.
PNR_DESIGN_SETTINGS := set_signoff_parts -noise_cures 0

# Hold repair options of the place-and-route tool
# Unasked, its hold repair also pads every end that meets the margin narrowly,
# for crosstalk and variation, by up to 0.6% of the area in each call: about
# 5,000 buffers at the top.
PNR_HOLD_OPTIONS := -hold_missed_only
