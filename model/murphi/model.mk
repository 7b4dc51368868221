# Murphi models of the commit protocol and pipeline

MURPHI_DIR := model/murphi
MURPHI_BUILD ?= $(or $(BUILD),build)/murphi
MURPHI_THREADS ?= 2
MURPHI_SECONDS ?= 300

.PHONY: model $(MURPHI_BUILD)/commit.log $(MURPHI_BUILD)/commit_two_faults.log $(MURPHI_BUILD)/pipeline.log

model: $(MURPHI_BUILD)/commit.log $(MURPHI_BUILD)/commit_two_faults.log $(MURPHI_BUILD)/pipeline.log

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

$(MURPHI_BUILD):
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
