# Partition layout steps

.PHONY: floorplan-partition place-partition cts-partition groute-partition route-partition eco-partition finish-partition \
        views-partition picture-partition

PARTITION_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
PARTITION_STAGE := flow/partition/report.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
PARTITION_CORNERS := SS TT FF

# Run one step after placement, keeping its log and printing its progress
# $(1) script, $(2) log, then NAME=VALUE pairs for the environment
define partition_step
	@mkdir -p $(dir $(2))
	@echo "== $(1), log in $(2)"
	@env THREADS=$(THREADS) REVISION=$(REVISION) $(3) $(PNR) -exit $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^([a-z_]+: |Design area)' $(2); \
	if [ $$status -ne 0 ]; then tail -n 20 $(2); echo "== $(1) failed"; fi; \
	exit $$status
endef

floorplan-partition: $(PARTITION_PNR)/1_floorplan.odb
place-partition: $(PARTITION_PNR)/2_place.odb
cts-partition: $(PARTITION_PNR)/3_cts.odb
groute-partition: $(PARTITION_PNR)/4_groute.odb
route-partition: $(PARTITION_PNR)/5_route.odb
eco-partition: $(PARTITION_PNR)/5_eco.odb
finish-partition: $(PARTITION_PNR)/6_final.odb $(PARTITION_PNR)/6_final.gds
views-partition: $(PARTITION_PNR)/views/polc_partition.lef $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_PNR)/views/polc_partition_$(corner).lib)
picture-partition: doc/images/polc_partition$(REVISION_SUFFIX)_routed.png

$(PARTITION_PNR)/1_floorplan.odb: $(PARTITION_NETLIST) flow/partition/floorplan.tcl flow/scan/scan_swap.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call run_step,flow/partition/floorplan.tcl,$(PARTITION_PNR)/1_floorplan.log,NETLIST=$(PARTITION_NETLIST))

# The step writes the chain order and the early views before the database, so the files are one group of
# targets, and no file of the group waits on another. A later revision keeps the base's chains and writes no order.
$(PARTITION_PNR)/2_place.odb $(PARTITION_PNR)/2_place.def $(PARTITION_PNR)/2_place.v \
        $(if $(filter base,$(REVISION)),$(PARTITION_PNR)/scan_chains.txt) \
        $(PARTITION_PNR)/polc_partition.lef $(PARTITION_PNR)/polc_partition.lib &: $(PARTITION_PNR)/1_floorplan.odb \
        flow/partition/place.tcl flow/scan/scan_stitch.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call run_step,flow/partition/place.tcl,$(PARTITION_PNR)/2_place.log)

$(PARTITION_PNR)/3_cts.odb: $(PARTITION_PNR)/2_place.odb flow/partition/cts.tcl flow/partition/clock.tcl $(PARTITION_STAGE)
	$(call partition_step,flow/partition/cts.tcl,$(PARTITION_PNR)/3_cts.log)

$(PARTITION_PNR)/4_groute.odb: $(PARTITION_PNR)/3_cts.odb flow/partition/groute.tcl $(PARTITION_STAGE)
	$(call partition_step,flow/partition/groute.tcl,$(PARTITION_PNR)/4_groute.log)

$(PARTITION_PNR)/5_route.odb: $(PARTITION_PNR)/4_groute.odb flow/partition/route.tcl $(PARTITION_STAGE)
	$(call partition_step,flow/partition/route.tcl,$(PARTITION_PNR)/5_route.log)

$(PARTITION_PNR)/5_route.spef: $(PARTITION_PNR)/5_route.odb ;

$(PARTITION_PNR)/5_eco.odb: $(PARTITION_PNR)/5_route.odb $(PARTITION_PNR)/5_route.spef flow/partition/eco.tcl flow/partition/clock.tcl $(PARTITION_STAGE)
	$(call partition_step,flow/partition/eco.tcl,$(PARTITION_PNR)/5_eco.log)

$(PARTITION_PNR)/6_final.odb: $(PARTITION_PNR)/5_eco.odb flow/partition/finish.tcl $(PARTITION_STAGE)
	$(call partition_step,flow/partition/finish.tcl,$(PARTITION_PNR)/6_final.log)

$(PARTITION_PNR)/6_final.def $(PARTITION_PNR)/6_final.v $(PARTITION_PNR)/6_final.spef: $(PARTITION_PNR)/6_final.odb ;

# Merge the cells' layouts into the final GDS
$(PARTITION_PNR)/6_final.gds: $(PARTITION_PNR)/6_final.def flow/partition/merge_gds.py
	@echo "== flow/partition/merge_gds.py, log in $(PARTITION_PNR)/6_final_gds.log"
	@$(PYTHON_EXE) flow/partition/merge_gds.py $< $@ $(PARTITION_MACRO_LEFS) > $(PARTITION_PNR)/6_final_gds.log 2>&1; status=$$?; \
	cat $(PARTITION_PNR)/6_final_gds.log; exit $$status

# Write the abstract and one timing view for each corner, each in a session of its own
$(PARTITION_PNR)/views/polc_partition.lef: $(PARTITION_PNR)/6_final.odb flow/partition/abstract.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call partition_step,flow/partition/abstract.tcl,$(PARTITION_PNR)/views/abstract.log)

$(PARTITION_PNR)/views/polc_partition_%.lib: $(PARTITION_PNR)/6_final.odb $(PARTITION_PNR)/6_final.spef flow/partition/views.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call partition_step,flow/partition/views.tcl,$(PARTITION_PNR)/views/views_$*.log,CORNER=$*)

# Draw the routed partition
doc/images/polc_partition$(REVISION_SUFFIX)_routed.png: $(PARTITION_PNR)/6_final.def flow/pictures.tcl
	@mkdir -p doc/images
	env LEVEL=polc_partition DEF=$< OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/pictures.tcl > $(PARTITION_PNR)/pictures_routed.log 2>&1
	@echo "== wrote $@"
