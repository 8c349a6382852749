# SPEED GRADE OF THE HAND-OFF SET
# Each speed grade has a set of its own: build/handoff from the 1,000 MT/s grade's builds (build/lane,
# build/bert, sign-off runs lane and bert), build/handoff_1066 with GRADE=1066 from the 1,066 MT/s
# grade's (build/lane_1066, build/bert_1066, sign-off runs lane_1066 and bert_1066). Every input
# folder comes from the grade's variables of the top Makefile (SUFFIX, results, LANE_VIEWS, FLAT_DIR)
# and signoff_run below. The STIL rule (scan.mk) is read before handoff.mk and names its target with
# HANDOFF, so both read this file first.
ifndef HANDOFF_GRADE_MK
HANDOFF_GRADE_MK = 1
HANDOFF = build/handoff$(SUFFIX)
HANDOFF_WORK = $(HANDOFF).work
HANDOFF_FAULT = $(HANDOFF).fault
# $(call signoff_run,LEVEL): the folder of the level's sign-off run in the current grade.
HANDOFF_SIGNOFF ?= build/signoff
signoff_run = $(HANDOFF_SIGNOFF)/$(1)$(call level_suffix,$(1))
endif
