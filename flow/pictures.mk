# PICTURES
# Review pictures of a finished build. PICTURE_BUILD can point at another
# build folder, for example a release run, and the pictures still land in
# this one.
PICTURE_BUILD ?= build
PICTURE_FINAL_ODB ?= $(PICTURE_BUILD)/flow/final/ascidian.odb
PICTURE_ROUTE_ODB ?= $(PICTURE_BUILD)/flow/ascidian/9_global_route.odb
PICTURE_IR_DIR ?= $(PICTURE_BUILD)/signoff/ascidian/ir
PICTURES_DIR ?= build/pictures
PICTURE_PYTHON := openroad -python -no_init -no_splash -exit

.PHONY: pictures
pictures: $(addprefix $(PICTURES_DIR)/,placement.png grid.png ir_VDD.png ir_VSS.png congestion.png)

$(PICTURES_DIR)/placement.png: $(PICTURE_FINAL_ODB) flow/lib/picture_placement.py flow/lib/picture_canvas.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/lib/picture_placement.py $(PICTURE_FINAL_ODB) $@

$(PICTURES_DIR)/grid.png: $(PICTURE_FINAL_ODB) flow/lib/picture_grid.py flow/lib/picture_canvas.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/lib/picture_grid.py $(PICTURE_FINAL_ODB) $@

$(PICTURES_DIR)/ir_%.png: $(PICTURE_FINAL_ODB) $(PICTURE_IR_DIR)/%.voltage.csv flow/lib/picture_ir.py flow/lib/picture_canvas.py \
		flow/ascidian/settings.tcl
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/lib/picture_ir.py $(PICTURE_FINAL_ODB) $(PICTURE_IR_DIR)/$*.voltage.csv $@

# The blocked tracks come from a second global route in memory, with the
# routing settings of the flow, and the database is not written back.
$(PICTURES_DIR)/congestion.png: $(PICTURE_ROUTE_ODB) flow/lib/picture_congestion.py flow/lib/picture_canvas.py \
		flow/ascidian/settings.tcl flow/ascidian/settings_finish.tcl
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/lib/picture_congestion.py $(PICTURE_ROUTE_ODB) $@
