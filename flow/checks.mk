CHECK_ODB ?= build/tpf/final.odb
# the routed database is timed with the extracted view, other databases with
# the placement estimate
CHECK_SPEF ?= $(if $(filter build/tpf/final.odb,$(CHECK_ODB)),build/tpf/views/tpf.spef)
CHECK_NETLIST ?= build/tpf/final.v
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 3
SCHEDULE_RST ?= doc/skew_schedule.rst

CHECK_OPENROAD = TPF_BUILD=$(CHECK_DIR) TPF_THREADS=$(CHECK_THREADS) TPF_CHECK_ODB=$(CHECK_ODB) TPF_CHECK_SPEF=$(CHECK_SPEF) \
  openroad -no_init -no_splash -exit

# gate models from the slow corner's lvt and slvt functions
CHECK_LIBERTY = $(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: check-clocks skew-schedule scan-shift x-check floorplan-cases

check-clocks:
	mkdir -p $(CHECK_DIR)
	$(CHECK_OPENROAD) -log $(CHECK_DIR)/check_clocks.log scripts/check_clocks.tcl

skew-schedule:
	mkdir -p $(CHECK_DIR)
	TPF_SCHEDULE_RST=$(SCHEDULE_RST) $(CHECK_OPENROAD) -log $(CHECK_DIR)/skew_schedule.log scripts/skew_schedule.tcl

$(CHECK_DIR)/cells.v:
	@test $(words $(CHECK_LIBERTY)) -eq 10 || { echo "found $(words $(CHECK_LIBERTY)) of the 10 slow-corner lvt and slvt Liberty files"; exit 1; }
	mkdir -p $(CHECK_DIR)
	yosys -q -l $(CHECK_DIR)/cells.log -p "$(foreach lib,$(CHECK_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan-shift: $(CHECK_DIR)/cells.v
	python3 scripts/scan_shift.py $(CHECK_NETLIST) $(CHECK_DIR)/cells.v $(CHECK_DIR)/scan_shift

x-check: $(CHECK_DIR)/cells.v
	python3 scripts/x_check.py $(CHECK_NETLIST) $(CHECK_DIR)/cells.v $(CHECK_DIR)/x_check

# the floorplan check on its bad cases, which it must fail
FLOORPLAN_CASES = $(CHECK_DIR)/floorplan_cases

floorplan-cases: $(TPF_BUILD)/placed.odb
	mkdir -p $(FLOORPLAN_CASES)
	ln -sf $(abspath $<) $(FLOORPLAN_CASES)/placed.odb
	TPF_BUILD=$(FLOORPLAN_CASES) openroad -no_init -no_splash -exit -log $(FLOORPLAN_CASES)/floorplan_bad.log tests/cases/floorplan_bad.tcl
	! openroad -python -no_splash scripts/check_floorplan.py $(FLOORPLAN_CASES)/floorplan_bad.odb > $(FLOORPLAN_CASES)/floorplan_bad.out
	grep "^FAIL index cache .* is R0, not MX" $(FLOORPLAN_CASES)/floorplan_bad.out
	grep "^FAIL pin mesh_miss_valid is on the south side" $(FLOORPLAN_CASES)/floorplan_bad.out
	grep "^FAIL chain 3 does not reach" $(FLOORPLAN_CASES)/floorplan_bad.out
	grep "^FAIL row halo_row enters the halo" $(FLOORPLAN_CASES)/floorplan_bad.out
	TPF_BUILD=$(FLOORPLAN_CASES) openroad -no_init -no_splash -exit -log $(FLOORPLAN_CASES)/floorplan_wire_bad.log tests/cases/floorplan_wire_bad.tcl
	! openroad -python -no_splash scripts/check_floorplan.py $(FLOORPLAN_CASES)/floorplan_wire_bad.odb > $(FLOORPLAN_CASES)/floorplan_wire_bad.out
	grep "^FAIL signal net mesh_miss_valid is wired on M8" $(FLOORPLAN_CASES)/floorplan_wire_bad.out
	! openroad -python -no_splash scripts/check_floorplan.py $(FLOORPLAN_CASES)/placed.odb --routed > $(FLOORPLAN_CASES)/unrouted.out
	grep "^FAIL routed wires: none in a database that should be routed" $(FLOORPLAN_CASES)/unrouted.out
	@echo "floorplan-cases: the floorplan check failed on each bad case"
