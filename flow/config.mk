export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = echo_validator
export DESIGN_NICKNAME = echo_validator
export PLATFORM = asap7

# peaks per chirp and channel: 13 for echo_validator; a configuration's own settings file
# sets it before including this one
export PEAKS ?= 13
export VERILOG_DEFINES = -DECHO_VALIDATOR_PEAKS=$(PEAKS)

# threads of every openroad stage, pinned so that a stage repeats exactly: 7 for
# echo_validator, so that its flow and the full configuration's (8, set in its own
# settings file) run side by side on 15 cores
THREADS ?= 7

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_hook.tcl
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
# SLVT is left to timing repair after placement: ABC given all three flavours
# mapped 34% of the cells to SLVT, over the 25% allowed
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# the platform resets DONT_USE_CELLS, so synthesis gets this list on make's command line;
# DFFHQx4 has no scan twin
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# libraries of the own stages
export PLACE_VT = LVT RVT SLVT
VT_TAGS = $(patsubst %VT,%,$(PLACE_VT))
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
liberty = $(foreach vt,$(PLACE_VT), \
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIBERTY_DIR)/fakeram_256x64.lib
export SLOW_LIB_FILES = $(call liberty,SS)
export FAST_LIB_FILES = $(call liberty,FF)
export CELL_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L

# floorplan
# the outline fixed at RTL freeze (168.48 x 129.60 um, 21,835 um2), from 53% starting
# utilization of the synthesized cells and SRAMs at an aspect of 1.3; the utilization and
# aspect stay as the targets that the floorplan check holds the outline to
export DIE_WIDTH ?= 168.48
export DIE_HEIGHT ?= 129.60
export CORE_UTILIZATION = 53
export DIE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 1.08

# regions, in um from the core's south-west corner
export BAND_HEIGHT ?= 26
export SRAM_BLOCK_X ?= 48
export SRAM_BLOCK_Y ?= 26
export SRAM_CHANNEL ?= 8
export SRAM_PAIR_GAP ?= 10
export SRAM_ROW_GAP ?= 8
export SRAM_HALO = 1
export PASSTHROUGH_STAGE_WIDTH ?= 12
export REGION_DENSITY_LIMIT ?= 0.65

# pins
export PASSTHROUGH_PIN_PITCH = 0.096
export PIN_PITCH = 0.192
export HORIZONTAL_PIN_LAYER = M4
export VERTICAL_PIN_LAYER = M5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_POWER_LAYER = M9

# placement
export PLACE_DENSITY ?= 0.60
# Repair before routing aims 15 ps past zero, because the previous build's extracted setup
# after detailed routing came out below its global-route figure on the same paths, and the
# fitted wire values (flow/layer_rc.tcl) take out the capacitance part of that gap only.
export SETUP_SLACK_MARGIN = 15
# Hold on the routed database is repaired to 10 ps: the release build's final database held
# at FF by +0.9 ps in the flow's extraction and +1.1 ps in sign-off after a 5 ps repair on
# estimated parasitics, so 5 ps of the margin goes to that spread and 5 ps is kept.
export HOLD_SLACK_MARGIN = 10
