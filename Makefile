# Anchoveta-DIR build

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

SIGNOFF ?= signoff

.PHONY: all ci model function early signoff

all: place-dir_slice place-anchoveta_dir

# Protocol models, run outside CI
model:
	$(MAKE) -C model/murphi

# Lock, design checks, bench and mutants on both levels
function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/dir_slice.toml --only lock,design,bench --out build/ci/dir_slice_function
	$(SIGNOFF) run signoff/anchoveta_dir.toml --only lock,design,bench,coverage,mutants --out build/ci/anchoveta_dir_function

# Constraints and taps before routing, on every level
early: build/dir_slice/placed.def build/anchoveta_dir/placed.def
	$(SIGNOFF) run signoff/dir_slice.toml --early build/dir_slice/placed.def --out build/ci/dir_slice_early
	$(SIGNOFF) run signoff/anchoveta_dir.toml -D slice_views=dir_slice_placed --early build/anchoveta_dir/placed.def --out build/ci/anchoveta_dir_early

# Everything that CI runs on a landing
ci: function place-dir_slice equiv-dir_slice place-anchoveta_dir early check-floorplan-dir_slice check-floorplan-anchoveta_dir

# Every level from a clean checkout to GDS, the sign-off command and the own checks
signoff: signoff-layout
	$(SIGNOFF) run signoff/dir_slice.toml
	$(SIGNOFF) run signoff/anchoveta_dir.toml
	$(MAKE) checks
