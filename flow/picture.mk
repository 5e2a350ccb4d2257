include flow/settings.mk

# The database is no prerequisite, so make never rebuilds the layout for a picture of it.
PICTURE_ODB ?= $(PNR_DIR)/10_final.odb
PICTURE_PNG ?= $(PNR_DIR)/reports/layout.png

picture:
	@mkdir -p $(dir $(PICTURE_PNG))
	@rm -f $(PICTURE_PNG)
	$(OPENROAD) -python -exit flow/layout_picture.py $(PICTURE_ODB) $(PICTURE_PNG)

.PHONY: picture
