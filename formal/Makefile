# Ring protocol models

OUT ?= ../build/cornerturn/formal
RUMUR ?= rumur
CC ?= gcc
THREADS ?= 2
LIMIT ?= 300

MODELS := ring port

.PHONY: all counterexamples clean
all: $(MODELS:%=$(OUT)/%.pass)
	@echo "all models passed"

# Build and run each model. A time-out or any error fails the target.
$(OUT)/%.pass: %.m Makefile
	@mkdir -p $(OUT)
	@echo "model $*: generating"
	$(RUMUR) --threads $(THREADS) --output $(OUT)/$*.c $<
	$(CC) -O2 -mcx16 -o $(OUT)/$* $(OUT)/$*.c -lpthread
	@echo "model $*: checking, limit $(LIMIT) s"
	@timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1; rc=$$?; \
	  grep -E "states, |No error found|error trace" $(OUT)/$*.log; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(OUT)/$*.log; then \
	    echo "model $*: FAILED (exit $$rc)"; exit 1; fi
	@touch $@

# Each switch below turns off one rule that the models found necessary.
# The run must end in the named error. The write in the barrier cycle is a
# hazard only with the older, later view of the abandon, so that variant
# sets both switches.
VARIANTS := ring:GATE_CONTEXT:context-valid \
            ring:CLEAN_EMPTY_SKIP:strands \
            ring:MISS_ADVANCES_RING:at_most_two \
            port:WRITE_WITH_POP+VIEW_LATE:overwritten
counterexamples:
	@mkdir -p $(OUT)
	@for v in $(VARIANTS); do \
	  model=$${v%%:*}; rest=$${v#*:}; switch=$${rest%%:*}; expect=$${rest#*:}; \
	  echo "variant $$model $$switch: expecting '$$expect'"; \
	  expect=$$(echo $$expect | tr _ ' '); \
	  cp $$model.m $(OUT)/$$model-$$switch.m; \
	  for one in $$(echo $$switch | tr + ' '); do \
	    case $$one in WRITE_WITH_POP|VIEW_LATE) value=true;; *) value=false;; esac; \
	    sed -i "s/^  $$one: [a-z]*;/  $$one: $$value;/" $(OUT)/$$model-$$switch.m; \
	  done; \
	  $(RUMUR) --threads $(THREADS) --output $(OUT)/$$model-$$switch.c $(OUT)/$$model-$$switch.m >/dev/null || exit 1; \
	  $(CC) -O2 -mcx16 -o $(OUT)/$$model-$$switch $(OUT)/$$model-$$switch.c -lpthread || exit 1; \
	  timeout $(LIMIT) $(OUT)/$$model-$$switch > $(OUT)/$$model-$$switch.log 2>&1; \
	  if grep -q "$$expect" $(OUT)/$$model-$$switch.log; then echo "  found"; \
	  else echo "  NOT FOUND"; exit 1; fi; \
	done
	@echo "all counterexamples found"

clean:
	rm -rf $(OUT)
