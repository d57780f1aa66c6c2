SIGNOFF_CONFIG := signoff/tdcp.toml
SIGNOFF_OUT := build/signoff
REVS := base final

.PHONY: bench mutants early ci

# the testbench on the RTL, with coverage and mutants, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench-$(REV)

mutants:
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --only mutants --out $(SIGNOFF_OUT)/mutants-$(REV)

# constraints and taps on the placed layout
early: $(BUILD)/place/tdcp_placed.def
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --early $< --out $(SIGNOFF_OUT)/early-$(REV)

# every check of continuous integration, for both revisions
ci:
	sh scripts/ci.sh $(REVS)
