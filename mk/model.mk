# =============================================================================
# model.mk: reference model tests and Murphi model checks
# =============================================================================

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -O2 -mcx16

MURPHI_DIR    := model/murphi

.PHONY: model model-python model-protocol model-pipeline model-counterexamples
.PHONY: model-south model-south-counterexample

model: model-python model-protocol model-pipeline model-counterexamples
model: model-south model-south-counterexample

model-python:
	python3 -m pytest -q tests/test_model.py

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --max-errors 1 $< -o $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/ime_%.m: $(MURPHI_DIR)/ime_%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# Each variant turns one stated mechanism off. It must fail on the named
# property, which shows that the check can see the hazard.
$(MODEL_BUILD)/no_forwarding.m: $(MURPHI_DIR)/ime_lookup_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  FILL_FORWARDING: *\)true;/\1false;/' $< > $@
	grep -q 'FILL_FORWARDING: *false;' $@

$(MODEL_BUILD)/no_stall.m: $(MURPHI_DIR)/ime_lookup_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  SET_CONFLICT_STALL: *\)true;/\1false;/' $< > $@
	grep -q 'SET_CONFLICT_STALL: *false;' $@

$(MODEL_BUILD)/no_stale_window.m: $(MURPHI_DIR)/ime_lookup_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  STALE_WINDOW: *\)3;/\11;/' $< > $@
	grep -q 'STALE_WINDOW: *1;' $@

$(MODEL_BUILD)/no_ready_drop.m: $(MURPHI_DIR)/ime_lookup_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  READY_DROP: *\)true;/\1false;/' $< > $@
	grep -q 'READY_DROP: *false;' $@

# The drain property runs at one key slot, where its final pass is short
$(MODEL_BUILD)/pipeline_drain.m: $(MURPHI_DIR)/ime_lookup_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  SLOTS: *\)2;/\11;/' -e 's/^\(  DRAIN_CHECK: *\)false;/\1true;/' $< > $@
	grep -q 'SLOTS: *1;' $@
	grep -q 'DRAIN_CHECK: *true;' $@

# The south model runs at its smallest size with the write stream reserving
# its macro only with a credit. The release rule reserves it without one, a
# read limit of 2 lets one read more past the lookup than the tracker holds,
# and the wide copies add a line, a miss entry, two requests and a tracker
# line.
$(MODEL_BUILD)/south_no_read_limit.m: $(MURPHI_DIR)/ime_south_protocol.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  READ_LIMIT: *\)1;/\12;/' $< > $@
	grep -q 'READ_LIMIT: *2;' $@

$(MODEL_BUILD)/south_release.m: $(MURPHI_DIR)/ime_south_protocol.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  RESERVE_NEEDS_CREDIT: *\)true;/\1false;/' $< > $@
	grep -q 'RESERVE_NEEDS_CREDIT: *false;' $@

$(MODEL_BUILD)/south_release_no_read_limit.m: $(MODEL_BUILD)/south_release.m
	sed 's/^\(  READ_LIMIT: *\)1;/\12;/' $< > $@
	grep -q 'READ_LIMIT: *2;' $@

# One verifier thread gives the same trace in every run
$(MODEL_BUILD)/south_release_no_read_limit.c: override MODEL_THREADS = 1

$(MODEL_BUILD)/south_release_no_wait.m: $(MODEL_BUILD)/south_release_no_read_limit.m
	sed 's/^\(  CONTROLLER_WAITS: *\)true;/\1false;/' $< > $@
	grep -q 'CONTROLLER_WAITS: *false;' $@

SOUTH_WIDE := -e 's/^\(  LINES: *\)2;/\13;/' \
              -e 's/^\(  MISS_ENTRIES: *\)1;/\12;/' \
              -e 's/^\(  DEPTH: *\)3;/\15;/' \
              -e 's/^\(  TRACKER: *\)1;/\12;/'

$(MODEL_BUILD)/south_wide.m: $(MURPHI_DIR)/ime_south_protocol.m
	mkdir -p $(MODEL_BUILD)
	sed $(SOUTH_WIDE) -e 's/^\(  READ_LIMIT: *\)1;/\15;/' $< > $@
	grep -q 'LINES: *3;' $@
	grep -q 'MISS_ENTRIES: *2;' $@
	grep -q 'DEPTH: *5;' $@
	grep -q 'TRACKER: *2;' $@
	grep -q 'READ_LIMIT: *5;' $@

$(MODEL_BUILD)/south_release_wide.m: $(MODEL_BUILD)/south_release.m
	sed $(SOUTH_WIDE) -e 's/^\(  READ_LIMIT: *\)1;/\12;/' $< > $@
	grep -q 'LINES: *3;' $@
	grep -q 'MISS_ENTRIES: *2;' $@
	grep -q 'DEPTH: *5;' $@
	grep -q 'TRACKER: *2;' $@
	grep -q 'READ_LIMIT: *2;' $@

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

model-protocol: $(MODEL_BUILD)/ime_miss_protocol
	timeout $(MODEL_TIMEOUT) $< --color=off > $<.log 2>&1 || (tail -40 $<.log; false)
	grep -q 'No error found' $<.log
	grep -A2 'State Space Explored' $<.log

model-pipeline: $(MODEL_BUILD)/ime_lookup_pipeline $(MODEL_BUILD)/pipeline_drain
	timeout $(MODEL_TIMEOUT) $< --color=off > $<.log 2>&1 || (tail -40 $<.log; false)
	grep -q 'No error found' $<.log
	grep -A2 'State Space Explored' $<.log
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/pipeline_drain --color=off > $(MODEL_BUILD)/pipeline_drain.log 2>&1 || (tail -40 $(MODEL_BUILD)/pipeline_drain.log; false)
	grep -q 'No error found' $(MODEL_BUILD)/pipeline_drain.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/pipeline_drain.log

COUNTEREXAMPLES := no_forwarding no_stall no_stale_window no_ready_drop

model-counterexamples: $(addprefix $(MODEL_BUILD)/,$(COUNTEREXAMPLES))
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/no_forwarding --color=off > $(MODEL_BUILD)/no_forwarding.log 2>&1
	grep -q 'no request waits on a released miss entry" failed' $(MODEL_BUILD)/no_forwarding.log
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/no_stall --color=off > $(MODEL_BUILD)/no_stall.log 2>&1
	grep -q 'allocation of a busy miss entry' $(MODEL_BUILD)/no_stall.log
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/no_stale_window --color=off > $(MODEL_BUILD)/no_stale_window.log 2>&1
	grep -q 'no two fills of one line and slot" failed' $(MODEL_BUILD)/no_stale_window.log
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/no_ready_drop --color=off > $(MODEL_BUILD)/no_ready_drop.log 2>&1
	grep -q 'Assertion failed: .*request accepted at the last edge does not read the tags' $(MODEL_BUILD)/no_ready_drop.log

SOUTH_RUNS := ime_south_protocol south_no_read_limit south_release south_release_no_wait
SOUTH_RUNS += south_wide south_release_wide

model-south: $(addprefix $(MODEL_BUILD)/,$(SOUTH_RUNS))
	for run in $(SOUTH_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run --color=off > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	  grep -q 'No error found' $$log || exit 1; \
	  echo "$$run:"; \
	  grep -A2 'State Space Explored' $$log | tail -1; \
	done

# The release rule must hang once a read waits for the tracker ahead of a write
model-south-counterexample: $(MODEL_BUILD)/south_release_no_read_limit
	! timeout $(MODEL_TIMEOUT) $< --color=off > $<.log 2>&1
	grep -A2 'error trace for the error' $<.log | grep -q '^[[:space:]]*deadlock$$'
	grep -A2 'State Space Explored' $<.log
