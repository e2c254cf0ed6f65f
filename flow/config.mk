# Ramie-OIS synthesis settings for OpenROAD-flow-scripts

export RAMIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = ramie_ois
export DESIGN_NICKNAME = ramie_ois
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(RAMIE_ROOT)/,$(shell jq -r '.files[]' $(RAMIE_ROOT)/design.json))
export SDC_FILE = $(RAMIE_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export RAMIE_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(RAMIE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RAMIE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis for the slow corner
# The first threshold voltage also gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# No FSM extraction: it recoded the residual unit's search machine to one-hot, whose
# unreachable states then behaved unlike the RTL's, and the netlist no longer matched the
# RTL from arbitrary start states (sign-off's rtl check, 104 registers differing).
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 909
# Despite its name this script maps for delay against the clock period. The default
# one left the multipliers' partial-product stages at about 30 logic levels.
export ABC_AREA = 1
export SYNTH_SCRIPT = $(RAMIE_ROOT)/flow/synth.tcl
export RAMIE_CLOCK_GATE = $(RAMIE_ROOT)/flow/clock_gate.v
export SKIP_REPORT_METRICS = 1
