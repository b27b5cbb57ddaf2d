# datca-wpe build
# build/ may be a link to a cache folder; every result is rebuilt from committed files.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all help
all: place

include tb/bench.mk
include model/model.mk
include flow/synth.mk
include flow/pnr.mk

help:
	@echo "targets: bench model synth floorplan place signoff-early ci"
