# Speed grade of the sign-off and of the reports: 120 (clk 8.333 ns) or 133 (clk 7.5 ns)

GRADE ?= 120
GRADES = 120 133
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)', one of $(GRADES) wanted)
endif

GRADE_SUFFIX = $(if $(filter 133,$(GRADE)),_133)
SIGNOFF_NAME = trancoso_tmu$(GRADE_SUFFIX)
SIGNOFF_DIR = build/signoff/$(SIGNOFF_NAME)
