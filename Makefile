# ------------------------------------------------------------------
# Makefile: build, test and sign-off targets of the engine
# ------------------------------------------------------------------

BUILD ?= build

include tools/tools.mk

.PHONY: all test

all: test
