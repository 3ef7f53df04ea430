# LEVELS
# One design, two floorplans: dsf_150 is the L of the first chip top and dsf_rect the rectangle of the second.
# LEVEL gives the settings file, the sign-off configuration and the folders of the level's layout, checks,
# views, maps and ECO base, and the configuration that judges the level's ECO. The L keeps the folders that it
# has always had, so its base builds as before.
LEVEL ?= dsf_150
LEVELS = dsf_150 dsf_rect
ifeq ($(LEVEL),dsf_150)
LEVEL_DIR = build
SETTINGS = flow/settings.tcl
SETTINGS_FILES = flow/settings.tcl
ECO_SIGNOFF_CONFIG = signoff/dsf_eco.toml
else ifeq ($(LEVEL),dsf_rect)
LEVEL_DIR = build/dsf_rect
SETTINGS = flow/settings_rect.tcl
SETTINGS_FILES = flow/settings.tcl flow/settings_rect.tcl
ECO_SIGNOFF_CONFIG = signoff/dsf_eco_rect.toml
else
$(error LEVEL is dsf_150 or dsf_rect, not $(LEVEL))
endif
export DSF_SETTINGS := $(SETTINGS)
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_RUN ?= build/signoff/$(LEVEL)
