# ============================================================================
# Makefile
# Build and run the Murphi models with rumur
# ============================================================================

BUILD   := $(abspath $(CURDIR)/../build/model)
THREADS := 4
TIMEOUT := 300
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16

DEADLOCK := stuttering
$(BUILD)/protocol.c $(BUILD)/protocol_%.c: DEADLOCK := stuck

# $(call set_constant,file,name,value) fails when the constant is not found
set_constant = sed -E -i 's/^(  $(2) +: )[^;]*;/\1$(3);/' $(1) && grep -Eq '^  $(2) +: $(3);' $(1)

.PHONY: model mutants clean
.DELETE_ON_ERROR:
.SECONDARY:

# ----------------------------------------------------------------------------
# Runs that must pass
# ----------------------------------------------------------------------------

FILLS_RUNS := pipeline_fills_line0 pipeline_fills_line1 pipeline_fills_line2

model: $(BUILD)/protocol.pass $(BUILD)/pipeline_evict.pass $(FILLS_RUNS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/protocol.m: protocol.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_evict.m: pipeline.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,SET0_LINES,3)
	$(call set_constant,$@,SET1_LINES,0)
	$(call set_constant,$@,UPSETS,0)

$(BUILD)/pipeline_fills.m: pipeline.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,SET0_LINES,2)
	$(call set_constant,$@,SET1_LINES,1)
	$(call set_constant,$@,UPSETS,1)

# The whole fills run takes more than TIMEOUT on one thread. The watched line
# never changes, so the runs of the three lines together cover it exactly.
$(BUILD)/pipeline_fills_line%.m: $(BUILD)/pipeline_fills.m
	cp $< $@
	$(call set_constant,$@,FIRST_WATCHED_LINE,$*)
	$(call set_constant,$@,LAST_WATCHED_LINE,$*)

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -v 'thread [0-9]*:' $(BUILD)/$*.log | tail -n 24; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "FAIL $* (exit $$status)"; exit 1; \
	fi
	touch $@

# ----------------------------------------------------------------------------
# Runs that must fail, one fix removed each
# ----------------------------------------------------------------------------

MUTANTS := protocol_no_grant_any_class protocol_no_hold_for_comp \
           protocol_grant_from_freed_class protocol_no_set_order \
           protocol_replay_behind_waiters \
           pipeline_no_barrier pipeline_no_plru_window pipeline_no_drop_correction \
           pipeline_no_set_order pipeline_replay_behind_waiters

mutants: $(MUTANTS:%=$(BUILD)/%.fail)

EXPECT_protocol_no_grant_any_class       := invariant "no request left waiting" failed
EXPECT_protocol_no_hold_for_comp         := read returned stale data
EXPECT_protocol_grant_from_freed_class   := class bypassed by the grant round robin
EXPECT_protocol_no_set_order             := waiting entry served out of order
EXPECT_protocol_replay_behind_waiters    := invariant "no request left waiting" failed
EXPECT_pipeline_no_barrier               := returned data other than the newest
EXPECT_pipeline_no_plru_window           := PLRU victim from a stale PLRU value
EXPECT_pipeline_no_drop_correction       := read returned data other than the newest
EXPECT_pipeline_no_set_order             := waiting entry served out of order
EXPECT_pipeline_replay_behind_waiters    := invariant "no request left waiting" failed

$(BUILD)/protocol_no_grant_any_class.m: protocol.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,FIX_GRANT_ANY_CLASS,false)

$(BUILD)/protocol_no_hold_for_comp.m: protocol.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,FIX_HOLD_FOR_MEM_COMP,false)

$(BUILD)/protocol_grant_from_freed_class.m: protocol.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,FIX_GRANT_AFTER_LAST_GRANTED,false)

$(BUILD)/protocol_no_set_order.m: protocol.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,FIX_SET_ORDER,false)

$(BUILD)/protocol_replay_behind_waiters.m: protocol.m | $(BUILD)
	cp $< $@
	$(call set_constant,$@,FIX_REPLAY_PASSES_WAITERS,false)

$(BUILD)/pipeline_no_barrier.m: $(BUILD)/pipeline_evict.m
	cp $< $@
	$(call set_constant,$@,FIX_BARRIER,false)

$(BUILD)/pipeline_no_plru_window.m: $(BUILD)/pipeline_evict.m
	cp $< $@
	$(call set_constant,$@,FIX_PLRU_WRITE_WINDOW,false)

$(BUILD)/pipeline_no_drop_correction.m: $(BUILD)/pipeline_fills.m
	cp $< $@
	$(call set_constant,$@,FIX_DROP_CORRECTION,false)

$(BUILD)/pipeline_no_set_order.m: $(BUILD)/pipeline_evict.m
	cp $< $@
	$(call set_constant,$@,FIX_SET_ORDER,false)

$(BUILD)/pipeline_replay_behind_waiters.m: $(BUILD)/pipeline_evict.m
	cp $< $@
	$(call set_constant,$@,FIX_REPLAY_PASSES_WAITERS,false)

$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qF '$(EXPECT_$*)' $(BUILD)/$*.log; then \
	  echo "FAIL $* was not caught (exit $$status)"; exit 1; \
	fi; \
	grep -m 1 -A 2 'error trace for' $(BUILD)/$*.log; \
	grep 'states, ' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
