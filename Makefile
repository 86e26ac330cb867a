# ----------------------------------------------------------------------
# Makefile: cdec_slice build from RTL to GDS and hand-off
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_NAME = cdec_slice
NUM_THREADS = 4

# ----------------------------------------------------------------------
# Kit and sources
# ----------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
KIT_DIR      = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  = $(KIT_DIR)/lib/NLDM
MACROS       = fakeram_256x128 fakeram7_64x256 fakeram_256x64

# Slow corner Liberty: LVT first, SLVT last, macros after the cells.
SLOW_CELL_LIBS = \
  $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2201*.lib*) \
                           $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
SLOW_LIBS  = $(SLOW_CELL_LIBS) $(MACRO_LIBS)

# Fast corner Liberty, for the hand-off views.
FAST_CELL_LIBS = \
  $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2201*.lib*) \
                           $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_211120.lib.gz))
FAST_LIBS = $(FAST_CELL_LIBS) $(MACRO_LIBS)

RTL_DIR   ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))

# Mode constraints are named by this prefix and the mode.
SDC_PREFIX = constraints/$(DESIGN_NAME)
FUNC_SDC   = $(SDC_PREFIX)_func.sdc
SHIFT_SDC  = $(SDC_PREFIX)_shift.sdc
SDC_FILES  = $(FUNC_SDC) $(SHIFT_SDC) $(SDC_PREFIX)_common.sdc

# The layout times the functional mode with the shift paths added.
LAYOUT_SDC = flow/layout.sdc

FLOW_CONFIG    = flow/config.mk
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

# ----------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------

GRADE_DIR = build/grade
SYNTH_DIR = build/synth
FLOW_DIR  = build/flow
PLACE_DIR = build/place
STAMP_DIR = build/stamps
CI_DIR    = build/ci
LAYOUT_DIR  = build/layout
HANDOFF_DIR = build/handoff
SIGNOFF_DIR = build/signoff_full
PICTURE_DIR = build/pictures

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
GRADE_TCL     = $(GRADE_DIR)/grade.tcl
GRADE_MK      = $(GRADE_DIR)/grade.mk

include tools/tools.mk

# The grade set-up gives the layers of the non-leaf clock nets.
ifeq ($(filter clean-flow versions,$(MAKECMDGOALS)),)
-include $(GRADE_MK)
endif

# The flow loads the slow and the fast corner in one session, which
# takes one set of derates: the slow corner's, so that setup is never
# judged optimistically. Sign-off sets these per corner itself.
TIMING_ENV = SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS SIGNOFF_MODE=func

# ----------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------

ORFS_WORK    = $(abspath $(FLOW_DIR)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
ORFS_LOGS    = $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/base

# Flops without a scan twin stay out of every repair, as do the kit's
# weakest cells. The platform sets this list itself, so it goes on the
# command line.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

ORFS = env $(TIMING_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(ORFS_WORK) \
  CDEC_ROOT=$(CURDIR) \
  LAYOUT_SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  NUM_CORES=$(NUM_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  MIN_CLK_ROUTING_LAYER=$(firstword $(subst -, ,$(GRADE_CLOCK_TRUNK_LAYERS))) \
  $(ORFS_TOOL_ARGS)

PNR = env $(TIMING_ENV) CDEC_ROOT=$(CURDIR) $(PNR_COMMAND)

# Scripts and settings of each stage. A stage's stamp holds them, its
# own sections of config.mk and the DEF of the stage before it. A build
# with hooks of its own names them in the EXTRA lists.
CTS_EXTRA_FILES   =
PLACE_EXTRA_FILES = flow/place_post.tcl flow/spares.tcl
FLOORPLAN_FILES = flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/write_def.tcl $(LAYOUT_SDC)
PLACE_FILES     = flow/pins.tcl flow/scan_stitch.tcl $(PLACE_EXTRA_FILES)
CTS_FILES       = flow/cts_pre.tcl flow/cts_post.tcl flow/shift_hold.tcl flow/report_stage.tcl flow/clock_report.tcl $(SHIFT_SDC) \
                  $(CTS_EXTRA_FILES)
GRT_FILES       = flow/grt_post.tcl flow/report_stage.tcl flow/clock_report.tcl
ROUTE_FILES     =
FINAL_FILES     = flow/final_pre.tcl flow/final_post.tcl flow/report_stage.tcl flow/clock_report.tcl scripts/clock_layers.py

# Insertion delay and skew of a stage's database $(1) with its
# constraints $(2) and parasitics $(3), into $(4).
define clock_report
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report \
	  REPORT_DB=$(1) REPORT_SDC=$(2) REPORT_PARASITICS=$(3) > $(4).log 2>&1
	sed -n '/^Clock figures/,/^End of clock figures/p' $(4).log > $(4)
endef

# Lines of the titled sections of the flow settings whose titles match
# $(1). A build whose settings include the release's names both files.
FLOW_CONFIG_FILES = $(FLOW_CONFIG)
config_sections = $(shell awk -v pattern='^($(1))$$' \
  'FNR == 1 { current = "" } previous ~ /^\# -+$$/ && /^\# / { current = substr($$0, 3) } current ~ pattern { print } { previous = $$0 }' \
  $(FLOW_CONFIG_FILES))

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that hash changes. Stages then redo when an
# input's content changes, never for its date alone. A stage whose
# database has gone loses its stamp, so that it is redone as well. Two
# make calls on one build folder race on its stamps, so run one at a
# time there. The grade set-up's stamp is weighed by every make call,
# so a stamp is written through files of the calling shell's own and
# moved into place, which lets side-by-side calls in different build
# folders share it; the hash is that of the settings file under its
# final name.
define write_stamp
	@mkdir -p $(@D)
	@printf '%s\n' '$(subst ','\'',$(2))' > $@.settings.$$$$; \
	  { $(if $(strip $(1)),sha256sum $(1);) sha256sum < $@.settings.$$$$ | sed 's|-$$|$@.settings|'; } \
	    | sha256sum > $@.new.$$$$; \
	  mv -f $@.settings.$$$$ $@.settings; \
	  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; \
	  else mv -f $@.new.$$$$ $@; echo "stamp $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: all grade synth floorplan global_place place cts grt route gds handoff \
        signoff signoff-run release-run own-checks ci-flow check-floorplan clean-flow clean-layout versions \
        record-pictures

all: gds

grade: $(GRADE_TCL)
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/$(DESIGN_NAME)_floorplan.def
global_place: $(PLACE_DIR)/$(DESIGN_NAME)_global.def
place: $(PLACE_DIR)/$(DESIGN_NAME)_placed.def $(PICTURE_DIR)/$(DESIGN_NAME)_placed.png
cts: $(LAYOUT_DIR)/$(DESIGN_NAME)_cts.def
grt: $(LAYOUT_DIR)/$(DESIGN_NAME)_grt.def
route: $(LAYOUT_DIR)/$(DESIGN_NAME)_route.def
gds: $(LAYOUT_DIR)/final.gds $(PICTURE_DIR)/$(DESIGN_NAME)_routed.png
handoff: $(HANDOFF_DIR)/manifest.txt

versions:
	$(TOOL_VERSIONS)

# The pictures are drawn into the build folder, so that a build leaves
# the checkout as it was. A run record takes them into runs/ by this
# target alone.
record-pictures: $(PICTURE_DIR)/$(DESIGN_NAME)_placed.png $(PICTURE_DIR)/$(DESIGN_NAME)_routed.png \
                 $(PICTURE_DIR)/$(DESIGN_NAME)_spares.png
	cp $(PICTURE_DIR)/$(DESIGN_NAME)_placed.png $(PICTURE_DIR)/$(DESIGN_NAME)_routed.png \
	  $(PICTURE_DIR)/$(DESIGN_NAME)_clock.png $(PICTURE_DIR)/$(DESIGN_NAME)_spares.png runs/

# CHECK_ONLY set takes the built files as they are, so that no rule of
# the layout runs.
ifeq ($(CHECK_ONLY),)

# ----------------------------------------------------------------------
# Grade set-up
# ----------------------------------------------------------------------

$(STAMP_DIR)/grade.hash: FORCE
	$(call write_stamp,scripts/grade_setup.py,$(KIT_DIR) $(MACROS))

$(GRADE_TCL) $(GRADE_MK) &: $(STAMP_DIR)/grade.hash
	python3 scripts/grade_setup.py --platform $(KIT_DIR) --out $(GRADE_DIR) --macros $(MACROS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(STAMP_DIR)/synth.hash: $(GRADE_TCL) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(call write_stamp,$(RTL_FILES) $(SDC_FILES) $(GRADE_TCL) tools/synth.tcl,$(SYNTH_COMMAND))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(TIMING_ENV) $(SYNTH_COMMAND) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------

$(STAMP_DIR)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	@test -f $(ORFS_RESULTS)/2_floorplan.odb || rm -f $@
	$(call write_stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(GRADE_TCL) $(GRADE_MK) $(FLOORPLAN_FILES),\
	  $(ORFS) $(call config_sections,Design and libraries|Floorplan|Routing layers))

$(FLOW_DIR)/$(DESIGN_NAME)_floorplan.def: $(STAMP_DIR)/floorplan.hash
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	sed -n '/^Cell area by unit/,/^Floorplan misses/p' $(ORFS_LOGS)/2_2_floorplan_macro.log > $(FLOW_DIR)/floorplan_report.txt
	DB_FILE=$(ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(PNR) flow/write_def.tcl 2>&1 | tee $(FLOW_DIR)/write_def_floorplan.log

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

$(STAMP_DIR)/global_place.hash: $(FLOW_DIR)/$(DESIGN_NAME)_floorplan.def FORCE
	@test -f $(ORFS_RESULTS)/3_3_place_gp.odb || rm -f $@
	$(call write_stamp,$(FLOW_DIR)/$(DESIGN_NAME)_floorplan.def $(PLACE_FILES),\
	  $(ORFS) $(call config_sections,Placement))

$(PLACE_DIR)/$(DESIGN_NAME)_global.def: $(STAMP_DIR)/global_place.hash
	mkdir -p $(PLACE_DIR)
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	sed -n '/^Scan chains (/,/^Scan chains:/p' $(ORFS_LOGS)/3_3_place_gp.log > $(PLACE_DIR)/scan_chains.txt
	if [ -f $(ORFS_RESULTS)/spare_map.csv ]; then \
	  cp $(ORFS_RESULTS)/spare_map.csv $(PLACE_DIR)/spare_map.csv; \
	  sed -n '/^Spare cells (/,/^Spare cells:/p' $(ORFS_LOGS)/3_3_place_gp.log > $(PLACE_DIR)/spare_cells.txt; \
	fi
	DB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb DEF_FILE=$@ $(PNR) flow/write_def.tcl 2>&1 | tee $(PLACE_DIR)/write_def_global.log

$(STAMP_DIR)/place.hash: $(PLACE_DIR)/$(DESIGN_NAME)_global.def FORCE
	@test -f $(ORFS_RESULTS)/3_place.odb || rm -f $@
	$(call write_stamp,$(PLACE_DIR)/$(DESIGN_NAME)_global.def $(PLACE_FILES),\
	  $(ORFS) $(call config_sections,Placement))

$(PLACE_DIR)/$(DESIGN_NAME)_placed.def: $(STAMP_DIR)/place.hash
	rm -f $(ORFS_RESULTS)/3_4_* $(ORFS_RESULTS)/3_5_* $(ORFS_RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$@ $(PNR) flow/write_def.tcl 2>&1 | tee $(PLACE_DIR)/write_def_placed.log

$(PICTURE_DIR)/$(DESIGN_NAME)_placed.png: $(PLACE_DIR)/$(DESIGN_NAME)_placed.def flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) MACRO_NAMES="$(MACROS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(PLACE_DIR)/picture.log

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

$(STAMP_DIR)/cts.hash: $(PLACE_DIR)/$(DESIGN_NAME)_placed.def FORCE
	@test -f $(ORFS_RESULTS)/4_cts.odb || rm -f $@
	$(call write_stamp,$(PLACE_DIR)/$(DESIGN_NAME)_placed.def $(CTS_FILES),\
	  $(ORFS) $(ORFS_CTS_TOOL_ARGS) $(call config_sections,Clock tree|Timing repair))

$(LAYOUT_DIR)/$(DESIGN_NAME)_cts.def: $(STAMP_DIR)/cts.hash
	mkdir -p $(LAYOUT_DIR)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(LAYOUT_DIR)/cts_*
	$(ORFS) $(ORFS_CTS_TOOL_ARGS) do-cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) > $(LAYOUT_DIR)/cts_shift_hold.log 2>&1
	sed -n '/^Stage figures/,/^End of stage figures/p' $(ORFS_LOGS)/4_1_cts.log > $(LAYOUT_DIR)/cts_figures.txt
	sed -n '/^Shift mode hold after/,+2p' $(LAYOUT_DIR)/cts_shift_hold.log >> $(LAYOUT_DIR)/cts_figures.txt
	$(call clock_report,4_cts.odb,4_cts.sdc,placement,$(LAYOUT_DIR)/cts_clocks.txt)
	DB_FILE=$(ORFS_RESULTS)/4_cts.odb DEF_FILE=$@ $(PNR) flow/write_def.tcl 2>&1 | tee $(LAYOUT_DIR)/write_def_cts.log

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

$(STAMP_DIR)/grt.hash: $(LAYOUT_DIR)/$(DESIGN_NAME)_cts.def FORCE
	@test -f $(ORFS_RESULTS)/5_1_grt.odb || rm -f $@
	$(call write_stamp,$(LAYOUT_DIR)/$(DESIGN_NAME)_cts.def $(GRT_FILES) $(PNR_GRT_HOOKS),\
	  $(ORFS) $(ORFS_GRT_TOOL_ARGS) $(call config_sections,Global route|Timing repair))

# The global route stops with an error on any overflow, so detailed
# routing starts only from a clean one.
$(LAYOUT_DIR)/$(DESIGN_NAME)_grt.def: $(STAMP_DIR)/grt.hash
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(LAYOUT_DIR)/grt_*
	$(ORFS) $(ORFS_GRT_TOOL_ARGS) do-5_1_grt
	sed -n '/^Stage figures/,/^End of stage figures/p' $(ORFS_LOGS)/5_1_grt.log > $(LAYOUT_DIR)/grt_figures.txt
	$(call clock_report,5_1_grt.odb,5_1_grt.sdc,global_routing,$(LAYOUT_DIR)/grt_clocks.txt)
	DB_FILE=$(ORFS_RESULTS)/5_1_grt.odb DEF_FILE=$@ $(PNR) flow/write_def.tcl 2>&1 | tee $(LAYOUT_DIR)/write_def_grt.log

# ----------------------------------------------------------------------
# Detailed route and filler cells
# ----------------------------------------------------------------------

$(STAMP_DIR)/route.hash: $(LAYOUT_DIR)/$(DESIGN_NAME)_grt.def FORCE
	@test -f $(ORFS_RESULTS)/5_route.odb || rm -f $@
	$(call write_stamp,$(LAYOUT_DIR)/$(DESIGN_NAME)_grt.def $(ROUTE_FILES),\
	  $(ORFS) $(call config_sections,Detailed route))

$(LAYOUT_DIR)/$(DESIGN_NAME)_route.def: $(STAMP_DIR)/route.hash
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	DB_FILE=$(ORFS_RESULTS)/5_route.odb DEF_FILE=$@ $(PNR) flow/write_def.tcl 2>&1 | tee $(LAYOUT_DIR)/write_def_route.log

# ----------------------------------------------------------------------
# Final database, DEF and GDS
# ----------------------------------------------------------------------

# Sign-off reads the final DEF, which is the one the GDS is streamed
# from, and the synthesized netlist.
$(STAMP_DIR)/final.hash: $(LAYOUT_DIR)/$(DESIGN_NAME)_route.def FORCE
	@test -f $(ORFS_RESULTS)/6_final.gds || rm -f $@
	$(call write_stamp,$(LAYOUT_DIR)/$(DESIGN_NAME)_route.def $(FINAL_FILES),\
	  $(ORFS) $(call config_sections,Finishing))

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds &: $(STAMP_DIR)/final.hash
	rm -f $(ORFS_RESULTS)/6_* $(LAYOUT_DIR)/final.*
	$(ORFS) do-finish
	$(ORFS) do-gds
	sed -n '/^Stage figures/,/^End of stage figures/p' $(ORFS_LOGS)/6_report.log > $(LAYOUT_DIR)/final_figures.txt
	$(call clock_report,6_final.odb,6_final.sdc,$(ORFS_RESULTS)/6_final.spef,$(LAYOUT_DIR)/final_clocks.txt)
	python3 scripts/clock_layers.py --def $(ORFS_RESULTS)/6_final.def --layers $(GRADE_CLOCK_TRUNK_LAYERS) \
	  | tee $(LAYOUT_DIR)/clock_layers.txt
	cp $(ORFS_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(ORFS_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds

$(PICTURE_DIR)/$(DESIGN_NAME)_routed.png $(PICTURE_DIR)/$(DESIGN_NAME)_clock.png &: $(LAYOUT_DIR)/final.def flow/picture_routed.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) MACRO_NAMES="$(MACROS)" DEF_FILE=$< \
	  IMAGE_FILE=$(PICTURE_DIR)/$(DESIGN_NAME)_routed.png CLOCK_IMAGE_FILE=$(PICTURE_DIR)/$(DESIGN_NAME)_clock.png \
	  openroad -no_splash -exit flow/picture_routed.tcl 2>&1 | tee $(LAYOUT_DIR)/picture.log

$(PICTURE_DIR)/$(DESIGN_NAME)_spares.png: $(LAYOUT_DIR)/final.def flow/picture_spares.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) MACRO_NAMES="$(MACROS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -gui -no_splash flow/picture_spares.tcl 2>&1 | tee $(LAYOUT_DIR)/picture_spares.log

endif

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# A chain list given on the command line takes the place of the
# stitching report, so that a known fault can be planted.
SCAN_CHAIN_LIST ?= $(PLACE_DIR)/scan_chains.txt

check-floorplan: $(PLACE_DIR)/$(DESIGN_NAME)_placed.def
	python3 scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) --kit $(KIT_DIR) --grade $(GRADE_MK) --netlist $(SYNTH_NETLIST) \
	  --chains $(SCAN_CHAIN_LIST) $(if $(SPARE_USED),--used $(SPARE_USED))

# Synthesis, floorplan, global placement and legalization, then the
# layout checks and the early sign-off run on the placed DEF. Keep-outs
# are only meaningful once cells sit in rows. Every endpoint and port
# must be timed in some mode.
ci-flow: $(PLACE_DIR)/$(DESIGN_NAME)_placed.def
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	for mode in func shift; do \
	  DB_FILE=$(ORFS_RESULTS)/3_place.odb SDC_FILE=$(SDC_PREFIX)_$$mode.sdc \
	  LIB_FILES="$(SLOW_LIBS)" KIT_DIR=$(KIT_DIR) SIGNOFF_ROLE=slow SIGNOFF_MODE=$$mode \
	  FAILURE_FILE=$(CI_DIR)/$$mode.failures PORT_FILE=$(CI_DIR)/$$mode.ports \
	  ENDPOINT_FILE=$(CI_DIR)/$$mode.endpoints \
	  $(PNR_COMMAND) flow/check_constraints.tcl 2>&1 | tee $(CI_DIR)/constraints_$$mode.log; \
	done
	comm -12 <(sort $(CI_DIR)/func.ports) <(sort $(CI_DIR)/shift.ports) \
	  | sed 's/^/port without a delay in any mode: /' > $(CI_DIR)/ports.failures
	comm -12 <(sort $(CI_DIR)/func.endpoints) <(sort $(CI_DIR)/shift.endpoints) \
	  | sed 's/^/endpoint untimed in every mode: /' > $(CI_DIR)/endpoints.failures
	DB_FILE=$(ORFS_RESULTS)/2_floorplan.odb $(PNR_COMMAND) flow/check_grid.tcl 2>&1 | tee $(CI_DIR)/grid.log
	cat $(CI_DIR)/*.failures | tee $(CI_DIR)/failures.txt
	test ! -s $(CI_DIR)/failures.txt
	python3 scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) --kit $(KIT_DIR) --grade $(GRADE_MK) --netlist $(SYNTH_NETLIST) \
	  --chains $(SCAN_CHAIN_LIST) | tee $(CI_DIR)/floorplan.txt
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --early $< --out $(CI_DIR)/early

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

# The locked bench takes release 1.1's patch and then the project's own,
# in a copy beside a copy of the cases, where it looks for them. The
# design file names the copies.
BENCH_DIR     = build/bench
BENCH_PATCHES = eco/bench.patch tb/bench.patch
BENCH_FILE    = $(BENCH_DIR)/tb/cdec_slice_tb.sv

.PHONY: bench-sources

bench-sources: $(BENCH_FILE)

$(STAMP_DIR)/bench.hash: FORCE
	$(call write_stamp,$(BENCH_PATCHES) $(shell find tb tests/cases -type f | sort),$(BENCH_PATCHES))

$(BENCH_FILE): $(STAMP_DIR)/bench.hash
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)/tests
	cp -r tb $(BENCH_DIR)/
	cp -r tests/cases $(BENCH_DIR)/tests/
	for patch in $(BENCH_PATCHES); do patch -s -d $(BENCH_DIR) -p1 --no-backup-if-mismatch < $$patch; done

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS = flow/handoff_views.tcl flow/handoff_timing.tcl scripts/liberty_derates.py scripts/check_handoff.py
FINAL_SPEF      = $(ORFS_RESULTS)/6_final.spef

$(STAMP_DIR)/handoff.hash: $(LAYOUT_DIR)/final.gds FORCE
	@test -f $(HANDOFF_DIR)/manifest.txt || rm -f $@
	$(call write_stamp,$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(HANDOFF_SCRIPTS) $(SDC_FILES),$(PNR))

# Sessions on the final database with the flow's final extraction, one
# for each corner and mode. A failing session shows the end of its log.
HANDOFF_SESSION = DESIGN_NAME=$(DESIGN_NAME) DB_FILE=$(ORFS_RESULTS)/6_final.odb SPEF_FILE=$(FINAL_SPEF) \
  HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) NUM_THREADS=$(NUM_THREADS)
corner_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
corner_role = $(if $(filter SS,$(1)),slow,fast)

define run_session
	$(1) $(PNR_COMMAND) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef

# Views of corner $(1) and mode $(2): $(3) names them, $(4) is the SDC.
# The Liberty views read the constraints stripped of their driving
# cells, since a timing model would count the clock port's driver into
# every arc. The constraints of each mode are written whole, with the
# port budgets against the built tree.
define handoff_views
	$(call run_session,$(HANDOFF_SESSION) SIGNOFF_ROLE=$(call corner_role,$(1)) SIGNOFF_CORNER=$(1) \
	  SIGNOFF_MODE=$(2) VIEWS="$(3)" SDC_FILE=$(4) LIB_FILES="$(call corner_libs,$(1))",\
	  flow/handoff_views.tcl,$(HANDOFF_WORK)/views_$(2)_$(1)_$(firstword $(3)).log)
endef

# Timing report of mode $(1) at corner $(2) for path delays $(3), from
# the committed constraints as sign-off reads them.
define handoff_timing
	$(call run_session,$(HANDOFF_SESSION) SIGNOFF_ROLE=$(call corner_role,$(2)) SIGNOFF_CORNER=$(2) \
	  SIGNOFF_MODE=$(1) CHECKS="$(3)" SDC_FILE=$(SDC_PREFIX)_$(1).sdc \
	  LIB_FILES="$(call corner_libs,$(2))" REPORT_FILE=$(HANDOFF_DIR)/timing/$(1)_$(2).rpt,\
	  flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$(1)_$(2).log)
endef

$(HANDOFF_DIR)/manifest.txt: $(STAMP_DIR)/handoff.hash
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/grade $(HANDOFF_DIR)/timing $(HANDOFF_WORK)/constraints $(HANDOFF_WORK)/build
	for file in $(SDC_FILES); do \
	  grep -v '^set_driving_cell' $$file > $(HANDOFF_WORK)/constraints/$$(basename $$file); \
	done
	cp -r $(GRADE_DIR) $(HANDOFF_WORK)/build/grade
	$(call handoff_views,SS,func,liberty abstract,$(HANDOFF_WORK)/constraints/$(notdir $(FUNC_SDC)))
	$(call handoff_views,FF,func,liberty,$(HANDOFF_WORK)/constraints/$(notdir $(FUNC_SDC)))
	$(call handoff_views,SS,func,constraints,$(FUNC_SDC))
	$(call handoff_views,SS,shift,constraints,$(SHIFT_SDC))
	$(call handoff_timing,func,SS,max min)
	$(call handoff_timing,func,FF,min)
	$(call handoff_timing,shift,SS,max min)
	$(call handoff_timing,shift,FF,min)
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(ORFS_RESULTS)/6_final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(FINAL_SPEF) $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.spef
	cp $(FINAL_SPEF) $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.spef
	cp $(GRADE_DIR)/grade.tcl $(GRADE_DIR)/grade.mk $(GRADE_DIR)/liberty_limits.txt scripts/grade_setup.py $(HANDOFF_DIR)/grade/
	cp $(LAYOUT_DIR)/clock_layers.txt $(LAYOUT_DIR)/final_clocks.txt $(LAYOUT_DIR)/final_figures.txt $(HANDOFF_DIR)/
	python3 scripts/liberty_derates.py \
	  $(foreach corner,SS FF,--pair $(corner) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib \
	    $(HANDOFF_WORK)/$(DESIGN_NAME)_$(corner)_underated.lib) > $(HANDOFF_DIR)/liberty_derates.txt
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --design $(DESIGN_NAME) --def $(LAYOUT_DIR)/final.def \
	  --constraints constraints --constraint-name $(notdir $(SDC_PREFIX)) --corner-lib SS $(firstword $(SLOW_CELL_LIBS)) \
	  --corner-lib FF $(firstword $(FAST_CELL_LIBS)) | tee $(HANDOFF_DIR)/view_check.txt
	cd $(HANDOFF_DIR) && { \
	  echo "# $(DESIGN_NAME) hand-off views, sha256 of each file"; \
	  if commit=$$(git -C $(CURDIR) rev-parse HEAD 2>/dev/null); then \
	    changes=$$(git -C $(CURDIR) status --porcelain | wc -l); \
	    echo "# commit $$commit"; \
	    if [ $$changes -eq 0 ]; then echo "# tree clean"; \
	    else echo "# tree dirty: $$changes paths changed or untracked"; fi; \
	  else \
	    echo "# commit unknown: not a git checkout"; \
	  fi; \
	  find . -path ./work -prune -o -type f -print | sort | xargs sha256sum; \
	} > work/manifest.txt
	mv $(HANDOFF_WORK)/manifest.txt $@

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every stage again from the committed files, the hand-off, then the
# release run against the committed record and the own checks of the
# build. A run with --record is a separate step by hand, made only when
# the figures move.
SIGNOFF_JOBS = 4

signoff:
	mkdir -p build
	date +%s > build/signoff_start.txt
	$(MAKE) clean-flow
	$(MAKE) gds handoff
	echo "build: $$(( $$(date +%s) - $$(cat build/signoff_start.txt) )) s"
	status=0; \
	  $(MAKE) --no-print-directory release-run || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  echo "sign-off total time: $$(( $$(date +%s) - $$(cat build/signoff_start.txt) )) s"; \
	  exit $$status

# The run that writes the figures to runs/signoff.csv, by hand.
signoff-run: gds bench-sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR) 2>&1 | tee $(SIGNOFF_DIR).log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR).log

# The release run, on the build as it stands.
release-run: bench-sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff_release 2>&1 \
	  | tee build/signoff_release.log
	grep -q '^SIGNOFF PASS' build/signoff_release.log

# The project's own checks of the targets that sign-off does not
# measure, on the final layout and netlist. Each one runs, and the
# target fails if any of them fails.
FINAL_NETLIST = $(ORFS_RESULTS)/6_final.v
OWN_CHECKS_LOG = build/own_checks.log
OWN_CHECKS_EXTRA = spare-check

own-checks:
	mkdir -p $(dir $(OWN_CHECKS_LOG))
	for check in check-floorplan layout-targets "scan-shift SCAN_NETLIST=$(FINAL_NETLIST)" reset-x $(OWN_CHECKS_EXTRA); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || echo "own check failed: $$check"; \
	done 2>&1 | tee $(OWN_CHECKS_LOG); \
	! grep -q '^own check failed' $(OWN_CHECKS_LOG)

clean-flow:
	rm -rf $(GRADE_DIR) $(SYNTH_DIR) $(FLOW_DIR)/orfs $(PLACE_DIR) $(STAMP_DIR) $(CI_DIR) $(LAYOUT_DIR) $(HANDOFF_DIR) \
	  $(PICTURE_DIR) $(BENCH_DIR)
include ci.mk
include tools/checks.mk
include scripts/checks.mk
