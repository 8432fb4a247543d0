source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

proc read_kit {} {
  global platform vts driver_vt
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach vt [concat $vts $driver_vt] {
    set tag [string map {L LVT SL SLVT R RVT} $vt]
    foreach {corner sign} {slow SS fast FF} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_${sign}_nldm_2*.lib*] {
        if {$vt eq $driver_vt && ![string match *INVBUF* $lib]} continue
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc read_views {} {
  global platform vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

proc load_stage {odb} {
  global build func_sdc dont_use platform
  read_kit
  read_db $build/$odb
  read_sdc $func_sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use

  # scan_en and scan_mode are held by case analysis in sign-off only. Inside
  # the flow they are left free, so that the shift paths are timed for hold.
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc count_cells {{types CORE}} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $types} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
  }
  return [list $count $area]
}
