SHELL := /bin/bash
CONFIG := signoff/edprx.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: all ci bench mutants coverage early signoff model vectors unit lint

all: place

include tools/tools.mk
include flow/flow.mk

# landing checks
ci:
	scripts/ci.sh

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

early: $(PLACE_DEF)
	$(SIGNOFF) --early $(PLACE_DEF) --out build/signoff/early

# models outside CI
model:
	$(MAKE) -C murphi

vectors:
	$(MAKE) -f model/Makefile vectors

signoff:
	$(SIGNOFF) --out build/signoff/edprx
