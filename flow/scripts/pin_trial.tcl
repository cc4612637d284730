set folder $::env(TRIAL_DIR)
set platform $::env(TRIAL_PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TRIAL_VIEW)
read_lef $folder/qsch_trial_neighbor.lef
read_verilog $folder/qsch_pin_trial.v
link_design qsch_pin_trial
source $folder/places.tcl

initialize_floorplan -die_area $trial_die -core_area $trial_die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_top -origin $trial_top -status FIRM
place_inst -name u_neighbor -origin $trial_neighbor -status FIRM
foreach port $trial_ports {
  lassign $port name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

set_routing_layers -signal M2-M7
global_route -guide_file $folder/route.guide -allow_congestion
detailed_route -output_drc $folder/drc.rpt -droute_end_iter $::env(TRIAL_ITERATIONS)
write_def $folder/routed.def
