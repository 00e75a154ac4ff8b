# release 1.1: functional ECO on release 1.0's final database
ECO1_BUILD ?= build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = $(addprefix eco/,$(shell cat eco/series))
ECO1_SOURCES = design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv model/macros/*.sv)
REGRESS_JOBS ?= 4
REGRESS_SEEDS ?= 1-72

.PHONY: eco1-sources eco1-synth regress regress-1.0

# patched copy of the frozen sources, with the patches in the order of eco/series,
# and its design file for sign-off. Files keep their dates where the content
# is unchanged, so that a new patch redoes only what it touches.
eco1-sources: $(ECO1_BUILD)/sources.stamp

$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/sources.stamp ;

$(ECO1_BUILD)/sources.stamp: eco/series $(ECO1_PATCHES) $(ECO1_SOURCES) eco/design_json.py
	rm -rf $(ECO1_BUILD)/patched
	mkdir -p $(ECO1_BUILD)/patched $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_BUILD)/patched/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -N -d $(ECO1_BUILD)/patched < $$patch || exit 1; done
	rsync -rc --delete $(ECO1_BUILD)/patched/ $(ECO1_SRC)/
	python3 eco/design_json.py $(ECO1_SRC)/design.json $(ECO1_SRC) $(ECO1_BUILD)/design.json
	touch $@

# synthesis of the patched copy with release 1.0's settings
eco1-synth: $(ECO1_BUILD)/synth.v

ifneq ($(TPF_BUILD),$(ECO1_BUILD))
$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/design.json $(wildcard $(ECO1_SRC)/rtl/*.sv) flow/config.mk flow/clock_gate.v flow/clock_gate.tcl constraints/func.sdc \
  | $(ECO1_BUILD)/sources.stamp
	$(MAKE) TPF_BUILD=$(ECO1_BUILD) TPF_RTL=$(ECO1_SRC)/rtl synth
endif

# regressions over seeds, outside ci
regress: $(ECO1_BUILD)/sources.stamp
	python3 scripts/regress.py --src $(ECO1_SRC) --out build/regress/eco1 --jobs $(REGRESS_JOBS) --seeds $(REGRESS_SEEDS) \
	  --table build/regress/eco1/table.rst --title "Regression of release 1.1" \
	  --label "the patched copy of eco/series in $(ECO1_SRC)"

regress-1.0:
	python3 scripts/regress.py --src . --out build/regress/release1.0 --jobs $(REGRESS_JOBS) --seeds $(REGRESS_SEEDS) \
	  --table build/regress/release1.0/table.rst --title "Regression of release 1.0" \
	  --label "rtl/, tb/ and model/ of the checkout, frozen at release 1.0"

# the edit: changed logic against the release netlist, placed and routed on
# release 1.0's final database, then the release's own ECO and finish stages
ECO1_START = $(TPF_BUILD)/final.odb
ECO1_OPENROAD = TPF_BUILD=$(ECO1_BUILD) TPF_THREADS=$(TPF_THREADS) openroad -no_init -no_splash -exit
ECO1_OLD = $(foreach file,final.odb final.def final.v,-o $(ECO1_BUILD)/$(file))

.PHONY: eco1 eco1-views eco1-signoff eco1-own-checks eco1-release-views eco1-picture

ifneq ($(TPF_BUILD),$(ECO1_BUILD))
$(ECO1_BUILD)/edit.tcl: $(ECO1_BUILD)/synth.v $(TPF_BUILD)/synth.v eco/netlist_diff.py
	python3 eco/netlist_diff.py $(TPF_BUILD)/synth.v $(ECO1_BUILD)/synth.v $@ --summary $(ECO1_BUILD)/edit.json \
	  --undecided unchanged --no-end-point-proofs > $(ECO1_BUILD)/netlist_diff.log 2>&1

$(ECO1_BUILD)/routed.odb: $(ECO1_BUILD)/edit.tcl $(ECO1_START) eco/eco1.tcl flow/common.tcl
	ECO1_START=$(ECO1_START) $(ECO1_OPENROAD) -log $(ECO1_BUILD)/eco1.log eco/eco1.tcl

$(ECO1_BUILD)/eco.odb: $(ECO1_BUILD)/routed.odb flow/eco.tcl flow/correlation.tcl
	$(ECO1_OPENROAD) -log $(ECO1_BUILD)/eco.log flow/eco.tcl

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/eco.odb flow/finish.tcl
	$(ECO1_OPENROAD) -log $(ECO1_BUILD)/finish.log flow/finish.tcl

eco1: $(ECO1_BUILD)/final.odb

eco1-views: $(ECO1_BUILD)/final.odb
	$(MAKE) TPF_BUILD=$(ECO1_BUILD) $(ECO1_OLD) views

# sign-off of release 1.1 and the project's own checks on it
ECO1_CHECKS = CHECK_ODB=$(ECO1_BUILD)/final.odb CHECK_SPEF=$(ECO1_BUILD)/views/tpf.spef CHECK_NETLIST=$(ECO1_BUILD)/final.v \
  CHECK_DIR=$(ECO1_BUILD)/checks SCHEDULE_RST=$(ECO1_BUILD)/checks/skew_schedule.rst
ECO1_HANDOFF = TPF_BUILD=$(ECO1_BUILD) HANDOFF_VIEWS=$(ECO1_BUILD)/views HANDOFF_SIGNOFF=build/signoff/tpf_eco1 \
  HANDOFF_DIR=$(ECO1_BUILD)/handoff

eco1-signoff: eco1-views
	status=0; \
	signoff run signoff/tpf_eco1.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/tpf_eco1 || status=1; \
	$(MAKE) -k eco1-own-checks || status=1; \
	exit $$status

eco1-own-checks:
	status=0; \
	openroad -python -no_splash scripts/check_floorplan.py $(ECO1_BUILD)/final.odb || status=1; \
	$(MAKE) -k $(ECO1_CHECKS) check-clocks scan-shift x-check skew-schedule || status=1; \
	$(MAKE) -k $(ECO1_HANDOFF) $(ECO1_OLD) check-views || status=1; \
	exit $$status

# commit-ready views of release 1.1, beside release 1.0's
eco1-release-views: eco1-views
	mkdir -p views/eco1
	cp $(addprefix $(ECO1_BUILD)/views/,$(RELEASE_FILES)) views/eco1/
	python3 scripts/views_manifest.py views/eco1/MANIFEST $(ECO1_BUILD)/views/tpf.gds $(ECO1_BUILD)/views/tpf.v

# the layout with the cells that the ECO changed marked
eco1-picture: $(ECO1_BUILD)/final.odb
	openroad -python -no_splash eco/eco_picture.py $(ECO1_START) $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/eco1.png 2.5
endif
