# ==============================================================================
# tools.mk
# Command lines of the synthesis, layout, simulation and equivalence tools
# ==============================================================================

SYNTH_TOOL   = gatesyn
LAYOUT_TOOL  = laypnr
SIM_TOOL     = poppy
EQUIV_TOOL   = eqcheck

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

# Synthesis chooses between LVT and RVT by delay and leakage. SLVT is left to
# timing repair in the layout, which counts it against its 25% share.
CELL_VTS      = LVT RVT
cell_libs     = $(foreach vt,$(2), \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LIBS    = $(LIB_DIR)/fakeram_256x64.lib

# The layout may also use SLVT where timing repair needs it.
LAYOUT_VTS    = $(CELL_VTS) SLVT
LAYOUT_LIBS   = $(strip $(call cell_libs,SS,$(LAYOUT_VTS)) $(MACRO_LIBS))
SLOW_LIBS     = $(strip $(call cell_libs,SS,$(CELL_VTS)) $(MACRO_LIBS))
TYPICAL_LIBS  = $(strip $(call cell_libs,TT,$(CELL_VTS)) $(MACRO_LIBS))
FAST_LIBS     = $(strip $(call cell_libs,FF,$(CELL_VTS)) $(MACRO_LIBS))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1): level; $(2): modules kept as black boxes; $(3): build folder, else
# build/LEVEL; $(4): RTL folder, else rtl; $(5): mode SDC, else
# constraints/LEVEL/func.sdc; $(6): cell Vts, else CELL_VTS
synthesize = mkdir -p $(or $(3),build/$(1)) && \
             $(SYNTH_TOOL) tools/synth.tcl $(1) $(or $(3),build/$(1)) $(or $(5),constraints/$(1)/func.sdc) $(THREADS) \
               $(or $(4),rtl) $(if $(6),$(strip $(call cell_libs,SS,$(6)) $(MACRO_LIBS)),$(SLOW_LIBS)) -- $(2) \
               > $(or $(3),build/$(1))/synth.log 2>&1 || \
             { tail -n 30 $(or $(3),build/$(1))/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Each step is flow/LEVEL/STEP.tcl, run from the project's root. It finds its
# inputs and writes its results in build/LEVEL/pnr by these variables.

# Commands that only this router has, for every level and for one
layout_hooks           = ROUTED_REPAIR_TCL=tools/hooks/repair_routed_hold.tcl \
                         WRITE_GDS_TCL=tools/hooks/write_gds.tcl
layout_hooks_fdg_slice = PRE_GLOBAL_PLACE_TCL=tools/hooks/reserve_late_change.tcl \
                         PRE_REPAIR_TCL=tools/hooks/reserve_late_change.tcl \
                         PRE_REPORT_TCL=tools/hooks/release_late_change.tcl
layout_hooks_gifu_fdg  = PRE_REPAIR_TCL=tools/hooks/skip_noise_cures.tcl

# $(1): level. The hook scripts that its steps source, for make's rules
layout_hook_files      = $(sort $(filter %.tcl,$(subst =, ,$(layout_hooks) $(layout_hooks_$(1)))))

# $(1): level; $(2): step; $(3): further variables; $(4): log name suffix;
# $(5): results folder, build/LEVEL/pnr unless given
layout_dir  = $(if $(2),$(2),build/$(1)/pnr)
layout_step = mkdir -p $(call layout_dir,$(1),$(5)) && \
              DESIGN_NAME=$(1) \
              PLATFORM_DIR=$(PLATFORM_DIR) \
              RESULTS_DIR=$(call layout_dir,$(1),$(5)) \
              NETLIST=build/$(1)/synth.v \
              SDC_FILE=constraints/$(1)/func.sdc \
              SHIFT_SDC_FILE=constraints/$(1)/shift.sdc \
              ASAP7_USE_VT="$(LAYOUT_VTS)" \
              NUM_CORES=$(THREADS) \
              $(layout_hooks) \
              $(layout_hooks_$(1)) \
              $(3) \
              $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit \
                -log $(call layout_dir,$(1),$(5))/$(2)$(4).log flow/$(1)/$(2).tcl > /dev/null || \
              { tail -n 30 $(call layout_dir,$(1),$(5))/$(2)$(4).log; exit 1; }

# $(1): script; $(2): log. A script outside the flow's steps, run in the
# router on a database that it wrote, with its variables set ahead of the call
layout_script = $(LAYOUT_TOOL) -no_init -no_splash -threads 1 -exit -log $(2) $(1) > /dev/null || \
                { tail -n 20 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(1): level; $(2): netlist. The checker refuses inputs in its working folder
# and paths through links, so it runs in the real folder with its inputs one
# folder below. Scan outputs leave both sides (the netlist's become plain
# wires), and scan_en is held at 0.
EQUIV_DROP_SCAN = perl -0pe 's{^(module\s+\S+\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}mse; \
                  s{^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m'

equiv_check = rm -rf build/$(1)/equiv && mkdir -p build/$(1)/equiv/in && \
              { $(SYNTH_TOOL) ref --top $(1) -I rtl $(foreach lib,$(LAYOUT_LIBS),--lib $(lib)) --remove-port scan_out \
                  -o build/$(1)/equiv/in/ref.v $(RTL_FILES) > build/$(1)/equiv/ref.log 2>&1 || \
                { tail -n 20 build/$(1)/equiv/ref.log; exit 1; }; } && \
              $(EQUIV_DROP_SCAN) $(2) > build/$(1)/equiv/in/netlist.v && \
              cp -r build/$(1)/stages build/$(1)/equiv/in/stages && \
              printf '%s\n' \
                "input_paths:" \
                "  - ['in/ref.v', 'in/ref.v.boxes']" \
                "  - ['in/netlist.v', 'in/ref.v.boxes']" \
                "verilog_design1_top: '$(1)'" \
                "verilog_design2_top: '$(1)'" \
                "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LAYOUT_LIBS),'$(lib)'))]" \
                "mode: replace" \
                "golden_x: free" \
                "coarse_cells: true" \
                "clock: [$(CLOCK_PORTS_$(1))]" \
                "reset: {$(RESET_PORTS_$(1))}" \
                "reset_cycles: $(RESET_CYCLES_$(1))" \
                "constants: {scan_en: 0}" \
                "hints: [in/stages]" \
                "report_json: report.json" \
                "log_file: equiv.log" \
                "budget_wall_s: 600" \
                "threads: $(THREADS)" > build/$(1)/equiv/job.yaml && \
              cd $$(realpath build/$(1)/equiv) && \
              { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || \
                { tail -n 30 run.log; exit 1; }; }

comma := ,
empty :=
space := $(empty) $(empty)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(1): file list; $(2): testbench top; $(3): plusargs
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) $(3)

# $(1): file list; $(2): bench top. Four states from all-X, in 1 ns units
# where a file sets none. A netlist's cells run at zero delay with their
# specify blocks off.
simulate_x    = $(SIM_TOOL) sim --timescale 1ns/1ps -f $(1) --top $(2)
simulate_gate = $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify -f $(1) --top $(2)

# ------------------------------------------------------------------------------
# Tool check
# ------------------------------------------------------------------------------

tool_versions = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
                  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
                done && \
                $(SYNTH_TOOL) --version && $(LAYOUT_TOOL) --version && \
                $(SIM_TOOL) --version && $(EQUIV_TOOL) --version
