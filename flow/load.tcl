# Libraries, design and constraints for an openroad session of the flow

set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_ORDER) {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

source $platform/liberty_suppressions.tcl

# Timing views: one corner (CORNER, the slow one by default), or every corner
# that CORNERS names, from clock tree synthesis on, so that repair sees hold
# at the fast corner and setup at the slow one.
proc read_corner_libraries {corner args} {
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $::env(VT_ORDER) {
    foreach group {AO INVBUF OA SIMPLE} {
      # SIMPLE_RVT_FF has two releases; the older one matches the other groups.
      read_liberty {*}$args [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$args $::lib_dir/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty {*}$args build/$block/${block}_$corner.lib
  }
}

if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    read_corner_libraries $corner -corner $corner
  }
  set corner [lindex $::env(CORNERS) 0]
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  read_corner_libraries $corner
}

source flow/checks.tcl

# Settings that need a linked design
proc design_settings {} {
  # The platform bars x1p and xp cells to ease congestion, and DFFHQx4 has no scan twin.
  set_dont_use $::env(DONT_USE)

  source $::platform/setRC.tcl
  # M8 and M9 have no resistance in the platform, so they get the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  # Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
}

# After the clock tree, port delays count from the registers' mean clock
# arrival, so the SDC is read with clock_tree_built set.
proc load_database {odb {clock_tree_built 0}} {
  read_db $odb
  design_settings
  set ::clock_tree_built $clock_tree_built
  read_flow_sdc
}

proc read_flow_sdc {} {
  strict_sdc_names
  read_sdc $::env(FLOW_SDC)
  relaxed_sdc_names
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
