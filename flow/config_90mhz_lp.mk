include $(dir $(lastword $(MAKEFILE_LIST)))config_90mhz.mk
