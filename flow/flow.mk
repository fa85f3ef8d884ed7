# Synthesis through placement

FLOW_THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

RTL_COMMON := rtl/common/anchoveta_pkg.sv $(filter-out rtl/common/anchoveta_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(filter %_pkg.sv,$(sort $(wildcard rtl/slice/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
SLICE_MACROS := fakeram_256x128 fakeram7_64x256 fakeram_256x64

# A stage reruns only when the content of an input changes. Each input is
# represented by a stamp holding its checksum, which is rewritten (and so
# made newer) only when the checksum differs.
STAMP := build/stamp
stamp = $(patsubst %,$(STAMP)/%.md5,$(1))

$(STAMP)/%.md5: % flow-force
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: flow-force
flow-force:

.PRECIOUS: $(STAMP)/%.md5

# Parameters from the command line (such as TRACKERS=10) and the file list,
# rewritten only when they change, so that a removed file also reruns synthesis
SLICE_PARAMETERS = $(if $(TRACKERS),TRACKERS $(TRACKERS))

build/dir_slice/synth.vars: flow-force
	@mkdir -p $(@D)
	@printf '%s\n' '$(SLICE_PARAMETERS)' '$(RTL_COMMON) $(RTL_SLICE)' | cmp -s - $@ \
		|| printf '%s\n' '$(SLICE_PARAMETERS)' '$(RTL_COMMON) $(RTL_SLICE)' > $@

build/anchoveta_dir/synth.vars: flow-force
	@mkdir -p $(@D)
	@printf '%s\n' '' '$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)' | cmp -s - $@ \
		|| printf '%s\n' '' '$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)' > $@

# Synthesis
synth_env = SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_PARAMETERS="$$(head -1 build/$(1)/synth.vars)"
synth_log = > build/$(1)/synth.log 2>&1 || { tail -40 build/$(1)/synth.log; exit 1; }

build/dir_slice/synth.v: $(call stamp,$(RTL_COMMON) $(RTL_SLICE) constraints/dir_slice_func.sdc $(SYNTH_SCRIPT)) \
		build/dir_slice/synth.vars
	@echo "synth dir_slice: $$(head -1 build/dir_slice/synth.vars)"
	@start=$$(date +%s); $(call synth_env,dir_slice) SYNTH_MACROS="$(SLICE_MACROS)" SYNTH_BLACKBOXES="" \
		SYNTH_RTL="$(RTL_COMMON) $(RTL_SLICE)" $(SYNTH_RUN) $(call synth_log,dir_slice); \
		echo "synth dir_slice: $$(grep -h -E '^Cells ' build/dir_slice/synth.log) in $$(($$(date +%s) - start)) s"

build/anchoveta_dir/synth.v: $(call stamp,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) constraints/anchoveta_dir_func.sdc \
		$(SYNTH_SCRIPT)) build/anchoveta_dir/synth.vars
	@echo "synth anchoveta_dir"
	@start=$$(date +%s); $(call synth_env,anchoveta_dir) SYNTH_MACROS="" SYNTH_BLACKBOXES="dir_slice" \
		SYNTH_RTL="$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)" $(SYNTH_RUN) $(call synth_log,anchoveta_dir); \
		echo "synth anchoveta_dir: $$(grep -h -E '^Cells ' build/anchoveta_dir/synth.log) in $$(($$(date +%s) - start)) s"

.PHONY: synth-dir_slice synth-anchoveta_dir
synth-dir_slice: build/dir_slice/synth.v
synth-anchoveta_dir: build/anchoveta_dir/synth.v

# Layout stages, each a session that reads the last stage's database
# $(1) is the level, $(2) the stage's script, $(3) the mode of its constraints
# and $(4) the step of the flow that it belongs to, placement unless given.
stage_log = build/$(1)/$(2)$(if $(filter shift,$(3)),_shift).log
stage_run = @start=$$(date +%s); \
	LEVEL=$(1) BUILD=build/$(1) SDC=constraints/$(1)_$(3).sdc MODE=$(3) THREADS=$(FLOW_THREADS) \
	TREE_OPTIONS="$(PNR_TREE_OPTIONS)" TOOL_SETTINGS="$(PNR_DESIGN_SETTINGS)" HOLD_OPTIONS="$(PNR_HOLD_OPTIONS)" \
	$(PNR_RUN) flow/$(2).tcl > $(call stage_log,$(1),$(2),$(3)) 2>&1 \
	|| { tail -40 $(call stage_log,$(1),$(2),$(3)); exit 1; }; \
	$(if $(4),grep -h -E '^[a-z_]+(\.[a-z]+)?: ' $(call stage_log,$(1),$(2),$(3)) | sed 's/^/$(4) $(1): /';) \
	echo "$(or $(4),place) $(1): $(2)$(if $(filter shift,$(3)), (shift)) in $$(($$(date +%s) - start)) s"
stage_inputs = flow/settings/$(1).tcl flow/lef.tcl flow/liberty.tcl flow/constraints.tcl \
	constraints/$(1)_func.sdc \
	$($(1)_scripts) $($(1)_views)

# The top's own procedures for the spine and the scan chains
anchoveta_dir_scripts := flow/spine.tcl flow/scan_reorder.tcl

# The top reads the slice as a block, by its abstract and its timing view
anchoveta_dir_views := build/dir_slice/dir_slice.lef build/dir_slice/dir_slice_placed_slow.lib

define layout_rules
build/$(1)/plan.tcl: $$(call stamp,build/$(1)/synth.v flow/settings/$(1).tcl flow/floorplan.py $(2))
	@echo "place $(1): plan"
	@$$(PYTHON) flow/floorplan.py --level $(1) --settings flow/settings/$(1).tcl --netlist build/$(1)/synth.v \
		$$(addprefix --lef ,$(2)) --out $$@

build/$(1)/1_floorplan.odb: $$(call stamp,build/$(1)/synth.v build/$(1)/plan.tcl flow/floorplan.tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),floorplan,func)

build/$(1)/2_macros.odb: $$(call stamp,build/$(1)/1_floorplan.odb flow/macros.tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),macros,func)

build/$(1)/3_scan.odb: $$(call stamp,build/$(1)/2_macros.odb flow/scan_swap.tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),scan_swap,func)

build/$(1)/4_pins.odb: $$(call stamp,build/$(1)/3_scan.odb flow/pins.tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),pins,func)

build/$(1)/5_taps.odb: $$(call stamp,build/$(1)/4_pins.odb flow/taps.tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),taps,func)

build/$(1)/6_grid.odb: $$(call stamp,build/$(1)/5_taps.odb flow/grid.tcl \
		flow/pdn_$(if $(filter dir_slice,$(1)),slice,top).tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),grid,func)

build/$(1)/7_global.odb: $$(call stamp,build/$(1)/6_grid.odb flow/global_place.tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),global_place,func)

build/$(1)/placed.odb: $$(call stamp,build/$(1)/7_global.odb flow/scan_stitch.tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),scan_stitch,func)

build/$(1)/placed.def: build/$(1)/placed.odb
	@test -f $$@

# Check and time the placed design in both modes
build/$(1)/placed.func.figures: $$(call stamp,build/$(1)/placed.odb flow/report.tcl $$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),report,func)
	@cat $$@

build/$(1)/placed.shift.figures: $$(call stamp,build/$(1)/placed.odb flow/report.tcl constraints/$(1)_shift.sdc \
		$$(call stage_inputs,$(1)))
	$$(call stage_run,$(1),report,shift)
	@cat $$@

build/$(1)/placed.png: $$(call stamp,build/$(1)/placed.def flow/picture.tcl flow/settings/$(1).tcl)
	@echo "place $(1): picture"
	@LEVEL=$(1) PICTURE_DEF=build/$(1)/placed.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
		$$(OPENROAD) -exit flow/picture.tcl > build/$(1)/picture.log 2>&1 || { tail -20 build/$(1)/picture.log; exit 1; }

.PHONY: place-$(1) check-floorplan-$(1)
place-$(1): build/$(1)/placed.odb build/$(1)/placed.def build/$(1)/placed.png \
	build/$(1)/placed.func.figures build/$(1)/placed.shift.figures

check-floorplan-$(1): build/$(1)/placed.def
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --def build/$(1)/placed.def --settings flow/settings/$(1).tcl
endef

$(eval $(call layout_rules,dir_slice,))
$(eval $(call layout_rules,anchoveta_dir,build/dir_slice/dir_slice.lef))

# The slice as a block of the top, by its abstract and a timing view of each
# corner, one session a corner so that no view takes another corner's delays
build/dir_slice/dir_slice.lef: $(call stamp,build/dir_slice/placed.odb flow/abstract.tcl)
	@LEVEL=dir_slice BUILD=build/dir_slice VIEW_STAGE=placed ABSTRACT=$@ $(PNR_RUN) flow/abstract.tcl \
		> build/dir_slice/abstract.log 2>&1 || { tail -20 build/dir_slice/abstract.log; exit 1; }
	@echo "place dir_slice: abstract"

build/dir_slice/dir_slice_placed_%.lib: $(call stamp,build/dir_slice/placed.odb flow/views.tcl \
		$(call stage_inputs,dir_slice))
	@LEVEL=dir_slice BUILD=build/dir_slice VIEW_STAGE=placed CORNER=$(corner_$*) $(PNR_RUN) flow/views.tcl \
		> build/dir_slice/views_$*.log 2>&1 || { tail -20 build/dir_slice/views_$*.log; exit 1; }
	@echo "place dir_slice: $* view"

corner_slow := SS
corner_typical := TT
corner_fast := FF

place-dir_slice: build/dir_slice/dir_slice.lef $(patsubst %,build/dir_slice/dir_slice_placed_%.lib,slow typical fast)

# Clock tree, routing and the final database
# The top reads the routed slice's timing views from here on, so that its tree
# is balanced against the slice's own insertion delay.
route_inputs = flow/settings/$(1).tcl flow/lef.tcl flow/corners.tcl flow/constraints.tcl flow/figures.tcl \
	constraints/$(1)_func.sdc $($(1)_scripts) $($(1)_route_views)
anchoveta_dir_route_views := build/dir_slice/dir_slice.lef build/dir_slice/dir_slice_slow.lib \
	build/dir_slice/dir_slice_fast.lib

KLAYOUT ?= klayout
GDS_KIT := $(FLOW_HOME)/platforms/asap7
GDS_CELLS := $(patsubst %,$(GDS_KIT)/gds/asap7sc7p5t_28_%_220121a.gds,R L SL)
GDS_LEFS := $(GDS_KIT)/lef/asap7_tech_1x_201209.lef $(patsubst %,$(GDS_KIT)/lef/asap7sc7p5t_28_%_1x_220121a.lef,R L SL)
dir_slice_gds_lefs := $(patsubst %,$(GDS_KIT)/lef/%.lef,$(SLICE_MACROS))
dir_slice_gds_blocks :=
anchoveta_dir_gds_lefs := build/dir_slice/dir_slice.lef
anchoveta_dir_gds_blocks := build/dir_slice/final.gds

define route_rules
build/$(1)/8_clock_tree.odb: $$(call stamp,build/$(1)/placed.odb flow/clock_tree.tcl $$(call route_inputs,$(1)))
	$$(call stage_run,$(1),clock_tree,func,route)

build/$(1)/9_global_route.odb: $$(call stamp,build/$(1)/8_clock_tree.odb flow/global_route.tcl $$(call route_inputs,$(1)))
	$$(call stage_run,$(1),global_route,func,route)

build/$(1)/10_detailed_route.odb: $$(call stamp,build/$(1)/9_global_route.odb flow/detailed_route.tcl \
		$$(call route_inputs,$(1)))
	$$(call stage_run,$(1),detailed_route,func,route)

build/$(1)/final.odb: $$(call stamp,build/$(1)/10_detailed_route.odb flow/finish.tcl flow/settings/$(1).tcl)
	$$(call stage_run,$(1),finish,func,route)

build/$(1)/final.def build/$(1)/final.v: build/$(1)/final.odb
	@test -f $$@

build/$(1)/final.func.figures: $$(call stamp,build/$(1)/final.odb flow/final_report.tcl $$(call route_inputs,$(1)))
	$$(call stage_run,$(1),final_report,func,route)

# The final report extracts the routed wires into final.spef
build/$(1)/final.spef: build/$(1)/final.func.figures
	@test -f $$@

.PHONY: route-$(1) layout-$(1)
route-$(1): build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.func.figures
layout-$(1): route-$(1) build/$(1)/final.gds build/$(1)/final.png
endef

# GDS and picture of a routed level
# $(1) is the build folder and $(2) the design that it holds.
define stream_rules
# Stream the routed DEF with the cells' layouts, the SRAMs staying empty
# The layer map lists LEF paths from the DEF's folder, where the stream is
# made. The reader must not also take every LEF that lies in that folder, or
# the slice's own abstracts come in as a second cell of the same name.
build/$(1)/klayout.lyt: $$(call stamp,$$(GDS_LEFS) $$($(2)_gds_lefs))
	@$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(GDS_KIT)/KLayout/asap7.lyt --output $$@ \
		--lef-files $$(GDS_LEFS) $$($(2)_gds_lefs) --reference-dir build/$(1)
	@sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $$@

build/$(1)/final.gds: $$(call stamp,build/$(1)/final.def build/$(1)/klayout.lyt $$($(2)_gds_blocks))
	@echo "route $(1): stream"
	@GDS_ALLOW_EMPTY='fakeram.*' $$(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=build/$(1)/final.def \
		-rd in_files="$$(GDS_CELLS) $$($(2)_gds_blocks)" -rd seal_file= -rd out_file=$$@ \
		-rd tech_file=build/$(1)/klayout.lyt -rd layer_map= -r $$(FLOW_HOME)/util/def2stream.py \
		> build/$(1)/stream.log 2>&1 || { tail -20 build/$(1)/stream.log; rm -f $$@; exit 1; }

build/$(1)/final.png: $$(call stamp,build/$(1)/final.def flow/picture.tcl flow/settings/$(2).tcl)
	@echo "route $(1): picture"
	@LEVEL=$(2) PICTURE_DEF=build/$(1)/final.def PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
		$$(OPENROAD) -exit flow/picture.tcl > build/$(1)/final_picture.log 2>&1 \
		|| { tail -20 build/$(1)/final_picture.log; exit 1; }
endef

$(eval $(call route_rules,dir_slice))
$(eval $(call route_rules,anchoveta_dir))
$(eval $(call stream_rules,dir_slice,dir_slice))
$(eval $(call stream_rules,anchoveta_dir,anchoveta_dir))

# Views of the routed slice, with its tree and extracted wires
# Its pins and blockages are those of the placed abstract that the top was
# placed with, and the routed abstract is held to that.
build/dir_slice/dir_slice_%.lib: $(call stamp,build/dir_slice/final.odb flow/views.tcl $(call stage_inputs,dir_slice))
	@LEVEL=dir_slice BUILD=build/dir_slice VIEW_STAGE=final CORNER=$(corner_$*) $(PNR_RUN) flow/views.tcl \
		> build/dir_slice/views_final_$*.log 2>&1 || { tail -20 build/dir_slice/views_final_$*.log; exit 1; }
	@echo "route dir_slice: $* view"

build/dir_slice/final.lef: $(call stamp,build/dir_slice/final.odb flow/abstract.tcl) build/dir_slice/dir_slice.lef
	@LEVEL=dir_slice BUILD=build/dir_slice VIEW_STAGE=final ABSTRACT=$@ $(PNR_RUN) flow/abstract.tcl \
		> build/dir_slice/abstract_final.log 2>&1 || { tail -20 build/dir_slice/abstract_final.log; exit 1; }
	@cmp -s $@ build/dir_slice/dir_slice.lef || { echo "route dir_slice: the routed abstract differs from dir_slice.lef"; \
		rm -f $@; exit 1; }
	@echo "route dir_slice: abstract, the same as the placed one"

# Supply bumps of the top, as feed points on its M9 straps for the drop analysis.
# The sign-off configuration includes a committed copy, which must equal this one.
build/anchoveta_dir/bumps.toml: $(call stamp,build/anchoveta_dir/plan.tcl flow/bumps.py)
	@$(PYTHON) flow/bumps.py --plan build/anchoveta_dir/plan.tcl --out $@
	@cmp -s $@ signoff/anchoveta_dir.bumps.toml || { echo "bumps: signoff/anchoveta_dir.bumps.toml is out of date, copy $@ over it"; \
		rm -f $@; exit 1; }

# Late change: the ECO revision of the routed top
# The frozen top's database stays as the flow built it. The change is a script
# on a copy, with its constraints patched from the frozen ones.
ECO_BASE := build/anchoveta_dir
ECO := build/anchoveta_dir_eco

$(ECO)/anchoveta_dir_func.sdc: $(call stamp,constraints/anchoveta_dir_func.sdc eco/anchoveta_dir_func.sdc.patch)
	@mkdir -p $(@D)
	@cp constraints/anchoveta_dir_func.sdc $@.new && patch -s $@.new < eco/anchoveta_dir_func.sdc.patch && mv $@.new $@
	@echo "eco anchoveta_dir: constraints patched"

$(ECO)/mem_pins.tcl: $(call stamp,$(ECO_BASE)/final.def $(ECO_BASE)/plan.tcl eco/mem_pins.py eco/settings.tcl \
		flow/settings/anchoveta_dir.tcl flow/pdn_top.tcl)
	@mkdir -p $(@D)
	@$(PYTHON) eco/mem_pins.py --def $(ECO_BASE)/final.def --plan $(ECO_BASE)/plan.tcl \
		--flow-settings flow/settings/anchoveta_dir.tcl --eco-settings eco/settings.tcl --grid flow/pdn_top.tcl --out $@ \
		| sed 's/^/eco anchoveta_dir: /'

$(ECO)/final.odb: $(call stamp,$(ECO_BASE)/final.odb $(ECO_BASE)/final.spef eco/anchoveta_dir_eco.tcl eco/settings.tcl \
		$(ECO)/mem_pins.tcl $(ECO)/anchoveta_dir_func.sdc $(call route_inputs,anchoveta_dir))
	@start=$$(date +%s); BASE=$(ECO_BASE) BUILD=$(ECO) SDC=$(ECO)/anchoveta_dir_func.sdc THREADS=$(FLOW_THREADS) \
		TOOL_SETTINGS="$(PNR_DESIGN_SETTINGS)" HOLD_OPTIONS="$(PNR_HOLD_OPTIONS)" \
		$(PNR_RUN) eco/anchoveta_dir_eco.tcl > $(ECO)/eco.log 2>&1 || { tail -40 $(ECO)/eco.log; exit 1; }; \
		grep -h '^eco: ' $(ECO)/eco.log | sed 's/^eco: /eco anchoveta_dir: /'; \
		echo "eco anchoveta_dir: in $$(($$(date +%s) - start)) s"

$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb
	@test -f $@

$(eval $(call stream_rules,anchoveta_dir_eco,anchoveta_dir))

# Timing models of both revisions of the top, one session a corner
define top_view_rules
build/$(1)/anchoveta_dir_%.lib: $$(call stamp,build/$(1)/final.odb flow/views.tcl $(2) \
		$$(call route_inputs,anchoveta_dir))
	@LEVEL=anchoveta_dir BUILD=build/$(1) VIEW_STAGE=final VIEW_SDC=$(2) CORNER=$$(corner_$$*) \
		$$(PNR_RUN) flow/views.tcl > build/$(1)/views_$$*.log 2>&1 || { tail -20 build/$(1)/views_$$*.log; exit 1; }
	@echo "views $(1): $$* view"

# Abstract for the chip's floorplan, with the grid's upper straps as supply pins
build/$(1)/final.lef: $$(call stamp,build/$(1)/final.odb flow/abstract_top.tcl flow/settings/anchoveta_dir.tcl)
	@LEVEL=anchoveta_dir BUILD=build/$(1) ABSTRACT=$$@ $$(PNR_RUN) flow/abstract_top.tcl \
		> build/$(1)/abstract.log 2>&1 || { tail -20 build/$(1)/abstract.log; rm -f $$@; exit 1; }
	@grep -h '^abstract: ' build/$(1)/abstract.log | sed 's/^/views $(1): /'

# Constraints of each mode for the chip, with the port reference written out
build/$(1)/handoff_func.sdc: $$(call stamp,build/$(1)/final.odb flow/handoff_sdc.tcl $(2) \
		$$(call route_inputs,anchoveta_dir))
build/$(1)/handoff_shift.sdc: $$(call stamp,build/$(1)/final.odb flow/handoff_sdc.tcl constraints/anchoveta_dir_shift.sdc \
		$$(call route_inputs,anchoveta_dir))
build/$(1)/handoff_func.sdc: SDC_SOURCE := $(2)
build/$(1)/handoff_shift.sdc: SDC_SOURCE := constraints/anchoveta_dir_shift.sdc
build/$(1)/handoff_%.sdc:
	@LEVEL=anchoveta_dir BUILD=build/$(1) SDC=$$(SDC_SOURCE) OUT=$$@ $$(PNR_RUN) flow/handoff_sdc.tcl \
		> build/$(1)/handoff_$$*.log 2>&1 || { tail -20 build/$(1)/handoff_$$*.log; rm -f $$@; exit 1; }
	@echo "views $(1): $$* constraints for the chip"

.PHONY: views-$(1)
views-$(1): $$(patsubst %,build/$(1)/anchoveta_dir_%.lib,slow typical fast) build/$(1)/final.lef \
	build/$(1)/handoff_func.sdc build/$(1)/handoff_shift.sdc
endef

$(eval $(call top_view_rules,anchoveta_dir,constraints/anchoveta_dir_func.sdc))
$(eval $(call top_view_rules,anchoveta_dir_eco,$(ECO)/anchoveta_dir_func.sdc))

.PHONY: eco layout-anchoveta_dir_eco
layout-anchoveta_dir_eco: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds $(ECO)/final.png
eco: layout-anchoveta_dir_eco

# The slice's constraints of each mode for the chip, with the port reference
# written out as for the top
build/dir_slice/handoff_func.sdc: $(call stamp,build/dir_slice/final.odb flow/handoff_sdc.tcl \
		constraints/dir_slice_func.sdc $(call route_inputs,dir_slice))
build/dir_slice/handoff_shift.sdc: $(call stamp,build/dir_slice/final.odb flow/handoff_sdc.tcl \
		constraints/dir_slice_shift.sdc $(call route_inputs,dir_slice))
build/dir_slice/handoff_%.sdc:
	@LEVEL=dir_slice BUILD=build/dir_slice SDC=constraints/dir_slice_$*.sdc OUT=$@ $(PNR_RUN) flow/handoff_sdc.tcl \
		> build/dir_slice/handoff_$*.log 2>&1 || { tail -20 build/dir_slice/handoff_$*.log; rm -f $@; exit 1; }
	@echo "views dir_slice: $* constraints for the chip"

.PHONY: views-dir_slice signoff-layout
views-dir_slice: build/dir_slice/final.lef $(patsubst %,build/dir_slice/dir_slice_%.lib,slow typical fast) \
	build/dir_slice/handoff_func.sdc build/dir_slice/handoff_shift.sdc

signoff-layout: layout-dir_slice views-dir_slice layout-anchoveta_dir build/anchoveta_dir/bumps.toml \
	layout-anchoveta_dir_eco views-anchoveta_dir views-anchoveta_dir_eco
