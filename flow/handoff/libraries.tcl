# Reads the cells, SRAMs and register files of one corner (slow, typical or
# fast), and the partitions' views of that corner where the top needs them.
# With a scene name, the libraries go to that scene of a session with
# several corners.
proc read_corner_libraries { corner {scene ""} } {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set libs $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach flavour {L R SL} {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend files [glob $libs/asap7sc7p5t_${kind}_${flavour}VT_${tag}_nldm_${date}.lib*]
    }
  }
  lappend files {*}[glob $libs/fakeram_256x128.lib $libs/fakeregfile_*.lib]
  foreach partition $::env(HANDOFF_PARTITIONS) {
    lappend files ${partition}_$corner.lib
  }

  foreach file $files {
    if { $scene == "" } {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}
