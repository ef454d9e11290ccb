# PLATFORM COPY
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY := $(abspath $(BUILD))/platform/asap7
MACRO_ALLOW := fakeram_256x64 fakeram7_256x34 fakeram7_256x32

# Every macro view outside the allow list is deleted, so a netlist that names one cannot link.
$(PLATFORM_COPY)/config.mk:
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(dir $(PLATFORM_COPY))
	cp -r $(PLATFORM_SOURCE) $(PLATFORM_COPY).partial
	find $(PLATFORM_COPY).partial -name 'fake*' | while read -r view; do \
	  stem=$$(basename "$$view"); \
	  stem=$${stem%%.*}; \
	  case " $(MACRO_ALLOW) " in *" $$stem "*) ;; *) rm -f "$$view" ;; esac; \
	done
	mv $(PLATFORM_COPY).partial $(PLATFORM_COPY)

.PHONY: platform
platform: $(PLATFORM_COPY)/config.mk

# PLACEMENT PICTURE
PICTURE_LEFS = $(foreach vt,L R SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(MACRO_ALLOW),$(PLATFORM_COPY)/lef/$(name).lef) \
  $(if $(filter amu,$(LEVEL)),$(abspath $(BUILD))/amu_collect/views/amu_collect.lef)
PICTURE_STAGE ?= place
PICTURE_PNG = $(abspath $(BUILD))/$(LEVEL)/$(LEVEL)_$(PICTURE_STAGE).png
PICTURE_RESOLUTION = $(if $(filter route,$(PICTURE_STAGE)),$(if $(filter amu,$(LEVEL)),0.7,0.3),0.25)

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen KIT=$(PLATFORM_COPY) PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PICTURE_DEF) \
	  PICTURE_PNG=$(PICTURE_PNG) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) openroad -no_splash -exit -threads 8 flow/picture.tcl > $(PICTURE_PNG).log 2>&1
	@echo "picture: $(PICTURE_PNG)"
