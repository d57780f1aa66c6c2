SIGNOFF_CONFIG := signoff/tdcp.toml
SIGNOFF_OUT := build/signoff
REVS := base final

.PHONY: bench mutants early solve-bound busy ci

# the testbench on the RTL, with coverage and mutants, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench-$(REV)

mutants:
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --only mutants --out $(SIGNOFF_OUT)/mutants-$(REV)

# constraints and taps on the placed layout
early: $(BUILD)/place/tdcp_placed.def
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --early $< --out $(SIGNOFF_OUT)/early-$(REV)

# the testbench at 20 and 24 channels, from a copy of the package, against the solve bound; every
# size runs before the target fails, so that all figures are printed
SOLVE_BOUND ?= 1000
SOLVE_CHANNELS ?= 20 24

solve-bound:
	@status=0; \
	for rev in $(REVS); do \
	  for channels in $(SOLVE_CHANNELS); do \
	    SIM_RUN="$(simulate_top)" sh tests/solve_bound/run.sh build/solve_bound/$$rev-$$channels $$rev $$channels \
	      $(SOLVE_BOUND) || status=1; \
	  done; \
	done; \
	exit $$status

# busy cycles of each function of the solver and the loop engine in every accepted epoch, from the
# workload and integrity runs at 20 channels with a probe bound into the block
BUSY_CHANNELS ?= 20
BUSY_TESTS := workload integrity

busy:
	@status=0; \
	for rev in $(REVS); do \
	  SIM_RUN="$(simulate_top)" sh tests/busy/run.sh build/busy/$$rev-$(BUSY_CHANNELS) $$rev $(BUSY_CHANNELS) \
	    $(BUSY_TESTS) || status=1; \
	done; \
	python3 scripts/busy_table.py $(foreach rev,$(REVS),$(foreach test,$(BUSY_TESTS),\
	  $(rev)-$(test)=build/busy/$(rev)-$(BUSY_CHANNELS)/$(test).log)) || status=1; \
	exit $$status

# every check of continuous integration, for both revisions
ci:
	sh scripts/ci.sh $(REVS)
