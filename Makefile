# Conure-VPU implementation

include tools/tools.mk

FLOW := build/flow
LEVELS := vpu_pair conure_vpu
MODES := func shift capture
CORNERS := SS TT FF
RTL := $(wildcard rtl/*.sv)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Stages after synthesis, each reading the database of the one before it
STAGES := floorplan power_grid scan_swap global_place scan_stitch place cts route eco eco_test eco_final reroute finish
previous_floorplan := synth.v
previous_power_grid := floorplan.odb
previous_scan_swap := power_grid.odb
previous_global_place := scan_swap.odb
previous_scan_stitch := global_place.odb
previous_place := scan_stitch.odb
previous_cts := place.odb
previous_route := cts.odb
previous_eco := route.odb
previous_eco_test := eco.odb
previous_eco_final := eco_test.odb
previous_reroute := eco_final.odb
previous_finish := reroute.odb
TIMED_STAGES := cts route eco eco_test eco_final reroute finish

.PHONY: all synth place cts route gds views handoff images reports ci ci-flow ci-top-flow ci-equivalence ci-top-synth check-floorplan signoff-early FORCE
.DELETE_ON_ERROR:
all: handoff images pictures reports

# A stage runs again only when the content of its inputs changes, not their
# dates. Each stage keeps the md5 sums of its inputs in a stamp, which is
# rewritten only when a sum differs.
STAMP = mkdir -p $(@D) && md5sum $(filter-out FORCE,$^) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Inputs of every stage of a level, and the scripts of one stage
level_inputs = flow/$(1).cfg.tcl flow/libs.tcl flow/setup.tcl $(wildcard constraints/$(1)_*.sdc)
stage_scripts = flow/$(2).tcl $(wildcard flow/$(1)_$(2).tcl) $(if $(filter power_grid,$(2)),flow/$(1)_grid.tcl) \
	$(if $(filter $(TIMED_STAGES),$(2)),flow/report.tcl) $(if $(filter eco_test eco_final,$(2)),flow/eco.tcl)

# Files of a level that the GDS merge reads, listed by the flow's settings.
# The merge needs a Python with KLayout's module.
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
level_list = $(shell echo 'source flow/$(1).cfg.tcl; source flow/libs.tcl; puts [join [$(2)]]' | tclsh)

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
$(FLOW)/$(1)/finish.def $(FLOW)/$(1)/finish.v $(FLOW)/$(1)/finish.spef: $(FLOW)/$(1)/finish.odb

# GDS: the kit's cells, empty fake memories and the hardened blocks' GDS
$(FLOW)/$(1)/$(1).gds: $(FLOW)/$(1)/finish.def $(FLOW)/$(1)/finish.odb scripts/merge_gds.py flow/$(1).cfg.tcl flow/libs.tcl $(3)
	@echo "gds: $(1)"
	@$$(PYTHON_EXE) scripts/merge_gds.py --def $$< --top $(1) --tech $(PLATFORM)/KLayout/asap7.lyt \
		$$(foreach file,$$(call level_list,$(1),lef_files),--lef $$(file)) \
		$$(foreach file,$$(call level_list,$(1),gds_files),--gds $$(file)) \
		$(foreach block,$(3),--block $(notdir $(basename $(block)))=$(block)) \
		--allow-empty 'fake.*' --out $$@ > $(FLOW)/$(1)/gds.log 2>&1 || (tail -20 $(FLOW)/$(1)/gds.log; exit 1)
	@grep "^merge_gds: wrote\|stays empty" $(FLOW)/$(1)/gds.log

# Clock insertion delay and skew by domain on the finished level
$(FLOW)/$(1)/clock_report.log: $(FLOW)/$(1)/finish.odb $(FLOW)/$(1)/finish.spef scripts/clock_report.tcl flow/report.tcl $(4)
	@echo "clock report: $(1)"
	@LEVEL=$(1) STAGE_IN=$$< PARASITICS=$(FLOW)/$(1)/finish.spef $(if $(4),INNER_REPORT=$(4)) \
		$$(PNR) scripts/clock_report.tcl > $$@.new 2>&1 || (tail -20 $$@.new; exit 1)
	@mv $$@.new $$@
	@grep "^clock_report:" $$@

# Worst setup and hold of the finished level, one session for each mode and
# corner
$(FLOW)/$(1)/timing_%.log: $(FLOW)/$(1)/finish.odb $(FLOW)/$(1)/finish.spef scripts/mode_timing.tcl $(call level_inputs,$(1))
	@LEVEL=$(1) STAGE_IN=$$< PARASITICS=$(FLOW)/$(1)/finish.spef MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
		$$(PNR) scripts/mode_timing.tcl > $$@.new 2>&1 || (tail -20 $$@.new; exit 1)
	@mv $$@.new $$@
	@grep "^timing:" $$@

# Picture of the routed level
runs/$(1)_route.png: $(FLOW)/$(1)/finish.def flow/route_image.tcl flow/$(1).cfg.tcl
	@echo "routed picture: $(1)"
	@mkdir -p runs
	@LEVEL=$(1) STAGE_IN=$$< STAGE_OUT=$$@ $(PICTURE) flow/route_image.tcl > $(FLOW)/$(1)/route_image.log 2>&1

$(1)-reports: $(FLOW)/$(1)/clock_report.log $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW)/$(1)/timing_$(mode)_$(corner).log))
.PHONY: $(1)-reports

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
$(1)-cts: $(FLOW)/$(1)/cts.odb
$(1)-route: $(FLOW)/$(1)/reroute.odb
$(1)-gds: $(FLOW)/$(1)/$(1).gds
$(1)-check: $(foreach mode,$(MODES),$(FLOW)/$(1)/check_$(mode).json) $(FLOW)/$(1)/check_floorplan.log
.PHONY: $(1)-synth $(1)-place $(1)-check $(1)-cts $(1)-route $(1)-gds
endef

# The top places the partition as a hard macro, from the abstract and the
# timing views of the finished partition, and merges its GDS
HANDOFF := build/handoff
PAIR_VIEWS := $(FLOW)/vpu_pair/views/vpu_pair.lef $(foreach corner,$(CORNERS),$(FLOW)/vpu_pair/views/vpu_pair_$(corner).lib)
$(eval $(call level_rules,vpu_pair,,,))
$(eval $(call level_rules,conure_vpu,$(PAIR_VIEWS),$(FLOW)/vpu_pair/vpu_pair.gds,$(FLOW)/vpu_pair/clock_report.log))

# Partition views from the routed layout and its parasitics, one corner a
# session. The abstract's supply pins follow the top's M6 straps.
$(FLOW)/vpu_pair/views.md5: $(FLOW)/vpu_pair/finish.odb $(FLOW)/vpu_pair/finish.spef flow/abstract.tcl $(call level_inputs,vpu_pair) \
		flow/conure_vpu.cfg.tcl FORCE
	@$(STAMP)
$(PAIR_VIEWS) &: $(FLOW)/vpu_pair/views.md5
	@echo "views: vpu_pair"
	@mkdir -p $(FLOW)/vpu_pair/views
	@for corner in $(CORNERS); do \
		LEVEL=vpu_pair CORNER=$$corner STAGE_IN=$(FLOW)/vpu_pair/finish.odb PARASITICS=$(FLOW)/vpu_pair/finish.spef \
		STAGE_OUT=$(FLOW)/vpu_pair/views $(PNR) flow/abstract.tcl > $(FLOW)/vpu_pair/views/$$corner.log 2>&1 || exit 1; \
	done

# Hand-off of each level: GDS, scan-inserted netlist, parasitics, views and
# standalone constraints of every mode, and the chain definitions
include handoff.mk

synth: $(foreach level,$(LEVELS),$(level)-synth)
place: $(foreach level,$(LEVELS),$(level)-place)
cts: $(foreach level,$(LEVELS),$(level)-cts)
route: $(foreach level,$(LEVELS),$(level)-route)
gds: $(foreach level,$(LEVELS),$(level)-gds)
views: $(PAIR_VIEWS)
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
reports: $(foreach level,$(LEVELS),$(level)-reports)
images: $(foreach level,$(LEVELS),runs/$(level)_place.png runs/$(level)_route.png)
check-floorplan: $(foreach level,$(LEVELS),$(FLOW)/$(level)/check_floorplan.log)

# CI: the partition through global placement and the scan stitch, checked
# in every mode, then legalized for the floorplan and scan check; the top
# placed around the finished partition's views, for the floorplan, grid and
# scan check
ci-flow: vpu_pair-check
ci-top-flow: $(FLOW)/conure_vpu/check_floorplan.log

# Netlist of a placed level, written from its database
$(FLOW)/%/place.v: $(FLOW)/%/place.odb flow/netlist.tcl
	@echo "netlist: $*"
	@LEVEL=$* STAGE_IN=$< STAGE_OUT=$@ $(PNR) flow/netlist.tcl > $(FLOW)/$*/netlist.log 2>&1 || \
		(tail -20 $(FLOW)/$*/netlist.log; exit 1)

# CI: the placed partition netlist proved equal to its RTL, with the scan
# enable held off and the scan outputs, which the RTL ties low, left out. The
# scan flops' enable pins come from the scan-enable register, which has no
# reset and may power up set, so that the chains shift at the first edge;
# they are tied low in the copy that is proved, and that first edge is not
# covered.
ci-equivalence: $(FLOW)/vpu_pair/place.v
	@$(EQUIVALENCE) --hold scan_en=0 --remove scan_out --tie-pin 'SDFH*/SE' vpu_pair $< build/ci/equivalence

# CI: the top synthesized with its partitions as black boxes and without
# their views, so that its constraints are judged early without a partition
# layout
CI_TOP := build/ci/conure_vpu_synth
ci-top-synth: $(RTL) $(wildcard constraints/conure_vpu_*.sdc) flow/conure_vpu.cfg.tcl flow/libs.tcl tools/synthesize.tcl
	@mkdir -p $(CI_TOP)
	@echo "synthesis: conure_vpu, partitions as black boxes"
	@BLACK_BOX_PARTITIONS=1 $(SYNTHESIZE) conure_vpu $(CI_TOP) > $(CI_TOP)/synth.log 2>&1 || (tail -20 $(CI_TOP)/synth.log; exit 1)

# CI: every check of tests/ci.sh
ci:
	@tests/ci.sh

# Unit tests of the units and levels in Verilator, and in four states; each
# script runs and the target fails if any of them fails
UNIT_TESTS := tests/unit/run_pair.sh tests/unit/run_fma.sh tests/unit/run_seq.sh tests/unit/run_top_units.sh
.PHONY: unit unit-four-state
unit unit-four-state:
	@status=0; \
	for script in $(if $(filter unit,$@),$(UNIT_TESTS),$(UNIT_FOUR_STATE)); do \
		log=build/unit/$$(basename $$script .sh).log; mkdir -p build/unit; \
		if bash $$script > $$log 2>&1; then echo "$@: $$script passed"; \
		else echo "$@: $$script FAILED, log $$log"; tail -20 $$log; status=1; fi; \
	done; \
	exit $$status

# IR estimate of a level's grid at its placed or finished stage, with the
# instance powers of an earlier sign-off power run and the feed points of a
# [power] include. The solver of the place-and-route tool spreads a macro's
# current differently from sign-off's, so the estimate runs in OpenROAD.
ESTIMATE := build/estimate
IR_LEVEL ?= conure_vpu
IR_STAGE ?= place
IR_POWER ?= build/signoff/$(IR_LEVEL)/power/instances.tsv
IR_SOURCES ?= signoff/$(IR_LEVEL)_func_power.toml
IR_NAME ?= $(IR_LEVEL)_$(IR_STAGE)
IR_CHANGES ?=
.PHONY: ir-estimate
ir-estimate: $(FLOW)/$(IR_LEVEL)/$(IR_STAGE).def
	@mkdir -p $(ESTIMATE)/$(IR_NAME)
	@python3 scripts/ir_whatif.py --power $(IR_POWER) --sources $(IR_SOURCES) $(IR_CHANGES) \
		--out $(ESTIMATE)/$(IR_NAME)/data.tcl
	@LEVEL=$(IR_LEVEL) STAGE_IN=$< IR_DATA=$(ESTIMATE)/$(IR_NAME)/data.tcl IR_OUT=$(ESTIMATE)/$(IR_NAME) \
		openroad -no_init -no_splash -threads 4 -exit scripts/ir_whatif.tcl > $(ESTIMATE)/$(IR_NAME)/ir.log 2>&1 || \
		(tail -20 $(ESTIMATE)/$(IR_NAME)/ir.log; exit 1)
	@grep "^ir_whatif:" $(ESTIMATE)/$(IR_NAME)/ir.log

# Early sign-off of each placed level: constraints and taps, before routing
signoff-early: $(foreach level,$(LEVELS),$(FLOW)/$(level)/place.def)
	signoff run signoff/vpu_pair.toml --early $(FLOW)/vpu_pair/place.def
	signoff run signoff/conure_vpu.toml --early $(FLOW)/conure_vpu/place.def

# Netlist checks and targets that sign-off does not measure: chain
# definitions, scan shift and capture, four-state reset, flat timing, and
# area and clock targets. Each runs on the latest stage of each level that
# has a database, or on STAGE (both levels), PAIR_STAGE or TOP_STAGE. None
# of them starts a flow stage.
VERIFY := build/verify
VERIFY_STAGES := place cts route eco finish
TREE_STAGES := cts route eco finish
latest_stage = $(lastword $(foreach stage,$(VERIFY_STAGES),$(if $(wildcard $(FLOW)/$(1)/$(stage).odb),$(stage))))
PAIR_STAGE ?= $(or $(STAGE),$(call latest_stage,vpu_pair))
TOP_STAGE ?= $(or $(STAGE),$(call latest_stage,conure_vpu))
PAIR_NETLIST := $(VERIFY)/netlist/vpu_pair.$(PAIR_STAGE).v
TOP_NETLIST := $(VERIFY)/netlist/conure_vpu.$(TOP_STAGE).v
CHAIN_DEFS := $(HANDOFF)/scan_chains.json
SEED ?= 1
VERIFY_TARGETS := chain-defs scan-sim scan-sim-bad xsim xsim-bad flat-timing targets
.PHONY: $(VERIFY_TARGETS) verify-stages
.PRECIOUS: $(VERIFY)/netlist/%.md5 $(VERIFY)/netlist/%.v $(VERIFY)/parasitics/%.spef
$(VERIFY_TARGETS) $(CHAIN_DEFS): THREADS := 4
$(VERIFY)/netlist/%.v: THREADS := 4
$(VERIFY)/parasitics/%.spef: THREADS := 4

verify-stages:
	@test -n "$(PAIR_STAGE)" -a -n "$(TOP_STAGE)" || (echo "verify: no placed database of both levels"; exit 1)
	@echo "verify: vpu_pair at $(PAIR_STAGE), conure_vpu at $(TOP_STAGE)"

# A level's database at one stage, stamped by content (% is LEVEL.STAGE)
verify_database = $(FLOW)/$(word 1,$(subst ., ,$(1)))/$(word 2,$(subst ., ,$(1))).odb
$(VERIFY)/netlist/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(call verify_database,$*) > $@.new || (rm -f $@.new; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist of a level at a stage: the finished netlist as written, or one
# written from the stage's database
$(VERIFY)/netlist/%.v: $(VERIFY)/netlist/%.md5 scripts/stage_netlist.tcl
	@echo "verify: netlist $*"
	@if [ "$(word 2,$(subst ., ,$*))" = finish ]; then cp $(FLOW)/$(subst .,/,$*).v $@; else \
		LEVEL=$(word 1,$(subst ., ,$*)) STAGE_IN=$(call verify_database,$*) STAGE_OUT=$@ \
		$(PNR) scripts/stage_netlist.tcl > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1); fi

# Parasitics of a level at a stage: extracted after the finish, estimated
# from placement before it
$(VERIFY)/parasitics/%.spef: $(VERIFY)/netlist/%.md5 scripts/estimate_parasitics.tcl
	@mkdir -p $(@D)
	@if [ "$(word 2,$(subst ., ,$*))" = finish ]; then cp $(FLOW)/$(subst .,/,$*).spef $@; else \
		LEVEL=$(word 1,$(subst ., ,$*)) STAGE_IN=$(call verify_database,$*) STAGE_OUT=$@ \
		$(PNR) scripts/estimate_parasitics.tcl > $(@:.spef=.log) 2>&1 || (tail -20 $(@:.spef=.log); exit 1); fi

# Chain and phase definitions, traced in both netlists; chain-defs also
# refreshes the committed copy
$(CHAIN_DEFS): $(PAIR_NETLIST) $(TOP_NETLIST) scripts/chain_defs.py scripts/gate_netlist.py
	@python3 scripts/chain_defs.py --top $(TOP_NETLIST) --partition $(PAIR_NETLIST) \
		--top-chains $(FLOW)/conure_vpu/scan_stitch.chains --partition-chains $(FLOW)/vpu_pair/scan_stitch.chains \
		--json $@ --rst $(HANDOFF)/scan_chains.rst > $(VERIFY)/chain_defs.log 2>&1; \
		status=$$?; grep -v "^chain_defs: scan_in" $(VERIFY)/chain_defs.log; \
		if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
chain-defs: verify-stages $(CHAIN_DEFS)
	@cp $(HANDOFF)/scan_chains.rst doc/scan_chains.rst
	@echo "chain_defs: copied $(HANDOFF)/scan_chains.rst to doc/scan_chains.rst"

# Scan shift and capture through every chain, on the partition alone and on
# the top with four partitions; scan-sim-bad swaps two flops and must fail
scan-sim: verify-stages $(CHAIN_DEFS)
	@SEED=$(SEED) tests/scan/run.sh $(TOP_NETLIST) $(PAIR_NETLIST) $(CHAIN_DEFS) $(VERIFY)/scan
scan-sim-bad: verify-stages $(CHAIN_DEFS)
	@SEED=$(SEED) tests/scan/run.sh $(TOP_NETLIST) $(PAIR_NETLIST) $(CHAIN_DEFS) $(VERIFY)/scan_bad --bad

# Four-state reset check; xsim-bad keeps one valid register out of reset
# and must fail
xsim: verify-stages $(PAIR_NETLIST) $(TOP_NETLIST)
	@SEED=$(SEED) tests/xsim/run.sh $(TOP_NETLIST) $(PAIR_NETLIST) $(VERIFY)/xsim
xsim-bad: verify-stages $(PAIR_NETLIST) $(TOP_NETLIST)
	@SEED=$(SEED) tests/xsim/run.sh $(TOP_NETLIST) $(PAIR_NETLIST) $(VERIFY)/xsim_bad --bad

# Flat timing of the top with four partitions, one session for each mode and
# corner; clocks stay ideal until the top has a tree
FLAT_CORNERS := SS FF
PAIR_PARASITICS := $(VERIFY)/parasitics/vpu_pair.$(PAIR_STAGE).spef
TOP_PARASITICS := $(VERIFY)/parasitics/conure_vpu.$(TOP_STAGE).spef
flat-timing: verify-stages $(PAIR_NETLIST) $(TOP_NETLIST) $(PAIR_PARASITICS) $(TOP_PARASITICS) scripts/flat_timing.tcl
	@mkdir -p $(VERIFY)/timing
	@for mode in $(MODES); do for corner in $(FLAT_CORNERS); do \
		MODE=$$mode CORNER=$$corner TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PAIR_NETLIST) \
		TOP_PARASITICS=$(TOP_PARASITICS) PARTITION_PARASITICS=$(PAIR_PARASITICS) \
		PARASITICS_SOURCE="$(if $(filter finish,$(PAIR_STAGE)),extracted,estimated from placement) for vpu_pair at $(PAIR_STAGE), $(if $(filter finish,$(TOP_STAGE)),extracted,estimated from placement) for conure_vpu at $(TOP_STAGE)" \
		CLOCKS=$(if $(filter $(TREE_STAGES),$(TOP_STAGE)),propagated,ideal) \
		$(PNR) scripts/flat_timing.tcl > $(VERIFY)/timing/flat_$${mode}_$${corner}.log 2>&1 || \
		{ tail -20 $(VERIFY)/timing/flat_$${mode}_$${corner}.log; exit 1; }; \
		grep "^flat_timing: $$mode \+$$corner setup" $(VERIFY)/timing/flat_$${mode}_$${corner}.log; \
	done; done
	@grep -h "^flat_timing: func SS, clocks" $(VERIFY)/timing/flat_func_SS.log
	@grep -h "^flat_timing: func .. clock skew" $(VERIFY)/timing/flat_func_SS.log $(VERIFY)/timing/flat_func_FF.log

# Area and clock targets of each level, the partition first, whose clock
# latencies the top adds to its pins
targets: verify-stages
	@mkdir -p $(VERIFY)/targets
	@status=0; \
	for level in vpu_pair conure_vpu; do \
		stage=$$([ $$level = vpu_pair ] && echo $(PAIR_STAGE) || echo $(TOP_STAGE)); \
		inner=$$([ $$level = conure_vpu ] && echo $(VERIFY)/targets/vpu_pair.log); \
		LEVEL=$$level STAGE_IN=$(FLOW)/$$level/$$stage.odb INNER=$$inner \
		PARASITICS=$$([ $$stage = finish ] && echo $(FLOW)/$$level/finish.spef) \
		$(PNR) scripts/targets.tcl > $(VERIFY)/targets/$$level.log.new 2>&1 || status=1; \
		mv $(VERIFY)/targets/$$level.log.new $(VERIFY)/targets/$$level.log; \
		grep "^targets:" $(VERIFY)/targets/$$level.log; \
	done; exit $$status

# Feed points and workloads of the IR runs, written again from the finished
# layouts by the commands on the second line of each include. Each of the
# top's includes takes the partition's power from the partition's run in the
# same workload. Left to itself, sign-off counts a partition at the power of
# its latest run, whichever workload that was.
POWER_INCLUDES := $(foreach level,$(LEVELS),$(foreach power,func shift,signoff/$(level)_$(power)_power.toml)) \
	signoff/conure_vpu_single_power.toml
power-includes-%:
	@sed -n 2p $(filter %$*_power.toml,$(POWER_INCLUDES)) | sed 's/^# //' | sh -e

# Sign-off of every level in each power workload from this checkout, the
# partition first because the top reads its views and its runs' power, then
# the top's IR with a single bump row (whose miss is listed in pending, so
# only an unlisted failure counts), the project's own netlist checks,
# the flat IR analysis of the strip and the hand-off reports. The two
# workloads of a level run side by side, each whole run in its own folder
# under build/signoff with its log beside it.
# The recipe names make through SUBMAKE, not MAKE, because make runs any
# line that names MAKE even under -n, and this line starts sign-off runs.
SUBMAKE = $(MAKE)
signoff: handoff
	@mkdir -p build/signoff; status=0; \
	$(SUBMAKE) power-includes-vpu_pair_func power-includes-vpu_pair_shift || status=1; \
	signoff run signoff/vpu_pair.toml --out build/signoff/vpu_pair -j 4 > build/signoff/vpu_pair.log 2>&1 & func=$$!; \
	signoff run signoff/vpu_pair.toml -D power=shift --out build/signoff/vpu_pair_shift -j 4 > build/signoff/vpu_pair_shift.log 2>&1 & shift=$$!; \
	wait $$func || status=1; wait $$shift || status=1; \
	tail -1 build/signoff/vpu_pair.log build/signoff/vpu_pair_shift.log; \
	$(SUBMAKE) power-includes-conure_vpu_func power-includes-conure_vpu_shift || status=1; \
	$(SUBMAKE) power-includes-conure_vpu_single || status=1; \
	signoff run signoff/conure_vpu.toml --out build/signoff/conure_vpu -j 4 > build/signoff/conure_vpu.log 2>&1 & func=$$!; \
	signoff run signoff/conure_vpu.toml -D power=shift --out build/signoff/conure_vpu_shift -j 4 > build/signoff/conure_vpu_shift.log 2>&1 & shift=$$!; \
	signoff run signoff/conure_vpu_single.toml -D power=single --only power,ir --out build/signoff/conure_vpu_single -j 4 \
		> build/signoff/conure_vpu_single.log 2>&1 & single=$$!; \
	wait $$func || status=1; wait $$shift || status=1; wait $$single; \
	tail -1 build/signoff/conure_vpu.log build/signoff/conure_vpu_shift.log build/signoff/conure_vpu_single.log; \
	python3 scripts/listed_misses.py build/signoff/conure_vpu_single/report.json || status=1; \
	$(SUBMAKE) -k -j 3 scan-sim xsim flat-timing flat-ir flat-ir-single targets handoff-reports || status=1; \
	exit $$status
.PHONY: signoff

# Layout pictures of each finished level: placement by unit, signal routing
# and supply grid. The top draws its partitions from the partition's DEF.
PICTURE_KINDS := placement routing grid
level_pictures = $(foreach kind,$(PICTURE_KINDS),runs/$(1)_$(kind).png)

# Pictures of one level: level, DEF of its partition
define picture_rules
$(call level_pictures,$(1)): runs/$(1)_%.png: $(FLOW)/$(1)/finish.def scripts/layout_pictures.py $(2)
	@echo "$$* picture: $(1)"
	@mkdir -p runs
	@$$(PYTHON_EXE) scripts/layout_pictures.py --def $$< --picture $$* --out $$@ \
		$$(foreach file,$$(call level_list,$(1),lef_files) $(if $(2),$$(call level_list,vpu_pair,lef_files)),--lef $$(file)) \
		$(if $(2),--block vpu_pair=$(2)) > $(FLOW)/$(1)/picture_$$*.log 2>&1 || (tail -20 $(FLOW)/$(1)/picture_$$*.log; exit 1)
	@grep "^layout_pictures: wrote" $(FLOW)/$(1)/picture_$$*.log
endef
$(eval $(call picture_rules,vpu_pair,))
$(eval $(call picture_rules,conure_vpu,$(FLOW)/vpu_pair/finish.def))

pictures: $(foreach level,$(LEVELS),$(call level_pictures,$(level)))
.PHONY: pictures

# Flat IR drop of the strip: the top's grid and the grids of its four
# partitions solved as one network per rail, each level's cells at the power
# of its own sign-off run, in the func, shift and single-row cases. The dumps
# come from the finished databases, or with FLAT_IR_INPUT=signoff from the
# DEF that the sign-off runs read. flat-ir-bad removes the M5-M6 vias over
# u_pair0 and must fail.
FLAT_IR := $(VERIFY)/flat_ir
FLAT_IR_INPUT ?= finish
FLAT_IR_OPTIONS ?=
flat_ir_layout = $(if $(filter signoff,$(FLAT_IR_INPUT)),build/signoff/$(1)/layout/final.def,$(FLOW)/$(1)/finish.odb)
FLAT_IR_SOLVE = OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 scripts/flat_ir.py
.PHONY: flat-ir flat-ir-single flat-ir-bad flat-ir-dumps
flat-ir-dumps: THREADS := 4
flat-ir-dumps:
	@mkdir -p $(FLAT_IR)
	@for level in $(LEVELS); do \
		layout=$$([ $$level = vpu_pair ] && echo $(call flat_ir_layout,vpu_pair) || echo $(call flat_ir_layout,conure_vpu)); \
		LEVEL=$$level STAGE_IN=$$layout STAGE_OUT=$(FLAT_IR)/$$level.dump \
		$(PNR) scripts/flat_ir_dump.tcl > $(FLAT_IR)/$$level.dump.log 2>&1 || \
		{ tail -20 $(FLAT_IR)/$$level.dump.log; exit 1; }; \
		grep "^flat_ir_dump:" $(FLAT_IR)/$$level.dump.log; \
	done
flat-ir: flat-ir-dumps
	@$(FLAT_IR_SOLVE) --out $(FLAT_IR) $(FLAT_IR_OPTIONS)
# The single bump row with each register file at the specification's 1.5 mW,
# which sign-off cannot set (it counts each register file at its view's
# power). This case decides the exit status.
flat-ir-single: flat-ir-dumps
	@$(FLAT_IR_SOLVE) --case single --decide single --set-power 'u_rf_*.u_mem=0.0015' --no-calibration \
		--out $(FLAT_IR)/single_spec
flat-ir-bad: flat-ir-dumps
	@$(FLAT_IR_SOLVE) --case func --no-calibration --cut V5:20.034,0,90.504,83.97 --out $(FLAT_IR)/bad; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "flat_ir: the bad-input run failed as expected"; \
	elif [ $$status -eq 0 ]; then echo "flat_ir: the bad-input run passed, so the check cannot fail"; exit 1; \
	else echo "flat_ir: the bad-input run did not finish"; exit 1; fi

# Power of each level's sign-off run broken down by kind and by unit, with
# each macro clock pin's share from the run's activity and the transition
# energy of the macro's view (1.345 pJ on every clock pin of the register
# file and the scratchpad bank). Reads the runs under SIGNOFF_RUNS.
SIGNOFF_RUNS ?= build/signoff
POWER_BREAKDOWN := $(VERIFY)/power_breakdown
CLOCK_ENERGY := --clock-energy fakeregfile_64x64:rclk=1.345 --clock-energy fakeregfile_64x64:wclk=1.345 \
	--clock-energy fakeram7_64x256:clk=1.345
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN)
	@for run in vpu_pair vpu_pair_shift conure_vpu conure_vpu_shift; do \
		level=$${run%_shift}; \
		python3 scripts/power_breakdown.py --title $$run --instances $(SIGNOFF_RUNS)/$$run/power/instances.tsv \
			--netlist $(SIGNOFF_RUNS)/$$run/layout/final.v --activity $(SIGNOFF_RUNS)/$$run/activity/activity.tcl \
			$$(for file in $$(echo "source flow/$$level.cfg.tcl; source flow/libs.tcl; puts [join [lef_files]]" | tclsh); \
				do echo --lef $$file; done) $(CLOCK_ENERGY) > $(POWER_BREAKDOWN)/$$run.txt || exit 1; \
		head -1 $(POWER_BREAKDOWN)/$$run.txt; \
	done

# Clock edges of each partition in the shift workload's window, from the
# testbench's shift test with a probe bound into the top
shift-rate:
	@SHIFT_RATE_OUT=$(VERIFY)/shift_rate tests/shift_rate/run.sh
.PHONY: shift-rate
