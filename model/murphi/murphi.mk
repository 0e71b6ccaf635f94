MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_MODELS := messages bank_pipeline

.PHONY: model
model: $(foreach name,$(MURPHI_MODELS),$(MURPHI_BUILD)/$(name).log)

$(MURPHI_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(dir $@)
	rumur --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that runs past five minutes fails, like one that finds an error
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.verifier
	@rm -f $@
	@timeout 300 $< > $@.run 2>&1 || { tail -60 $@.run; echo "model $* failed"; exit 1; }
	@grep -q "No error found" $@.run || { tail -60 $@.run; echo "model $* failed"; exit 1; }
	@mv $@.run $@
	@echo "model $*: $$(grep 'states,' $@ | sed 's/^[[:space:]]*//')"
