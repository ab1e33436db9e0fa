# the README's picture, from the latest stage that exists
DOC_STAGE ?= $(if $(wildcard $(FLOW_BUILD)/final/isu.def),final/isu,4_place)

.PHONY: doc-picture
doc-picture:
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) PICTURE_STAGE=$(DOC_STAGE) PICTURE_RESOLUTION=0.2 \
	    PICTURE_FILE=doc/images/isu_layout.png $(VIEWER) -no_init -no_splash -exit flow/picture.tcl
