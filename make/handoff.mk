# HAND-OFF VIEWS
views: final
	$(call stage,views_ss,$(SETTINGS) flow/views.tcl $(BUILD)/10_eco.odb $(BUILD)/final/pau_ss.spef,VIEW_CORNER=slow $(PNR) flow/views.tcl,$(BUILD)/final/pau_ss.lib)
	$(call stage,views_ff,$(SETTINGS) flow/views.tcl $(BUILD)/10_eco.odb $(BUILD)/final/pau_ff.spef,VIEW_CORNER=fast $(PNR) flow/views.tcl,$(BUILD)/final/pau_ff.lib)
