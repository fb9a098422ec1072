DESIGN := fsa
BUILD_DIR := build/$(DESIGN)
FLOW_DIR := flow
THREADS := 8
export DESIGN BUILD_DIR FLOW_DIR THREADS

# abc hangs with a long TMPDIR
export TMPDIR := /tmp
export OMP_NUM_THREADS := $(THREADS)

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

LIB := $(FLOW_DIR)/lib
BLOCK := $(FLOW_DIR)/$(DESIGN)
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
RTL := $(wildcard design.json) $(sort $(wildcard rtl/*.sv rtl/*.svh))
OPEN := $(LIB)/open.tcl $(BLOCK)/setup.tcl

.PHONY: all synth floorplan place scan cts route eco final views unit_cells check check_floorplan report_vt_mix check_xprop check_scan report_timing_own run_table signoff check_clock_gates proofs clean FORCE

all: final views

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_2_grid.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/reports/place.png
scan: $(BUILD_DIR)/3_scan.odb
cts: $(BUILD_DIR)/4_2_shift.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
final: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/reports/final.png
views: $(BUILD_DIR)/views/$(DESIGN)_SS.lib $(BUILD_DIR)/views/$(DESIGN)_FF.lib

# a stage reruns when the content of its inputs changes, not their dates
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/synth.sha: $(RTL) $(BLOCK)/setup.tcl $(BLOCK)/abc_delay.script $(LIB)/synth.tcl
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(YOSYS) -l $(LOGS)/1_synth.log -c $(LIB)/synth.tcl

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v $(OPEN) $(LIB)/floorplan.tcl $(BLOCK)/floorplan.tcl
$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log $(LIB)/floorplan.tcl

$(STAMPS)/grid.sha: $(BUILD_DIR)/2_1_floorplan.odb $(OPEN) $(LIB)/grid.tcl
$(BUILD_DIR)/2_2_grid.odb: $(STAMPS)/grid.sha
	$(OPENROAD) -log $(LOGS)/2_2_grid.log $(LIB)/grid.tcl

$(STAMPS)/place.sha: $(BUILD_DIR)/2_2_grid.odb $(OPEN) $(LIB)/place.tcl constraints/$(DESIGN)_func.sdc
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(OPENROAD) -log $(LOGS)/3_place.log $(LIB)/place.tcl

$(STAMPS)/place_image.sha: $(BUILD_DIR)/3_place.odb $(LIB)/image.tcl
$(BUILD_DIR)/reports/place.png: $(STAMPS)/place_image.sha
	QT_QPA_PLATFORM=offscreen STAGE=3_place $(OPENROAD) -gui -log $(LOGS)/place_image.log $(LIB)/image.tcl

$(STAMPS)/scan.sha: $(BUILD_DIR)/3_place.odb $(OPEN) $(LIB)/scan.tcl
$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) -log $(LOGS)/3_scan.log $(LIB)/scan.tcl

# stages after the tree time setup at SS and hold at SS and FF
CORNERED := $(OPEN) $(LIB)/report.tcl

$(STAMPS)/cts.sha: $(BUILD_DIR)/3_scan.odb $(CORNERED) $(LIB)/clock_query.tcl $(LIB)/cts.tcl $(BLOCK)/clock.tcl constraints/$(DESIGN)_func.sdc
$(BUILD_DIR)/4_1_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) -log $(LOGS)/4_1_cts.log $(LIB)/cts.tcl

$(STAMPS)/shift.sha: $(BUILD_DIR)/4_1_cts.odb $(CORNERED) $(LIB)/clock_query.tcl $(LIB)/shift.tcl $(BLOCK)/clock.tcl constraints/$(DESIGN)_shift.sdc
$(BUILD_DIR)/4_2_shift.odb: $(STAMPS)/shift.sha
	$(OPENROAD) -log $(LOGS)/4_2_shift.log $(LIB)/shift.tcl

$(STAMPS)/grt.sha: $(BUILD_DIR)/4_2_shift.odb $(CORNERED) $(LIB)/grt.tcl constraints/$(DESIGN)_func.sdc
$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(OPENROAD) -log $(LOGS)/5_1_grt.log $(LIB)/grt.tcl

$(STAMPS)/route.sha: $(BUILD_DIR)/5_1_grt.odb $(OPEN) $(LIB)/route.tcl
$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/route.sha
	$(OPENROAD) -log $(LOGS)/5_2_route.log $(LIB)/route.tcl

# the last fixes on the routed database, then a new extraction in the final stage
$(STAMPS)/eco.sha: $(BUILD_DIR)/5_2_route.odb $(CORNERED) $(LIB)/clock_query.tcl $(LIB)/eco.tcl $(BLOCK)/eco.tcl $(BLOCK)/clock.tcl constraints/$(DESIGN)_shift.sdc
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(OPENROAD) -log $(LOGS)/5_3_eco.log $(LIB)/eco.tcl

$(STAMPS)/final.sha: $(BUILD_DIR)/5_3_eco.odb $(CORNERED) $(LIB)/finish.tcl constraints/$(DESIGN)_func.sdc
$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds &: $(STAMPS)/final.sha
	$(OPENROAD) -log $(LOGS)/6_final.log $(LIB)/finish.tcl

$(STAMPS)/final_image.sha: $(BUILD_DIR)/6_final.odb $(LIB)/image.tcl
$(BUILD_DIR)/reports/final.png: $(STAMPS)/final_image.sha
	QT_QPA_PLATFORM=offscreen STAGE=6_final $(OPENROAD) -gui -log $(LOGS)/final_image.log $(LIB)/image.tcl

# hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF and the SDC of each mode
$(STAMPS)/views.sha: $(BUILD_DIR)/6_final.odb $(OPEN) $(LIB)/views.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
$(BUILD_DIR)/views/$(DESIGN)_SS.lib $(BUILD_DIR)/views/$(DESIGN)_FF.lib &: $(STAMPS)/views.sha
	VIEW_CORNER=slow $(OPENROAD) -log $(LOGS)/views_slow.log $(LIB)/views.tcl
	VIEW_CORNER=fast $(OPENROAD) -log $(LOGS)/views_fast.log $(LIB)/views.tcl
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(BUILD_DIR)/6_final.gds \
	  $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/views/

# synthesized cells of every unit, for the specification
unit_cells: $(BUILD_DIR)/1_synth.v
	tclsh scripts/report_unit_cells.tcl $< > doc/unit_cells.rst

# the placed database that the floorplan check and the Vt report read
STAGE ?= 3_place

check_floorplan: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

report_vt_mix: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) $(OPENROAD) -log $(LOGS)/report_vt_mix.log scripts/report_vt_mix.tcl

check_scan:
	bash scripts/check_scan.sh

report_timing_own: $(BUILD_DIR)/6_final.odb
	SPEF=$(BUILD_DIR)/6_final.spef bash scripts/report_timing_own.sh 6_final

RUN ?= $(shell git rev-parse --short HEAD)
run_table:
	tclsh scripts/run_table.tcl $(BUILD_DIR) flow-$(RUN) > $(BUILD_DIR)/reports/run_table.rst
	cat $(BUILD_DIR)/reports/run_table.rst

# every result from a clean checkout to GDS and the views, the sign-off and the own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_STEPS := \
  "signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS)" \
  "$(MAKE) check_xprop" \
  "$(MAKE) check_floorplan" \
  "$(MAKE) report_vt_mix STAGE=5_3_eco" \
  "$(MAKE) check_scan" \
  "$(MAKE) report_timing_own"

# the steps run side by side, and the run table reads their reports after them
signoff: final views
	@bash scripts/run_steps.sh --parallel signoff $(SIGNOFF_STEPS); status=$$?; $(MAKE) run_table; exit $$status

check_xprop:
	bash scripts/check_xprop.sh

check_clock_gates:
	bash scripts/check_clock_gates.sh

# the checks of every landing
CHECK_STEPS := \
  "signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function" \
  "$(MAKE) check_xprop" \
  "$(MAKE) check_clock_gates" \
  "$(MAKE) place" \
  "signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.odb --out build/signoff/early" \
  "$(MAKE) check_floorplan" \
  "$(MAKE) report_vt_mix" \
  "$(MAKE) scan" \
  "$(MAKE) check_scan ODB=$(BUILD_DIR)/3_scan.odb"

check:
	@bash scripts/run_steps.sh check $(CHECK_STEPS)

# equivalence proofs of the mutants that the bench cannot catch, outside CI
# each case with a mutation that changes an output must end in a counterexample
PROVE := bash tests/cases/prove_mutant.sh
PASS_BASE_PROOF := --observe tests/cases/corr_pass_base_observers.patch --depth 5 \
  --differ 'pass_base,compare_tag,count_tag,sum_tag[10:9],search_tag[10:9],found_tag[10:9]'
PROOF_STEPS := \
  "$(PROVE) tests/cases/deskew_stop_after_overflow.patch" \
  "$(PROVE) tests/cases/loop_bank_waiting.patch --top tests/cases/fsa_loop_bank_nco.sv" \
  "$(PROVE) tests/cases/corr_pass_base.patch $(PASS_BASE_PROOF)" \
  "$(PROVE) tests/cases/nonequivalent/deskew_stop_after_alignment.patch | tee /dev/stderr | grep -q counterexample" \
  "$(PROVE) tests/cases/nonequivalent/loop_bank_waiting_never.patch --top tests/cases/fsa_loop_bank_nco.sv | tee /dev/stderr | grep -q counterexample" \
  "$(PROVE) tests/cases/nonequivalent/corr_capture_every_word.patch $(PASS_BASE_PROOF) | tee /dev/stderr | grep -q counterexample"

proofs:
	@bash scripts/run_steps.sh proofs $(PROOF_STEPS)

clean:
	rm -rf $(BUILD_DIR)
