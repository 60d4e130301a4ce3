# Cell views and parasitics for the project's timing scripts
#
# Sourced by scripts/scalar_ports.tcl and scripts/port_paths.tcl in an
# openroad session. The caller defines fail and finish.

# Read the cell views of one corner (SS, TT or FF)
# The views are those of the platform's config.mk, by date, because the kit
# also holds a later SIMPLE RVT FF view. Sign-off times with its own copies
# of the SEQ views, whose clock gates have no when conditions, so a copy is
# taken from the folder COPIES wherever one exists. The kit's Liberty puts
# timing groups on some output pins, which the timer reports thousands of
# times and then ignores. Each of EXTRA is read after the kit's views.
# Returns the number of copies read.
proc read_corner_views {corner copies extra} {
  suppress_message STA 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set copied 0
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib*]
      if {[llength $files] != 1} {
        fail inputs "[llength $files] Liberty files for $family $vt $corner of $date in $lib_dir"
        finish
      }
      set file [lindex $files 0]
      set copy $copies[regsub {\.gz$} $file {}]
      if {$copies ne "" && [file isfile $copy]} {
        set file $copy
        incr copied
      }
      read_liberty $file
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  foreach file $extra {
    read_liberty $file
  }
  return $copied
}

# Read a SPEF file with the hierarchy divider that it names
proc read_spef_file {spef} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line] || [set divider [lindex $line 1]] eq ""} {
    fail inputs "no *DIVIDER line in $spef"
    finish
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
