# Tenerife-SEG block settings for the Makefile

DESIGN_NAME := tenerife_seg
BLOCK_MACROS := fakeram7_2048x39 fakeram7_256x32 fakeram_256x64
LANES ?= 2
PLACE_DENSITY ?= 0.60
PLACE_SETUP_MARGIN ?= 0
