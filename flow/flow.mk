# Layout stages

# Pass netlist, constraints and results folder to the scripts
LAYOUT_ENV = NETLIST=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) PNR_RESULTS=$(abspath $(PNR_DIR))
LAYOUT_COMMON := flow/settings.tcl
OPENROAD ?= openroad

.PHONY: layout-picture

# Floorplan, pad ring, macros and scan flops
$(PNR_DIR)/2_1_floorplan.odb: $(NETLIST_STAMP) \
        $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan.tcl)
	@mkdir -p $(PNR_DIR)
	$(LAYOUT_ENV) $(call layout,flow/floorplan.tcl,$(PNR_DIR)/2_1_floorplan.log)

# Power grid
$(FLOORPLAN_DEF): $(PNR_DIR)/2_1_floorplan.odb $(call stamps,$(LAYOUT_COMMON) flow/pdn.tcl)
	$(LAYOUT_ENV) $(call layout,flow/pdn.tcl,$(PNR_DIR)/2_floorplan.log)

# Global placement, scan chains, repair and detailed placement
$(GLOBAL_PLACE_DEF) $(GLOBAL_PLACE_NETLIST) $(PLACE_DEF) &: $(FLOORPLAN_DEF) \
        $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl)
	$(LAYOUT_ENV) $(call layout,flow/place.tcl,$(PNR_DIR)/3_place.log)

# Clock tree
$(CTS_DEF): $(PLACE_DEF) $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/cts.tcl)
	$(LAYOUT_ENV) $(call layout,flow/cts.tcl,$(PNR_DIR)/4_cts.log)

# Routing
$(ROUTE_DEF): $(CTS_DEF) $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/route.tcl)
	$(LAYOUT_ENV) $(call layout,flow/route.tcl,$(PNR_DIR)/5_route.log)

# Extraction and final views
$(FINAL_DEF): $(ROUTE_DEF) $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/finish.tcl)
	$(LAYOUT_ENV) $(call layout,flow/finish.tcl,$(PNR_DIR)/6_final.log)

# Layout stream
PYTHON_EXE ?= python3
$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $< $@

# Pictures of a stage, with its cells or with its power grid
$(PNR_DIR)/%.png: $(PNR_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
	    $(OPENROAD) -exit scripts/layout_picture.tcl

$(PNR_DIR)/%_grid.png: $(PNR_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_GRID=1 \
	    $(OPENROAD) -exit scripts/layout_picture.tcl

layout-picture: $(PNR_DIR)/3_place.png $(PNR_DIR)/2_floorplan_grid.png
