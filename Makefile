# ==============================================================================
# Makefile
# Synthesis, layout, checks and sign-off of both levels
# ==============================================================================

SHELL   := /bin/bash
THREADS  = 4
# Jobs of the sign-off command; its verdicts and figures do not depend on
# them. make signoff runs two jobs at a time.
SIGNOFF_JOBS  = 7
# Further options of each whole sign-off run, such as --record after a change
# that moves the recorded figures, of the 1.1 GHz grade's runs alone, or of
# one configuration's run (SIGNOFF_FLAGS_CONFIG)
SIGNOFF_FLAGS      =
SIGNOFF_FLAGS_1100 = $(SIGNOFF_FLAGS)
LEVELS   = fdg_slice gifu_fdg

RTL_FILES     = $(sort $(wildcard rtl/*.v))
RTL_INCLUDES  = $(wildcard rtl/*.vh)

# Per level
BLACK_BOXES_fdg_slice =
BLACK_BOXES_gifu_fdg  = fdg_slice
CLOCK_PORTS_fdg_slice = core_clk
CLOCK_PORTS_gifu_fdg  = core_clk, apb_pclk
RESET_PORTS_fdg_slice = rst_n: 0
RESET_PORTS_gifu_fdg  = core_rst_n: 0, apb_presetn: 0
RESET_CYCLES_fdg_slice = 4
RESET_CYCLES_gifu_fdg  = 32

include tools/tools.mk

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: all synth $(addprefix synth-,$(LEVELS)) \
        $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
        $(addprefix equiv-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
        $(addprefix checks-,$(LEVELS)) $(addprefix floorplan-check-,$(LEVELS)) \
        $(addprefix picture-,$(LEVELS)) \
        $(addprefix cts-,$(LEVELS)) $(addprefix route-,$(LEVELS)) $(addprefix finish-,$(LEVELS)) \
        ci signoff lock tools clean

all: synth

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

build/%/synth.v: $(RTL_FILES) $(RTL_INCLUDES) $$(wildcard constraints/$$*/*.sdc) tools/synth.tcl tools/tools.mk
	$(call synthesize,$*,$(BLACK_BOXES_$*))
	@cat build/$*/synth_counts.rpt

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Scripts that each step sources besides its own
FLOORPLAN_SOURCES = flow/common/setup.tcl flow/common/floorplan_utils.tcl flow/common/scan.tcl
PLACE_SOURCES     = flow/common/report.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/closure.tcl

$(addprefix floorplan-,$(LEVELS)): floorplan-%: build/%/pnr/floorplan.def
$(addprefix place-,$(LEVELS)):     place-%:     build/%/pnr/place.def

build/%/pnr/floorplan.def: build/%/synth.v flow/%/floorplan.tcl flow/%/settings.tcl flow/%/pdn.tcl \
                           $(FLOORPLAN_SOURCES) $$(wildcard constraints/$$*/*.sdc)
	$(call layout_step,$*,floorplan)

build/%/pnr/place.def: build/%/pnr/floorplan.def flow/%/place.tcl $(PLACE_SOURCES) $$(call layout_hook_files,$$*)
	$(call layout_step,$*,place)

# Layout pictures
$(addprefix picture-,$(LEVELS)): picture-%: build/%/pnr/place.def
	QT_QPA_PLATFORM=offscreen DESIGN_NAME=$* ASAP7_USE_VT="$(LAYOUT_VTS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

# Each stage starts from the database of the one before. Detailed routing
# takes more threads when nothing else heavy runs.
ROUTE_THREADS = 8
CLOSURE       = flow/common/closure.tcl

$(addprefix cts-,$(LEVELS)):    cts-%:    build/%/pnr/cts.def
$(addprefix route-,$(LEVELS)):  route-%:  build/%/pnr/route.def
$(addprefix finish-,$(LEVELS)): finish-%: build/%/pnr/final.def

build/%/pnr/cts.def: build/%/pnr/place.def flow/%/cts.tcl flow/common/spares.tcl $(CLOSURE)
	$(call layout_step,$*,cts)

build/%/pnr/groute.def: build/%/pnr/cts.def flow/%/groute.tcl $(CLOSURE)
	$(call layout_step,$*,groute)

build/%/pnr/route.def: private THREADS = $(ROUTE_THREADS)
build/%/pnr/route.def: build/%/pnr/groute.def flow/%/route.tcl $(CLOSURE)
	$(call layout_step,$*,route)

build/%/pnr/final.def: build/%/pnr/route.def flow/%/finish.tcl $(CLOSURE) $$(call layout_hook_files,$$*)
	$(call layout_step,$*,finish)

build/%/pnr/final.gds build/%/pnr/final.v build/%/pnr/final.spef: build/%/pnr/final.def ;

# The slice takes a buffer by each scan output pin on its routed layout, a
# stage of its own that the finish starts from.
build/fdg_slice/pnr/eco.def: build/fdg_slice/pnr/route.def flow/fdg_slice/eco_ports.tcl flow/fdg_slice/settings.tcl \
                             $(CLOSURE)
	$(call layout_step,fdg_slice,eco_ports)

build/fdg_slice/pnr/final.def: build/fdg_slice/pnr/eco.def

# Abstract and timing views of the routed slice, one corner and mode a session,
# with the tree's latency and the extracted wires. The functional views lie
# beside the layout, where the top's flow reads them, and the shift views in
# pnr/shift with their own copy of the abstract.
SLICE_CORNERS     = SS TT FF
slice_views       = build/fdg_slice/pnr/fdg_slice.lef $(foreach corner,$(SLICE_CORNERS),build/fdg_slice/pnr/fdg_slice_$(corner).lib)
slice_shift_views = build/fdg_slice/pnr/shift/fdg_slice.lef \
                    $(foreach corner,$(SLICE_CORNERS),build/fdg_slice/pnr/shift/fdg_slice_$(corner).lib)

.PHONY: views-fdg_slice
views-fdg_slice: $(slice_views) $(slice_shift_views)

build/fdg_slice/pnr/fdg_slice_%.lib: build/fdg_slice/pnr/final.def flow/fdg_slice/abstract.tcl \
                                     $(wildcard constraints/fdg_slice/*.sdc)
	$(call layout_step,fdg_slice,abstract,CORNER=$* SDC_FILE=constraints/fdg_slice/views.sdc,_$*)

build/fdg_slice/pnr/fdg_slice.lef: build/fdg_slice/pnr/fdg_slice_SS.lib

build/fdg_slice/pnr/shift/fdg_slice_%.lib: build/fdg_slice/pnr/final.def flow/fdg_slice/abstract.tcl \
                                           $(wildcard constraints/fdg_slice/*.sdc)
	$(call layout_step,fdg_slice,abstract,CORNER=$* MODE=shift SDC_FILE=constraints/fdg_slice/views_shift.sdc \
	  VIEW_DIR=build/fdg_slice/pnr/shift,_shift_$*)

build/fdg_slice/pnr/shift/fdg_slice.lef: build/fdg_slice/pnr/shift/fdg_slice_SS.lib build/fdg_slice/pnr/fdg_slice.lef
	cmp build/fdg_slice/pnr/fdg_slice.lef $@

# The top places the slice by its views
build/gifu_fdg/pnr/floorplan.def: $(slice_views)

# Abstract and timing views of the routed top, one corner and mode a
# session. Each session reads the slices' views of its own corner and mode
# alone.
TOP_CORNERS     = $(SLICE_CORNERS)
top_views       = build/gifu_fdg/pnr/gifu_fdg.lef $(foreach corner,$(TOP_CORNERS),build/gifu_fdg/pnr/gifu_fdg_$(corner).lib)
top_shift_views = build/gifu_fdg/pnr/shift/gifu_fdg.lef \
                  $(foreach corner,$(TOP_CORNERS),build/gifu_fdg/pnr/shift/gifu_fdg_$(corner).lib)

.PHONY: views-gifu_fdg views
views-gifu_fdg: $(top_views) $(top_shift_views)
views: views-fdg_slice views-gifu_fdg

build/gifu_fdg/pnr/gifu_fdg_%.lib: build/gifu_fdg/pnr/final.def build/fdg_slice/pnr/fdg_slice_%.lib \
                                   flow/gifu_fdg/abstract.tcl $(wildcard constraints/gifu_fdg/*.sdc)
	$(call layout_step,gifu_fdg,abstract,CORNER=$* SDC_FILE=constraints/gifu_fdg/views.sdc,_$*)

build/gifu_fdg/pnr/gifu_fdg.lef: build/gifu_fdg/pnr/gifu_fdg_SS.lib

build/gifu_fdg/pnr/shift/gifu_fdg_%.lib: build/gifu_fdg/pnr/final.def build/fdg_slice/pnr/shift/fdg_slice_%.lib \
                                         build/fdg_slice/pnr/shift/fdg_slice.lef \
                                         flow/gifu_fdg/abstract.tcl $(wildcard constraints/gifu_fdg/*.sdc)
	$(call layout_step,gifu_fdg,abstract,CORNER=$* MODE=shift SDC_FILE=constraints/gifu_fdg/views_shift.sdc \
	  VIEW_DIR=build/gifu_fdg/pnr/shift SLICE_DIR=build/fdg_slice/pnr/shift,_shift_$*)

build/gifu_fdg/pnr/shift/gifu_fdg.lef: build/gifu_fdg/pnr/shift/gifu_fdg_SS.lib build/gifu_fdg/pnr/gifu_fdg.lef
	cmp build/gifu_fdg/pnr/gifu_fdg.lef $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The placed netlist against the RTL
$(addprefix equiv-,$(LEVELS)): equiv-%: build/%/pnr/place.def
	$(call equiv_check,$*,build/$*/pnr/place.v)

# Constraints and taps on the placed design of each level
EARLY_fdg_slice = build/fdg_slice/pnr/place.def
EARLY_gifu_fdg  = build/gifu_fdg/pnr/place.def

$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_$$*)
	signoff run signoff/$*.toml --early $(EARLY_$*) -j $(THREADS)

# Lock, design, bench and coverage at each level, each in its own folder.
# The top's bench covers every module, so the mutants are drawn there once.
SIGNOFF_CHECKS_fdg_slice ?= lock,design,bench,coverage
SIGNOFF_CHECKS_gifu_fdg  ?= lock,design,bench,coverage,mutants

$(addprefix checks-,$(LEVELS)): checks-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CHECKS_$*) --out build/ci/$*-checks -j $(THREADS)

# The testbench at the 1.1 GHz grade's core period, which the sign-off
# command takes from the grade's design file and passes to every run
.PHONY: checks-gifu_fdg_1100
SIGNOFF_CHECKS_gifu_fdg_1100 ?= lock,design,bench
checks-gifu_fdg_1100:
	signoff run signoff/gifu_fdg_1100.toml --only $(SIGNOFF_CHECKS_gifu_fdg_1100) --out build/ci/gifu_fdg_1100-checks -j $(THREADS)

# Floorplan and scan targets on the placed design
$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%: build/%/pnr/place.def
	DESIGN_NAME=$* DEF_FILE=build/$*/pnr/place.def PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(LAYOUT_VTS)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci:
	scripts/ci_checks.sh

lock:
	signoff lock

tools:
	@$(tool_versions)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Reach, share and connections of the spare groups; SPARE_STAGE=final reads
# the finished layout.
SPARE_STAGE ?= place

.PHONY: $(addprefix spare-check-,$(LEVELS))
$(addprefix spare-check-,$(LEVELS)): spare-check-%: build/%/pnr/$(SPARE_STAGE).def
	DESIGN_NAME=$* DEF_FILE=build/$*/pnr/$(SPARE_STAGE).def PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(LAYOUT_VTS)" \
	  openroad -no_init -no_splash -exit scripts/check_spares.tcl

# ------------------------------------------------------------------------------
# Scan shift, reset and Vt share
# ------------------------------------------------------------------------------

# On each level's placed layout, or its finished one with CHECK_STAGE=final
CHECK_STAGE    ?= place
VT_SHARE_LIMIT  = 25
CELL_MODEL_DIR  = $(PLATFORM_DIR)/verilog/stdcell
MODEL_FILES     = $(wildcard tb/models/*.v)
RESET_BENCH     = tb/reset/gifu_fdg_reset_tb.v
RESET_DIR       = build/gifu_fdg/checks/reset

.PHONY: design-checks reset-check reset-check-netlist \
        $(addprefix scan-shift-,$(LEVELS)) $(addprefix vt-share-,$(LEVELS))

design-checks: $(addprefix scan-shift-,$(LEVELS)) reset-check reset-check-netlist \
               $(addprefix vt-share-,$(LEVELS))

# Every chain traced from its scan input and shifted at 100 MHz
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: build/%/pnr/$(CHECK_STAGE).def scripts/scan_shift.tcl
	tclsh scripts/scan_shift.tcl $* build/$*/pnr/$(CHECK_STAGE).v build/$*/checks/scan $(CELL_MODEL_DIR) tb/models
	$(call simulate_gate,build/$*/checks/scan/scan_shift.f,scan_shift_bench) > build/$*/checks/scan/shift.log 2>&1 || \
	  { tail -n 20 build/$*/checks/scan/shift.log; exit 1; }
	@grep '^scan' build/$*/checks/scan/shift.log

# Both resets at their minimum lengths from all-X, on the RTL and on the
# top's netlist with the slices in RTL
reset-check: $(RTL_FILES) $(RESET_BENCH)
	mkdir -p $(RESET_DIR)
	printf '%s\n' +incdir+rtl $(RTL_FILES) $(MODEL_FILES) $(RESET_BENCH) > $(RESET_DIR)/rtl.f
	$(call simulate_x,$(RESET_DIR)/rtl.f,gifu_fdg_reset_tb) > $(RESET_DIR)/rtl.log 2>&1 || \
	  { tail -n 30 $(RESET_DIR)/rtl.log; exit 1; }
	@grep '^reset' $(RESET_DIR)/rtl.log

reset-check-netlist: scan-shift-gifu_fdg $(RESET_BENCH)
	mkdir -p $(RESET_DIR)
	printf '%s\n' +incdir+rtl $(filter-out rtl/gifu_fdg.v,$(RTL_FILES)) $(MODEL_FILES) \
	  $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) build/gifu_fdg/checks/scan/cells.v \
	  build/gifu_fdg/pnr/$(CHECK_STAGE).v $(RESET_BENCH) > $(RESET_DIR)/netlist.f
	$(call simulate_gate,$(RESET_DIR)/netlist.f,gifu_fdg_reset_tb) > $(RESET_DIR)/netlist.log 2>&1 || \
	  { tail -n 30 $(RESET_DIR)/netlist.log; exit 1; }
	@grep '^reset' $(RESET_DIR)/netlist.log

# SLVT share of each level's own cells
$(addprefix vt-share-,$(LEVELS)): vt-share-%: build/%/pnr/$(CHECK_STAGE).def scripts/check_vt_share.tcl
	tclsh scripts/check_vt_share.tcl $< $(VT_SHARE_LIMIT)

# ------------------------------------------------------------------------------
# B1 sources
# ------------------------------------------------------------------------------

# The B1 stepping's RTL, testbench, model and cases are the checkout's with
# the patch of eco/b1 applied, in build/b1/src. Its synthesis reads that RTL
# and writes build/b1/LEVEL/synth.v.
B1_SOURCE_DIR = build/b1/src
B1_PATCH      = eco/b1/rtl.patch
B1_ORIGINALS  = $(RTL_FILES) $(RTL_INCLUDES) $(wildcard tb/*.sv tb/*.f tb/models/*.v tb/reset/*.v model/*.py tests/cases/*)

.PHONY: b1-sources $(addprefix synth-b1-,$(LEVELS))

b1-sources: $(B1_SOURCE_DIR)/.patched

$(B1_SOURCE_DIR)/.patched: $(B1_PATCH) $(B1_ORIGINALS)
	rm -rf $(B1_SOURCE_DIR)
	mkdir -p $(B1_SOURCE_DIR)
	cp -r rtl tb model tests $(B1_SOURCE_DIR)
	rm -rf $(B1_SOURCE_DIR)/model/__pycache__
	patch -s -p1 -d $(B1_SOURCE_DIR) < $(B1_PATCH)
	touch $@

$(addprefix synth-b1-,$(LEVELS)): synth-b1-%: build/b1/%/synth.v

build/b1/%/synth.v: $(B1_SOURCE_DIR)/.patched $$(wildcard constraints/$$*/*.sdc) tools/synth.tcl tools/tools.mk
	$(call synthesize,$*,$(BLACK_BOXES_$*),build/b1/$*,$(B1_SOURCE_DIR)/rtl)
	@cat build/b1/$*/synth_counts.rpt

# ------------------------------------------------------------------------------
# B1 layout
# ------------------------------------------------------------------------------

# The B1 stepping rewires spares on the routed A0 databases, the slice first,
# into build/b1. Each follows its A0 layout, so that make -j never starts it
# on an earlier database or before that layout exists.
B1_DIR      = build/b1
B1_THREADS  = 4
B1_SOURCES  = flow/common/eco.tcl $(CLOSURE)
LAYER_MAP   = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
PYTHON_EXE ?= python3

.PHONY: eco-b1-fdg_slice views-b1-fdg_slice eco-b1-gifu_fdg $(addprefix base-layers-,$(LEVELS))

eco-b1-fdg_slice: $(B1_DIR)/fdg_slice/pnr/final.def
eco-b1-gifu_fdg:  $(B1_DIR)/gifu_fdg/pnr/final.def

$(B1_DIR)/fdg_slice/pnr/final.def: private THREADS = $(B1_THREADS)
$(B1_DIR)/fdg_slice/pnr/final.def: build/fdg_slice/pnr/final.def flow/fdg_slice/eco_b1.tcl flow/fdg_slice/settings_b1.tcl \
                                    $(B1_SOURCES) $(call layout_hook_files,fdg_slice)
	$(call layout_step,fdg_slice,eco_b1,START_DIR=build/fdg_slice/pnr CONFIG_SETTINGS=flow/fdg_slice/settings_b1.tcl,,$(B1_DIR)/fdg_slice/pnr)

# Liberty of each corner from the B1 slice; its abstract must equal A0's.
b1_slice_views = $(B1_DIR)/fdg_slice/pnr/fdg_slice.lef \
                 $(foreach corner,$(SLICE_CORNERS),$(B1_DIR)/fdg_slice/pnr/fdg_slice_$(corner).lib)

views-b1-fdg_slice: $(b1_slice_views)

$(B1_DIR)/fdg_slice/pnr/fdg_slice_%.lib: $(B1_DIR)/fdg_slice/pnr/final.def flow/fdg_slice/abstract.tcl \
                                         $(wildcard constraints/fdg_slice/*.sdc)
	$(call layout_step,fdg_slice,abstract,CORNER=$* SDC_FILE=constraints/fdg_slice/views.sdc,_$*,$(B1_DIR)/fdg_slice/pnr)

$(B1_DIR)/fdg_slice/pnr/fdg_slice.lef: $(B1_DIR)/fdg_slice/pnr/fdg_slice_SS.lib build/fdg_slice/pnr/fdg_slice.lef
	cmp build/fdg_slice/pnr/fdg_slice.lef $@

$(B1_DIR)/gifu_fdg/pnr/final.def: private THREADS = $(B1_THREADS)
$(B1_DIR)/gifu_fdg/pnr/final.def: build/gifu_fdg/pnr/final.def flow/gifu_fdg/eco_b1.tcl $(B1_SOURCES) $(b1_slice_views) \
                                   $(call layout_hook_files,gifu_fdg)
	$(call layout_step,gifu_fdg,eco_b1,START_DIR=build/gifu_fdg/pnr SLICE_DIR=$(B1_DIR)/fdg_slice/pnr,,$(B1_DIR)/gifu_fdg/pnr)

$(B1_DIR)/%/pnr/final.gds $(B1_DIR)/%/pnr/final.v $(B1_DIR)/%/pnr/final.spef: $(B1_DIR)/%/pnr/final.def ;

# Layers below M1 of each level's A0 and B1 streams, by XOR
$(addprefix base-layers-,$(LEVELS)): base-layers-%: $(B1_DIR)/%/pnr/final.gds scripts/check_base_layers.py
	$(PYTHON_EXE) scripts/check_base_layers.py build/$*/pnr/final.gds $(B1_DIR)/$*/pnr/final.gds \
	  $(LAYER_MAP) $(PLATFORM_DIR)/KLayout/asap7.lyt

# ------------------------------------------------------------------------------
# B1 views
# ------------------------------------------------------------------------------

# Shift views of the B1 slice and both modes of the B1 top, each top session
# on the B1 slice's views. Their abstracts must equal A0's.
b1_slice_shift_views = $(B1_DIR)/fdg_slice/pnr/shift/fdg_slice.lef \
                       $(foreach corner,$(SLICE_CORNERS),$(B1_DIR)/fdg_slice/pnr/shift/fdg_slice_$(corner).lib)
b1_top_views         = $(B1_DIR)/gifu_fdg/pnr/gifu_fdg.lef \
                       $(foreach corner,$(TOP_CORNERS),$(B1_DIR)/gifu_fdg/pnr/gifu_fdg_$(corner).lib)
b1_top_shift_views   = $(B1_DIR)/gifu_fdg/pnr/shift/gifu_fdg.lef \
                       $(foreach corner,$(TOP_CORNERS),$(B1_DIR)/gifu_fdg/pnr/shift/gifu_fdg_$(corner).lib)

.PHONY: views-b1-gifu_fdg views-b1
views-b1-fdg_slice: $(b1_slice_shift_views)
views-b1-gifu_fdg: $(b1_top_views) $(b1_top_shift_views)
views-b1: views-b1-fdg_slice views-b1-gifu_fdg

$(B1_DIR)/fdg_slice/pnr/shift/fdg_slice_%.lib: $(B1_DIR)/fdg_slice/pnr/final.def flow/fdg_slice/abstract.tcl \
                                               $(wildcard constraints/fdg_slice/*.sdc)
	$(call layout_step,fdg_slice,abstract,CORNER=$* MODE=shift SDC_FILE=constraints/fdg_slice/views_shift.sdc \
	  VIEW_DIR=$(B1_DIR)/fdg_slice/pnr/shift,_shift_$*,$(B1_DIR)/fdg_slice/pnr)

$(B1_DIR)/fdg_slice/pnr/shift/fdg_slice.lef: $(B1_DIR)/fdg_slice/pnr/shift/fdg_slice_SS.lib build/fdg_slice/pnr/fdg_slice.lef
	cmp build/fdg_slice/pnr/fdg_slice.lef $@

$(B1_DIR)/gifu_fdg/pnr/gifu_fdg_%.lib: $(B1_DIR)/gifu_fdg/pnr/final.def $(B1_DIR)/fdg_slice/pnr/fdg_slice_%.lib \
                                       flow/gifu_fdg/abstract.tcl $(wildcard constraints/gifu_fdg/*.sdc)
	$(call layout_step,gifu_fdg,abstract,CORNER=$* SDC_FILE=constraints/gifu_fdg/views.sdc \
	  SLICE_DIR=$(B1_DIR)/fdg_slice/pnr,_$*,$(B1_DIR)/gifu_fdg/pnr)

$(B1_DIR)/gifu_fdg/pnr/gifu_fdg.lef: $(B1_DIR)/gifu_fdg/pnr/gifu_fdg_SS.lib build/gifu_fdg/pnr/gifu_fdg.lef
	cmp build/gifu_fdg/pnr/gifu_fdg.lef $@

$(B1_DIR)/gifu_fdg/pnr/shift/gifu_fdg_%.lib: $(B1_DIR)/gifu_fdg/pnr/final.def \
                                             $(B1_DIR)/fdg_slice/pnr/shift/fdg_slice_%.lib \
                                             $(B1_DIR)/fdg_slice/pnr/shift/fdg_slice.lef \
                                             flow/gifu_fdg/abstract.tcl $(wildcard constraints/gifu_fdg/*.sdc)
	$(call layout_step,gifu_fdg,abstract,CORNER=$* MODE=shift SDC_FILE=constraints/gifu_fdg/views_shift.sdc \
	  VIEW_DIR=$(B1_DIR)/gifu_fdg/pnr/shift SLICE_DIR=$(B1_DIR)/fdg_slice/pnr/shift,_shift_$*,$(B1_DIR)/gifu_fdg/pnr)

$(B1_DIR)/gifu_fdg/pnr/shift/gifu_fdg.lef: $(B1_DIR)/gifu_fdg/pnr/shift/gifu_fdg_SS.lib build/gifu_fdg/pnr/gifu_fdg.lef
	cmp build/gifu_fdg/pnr/gifu_fdg.lef $@

# ------------------------------------------------------------------------------
# 1.1 GHz grade
# ------------------------------------------------------------------------------

# The grade (GIFU-FDG Specification, section 10.4) builds A0's RTL with A0's
# flow scripts, each configuration into build/CONFIG, with the grade's
# constraints in constraints/CONFIG and the settings that differ from A0's
# in flow/LEVEL/settings_1100.tcl. The grade's top is built on the grade's
# slices. Each difference from A0 is given here or in those files with its
# reason.
GRADE_CONFIGS = fdg_slice_1100 gifu_fdg_1100
grade_level   = $(patsubst %_1100,%,$(1))

# Synthesis may also take SLVT where the 909 ps paths need it; it chooses by
# delay and leakage, and gave the slice 2.3% SLVT cells against the 25%
# allowed.
GRADE_SYNTH_VTS = LVT RVT SLVT

# The grade's slice keeps A0's late-change reserve on the grant and
# visit-strobe paths through placement and every repair, since the grade
# takes A0's B1 change (GIFU-FDG Specification, section 10.5). The top is
# built on the grade's slice views.
GRADE_VARS_fdg_slice =
GRADE_VARS_gifu_fdg  = SLICE_DIR=build/fdg_slice_1100/pnr

# $(1): configuration; $(2): step; $(3): further variables; $(4): log name
# suffix; $(5): results folder, build/CONFIG/pnr unless given
grade_vars = NETLIST=build/$(1)/synth.v SDC_FILE=constraints/$(1)/func.sdc \
             SHIFT_SDC_FILE=constraints/$(1)/shift.sdc \
             CONFIG_SETTINGS=flow/$(call grade_level,$(1))/settings_1100.tcl \
             $(GRADE_VARS_$(call grade_level,$(1)))
grade_step = $(call layout_step,$(call grade_level,$(1)),$(2),$(call grade_vars,$(1)) $(3),$(4),$(or $(5),build/$(1)/pnr))

.PHONY: $(foreach step,synth floorplan place cts route finish picture,$(addprefix $(step)-,$(GRADE_CONFIGS)))

# $(1): configuration; $(2): its level
define grade_rules

synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/pnr/floorplan.def
place-$(1): build/$(1)/pnr/place.def
cts-$(1): build/$(1)/pnr/cts.def
route-$(1): build/$(1)/pnr/route.def
finish-$(1): build/$(1)/pnr/final.def

build/$(1)/synth.v: $(RTL_FILES) $(RTL_INCLUDES) $(wildcard constraints/$(1)/*.sdc constraints/$(2)/*.sdc) \
                    tools/synth.tcl tools/tools.mk
	$$(call synthesize,$(2),$(BLACK_BOXES_$(2)),build/$(1),,constraints/$(1)/func.sdc,$(GRADE_SYNTH_VTS))
	@cat build/$(1)/synth_counts.rpt

# A0's floorplan gives the grade's die and pin map.
build/$(1)/pnr/floorplan.def: build/$(1)/synth.v build/$(2)/pnr/floorplan.def flow/$(2)/floorplan.tcl \
                              flow/$(2)/settings.tcl flow/$(2)/settings_1100.tcl flow/$(2)/pdn.tcl \
                              $(FLOORPLAN_SOURCES) $(wildcard constraints/$(1)/*.sdc constraints/$(2)/*.sdc)
	$$(call grade_step,$(1),floorplan)

build/$(1)/pnr/place.def: build/$(1)/pnr/floorplan.def flow/$(2)/place.tcl $(PLACE_SOURCES) \
                          $(call layout_hook_files,$(2))
	$$(call grade_step,$(1),place)

build/$(1)/pnr/cts.def: build/$(1)/pnr/place.def flow/$(2)/cts.tcl flow/common/spares.tcl $(CLOSURE) \
                        $(call layout_hook_files,$(2))
	$$(call grade_step,$(1),cts)

build/$(1)/pnr/groute.def: build/$(1)/pnr/cts.def flow/$(2)/groute.tcl $(CLOSURE)
	$$(call grade_step,$(1),groute)

build/$(1)/pnr/route.def: build/$(1)/pnr/groute.def flow/$(2)/route.tcl $(CLOSURE)
	$$(call grade_step,$(1),route)

build/$(1)/pnr/final.def: build/$(1)/pnr/route.def flow/$(2)/finish.tcl $(CLOSURE) $(call layout_hook_files,$(2))
	$$(call grade_step,$(1),finish)

picture-$(1): build/$(1)/pnr/place.def
	QT_QPA_PLATFORM=offscreen DESIGN_NAME=$(2) ASAP7_USE_VT="$(LAYOUT_VTS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=build/$(1)/pnr IMAGE_FILE=$$(or $$(IMAGE_FILE),build/$(1)/reports/$(1)_placed.png) \
	DEF_FILE=$$(or $$(DEF_FILE),build/$(1)/pnr/place.def) \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl

endef

$(eval $(call grade_rules,fdg_slice_1100,fdg_slice))
$(eval $(call grade_rules,gifu_fdg_1100,gifu_fdg))

# The grade's slice, as A0's, takes a buffer by each scan output pin on its
# routed layout, a stage of its own that the finish starts from.
build/fdg_slice_1100/pnr/eco.def: build/fdg_slice_1100/pnr/route.def flow/fdg_slice/eco_ports.tcl \
                                  flow/fdg_slice/settings_1100.tcl $(CLOSURE)
	$(call grade_step,fdg_slice_1100,eco_ports)

build/fdg_slice_1100/pnr/final.def: build/fdg_slice_1100/pnr/eco.def

# The grade's top takes faster Vt on the input paths short of a setup margin
# on its routed layout, a stage of its own that the finish starts from.
build/gifu_fdg_1100/pnr/eco.def: build/gifu_fdg_1100/pnr/route.def flow/gifu_fdg/eco_inputs.tcl \
                                 flow/gifu_fdg/settings_1100.tcl $(CLOSURE)
	$(call grade_step,gifu_fdg_1100,eco_inputs)

build/gifu_fdg_1100/pnr/final.def: build/gifu_fdg_1100/pnr/eco.def

# The grade's views are written on the sign-off command's extraction of the
# routed layout (its parasitics check alone, in build/CONFIG/extraction),
# whose SPEF the hand-off takes, one corner and mode a session. The top
# places the grade's slice by its views.
grade_extraction = build/$(1)/extraction/parasitics

$(foreach config,$(GRADE_CONFIGS),build/$(config)/extraction/report.json): build/%/extraction/report.json: \
                                                                           build/%/pnr/final.def
	signoff run signoff/$*.toml --only parasitics --out $(@D) -j $(THREADS) > $(@D).log 2>&1 || \
	  { tail -n 20 $(@D).log; exit 1; }
	@for corner in $(SLICE_CORNERS); do test -s $(@D)/parasitics/$$corner.spef || \
	  { echo "no $$corner extraction in $(@D)"; exit 1; }; done

grade_slice_views       = build/fdg_slice_1100/pnr/fdg_slice.lef \
                          $(foreach corner,$(SLICE_CORNERS),build/fdg_slice_1100/pnr/fdg_slice_$(corner).lib)
grade_slice_shift_views = build/fdg_slice_1100/pnr/shift/fdg_slice.lef \
                          $(foreach corner,$(SLICE_CORNERS),build/fdg_slice_1100/pnr/shift/fdg_slice_$(corner).lib)
grade_top_views         = build/gifu_fdg_1100/pnr/gifu_fdg.lef \
                          $(foreach corner,$(TOP_CORNERS),build/gifu_fdg_1100/pnr/gifu_fdg_$(corner).lib)
grade_top_shift_views   = build/gifu_fdg_1100/pnr/shift/gifu_fdg.lef \
                          $(foreach corner,$(TOP_CORNERS),build/gifu_fdg_1100/pnr/shift/gifu_fdg_$(corner).lib)

.PHONY: $(addprefix views-,$(GRADE_CONFIGS))
views-fdg_slice_1100: $(grade_slice_views) $(grade_slice_shift_views)
views-gifu_fdg_1100:  $(grade_top_views) $(grade_top_shift_views)

build/fdg_slice_1100/pnr/fdg_slice_%.lib: build/fdg_slice_1100/pnr/final.def build/fdg_slice_1100/extraction/report.json \
                                          flow/fdg_slice/abstract.tcl $(wildcard constraints/fdg_slice_1100/*.sdc)
	$(call grade_step,fdg_slice_1100,abstract,CORNER=$* SDC_FILE=constraints/fdg_slice_1100/views.sdc \
	  VIEW_SPEF=$(call grade_extraction,fdg_slice_1100)/$*.spef,_$*)

build/fdg_slice_1100/pnr/fdg_slice.lef: build/fdg_slice_1100/pnr/fdg_slice_SS.lib

build/fdg_slice_1100/pnr/shift/fdg_slice_%.lib: build/fdg_slice_1100/pnr/final.def build/fdg_slice_1100/extraction/report.json \
                                                flow/fdg_slice/abstract.tcl $(wildcard constraints/fdg_slice_1100/*.sdc)
	$(call grade_step,fdg_slice_1100,abstract,CORNER=$* MODE=shift SDC_FILE=constraints/fdg_slice_1100/views_shift.sdc \
	  VIEW_SPEF=$(call grade_extraction,fdg_slice_1100)/$*.spef VIEW_DIR=build/fdg_slice_1100/pnr/shift,_shift_$*)

build/fdg_slice_1100/pnr/shift/fdg_slice.lef: build/fdg_slice_1100/pnr/shift/fdg_slice_SS.lib build/fdg_slice_1100/pnr/fdg_slice.lef
	cmp build/fdg_slice_1100/pnr/fdg_slice.lef $@

build/gifu_fdg_1100/pnr/floorplan.def: $(grade_slice_views)

build/gifu_fdg_1100/pnr/gifu_fdg_%.lib: build/gifu_fdg_1100/pnr/final.def build/gifu_fdg_1100/extraction/report.json \
                                        build/fdg_slice_1100/pnr/fdg_slice_%.lib \
                                        flow/gifu_fdg/abstract.tcl $(wildcard constraints/gifu_fdg_1100/*.sdc)
	$(call grade_step,gifu_fdg_1100,abstract,CORNER=$* SDC_FILE=constraints/gifu_fdg_1100/views.sdc \
	  VIEW_SPEF=$(call grade_extraction,gifu_fdg_1100)/$*.spef,_$*)

build/gifu_fdg_1100/pnr/gifu_fdg.lef: build/gifu_fdg_1100/pnr/gifu_fdg_SS.lib

build/gifu_fdg_1100/pnr/shift/gifu_fdg_%.lib: build/gifu_fdg_1100/pnr/final.def build/gifu_fdg_1100/extraction/report.json \
                                              build/fdg_slice_1100/pnr/shift/fdg_slice_%.lib \
                                              build/fdg_slice_1100/pnr/shift/fdg_slice.lef \
                                              flow/gifu_fdg/abstract.tcl $(wildcard constraints/gifu_fdg_1100/*.sdc)
	$(call grade_step,gifu_fdg_1100,abstract,CORNER=$* MODE=shift SDC_FILE=constraints/gifu_fdg_1100/views_shift.sdc \
	  VIEW_SPEF=$(call grade_extraction,gifu_fdg_1100)/$*.spef VIEW_DIR=build/gifu_fdg_1100/pnr/shift \
	  SLICE_DIR=build/fdg_slice_1100/pnr/shift,_shift_$*)

build/gifu_fdg_1100/pnr/shift/gifu_fdg.lef: build/gifu_fdg_1100/pnr/shift/gifu_fdg_SS.lib build/gifu_fdg_1100/pnr/gifu_fdg.lef
	cmp build/gifu_fdg_1100/pnr/gifu_fdg.lef $@

# ------------------------------------------------------------------------------
# B1 of the 1.1 GHz grade
# ------------------------------------------------------------------------------

# The grade's B1 (GIFU-FDG Specification, section 10.5) is A0's B1 change on
# the grade's routed layouts: the patched RTL synthesized as the grade's,
# and the B1 layout scripts on the grade's databases, each configuration in
# build/CONFIG. Its views are written on the sign-off command's extraction,
# as the grade's are.
GRADE_B1_CONFIGS = fdg_slice_1100_b1 gifu_fdg_1100_b1
grade_b1_config  = $(patsubst %_b1,%,$(1))

.PHONY: $(addprefix synth-,$(GRADE_B1_CONFIGS)) $(addprefix eco-,$(GRADE_B1_CONFIGS)) \
        $(addprefix views-,$(GRADE_B1_CONFIGS))

$(foreach config,$(GRADE_B1_CONFIGS),$(eval synth-$(config): build/$(config)/synth.v))
$(foreach config,$(GRADE_B1_CONFIGS),$(eval eco-$(config): build/$(config)/pnr/final.def))

$(foreach config,$(GRADE_B1_CONFIGS),build/$(config)/synth.v): build/%_1100_b1/synth.v: \
  $(B1_SOURCE_DIR)/.patched $$(wildcard constraints/$$*/*.sdc constraints/$$*_1100/*.sdc) tools/synth.tcl tools/tools.mk
	$(call synthesize,$*,$(BLACK_BOXES_$*),build/$*_1100_b1,$(B1_SOURCE_DIR)/rtl,constraints/$*_1100/func.sdc,$(GRADE_SYNTH_VTS))
	@cat build/$*_1100_b1/synth_counts.rpt

# Views of each corner and mode, whose abstracts must equal the grade's A0
grade_b1_slice_views       = build/fdg_slice_1100_b1/pnr/fdg_slice.lef \
                             $(foreach corner,$(SLICE_CORNERS),build/fdg_slice_1100_b1/pnr/fdg_slice_$(corner).lib)
grade_b1_slice_shift_views = build/fdg_slice_1100_b1/pnr/shift/fdg_slice.lef \
                             $(foreach corner,$(SLICE_CORNERS),build/fdg_slice_1100_b1/pnr/shift/fdg_slice_$(corner).lib)
grade_b1_top_views         = build/gifu_fdg_1100_b1/pnr/gifu_fdg.lef \
                             $(foreach corner,$(TOP_CORNERS),build/gifu_fdg_1100_b1/pnr/gifu_fdg_$(corner).lib)
grade_b1_top_shift_views   = build/gifu_fdg_1100_b1/pnr/shift/gifu_fdg.lef \
                             $(foreach corner,$(TOP_CORNERS),build/gifu_fdg_1100_b1/pnr/shift/gifu_fdg_$(corner).lib)

build/fdg_slice_1100_b1/pnr/final.def: private THREADS = $(B1_THREADS)
# The B1 change reads the grade's settings and its own beside them.
build/fdg_slice_1100_b1/pnr/final.def: build/fdg_slice_1100/pnr/final.def flow/fdg_slice/eco_b1.tcl \
                                       flow/fdg_slice/settings_1100.tcl flow/fdg_slice/settings_1100_b1.tcl \
                                       $(B1_SOURCES) $(call layout_hook_files,fdg_slice)
	$(call grade_step,fdg_slice_1100,eco_b1,START_DIR=build/fdg_slice_1100/pnr \
	  CONFIG_SETTINGS=flow/fdg_slice/settings_1100_b1.tcl,,build/fdg_slice_1100_b1/pnr)

build/gifu_fdg_1100_b1/pnr/final.def: private THREADS = $(B1_THREADS)
build/gifu_fdg_1100_b1/pnr/final.def: build/gifu_fdg_1100/pnr/final.def flow/gifu_fdg/eco_b1.tcl \
                                      flow/gifu_fdg/settings_1100.tcl $(B1_SOURCES) $(call layout_hook_files,gifu_fdg) \
                                      $(grade_b1_slice_views)
	$(call grade_step,gifu_fdg_1100,eco_b1,START_DIR=build/gifu_fdg_1100/pnr \
	  SLICE_DIR=build/fdg_slice_1100_b1/pnr,,build/gifu_fdg_1100_b1/pnr)

$(foreach config,$(GRADE_B1_CONFIGS),build/$(config)/pnr/final.gds): build/%/pnr/final.gds: build/%/pnr/final.def ;
$(foreach config,$(GRADE_B1_CONFIGS),build/$(config)/pnr/final.v):   build/%/pnr/final.v:   build/%/pnr/final.def ;

$(foreach config,$(GRADE_B1_CONFIGS),build/$(config)/extraction/report.json): build/%/extraction/report.json: \
                                                                              build/%/pnr/final.def
	signoff run signoff/$*.toml --only parasitics --out $(@D) -j $(THREADS) > $(@D).log 2>&1 || \
	  { tail -n 20 $(@D).log; exit 1; }
	@for corner in $(SLICE_CORNERS); do test -s $(@D)/parasitics/$$corner.spef || \
	  { echo "no $$corner extraction in $(@D)"; exit 1; }; done

views-fdg_slice_1100_b1: $(grade_b1_slice_views) $(grade_b1_slice_shift_views)
views-gifu_fdg_1100_b1:  $(grade_b1_top_views) $(grade_b1_top_shift_views)

build/fdg_slice_1100_b1/pnr/fdg_slice_%.lib: build/fdg_slice_1100_b1/pnr/final.def \
                                             build/fdg_slice_1100_b1/extraction/report.json \
                                             flow/fdg_slice/abstract.tcl $(wildcard constraints/fdg_slice_1100/*.sdc)
	$(call grade_step,fdg_slice_1100,abstract,CORNER=$* SDC_FILE=constraints/fdg_slice_1100/views.sdc \
	  VIEW_SPEF=$(call grade_extraction,fdg_slice_1100_b1)/$*.spef,_$*,build/fdg_slice_1100_b1/pnr)

build/fdg_slice_1100_b1/pnr/fdg_slice.lef: build/fdg_slice_1100_b1/pnr/fdg_slice_SS.lib build/fdg_slice_1100/pnr/fdg_slice.lef
	cmp build/fdg_slice_1100/pnr/fdg_slice.lef $@

build/fdg_slice_1100_b1/pnr/shift/fdg_slice_%.lib: build/fdg_slice_1100_b1/pnr/final.def \
                                                   build/fdg_slice_1100_b1/extraction/report.json \
                                                   flow/fdg_slice/abstract.tcl $(wildcard constraints/fdg_slice_1100/*.sdc)
	$(call grade_step,fdg_slice_1100,abstract,CORNER=$* MODE=shift SDC_FILE=constraints/fdg_slice_1100/views_shift.sdc \
	  VIEW_SPEF=$(call grade_extraction,fdg_slice_1100_b1)/$*.spef \
	  VIEW_DIR=build/fdg_slice_1100_b1/pnr/shift,_shift_$*,build/fdg_slice_1100_b1/pnr)

build/fdg_slice_1100_b1/pnr/shift/fdg_slice.lef: build/fdg_slice_1100_b1/pnr/shift/fdg_slice_SS.lib \
                                                 build/fdg_slice_1100/pnr/fdg_slice.lef
	cmp build/fdg_slice_1100/pnr/fdg_slice.lef $@

build/gifu_fdg_1100_b1/pnr/gifu_fdg_%.lib: build/gifu_fdg_1100_b1/pnr/final.def build/gifu_fdg_1100_b1/extraction/report.json \
                                           build/fdg_slice_1100_b1/pnr/fdg_slice_%.lib \
                                           flow/gifu_fdg/abstract.tcl $(wildcard constraints/gifu_fdg_1100/*.sdc)
	$(call grade_step,gifu_fdg_1100,abstract,CORNER=$* SDC_FILE=constraints/gifu_fdg_1100/views.sdc \
	  VIEW_SPEF=$(call grade_extraction,gifu_fdg_1100_b1)/$*.spef \
	  SLICE_DIR=build/fdg_slice_1100_b1/pnr,_$*,build/gifu_fdg_1100_b1/pnr)

build/gifu_fdg_1100_b1/pnr/gifu_fdg.lef: build/gifu_fdg_1100_b1/pnr/gifu_fdg_SS.lib build/gifu_fdg_1100/pnr/gifu_fdg.lef
	cmp build/gifu_fdg_1100/pnr/gifu_fdg.lef $@

build/gifu_fdg_1100_b1/pnr/shift/gifu_fdg_%.lib: build/gifu_fdg_1100_b1/pnr/final.def \
                                                 build/gifu_fdg_1100_b1/extraction/report.json \
                                                 build/fdg_slice_1100_b1/pnr/shift/fdg_slice_%.lib \
                                                 build/fdg_slice_1100_b1/pnr/shift/fdg_slice.lef \
                                                 flow/gifu_fdg/abstract.tcl $(wildcard constraints/gifu_fdg_1100/*.sdc)
	$(call grade_step,gifu_fdg_1100,abstract,CORNER=$* MODE=shift SDC_FILE=constraints/gifu_fdg_1100/views_shift.sdc \
	  VIEW_SPEF=$(call grade_extraction,gifu_fdg_1100_b1)/$*.spef VIEW_DIR=build/gifu_fdg_1100_b1/pnr/shift \
	  SLICE_DIR=build/fdg_slice_1100_b1/pnr/shift,_shift_$*,build/gifu_fdg_1100_b1/pnr)

build/gifu_fdg_1100_b1/pnr/shift/gifu_fdg.lef: build/gifu_fdg_1100_b1/pnr/shift/gifu_fdg_SS.lib \
                                               build/gifu_fdg_1100/pnr/gifu_fdg.lef
	cmp build/gifu_fdg_1100/pnr/gifu_fdg.lef $@

# Layers below M1 of the grade's A0 and B1 streams, by XOR
.PHONY: $(addprefix base-layers-,$(GRADE_B1_CONFIGS))
$(addprefix base-layers-,$(GRADE_B1_CONFIGS)): base-layers-%: build/%/pnr/final.gds scripts/check_base_layers.py
	$(PYTHON_EXE) scripts/check_base_layers.py build/$(call grade_b1_config,$*)/pnr/final.gds build/$*/pnr/final.gds \
	  $(LAYER_MAP) $(PLATFORM_DIR)/KLayout/asap7.lyt

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Each revision and level in build/handoff/REVISION/LEVEL: layout, abstract,
# the Liberty of each corner and mode, routed netlist, the sign-off
# extraction of each corner and the mode constraints, one file a corner, with
# the port budgets written out. B1 adds its equivalence and base-layer
# reports.
HANDOFF_DIR     = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
HANDOFF_THREADS = 1
KIT_LEFS        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,L R SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_*.lef)) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: handoff handoff-b1 $(addprefix handoff-,$(LEVELS)) $(addprefix handoff-b1-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS)) handoff-b1 handoff-1100 handoff-1100-b1
handoff-b1: $(addprefix handoff-b1-,$(LEVELS))

# The grade's hand-off, whose views were written on the extraction that its
# sign-off runs made: each corner's SPEF of the views must equal the
# hand-off's, apart from the date line.
.PHONY: handoff-1100 handoff-1100-b1 handoff-1100-parasitics handoff-1100-b1-parasitics
handoff-1100:    $(HANDOFF_DIR)/1100/fdg_slice/manifest.txt $(HANDOFF_DIR)/1100/gifu_fdg/manifest.txt \
                 handoff-1100-parasitics
handoff-1100-b1: $(HANDOFF_DIR)/1100_b1/fdg_slice/manifest.txt $(HANDOFF_DIR)/1100_b1/gifu_fdg/manifest.txt \
                 handoff-1100-b1-parasitics

handoff-1100-parasitics:    HANDOFF_CONFIGS = $(GRADE_CONFIGS)
handoff-1100-b1-parasitics: HANDOFF_CONFIGS = $(GRADE_B1_CONFIGS)
handoff-1100-parasitics handoff-1100-b1-parasitics: handoff-%-parasitics: \
  $$(foreach config,$$(HANDOFF_CONFIGS),build/$$(config)/extraction/report.json)
	@for config in $(HANDOFF_CONFIGS); do for corner in $(HANDOFF_CORNERS); do \
	  cmp <(grep -v '^\*DATE' build/$$config/extraction/parasitics/$$corner.spef) \
	      <(grep -v '^\*DATE' build/signoff/$$config/parasitics/$$corner.spef) || \
	    { echo "handoff: $$config views' $$corner parasitics differ from its sign-off run's"; exit 1; }; \
	  echo "handoff: $$config views' $$corner parasitics equal its sign-off run's"; \
	done; done

# $(1): revision; $(2): level; $(3): its layout folder; $(4): the slice's
# layout folder of that revision; $(5): sign-off configuration; $(6): its
# constraints folder, else the level's; $(7): for a B1 revision, the A0
# layout folder whose stream the base layers are compared with. The Liberty
# views of a mode lie in $(3) for func and $(3)/shift for shift.
define handoff_rules

$(HANDOFF_DIR)/$(1)/sdc/$(2)_%.sdc: HANDOFF_MODE   = $$(firstword $$(subst _, ,$$*))
$(HANDOFF_DIR)/$(1)/sdc/$(2)_%.sdc: HANDOFF_CORNER = $$(lastword $$(subst _, ,$$*))
$(HANDOFF_DIR)/$(1)/sdc/$(2)_%.sdc: HANDOFF_ENV    = DESIGN=$(2) CORNER=$$(HANDOFF_CORNER) NETLIST=$(3)/final.v \
  SPEF=build/signoff/$(5)/parasitics/$$(HANDOFF_CORNER).spef \
  LEF_FILES="$(KIT_LEFS) $(if $(filter gifu_fdg,$(2)),$(4)/fdg_slice.lef)" \
  LIBERTY_FILES="$$(strip $$(call cell_libs,$$(HANDOFF_CORNER),$(LAYOUT_VTS)) $(MACRO_LIBS) \
    $(if $(filter gifu_fdg,$(2)),$(4)/$$(if $$(filter shift,$$(HANDOFF_MODE)),shift/)fdg_slice_$$(HANDOFF_CORNER).lib))"

$(HANDOFF_DIR)/$(1)/sdc/$(2)_%.sdc: $(3)/final.v $(foreach corner,$(HANDOFF_CORNERS),build/signoff/$(5)/parasitics/$(corner).spef) \
                                    $(if $(filter gifu_fdg,$(2)),$(4)/fdg_slice.lef \
                                      $(foreach corner,$(HANDOFF_CORNERS),$(4)/fdg_slice_$(corner).lib $(4)/shift/fdg_slice_$(corner).lib)) \
                                    scripts/write_handoff_sdc.tcl scripts/check_handoff_sdc.tcl scripts/timing_setup.tcl \
                                    $(wildcard constraints/$(or $(6),$(2))/*.sdc)
	mkdir -p $$(@D)
	$$(HANDOFF_ENV) SDC_FILE=constraints/$(or $(6),$(2))/$$(HANDOFF_MODE).sdc OUTPUT=$$@.new SLACK_FILE=$$@.slack \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/write_handoff_sdc.tcl > $$@.log 2>&1 || \
	  { tail -n 20 $$@.log; exit 1; }
	$$(HANDOFF_ENV) SDC_FILE=$$@.new SLACK_FILE=$$@.slack \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_sdc.tcl > $$@.check.log 2>&1 || \
	  { tail -n 20 $$@.check.log; exit 1; }
	@grep -hE '^handoff' $$@.log $$@.check.log
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/$(2)/manifest.txt: $(3)/final.gds $(3)/final.v $(3)/$(2).lef $(3)/shift/$(2).lef \
                                      $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).lib $(3)/shift/$(2)_$(corner).lib) \
                                      $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/sdc/$(2)_$(mode)_$(corner).sdc)) \
                                      scripts/signoff_record.py $(if $(7),scripts/check_base_layers.py)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/signoff_record.py build/signoff/$(5)/report.json $(3)/final.def parasitics \
	  > $$(@D)/$(2)_parasitics.rpt
	cp $(3)/final.gds $$(@D)/$(2).gds
	cp $(3)/final.v $$(@D)/$(2).v
	cp $(3)/$(2).lef $$(@D)/$(2).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(3)/$(2)_$$$$corner.lib $$(@D)/$(2)_func_$$$$corner.lib && \
	  cp $(3)/shift/$(2)_$$$$corner.lib $$(@D)/$(2)_shift_$$$$corner.lib && \
	  cp build/signoff/$(5)/parasitics/$$$$corner.spef $$(@D)/$(2)_$$$$corner.spef || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_DIR)/$(1)/sdc/$(2)_$$$${mode}_$$$$corner.sdc $$(@D)/ || exit 1; \
	  done; \
	done
	$(if $(7),$(PYTHON_EXE) scripts/signoff_record.py build/signoff/$(5)/report.json $(3)/final.def \
	  equiv rtl > $$(@D)/$(2)_equivalence.rpt)
	$(if $(7),$(PYTHON_EXE) scripts/check_base_layers.py $(7)/final.gds $(3)/final.gds \
	  $(LAYER_MAP) $(PLATFORM_DIR)/KLayout/asap7.lyt > $$(@D)/$(2)_base_layers.rpt)
	cd $$(@D) && sha256sum $$$$(ls | grep -v manifest) > manifest.new && mv manifest.new manifest.txt

endef

$(eval $(call handoff_rules,a0,fdg_slice,build/fdg_slice/pnr,build/fdg_slice/pnr,fdg_slice))
$(eval $(call handoff_rules,a0,gifu_fdg,build/gifu_fdg/pnr,build/fdg_slice/pnr,gifu_fdg))
$(eval $(call handoff_rules,b1,fdg_slice,$(B1_DIR)/fdg_slice/pnr,$(B1_DIR)/fdg_slice/pnr,fdg_slice_b1,,build/fdg_slice/pnr))
$(eval $(call handoff_rules,b1,gifu_fdg,$(B1_DIR)/gifu_fdg/pnr,$(B1_DIR)/fdg_slice/pnr,gifu_fdg_b1,,build/gifu_fdg/pnr))

$(eval $(call handoff_rules,1100,fdg_slice,build/fdg_slice_1100/pnr,build/fdg_slice_1100/pnr,fdg_slice_1100,fdg_slice_1100))
$(eval $(call handoff_rules,1100,gifu_fdg,build/gifu_fdg_1100/pnr,build/fdg_slice_1100/pnr,gifu_fdg_1100,gifu_fdg_1100))
GRADE_B1_SLICE = build/fdg_slice_1100_b1/pnr
$(eval $(call handoff_rules,1100_b1,fdg_slice,$(GRADE_B1_SLICE),$(GRADE_B1_SLICE),fdg_slice_1100_b1,fdg_slice_1100,build/fdg_slice_1100/pnr))
$(eval $(call handoff_rules,1100_b1,gifu_fdg,build/gifu_fdg_1100_b1/pnr,$(GRADE_B1_SLICE),gifu_fdg_1100_b1,gifu_fdg_1100,build/gifu_fdg_1100/pnr))

$(addprefix handoff-,$(LEVELS)): handoff-%: $(HANDOFF_DIR)/a0/%/manifest.txt
$(addprefix handoff-b1-,$(LEVELS)): handoff-b1-%: $(HANDOFF_DIR)/b1/%/manifest.txt

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The top and its eight slice copies as one netlist, a session for each corner
# and mode, two at a time, on the parasitics that the sign-off command
# extracted at each level
FLAT_SPEF_DIR_fdg_slice ?= build/signoff/fdg_slice/parasitics
FLAT_SPEF_DIR_gifu_fdg  ?= build/signoff/gifu_fdg/parasitics
FLAT_CORNERS             = SS FF
FLAT_MODES               = func shift
FLAT_THREADS             = 2
FLAT_DIR                 = build/gifu_fdg/checks/flat
FLAT_RUNS                = $(foreach corner,$(FLAT_CORNERS),$(addprefix flat-timing-$(corner)-,$(FLAT_MODES)))

.PHONY: flat-timing $(FLAT_RUNS)

flat-timing:
	$(MAKE) --no-print-directory -j 2 -k $(FLAT_RUNS)

$(FLAT_RUNS): FLAT_CORNER = $(word 3,$(subst -, ,$@))
$(FLAT_RUNS): FLAT_MODE   = $(word 4,$(subst -, ,$@))
$(FLAT_RUNS): FLAT_LOG    = $(FLAT_DIR)/$(FLAT_CORNER)_$(FLAT_MODE).log
$(FLAT_RUNS): scripts/flat_timing.tcl
	mkdir -p $(FLAT_DIR)
	@echo "flat timing $(FLAT_CORNER) $(FLAT_MODE), log in $(FLAT_LOG)"
	@CORNER=$(FLAT_CORNER) MODE=$(FLAT_MODE) \
	LIBERTY_FILES="$(strip $(call cell_libs,$(FLAT_CORNER),$(LAYOUT_VTS)) $(MACRO_LIBS))" \
	SLICE_NETLIST=build/fdg_slice/pnr/final.v \
	TOP_NETLIST=build/gifu_fdg/pnr/final.v \
	SLICE_SPEF=$(FLAT_SPEF_DIR_fdg_slice)/$(FLAT_CORNER).spef \
	TOP_SPEF=$(FLAT_SPEF_DIR_gifu_fdg)/$(FLAT_CORNER).spef \
	SDC_FILE=constraints/gifu_fdg/$(FLAT_MODE).sdc \
	REPORT_DIR=$(FLAT_DIR) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(flat|Error)' $(FLAT_LOG) || tail -n 20 $(FLAT_LOG); \
	exit $$status

# The top on the slice's Liberty views in place of its netlist, each mode
# and corner, then a flat session of the same that compares the slack at the
# top's pins on every slice net. Both read the top's hand-off constraints,
# whose port budgets count from the register that the top's sign-off takes.
# ABSTRACT_SLICE_DERATE sets the slice views' own derate in the abstract
# sessions, which otherwise take the top's.
ABSTRACT_SLICE_DERATE =
ABSTRACT_RUNS         = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))
ABSTRACT_SCRIPTS      = scripts/abstract_timing.tcl scripts/timing_setup.tcl

.PHONY: abstract-timing abstract-timing-1100
abstract-timing:      $(foreach run,$(ABSTRACT_RUNS),build/gifu_fdg/checks/abstract/flat_$(run).rpt)
abstract-timing-1100: $(foreach run,$(ABSTRACT_RUNS),build/gifu_fdg_1100/checks/abstract/flat_$(run).rpt)

# $(1): report folder; $(2): hand-off revision; $(3): the top's layout
# folder; $(4): the slice's; $(5): the top's sign-off parasitics folder;
# $(6): the slice's; $(7): the slice's views
define abstract_rules

$(1)/abstract_%.rpt $(1)/flat_%.rpt: ABSTRACT_MODE   = $$(firstword $$(subst _, ,$$*))
$(1)/abstract_%.rpt $(1)/flat_%.rpt: ABSTRACT_CORNER = $$(lastword $$(subst _, ,$$*))
$(1)/abstract_%.rpt $(1)/flat_%.rpt: ABSTRACT_ENV    = \
  CORNER=$$(ABSTRACT_CORNER) MODE=$$(ABSTRACT_MODE) \
  LIBERTY_FILES="$$(strip $$(call cell_libs,$$(ABSTRACT_CORNER),$(LAYOUT_VTS)) $(MACRO_LIBS))" \
  TOP_NETLIST=$(3)/final.v TOP_SPEF=$(5)/$$(ABSTRACT_CORNER).spef \
  SDC_FILE=$(HANDOFF_DIR)/$(2)/sdc/gifu_fdg_$$*.sdc REPORT_DIR=$(1)

$(1)/abstract_%.rpt: $(HANDOFF_DIR)/$(2)/sdc/gifu_fdg_%.sdc $(7) $(ABSTRACT_SCRIPTS)
	mkdir -p $$(@D)
	$$(ABSTRACT_ENV) VIEW=abstract SLICE_DERATE=$(ABSTRACT_SLICE_DERATE) \
	SLICE_LIBERTY=$(4)/$$(if $$(filter shift,$$(ABSTRACT_MODE)),shift/)fdg_slice_$$(ABSTRACT_CORNER).lib \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/abstract_timing.tcl > $$(@:.rpt=.log) 2>&1 || \
	  { tail -n 20 $$(@:.rpt=.log); exit 1; }
	@grep -E '^abstract' $$(@:.rpt=.log)

$(1)/flat_%.rpt: $(1)/abstract_%.rpt $(ABSTRACT_SCRIPTS)
	$$(ABSTRACT_ENV) VIEW=flat SLICE_NETLIST=$(4)/final.v \
	SLICE_SPEF=$(6)/$$(ABSTRACT_CORNER).spef \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/abstract_timing.tcl > $$(@:.rpt=.log) 2>&1 || \
	  { tail -n 20 $$(@:.rpt=.log); exit 1; }
	@grep -E '^flat' $$(@:.rpt=.log)

endef

$(eval $(call abstract_rules,build/gifu_fdg/checks/abstract,a0,build/gifu_fdg/pnr,build/fdg_slice/pnr,$(FLAT_SPEF_DIR_gifu_fdg),$(FLAT_SPEF_DIR_fdg_slice),$(slice_views) $(slice_shift_views)))
$(eval $(call abstract_rules,build/gifu_fdg_1100/checks/abstract,1100,build/gifu_fdg_1100/pnr,build/fdg_slice_1100/pnr,build/signoff/gifu_fdg_1100/parasitics,build/signoff/fdg_slice_1100/parasitics,$(grade_slice_views) $(grade_slice_shift_views)))

# ------------------------------------------------------------------------------
# Checks of B1
# ------------------------------------------------------------------------------

# The project's checks of B1 on the B1 layouts, as on A0's: flat timing of the
# block, scan shift through every chain of each level, the four-state reset
# on the B1 top's netlist with the B1 slices in RTL, and the SLVT share
B1_RESET_DIR = $(B1_DIR)/gifu_fdg/checks/reset
B1_FLAT_DIR  = $(B1_DIR)/gifu_fdg/checks/flat
B1_FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(addprefix flat-timing-b1-$(corner)-,$(FLAT_MODES)))
FLAT_SPEF_DIR_fdg_slice_b1 ?= build/signoff/fdg_slice_b1/parasitics
FLAT_SPEF_DIR_gifu_fdg_b1  ?= build/signoff/gifu_fdg_b1/parasitics

.PHONY: b1-checks flat-timing-b1 reset-check-netlist-b1 $(B1_FLAT_RUNS) \
        $(addprefix scan-shift-b1-,$(LEVELS)) $(addprefix vt-share-b1-,$(LEVELS))

$(addprefix scan-shift-b1-,$(LEVELS)): scan-shift-b1-%: $(B1_DIR)/%/pnr/final.def scripts/scan_shift.tcl
	tclsh scripts/scan_shift.tcl $* $(B1_DIR)/$*/pnr/final.v $(B1_DIR)/$*/checks/scan $(CELL_MODEL_DIR) tb/models
	$(call simulate_gate,$(B1_DIR)/$*/checks/scan/scan_shift.f,scan_shift_bench) > $(B1_DIR)/$*/checks/scan/shift.log 2>&1 || \
	  { tail -n 20 $(B1_DIR)/$*/checks/scan/shift.log; exit 1; }
	@grep '^scan' $(B1_DIR)/$*/checks/scan/shift.log

reset-check-netlist-b1: scan-shift-b1-gifu_fdg $(B1_SOURCE_DIR)/.patched $(RESET_BENCH)
	mkdir -p $(B1_RESET_DIR)
	printf '%s\n' +incdir+$(B1_SOURCE_DIR)/rtl $(filter-out %/rtl/gifu_fdg.v,$(addprefix $(B1_SOURCE_DIR)/,$(RTL_FILES))) \
	  $(MODEL_FILES) $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(B1_DIR)/gifu_fdg/checks/scan/cells.v \
	  $(B1_DIR)/gifu_fdg/pnr/final.v $(RESET_BENCH) > $(B1_RESET_DIR)/netlist.f
	$(call simulate_gate,$(B1_RESET_DIR)/netlist.f,gifu_fdg_reset_tb) > $(B1_RESET_DIR)/netlist.log 2>&1 || \
	  { tail -n 30 $(B1_RESET_DIR)/netlist.log; exit 1; }
	@grep '^reset' $(B1_RESET_DIR)/netlist.log

$(addprefix vt-share-b1-,$(LEVELS)): vt-share-b1-%: $(B1_DIR)/%/pnr/final.def scripts/check_vt_share.tcl
	tclsh scripts/check_vt_share.tcl $< $(VT_SHARE_LIMIT)

flat-timing-b1:
	$(MAKE) --no-print-directory -j 2 -k $(B1_FLAT_RUNS)

$(B1_FLAT_RUNS): FLAT_CORNER = $(word 4,$(subst -, ,$@))
$(B1_FLAT_RUNS): FLAT_MODE   = $(word 5,$(subst -, ,$@))
$(B1_FLAT_RUNS): FLAT_LOG    = $(B1_FLAT_DIR)/$(FLAT_CORNER)_$(FLAT_MODE).log
$(B1_FLAT_RUNS): scripts/flat_timing.tcl
	mkdir -p $(B1_FLAT_DIR)
	@echo "flat timing B1 $(FLAT_CORNER) $(FLAT_MODE), log in $(FLAT_LOG)"
	@CORNER=$(FLAT_CORNER) MODE=$(FLAT_MODE) \
	LIBERTY_FILES="$(strip $(call cell_libs,$(FLAT_CORNER),$(LAYOUT_VTS)) $(MACRO_LIBS))" \
	SLICE_NETLIST=$(B1_DIR)/fdg_slice/pnr/final.v \
	TOP_NETLIST=$(B1_DIR)/gifu_fdg/pnr/final.v \
	SLICE_SPEF=$(FLAT_SPEF_DIR_fdg_slice_b1)/$(FLAT_CORNER).spef \
	TOP_SPEF=$(FLAT_SPEF_DIR_gifu_fdg_b1)/$(FLAT_CORNER).spef \
	SDC_FILE=constraints/gifu_fdg/$(FLAT_MODE).sdc \
	REPORT_DIR=$(B1_FLAT_DIR) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(flat|Error)' $(FLAT_LOG) || tail -n 20 $(FLAT_LOG); \
	exit $$status

b1-checks:
	status=0; \
	$(MAKE) --no-print-directory flat-timing-b1 || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-b1-$$level vt-share-b1-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory reset-check-netlist-b1 || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks of the 1.1 GHz grade
# ------------------------------------------------------------------------------

# The project's checks of A0 on the grade's layouts, CHECK_STAGE and
# SPARE_STAGE as for A0, and the drop-in check against A0's layouts
GRADE_RESET_DIR = build/gifu_fdg_1100/checks/reset
GRADE_FLAT_DIR  = build/gifu_fdg_1100/checks/flat
FLAT_SPEF_DIR_fdg_slice_1100 ?= build/signoff/fdg_slice_1100/parasitics
FLAT_SPEF_DIR_gifu_fdg_1100  ?= build/signoff/gifu_fdg_1100/parasitics
GRADE_FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(addprefix flat-timing-1100-$(corner)-,$(FLAT_MODES)))

.PHONY: grade-checks grade-design-checks reset-check-netlist-1100 flat-timing-1100 dropin-check $(GRADE_FLAT_RUNS) \
        $(addprefix scan-shift-,$(GRADE_CONFIGS)) $(addprefix vt-share-,$(GRADE_CONFIGS)) \
        $(addprefix spare-check-,$(GRADE_CONFIGS)) $(addprefix floorplan-check-,$(GRADE_CONFIGS))

grade-design-checks: $(addprefix scan-shift-,$(GRADE_CONFIGS)) reset-check-netlist-1100 \
                     $(addprefix vt-share-,$(GRADE_CONFIGS))

$(addprefix scan-shift-,$(GRADE_CONFIGS)): scan-shift-%: build/%/pnr/$(CHECK_STAGE).def scripts/scan_shift.tcl
	tclsh scripts/scan_shift.tcl $(call grade_level,$*) build/$*/pnr/$(CHECK_STAGE).v build/$*/checks/scan \
	  $(CELL_MODEL_DIR) tb/models
	$(call simulate_gate,build/$*/checks/scan/scan_shift.f,scan_shift_bench) > build/$*/checks/scan/shift.log 2>&1 || \
	  { tail -n 20 build/$*/checks/scan/shift.log; exit 1; }
	@grep '^scan' build/$*/checks/scan/shift.log

reset-check-netlist-1100: scan-shift-gifu_fdg_1100 $(RESET_BENCH)
	mkdir -p $(GRADE_RESET_DIR)
	printf '%s\n' +incdir+rtl $(filter-out rtl/gifu_fdg.v,$(RTL_FILES)) $(MODEL_FILES) \
	  $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) build/gifu_fdg_1100/checks/scan/cells.v \
	  build/gifu_fdg_1100/pnr/$(CHECK_STAGE).v $(RESET_BENCH) > $(GRADE_RESET_DIR)/netlist.f
	$(call simulate_gate,$(GRADE_RESET_DIR)/netlist.f,gifu_fdg_reset_tb) > $(GRADE_RESET_DIR)/netlist.log 2>&1 || \
	  { tail -n 30 $(GRADE_RESET_DIR)/netlist.log; exit 1; }
	@grep '^reset' $(GRADE_RESET_DIR)/netlist.log

$(addprefix vt-share-,$(GRADE_CONFIGS)): vt-share-%: build/%/pnr/$(CHECK_STAGE).def scripts/check_vt_share.tcl
	tclsh scripts/check_vt_share.tcl $< $(VT_SHARE_LIMIT)

$(addprefix spare-check-,$(GRADE_CONFIGS)): spare-check-%: build/%/pnr/$(SPARE_STAGE).def
	DESIGN_NAME=$(call grade_level,$*) DEF_FILE=build/$*/pnr/$(SPARE_STAGE).def RESULTS_DIR=build/$*/pnr \
	SLICE_DEF=build/fdg_slice_1100/pnr/$(SPARE_STAGE).def PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(LAYOUT_VTS)" \
	  openroad -no_init -no_splash -exit scripts/check_spares.tcl

$(addprefix floorplan-check-,$(GRADE_CONFIGS)): floorplan-check-%: build/%/pnr/place.def
	DESIGN_NAME=$(call grade_level,$*) DEF_FILE=build/$*/pnr/place.def RESULTS_DIR=build/$*/pnr \
	SLICE_DIR=build/fdg_slice_1100/pnr PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(LAYOUT_VTS)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The grade's block timed flat at 909 ps, as A0's, on the parasitics that
# the sign-off command extracted at each level
flat-timing-1100:
	$(MAKE) --no-print-directory -j 2 -k $(GRADE_FLAT_RUNS)

$(GRADE_FLAT_RUNS): FLAT_CORNER = $(word 4,$(subst -, ,$@))
$(GRADE_FLAT_RUNS): FLAT_MODE   = $(word 5,$(subst -, ,$@))
$(GRADE_FLAT_RUNS): FLAT_LOG    = $(GRADE_FLAT_DIR)/$(FLAT_CORNER)_$(FLAT_MODE).log
$(GRADE_FLAT_RUNS): scripts/flat_timing.tcl
	mkdir -p $(GRADE_FLAT_DIR)
	@echo "flat timing 1100 $(FLAT_CORNER) $(FLAT_MODE), log in $(FLAT_LOG)"
	@CORNER=$(FLAT_CORNER) MODE=$(FLAT_MODE) \
	LIBERTY_FILES="$(strip $(call cell_libs,$(FLAT_CORNER),$(LAYOUT_VTS)) $(MACRO_LIBS))" \
	SLICE_NETLIST=build/fdg_slice_1100/pnr/final.v \
	TOP_NETLIST=build/gifu_fdg_1100/pnr/final.v \
	SLICE_SPEF=$(FLAT_SPEF_DIR_fdg_slice_1100)/$(FLAT_CORNER).spef \
	TOP_SPEF=$(FLAT_SPEF_DIR_gifu_fdg_1100)/$(FLAT_CORNER).spef \
	SDC_FILE=constraints/gifu_fdg_1100/$(FLAT_MODE).sdc \
	REPORT_DIR=$(GRADE_FLAT_DIR) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(flat|Error)' $(FLAT_LOG) || tail -n 20 $(FLAT_LOG); \
	exit $$status

# The grade replaces A0 as it stands: the block's die and pin map, and the
# slice's die, pin map, bank places and abstract, equal A0's.
DROPIN_LAYOUT ?= build/gifu_fdg_1100/pnr/final.def

dropin-check: build/gifu_fdg_1100/pnr/final.def build/fdg_slice_1100/pnr/final.def $(grade_slice_views) \
              build/gifu_fdg_1100/pnr/gifu_fdg.lef build/gifu_fdg/pnr/final.def build/gifu_fdg/pnr/gifu_fdg.lef \
              build/fdg_slice/pnr/final.def build/fdg_slice/pnr/fdg_slice.lef scripts/check_dropin.py
	status=0; \
	$(PYTHON_EXE) scripts/check_dropin.py gifu_fdg_1100 build/gifu_fdg/pnr/final.def $(DROPIN_LAYOUT) \
	  build/gifu_fdg/pnr/gifu_fdg.lef build/gifu_fdg_1100/pnr/gifu_fdg.lef --macro fdg_slice || status=1; \
	$(PYTHON_EXE) scripts/check_dropin.py fdg_slice_1100 build/fdg_slice/pnr/final.def build/fdg_slice_1100/pnr/final.def \
	  build/fdg_slice/pnr/fdg_slice.lef build/fdg_slice_1100/pnr/fdg_slice.lef --macro fakeram_256x64 || status=1; \
	exit $$status

grade-checks:
	status=0; \
	$(MAKE) --no-print-directory dropin-check || status=1; \
	$(MAKE) --no-print-directory flat-timing-1100 || status=1; \
	$(MAKE) --no-print-directory grade-design-checks CHECK_STAGE=final || status=1; \
	for config in $(GRADE_CONFIGS); do \
	  $(MAKE) --no-print-directory spare-check-$$config SPARE_STAGE=final || status=1; \
	  $(MAKE) --no-print-directory floorplan-check-$$config || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks of the grade's B1
# ------------------------------------------------------------------------------

# The project's checks of B1 on the grade's B1 layouts: flat timing of the
# block at 909 ps, scan shift, the four-state reset with the B1 slices in
# RTL, the SLVT share and the base layers of each level
GRADE_B1_RESET_DIR = build/gifu_fdg_1100_b1/checks/reset
GRADE_B1_FLAT_DIR  = build/gifu_fdg_1100_b1/checks/flat
GRADE_B1_FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(addprefix flat-timing-1100-b1-$(corner)-,$(FLAT_MODES)))
FLAT_SPEF_DIR_fdg_slice_1100_b1 ?= build/signoff/fdg_slice_1100_b1/parasitics
FLAT_SPEF_DIR_gifu_fdg_1100_b1  ?= build/signoff/gifu_fdg_1100_b1/parasitics
B1_RTL_FILES       = $(addprefix $(B1_SOURCE_DIR)/,$(RTL_FILES))
config_level       = $(if $(findstring gifu_fdg,$(1)),gifu_fdg,fdg_slice)

.PHONY: grade-b1-checks flat-timing-1100-b1 reset-check-netlist-1100-b1 $(GRADE_B1_FLAT_RUNS) \
        $(addprefix scan-shift-,$(GRADE_B1_CONFIGS)) $(addprefix vt-share-,$(GRADE_B1_CONFIGS))

$(addprefix scan-shift-,$(GRADE_B1_CONFIGS)): scan-shift-%: build/%/pnr/final.def scripts/scan_shift.tcl
	tclsh scripts/scan_shift.tcl $(call config_level,$*) build/$*/pnr/final.v build/$*/checks/scan \
	  $(CELL_MODEL_DIR) tb/models
	$(call simulate_gate,build/$*/checks/scan/scan_shift.f,scan_shift_bench) > build/$*/checks/scan/shift.log 2>&1 || \
	  { tail -n 20 build/$*/checks/scan/shift.log; exit 1; }
	@grep '^scan' build/$*/checks/scan/shift.log

reset-check-netlist-1100-b1: scan-shift-gifu_fdg_1100_b1 $(B1_SOURCE_DIR)/.patched $(RESET_BENCH)
	mkdir -p $(GRADE_B1_RESET_DIR)
	printf '%s\n' +incdir+$(B1_SOURCE_DIR)/rtl $(filter-out %/rtl/gifu_fdg.v,$(B1_RTL_FILES)) $(MODEL_FILES) \
	  $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) build/gifu_fdg_1100_b1/checks/scan/cells.v \
	  build/gifu_fdg_1100_b1/pnr/final.v $(RESET_BENCH) > $(GRADE_B1_RESET_DIR)/netlist.f
	$(call simulate_gate,$(GRADE_B1_RESET_DIR)/netlist.f,gifu_fdg_reset_tb) > $(GRADE_B1_RESET_DIR)/netlist.log 2>&1 || \
	  { tail -n 30 $(GRADE_B1_RESET_DIR)/netlist.log; exit 1; }
	@grep '^reset' $(GRADE_B1_RESET_DIR)/netlist.log

$(addprefix vt-share-,$(GRADE_B1_CONFIGS)): vt-share-%: build/%/pnr/final.def scripts/check_vt_share.tcl
	tclsh scripts/check_vt_share.tcl $< $(VT_SHARE_LIMIT)

flat-timing-1100-b1:
	$(MAKE) --no-print-directory -j 2 -k $(GRADE_B1_FLAT_RUNS)

$(GRADE_B1_FLAT_RUNS): FLAT_CORNER = $(word 5,$(subst -, ,$@))
$(GRADE_B1_FLAT_RUNS): FLAT_MODE   = $(word 6,$(subst -, ,$@))
$(GRADE_B1_FLAT_RUNS): FLAT_LOG    = $(GRADE_B1_FLAT_DIR)/$(FLAT_CORNER)_$(FLAT_MODE).log
$(GRADE_B1_FLAT_RUNS): scripts/flat_timing.tcl
	mkdir -p $(GRADE_B1_FLAT_DIR)
	@echo "flat timing 1100 B1 $(FLAT_CORNER) $(FLAT_MODE), log in $(FLAT_LOG)"
	@CORNER=$(FLAT_CORNER) MODE=$(FLAT_MODE) \
	LIBERTY_FILES="$(strip $(call cell_libs,$(FLAT_CORNER),$(LAYOUT_VTS)) $(MACRO_LIBS))" \
	SLICE_NETLIST=build/fdg_slice_1100_b1/pnr/final.v \
	TOP_NETLIST=build/gifu_fdg_1100_b1/pnr/final.v \
	SLICE_SPEF=$(FLAT_SPEF_DIR_fdg_slice_1100_b1)/$(FLAT_CORNER).spef \
	TOP_SPEF=$(FLAT_SPEF_DIR_gifu_fdg_1100_b1)/$(FLAT_CORNER).spef \
	SDC_FILE=constraints/gifu_fdg_1100/$(FLAT_MODE).sdc \
	REPORT_DIR=$(GRADE_B1_FLAT_DIR) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(flat|Error)' $(FLAT_LOG) || tail -n 20 $(FLAT_LOG); \
	exit $$status

grade-b1-checks:
	status=0; \
	$(MAKE) --no-print-directory flat-timing-1100-b1 || status=1; \
	for config in $(GRADE_B1_CONFIGS); do \
	  $(MAKE) --no-print-directory scan-shift-$$config vt-share-$$config base-layers-$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory reset-check-netlist-1100-b1 || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Late-change reserve
# ------------------------------------------------------------------------------

# Setup slack at the slow corner on the paths that the B1 logic lengthens,
# on the parasitics of each configuration's sign-off run: the slice's bank
# grant and visit strobe, and the top's STATUS bits 15:8. An A0 layout
# keeps its reserve there (GIFU-FDG Specification, sections 10.5 and 11.3),
# and a B1 layout keeps every such path at or above zero.
LATE_CHANGE_CONFIGS = fdg_slice fdg_slice_b1 gifu_fdg gifu_fdg_b1 \
                      fdg_slice_1100 fdg_slice_1100_b1 gifu_fdg_1100 gifu_fdg_1100_b1
LATE_CHANGE_RESERVE_fdg_slice      = 300
LATE_CHANGE_RESERVE_fdg_slice_1100 = 360
LATE_CHANGE_RESERVE_gifu_fdg       = 280

late_change_level  = $(if $(findstring gifu_fdg,$(1)),gifu_fdg,fdg_slice)
late_change_layout = $(if $(filter fdg_slice_b1 gifu_fdg_b1,$(1)),build/b1/$(call late_change_level,$(1))/pnr,build/$(1)/pnr)
late_change_sdc    = constraints/$(call late_change_level,$(1))$(if $(findstring 1100,$(1)),_1100)/func.sdc
late_change_slice  = $(call late_change_layout,$(subst gifu_fdg,fdg_slice,$(1)))/fdg_slice_SS.lib

.PHONY: $(addprefix late-change-,$(LATE_CHANGE_CONFIGS))
$(addprefix late-change-,$(LATE_CHANGE_CONFIGS)): late-change-%: scripts/late_change_slack.tcl scripts/timing_setup.tcl
	mkdir -p build/checks/late_change
	LEVEL=$(call late_change_level,$*) NETLIST=$(call late_change_layout,$*)/final.v \
	LIBERTY_FILES="$(LAYOUT_LIBS) $(if $(findstring gifu_fdg,$*),$(call late_change_slice,$*))" \
	SPEF=build/signoff/$*/parasitics/SS.spef SDC_FILE=$(call late_change_sdc,$*) \
	REPORT=build/checks/late_change/$*.rpt \
	RESERVE_PS=$(or $(LATE_CHANGE_RESERVE_$*),$(LATE_CHANGE_RESERVE_$(call late_change_level,$*))) \
	  sta -no_splash -threads 2 -exit scripts/late_change_slack.tcl > build/checks/late_change/$*.log 2>&1; \
	status=$$?; \
	grep -E '^(late_change|Error)' build/checks/late_change/$*.log || tail -n 20 build/checks/late_change/$*.log; \
	exit $$status

# ------------------------------------------------------------------------------
# Congestion map
# ------------------------------------------------------------------------------

# Usage and capacity of the top's global route per gcell and layer, and their
# picture, read from the database that the global-route step keeps
CONGESTION_DIR = build/gifu_fdg/reports

.PHONY: congestion-map
congestion-map: $(CONGESTION_DIR)/congestion.csv doc/images/gifu_fdg_congestion.png

build/gifu_fdg/pnr/groute.odb: build/gifu_fdg/pnr/groute.def ;

$(CONGESTION_DIR)/congestion.csv: build/gifu_fdg/pnr/groute.odb scripts/congestion_map.tcl flow/gifu_fdg/settings.tcl
	mkdir -p $(@D)
	DESIGN_NAME=gifu_fdg ODB_FILE=$< CSV_FILE=$@ \
	  $(call layout_script,scripts/congestion_map.tcl,$(@D)/congestion.log)
	@grep '^congestion' $(@D)/congestion.log

doc/images/gifu_fdg_congestion.png: $(CONGESTION_DIR)/congestion.csv scripts/congestion_map.py
	$(PYTHON_EXE) scripts/congestion_map.py $< $@ > $(CONGESTION_DIR)/congestion_map.rpt || \
	  { cat $(CONGESTION_DIR)/congestion_map.rpt; exit 1; }
	@cat $(CONGESTION_DIR)/congestion_map.rpt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every configuration from the checkout to GDS, then the sign-off command on
# each and the project's own checks on its layouts. The tops' runs follow
# one another, since a top's run takes most of the machine's memory, each
# after its own slice's run, which its levels check reads. The slices' runs
# and the checks of a finished configuration go beside them, two jobs at a
# time. A configuration whose layout stops short still gets its run, which
# then fails the checks that need the layout. Each run's log and exit code
# stand in build/signoff-runs.
SIGNOFF_CONFIGS = fdg_slice gifu_fdg fdg_slice_b1 gifu_fdg_b1 \
                  fdg_slice_1100 gifu_fdg_1100 fdg_slice_1100_b1 gifu_fdg_1100_b1
SIGNOFF_RUN_DIR = build/signoff-runs
signoff_flags   = $(or $(SIGNOFF_FLAGS_$(1)),$(if $(findstring 1100,$(1)),$(SIGNOFF_FLAGS_1100),$(SIGNOFF_FLAGS)))

.PHONY: layouts layouts-a0 layouts-b1 layouts-1100 layouts-1100-b1

layouts-a0:      synth finish-fdg_slice views-fdg_slice finish-gifu_fdg
layouts-b1:      layouts-a0 $(addprefix synth-b1-,$(LEVELS)) eco-b1-fdg_slice views-b1-fdg_slice eco-b1-gifu_fdg
layouts-1100:    $(addprefix synth-,$(GRADE_CONFIGS)) finish-fdg_slice_1100 views-fdg_slice_1100 finish-gifu_fdg_1100
layouts-1100-b1: layouts-1100 $(addprefix synth-,$(GRADE_B1_CONFIGS)) eco-fdg_slice_1100_b1 views-fdg_slice_1100_b1 \
                 eco-gifu_fdg_1100_b1
layouts:         layouts-b1 layouts-1100-b1

$(SIGNOFF_RUN_DIR)/%.rc:
	mkdir -p $(@D)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(call signoff_flags,$*) > $(@D)/$*.log 2>&1; echo $$? > $@
	@tail -n 14 $(@D)/$*.log

$(SIGNOFF_RUN_DIR)/gifu_fdg.rc:          $(SIGNOFF_RUN_DIR)/fdg_slice.rc
$(SIGNOFF_RUN_DIR)/gifu_fdg_b1.rc:       $(SIGNOFF_RUN_DIR)/fdg_slice_b1.rc $(SIGNOFF_RUN_DIR)/gifu_fdg.rc
$(SIGNOFF_RUN_DIR)/gifu_fdg_1100.rc:     $(SIGNOFF_RUN_DIR)/fdg_slice_1100.rc $(SIGNOFF_RUN_DIR)/gifu_fdg_b1.rc
$(SIGNOFF_RUN_DIR)/gifu_fdg_1100_b1.rc:  $(SIGNOFF_RUN_DIR)/fdg_slice_1100_b1.rc $(SIGNOFF_RUN_DIR)/gifu_fdg_1100.rc

# The project's checks of each configuration pair, once its top has run
$(SIGNOFF_RUN_DIR)/checks-a0.rc: $(SIGNOFF_RUN_DIR)/gifu_fdg.rc
	status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory design-checks CHECK_STAGE=final || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory spare-check-$$level SPARE_STAGE=final || status=1; \
	  $(MAKE) --no-print-directory floorplan-check-$$level late-change-$$level || status=1; \
	done; \
	echo $$status > $@

$(SIGNOFF_RUN_DIR)/checks-b1.rc: $(SIGNOFF_RUN_DIR)/gifu_fdg_b1.rc
	status=0; \
	$(MAKE) --no-print-directory b1-checks || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory base-layers-$$level late-change-$${level}_b1 || status=1; \
	done; \
	echo $$status > $@

$(SIGNOFF_RUN_DIR)/checks-1100.rc: $(SIGNOFF_RUN_DIR)/gifu_fdg_1100.rc
	status=0; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	for config in $(GRADE_CONFIGS); do \
	  $(MAKE) --no-print-directory late-change-$$config || status=1; \
	done; \
	echo $$status > $@

$(SIGNOFF_RUN_DIR)/checks-1100-b1.rc: $(SIGNOFF_RUN_DIR)/gifu_fdg_1100_b1.rc
	status=0; \
	$(MAKE) --no-print-directory grade-b1-checks || status=1; \
	for config in $(GRADE_B1_CONFIGS); do \
	  $(MAKE) --no-print-directory late-change-$$config || status=1; \
	done; \
	echo $$status > $@

SIGNOFF_RESULTS = $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_RUN_DIR)/$(config).rc) \
                  $(foreach checks,a0 b1 1100 1100-b1,$(SIGNOFF_RUN_DIR)/checks-$(checks).rc)

# A layout step that fails stops the run, so that no earlier layout left in
# build/ is judged in its place.
signoff:
	$(MAKE) --no-print-directory -j 2 layouts
	rm -rf $(SIGNOFF_RUN_DIR)
	-$(MAKE) --no-print-directory -j 2 --output-sync=target $(SIGNOFF_RESULTS)
	@status=0; \
	for result in $(SIGNOFF_RESULTS); do \
	  code=$$(cat $$result 2>/dev/null || echo missing); \
	  echo "signoff: $$(basename $$result .rc) exit $$code"; \
	  test "$$code" = 0 || status=1; \
	done; \
	exit $$status

# Proofs that the mutants listed as equivalent in the design review are so
include tb/proofs/proofs.mk

clean:
	rm -rf $(addprefix build/,$(LEVELS) $(GRADE_CONFIGS) $(GRADE_B1_CONFIGS)) build/b1 build/ci build/signoff \
	  build/checks $(SIGNOFF_RUN_DIR) $(HANDOFF_DIR)
