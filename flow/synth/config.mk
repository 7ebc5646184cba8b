SYNTH_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(SYNTH_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME ?= gftt
export WORK_HOME ?= $(PROJECT_ROOT)/build/synth
export NUM_CORES = 4

# rtl sources
# design.json names them. RTL_FILE_LIST (one path a line, from the project root) serves until it exists.
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  RTL_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else ifneq ($(RTL_FILE_LIST),)
  RTL_FILES := $(shell grep -v '^\s*\(#\|$$\)' $(RTL_FILE_LIST))
endif
ifeq ($(strip $(RTL_FILES)),)
  $(error no RTL files: neither $(DESIGN_JSON) nor RTL_FILE_LIST gives any)
endif
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang

# constraints
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/$(DESIGN_NAME)_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# approved views
# LIB_DIR moves every Liberty file of the platform onto the reduced copies.
# The platform appends the kit's full LEF of each further Vt, so the LEF list is fixed here.
APPROVED_LIB ?= $(PROJECT_ROOT)/build/lib
KIT = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_2048x39 fakeram7_256x32
export LIB_DIR = $(APPROVED_LIB)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SC_LEF = $(APPROVED_LIB)/asap7sc7p5t_28_L_1x_220121a.lef
override ADDITIONAL_LEFS = $(APPROVED_LIB)/asap7sc7p5t_28_R_1x_220121a.lef \
                           $(APPROVED_LIB)/asap7sc7p5t_28_SL_1x_220121a.lef \
                           $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
export ADDITIONAL_LEFS
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# mapping
# Flops go to the scan flop through DFF_MAP_FILE, and no latch may appear.
# An empty adder map and -noabc leave adders and their carry chains to the liberty ABC run.
export SYNTH_SCRIPT = $(SYNTH_DIR)/synth.tcl
export DFF_MAP_FILE = $(SYNTH_DIR)/scan_flop_map.v
export LATCH_MAP_FILE =
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
