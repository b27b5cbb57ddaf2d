# datca-wpe build
# build/ may be a link to a cache folder; every result is rebuilt from committed files.

SHELL := /bin/bash
BUILD ?= build
# Placement, clock and final stages run at a pinned 3 threads, the count of the runs place-10, cts-10
# and route-6 (the router and the ECO take ROUTE_THREADS, flow/pnr.mk): the placer and the tree's repairs
# give the same result only at the same count.
THREADS ?= 3
export BUILD THREADS

.PHONY: all help
all: place

include tb/bench.mk
include model/model.mk
include flow/synth.mk
include flow/pnr.mk
include flow/final/final.mk
include flow/reports/reports.mk
include tb/scan/scan.mk
include flow/handoff/handoff.mk

help:
	@echo "targets: bench model synth floorplan place cts route eco fix vt close final signoff-early scan-sim reports cells-all handoff signoff"
