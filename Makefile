# temporal consistency filter
# build/ holds every result; see README.md for the targets

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test help
all: test

include tools/tools.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk
