# Clock nets whose non-default rule is taken off before detailed routing, per configuration
#
# This file is an input of the detailed route stage (5_2_detail_route) and so of every stage
# after it. Each value is a list of net name patterns (Tcl string match), or "none".
#
# The clock tree builder gives the root net of each tree the platform's double-spacing rule.
# In the full configuration the peak buffer entries' gated trees lie in the west region,
# north of the stream pins, where three routings of the detailed route stage spent their last
# passes on markers next to those nets (clknet_0_u_peak_buffer.entry[N].entry_clk): 35 passes
# in 14,042 s on one marker in the second pass, and 51 markers left after 8 passes and
# 3 h 20 min in run full_port_mend (runs/echo_validator_full/port_mend.rst). Each of these
# nets lies inside one entry's tree, between its clock gate and its registers, so the extra
# spacing guards little against coupling there. The repair stages on the routed database take
# the rule off every net before they route in any case (flow/eco_route.tcl).
#
# echo_validator routes clean with the rule on every root net (run port_mend), so it keeps it.
PLAIN_CLOCK_NETS_echo_validator = none
PLAIN_CLOCK_NETS_echo_validator_full = *u_peak_buffer.entry*entry_clk*
ifeq ($(PLAIN_CLOCK_NETS_$(CONFIG)),)
$(error flow/detail_route.mk has no clock net list for the configuration $(CONFIG))
endif
export PLAIN_CLOCK_NETS := $(PLAIN_CLOCK_NETS_$(CONFIG))
