# A placement trial of the tall level with the ingress registers in the north 60 um and the rate search and subband
# pass registers in the south 60 um.
include $(dir $(lastword $(MAKEFILE_LIST)))trial_north.mk

export NORTH_REGION_DEPTH = 60
export SOUTH_REGION_DEPTH = 60
