# echo_validator_full: PEAKS = 20, the value nearest the planned 48,000 placed cells (see the
# README, Sizing)
export PEAKS = 20

# outline, derived at this configuration's RTL freeze: the smallest die of aspect 1.3 on the
# placement grid that gives the synthesized cells and SRAMs (11,066.7 um2) at most 53%
# of the core, 167.778 x 129.06 um (21,653.4 um2, 52.66%)
export DIE_WIDTH = 167.778
export DIE_HEIGHT = 129.06

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
