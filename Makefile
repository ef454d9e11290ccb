SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test       what CI runs"
	@echo "make model      protocol models (outside CI)"
	@echo "make bench      testbench runs on the RTL"
	@echo "make signoff    every level from a clean checkout, then sign-off"
