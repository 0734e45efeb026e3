# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := retry_link rx_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
RUMUR ?= rumur
RUMUR_FLAGS := --value-type int16_t --deadlock-detection off --threads $(MODEL_THREADS)

# Each configuration changes constants of retry_link.m and must pass.
MODEL_CONFIGS := commit_two_losses:SB_LOSSES:2

# Each variant changes constants of retry_link.m and must fail.
MODEL_VARIANTS := commit_late_answer:DEADLINE_ABORT:false commit_no_hold:HOLD:false:SB_LOSSES:2

.PHONY: model model-variants model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: no C compiler ($(CC))" >&2; exit 1; }

# check_model NAME SOURCE: generate, compile and run one verifier
define check_model
	mkdir -p $(MODEL_BUILD); \
	echo "model $(1): generating from $(2)"; \
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(2) \
	  && $(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread \
	  || { echo "model $(1): FAIL, verifier did not build"; exit 1; }; \
	echo "model $(1): checking with $(MODEL_THREADS) threads, limit $(MODEL_TIMEOUT) s"; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, cut at $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): PASS, $$states in $$seconds s"; exit 0; \
	else \
	  reason=$$(grep -h -A2 'error trace for' $(MODEL_BUILD)/$(1).log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  [ -n "$$reason" ] || reason=$$(grep -h 'violated' $(MODEL_BUILD)/$(1).log | head -1 | sed 's/^[[:space:]]*//'); \
	  echo "model $(1): FAIL, $$reason ($$states), trace in $(MODEL_BUILD)/$(1).log"; exit 2; \
	fi
endef

# configure NAME CONSTANT:VALUE...: write retry_link.m with other constants
define configure
	mkdir -p $(MODEL_BUILD); \
	settings=$(2); script=""; \
	while [ -n "$$settings" ]; do \
	  constant=$${settings%%:*}; settings=$${settings#*:}; value=$${settings%%:*}; \
	  case $$settings in *:*) settings=$${settings#*:} ;; *) settings="" ;; esac; \
	  grep -q "^  $$constant: .*;" $(MODEL_DIR)/retry_link.m \
	    || { echo "model $(1): FAIL, constant $$constant not found"; exit 1; }; \
	  script="$$script s/^  $$constant: .*;/  $$constant: $$value;/;"; \
	done; \
	echo "model $(1): retry_link with $(2)"; \
	sed "$$script" $(MODEL_DIR)/retry_link.m > $(MODEL_BUILD)/$(1).m
endef

model: model-tool
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  ( $(call check_model,$$name,$(MODEL_DIR)/$$name.m) ) || failed=$$((failed + 1)); \
	done; \
	for config in $(MODEL_CONFIGS); do \
	  name=$${config%%:*}; \
	  ( $(call configure,$$name,$${config#*:}); $(call check_model,$$name,$(MODEL_BUILD)/$$name.m) ) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "model: $$(( $(words $(MODEL_NAMES) $(MODEL_CONFIGS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-variants: model-tool
	@failed=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; \
	  ( $(call configure,$$name,$${variant#*:}); $(call check_model,$$name,$(MODEL_BUILD)/$$name.m) ); \
	  if [ $$? -eq 2 ]; then \
	    echo "model $$name: counterexample found as expected"; \
	  else \
	    echo "model $$name: FAIL, expected a counterexample"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model variants: $$(( $(words $(MODEL_VARIANTS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
