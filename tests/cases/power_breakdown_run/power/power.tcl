namespace eval ::so {}
set ::so::here "/signoff/power_breakdown_case/power"
set ::so::libs [list "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz" "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz" "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz" "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
set ::so::spef "/signoff/power_breakdown_case/parasitics/TT.spef"
set ::so::annotate "/signoff/power_breakdown_case/activity/activity.tcl"
