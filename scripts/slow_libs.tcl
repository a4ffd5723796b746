source flow/settings.tcl
puts [join $slow_libs \n]
