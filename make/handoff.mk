# HAND-OFF VIEWS
# Every view and report comes from the routed database, directly or through the final
# stage's layout, netlist, abstract and parasitics, and lands in one folder with a manifest.
.PHONY: views-one picture-units handoff-faults

HANDOFF = $(BUILD)/handoff
HANDOFF_DB = $(BUILD)/10_eco.odb
FINAL_VIEWS = $(addprefix $(BUILD)/final/,pau.gds pau.def pau.lef pau.v pau_ss.spef pau_ff.spef)
VIEW_INPUTS = $(SETTINGS) $(TRANSITION_FILES) flow/views.tcl $(HANDOFF_DB)
REPORT_INPUTS = $(SETTINGS) $(TRANSITION_FILES) $(HANDOFF_DB)

# The ring's read data reach the lane registers over these register groups in turn.
RING_ROUTE = u_ref_ring.u_bank*.u_macro u_ref_ring.ring_rd_q* u_search.u_window.window_q* u_search.u_window.lane_diff*

HANDOFF_CLOCK = $(CLOCK_ENV) CHECK_DB=$(HANDOFF_DB) CHECK_CORNER=$(1) CHECK_SPEF=$(BUILD)/final/pau_$(2).spef \
                REPORT=$(HANDOFF)/reports/clock_$(2).txt $(PNR) scripts/check_clock.tcl
HANDOFF_LEAKAGE = CHECK_DB=$(HANDOFF_DB) REPORT=$(HANDOFF)/reports/leakage_ss.txt $(PNR) scripts/report_leakage.tcl
HANDOFF_PATHS = CHECK_DB=$(HANDOFF_DB) CHECK_SPEF=$(BUILD)/final/pau_ss.spef REPORT=$(HANDOFF)/reports/window_paths_ss.txt \
                PATH_UNITS="$(PATH_UNITS)" RING_ROUTE="$(RING_ROUTE)" $(PNR) scripts/report_window_paths.tcl

views:
	status=0; \
	for config in $(CONFIGS); do $(MAKE) CONFIG=$$config views-one || status=1; done; \
	exit $$status

views-one: gds
	@mkdir -p $(HANDOFF)/reports
	$(call stage,handoff_final,$(FINAL_VIEWS),cp -p $(FINAL_VIEWS) $(HANDOFF)/,$(HANDOFF)/pau.gds)
	$(call stage,views_ss,$(VIEW_INPUTS) $(BUILD)/final/pau_ss.spef,VIEW_CORNER=slow $(PNR) flow/views.tcl,$(HANDOFF)/pau_ss.lib)
	$(call stage,views_ff,$(VIEW_INPUTS) $(BUILD)/final/pau_ff.spef,VIEW_CORNER=fast $(PNR) flow/views.tcl,$(HANDOFF)/pau_ff.lib)
	$(call stage,views_func,$(VIEW_INPUTS),VIEW_CORNER=slow VIEW_MODE=func $(PNR) flow/views.tcl,$(HANDOFF)/pau_func.sdc)
	$(call stage,views_shift,$(VIEW_INPUTS),VIEW_CORNER=slow VIEW_MODE=shift $(PNR) flow/views.tcl,$(HANDOFF)/pau_shift.sdc)
	$(call stage,report_clock_ss,$(REPORT_INPUTS) scripts/check_clock.tcl $(BUILD)/final/pau_ss.spef,$(call HANDOFF_CLOCK,SS,ss),$(HANDOFF)/reports/clock_ss.txt)
	$(call stage,report_clock_ff,$(REPORT_INPUTS) scripts/check_clock.tcl $(BUILD)/final/pau_ff.spef,$(call HANDOFF_CLOCK,FF,ff),$(HANDOFF)/reports/clock_ff.txt)
	$(call stage,report_paths,$(REPORT_INPUTS) scripts/report_window_paths.tcl $(BUILD)/final/pau_ss.spef,$(HANDOFF_PATHS),$(HANDOFF)/reports/window_paths_ss.txt)
	$(call stage,report_leakage,$(REPORT_INPUTS) scripts/report_leakage.tcl,$(HANDOFF_LEAKAGE),$(HANDOFF)/reports/leakage_ss.txt)
	@$(WRITE_MANIFEST) > $(HANDOFF)/MANIFEST.part && mv $(HANDOFF)/MANIFEST.part $(HANDOFF)/MANIFEST
	@echo "views: hand-off folder $(HANDOFF), listed in its MANIFEST"

# MANIFEST
# Each file with its corner, mode and source, and a hash that ties it to this listing.
MANIFEST_ROW = test -s $(HANDOFF)/$(1) || { echo "views: $(1) is missing" >&2; exit 1; }; \
               printf '%-28s %-6s %-6s %-16s %s\n' $(1) $(2) $(3) $$(sha256sum $(HANDOFF)/$(1) | cut -c1-16) '$(4)';
define WRITE_MANIFEST
{ set -e; \
  echo "Rigging-PAU hand-off views, configuration $(CONFIG)"; \
  echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- Makefile make tools flow constraints scripts eco || echo ', with local changes to the flow')"; \
  echo "database $(notdir $(HANDOFF_DB)), sha256 $$(sha256sum $(HANDOFF_DB) | cut -c1-16)"; \
  echo "The SS and FF parasitics are equal: the kit has one set of extraction rules."; \
  echo ""; \
  printf '%-28s %-6s %-6s %-16s %s\n' file corner mode sha256 source; \
  $(call MANIFEST_ROW,pau.gds,-,-,final layout streamed with the kit layer map; memories are the kit black boxes) \
  $(call MANIFEST_ROW,pau.def,-,-,final layout from the database) \
  $(call MANIFEST_ROW,pau.lef,-,-,abstract from the database) \
  $(call MANIFEST_ROW,pau.v,-,-,scan-inserted netlist from the database; no taps or fill) \
  $(call MANIFEST_ROW,pau_ss.spef,SS,-,extracted from the database) \
  $(call MANIFEST_ROW,pau_ff.spef,FF,-,the SS extraction; one set of rules) \
  $(call MANIFEST_ROW,pau_func.sdc,-,func,$(filter %pau_func.sdc,$(SDC_FILES)) read on the database and written whole) \
  $(call MANIFEST_ROW,pau_shift.sdc,-,shift,$(filter %pau_shift.sdc,$(SDC_FILES)) read on the database and written whole) \
  $(call MANIFEST_ROW,pau_ss.lib,SS,func,timing model from the database and pau_ss.spef; no port drivers) \
  $(call MANIFEST_ROW,pau_ff.lib,FF,func,timing model from the database and pau_ff.spef; no port drivers) \
  $(call MANIFEST_ROW,reports/clock_ss.txt,SS,func,clock insertion and skew from the database and pau_ss.spef) \
  $(call MANIFEST_ROW,reports/clock_ff.txt,FF,func,clock insertion and skew from the database and pau_ff.spef) \
  $(call MANIFEST_ROW,reports/window_paths_ss.txt,SS,func,window and compare-tree paths and the ring route from the database and pau_ss.spef) \
  $(call MANIFEST_ROW,reports/leakage_ss.txt,SS,func,leakage by cell flavour from the database) \
  $(ECO_MANIFEST_ROWS) \
}
endef

# UNIT PICTURE
# The highlights need the GUI, which stays open after a script error and exits with 0 in
# any case. A time-out bounds it, and the log and the picture decide.
picture-units: final
	rm -f $(BUILD)/pau_units.png
	QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/pau_units.png PICTURE_DEF=$(BUILD)/final/pau.def \
	    timeout 600 $(PIN) openroad -no_init -gui scripts/picture_units.tcl > $(BUILD)/logs/picture_units.log 2>&1
	@grep '^UNITS\|^FAIL' $(BUILD)/logs/picture_units.log
	@! grep -q '^FAIL' $(BUILD)/logs/picture_units.log && test -s $(BUILD)/pau_units.png

# HAND-OFF REPORT FAULTS
# The ring route written with '/' matches no instance, and a route run backwards has no
# path, so the path report must fail on both. Without the SLVT libraries the leakage
# report must refuse to count those cells as leaking nothing.
handoff-faults:
	$(call expect_failure,leakage_fault,CHECK_DB=$(HANDOFF_DB) REPORT=$(abspath $(CHECK_DIR))/leakage_fault.txt LEAKAGE_FLAVOURS=LVT \
	    $(CHECK_TIMEOUT) $(PNR) scripts/report_leakage.tcl,^FAIL .* instances without a library)
	$(call expect_failure,ring_route_fault,CHECK_DB=$(HANDOFF_DB) CHECK_SPEF=$(BUILD)/final/pau_ss.spef \
	    REPORT=$(abspath $(CHECK_DIR))/ring_route_fault.txt PATH_UNITS="$(PATH_UNITS)" RING_ROUTE="$(subst .,/,$(RING_ROUTE))" \
	    $(CHECK_TIMEOUT) $(PNR) scripts/report_window_paths.tcl,^FAIL no instances match)
	$(call expect_failure,ring_reverse_fault,CHECK_DB=$(HANDOFF_DB) CHECK_SPEF=$(BUILD)/final/pau_ss.spef \
	    REPORT=$(abspath $(CHECK_DIR))/ring_reverse_fault.txt PATH_UNITS="$(PATH_UNITS)" \
	    RING_ROUTE="$(word 4,$(RING_ROUTE)) $(word 3,$(RING_ROUTE))" \
	    $(CHECK_TIMEOUT) $(PNR) scripts/report_window_paths.tcl,^FAIL no setup path)
