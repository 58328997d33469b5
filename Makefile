# Pianola-BCR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

override THREADS := 4
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
OPENROAD ?= openroad
export THREADS PLATFORM_DIR BUILD_ROOT

PARTITION := bcr_lane
TOP := bcr_top
LEVELS := $(PARTITION) $(TOP)
STAGES := floorplan pins macros taps pdn scan_swap global_place scan_stitch detail_place
ROUTE_STAGES := cts route final
CORNERS := ss ff tt

BUILD ?= build
BUILD_ROOT = $(abspath $(BUILD))
FLOW_COMMON := flow/settings.tcl flow/die_plan.cfg.tcl
netlist = $(BUILD)/synth/$(1)/synth.v
sdc = flow/constraints/$(1).func.sdc
# The top's layout is repaired against both modes' hold budgets
flow_sdc = $(or $(FLOW_SDC_$(1)),$(call sdc,$(1)))
FLOW_SDC_bcr_top := flow/constraints/bcr_top.flow.sdc

VIEW_DIR := $(BUILD)/$(PARTITION)/abstract
VIEW_LEF := $(VIEW_DIR)/$(PARTITION).lef
VIEW_LIBS := $(foreach corner,$(CORNERS),$(VIEW_DIR)/$(PARTITION)_$(corner).lib)

RTL_bcr_lane := rtl/bcr_pkg.sv rtl/bcr_tables_pkg.sv rtl/bcr_sync.sv rtl/bcr_reset_sync.sv \
  rtl/bcr_clock_gate.sv rtl/lane_rx.sv rtl/lane_deskew.sv rtl/angle_lut.sv rtl/freq_est.sv \
  rtl/track_atan12.sv rtl/track_derotate.sv rtl/track.sv rtl/bcr_lane.sv
RTL_bcr_top := rtl/bcr_pkg.sv rtl/bcr_tables_pkg.sv rtl/bcr_sync.sv rtl/bcr_reset_sync.sv \
  rtl/bcr_clock_gate.sv rtl/bcr_sram_128x64.sv rtl/apb_core_if.sv rtl/apb_regs.sv \
  rtl/burst_aligner.sv rtl/burst_framer.sv rtl/burst_reader.sv rtl/burst_ctrl.sv \
  rtl/est_combine.sv rtl/lookahead_buf.sv rtl/window_xchg.sv rtl/fec_out.sv \
  rtl/bcr_lane.sv rtl/bcr_top.sv

# Sources of each release
# The main line carries the newest function. Each earlier release's
# sources are a copy of the next newer release's with that release's
# patches taken back: release 1.3 from the main line, releases 1.1 and
# 1.2 (which share their sources) from 1.3, and 1.0 from 1.1. A check
# compares each copy with the list of its release's files in releases/.
SOURCE_COPIED := rtl tb tests model tools design.json designs
SOURCE_FILES := $(sort $(shell find $(SOURCE_COPIED) -type f))
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

BASE := $(BUILD)/base
BASE_SRC := $(BASE)/src
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/drop_mark_*.patch))
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/mark_index_*.patch))
MAIN_PATCHES := $(sort $(wildcard eco/release_2_0_*.patch))

# Copy a tree, take patches back in reverse order, and point the design
# descriptions at the copy: folder, tree, patches
define derive_sources
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(addprefix $(2)/,$(SOURCE_COPIED)) $(1)/src/
	for patch in $(call reverse,$(3)); do \
	  echo "taking back $$patch"; \
	  patch -d $(1)/src -p1 -R --forward --fuzz=0 --no-backup-if-mismatch --silent < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(1)/src/design.json $(1)/src > $(1)/design.json
	python3 scripts/eco_design.py $(1)/src/designs/bcr_lane.json $(1)/src > $(1)/bcr_lane.json
	touch $(1)/src/applied
endef

$(METAL)/src.sum: FORCE $(MAIN_PATCHES) $(SOURCE_FILES) scripts/eco_design.py
	$(write_sum)

$(METAL_SRC)/applied: $(METAL)/src.sum
	$(call derive_sources,$(METAL),.,$(MAIN_PATCHES))

$(ECO)/src.sum: FORCE $(METAL_PATCHES) $(METAL)/src.sum
	$(write_sum)

$(ECO_SRC)/applied: $(ECO)/src.sum $(METAL_SRC)/applied
	$(call derive_sources,$(ECO),$(METAL_SRC),$(METAL_PATCHES))

$(BASE)/src.sum: FORCE $(ECO_PATCHES) $(ECO)/src.sum
	$(write_sum)

$(BASE_SRC)/applied: $(BASE)/src.sum $(ECO_SRC)/applied
	$(call derive_sources,$(BASE),$(ECO_SRC),$(ECO_PATCHES))

$(METAL)/design.json $(METAL)/bcr_lane.json: $(METAL_SRC)/applied ;
$(ECO)/design.json $(ECO)/bcr_lane.json: $(ECO_SRC)/applied ;
$(BASE)/design.json $(BASE)/bcr_lane.json: $(BASE_SRC)/applied ;

base-sources: $(BASE_SRC)/applied
eco-sources: $(ECO_SRC)/applied
metal-sources: $(METAL_SRC)/applied
release-sources: base-sources eco-sources metal-sources

# Each copy against its release's list, and one copy against another
# release's list, which must fail
check-release-sources: release-sources
	python3 scripts/check_release_sources.py --list releases/1.0.sha256 --tree $(BASE_SRC)
	python3 scripts/check_release_sources.py --list releases/1.1.sha256 --tree $(ECO_SRC)
	python3 scripts/check_release_sources.py --list releases/1.2.sha256 --tree $(ECO_SRC)
	python3 scripts/check_release_sources.py --list releases/1.3.sha256 --tree $(METAL_SRC)

check-bad-release-sources: release-sources
	@if python3 scripts/check_release_sources.py --list releases/1.0.sha256 --tree $(ECO_SRC); then \
	  echo "the check passed release 1.1's sources as release 1.0's"; exit 1; \
	else \
	  echo "the check failed release 1.1's sources against release 1.0's list, as it must"; \
	fi

.PHONY: base-sources eco-sources metal-sources release-sources check-release-sources check-bad-release-sources

# Release 1.0's levels are built from its derived sources
SYNTH_RTL_bcr_lane := $(addprefix $(BASE_SRC)/,$(RTL_bcr_lane))
SYNTH_RTL_bcr_top := $(addprefix $(BASE_SRC)/,$(RTL_bcr_top))
$(sort $(SYNTH_RTL_bcr_lane) $(SYNTH_RTL_bcr_top)): $(BASE_SRC)/applied ;

# Release 2.0 lays both levels out again from the main line's sources, with
# the same flow in a folder of its own: make v2-TARGET runs TARGET there
# (v2-gds-lane, v2-top-detail_place and so on)
V2_BUILD := $(BUILD)/v2
ifeq ($(RELEASE),2.0)
SYNTH_RTL_bcr_lane := $(RTL_bcr_lane)
SYNTH_RTL_bcr_top := $(RTL_bcr_top)
release_settings = flow/release_2_0/$(1).tcl
MAIN_BUILD := $(patsubst %/v2,%,$(BUILD))
XCHECK_ROOT ?= .
LANE_SIGNOFF ?= $(MAIN_BUILD)/signoff/bcr_lane_v2
TOP_SIGNOFF ?= $(MAIN_BUILD)/signoff/bcr_top_v2
TOP_CONFIG ?= signoff/bcr_top_v2.toml
# The routed levels get a hold ECO stage before fill, and the partition is
# repaired also against the shift mode's removal budget of its lane reset
ROUTE_STAGES := cts route hold_eco final
FLOW_SDC_bcr_lane := flow/constraints/bcr_lane.flow.sdc
# Both levels then get their spare cells, and the own checks read the
# layouts with them
LAYOUT_DIR_lane ?= $(BUILD)/$(PARTITION)_spare
LAYOUT_DIR_top ?= $(BUILD)/$(TOP)_spare
PARTITION_LEF ?= $(BUILD)/$(PARTITION)_spare/abstract/$(PARTITION).lef
endif

v2-%:
	$(MAKE) BUILD=$(V2_BUILD) RELEASE=2.0 $*

# The top is synthesized against the placed partition's slow view
SYNTH_VIEW_bcr_top := $(VIEW_DIR)/$(PARTITION)_ss.lib

# Each stage keeps a sum of its inputs' content and runs again only when
# that sum changes, not when a file is merely touched.
define write_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	LEVEL=$(1) NETLIST=$(call netlist,$(1)) SDC=$(call flow_sdc,$(1)) RELEASE_SETTINGS=$(call release_settings,$(1)) \
	  $(PNR) $(PNR_FLAGS) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

# Inputs of one stage of one level: the script, the settings, the
# constraints, the previous stage's database or the netlist, and at the
# top the partition's views
define stage_rules
$(BUILD)/$(1)/$(2).sum: FORCE flow/$(2).tcl $(FLOW_COMMON) flow/$(1).cfg.tcl $(call release_settings,$(1)) \
    $(sort $(call sdc,$(1)) $(call flow_sdc,$(1))) \
    $(if $(3),$(BUILD)/$(1)/$(3).odb,$(call netlist,$(1))) \
    $(if $(filter scan_%,$(2)),flow/scan_trace.tcl) \
    $(if $(filter $(ROUTE_STAGES),$(2)),flow/corners.tcl) \
    $(if $(filter $(TOP),$(1)),$(VIEW_LEF) $(VIEW_LIBS))
	$$(write_sum)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$$(call run_stage,$(1),$(2))

$(subst bcr_,,$(1))-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(subst bcr_,,$(1))-$(2)
endef

# Netlists
define synth_rules
$(BUILD)/synth/$(1)/synth.sum: FORCE tools/synth.tcl $(SYNTH_RTL_$(1)) $(call sdc,$(1)) $(SYNTH_VIEW_$(1))
	$$(write_sum)

$(BUILD)/synth/$(1)/synth.v: $(BUILD)/synth/$(1)/synth.sum
	@echo "$(1): synthesis"
	printf '%s\n' $(SYNTH_RTL_$(1)) > $(BUILD)/synth/$(1)/sources.f
	$(SYNTH) $(1) $(BUILD)/synth/$(1)/sources.f $(call sdc,$(1)) $(BUILD)/synth/$(1) $(SYNTH_VIEW_$(1)) \
	  2>&1 | tee $(BUILD)/synth/$(1)/synth.log

$(subst bcr_,,$(1))-synth: $(BUILD)/synth/$(1)/synth.v
.PHONY: $(subst bcr_,,$(1))-synth
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Layout stages
previous_pins := floorplan
previous_macros := pins
previous_taps := macros
previous_pdn := taps
previous_scan_swap := pdn
previous_global_place := scan_swap
previous_scan_stitch := global_place
previous_detail_place := scan_stitch
previous_cts := detail_place
previous_route := cts
previous_hold_eco := route
previous_final := $(if $(filter hold_eco,$(ROUTE_STAGES)),hold_eco,route)

$(foreach level,$(LEVELS),\
  $(foreach stage,$(STAGES) $(ROUTE_STAGES),\
    $(eval $(call stage_rules,$(level),$(stage),$(previous_$(stage))))))

# The final stage also writes the DEF, netlist and parasitics
$(foreach level,$(LEVELS),\
  $(eval $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.spef: $(BUILD)/$(level)/final.odb ;))

# Partition views for the top from the routed partition, one session for
# each corner
$(VIEW_DIR)/views.sum: FORCE flow/abstract.tcl $(FLOW_COMMON) flow/$(PARTITION).cfg.tcl $(call release_settings,$(PARTITION)) \
    $(call sdc,$(PARTITION)) $(BUILD)/$(PARTITION)/final.odb $(BUILD)/$(PARTITION)/final.spef
	$(write_sum)

$(VIEW_LEF): $(VIEW_DIR)/views.sum
	@mkdir -p $(BUILD)/$(PARTITION)/logs
	for corner in $(CORNERS); do \
	  LEVEL=$(PARTITION) NETLIST=$(call netlist,$(PARTITION)) SDC=$(call sdc,$(PARTITION)) CORNER=$$corner \
	    RELEASE_SETTINGS=$(call release_settings,$(PARTITION)) \
	    $(PNR) $(PNR_FLAGS) flow/abstract.tcl 2>&1 | tee $(BUILD)/$(PARTITION)/logs/abstract_$$corner.log; \
	done

$(VIEW_LIBS): $(VIEW_LEF) ;

views-lane: $(VIEW_LEF) $(VIEW_LIBS)

# GDS of each level: the routed DEF streamed with the platform's layer map
# and merged with the cells' layouts. The SRAMs have no layout and stay
# empty cells, and the top takes the partition's own GDS.
PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_VTS := R L SL
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*
gds_lefs_$(TOP) := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(VIEW_LEF)
gds_cells_$(TOP) := $(BUILD)/$(PARTITION)/final.gds

define gds_rules
$(BUILD)/$(1)/gds.sum: FORCE flow/gds.py $(GDS_TECH) $(BUILD)/$(1)/final.def \
    $(GDS_LEFS) $(gds_lefs_$(1)) $(gds_cells_$(1)) $(GDS_CELLS)
	$$(write_sum)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sum
	@echo "$(1): gds"
	$(PYTHON) flow/gds.py --def $(BUILD)/$(1)/final.def --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) $(gds_lefs_$(1)) --gds $(gds_cells_$(1)) $(GDS_CELLS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ 2>&1 | tee $(BUILD)/$(1)/logs/gds.log

gds-$(subst bcr_,,$(1)): $(BUILD)/$(1)/final.gds
route-$(subst bcr_,,$(1)): $(BUILD)/$(1)/final.odb
.PHONY: gds-$(subst bcr_,,$(1)) route-$(subst bcr_,,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Placement pictures
doc/images/%_placed.png: $(BUILD)/%/detail_place.odb flow/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(BUILD)/$*/logs/image.log

# Routed pictures
# The partition at about 12 pixels a micron, so that its cells can be told
# apart, and the top at five
RESOLUTION_bcr_lane := 0.08
RESOLUTION_bcr_top := 0.2

doc/images/%_routed.png: $(BUILD)/%/final.def flow/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* STAGE=final IMAGE=$@ RESOLUTION=$(RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(BUILD)/$*/logs/image_routed.log

# Release 2.0's routed pictures, from its own build folder, with the spares
doc/images/%_v2_routed.png: $(V2_BUILD)/%_spare/final.def flow/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* STAGE=final BUILD_ROOT=$(abspath $(V2_BUILD))/release-1.2 IMAGE=$@ RESOLUTION=$(RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(V2_BUILD)/$*/logs/image_routed.log

pictures-v2: doc/images/bcr_lane_v2_routed.png doc/images/bcr_top_v2_routed.png

# Floorplan and scan check on a placed level
CHECK_STAGE ?= scan_stitch

check-floorplan-%: $(BUILD)/bcr_%/$(CHECK_STAGE).odb
	LEVEL=bcr_$* DEF=$(BUILD)/bcr_$*/$(CHECK_STAGE).def FLOORPLAN_DEF=$(BUILD)/bcr_$*/scan_swap.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a floorplan with its lane pins on the wrong edge,
# with no miss taken as listed
check-floorplan-bad:
	@if LEVEL=$(PARTITION) DEF=tests/cases/lane_pins_north.def FLOORPLAN_DEF=tests/cases/lane_pins_north.def PENDING=/dev/null \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "the check passed a bad floorplan"; exit 1; \
	else \
	  echo "the check failed the bad floorplan, as it must"; \
	fi

place-lane: $(BUILD)/$(PARTITION)/detail_place.odb doc/images/$(PARTITION)_placed.png
place-top: $(BUILD)/$(TOP)/detail_place.odb doc/images/$(TOP)_placed.png

# CI: the partition through global placement and scan stitching, with its checks
ci-flow: $(BUILD)/$(PARTITION)/scan_stitch.odb
	$(MAKE) check-floorplan-lane
	$(MAKE) check-floorplan-bad

# Sign-off groups that need only the sources, each in a folder of its own
SIGNOFF ?= signoff
DESIGN_CHECKS ?= lock,design,bench,coverage,mutants

design-checks-%: release-sources
	$(SIGNOFF) run signoff/bcr_$*.toml --only $(DESIGN_CHECKS) --out $(BUILD)/signoff-$*-design

# Coverage and mutants run on the main line's RTL; release 1.0's frozen
# RTL keeps its source checks and bench
design-checks-lane design-checks-top: DESIGN_CHECKS = lock,design,bench

# Equivalence of the stitched partition with its RTL
EQUIV_DESIGN := $(if $(filter 2.0,$(RELEASE)),designs/bcr_lane.json,$(BASE)/bcr_lane.json)

equiv-lane: $(BUILD)/$(PARTITION)/scan_stitch.odb $(EQUIV_DESIGN)
	$(EQUIV) $(EQUIV_DESIGN) $(BUILD)/$(PARTITION)/scan_stitch.v $(BUILD)/synth/$(PARTITION)/stages

# The top with black-box partitions, for its early constraint check
$(BUILD)/synth/$(TOP)_box/synth.v: tools/synth.tcl $(RTL_$(TOP)) $(call sdc,$(TOP))
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_$(TOP)) > $(@D)/sources.f
	$(SYNTH) $(TOP) $(@D)/sources.f $(call sdc,$(TOP)) $(@D) 2>&1 | tee $(@D)/synth.log

# Early constraint and tap checks
EARLY_SUFFIX := $(if $(filter 2.0,$(RELEASE)),_v2)

early-lane: $(BUILD)/$(PARTITION)/scan_stitch.odb release-sources
	$(SIGNOFF) run signoff/bcr_lane$(EARLY_SUFFIX).toml --early $(BUILD)/$(PARTITION)/scan_stitch.def --out $(BUILD)/signoff-lane-early

early-top: $(BUILD)/synth/$(TOP)_box/synth.v release-sources
	$(SIGNOFF) run signoff/bcr_top$(EARLY_SUFFIX).toml --early $< --out $(BUILD)/signoff-top-early

# Every level of releases 1.0 to 1.3 from the sources to GDS, then the
# whole sign-off run of each level and the own checks. A partition's run
# must come first, because its top's run reads its verdict: the two
# partitions (releases 1.0 and 1.2) go side by side, then the four tops
# (1.0, the ECO of 1.1, the spare top of 1.2 and the metal-only top of
# 1.3). Each run's output goes to a log that is shown once the runs
# beside it have ended. SIGNOFF_FLAGS passes --record or --release to
# every run.
SIGNOFF_LANES = $(PARTITION) $(SPARE_LANE)
SIGNOFF_TOPS = $(TOP) $(ECO_LEVEL) $(SPARE_TOP) $(METAL_LEVEL)

define signoff_runs
	for config in $(1); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 & \
	done; \
	for config in $(1); do wait -n || status=1; done; \
	for config in $(1); do cat $(BUILD)/signoff/$$config.log; done
endef

# The current release: release 2.0's levels in build/v2 from the main
# line, each level's whole sign-off run (the partition first, since the
# top reads its verdict) and the own checks of both levels there. Release
# 1.0's levels are built up to their power grid from release 1.0's sources,
# because the frozen check compares the pins and outline with them; the
# ECO, spare and metal-only layouts of releases 1.1 to 1.3 kept both, and
# make signoff-releases builds them.
SIGNOFF_V2 := bcr_lane_v2 bcr_top_v2

signoff: signoff-v2

signoff-v2: release-sources lane-pdn top-pdn
	$(MAKE) v2-spare
	status=0; \
	mkdir -p $(BUILD)/signoff; \
	for config in $(SIGNOFF_V2); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 || status=1; \
	  cat $(BUILD)/signoff/$$config.log; \
	done; \
	$(MAKE) -k v2-checks-lane v2-checks-top || status=1; \
	$(MAKE) -k v2-check-spares-lane v2-check-spares-top v2-check-spare-targets-lane v2-check-spare-targets-top \
	  v2-spare-plan-check || status=1; \
	exit $$status

signoff-releases: release-sources gds-lane views-lane gds-top eco spare metal
	status=0; \
	mkdir -p $(BUILD)/signoff; \
	$(MAKE) eco-config-check spare-plan-check metal-plan-check || status=1; \
	$(call signoff_runs,$(SIGNOFF_LANES)); \
	$(call signoff_runs,$(SIGNOFF_TOPS)); \
	$(MAKE) -k checks-lane checks-top || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	$(MAKE) -k checks-spare spare-trial || status=1; \
	$(MAKE) -k checks-metal || status=1; \
	exit $$status

# The patched sources of release 1.1 with their bench, on the RTL
ECO_DESIGN_CHECKS ?= lock,design,bench

design-checks-eco: eco-sources
	$(SIGNOFF) run signoff/bcr_top_eco.toml --only $(ECO_DESIGN_CHECKS) --out $(BUILD)/signoff-eco-design

# The unit bench of the configuration link against short resets, on the
# patched sources
eco-link: eco-sources
	cd $(ECO_SRC) && TB_BUILD=$(BUILD_ROOT)/tb-eco tests/run_config_link.sh

# The longer benches of release 1.1: the soak, depth and deadline runs at
# marks 1 and 5, and the output against release 1.0's sources word for word
eco-benches: eco-sources base-sources
	cd $(ECO_SRC) && TB_BUILD=$(BUILD_ROOT)/tb-eco tests/run_drop_mark.sh
	cd $(ECO_SRC) && TB_BUILD=$(BUILD_ROOT)/tb-eco tests/run_same_as_release.sh $(abspath $(BASE_SRC))

# Clock edges through every gate of the main line over the workload, and
# each SRAM's read gate against its write gate. With the register records
# of both levels' synthesis, the share of registers behind a gate and of
# their clock edges.
gate-activity:
	TB_BUILD=$(BUILD_ROOT)/tb tests/run_gate_activity.sh $(GATE_RECORDS)

gate-activity-records:
	$(MAKE) v2-lane-synth v2-top-synth
	$(MAKE) gate-activity GATE_RECORDS="$(V2_BUILD)/synth/$(PARTITION)/synth_registers.tsv $(V2_BUILD)/synth/$(TOP)/synth_registers.tsv"

# An SRAM read gate left open after reset shows at no port, and must fail
# here
check-bad-gate-activity:
	rm -rf $(BUILD)/checks/bad/gate_src
	mkdir -p $(BUILD)/checks/bad/gate_src
	cp -r $(SOURCE_COPIED) $(BUILD)/checks/bad/gate_src/
	patch -d $(BUILD)/checks/bad/gate_src -p1 --fuzz=0 --silent < tests/cases/sram_read_gate_open.patch
	$(call expect_failure,gate_activity,TB_BUILD=$(BUILD_ROOT)/checks/bad/gate_tb $(BUILD)/checks/bad/gate_src/tests/run_gate_activity.sh,gate activity: u_lookahead_buf.u_sram_l0_hi: write gate)

.PHONY: gate-activity gate-activity-records check-bad-gate-activity

# The main line's FEC output against release 1.3's RTL, valid in every
# cycle and data where valid, on every bench run and both soak seeds; and
# the comparison on its bad inputs (a late valid must fail, data changed
# only while valid is low must pass)
compare-release: metal-sources
	TB_BUILD=$(BUILD_ROOT)/tb tests/run_compare_release.sh $(abspath $(METAL_SRC))

check-bad-compare:
	TB_BUILD=$(BUILD_ROOT)/checks/bad tests/run_compare_cases.sh

.PHONY: compare-release check-bad-compare

# The repair cases of the aligner, the park candidates, the burst queue,
# the estimate's target and the APB port in reset, and the reset wiring of
# both levels, on the main line. Release 1.3's derived sources carry the
# defects, so the cases must fail there, except the three APB runs whose
# reset falls before the transfer's access phase: release 1.3's registers
# take that reset an edge earlier and never complete the transfer.
repairs:
	TB_BUILD=$(BUILD_ROOT)/tb tests/run_repairs.sh

reset-wiring:
	TB_BUILD=$(BUILD_ROOT)/tb tests/run_reset_assert.sh

check-bad-repairs: metal-sources
	$(call expect_summary,repairs,REPAIR_SOURCES=$(abspath $(METAL_SRC)) TB_BUILD=$(BUILD_ROOT)/checks/bad tests/run_repairs.sh,repairs: 4 passed$(comma) 24 failed)

check-bad-reset-wiring: metal-sources
	$(call expect_summary,reset_wiring,REPAIR_SOURCES=$(abspath $(METAL_SRC)) TB_BUILD=$(BUILD_ROOT)/checks/bad tests/run_reset_assert.sh,reset_assert: 0 passed$(comma) 2 failed)

# A bench script run on a bad input must fail with exactly the given
# summary: name, command, summary line
comma := ,
define expect_summary
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(2) > $(CHECKS_DIR)/bad/$(1).log 2>&1; then \
	  echo "$(1): the check passed its bad input"; exit 1; \
	elif ! grep -qx "$(3)" $(CHECKS_DIR)/bad/$(1).log; then \
	  echo "$(1): the check failed, but its summary is not '$(3)'"; tail -n 5 $(CHECKS_DIR)/bad/$(1).log; exit 1; \
	else \
	  echo "$(1): failed as it must: $(3)"; \
	fi
endef

# Most entries that the look-ahead buffer holds over the bench runs, the
# soak seeds and the repair cases; FILL_LIMIT=8 must fail
buffer-fill:
	TB_BUILD=$(BUILD_ROOT)/tb tests/run_buffer_fill.sh

.PHONY: repairs reset-wiring check-bad-repairs check-bad-reset-wiring buffer-fill

# The park candidates of the lane FIFO write side, entry by entry against
# the rule, and the same bench on a copy of the RTL whose burst_start
# candidate comes one entry early. Every failed run of the copy must fail
# on a candidate mismatch. The sign-off's surviving mutant of the quiet
# count (bit 6 of its increment inverted) is equivalent and cannot serve
# as the bad input: the count still first reads 64 at the 64th write.
lane-candidates:
	TB_BUILD=$(BUILD_ROOT)/tb tests/run_lane_candidates.sh

LANE_CANDIDATES_BAD = $(BUILD_ROOT)/checks/bad/lane_candidates
LANE_CANDIDATES_LINE := quiet == QUIET_BITS'(PARK_QUIET))
LANE_CANDIDATES_MUTANT := quiet == QUIET_BITS'(PARK_QUIET - 1))

check-bad-lane-candidates:
	rm -rf $(LANE_CANDIDATES_BAD)/src
	mkdir -p $(LANE_CANDIDATES_BAD)/src
	cp -r rtl $(LANE_CANDIDATES_BAD)/src/
	sed -i "s/$(LANE_CANDIDATES_LINE)/$(LANE_CANDIDATES_MUTANT)/" $(LANE_CANDIDATES_BAD)/src/rtl/lane_rx.sv
	@changed=$$(diff -r rtl $(LANE_CANDIDATES_BAD)/src/rtl | grep -c '^[<>]' || true); \
	if [ "$$changed" != 2 ]; then \
	  echo "lane_candidates: the change did not apply to exactly one line ($$changed lines of diff)"; exit 1; \
	fi
	@log=$(LANE_CANDIDATES_BAD)/check.log; \
	if LANE_SOURCES=$(LANE_CANDIDATES_BAD)/src TB_BUILD=$(BUILD_ROOT)/checks/bad tests/run_lane_candidates.sh > $$log 2>&1; then \
	  echo "lane_candidates: the check passed its bad input"; exit 1; \
	elif ! awk '/^  [a-z0-9_, -]+ FAIL / { failed++; getline; if (/ERROR \[entry [0-9]+\] candidate mismatch/) matched++ } \
	    END { exit !(failed > 0 && matched == failed) }' $$log; then \
	  echo "lane_candidates: the check failed, but not on a candidate mismatch in every failed run"; tail -n 5 $$log; exit 1; \
	else \
	  echo "lane_candidates: failed as it must: $$(grep -m 1 '^lane_candidates: ' $$log)"; \
	fi

.PHONY: lane-candidates check-bad-lane-candidates

# The main line's partition through scan stitching, its proof and the early
# checks of both levels, in one make so that they share its stages
ci-main-line:
	$(MAKE) BUILD=$(V2_BUILD) RELEASE=2.0 ci-flow equiv-lane early-lane early-top

.PHONY: ci-main-line

# The configuration link's bench on the main line
config-link:
	TB_BUILD=$(BUILD_ROOT)/tb tests/run_config_link.sh

.PHONY: config-link

# The test command: what CI runs on every landing. The benches of
# releases 1.1 to 1.3's ECO and metal-only sources (design-checks-eco,
# eco-link, design-checks-metal, metal-link, metal-link-before) stay out,
# since release 2.0 needs none of them.
ci: check-release-sources check-bad-release-sources design-checks-lane_v2 design-checks-top_v2 \
  design-checks-lane design-checks-top config-link \
  ci-main-line check-bad \
  gate-activity check-bad-gate-activity repairs check-bad-repairs reset-wiring check-bad-reset-wiring \
  lane-candidates check-bad-lane-candidates

FORCE:

.PHONY: signoff signoff-v2 signoff-releases pictures-v2 place-lane place-top views-lane ci-flow check-floorplan-bad equiv-lane early-lane early-top design-checks-eco \
  eco-link eco-benches ci FORCE

# ---------------------------------------------------------------------------
# Own checks of the targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
STA ?= sta

# A level is read at its final stage once routed, else at detailed
# placement with parasitics estimated from placement and with its stitched
# netlist. ASAP7 has one set of extraction rules, so one SPEF serves every
# corner. The IR drop comes from each level's sign-off run.
# LAYOUT_DIR_top, TOP_SIGNOFF, TOP_CONFIG and XCHECK_ROOT point the top's
# checks at the ECO's layout, its run and its patched sources.
LAYOUT_DIR_lane ?= $(BUILD)/$(PARTITION)
LAYOUT_DIR_top ?= $(BUILD)/$(TOP)
LAYOUT_STAGE_lane ?= $(if $(wildcard $(LAYOUT_DIR_lane)/final.def),final,detail_place)
LAYOUT_STAGE_top ?= $(if $(wildcard $(LAYOUT_DIR_top)/final.def),final,detail_place)
FINAL_NETLIST_lane ?= $(LAYOUT_DIR_lane)/final.v
FINAL_NETLIST_top ?= $(LAYOUT_DIR_top)/final.v
FINAL_SPEF_lane ?= $(LAYOUT_DIR_lane)/final.spef
FINAL_SPEF_top ?= $(LAYOUT_DIR_top)/final.spef
TOP_CONFIG ?= signoff/$(TOP).toml
XCHECK_ROOT ?= $(BASE_SRC)
LANE_SIGNOFF ?= $(BUILD)/signoff/$(PARTITION)
TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)

routed = $(filter final,$(LAYOUT_STAGE_$(1)))
check_def = $(LAYOUT_DIR_$(1))/$(LAYOUT_STAGE_$(1)).def
check_netlist = $(if $(call routed,$(1)),$(FINAL_NETLIST_$(1)),$(LAYOUT_DIR_$(1))/scan_stitch.v)
check_spef = $(if $(call routed,$(1)),$(FINAL_SPEF_$(1)))

check-gray-%:
	@mkdir -p $(CHECKS_DIR)
	LEVEL=bcr_$* DEF=$(call check_def,$*) SDC=$(call sdc,bcr_$*) SPEF=$(call check_spef,$*) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_gray_skew.tcl 2>&1 | tee $(CHECKS_DIR)/gray_$*_$(LAYOUT_STAGE_$*).log

check-layout-lane:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_layout_targets.py --level $(PARTITION) --def $(call check_def,lane) \
	  --floorplan-def $(BUILD)/$(PARTITION)/scan_swap.def --netlist $(call check_netlist,lane) \
	  2>&1 | tee $(CHECKS_DIR)/layout_lane_$(LAYOUT_STAGE_lane).log

check-layout-top:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_layout_targets.py --level $(TOP) --def $(call check_def,top) \
	  --partition-def $(call check_def,lane) --netlist $(call check_netlist,top) \
	  2>&1 | tee $(CHECKS_DIR)/layout_top_$(LAYOUT_STAGE_top).log

check-scan-lane:
	OUT_DIR=$(abspath $(CHECKS_DIR))/scan/$(PARTITION)_$(LAYOUT_STAGE_lane) scripts/scan_shift_sim.sh $(PARTITION) $(call check_netlist,lane)

check-scan-top:
	OUT_DIR=$(abspath $(CHECKS_DIR))/scan/$(TOP)_$(LAYOUT_STAGE_top) \
	  scripts/scan_shift_sim.sh $(TOP) $(call check_netlist,top) $(call check_netlist,lane)

# The clock trees and the flat timing need routed levels
check-clocks-lane:
	@mkdir -p $(CHECKS_DIR)
	LEVEL=$(PARTITION) CORNER=ss CHECK_DIR=$(abspath $(CHECKS_DIR)) \
	  LANE_NETLIST=$(FINAL_NETLIST_lane) LANE_SPEF=$(FINAL_SPEF_lane) \
	  $(STA) -no_init -no_splash -exit scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS_DIR)/clocks_lane.log

check-clocks-top:
	@mkdir -p $(CHECKS_DIR)
	LEVEL=$(TOP) CORNER=ss CHECK_DIR=$(abspath $(CHECKS_DIR)) \
	  TOP_NETLIST=$(FINAL_NETLIST_top) TOP_SPEF=$(FINAL_SPEF_top) \
	  LANE_NETLIST=$(FINAL_NETLIST_lane) LANE_SPEF=$(FINAL_SPEF_lane) \
	  $(STA) -no_init -no_splash -exit scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS_DIR)/clocks_top.log

# One corner a session
check-flat-%:
	@mkdir -p $(CHECKS_DIR)
	CORNER=$* CHECK_DIR=$(abspath $(CHECKS_DIR)) \
	  TOP_NETLIST=$(FINAL_NETLIST_top) TOP_SPEF=$(FINAL_SPEF_top) \
	  LANE_NETLIST=$(FINAL_NETLIST_lane) LANE_SPEF=$(FINAL_SPEF_lane) \
	  $(STA) -no_init -no_splash -exit scripts/check_flat_timing.tcl 2>&1 | tee $(CHECKS_DIR)/flat_$*.log

check-ir:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_ir.py --lane $(LANE_SIGNOFF) --top $(TOP_SIGNOFF) --top-config $(TOP_CONFIG) \
	  2>&1 | tee $(CHECKS_DIR)/ir.log

# Four-state run of the RTL: no control output unknown after reset
check-xcheck: $(if $(filter .,$(XCHECK_ROOT)),,$(XCHECK_ROOT)/applied)
	@mkdir -p $(CHECKS_DIR)
	TB_BUILD=$(abspath $(CHECKS_DIR))/tb $(XCHECK_ROOT)/tests/run_xcheck.sh 2>&1 | tee $(CHECKS_DIR)/xcheck.log

# Run every check of a level, then list those that failed
LANE_CHECKS := check-gray-lane check-layout-lane check-scan-lane check-clocks-lane
TOP_CHECKS := check-gray-top check-layout-top check-scan-top check-clocks-top check-flat-ss check-flat-ff check-ir \
  check-xcheck

define run_checks
	@failed=""; \
	for check in $(1); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "$$(( $(words $(1)) - count )) passed, $$count failed"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

checks-lane:
	$(call run_checks,$(LANE_CHECKS))

checks-top:
	$(call run_checks,$(TOP_CHECKS))

# Each check on its bad input from tests/cases: it must fail, and on the
# line that the input was made for
define expect_failure
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(2) > $(CHECKS_DIR)/bad/$(1).log 2>&1; then \
	  echo "$(1): the check passed its bad input"; exit 1; \
	elif ! grep -q "^FAIL  $(3)" $(CHECKS_DIR)/bad/$(1).log; then \
	  echo "$(1): the check failed, but not on '$(3)'"; tail -n 5 $(CHECKS_DIR)/bad/$(1).log; exit 1; \
	else \
	  echo "$(1): failed as it must: $$(grep -m 1 '^FAIL  $(3)' $(CHECKS_DIR)/bad/$(1).log)"; \
	fi
endef

BAD_DIR = $(abspath $(CHECKS_DIR))/bad

# The bad netlists and parasitics are written at run time, not kept as files
BAD_INPUTS = $(CHECKS_DIR)/cases

$(BAD_INPUTS)/written: tests/cases/write_bad_inputs.py
	python3 tests/cases/write_bad_inputs.py $(BAD_INPUTS)
	@touch $@

check-bad-gray:
	$(call expect_failure,gray,LEVEL=$(PARTITION) DEF=tests/cases/gray_far_bit.def SDC=tests/cases/gray_far_bit.sdc \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_gray_skew.tcl,write pointer: bit-to-bit skew)

check-bad-clocks: $(BAD_INPUTS)/written
	$(call expect_failure,clocks,LEVEL=$(PARTITION) CORNER=ss CHECK_DIR=$(BAD_DIR) \
	  LANE_NETLIST=$(BAD_INPUTS)/clock_long_branch.v LANE_SPEF=$(BAD_INPUTS)/clock_long_branch.spef \
	  SDC=tests/cases/clock_long_branch.sdc $(STA) -no_init -no_splash -exit scripts/check_clock_tree.tcl,lane_clk inside the partition: skew)

# A spare flop whose clock is neither tied nor on a clock
check-bad-clocks-spare: $(BAD_INPUTS)/written
	$(call expect_failure,clocks_spare,LEVEL=$(PARTITION) CORNER=ss CHECK_DIR=$(BAD_DIR) \
	  LANE_NETLIST=$(BAD_INPUTS)/clock_spare_untied.v LANE_SPEF=$(BAD_INPUTS)/clock_long_branch.spef \
	  SDC=tests/cases/clock_long_branch.sdc $(STA) -no_init -no_splash -exit scripts/check_clock_tree.tcl,spare_c00_dff1/CLK)

check-bad-flat: $(BAD_INPUTS)/written
	$(call expect_failure,flat,CORNER=ss CHECK_DIR=$(BAD_DIR) \
	  TOP_NETLIST=$(BAD_INPUTS)/flat_slow_loop_top.v TOP_SPEF=$(BAD_INPUTS)/flat_slow_loop_top.spef \
	  LANE_NETLIST=$(BAD_INPUTS)/flat_slow_loop_lane.v LANE_SPEF=$(BAD_INPUTS)/flat_slow_loop_lane.spef \
	  SDC=tests/cases/flat_slow_loop.sdc LANE_SDC=tests/cases/flat_slow_loop_lane.sdc \
	  $(STA) -no_init -no_splash -exit scripts/check_flat_timing.tcl,quadrant-offset loop into u_lane3)

# The same bad loop, seen at an endpoint that the flat check is told to watch
check-bad-watch: $(BAD_INPUTS)/written
	$(call expect_failure,watch,CORNER=ss CHECK_DIR=$(BAD_DIR) \
	  TOP_NETLIST=$(BAD_INPUTS)/flat_slow_loop_top.v TOP_SPEF=$(BAD_INPUTS)/flat_slow_loop_top.spef \
	  LANE_NETLIST=$(BAD_INPUTS)/flat_slow_loop_lane.v LANE_SPEF=$(BAD_INPUTS)/flat_slow_loop_lane.spef \
	  SDC=tests/cases/flat_slow_loop.sdc LANE_SDC=tests/cases/flat_slow_loop_lane.sdc \
	  WATCH_ENDS='u_lane3/u_track.offset_j1*/D' \
	  $(STA) -no_init -no_splash -exit scripts/check_flat_timing.tcl,u_lane3/u_track.offset_j1)

check-bad-layout: $(BAD_INPUTS)/written
	$(call expect_failure,layout,python3 scripts/check_layout_targets.py --level $(TOP) \
	  --def tests/cases/channel_wide.def --partition-def tests/cases/channel_lane_outline.def \
	  --netlist $(BAD_INPUTS)/channel_wide.v,bcr_top: channels between partitions)

check-bad-ir:
	$(call expect_failure,ir,python3 scripts/check_ir.py --lane tests/cases/ir_over/bcr_lane \
	  --top tests/cases/ir_over/bcr_top --top-config tests/cases/ir_over/bcr_top.toml,VDD both levels)

check-bad-scan: $(BAD_INPUTS)/written
	$(call expect_failure,scan,OUT_DIR=$(BAD_DIR)/scan scripts/scan_shift_sim.sh $(PARTITION) \
	  $(BAD_INPUTS)/scan_gate_tied_low.v,chain 1:)

# A clock gate whose test enable is test_mode shifts as it should, and
# must still fail
check-bad-scan-gate: $(BAD_INPUTS)/written
	$(call expect_failure,scan_gate,OUT_DIR=$(BAD_DIR)/scan_gate scripts/scan_shift_sim.sh $(PARTITION) \
	  $(BAD_INPUTS)/scan_gate_test_mode.v,clock gate bcr_lane/.u_track.u_bank_gate.u_icg: test enable on enable_buffered)

BAD_CHECKS := check-bad-gray check-bad-clocks check-bad-clocks-spare check-bad-flat check-bad-watch check-bad-layout check-bad-ir check-bad-scan check-bad-scan-gate check-bad-power-breakdown

# Spare cells of a routed level: every cluster whole and tied off, every
# cell within reach of one, and each cluster's distance to the clock leaves
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
spare_lefs_lane := $(SPARE_LEFS)
PARTITION_LEF ?= $(VIEW_LEF)
spare_lefs_top := $(SPARE_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_LEF)

check-spares-lane check-spares-top: check-spares-%:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_spares.py --level bcr_$* --def $(call check_def,$*) --lef $(spare_lefs_$*) \
	  --liberty $(SPARE_LIBERTY) --table $(CHECKS_DIR)/spares_$*.tsv $(if $(SPARES_USED_$*),--used $(SPARES_USED_$*)) \
	  2>&1 | tee $(CHECKS_DIR)/spares_$*.log

# The cluster table is read by the generator of the spare inputs
$(BAD_INPUTS)/written: scripts/spare_layout.py

# The good spare layout and netlist must pass
check-good-spares: $(BAD_INPUTS)/written
	@mkdir -p $(BAD_DIR)
	python3 scripts/check_spares.py --level $(PARTITION) --def $(BAD_INPUTS)/spare_good.def --lef $(SPARE_LEFS) \
	  --liberty $(SPARE_LIBERTY) --table $(BAD_DIR)/spare_good.tsv 2>&1 | tee $(CHECKS_DIR)/bad/spare_good.log
	python3 tests/scan/scan_setup.py --top $(PARTITION) --netlist $(BAD_INPUTS)/scan_spare_tied.v \
	  --output-dir $(BAD_DIR)/scan_spare_tied 2>&1 | tee -a $(CHECKS_DIR)/bad/spare_good.log

check-bad-spare-reach: $(BAD_INPUTS)/written
	$(call expect_failure,spare_reach,python3 scripts/check_spares.py --level $(PARTITION) \
	  --def $(BAD_INPUTS)/spare_far_cell.def --lef $(SPARE_LEFS),coverage:)

check-bad-spare-tie: $(BAD_INPUTS)/written
	$(call expect_failure,spare_tie,python3 scripts/check_spares.py --level $(PARTITION) \
	  --def $(BAD_INPUTS)/spare_open_input.def --lef $(SPARE_LEFS),tie nets:)

check-good-spares-used: $(BAD_INPUTS)/written
	@mkdir -p $(BAD_DIR)
	python3 scripts/check_spares.py --level $(PARTITION) --def $(BAD_INPUTS)/spare_used.def --lef $(SPARE_LEFS) \
	  --used $(BAD_INPUTS)/spare_used.tsv 2>&1 | tee $(CHECKS_DIR)/bad/spare_used_good.log

check-bad-spare-used: $(BAD_INPUTS)/written
	$(call expect_failure,spare_used,python3 scripts/check_spares.py --level $(PARTITION) \
	  --def $(BAD_INPUTS)/spare_used_tied.def --lef $(SPARE_LEFS) --used $(BAD_INPUTS)/spare_used.tsv,used spares:)

check-bad-spare-scan: $(BAD_INPUTS)/written
	$(call expect_failure,spare_scan,OUT_DIR=$(BAD_DIR)/spare_scan scripts/scan_shift_sim.sh $(PARTITION) \
	  $(BAD_INPUTS)/scan_spare_live_clock.v,scan_setup: spare flop)

# Each level's spare stage against its plan's targets, from the layout
# before the stage
check-spare-targets-lane check-spare-targets-top: check-spare-targets-%:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_spare_targets.py --level bcr_$* --start $(spare_start_bcr_$*)/final.def \
	  --final $(call spare_dir,bcr_$*)/final.def --targets $(call spare_targets,bcr_$*) \
	  2>&1 | tee $(CHECKS_DIR)/spare_targets_$*.log

# The pin comparison of two abstracts: equal pins pass, and one pin moved
# by a track fails
check-bad-lef-pins: $(BAD_INPUTS)/written
	python3 scripts/compare_lef_pins.py --macro $(PARTITION) --old $(BAD_INPUTS)/lef_pins.lef --new $(BAD_INPUTS)/lef_pins.lef
	$(call expect_failure,lef_pins,python3 scripts/compare_lef_pins.py --macro $(PARTITION) \
	  --old $(BAD_INPUTS)/lef_pins.lef --new $(BAD_INPUTS)/lef_pin_moved.lef,pins of 4 with another direction)

# The spare stage against its plan's targets: the stage as planned passes,
# and one that moved a cell of the start fails
check-good-spare-targets: $(BAD_INPUTS)/written
	@mkdir -p $(CHECKS_DIR)/bad
	python3 scripts/check_spare_targets.py --level $(PARTITION) --start $(BAD_INPUTS)/spare_start.def \
	  --final $(BAD_INPUTS)/spare_good.def --targets $(BAD_INPUTS)/spare_targets.toml \
	  2>&1 | tee $(CHECKS_DIR)/bad/spare_targets_good.log

check-bad-spare-targets: $(BAD_INPUTS)/written
	$(call expect_failure,spare_targets,python3 scripts/check_spare_targets.py --level $(PARTITION) \
	  --start $(BAD_INPUTS)/spare_start.def --final $(BAD_INPUTS)/spare_moved.def \
	  --targets $(BAD_INPUTS)/spare_targets.toml,cells_moved: 1)

BAD_CHECKS += check-good-spares check-bad-spare-reach check-bad-spare-tie check-bad-spare-scan \
  check-good-spares-used check-bad-spare-used check-good-spare-targets check-bad-spare-targets check-bad-lef-pins

.PHONY: check-spares-lane check-spares-top check-spare-targets-lane check-spare-targets-top check-good-spares check-bad-spare-reach check-bad-spare-tie \
  check-bad-spare-scan check-good-spares-used check-bad-spare-used check-good-spare-targets check-bad-spare-targets check-bad-lef-pins

check-bad:
	$(call run_checks,$(BAD_CHECKS))

.PHONY: check-layout-lane check-layout-top check-scan-lane check-scan-top check-clocks-lane check-clocks-top \
  check-ir check-xcheck checks-lane checks-top check-bad $(BAD_CHECKS)

# ---------------------------------------------------------------------------
# Hand-off views of both levels for the chip, from the signed-off databases.
# The IR drop is read from each level's last sign-off run.

HANDOFF := $(BUILD)/handoff
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_WORK := $(CHECKS_DIR)/handoff
HANDOFF_SDC := $(wildcard flow/constraints/*.sdc)
MODES := func shift
handoff_env = LEVEL=$(1) NETLIST=$(call netlist,$(1)) HANDOFF_DIR=$(abspath $(HANDOFF))
handoff_netlists = LANE_NETLIST=$(HANDOFF)/netlist/$(PARTITION).v TOP_NETLIST=$(HANDOFF)/netlist/$(TOP).v
handoff_spefs = LANE_SPEF=$(HANDOFF)/spef/$(PARTITION)_$(1).spef TOP_SPEF=$(HANDOFF)/spef/$(TOP)_$(1).spef
top_views = $(if $(filter $(TOP),$(1)),$(VIEW_LEF) $(VIEW_LIBS))

# Parasitics of a level at one corner, and in the same session the top's
# model, with its abstract at the slow corner
define handoff_level_rules
$(HANDOFF)/spef/$(1)_$(2).spef $(if $(filter $(TOP),$(1)),$(HANDOFF)/lib/$(1)_$(2).lib) \
    $(if $(filter $(TOP)-ss,$(1)-$(2)),$(HANDOFF)/lef/$(1).lef) &: flow/handoff_views.tcl $(FLOW_COMMON) \
    flow/$(1).cfg.tcl $(HANDOFF_SDC) $(BUILD)/$(1)/final.odb $(call top_views,$(1))
	$(call handoff_env,$(1)) SDC=$(call sdc,$(1)) CORNER=$(2) \
	  $(PNR) $(PNR_FLAGS) flow/handoff_views.tcl 2>&1 | tee $(BUILD)/$(1)/logs/handoff_views_$(2).log

$(foreach mode,$(MODES),$(HANDOFF_REPORTS)/timing_$(1)_$(mode)_$(2).rpt): $(HANDOFF_REPORTS)/timing_$(1)_%_$(2).rpt: \
    flow/handoff_timing.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl $(HANDOFF_SDC) $(HANDOFF)/spef/$(1)_$(2).spef $(call top_views,$(1))
	$(call handoff_env,$(1)) SDC=flow/constraints/$(1).$$*.sdc MODE=$$* CORNER=$(2) \
	  $(PNR) $(PNR_FLAGS) flow/handoff_timing.tcl 2>&1 | tee $(BUILD)/$(1)/logs/handoff_timing_$$*_$(2).log

# The own checks keep their log when they miss a limit, for the summary to
# list. One that cannot run leaves no verdict, and the summary then fails.
$(HANDOFF_REPORTS)/clocks_$(1)_$(2).log: scripts/check_clock_tree.tcl $(HANDOFF_SDC) \
    $(HANDOFF)/netlist/$(PARTITION).v $(HANDOFF)/spef/$(PARTITION)_$(2).spef \
    $(if $(filter $(TOP),$(1)),$(HANDOFF)/netlist/$(TOP).v $(HANDOFF)/spef/$(TOP)_$(2).spef)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	LEVEL=$(1) CORNER=$(2) CHECK_DIR=$(abspath $(HANDOFF_WORK)) $(handoff_netlists) $(call handoff_spefs,$(2)) \
	  $(PNR) $(PNR_FLAGS) scripts/check_clock_tree.tcl 2>&1 | tee $$@ || true

$(HANDOFF_REPORTS)/gray_$(1)_$(2).log: scripts/check_gray_skew.tcl $(HANDOFF_SDC) $(BUILD)/$(1)/final.def \
    $(HANDOFF)/spef/$(1)_$(2).spef $(call top_views,$(1))
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(2) DEF=$(BUILD)/$(1)/final.def SDC=$(call sdc,$(1)) SPEF=$(HANDOFF)/spef/$(1)_$(2).spef \
	  $(PNR) $(PNR_FLAGS) scripts/check_gray_skew.tcl 2>&1 | tee $$@ || true
endef

# Flat timing of the top in one mode at one corner
define handoff_flat_rules
$(HANDOFF_REPORTS)/flat_$(1)_$(2).log: scripts/check_flat_timing.tcl $(HANDOFF_SDC) \
    $(foreach level,$(LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/spef/$(level)_$(2).spef)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	MODE=$(1) CORNER=$(2) CHECK_DIR=$(abspath $(HANDOFF_WORK)) REPORT=$(abspath $(HANDOFF_REPORTS))/flat_$(1)_$(2).rpt \
	  $(handoff_netlists) $(call handoff_spefs,$(2)) \
	  $(PNR) $(PNR_FLAGS) scripts/check_flat_timing.tcl 2>&1 | tee $$@ || true

$(HANDOFF_REPORTS)/flat_$(1)_$(2).rpt: $(HANDOFF_REPORTS)/flat_$(1)_$(2).log ;
endef

$(foreach corner,$(CORNERS),\
  $(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level),$(corner))))\
  $(foreach mode,$(MODES),$(eval $(call handoff_flat_rules,$(mode),$(corner)))))

# Layouts, netlists and the partition's own views, as built
$(HANDOFF)/gds/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/netlist/%.v: $(BUILD)/%/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$*/final.v $@

$(HANDOFF)/lef/$(PARTITION).lef: $(VIEW_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/$(PARTITION)_%.lib: $(VIEW_DIR)/$(PARTITION)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sdc/%.sdc: flow/constraints/%.sdc $(HANDOFF_SDC) scripts/handoff_reports.py
	python3 scripts/handoff_reports.py constraints $< $@

# Scan chain tables, the partition's first
$(HANDOFF)/scan/$(PARTITION)_scan_chains.tsv: $(BUILD)/$(PARTITION)/final.odb
$(HANDOFF)/scan/$(TOP)_scan_chains.tsv: $(BUILD)/$(TOP)/final.odb $(HANDOFF)/scan/$(PARTITION)_scan_chains.tsv
$(HANDOFF)/scan/%_scan_chains.tsv: flow/handoff_scan.tcl flow/scan_trace.tcl $(FLOW_COMMON)
	$(call handoff_env,$*) SDC=$(call sdc,$*) \
	  $(PNR) $(PNR_FLAGS) flow/handoff_scan.tcl 2>&1 | tee $(BUILD)/$*/logs/handoff_scan.log

$(HANDOFF_REPORTS)/ir.log: scripts/check_ir.py $(wildcard $(LANE_SIGNOFF)/ir/*.csv $(TOP_SIGNOFF)/ir/*.csv)
	@mkdir -p $(@D)
	python3 scripts/check_ir.py --lane $(LANE_SIGNOFF) --top $(TOP_SIGNOFF) --top-config $(TOP_CONFIG) 2>&1 | tee $@ || true

HANDOFF_FILES := $(HANDOFF_REPORTS)/ir.log \
  $(foreach level,$(LEVELS),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef $(HANDOFF)/netlist/$(level).v \
    $(HANDOFF)/scan/$(level)_scan_chains.tsv $(foreach mode,$(MODES),$(HANDOFF)/sdc/$(level).$(mode).sdc) \
    $(foreach corner,$(CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef \
      $(HANDOFF_REPORTS)/clocks_$(level)_$(corner).log $(HANDOFF_REPORTS)/gray_$(level)_$(corner).log \
      $(foreach mode,$(MODES),$(HANDOFF_REPORTS)/timing_$(level)_$(mode)_$(corner).rpt))) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_REPORTS)/flat_$(mode)_$(corner).log \
    $(HANDOFF_REPORTS)/flat_$(mode)_$(corner).rpt))

# One session at a time, each at four threads
handoff-1.0: $(HANDOFF_FILES)
	python3 scripts/handoff_reports.py finish --dir $(HANDOFF) $(HANDOFF_FILES) --corners $(CORNERS) --modes $(MODES)

# Every release: 1.0 in build/handoff, 1.1 in build/handoff-1.1, 1.2 in
# build/handoff-1.2, 1.3 in build/handoff-1.3 and 2.0 in build/handoff-2.0
handoff: handoff-1.0
	$(MAKE) handoff-eco
	$(MAKE) handoff-spare
	$(MAKE) handoff-metal
	$(MAKE) handoff-2.0

.NOTPARALLEL: handoff handoff-1.0
.PHONY: handoff handoff-1.0

# ---------------------------------------------------------------------------
# Release 1.1: the programmable drop mark, as an ECO on the routed top of
# release 1.0. The patches in eco/ are applied to a copy of the sources;
# the frozen sources and the 1.0 databases stay as they are. The partition
# does not change.

ECO_LEVEL := bcr_top_eco
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_$(TOP)))
ECO_SCRIPTS := scripts/eco_patch.py flow/eco_dump.tcl
eco_env = LEVEL=$(TOP) BUILD_ROOT=$(BUILD_ROOT) NETLIST=$(1) SDC=$(call flow_sdc,$(TOP)) ECO_LEVEL=$(ECO_LEVEL)

$(ECO_RTL): $(ECO_SRC)/applied ;

# Synthesize the patched top, for the patch and the equivalence check
$(ECO)/synth/synth.sum: FORCE tools/synth.tcl $(ECO_RTL) $(call sdc,$(TOP)) $(SYNTH_VIEW_$(TOP))
	$(write_sum)

$(ECO)/synth/synth.v: $(ECO)/synth/synth.sum
	@echo "$(TOP): synthesis of the patched sources"
	printf '%s\n' $(ECO_RTL) > $(ECO)/synth/sources.f
	$(SYNTH) $(TOP) $(ECO)/synth/sources.f $(call sdc,$(TOP)) $(ECO)/synth $(SYNTH_VIEW_$(TOP)) \
	  2>&1 | tee $(ECO)/synth/synth.log

eco-synth: $(ECO)/synth/synth.v

# Cells and pins of the 1.0 layout and of the patched netlist
$(ECO)/old.tsv: flow/eco_dump.tcl $(BUILD)/$(TOP)/final.odb
	@mkdir -p $(@D)
	$(call eco_env,-) DUMP_DB=$(BUILD)/$(TOP)/final.odb DUMP_OUT=$@ \
	  $(PNR) $(PNR_FLAGS) flow/eco_dump.tcl 2>&1 | tail -n 2

$(ECO)/new.tsv: flow/eco_dump.tcl $(ECO)/synth/synth.v $(VIEW_LEF)
	@mkdir -p $(@D)
	$(call eco_env,$(ECO)/synth/synth.v) DUMP_OUT=$@ \
	  $(PNR) $(PNR_FLAGS) flow/eco_dump.tcl 2>&1 | tail -n 2

# The netlist change: the cones of the registers and ports whose logic
# changed, copied from the patched netlist onto the 1.0 layout's nets
ECO_LIBERTY := $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# The patch changes the modules of the APB registers and of the burst
# control, and the top's wiring between them
ECO_SCOPE := u_apb_regs. u_burst_ctrl.

$(ECO)/patch.tcl: scripts/eco_patch.py $(ECO)/old.tsv $(ECO)/new.tsv
	python3 scripts/eco_patch.py --old $(ECO)/old.tsv --new $(ECO)/new.tsv --liberty $(ECO_LIBERTY) \
	  --scope $(ECO_SCOPE) --out $@ --summary $(ECO)/patch_summary.txt 2>&1 | tee $(ECO)/patch.log

eco-patch: $(ECO)/patch.tcl

# The ECO stage on the routed 1.0 top: the patch, legalized among locked
# cells, rerouted incrementally, filled and extracted
$(BUILD)/$(ECO_LEVEL)/eco.sum: FORCE flow/eco.tcl $(FLOW_COMMON) flow/$(TOP).cfg.tcl $(call flow_sdc,$(TOP)) \
    flow/corners.tcl $(BUILD)/$(TOP)/final.odb $(ECO)/patch.tcl $(VIEW_LEF) $(VIEW_LIBS)
	$(write_sum)

$(BUILD)/$(ECO_LEVEL)/final.odb: $(BUILD)/$(ECO_LEVEL)/eco.sum
	@mkdir -p $(BUILD)/$(ECO_LEVEL)/logs
	@echo "$(ECO_LEVEL): eco"
	$(call eco_env,$(ECO)/synth/synth.v) ECO_PATCH=$(ECO)/patch.tcl \
	  $(PNR) $(PNR_FLAGS) flow/eco.tcl 2>&1 | tee $(BUILD)/$(ECO_LEVEL)/logs/eco.log

$(BUILD)/$(ECO_LEVEL)/final.def $(BUILD)/$(ECO_LEVEL)/final.spef $(BUILD)/$(ECO_LEVEL)/final.v: \
  $(BUILD)/$(ECO_LEVEL)/final.odb ;

gds_lefs_$(ECO_LEVEL) := $(gds_lefs_$(TOP))
gds_cells_$(ECO_LEVEL) := $(gds_cells_$(TOP))
$(eval $(call gds_rules,$(ECO_LEVEL)))

eco: $(BUILD)/$(ECO_LEVEL)/final.gds

# The ECO's cells in red on the top's northern band, where all of them lie
doc/images/$(ECO_LEVEL)_cells.png: $(BUILD)/$(ECO_LEVEL)/final.def scripts/eco_picture.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_picture.py --def $(BUILD)/$(ECO_LEVEL)/final.def --lef $(GDS_LEFS) $(gds_lefs_$(TOP)) \
	  --marked $(BUILD)/$(ECO_LEVEL)/eco_cells.txt --window 0 140 249.264 226.53 --out $@

# The frozen table's list of removed cells and the ECO's targets follow
# from the patch, before the ECO stage runs
eco-config: $(ECO)/patch.tcl
	python3 scripts/eco_config.py $(ECO)/patch_summary.txt signoff/$(ECO_LEVEL).toml

eco-config-check: $(ECO)/patch.tcl
	python3 scripts/eco_config.py --check $(ECO)/patch_summary.txt signoff/$(ECO_LEVEL).toml

# The own checks on the ECO's layout, with its patched sources
# The flat timing also shows the slack of the drop decision, which must
# close in one core cycle.
ECO_CHECKS := LAYOUT_DIR_top=$(BUILD)/$(ECO_LEVEL) TOP_SIGNOFF=$(BUILD)/signoff/$(ECO_LEVEL) \
  TOP_CONFIG=signoff/$(ECO_LEVEL).toml XCHECK_ROOT=$(ECO_SRC) CHECKS_DIR=$(BUILD)/checks-eco \
  WATCH_ENDS="u_burst_ctrl.u_aligner.aln_drop*/D u_burst_ctrl.u_aligner.aln_read*/D"

checks-eco: $(ECO_SRC)/applied
	$(MAKE) checks-top $(ECO_CHECKS)

# Release 1.1's hand-off: the same views, from the partition and the ECO's
# top, through a build folder that links them under the levels' names. The
# built layouts are taken as they are, and a list names the files that
# differ from release 1.0's hand-off.
RELEASE_1_1 := $(BUILD)/release-1.1
HANDOFF_1_1 := $(BUILD)/handoff-1.1
release_1_1_built := $(foreach level,$(LEVELS),$(foreach file,final.odb final.def final.spef final.gds,\
  $(RELEASE_1_1)/$(level)/$(file))) $(RELEASE_1_1)/$(PARTITION)/abstract/$(PARTITION).lef \
  $(foreach corner,$(CORNERS),$(RELEASE_1_1)/$(PARTITION)/abstract/$(PARTITION)_$(corner).lib)

handoff-eco: eco views-lane handoff-1.0
	mkdir -p $(RELEASE_1_1)
	ln -sfn $(BUILD_ROOT)/$(PARTITION) $(RELEASE_1_1)/$(PARTITION)
	ln -sfn $(BUILD_ROOT)/$(ECO_LEVEL) $(RELEASE_1_1)/$(TOP)
	rm -f $(HANDOFF_1_1)/CHANGED.txt
	$(MAKE) handoff-1.0 BUILD=$(RELEASE_1_1) HANDOFF=$(abspath $(HANDOFF_1_1)) CHECKS_DIR=$(BUILD)/checks-eco \
	  LANE_SIGNOFF=$(BUILD)/signoff/$(PARTITION) TOP_SIGNOFF=$(BUILD)/signoff/$(ECO_LEVEL) \
	  TOP_CONFIG=signoff/$(ECO_LEVEL).toml $(addprefix -o ,$(release_1_1_built))
	cd $(HANDOFF_1_1) && for file in $$(find . -type f ! -name CHANGED.txt | sort); do \
	  if cmp -s $$file $(abspath $(HANDOFF))/$$file; then echo "same     $$file"; else echo "changed  $$file"; fi; \
	done > CHANGED.txt
	grep -c "^changed" $(HANDOFF_1_1)/CHANGED.txt

.PHONY: eco-sources eco-synth eco-patch eco eco-config eco-config-check checks-eco handoff-eco

# ---------------------------------------------------------------------------
# Release 1.2: spare cells in both levels, inserted into the routed
# partition of release 1.0 and the routed top of release 1.1. The flow
# scripts reach the spare levels under the levels' own names through the
# links in build/release-1.2, so that the spare top reads the spare
# partition's views.

SPARE_LANE := $(PARTITION)_spare
SPARE_TOP := $(TOP)_spare
RELEASE_1_2 := $(BUILD)/release-1.2
spare_dir = $(BUILD)/$(1)_spare
spare_start_$(PARTITION) := $(BUILD)/$(PARTITION)
spare_netlist_$(PARTITION) := $(call netlist,$(PARTITION))
ifeq ($(RELEASE),2.0)
# Release 2.0 takes the same stage onto both of its routed levels, with a
# plan of its own
spare_start_$(TOP) := $(BUILD)/$(TOP)
spare_netlist_$(TOP) := $(call netlist,$(TOP))
SPARE_PLAN_DIR := flow/spare/release_2_0
spare_targets = $(SPARE_PLAN_DIR)/$(1).targets.toml
# The plan's reach leaves 2 um for the placer, which moves a spare off a
# supply strap that the plan does not see (60 cells of the partition were
# up to 1.6 um out of the check's 20 um with a plan at 20 um)
SPARE_PLAN_REACH := 18
else
spare_start_$(TOP) := $(BUILD)/$(ECO_LEVEL)
spare_netlist_$(TOP) := $(ECO)/synth/synth.v
SPARE_PLAN_DIR := flow/spare
spare_targets = signoff/$(1)_spare.toml
endif
SPARE_VIEW_DIR := $(BUILD)/$(SPARE_LANE)/abstract
SPARE_VIEW_LEF := $(SPARE_VIEW_DIR)/$(PARTITION).lef
SPARE_VIEW_LIBS := $(foreach corner,$(CORNERS),$(SPARE_VIEW_DIR)/$(PARTITION)_$(corner).lib)
spare_views_$(TOP) := $(SPARE_VIEW_LEF) $(SPARE_VIEW_LIBS)
spare_env = LEVEL=$(1) BUILD_ROOT=$(abspath $(RELEASE_1_2)) NETLIST=$(spare_netlist_$(1))

$(RELEASE_1_2)/linked:
	mkdir -p $(RELEASE_1_2) $(BUILD)/$(SPARE_LANE) $(BUILD)/$(SPARE_TOP)
	ln -sfn $(BUILD_ROOT)/$(SPARE_LANE) $(RELEASE_1_2)/$(PARTITION)
	ln -sfn $(BUILD_ROOT)/$(SPARE_TOP) $(RELEASE_1_2)/$(TOP)
	touch $@

# The plan: cluster sites and the frozen targets, from each start layout.
# Clusters keep clear of the partition's lane reset synchronizer and of
# the net from its pin, whose removal slack in shift mode is thin, and
# stay out of the top's macro halos. The tight logic gets clusters of its
# own: the partition's tracking, the top's quadrant adder (the cells on
# the partitions' quadrant-offset pins) and aligner.
spare_plan_args_$(PARTITION) := --keep-out-cells u_lane_rx.u_reset_sync. --keep-out-port lane_rst_n \
  --tight tracking 'u_track.*'
spare_plan_args_$(TOP) := --halo 1.08 --tight quadrant 'pins:u_lane*/trk_qoffset*' \
  --tight aligner 'u_burst_ctrl.u_aligner.*'
spare_plan_lefs_$(PARTITION) := $(SPARE_LEFS)
spare_plan_lefs_$(TOP) := $(SPARE_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(VIEW_LEF)
spare_plan = python3 scripts/spare_plan.py --level $(1) --def $(spare_start_$(1))/final.def \
  --lef $(spare_plan_lefs_$(1)) $(spare_plan_args_$(1)) --sites $(SPARE_PLAN_DIR)/$(1).tcl \
  --config $(call spare_targets,$(1)) --summary $(call spare_dir,$(1))/plan.txt \
  $(if $(SPARE_PLAN_REACH),--reach $(SPARE_PLAN_REACH)) $(2)

spare-plan: $(RELEASE_1_2)/linked $(BUILD)/$(PARTITION)/final.def $(spare_start_$(TOP))/final.def
	$(call spare_plan,$(PARTITION))
	$(call spare_plan,$(TOP))

spare-plan-check: $(RELEASE_1_2)/linked $(BUILD)/$(PARTITION)/final.def $(spare_start_$(TOP))/final.def
	status=0; \
	$(call spare_plan,$(PARTITION),--check) || status=1; \
	$(call spare_plan,$(TOP),--check) || status=1; \
	exit $$status

# The spare stage on a routed level, then the slack of both modes at every
# corner, which must stay positive. The lane reset synchronizer's slack is
# listed by name.
spare_watch_$(PARTITION) := u_lane_rx.u_reset_sync.stage*/RESETN
spare_watch_$(TOP) :=

# Slack of a level's layout in one mode: level, build root for its views,
# layout folder, report name
spare_slack = LEVEL=$(1) BUILD_ROOT=$(2) NETLIST=$(spare_netlist_$(1)) SDC=flow/constraints/$(1).$$$$mode.sdc \
  MODE=$$$$mode SLACK_DB=$(3)/final.odb SLACK_SPEF=$(3)/final.spef \
  SLACK_REPORT=$(call spare_dir,$(1))/reports/slack_$(4).rpt SLACK_WATCH='$(spare_watch_$(1))' \
  $(PNR) $(PNR_FLAGS) flow/spare_slack.tcl 2>&1 | tee $(call spare_dir,$(1))/logs/slack_$(4).log

define spare_rules
$(call spare_dir,$(1))/spare.sum: FORCE flow/spare.tcl flow/spare_slack.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl \
    $(call flow_sdc,$(1)) $(foreach mode,$(MODES),flow/constraints/$(1).$(mode).sdc) flow/corners.tcl \
    $(SPARE_PLAN_DIR)/$(1).tcl $(spare_start_$(1))/final.odb $(spare_start_$(1))/final.spef $(spare_views_$(1)) \
    | $(RELEASE_1_2)/linked
	$$(write_sum)

$(call spare_dir,$(1))/final.odb: $(call spare_dir,$(1))/spare.sum
	@mkdir -p $(call spare_dir,$(1))/logs $(call spare_dir,$(1))/reports
	@echo "$(1): spare cells"
	for mode in $(MODES); do \
	  $(call spare_slack,$(1),$(BUILD_ROOT),$(spare_start_$(1)),before_$$$$mode); \
	done
	$(call spare_env,$(1)) SDC=$(call flow_sdc,$(1)) SPARE_START=$(spare_start_$(1))/final.odb \
	  SPARE_SITES=$(SPARE_PLAN_DIR)/$(1).tcl $(PNR) $(PNR_FLAGS) flow/spare.tcl 2>&1 | tee $(call spare_dir,$(1))/logs/spare.log
	for mode in $(MODES); do \
	  $(call spare_slack,$(1),$(abspath $(RELEASE_1_2)),$(call spare_dir,$(1)),$$$$mode); \
	done

$(call spare_dir,$(1))/final.def $(call spare_dir,$(1))/final.spef $(call spare_dir,$(1))/final.v: \
  $(call spare_dir,$(1))/final.odb ;
endef

$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

# The spare partition's views, one session for each corner
$(SPARE_VIEW_DIR)/views.sum: FORCE flow/abstract.tcl $(FLOW_COMMON) flow/$(PARTITION).cfg.tcl \
    $(call sdc,$(PARTITION)) $(BUILD)/$(SPARE_LANE)/final.odb $(BUILD)/$(SPARE_LANE)/final.spef
	$(write_sum)

$(SPARE_VIEW_LEF): $(SPARE_VIEW_DIR)/views.sum
	for corner in $(CORNERS); do \
	  $(call spare_env,$(PARTITION)) SDC=$(call sdc,$(PARTITION)) CORNER=$$corner \
	    $(PNR) $(PNR_FLAGS) flow/abstract.tcl 2>&1 | tee $(BUILD)/$(SPARE_LANE)/logs/abstract_$$corner.log; \
	done

$(SPARE_VIEW_LIBS): $(SPARE_VIEW_LEF) ;

# GDS of both spare levels, the top's with the spare partition inside
gds_lefs_$(SPARE_TOP) := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SPARE_VIEW_LEF)
gds_cells_$(SPARE_TOP) := $(BUILD)/$(SPARE_LANE)/final.gds
$(eval $(call gds_rules,$(SPARE_LANE)))
$(eval $(call gds_rules,$(SPARE_TOP)))

spare-lane: $(BUILD)/$(SPARE_LANE)/final.gds $(SPARE_VIEW_LEF)
spare-top: $(BUILD)/$(SPARE_TOP)/final.gds
spare: spare-lane spare-top

# The own checks on the spare layouts: every check of both levels, with
# the top's on its patched sources, and the spare coverage
SPARE_CHECKS := LAYOUT_DIR_lane=$(BUILD)/$(SPARE_LANE) LAYOUT_DIR_top=$(BUILD)/$(SPARE_TOP) \
  LANE_SIGNOFF=$(BUILD)/signoff/$(SPARE_LANE) TOP_SIGNOFF=$(BUILD)/signoff/$(SPARE_TOP) \
  TOP_CONFIG=signoff/$(SPARE_TOP).toml XCHECK_ROOT=$(ECO_SRC) CHECKS_DIR=$(BUILD)/checks-spare \
  PARTITION_LEF=$(SPARE_VIEW_LEF) WATCH_ENDS="u_burst_ctrl.u_aligner.aln_drop*/D u_burst_ctrl.u_aligner.aln_read*/D"

checks-spare: $(ECO_SRC)/applied
	status=0; \
	$(MAKE) -k checks-lane checks-top $(SPARE_CHECKS) || status=1; \
	$(MAKE) -k check-spares-lane check-spares-top $(SPARE_CHECKS) || status=1; \
	exit $$status

.PHONY: spare-plan spare-plan-check spare-lane spare-top spare checks-spare

# The setup cost of a spare used at the reach limit: the worst register
# endpoint of each spare level, rewired through the spare buffer farthest
# within 20 um of it
$(call spare_dir,%)/reports/trial.rpt: $(call spare_dir,%)/final.odb flow/spare_trial.tcl
	$(call spare_env,$*) SDC=$(call sdc,$*) TRIAL_REPORT=$@ \
	  $(PNR) $(PNR_FLAGS) flow/spare_trial.tcl 2>&1 | tee $(call spare_dir,$*)/logs/trial.log

spare-trial: $(foreach level,$(LEVELS),$(call spare_dir,$(level))/reports/trial.rpt)

.PHONY: spare-trial

# Each spare level with its spares in red
spare_picture_width_$(PARTITION) := 500
spare_picture_width_$(TOP) := 1600

doc/images/%_spares.png: $(BUILD)/%_spare/final.def scripts/eco_picture.py
	@mkdir -p $(@D)
	awk '/^COMPONENTS/,/^END COMPONENTS/' $< | grep -o '^ *- spare_[^ ]*' | awk '{print $$2}' \
	  > $(BUILD)/$*_spare/spare_cells.txt
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(GDS_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(VIEW_LEF) \
	  --marked $(BUILD)/$*_spare/spare_cells.txt --width $(spare_picture_width_$*) --out $@

spare-pictures: $(foreach level,$(LEVELS),doc/images/$(level)_spares.png)

.PHONY: spare-pictures

# Release 1.2's hand-off: the same views from both spare levels, through
# the release-1.2 folder that links them under the levels' names, with the
# spare table of each level (name, master, level, place, cluster, distance
# in um to the nearest ungated leaf of each clock) and a list of the files
# that differ from release 1.1's hand-off.
HANDOFF_1_2 := $(BUILD)/handoff-1.2
release_1_2_built := $(foreach level,$(LEVELS),$(foreach file,final.odb final.def final.spef final.gds final.v,\
  $(RELEASE_1_2)/$(level)/$(file))) $(RELEASE_1_2)/$(PARTITION)/abstract/$(PARTITION).lef \
  $(foreach corner,$(CORNERS),$(RELEASE_1_2)/$(PARTITION)/abstract/$(PARTITION)_$(corner).lib)

handoff-spare: spare handoff-eco
	rm -f $(HANDOFF_1_2)/CHANGED.txt
	$(MAKE) check-spares-lane check-spares-top $(SPARE_CHECKS)
	mkdir -p $(HANDOFF_1_2)/spares
	cp $(BUILD)/checks-spare/spares_lane.tsv $(HANDOFF_1_2)/spares/$(PARTITION)_spares.tsv
	cp $(BUILD)/checks-spare/spares_top.tsv $(HANDOFF_1_2)/spares/$(TOP)_spares.tsv
	$(MAKE) handoff-1.0 BUILD=$(RELEASE_1_2) HANDOFF=$(abspath $(HANDOFF_1_2)) CHECKS_DIR=$(BUILD)/checks-spare \
	  LANE_SIGNOFF=$(BUILD)/signoff/$(SPARE_LANE) TOP_SIGNOFF=$(BUILD)/signoff/$(SPARE_TOP) \
	  TOP_CONFIG=signoff/$(SPARE_TOP).toml $(addprefix -o ,$(release_1_2_built))
	cd $(HANDOFF_1_2) && for file in $$(find . -type f ! -name CHANGED.txt | sort); do \
	  if [ ! -e $(abspath $(HANDOFF_1_1))/$$file ]; then echo "new      $$file"; \
	  elif cmp -s $$file $(abspath $(HANDOFF_1_1))/$$file; then echo "same     $$file"; \
	  else echo "changed  $$file"; fi; \
	done > CHANGED.txt
	grep -c "^changed\|^new" $(HANDOFF_1_2)/CHANGED.txt

.PHONY: handoff-spare

# ---------------------------------------------------------------------------
# Release 1.3: the mark index change, metal-only on the routed top of
# release 1.2. Its patches in eco/ go on a copy of release 1.1's patched
# sources; the gates are wired from the top's spares alone. The partition
# is release 1.2's. The flow reaches the levels under their own names
# through the links in build/release-1.3.

METAL_LEVEL := $(TOP)_metal
METAL_DIR := $(BUILD)/$(METAL_LEVEL)
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL_$(TOP)))
METAL_GATES := eco/mark_index_gates.txt
METAL_EDITS := flow/metal/$(TOP).tcl
METAL_TABLE := flow/metal/$(TOP)_gates.tsv
METAL_NETS := flow/metal/$(TOP)_nets.txt
METAL_TOP_LAYER := M3
RELEASE_1_3 := $(BUILD)/release-1.3
metal_env = LEVEL=$(TOP) BUILD_ROOT=$(abspath $(RELEASE_1_3)) NETLIST=$(METAL)/synth/synth.v

$(RELEASE_1_3)/linked:
	mkdir -p $(RELEASE_1_3) $(BUILD)/$(METAL_LEVEL)
	ln -sfn $(BUILD_ROOT)/$(SPARE_LANE) $(RELEASE_1_3)/$(PARTITION)
	ln -sfn $(BUILD_ROOT)/$(METAL_LEVEL) $(RELEASE_1_3)/$(TOP)
	touch $@

$(METAL_RTL): $(METAL_SRC)/applied ;

# Synthesize the patched top, the reference of the equivalence check
$(METAL)/synth/synth.sum: FORCE tools/synth.tcl $(METAL_RTL) $(call sdc,$(TOP)) $(SYNTH_VIEW_$(TOP))
	$(write_sum)

$(METAL)/synth/synth.v: $(METAL)/synth/synth.sum
	@echo "$(TOP): synthesis of the release 1.3 sources"
	printf '%s\n' $(METAL_RTL) > $(METAL)/synth/sources.f
	$(SYNTH) $(TOP) $(METAL)/synth/sources.f $(call sdc,$(TOP)) $(METAL)/synth $(SYNTH_VIEW_$(TOP)) \
	  2>&1 | tee $(METAL)/synth/synth.log

metal-synth: $(METAL)/synth/synth.v

# The plan: the nearest free spare of each gate's function, the stage's
# edits and the frozen goals, from release 1.2's routed top. After the
# stage, the table takes each spare's slack from the stage's reports.
METAL_LEFS := $(SPARE_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SPARE_VIEW_LEF)
metal_plan = python3 scripts/metal_patch.py --patch $(METAL_GATES) --def $(BUILD)/$(SPARE_TOP)/final.def \
  --lef $(METAL_LEFS) --tcl $(METAL_EDITS) --table $(METAL_TABLE) --nets $(METAL_NETS) \
  --config signoff/$(METAL_LEVEL).toml $(1)
METAL_SLACK := $(foreach mode,$(MODES),$(BUILD)/$(METAL_LEVEL)/reports/slack_$(mode).rpt)

metal-plan: $(BUILD)/$(SPARE_TOP)/final.def $(SPARE_VIEW_LEF)
	$(call metal_plan)

metal-plan-check: $(BUILD)/$(SPARE_TOP)/final.def $(SPARE_VIEW_LEF)
	$(call metal_plan,--check)

metal-table: $(METAL_DIR)/final.odb
	$(call metal_plan,--slack $(METAL_SLACK))

# The metal-only stage on release 1.2's routed top: every net but the
# changed ones frozen as special wiring in a copy, the edits routed there,
# the changed nets spliced back into the start, and the result checked and
# extracted. Then the slack of both modes at every corner, which must stay
# positive, with each used spare's worst paths listed.
metal_through = $(addsuffix /Y,$(shell sed -n 's/^  {[a-z_]* \(spare_[a-z0-9_]*\) .*/\1/p' $(METAL_EDITS)) \
  $(shell sed -n 's/^  {{\(_[0-9]*_\)} .*/\1/p' $(METAL_EDITS)))
metal_slack = LEVEL=$(TOP) BUILD_ROOT=$(1) NETLIST=$(METAL)/synth/synth.v SDC=flow/constraints/$(TOP).$$mode.sdc \
  MODE=$$mode SLACK_DB=$(2)/final.odb SLACK_SPEF=$(2)/final.spef SLACK_THROUGH='$(3)' \
  SLACK_REPORT=$(METAL_DIR)/reports/slack_$(4).rpt \
  $(PNR) $(PNR_FLAGS) flow/spare_slack.tcl 2>&1 | tee $(METAL_DIR)/logs/slack_$(4).log

$(METAL_DIR)/metal.sum: FORCE flow/metal_eco.tcl flow/metal_final.tcl flow/spare_slack.tcl scripts/metal_route.py \
    $(FLOW_COMMON) flow/$(TOP).cfg.tcl $(call flow_sdc,$(TOP)) $(foreach mode,$(MODES),flow/constraints/$(TOP).$(mode).sdc) \
    flow/corners.tcl $(METAL_EDITS) $(METAL_NETS) $(BUILD)/$(SPARE_TOP)/final.odb $(BUILD)/$(SPARE_TOP)/final.def \
    $(BUILD)/$(SPARE_TOP)/final.spef $(spare_views_$(TOP)) $(METAL)/synth/synth.v | $(RELEASE_1_3)/linked
	$(write_sum)

$(METAL_DIR)/final.odb: $(METAL_DIR)/metal.sum
	@mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	@echo "$(METAL_LEVEL): metal-only stage"
	for mode in $(MODES); do \
	  $(call metal_slack,$(abspath $(RELEASE_1_2)),$(BUILD)/$(SPARE_TOP),,before_$$mode); \
	done
	python3 scripts/metal_route.py freeze --start $(BUILD)/$(SPARE_TOP)/final.def --nets $(METAL_NETS) \
	  --out $(METAL_DIR)/frozen.def --layers $(METAL_DIR)/net_tops.tcl
	$(metal_env) SDC=$(call flow_sdc,$(TOP)) METAL_SCRATCH=$(METAL_DIR)/frozen.def METAL_ROUTED=$(METAL_DIR)/routed.def \
	  METAL_PATCH=$(METAL_EDITS) METAL_NETS=$(METAL_NETS) METAL_NET_TOPS=$(METAL_DIR)/net_tops.tcl \
	  METAL_TOP_LAYER=$(METAL_TOP_LAYER) $(PNR) $(PNR_FLAGS) flow/metal_eco.tcl 2>&1 | tee $(METAL_DIR)/logs/metal.log
	python3 scripts/metal_route.py splice --start $(BUILD)/$(SPARE_TOP)/final.def --routed $(METAL_DIR)/routed.def \
	  --nets $(METAL_NETS) --out $(METAL_DIR)/spliced.def
	$(metal_env) SDC=$(call flow_sdc,$(TOP)) METAL_LAYOUT=$(METAL_DIR)/spliced.def \
	  $(PNR) $(PNR_FLAGS) flow/metal_final.tcl 2>&1 | tee $(METAL_DIR)/logs/final.log
	for mode in $(MODES); do \
	  $(call metal_slack,$(abspath $(RELEASE_1_3)),$(METAL_DIR),$(metal_through),$$mode); \
	done

$(METAL_DIR)/final.def $(METAL_DIR)/final.spef $(METAL_DIR)/final.v: $(METAL_DIR)/final.odb ;

# The same paths timed on the sign-off's extraction of each corner, beside
# the flow's reading, once bcr_top_metal has been signed off
metal-readings: $(METAL_DIR)/final.odb
	for mode in $(MODES); do \
	  SLACK_SPEF_DIR=$(BUILD)/signoff/$(METAL_LEVEL)/parasitics \
	    $(call metal_slack,$(abspath $(RELEASE_1_3)),$(METAL_DIR),$(metal_through),signoff_$$mode); \
	done

.PHONY: metal-readings

gds_lefs_$(METAL_LEVEL) := $(gds_lefs_$(SPARE_TOP))
gds_cells_$(METAL_LEVEL) := $(gds_cells_$(SPARE_TOP))
$(eval $(call gds_rules,$(METAL_LEVEL)))

metal: $(METAL_DIR)/final.gds

.PHONY: metal-sources metal-synth metal-plan metal-plan-check metal-table metal

# The configuration link's bench of release 1.3 on its own sources, where
# every count of cycles loaded with another mark must be zero, and on the
# RTL of release 1.2, where the held-command and APB-reset counts must not
# be: the default run there must fail on them
metal-link: metal-sources
	cd $(METAL_SRC) && TB_BUILD=$(BUILD_ROOT)/tb-metal tests/run_config_link.sh

metal-link-before: metal-sources eco-sources
	@mkdir -p $(CHECKS_DIR)/bad
	@if (cd $(METAL_SRC) && LINK_SOURCES=$(abspath $(ECO_SRC)) TB_BUILD=$(BUILD_ROOT)/tb-metal-before \
	    tests/run_config_link.sh) > $(CHECKS_DIR)/bad/link_release_1_2.log 2>&1; then \
	  echo "metal-link-before: the bench passed the RTL of release 1.2"; exit 1; \
	fi
	grep "^config_link: \|^FAIL" $(CHECKS_DIR)/bad/link_release_1_2.log
	@for family in held apb_reset; do for mark in 3 5; do \
	  grep -q "^config_link: $$family mark $$mark: [1-9][0-9]* cycles" $(CHECKS_DIR)/bad/link_release_1_2.log || \
	    { echo "metal-link-before: no $$family count at mark $$mark on release 1.2"; exit 1; }; \
	done; done
	@if grep -q "^config_link: idle mark [0-9]: [1-9]" $(CHECKS_DIR)/bad/link_release_1_2.log; then \
	  echo "metal-link-before: the idle link counts on release 1.2"; exit 1; fi
	@echo "metal-link-before: the bench fails release 1.2 on the held command and the APB reset, as it must"

# Release 1.1's longer benches on the sources of release 1.3
metal-benches: metal-sources base-sources
	cd $(METAL_SRC) && TB_BUILD=$(BUILD_ROOT)/tb-metal tests/run_drop_mark.sh
	cd $(METAL_SRC) && TB_BUILD=$(BUILD_ROOT)/tb-metal tests/run_same_as_release.sh $(abspath $(BASE_SRC))

design-checks-metal: metal-sources
	$(SIGNOFF) run signoff/$(METAL_LEVEL).toml --only $(ECO_DESIGN_CHECKS) --out $(BUILD)/signoff-metal-design

# The own checks on the metal-only layout, with its sources, and the spare
# check with the used spares from the patch table
METAL_CHECKS := LAYOUT_DIR_top=$(METAL_DIR) TOP_SIGNOFF=$(BUILD)/signoff/$(METAL_LEVEL) \
  LANE_SIGNOFF=$(BUILD)/signoff/$(SPARE_LANE) LAYOUT_DIR_lane=$(BUILD)/$(SPARE_LANE) \
  TOP_CONFIG=signoff/$(METAL_LEVEL).toml XCHECK_ROOT=$(METAL_SRC) CHECKS_DIR=$(BUILD)/checks-metal \
  PARTITION_LEF=$(SPARE_VIEW_LEF) SPARES_USED_top=$(METAL_TABLE) \
  WATCH_ENDS="u_burst_ctrl.u_aligner.aln_drop*/D u_burst_ctrl.u_aligner.aln_read*/D"

checks-metal: metal-sources
	status=0; \
	$(MAKE) -k checks-top $(METAL_CHECKS) || status=1; \
	$(MAKE) -k check-spares-top $(METAL_CHECKS) || status=1; \
	exit $$status

# The top with the used spares and their new wires marked
doc/images/$(METAL_LEVEL).png: $(METAL_DIR)/final.def scripts/eco_picture.py $(METAL_NETS)
	@mkdir -p $(@D)
	grep -v '^#' $(METAL_DIR)/metal_cells.txt > $(METAL_DIR)/picture_cells.txt
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(GDS_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SPARE_VIEW_LEF) \
	  --marked $(METAL_DIR)/picture_cells.txt --nets $(filter metal_%,$(shell grep -v '^#' $(METAL_NETS))) \
	  --window 0 150 90 226.53 --width 1200 --out $@

.PHONY: metal-link metal-link-before metal-benches design-checks-metal checks-metal

# Release 1.3's hand-off: the views of the spare partition and the
# metal-only top, through the release-1.3 folder that links them under the
# levels' names, the patch table, and a list of the files that differ from
# release 1.2's hand-off and of the layers whose masks are made again
HANDOFF_1_3 := $(BUILD)/handoff-1.3
release_1_3_built := $(foreach level,$(LEVELS),$(foreach file,final.odb final.def final.spef final.gds final.v,\
  $(RELEASE_1_3)/$(level)/$(file))) $(RELEASE_1_3)/$(PARTITION)/abstract/$(PARTITION).lef \
  $(foreach corner,$(CORNERS),$(RELEASE_1_3)/$(PARTITION)/abstract/$(PARTITION)_$(corner).lib)

handoff-metal: metal handoff-spare
	rm -f $(HANDOFF_1_3)/CHANGED.txt
	$(MAKE) check-spares-lane check-spares-top $(METAL_CHECKS)
	mkdir -p $(HANDOFF_1_3)/spares
	cp $(BUILD)/checks-metal/spares_lane.tsv $(HANDOFF_1_3)/spares/$(PARTITION)_spares.tsv
	cp $(BUILD)/checks-metal/spares_top.tsv $(HANDOFF_1_3)/spares/$(TOP)_spares.tsv
	cp $(METAL_TABLE) $(HANDOFF_1_3)/spares/$(TOP)_metal_patch.tsv
	$(MAKE) handoff-1.0 BUILD=$(RELEASE_1_3) HANDOFF=$(abspath $(HANDOFF_1_3)) CHECKS_DIR=$(BUILD)/checks-metal \
	  LANE_SIGNOFF=$(BUILD)/signoff/$(SPARE_LANE) TOP_SIGNOFF=$(BUILD)/signoff/$(METAL_LEVEL) \
	  TOP_CONFIG=signoff/$(METAL_LEVEL).toml $(addprefix -o ,$(release_1_3_built))
	python3 scripts/metal_route.py layers --start $(BUILD)/$(SPARE_TOP)/final.def --final $(METAL_DIR)/final.def \
	  --out $(HANDOFF_1_3)/layers.txt
	cd $(HANDOFF_1_3) && { for file in $$(find . -type f ! -name CHANGED.txt ! -name layers.txt | sort); do \
	  if [ ! -e $(abspath $(HANDOFF_1_2))/$$file ]; then echo "new      $$file"; \
	  elif cmp -s $$file $(abspath $(HANDOFF_1_2))/$$file; then echo "same     $$file"; \
	  else echo "changed  $$file"; fi; \
	done; cat layers.txt; } > CHANGED.txt
	rm $(HANDOFF_1_3)/layers.txt
	grep -c "^changed\|^new" $(HANDOFF_1_3)/CHANGED.txt

.PHONY: handoff-metal

# ---------------------------------------------------------------------------
# Release 2.0's hand-off: both levels laid out again, with their spares,
# through the folder of release 2.0's build that links them under the
# levels' names, and the spare tables. The frozen check of each level's
# sign-off compares the pins and outline with release 1.3's.
HANDOFF_2_0 := $(BUILD)/handoff-2.0
RELEASE_2_0 := $(V2_BUILD)/release-1.2
release_2_0_built := $(foreach level,$(LEVELS),$(foreach file,final.odb final.def final.spef final.gds final.v,\
  $(RELEASE_2_0)/$(level)/$(file))) $(RELEASE_2_0)/$(PARTITION)/abstract/$(PARTITION).lef \
  $(foreach corner,$(CORNERS),$(RELEASE_2_0)/$(PARTITION)/abstract/$(PARTITION)_$(corner).lib)

handoff-2.0:
	$(MAKE) v2-spare
	$(MAKE) v2-check-spares-lane v2-check-spares-top
	mkdir -p $(HANDOFF_2_0)/spares
	cp $(V2_BUILD)/checks/spares_lane.tsv $(HANDOFF_2_0)/spares/$(PARTITION)_spares.tsv
	cp $(V2_BUILD)/checks/spares_top.tsv $(HANDOFF_2_0)/spares/$(TOP)_spares.tsv
	$(MAKE) handoff-1.0 BUILD=$(RELEASE_2_0) HANDOFF=$(abspath $(HANDOFF_2_0)) CHECKS_DIR=$(V2_BUILD)/checks-handoff \
	  LANE_SIGNOFF=$(BUILD)/signoff/bcr_lane_v2 TOP_SIGNOFF=$(BUILD)/signoff/bcr_top_v2 \
	  TOP_CONFIG=signoff/bcr_top_v2.toml $(addprefix -o ,$(release_2_0_built))

.PHONY: handoff-2.0

# ---------------------------------------------------------------------------
# Where the power goes: each configuration's power by kind and by unit from
# its whole sign-off run, and side runs of the power check over the
# workload's windows, with only from_ns and to_ns added. The windows come
# from tests/run_workload_slots.sh. POWER_CONFIGS names configurations
# whose whole sign-off runs stand in build/signoff.
POWER_DIR := $(BUILD)/power
POWER_WINDOWS := startup:0:174.6 burst:174.6:1897.3 tail:1897.3:2229.1667
POWER_CONFIGS ?= bcr_lane_v2 bcr_top_v2
power_partition_$(METAL_LEVEL) := $(SPARE_LANE)
power_partition_bcr_top_v2 := bcr_lane_v2
window_name = $(word 1,$(subst :, ,$(1)))
window_from = $(word 2,$(subst :, ,$(1)))
window_to = $(word 3,$(subst :, ,$(1)))

# Write each window's configuration and run the power check, two at a time
power-windows:
	mkdir -p $(POWER_DIR)/configs
	$(foreach config,$(POWER_CONFIGS),$(foreach window,$(POWER_WINDOWS),\
	  printf '%s\n' '# $(config), power over the workload window $(call window_name,$(window)), written by make power-windows' \
	    'include = "signoff/$(config).toml"' '' '[power]' 'from_ns = $(call window_from,$(window))' \
	    'to_ns = $(call window_to,$(window))' > $(POWER_DIR)/configs/$(config)_$(call window_name,$(window)).toml;))
	status=0; \
	for config in $(POWER_CONFIGS); do \
	  for window in $(foreach window,$(POWER_WINDOWS),$(call window_name,$(window))); do \
	    name=$${config}_$$window; \
	    $(SIGNOFF) run $(POWER_DIR)/configs/$$name.toml --only power -j $(THREADS) --out $(POWER_DIR)/$$name \
	      > $(POWER_DIR)/$$name.log 2>&1 & \
	  done; \
	  for window in $(POWER_WINDOWS); do wait -n || status=1; done; \
	done; \
	grep -H "power_mw\|^SIGNOFF" $(POWER_DIR)/*.log; \
	exit $$status

# Tables by kind and by unit of each whole run and each window. A top's
# window counts its partitions at the power of their whole runs, as the
# power check does.
power-tables:
	mkdir -p $(POWER_DIR)
	for config in $(POWER_CONFIGS); do \
	  partition=$$(case $$config in $(METAL_LEVEL)) echo $(SPARE_LANE);; bcr_top_v2) echo bcr_lane_v2;; esac); \
	  for run in $$config $(foreach window,$(POWER_WINDOWS),$${config}_$(call window_name,$(window))); do \
	    folder=$(BUILD)/signoff/$$run; [ "$$run" = "$$config" ] || folder=$(POWER_DIR)/$$run; \
	    partition_run=$${partition:+$(BUILD)/signoff/$$partition}; \
	    python3 scripts/power_breakdown.py $$folder $${partition_run:+--partition-run $$partition_run} \
	      --tsv $(POWER_DIR)/$$run.units.tsv > $(POWER_DIR)/$$run.txt || exit 1; \
	    echo "wrote $(POWER_DIR)/$$run.txt"; \
	  done; \
	done

# Area of the partition's units, release 1.3 against release 2.0: side
# runs of synthesis from the sources that each release's flow reads, flat
# as the flow builds it and with the units kept apart, which gives each
# unit's cells and area. Four runs side by side.
SYNTH_UNITS_LANE := lane_rx lane_deskew freq_est track track_derotate track_atan12
UNITS_DIR := $(BUILD)/synth-units

synth-units: release-sources
	mkdir -p $(UNITS_DIR)
	printf '%s\n' $(addprefix $(BASE_SRC)/,$(RTL_$(PARTITION))) > $(UNITS_DIR)/sources_1.3.f
	printf '%s\n' $(RTL_$(PARTITION)) > $(UNITS_DIR)/sources_2.0.f
	status=0; \
	for release in 1.3 2.0; do \
	  for kind in flat units; do \
	    units=""; [ $$kind = flat ] || units="$(SYNTH_UNITS_LANE)"; \
	    rm -rf $(UNITS_DIR)/$${release}_$$kind; \
	    $(SYNTH_UNITS) $(PARTITION) $(UNITS_DIR)/sources_$$release.f $(call sdc,$(PARTITION)) \
	      $(UNITS_DIR)/$${release}_$$kind $$units > $(UNITS_DIR)/$${release}_$$kind.log 2>&1 & \
	  done; \
	done; \
	for run in 1 2 3 4; do wait -n || status=1; done; \
	[ $$status = 0 ] || { tail -n 3 $(UNITS_DIR)/*.log; exit 1; }
	python3 scripts/unit_areas.py $(UNITS_DIR) | tee $(UNITS_DIR)/unit_areas.txt

.PHONY: synth-units

# The unit table must fail on a table without the whole level's row
check-bad-unit-areas:
	for run in 1.3_flat 1.3_units 2.0_flat 2.0_units; do \
	  mkdir -p $(CHECKS_DIR)/bad/units/$$run; \
	  printf 'unit\tcells\tarea_um2\nwhole\t10\t1.0\n' > $(CHECKS_DIR)/bad/units/$$run/unit_areas.tsv; \
	done
	printf 'unit\tcells\tarea_um2\ntrack\t10\t1.0\n' > $(CHECKS_DIR)/bad/units/2.0_units/unit_areas.tsv
	@if python3 scripts/unit_areas.py $(CHECKS_DIR)/bad/units > $(CHECKS_DIR)/bad/unit_areas.log 2>&1; then \
	  echo "unit areas: passed a table without the whole level"; exit 1; \
	else \
	  echo "unit areas: failed as it must: $$(tail -n 1 $(CHECKS_DIR)/bad/unit_areas.log)"; \
	fi

BAD_CHECKS += check-bad-unit-areas
.PHONY: check-bad-unit-areas

# The breakdown must fail on a run whose report is cut short
check-bad-power-breakdown:
	mkdir -p $(CHECKS_DIR)/bad/power_run/power
	printf '{"name": "bcr_lane", "checks": {"power": {"figures": {"power_mw": ' > $(CHECKS_DIR)/bad/power_run/report.json
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(CHECKS_DIR)/bad/power_run/power/instances.tsv
	@if python3 scripts/power_breakdown.py $(CHECKS_DIR)/bad/power_run > $(CHECKS_DIR)/bad/power_breakdown.log 2>&1; then \
	  echo "power breakdown: passed a cut report"; exit 1; \
	else \
	  echo "power breakdown: failed as it must: $$(tail -n 1 $(CHECKS_DIR)/bad/power_breakdown.log)"; \
	fi

.PHONY: power-windows power-tables check-bad-power-breakdown
