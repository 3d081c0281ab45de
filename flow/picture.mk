# ==============================================================
# picture.mk
# Floorplan picture of the final layout
# ==============================================================
# Included after flow/backend.mk, because LAYOUT_DIR is set there and
# the targets below expand it when they are read.

PICTURE_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

.PHONY: picture

$(LAYOUT_DIR)/floorplan.png: $(LAYOUT_DIR)/final.def scripts/floorplan_picture.py
	@echo "picture: $@"
	@python3 scripts/floorplan_picture.py --def $< --lef $(PICTURE_LEFS) --out $@

PICTURE_DOC_3x2  := doc/layout.png
PICTURE_DOC_wide := doc/layout_wide.png

picture: $(LAYOUT_DIR)/floorplan.png
	cp $< $(PICTURE_DOC_$(OUTLINE))
