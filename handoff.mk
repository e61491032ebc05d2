BUILD_ROOT ?= build
OPENROAD ?= openroad -no_init -exit
HANDOFF_CASES = $(BUILD_ROOT)/checks/handoff/cases

.PHONY: check-handoff check-handoff-cases

# the hand-off views in fresh sessions, against the flow, the flat checks and sign-off
check-handoff: handoff
	BUILD_ROOT=$(BUILD_ROOT) OPENROAD="$(OPENROAD)" scripts/check_handoff.sh

# each spoiled copy must fail the check, and on the file that was spoiled
check-handoff-cases: handoff
	BUILD_ROOT=$(BUILD_ROOT) tests/cases/handoff/make_cases.sh $(HANDOFF_CASES)
	status=0; \
	for folder in $(HANDOFF_CASES)/*/; do \
	  name=$$(basename $$folder); \
	  expect=$$(cat $$folder/expect); \
	  env $$(cat $$folder/variables) BUILD_ROOT=$(BUILD_ROOT) OPENROAD="$(OPENROAD)" OUT=$${folder}check \
	    scripts/check_handoff.sh > $${folder}check.log 2>&1; \
	  result=$$?; \
	  if [ $$result = 0 ]; then \
	    echo "$$name: passed, expected a failure"; status=1; \
	  elif [ $$result != 1 ]; then \
	    echo "$$name: exit $$result, expected 1: $$(tail -1 $${folder}check.log)"; status=1; \
	  elif ! grep -qF -- "$$expect" $${folder}check.log; then \
	    echo "$$name: failed, but not on '$$expect': $$(tail -1 $${folder}check.log)"; status=1; \
	  else \
	    echo "$$name: failed as expected: $$(sed -n "/^failures$$/,$$ p" $${folder}check.log | grep -m1 -F -- "$$expect" | sed "s/^ *//")"; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "handoff cases: PASS"; else echo "handoff cases: FAIL"; exit 1; fi
