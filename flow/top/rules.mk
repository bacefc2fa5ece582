# Top layout steps

.PHONY: floorplan-top place-top

floorplan-top: $(TOP_PNR)/1_floorplan.odb
place-top: $(TOP_PNR)/2_place.odb

$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(PARTITION_PNR)/2_place.odb flow/top/floorplan.tcl $(TOP_SETTINGS) $(FLOW_COMMON)
	$(call run_step,flow/top/floorplan.tcl,$(TOP_PNR)/1_floorplan.log,NETLIST=$(TOP_NETLIST))

$(TOP_PNR)/2_place.odb: $(TOP_PNR)/1_floorplan.odb flow/top/place.tcl $(TOP_SETTINGS) $(FLOW_COMMON)
	$(call run_step,flow/top/place.tcl,$(TOP_PNR)/2_place.log)

$(TOP_PNR)/2_place.def $(TOP_PNR)/2_place.v: $(TOP_PNR)/2_place.odb ;

