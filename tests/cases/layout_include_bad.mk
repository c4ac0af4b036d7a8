# Layout settings whose base file is missing
include $(dir $(lastword $(MAKEFILE_LIST)))layout_absent.mk

export CORE_TARGET_UTILIZATION = 0.56
