# Seafarer-L2PC build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 8

export TMPDIR := /tmp

help:
	@echo "make test      checks that CI runs (lock, design, bench, mutants, flow to placement, early sign-off)"
	@echo "make model     Murphi models of the slot protocol and the bank pipeline"
	@echo "make bank      l2pc_bank to its current last stage"
	@echo "make top       l2pc_top to its current last stage"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
