# Hold margin of the fix stage (5_4_eco_fix) on the extracted routed database (ps), per
# configuration
#
# This file is an input of the fix stage only, so a change here reruns it and the stages after
# it. The fix stage repairs hold on the extraction of the timing stage's database, so the
# spread that its margin has to cover is that between the flow's extraction and sign-off's on
# the same endpoints, not that of the estimates.
#
# echo_validator: 5 ps, half of its routed repair margin (flow/routed_repair.mk), as since
# release 1.0.
#
# echo_validator_full: 6 ps. The aim at FF is +5 ps. The flow's extraction and sign-off agreed
# within 0.8 ps on the twenty worst hold endpoints of the first pass and within 0.2 ps on those
# of the second pass (runs/echo_validator_full/hold_spread.txt, second_pass.rst). At half of
# the 5 ps routed repair margin the second pass's fix stage left four endpoints under 5 ps at FF
# in sign-off, the worst at +1.9 ps.
FIX_HOLD_MARGIN_echo_validator = 5
FIX_HOLD_MARGIN_echo_validator_full = 6
ifeq ($(FIX_HOLD_MARGIN_$(CONFIG)),)
$(error flow/fix_repair.mk has no fix stage hold margin for the configuration $(CONFIG))
endif
export FIX_HOLD_MARGIN := $(FIX_HOLD_MARGIN_$(CONFIG))
