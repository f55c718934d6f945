# speed grade 8533's build folder, func constraints and layout settings, for grade8533/grade.mk and the
# top Makefile's hand-off and sign-off targets
GRADE_ROOT ?= build/8533
GRADE_SDC := constraints/tulip_fbc_8533_func.sdc
GRADE_SETTINGS := grade8533/settings.tcl
