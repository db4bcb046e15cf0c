# Murphi models

MODEL_BUILD = build/model
MODEL_TIMEOUT = 300
MODEL_FAULT_TIMEOUT = 600
MODEL_RUMUR = rumur --threads 2 --deadlock-detection off
MODEL_CC = cc -O2 -mcx16
MODEL_PROGRESS = awk '!/states explored in|further liveness constraints/ || ++n % 50 == 0 { print; fflush() }'

.PHONY: model model-faults

# Partner 1 with two buffers and no frames of its own, so that an R_RDY can meet
# a SOF while the engine already holds credit
MODEL_WIDE = -e 's/^  PARTNER_BUFFERS: 1;/  PARTNER_BUFFERS: 2;/' -e 's/^  PARTNER_FRAMES: 1;/  PARTNER_FRAMES: 0;/'

# Translate and compile
$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/loop_circuit_wide.m: model/loop_circuit.m
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_WIDE) $< > $@
	grep -q '^  PARTNER_BUFFERS: 2;' $@
	grep -q '^  PARTNER_FRAMES: 0;' $@

$(MODEL_BUILD)/loop_circuit_wide.c: $(MODEL_BUILD)/loop_circuit_wide.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Each model must finish within the time-out and report no error
model: $(MODEL_BUILD)/loop_circuit $(MODEL_BUILD)/loop_circuit_wide $(MODEL_BUILD)/exchange_cache
	@set -o pipefail; for m in loop_circuit loop_circuit_wide exchange_cache; do \
	    echo "model: checking $$m (time-out $(MODEL_TIMEOUT) s)"; \
	    start=$$(date +%s); \
	    if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$m 2>&1 | tee $(MODEL_BUILD)/$$m.log | $(MODEL_PROGRESS); then \
	        echo "model: $$m FAILED (error found, crash or time-out)"; exit 1; \
	    fi; \
	    grep -q "No error found" $(MODEL_BUILD)/$$m.log || { echo "model: $$m FAILED (no result line)"; exit 1; }; \
	    echo "model: $$m passed in $$(( $$(date +%s) - start )) s"; \
	done

# Fault runs: each switch breaks one rule and the model must stop with the given error
# (arguments: model, switch, error text, extra size changes)
define MODEL_FAULT
.PHONY: model-fault-$(2)
model-faults: model-fault-$(2)
model-fault-$(2): model/$(1).m
	mkdir -p $(MODEL_BUILD)/faults
	sed -e 's/^  $(2): false;/  $(2): true;/' $(4) model/$(1).m > $(MODEL_BUILD)/faults/$(2).m
	grep -q '^  $(2): true;' $(MODEL_BUILD)/faults/$(2).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/faults/$(2).c $(MODEL_BUILD)/faults/$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/faults/$(2) $(MODEL_BUILD)/faults/$(2).c -lpthread
	@echo "model-faults: $(1) with $(2) must fail with: $(3)"
	@set -o pipefail; timeout $(MODEL_FAULT_TIMEOUT) $(MODEL_BUILD)/faults/$(2) 2>&1 \
	    | tee $(MODEL_BUILD)/faults/$(2).log | $(MODEL_PROGRESS); \
	    status=$$$$?; \
	    if [ $$$$status -ne 1 ]; then echo "model-faults: $(2) did not fail as it must (exit $$$$status)"; exit 1; fi
	grep -F '$(3)' $(MODEL_BUILD)/faults/$(2).log
	@echo "model-faults: $(2) failed, as it must"
endef

$(eval $(call MODEL_FAULT,loop_circuit,BUG_OPEN_ALL_BUFFERS,promised never exceeds free buffers))
$(eval $(call MODEL_FAULT,loop_circuit,BUG_KEEP_CREDIT,transmit credit matches R_RDYs received less frames sent))
$(eval $(call MODEL_FAULT,loop_circuit,BUG_PROMISED_AT_CLS,frame arrived without credit))
$(eval $(call MODEL_FAULT,loop_circuit,BUG_HANDOVER_POP,every command ahead of the head has been sent))
$(eval $(call MODEL_FAULT,loop_circuit,BUG_CLS_CROSSING,CLS before the engine))
$(eval $(call MODEL_FAULT,loop_circuit,BUG_CREDIT_SAME_CYCLE,transmit credit matches R_RDYs received less frames sent,$(MODEL_WIDE)))
$(eval $(call MODEL_FAULT,exchange_cache,BUG_NO_BUSY,the table holds the current value))
$(eval $(call MODEL_FAULT,exchange_cache,BUG_NO_FETCH_LOCK,the cache holds the current value))
$(eval $(call MODEL_FAULT,exchange_cache,BUG_NO_CAPTURE,register read returns half old and half new))
$(eval $(call MODEL_FAULT,exchange_cache,BUG_LOCK_AFTER_BUSY,every request and access completes))
