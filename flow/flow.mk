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
$(PNR_DIR)/4_1_cts.odb: $(PLACE_DEF) $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/cts.tcl flow/clock_balance.tcl flow/reset_repeaters.tcl \
        flow/scan_order.tcl flow/scan.tcl scripts/clock_sinks.tcl)
	$(LAYOUT_ENV) $(call layout,flow/cts.tcl,$(PNR_DIR)/4_1_cts.log)

# Hold repair of the shift mode
$(CTS_DEF): $(PNR_DIR)/4_1_cts.odb $(call stamps,$(SHIFT_SDC) $(LAYOUT_COMMON) flow/shift_hold.tcl)
	$(LAYOUT_ENV) SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) $(call layout,flow/shift_hold.tcl,$(PNR_DIR)/4_cts.log)

# Routing
$(ROUTE_DEF): $(CTS_DEF) $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/route.tcl flow/eco_common.tcl flow/extract.tcl)
	$(LAYOUT_ENV) $(call layout,flow/route.tcl,$(PNR_DIR)/5_route.log)

# Timing ECO on the extracted routed wires
$(ECO_DEF): $(ROUTE_DEF) $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/eco.tcl flow/eco_common.tcl flow/extract.tcl flow/wire_paths.tcl)
	$(LAYOUT_ENV) $(call layout,flow/eco.tcl,$(PNR_DIR)/5_3_eco.log)
	@grep '^eco' $(PNR_DIR)/5_3_eco.log

# Shift-mode hold ECO, last before the final views
$(PNR_DIR)/5_4_eco_shift.odb: $(ECO_DEF) $(call stamps,$(SHIFT_SDC) $(LAYOUT_COMMON) flow/eco_shift.tcl flow/eco_common.tcl flow/extract.tcl)
	$(LAYOUT_ENV) SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) $(call layout,flow/eco_shift.tcl,$(PNR_DIR)/5_4_eco_shift.log)
	@grep '^eco shift' $(PNR_DIR)/5_4_eco_shift.log

# Extraction and final views
$(FINAL_DEF): $(PNR_DIR)/5_4_eco_shift.odb $(call stamps,$(FUNC_SDC) $(LAYOUT_COMMON) flow/finish.tcl)
	$(LAYOUT_ENV) $(call layout,flow/finish.tcl,$(PNR_DIR)/6_final.log)

# Layout stream
PYTHON_EXE ?= python3
STREAM_GDS := $(PNR_DIR)/6_1_stream.gds
SEALRING_GDS := $(PNR_DIR)/6_2_sealring.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(STREAM_GDS): $(FINAL_DEF) $(call stamps,scripts/def_to_gds.py)
	$(PYTHON_EXE) scripts/def_to_gds.py $< $@

# Seal ring from the kit's script, run in place
# The script hands its width to the ring's y side, so the die's height goes in
# as width and its width as height.
$(SEALRING_GDS): $(FINAL_DEF)
	rm -f $@
	set -- $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$3 / unit, $$4 / unit, ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $<); \
	echo "seal ring: die $$3 x $$4 um at $$1 $$2"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$4 -rd height=$$3 -rd offset_x=$$1 -rd offset_y=$$2 -rd output=$(abspath $@) > $(PNR_DIR)/6_2_sealring.log 2>&1
	test -s $@

# Seal ring and fill into the top cell
$(FINAL_GDS): $(STREAM_GDS) $(SEALRING_GDS) $(FINAL_DEF) $(call stamps,scripts/fill.py)
	$(PYTHON_EXE) scripts/fill.py $(STREAM_GDS) $(SEALRING_GDS) $(FINAL_DEF) $@ > $(PNR_DIR)/6_3_fill.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/6_3_fill.log; exit 1; }
	tail -12 $(PNR_DIR)/6_3_fill.log

# Pictures of a stage, with its cells or with its power grid
$(PNR_DIR)/%.png: $(PNR_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
	    $(OPENROAD) -exit scripts/layout_picture.tcl

$(PNR_DIR)/%_grid.png: $(PNR_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_GRID=1 \
	    $(OPENROAD) -exit scripts/layout_picture.tcl

layout-picture: $(PNR_DIR)/3_place.png $(PNR_DIR)/2_floorplan_grid.png
