# Proustite-RXBF build

include tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth lint validate bench early floorplan place cts route eco final gds images ci clean FORCE \
        $(foreach level,partition top,synth-$(level) lint-$(level) bench-$(level) early-$(level) floorplan-$(level) \
            place-$(level) cts-$(level) route-$(level) eco-$(level) final-$(level) gds-$(level)) \
        plan views-partition flow-gate check-floorplan partition-bench gating-bench

# build/ is a link to a cache on the team's machines; a clean checkout gets a plain folder
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink -f build)"; elif [ ! -e build ]; then mkdir build; fi)

SYNTH_DIR := build/synth
SIGNOFF_DIR := build/signoff

# Speed grades (Proustite-RXBF timing, Speed grades): 150 MHz is the product and the sign-off of record, 165 MHz the
# faster grade. The constraints take the grade's period from one file, by RXBF_GRADE. One set of layouts serves both:
# synthesis and layout close them at LAYOUT_GRADE, and each grade is signed off on them.
GRADES := 150 165
LAYOUT_GRADE := 165
GRADE_FILE := constraints/rxbf_grade.tcl

# Levels: the partition first, since the top takes it as a block
LEVELS := partition top
design_partition := rxbf_partition
design_top := rxbf_top
blackbox_partition :=
blackbox_top := rxbf_partition
macros_partition := $(SRAM64)
macros_top := $(SRAM64) $(SRAM32)
block_libs_partition :=
block_libs_top = $(PARTITION_LIB)

# The top is synthesized with the partition as a black box of its RTL's ports, or with a timing view of it named
# here (make synth-top PARTITION_LIB=build/layout/rxbf_partition/rxbf_partition_slow.lib)
PARTITION_LIB ?=

# RTL files of a design, as its JSON lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Write a stamp of the inputs' contents and of the command, touched only when either changes
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(subst ','"'"',$(2))'; sha256sum $(1) /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

all: synth

# Synthesis
define synth_level
synth_files_$(1) = $$(call design_files,$$(design_$(1)))
synth_out_$(1) := $$(SYNTH_DIR)/$$(design_$(1))
synth_cmd_$(1) = $$(call synth_command,$$(design_$(1)),$$(synth_files_$(1)),$$(blackbox_$(1)),$$(macros_$(1)),$$(block_libs_$(1)),$$(synth_out_$(1)))

$$(synth_out_$(1))/inputs.sha256: FORCE
	$$(call content_stamp,$$(synth_files_$(1)) designs/$$(design_$(1)).json constraints/$$(design_$(1))_*.sdc $$(GRADE_FILE) tools/synth.tcl $$(block_libs_$(1)),$$(synth_cmd_$(1)))

$$(synth_out_$(1))/$$(design_$(1)).v: $$(synth_out_$(1))/inputs.sha256
	@echo "synth-$(1): $$(design_$(1)), log in $$(synth_out_$(1))/synth.log"
	@$$(synth_cmd_$(1)) > $$(synth_out_$(1))/synth.log 2>&1 || { tail -n 30 $$(synth_out_$(1))/synth.log; exit 1; }
	@grep -E '^(synth:|Note: \[FLOW-040\])' $$(synth_out_$(1))/synth.log
	@grep -v '^    ' $$(synth_out_$(1))/units.txt

synth-$(1): $$(synth_out_$(1))/$$(design_$(1)).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# Lint, by synthesis's reader and by the simulator's
define lint_level
lint-$(1):
	@echo "lint-$(1): $$(design_$(1))"
	$$(call lint_command,$$(design_$(1)),$$(call design_files,$$(design_$(1))),$$(blackbox_$(1)))
	$$(call verilator_lint_command,$$(design_$(1)),$$(call design_files,$$(design_$(1))))
endef
$(foreach level,$(LEVELS),$(eval $(call lint_level,$(level))))

lint: $(foreach level,$(LEVELS),lint-$(level))

# Each level's design description at the 165 MHz grade, which its sign-off configuration names: the level's own with
# the grade's clock periods, so that the bench runs at 6.060 ns
GRADE_DESIGNS := $(foreach level,$(LEVELS),build/grade/$(design_$(level))_165.json)
.PHONY: grade-designs
build/grade/%_165.json: designs/%.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< --grade 165 --out $@
grade-designs: $(GRADE_DESIGNS)

# Sign-off configurations of both grades
validate: grade-designs
	$(foreach level,$(LEVELS),$(signoff_validate) signoff/$(design_$(level)).toml && \
	    $(signoff_validate) signoff/$(design_$(level))_165.toml && ) true

# Sign-off checks: the design and bench checks on the RTL, and the early checks of constraints and taps, on the
# placed DEF where there is one, else on the synthesized netlist
placed_def = $(LAYOUT_DIR)/$(design_$(1))/place.def
early_input = $(or $(wildcard $(call placed_def,$(1))),$(SYNTH_DIR)/$(design_$(1))/$(design_$(1)).v)
define signoff_level
bench-$(1):
	$$(signoff_run) signoff/$$(design_$(1)).toml --only lock,design,bench,coverage,mutants --out $$(SIGNOFF_DIR)/$$(design_$(1)).bench

bench-$(1)-165: grade-designs
	$$(signoff_run) signoff/$$(design_$(1))_165.toml --only design,bench --out $$(SIGNOFF_DIR)/$$(design_$(1))-165.bench

early-$(1): synth-$(1)
	$$(signoff_run) signoff/$$(design_$(1)).toml --early $$(call early_input,$(1)) --out $$(SIGNOFF_DIR)/$$(design_$(1)).early
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

# The partition testbench built on its own, and its bad input
partition-bench:
	THREADS=$(THREADS) tests/run_partition_bench.sh

# The TAP register access against a core reset at both grades' periods, then a copy of the RTL whose core reset clears
# the TAP acknowledge again, which it must refuse
.PHONY: tap-reset-bench
tap-reset-bench:
	BUILD_JOBS=$(THREADS) tests/run_tap_reset_bench.sh

# The clock gate testbenches of the partition and the top, then a copy of the RTL with the slope gate held open,
# which they must refuse
gating-bench:
	tests/run_gating_bench.sh

# The abort_reset run on a copy of the RTL whose core reset leaves the sequencer's aborting flop alone, which it must
# refuse
.PHONY: bench-abort-reset-fault
bench-abort-reset-fault:
	CASE_DIR=build/cases/abort_reset THREADS=$(THREADS) tests/cases/abort_reset/expect_fail.sh

bench: $(foreach level,$(LEVELS),bench-$(level) bench-$(level)-165) partition-bench tap-reset-bench
early: $(foreach level,$(LEVELS),early-$(level))

# Layout hooks: each stage is one run of a script under flow/, and reruns when the contents of its inputs change
STAMPS ?= build/stamps
layout_out = $(LAYOUT_DIR)/$(design_$(1))
flow_common := $(filter-out flow/common/picture.tcl flow/common/eco_metal.tcl,$(wildcard flow/*.tcl flow/common/*.tcl flow/pins/*.tcl)) $(LAYOUT_COMMANDS)
layout_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/$(1)/run.tcl)

# $(call layout_rule,NAME,SCRIPT,ENV,INPUTS,OUTPUTS,LOG)
define layout_rule
$$(STAMPS)/$(1).inputs: $(4) FORCE
	$$(call content_stamp,$(2) $(4) $$(flow_common),$(3) $$(layout_run) $(2))

$$(STAMPS)/$(1).done: $$(STAMPS)/$(1).inputs
	@mkdir -p $$(dir $(6))
	@echo "$(1): $(2), log in $(6)"
	@$(3) $$(layout_run) $(2) > $(6) 2>&1 || { tail -n 30 $(6); exit 1; }
	@sha256sum $(5) > $$@
endef

# Outline of both levels, from both netlists
plan_env := $(call layout_env,top) PARTITION_NETLIST=$(SYNTH_DIR)/rxbf_partition/rxbf_partition.v \
    TOP_NETLIST=$(SYNTH_DIR)/rxbf_top/rxbf_top.v
$(eval $(call layout_rule,plan,flow/top/plan.tcl,$(plan_env),$(SYNTH_DIR)/rxbf_partition/rxbf_partition.v \
    $(SYNTH_DIR)/rxbf_top/rxbf_top.v,$(LAYOUT_DIR)/plan.tcl,$(LAYOUT_DIR)/plan.log))
plan: $(STAMPS)/plan.done

# Stages of each level, each from the one before; the top starts from the partition's views
LAYOUT_STAGES := floorplan scan grid place cts route eco final
first_inputs_partition := $(STAMPS)/plan.done
first_inputs_top := $(STAMPS)/plan.done $(STAMPS)/rxbf_partition.views.done
# The top's layout stages also hold a constraint of their own (constraints/rxbf_top_layout.sdc)
layout_sdc_partition :=
layout_sdc_top := LAYOUT_SDC=constraints/rxbf_top_layout.sdc
define layout_level
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_rule,$(design_$(1)).$(stage),$(call layout_script,$(1),$(stage)),$(call layout_env,$(1)) $(layout_sdc_$(1)),$(SYNTH_DIR)/$(design_$(1))/$(design_$(1)).v constraints/$(design_$(1))_*.sdc $(GRADE_FILE) $(if $(filter floorplan,$(stage)),$(first_inputs_$(1)),$(STAMPS)/$(design_$(1)).$(call stage_before,$(stage)).done),$(call layout_out,$(1))/$(stage).odb $(call layout_out,$(1))/$(stage).def,$(call layout_out,$(1))/$(stage).log)))
floorplan-$(1): $(STAMPS)/$(design_$(1)).floorplan.done
place-$(1): $(STAMPS)/$(design_$(1)).place.done
cts-$(1): $(STAMPS)/$(design_$(1)).cts.done
route-$(1): $(STAMPS)/$(design_$(1)).route.done
eco-$(1): $(STAMPS)/$(design_$(1)).eco.done
final-$(1): $(STAMPS)/$(design_$(1)).final.done
endef
stage_before = $(before_$(1))
before_scan := floorplan
before_grid := scan
before_place := grid
before_cts := place
before_route := cts
before_eco := route
before_final := eco
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# Partition views from the routed block: the abstract, then one timing view for each corner, each in a session of
# its own and from constraints without port drivers
VIEW_CORNERS := slow typ fast
$(eval $(call layout_rule,rxbf_partition.abstract,flow/partition/abstract.tcl,$(call layout_env,partition),$(STAMPS)/rxbf_partition.final.done,$(call layout_out,partition)/rxbf_partition.lef,$(call layout_out,partition)/abstract.log))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call layout_rule,rxbf_partition.view_$(corner),flow/partition/abstract.tcl,$(call layout_env,partition) CORNER=$(corner) RXBF_VIEW_SDC=1,$(STAMPS)/rxbf_partition.final.done constraints/rxbf_partition_*.sdc $(GRADE_FILE),$(call layout_out,partition)/rxbf_partition_$(corner).lib,$(call layout_out,partition)/view_$(corner).log)))
$(eval $(call layout_rule,rxbf_partition.sinks,flow/partition/sinks.tcl,$(call layout_env,partition) RXBF_VIEW_SDC=1,$(STAMPS)/rxbf_partition.final.done constraints/rxbf_partition_*.sdc $(GRADE_FILE),$(call layout_out,partition)/clock_sinks.tcl,$(call layout_out,partition)/sinks.log))
$(STAMPS)/rxbf_partition.views.done: $(STAMPS)/rxbf_partition.abstract.done $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/rxbf_partition.view_$(corner).done) \
        $(STAMPS)/rxbf_partition.sinks.done
	cat $^ > $@
views-partition: $(STAMPS)/rxbf_partition.views.done

# Trial of the top's clock tree on a partition view whose clk pin is 30% heavier and whose insertion is 0.1 ns
# longer: the top is laid out again through the ECO stage on that view, in a folder of its own, and its tree is
# compared with the real layout's. The trial view is never shipped.
.PHONY: clock-report clock-trial check-clock-trial
CLOCK_TRIAL_DIR := build/clock_trial
CLOCK_TRIAL_INSERTION := 0.1
CLOCK_TRIAL_STAGES := floorplan scan grid place cts route eco
clock_trial_env = $(call layout_env,top) $(layout_sdc_top) LAYOUT_DIR=$(CLOCK_TRIAL_DIR) OUT=$(CLOCK_TRIAL_DIR)/rxbf_top \
    PARTITION_DIR=$(CLOCK_TRIAL_DIR)/rxbf_partition
clock-report: $(STAMPS)/rxbf_top.eco.done
	@echo "clock-report: the top's clock tree on the shipped view, log in $(LAYOUT_DIR)/rxbf_top/clock_tree.log"
	@$(call layout_env,top) STAGE=eco REPORT=$(LAYOUT_DIR)/rxbf_top/clock_tree.txt $(layout_run) \
	    scripts/clock_tree_report.tcl > $(LAYOUT_DIR)/rxbf_top/clock_tree.log 2>&1 || \
	    { tail -n 20 $(LAYOUT_DIR)/rxbf_top/clock_tree.log; exit 1; }
	@cat $(LAYOUT_DIR)/rxbf_top/clock_tree.txt
clock-trial: clock-report
	rm -rf $(CLOCK_TRIAL_DIR)
	mkdir -p $(CLOCK_TRIAL_DIR)/rxbf_partition $(CLOCK_TRIAL_DIR)/rxbf_top
	cp $(LAYOUT_DIR)/plan.tcl $(CLOCK_TRIAL_DIR)/
	cp $(LAYOUT_DIR)/rxbf_partition/rxbf_partition.lef $(LAYOUT_DIR)/rxbf_partition/clock_sinks.tcl \
	    $(CLOCK_TRIAL_DIR)/rxbf_partition/
	for corner in $(VIEW_CORNERS); do \
	    python3 scripts/trial_partition_view.py --capacitance-factor 1.3 --insertion $(CLOCK_TRIAL_INSERTION) \
	        $(LAYOUT_DIR)/rxbf_partition/rxbf_partition_$$corner.lib \
	        $(CLOCK_TRIAL_DIR)/rxbf_partition/rxbf_partition_$$corner.lib; \
	done
	@for stage in $(CLOCK_TRIAL_STAGES); do \
	    echo "clock-trial: $$stage, log in $(CLOCK_TRIAL_DIR)/rxbf_top/$$stage.log"; \
	    $(clock_trial_env) $(layout_run) flow/top/$$stage.tcl > $(CLOCK_TRIAL_DIR)/rxbf_top/$$stage.log 2>&1 || \
	        { tail -n 20 $(CLOCK_TRIAL_DIR)/rxbf_top/$$stage.log; exit 1; }; \
	done
	@$(clock_trial_env) STAGE=eco REPORT=$(CLOCK_TRIAL_DIR)/rxbf_top/clock_tree.txt $(layout_run) \
	    scripts/clock_tree_report.tcl > $(CLOCK_TRIAL_DIR)/rxbf_top/clock_tree.log 2>&1 || \
	    { tail -n 20 $(CLOCK_TRIAL_DIR)/rxbf_top/clock_tree.log; exit 1; }
	python3 scripts/clock_trial_compare.py --base $(LAYOUT_DIR)/rxbf_top/clock_tree.txt \
	    --trial $(CLOCK_TRIAL_DIR)/rxbf_top/clock_tree.txt --base-global $(LAYOUT_DIR)/rxbf_top/global_checks.rpt \
	    --trial-global $(CLOCK_TRIAL_DIR)/rxbf_top/global_checks.rpt --view-insertion $(CLOCK_TRIAL_INSERTION) \
	    | tee $(CLOCK_TRIAL_DIR)/compare.txt
check-clock-trial:
	CASE_DIR=build/cases tests/cases/clock_trial/expect_fail.sh

# Worst setup paths of the top with their launch and capture clock paths, at the slow corner
.PHONY: setup-paths
setup-paths: $(STAMPS)/rxbf_top.final.done
	@$(call layout_env,top) REPORT=$(LAYOUT_DIR)/rxbf_top/setup_paths.rpt $(layout_run) scripts/setup_paths.tcl \
	    > $(LAYOUT_DIR)/rxbf_top/setup_paths.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/rxbf_top/setup_paths.log; exit 1; }
	python3 scripts/setup_paths.py $(LAYOUT_DIR)/rxbf_top/setup_paths.rpt --label rxbf_top

# Open tools for the GDS and the pictures
KLAYOUT ?= klayout
OPENROAD ?= openroad
MAGICK ?= magick

# GDS of each level, merged from its final DEF, the kit's cells and SRAMs, and for the top the partition's GDS; and a
# picture of each level, kept to a few hundred KB by a narrow image of 64 colours
IMAGE_WIDTH := 800
IMAGE_COLORS := 64
gds_inputs_partition :=
gds_inputs_top := $(LAYOUT_DIR)/rxbf_partition/final.gds $(LAYOUT_DIR)/rxbf_partition/rxbf_partition.lef
define gds_level
$$(call layout_out,$(1))/final.gds: $$(STAMPS)/$$(design_$(1)).final.done flow/common/merge_gds.py $$(gds_inputs_$(1))
	@echo "gds-$(1): $$@, log in $$(call layout_out,$(1))/gds.log"
	@$$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def=$$(call layout_out,$(1))/final.def -rd out=$$@ \
	    -rd lefs="$$(TECH_LEF) $$(CELL_LEF) $$(foreach macro,$$(macros_$(1)),$$(call sram_lef,$$(macro))) $$(filter %.lef,$$(gds_inputs_$(1)))" \
	    -rd gds="$$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $$(foreach macro,$$(macros_$(1)),$$(KIT)/sg13g2_sram/gds/$$(macro).gds) $$(filter %.gds,$$(gds_inputs_$(1)))" \
	    -rd tech=$$(PLATFORM)/sg13g2.lyt > $$(call layout_out,$(1))/gds.log 2>&1 || { tail -n 30 $$(call layout_out,$(1))/gds.log; exit 1; }
gds-$(1): $$(call layout_out,$(1))/final.gds

doc/images/$$(design_$(1)).png: $$(STAMPS)/$$(design_$(1)).final.done flow/common/picture.tcl
	@mkdir -p $$(@D)
	@echo "image-$(1): $$@, log in $$(call layout_out,$(1))/picture.log"
	@QT_QPA_PLATFORM=offscreen DEF=$$(call layout_out,$(1))/final.def PNG=$$(call layout_out,$(1))/picture.png \
	    WIDTH=$$(IMAGE_WIDTH) $$(call layout_env,$(1)) $$(OPENROAD) -no_splash -exit flow/common/picture.tcl \
	    > $$(call layout_out,$(1))/picture.log 2>&1 || { tail -n 30 $$(call layout_out,$(1))/picture.log; exit 1; }
	@$$(MAGICK) $$(call layout_out,$(1))/picture.png -colors $$(IMAGE_COLORS) PNG8:$$@
endef
$(foreach level,$(LEVELS),$(eval $(call gds_level,$(level))))

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
eco: $(foreach level,$(LEVELS),eco-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
images: $(foreach level,$(LEVELS),doc/images/$(design_$(level)).png)

# Gate on the flow's reports and the floorplan check
flow-gate:
	tests/cases/flow_gate/expect_fail.sh
	python3 scripts/flow_gate.py $(foreach level,$(LEVELS),$(call layout_out,$(level)))

check-floorplan:
	python3 scripts/check_floorplan.py
	tests/cases/check_floorplan/expect_fail.sh

.PHONY: signoff scan-shift xcheck equiv equiv-partition equiv-top flat-inputs flat-timing clock-skew check-flat-timing check-clock-skew

# Equivalence of each level's last netlist with its RTL: the latest layout database, else the synthesized netlist
last_netlist = $(or $(firstword $(wildcard $(foreach stage,final eco route cts place,$(LAYOUT_DIR)/$(design_$(1))/$(stage).odb))),$(SYNTH_DIR)/$(design_$(1))/$(design_$(1)).v)
equiv-partition: synth-partition
	$(call equiv_command,partition,$(call last_netlist,partition))
equiv-top: synth-top
	$(call equiv_command,top,$(call last_netlist,top))
equiv: equiv-partition equiv-top

# Flat timing and clock skew across the hierarchy, from each level's last layout stage
# Both grades time the same netlists and parasitics. The reports of 150 MHz stay in FLAT_DIR, those of 165 MHz go
# into a folder of their own below it.
FLAT_DIR := build/sta
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat-inputs:
	@mkdir -p $(FLAT_DIR)
	$(foreach level,$(LEVELS),LEVEL=$(design_$(level)) FLAT_DIR=$(FLAT_DIR) $(call layout_env,$(level)) \
	    $(timing_run) scripts/flat_export.tcl > $(FLAT_DIR)/export_$(design_$(level)).log 2>&1 && \
	    tail -n 1 $(FLAT_DIR)/export_$(design_$(level)).log &&) true
flat-timing: flat-inputs
	@failed=0; for grade in $(GRADES); do for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    dir=$(FLAT_DIR); [ $$grade = 150 ] || dir=$(FLAT_DIR)/$$grade; mkdir -p $$dir; \
	    log=$$dir/flat_timing_$${mode}_$$corner.log; \
	    RXBF_GRADE=$$grade MODE=$$mode CORNER=$$corner FLAT_DIR=$(FLAT_DIR) FLAT_REPORT_DIR=$$dir \
	        $(timing_run) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|flat)' $$log || \
	        { failed=1; echo "FAIL  $$grade MHz  flat timing $$mode $$corner printed no items, log in $$log"; }; \
	done; done; done; exit $$failed
clock-skew: flat-inputs
	@failed=0; for grade in $(GRADES); do for corner in $(FLAT_CORNERS); do \
	    dir=$(FLAT_DIR); [ $$grade = 150 ] || dir=$(FLAT_DIR)/$$grade; mkdir -p $$dir; \
	    log=$$dir/clock_skew_$$corner.log; \
	    RXBF_GRADE=$$grade CORNER=$$corner FLAT_DIR=$(FLAT_DIR) $(timing_run) scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|clock skew)' $$log || \
	        { failed=1; echo "FAIL  $$grade MHz  clock skew $$corner printed no items, log in $$log"; }; \
	done; done; exit $$failed
check-flat-timing: flat-inputs
	GRADES="$(GRADES)" TIMING_RUN="$(timing_run)" tests/cases/flat_timing/expect_fail.sh
check-clock-skew: flat-inputs
	GRADES="$(GRADES)" TIMING_RUN="$(timing_run)" tests/cases/clock_skew/expect_fail.sh

# Timer correlation: the flow's endpoint slacks on each final layout against the sign-off's reports of it, at each
# grade with the grade's constraints and sign-off run (LEVEL at 150 MHz, LEVEL-165 at 165 MHz). The tables of 165 MHz
# go into a folder of their own below CORRELATION_DIR.
.PHONY: timer-correlation check-timer-correlation
CORRELATION_DIR ?= build/correlation
CORRELATION_SIGNOFF ?= $(SIGNOFF_DIR)
timer-correlation:
	@failed=0; for grade in $(GRADES); do \
	    dir=$(CORRELATION_DIR); run=; [ $$grade = 150 ] || { dir=$(CORRELATION_DIR)/$$grade; run=-$$grade; }; \
	    mkdir -p $$dir; \
	    for level in $(foreach level,$(LEVELS),$(design_$(level))); do for mode in $(FLAT_MODES); do \
	        log=$$dir/$${level}_$$mode.log; \
	        if ! RXBF_GRADE=$$grade LEVEL=$$level MODE=$$mode LAYOUT_DIR=$(LAYOUT_DIR) OUT=$$dir THREADS=$(THREADS) \
	            PARTITION_DIR=$(LAYOUT_DIR)/rxbf_partition $(timing_run) scripts/timer_correlation.tcl > $$log 2>&1; then \
	            failed=1; echo "FAIL  timer correlation $$grade MHz $$level $$mode: the flow's timer stopped, log in $$log"; \
	            continue; \
	        fi; \
	        for corner in $(FLAT_CORNERS); do \
	            python3 scripts/timer_correlation.py --grade $$grade --level $$level --mode $$mode --corner $$corner \
	                --flow $$dir/$${level}_$${mode}_flow.tsv --signoff $(CORRELATION_SIGNOFF)/$$level$$run \
	                --def $(LAYOUT_DIR)/$$level/final.def --out $$dir/$${level}_$${mode}_$$corner.txt || failed=1; \
	        done; \
	    done; done; \
	done; exit $$failed
check-timer-correlation:
	GRADES="$(GRADES)" CORRELATION_DIR=$(CORRELATION_DIR) CORRELATION_SIGNOFF=$(CORRELATION_SIGNOFF) LAYOUT_DIR=$(LAYOUT_DIR) \
	    CASE_DIR=$(CORRELATION_DIR)/cases tests/cases/timer_correlation/expect_fail.sh

# Static drop across the hierarchy from both levels' sign-off runs at each grade, and its bad inputs
.PHONY: hierarchy-drop check-hierarchy-drop
signoff_run_dir = $(SIGNOFF_DIR)/$(1)$(if $(filter-out 150,$(2)),-$(2))
hierarchy-drop:
	@failed=0; $(foreach grade,$(GRADES),python3 scripts/hierarchy_drop.py --grade $(grade) \
	    --partition $(call signoff_run_dir,rxbf_partition,$(grade)) --top $(call signoff_run_dir,rxbf_top,$(grade)) \
	    || failed=1;) exit $$failed
check-hierarchy-drop:
	CASE_DIR=build/cases tests/cases/hierarchy_drop/expect_fail.sh

# Current of each of the top's taps from its sign-off run at each grade, and its bad inputs
.PHONY: tap-currents check-tap-currents
tap-currents:
	$(foreach grade,$(GRADES),python3 scripts/tap_currents.py $(call signoff_run_dir,rxbf_top,$(grade)) && ) true
check-tap-currents:
	CASE_DIR=build/cases tests/cases/tap_currents/expect_fail.sh

# Power scripts, each seen to fail on its bad input
.PHONY: check-power
check-power:
	@for case in tests/cases/power/*/expect_fail.sh; do \
	    echo "=== $$case"; CASE_DIR=build/cases sh $$case || exit 1; \
	done

# Clock tree gate of the top, seen to fail on a placed top with the table SRAMs clocked far ahead
.PHONY: check-cts-gate
CTS_GATE_DIR ?= build/cases/cts_gate
check-cts-gate: $(STAMPS)/rxbf_top.place.done
	$(call layout_env,top) $(layout_sdc_top) LAYOUT_RUN="$(layout_run)" CASE_DIR=$(CTS_GATE_DIR) \
	    tests/cases/cts_gate/expect_fail.sh

# Route stage of the top, seen to stop on a partition abstract with its clk pin covered
.PHONY: check-pin-entry
PIN_ENTRY_DIR ?= build/cases/pin_entry
check-pin-entry: $(STAMPS)/plan.done $(STAMPS)/rxbf_partition.views.done
	$(call layout_env,top) $(layout_sdc_top) LAYOUT_RUN="$(layout_run)" CASE_DIR=$(PIN_ENTRY_DIR) \
	    tests/cases/pin_entry/expect_fail.sh

# Scan shift through every chain of the routed netlists, and the four-state reset check of the RTL and netlists
scan-shift:
	STAGE=final PNR="$(PNR)" SIM="$(SIM)" THREADS=$(THREADS) tools/scan_shift.sh
xcheck: scan-shift
	STAGE=final PNR="$(PNR)" SIM="$(SIM)" THREADS=$(THREADS) tools/xcheck.sh rtl gates

# The flops that answer a host and the result registers, held to take nothing that the core reset changes between clk
# edges: on the synthesized top, with a copy of the RTL that breaks the rule as the bad input, and on the final layout
RESET_CAPTURE_TARGETS := tap_acknowledge tap_response tap_read_data axi_acknowledge axi_active axi_unmapped axi_read_data
reset_capture = python3 scripts/check_reset_capture.py --netlist $(1) --label $(2) --top rxbf_top --liberty $(CELL_LIB) \
    --reset-port rst_n --const test_mode=0 --const scan_en=0 $(foreach target,$(RESET_CAPTURE_TARGETS),--target u_regs.$(target))
.PHONY: check-reset-capture check-reset-capture-final reset-capture-netlist
check-reset-capture: synth-top
	$(call reset_capture,$(SYNTH_DIR)/rxbf_top/rxbf_top.v,synthesized)
	CASE_DIR=build/cases/reset_capture THREADS=$(THREADS) tests/cases/reset_capture/expect_fail.sh
check-reset-capture-final: $(STAMPS)/rxbf_top.final.done
	$(call reset_capture,$(LAYOUT_DIR)/rxbf_top/final.v,final)
reset-capture-netlist:
	@test -n "$(NETLIST)" || { echo "reset-capture-netlist: give NETLIST="; exit 1; }
	$(call reset_capture,$(NETLIST),$(or $(LABEL),$(NETLIST)))

# Hand-off views of both levels, and their read-back
include handoff.mk

# Earlier releases rebuilt from their commits, and the chip's view of the final layouts held to the previous release by the
# sign-off's frozen check (ports, pin shapes, pin order and outline), each level in a configuration of its own
RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5
RELEASE_COMMIT_1.0 := c3a1be4
RELEASE_COMMIT_1.1 := 7b8dc2c
RELEASE_COMMIT_1.2 := c9c972d
RELEASE_COMMIT_1.3 := aff85da
RELEASE_COMMIT_1.4 := 9aee8bd
RELEASE_COMMIT_1.5 := e422650
define release_rule
.PHONY: release-$(1)
release-$(1):
	rm -rf build/release-$(1) && mkdir -p build/release-$(1)
	git archive $$(RELEASE_COMMIT_$(1)) | tar -x -C build/release-$(1)
	$$(MAKE) --no-print-directory -C build/release-$(1) THREADS=$$(THREADS) gds
endef
$(foreach release,$(RELEASES),$(eval $(call release_rule,$(release))))

# Release 1.3's metal-only change (BEAM_SAT) rebuilt by that commit's own targets on the rebuilt release 1.3, after
# make release-1.3, and its final netlist proved equal with scan held off to the RTL of release 1.4, which took BEAM_SAT
# into the RTL, after make release-1.4. The register file has changed since, so this checkout's RTL is no reference.
.PHONY: release-1.3-eco equiv-release-1.3-eco
release-1.3-eco:
	@test -f build/release-1.3/build/layout/rxbf_top/final.odb || { echo "release-1.3-eco: run make release-1.3 first"; exit 1; }
	$(MAKE) --no-print-directory -C build/release-1.3 THREADS=$(THREADS) views
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C build/release-1.3 THREADS=$(THREADS) eco-metal \
	    ECO_REF=$(RELEASE_COMMIT_1.3)
equiv-release-1.3-eco:
	@test -f build/release-1.4/designs/rxbf_top.json || { echo "equiv-release-1.3-eco: run make release-1.4 first"; exit 1; }
	cd build/release-1.4 && $(call equiv_command,top,$(CURDIR)/build/release-1.3/build/eco/beam_sat/build/layout/rxbf_top/final.odb)

# The mapping procedures of this checkout, seen to make release 1.3's change again: the release's mapping script, moved
# onto them, run on the same base layout must write the same final DEF
.PHONY: check-eco-metal
ECO_1.3_DIR := build/release-1.3/build/eco/beam_sat
ECO_CHECK_SCRIPT ?= tests/cases/eco_metal/beam_sat_1.3.tcl
check-eco-metal:
	@test -f $(ECO_1.3_DIR)/build/layout/rxbf_top/final.def || { echo "check-eco-metal: run make release-1.3-eco first"; exit 1; }
	rm -rf build/cases/eco_metal && mkdir -p build/cases/eco_metal
	cd $(ECO_1.3_DIR) && $(call layout_env,top) OUT=$(CURDIR)/build/cases/eco_metal BASE_ODB=build/base/rxbf_top/final.odb \
	    $(layout_run) $(abspath $(ECO_CHECK_SCRIPT)) > $(CURDIR)/build/cases/eco_metal/eco_metal.log 2>&1 \
	    || { tail -n 20 $(CURDIR)/build/cases/eco_metal/eco_metal.log; exit 1; }
	@if cmp -s build/cases/eco_metal/final.def $(ECO_1.3_DIR)/build/layout/rxbf_top/final.def; then \
	    echo "check-eco-metal: PASS, release 1.3's change made again on these procedures, final DEF equal"; \
	else \
	    echo "check-eco-metal: FAIL, the final DEF differs from release 1.3's change"; exit 1; \
	fi
# The sign-off refuses a start equal to the final layout, so a level whose final DEF is byte for byte the release's
# is reported as such instead.
FROZEN_RELEASE := 1.4
.PHONY: frozen
frozen: gds
	@for level in rxbf_partition rxbf_top; do \
	    start=build/release-$(FROZEN_RELEASE)/build/layout/$$level/final.def; \
	    test -f $$start || { echo "frozen: $$start is missing, run make release-$(FROZEN_RELEASE) first"; exit 1; }; \
	    if cmp -s $$start $(LAYOUT_DIR)/$$level/final.def; then \
	        echo "frozen: $$level final DEF equals release $(FROZEN_RELEASE)'s, sha256 $$(sha256sum < $$start | cut -c1-16)"; \
	    else \
	        $(signoff_run) signoff/$${level}_frozen.toml --only frozen --out $(SIGNOFF_DIR)/$$level-frozen || exit 1; \
	    fi; \
	done

# Functional change in metal alone: the patch in eco/ applied to a copy of the repository, which synthesizes the
# patched RTL and maps the change onto the spare cells of this build's final top by the script in eco/; the partition
# and the top's base layout are copied in unchanged, and the copy is signed off in a configuration of its own. It
# takes the layouts as they are, so that a different THREADS does not lay them out again.
ECO_NAME ?= $(basename $(notdir $(wildcard eco/*.patch)))
ECO_DIR := build/eco/$(ECO_NAME)
ECO_REF ?= HEAD
.PHONY: eco-metal eco-metal-signoff
eco-metal:
	@test -n "$(ECO_NAME)" || { echo "eco-metal: no change in eco/ (NAME.patch with its mapping script NAME.tcl), nothing to map"; exit 1; }
	@test $(words $(ECO_NAME)) -eq 1 || { echo "eco-metal: eco/ holds $(words $(ECO_NAME)) changes ($(ECO_NAME)), name one with ECO_NAME"; exit 1; }
	@for file in eco/$(ECO_NAME).patch eco/$(ECO_NAME).tcl $(LAYOUT_DIR)/rxbf_top/final.odb $(LAYOUT_DIR)/rxbf_top/final.gds \
	        $(LAYOUT_DIR)/rxbf_partition/final.gds $(LAYOUT_DIR)/rxbf_partition/rxbf_partition_fast.lib; do \
	    test -f $$file || { echo "eco-metal: $$file is missing (run make gds views first for a layout)"; exit 1; }; \
	done
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	git archive $(ECO_REF) | tar -x -C $(ECO_DIR)
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch --quiet < eco/$(ECO_NAME).patch
	mkdir -p $(ECO_DIR)/build/layout/rxbf_partition $(ECO_DIR)/build/layout/rxbf_top $(ECO_DIR)/build/base/rxbf_top
	cp $(LAYOUT_DIR)/plan.tcl $(ECO_DIR)/build/layout/
	cp $(LAYOUT_DIR)/rxbf_partition/rxbf_partition.lef $(LAYOUT_DIR)/rxbf_partition/rxbf_partition_*.lib \
	    $(LAYOUT_DIR)/rxbf_partition/final.gds $(LAYOUT_DIR)/rxbf_partition/final.def $(LAYOUT_DIR)/rxbf_partition/final.odb \
	    $(LAYOUT_DIR)/rxbf_partition/scan_chains.rpt $(ECO_DIR)/build/layout/rxbf_partition/
	cp $(LAYOUT_DIR)/rxbf_top/scan_chains.rpt $(ECO_DIR)/build/layout/rxbf_top/
	cp $(LAYOUT_DIR)/rxbf_top/final.odb $(LAYOUT_DIR)/rxbf_top/final.def $(LAYOUT_DIR)/rxbf_top/final.gds \
	    $(ECO_DIR)/build/base/rxbf_top/
	$(MAKE) -C $(ECO_DIR) --no-print-directory THREADS=$(THREADS) synth
	@echo "eco-metal: eco/$(ECO_NAME).tcl, log in $(ECO_DIR)/build/layout/rxbf_top/eco_metal.log"
	@cd $(ECO_DIR) && $(call layout_env,top) BASE_ODB=build/base/rxbf_top/final.odb $(layout_run) eco/$(ECO_NAME).tcl \
	    > build/layout/rxbf_top/eco_metal.log 2>&1 || { tail -n 30 build/layout/rxbf_top/eco_metal.log; exit 1; }
	@grep -E '^$(ECO_NAME): [0-9]|rerouted|worst slack|DRT-0199|ANT-000' $(ECO_DIR)/build/layout/rxbf_top/eco_metal.log | tail -n 12
	@cd $(ECO_DIR) && $(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def=build/layout/rxbf_top/final.def \
	    -rd out=build/layout/rxbf_top/final.gds \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(macros_top),$(call sram_lef,$(macro))) build/layout/rxbf_partition/rxbf_partition.lef" \
	    -rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(macros_top),$(KIT)/sg13g2_sram/gds/$(macro).gds) build/layout/rxbf_partition/final.gds" \
	    -rd tech=$(PLATFORM)/sg13g2.lyt > build/layout/rxbf_top/gds.log 2>&1 || { tail -n 30 build/layout/rxbf_top/gds.log; exit 1; }
	python3 scripts/eco_layers.py $(ECO_DIR)/build/base/rxbf_top/final.def $(ECO_DIR)/build/layout/rxbf_top/final.def
	CASE_DIR=build/cases tests/cases/eco_layers/expect_fail.sh $(ECO_DIR)/build/base/rxbf_top/final.def \
	    $(ECO_DIR)/build/layout/rxbf_top/final.def
# The partition's sign-off reads every RTL file and the top's testbench, so its verdict is taken again in the copy on
# its unchanged layout before the top's
eco-metal-signoff:
	@test -n "$(ECO_NAME)" -a -d $(ECO_DIR) || { echo "eco-metal-signoff: no change in eco/ mapped, run make eco-metal first"; exit 1; }
	cd $(ECO_DIR) && $(signoff_run) signoff/rxbf_partition.toml --out build/signoff/rxbf_partition
	cd $(ECO_DIR) && $(signoff_run) signoff/rxbf_top_eco.toml --record --out build/signoff/rxbf_top_eco
	cd $(ECO_DIR) && STAGE=final PNR="$(PNR)" SIM="$(SIM)" THREADS=$(THREADS) tools/scan_shift.sh

# Every level to GDS, the whole sign-off run of each level (partition first, since the top needs its verdict), and the
# project's own checks of what sign-off does not measure
PROJECT_CHECKS := scan-shift xcheck flat-timing clock-skew check-flat-timing check-clock-skew check-floorplan check-cts-gate \
    check-pin-entry check-power timer-correlation check-timer-correlation hierarchy-drop check-hierarchy-drop tap-currents \
    check-tap-currents handoff-readback check-handoff chip-route-trial check-chip-route clock-trial check-clock-trial \
    release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.3-eco equiv-release-1.3-eco check-eco-metal frozen \
    gating-bench tap-reset-bench check-reset-capture check-reset-capture-final bench-abort-reset-fault
signoff: gds views grade-designs
	$(signoff_run) signoff/rxbf_partition.toml --out $(SIGNOFF_DIR)/rxbf_partition
	$(signoff_run) signoff/rxbf_top.toml --out $(SIGNOFF_DIR)/rxbf_top
	$(signoff_run) signoff/rxbf_partition_165.toml --out $(SIGNOFF_DIR)/rxbf_partition-165
	$(signoff_run) signoff/rxbf_top_165.toml --out $(SIGNOFF_DIR)/rxbf_top-165
	@failed=0; for check in $(PROJECT_CHECKS); do \
	    echo "=== signoff: $$check"; $(MAKE) -k --no-print-directory $$check || { failed=1; echo "=== signoff: $$check failed"; }; \
	done; exit $$failed

# What CI runs: every step, then a count of those that passed
# The layout runs through detailed routing at both levels, and the gate then reads its reports. The thread count is
# pinned, so that run times compare between runs.
CI_THREADS := 8
CI_STEPS := lint synth validate bench final flow-gate check-cts-gate check-pin-entry equiv scan-shift xcheck early \
    check-floorplan check-power check-hierarchy-drop check-tap-currents check-clock-trial gating-bench tap-reset-bench \
    check-reset-capture bench-abort-reset-fault
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== ci: $$step"; \
	    if $(MAKE) -k --no-print-directory THREADS=$(CI_THREADS) $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(SIGNOFF_DIR) $(LAYOUT_DIR) $(STAMPS)

FORCE:
