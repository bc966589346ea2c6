# protocol models checked with rumur, outside CI

MODEL_BUILD := build/model
MODEL_SOURCE := model/murphi
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# models that must pass
MODEL_SOURCES := credit pick
MODEL_CHECKS := $(MODEL_SOURCES) pick_rotation

# each variant turns one rule of the protocol off and must fail with the named error
MODEL_VARIANTS := credit_early_return credit_link_kept pick_post_service pick_post_service_slices \
  pick_refill_early pick_one_order

# derived models are their source with constants replaced, each given as name, old value, new value
MODEL_SWITCH_pick_rotation := pick SLICES 2 1 STREAMS 3 4 PER_SLICE 2 4 WEIGHT 1 0 MIXES 0 1 RUNS 6 1
MODEL_SWITCH_credit_early_return := credit PARTNER_WAITS_FOR_LIVE true false
MODEL_SWITCH_credit_link_kept := credit LINK_RESET_WITH_CORE true false
MODEL_SWITCH_pick_post_service := pick POST_SERVICE_RULE false true
MODEL_SWITCH_pick_post_service_slices := pick POST_SERVICE_RULE false true CONTROL_FLITS true false
MODEL_SWITCH_pick_refill_early := pick REFILL_HOLD true false
MODEL_SWITCH_pick_one_order := $(MODEL_SWITCH_pick_rotation) TWO_ORDERS true false

MODEL_EXPECT_credit_early_return := credit return arrives while the block is in reset and is lost
MODEL_EXPECT_credit_link_kept := credit conservation
MODEL_EXPECT_pick_post_service := a pick with an eligible stream serves nobody
MODEL_EXPECT_pick_post_service_slices := a pick with an eligible stream serves nobody
MODEL_EXPECT_pick_refill_early := slot written while its old flit is still unread
MODEL_EXPECT_pick_one_order := slice offer breaks the priority and rotating order

MODEL_DERIVED := $(filter-out $(MODEL_SOURCES),$(MODEL_CHECKS)) $(MODEL_VARIANTS)

.PHONY: model
model: $(MODEL_CHECKS:%=$(MODEL_BUILD)/%.pass) $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.fail)
	@cat $^

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_SOURCES:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	cp $< $@

$(foreach model,$(MODEL_DERIVED),$(eval $(MODEL_BUILD)/$(model).m: $(MODEL_SOURCE)/$(firstword $(MODEL_SWITCH_$(model))).m))

$(MODEL_DERIVED:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: model/model.mk | $(MODEL_BUILD)
	set -- $(MODEL_SWITCH_$*); \
	cp $(MODEL_SOURCE)/$$1.m $@.tmp; \
	shift; \
	while [ $$# -ge 3 ]; do \
	  grep -q "^  $$1: $$2;" $@.tmp || { echo "$@: constant $$1 is not $$2"; exit 1; }; \
	  sed -i "s/^  $$1: $$2;/  $$1: $$3;/" $@.tmp; \
	  shift 3; \
	done; \
	mv $@.tmp $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  tail -n 60 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "model $*: PASS, $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')" > $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log; then \
	  tail -n 60 $(MODEL_BUILD)/$*.log; \
	  echo "model variant $*: did not fail with \"$(MODEL_EXPECT_$*)\" (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "model variant $*: fails as expected, \"$(MODEL_EXPECT_$*)\", trace in $(MODEL_BUILD)/$*.log" > $@
