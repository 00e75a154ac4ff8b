HANDOFF_VIEWS ?= $(TPF_VIEWS)
HANDOFF_SIGNOFF ?= build/signoff/tpf
HANDOFF_DIR ?= $(TPF_BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CASES = $(HANDOFF_DIR)/cases

HANDOFF_OPENROAD = TPF_BUILD=$(HANDOFF_DIR) TPF_THREADS=$(HANDOFF_THREADS) TPF_VIEWS=$(HANDOFF_VIEWS) TPF_WORK=$(HANDOFF_DIR) \
  openroad -no_init -no_splash -exit

.PHONY: check-views check-lef check-liberty check-sdc check-views-cases release-views handoff-pins

# views checked as their users read them
check-views: check-lef check-liberty check-sdc

check-lef:
	python3 scripts/check_lef.py $(HANDOFF_VIEWS)/tpf.lef $(HANDOFF_VIEWS)/tpf.gds

check-liberty: check-liberty-SS check-liberty-FF

check-liberty-%:
	mkdir -p $(HANDOFF_DIR)
	TPF_CORNER=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/flat_$*.log scripts/liberty_flat.tcl
	TPF_CORNER=$* TPF_LIBRARY=$(HANDOFF_VIEWS)/tpf_$*.lib TPF_EARLY_LIBRARY=$(HANDOFF_VIEWS)/tpf_$*_early.lib $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/model_$*.log scripts/liberty_model.tcl
	python3 scripts/check_liberty.py $(HANDOFF_VIEWS)/tpf_$*.lib $(HANDOFF_DIR)/flat_$*.tsv $(HANDOFF_DIR)/model_$*.tsv

HANDOFF_SDC = func_SS func_FF shift_SS shift_FF

check-sdc:
	mkdir -p $(HANDOFF_DIR)
	for view in $(HANDOFF_SDC); do \
	  TPF_MODE=$${view%_*} TPF_CORNER=$${view#*_} TPF_SDC_TSV=$(HANDOFF_DIR)/sdc_$$view.tsv \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/sdc_$$view.log scripts/sdc_fresh.tcl || exit 1; \
	done
	python3 scripts/check_sdc.py $(HANDOFF_SIGNOFF) $(foreach view,$(HANDOFF_SDC),$(HANDOFF_DIR)/sdc_$(view).tsv)

# each check on its bad case, which it must fail
# Run after check-views, whose sessions the Liberty and SDC cases reuse. The
# skew schedule's case is built on the database after the tree.
HANDOFF_CASE_ODB ?= $(TPF_BUILD)/cts.odb

check-views-cases:
	mkdir -p $(HANDOFF_CASES)
	tclsh tests/cases/lef_moved_pin.tcl $(HANDOFF_VIEWS)/tpf.lef $(HANDOFF_CASES)/tpf.lef
	! python3 scripts/check_lef.py $(HANDOFF_CASES)/tpf.lef $(HANDOFF_VIEWS)/tpf.gds > $(HANDOFF_CASES)/check_lef.out
	grep "^FAIL pin mc_pf_valid" $(HANDOFF_CASES)/check_lef.out
	tclsh tests/cases/liberty_late_clock.tcl $(HANDOFF_VIEWS)/tpf_SS.lib $(HANDOFF_CASES)/tpf_SS.lib
	! python3 scripts/check_liberty.py $(HANDOFF_CASES)/tpf_SS.lib $(HANDOFF_DIR)/flat_SS.tsv $(HANDOFF_DIR)/model_SS.tsv \
	  > $(HANDOFF_CASES)/check_liberty.out
	grep "^FAIL clk_mc max_clock_tree_path" $(HANDOFF_CASES)/check_liberty.out
	tclsh tests/cases/sdc_no_uncertainty.tcl $(HANDOFF_VIEWS)/tpf_func_SS.sdc $(HANDOFF_CASES)/tpf_func_SS.sdc
	ln -sf $(abspath $(HANDOFF_VIEWS))/tpf.v $(abspath $(HANDOFF_VIEWS))/tpf.spef $(HANDOFF_CASES)/
	TPF_MODE=func TPF_CORNER=SS TPF_SDC_TSV=$(HANDOFF_CASES)/sdc_func_SS.tsv TPF_VIEWS=$(HANDOFF_CASES) TPF_BUILD=$(HANDOFF_CASES) \
	  TPF_THREADS=$(HANDOFF_THREADS) openroad -no_init -no_splash -exit -log $(HANDOFF_CASES)/sdc_func_SS.log scripts/sdc_fresh.tcl
	! python3 scripts/check_sdc.py $(HANDOFF_SIGNOFF) $(HANDOFF_CASES)/sdc_func_SS.tsv \
	  $(foreach view,$(filter-out func_SS,$(HANDOFF_SDC)),$(HANDOFF_DIR)/sdc_$(view).tsv) > $(HANDOFF_CASES)/check_sdc.out
	grep "^FAIL func SS max" $(HANDOFF_CASES)/check_sdc.out
	TPF_CHECK_DIR=$(HANDOFF_CASES) TPF_CHECK_ODB=$(HANDOFF_CASE_ODB) TPF_BUILD=$(HANDOFF_CASES) TPF_THREADS=$(HANDOFF_THREADS) \
	  openroad -no_init -no_splash -exit -log $(HANDOFF_CASES)/skew_bad.log tests/cases/skew_offset_bad.tcl
	! TPF_CHECK_ODB=$(HANDOFF_CASES)/skew_offset_bad.odb TPF_CHECK_SPEF= TPF_SCHEDULE_RST=$(HANDOFF_CASES)/skew_schedule.rst \
	  TPF_BUILD=$(HANDOFF_CASES) TPF_THREADS=$(HANDOFF_THREADS) \
	  openroad -no_init -no_splash -exit -log $(HANDOFF_CASES)/skew_schedule.log scripts/skew_schedule.tcl
	grep "offset_case_pf_valid has no tpf_cause" $(HANDOFF_CASES)/skew_schedule.rst
	@echo "check-views-cases: every check failed on its bad case"

# commit-ready views, copied from the build with a manifest of what stays out
RELEASE_FILES = tpf.lef tpf_SS.lib tpf_FF.lib tpf_SS_early.lib tpf_FF_early.lib tpf_func_SS.sdc tpf_func_FF.sdc tpf_shift_SS.sdc tpf_shift_FF.sdc tpf_scan_chains.txt skew_schedule.rst

release-views: $(addprefix $(TPF_VIEWS)/,$(RELEASE_FILES) tpf.gds tpf.v)
	mkdir -p views
	cp $(addprefix $(TPF_VIEWS)/,$(RELEASE_FILES)) views/
	cp $(TPF_VIEWS)/skew_schedule.rst doc/skew_schedule.rst
	python3 scripts/views_manifest.py views/MANIFEST $(TPF_VIEWS)/tpf.gds $(TPF_VIEWS)/tpf.v

# pin table of the hand-off document
handoff-pins: $(TPF_VIEWS)/tpf.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< doc/handoff_pins.inc
