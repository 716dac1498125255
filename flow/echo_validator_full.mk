# echo_validator_full: PEAKS = 20, the value nearest the planned 48,000 placed cells (see the
# README, Sizing)
export PEAKS = 20

# threads of every openroad stage, pinned so that a stage repeats exactly
THREADS ?= 8

# outline, fixed at this configuration's RTL freeze: the die of aspect 1.3 on the placement
# grid whose core the synthesized cells and SRAMs (11,180.9 um2) fill nearest 53%, which is
# 167.778 x 129.06 um (21,653.4 um2) at 53.20%; the next larger die gives 52.75%
export DIE_WIDTH = 167.778
export DIE_HEIGHT = 129.06

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
