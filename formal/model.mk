# Model check of the pair buffer's ordering rules
# The two Murphi models are checked with rumur (Debian package rumur), whose generated C verifier is
# compiled and run here. make model fails on a failed property, on a checker that cannot be built or run,
# and on a run longer than MODEL_LIMIT seconds. make model-broken runs each model on a bad input from
# tests/cases and fails unless the model reports the expected fault. make model-reach shows that the
# cases listed in the models' probes are reached. None of these targets is part of make ci.

MODEL_DIR = $(BUILD)/formal
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_SHARED := DEFINITIONS PROCEDURES RULES

# probes of each model, and the bad inputs with the fault that each must show
MODEL_PROBES_pair_beats := 1 2 3 4 5 6 7 8 9 10
MODEL_PROBES_pair_pipeline := 1 2 3
MODEL_BROKEN := pair_beats:model_expiry_half_circle pair_pipeline:model_own_half_crossed
MODEL_FAULT_model_expiry_half_circle := a completion uses a
MODEL_FAULT_model_own_half_crossed := a completion uses a

.PHONY: model model-shared model-broken model-reach model-pair_beats model-pair_pipeline

model: model-shared model-pair_beats model-pair_pipeline

# Build the verifier of $(1).m into $(MODEL_DIR)/$(2)
define model_build
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(2).c $(1).m > $(MODEL_DIR)/$(2).build.log 2>&1 \
	  || { cat $(MODEL_DIR)/$(2).build.log; echo "model: rumur failed on $(1).m"; exit 1; }
	@$(MODEL_CC) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread >> $(MODEL_DIR)/$(2).build.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/$(2).build.log; echo "model: the verifier of $(1).m does not compile"; exit 1; }
endef

# Run the verifier $(1); leaves its exit code in $(MODEL_DIR)/$(1).rc
define model_run
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; echo $$? > $(MODEL_DIR)/$(1).rc; \
	echo "$$(( $$(date +%s) - start ))" > $(MODEL_DIR)/$(1).seconds
endef

# the text between the shared markers is the same in both models
model-shared:
	@mkdir -p $(MODEL_DIR)
	@for block in $(MODEL_SHARED); do \
	  for m in pair_beats pair_pipeline; do \
	    sed -n "/^-- BEGIN SHARED $$block$$/,/^-- END SHARED $$block$$/p" formal/$$m.m > $(MODEL_DIR)/$$m.$$block; \
	    test -s $(MODEL_DIR)/$$m.$$block || { echo "model: formal/$$m.m has no shared block $$block"; exit 1; }; \
	  done; \
	  cmp -s $(MODEL_DIR)/pair_beats.$$block $(MODEL_DIR)/pair_pipeline.$$block \
	    || { echo "model: the shared block $$block differs between the two models"; exit 1; }; \
	done
	@echo "model: shared blocks $(MODEL_SHARED) are the same in both models"

model-pair_beats model-pair_pipeline: model-%: model-shared
	$(call model_build,formal/$*,$*)
	$(call model_run,$*)
	@rc=$$(cat $(MODEL_DIR)/$*.rc); \
	if [ $$rc -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  sed -n '/error trace for/,$$p' $(MODEL_DIR)/$*.log | head -200; echo "model: $* failed (exit $$rc), see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/model: $* passed, /"

# each bad input must make its model fail with the expected fault, within the time limit
model-broken: model-shared
	@for entry in $(MODEL_BROKEN); do \
	  m=$${entry%%:*}; case=$${entry##*:}; \
	  sed -f tests/cases/$$case.sed formal/$$m.m > $(MODEL_DIR)/$$case.m; \
	  if cmp -s formal/$$m.m $(MODEL_DIR)/$$case.m; then echo "model: tests/cases/$$case.sed changes nothing"; exit 1; fi; \
	  $(MAKE) --no-print-directory model-expect-fault CASE=$$case || exit 1; \
	done
	@echo "model: every bad input failed as expected"

model-expect-fault:
	$(call model_build,$(MODEL_DIR)/$(CASE),$(CASE))
	$(call model_run,$(CASE))
	@rc=$$(cat $(MODEL_DIR)/$(CASE).rc); \
	if [ $$rc -eq 124 ]; then echo "model: $(CASE) ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "model: $(CASE) passed, but it must fail"; exit 1; fi; \
	grep -F -q 'Assertion failed' $(MODEL_DIR)/$(CASE).log && grep -F -q '$(MODEL_FAULT_$(CASE))' $(MODEL_DIR)/$(CASE).log \
	  || { tail -30 $(MODEL_DIR)/$(CASE).log; echo "model: $(CASE) failed, but not with the expected fault"; exit 1; }; \
	echo "model: $(CASE) failed as expected, trace of $$(grep -c ' fired\.$$' $(MODEL_DIR)/$(CASE).log) steps:$$(grep -F 'Assertion failed' $(MODEL_DIR)/$(CASE).log | head -1 | sed 's/.*Assertion failed:[^:]*:[^:]*://')"

# each probe must fail, which shows that its case is reached
model-reach: model-shared
	@for probe in $(foreach m,pair_beats pair_pipeline,$(addprefix $(m).probe,$(MODEL_PROBES_$(m)))); do \
	  sed "s/^  PROBE: 0;/  PROBE: $${probe##*.probe};/" formal/$${probe%%.*}.m > $(MODEL_DIR)/$$probe.m; \
	  $(MAKE) --no-print-directory model-expect-fault CASE=$$probe MODEL_FAULT_$$probe="probe $${probe##*.probe}" || exit 1; \
	done
	@echo "model: every probe is reached"

.PHONY: model-expect-fault
