# LAYOUT OF THE 16-BIT DERIVATIVE
# bert_x16 is laid out against the grade's routed lane, as its build left it: the lane's views and
# GDS are read, never made here, and a missing one stops the run.
X16_RESULTS = build/bert_x16/results/ihp-sg13g2/bert_x16/base
X16_REPORTS = build/bert_x16/reports/ihp-sg13g2/bert_x16/base
X16_SYNTH = build/bert_x16/synth/synth.v
X16_LANE_FILES = build/lane_1066/views/lane.lef build/lane_1066/views/lane_slow.lib build/lane_1066/views/lane_typ.lib \
    build/lane_1066/views/lane_fast.lib build/lane_1066/results/ihp-sg13g2/lane/base/6_final.gds
X16_STAGE ?= place

.PHONY: x16-lane x16-place x16-route
x16-lane:
	for file in $(X16_LANE_FILES); do test -f $$file || { echo "missing lane file $$file"; exit 1; }; done

x16-place: x16-lane $(X16_SYNTH)
	$(call flow_make,bert_x16) $(X16_STAGE)
	$(call flow_make,bert_x16) images

# Through GDS, then the routed timing of every mode with hold.
x16-route:
	$(MAKE) x16-place X16_STAGE=finish
	$(call flow_make,bert_x16) mode_timing TIMING_STAGE=6_final
	python3 scripts/check_timing.py bert_x16 --stage 6_final --hold --reports $(X16_REPORTS)
