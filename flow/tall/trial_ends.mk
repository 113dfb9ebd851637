# A placement trial of the tall level with the ingress registers held to the north end of the core and the rate
# search and subband pass registers to the south end.
include $(dir $(lastword $(MAKEFILE_LIST)))trial_north.mk

export SOUTH_REGION_DEPTH = 40
