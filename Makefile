SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SLOTS ?= 96
THREADS ?= 8
export BUILD SLOTS THREADS

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: kit synth floorplan pdn place-global place bench check-floorplan ci"
