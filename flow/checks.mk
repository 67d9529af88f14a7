# project checks that signoff does not make, on the signed-off database (VARIANT) unless CHECK_ODB names another
CHECK_ODB ?= $(FINAL)/6_final.odb
CHECK_SPEF ?=
CHECKS_DIR = build/checks$(OUT_SUFFIX)

.PHONY: checks check-xstate check-mbist check-utilization check-hold-share check-shift-ir check-pad-ring check-routing-layers check-supply-current \
  check-cases

CHECKS = check-xstate check-mbist check-utilization check-hold-share check-shift-ir check-pad-ring check-routing-layers

checks: $(CHECKS)

check-xstate:
	python3 scripts/xstate_sim.py --odb $(CHECK_ODB) --work $(CHECKS_DIR)/xstate

check-mbist:
	python3 scripts/mbist_sim.py --odb $(CHECK_ODB) --work $(CHECKS_DIR)/mbist

check-utilization:
	IFR_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/utilization.tcl

check-hold-share:
	IFR_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/hold_share.tcl

check-shift-ir:
	python3 scripts/shift_ir.py --odb $(CHECK_ODB) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECKS_DIR)/shift_ir

# the pad ring with its fillers, cut from the final layout, against the kit's deck
check-pad-ring:
	python3 scripts/pad_ring_drc.py $(FINAL)/6_final.gds --work $(CHECKS_DIR)/pad_ring_drc

# signal wiring on Metal1 to Metal5 only, read from the routed DEF, where the pads' bond pads are no wiring
check-routing-layers:
	python3 scripts/routing_layers.py $(FINAL)/6_final.def

# current of each core supply pad from sign-off's drop analysis and the shift one, and the output bus estimate
check-supply-current:
	python3 scripts/supply_current.py --odb $(CHECK_ODB) --signoff $(SIGNOFF_OUT) --shift $(CHECKS_DIR)/shift_ir \
	  --out $(CHECKS_DIR)/supply_current/supply_current.txt

# each check must fail on its own broken input
check-cases:
	python3 tests/cases/xstate/no_reset.py --odb $(CHECK_ODB)
	python3 tests/cases/mbist/stuck_bit.py --odb $(CHECK_ODB)
	tests/cases/utilization/run.sh
	tests/cases/hold_share/run.sh
	tests/cases/shift_ir/run.sh $(CHECK_ODB)
	tests/cases/pad_ring_drc/run.sh
	tests/cases/routing_layers/run.sh
	tests/cases/supply_current/run.sh $(CHECK_ODB)
	tests/cases/scan_timed/run.sh $(CHECK_ODB) $(SIGNOFF_OUT)/parasitics $(CHAINS)
