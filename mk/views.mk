# LEF abstract and Liberty views of the routed macro, their check against the
# macro, and the seam of two abutted instances
VIEWS ?= build/views
VIEWS_DB ?= $(FINAL).odb
VIEWS_SPEF ?= $(FINAL).spef
VIEWS_NETLIST ?= $(FINAL).v
VIEWS_CORNERS := ss tt ff
VIEWS_SDC := constraints/norfork_rpt_views.sdc constraints/norfork_rpt_func.sdc
VIEWS_LEF := $(VIEWS)/$(TOP).lef
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)

# views under check, the specification's outline and the tolerance (ps)
VIEWS_CHECKED ?= $(VIEWS)
VIEWS_OUTLINE ?= 251.964 181.440
VIEWS_TOLERANCE ?= 5

# skew allowed between the clock pins of two abutted instances (ps)
SEAM_SKEW ?= 8

.PHONY: views views_check seam_check

# Each corner is written by a run of its own, one after another.
.NOTPARALLEL: views views_check seam_check lef_pins

views: $(VIEWS_LEF) $(VIEWS_LIBS)

$(VIEWS_LEF): $(VIEWS_DB) flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_VIEW=lef VIEWS_OUT=$@ \
	  $(LAYOUT_CHECKS) flow/views.tcl > $(VIEWS)/logs/lef.log 2>&1 || (tail -20 $(VIEWS)/logs/lef.log; exit 1)

$(VIEWS)/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) flow/views.tcl flow/settings.tcl $(VIEWS_SDC)
	@mkdir -p $(VIEWS)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_VIEW=$* VIEWS_OUT=$@ \
	  $(LAYOUT_CHECKS) flow/views.tcl > $(VIEWS)/logs/$*.log 2>&1 || (tail -20 $(VIEWS)/logs/$*.log; exit 1)

views_check: $(VIEWS_CHECKED)/$(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKED)/$(TOP)_$(corner).lib) \
  $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_NETLIST) scripts/check_views.tcl $(VIEWS_SDC)
	@mkdir -p $(VIEWS_CHECKED)/check
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  for step in flat model; do \
	    log=$(VIEWS_CHECKED)/check/$${step}_$$corner.log; \
	    VIEWS_CHECK_STEP=$$step VIEWS_CORNER=$$corner VIEWS_CHECK_DIR=$(VIEWS_CHECKED)/check \
	      VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_NETLIST=$(VIEWS_NETLIST) \
	      VIEWS_LEF=$(VIEWS_CHECKED)/$(TOP).lef VIEWS_LIB=$(VIEWS_CHECKED)/$(TOP)_$$corner.lib \
	      VIEWS_OUTLINE="$(VIEWS_OUTLINE)" VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	      $(LAYOUT_CHECKS) scripts/check_views.tcl > $$log 2>&1 || failed=1; \
	    grep "^views_check" $$log || tail -5 $$log; \
	    grep -Eq "^views_check: [a-z]+ (PASS|FAIL) on |flat figures of" $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

seam_check: $(VIEWS_CHECKED)/$(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKED)/$(TOP)_$(corner).lib) \
  scripts/check_seam.tcl constraints/norfork_rpt_seam.sdc
	@mkdir -p $(VIEWS_CHECKED)/seam
	@failed=0; \
	for part in geometry $(VIEWS_CORNERS); do \
	  log=$(VIEWS_CHECKED)/seam/$$part.log; \
	  SEAM_PART=$$part SEAM_DIR=$(VIEWS_CHECKED)/seam SEAM_SKEW=$(SEAM_SKEW) \
	    VIEWS_LEF=$(VIEWS_CHECKED)/$(TOP).lef VIEWS_LIB=$(VIEWS_CHECKED)/$(TOP)_$$part.lib \
	    $(LAYOUT_CHECKS) scripts/check_seam.tcl > $$log 2>&1 || failed=1; \
	  grep "^seam_check" $$log || tail -5 $$log; \
	  grep -Eq "^seam_check: [a-z]+ (PASS|FAIL) on " $$log || failed=1; \
	done; \
	exit $$failed

# The pins of the abstract against the pin record of release 1.0, and once
# against a copy with the first pin shape moved, which must fail.
LEF_PIN_RECORD := runs/release_1_0_pins.json

.PHONY: lef_pins

lef_pins: $(VIEWS_CHECKED)/$(TOP).lef $(LEF_PIN_RECORD) scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(LEF_PIN_RECORD) $(VIEWS_CHECKED)/$(TOP).lef
	@mkdir -p $(VIEWS_CHECKED)/pins
	sed '0,/RECT  *[0-9.-]* /s//RECT 0.001 /' $(VIEWS_CHECKED)/$(TOP).lef > $(VIEWS_CHECKED)/pins/moved_pin.lef
	@if python3 scripts/compare_lef_pins.py $(LEF_PIN_RECORD) $(VIEWS_CHECKED)/pins/moved_pin.lef; then \
	  echo "lef_pins: a moved pin shape was not caught"; exit 1; \
	else echo "lef_pins: a moved pin shape fails as it must"; fi
