# Cluster timing and abstract views

set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set out_dir $::env(VIEWS_OUT)
set header $::env(VIEWS_HEADER)
set start [clock seconds]

proc progress {message} {
  puts [format "write_views: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Put the generator's line ahead of a written view
proc stamp {path opening closing} {
  set file [open $path r]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file "$opening $::header$closing"
  puts -nonewline $file $text
  close $file
}

# Check the inputs
foreach name {VIEWS_DB VIEWS_SDC VIEWS_SPEF VIEWS_SLICE_LIB} {
  if {![file isfile $::env($name)]} {
    puts "write_views: $name names $::env($name), which is missing"
    exit 1
  }
}

# Read the cell views of the corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $::env(VIEWS_SLICE_LIB)
progress "$corner cell views read"

# Read the layout and its extraction
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
progress "read $::env(VIEWS_DB) and $::env(VIEWS_SPEF)"

# Read the constraints as after the clock tree
# The port budgets then count from the mean clock arrival of this corner.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Leave source latency out of the model, as generate_abstract does
set_clock_latency -source 0 [all_clocks]

# Write the timing view
set lib_file $out_dir/${design}_$corner.lib
write_timing_model $lib_file
stamp $lib_file /* " */"
progress "wrote $lib_file"

# Write the abstract in one session only
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  set lef_file $out_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  stamp $lef_file # ""
  progress "wrote $lef_file"
}
