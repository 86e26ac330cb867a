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
ECO_SIGNOFF_DIR = build/signoff_eco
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
PLACE_EXTRA_FILES =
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
        signoff signoff-run release-run eco-release-run own-checks ci-flow check-floorplan clean-flow clean-layout versions \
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
                 $(PICTURE_DIR)/$(DESIGN_NAME)_eco_region.png
	cp $(PICTURE_DIR)/$(DESIGN_NAME)_placed.png $(PICTURE_DIR)/$(DESIGN_NAME)_routed.png \
	  $(PICTURE_DIR)/$(DESIGN_NAME)_clock.png $(PICTURE_DIR)/$(DESIGN_NAME)_eco_region.png runs/

# The own checks of the ECO's build run with CHECK_ONLY set, so that its
# built files are taken as they are and no rule of either layout runs.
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
# Release 1.1: ECO on the released routed database
# ----------------------------------------------------------------------

# The patches of eco/ apply to copies of the RTL, model, bench and cases;
# the patched model then writes the cases again. Release 1.0's files stay
# as they are.
ECO_DIR         = build/eco
ECO_SRC         = $(ECO_DIR)/src
ECO_STAMPS      = $(ECO_DIR)/stamps
ECO_PATCHES     = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED      = rtl model tb tests
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_NETLIST     = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_PATCH_DIR   = $(ECO_DIR)/patch
ECO_DB_DIR      = $(ECO_DIR)/db
ECO_LAYOUT_DIR  = $(ECO_DIR)/layout
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_RESULTS     = $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/eco
ECO_LOGS        = $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/eco
ECO_CASES       = $(ECO_SRC)/tests/cases

# The patched generator writes the cases into the copy it stands in.
ECO_CASE_COMMAND = python3 model/gen_cases.py > gen_cases.log

.PHONY: eco eco-sources eco-synth eco-handoff eco-signoff-run eco-own-checks eco-endpoints

ifeq ($(CHECK_ONLY),)

eco: $(ECO_LAYOUT_DIR)/final.gds $(PICTURE_DIR)/$(DESIGN_NAME)_eco_region.png
eco-sources: $(ECO_SRC)/sources.done

$(ECO_STAMPS)/sources.hash: FORCE
	$(call write_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_COPIED))

$(ECO_SRC)/sources.done: $(ECO_STAMPS)/sources.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(ECO_SRC) && $(ECO_CASE_COMMAND)
	touch $@

# Synthesis of the patched RTL, with the release's script and settings.
eco-synth: $(ECO_SRC)/sources.done $(GRADE_TCL)
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  STAMP_DIR=$(ECO_STAMPS) -o $(GRADE_TCL) -o $(GRADE_MK)

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): eco-synth
endif

# Step 2: the changed registers' cones and the gates that they leave dead.
ECO_LEFS = $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
           $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)

$(ECO_STAMPS)/cones.hash: $(ECO_NETLIST) $(LAYOUT_DIR)/final.def FORCE
	$(call write_stamp,$(ECO_NETLIST) $(SYNTH_NETLIST) $(ORFS_RESULTS)/6_final.v scripts/eco_patch.py flow/eco_cones.tcl,$(ECO_LEFS))

$(ECO_DB_DIR)/eco_2_cones.odb: $(ECO_STAMPS)/cones.hash
	mkdir -p $(ECO_PATCH_DIR) $(ECO_DB_DIR)
	python3 scripts/eco_patch.py --released $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	  --layout $(ORFS_RESULTS)/6_final.v --lef $(ECO_LEFS) --edits $(ECO_PATCH_DIR)/edits.tcl \
	  --flops $(ECO_PATCH_DIR)/new_flops.txt --report $(ECO_PATCH_DIR)/report.txt
	START_DB=$(ORFS_RESULTS)/6_final.odb EDITS_FILE=$(ECO_PATCH_DIR)/edits.tcl \
	  NEW_CELLS_FILE=$(ECO_PATCH_DIR)/new_cells.txt REMOVED_CELLS_FILE=$(ECO_PATCH_DIR)/removed_cells.txt \
	  OUT_DB=$@ $(PNR) flow/eco_cones.tcl 2>&1 | tee $(ECO_DB_DIR)/eco_2_cones.log

# Steps 3 to 6 on the layout tool, each from the database of the step
# before, with the released constraints and both corners. Repair takes
# the flow's margins, and fill the platform's fill cells in all three
# flavours.
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_SESSION = NUM_THREADS=$(NUM_THREADS) KIT_DIR=$(KIT_DIR) SLOW_LIB_FILES="$(SLOW_LIBS)" \
  FAST_LIB_FILES="$(FAST_LIBS)" ECO_SDC=$(ORFS_RESULTS)/6_final.sdc \
  ECO_NEW_INSTANCES=$(ECO_PATCH_DIR)/new_cells.txt ECO_NEW_FLOPS=$(ECO_PATCH_DIR)/new_flops.txt \
  ECO_CLOCK_CHANGES=$(ECO_DB_DIR)/clock_changes.txt ECO_FILL_FILE=$(ECO_DB_DIR)/fill_cells.txt

ECO_ROUTE_SETTINGS = DONT_USE_CELLS='$(LAYOUT_DONT_USE)' FILL_CELLS="$(ECO_FILL_CELLS)" \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=$(firstword $(subst -, ,$(GRADE_CLOCK_TRUNK_LAYERS))) \
  SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=10 TNS_END_PERCENT=100 MAX_SLEW_PS=75 \
  ECO_OUT_SDC=$(ECO_DB_DIR)/eco_6_route.sdc ECO_ROUTE_DRC=$(ECO_DB_DIR)/eco_6_route_drc.rpt \
  $(ECO_ROUTE_TOOL_ARGS)

# $(1) step, $(2) script, $(3) database before, $(4) more settings
define eco_step
$(ECO_STAMPS)/$(1).hash: $(3) FORCE
	$$(call write_stamp,$(3) $(2) flow/eco_common.tcl $(ECO_ROUTE_HOOKS),$(4))

$(ECO_DB_DIR)/$(1).odb: $(ECO_STAMPS)/$(1).hash
	$$(ECO_SESSION) ECO_IN_DB=$(3) ECO_OUT_DB=$$@ $(4) $$(PNR) $(2) 2>&1 | tee $(ECO_DB_DIR)/$(1).log
endef

$(eval $(call eco_step,eco_3_place,flow/eco_place.tcl,$(ECO_DB_DIR)/eco_2_cones.odb,))
$(eval $(call eco_step,eco_4_clock,flow/eco_clock.tcl,$(ECO_DB_DIR)/eco_3_place.odb,))
$(eval $(call eco_step,eco_5_scan,flow/eco_scan.tcl,$(ECO_DB_DIR)/eco_4_clock.odb,\
  ECO_SCAN_REPORT=$(ECO_DB_DIR)/scan_chains.txt))
$(eval $(call eco_step,eco_6_route,flow/eco_route.tcl,$(ECO_DB_DIR)/eco_5_scan.odb,$(ECO_ROUTE_SETTINGS)))

# Step 7: the stock flow's final report and GDS merge on the ECO's
# database, as the flow variant eco. Its finishing stage copies the
# routed database to the filled one, so the ECO's database stands as
# both.
$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds &: $(ECO_DB_DIR)/eco_6_route.odb
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_DIR)
	for stage in 5_route 6_1_fill; do \
	  cp $< $(ECO_RESULTS)/$$stage.odb; \
	  cp $(ECO_DB_DIR)/eco_6_route.sdc $(ECO_RESULTS)/$$stage.sdc; \
	done
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds
	sed -n '/^Stage figures/,/^End of stage figures/p' $(ECO_LOGS)/6_report.log > $(ECO_LAYOUT_DIR)/final_figures.txt
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_PARASITICS=$(ECO_RESULTS)/6_final.spef \
	  > $(ECO_LAYOUT_DIR)/final_clocks.txt.log 2>&1
	sed -n '/^Clock figures/,/^End of clock figures/p' $(ECO_LAYOUT_DIR)/final_clocks.txt.log > $(ECO_LAYOUT_DIR)/final_clocks.txt
	python3 scripts/clock_layers.py --def $(ECO_RESULTS)/6_final.def --layers $(GRADE_CLOCK_TRUNK_LAYERS) \
	  | tee $(ECO_LAYOUT_DIR)/clock_layers.txt
	cp $(ECO_DB_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/scan_chains.txt
	cp $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT_DIR)/final.def
	ln -sfn final.def $(ECO_LAYOUT_DIR)/$(DESIGN_NAME)_placed.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT_DIR)/final.gds

$(PICTURE_DIR)/$(DESIGN_NAME)_eco_region.png: $(ECO_LAYOUT_DIR)/final.def flow/picture_eco.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) MACRO_NAMES="$(MACROS)" DEF_FILE=$< \
	  NEW_CELLS_FILE=$(ECO_PATCH_DIR)/new_cells.txt IMAGE_FILE=$@ \
	  openroad -gui -no_splash flow/picture_eco.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/picture.log

endif

# Slack at the changed and new endpoints, before (release 1.0) and after
# the ECO, setup at SS and hold at FF in func mode, on each layout's
# final extraction.
ECO_BYTE_BITS = 96 97 98 99 100 101 102 103 104 105 106 107
ECO_BANKS = $(foreach bit,$(ECO_BYTE_BITS),u_assembler.out_tdata[$(bit)]*) \
  $(foreach bit,$(ECO_BYTE_BITS),u_out_port.m_axis_tdata[$(bit)]*) u_assembler.bases_sent* \
  u_assembler.record_rl* u_assembler.beat_rl* u_assembler.g_open*.bases_q* u_out_port.record_rl* \
  u_out_port.slice_bases*

define eco_endpoints
	DB_FILE=$(2)/6_final.odb SPEF_FILE=$(2)/6_final.spef SDC_FILE=$(FUNC_SDC) CHECK=$(4) \
	  LIB_FILES="$(call corner_libs,$(3))" SIGNOFF_ROLE=$(call corner_role,$(3)) SIGNOFF_CORNER=$(3) SIGNOFF_MODE=func \
	  BANKS='$(ECO_BANKS)' REPORT_FILE=$(ECO_LAYOUT_DIR)/endpoints_$(1)_$(4).txt \
	  $(PNR_COMMAND) flow/eco_endpoints.tcl > $(ECO_LAYOUT_DIR)/endpoints_$(1)_$(4).log 2>&1
endef

eco-endpoints: $(ECO_LAYOUT_DIR)/final.def
	$(call eco_endpoints,release,$(ORFS_RESULTS),SS,setup)
	$(call eco_endpoints,release,$(ORFS_RESULTS),FF,hold)
	$(call eco_endpoints,eco,$(ECO_RESULTS),SS,setup)
	$(call eco_endpoints,eco,$(ECO_RESULTS),FF,hold)
	cd $(ECO_LAYOUT_DIR) && for name in endpoints_*.txt; do echo "== $$name"; cat $$name; done

# The hand-off and the own checks of the ECO's build: the release's
# recipes on the ECO's folders, with its built files taken as they are.
ECO_BUILD_VARIABLES = CHECK_ONLY=1 LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  ORFS_RESULTS=$(ECO_RESULTS) STAMP_DIR=$(ECO_STAMPS) SYNTH_NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
  RTL_DIR=$(ECO_SRC)/rtl PLACE_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
  LAYOUT_CHECK_DIR=$(ECO_DIR)/checks/layout OWN_CHECKS_LOG=$(ECO_DIR)/own_checks.log \
  SCAN_CHAIN_LIST=$(ECO_LAYOUT_DIR)/scan_chains.txt

eco-handoff: eco
	$(MAKE) --no-print-directory handoff $(ECO_BUILD_VARIABLES)

eco-own-checks: eco
	$(MAKE) --no-print-directory own-checks $(ECO_BUILD_VARIABLES)

eco-signoff-run: eco
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_DIR) 2>&1 \
	  | tee $(ECO_SIGNOFF_DIR).log

# ----------------------------------------------------------------------
# Speed grade 938: the release 1.1 function at 1.066 ns
# ----------------------------------------------------------------------

# The grade builds the patched sources of release 1.1 in a folder of its
# own, with its own constraints and flow settings, through the release's
# recipes. Neither release reads any file of the grade.
G938_DIR         = build/g938
G938_SIGNOFF_DIR = build/signoff_938
G938_VARIABLES = \
  FLOW_CONFIG=flow/config_938.mk SDC_PREFIX=constraints/$(DESIGN_NAME)_938 LAYOUT_SDC=flow/layout_938.sdc \
  SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_938.toml RTL_DIR=$(ECO_SRC)/rtl \
  SYNTH_DIR=$(G938_DIR)/synth FLOW_DIR=$(G938_DIR)/flow PLACE_DIR=$(G938_DIR)/place \
  STAMP_DIR=$(G938_DIR)/stamps CI_DIR=$(G938_DIR)/ci LAYOUT_DIR=$(G938_DIR)/layout \
  HANDOFF_DIR=$(G938_DIR)/handoff PICTURE_DIR=$(G938_DIR)/pictures CHECKS_DIR=$(G938_DIR)/checks \
  LAYOUT_CHECK_DIR=$(G938_DIR)/checks/layout OWN_CHECKS_LOG=$(G938_DIR)/own_checks.log \
  CTS_EXTRA_FILES=flow/cts_post_938.tcl RESET_X_PLUSARGS=+core_period_ns=1.066 $(G938_TOOL_VARIABLES)

# Each goal of the release, on the grade: g938-place, g938-gds and so on.
G938_GOALS = synth floorplan global_place place cts grt route gds handoff ci-flow equiv \
             own-checks layout-targets lane-stages reset-x path-classes

.PHONY: g938 g938-signoff-run g938-release-run g938-record-pictures $(addprefix g938-,$(G938_GOALS))

g938: g938-gds

# The grade set-up is made by the calling make, so that builds side by
# side never write it at once.
$(addprefix g938-,$(G938_GOALS)): g938-%: eco-sources
	$(MAKE) --no-print-directory $* $(G938_VARIABLES) -o $(GRADE_TCL) -o $(GRADE_MK)

g938-signoff-run: g938-gds
	signoff run signoff/$(DESIGN_NAME)_938.toml -j $(SIGNOFF_JOBS) --record --out $(G938_SIGNOFF_DIR) 2>&1 \
	  | tee $(G938_SIGNOFF_DIR).log

# The release bars on the same build. Sign-off refuses --record beside
# --release, so this is a run of its own.
G938_RELEASE_DIR = build/signoff_938_release

g938-release-run: g938-gds
	signoff run signoff/$(DESIGN_NAME)_938.toml -j $(SIGNOFF_JOBS) --release --out $(G938_RELEASE_DIR) 2>&1 \
	  | tee $(G938_RELEASE_DIR).log

g938-record-pictures: g938-gds g938-place
	cp $(G938_DIR)/pictures/$(DESIGN_NAME)_placed.png runs/$(DESIGN_NAME)_938_placed.png
	cp $(G938_DIR)/pictures/$(DESIGN_NAME)_routed.png runs/$(DESIGN_NAME)_938_routed.png

# ----------------------------------------------------------------------
# Release 2.0: the release 1.1 function afresh, with spare cells
# ----------------------------------------------------------------------

# Release 2.0 builds release 1.1's patched sources with a patch of its
# own on top, in a folder of its own, with the release's constraints and
# with flow settings that include the release's. No other build reads a
# file of it.
R2_DIR         = build/r2
R2_SRC         = $(R2_DIR)/src
R2_PATCHES     = r2/rtl.patch
R2_SIGNOFF_DIR = build/signoff_r2
R2_RELEASE_DIR = build/signoff_r2_release

R2_VARIABLES = \
  FLOW_CONFIG=flow/config_r2.mk FLOW_CONFIG_FILES="flow/config.mk flow/config_r2.mk" \
  SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_r2.toml RTL_DIR=$(R2_SRC)/rtl \
  SYNTH_DIR=$(R2_DIR)/synth FLOW_DIR=$(R2_DIR)/flow PLACE_DIR=$(R2_DIR)/place \
  STAMP_DIR=$(R2_DIR)/stamps CI_DIR=$(R2_DIR)/ci LAYOUT_DIR=$(R2_DIR)/layout \
  HANDOFF_DIR=$(R2_DIR)/handoff PICTURE_DIR=$(R2_DIR)/pictures CHECKS_DIR=$(R2_DIR)/checks \
  LAYOUT_CHECK_DIR=$(R2_DIR)/checks/layout OWN_CHECKS_LOG=$(R2_DIR)/own_checks.log \
  PLACE_EXTRA_FILES="flow/place_post_r2.tcl flow/spares.tcl" CTS_EXTRA_FILES=flow/cts_post_938.tcl \
  OWN_CHECKS_EXTRA=spare-check \
  $(R2_TOOL_VARIABLES)

.PHONY: r2 r2-sources r2-signoff-run r2-release-run r2-record-pictures r2-rtl-equiv $(addprefix r2-,$(G938_GOALS) spare-check spare-check-fault)

ifeq ($(CHECK_ONLY),)

r2-sources: $(R2_SRC)/sources.done

$(R2_DIR)/stamps/sources.hash: $(ECO_SRC)/sources.done FORCE
	$(call write_stamp,$(ECO_SRC)/sources.done $(R2_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(R2_PATCHES))

$(R2_SRC)/sources.done: $(R2_DIR)/stamps/sources.hash
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(R2_SRC)/
	for patch in $(R2_PATCHES); do patch -d $(R2_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

endif

r2: r2-gds

# Each goal of the release, on release 2.0: r2-place, r2-gds and so on.
$(addprefix r2-,$(G938_GOALS) spare-check spare-check-fault): r2-%: r2-sources
	$(MAKE) --no-print-directory $* $(R2_VARIABLES) -o $(GRADE_TCL) -o $(GRADE_MK)

r2-signoff-run: r2-gds
	signoff run signoff/$(DESIGN_NAME)_r2.toml -j $(SIGNOFF_JOBS) --record --out $(R2_SIGNOFF_DIR) 2>&1 \
	  | tee $(R2_SIGNOFF_DIR).log

r2-release-run: r2-gds
	signoff run signoff/$(DESIGN_NAME)_r2.toml -j $(SIGNOFF_JOBS) --release --out $(R2_RELEASE_DIR) 2>&1 \
	  | tee $(R2_RELEASE_DIR).log

# Release 2.0's RTL against release 1.1's, module by module: the modules
# that r2/rtl.patch changes are each synthesized alone and their netlist
# proved equal to release 1.1's RTL of the module, with the clock gates
# read as enables, and to release 2.0's own; every other RTL file must be
# the same in both. R2_RTL_EQUIV_EDIT names a sed script that plants a
# fault in the release 2.0 copy (tests/rtl_equiv).
R2_EQUIV_MODULES   = cdec_assembler cdec_out_port
R2_RTL_EQUIV_DIR   = $(R2_DIR)/checks/rtl_equiv
R2_RTL_EQUIV_EDIT ?=

r2-rtl-equiv: r2-sources
	mkdir -p $(R2_DIR)/checks
	status=0; \
	  bash tools/rtl_equiv.sh $(ECO_SRC)/rtl $(R2_SRC)/rtl $(R2_RTL_EQUIV_DIR) "$(R2_EQUIV_MODULES)" "$(SLOW_LIBS)" \
	    $(R2_RTL_EQUIV_EDIT) > $(R2_RTL_EQUIV_DIR).log 2>&1 || status=1; \
	  cat $(R2_RTL_EQUIV_DIR).log; exit $$status

R2_SPARES_PICTURE = $(R2_DIR)/pictures/$(DESIGN_NAME)_spares.png

$(R2_SPARES_PICTURE): $(R2_DIR)/layout/final.def flow/picture_spares.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) MACRO_NAMES="$(MACROS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -gui -no_splash flow/picture_spares.tcl 2>&1 | tee $(R2_DIR)/layout/picture_spares.log

r2-record-pictures: r2-gds r2-place
	$(MAKE) --no-print-directory $(R2_SPARES_PICTURE)
	cp $(R2_DIR)/pictures/$(DESIGN_NAME)_placed.png runs/$(DESIGN_NAME)_r2_placed.png
	cp $(R2_DIR)/pictures/$(DESIGN_NAME)_routed.png runs/$(DESIGN_NAME)_r2_routed.png
	cp $(R2_SPARES_PICTURE) runs/$(DESIGN_NAME)_r2_spares.png

# ----------------------------------------------------------------------
# Release 2.1: the decode cause, as a metal-only ECO on release 2.0
# ----------------------------------------------------------------------

# The patches of r21/ apply after those of eco/ and r2/ to copies of the
# RTL, model, bench and cases, and the patched model then writes the
# cases again, since byte 5 of a DECODE status beat changes.
R21_DIR     = build/r21
R21_SRC     = $(R21_DIR)/src
R21_STAMPS  = $(R21_DIR)/stamps
R21_PATCHES = r21/rtl.patch r21/model.patch r21/bench.patch

.PHONY: r21-sources

ifeq ($(CHECK_ONLY),)

r21-sources: $(R21_SRC)/sources.done

$(R21_STAMPS)/sources.hash: $(R2_SRC)/sources.done FORCE
	$(call write_stamp,$(R2_SRC)/sources.done $(wildcard $(R21_PATCHES)) $(shell find $(ECO_COPIED) -type f | sort),$(R21_PATCHES))

$(R21_SRC)/sources.done: $(R21_STAMPS)/sources.hash
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r $(addprefix $(R2_SRC)/,$(ECO_COPIED)) $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -d $(R21_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(R21_SRC) && $(ECO_CASE_COMMAND)
	touch $@

endif

# Synthesis of the patched RTL: the reference of sign-off's equivalence
# check and of the netlist's unknown-output simulation.
R21_SYNTH_DIR = $(R21_DIR)/synth
R21_NETLIST   = $(R21_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: r21 r21-synth r21-equiv r21-equiv-fault r21-wiring-fault r21-fix r21-spare-use r21-handoff r21-own-checks r21-signoff-run r21-release-run \
        r21-mask-compare r21-record-pictures

r21-synth: r21-sources $(GRADE_TCL)
	$(MAKE) --no-print-directory synth RTL_DIR=$(R21_SRC)/rtl SYNTH_DIR=$(R21_SYNTH_DIR) \
	  STAMP_DIR=$(R21_STAMPS) -o $(GRADE_TCL) -o $(GRADE_MK)

ifneq ($(SYNTH_DIR),$(R21_SYNTH_DIR))
$(R21_NETLIST): r21-synth
endif

# The fix starts from release 2.0's final database, netlist and DEF.
R2_RESULTS    = $(abspath build/r2/flow/orfs)/results/asap7/$(DESIGN_NAME)/base
R2_FINAL_DEF  = build/r2/layout/final.def
R2_FINAL_GDS  = build/r2/layout/final.gds
R2_CHAINS     = build/r2/place/scan_chains.txt

R21_FIX       = r21/fix.txt
R21_SPARE_USE = r21/spare_use.csv
R21_FIX_DIR   = $(R21_DIR)/fix
R21_LAYOUT    = $(R21_DIR)/layout
R21_WORK      = $(abspath $(R21_DIR)/flow/orfs)
R21_RESULTS   = $(R21_WORK)/results/asap7/$(DESIGN_NAME)/base
R21_LOGS      = $(R21_WORK)/logs/asap7/$(DESIGN_NAME)/base
R21_TECH_LEF  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# The fix's nets route on M2 to M4 first, so that few masks change; the
# window holds every other net's wiring within this margin of them.
R21_TOP_LAYER = M4
R21_MARGIN_UM = 10

R21_PNR_ENV = KIT_DIR=$(KIT_DIR) MACRO_NAMES="$(MACROS)" NUM_THREADS=$(NUM_THREADS)

r21-fix: $(R21_LAYOUT)/fixed.def

# The map of used spares is written from release 2.0's layout by hand,
# and committed: each gate takes the nearest free spare of its kind.
r21-spare-use: r2-gds
	python3 scripts/spare_fix.py --fix $(R21_FIX) --netlist $(R2_RESULTS)/6_final.v --lef $(ECO_LEFS) \
	  --def $(R2_FINAL_DEF) --spare-map $(SPARE_MAP) --assign $(R21_SPARE_USE)

ifeq ($(CHECK_ONLY),)

$(R21_STAMPS)/fix.hash: $(R2_FINAL_DEF) FORCE
	$(call write_stamp,$(R2_FINAL_DEF) $(R2_RESULTS)/6_final.v $(R21_FIX) $(R21_SPARE_USE) scripts/spare_fix.py \
	  scripts/def_fix.py flow/r21_route.tcl,$(R21_TOP_LAYER) $(R21_MARGIN_UM) $(PNR))

# Connections: the patched netlist and the patched DEF, still unrouted.
$(R21_FIX_DIR)/patched.def: $(R21_STAMPS)/fix.hash
	rm -rf $(R21_FIX_DIR) $(R21_LAYOUT) $(R21_EQUIV_DIR)
	mkdir -p $(R21_FIX_DIR)
	python3 scripts/spare_fix.py --fix $(R21_FIX) --netlist $(R2_RESULTS)/6_final.v --lef $(ECO_LEFS) \
	  --used $(R21_SPARE_USE) --patched $(R21_FIX_DIR)/patched.v --edits $(R21_FIX_DIR)/edits.txt
	python3 scripts/def_fix.py connect --def $(R2_FINAL_DEF) --edits $(R21_FIX_DIR)/edits.txt --out $@.new
	mv $@.new $@

# The patched netlist is proved equal to the patched RTL before any
# routing, in two steps: the patched RTL's synthesis against the RTL by
# the equivalence check, then the patched netlist against that
# synthesis by sign-off's equivalence check. A proof of the final
# netlist against the RTL in one step ends without an answer (tools
# notes).
R21_EQUIV_DIR = $(R21_DIR)/checks/equiv_patched

$(R21_EQUIV_DIR).txt: $(R21_FIX_DIR)/patched.def $(R21_NETLIST)
	rm -rf $(R21_EQUIV_DIR) $@
	mkdir -p $(R21_DIR)/checks
	$(MAKE) --no-print-directory equiv CHECK_ONLY=1 RTL_DIR=$(R21_SRC)/rtl SYNTH_DIR=$(R21_SYNTH_DIR) \
	  SYNTH_NETLIST=$(R21_NETLIST) EQUIV_NETLIST=$(R21_NETLIST) CHECKS_DIR=$(R21_DIR)/checks
	signoff run signoff/$(DESIGN_NAME)_r21.toml --only equiv -j $(NUM_THREADS) -D layout_def=$< \
	  --out $(R21_EQUIV_DIR) > $(R21_EQUIV_DIR).log 2>&1 || true
	python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["equiv"]; \
	  print("equivalence of the patched netlist before routing:", check["status"], check.get("seconds"), "s"); \
	  sys.exit(check["status"] != "pass")' $(R21_EQUIV_DIR)/report.json | tee $@.new
	mv $@.new $@

r21-equiv: $(R21_EQUIV_DIR).txt

# Planted faults: a fix with a wrong tap must fail the proof, and a
# spliced layout with a wire cut must fail the wiring check.
R21_FAULT_DIR = $(R21_DIR)/faults

r21-equiv-fault: $(R21_FIX_DIR)/patched.def $(R21_NETLIST)
	rm -rf $(R21_FAULT_DIR)/equiv
	mkdir -p $(R21_FAULT_DIR)/equiv
	sed -f tests/r21_fix/value_n1_state0_inverted.sed $(R21_FIX) > $(R21_FAULT_DIR)/equiv/fix.txt
	sed -f tests/r21_fix/value_n1_state0_inverted.sed $(R21_SPARE_USE) > $(R21_FAULT_DIR)/equiv/spare_use.csv
	! cmp -s $(R21_SPARE_USE) $(R21_FAULT_DIR)/equiv/spare_use.csv
	python3 scripts/spare_fix.py --fix $(R21_FAULT_DIR)/equiv/fix.txt --netlist $(R2_RESULTS)/6_final.v --lef $(ECO_LEFS) \
	  --used $(R21_FAULT_DIR)/equiv/spare_use.csv --edits $(R21_FAULT_DIR)/equiv/edits.txt
	python3 scripts/def_fix.py connect --def $(R2_FINAL_DEF) --edits $(R21_FAULT_DIR)/equiv/edits.txt \
	  --out $(R21_FAULT_DIR)/equiv/patched.def
	signoff run signoff/$(DESIGN_NAME)_r21.toml --only equiv -j $(NUM_THREADS) -D layout_def=$(R21_FAULT_DIR)/equiv/patched.def \
	  --out $(R21_FAULT_DIR)/equiv/signoff > $(R21_FAULT_DIR)/equiv/signoff.log 2>&1 || true
	python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["equiv"]; \
	  print("planted fault, equivalence:", check["status"]); sys.exit(check["status"] != "fail")' \
	  $(R21_FAULT_DIR)/equiv/signoff/report.json

r21-wiring-fault: $(R21_LAYOUT)/fixed.def
	rm -rf $(R21_FAULT_DIR)/wiring
	mkdir -p $(R21_FAULT_DIR)/wiring
	sed -f tests/r21_fix/wire_cut.sed $< > $(R21_FAULT_DIR)/wiring/fixed.def
	! cmp -s $< $(R21_FAULT_DIR)/wiring/fixed.def
	$(R21_PNR_ENV) DEF_FILE=$(R21_FAULT_DIR)/wiring/fixed.def CHECK_DRC=$(R21_FAULT_DIR)/wiring/check_drc.rpt \
	  $(PNR_COMMAND) flow/r21_check.tcl > $(R21_FAULT_DIR)/wiring/check.log 2>&1 || true
	grep '^Wiring faults: ' $(R21_FAULT_DIR)/wiring/check.log
	! grep -q '^Wiring faults: 0$$' $(R21_FAULT_DIR)/wiring/check.log

# The scratch layout, its route and the splice back into release 2.0's
# DEF, after the proof.
$(R21_LAYOUT)/fixed.def: $(R21_EQUIV_DIR).txt
	rm -rf $(R21_LAYOUT)
	mkdir -p $(R21_LAYOUT)
	python3 scripts/def_fix.py scratch --def $(R2_FINAL_DEF) --edits $(R21_FIX_DIR)/edits.txt \
	  --tech-lef $(R21_TECH_LEF) --margin $(R21_MARGIN_UM) --nets $(R21_FIX_DIR)/changed_nets.txt \
	  --out $(R21_FIX_DIR)/scratch.def | tee $(R21_FIX_DIR)/scratch.log
	$(R21_PNR_ENV) SCRATCH_DEF=$(R21_FIX_DIR)/scratch.def FIX_TOP_LAYER=$(R21_TOP_LAYER) \
	  ROUTE_DRC=$(R21_FIX_DIR)/route_drc.rpt ROUTED_DEF=$(R21_FIX_DIR)/routed.def \
	  $(PNR_COMMAND) flow/r21_route.tcl > $(R21_FIX_DIR)/route.log 2>&1 || { tail -n 20 $(R21_FIX_DIR)/route.log; exit 1; }
	python3 scripts/def_fix.py splice --def $(R2_FINAL_DEF) --edits $(R21_FIX_DIR)/edits.txt \
	  --routed $(R21_FIX_DIR)/routed.def --out $@.new | tee $(R21_FIX_DIR)/splice.log
	$(R21_PNR_ENV) DEF_FILE=$@.new CHECK_DRC=$(R21_FIX_DIR)/check_drc.rpt \
	  $(PNR_COMMAND) flow/r21_check.tcl > $(R21_FIX_DIR)/check.log 2>&1 || { tail -n 20 $(R21_FIX_DIR)/check.log; exit 1; }
	grep -q '^Wiring faults: 0$$' $(R21_FIX_DIR)/check.log
	test ! -s $(R21_FIX_DIR)/check_drc.rpt
	mv $@.new $@

# The flow's final report and GDS merge on the fixed layout, in a work
# folder of its own: the DEF becomes the routed and the filled database.
$(R21_LAYOUT)/final.def $(R21_LAYOUT)/final.gds &: $(R21_LAYOUT)/fixed.def
	rm -rf $(R21_WORK) $(R21_LAYOUT)/final.* $(R21_LAYOUT)/*.txt
	mkdir -p $(R21_RESULTS)
	$(R21_PNR_ENV) DEF_FILE=$< DB_FILE=$(R21_RESULTS)/6_1_fill.odb $(PNR_COMMAND) flow/def_to_db.tcl \
	  > $(R21_LAYOUT)/def_to_db.log 2>&1 || { tail -n 20 $(R21_LAYOUT)/def_to_db.log; exit 1; }
	cp $(R21_RESULTS)/6_1_fill.odb $(R21_RESULTS)/5_route.odb
	for stage in 5_route 6_1_fill; do cp $(R2_RESULTS)/6_final.sdc $(R21_RESULTS)/$$stage.sdc; done
	$(MAKE) --no-print-directory r21-finish $(R21_VARIABLES)
	python3 scripts/clock_layers.py --def $(R21_RESULTS)/6_final.def --layers $(GRADE_CLOCK_TRUNK_LAYERS) \
	  | tee $(R21_LAYOUT)/clock_layers.txt
	awk -v added="$(R21_CHAIN_ADDED)" 'BEGIN { count = split(added, pair, " "); for (i = 1; i < count; i += 2) extra[pair[i]] = pair[i + 1] } \
	  $$1 in extra && $$2 ~ /^clk_/ { $$3 += extra[$$1] } { print }' $(R2_CHAINS) > $(R21_LAYOUT)/scan_chains.txt
	cp $(R21_RESULTS)/6_final.def $(R21_LAYOUT)/final.def
	ln -sfn final.def $(R21_LAYOUT)/$(DESIGN_NAME)_placed.def
	cp $(R21_RESULTS)/6_final.gds $(R21_LAYOUT)/final.gds

endif

# The scan chains that the fix's flops join, each with the count that it
# adds.
R21_CHAIN_ADDED = 4 1 6 2

# The release's recipes on release 2.1's folders, with its built files
# taken as they are.
R21_VARIABLES = \
  FLOW_CONFIG=flow/config_r2.mk FLOW_CONFIG_FILES="flow/config.mk flow/config_r2.mk" \
  SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_r21.toml RTL_DIR=$(R21_SRC)/rtl \
  SYNTH_DIR=$(R21_SYNTH_DIR) SYNTH_NETLIST=$(R21_NETLIST) FLOW_DIR=$(R21_DIR)/flow \
  ORFS_RESULTS=$(R21_RESULTS) ORFS_LOGS=$(R21_LOGS) \
  STAMP_DIR=$(R21_STAMPS) LAYOUT_DIR=$(R21_LAYOUT) PLACE_DIR=$(R21_LAYOUT) \
  HANDOFF_DIR=$(R21_DIR)/handoff PICTURE_DIR=$(R21_DIR)/pictures CHECKS_DIR=$(R21_DIR)/checks \
  LAYOUT_CHECK_DIR=$(R21_DIR)/checks/layout OWN_CHECKS_LOG=$(R21_DIR)/own_checks.log \
  SCAN_CHAIN_LIST=$(R21_LAYOUT)/scan_chains.txt SPARE_USED=$(R21_SPARE_USE) \
  OWN_CHECKS_EXTRA="spare-check r21-mask-compare"

r21-finish:
	$(ORFS) do-finish
	$(ORFS) do-gds
	sed -n '/^Stage figures/,/^End of stage figures/p' $(ORFS_LOGS)/6_report.log > $(LAYOUT_DIR)/final_figures.txt
	$(call clock_report,6_final.odb,6_final.sdc,$(ORFS_RESULTS)/6_final.spef,$(LAYOUT_DIR)/final_clocks.txt)

r21: $(R21_LAYOUT)/final.gds

r21-handoff: r21 r21-synth
	$(MAKE) --no-print-directory handoff CHECK_ONLY=1 $(R21_VARIABLES)

r21-own-checks: r21 r21-synth
	$(MAKE) --no-print-directory own-checks CHECK_ONLY=1 $(R21_VARIABLES)

# Release 2.0's GDS against release 2.1's, layer by layer: only the
# masks of a metal-only fix may differ.
R21_MASKS = V1 V2 V3 V4 V5 V6 M2 M3 M4 M5 M6 M7

r21-mask-compare:
	$(MAKE) --no-print-directory mask-compare MASK_BEFORE=$(R2_FINAL_GDS) MASK_AFTER=$(R21_LAYOUT)/final.gds \
	  MASK_ALLOWED="$(R21_MASKS)" MASK_REPORT=$(R21_DIR)/checks/mask_compare.txt

R21_FIX_PICTURE = $(R21_DIR)/pictures/$(DESIGN_NAME)_r21_fix.png

$(R21_FIX_PICTURE): $(R21_LAYOUT)/final.def $(R21_SPARE_USE) flow/picture_r21.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) MACRO_NAMES="$(MACROS)" DEF_FILE=$< SPARE_USE_FILE=$(R21_SPARE_USE) \
	  IMAGE_FILE=$@ openroad -gui -no_splash flow/picture_r21.tcl 2>&1 | tee $(R21_DIR)/pictures/picture_fix.log

r21-record-pictures: $(R21_FIX_PICTURE)
	cp $(R21_FIX_PICTURE) runs/$(DESIGN_NAME)_r21_fix.png

r21-signoff-run: r21 r21-synth
	signoff run signoff/$(DESIGN_NAME)_r21.toml -j $(SIGNOFF_JOBS) --record --out build/signoff_r21 2>&1 \
	  | tee build/signoff_r21.log

r21-release-run: r21 r21-synth
	signoff run signoff/$(DESIGN_NAME)_r21.toml -j $(SIGNOFF_JOBS) --release --out build/signoff_r21_release 2>&1 \
	  | tee build/signoff_r21_release.log

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every stage of the five configurations again from the committed files
# and their hand-offs, one after the other, then one release run of each
# against its committed record and each build's own checks, in two
# slots (scripts/signoff_slots.sh): release 1.0, the 938 grade and
# release 2.1 in one, the 1.1 ECO and then release 2.0 in the other. At most two
# runs go side by side, on four jobs each, and a run starts at least
# SIGNOFF_STAGGER_S after the run beside it; two runs whose starts lay
# 20 minutes apart reached 44.1 GB used of the machine's 47 (run 21).
# Used memory (free -m) is sampled every 15 s, and its peak must stay
# below 40 GB. A run with --record is a separate step by hand, made
# only when a configuration's figures move.
SIGNOFF_JOBS          = 4
SIGNOFF_STAGGER_S     = 2700
SIGNOFF_MEMORY        = build/signoff_memory.txt
SIGNOFF_MEMORY_MAX_MB = 40000

signoff:
	mkdir -p build
	date +%s > build/signoff_start.txt
	$(MAKE) clean-flow
	$(MAKE) gds handoff
	$(MAKE) eco eco-handoff
	$(MAKE) g938 g938-handoff
	$(MAKE) r2 r2-handoff
	$(MAKE) r21 r21-handoff
	echo "builds: $$(( $$(date +%s) - $$(cat build/signoff_start.txt) )) s"
	status=0; \
	SIGNOFF_MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) STAGGER_S=$(SIGNOFF_STAGGER_S) \
	  MEMORY_FILE=$(SIGNOFF_MEMORY) MEMORY_MAX_MB=$(SIGNOFF_MEMORY_MAX_MB) \
	  bash scripts/signoff_slots.sh || status=1; \
	echo "sign-off total time: $$(( $$(date +%s) - $$(cat build/signoff_start.txt) )) s"; \
	exit $$status

# Runs that write a configuration's figures to runs/signoff.csv, by hand.
signoff-run:
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR) 2>&1 | tee $(SIGNOFF_DIR).log

# The release run of each configuration, on its build as it stands.
release-run:
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --release --out build/signoff_release 2>&1 \
	  | tee build/signoff_release.log

eco-release-run:
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(SIGNOFF_JOBS) --release --out build/signoff_eco_release 2>&1 \
	  | tee build/signoff_eco_release.log

# The project's own checks of the targets that sign-off does not
# measure, on the final layout and netlist. Each one runs, and the
# target fails if any of them fails.
FINAL_NETLIST = $(ORFS_RESULTS)/6_final.v
OWN_CHECKS_LOG = build/own_checks.log
OWN_CHECKS_EXTRA =

own-checks:
	mkdir -p $(dir $(OWN_CHECKS_LOG))
	for check in check-floorplan layout-targets "scan-shift SCAN_NETLIST=$(FINAL_NETLIST)" reset-x $(OWN_CHECKS_EXTRA); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || echo "own check failed: $$check"; \
	done 2>&1 | tee $(OWN_CHECKS_LOG); \
	! grep -q '^own check failed' $(OWN_CHECKS_LOG)

clean-flow:
	rm -rf $(GRADE_DIR) $(SYNTH_DIR) $(FLOW_DIR)/orfs $(PLACE_DIR) $(STAMP_DIR) $(CI_DIR) $(LAYOUT_DIR) $(HANDOFF_DIR) \
	  $(PICTURE_DIR) $(ECO_DIR) $(G938_DIR) $(R2_DIR) $(R21_DIR)
include ci.mk
include tools/checks.mk
include scripts/checks.mk
