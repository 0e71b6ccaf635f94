SHELL := /bin/bash
PYTHON ?= python3

.DEFAULT_GOAL := help

include flow/flow.mk
include model/murphi/murphi.mk

.PHONY: help check vectors four-state model-tests bench-bank bench-top place-bank place-top \
        check-placement-ci check-placement-bad check-placement-top signoff signoff-bank signoff-top images

help:
	@echo "make check          landing checks (what CI runs)"
	@echo "make vectors        regenerate tests/cases from the reference model"
	@echo "make model          Murphi protocol models (outside CI)"
	@echo "make place-bank     tpa_bank to a placed database"
	@echo "make place-top      jadraque_tpa to a placed database"
	@echo "make signoff        both levels from a clean checkout to GDS, then sign-off"

check:
	scripts/ci_checks.sh

vectors:
	$(PYTHON) model/vectors.py

four-state:
	scripts/four_state_reset.sh

model-tests:
	$(PYTHON) -m pytest -q tests

# sign-off on the sources
bench-bank:
	signoff run signoff/tpa_bank.toml --only lock,design,bench --out build/signoff/bench_bank
bench-top:
	signoff run signoff/jadraque_tpa.toml --only lock,design,bench --out build/signoff/bench_top

# placement
place-bank: build/tpa_bank/3_place.odb
place-top: build/jadraque_tpa/3_place.odb

check-placement-ci: build/tpa_bank/3_1_global_place.odb
	DESIGN=tpa_bank ODB=$< $(OPENROAD) scripts/check_placement.tcl
check-placement-bad: build/tpa_bank/3_1_global_place.odb
	DESIGN=tpa_bank ODB=$< EDIT=tests/cases/placement_sram_flipped.tcl $(OPENROAD) scripts/check_placement.tcl

check-placement-top: build/jadraque_tpa/3_place.odb
	DESIGN=jadraque_tpa ODB=$< $(OPENROAD) scripts/check_placement.tcl

images: build/tpa_bank/tpa_bank_placed.png build/jadraque_tpa/jadraque_tpa_placed.png

# full build and sign-off of both levels, partition first
signoff-bank: build/tpa_bank/6_final.odb
	signoff run signoff/tpa_bank.toml
signoff-top: build/jadraque_tpa/6_final.odb signoff-bank
	signoff run signoff/jadraque_tpa.toml
signoff: signoff-top

.DELETE_ON_ERROR:

# pictures for the README, made from the placed databases
runs/jadraque_tpa_placed.png: build/jadraque_tpa/jadraque_tpa_placed.png
	convert $< -resize 520x520 $@
runs/tpa_bank_placed.png: build/tpa_bank/tpa_bank_placed.png
	convert $< -resize 520x520 $@
