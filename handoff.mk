# Hand-off of each level

# Top views from the routed layout and its parasitics, one corner a session
TOP_VIEWS := $(FLOW)/conure_vpu/views/conure_vpu.lef $(foreach corner,$(CORNERS),$(FLOW)/conure_vpu/views/conure_vpu_$(corner).lib)
$(FLOW)/conure_vpu/views.md5: $(FLOW)/conure_vpu/finish.odb $(FLOW)/conure_vpu/finish.spef flow/views.tcl \
		$(call level_inputs,conure_vpu) $(PAIR_VIEWS) FORCE
	@$(STAMP)
$(TOP_VIEWS) &: $(FLOW)/conure_vpu/views.md5
	@echo "views: conure_vpu"
	@mkdir -p $(FLOW)/conure_vpu/views
	@for corner in $(CORNERS); do \
		LEVEL=conure_vpu CORNER=$$corner STAGE_IN=$(FLOW)/conure_vpu/finish.odb PARASITICS=$(FLOW)/conure_vpu/finish.spef \
		STAGE_OUT=$(FLOW)/conure_vpu/views $(PNR) flow/views.tcl > $(FLOW)/conure_vpu/views/$$corner.log 2>&1 || \
		{ tail -20 $(FLOW)/conure_vpu/views/$$corner.log; exit 1; }; \
	done
conure_vpu-views: $(TOP_VIEWS)
.PHONY: conure_vpu-views

# Constraints of one mode without includes, read once on the finished layout
define sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(FLOW)/$(1)/finish.odb $(FLOW)/$(1)/finish.spef scripts/standalone_sdc.tcl \
		$(call level_inputs,$(1)) $(if $(filter conure_vpu,$(1)),$(PAIR_VIEWS))
	@echo "sdc: $(1) $(2)"
	@mkdir -p $$(@D)
	@LEVEL=$(1) MODE=$(2) STAGE_IN=$(FLOW)/$(1)/finish.odb PARASITICS=$(FLOW)/$(1)/finish.spef STAGE_OUT=$$@ \
		$$(PNR) scripts/standalone_sdc.tcl > $(FLOW)/$(1)/sdc_$(2).log 2>&1 || (tail -20 $(FLOW)/$(1)/sdc_$(2).log; exit 1)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call sdc_rule,$(level),$(mode)))))

# Copies of the GDS, netlist, parasitics and views
define copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	@cp $$< $$@
endef
handoff_sources = $(FLOW)/$(1)/$(1).gds $(FLOW)/$(1)/finish.v $(FLOW)/$(1)/finish.spef \
	$(if $(filter vpu_pair,$(1)),$(PAIR_VIEWS),$(TOP_VIEWS))
handoff_name = $(HANDOFF)/$(1)/$(patsubst finish.%,$(1).%,$(notdir $(2)))
handoff_files = $(foreach source,$(call handoff_sources,$(1)),$(call handoff_name,$(1),$(source))) \
	$(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
$(foreach level,$(LEVELS),$(foreach source,$(call handoff_sources,$(level)),\
	$(eval $(call copy_rule,$(call handoff_name,$(level),$(source)),$(source)))))

# Chain and phase definitions of both finished netlists. The rule of
# chain-defs is called with STAGE=finish, because its netlists are chosen
# when make reads the Makefile, before a clean build has any layout.
handoff-chains: $(FLOW)/vpu_pair/finish.v $(FLOW)/conure_vpu/finish.v
	@$(MAKE) --no-print-directory STAGE=finish $(HANDOFF)/scan_chains.json
handoff: handoff-chains

# Hold reports at FF and IR reports of the sign-off runs, each stamped with
# its run. Sign-off reads the hand-off, so this runs after make signoff.
handoff-reports:
	@python3 scripts/collect_signoff.py --signoff build/signoff --out $(HANDOFF) $(LEVELS)

# Integrator checks, on the hand-off folders alone
handoff-check:
	@$(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF) --tech $(PLATFORM)/KLayout/asap7.lyt \
		--logs build/handoff_check $(LEVELS)
.PHONY: handoff-chains handoff-reports handoff-check
