# ----------------------------------------------------------------------
# tools.mk: synthesis and layout tools of the flow
# ----------------------------------------------------------------------

# Included by the Makefile. Everything that names a tool, or holds its
# own options, stays in this folder.

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_EXE     ?= gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_THREADS ?= $(NUM_THREADS)
SYNTH_EFFORT  ?= medium

# Slow corner, LVT first (flops and clock buffers), SLVT last.
SYNTH_CELL_LIBS  = $(SLOW_CELL_LIBS)
SYNTH_MACRO_LIBS = $(MACRO_LIBS)
SYNTH_LEFS = $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)

# Flops without a scan twin, the scan flops themselves (swapped in
# after the floorplan) and the kit's cells that the router handles
# badly.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*

# The constraints read the port budget procedures of the sign-off
# installation, and the grade set-up through DESIGN_DIR, since build/
# may be a link out of the checkout.
SYNTH_SDC_READ_DIRS = /opt/signoff

SYNTH_ENV = \
  DESIGN_NAME=$(DESIGN_NAME) \
  DESIGN_HOME=$(CURDIR) \
  DESIGN_DIR=$(realpath $(GRADE_DIR)) \
  PLATFORM_DIR=$(KIT_DIR) \
  TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  SYNTH_RTL_FILES="$(RTL_FILES)" \
  SYNTH_SDC_FILE=$(FUNC_SDC) \
  SYNTH_SDC_READ_DIRS=$(SYNTH_SDC_READ_DIRS) \
  SYNTH_OUT_DIR=$(SYNTH_DIR) \
  SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
  SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
  SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

# The run record makes a constraint that fails to apply end the run
# with an error instead of a warning.
SYNTH_COMMAND = env $(SYNTH_ENV) $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The stock flow runs on the layout tool, which takes OpenROAD's
# commands. Its databases are its own, so stages hand DEF to other
# tools.
PNR_EXE ?= /usr/local/bin/laypnr

# The tree builder spends skew on timing unless a bound holds it, and
# that bound includes a reserve for routing. The flow's own buffer list
# is passed on, since these arguments replace the stock ones.
PNR_CTS_ARGS = -max_skew 50 -max_slew 45 -clone_clock_gates -buf_list {$$(CTS_BUF_LIST)}

ORFS_TOOL_ARGS = \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

ORFS_CTS_TOOL_ARGS = CTS_ARGS='$(PNR_CTS_ARGS)'

# The layout tool's own hold on the layers of the clock trunks.
PNR_GRT_HOOKS      = tools/grt_pre.tcl
ORFS_GRT_TOOL_ARGS = PRE_GLOBAL_ROUTE_TCL=$(abspath tools/grt_pre.tcl) \
                     CLOCK_TRUNK_LAYERS=$(GRADE_CLOCK_TRUNK_LAYERS)

PNR_COMMAND = $(PNR_EXE) -no_splash -exit

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) -version
