# Proustite-RXBF build

include tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth lint validate bench early floorplan place ci clean FORCE \
        $(foreach level,partition top,synth-$(level) lint-$(level) bench-$(level) early-$(level) floorplan-$(level) place-$(level)) \
        plan views-partition

# build/ is a link to a cache on the team's machines; a clean checkout gets a plain folder
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink -f build)"; elif [ ! -e build ]; then mkdir build; fi)

SYNTH_DIR := build/synth
SIGNOFF_DIR := build/signoff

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
	$$(call content_stamp,$$(synth_files_$(1)) designs/$$(design_$(1)).json constraints/$$(design_$(1))_*.sdc tools/synth.tcl $$(block_libs_$(1)),$$(synth_cmd_$(1)))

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

# Sign-off configurations
validate:
	$(foreach level,$(LEVELS),$(signoff_validate) signoff/$(design_$(level)).toml && ) true

# Sign-off checks: the design and bench checks on the RTL, and the early checks of constraints and taps, on the
# placed DEF where there is one, else on the synthesized netlist
placed_def = $(LAYOUT_DIR)/$(design_$(1))/place.def
early_input = $(or $(wildcard $(call placed_def,$(1))),$(SYNTH_DIR)/$(design_$(1))/$(design_$(1)).v)
define signoff_level
bench-$(1):
	$$(signoff_run) signoff/$$(design_$(1)).toml --only lock,design,bench --out $$(SIGNOFF_DIR)/$$(design_$(1)).bench

early-$(1): synth-$(1)
	$$(signoff_run) signoff/$$(design_$(1)).toml --early $$(call early_input,$(1)) --out $$(SIGNOFF_DIR)/$$(design_$(1)).early
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

bench: $(foreach level,$(LEVELS),bench-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

# Layout hooks: each stage is one run of a script under flow/, and reruns when the contents of its inputs change
STAMPS ?= build/stamps
layout_out = $(LAYOUT_DIR)/$(design_$(1))
flow_common := $(wildcard flow/*.tcl flow/common/*.tcl)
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
LAYOUT_STAGES := floorplan scan grid place
first_inputs_partition := $(STAMPS)/plan.done
first_inputs_top := $(STAMPS)/plan.done $(STAMPS)/rxbf_partition.views.done
define layout_level
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_rule,$(design_$(1)).$(stage),$(call layout_script,$(1),$(stage)),$(call layout_env,$(1)),$(SYNTH_DIR)/$(design_$(1))/$(design_$(1)).v constraints/$(design_$(1))_*.sdc $(if $(filter floorplan,$(stage)),$(first_inputs_$(1)),$(STAMPS)/$(design_$(1)).$(call stage_before,$(stage)).done),$(call layout_out,$(1))/$(stage).odb $(call layout_out,$(1))/$(stage).def,$(call layout_out,$(1))/$(stage).log)))
floorplan-$(1): $(STAMPS)/$(design_$(1)).floorplan.done
place-$(1): $(STAMPS)/$(design_$(1)).place.done
endef
stage_before = $(before_$(1))
before_scan := floorplan
before_grid := scan
before_place := grid
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# Partition views: the abstract, then one timing view for each corner, each in a session of its own and from
# constraints without port drivers
VIEW_CORNERS := slow typ fast
$(eval $(call layout_rule,rxbf_partition.abstract,flow/partition/abstract.tcl,$(call layout_env,partition),$(STAMPS)/rxbf_partition.place.done,$(call layout_out,partition)/rxbf_partition.lef,$(call layout_out,partition)/abstract.log))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call layout_rule,rxbf_partition.view_$(corner),flow/partition/abstract.tcl,$(call layout_env,partition) CORNER=$(corner) RXBF_VIEW_SDC=1,$(STAMPS)/rxbf_partition.place.done constraints/rxbf_partition_*.sdc,$(call layout_out,partition)/rxbf_partition_$(corner).lib,$(call layout_out,partition)/view_$(corner).log)))
$(STAMPS)/rxbf_partition.views.done: $(STAMPS)/rxbf_partition.abstract.done $(foreach corner,$(VIEW_CORNERS),$(STAMPS)/rxbf_partition.view_$(corner).done)
	cat $^ > $@
views-partition: $(STAMPS)/rxbf_partition.views.done

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# What CI runs: every step, then a count of those that passed
CI_STEPS := lint synth validate bench early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== ci: $$step"; \
	    if $(MAKE) -k --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(SIGNOFF_DIR) $(LAYOUT_DIR) $(STAMPS)

FORCE:
