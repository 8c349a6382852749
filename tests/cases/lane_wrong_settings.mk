# Lane settings with two faults that the floorplan check must catch: the
# keep-out moved 40 um north of the one the top needs, and routing allowed
# up to TopMetal1.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/lane/config.mk

export KEEPOUT_AREA = 0 232.92 250 482.92
export MAX_ROUTING_LAYER = TopMetal1
