# The speed grade runs the released flow on B1's outline, with the settings below in place of the released ones.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
