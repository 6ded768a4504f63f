# Formal proofs

FORMAL_WORK ?= $(BUILD)/formal

# The changed link copy wraps at 210, the mutant under proof. Plant 0 or 207 to see the proof fail.
LINK_WRAP ?= 210

.PHONY: formal formal-link

formal: formal-link

# Prove the fragment link unchanged when its word base wraps at LINK_WRAP in place of 208
formal-link:
	$(PYTHON) formal/prove_link.py --wrap $(LINK_WRAP) --work $(FORMAL_WORK)/link_$(LINK_WRAP)
