# Corner-turn protocol models

OUT ?= ../build/cornerturn/formal
LIMIT ?= 300
THREADS ?= 2
RUN ?=
export LIMIT THREADS

.PHONY: all counterexamples clean

# Check every run in runs.txt, or only RUN=name
all:
	@fail=0; \
	while read -r name model settings; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  [ -z "$(RUN)" ] || [ "$(RUN)" = "$$name" ] || continue; \
	  echo "model $$name: checking, limit $(LIMIT) s"; \
	  ./check.sh $(OUT) "$$model" "$$name" "$$settings" < /dev/null || fail=1; \
	done < runs.txt; \
	[ $$fail -eq 0 ] && echo "all model runs passed"

# Turn off one rule at a time in the run that exposes it and require the
# named error. One thread keeps the search order, so the same trace is found
# every time.
counterexamples: THREADS = 1
counterexamples:
	@fail=0; \
	while IFS='|' read -r name switch expect; do \
	  name=$$(echo $$name); switch=$$(echo $$switch); expect=$$(echo $$expect); \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  line=$$(grep "^$$name " runs.txt) || { echo "no run $$name"; fail=1; continue; }; \
	  set -- $$line; model=$$2; shift 2; \
	  echo "variant $$name with $$switch: expecting '$$expect'"; \
	  ./check.sh $(OUT) "$$model" "$$name-$$(echo $$switch | tr ' =' '_-')" "$$* $$switch" "$$expect" \
	    < /dev/null || fail=1; \
	done < counterexamples.txt; \
	[ $$fail -eq 0 ] && echo "all counterexamples found"

clean:
	rm -rf $(OUT)
