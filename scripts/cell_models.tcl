# ============================================================================
# cell_models.tcl : ASAP7 simulation models for the L and SL cells
# ============================================================================

# The platform ships models for the R flavour only, and its files repeat
# the primitives. Each primitive is therefore kept once, and the cells are
# renamed for every flavour that the netlist uses.

if {$argc != 1} {
  puts stderr "usage: tclsh cell_models.tcl OUTPUT.v"
  exit 1
}
set output_file [lindex $argv 0]

set model_dir $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set model_files [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
lappend model_files $model_dir/empty.v
if {[llength $model_files] < 6} {
  puts stderr "cell_models: expected five model files and empty.v in $model_dir"
  exit 1
}

set flavours {L SL}

# ---------------------------------------------------------------------------
# Split primitives from modules
# ---------------------------------------------------------------------------

set primitives [dict create]
set module_text ""
foreach path $model_files {
  set channel [open $path]
  set inside ""
  set block ""
  while {[gets $channel line] >= 0} {
    if {$inside eq "" && [regexp {^\s*primitive\s+(\w+)} $line -> name]} {
      set inside $name
      set block ""
    }
    if {$inside ne ""} {
      append block $line\n
      if {[regexp {^\s*endprimitive} $line]} {
        if {![dict exists $primitives $inside]} {
          dict set primitives $inside $block
        }
        set inside ""
      }
      continue
    }
    append module_text $line\n
  }
  close $channel
  if {$inside ne ""} {
    puts stderr "cell_models: primitive $inside in $path has no end"
    exit 1
  }
}

set module_count [regexp -all -line {^\s*module\s+\w+_ASAP7_75t_R\M} $module_text]
if {$module_count < 200} {
  puts stderr "cell_models: only $module_count cell modules found in $model_dir"
  exit 1
}

# ---------------------------------------------------------------------------
# Write one copy per flavour
# ---------------------------------------------------------------------------

file mkdir [file dirname $output_file]
set channel [open $output_file.tmp w]
puts $channel "// Run-time copy of the platform's cell models, renamed for [join $flavours { and }]"
dict for {name block} $primitives {
  puts -nonewline $channel $block
}
foreach flavour $flavours {
  puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $module_text _ASAP7_75t_$flavour]
}
close $channel
file rename -force $output_file.tmp $output_file
puts "cell_models: [dict size $primitives] primitives and $module_count cells for each of $flavours"
