# dornoch-dsk build: synthesis, own physical stages, sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

THREADS ?= 4

.PHONY: all model bench mutants early ci signoff clean

all: octet-place top-place

include flow/lane_octet/stages.mk
include flow/deskew_station/stages.mk
include scripts/checks.mk

# protocol models, outside ci
model:
	$(MAKE) -C protocol model

# function checks of both levels
bench:
	signoff run signoff/lane_octet.toml --only lock,design,bench --out build/signoff_bench_octet
	signoff run signoff/deskew_station.toml --only lock,design,bench --out build/signoff_bench_top

# coverage and mutant draws of both levels
mutants:
	signoff run signoff/lane_octet.toml --only coverage,mutants -j $(THREADS) --out build/signoff_mutants_octet
	signoff run signoff/deskew_station.toml --only coverage,mutants -j $(THREADS) --out build/signoff_mutants_top

# constraints and taps before routing
early: octet-place top-synth
	signoff run signoff/lane_octet.toml --early build/lane_octet/4_gpl.odb --out build/signoff_early_octet
	signoff run signoff/deskew_station.toml --early build/deskew_station/1_synth.v --out build/signoff_early_top

ci:
	bash .ci/run

# both levels to GDS, the sign-off command on each, then the project's own checks; every part runs, and the target
# fails if any did
signoff: octet-views top-views
	@failed=""; \
	signoff run signoff/lane_octet.toml -j 6 --out build/signoff/lane_octet || failed="$$failed lane_octet"; \
	signoff run signoff/deskew_station.toml -j 6 --out build/signoff/deskew_station || failed="$$failed deskew_station"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
