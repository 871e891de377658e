# ----------------------------------------------------------------------
# Makefile: brisk_pkf flow from synthesis to GDS and views
# ----------------------------------------------------------------------

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW        := $(ROOT)/flow
BUILD       ?= $(ROOT)/build/flow
DESIGN_JSON ?= $(ROOT)/design.json
CA_DEPTH    ?=
PLACE_QUICK ?= 0

YOSYS       ?= yosys
OPENROAD    ?= openroad
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow

json_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []))')

SOURCES     := $(addprefix $(ROOT)/,$(call json_list,files))
INCLUDES    := $(addprefix $(ROOT)/,$(call json_list,inc))
SETTINGS    := $(FLOW)/settings.tcl $(FLOW)/scripts/setup.tcl
SDC         := $(ROOT)/constraints/brisk_pkf_func.sdc $(ROOT)/constraints/brisk_pkf_shift.sdc

export FLOW_HOME
export FLOW_DIR        = $(FLOW)
export BUILD_DIR       = $(BUILD)
export DESIGN_FILES    = $(SOURCES)
export DESIGN_INCLUDES = $(INCLUDES)
export CA_DEPTH
export PLACE_QUICK
export TMPDIR          = /tmp

# A stage writes its log under logs/ and shows the end of it on failure.
run_openroad = cd $(ROOT) && $(OPENROAD) -no_init -no_splash -exit $(FLOW)/scripts/$(1).tcl \
               > $(BUILD)/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/logs/$(2).log; exit 1)

# Pictures and heat maps need the GUI, which runs without a display.
run_gui = cd $(ROOT) && QT_QPA_PLATFORM=offscreen timeout 7200 $(OPENROAD) -no_init -no_splash -gui $(FLOW)/scripts/$(1).tcl \
          > $(BUILD)/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/logs/$(2).log; exit 1)

# ======================================================================
# Stages
# ======================================================================

.PHONY: all synth scan floorplan pdn place cts route-global route-repair route eco eco-route pdn-eco drc-eco finish gds views final \
        handoff abstract-cases grt image check floorplan-cases ci flow-ci floorplan-check clean

all: final

synth:     $(BUILD)/1_synth.v
scan:      $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_1_cts.odb
route-global: $(BUILD)/5_2_grt.odb
route-repair: $(BUILD)/5_3_route_repair.odb
route:     $(BUILD)/5_3_route.odb
eco:       $(BUILD)/5_4_eco.odb
eco-route: $(BUILD)/5_5_eco_route.odb
pdn-eco:   $(BUILD)/5_6_pdn_eco.odb
drc-eco:   $(BUILD)/5_7_drc_eco.odb
finish:    $(BUILD)/6_final.odb
gds:       $(BUILD)/6_final.gds
final:     gds views

$(BUILD)/lib/.unpacked:
	mkdir -p $(BUILD)/lib $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/images
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib* \
	            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib; do \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) gunzip -c $$file > $(BUILD)/lib/$$name ;; *) cp $$file $(BUILD)/lib/$$name ;; esac; \
	done
	touch $@

$(BUILD)/1_synth.v: $(SOURCES) $(FLOW)/scripts/synth.tcl $(FLOW)/scripts/abc_speed.script $(SETTINGS) \
                    $(BUILD)/lib/.unpacked
	cd $(ROOT) && $(YOSYS) -c $(FLOW)/scripts/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 \
	    || (tail -30 $(BUILD)/logs/1_synth.log; exit 1)

$(BUILD)/1_scan.odb: $(BUILD)/1_synth.v $(FLOW)/scripts/scan_replace.tcl $(SETTINGS)
	$(call run_openroad,scan_replace,1_scan)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_scan.odb $(FLOW)/scripts/floorplan.tcl $(FLOW)/scripts/rules.tcl \
                          $(FLOW)/scripts/channels.tcl $(SETTINGS)
	$(call run_openroad,floorplan,2_floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(FLOW)/scripts/pdn.tcl $(SETTINGS)
	$(call run_openroad,pdn,3_pdn)

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(FLOW)/scripts/place.tcl $(FLOW)/scripts/rules.tcl \
                      $(FLOW)/scripts/checks.tcl $(FLOW)/scripts/channels.tcl $(SETTINGS) $(SDC)
	$(call run_openroad,place,4_place)

$(BUILD)/5_1_cts.odb: $(BUILD)/4_place.odb $(FLOW)/scripts/cts.tcl $(FLOW)/scripts/clock_balance.tcl \
                     $(FLOW)/scripts/scan_chains.tcl $(FLOW)/scripts/rules.tcl $(SETTINGS) $(SDC)
	$(call run_openroad,cts,5_1_cts)

$(BUILD)/5_2_grt.odb: $(BUILD)/5_1_cts.odb $(FLOW)/scripts/global_route.tcl $(FLOW)/scripts/clock_layers.tcl \
                      $(FLOW)/scripts/rules.tcl $(SETTINGS) $(SDC)
	$(call run_openroad,global_route,5_2_grt)

# Repair on the global-route parasitics, then the detailed route
$(BUILD)/5_3_route_repair.odb: $(BUILD)/5_2_grt.odb $(FLOW)/scripts/route_repair.tcl \
                              $(FLOW)/scripts/eco_round.tcl $(FLOW)/scripts/clock_balance.tcl $(FLOW)/scripts/rules.tcl $(SETTINGS) $(SDC)
	$(call run_openroad,route_repair,5_3_route_repair)

$(BUILD)/5_3_route.odb: $(BUILD)/5_3_route_repair.odb $(FLOW)/scripts/detail_route.tcl $(SETTINGS)
	$(call run_openroad,detail_route,5_3_route)

# Setup repair on the extracted routed design by threshold-voltage swaps,
# which keep every cell's place and every wire
$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_route.odb $(FLOW)/scripts/eco.tcl $(FLOW)/scripts/eco_round.tcl \
                     $(FLOW)/scripts/extract.tcl $(FLOW)/scripts/rules.tcl $(SETTINGS) $(SDC)
	$(call run_openroad,eco,5_4_eco)

# Hold buffers and slew repair on the extracted routed design, routed
# again (the router reruns its first pass over the whole die)
$(BUILD)/5_5_eco_route.odb: $(BUILD)/5_4_eco.odb $(FLOW)/scripts/eco_route.tcl $(FLOW)/scripts/eco_round.tcl \
                           $(FLOW)/scripts/extract.tcl $(FLOW)/scripts/rules.tcl $(SETTINGS) $(SDC)
	$(call run_openroad,eco_route,5_5_eco_route)

# More M8 straps for the die's feed points, after routing, since signals
# end at M7
$(BUILD)/5_6_pdn_eco.odb: $(BUILD)/5_5_eco_route.odb $(FLOW)/scripts/pdn_eco.tcl $(SETTINGS)
	$(call run_openroad,pdn_eco,5_6_pdn_eco)

# The nets of listed router-rule markers routed again
$(BUILD)/5_7_drc_eco.odb: $(BUILD)/5_6_pdn_eco.odb $(FLOW)/scripts/drc_eco.tcl $(FLOW)/drc_eco_settings.tcl $(SETTINGS)
	$(call run_openroad,drc_eco,5_7_drc_eco)

$(BUILD)/6_final.odb: $(BUILD)/5_7_drc_eco.odb $(FLOW)/scripts/finish.tcl $(SETTINGS) $(SDC)
	$(call run_openroad,finish,6_final)

# ======================================================================
# GDS
# ======================================================================

# KLayout finds the LEF files relative to the DEF's folder, so the
# technology file is generated there at run time. The SRAM views have
# no layout, and their cells stay empty in the GDS.
KLAYOUT     ?= klayout
KIT         := $(FLOW_HOME)/platforms/asap7
CELL_GDS    := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
CELL_LEFS   := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_64x64.lef

# The DEF is rewritten first, so that KLayout draws every short wire end
# as the database holds it (def_paths.py).
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(FLOW)/scripts/def_paths.py
	mkdir -p $(BUILD)/objects
	$(PYTHON) $(FLOW)/scripts/def_paths.py $(BUILD)/6_final.def $(BUILD)/6_final_stream.def
	cp $(KIT)/lef/asap7_tech_1x_201209.lef $(BUILD)/objects/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(BUILD)/objects/klayout.lyt --lef-files $(BUILD)/objects/klayout_tech.lef $(CELL_LEFS) \
	    --reference-dir $(BUILD) > $(BUILD)/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=brisk_pkf -rd in_def=$(BUILD)/6_final_stream.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/objects/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/logs/6_gds.log 2>&1 || (tail -30 $(BUILD)/logs/6_gds.log; exit 1)
	test -s $@

# ======================================================================
# Hand-off to die integration
# ======================================================================

# The views are built from the final database as it stands, also from a
# folder of symbolic links to another run's files: make never rebuilds a
# stage from here. A stamp of the inputs' names, sizes and times stands
# in for them, so the views follow a new database.
HANDOFF     ?= $(BUILD)/handoff
PARASITICS  ?= $(BUILD)/../signoff/brisk_pkf/parasitics
TOP         := brisk_pkf
CORNERS     := SS TT FF
MODES       := func shift
HANDOFF_IN  := $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.v

export HANDOFF_DIR = $(HANDOFF)

VIEWS       := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pins.csv \
               $(CORNERS:%=$(HANDOFF)/$(TOP)_%.lib) $(MODES:%=$(HANDOFF)/$(TOP)_%.sdc)

views: $(VIEWS)

$(HANDOFF)/.database: FORCE
	@mkdir -p $(HANDOFF) $(BUILD)/logs $(BUILD)/reports
	@stat -L -c '%n %s %Y' $(HANDOFF_IN) > $@.new || (echo "missing final views in $(BUILD)"; rm -f $@.new; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

run_view = cd $(ROOT) && $(1) $(OPENROAD) -no_init -no_splash -exit $(FLOW)/scripts/$(2).tcl \
           > $(BUILD)/logs/$(3).log 2>&1 || (tail -30 $(BUILD)/logs/$(3).log; exit 1)

# One session for each corner and each mode
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/.database $(FLOW)/scripts/views.tcl $(SETTINGS) $(SDC)
	$(call run_view,VIEW_CORNER=$*,views,handoff_liberty_$*)

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/.database $(FLOW)/scripts/views.tcl $(SETTINGS) $(SDC)
	$(call run_view,VIEW_MODE=$*,views,handoff_sdc_$*)

$(HANDOFF)/$(TOP).lef: $(HANDOFF)/.database $(FLOW)/scripts/abstract.tcl $(FLOW)/scripts/rules.tcl $(SETTINGS)
	$(call run_view,,abstract,handoff_lef)
	tail -3 $(BUILD)/logs/handoff_lef.log

$(HANDOFF)/$(TOP)_pins.csv: $(HANDOFF)/.database $(FLOW)/scripts/pin_order.tcl $(SETTINGS)
	$(call run_view,,pin_order,handoff_pins)

$(HANDOFF)/$(TOP).v: $(HANDOFF)/.database
	cp $(BUILD)/6_final.v $@

$(HANDOFF)/$(TOP).gds: $(HANDOFF)/.database
	test -s $(BUILD)/6_final.gds || (echo "no GDS in $(BUILD), run make gds"; exit 1)
	cp $(BUILD)/6_final.gds $@

# Sign-off's extraction of each corner
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/.database
	test -s $(PARASITICS)/$*.spef || (echo "no $* SPEF of the sign-off run in $(PARASITICS)"; exit 1)
	cp $(PARASITICS)/$*.spef $@

# The rule report is kept whatever its verdict, and the hand-off fails
# at its end when the report does.
$(HANDOFF)/rules/final_rules.txt: $(HANDOFF)/.database $(ROOT)/scripts/final_rules.sh $(FLOW)/scripts/final_rules.tcl \
                                  $(FLOW)/final_rules_settings.tcl $(FLOW)/scripts/rules.tcl $(FLOW)/scripts/checks.tcl \
                                  $(FLOW)/scripts/clock_layers.tcl $(SETTINGS) $(SDC)
	cd $(ROOT) && FINAL_RULES_DIR=$(HANDOFF)/rules bash scripts/final_rules.sh $(BUILD)/6_final.odb $(BUILD)/6_final.spef \
	    > $(BUILD)/logs/handoff_rules.log 2>&1; tail -8 $(BUILD)/logs/handoff_rules.log
	test -s $@

# Abstract against the block's own timing at the slow corner
CHECK_FIGURES := $(BUILD)/reports/handoff_check_figures.txt
CHECK_PATHS   := $(BUILD)/reports/handoff_check_paths.txt

$(CHECK_FIGURES): $(HANDOFF)/.database $(FLOW)/scripts/abstract_check.tcl $(SETTINGS) $(SDC)
	$(call run_view,CHECK_FIGURES=$@ CHECK_PATHS=$(CHECK_PATHS),abstract_check,handoff_check)

$(HANDOFF)/abstract_check.txt: $(CHECK_FIGURES) $(HANDOFF)/$(TOP)_SS.lib $(FLOW)/scripts/abstract_check.py
	$(PYTHON) $(FLOW)/scripts/abstract_check.py --liberty $(HANDOFF)/$(TOP)_SS.lib --figures $(CHECK_FIGURES) \
	    --report $@.new
	mv $@.new $@

# Each case gives the check a bad abstract, which it must then fail.
ABSTRACT_CASES := $(wildcard $(ROOT)/tests/cases/abstract_check_*.txt)

abstract-cases: $(CHECK_FIGURES) $(CORNERS:%=$(HANDOFF)/$(TOP)_%.lib)
	@test -n "$(ABSTRACT_CASES)" || (echo "no abstract check case in tests/cases"; exit 1)
	@for case in $(ABSTRACT_CASES); do \
	    name=$$(basename $$case .txt); \
	    corner=$$(sed -n 's/^liberty *//p' $$case); \
	    log=$(BUILD)/logs/$$name.log; \
	    if $(PYTHON) $(FLOW)/scripts/abstract_check.py --liberty $(HANDOFF)/$(TOP)_$$corner.lib \
	        --figures $(CHECK_FIGURES) --report $(BUILD)/reports/$$name.txt > $$log 2>&1; then \
	        echo "$$name: the check passed on a bad input"; exit 1; \
	    fi; \
	    if ! grep -q '^FAIL abstract_check [0-9]' $$log; then \
	        echo "$$name: the check did not run"; tail -5 $$log; exit 1; \
	    fi; \
	    echo "$$name: $$(tail -1 $$log)"; \
	done

HANDOFF_FILES := $(VIEWS) $(HANDOFF)/$(TOP).gds $(CORNERS:%=$(HANDOFF)/$(TOP)_%.spef) \
                 $(HANDOFF)/rules/final_rules.txt $(HANDOFF)/abstract_check.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(FLOW)/scripts/manifest.py
	$(PYTHON) $(FLOW)/scripts/manifest.py --handoff $(HANDOFF) --database $(BUILD)/6_final.odb --repository $(ROOT) \
	    --output $@.new \
	    gds=$(TOP).gds lef=$(TOP).lef netlist=$(TOP).v \
	    $(foreach corner,$(CORNERS),liberty=$(TOP)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),spef=$(TOP)_$(corner).spef=$(PARASITICS)/$(corner).spef) \
	    $(foreach mode,$(MODES),sdc=$(TOP)_$(mode).sdc) \
	    pin-order=$(TOP)_pins.csv rule-report=rules/final_rules.txt abstract-check=abstract_check.txt
	mv $@.new $@

handoff: $(HANDOFF)/MANIFEST.txt
	@grep -q '^final rules: all items passed' $(HANDOFF)/rules/final_rules.txt || \
	    (echo "hand-off built in $(HANDOFF), but the rule report fails:"; \
	     grep '^FAIL' $(HANDOFF)/rules/final_rules.txt; exit 1)
	@echo "hand-off built in $(HANDOFF)"

# ======================================================================
# Reports on the placed design
# ======================================================================

# These read the placed database as it stands, and fail when there is
# none; ci rebuilds it first.
placed = test -f $(BUILD)/4_place.odb || (echo "no placed database in $(BUILD), run make place"; exit 1)

grt:
	@$(placed)
	$(call run_gui,grt,5_grt)
	cat $(BUILD)/reports/$(or $(GRT_STAGE),4_place)/grt_summary.txt

image:
	@$(placed)
	$(call run_gui,image,image)
	test -s $(BUILD)/images/$(or $(IMAGE_STAGE),4_place).png

# Units, supply straps and clock trunk of the final database, drawn from
# the database without the GUI
.PHONY: region-image
region-image:
	@test -f $(BUILD)/6_final.odb || (echo "no final database in $(BUILD), run make finish"; exit 1)
	mkdir -p $(BUILD)/logs $(BUILD)/images
	cd $(ROOT) && IMAGE_DB=$(BUILD)/6_final.odb IMAGE_DIR=$(BUILD)/images \
	    $(OPENROAD) -python -no_init -no_splash -exit $(FLOW)/scripts/region_image.py \
	    > $(BUILD)/logs/region_image.log 2>&1 || (tail -30 $(BUILD)/logs/region_image.log; exit 1)
	grep -v '^swig' $(BUILD)/logs/region_image.log
	test -s $(BUILD)/images/regions.png && test -s $(BUILD)/images/supply.png && test -s $(BUILD)/images/trunk.png

# Placed cells and area by unit (plan, section 1.1)
.PHONY: unit-cells
unit-cells:
	@test -f $(BUILD)/4_place.odb || (echo "no placed database in $(BUILD), run make place"; exit 1)
	cd $(ROOT) && UNIT_DB=$(BUILD)/4_place.odb UNIT_REPORT=$(BUILD)/reports/unit_cells.txt \
	    $(OPENROAD) -python -no_init -no_splash -exit $(FLOW)/scripts/unit_cells.py
	test -s $(BUILD)/reports/unit_cells.txt

# Hold buffers of the tree stage and of the route repair by the path they
# serve, at the fast corner. The second counts only its own buffers.
.PHONY: hold-classes
hold-classes:
	@test -f $(BUILD)/5_3_route_repair.odb || (echo "no route-repair database in $(BUILD), run make route-repair"; exit 1)
	export HOLD_STAGE=5_1_cts && $(call run_openroad,hold_classes,hold_classes_5_1_cts)
	export HOLD_STAGE=5_3_route_repair HOLD_BASE=5_1_cts && $(call run_openroad,hold_classes,hold_classes_5_3_route_repair)
	cat $(BUILD)/reports/hold_classes_5_1_cts_FF.txt $(BUILD)/reports/hold_classes_5_3_route_repair_FF.txt

# ======================================================================
# Floorplan check
# ======================================================================

check:
	@$(placed)
	cd $(ROOT) && $(OPENROAD) -no_init -no_splash -exit $(FLOW)/scripts/check_floorplan.tcl

# Each case breaks one item of the check, which must then fail on that
# item and on no other.
FLOORPLAN_CASES := $(wildcard $(ROOT)/tests/cases/floorplan_*.tcl)

floorplan-cases:
	@$(placed)
	@for case in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$case .tcl); \
	    expected=$$(sed -n 's/^set expected_item *//p' $$case); \
	    log=$(BUILD)/logs/$$name.log; \
	    if cd $(ROOT) && CHECK_CASE=$$case $(OPENROAD) -no_init -no_splash -exit $(FLOW)/scripts/check_floorplan.tcl \
	        > $$log 2>&1; then \
	        echo "$$name: the check passed on a bad input"; exit 1; \
	    fi; \
	    failed=$$(sed -n 's/^FAIL \([a-z_]*\).*/\1/p' $$log | tr '\n' ' '); \
	    if [ "$$failed" != "$$expected " ]; then \
	        echo "$$name: expected to fail on $$expected, failed on $$failed"; tail -20 $$log; exit 1; \
	    fi; \
	    echo "$$name: failed on $$expected as expected"; \
	done

# ======================================================================
# Continuous integration
# ======================================================================

ci: place check floorplan-cases

# Names under which the top-level Makefile calls these targets
flow-ci: ci
floorplan-check: check

clean:
	rm -rf $(BUILD)
