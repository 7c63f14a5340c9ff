# MURPHI MODELS
# Needs the rumur package. Each model runs on two threads.
MODEL_OUT := build/model
MODELS := qm_messages qm_port_pipeline
RUMUR_FLAGS := --threads 2

# Deliberately broken copies, each of which must fail
MODEL_BREAK_qm_messages := s/case DROPPED:\n      token := FREE;/case DROPPED:\n      token := HELD;/
MODEL_BREAK_qm_port_pipeline := s/if x = 0 \| queue\[x\]\.key < allocate then/if x != 0 \& queue[x].key < allocate then/

.PHONY: model model-broken
.SECONDARY: $(foreach m,$(MODELS),$(MODEL_OUT)/$(m).c $(MODEL_OUT)/$(m) $(MODEL_OUT)/broken_$(m).m $(MODEL_OUT)/broken_$(m).c $(MODEL_OUT)/broken_$(m))

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .log,$(MODELS)))

$(MODEL_OUT)/%.c: model/%.m
	@mkdir -p $(MODEL_OUT)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_OUT)/%.log: $(MODEL_OUT)/%
	./$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -A 3 "^State Space Explored" $@

model-broken: $(addprefix $(MODEL_OUT)/broken_,$(addsuffix .log,$(MODELS)))

$(MODEL_OUT)/broken_%.m: model/%.m
	@mkdir -p $(MODEL_OUT)
	perl -0pe '$(MODEL_BREAK_$*)' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/broken_%.c: $(MODEL_OUT)/broken_%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/broken_%.log: $(MODEL_OUT)/broken_%
	! ./$< > $@.tmp 2>&1
	mv $@.tmp $@
	@grep -A 2 "error trace for the error" $@
