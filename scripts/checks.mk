# ----------------------------------------------------------------------
# checks.mk: targets of the final layout beyond sign-off
# ----------------------------------------------------------------------

LAYOUT_CHECK_DIR  = build/checks/layout
LAYOUT_CHECK_DEF ?= $(or $(LAYOUT_DIR),build/layout)/final.def

# A sed script named here edits a copy of the DEF, or of the grade
# set-up, so that a known fault can be planted.
LAYOUT_DEF_EDIT ?=
GRADE_EDIT      ?=

.PHONY: layout-targets clock-targets area-targets aging-derate

# ----------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------

INSERTION_LIMIT_PS        = 350
SKEW_LIMIT_PS             = 80
SLVT_LIMIT_PCT            = 28
UTILIZATION_PCT           = 52
UTILIZATION_TOLERANCE_PCT = 1.5

# Late derates at the slow corner: 5% on-chip variation and 6% aging
# on cells, 10% and 6% on the typical-only macros, 5% on nets.
CELL_LATE_MIN  = 1.11
MACRO_LATE_MIN = 1.16
NET_LATE_MIN   = 1.05

# Lower-layer wire this close to a pin of its net is the way down to the
# pin, not part of the trunk (two cell rows).
PIN_ACCESS_UM = 0.5

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

CHECK_LEFS = $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
FAST_LIBS  = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)

CHECKED_DEF = $(if $(LAYOUT_DEF_EDIT),$(LAYOUT_CHECK_DIR)/edited.def,$(LAYOUT_CHECK_DEF))

# Made afresh in every run, since the edit may change between runs.
$(LAYOUT_CHECK_DIR)/edited.def: $(LAYOUT_CHECK_DEF) FORCE
	mkdir -p $(@D)
	sed -f $(LAYOUT_DEF_EDIT) $(LAYOUT_CHECK_DEF) > $@

# The constraints find the grade set-up beside them, so an edited grade
# needs a copy of both.
GRADE_CHECK_DIR = $(LAYOUT_CHECK_DIR)/edited_grade
CHECKED_SDC_DIR = $(if $(GRADE_EDIT),$(GRADE_CHECK_DIR)/constraints,constraints)

LAYOUT_CHECK_ENV = KIT_DIR=$(KIT_DIR) CELL_LEFS="$(CHECK_LEFS)" DEF_FILE=$(CHECKED_DEF)
LAYOUT_CHECK     = openroad -no_splash -exit -threads $(NUM_THREADS)

# ----------------------------------------------------------------------
# Clock trees and trunk layers
# ----------------------------------------------------------------------

# The clock-layer report of the hand-off: insertion delay and skew at
# both corners, and the layers of the non-leaf clock wire.
CLOCK_CHECK_ENV = $(LAYOUT_CHECK_ENV) SDC_FILE=$(FUNC_SDC) SIGNOFF_MODE=func \
  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
  SPEF_FILE=$(LAYOUT_CHECK_DIR)/layout.spef

clock-targets: $(CHECKED_DEF)
	mkdir -p $(LAYOUT_CHECK_DIR)
	rm -f $(LAYOUT_CHECK_DIR)/layout.spef $(LAYOUT_CHECK_DIR)/clock_*.txt
	status=0; \
	env $(CLOCK_CHECK_ENV) SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS LIB_FILES="$(SLOW_LIBS)" \
	  TRUNK_LAYERS=$(GRADE_CLOCK_TRUNK_LAYERS) PIN_ACCESS_UM=$(PIN_ACCESS_UM) \
	  SPEF_OUT=$(LAYOUT_CHECK_DIR)/layout.spef REPORT_FILE=$(LAYOUT_CHECK_DIR)/clock_slow.txt \
	  $(LAYOUT_CHECK) scripts/clock_targets.tcl > $(LAYOUT_CHECK_DIR)/clock_slow.log 2>&1 || status=1; \
	env $(CLOCK_CHECK_ENV) SIGNOFF_ROLE=fast SIGNOFF_CORNER=FF LIB_FILES="$(FAST_LIBS)" \
	  REPORT_FILE=$(LAYOUT_CHECK_DIR)/clock_fast.txt \
	  $(LAYOUT_CHECK) scripts/clock_targets.tcl > $(LAYOUT_CHECK_DIR)/clock_fast.log 2>&1 || status=1; \
	cat $(LAYOUT_CHECK_DIR)/clock_slow.txt $(LAYOUT_CHECK_DIR)/clock_fast.txt > $(LAYOUT_CHECK_DIR)/clock_report.txt \
	  || status=1; \
	cat $(LAYOUT_CHECK_DIR)/clock_report.txt; \
	exit $$status

# ----------------------------------------------------------------------
# SLVT share and utilization
# ----------------------------------------------------------------------

area-targets: $(CHECKED_DEF) $(SYNTH_NETLIST)
	mkdir -p $(LAYOUT_CHECK_DIR)
	env $(LAYOUT_CHECK_ENV) SYNTH_NETLIST=$(SYNTH_NETLIST) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  UTILIZATION_PCT=$(UTILIZATION_PCT) UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
	  REPORT_FILE=$(LAYOUT_CHECK_DIR)/area.txt \
	  $(LAYOUT_CHECK) scripts/area_targets.tcl > $(LAYOUT_CHECK_DIR)/area.log 2>&1 \
	  || { cat $(LAYOUT_CHECK_DIR)/area.log; exit 1; }
	cat $(LAYOUT_CHECK_DIR)/area.txt

# ----------------------------------------------------------------------
# Aging derate at the slow corner
# ----------------------------------------------------------------------

aging-derate: $(CHECKED_DEF) $(GRADE_TCL)
	mkdir -p $(LAYOUT_CHECK_DIR)
	rm -rf $(GRADE_CHECK_DIR) $(LAYOUT_CHECK_DIR)/aging_*.txt
	$(if $(GRADE_EDIT),mkdir -p $(GRADE_CHECK_DIR)/build/grade && cp -r constraints $(GRADE_CHECK_DIR)/ \
	  && sed -f $(GRADE_EDIT) $(GRADE_TCL) > $(GRADE_CHECK_DIR)/build/grade/grade.tcl)
	status=0; \
	for mode in func shift; do \
	  env $(LAYOUT_CHECK_ENV) LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(CHECKED_SDC_DIR)/$(notdir $(SDC_PREFIX))_$$mode.sdc \
	    SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS SIGNOFF_MODE=$$mode \
	    CELL_LATE_MIN=$(CELL_LATE_MIN) MACRO_LATE_MIN=$(MACRO_LATE_MIN) NET_LATE_MIN=$(NET_LATE_MIN) \
	    REPORT_FILE=$(LAYOUT_CHECK_DIR)/aging_$$mode.txt \
	    $(LAYOUT_CHECK) scripts/aging_derate.tcl > $(LAYOUT_CHECK_DIR)/aging_$$mode.log 2>&1 || status=1; \
	  cat $(LAYOUT_CHECK_DIR)/aging_$$mode.txt || status=1; \
	done; \
	exit $$status

layout-targets: clock-targets area-targets aging-derate

# ----------------------------------------------------------------------
# rANS loop stages at placement
# ----------------------------------------------------------------------

.PHONY: lane-stages

# Slack of each stage of the rANS loop (review finding R3), on the
# placed design with ideal clocks and placement parasitics.
lane-stages: $(PLACE_DIR)/$(DESIGN_NAME)_placed.def
	mkdir -p $(LAYOUT_CHECK_DIR)
	env KIT_DIR=$(KIT_DIR) CELL_LEFS="$(CHECK_LEFS)" DEF_FILE=$< LIB_FILES="$(SLOW_LIBS)" \
	  SDC_FILE=$(FUNC_SDC) SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS \
	  REPORT_FILE=$(LAYOUT_CHECK_DIR)/lane_stages.txt \
	  $(LAYOUT_CHECK) scripts/lane_stages.tcl > $(LAYOUT_CHECK_DIR)/lane_stages.log 2>&1
	cat $(LAYOUT_CHECK_DIR)/lane_stages.txt

# ----------------------------------------------------------------------
# Setup slack by path class
# ----------------------------------------------------------------------

.PHONY: path-classes

# Failing endpoints by path class, on the placed DEF by default or on
# the DEF and SPEF given.
PATH_CLASS_DEF  ?= $(PLACE_DIR)/$(DESIGN_NAME)_placed.def
PATH_CLASS_SPEF ?=

path-classes: $(PATH_CLASS_DEF)
	mkdir -p $(LAYOUT_CHECK_DIR)
	env KIT_DIR=$(KIT_DIR) CELL_LEFS="$(CHECK_LEFS)" DEF_FILE=$< SPEF_FILE=$(PATH_CLASS_SPEF) LIB_FILES="$(SLOW_LIBS)" \
	  SDC_FILE=$(FUNC_SDC) SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS \
	  REPORT_FILE=$(LAYOUT_CHECK_DIR)/path_classes.txt \
	  $(LAYOUT_CHECK) scripts/path_classes.tcl > $(LAYOUT_CHECK_DIR)/path_classes.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_CHECK_DIR)/path_classes.log; exit 1; }
	cat $(LAYOUT_CHECK_DIR)/path_classes.txt

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

.PHONY: spare-check spare-check-fault spare-map

# The committed map is the one that the integration notes carry. It is
# copied from a build, never edited by hand.
SPARE_MAP       ?= doc/spare_map.csv
SPARE_BUILT_MAP  = $(PLACE_DIR)/spare_map.csv

# A metal fix names the spares that it uses, one row per pin, in
# SPARE_USED. The release uses none.
SPARE_USED ?=

spare-check: $(CHECKED_DEF)
	python3 scripts/check_spares.py --def $(CHECKED_DEF) --map $(SPARE_MAP) --chains $(SCAN_CHAIN_LIST) \
	  --lef $(CHECK_LEFS) $(if $(SPARE_USED),--used $(SPARE_USED))

# Planted fault: a used map that puts a spare on a net that it is not on
# must fail.
SPARE_FAULT_MAP = tests/spare_check/wrong_net.csv

spare-check-fault: $(CHECKED_DEF)
	mkdir -p $(LAYOUT_CHECK_DIR)
	status=0; \
	python3 scripts/check_spares.py --def $(CHECKED_DEF) --map $(SPARE_MAP) --chains $(SCAN_CHAIN_LIST) \
	  --lef $(CHECK_LEFS) --used $(SPARE_FAULT_MAP) > $(LAYOUT_CHECK_DIR)/spare_fault.txt || status=$$?; \
	cat $(LAYOUT_CHECK_DIR)/spare_fault.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  used spares connected as the used map says' $(LAYOUT_CHECK_DIR)/spare_fault.txt; then \
	  echo "spare-check-fault: PASS, the wrong net fails the check"; \
	else \
	  echo "spare-check-fault: FAIL, the wrong net was not found (status $$status)"; exit 1; \
	fi

spare-map: global_place
	{ echo "# generated by flow/spares.tcl; copied by make spare-map"; \
	  grep -v '^#' $(SPARE_BUILT_MAP); } > $(SPARE_MAP)
	python3 scripts/spare_map_table.py --map $(SPARE_MAP) --out doc/spare_map_table.rst
