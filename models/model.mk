# Murphi models of the page lifecycle and the pin-table pipeline

MODEL_DIR    ?= models
BUILD        ?= build/models
MODEL_BUILD  ?= $(BUILD)
MODEL_LIMIT  ?= 300
RUMUR        ?= rumur
RUMUR_FLAGS  ?= --deadlock-detection=stuck
MODEL_CC     ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODELS := page_lifecycle pin_pipeline

.PHONY: model model-clean
model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MODEL_BUILD)/planted.pass

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only if the verifier exits 0 inside the limit and says so
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi
	touch $@

# Each planted fault must be caught with the named message. The verifier runs on several
# threads and stops at the first error it meets, so a fault that breaks the pin count may
# be caught by any of the three pin checks, and a fault in the extractor's end address by
# either read check.
PLANTED = \
  "pin_pipeline|INTERLOCK: true;|INTERLOCK: false;|slot freed while pinned\|release of a zero pin count\|pin count matches owners" \
  "page_lifecycle|PIN_CHECK: true;|PIN_CHECK: false;|pinned requests are ahead of the reclaimer" \
  "page_lifecycle|extractor[e].finish := finish;|extractor[e].finish := (finish + 1) % ADDRESSES;|read of a freed or unwritten word\|read of a word that is not yet readable"

$(MODEL_BUILD)/planted.pass: $(MODELS:%=$(MODEL_DIR)/%.m)
	mkdir -p $(MODEL_BUILD)/planted
	rm -f $@
	number=0; \
	for fault in $(PLANTED); do \
	  number=$$((number + 1)); \
	  model=$${fault%%|*}; rest=$${fault#*|}; \
	  find=$${rest%%|*}; rest=$${rest#*|}; \
	  replace=$${rest%%|*}; expect=$${rest#*|}; \
	  work=$(MODEL_BUILD)/planted/fault$$number; \
	  FIND="$$find" REPLACE="$$replace" python3 -c 'import os,sys; s=open(sys.argv[1]).read(); f=os.environ["FIND"]; assert s.count(f)==1, "planted fault does not apply"; open(sys.argv[2],"w").write(s.replace(f,os.environ["REPLACE"]))' \
	    $(MODEL_DIR)/$$model.m $$work.m || exit 1; \
	  $(RUMUR) $(RUMUR_FLAGS) $$work.m --output $$work.c > /dev/null || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$work.bin $$work.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $$work.bin > $$work.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$expect" $$work.log; then \
	    echo "planted fault $$number in $$model: caught ($$expect)"; \
	  else \
	    echo "planted fault $$number in $$model: NOT caught (exit $$status)"; exit 1; \
	  fi; \
	done
	touch $@

model-clean:
	rm -rf $(MODEL_BUILD)
