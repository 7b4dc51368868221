# Murphi models of the commit protocol and pipeline

MURPHI_DIR := model/murphi
MURPHI_BUILD ?= $(or $(BUILD),build)/murphi
MURPHI_THREADS ?= 2
MURPHI_SECONDS ?= 300

.PHONY: model model-faults rumur $(MURPHI_BUILD)/commit.log $(MURPHI_BUILD)/commit_two_faults.log $(MURPHI_BUILD)/pipeline.log \
	$(MURPHI_BUILD)/out_reset_guard.log $(MURPHI_BUILD)/out_reset_squelch.log

model: $(MURPHI_BUILD)/commit.log $(MURPHI_BUILD)/commit_two_faults.log $(MURPHI_BUILD)/pipeline.log model-faults

# Install Debian's rumur when this user can, otherwise only check for it
rumur:
	@if ! command -v rumur > /dev/null; then \
	  if [ "$$(id -u)" -eq 0 ] && command -v apt-get > /dev/null; then \
	    echo "model: installing Debian's rumur"; \
	    apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur > /dev/null; \
	  fi; \
	fi
	@command -v rumur > /dev/null || { echo "model: rumur is missing, install Debian's rumur package as root" >&2; exit 1; }
	@echo "model: $$(rumur --version 2>&1 | head -n 1)"

model-faults: $(MURPHI_BUILD)/out_reset_guard.log $(MURPHI_BUILD)/out_reset_squelch.log

# generate, compile and run one verifier; an error, a timeout or a missing
# summary line fails the target
define run_murphi
	@echo "model: checking $(1)"
	rumur --threads $(MURPHI_THREADS) $(2) -o $(MURPHI_BUILD)/$(1).c
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).out 2>&1 || \
	  { tail -n 40 $(MURPHI_BUILD)/$(1).out; echo "model: $(1) failed or ran out of time"; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$(1).out || { echo "model: $(1) gave no result"; exit 1; }
	grep -A2 "State Space Explored" $(MURPHI_BUILD)/$(1).out | tail -n 1
	mv $(MURPHI_BUILD)/$(1).out $@
endef

$(MURPHI_BUILD): | rumur
	mkdir -p $@

$(MURPHI_BUILD)/commit.log: $(MURPHI_DIR)/commit.m | $(MURPHI_BUILD)
	$(call run_murphi,commit,$<)

# Two faults in one run, without the liveness property, whose proof does not
# finish in time at this size.
$(MURPHI_BUILD)/commit_two_faults.m: $(MURPHI_DIR)/commit.m | $(MURPHI_BUILD)
	sed -e 's/^  FAULTS: 1; /  FAULTS: 2; /' -e '/^liveness/,$$d' $< > $@
	grep -q "FAULTS: 2;" $@

$(MURPHI_BUILD)/commit_two_faults.log: $(MURPHI_BUILD)/commit_two_faults.m
	$(call run_murphi,commit_two_faults,$<)

$(MURPHI_BUILD)/pipeline.log: $(MURPHI_DIR)/pipeline.m | $(MURPHI_BUILD)
	$(call run_murphi,pipeline,$<)

# Planted faults of the out reset rule, each of which must give the overflow
# counterexample. A copy that sed leaves unchanged, a verifier that passes or
# runs out of time, or another error fails the target.
OUT_RESET_ERROR := buffers overflow while an out reset holds the lane map

define run_fault
	@echo "model: checking $(1), which must fail"
	cmp -s $(MURPHI_DIR)/commit.m $(MURPHI_BUILD)/$(1).m && { echo "model: $(1).m is the shipped model, the fault was not planted"; exit 1; } || true
	rumur --threads $(MURPHI_THREADS) $(MURPHI_BUILD)/$(1).m -o $(MURPHI_BUILD)/$(1).c
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	status=0; timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).out 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  tail -n 5 $(MURPHI_BUILD)/$(1).out; echo "model: $(1) found no error (status $$status)"; exit 1; fi
	grep -q "$(OUT_RESET_ERROR)" $(MURPHI_BUILD)/$(1).out || \
	  { tail -n 20 $(MURPHI_BUILD)/$(1).out; echo "model: $(1) failed for another reason"; exit 1; }
	grep "^Rule .* fired" $(MURPHI_BUILD)/$(1).out | sed -e 's/^Rule /model: $(1): /' -e 's/ fired\.$$//'
	echo "model: $(1) gave the expected counterexample"
	mv $(MURPHI_BUILD)/$(1).out $@
endef

# Commit allowed while the output side is in reset
$(MURPHI_BUILD)/out_reset_guard.m: $(MURPHI_DIR)/commit.m $(MURPHI_DIR)/model.mk | $(MURPHI_BUILD)
	sed -e 's/!core_reset & !link_reset & !out_reset & !committed/!core_reset \& !link_reset \& !committed/' $(MURPHI_DIR)/commit.m > $@

$(MURPHI_BUILD)/out_reset_guard.log: $(MURPHI_BUILD)/out_reset_guard.m
	$(call run_fault,out_reset_guard)

# Commit awaiting its lane map kept through an out reset
$(MURPHI_BUILD)/out_reset_squelch.m: $(MURPHI_DIR)/commit.m $(MURPHI_DIR)/model.mk | $(MURPHI_BUILD)
	sed -e '/^  if committed & !reading then squelch(); endif;$$/d' $(MURPHI_DIR)/commit.m > $@

$(MURPHI_BUILD)/out_reset_squelch.log: $(MURPHI_BUILD)/out_reset_squelch.m
	$(call run_fault,out_reset_squelch)
