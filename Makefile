# marmande-pqs block build
#
# Each stage writes under build/ and keeps its database, so a later stage
# restarts from the one before it.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

help:
	@echo "targets: model vectors bench lint fourstate synth floorplan place ci-flow early check-floorplan signoff"

-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk

.PHONY: help
