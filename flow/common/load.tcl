source [file dirname [info script]]/platform.tcl

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# one timing corner per name, macros by their typical view at each
proc read_timing {corner_list} {
  global macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
      foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [corner_libs [lindex $corner_list 0]] $macro_libs] {
      read_liberty $lib
    }
  }
}

proc set_dont_use_cells {} {
  global dont_use_cells
  set_dont_use [get_lib_cells $dont_use_cells]
}
