TPF_BUILD ?= build/tpf
TPF_RTL ?= rtl
TPF_THREADS ?= 10
TPF_OPENROAD = TPF_BUILD=$(TPF_BUILD) TPF_THREADS=$(TPF_THREADS) openroad -no_init -no_splash -exit

# the platform sets its own list, so ours goes on the command line
TPF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TPF_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  TPF_RTL=$(abspath $(TPF_RTL)) \
  WORK_HOME=$(abspath $(TPF_BUILD))/orfs \
  NUM_CORES=$(TPF_THREADS) \
  DONT_USE_CELLS="$(TPF_DONT_USE)"

.PHONY: synth floorplan place cts route eco eco-clock finish

synth: $(TPF_BUILD)/synth.v
floorplan: $(TPF_BUILD)/pdn.odb
place: $(TPF_BUILD)/placed.odb
cts: $(TPF_BUILD)/repaired.odb
route: $(TPF_BUILD)/routed.odb
eco: $(TPF_BUILD)/eco.odb
eco-clock: $(TPF_BUILD)/eco_clock.odb
finish: $(TPF_BUILD)/final.odb

$(TPF_BUILD)/synth.v: $(wildcard $(TPF_RTL)/*.sv) flow/config.mk flow/clock_gate.v flow/clock_gate.tcl constraints/func.sdc
	mkdir -p $(TPF_BUILD)
	$(TPF_ORFS) synth
	cp $(TPF_BUILD)/orfs/results/asap7/tpf/base/1_2_yosys.v $@

$(TPF_BUILD)/floorplan.odb: $(TPF_BUILD)/synth.v flow/common.tcl flow/floorplan.tcl flow/taps.tcl constraints/func.sdc
	$(TPF_OPENROAD) -log $(TPF_BUILD)/floorplan.log flow/floorplan.tcl

$(TPF_BUILD)/pdn.odb: $(TPF_BUILD)/floorplan.odb flow/pdn.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/pdn.log flow/pdn.tcl

$(TPF_BUILD)/scan.odb: $(TPF_BUILD)/pdn.odb flow/scan.tcl constraints/shift.sdc
	$(TPF_OPENROAD) -log $(TPF_BUILD)/scan.log flow/scan.tcl

$(TPF_BUILD)/placed.odb: $(TPF_BUILD)/scan.odb flow/place.tcl scripts/check_floorplan.py
	$(TPF_OPENROAD) -log $(TPF_BUILD)/place.log flow/place.tcl
	$(TPF_OPENROAD) -python scripts/check_floorplan.py $@

$(TPF_BUILD)/cts.odb: $(TPF_BUILD)/placed.odb flow/common.tcl flow/cts.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/cts.log flow/cts.tcl

$(TPF_BUILD)/schedule.odb: $(TPF_BUILD)/cts.odb flow/schedule.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/schedule.log flow/schedule.tcl

$(TPF_BUILD)/repaired.odb: $(TPF_BUILD)/schedule.odb flow/repair.tcl flow/test_nets.tcl flow/scan_balance.tcl flow/shift_hold.tcl flow/correlation.tcl constraints/shift.sdc
	$(TPF_OPENROAD) -log $(TPF_BUILD)/repair.log flow/repair.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/scan_balance.log flow/scan_balance.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/shift_hold.log flow/shift_hold.tcl

$(TPF_BUILD)/grouted.odb: $(TPF_BUILD)/repaired.odb flow/groute.tcl flow/groute_shift.tcl flow/correlation.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/groute.log flow/groute.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/groute_shift.log flow/groute_shift.tcl

$(TPF_BUILD)/routed.odb: $(TPF_BUILD)/grouted.odb flow/droute.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/droute.log flow/droute.tcl

$(TPF_BUILD)/eco.odb: $(TPF_BUILD)/routed.odb flow/eco.tcl flow/eco_procs.tcl flow/correlation.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/eco.log flow/eco.tcl

$(TPF_BUILD)/eco_clock.odb: $(TPF_BUILD)/eco.odb flow/eco_clock.tcl flow/eco_procs.tcl flow/correlation.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/eco_clock.log flow/eco_clock.tcl

$(TPF_BUILD)/final.odb: $(TPF_BUILD)/eco_clock.odb flow/finish.tcl
	$(TPF_OPENROAD) -log $(TPF_BUILD)/finish.log flow/finish.tcl

# the finish stage writes these beside the database
$(TPF_BUILD)/final.def $(TPF_BUILD)/final.v: $(TPF_BUILD)/final.odb ;

include flow/views.mk
