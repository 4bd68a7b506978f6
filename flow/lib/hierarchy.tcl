proc read_hierarchy {} {
  global build_dir hierarchy
  set hierarchy {}
  set handle [open $build_dir/synth/hierarchy.tsv]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] path module
    dict set hierarchy $path $module
  }
  close $handle
}

# path prefixes of every instance of the modules
proc module_prefixes {modules} {
  global hierarchy
  if {![info exists hierarchy]} { read_hierarchy }
  set prefixes {}
  dict for {path module} $hierarchy {
    if {$module in $modules} { lappend prefixes $path. }
  }
  return $prefixes
}

# leaf instances below any instance of the modules
proc module_insts {modules} {
  set prefixes [module_prefixes $modules]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# block instances (macros) of one master, by name in natural order
proc macro_insts {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  set named [lmap inst $found {list [$inst getName] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
