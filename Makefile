# Sualocin-LRE build: bench, models, flow stages and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tests/tests.mk
include model/model.mk
include flow/flow.mk
include checks/checks.mk

SIGNOFF_CONFIG := signoff/lre.toml

.PHONY: help test signoff-function signoff-early signoff

help:
	@echo "make test             CI: .ci/run"
	@echo "make bench            testbench runs in Verilator"
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make model            Murphi model checks (outside CI)"
	@echo "make place            flow through global placement"
	@echo "make signoff          layout rebuilt to GDS, sign-off, own checks and hand-off views"
	@echo "make handoff          GDS, LEF, Liberty, netlists, SPEF and SDC of the final layout in build/handoff"

test:
	bash .ci/run

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place/lre.odb --out build/signoff-early

# The whole sign-off run, every own check and the hand-off views, each to the end whatever the one before gave. The
# sign-off run goes on in the background while the own checks and the hand-off views follow one another beside it,
# since neither side reads what the other writes. The make exits with a failure if any of them failed. Logs are in
# build/checks. SIGNOFF_FLAGS=--record renews runs/signoff.csv, the figures that the record check holds later runs to.
# The sub-makes go through SIGNOFF_MAKE, not $(MAKE) itself, so that make -n signoff prints the recipe and starts
# nothing.
OWN_CHECKS := xcheck scan-check clock-report area-report lane-table lane-trace handoff
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory
signoff: final
	@mkdir -p build/checks
	@rm -f build/checks/*.rc; \
	{ signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/lre > build/checks/signoff.log 2>&1; \
	  echo $$? > build/checks/signoff.rc; } & \
	for check in $(OWN_CHECKS); do \
	  $(SIGNOFF_MAKE) $$check > build/checks/$$check.log 2>&1; echo $$? > build/checks/$$check.rc; \
	done; \
	wait; \
	status=0; \
	cat build/checks/signoff.log; \
	verdict=$$(grep '^SIGNOFF ' build/checks/signoff.log | tail -n 1); \
	if test "$$(cat build/checks/signoff.rc 2>/dev/null)" = 0; then \
	  echo "sign-off lre: $${verdict:-no verdict}"; \
	else \
	  echo "sign-off lre: $${verdict:-no verdict}, FAIL, see build/checks/signoff.log"; status=1; \
	fi; \
	for check in $(OWN_CHECKS); do \
	  if test "$$(cat build/checks/$$check.rc 2>/dev/null)" = 0; then \
	    echo "own check $$check: PASS"; \
	  else \
	    echo "own check $$check: FAIL, see build/checks/$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Committed cases must equal what the generator makes now
.PHONY: check-cases
check-cases:
	rm -rf build/cases-check
	python3 model/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

# Layout picture of the placed design for the README
.PHONY: picture
picture: build/flow/place/lre.odb
	mkdir -p build/picture
	PICTURE_DB=build/flow/place/lre.odb PICTURE_DUMP=build/picture/placed.txt openroad -no_init -exit flow/picture_dump.tcl > build/picture/dump.log
	$${PYTHON_EXE:-python3} flow/picture.py build/picture/placed.txt doc/images/placed.png

# Layout picture of the final layout for the README, 800 px wide: cells by unit, clock tree cells, macros, the pins
# of each edge and the reserved M7 bands
PICTURE_FINAL_DB := build/flow/final/lre.odb
.PHONY: picture-final
picture-final: $(PICTURE_FINAL_DB)
	mkdir -p build/picture
	PICTURE_DB=$(PICTURE_FINAL_DB) PICTURE_DUMP=build/picture/final.txt openroad -no_init -exit flow/picture_dump.tcl \
	  > build/picture/final_dump.log
	$${PYTHON_EXE:-python3} flow/picture_final.py build/picture/final.txt doc/images/final.png 800

# Layout picture of the routed design from its GDS
.PHONY: picture-routed
picture-routed: build/flow/final/lre.odb
	$${PYTHON_EXE:-python3} flow/picture_gds.py build/flow/final/lre.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  doc/images/routed.png
