# the 1,100 MHz grade: the 1,000 MHz part's settings with the grade's constraints and the changes below
include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE = $(abspath constraints/l2f_bank_1100.sdc)
