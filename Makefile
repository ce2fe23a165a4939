# diadem-rsu: checks, flows and sign-off from the repository's root
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: help ci ci-early-chip signoff model cases bench bench-fe bench-chip mutants early scan-shift reset-x \
  check-selftests mutant-proof

help:
	@echo "make ci          what CI runs: model and own-check self-tests, benches, rsu_fe through placement, early sign-off"
	@echo "make bench       sign-off design and bench checks at both levels"
	@echo "make fe-place    rsu_fe through detailed placement (fe-check, fe-timing, fe-early)"
	@echo "make chip-place  rsu_chip through detailed placement on the placed rsu_fe"
	@echo "make cases       regenerate tests/cases and the default coefficients from the model"
	@echo "make signoff     both levels to GDS, signoff at each level, the own checks (hours)"

include flow/common/stages.mk
include flow/Makefile.fe
-include flow/Makefile.chip
include flow/Makefile.checks
include flow/Makefile.views

model:
	python3 model/check_model.py

cases:
	python3 model/gen_coef.py
	python3 model/gen_cases.py

bench-fe:
	signoff run signoff/rsu_fe.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/rsu_fe.bench

bench-chip:
	signoff run signoff/rsu_chip.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/rsu_chip.bench

bench: bench-fe bench-chip

mutants:
	signoff run signoff/rsu_fe.toml --only mutants -j 4 --out build/signoff/rsu_fe.mutants
	signoff run signoff/rsu_chip.toml --only mutants -j 4 --out build/signoff/rsu_chip.mutants

early: fe-early early-chip

# CI: the top synthesized against the placed block's views, and its constraints on that netlist
CI_CHIP_WORK = $(CURDIR)/build/rsu_chip_ci
CI_FE_VIEWS = $(CURDIR)/build/rsu_fe/views_placed
CI_CHIP_ORFS = taskset -c $(CHIP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rsu_chip/config.mk WORK_HOME=$(CI_CHIP_WORK) FLOW_VARIANT=base NUM_CORES=4 \
  FE_VIEWS=$(CI_FE_VIEWS) FE_LEF=$(CI_FE_VIEWS)/rsu_fe.lef

ci-early-chip: fe-views-placed
	$(call stage,rsu_chip_ci,synth,$(CI_CHIP_ORFS) do-yosys-canonicalize do-yosys do-1_synth,\
	  $(CHIP_RTL) flow/common/synth.tcl flow/rsu_chip/config.mk flow/rsu_chip/flow.sdc $(STAMPS)/rsu_fe-views-placed.sha)
	signoff run signoff/rsu_chip.toml --early $(CI_CHIP_WORK)/results/ihp-sg13g2/rsu_chip/base/1_2_yosys.v \
	  -D fe_views=build/rsu_fe/views_placed --out build/signoff/rsu_chip.early-ci

# own checks: scan shift through every chain of the laid-out netlists, four-state reset of the RTL
scan-shift:
	tests/scan_shift/run.sh rsu_fe
	tests/scan_shift/run.sh rsu_chip

reset-x:
	tests/reset_x/run.sh

# unbounded proof for a mutant that the sign-off leaves undecided
mutant-proof:
	tests/mutant_proof/run.sh

# own checks on test inputs that break and keep their rules
check-selftests:
	tests/wide_space/run.sh

ci: model reset-x check-selftests bench fe-place fe-place-check fe-check fe-early ci-early-chip

# the whole sign-off: both levels to GDS, the command at each level, then the own checks
# Every step runs even when one before it fails, so that a failing sign-off
# still leaves the own checks' figures; the target fails if any step did.
signoff: fe-fill fe-views chip-gds views
	@status=0; \
	signoff run signoff/rsu_fe.toml -j 8 || status=1; \
	signoff run signoff/rsu_chip.toml -j 8 || status=1; \
	tests/scan_shift/run.sh rsu_fe || status=1; \
	tests/scan_shift/run.sh rsu_chip || status=1; \
	tests/reset_x/run.sh || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
