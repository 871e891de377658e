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

.PHONY: all synth scan floorplan pdn place cts route-global route-repair route eco finish gds views final \
        grt image check floorplan-cases ci flow-ci floorplan-check clean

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
finish:    $(BUILD)/6_final.odb
gds:       $(BUILD)/6_final.gds
views:     $(foreach corner,$(CORNERS),$(BUILD)/6_final_$(corner).lib)
final:     gds views

CORNERS    := SS TT FF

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

$(BUILD)/6_final.odb: $(BUILD)/5_4_eco.odb $(FLOW)/scripts/finish.tcl $(SETTINGS) $(SDC)
	$(call run_openroad,finish,6_final)

$(BUILD)/6_final_%.lib: $(BUILD)/6_final.odb $(FLOW)/scripts/views.tcl
	cd $(ROOT) && VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit $(FLOW)/scripts/views.tcl \
	    > $(BUILD)/logs/6_views_$*.log 2>&1 || (tail -30 $(BUILD)/logs/6_views_$*.log; exit 1)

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
