set flow_build $::env(FLOW_BUILD)
source [file dirname [info script]]/settings.tcl

set_thread_count $::env(FLOW_THREADS)

proc load_views {} {
  read_lef $::env(KIT_TECH_LEF)
  read_lef $::env(KIT_CELL_LEF)
  foreach lef $::env(KIT_MACRO_LEFS) {
    read_lef $lef
  }
}

proc load_corners {} {
  define_corners slow fast
  read_liberty -corner slow $::env(KIT_CELL_SLOW_LIB)
  foreach lib $::env(KIT_MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::env(KIT_CELL_FAST_LIB)
  foreach lib $::env(KIT_MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}
