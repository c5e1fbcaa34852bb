# Tenerife-SEG block settings for the Makefile

DESIGN_NAME := tenerife_seg
BLOCK_MACROS := fakeram7_2048x39 fakeram7_256x32 fakeram_256x64
# The platform's SRAM macros have no layout, so the GDS leaves them empty.
BLOCK_EMPTY_GDS := fakeram.*
LANES ?= 2
PLACE_DENSITY ?= 0.60
PLACE_SETUP_MARGIN ?= 0
