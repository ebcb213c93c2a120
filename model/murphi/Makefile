# ------------------------------------------------------------------
# Makefile: Murphi models, run from the repository root
# ------------------------------------------------------------------

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODEL_DIR   := $(ROOT)/model/murphi
MODEL_BUILD := $(ROOT)/build/murphi

include $(MODEL_DIR)/model.mk
