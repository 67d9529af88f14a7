FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

NUM_CORES ?= 6
FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/build/flow NUM_CORES=$(NUM_CORES) $(if $(FIT_MACS),FIT_MACS=$(FIT_MACS))
RESULTS = build/flow/results/ihp-sg13g2/ifr/base
LOGS = build/flow/logs/ihp-sg13g2/ifr/base
STAMPS = build/flow/stamps
# the signed-off layout is the flow's variant eco, its timing repair on the routed wires (make eco); VARIANT=base
# names the flow's own routed database instead
VARIANT ?= eco
FINAL = build/flow/results/ihp-sg13g2/ifr/$(VARIANT)
# VARIANT=sample is the sample time ECO (release 1.5), with its own sign-off configuration, scan chains and output
# folders
ifeq ($(VARIANT),sample)
SIGNOFF_CONFIG = signoff/ifr_sample.toml
SIGNOFF_OUT = build/signoff/ifr_sample
OUT_SUFFIX = _sample
else
SIGNOFF_CONFIG = signoff/ifr.toml
SIGNOFF_OUT = build/signoff/ifr
OUT_SUFFIX =
endif
SIGNOFF = signoff run $(SIGNOFF_CONFIG) $(if $(filter sample,$(VARIANT)),,-D variant=$(VARIANT))

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS = design.json $(RTL_FILES) flow/sdc/func.sdc
FLOORPLAN_INPUTS = flow/keep_clock_cells.tcl flow/pad_ring.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/rows.tcl flow/power_grid.tcl \
  flow/check_grid.tcl flow/tracks.tcl flow/route_layers.tcl
PLACE_INPUTS = flow/wire_rc.tcl flow/backend.mk flow/adc_first_stage.tcl flow/check_constraints.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/place_finish.tcl

.PHONY: all bench model eco-model eco-units eco-bench eco-sample eco-offset eco-signoff fit-rate ir-maps scan-timed mbist-speed synth floorplan place early check-floorplan image ci cts route finish clocks signoff signoff-layout handoff power-sources eco FORCE

all: place

bench:
	$(SIGNOFF) --only design,bench --out build/signoff/bench

# every model runs, and the target fails at the end if any failed
model:
	@failed=""; for model in model/*.py; do echo "== $$model"; python3 $$model || failed="$$failed $$model"; done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

ECO_SAMPLE = build/eco_sample

# the sample time ECO's model, patched into a copy: the changed tracker must pass the ratio and clock-stop checks,
# and release 1.4's tracker (count), the first revision (toggle4) and the second (toggle8, its falling adc_clk edge
# 0.625 ns off) must fail both by the check's own verdict, since a crash is no failure of the design
ECO_MODEL_JOBS ?= 4
eco-model:
	eco/apply.sh $(ECO_SAMPLE)
	python3 $(ECO_SAMPLE)/model/tracker.py --observe toggle
	python3 $(ECO_SAMPLE)/model/tracker.py --check-ratios --observe toggle --jobs $(ECO_MODEL_JOBS)
	python3 $(ECO_SAMPLE)/model/tracker.py --check-stops --observe toggle --jobs $(ECO_MODEL_JOBS)
	@for observe in count toggle4 toggle8; do for check in ratios stops; do \
	  log=$(ECO_SAMPLE)/$${observe}_$${check}.txt; \
	  if python3 $(ECO_SAMPLE)/model/tracker.py --check-$$check --observe $$observe --jobs $(ECO_MODEL_JOBS) > $$log 2>&1; then \
	    echo "the $$check check passed $$observe"; exit 1; fi; \
	  if ! grep -q '^FAIL: ' $$log; then echo "the $$check check of $$observe gave no verdict"; tail -5 $$log; exit 1; fi; \
	  tail -2 $$log; done; done

# the ECO's RTL on the unit benches and lint, and on the top-level bench's position history runs, the index wrap
# among them, which sign-off runs only for coverage and mutants, each with the scrub check that tb/run.sh binds into
# the core; eco-bench runs the bench through sign-off's bench check. Both in the patched copy.
eco-units:
	eco/apply.sh $(ECO_SAMPLE)
	cd $(ECO_SAMPLE) && sh tests/unit/lane/run.sh
	cd $(ECO_SAMPLE) && sh tests/unit/top/run.sh
	cd $(ECO_SAMPLE) && TB_BUILD=build/tb_history sh tb/run.sh +test=history
	cd $(ECO_SAMPLE) && build/tb_history/obj/ifr_tb +test=history_wrap +period_ns=7.142 > build/tb_history/wrap.log; \
	  status=$$?; tail -n 4 build/tb_history/wrap.log; grep -q '^BENCH PASS$$' build/tb_history/wrap.log && \
	  grep -q '^SCRUB CHECK PASS$$' build/tb_history/wrap.log && [ $$status -eq 0 ]

eco-bench:
	eco/apply.sh $(ECO_SAMPLE)
	signoff run signoff/ifr_sample.toml --only design,bench --out build/signoff/eco_bench

# constant fringe rates on the top-level bench. These runs would take the bench past its twelve runs, so they run
# here, and all but the misses also as an extra bench for coverage and mutants (signoff/ifr.toml). A miss is
# "run|error": a fitted axis moved to 1/4 turn per sample raises sparse later than 400 us (chapter Ports and
# registers, Correction parameters). It counts as the listed miss only when its log holds that error and no other.
FIT_RATE_RUNS = "+rates=0.11,-0.2,0.4,-0.45" "+rates=0.304,-0.1156,0.4012,-0.2027" "+rates=0.14,-0.195,0.135,-0.19" \
  "+rates=0.142857142857,-0.285714285714,0.428571428571,-0.166666666667" "+rates=0.0416667,-0.0105,0.001,-0.002" \
  "+rates=0.25,-0.333333333333,0.14,0.45" "+far_offsets +rates=0.0005,-0.0006,0.0008,-0.0007" \
  "+rates=0.1875,-0.3125,0.4375,0.0625"
FIT_RATE_MISSES = "+rates=0.25,-0.333333333333,0.14,0.45 +switch=2,-0.25|axis 2: sparse not set within 500 us at -0.250000"

fit-rate:
	@mkdir -p build/fit_rate; failed=""; \
	for run in $(FIT_RATE_RUNS); do \
	  if TB_BUILD=build/fit_rate tb/run.sh +test=fit_rate $$run > build/fit_rate/run.log 2>&1; then echo "pass  $$run"; \
	  else echo "FAIL  $$run"; tail -5 build/fit_rate/run.log; failed=1; fi; \
	done; \
	for miss in $(FIT_RATE_MISSES); do \
	  run=$${miss%%|*}; error=$${miss#*|}; log=build/fit_rate/miss.log; \
	  if TB_BUILD=build/fit_rate tb/run.sh +test=fit_rate $$run > $$log 2>&1; then \
	    echo "PASS  $$run, a listed miss that now passes"; failed=1; \
	  elif grep -q "^ERROR.*$$error" $$log && ! grep "^ERROR" $$log | grep -v -q "$$error"; then \
	    echo "miss  $$run (listed: $$error)"; \
	  else echo "FAIL  $$run, not the listed error"; grep "^ERROR" $$log; tail -3 $$log; failed=1; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FIT RATE FAIL"; exit 1; fi; echo "FIT RATE PASS"

# a stage reruns only when the content of its inputs changes, not their dates; each stage also hashes its own
# section of the flow settings, so a placement setting does not cause a new synthesis. Each make writes its hash
# to a file of its own (the shell's process id), since make signoff runs two makes in one build side by side.
$(STAMPS)/synth.sha: FORCE
	@mkdir -p $(@D)
	@(echo FIT_MACS=$(FIT_MACS); sed -n '1,/^# floorplan/p' flow/config.mk; sha256sum $(SYNTH_INPUTS)) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(STAMPS)/floorplan.sha: FORCE
	@mkdir -p $(@D)
	@(sed -n '/^# floorplan/,/^# placement/p' flow/config.mk; sha256sum $(FLOORPLAN_INPUTS)) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(STAMPS)/place.sha: FORCE
	@mkdir -p $(@D)
	@(sed -n '/^# placement/,$$p' flow/config.mk; sha256sum $(PLACE_INPUTS)) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# a constraint that matches nothing is only a warning when the sdc is read, so the log is searched for it
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	@for file in rtl/*.sv; do grep -q "\"$$file\"" design.json || { echo "$$file is not in design.json"; exit 1; }; done
	$(FLOW) clean_synth
	$(FLOW) synth
	@if grep -E "not found|no valid objects" $(LOGS)/1_synth.log; then \
	  echo "the sdc names objects that the netlist lacks"; exit 1; fi

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(FLOW) clean_floorplan
	$(FLOW) do-floorplan

# placement sees the slow corner alone, which binds setup, slew and capacitance; hold is first repaired after the tree
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(FLOW) clean_place
	$(FLOW) CORNERS=slow do-place

synth: $(RESULTS)/1_synth.odb

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: $(RESULTS)/3_place.odb
	IFR_ODB=$(RESULTS)/3_place.odb IFR_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
	tests/cases/floorplan/run.sh $(RESULTS)/3_place.odb

# IMAGE_STAGE=6_final draws the routed layout instead of the placed one
IMAGE_STAGE ?= 3_place
IMAGE_SIZE ?= 1600

image: $(RESULTS)/$(IMAGE_STAGE).odb
	echo "read_db $(RESULTS)/$(IMAGE_STAGE).odb; write_def build/flow/$(IMAGE_STAGE).def" > build/flow/write_def.tcl
	openroad -no_init -exit build/flow/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=build/flow/$(IMAGE_STAGE).def \
	  -rd image_file=build/flow/$(IMAGE_STAGE).png -rd image_size=$(IMAGE_SIZE) -r flow/layout_image.py

# clock tree, routing and finishing
CTS_INPUTS = flow/backend.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/mode_repair.tcl flow/wire_rc.tcl \
  flow/sdc/func.sdc flow/sdc/capture.sdc flow/sdc/shift.sdc
ROUTE_INPUTS = flow/backend.mk flow/route_global_setup.tcl
FINISH_INPUTS = flow/backend.mk flow/finish_gds.py flow/fill_layout.py
DIE_AREA := $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)

$(STAMPS)/cts.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(CTS_INPUTS) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(STAMPS)/route.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ROUTE_INPUTS) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(STAMPS)/finish.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINISH_INPUTS) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# the flow's tree stage repairs func alone, so hold is then repaired in all three modes at once
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(FLOW) clean_cts
	$(FLOW) do-cts
	rm $@
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 IFR_MODE_IN=$(RESULTS)/4_1_cts.odb IFR_MODE_OUT=$@ \
	  IFR_MODE_WORK=build/flow/mode_repair IFR_SDC_DIR=flow/sdc IFR_FLOW_DIR=flow \
	  HOLD_SLACK_MARGIN=$$(sed -n 's/^export HOLD_SLACK_MARGIN ?= //p' flow/backend.mk) \
	  openroad -no_init -exit -threads $(NUM_CORES) -log $(LOGS)/4_2_mode_repair.log flow/mode_repair.tcl

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(FLOW) clean_route
	$(FLOW) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/finish.sha
	$(FLOW) clean_finish
	$(FLOW) do-finish

# seal ring and metal fill are drawn into the streamed layout by the kit's klayout scripts
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(STAMPS)/finish.sha
	$(FLOW) do-gds
	mv $(RESULTS)/6_final.gds $(RESULTS)/6_1_streamed.gds
	DIE_AREA="$(DIE_AREA)" python3 flow/finish_gds.py $(RESULTS)/6_1_streamed.gds $(RESULTS)/6_final.gds

# one more round of timing repair on the routed database with sign-off's extraction of its wires, then the final
# report, streaming, seal ring and fill of the repaired database as the flow variant eco
ECO_RESULTS = build/flow/results/ihp-sg13g2/ifr/eco
ECO_INPUTS = flow/eco_repair.tcl flow/eco_clock_slew.tcl flow/route_layers.tcl flow/route_global_setup.tcl flow/sdc/func.sdc

$(STAMPS)/eco.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(STAMPS)/eco.sha
	mkdir -p $(ECO_RESULTS) build/eco
	signoff run signoff/ifr.toml -D variant=base --only parasitics --out build/eco/signoff
	IFR_ECO_IN=$(RESULTS)/6_final.odb IFR_ECO_SPEF_DIR=build/eco/signoff/parasitics IFR_ECO_WORK=build/eco \
	  IFR_SDC_DIR=flow/sdc openroad -no_init -exit -threads $(NUM_CORES) flow/eco_clock_slew.tcl
	IFR_ECO_IN=$(RESULTS)/6_final.odb IFR_ECO_SPEF_DIR=build/eco/signoff/parasitics IFR_ECO_OUT=$@ IFR_ECO_WORK=build/eco \
	  IFR_SDC_DIR=flow/sdc IFR_FLOW_DIR=flow openroad -no_init -exit -threads $(NUM_CORES) flow/eco_repair.tcl
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(STAMPS)/finish.sha
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=eco do-6_report
	$(FLOW) FLOW_VARIANT=eco do-gds
	mv $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_streamed.gds
	DIE_AREA="$(DIE_AREA)" python3 flow/finish_gds.py $(ECO_RESULTS)/6_1_streamed.gds $@

eco: $(ECO_RESULTS)/6_final.gds


# the sample time ECO as a scripted stage on release 1.4's routed database (the flow variant eco), written as the
# flow variant sample. eco/apply.sh leaves the patched rtl in $(ECO_SAMPLE)/rtl.
SAMPLE_RESULTS = build/flow/results/ihp-sg13g2/ifr/sample

# the sample toggle and its first stage hang on the leaves that place their crossing offset (specification,
# Crossings)
SAMPLE_LEAVES = u_core.u_receive.sample_toggle_adc* clkbuf_leaf_68_u_adc_test_mux_root_regs \
  u_core.u_sample_time.u_toggle_sync.stage1_q* clkbuf_leaf_31_u_mux_g3_root
SAMPLE_REPORTS = build/flow/reports/ihp-sg13g2/ifr/sample
SAMPLE_WORK = $(ECO_SAMPLE)/layout
SAMPLE_NETLIST = $(ECO_SAMPLE)/synth/results/ihp-sg13g2/ifr/base/1_2_yosys.v
SAMPLE_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach size,256x32 256x48 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
SAMPLE_STEP = IFR_SAMPLE_WORK=$(SAMPLE_WORK) IFR_FLOW_DIR=flow IFR_SDC_DIR=flow/sdc \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -exit -threads $(NUM_CORES)

# the patched rtl through the frozen flow's own synthesis, so that its register names are the database's. It is
# redone when the rtl patch or the copy script changes in content, and not for an edit of the other patches.
$(STAMPS)/sample_rtl.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum eco/apply.sh eco/rtl.patch > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(SAMPLE_NETLIST): $(RESULTS)/1_synth.odb $(STAMPS)/sample_rtl.sha
	eco/apply.sh $(ECO_SAMPLE)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_SAMPLE)/synth \
	  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SAMPLE)/,$(RTL_FILES))" clean_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_SAMPLE)/synth \
	  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SAMPLE)/,$(RTL_FILES))" synth

# registers are matched by name, every other register and macro input is proved unchanged, and the cones of the
# changed ones are copied
$(SAMPLE_WORK)/patch.tcl: $(SAMPLE_NETLIST) $(ECO_RESULTS)/6_final.gds eco/layout/cone_patch.py
	@mkdir -p $(SAMPLE_WORK)
	python3 eco/layout/cone_patch.py --frozen $(RESULTS)/1_2_yosys.v --patched $(SAMPLE_NETLIST) \
	  --database $(ECO_RESULTS)/6_final.v --liberty $(SAMPLE_LIBERTY) --work $(SAMPLE_WORK) --out $@ \
	  --report $(SAMPLE_WORK)/patch_report.txt

$(SAMPLE_WORK)/1_edit.odb: $(SAMPLE_WORK)/patch.tcl eco/layout/netlist_edit.tcl
	IFR_SAMPLE_IN=$(ECO_RESULTS)/6_final.odb IFR_SAMPLE_PATCH=$< IFR_SAMPLE_OUT=$@ \
	  $(SAMPLE_STEP) -log $(SAMPLE_WORK)/1_edit.log eco/layout/netlist_edit.tcl

$(SAMPLE_WORK)/2_place.odb: $(SAMPLE_WORK)/1_edit.odb eco/layout/place.tcl
	@mkdir -p $(SAMPLE_REPORTS)
	IFR_SAMPLE_IN=$< IFR_SAMPLE_OUT=$@ IFR_SAMPLE_CHAINS_IN=$(BASE_CHAINS) IFR_SAMPLE_CHAINS_OUT=$(SAMPLE_REPORTS)/scan_chains.txt \
	  IFR_SAMPLE_LEAVES="$(SAMPLE_LEAVES)" \
	  $(SAMPLE_STEP) -log $(SAMPLE_WORK)/2_place.log eco/layout/place.tcl

# repair on sign-off's own extraction of release 1.4's layout
$(SAMPLE_WORK)/signoff/parasitics/slow_1p08V_125C.spef: $(ECO_RESULTS)/6_final.gds
	signoff run signoff/ifr.toml -D variant=eco -j $(NUM_CORES) --only parasitics --out $(SAMPLE_WORK)/signoff

$(SAMPLE_WORK)/3_repair.odb: $(SAMPLE_WORK)/2_place.odb $(SAMPLE_WORK)/signoff/parasitics/slow_1p08V_125C.spef eco/layout/repair.tcl eco/sdc/sample_func.sdc
	IFR_SAMPLE_IN=$< IFR_SAMPLE_OUT=$@ IFR_SAMPLE_SPEF_DIR=$(SAMPLE_WORK)/signoff/parasitics IFR_SAMPLE_HOLD_MARGIN=0.05 \
	  $(SAMPLE_STEP) -log $(SAMPLE_WORK)/3_repair.log eco/layout/repair.tcl

$(SAMPLE_WORK)/4_route.odb: $(SAMPLE_WORK)/3_repair.odb eco/layout/route.tcl
	IFR_SAMPLE_IN=$< IFR_SAMPLE_OUT=$@ $(SAMPLE_STEP) -log $(SAMPLE_WORK)/4_route.log eco/layout/route.tcl

$(SAMPLE_WORK)/5_antenna.odb: $(SAMPLE_WORK)/4_route.odb eco/layout/antenna.tcl
	IFR_SAMPLE_IN=$< IFR_SAMPLE_OUT=$@ $(SAMPLE_STEP) -log $(SAMPLE_WORK)/5_antenna.log eco/layout/antenna.tcl

$(SAMPLE_RESULTS)/6_1_fill.odb: $(SAMPLE_WORK)/5_antenna.odb eco/layout/fill.tcl
	@mkdir -p $(SAMPLE_RESULTS)
	IFR_SAMPLE_IN=$< IFR_SAMPLE_OUT=$@ $(SAMPLE_STEP) -log $(SAMPLE_WORK)/6_fill.log eco/layout/fill.tcl
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SAMPLE_RESULTS)/6_1_fill.sdc

$(SAMPLE_RESULTS)/6_final.gds: $(SAMPLE_RESULTS)/6_1_fill.odb $(STAMPS)/finish.sha
	cp $(SAMPLE_RESULTS)/6_1_fill.sdc $(SAMPLE_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=sample do-6_report
	$(FLOW) FLOW_VARIANT=sample do-gds
	mv $(SAMPLE_RESULTS)/6_final.gds $(SAMPLE_RESULTS)/6_1_streamed.gds
	DIE_AREA="$(DIE_AREA)" python3 flow/finish_gds.py $(SAMPLE_RESULTS)/6_1_streamed.gds $@

# cells added, removed and moved, route and antenna counts, timing on the flow's extraction, utilization before and after
eco-sample: $(SAMPLE_RESULTS)/6_final.gds
	IFR_SAMPLE_IN=$(SAMPLE_RESULTS)/6_final.odb $(SAMPLE_STEP) -log $(SAMPLE_WORK)/report.log eco/layout/report.tcl
	IFR_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -exit scripts/utilization.tcl
	IFR_ODB=$(SAMPLE_RESULTS)/6_final.odb openroad -no_init -exit scripts/utilization.tcl

# the sample toggle's crossing offset on the ECO's database, with sign-off's extraction of it
SAMPLE_SIGNOFF = build/signoff/ifr_sample

eco-offset:
	rm -f build/eco_offset/offsets.txt
	python3 eco/sample_offset.py --odb $(SAMPLE_RESULTS)/6_final.odb --spef-dir $(SAMPLE_SIGNOFF)/parasitics \
	  --toggle-leaf $(word 2,$(SAMPLE_LEAVES)) --stage-leaf $(word 4,$(SAMPLE_LEAVES)) --work build/eco_offset \
	  --write build/eco_offset/offsets.txt
	python3 $(ECO_SAMPLE)/model/tracker.py --check-ratios --observe toggle --jobs $(ECO_MODEL_JOBS) \
	  --toggle-offsets $$(cat build/eco_offset/offsets.txt)

# sign-off of the ECO's layout with its own configuration, whose [frozen] exceptions must be the layout stage's
# own lists (eco/frozen_except.py writes them), then the offset check
eco-signoff: $(SAMPLE_RESULTS)/6_final.gds
	@mkdir -p build/signoff && rm -f build/signoff/eco_failed_steps.txt
	python3 eco/frozen_except.py --work $(SAMPLE_WORK) --config signoff/ifr_sample.toml --check \
	  || echo "frozen exceptions" >> build/signoff/eco_failed_steps.txt
	signoff run signoff/ifr_sample.toml --out $(SAMPLE_SIGNOFF) || echo "signoff run" >> build/signoff/eco_failed_steps.txt
	$(MAKE) eco-offset || echo "sample offset" >> build/signoff/eco_failed_steps.txt
	@if [ -s build/signoff/eco_failed_steps.txt ]; then echo "failed steps:"; cat build/signoff/eco_failed_steps.txt; exit 1; fi
	@echo "every step passed"

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

finish: $(RESULTS)/6_final.gds

# CLOCK_SPEF_DIR names sign-off's parasitics of each corner, which make signoff passes; the flow's own extraction
# stands in otherwise
clocks: $(FINAL)/6_final.gds
	$(if $(CLOCK_SPEF_DIR),IFR_SPEF_DIR=$(CLOCK_SPEF_DIR),IFR_SPEF=$(FINAL)/6_final.spef) IFR_ODB=$(FINAL)/6_final.odb \
	  IFR_CLOCK_WORK=build/clock_report$(OUT_SUFFIX) openroad -no_init -exit scripts/clock_report.tcl
	tests/cases/clocks/run.sh $(RESULTS)/4_cts.odb build/clock_cases$(OUT_SUFFIX)

include flow/checks.mk

# hand-off views from the final database, with parasitics from sign-off's own extraction at each corner
HANDOFF = build/handoff$(OUT_SUFFIX)
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift capture
# the sample time ECO's own crossing bounds go with its func constraints
HANDOFF_FUNC_EXTRA = $(if $(filter sample,$(VARIANT)),eco/sdc/sample_func.sdc)

# RUN=name names the run in the manifest
RUN ?= unnamed

handoff: $(FINAL)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(FINAL)/6_final.gds $(HANDOFF)/ifr_chip.gds
	IFR_ODB=$(FINAL)/6_final.odb IFR_HANDOFF=$(HANDOFF) openroad -no_init -exit flow/handoff.tcl
	$(SIGNOFF) --only parasitics --out $(HANDOFF)/work/signoff
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF)/work/signoff/parasitics/$$corner.spef $(HANDOFF)/ifr_chip_$$corner.spef || exit 1; \
	  IFR_ODB=$(FINAL)/6_final.odb IFR_HANDOFF=$(HANDOFF) IFR_CORNER=$$corner IFR_SPEF=$(HANDOFF)/ifr_chip_$$corner.spef \
	    openroad -no_init -exit flow/handoff_liberty.tcl || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do cp flow/sdc/$$mode.sdc $(HANDOFF)/ifr_chip_$$mode.sdc || exit 1; done
	$(if $(HANDOFF_FUNC_EXTRA),cat $(HANDOFF_FUNC_EXTRA) >> $(HANDOFF)/ifr_chip_func.sdc)
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --run "$(RUN)" --odb $(FINAL)/6_final.odb \
	  --gds $(FINAL)/6_final.gds --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  $(if $(HANDOFF_FUNC_EXTRA),--func-extra $(HANDOFF_FUNC_EXTRA))

# the shift with the stagger and sign-off's extraction at slow and fast, and the copy with a hop's lockup latch
# bypassed, which must fail at fast; the three simulations run side by side, one thread each
SCAN_TIMED = build/scan$(OUT_SUFFIX)/timed

scan-timed: $(FINAL)/6_final.gds
	@mkdir -p $(SCAN_TIMED)
	@jobs=""; for corner in slow fast; do \
	  python3 scripts/scan_timed_sim.py --corner $$corner --odb $(FINAL)/6_final.odb --spef-dir $(SIGNOFF_OUT)/parasitics \
	    --chains $(CHAINS) --work $(SCAN_TIMED) > $(SCAN_TIMED)/$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	tests/cases/scan_timed/run.sh $(FINAL)/6_final.odb $(SIGNOFF_OUT)/parasitics $(CHAINS) $(SCAN_TIMED)/bypassed \
	  > $(SCAN_TIMED)/bypassed.log 2>&1; bypassed=$$?; \
	failed=""; for job in $$jobs; do wait $$job || failed=1; done; \
	cat $(SCAN_TIMED)/slow.log $(SCAN_TIMED)/fast.log $(SCAN_TIMED)/bypassed.log; \
	[ -z "$$failed" ] && [ $$bypassed -eq 0 ]

# memory BIST at 7.142 ns with the slow corner's delays, beside its stuck-bit copy, one thread each. Icarus takes
# about 85 minutes to annotate the flat netlist, so this runs outside make signoff
MBIST_SPEED = $(CHECKS_DIR)/mbist_speed

mbist-speed: $(FINAL)/6_final.gds
	@mkdir -p $(MBIST_SPEED)
	IFR_ODB=$(FINAL)/6_final.odb IFR_CORNER=slow_1p08V_125C IFR_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  IFR_SDF=$(MBIST_SPEED)/slow_1p08V_125C.sdf openroad -no_init -exit scripts/write_sdf.tcl
	@python3 tests/cases/mbist/stuck_bit.py --odb $(FINAL)/6_final.odb --sdf $(MBIST_SPEED)/slow_1p08V_125C.sdf \
	  --work $(MBIST_SPEED)/stuck_bit > $(MBIST_SPEED)/stuck_bit.log 2>&1 & stuck=$$!; \
	  python3 scripts/mbist_sim.py --odb $(FINAL)/6_final.odb --sdf $(MBIST_SPEED)/slow_1p08V_125C.sdf --period 7.142 \
	    --work $(MBIST_SPEED)/run > $(MBIST_SPEED)/run.log 2>&1; run=$$?; \
	  wait $$stuck; caught=$$?; cat $(MBIST_SPEED)/run.log $(MBIST_SPEED)/stuck_bit.log; \
	  [ $$run -eq 0 ] && [ $$caught -eq 0 ]

# drop maps and worst nodes of both rails, for the functional workload from sign-off's ir check and for the shift
# workload from the project's check
IR_MAPS = build/ir_maps$(OUT_SUFFIX)

ir-maps:
	@mkdir -p $(IR_MAPS)
	for rail in VDD VSS; do \
	  python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/$$rail.voltage.csv --rail $$rail --out $(IR_MAPS)/func_$$rail.png || exit 1; \
	  python3 scripts/ir_map.py $(CHECKS_DIR)/shift_ir/$$rail.voltage.csv --rail $$rail --out $(IR_MAPS)/shift_$$rail.png || exit 1; \
	done

# the feed points under [power] in the sign-off configuration must be the ones that the final layout gives
power-sources: $(FINAL)/6_final.gds
	IFR_ODB=$(FINAL)/6_final.odb IFR_SOURCES=build/signoff/power_sources$(OUT_SUFFIX).toml openroad -no_init -exit flow/power_sources.tcl
	sed -n '/^sources\./,/^]/p' $(SIGNOFF_CONFIG) | diff - build/signoff/power_sources$(OUT_SUFFIX).toml

# the whole sign-off run, then the project's own checks. Every step runs even when an earlier one fails, so that
# one failure hides no other, and the rule fails at the end with the list of failed steps.
SIGNOFF_FAILS = build/signoff/failed_steps$(OUT_SUFFIX).txt
BASE_CHAINS = build/flow/reports/ihp-sg13g2/ifr/base/scan_chains.txt
CHAINS = $(if $(filter sample,$(VARIANT)),$(SAMPLE_REPORTS)/scan_chains.txt,$(BASE_CHAINS))

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which the record check compares later runs with
SIGNOFF_FLAGS ?=

# release 1.4 (VARIANT=eco) and the sample time ECO on it (release 1.5, VARIANT=sample), each through
# signoff-layout. Release 1.4's layout is built first; then its sign-off runs beside the ECO's layout stage and
# sign-off, each into its own log, which is printed when both have ended. The rule fails at the end if a step of
# either failed.
signoff:
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds
	@mkdir -p build/signoff; status=0; \
	  $(MAKE) --no-print-directory signoff-layout VARIANT=eco > build/signoff/signoff_eco.log 2>&1 & eco=$$!; \
	  $(MAKE) --no-print-directory signoff-layout VARIANT=sample > build/signoff/signoff_sample.log 2>&1 || status=1; \
	  wait $$eco || status=1; \
	  for variant in eco sample; do echo "== make signoff-layout VARIANT=$$variant"; cat build/signoff/signoff_$$variant.log; done; \
	  for variant in eco sample; do echo "$$variant: $$(cat build/signoff/signoff_$$variant.txt 2>/dev/null || echo 'no verdict')"; done; \
	  exit $$status

# one layout: the whole sign-off run, then the project's own checks. Every step runs even when an earlier one
# fails, so that one failure hides no other, and the rule fails at the end with the list of failed steps. The ECO
# also has its [frozen] exceptions compared with its layout stage's lists, and the sample toggle's crossing offset
# measured on its layout and put through the model's ratio check.
signoff-layout: $(FINAL)/6_final.gds
	@mkdir -p $(dir $(SIGNOFF_FAILS)) && rm -f $(SIGNOFF_FAILS) build/signoff/signoff_$(VARIANT).txt
	$(if $(filter sample,$(VARIANT)),python3 eco/frozen_except.py --work $(SAMPLE_WORK) --config $(SIGNOFF_CONFIG) --check \
	  || echo "frozen exceptions" >> $(SIGNOFF_FAILS))
	$(MAKE) power-sources || echo "power feed points of $(SIGNOFF_CONFIG)" >> $(SIGNOFF_FAILS)
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || echo "signoff run" >> $(SIGNOFF_FAILS)
	$(MAKE) clocks CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || echo "clock report" >> $(SIGNOFF_FAILS)
	for check in $(CHECKS); do $(MAKE) $$check CHECK_SPEF=$(FINAL)/6_final.spef || echo "$$check" >> $(SIGNOFF_FAILS); done
	$(MAKE) check-supply-current || echo "supply currents" >> $(SIGNOFF_FAILS)
	python3 scripts/scan_shift_sim.py --odb $(FINAL)/6_final.odb --chains $(CHAINS) --work build/scan$(OUT_SUFFIX)/shift \
	  || echo "scan shift simulation" >> $(SIGNOFF_FAILS)
	python3 scripts/scan_mode_sim.py --odb $(FINAL)/6_final.odb --chains $(CHAINS) --work build/scan$(OUT_SUFFIX)/mode \
	  || echo "scan mode-change simulation" >> $(SIGNOFF_FAILS)
	$(MAKE) scan-timed || echo "timed scan shift simulation" >> $(SIGNOFF_FAILS)
	$(MAKE) ir-maps || echo "drop maps" >> $(SIGNOFF_FAILS)
	$(MAKE) handoff || echo "hand-off views" >> $(SIGNOFF_FAILS)
	$(if $(filter sample,$(VARIANT)),$(MAKE) eco-offset || echo "sample offset" >> $(SIGNOFF_FAILS))
	@if [ -s $(SIGNOFF_FAILS) ]; then echo "failed steps: $$(tr '\n' ';' < $(SIGNOFF_FAILS))" > build/signoff/signoff_$(VARIANT).txt; \
	  cat build/signoff/signoff_$(VARIANT).txt; exit 1; fi
	@echo "every step passed" > build/signoff/signoff_$(VARIANT).txt
	@echo "every step passed"

# the function checks and the flow run side by side, each into its own log, which is printed when both have ended
CI_LOGS = build/ci

ci:
	signoff lock
	@mkdir -p $(CI_LOGS)
	@($(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function) > $(CI_LOGS)/function.log 2>&1 & \
	  function=$$!; \
	  ($(MAKE) eco-units && $(MAKE) fit-rate && $(MAKE) place && $(MAKE) early && $(MAKE) check-floorplan) > $(CI_LOGS)/flow.log 2>&1; \
	  flow_status=$$?; wait $$function; function_status=$$?; \
	  cat $(CI_LOGS)/function.log $(CI_LOGS)/flow.log; \
	  echo "function checks exited $$function_status, fit-rate and flow exited $$flow_status"; \
	  [ $$function_status -eq 0 ] && [ $$flow_status -eq 0 ]
