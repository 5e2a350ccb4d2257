.DEFAULT_GOAL := help

BUILD := build
export BUILD

include flow/synth.mk
include flow/pnr.mk
include model/murphi.mk
include tb/bench.mk
include flow/checks.mk
include flow/backend.mk
include flow/ci.mk
include flow/signoff.mk
include flow/views.mk
include flow/paths.mk
include flow/picture.mk
include tests/formal/formal.mk
include eco/eco.mk

help:
	@echo "make bench      testbench runs on the RTL (Verilator)"
	@echo "make synth      synthesis to build/synth"
	@echo "make place      floorplan, power grid, scan and placement"
	@echo "make final      clock tree, routing, repair after extraction, GDS and SPEF"
	@echo "make signoff    release 1.1: release 1.0's database, the guard range ECO, and the signoff command"
	@echo "                and the project's own checks on the ECO's database"
	@echo "make signoff-1.0  release 1.0: the signoff command and the own checks on release 1.0's final database"
	@echo "make eco-src    the patched copy of the sources (release 1.0 with eco/*.patch) in build/eco/src"
	@echo "make eco-layout the guard range ECO on release 1.0's final database, in build/eco/pnr"
	@echo "make eco-views  hand-off views of release 1.1 in build/eco/views"
	@echo "make views      hand-off views (LEF, Liberty, netlist, SPEF, GDS, SDC) of release 1.0 in build/views"
	@echo "make paths      worst setup and hold slack by path group on the final database"
	@echo "make ci         the checks that CI runs"
	@echo "make model      Murphi models (outside CI)"
	@echo "make formal     proofs of the core register handshake and mutant survivors (outside CI)"

.PHONY: help
