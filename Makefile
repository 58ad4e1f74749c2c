SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SLOTS ?= 96
THREADS ?= 8
export BUILD SLOTS THREADS

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: kit synth floorplan pdn place-global place cts route-global route final views eco"
	@echo "         bench model check-floorplan check-kit check-m7 scan-shift reset-xprop ci signoff"
