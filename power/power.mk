# POWER REVISION OF THE 1,066 MT/S GRADE
# The grade's RTL is rtl/ with the register enables of power/clock_enables.patch, the revision
# register and the identification, in a copy under build/power. Synthesis turns the enables into clock
# gates and leaves the flops of power/ungated_lane.txt and power/ungated_bert.txt on the
# free-running clock.
POWER_BUILD = build/power
POWER_PATCHES = power/clock_enables.patch spare/revision.patch spare/identification.patch

.PHONY: power-rtl

# RTL
power-rtl: $(POWER_BUILD)/rtl/.patched

$(POWER_BUILD)/rtl/.patched: $(wildcard rtl/*/*.v) $(POWER_PATCHES)
	rm -rf $(POWER_BUILD)/rtl
	mkdir -p $(POWER_BUILD)
	cp -r rtl $(POWER_BUILD)/rtl
	for patch in $(POWER_PATCHES); do patch -p1 --fuzz=0 -d $(POWER_BUILD) < $$patch || exit 1; done
	touch $@
