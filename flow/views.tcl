# ----------------------------------------------------------------------------
# views.tcl  Timing model and abstract of the final layout, one corner
# ----------------------------------------------------------------------------

# One corner is loaded in each session, since a model written with several
# takes clock-to-output times from the slow one. The constraints have no
# driving cells, which would name the slow library and add their delay to
# every arc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc

set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner -library_name clos_im_$corner $::env(VIEWS_DIR)/clos_im_$corner.lib
