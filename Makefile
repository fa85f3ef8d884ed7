# Anchoveta-DIR build

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=

.PHONY: all ci model function early signoff release handoff

all: place-dir_slice place-anchoveta_dir

# Protocol models, run outside CI
model:
	$(MAKE) -C model/murphi

# Lock, design checks, bench and mutants on both levels
function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/dir_slice.toml --only lock,design,bench --out build/ci/dir_slice_function
	$(SIGNOFF) run signoff/anchoveta_dir.toml --only lock,design,bench,coverage,mutants --out build/ci/anchoveta_dir_function
	$(SIGNOFF) run signoff/anchoveta_dir_eco.toml --only lock,design --out build/ci/anchoveta_dir_eco_function

# Constraints and taps before routing, on every level
early: build/dir_slice/placed.def build/anchoveta_dir/placed.def
	$(SIGNOFF) run signoff/dir_slice.toml --early build/dir_slice/placed.def --out build/ci/dir_slice_early
	$(SIGNOFF) run signoff/anchoveta_dir.toml -D slice_views=dir_slice_placed --early build/anchoveta_dir/placed.def --out build/ci/anchoveta_dir_early

# Everything that CI runs on a landing
ci: function place-dir_slice equiv-dir_slice place-anchoveta_dir early check-floorplan-dir_slice check-floorplan-anchoveta_dir

# Every level and the revision by ECO from a clean checkout to GDS, the sign-off
# command and the own checks. A failed run does not stop the later ones, and
# the target fails at the end. The runs go one at a time, since a whole run of
# the top takes up to 42 GB.
signoff: signoff-layout
	@status=0; \
	for config in dir_slice anchoveta_dir anchoveta_dir_eco; do \
		echo "signoff: $$config, $(SIGNOFF_JOBS) jobs $(SIGNOFF_FLAGS)"; \
		$(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-eco || status=1; \
	exit $$status

# The same with the release bars, where nothing may be open
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Hand-off views of both revisions: GDS, DEF, netlists, SPEF, SDC by mode, the
# abstracts and timing views of the slice and the top, and the ECO script with
# its settings, pin script and constraint patch
# The kit has one set of extraction rules, so a level's single extraction
# (final.spef) serves every corner and is handed off once. The constraints of
# the slice and the top go out with their port references written out.
HANDOFF := build/handoff
handoff: signoff-layout
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dir_slice $(HANDOFF)/anchoveta_dir $(HANDOFF)/anchoveta_dir_eco
	@cp build/dir_slice/final.gds build/dir_slice/final.def build/dir_slice/final.v build/dir_slice/final.spef \
		build/dir_slice/final.lef build/dir_slice/dir_slice_slow.lib build/dir_slice/dir_slice_typical.lib \
		build/dir_slice/dir_slice_fast.lib $(HANDOFF)/dir_slice
	@for mode in func shift; do cp build/dir_slice/handoff_$$mode.sdc $(HANDOFF)/dir_slice/dir_slice_$$mode.sdc; done
	@cp build/anchoveta_dir/final.gds build/anchoveta_dir/final.def build/anchoveta_dir/final.v \
		build/anchoveta_dir/final.spef build/anchoveta_dir/final.lef build/anchoveta_dir/anchoveta_dir_*.lib \
		$(HANDOFF)/anchoveta_dir
	@cp build/anchoveta_dir_eco/final.gds build/anchoveta_dir_eco/final.def build/anchoveta_dir_eco/final.v \
		build/anchoveta_dir_eco/final.spef build/anchoveta_dir_eco/final.lef \
		build/anchoveta_dir_eco/anchoveta_dir_*.lib \
		eco/anchoveta_dir_eco.tcl eco/settings.tcl eco/mem_pins.py eco/anchoveta_dir_func.sdc.patch $(HANDOFF)/anchoveta_dir_eco
	@for revision in anchoveta_dir anchoveta_dir_eco; do for mode in func shift; do \
		cp build/$$revision/handoff_$$mode.sdc $(HANDOFF)/$$revision/anchoveta_dir_$$mode.sdc; done; done
	@echo "handoff: views of dir_slice, anchoveta_dir and anchoveta_dir_eco in $(HANDOFF)"
