# Greta-PB: tests, models, flow and sign-off

SHELL := /bin/bash
LEVELS := greta_bank greta_pb
SIGNOFF := signoff

.PHONY: test test-function test-early test-place test-floorplan model signoff handoff clean

# Landing checks: locked limits, design rules, benches and mutants, the bank
# through global placement, early constraint checks and the floorplan targets
test: test-function
	$(MAKE) ABSTRACT_SOURCE=3_place test-place test-early test-floorplan

test-function:
	$(SIGNOFF) run signoff/greta_bank.toml --only $(CI_CHECKS) --out build/ci/greta_bank
	$(SIGNOFF) run signoff/greta_pb.toml --only $(CI_CHECKS) --out build/ci/greta_pb

CI_CHECKS ?= lock,design,bench,coverage,mutants

model:
	$(MAKE) -C model

# Sign-off from a clean checkout: both levels to GDS, the command at each
# level, and the project's own checks. The bank's sign-off runs beside the
# top's flow, and the own checks beside the top's sign-off, once both final
# databases exist; they read nothing that the command writes. The own checks
# run one after another, the gate-level ones first because the IR maps read
# their activity. Every part runs even when an earlier one fails, and the
# target fails if any did. The command runs on a fixed number of cores, so
# that a run repeats, and records its figures in runs/signoff.csv.
SIGNOFF_CORES ?= 4

.PHONY: signoff-greta_bank signoff-greta_pb own-checks
signoff:
	@status=0; \
	$(MAKE) -j 3 -k signoff-greta_bank signoff-greta_pb own-checks || status=1; \
	exit $$status

own-checks: final-greta_bank final-greta_pb
	$(MAKE) -j 1 -k $(OWN_CHECKS)

signoff-greta_bank: final-greta_bank
	$(SIGNOFF) run signoff/greta_bank.toml -j $(SIGNOFF_CORES) --record --out build/signoff/greta_bank

signoff-greta_pb: final-greta_pb
	$(SIGNOFF) run signoff/greta_pb.toml -j $(SIGNOFF_CORES) --record --out build/signoff/greta_pb

# Hand-off views of both levels under build/handoff (scripts/handoff.mk)
handoff: final-greta_bank abstract-greta_bank final-greta_pb
	@$(MAKE) --no-print-directory handoff-views

-include flow/flow.mk
-include scripts/gatesim.mk
-include scripts/layout_checks.mk
-include scripts/handoff.mk

clean:
	rm -rf build/ci
