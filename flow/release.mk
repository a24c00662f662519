# Release 1.2
#
# The frozen RTL with the patches of Release 1.1 (eco/*.patch) and then of
# Release 1.2 (eco/release_1_2/*.patch), laid out afresh by the same flow in
# a build folder of its own. make release-TARGET runs TARGET of this
# Makefile on the patched copy, for example release-route, release-function
# or release-handoff. The patches apply to a copy under build/, never to the
# tree, and the copy's design.json names the copied files from the
# project's root, as the sign-off configuration reads them.
RELEASE_BUILD := $(BUILD)/release12
RELEASE_SOURCE := $(RELEASE_BUILD)/src
RELEASE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/release_1_2/*.patch))
RELEASE_COPIED := rtl model tb tests

$(eval $(call stamp,release_source,$(RELEASE_PATCHES) design.json scripts/eco_design.py $(shell find $(RELEASE_COPIED) -type f | sort)))
$(RELEASE_SOURCE)/design.json: $(STAMPS)/release_source.sum
	rm -rf $(RELEASE_SOURCE) && mkdir -p $(RELEASE_SOURCE)
	cp -r $(RELEASE_COPIED) $(RELEASE_SOURCE)/
	for patch in $(RELEASE_PATCHES); do patch -d $(RELEASE_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(RELEASE_SOURCE) --file rtl/bus_reset_sync.sv \
	    --plusarg +test=read_clear --plusarg +test=bus_resets --plusarg +test=close_rate > $@

# Core outline
# The 128-word cell FIFO adds about 58,000 um2 of flops, so the core grows
# inside the same die to 1978.08 x 2770.74 um (4,121 sites by 733 rows, 1.40
# to 1), which starts at 54.1%. The margins shrink from about 380 um to 365,
# which still leaves 13 um between the core ring and the pads.
RELEASE_CORE_AREA := 369.12 362.88 2347.20 3133.62

# The patched copy on its own. CI makes it first and then sets
# RELEASE_READY, so that its two lanes do not copy and patch side by side.
release-sources: $(RELEASE_SOURCE)/design.json

release-%: $(if $(RELEASE_READY),,$(RELEASE_SOURCE)/design.json)
	$(MAKE) --no-print-directory BUILD=$(RELEASE_BUILD) DESIGN=$(RELEASE_SOURCE)/design.json \
	    SIGNOFF_NAME=kwango_release12 FLOW_LAYOUT_VARS='CORE_AREA="$(RELEASE_CORE_AREA)"' $*

# Every result of Release 1.2 from the committed files
signoff: release-signoff-layout
