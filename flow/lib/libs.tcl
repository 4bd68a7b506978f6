# Liberty files of the kit for one corner, every flavour, first flavour first
proc kit_liberty {corner} {
  global lib_dir vt_list corner_tag
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]
      # the kit ships two SIMPLE RVT FF views, the older one matches the rest
      lappend files [lindex [lsort $found] 0]
    }
  }
  return $files
}

proc kit_lef {} {
  global lef_dir vt_list macros
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $lef_dir/$macro.lef
  }
  return $files
}

# every corner's Liberty, the macros' typical view in each
proc read_kit {} {
  global corners lib_dir macros
  foreach lef [kit_lef] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}
