# Grade check: the grade script against the kit's own derates and transition limits

.PHONY: check-grade test-check-grade

# The flow's slow corner: WC NLDM views of LVT and SLVT, and the SRAMs
GRADE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GRADE_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(GRADE_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(GRADE_LIB_DIR)/fakeram_256x128.lib $(GRADE_LIB_DIR)/fakeram7_64x256.lib
GRADE_NETLIST ?= $(FLOW_DIR)/synth/ncs.v

# grade_check MODE, GRADE: the check in one mode, with the grade script GRADE over that mode's SDC
grade_check = NETLIST=$(GRADE_NETLIST) LIBS='$(GRADE_LIBS)' SDC=constraints/ncs_$(1).sdc GRADE=$(2) MODE=$(1) \
  OUT=$(SCRIPTS_OUT)/grade sta -no_init -no_splash -exit scripts/check_grade.tcl

check-grade: $(GRADE_NETLIST)
	@status=0; \
	$(call grade_check,func,constraints/ncs_grade.tcl) || status=1; \
	$(call grade_check,shift,constraints/ncs_grade.tcl) || status=1; \
	exit $$status

# The check must fail on a grade that gives the SRAMs the global late factor, below their own, and
# on one that leaves the aging off the clock paths, each made from the grade script at test time
test-check-grade: $(GRADE_NETLIST)
	@mkdir -p $(SCRIPTS_OUT)/tests
	sed -f tests/cases/check_grade_bad/loosen.sed constraints/ncs_grade.tcl > $(SCRIPTS_OUT)/tests/check_grade_bad.tcl
	sed -f tests/cases/check_grade_clock_plain/plain.sed constraints/ncs_grade.tcl > $(SCRIPTS_OUT)/tests/check_grade_clock_plain.tcl
	@for case in bad clock_plain; do \
	  if cmp -s constraints/ncs_grade.tcl $(SCRIPTS_OUT)/tests/check_grade_$$case.tcl; then \
	    echo "the edit of check_grade_$$case changed nothing in the grade script"; exit 1; fi; \
	done
	$(call expect_failure,check_grade_bad,$(call grade_check,func,$(SCRIPTS_OUT)/tests/check_grade_bad.tcl))
	$(call expect_failure,check_grade_clock_plain,$(call grade_check,func,$(SCRIPTS_OUT)/tests/check_grade_clock_plain.tcl))
