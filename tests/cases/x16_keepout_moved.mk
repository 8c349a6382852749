# The derivative's settings with the keep-out 40 um south of lane 1's blockage, which the floorplan
# check must catch.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/bert_x16/config.mk

export KEEPOUT_AREA = 0 847 250 1097
