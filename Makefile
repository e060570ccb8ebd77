# Sandalwood-ACS build, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "make ci         checks run on every landing"
	@echo "make model      protocol models (outside CI)"
	@echo "make signoff    rebuild every level from a clean checkout and sign off"

-include model/Makefile.inc
-include flow/flow.mk
-include flow/route.mk
-include flow/eco_route.mk
-include signoff/ci.mk
-include scripts/checks.mk
-include scripts/layout/layout.mk
-include scripts/flat/flat.mk
-include flow/pictures.mk
-include eco/eco.mk

.PHONY: help
