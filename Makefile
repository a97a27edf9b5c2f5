SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test ci model lane-unit fourstate bench-slice bench-top

all: top-place

# FLOW STAGES
-include flow/*.mk

# OWN TESTS
test:
	bash .ci/run

model:
	$(MAKE) -C model

lane-unit:
	bash tests/unit/combine_lane/run.sh

fourstate:
	bash tests/fourstate/run.sh

# SIGN-OFF
bench-top:
	signoff run signoff/rae.toml --only lock,design,bench --out build/signoff/rae.bench

bench-slice:
	signoff run signoff/rae_slice.toml --only lock,design,bench --out build/signoff/rae_slice.bench

ci:
	bash scripts/ci.sh
