LPS_BACKEND_DESIGN := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LPS_BACKEND_DESIGN)config.mk
include $(LPS_BACKEND_DESIGN)backend_config.mk
