# Salalah-PC build
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

help:
	@echo "targets: test cases flow signoff handoff"
