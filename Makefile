SHELL := /bin/bash
TOML := signoff/tpf.toml
THREADS ?= 8

.PHONY: all test bench mutants early floorplan-check picture model signoff clean

all: place

-include flow/flow.mk

# landing checks
test:
	bash scripts/ci_checks.sh

bench:
	signoff run $(TOML) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(TOML) --only lock,design,bench,mutants --out build/signoff/mutants

early: build/tpf/placed.odb
	signoff run $(TOML) --early build/tpf/placed.odb --out build/signoff/early

floorplan-check: build/tpf/placed.odb
	openroad -python -no_splash scripts/check_floorplan.py build/tpf/placed.odb

picture: build/tpf/placed.odb
	openroad -python -no_splash scripts/layout_picture.py build/tpf/placed.odb build/tpf/placed.png 2.5

# whole sign-off run; the flow ends at placement, so the layout checks stand in signoff/pending
signoff: place
	signoff run $(TOML) --out build/signoff/tpf

# protocol models, outside ci
model:
	bash model/run.sh

clean:
	rm -rf build/tpf build/signoff
