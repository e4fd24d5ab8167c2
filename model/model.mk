# keep the including makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_THREADS := 8
RUMUR := rumur
RUMUR_FLAGS = --colour off --threads $(MODEL_THREADS)
MODEL_CFLAGS := -O2 -mcx16

MODEL_PASS := wheel wheel_one_way wheel_b0 ledger
MODEL_FAIL := wheel_horizon_62 ledger_no_read_edge_forward

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

$(MODEL_BUILD):
	mkdir -p $@

# configurations, each a copy of a model with its constants changed
define model_variant
sed $(1) $< > $@.tmp
if cmp -s $< $@.tmp; then echo "$@: no constant changed"; exit 1; fi
mv $@.tmp $@
endef

$(MODEL_BUILD)/wheel.m: model/wheel.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/wheel_one_way.m: model/wheel.m | $(MODEL_BUILD)
	$(call model_variant,-e 's/^  WAYS : 2;/  WAYS : 1;/')

# the trim stage changes only the wait at the place stage, so two outputs suffice here
$(MODEL_BUILD)/wheel_b0.m: model/wheel.m | $(MODEL_BUILD)
	$(call model_variant,-e 's/^  TRIM_MAX : 0;/  TRIM_MAX : 3;/' -e 's/^  OUTPUTS : 3;/  OUTPUTS : 2;/')

$(MODEL_BUILD)/wheel_horizon_62.m: model/wheel.m | $(MODEL_BUILD)
	$(call model_variant,-e 's/^  HORIZON : SLOTS - 3;/  HORIZON : SLOTS - 2;/')

$(MODEL_BUILD)/ledger.m: model/ledger.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/ledger_no_read_edge_forward.m: model/ledger.m | $(MODEL_BUILD)
	$(call model_variant,-e 's/^  FORWARD_READ_EDGE : 1;/  FORWARD_READ_EDGE : 0;/')

# verifier
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a configuration that must hold
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	echo "$*: $$(tail -n 1 $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')" | tee $@

# a configuration that must fail, with the failure named here; one thread
# gives the shortest trace, and the same one on every run
$(MODEL_FAIL:%=$(MODEL_BUILD)/%.c): MODEL_THREADS := 1
MODEL_FAILURE_wheel_horizon_62 := slot-full drop of a flit that fits
MODEL_FAILURE_ledger_no_read_edge_forward := memory matches the reference

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	rm -f $@
	if ./$< > $(MODEL_BUILD)/$*.log 2>&1; then echo "$*: no counterexample"; exit 1; fi
	grep -q "$(MODEL_FAILURE_$*)" $(MODEL_BUILD)/$*.log || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	echo "$*: counterexample as expected ($(MODEL_FAILURE_$*)), trace in $(MODEL_BUILD)/$*.log" | tee $@

.DEFAULT_GOAL := $(model_default_goal)
