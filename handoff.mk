# Hand-off views for chip integration

.PHONY: views handoff-readback check-handoff chip-route-trial check-chip-route

HANDOFF_DIR := build/handoff
HANDOFF_SCRATCH := build/h_views
HANDOFF_MODES := func shift

# Run the hand-off sessions at a thread count of their own
# The stamps then hold the same command whatever THREADS the layout was built with.
HANDOFF_THREADS ?= 4
handoff_env = $(subst THREADS=$(THREADS),THREADS=$(HANDOFF_THREADS),$(call layout_env,$(1)))
handoff_out = $(HANDOFF_DIR)/$(design_$(1))
handoff_scratch = $(HANDOFF_SCRATCH)/$(design_$(1))
handoff_inputs_partition := $(STAMPS)/rxbf_partition.final.done
handoff_inputs_top := $(STAMPS)/rxbf_top.final.done $(STAMPS)/rxbf_partition.views.done

# Timing views: the partition's of the functional mode at each corner, the top's of each mode at each corner, a late
# and an early one
view_names_partition := $(VIEW_CORNERS)
view_names_top := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,max min,\
    $(mode)_$(corner)_$(side))))

# Top abstract, then one timing view for each mode and corner, each in a session of its own and from constraints
# without port drivers, as the partition's
$(eval $(call layout_rule,rxbf_top.abstract,flow/top/abstract.tcl,$(call handoff_env,top),$(handoff_inputs_top),$(call layout_out,top)/rxbf_top.lef,$(call layout_out,top)/abstract.log))
define top_view
$(eval $(call layout_rule,rxbf_top.view_$(1)_$(2),flow/top/abstract.tcl,$(call handoff_env,top) MODE=$(1) CORNER=$(2) RXBF_VIEW_SDC=1,$(handoff_inputs_top) constraints/rxbf_top_*.sdc $(GRADE_FILE) scripts/handoff_ports.tcl scripts/handoff_liberty.py,$(call layout_out,top)/rxbf_top_$(1)_$(2)_max.lib $(call layout_out,top)/rxbf_top_$(1)_$(2)_min.lib,$(call layout_out,top)/view_$(1)_$(2).log))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(mode),$(corner)))))
$(STAMPS)/rxbf_top.views.done: $(STAMPS)/rxbf_top.abstract.done \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(STAMPS)/rxbf_top.view_$(mode)_$(corner).done))
	cat $^ > $@

# Copy a built file into the hand-off when its contents change: $(call handoff_copy,NAME,SOURCE,TARGET,MADE_BY)
# MADE_BY is the rule's target that writes SOURCE, and the stamp reads SOURCE's contents after it.
define handoff_copy
$$(STAMPS)/handoff.$(1).inputs: $(4) FORCE
	$$(call content_stamp,$(2),cp $(2) $(3))

$(3): $$(STAMPS)/handoff.$(1).inputs
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# GDS, abstract and timing views of each level
handoff_views_partition := $(STAMPS)/rxbf_partition.views.done
handoff_views_top := $(STAMPS)/rxbf_top.views.done
define handoff_built
$(eval $(call handoff_copy,$(design_$(1)).gds,$(call layout_out,$(1))/final.gds,$(call handoff_out,$(1))/$(design_$(1)).gds,$(call layout_out,$(1))/final.gds))
$(eval $(call handoff_copy,$(design_$(1)).lef,$(call layout_out,$(1))/$(design_$(1)).lef,$(call handoff_out,$(1))/$(design_$(1)).lef,$(handoff_views_$(1))))
$(foreach view,$(view_names_$(1)),$(eval $(call handoff_copy,$(design_$(1)).lib_$(view),$(call layout_out,$(1))/$(design_$(1))_$(view).lib,$(call handoff_out,$(1))/$(design_$(1))_$(view).lib,$(handoff_views_$(1)))))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_built,$(level))))

# Netlists and parasitics of each level, written from its final layout
define handoff_written
$(eval $(call layout_rule,handoff.$(design_$(1)).netlist,scripts/handoff_netlist.tcl,$(call handoff_env,$(1)) LEVEL=$(design_$(1)) HANDOFF_DIR=$(call handoff_out,$(1)),$(handoff_inputs_$(1)),$(call handoff_out,$(1))/$(design_$(1)).v $(call handoff_out,$(1))/$(design_$(1))_lvs.v,$(call handoff_scratch,$(1))/netlist.log))
$(eval $(call layout_rule,handoff.$(design_$(1)).spef,scripts/handoff_spef.tcl,$(call handoff_env,$(1)) LEVEL=$(design_$(1)) HANDOFF_DIR=$(call handoff_out,$(1)),$(handoff_inputs_$(1)) constraints/$(design_$(1))_*.sdc $(GRADE_FILE),$(foreach corner,$(VIEW_CORNERS),$(call handoff_out,$(1))/$(design_$(1))_$(corner).spef),$(call handoff_scratch,$(1))/spef.log))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_written,$(level))))

# Constraints of each mode: written from the project's SDC on the final layout, read back in a session of their
# own, and handed off once the reading is clean and gives the same port slacks
# A mode whose constraints read the speed grade gets one file for each grade (LEVEL_MODE_GRADE.sdc), and a mode whose
# constraints don't gets one file for both (LEVEL_MODE.sdc). The partition's port budgets follow the grade's
# functional period in scan shift too. The writer stops where the constraints disagree with these lists.
sdc_grades_partition_func := $(GRADES)
sdc_grades_partition_shift := $(GRADES)
sdc_grades_top_func := $(GRADES)
sdc_grades_top_shift := both
sdc_tag = $(1)$(if $(filter-out both,$(2)),_$(2))
sdc_tags = $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(sdc_grades_$(1)_$(mode)),$(call sdc_tag,$(mode),$(grade))))

# $(call handoff_sdc,LEVEL,MODE,GRADE,TAG), GRADE 150, 165 or both, TAG the file's MODE or MODE_GRADE
define handoff_sdc
$(eval $(call layout_rule,handoff.$(design_$(1)).sdc_$(4),scripts/handoff_sdc.tcl,$(call handoff_env,$(1)) LEVEL=$(design_$(1)) MODE=$(2) GRADE=$(filter-out both,$(3)) HANDOFF_SDC=$(call handoff_scratch,$(1))/$(design_$(1))_$(4).sdc SLACK_FILE=$(call handoff_scratch,$(1))/$(design_$(1))_$(4)_source.tsv,$(handoff_inputs_$(1)) constraints/$(design_$(1))_*.sdc $(GRADE_FILE) $(SIGNOFF_HOME)/sdc.tcl scripts/handoff_ports.tcl,$(call handoff_scratch,$(1))/$(design_$(1))_$(4).sdc $(call handoff_scratch,$(1))/$(design_$(1))_$(4)_source.tsv,$(call handoff_scratch,$(1))/sdc_$(4).log))
$(eval $(call layout_rule,handoff.$(design_$(1)).sdc_read_$(4),scripts/handoff_sdc_read.tcl,$(call handoff_env,$(1)) LEVEL=$(design_$(1)) HANDOFF_SDC=$(call handoff_scratch,$(1))/$(design_$(1))_$(4).sdc SLACK_FILE=$(call handoff_scratch,$(1))/$(design_$(1))_$(4)_handoff.tsv,$(STAMPS)/handoff.$(design_$(1)).sdc_$(4).done scripts/handoff_ports.tcl,$(call handoff_scratch,$(1))/$(design_$(1))_$(4)_handoff.tsv,$(call handoff_scratch,$(1))/sdc_read_$(4).log))

$(call handoff_out,$(1))/$(design_$(1))_$(4).sdc: $(STAMPS)/handoff.$(design_$(1)).sdc_read_$(4).done scripts/handoff_sdc_check.py \
        scripts/grade_design.py
	@mkdir -p $$(@D)
	@echo "handoff: checking $(design_$(1))_$(4).sdc, report in $(call handoff_scratch,$(1))/sdc_check_$(4).txt"
	@python3 scripts/handoff_sdc_check.py --grade $(3) --sdc $(call handoff_scratch,$(1))/$(design_$(1))_$(4).sdc \
	    --log $(call handoff_scratch,$(1))/sdc_read_$(4).log \
	    --source $(call handoff_scratch,$(1))/$(design_$(1))_$(4)_source.tsv \
	    --handoff $(call handoff_scratch,$(1))/$(design_$(1))_$(4)_handoff.tsv \
	    > $(call handoff_scratch,$(1))/sdc_check_$(4).txt || { cat $(call handoff_scratch,$(1))/sdc_check_$(4).txt; exit 1; }
	cp $(call handoff_scratch,$(1))/$(design_$(1))_$(4).sdc $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(sdc_grades_$(level)_$(mode)),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(grade),$(call sdc_tag,$(mode),$(grade)))))))

# Every hand-off file of a level, the folder's guide to the grades, and its manifest
# The netlists and parasitics come with their stamps.
handoff_files = $(addprefix $(call handoff_out,$(1))/$(design_$(1)),.gds .lef \
    $(foreach view,$(view_names_$(1)),_$(view).lib) $(foreach tag,$(call sdc_tags,$(1)),_$(tag).sdc))
handoff_sdc_args = $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(sdc_grades_$(1)_$(mode)),--sdc $(mode):$(grade)))
define handoff_manifest
$(call handoff_out,$(1))/README.txt: $(foreach tag,$(call sdc_tags,$(1)),$(call handoff_out,$(1))/$(design_$(1))_$(tag).sdc) \
        scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --readme --level $(design_$(1)) --dir $(call handoff_out,$(1)) \
	    --layout-grade $(LAYOUT_GRADE) $(call handoff_sdc_args,$(1)) > $$@.new
	mv $$@.new $$@
$(call handoff_out,$(1))/MANIFEST.txt: $(call handoff_files,$(1)) $(call handoff_out,$(1))/README.txt \
        $(STAMPS)/handoff.$(design_$(1)).netlist.done $(STAMPS)/handoff.$(design_$(1)).spef.done scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --level $(design_$(1)) --dir $(call handoff_out,$(1)) --layout $(call layout_out,$(1)) \
	    $(call handoff_sdc_args,$(1)) > $$@.new
	mv $$@.new $$@
	@cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_manifest,$(level))))

views: $(foreach level,$(LEVELS),$(call handoff_out,$(level))/MANIFEST.txt)

# Read the top's views back as the chip would: the full layout and the chip with the block as a macro, each hand-off
# SDC and corner in sessions of their own, then compare each grade's set: its functional SDC and the shift SDC, with
# the abstract and timing views, which serve both grades
# The chip is timed in OpenSTA, which reads the late and the early view of a corner each for its own side. The
# layout tool's timer merges the two into one set of arcs.
HANDOFF_READBACK := $(HANDOFF_SCRATCH)/readback
CHIP_TIMING_RUN ?= sta -exit
READBACK_CORNERS := slow typ fast
READBACK_SDCS := $(call sdc_tags,top)
grade_sdc_tag = $(call sdc_tag,$(1),$(if $(filter $(2),$(sdc_grades_top_$(1))),$(2),both))
readback_env = $(call handoff_env,top) HANDOFF_DIR=$(call handoff_out,top) READBACK_DIR=$(HANDOFF_READBACK)
define readback_check
python3 scripts/handoff_readback.py --grade $(1) --lef $(call handoff_out,top)/rxbf_top.lef \
    --def $(call layout_out,top)/final.def --tech-lef $(TECH_LEF) \
    $(foreach mode,$(HANDOFF_MODES),--sdc $(mode):$(call handoff_out,top)/rxbf_top_$(call grade_sdc_tag,$(mode),$(1)).sdc) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READBACK_CORNERS), \
        --liberty $(call handoff_out,top)/rxbf_top_$(mode)_$(corner)_max.lib \
        --liberty $(call handoff_out,top)/rxbf_top_$(mode)_$(corner)_min.lib \
        --timing $(mode):$(corner):$(HANDOFF_READBACK)/flow_$(call grade_sdc_tag,$(mode),$(1))_$(corner).tsv:$(HANDOFF_READBACK)/chip_$(call grade_sdc_tag,$(mode),$(1))_$(corner).tsv \
        --facts $(HANDOFF_READBACK)/facts_$(call grade_sdc_tag,$(mode),$(1))_$(corner).txt \
        --log $(HANDOFF_READBACK)/chip_$(call grade_sdc_tag,$(mode),$(1))_$(corner).log \
        --log $(HANDOFF_READBACK)/time_$(call grade_sdc_tag,$(mode),$(1))_$(corner).log)) \
    | tee $(HANDOFF_READBACK)/readback_$(1).txt
endef
handoff-readback: views
	@mkdir -p $(HANDOFF_READBACK)
	@failed=0; for tag in $(READBACK_SDCS); do for corner in $(READBACK_CORNERS); do for step in flow chip time; do \
	    mode=$${tag%%_*}; grade=$${tag#$$mode}; grade=$${grade#_}; \
	    log=$(HANDOFF_READBACK)/$${step}_$${tag}_$$corner.log; \
	    run="$(timing_run)"; [ $$step = time ] && run="$(CHIP_TIMING_RUN)"; \
	    echo "handoff-readback: $$step session, rxbf_top_$$tag.sdc at $$corner, log in $$log"; \
	    $(readback_env) STEP=$$step MODE=$$mode GRADE=$$grade CORNER=$$corner $$run scripts/handoff_readback.tcl \
	        > $$log 2>&1 || \
	        { failed=1; echo "FAIL  handoff-readback: the $$step session, rxbf_top_$$tag.sdc at $$corner, stopped, log in $$log"; }; \
	done; done; done; \
	$(foreach grade,$(GRADES),echo "handoff-readback: the views at $(grade) MHz"; $(call readback_check,$(grade)) || failed=1;) \
	exit $$failed

# Bad views, each of which the read-back and the SDC check must fail on, at each grade
check-handoff: handoff-readback
	@for grade in $(GRADES); do \
	    GRADE=$$grade CASE_DIR=$(HANDOFF_SCRATCH)/cases LEF=$(call handoff_out,top)/rxbf_top.lef \
	        DEF=$(call layout_out,top)/final.def TECH_LEF=$(TECH_LEF) VIEW=$(call handoff_out,top)/rxbf_top_func_slow \
	        SDC=$(call handoff_out,top)/rxbf_top_func_$$grade.sdc READBACK_DIR=$(HANDOFF_READBACK) \
	        SCRATCH_DIR=$(call handoff_scratch,top) READBACK_ENV="$(readback_env)" TIMING_RUN="$(CHIP_TIMING_RUN)" \
	        tests/cases/handoff/expect_fail.sh || exit 1; \
	done

# Route the top's abstract as a macro in a chip die, held to its obstructions: nets to the signal pins of each side
# and to each supply tap; and the trial on an abstract with its Metal3 pins covered, which must stop
CHIP_ROUTE_DIR := $(HANDOFF_SCRATCH)/chip_route
chip_route_env = $(call handoff_env,top) ABSTRACT=$(call layout_out,top)/rxbf_top.lef
chip-route-trial: $(STAMPS)/rxbf_top.abstract.done scripts/chip_route_trial.tcl
	@mkdir -p $(CHIP_ROUTE_DIR)
	@echo "chip-route-trial: $(call layout_out,top)/rxbf_top.lef, log in $(CHIP_ROUTE_DIR)/chip_route.log"
	@$(chip_route_env) TRIAL_DIR=$(CHIP_ROUTE_DIR) $(layout_run) scripts/chip_route_trial.tcl \
	    > $(CHIP_ROUTE_DIR)/chip_route.log 2>&1 || { tail -n 30 $(CHIP_ROUTE_DIR)/chip_route.log; exit 1; }
	@grep -E '^(chip route|pin windows|block obstructions|pin entry):' $(CHIP_ROUTE_DIR)/chip_route.log
	@cat $(CHIP_ROUTE_DIR)/chip_route.txt
check-chip-route: $(STAMPS)/rxbf_top.abstract.done
	$(chip_route_env) LAYOUT_RUN="$(layout_run)" CASE_DIR=$(HANDOFF_SCRATCH)/cases/chip_route \
	    tests/cases/chip_route/expect_fail.sh
