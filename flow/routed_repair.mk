# Hold margin of the repair stages on the routed database (ps), per configuration
#
# This file is an input of those two stages only, so a change here reruns them and nothing
# before them. It takes precedence over HOLD_SLACK_MARGIN in flow/config.mk.
#
# echo_validator: 10 ps. Release 1.0's final database held at FF by +1.1 ps in sign-off after
# a 5 ps repair on estimated parasitics; the flow's extraction and sign-off were then found to
# agree within 0.2 ps on its twenty worst hold endpoints (runs/hold_spread_release.txt).
#
# echo_validator_full: 5 ps, the aim at FF. At 10 ps the timing stage put 1,343 cells into the
# routed first pass, 1,314 endpoints being under the margin at FF, and its detailed route
# stalled at 3,201 violations. Sign-off on the unrepaired database counts 1,334 endpoints
# under 10 ps at FF, 439 under 5 ps and 14 below zero (runs/echo_validator_full/first_pass.rst).
# The fix stage then repairs on the extraction under its own margin (flow/fix_repair.mk).
HOLD_MARGIN_echo_validator = 10
HOLD_MARGIN_echo_validator_full = 5
ifeq ($(HOLD_MARGIN_$(CONFIG)),)
$(error flow/routed_repair.mk has no hold margin for the configuration $(CONFIG))
endif
export HOLD_SLACK_MARGIN := $(HOLD_MARGIN_$(CONFIG))
