# Top layout steps

.PHONY: floorplan-top place-top cts-top groute-top route-top finish-top picture-top

TOP_MACRO_LEFS := $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
TOP_PARTITION_LEF := $(PARTITION_PNR)/views/polc_partition.lef
TOP_PARTITION_LIBS := $(PARTITION_PNR)/views/polc_partition_SS.lib $(PARTITION_PNR)/views/polc_partition_FF.lib
TOP_STAGE := flow/top/report.tcl flow/top/buffers.tcl $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_PARTITION_LIBS)

# Run one step after placement, keeping its log and printing its progress
# $(1) script, $(2) log, then NAME=VALUE pairs for the environment
define top_step
	@mkdir -p $(dir $(2))
	@echo "== $(1), log in $(2)"
	@start=$$(date +%s); env THREADS=$(THREADS) REVISION=$(REVISION) $(3) $(PNR) -exit $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^([a-z_]+: |Design area)' $(2); \
	if [ $$status -ne 0 ]; then tail -n 20 $(2); echo "== $(1) failed"; fi; \
	echo "== $(1) took $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

floorplan-top: $(TOP_PNR)/1_floorplan.odb
place-top: $(TOP_PNR)/2_place.odb
cts-top: $(TOP_PNR)/3_cts.odb
groute-top: $(TOP_PNR)/4_groute.odb
route-top: $(TOP_PNR)/5_route.odb
finish-top: $(TOP_PNR)/6_final.odb $(TOP_PNR)/6_final.gds
picture-top: doc/images/polc_top$(REVISION_SUFFIX)_routed.png

$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS) flow/top/floorplan.tcl flow/top/buffers.tcl \
                            flow/scan/scan_swap.tcl $(TOP_SETTINGS) $(FLOW_COMMON)
	$(call run_step,flow/top/floorplan.tcl,$(TOP_PNR)/1_floorplan.log,NETLIST=$(TOP_NETLIST))

# The step writes the chain order before the database, so the files are one group of targets, and no file of
# the group waits on another: a rule of the chain order on the database made make -n remake the scan netlist.
# A later revision keeps the base's chains and writes no order.
$(TOP_PNR)/2_place.odb $(TOP_PNR)/2_place.def $(TOP_PNR)/2_place.v $(if $(filter base,$(REVISION)),$(TOP_PNR)/scan_chains.txt) &: \
        $(TOP_PNR)/1_floorplan.odb \
        flow/top/place.tcl flow/scan/scan_stitch.tcl $(TOP_SETTINGS) $(FLOW_COMMON)
	$(call run_step,flow/top/place.tcl,$(TOP_PNR)/2_place.log)

$(TOP_PNR)/3_cts.odb: $(TOP_PNR)/2_place.odb flow/top/cts.tcl $(TOP_STAGE)
	$(call top_step,flow/top/cts.tcl,$(TOP_PNR)/3_cts.log)

$(TOP_PNR)/4_groute.odb: $(TOP_PNR)/3_cts.odb flow/top/groute.tcl $(TOP_STAGE)
	$(call top_step,flow/top/groute.tcl,$(TOP_PNR)/4_groute.log)

$(TOP_PNR)/5_route.odb: $(TOP_PNR)/4_groute.odb flow/top/route.tcl $(TOP_STAGE)
	$(call top_step,flow/top/route.tcl,$(TOP_PNR)/5_route.log)

$(TOP_PNR)/6_final.odb: $(TOP_PNR)/5_route.odb flow/top/finish.tcl $(TOP_STAGE)
	$(call top_step,flow/top/finish.tcl,$(TOP_PNR)/6_final.log)

$(TOP_PNR)/6_final.def $(TOP_PNR)/6_final.v $(TOP_PNR)/6_final.spef: $(TOP_PNR)/6_final.odb ;

# Merge the cells' and the partition's layouts into the final GDS
$(TOP_PNR)/6_final.gds: $(TOP_PNR)/6_final.def $(PARTITION_PNR)/6_final.gds $(TOP_PARTITION_LEF) flow/top/merge_gds.py
	@echo "== flow/top/merge_gds.py, log in $(TOP_PNR)/6_final_gds.log"
	@$(PYTHON_EXE) flow/top/merge_gds.py $< $@ $(PARTITION_PNR)/6_final.gds $(TOP_MACRO_LEFS) $(TOP_PARTITION_LEF) \
	    > $(TOP_PNR)/6_final_gds.log 2>&1; status=$$?; cat $(TOP_PNR)/6_final_gds.log; exit $$status

# Draw the routed top
doc/images/polc_top$(REVISION_SUFFIX)_routed.png: $(TOP_PNR)/6_final.def flow/pictures.tcl
	@mkdir -p doc/images
	env LEVEL=polc_top DEF=$< OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/pictures.tcl > $(TOP_PNR)/pictures_routed.log 2>&1
	@echo "== wrote $@"
