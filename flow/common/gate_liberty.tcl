# Clock gate Liberty as sign-off reads it

# Copy a library without the clock gates' enable condition
# The condition makes GCLK follow CLK only while ENA or SE is high, and
# OpenSTA then passes no clock through a gate that the shift mode holds open
# by a constant. Sign-off times with such copies. Any library other than the
# sequential cells' is returned as it is.
proc gate_liberty_copy {path folder} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {(timing_type : combinational_fall;\n)( *)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1\2} text]} {
    error "no clock gate condition in $path"
  }
  file mkdir $folder
  set copy $folder/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
