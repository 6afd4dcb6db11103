set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib $::env(SS_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc open_stage {previous} {
  read_libraries
  read_db $::env(BUILD)/$previous.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {$::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

proc save_stage {} {
  write_db $::env(BUILD)/$::env(STAGE).odb
  write_def $::env(BUILD)/$::env(STAGE).def
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
