# -----------------------------------------------------------------------------
# Makefile : Ouessant-LME build, test and sign-off targets
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
ROOT       := $(CURDIR)
BUILD      ?= $(ROOT)/build
THREADS    ?= 8

.PHONY: all help test
all: help

test:
	bash tests/ci.sh

help:
	@echo "make test        bench, lock and early sign-off checks (CI)"
	@echo "make model       protocol and pipeline models"
	@echo "make synth-slice place-slice synth-top place-top"
	@echo "make signoff     every level from a clean checkout"

-include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/checks/checks.mk
