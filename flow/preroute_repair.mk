# Margins of the repair in the global route stage, per configuration
#
# This file is an input of that stage (5_1_global_route) and so of every stage after it.
#
# Hold (ps, at every corner, on global-route parasitics). The full configuration's first
# pass, compared endpoint by endpoint at FF (runs/echo_validator_full/preroute_margins.rst):
# global-route parasitics read hold on average 1.0 ps and at the 99th percentile 14.3 ps
# better than the extraction of the routed database, and placement estimates 1.3 ps and
# 23.3 ps. Of the 500 endpoints under 5 ps after routing, a 10 ps repair on global-route
# parasitics reaches 475 and touches 1,133 endpoints; on placement estimates 15 ps reaches
# 460 and touches 2,437. The rest is left to the repair stages on the routed database.
#
# Slew (percent below the limit, on global-route parasitics). On the pins over 220 ps on
# global-route parasitics, the extracted slew is 0.97 times it at the median, 1.12 at the
# 95th percentile and 1.32 at the 99th; the 37 pins over the 320 ps limit after routing, on
# the scan enable tree and a few long nets, rose by up to 1.5 times. A repair to 20% below
# the limit would have reached 15 of them, 30% 32 (with 2,785 pins over it on global-route
# parasitics) and 35% all 37 (3,618 pins).
#
# echo_validator keeps the values that it was built with (hold 5 ps, no slew margin); it has
# not been built again since the hold repair of this stage moved to global-route parasitics.
PREROUTE_HOLD_MARGIN_echo_validator = 5
PREROUTE_SLEW_MARGIN_echo_validator = 0
PREROUTE_HOLD_MARGIN_echo_validator_full = 10
PREROUTE_SLEW_MARGIN_echo_validator_full = 30
ifeq ($(PREROUTE_HOLD_MARGIN_$(CONFIG)),)
$(error flow/preroute_repair.mk has no margins for the configuration $(CONFIG))
endif
export PREROUTE_HOLD_MARGIN := $(PREROUTE_HOLD_MARGIN_$(CONFIG))
export PREROUTE_SLEW_MARGIN := $(PREROUTE_SLEW_MARGIN_$(CONFIG))
