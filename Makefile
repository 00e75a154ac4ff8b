SHELL := /bin/bash
TOML := signoff/tpf.toml
THREADS ?= 10

.PHONY: all test bench mutants regress early floorplan-check final-floorplan-check picture model signoff own-checks clean

all: place

-include flow/flow.mk
-include flow/checks.mk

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

# whole sign-off run, from a clean checkout to gds and the views
# Both run to the end, and the target fails if either does.
# SIGNOFF_FLAGS takes --release and --record for a release run
SIGNOFF_FLAGS ?=

signoff: views
	status=0; \
	signoff run $(TOML) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/tpf || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# the project's own checks of what signoff does not measure
own-checks: final-floorplan-check check-clocks scan-shift x-check skew-schedule check-views

final-floorplan-check: build/tpf/final.odb
	openroad -python -no_splash scripts/check_floorplan.py build/tpf/final.odb --routed

# regression over seeds, outside ci
REGRESS_JOBS ?= 4
REGRESS_SEEDS ?= 1-72

regress:
	python3 scripts/regress.py --src . --out build/regress/main --jobs $(REGRESS_JOBS) --seeds $(REGRESS_SEEDS) \
	  --table build/regress/main/table.rst --title "Regression" --label "rtl/, tb/ and model/ of the checkout"

# protocol models, outside ci
model:
	bash model/run.sh

clean:
	rm -rf build/tpf build/signoff
