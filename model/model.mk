MODEL_BUILD := build/model
MODEL_THREADS ?= 2
RUMUR_FLAGS := --threads $(MODEL_THREADS) --value-type int32_t --deadlock-detection off

# a configuration is a model with one constant changed
MODEL_CONFIGS := \
	message_protocol_duplicates:message_protocol:DUPLICATES:0:1

# each model and configuration must pass; each variant breaks one rule and must fail with the named error
MODEL_PASS := message_protocol message_protocol_duplicates slot_pipeline
MODEL_FAIL := \
	message_protocol_duplicates:REQUESTS_AFTER_DONE:true:false:a.retransmit.request.for.a.message.that.is.not.open \
	message_protocol:MIN_UNSCHEDULED:1:0:liveness.property \
	message_protocol_duplicates:USES:2:4:a.late.copy.opened.a.slot \
	message_protocol:TRIM_RETURNS_BUDGET:false:true:outstanding.count.equals \
	message_protocol:TAKE_ONLY_PICKED:true:false:outstanding.count.equals \
	slot_pipeline:FORWARD_THREE_AHEAD:true:false:a.header.missed.the.effect

.PHONY: model model-tool

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur is not on PATH (Debian package rumur)"; exit 1; }

model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@cp model/*.m $(MODEL_BUILD)/
	@set -e; for entry in $(MODEL_CONFIGS); do \
	  name=$$(echo $$entry | cut -d: -f1); base=$$(echo $$entry | cut -d: -f2); key=$$(echo $$entry | cut -d: -f3); \
	  good=$$(echo $$entry | cut -d: -f4); new=$$(echo $$entry | cut -d: -f5); \
	  sed "s/^  $$key: $$good;/  $$key: $$new;/" model/$$base.m > $(MODEL_BUILD)/$$name.m; \
	  ! cmp -s model/$$base.m $(MODEL_BUILD)/$$name.m || { echo "model: $$name did not change $$key"; exit 1; }; \
	done
	@set -e; for name in $(MODEL_PASS); do \
	  rumur $(RUMUR_FLAGS) -o $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || true; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "model: $$name FAIL"; exit 1; }; \
	  echo "model: $$name PASS, $$(grep 'states, ' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' ')"; \
	done
	@set -e; for entry in $(MODEL_FAIL); do \
	  name=$$(echo $$entry | cut -d: -f1); key=$$(echo $$entry | cut -d: -f2); \
	  good=$$(echo $$entry | cut -d: -f3); bad=$$(echo $$entry | cut -d: -f4); \
	  expect=$$(echo $$entry | cut -d: -f5 | tr . ' '); variant=$${name}_$$key; \
	  sed "s/^  $$key: $$good;/  $$key: $$bad;/" $(MODEL_BUILD)/$$name.m > $(MODEL_BUILD)/$$variant.m; \
	  ! cmp -s $(MODEL_BUILD)/$$name.m $(MODEL_BUILD)/$$variant.m || { echo "model: $$variant did not change $$key"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) -o $(MODEL_BUILD)/$$variant.c $(MODEL_BUILD)/$$variant.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$variant $(MODEL_BUILD)/$$variant.c -lpthread; \
	  timeout 300 $(MODEL_BUILD)/$$variant > $(MODEL_BUILD)/$$variant.log 2>&1 || true; \
	  grep -q "$$expect" $(MODEL_BUILD)/$$variant.log || { echo "model: $$variant did not fail as expected"; exit 1; }; \
	  echo "model: $$variant fails as expected ($$expect)"; \
	done
