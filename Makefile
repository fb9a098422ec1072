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

.PHONY: all synth floorplan gplace place scan cts route eco_hold eco final views check_views unit_cells pin_table check check_floorplan report_vt_mix check_xprop check_scan check_clock_gates proofs report_timing_own run_table signoff clean FORCE

all: final views

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_2_grid.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/reports/place.png
gplace: $(BUILD_DIR)/3_1_gplace.odb
scan: $(BUILD_DIR)/3_scan.odb
cts: $(BUILD_DIR)/4_2_shift.odb
route: $(BUILD_DIR)/5_2_route.odb
eco_hold: $(BUILD_DIR)/5_3_eco_hold.odb
eco: $(BUILD_DIR)/5_3_eco.odb
final: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/reports/final.png
views: $(BUILD_DIR)/views/$(DESIGN)_views.txt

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

# the same script, stopped after global placement, for continuous integration
$(BUILD_DIR)/3_1_gplace.odb: $(STAMPS)/place.sha
	GLOBAL_PLACEMENT_ONLY=1 $(OPENROAD) -log $(LOGS)/3_1_gplace.log $(LIB)/place.tcl

$(STAMPS)/place_image.sha: $(BUILD_DIR)/3_place.odb $(LIB)/image.tcl
$(BUILD_DIR)/reports/place.png $(BUILD_DIR)/reports/place_units.png &: $(STAMPS)/place_image.sha
	QT_QPA_PLATFORM=offscreen STAGE=3_place $(OPENROAD) -gui -log $(LOGS)/place_image.log $(LIB)/image.tcl

$(STAMPS)/scan.sha: $(BUILD_DIR)/3_place.odb $(OPEN) $(LIB)/scan.tcl
$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) -log $(LOGS)/3_scan.log $(LIB)/scan.tcl

# stages after the tree time setup at SS and hold at SS and FF
CORNERED := $(OPEN) $(LIB)/report.tcl

$(STAMPS)/cts.sha: $(BUILD_DIR)/3_scan.odb $(CORNERED) $(LIB)/clock_query.tcl $(LIB)/cts.tcl $(LIB)/chains.tcl $(BLOCK)/clock.tcl constraints/$(DESIGN)_func.sdc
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

# the last fixes on the routed database
# hold buffers first, one session a mode, each timed on a separate extraction of its base
# database; a router session routes the touched nets of both, and starts again where a pin
# without access point stopped it, then a new extraction that every later step reads
$(STAMPS)/eco_hold.sha: $(BUILD_DIR)/5_2_route.odb $(CORNERED) $(LIB)/extract.tcl $(LIB)/eco_hold.tcl $(LIB)/eco_hold_route.tcl $(LIB)/eco_paths.tcl $(LIB)/eco_route.tcl \
  $(BLOCK)/eco_settings.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
$(BUILD_DIR)/5_3_eco_hold.odb $(BUILD_DIR)/5_3_eco_hold.spef &: $(STAMPS)/eco_hold.sha
	EXTRACT_STAGE=5_2_route $(OPENROAD) -log $(LOGS)/5_2_route_extract.log $(LIB)/extract.tcl
	ECO_MODE=func $(OPENROAD) -log $(LOGS)/5_3_eco_hold_func.log $(LIB)/eco_hold.tcl
	EXTRACT_STAGE=5_3_eco_hold_func $(OPENROAD) -log $(LOGS)/5_3_eco_hold_func_extract.log $(LIB)/extract.tcl
	ECO_MODE=shift $(OPENROAD) -log $(LOGS)/5_3_eco_hold.log $(LIB)/eco_hold.tcl
	rm -f $(BUILD_DIR)/reports/eco_hold_no_access.txt
	for attempt in 1 2 3; do \
	  $(OPENROAD) -log $(LOGS)/5_3_eco_hold_route_$$attempt.log $(LIB)/eco_hold_route.tcl && break; \
	  grep -qs "listed for the next session" $(LOGS)/5_3_eco_hold_route_$$attempt.log && [ $$attempt -lt 3 ] || exit 1; \
	done
	EXTRACT_STAGE=5_3_eco_hold $(OPENROAD) -log $(LOGS)/5_3_eco_hold_extract.log $(LIB)/extract.tcl

# threshold-voltage swaps, clock swaps first and setup swaps last
$(STAMPS)/eco.sha: $(BUILD_DIR)/5_3_eco_hold.odb $(BUILD_DIR)/5_3_eco_hold.spef $(CORNERED) $(LIB)/clock_query.tcl $(LIB)/eco_paths.tcl $(BLOCK)/eco_settings.tcl \
  $(LIB)/eco.tcl $(BLOCK)/eco_func.tcl $(BLOCK)/eco_shift.tcl $(BLOCK)/eco_setup.tcl $(BLOCK)/clock.tcl \
  constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	ECO_STEP=func $(OPENROAD) -log $(LOGS)/5_3_eco_func.log $(LIB)/eco.tcl
	ECO_STEP=shift $(OPENROAD) -log $(LOGS)/5_3_eco_shift.log $(LIB)/eco.tcl
	ECO_STEP=setup $(OPENROAD) -log $(LOGS)/5_3_eco.log $(LIB)/eco.tcl

$(STAMPS)/final.sha: $(BUILD_DIR)/5_3_eco.odb $(CORNERED) $(LIB)/finish.tcl constraints/$(DESIGN)_func.sdc
$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef &: $(STAMPS)/final.sha
	$(OPENROAD) -log $(LOGS)/6_final.log $(LIB)/finish.tcl

$(STAMPS)/final_image.sha: $(BUILD_DIR)/6_final.odb $(LIB)/image.tcl
$(BUILD_DIR)/reports/final.png $(BUILD_DIR)/reports/final_units.png &: $(STAMPS)/final_image.sha
	QT_QPA_PLATFORM=offscreen STAGE=6_final $(OPENROAD) -gui -log $(LOGS)/final_image.log $(LIB)/image.tcl

# hand-off views of the final stage, or of the stage that VIEW_STAGE names
# the constraints are written first, since every timing model is read from them
VIEW_STAGE ?= 6_final
VIEWS := $(BUILD_DIR)/views
export VIEW_STAGE

$(STAMPS)/views.sha: $(addprefix $(BUILD_DIR)/$(VIEW_STAGE),.odb .gds .v .spef) $(OPEN) $(LIB)/views_sdc.tcl $(LIB)/views.tcl \
  scripts/list_views.sh constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
$(VIEWS)/$(DESIGN)_views.txt: $(STAMPS)/views.sha
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for grade in 1200 1125; do for mode in func shift; do \
	  GRADE=$$grade VIEW_MODE=$$mode $(OPENROAD) -log $(LOGS)/views_$${mode}_$$grade.log $(LIB)/views_sdc.tcl || exit 1; \
	done; done
	VIEW_MODE=func VIEW_CORNER=slow $(OPENROAD) -log $(LOGS)/views_func_SS.log $(LIB)/views.tcl
	VIEW_MODE=func VIEW_CORNER=fast $(OPENROAD) -log $(LOGS)/views_func_FF.log $(LIB)/views.tcl
	VIEW_MODE=shift VIEW_CORNER=slow $(OPENROAD) -log $(LOGS)/views_shift_SS.log $(LIB)/views.tcl
	VIEW_MODE=shift VIEW_CORNER=fast $(OPENROAD) -log $(LOGS)/views_shift_FF.log $(LIB)/views.tcl
	cp $(BUILD_DIR)/$(VIEW_STAGE).gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD_DIR)/$(VIEW_STAGE).v $(VIEWS)/$(DESIGN).v
	cp $(BUILD_DIR)/$(VIEW_STAGE).spef $(VIEWS)/$(DESIGN).spef
	bash scripts/list_views.sh $(VIEWS) $(VIEW_STAGE) > $@.part
	mv $@.part $@

# every view read back once, in sessions that load none of the flow's scripts
VIEW_CHECKS := \
  "bash scripts/check_views_list.sh $(VIEWS)" \
  "VIEW_MODE=func VIEW_CORNER=SS $(OPENROAD) -log $(LOGS)/check_views_func_SS.log scripts/check_views_model.tcl" \
  "VIEW_MODE=func VIEW_CORNER=FF $(OPENROAD) -log $(LOGS)/check_views_func_FF.log scripts/check_views_model.tcl" \
  "VIEW_MODE=shift VIEW_CORNER=SS $(OPENROAD) -log $(LOGS)/check_views_shift_SS.log scripts/check_views_model.tcl" \
  "VIEW_MODE=shift VIEW_CORNER=FF $(OPENROAD) -log $(LOGS)/check_views_shift_FF.log scripts/check_views_model.tcl" \
  "VIEW_MODE=func VIEW_CONSTRAINTS=$(DESIGN)_1200 $(OPENROAD) -log $(LOGS)/check_views_func_1200.log scripts/check_views_sdc.tcl" \
  "VIEW_MODE=shift VIEW_CONSTRAINTS=$(DESIGN)_1200 $(OPENROAD) -log $(LOGS)/check_views_shift_1200.log scripts/check_views_sdc.tcl" \
  "VIEW_MODE=func VIEW_CONSTRAINTS=$(DESIGN) $(OPENROAD) -log $(LOGS)/check_views_func.log scripts/check_views_sdc.tcl" \
  "VIEW_MODE=shift VIEW_CONSTRAINTS=$(DESIGN) $(OPENROAD) -log $(LOGS)/check_views_shift.log scripts/check_views_sdc.tcl" \
  "\$${PYTHON_EXE:?PYTHON_EXE is not set} scripts/check_views_gds.py $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef fsa_top"

check_views:
	@mkdir -p $(LOGS)
	@VIEWS_DIR=$(VIEWS) WRAPPER=tests/cases/fsa_wrapper.v bash scripts/run_steps.sh check_views $(VIEW_CHECKS)

# synthesized cells of every unit, for the specification
unit_cells: $(BUILD_DIR)/1_synth.v
	tclsh scripts/report_unit_cells.tcl $< > doc/unit_cells.rst

# the placed database that the floorplan check and the Vt report read
STAGE ?= 3_place

check_floorplan: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

report_vt_mix: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) $(OPENROAD) -log $(LOGS)/report_vt_mix.log scripts/report_vt_mix.tcl

# placed setup slack at SS in func by unit, endpoint class and register group, with the worst path of each group
# it reads what is built and builds nothing
setup_histogram:
	@mkdir -p $(LOGS)
	STAGE=$(STAGE) $(OPENROAD) -log $(LOGS)/setup_histogram.log scripts/report_setup_histogram.tcl

# hold buffers of a routed database (STAGE or ODB) by unit, path kind and stage
# it reads what is built, the stage databases beside it included, and builds nothing
.PHONY: report_hold_buffers report_scan_hops report_worst_paths setup_histogram
report_hold_buffers:
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/report_hold_buffers.log scripts/report_hold_buffers.tcl

# scan hops of a database by clock relation, with their hold slack (STAGE or ODB, SPEF, MODE, SCAN_EN)
report_scan_hops:
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/report_scan_hops.log scripts/report_scan_hops.tcl

# pins are placed with the floorplan, so any later database gives the same table
pin_table: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) $(OPENROAD) -log $(LOGS)/pin_table.log scripts/report_pins.tcl

check_scan:
	bash scripts/check_scan.sh

report_timing_own: $(BUILD_DIR)/6_final.odb
	SPEF=$(BUILD_DIR)/6_final.spef bash scripts/report_timing_own.sh 6_final

# the ten worst setup paths at SS and hold paths at FF of each mode, on sign-off's layout and extraction
WORST_PATHS := $(BUILD_DIR)/reports/worst_paths.txt
report_worst_paths:
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@: > $(WORST_PATHS)
	@for run in func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold; do \
	  mode=$${run%%:*}; check=$${run##*:}; corner=$${run#*:}; corner=$${corner%%:*}; \
	  MODE=$$mode CORNER=$$corner CHECK=$$check SIGNOFF_DIR=build/signoff/$(DESIGN) REPORT=$(WORST_PATHS) \
	    $(OPENROAD) -log $(LOGS)/worst_paths_$${mode}_$${check}.log scripts/report_worst_paths.tcl > /dev/null && \
	    tail -n 1 $(WORST_PATHS) | grep -q '^PASS' || { echo "FAIL worst $$check paths, mode $$mode, see $(LOGS)"; exit 1; }; \
	done; grep '^PASS' $(WORST_PATHS)

RUN ?= $(shell git rev-parse --short HEAD)
run_table:
	tclsh scripts/run_table.tcl $(BUILD_DIR) flow-$(RUN) > $(BUILD_DIR)/reports/run_table.rst
	cat $(BUILD_DIR)/reports/run_table.rst

# a functional change made as an ECO on the routed database, as release 1.2 was on release 1.1's
# the sources stay as released; the patches in eco/ change copies of them, and the flow's
# stages from the hold step on run again on the ECO's own build folder
ECO_SRC := build/eco
ECO_DIR := build/$(DESIGN)_eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_MODULES := $(shell sed -n 's@^+++ b/rtl/\(.*\)\.sv.*@\1@p' $(ECO_PATCHES))
ECO_ENV := ECO_MODULES="$(ECO_MODULES)" DESIGN=$(DESIGN) FLOW_DIR=$(CURDIR)/$(FLOW_DIR) ECO_BASE_DIR=$(CURDIR)/$(BUILD_DIR) BUILD_DIR=$(CURDIR)/$(ECO_DIR)

.PHONY: eco_sources eco_synth eco_plan eco_route eco_final

eco_sources: $(ECO_SRC)/$(DESIGN)_eco.json
eco_synth: $(ECO_DIR)/1_synth.v
eco_plan: $(ECO_DIR)/eco_plan.txt
eco_route: $(ECO_DIR)/5_2_route.odb

$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D) $(ECO_LOGS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# patched copies, and a design list that names them from the project's root
$(ECO_STAMPS)/patch_sources.sha: design.json $(RTL) $(sort $(wildcard tb/*.sv model/*.sv)) $(ECO_PATCHES)
$(ECO_SRC)/$(DESIGN)_eco.json: $(ECO_STAMPS)/patch_sources.sha
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/ to apply"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@

# the release's synthesis on the patched copies
$(ECO_STAMPS)/patch_synth.sha: $(ECO_STAMPS)/patch_sources.sha $(BLOCK)/setup.tcl $(BLOCK)/abc_delay.script $(LIB)/synth.tcl
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/patch_synth.sha $(ECO_SRC)/$(DESIGN)_eco.json
	cd $(ECO_SRC) && $(ECO_ENV) $(YOSYS) -l $(CURDIR)/$(ECO_LOGS)/1_synth.log -c $(CURDIR)/$(LIB)/synth.tcl

# registers whose next state differs, and the cells that give them their new cones
$(ECO_STAMPS)/patch_plan.sha: $(ECO_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v $(BLOCK)/setup.tcl eco/netlist.tcl eco/changed_registers.tcl eco/plan.tcl
$(ECO_DIR)/eco_plan.txt: $(ECO_STAMPS)/patch_plan.sha
	$(ECO_ENV) $(YOSYS) -l $(ECO_LOGS)/eco_registers.log -c eco/changed_registers.tcl
	$(ECO_ENV) $(YOSYS) -l $(ECO_LOGS)/eco_plan.log -c eco/plan.tcl

# the cones copied into the routed database before fill and decap, then routed
$(ECO_STAMPS)/patch_cone.sha: $(ECO_DIR)/eco_plan.txt $(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/1_synth.v $(OPEN) eco/netlist.tcl eco/cone.tcl
$(ECO_DIR)/5_1_cone.odb: $(ECO_STAMPS)/patch_cone.sha
	mkdir -p $(ECO_DIR)/reports
	cp $(BUILD_DIR)/reports/scan_chains.txt $(ECO_DIR)/reports/scan_chains.txt
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/5_1_cone.log eco/cone.tcl

$(ECO_STAMPS)/patch_route.sha: $(ECO_DIR)/5_1_cone.odb $(OPEN) eco/route.tcl $(LIB)/eco_route.tcl
$(ECO_DIR)/5_2_route.odb: $(ECO_STAMPS)/patch_route.sha
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LOGS)/5_2_route.log eco/route.tcl

# hold and setup steps, finishing and views of the release, on the ECO's folder
eco_final: $(ECO_DIR)/5_2_route.odb
	$(MAKE) BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/5_2_route.odb final views
	QT_QPA_PLATFORM=offscreen STAGE=6_final BUILD_DIR=$(ECO_DIR) $(OPENROAD) -gui -log $(ECO_LOGS)/eco_image.log eco/image.tcl

# every result from a clean checkout to GDS and the views, the sign-off at both grades and the
# own checks; SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_STEPS := \
  "signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS)" \
  "$(MAKE) check_xprop" \
  "$(MAKE) check_floorplan" \
  "$(MAKE) report_vt_mix STAGE=5_3_eco" \
  "$(MAKE) check_scan" \
  "$(MAKE) report_timing_own" \
  "$(MAKE) check_views"

SIGNOFF_1200_STEPS := \
  "signoff run signoff/$(DESIGN)_1200.toml --out build/signoff/$(DESIGN)_1200 $(SIGNOFF_ARGS)"

# the customer's grade and the own checks run side by side, the 1.2 GHz grade after them, and the
# run table reads their reports last; with both sign-off runs and the own checks side by side the
# machine ran out of its 48 GB and the kernel stopped the 1.125 GHz run (run flow-b28c48e)
signoff: final views
	@bash scripts/run_steps.sh --parallel signoff $(SIGNOFF_STEPS); status=$$?; \
	  bash scripts/run_steps.sh signoff_1200 $(SIGNOFF_1200_STEPS) || status=1; \
	  $(MAKE) run_table RUN=$(RUN) || status=1; exit $$status

check_xprop:
	bash scripts/check_xprop.sh

check_clock_gates:
	bash scripts/check_clock_gates.sh

# the checks of every landing, side by side in two groups, the second on the placed database
# with the four-state run, which is slow beside the first group
CHECK_STEPS := \
  "signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function" \
  "signoff run signoff/$(DESIGN)_1200.toml --only lock,design,bench --out build/signoff/function_1200" \
  "$(MAKE) check_clock_gates" \
  "$(MAKE) gplace"
PLACED_CHECK_STEPS := \
  "$(MAKE) check_xprop" \
  "signoff run signoff/$(DESIGN)_1200.toml --early $(BUILD_DIR)/3_1_gplace.odb --out build/signoff/early_1200" \
  "signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_1_gplace.odb --out build/signoff/early" \
  "$(MAKE) check_floorplan STAGE=3_1_gplace"

check:
	@bash scripts/run_steps.sh --parallel check $(CHECK_STEPS); status=$$?; \
	  bash scripts/run_steps.sh --parallel check_placed $(PLACED_CHECK_STEPS) || status=1; exit $$status

# equivalence proofs of the mutants that the bench cannot catch, outside CI
# each case with a mutation that changes an output must end in a counterexample
PROVE := bash tests/cases/prove_mutant.sh
PASS_BASE_PROOF := --observe tests/cases/corr_pass_base_observers.patch --depth 5 \
  --differ 'pass_base,compare_tag,count_tag,sum_tag[10:9],search_tag[10:9],found_tag[10:9]'
PROOF_STEPS := \
  "$(PROVE) tests/cases/deskew_stop_after_overflow.patch" \
  "$(PROVE) tests/cases/corr_pass_base.patch $(PASS_BASE_PROOF)" \
  "$(PROVE) tests/cases/nonequivalent/deskew_stop_after_alignment.patch | tee /dev/stderr | grep -q counterexample" \
  "$(PROVE) tests/cases/nonequivalent/corr_capture_every_word.patch $(PASS_BASE_PROOF) | tee /dev/stderr | grep -q counterexample"

proofs:
	@bash scripts/run_steps.sh proofs $(PROOF_STEPS)

clean:
	rm -rf $(BUILD_DIR)
