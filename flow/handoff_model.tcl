source flow/common.tcl

# the block's own port timing at one corner, in the terms of its timing model
# Each port is timed from or to its clock's edge at the port, with no uncertainty, no input slew
# and the loads of the constraints. Setup is then the period less the slack, and hold the
# negative hold slack. Clock-to-output is the period less the output's setup slack, or its hold
# slack for the earliest change.
set corner $::env(CHECK_CORNER)
read_views [list [dict get {ss slow ff fast} $corner]]
read_db $results/6_final.odb

# The port delays are replaced by the model's own, and the exceptions with -through or -to are left
# out, as the model leaves them out.
set port_clocks {}
set text [open $::env(CHECK_SDC)]
set kept [open $::env(CHECK_OUT).sdc w]
set command ""
while {[gets $text line] >= 0} {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command "[string range $command 0 end-1] "
    continue
  }
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $command -> direction clock port]} {
    set clocks [expr {[dict exists $port_clocks $port] ? [dict get $port_clocks $port clocks] : {}}]
    if {$clock ni $clocks} {
      dict set port_clocks $port [dict create direction $direction clocks [concat $clocks $clock]]
    }
  } elseif {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path) .*-(through|to) } $command]} {
    puts "left out as in the model: $command"
  } else {
    puts $kept $command
  }
  set command ""
}
close $text
close $kept
read_sdc $::env(CHECK_OUT).sdc
set_clock_uncertainty 0 [all_clocks]
set delay_clock {}
dict for {port setting} $port_clocks {
  set clock [lindex [dict get $setting clocks] 0]
  set_[dict get $setting direction]_delay 0 -clock $clock [get_ports $port]
  dict set delay_clock $port $clock
}
read_spef $::env(CHECK_SPEF)

# With CHECK_OMIT set, the timing arcs between two outputs of one cell (FROM and TO pins of the
# listed library cells) are left out, as the model writer leaves them out. The model is then raised
# by the difference between the two readings of the block (flow/model_fold.py).
if {[info exists ::env(CHECK_OMIT)] && $::env(CHECK_OMIT) ne ""} {
  foreach {pattern from to} $::env(CHECK_OMIT) {
    set cells [get_lib_cells -quiet $pattern]
    if {![llength $cells]} {
      error "no library cell matches $pattern"
    }
    set_disable_timing -from $from -to $to $cells
    puts "left out: $from to $to of [llength $cells] library cells $pattern"
  }
}

# A port with delays against two clocks is timed against one at a time, because the model gives
# each clock its own arcs and a crossing from the other would count into them.
proc time_against {port direction clock} {
  global delay_clock
  set current [dict get $delay_clock $port]
  if {$current ne $clock} {
    unset_${direction}_delay -clock $current [get_ports $port]
    set_${direction}_delay 0 -clock $clock [get_ports $port]
    dict set delay_clock $port $clock
  }
}

# worst slack of the paths, and 1 where that path starts or ends at an SRAM
proc worst {side args} {
  set worst ""
  set macro 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set macro 0
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]} {
          set macro 1
        }
      }
    }
  }
  return [list $worst $macro]
}

# worst slack for each edge at the port, for the model's rise and fall tables
proc edges {out port clock kind side direction value_of} {
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      lassign [worst $side -${edge}_from [get_ports $port] -to [get_clocks $clock]] slack
    } else {
      lassign [worst $side -${edge}_to [get_ports $port]] slack
    }
    if {$slack ne ""} {
      puts $out "$port\t$clock\t$kind\t$edge\t[format %.3f [apply $value_of $slack]]"
    }
  }
}

set out [open $::env(CHECK_OUT) w]
set edge_out [open $::env(CHECK_OUT).edges w]
dict for {port setting} $port_clocks {
  if {[dict get $setting direction] ne "input"} continue
  foreach clock [dict get $setting clocks] {
    time_against $port input $clock
    set period [get_property [get_clocks $clock] period]
    lassign [worst max -from [get_ports $port] -to [get_clocks $clock]] setup setup_macro
    lassign [worst min -from [get_ports $port] -to [get_clocks $clock]] hold hold_macro
    if {$setup ne ""} {
      puts $out "$port\t$clock\tsetup\t[format %.3f [expr {$period - $setup}]]\t$setup_macro"
    }
    if {$hold ne ""} {
      puts $out "$port\t$clock\thold\t[format %.3f [expr {-$hold}]]\t$hold_macro"
    }
    edges $edge_out $port $clock setup max input [list slack "expr {$period - \$slack}"]
    edges $edge_out $port $clock hold min input {slack {expr {-$slack}}}
  }
}

# The model holds clock-to-output and insertion delay as plain delays, which the timer of the SoC
# derates like those of any cell, while its setup and hold already carry the block's derates.
# The block's delays are therefore taken without its derates.
unset_timing_derate
dict for {port setting} $port_clocks {
  if {[dict get $setting direction] ne "output"} continue
  foreach clock [dict get $setting clocks] {
    time_against $port output $clock
    set period [get_property [get_clocks $clock] period]
    lassign [worst max -to [get_ports $port]] setup setup_macro
    lassign [worst min -to [get_ports $port]] hold hold_macro
    if {$setup ne ""} {
      puts $out "$port\t$clock\tlatest\t[format %.3f [expr {$period - $setup}]]\t$setup_macro"
    }
    if {$hold ne ""} {
      puts $out "$port\t$clock\tearliest\t[format %.3f $hold]\t$hold_macro"
    }
    edges $edge_out $port $clock latest max output [list slack "expr {$period - \$slack}"]
    edges $edge_out $port $clock earliest min output {slack {expr {$slack}}}
  }
}

# clock insertion delay, to the register and macro clock pins
foreach clock [all_clocks] {
  set early ""
  set late ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$early eq "" || $min < $early} { set early $min }
    if {$late eq "" || $max > $late} { set late $max }
  }
  set name [get_full_name $clock]
  puts $out "$name\t$name\tinsertion_min\t[format %.3f $early]\t0"
  puts $out "$name\t$name\tinsertion_max\t[format %.3f $late]\t0"
}
close $out
close $edge_out
