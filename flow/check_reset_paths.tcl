# Reset path check

source flow/libraries.tcl

# Follow the clear and preset arcs of the flops, so that a path from a reset pin through a cleared flop is found
set sta_preset_clear_arcs_enabled 1

read_corner_liberty SS
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# Each reset, the synchronizer that takes it and the handshake outputs that it forces low beside the pin
set resets {
  core_rst_n u_core_reset_sync {s_bin_tready m_res_tvalid}
  ring_rst_n u_ring_reset_sync {ring_out_valid}
}

set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

proc path_delay {path} {
  set points [get_property $path points]
  return [format %.1f [get_property [lindex $points end] arrival]]
}

foreach {reset synchronizer outputs} $resets {
  puts "reset path check: $reset"
  if {[llength [get_ports -quiet $reset]] != 1} {
    miss "$reset is not a port of the netlist"
    continue
  }

  # Every register input that the reset reaches before an edge must lie in its synchronizer
  set clear_pins {}
  set stage_pins {}
  set outside {}
  foreach path [find_timing_paths -from [get_ports $reset] -to [all_registers -data_pins] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set pin_name [lindex [split $pin /] end]
    if {![string match "${synchronizer}.*" $pin]} {
      lappend outside $pin
    } elseif {$pin_name in {RESETN SETN}} {
      lappend clear_pins $pin
    } else {
      lappend stage_pins "$pin ([format %.1f [get_property $path slack]] ps slack)"
    }
  }
  if {[llength $clear_pins] == 0} {
    miss "$reset reaches no clear pin of $synchronizer"
  }
  if {[llength $stage_pins] == 0} {
    miss "$reset reaches no data input through a cleared flop of $synchronizer, so the search did not follow the clear arcs"
  }
  if {[llength $outside] > 0} {
    miss "$reset reaches [llength $outside] register inputs outside $synchronizer in the cycle in which it asserts, among them [join [lrange [lsort $outside] 0 4] {, }]"
  } else {
    puts "ok    $reset reaches [llength $clear_pins] clear pins and only the registered stage beyond them: [join $stage_pins {, }]"
  }

  # The gated handshake outputs meet their bound, and the reset reaches no other output
  set reached {}
  foreach path [find_timing_paths -from [get_ports $reset] -to [all_outputs] -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $path endpoint]]
    lappend reached $port
    set slack [get_property $path slack]
    if {$port ni $outputs} {
      miss "$reset reaches output $port, which it does not gate"
    } elseif {$slack < 0} {
      miss "$reset to $port takes [path_delay $path] ps, [format %.1f [expr {-$slack}]] ps over its bound"
    } else {
      puts "ok    $reset to $port takes [path_delay $path] ps, [format %.1f $slack] ps within its bound"
    }
  }
  foreach port $outputs {
    if {$port ni $reached} {
      miss "$reset does not reach $port"
    }
  }
}

if {$misses > 0} {
  puts "reset path check: FAIL, $misses misses"
  exit 1
}
puts "reset path check: PASS"
