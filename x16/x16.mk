# 16-BIT CHANNEL
# bert_x16 is the 1,066 MT/s grade's top with two lanes. Its RTL is the grade's base RTL with
# x16/bert_x16.patch applied to a copy in build/x16, where the patch turns a copy of bert.v into
# bert_x16.v. The lanes are the grade's hardened lane, so the lane and common RTL of the copy must
# equal the grade's byte for byte.
X16_BUILD = build/x16
X16_PATCH = x16/bert_x16.patch
X16_SYNTH = build/bert_x16/synth/synth.v

.PHONY: x16-rtl x16-rtl-fault

# RTL
x16-rtl: $(X16_BUILD)/rtl/.patched

# $(call x16_same_lane,COPY) fails where a lane or common file of COPY differs from the grade's.
x16_same_lane = for folder in lane common; do \
	    diff -r $(POWER_BUILD)/rtl/$$folder $(1)/$$folder > /dev/null || { echo "rtl/$$folder differs from the grade's"; exit 1; }; \
	done

$(X16_BUILD)/rtl/.patched: $(POWER_BUILD)/rtl/.patched $(X16_PATCH)
	rm -rf $(X16_BUILD)/rtl
	mkdir -p $(X16_BUILD)
	cp -r $(POWER_BUILD)/rtl $(X16_BUILD)/rtl
	rm $(X16_BUILD)/rtl/.patched
	cp $(X16_BUILD)/rtl/top/bert.v $(X16_BUILD)/rtl/top/bert_x16.v
	patch -p1 --fuzz=0 -d $(X16_BUILD) < $(X16_PATCH)
	$(call x16_same_lane,$(X16_BUILD)/rtl)
	touch $@

# The check must fail on a copy with one lane file changed.
x16-rtl-fault: $(X16_BUILD)/rtl/.patched
	rm -rf $(X16_BUILD)/fault
	mkdir -p $(X16_BUILD)/fault
	cp -r $(X16_BUILD)/rtl $(X16_BUILD)/fault/rtl
	echo "// edited" >> $(X16_BUILD)/fault/rtl/lane/lane_regs.v
	if ( $(call x16_same_lane,$(X16_BUILD)/fault/rtl) ) > $(X16_BUILD)/fault/check.log; then \
	    echo "the lane check passed on an edited lane file"; exit 1; fi
	grep "^rtl/lane differs from the grade's" $(X16_BUILD)/fault/check.log

# SYNTHESIS
# The grade's settings: SPEED_GRADE=1066, the grade's lane views and the top's ungated registers,
# which the derivative has under the same names.
$(X16_SYNTH): $(X16_BUILD)/rtl/.patched $(wildcard build/lane_1066/views/lane_slow.lib) $(call ungated_registers,bert)
