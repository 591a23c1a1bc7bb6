# Conure-VPU implementation

include tools/tools.mk

FLOW := build/flow
LEVELS := vpu_pair conure_vpu
MODES := func shift capture
CORNERS := SS TT FF
RTL := $(wildcard rtl/*.sv)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Stages after synthesis, each reading the database of the one before it.
# Clock tree, routing and finishing will follow place in this list.
STAGES := floorplan power_grid scan_swap global_place scan_stitch place
previous_floorplan := synth.v
previous_power_grid := floorplan.odb
previous_scan_swap := power_grid.odb
previous_global_place := scan_swap.odb
previous_scan_stitch := global_place.odb
previous_place := scan_stitch.odb

.PHONY: all synth place images ci-flow check-floorplan signoff-early FORCE
.DELETE_ON_ERROR:
all: place images

# A stage runs again only when the content of its inputs changes, not their
# dates. Each stage keeps the md5 sums of its inputs in a stamp, which is
# rewritten only when a sum differs.
STAMP = mkdir -p $(@D) && md5sum $(filter-out FORCE,$^) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Inputs of every stage of a level, and the scripts of one stage
level_inputs = flow/$(1).cfg.tcl flow/libs.tcl flow/setup.tcl $(wildcard constraints/$(1)_*.sdc)
stage_scripts = flow/$(2).tcl $(wildcard flow/$(1)_$(2).tcl) $(if $(filter power_grid,$(2)),flow/$(1)_grid.tcl)

# One stage of one level: level, stage, extra inputs
define stage_rule
$(FLOW)/$(1)/$(2).md5: $(FLOW)/$(1)/$(previous_$(2)) $(call stage_scripts,$(1),$(2)) $(call level_inputs,$(1)) $(3) FORCE
	@$$(STAMP)
$(FLOW)/$(1)/$(2).odb: $(FLOW)/$(1)/$(2).md5
	@echo "$(2): $(1)"
	@LEVEL=$(1) STAGE_IN=$(FLOW)/$(1)/$(previous_$(2)) STAGE_OUT=$$@ $$(PNR) flow/$(2).tcl > $(FLOW)/$(1)/$(2).log 2>&1 || \
		(tail -20 $(FLOW)/$(1)/$(2).log; exit 1)
endef

# Synthesis, stages, checks and picture of one level: level, extra inputs
define level_rules
$(FLOW)/$(1)/synth.md5: $(RTL) $(call level_inputs,$(1)) tools/synthesize.tcl $(2) FORCE
	@$$(STAMP)
$(FLOW)/$(1)/synth.v: $(FLOW)/$(1)/synth.md5
	@echo "synthesis: $(1)"
	@$$(SYNTHESIZE) $(1) $(FLOW)/$(1) > $(FLOW)/$(1)/synth.log 2>&1 || (tail -20 $(FLOW)/$(1)/synth.log; exit 1)
	@grep "^synthesize:" $(FLOW)/$(1)/synth.log

$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(1),$(stage),$(if $(filter floorplan,$(stage)),$(2)))))
$(FLOW)/$(1)/place.def: $(FLOW)/$(1)/place.odb

# Constraint, macro and supply checks in every mode, after the scan stitch
$(FLOW)/$(1)/check_%.json: $(FLOW)/$(1)/scan_stitch.odb flow/check.tcl tools/hooks/run_checks.tcl
	@echo "check $$*: $(1)"
	@LEVEL=$(1) MODE=$$* CHECK_HOOK=tools/hooks/run_checks.tcl STAGE_IN=$$< STAGE_OUT=$$@ \
		$$(PNR_RECORD) $$@ flow/check.tcl > $(FLOW)/$(1)/check_$$*.log 2>&1 || \
		(grep -v "^\[" $(FLOW)/$(1)/check_$$*.log | tail -30; rm -f $$@; exit 1)
	@grep "^  \|^check:" $(FLOW)/$(1)/check_$$*.log

# Floorplan and scan targets on the placed database
$(FLOW)/$(1)/check_floorplan.log: $(FLOW)/$(1)/place.odb scripts/check_floorplan.tcl $(call level_inputs,$(1))
	@LEVEL=$(1) STAGE_IN=$$< $$(PNR) scripts/check_floorplan.tcl > $$@.new 2>&1; \
		status=$$$$?; grep -v "^\[\|^read \|^generated-by" $$@.new; mv $$@.new $$@; exit $$$$status

# Picture of the placed level
runs/$(1)_place.png: $(FLOW)/$(1)/place.def flow/image.tcl flow/$(1).cfg.tcl
	@echo "picture: $(1)"
	@mkdir -p runs
	@LEVEL=$(1) STAGE_IN=$$< STAGE_OUT=$$@ $(PICTURE) flow/image.tcl > $(FLOW)/$(1)/image.log 2>&1

$(1)-synth: $(FLOW)/$(1)/synth.v
$(1)-place: $(FLOW)/$(1)/place.odb
$(1)-check: $(foreach mode,$(MODES),$(FLOW)/$(1)/check_$(mode).json) $(FLOW)/$(1)/check_floorplan.log
.PHONY: $(1)-synth $(1)-place $(1)-check
endef

# The top places the partition as a hard macro, from its abstract and its
# timing views
PAIR_VIEWS := $(FLOW)/vpu_pair/views/vpu_pair.lef $(foreach corner,$(CORNERS),$(FLOW)/vpu_pair/views/vpu_pair_$(corner).lib)
$(eval $(call level_rules,vpu_pair,))
$(eval $(call level_rules,conure_vpu,$(PAIR_VIEWS)))

# Partition views, one corner a session
$(FLOW)/vpu_pair/views.md5: $(FLOW)/vpu_pair/place.odb flow/abstract.tcl $(call level_inputs,vpu_pair) FORCE
	@$(STAMP)
$(PAIR_VIEWS) &: $(FLOW)/vpu_pair/views.md5
	@echo "views: vpu_pair"
	@mkdir -p $(FLOW)/vpu_pair/views
	@for corner in $(CORNERS); do \
		LEVEL=vpu_pair CORNER=$$corner STAGE_IN=$(FLOW)/vpu_pair/place.odb STAGE_OUT=$(FLOW)/vpu_pair/views \
		$(PNR) flow/abstract.tcl > $(FLOW)/vpu_pair/views/$$corner.log 2>&1 || exit 1; \
	done

synth: $(foreach level,$(LEVELS),$(level)-synth)
place: $(foreach level,$(LEVELS),$(level)-place)
images: $(foreach level,$(LEVELS),runs/$(level)_place.png)
check-floorplan: $(foreach level,$(LEVELS),$(FLOW)/$(level)/check_floorplan.log)

# CI: the partition through global placement and the scan stitch, checked
# in every mode, then legalized for the floorplan and scan check
ci-flow: vpu_pair-check

# Early sign-off of each placed level: constraints and taps, before routing
signoff-early: $(foreach level,$(LEVELS),$(FLOW)/$(level)/place.def)
	signoff run signoff/vpu_pair.toml --early $(FLOW)/vpu_pair/place.def
	signoff run signoff/conure_vpu.toml --early $(FLOW)/conure_vpu/place.def
