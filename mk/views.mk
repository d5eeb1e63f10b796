# ------------------------------------------------------------------
# views.mk      Hand-off views and mode reports of the chip
# ------------------------------------------------------------------

VIEWS_PYTHON   ?= $(or $(PYTHON),python3)
VIEWS_VARIANT  ?= $(or $(FLOW_VARIANT),base)
VIEWS_RESULTS  ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/phenakite/$(VIEWS_VARIANT))
VIEWS_SIGNOFF  ?= build/signoff_$(VIEWS_VARIANT)
VIEWS_DIR      ?= build/views
VIEWS_THREADS  ?= 4
VIEWS_DATABASE := $(VIEWS_RESULTS)/6_final.odb

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_MACROS   := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
VIEWS_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    := func bist capture shift

.PHONY: views views-only views-fault mode-reports mode-reports-fault

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Pad and SRAM Liberty suffixes at each sign-off corner
views_pads_slow_1p08V_125C   := slow_1p08V_3p0V_125C
views_pads_typ_1p20V_25C     := typ_1p2V_3p3V_25C
views_pads_fast_1p32V_m40C   := fast_1p32V_3p6V_m40C
views_macros_slow_1p08V_125C := slow_1p08V_125C
views_macros_typ_1p20V_25C   := typ_1p20V_25C
views_macros_fast_1p32V_m40C := fast_1p32V_m55C

# Liberty of one corner, as sign-off reads it
views_libs = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_$(views_pads_$(1)).lib \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lib/$(macro)_$(views_macros_$(1)).lib)

VIEWS_LEFS := $(addprefix $(VIEWS_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lef/$(macro).lef)

VIEWS_MODELS := $(VIEWS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(VIEWS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(VIEWS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(VIEWS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(VIEWS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Mode constraints in the order sign-off reads them
views_sdc = $(addprefix constraints/,$(call mode_sdc,$(1)))

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

VIEWS_LIBERTY     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/phenakite_$(corner).lib)
VIEWS_PARASITICS  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/phenakite_$(corner).spef)
VIEWS_CONSTRAINTS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/phenakite_$(mode).sdc)
VIEWS_FILES       := $(addprefix $(VIEWS_DIR)/phenakite,.gds .lef .v .pg.v) \
                     $(VIEWS_LIBERTY) $(VIEWS_PARASITICS) $(VIEWS_CONSTRAINTS)

# $(1) script, $(2) log stem, $(3) files written, $(4) settings
define views_openroad
	@mkdir -p $(VIEWS_DIR)/logs
	env VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS_DIR) $(4) \
	  openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	  && ! grep -q '^\[ERROR' $(VIEWS_DIR)/logs/$(2).log && grep -q '^VIEWS WRITTEN' $(VIEWS_DIR)/logs/$(2).log \
	  || { tail -5 $(VIEWS_DIR)/logs/$(2).log; rm -f $(3); echo "$(2): see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }
endef

# The views of the last routed run, after the sign-off run has extracted it
views: gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-only

# Each view is opened once by a tool that reads it
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/views_check.py --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
  --lefs $(VIEWS_LEFS) --libs $(call views_libs,typ_1p20V_25C) --models $(VIEWS_MODELS)

views-only: $(VIEWS_FILES)
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(VIEWS_DIR)/check

$(VIEWS_DIR)/phenakite.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/phenakite.lef $(VIEWS_DIR)/phenakite.v $(VIEWS_DIR)/phenakite.pg.v &: $(VIEWS_DATABASE) flow/views.tcl
	$(call views_openroad,flow/views.tcl,database,$(addprefix $(VIEWS_DIR)/phenakite,.lef .v .pg.v))

$(VIEWS_PARASITICS): $(VIEWS_DIR)/phenakite_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Timing model of the func mode at one corner
$(VIEWS_LIBERTY): $(VIEWS_DIR)/phenakite_%.lib: $(VIEWS_DATABASE) $(VIEWS_SIGNOFF)/parasitics/%.spef \
                  $(call views_sdc,func) flow/views_timing.tcl
	$(call views_openroad,flow/views_timing.tcl,model_$*,$@,\
	  VIEWS_LIBS="$(call views_libs,$*)" VIEWS_SDC="$(call views_sdc,func)" \
	  VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef VIEWS_CORNER=$* VIEWS_MODEL=$@)

# Constraints of one mode as the timer holds them on the routed netlist
$(VIEWS_CONSTRAINTS): $(VIEWS_DIR)/phenakite_%.sdc: $(VIEWS_DATABASE) \
                      $(sort $(foreach mode,$(VIEWS_MODES),$(call views_sdc,$(mode)))) flow/views_timing.tcl
	$(call views_openroad,flow/views_timing.tcl,sdc_$*,$@,\
	  VIEWS_LIBS="$(call views_libs,typ_1p20V_25C)" VIEWS_SDC="$(call views_sdc,$*)" VIEWS_CONSTRAINTS=$@)

# The check must reject a Liberty model cut short and a mode without its
# constraints; the other views are linked in unchanged.
VIEWS_FAULT := $(VIEWS_DIR)/fault

views-fault: $(VIEWS_FILES)
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	ln -s $(abspath $(filter-out %_typ_1p20V_25C.lib %_shift.sdc,$(VIEWS_FILES))) $(VIEWS_FAULT)/
	head -c 20000 $(VIEWS_DIR)/phenakite_typ_1p20V_25C.lib > $(VIEWS_FAULT)/phenakite_typ_1p20V_25C.lib
	@if $(VIEWS_CHECK) --views $(VIEWS_FAULT) --work $(VIEWS_FAULT)/check > $(VIEWS_FAULT)/check.txt 2>&1; then \
	  cat $(VIEWS_FAULT)/check.txt; echo "views-fault: the check passed damaged views"; exit 1; fi
	@cat $(VIEWS_FAULT)/check.txt
	@grep -Eq '^FAIL views: 2 of 14 views unread: phenakite_typ_1p20V_25C\.lib .*; phenakite_shift\.sdc missing$$' \
	  $(VIEWS_FAULT)/check.txt || { echo "views-fault: not the expected failure"; exit 1; }
	@echo "views-fault: failed as expected"

# ------------------------------------------------------------------
# Mode reports
# ------------------------------------------------------------------

# Hold and IR reports of func and shift from the sign-off run, written
# into runs/ for the final run and elsewhere while trying
MODE_REPORTS_DIR  ?= runs
MODE_REPORTS_WORK ?= build/mode_reports

mode-reports:
	$(VIEWS_PYTHON) scripts/mode_reports.py --signoff $(VIEWS_SIGNOFF) --database $(VIEWS_DATABASE) \
	  --out $(MODE_REPORTS_DIR) --work $(MODE_REPORTS_WORK)

# A hold report of the shift mode cut short must stop every report
mode-reports-fault:
	rm -rf $(MODE_REPORTS_WORK)/fault && mkdir -p $(MODE_REPORTS_WORK)/fault/signoff
	ln -s $(abspath $(VIEWS_SIGNOFF)/ir $(VIEWS_SIGNOFF)/report.json) $(MODE_REPORTS_WORK)/fault/signoff/
	cp -rs $(abspath $(VIEWS_SIGNOFF)/timing) $(MODE_REPORTS_WORK)/fault/signoff/
	rm $(MODE_REPORTS_WORK)/fault/signoff/timing/shift/fast_1p32V_m40C/hold.rpt
	head -n 40 $(VIEWS_SIGNOFF)/timing/shift/fast_1p32V_m40C/hold.rpt \
	  > $(MODE_REPORTS_WORK)/fault/signoff/timing/shift/fast_1p32V_m40C/hold.rpt
	@if $(VIEWS_PYTHON) scripts/mode_reports.py --signoff $(MODE_REPORTS_WORK)/fault/signoff \
	  --database $(VIEWS_DATABASE) --out $(MODE_REPORTS_WORK)/fault/out --work $(MODE_REPORTS_WORK)/fault/work \
	  > $(MODE_REPORTS_WORK)/fault/report.txt 2>&1; then \
	  cat $(MODE_REPORTS_WORK)/fault/report.txt; echo "mode-reports-fault: reports written from a damaged input"; exit 1; fi
	@cat $(MODE_REPORTS_WORK)/fault/report.txt
	@grep -q '^FAIL mode_reports: .*shift/fast_1p32V_m40C/hold.rpt' $(MODE_REPORTS_WORK)/fault/report.txt && \
	  test ! -e $(MODE_REPORTS_WORK)/fault/out || { echo "mode-reports-fault: not the expected failure"; exit 1; }
	@echo "mode-reports-fault: failed as expected"
