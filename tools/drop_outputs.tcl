# -----------------------------------------------------------------------------
# drop_outputs.tcl : copy a netlist without some outputs of its top
# -----------------------------------------------------------------------------
# tclsh tools/drop_outputs.tcl IN OUT TOP PORT.. turns each PORT of module TOP
# into an inner wire, so that an equivalence check compares the rest.
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices "module\\s+\\\\?$top\\s*\\(" $text found]} {
  error "module $top not found in $source"
}
set start [lindex $found 0]
set stop [string first "endmodule" $text $start]
set body [string range $text $start $stop]

# Port list of the header, then the declarations
set header_end [string first ");" $body]
set header [string range $body 0 $header_end]
set rest [string range $body [expr {$header_end + 1}] end]
foreach port $ports {
  set found [regsub -all "(\[(,\]\\s*)$port\\s*," $header {\1} header]
  if {!$found} {
    set found [regsub "\\s*,\\s*$port\\s*\\)" $header ")" header]
  }
  if {!$found} {
    error "output $port not found in the header of $top"
  }
  if {![regsub -line "^(\\s*)output(\\s.*\\m$port\\s*;)" $rest {\1wire\2} rest]} {
    error "declaration of output $port not found in $top"
  }
}

set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]
puts -nonewline $file $header$rest
puts -nonewline $file [string range $text [expr {$stop + 1}] end]
close $file
