MODEL_SOURCE ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

# RUNS THAT MUST PASS
# Each run is a model and a list of constant overrides. The pipeline model is
# run in three sizes because no single size that covers every case finishes
# within five minutes.
MODEL_RUNS := messages pipeline pipeline_bank pipeline_chain

messages.source := dws_messages
messages.check := --deadlock-detection off
messages.set :=

pipeline.source := dws_pipeline
pipeline.check := --deadlock-detection stuttering
pipeline.set :=

pipeline_bank.source := dws_pipeline
pipeline_bank.check := --deadlock-detection stuttering
pipeline_bank.set := MAX_RESETS=0 MAX_CHUNKS=4 MAX_BURSTS=1 STREAMS=1 ADDRS=2 ECC_FAULTS=0

pipeline_chain.source := dws_pipeline
pipeline_chain.check := --deadlock-detection stuttering
pipeline_chain.set := MAX_CHUNKS=4 ADDRS=1

# RUNS THAT MUST FAIL
# Each takes back one rule of the design and must give a counterexample.
MODEL_CASES := case_drain case_quarantine case_early_done \
  case_same_cycle_free case_mask case_forwarding case_empty_bank case_headerless case_pipeline_drain

case_drain.source := dws_messages
case_drain.check := --deadlock-detection off
case_drain.set := DRAIN_PULLS=0

case_quarantine.source := dws_messages
case_quarantine.check := --deadlock-detection off
case_quarantine.set := QUARANTINE=0

case_early_done.source := dws_messages
case_early_done.check := --deadlock-detection off
case_early_done.set := FAULTY_HOME=1 EARLY_DONE_RETURNS=0

case_same_cycle_free.source := dws_pipeline
case_same_cycle_free.check := --deadlock-detection stuttering
case_same_cycle_free.set := SAME_CYCLE_FREE=0

case_mask.source := dws_pipeline
case_mask.check := --deadlock-detection stuttering
case_mask.set := MASK_GRANTED=0

case_forwarding.source := dws_pipeline
case_forwarding.check := --deadlock-detection stuttering
case_forwarding.set := FORWARDING=0

case_empty_bank.source := dws_pipeline
case_empty_bank.check := --deadlock-detection stuttering
case_empty_bank.set := $(pipeline_bank.set) STALL_ON_EMPTY_BANK=0

case_headerless.source := dws_pipeline
case_headerless.check := --deadlock-detection stuttering
case_headerless.set := DISCARD_HEADERLESS=0

case_pipeline_drain.source := dws_pipeline
case_pipeline_drain.check := --deadlock-detection stuttering
case_pipeline_drain.set := DRAIN_PULLS=0

# BUILD
# A run's model is the source with its constants replaced; an override that
# names no constant of the source stops the build.
define model_build
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$($(1).source).m
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@
	@for pair in $($(1).set); do \
	  name=$$$${pair%%=*}; value=$$$${pair#*=}; \
	  sed -i "s/^\(  $$$$name:\) [0-9]*;/\1 $$$$value;/" $$@; \
	  grep -q "^  $$$$name: $$$$value;" $$@ || { echo "$(1): no constant $$$$name"; rm -f $$@; exit 1; }; \
	done

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off $($(1).check) --output $$@.c $$<
	$(MODEL_CC) -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_CASES),$(eval $(call model_build,$(run))))

# CHECK
.PHONY: model model-cases

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; status=$$?; \
	  echo "$$run: $$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//'), $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ]; then echo "$$run: FAIL, see $(MODEL_BUILD)/$$run.log"; exit 1; fi; \
	done

model-cases: $(addprefix $(MODEL_BUILD)/,$(MODEL_CASES))
	@for run in $(MODEL_CASES); do \
	  $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; status=$$?; \
	  reason=$$(grep -m1 -E 'Assertion failed|violated|deadlock|read of undefined' $(MODEL_BUILD)/$$run.log | sed 's/\x1b\[[0-9;]*m//g; s/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ]; then echo "$$run: no counterexample"; exit 1; fi; \
	  echo "$$run: $$reason"; \
	done
