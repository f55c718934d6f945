# the compact derivative's build folder and layout settings, for compact/compact.mk and the top Makefile's
# hand-off and sign-off targets
COMPACT_ROOT ?= build/compact
COMPACT_SETTINGS := compact/settings.tcl
