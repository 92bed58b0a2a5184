# ---------------------------------------------------------------------------
# config.mk  flow settings of the AVP slice by stage
# ---------------------------------------------------------------------------

export DESIGN_NAME     = avp_slice
export DESIGN_NICKNAME = avp_slice
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# RTL files as design.json lists them; the behavioural macro models stay out
DESIGN_JSON ?= design.json
export VERILOG_FILES ?= $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(f for f in json.load(open('$(DESIGN_JSON)'))['files'] if not f.startswith('models/')))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = flow/avp_slice.sdc

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

MACRO_NAMES = fakeregfile_128x64 fakeram_256x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeregfile ships no layout
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The macros have a typical view only, which stands in at both corners
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 940

# LVT first gives the flops and clock buffers; SLVT stays a minority
export ASAP7_USE_VT = LVT RVT SLVT

# Yosys maps flops to DFFHQx4 otherwise, which has no scan twin. The platform
# sets this list after this file is read, so it is an override here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The stock adder map and ABC pass give slow carry chains on ASAP7
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Units stay whole modules, so cells keep their unit's name for the region
# guides and the count by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# Flops keep the RTL's register names for the equivalence proof
export SYNTH_CANONICALIZE_TCL  = flow/scripts/synth_names.tcl

# ---------------------------------------------------------------------------
# Floorplan, power grid and placement
# ---------------------------------------------------------------------------

# Starting utilization over the L and the scan flop's extra area in um2
export FLOORPLAN_UTILIZATION = 0.52
export SCAN_FLOP_EXTRA_AREA  = 0.073
export CORE_MARGIN           = 1.08
export MACRO_HALO            = 2.16
export TAP_DISTANCE          = 25

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Each net's M8 and M9 straps at 10.08 um: a VDD and a VSS M9 strap then pass
# over every register file, whose 14.1 mA otherwise ran up to 10 um along one
# M8 strap to the nearest M9 strap of its net (5.32% VDD drop in run R4)
export POWER_MESH_PITCH      = 10.08

export SCAN_CHAINS           = 8
export PLACE_DENSITY         = 0.62

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

# Results repeat only at a fixed thread count
export NUM_CORES = 8
