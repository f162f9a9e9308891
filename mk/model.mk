MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4

# a verifier exits non-zero on the first error, with its trace in the log
.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).verifier)
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1 || { tail -n 300 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$$name.log; \
	done

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c
