BUILD ?= ../build/model
THREADS := 3
TIME_LIMIT := 300

RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection $(DEADLOCK)
CC = cc
CFLAGS = -O2 -mcx16

# CHECKED RUNS
# each must report no error within the time limit
RUNS = messages-base messages-eco bank_pipeline-base bank_pipeline-depth4

SET_messages-base =
SET_messages-eco = STATISTICS_HELD=true
SET_bank_pipeline-base =
SET_bank_pipeline-depth4 = DEPTH=4 TOP_SEQUENCE=6 BUFFER=2

# COUNTEREXAMPLE RUNS
# each switches one decision off and must report an error
MESSAGE_COUNTEREXAMPLES = \
  stream_reorder_false_gap \
  drain_command_after_rebaseline \
  live_append_during_drain \
  two_holes_back_to_back_gap_fills \
  snapshot_during_engine_drain \
  gaps_on_two_instruments_back_to_back \
  free_then_two_allocations \
  drain_stop_keeps_flag \
  rebaseline_with_queue \
  gap_fill_for_later_hole_first

SET_messages-stream_reorder_false_gap = LOCKSTEP_STREAMS=false
SET_messages-drain_command_after_rebaseline = REPLAY_IN_B2=false
SET_messages-live_append_during_drain = REPLAY_IN_B2=false DRAINING_FLAG=false REBASELINES=0 SNAPSHOTS=false TOP_SEQUENCE=4
SET_messages-two_holes_back_to_back_gap_fills = DRAINING_FLAG=false
SET_messages-snapshot_during_engine_drain = REPLAY_IN_B2=false DRAINING_FLAG=false
SET_messages-gaps_on_two_instruments_back_to_back = ALLOCATION_RULE=0
SET_messages-free_then_two_allocations = ALLOCATION_RULE=1
SET_messages-drain_stop_keeps_flag = STOP_CLEARS_FLAG=false
SET_messages-rebaseline_with_queue = REBASELINE_FREES_QUEUE=false
SET_messages-gap_fill_for_later_hole_first = GAP_FILLS_IN_ORDER=false

PIPELINE_COUNTEREXAMPLES = \
  gaps_on_two_instruments_back_to_back \
  free_then_two_allocations \
  refused_record_overtaken \
  drain_stop_keeps_flag \
  rebaseline_with_queue \
  rebaseline_during_drain \
  stale_replay_behind_stop \
  back_to_back_same_instrument

SET_bank_pipeline-gaps_on_two_instruments_back_to_back = ALLOCATION_RULE=0
SET_bank_pipeline-free_then_two_allocations = ALLOCATION_RULE=1
SET_bank_pipeline-refused_record_overtaken = REFUSAL_CANCELS=false
SET_bank_pipeline-drain_stop_keeps_flag = STOP_CLEARS_FLAG=false
SET_bank_pipeline-rebaseline_with_queue = REBASELINE_FREES_QUEUE=false
SET_bank_pipeline-rebaseline_during_drain = DISCARD_IN_FLIGHT=false
SET_bank_pipeline-stale_replay_behind_stop = DISCARD_IN_FLIGHT=false DEPTH=4 TOP_SEQUENCE=6 REBASELINES=0
SET_bank_pipeline-back_to_back_same_instrument = FORWARD=false

COUNTEREXAMPLES = $(addprefix messages-,$(MESSAGE_COUNTEREXAMPLES)) \
                  $(addprefix bank_pipeline-,$(PIPELINE_COUNTEREXAMPLES))

.PHONY: all counterexamples clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(RUNS)))
	@for run in $(RUNS); do \
	  printf '%-24s %s, %s\n' $$run "$$(grep -m 1 'states,' $(BUILD)/$$run.log | sed 's/^[[:space:]]*//')" "$$(tail -n 1 $(BUILD)/$$run.log)"; \
	done

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .found,$(COUNTEREXAMPLES)))
	@for run in $(COUNTEREXAMPLES); do \
	  printf '%-52s %s\n' $$run "$$(grep -m 1 -E 'failed|violated|^[[:space:]]+[a-z].*[a-z]$$' $(BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done

$(BUILD):
	mkdir -p $@

# MODEL VARIANTS
# a constant that a setting names must exist, or the run fails
$(BUILD)/messages-%.m: messages.m | $(BUILD)
	cp $< $@
	@for setting in $(SET_messages-$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@ || exit 1; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@; \
	done

$(BUILD)/bank_pipeline-%.m: bank_pipeline.m | $(BUILD)
	cp $< $@
	@for setting in $(SET_bank_pipeline-$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@ || exit 1; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@; \
	done

# VERIFIERS
$(BUILD)/messages-%.c: DEADLOCK = stuck
$(BUILD)/bank_pipeline-%.c: DEADLOCK = off

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS
# a run that times out or reports an error fails
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "run $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*.log; \
	grep -q 'No error found' $(BUILD)/$*.log && [ $$status -eq 0 ] || { echo "$*: failed (status $$status)"; exit 1; }
	@touch $@

# a counterexample run must end with an error and a trace
$(BUILD)/%.found: $(BUILD)/%.verifier
	@echo "run $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*.log; \
	[ $$status -eq 1 ] && grep -q 'error(s) found' $(BUILD)/$*.log || { echo "$*: no counterexample (status $$status)"; exit 1; }
	@touch $@

clean:
	rm -rf $(BUILD)
