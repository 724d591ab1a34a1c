# pcon corner libraries

# Read the Liberty files of each named corner from the list that scripts/views.mk writes
# A library shared by two corners (the fakeram views) is read once per corner. OpenSTA warns that it exists already
# and times both corners with the first copy, which is the same typical-only file.
proc read_corner_liberty {corners} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }

  set lists {}
  set file [open $::env(VIEWS_LIBERTY)]
  foreach line [split [read $file] \n] {
    if {[llength $line] > 1} {
      dict lappend lists [lindex $line 0] {*}[lrange $line 1 end]
    }
  }
  close $file

  define_corners {*}$corners
  foreach corner $corners {
    if {![dict exists $lists $corner]} {
      error "$::env(VIEWS_LIBERTY) lists no Liberty for the corner $corner"
    }
    foreach library [dict get $lists $corner] {
      read_liberty -corner $corner $library
    }
    puts "Read [llength [dict get $lists $corner]] Liberty files for $corner"
  }
}

# Read one parasitics file for each corner, named by the corner
proc read_corner_parasitics {corners pattern} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list %CORNER% $corner] $pattern]
  }
}
