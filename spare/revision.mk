# METAL REVISION
# The top's revision register of the 1,066 MT/s grade, from spare/revision.patch.
REVISION_MODELS = spare/models/sg13g2_tielo.v spare/models/sg13g2_tiehi.v spare/models/sg13g2_mux2_1.v

# The grade's RTL instantiates kit cells, whose models the four-state check and the guard read here.
ifeq ($(GRADE),1066)
xcheck guard: SIM += $(REVISION_MODELS)
endif

.PHONY: revision-offset

# OFFSET
# Every run of the sign-off's bench, with a probe that logs each accepted read, must leave the
# register's offset unread. The hole below it is read, which shows that the probe logs.
REVISION_OFFSET_DIR = build/revision_offset
revision_plusargs = python3 -c 'import json; print("\n".join(json.load(open("designs/bert_1066.json"))["bench"]["plusargs"]))'
revision-offset: power-rtl
	rm -rf $(REVISION_OFFSET_DIR)
	mkdir -p $(REVISION_OFFSET_DIR)
	{ $(call guard_files,$(POWER_BUILD)/); printf '%s\n' $(REVISION_MODELS) spare/read_probe.sv; } > $(REVISION_OFFSET_DIR)/files.f
	$(revision_plusargs) | while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+test=//; s/ .*//'); \
	    $(REVISION_SIM_BENCH) $$plusargs -f $(REVISION_OFFSET_DIR)/files.f > $(REVISION_OFFSET_DIR)/$$name.log 2>&1 \
	        || { tail -20 $(REVISION_OFFSET_DIR)/$$name.log; exit 1; }; \
	    grep -q "^BENCH PASS" $(REVISION_OFFSET_DIR)/$$name.log || { echo "run $$name failed"; exit 1; }; \
	done
	test $$(ls $(REVISION_OFFSET_DIR)/*.log | wc -l) = 10
	cat $(REVISION_OFFSET_DIR)/*.log | grep "^PROBE read" | sort | uniq -c > $(REVISION_OFFSET_DIR)/reads.txt
	grep " 0x00bc$$" $(REVISION_OFFSET_DIR)/reads.txt
	! grep " 0x00c[0-3]$$" $(REVISION_OFFSET_DIR)/reads.txt
