lassign $argv top variant out_dir sdc
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# slow corner, lvt first
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# memories last
# The hardened slice has a Liberty view only once its layout has been written.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$top eq "qsch_top" && $variant in {block units} && [info exists env(SLICE_LIB)] && [file exists $env(SLICE_LIB)]} {
  read_liberty $env(SLICE_LIB)
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# The platform's small and fractional cells are barred to ease routing, as in
# layout. Flip-flops without a scan twin (DFFHQx4, DFFLQx4) and latches are
# barred because every register is swapped for a scan flop after the floorplan.
# Scan flops come later, and the clock gates are instantiated. DFFASRHQNx1 stays
# for the reset synchronizers, the only registers with an asynchronous clear,
# which no scan flop can replace.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx*}]

# registers
# Registers keep their names and polarity, and equal or constant ones are not
# joined, so that equivalence and the sign-off register comparison can pair them.
# Where a choice's select is still unknown after power-up but both arms agree,
# the gates give that value as the RTL does, so that four-state simulations of
# the netlist match the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms
if {$top eq "qsch_slice"} {
  set_reset_inputs rst_n
} else {
  set_reset_inputs {rst_core_n rst_ref_n}
}

set_thread_count 4

# units
# The units variant keeps each unit as a module of its own, built in place with
# the timing of the whole level, so that its cells can be counted by unit. The
# time base stays flat because the constraints name its registers by flat names,
# and would drop the crossing's max delay if it were kept.
if {$variant eq "units"} {
  if {$top eq "qsch_slice"} {
    set_keep_hierarchy -in_place {slice_update_port slice_group_picker slice_queue_picker slice_meter slice_admit slice_work slice_timer_wheel slice_scrub slice_port_schedule}
  } else {
    set_keep_hierarchy -in_place {reset_sync qsch_ingress qsch_picker qsch_issue qsch_meter qsch_dispatch}
  }
}

# the top as block keeps the slices as macros
if {$top eq "qsch_top" && $variant in {block units}} {
  read_rtl -top $top -blackbox qsch_slice $sources
} else {
  read_rtl -top $top $sources
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% past the late derate of sign-off, which leaves room for
# what placement and the clock tree lose.
set_timing_derate -late -cell_delay 1.10

# A revision made by ECO is built like the run that it changes, from that run's
# choices file, so that the logic outside the change keeps the cells that the
# routed database already holds.
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  set like [list -like $env(SYNTH_LIKE)]
}

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages {*}$like

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt
report_choices > $out_dir/choices.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
