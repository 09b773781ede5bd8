# ============================================================================
# picture.tcl : layout image of a stage's DEF
# ============================================================================

source [file dirname [info script]]/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Spares or changed nets marked, from a list of instance or net names
set display_options {}
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  lassign [split $::env(PICTURE_MARK) :] kind list_file
  set file [open $list_file]
  set names {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names [expr {$kind eq "Inst" ? [lindex $line 1] : [lindex $line 0]}]
  }
  close $file
  foreach name $names {
    select -type $kind -name $name -highlight 0
  }
  puts "picture: [llength $names] of type $kind marked"
  if {$kind eq "Inst"} {
    lappend display_options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  }
}

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  {*}$display_options \
  $::env(PICTURE_PNG)
