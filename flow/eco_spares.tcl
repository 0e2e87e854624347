# SPARE KINDS
# Inputs in the order that a patch names them, and the output pin. A flop keeps its clock and
# scan pins, and its output is the net that already carries its chain onwards.
set eco_kinds {
  nand2 {master sky130_fd_sc_hd__nand2_1 inputs {A B} output Y}
  nor2  {master sky130_fd_sc_hd__nor2_1 inputs {A B} output Y}
  inv   {master sky130_fd_sc_hd__inv_1 inputs {A} output Y}
  mux2  {master sky130_fd_sc_hd__mux2_1 inputs {A0 A1 S} output X}
  flop  {master sky130_fd_sc_hd__sdfxtp_1 inputs {D} output Q}
}
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]

proc eco_fail {text} {
  puts "MISS $text"
  error $text
}

proc eco_centre {inst} {
  global eco_dbu
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $eco_dbu}] [expr {double([$box yCenter]) / $eco_dbu}]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# A net by its name or an instance pin. Names are tried as written and with escaped brackets.
proc eco_find {kind name} {
  global eco_block
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set object [$eco_block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return {}
}

# A register may be named without the suffix that synthesis gives its flop ($_DFF_PP0_ and the
# like), as long as exactly one flop carries that name.
proc eco_instance {name} {
  global eco_block
  set inst [eco_find Inst $name]
  if {$inst ne {}} {
    return $inst
  }
  set found {}
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pattern "[string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $candidate]\\$*"
    foreach inst [$eco_block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] > 0} {
      break
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return {}
}

proc eco_pin {reference} {
  set cut [string last / $reference]
  set inst [eco_instance [string range $reference 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq {}} {
    eco_fail "no single instance for the pin $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $reference"
  }
  return $iterm
}

# Where a net is joined: its driver, or the port that drives it.
proc eco_net_place {net} {
  global eco_dbu
  set driver [eco_driver $net]
  if {$driver ne {}} {
    return [eco_centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {double([$box xCenter]) / $eco_dbu}] [expr {double([$box yCenter]) / $eco_dbu}]]
  }
  eco_fail "net [$net getName] has neither a driver nor a port"
}

# Follows a clock net back through buffers and inverters. Returns the port and whether a clock
# gate or an odd number of inverters lies on the way.
proc eco_clock_root {net} {
  set gated 0
  set inverted 0
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated $inverted]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    set repeater [eco_repeater $inst]
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {$repeater eq "buffer"} {
      set net [[$inst findITerm A] getNet]
    } elseif {$repeater eq "inverter"} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list {} $gated $inverted]
}

# QUERIES
# Layout adds buffers and inverters and renames what it rebuilds, so taps and sinks may be found
# from nets that synthesis names. Every repeater of the library passes its input A on.
proc eco_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
    return buffer
  }
  if {[regexp {__(clk)?inv(lp)?_} $master]} {
    return inverter
  }
  return {}
}

# The nets that carry a net's value on through buffers and an even number of inverters, the
# net itself first.
proc eco_copies {net {wanted 0}} {
  set copies [expr {$wanted ? {} : [list $net]}]
  set seen [dict create [$net getName] 1]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set repeater [eco_repeater $inst]
      if {![$iterm isInputSignal] || $repeater eq {} || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set next [$output getNet]
        if {[dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        set parity [expr {$inverted ^ ($repeater eq "inverter")}]
        if {$parity == $wanted} {
          lappend copies $next
        }
        lappend queue [list $next $parity]
      }
    }
  }
  return $copies
}

# The nets from a net back through the buffers and inverters that drive it, the net first. The
# last one is driven by a logic cell, a register or a port.
proc eco_trace_back {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq {} || [eco_repeater [$driver getInst]] eq {}} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
  }
  return $nets
}

# Drive resistance of a net's driver at the slowest corner read, in the library's units.
proc eco_drive_resistance {net} {
  set driver [eco_driver $net]
  if {$driver eq {}} {
    return {}
  }
  set master [[[$driver getInst] getMaster] getName]
  set resistance {}
  foreach lib_pin [get_lib_pins -quiet */$master/[[$driver getMTerm] getName]] {
    set value [get_property $lib_pin drive_resistance]
    if {$resistance eq {} || $value > $resistance} {
      set resistance $value
    }
  }
  return $resistance
}

proc eco_pin_centre {iterm} {
  global eco_dbu
  set box [$iterm getBBox]
  return [list [expr {double([$box xCenter]) / $eco_dbu}] [expr {double([$box yCenter]) / $eco_dbu}]]
}

# A copy tap takes the copy with the strongest driver, and among equally strong ones the copy
# with a pin nearest the place of its near tap. A tie that is left stops the stage.
proc eco_copy_net {where source near_place {inverted 0} {nearest 0}} {
  set net [eco_find Net $source]
  if {$net eq {}} {
    eco_fail "$where: no net $source"
  }
  set ranked {}
  foreach copy [eco_copies $net $inverted] {
    set resistance [eco_drive_resistance $copy]
    if {$resistance eq {}} {
      eco_fail "$where: no drive resistance for the driver of [$copy getName]"
    }
    set distance 0.0
    if {$near_place ne {}} {
      lassign $near_place near_x near_y
      set distance {}
      foreach iterm [$copy getITerms] {
        lassign [eco_pin_centre $iterm] x y
        set length [expr {abs($x - $near_x) + abs($y - $near_y)}]
        if {$distance eq {} || $length < $distance} {
          set distance $length
        }
      }
    }
    lappend ranked [list [format %.3f $resistance] [format %.2f $distance] $copy]
  }
  if {[llength $ranked] == 0} {
    eco_fail "$where: no [expr {$inverted ? "inverted " : ""}]copy of $source"
  }
  if {$nearest} {
    set ranked [lsort -real -index 1 [lsort -real -index 0 $ranked]]
  } else {
    set ranked [lsort -real -index 0 [lsort -real -index 1 $ranked]]
  }
  set best [lindex $ranked 0]
  set tied [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $ranked [lindex $best 0]] \
    [lindex $best 1]]
  if {[llength $tied] > 1} {
    eco_fail "$where: [llength $tied] copies of $source tie at [lindex $best 0] drive resistance and\
      [lindex $best 1] um, [join [lmap copy $tied {[lindex $copy 2] getName}] {, }]"
  }
  return [list [lindex $best 2] [lindex $best 0] [lindex $best 1] [llength $ranked]]
}

# A behind sink is the input of the first logic cell behind a pin, through buffers and
# inverters, whose net comes through buffers and inverters from a named net.
proc eco_behind_pin {where reference source} {
  set start [eco_pin $reference]
  if {[$start getNet] eq "NULL"} {
    eco_fail "$where: pin $reference is not connected"
  }
  set driver [eco_driver [lindex [eco_trace_back [$start getNet]] end]]
  if {$driver eq {}} {
    eco_fail "$where: no logic cell behind $reference"
  }
  set gate [$driver getInst]
  set target [eco_find Net $source]
  if {$target eq {}} {
    eco_fail "$where: no net $source"
  }
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[lsearch -exact [lmap net [eco_trace_back [$iterm getNet]] {$net getName}] [$target getName]] >= 0} {
      lappend found $iterm
    }
  }
  if {[llength $found] == 0} {
    eco_fail "$where: behind $reference, no input of [$gate getName] comes from $source"
  }
  if {[llength $found] > 1} {
    eco_fail "$where: behind $reference, [llength $found] inputs of [$gate getName] come from $source\
      ([join [lsort [lmap iterm $found {[$iterm getMTerm] getName}]] {, }]), where one is wanted"
  }
  return [lindex $found 0]
}

# The pin that 'input NET/PIN[/PIN...]' names: input PIN of the cell that drives NET, and for each
# further pin that input of the cell one further back. A port's net counts as well, where a cell
# drives the port.
proc eco_input_pin {where reference} {
  set steps [split $reference /]
  set net [eco_find Net [lindex $steps 0]]
  if {[llength $steps] < 2 || $net eq {}} {
    eco_fail "$where: no net [lindex $steps 0]"
  }
  foreach pin [lrange $steps 1 end] {
    if {[eco_driver $net] eq {}} {
      eco_fail "$where: net [$net getName] has no driving cell"
    }
    set iterm [[[eco_driver $net] getInst] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      eco_fail "$where: the driver of net [$net getName] has no connected pin $pin"
    }
    set net [$iterm getNet]
  }
  return $iterm
}

# The head of the chain of buffers and inverters that drives a net, such as layout's repeaters
# between a read multiplexer and its port: the net that a logic cell, a register or a port drives
# at the chain's start, and the input of the chain's first cell, which reads it. The inverters on
# the way must be even in number, or odd where inverted is asked, and a net that no buffer or
# inverter drives has no chain.
proc eco_chain_head {where reference inverted} {
  set net [eco_find Net $reference]
  if {$net eq {}} {
    eco_fail "$where: no net $reference"
  }
  set nets [eco_trace_back $net]
  if {[llength $nets] < 2} {
    eco_fail "$where: no buffer or inverter drives $reference"
  }
  set inverters 0
  foreach chain_net [lrange $nets 0 end-1] {
    if {[eco_repeater [[eco_driver $chain_net] getInst]] eq "inverter"} {
      incr inverters
    }
  }
  if {$inverters % 2 != $inverted} {
    eco_fail "$where: $inverters inverters lie between [[lindex $nets end] getName] and $reference, where\
      [expr {$inverted ? "an odd" : "an even"}] number is wanted"
  }
  set iterm [[[eco_driver [lindex $nets end-1]] getInst] findITerm A]
  return [list [lindex $nets end] $iterm $inverters]
}

# PATCHES
# Tap lines, each with an optional reach=UM at the end for a net whose driver reaches further
# than a register:
#   tap NAME net NET
#   tap NAME pin INST/PIN
#   tap NAME input NET/PIN[/PIN...]   the net on an input of the cell that drives NET, and so on
#   tap NAME copy NET [inverted] [near TAP [nearest]]
#                                     NET or a copy of it behind buffers and an even number of
#                                     inverters (an odd number if inverted), by eco_copy_net, near
#                                     a tap of another form, the strongest first or the nearest
#                                     first
#   tap NAME behind INST/PIN from NET the net on the pin that eco_behind_pin finds, as the base has it
#   tap NAME head NET [inverted]      the head of the chain of buffers and inverters that drives NET,
#                                     by eco_chain_head, with an even number of inverters on the way
#                                     (an odd number if inverted)
# Gate lines 'gate NAME KIND PIN=SIGNAL...' (a flop adds clock=PORT), and sink lines:
#   drive INST/PIN SIGNAL
#   drive head NET SIGNAL                   the input of the first cell of the chain that eco_chain_head
#                                           finds, which reads the head net
#   drive behind INST/PIN from NET SIGNAL   by eco_behind_pin
# A signal is a tap, a gate of the same patch, or low, which leaves the input on its spare's tie
# net. A query that finds nothing, or more than one where one is wanted, stops the stage.
set eco_patches {}
foreach patch_file $eco_patch_files {
  set change [file rootname [file tail $patch_file]]
  set taps [dict create]
  set tap_reach [dict create]
  set gates [dict create]
  set order {}
  set drives {}
  set file [open $patch_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq {}} {
      continue
    }
    set where "$patch_file line $number"
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      tap {
        if {[regexp {^reach=([0-9]+)$} [lindex $words end] -> reach]} {
          dict set tap_reach [lindex $words 1] $reach
          set words [lrange $words 0 end-1]
        }
        set inverted 0
        set nearest 0
        if {[lindex $words 2] in {copy head} && [lindex $words 4] eq "inverted"} {
          set inverted 1
          set words [lreplace $words 4 4]
        }
        if {[lindex $words 2] eq "copy" && [llength $words] == 7 && [lindex $words 6] eq "nearest"} {
          set nearest 1
          set words [lrange $words 0 5]
        }
        lassign $words - name form reference near_word near
        set count [llength $words]
        if {!(($count == 4 && $form in {net pin input copy head}) || ($count == 6 && $form eq "copy" && $near_word eq "near")
            || ($count == 6 && $form eq "behind" && $near_word eq "from"))} {
          eco_fail "$where: a tap is 'tap NAME net NET', 'tap NAME pin INST/PIN', 'tap NAME input NET/PIN',\
            'tap NAME copy NET \[inverted\] \[near TAP\]', 'tap NAME behind INST/PIN from NET' or\
            'tap NAME head NET \[inverted\]'"
        }
        if {[dict exists $taps $name]} {
          eco_fail "$where: tap $name is named twice"
        }
        dict set taps $name [list $form $reference $near $inverted $nearest]
      }
      gate {
        lassign $words - name kind
        if {![dict exists $eco_kinds $kind]} {
          eco_fail "$where: no spare kind $kind"
        }
        if {[dict exists $gates $name]} {
          eco_fail "$where: gate $name is named twice"
        }
        set inputs [dict create]
        set clock {}
        foreach word [lrange $words 3 end] {
          if {[regexp {^clock=(\S+)$} $word -> clock]} {
            continue
          }
          if {![regexp {^([A-Z0-9_]+)=(\S+)$} $word -> pin signal]} {
            eco_fail "$where: '$word' is not PIN=SIGNAL"
          }
          dict set inputs $pin $signal
        }
        set wanted [dict get $eco_kinds $kind inputs]
        if {[lsort [dict keys $inputs]] ne [lsort $wanted]} {
          eco_fail "$where: a $kind takes exactly the inputs $wanted"
        }
        if {$kind eq "flop" && $clock eq {}} {
          eco_fail "$where: a flop names its clock port (clock=PORT)"
        }
        dict set gates $name [list kind $kind inputs $inputs clock $clock]
        lappend order $name
      }
      drive {
        if {[llength $words] == 3} {
          lassign $words - reference signal
          lappend drives [list $reference $signal [list pin $reference]]
        } elseif {[llength $words] == 4 && [lindex $words 1] eq "head"} {
          lassign $words - - reference signal
          lappend drives [list "head $reference" $signal [list head $reference]]
        } elseif {[llength $words] == 6 && [lindex $words 1] eq "behind" && [lindex $words 3] eq "from"} {
          lassign $words - - reference - source signal
          lappend drives [list "behind $reference from $source" $signal [list behind $reference $source]]
        } else {
          eco_fail "$where: a sink is 'drive INST/PIN SIGNAL', 'drive head NET SIGNAL' or\
            'drive behind INST/PIN from NET SIGNAL'"
        }
      }
      default {
        eco_fail "$where: unread line '$line'"
      }
    }
  }
  close $file
  if {[llength $order] == 0} {
    eco_fail "$patch_file has no gate"
  }

  # Every signal must be a tap, a gate or low, and every gate must reach a sink.
  foreach name $order {
    dict for {pin signal} [dict get $gates $name inputs] {
      if {$signal ne "low" && ![dict exists $taps $signal] && ![dict exists $gates $signal]} {
        eco_fail "$patch_file: gate $name pin $pin reads $signal, which is neither a tap nor a gate"
      }
      if {[dict exists $taps $signal] && [dict exists $gates $signal]} {
        eco_fail "$patch_file: $signal is both a tap and a gate"
      }
    }
  }
  foreach drive $drives {
    if {![dict exists $gates [lindex $drive 1]]} {
      eco_fail "$patch_file: sink [lindex $drive 0] takes [lindex $drive 1], which is no gate"
    }
  }
  dict for {name tap} $taps {
    set near [lindex $tap 2]
    if {[lindex $tap 0] eq "copy" && $near ne {} && (![dict exists $taps $near] || [lindex [dict get $taps $near] 0] eq "copy")} {
      eco_fail "$patch_file: tap $name is near $near, which is no tap of another form than copy"
    }
  }
  set read {}
  foreach name $order {
    lappend read {*}[dict values [dict get $gates $name inputs]]
  }
  lappend read {*}[lmap drive $drives {lindex $drive 1}]
  foreach name $order {
    if {$name ni $read} {
      eco_fail "$patch_file: the output of gate $name goes nowhere"
    }
  }
  lappend eco_patches [list change $change file $patch_file taps $taps gates $gates order $order drives $drives \
    reach $tap_reach]
}

# TAPS AND SINKS
# Resolved on the base before any edit, so that a pin tap names the net the pin had there. Copy
# taps come last, since they look for the place of another tap.
set eco_tap_nets [dict create]
set eco_tap_places [dict create]
set resolved_patches {}
foreach patch $eco_patches {
  set change [dict get $patch change]
  set taps [dict get $patch taps]
  set plain {}
  set copies {}
  dict for {name tap} $taps {
    if {[lindex $tap 0] eq "copy"} {
      lappend copies $name
    } else {
      lappend plain $name
    }
  }
  foreach name [concat $plain $copies] {
    lassign [dict get $taps $name] form reference near inverted nearest
    set how $form
    if {$form eq "net"} {
      set net [eco_find Net $reference]
      if {$net eq {}} {
        eco_fail "$change: no net $reference for tap $name"
      }
      set place [eco_net_place $net]
    } elseif {$form eq "input"} {
      set iterm [eco_input_pin "$change tap $name" $reference]
      set net [$iterm getNet]
      set place [eco_centre [$iterm getInst]]
    } elseif {$form eq "head"} {
      lassign [eco_chain_head "$change tap $name" $reference $inverted] net iterm inverters
      set place [eco_net_place $net]
      set how "head of the chain to $reference, read by [[$iterm getInst] getName]/[[$iterm getMTerm] getName],\
        $inverters inverters on the way"
    } elseif {$form eq "behind"} {
      set iterm [eco_behind_pin "$change tap $name" $reference $near]
      set net [$iterm getNet]
      set place [eco_centre [$iterm getInst]]
      set how "behind $reference from $near, on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } elseif {$form eq "copy"} {
      set near_place [expr {$near eq {} ? {} : [dict get $eco_tap_places $change $near]}]
      lassign [eco_copy_net "$change tap $name" $reference $near_place $inverted $nearest] net resistance distance count
      set place [eco_net_place $net]
      set how "[expr {$nearest ? "nearest" : "strongest"}] of $count [expr {$inverted ? "inverted " : ""}]copies, drive resistance $resistance"
      if {$near ne {}} {
        append how ", $distance um from $near"
      }
    } else {
      set iterm [eco_pin $reference]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        eco_fail "$change: pin $reference of tap $name is not connected"
      }
      set place [eco_centre [$iterm getInst]]
    }
    dict set eco_tap_nets $change $name $net
    dict set eco_tap_places $change $name $place
    set driver [eco_driver $net]
    set driver_name [expr {$driver eq {} ? "a port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    puts "eco: $change tap $name is net [$net getName], driven by $driver_name ($how)"
  }

  # Each sink becomes its pin, and no pin may be driven twice.
  set drives {}
  set sink_pins [dict create]
  foreach drive [dict get $patch drives] {
    lassign $drive label signal spec
    if {[lindex $spec 0] eq "behind"} {
      set iterm [eco_behind_pin "$change sink" [lindex $spec 1] [lindex $spec 2]]
    } elseif {[lindex $spec 0] eq "head"} {
      set iterm [lindex [eco_chain_head "$change sink head [lindex $spec 1]" [lindex $spec 1] 0] 1]
    } else {
      set iterm [eco_pin [lindex $spec 1]]
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $sink_pins $pin_name]} {
      eco_fail "$change: sinks '[dict get $sink_pins $pin_name]' and '$label' are both pin $pin_name"
    }
    dict set sink_pins $pin_name $label
    puts "eco: $change sink $label is pin $pin_name on net [[$iterm getNet] getName]"
    lappend drives [list $label $signal $spec $iterm]
  }
  dict set patch drives $drives
  lappend resolved_patches $patch
}
set eco_patches $resolved_patches

# FREE SPARES
# A gate is free while it is of its kind's master, every input sits on its group's tie net and
# its output drives nothing. A flop is free while its data input is tied, and it serves a clock
# port only on an ungated, uninverted leaf of that port and in a chain of that port.
set chain_port [dict create]
set flop_chain_port [dict create]
set file [open $eco_scan_chains]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain clock port length]} {
    dict set chain_port $chain $port
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [info exists chain]} {
    dict set flop_chain_port [string map {\\ {}} $name] [dict get $chain_port $chain]
  }
}
close $file

set eco_free [dict create]
foreach kind [dict keys $eco_kinds] {
  dict set eco_free $kind {}
}
foreach inst [$eco_block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] || ![dict exists $eco_kinds $kind]} {
    continue
  }
  set tie_net [eco_find Net "spare_${group}_low"]
  set free [expr {$tie_net ne {} && [[$inst getMaster] getName] eq [dict get $eco_kinds $kind master]}]
  foreach pin [dict get $eco_kinds $kind inputs] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net ne $tie_net} {
      set free 0
    }
  }
  set output [[$inst findITerm [dict get $eco_kinds $kind output]] getNet]
  if {$kind ne "flop" && $output ne "NULL" && [llength [$output getITerms]] > 1} {
    set free 0
  }
  if {!$free} {
    continue
  }
  set port {}
  if {$kind eq "flop"} {
    lassign [eco_clock_root [[$inst findITerm CLK] getNet]] port gated inverted
    set name [string map {\\ {}} [$inst getName]]
    if {$gated || $inverted || ![dict exists $flop_chain_port $name] || [dict get $flop_chain_port $name] ne $port} {
      continue
    }
  }
  dict lappend eco_free $kind [list $inst {*}[eco_centre $inst] $port]
}
dict for {kind spares} $eco_free {
  puts "eco: [llength $spares] free spare $kind cells"
}

# PLACES
# Each gate wants to sit at the mean of the pins and gates that it joins. Taps and sinks stay
# put, and so does a gate once it has its spare. The pair of a waiting gate and a free spare of
# its kind that lie closest is taken first, and the others settle again.
proc eco_relax {names neighbours places} {
  for {set round 0} {$round < 200} {incr round} {
    foreach name $names {
      set sum_x 0.0
      set sum_y 0.0
      set links [dict get $neighbours $name]
      foreach link $links {
        if {[lindex $link 0] eq "fixed"} {
          lassign [lrange $link 1 2] x y
        } else {
          lassign [dict get $places [lindex $link 1]] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      dict set places $name [list [expr {$sum_x / [llength $links]}] [expr {$sum_y / [llength $links]}]]
    }
  }
  return $places
}

set eco_map {}
foreach patch $eco_patches {
  set change [dict get $patch change]
  set gates [dict get $patch gates]
  set neighbours [dict create]
  foreach name [dict get $patch order] {
    dict set neighbours $name {}
  }
  foreach name [dict get $patch order] {
    foreach signal [dict values [dict get $gates $name inputs]] {
      if {$signal eq "low"} {
        continue
      }
      if {[dict exists $gates $signal]} {
        dict lappend neighbours $name [list gate $signal]
        dict lappend neighbours $signal [list gate $name]
      } else {
        dict lappend neighbours $name [list fixed {*}[dict get $eco_tap_places $change $signal]]
      }
    }
  }
  foreach drive [dict get $patch drives] {
    lassign $drive label signal spec iterm
    dict lappend neighbours $signal [list fixed {*}[eco_centre [$iterm getInst]]]
  }

  set fixed_points {}
  dict for {name links} $neighbours {
    foreach link $links {
      if {[lindex $link 0] eq "fixed"} {
        lappend fixed_points [lrange $link 1 2]
      }
    }
  }
  set start_x [expr {[tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 0}]] / [llength $fixed_points]}]
  set start_y [expr {[tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 1}]] / [llength $fixed_points]}]
  set places [dict create]
  foreach name [dict get $patch order] {
    dict set places $name [list $start_x $start_y]
  }

  set pending [dict get $patch order]
  while {[llength $pending] > 0} {
    set places [eco_relax $pending $neighbours $places]
    set best {}
    foreach name $pending {
      set kind [dict get $gates $name kind]
      set clock [dict get $gates $name clock]
      lassign [dict get $places $name] x y
      set index 0
      foreach spare [dict get $eco_free $kind] {
        lassign $spare inst spare_x spare_y port
        if {$kind ne "flop" || $port eq $clock} {
          set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $name $index]
          }
        }
        incr index
      }
    }
    if {$best eq {}} {
      eco_fail "$change: no free spare left for the gates $pending"
    }
    lassign $best distance name index
    set kind [dict get $gates $name kind]
    set spare [lindex [dict get $eco_free $kind] $index]
    dict set eco_free $kind [lreplace [dict get $eco_free $kind] $index $index]
    lassign $spare inst spare_x spare_y
    dict set places $name [list $spare_x $spare_y]
    lappend eco_map [list $change $name $kind $inst $spare_x $spare_y $distance]
    set pending [lsearch -all -inline -exact -not $pending $name]
  }
}

# WIRE LENGTHS
# A spare is a single-strength cell, so a new net may run only as far as its driver can drive
# it within the slew limit at the slow corner. The greedy choice is improved gate by gate: each
# gate moves to the free spare of its kind, or swaps with the gate of its kind, that lowers the
# sum of the estimated lengths, where a net longer than its driver's reach counts a hundred
# times over. A gate net is estimated by the rectilinear spanning tree of its pins, and each new
# pin on a tapped net by its distance to the nearest pin that the net already has.
set eco_reach {nand2 120 nor2 40 inv 130 mux2 130 flop 110 tap 85}
if {[info exists ::env(ECO_REACH)] && $::env(ECO_REACH) ne {}} {
  set eco_reach [dict merge $eco_reach $::env(ECO_REACH)]
}

proc eco_tree_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set length 0.0
  while {[llength $outside] > 0} {
    set best {}
    set best_index 0
    set index 0
    foreach point $outside {
      lassign $point x y
      foreach joined $inside {
        lassign $joined joined_x joined_y
        set distance [expr {abs($x - $joined_x) + abs($y - $joined_y)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    set length [expr {$length + $best}]
    lappend inside [lindex $outside $best_index]
    set outside [lreplace $outside $best_index $best_index]
  }
  return $length
}

# Every gate of both patches, keyed by change and name, with its place and kind.
set eco_place [dict create]
set eco_kind_of [dict create]
set eco_gate_clock [dict create]
set eco_spare_of [dict create]
set eco_owner [dict create]
foreach entry $eco_map {
  lassign $entry change name kind inst x y
  dict set eco_place "$change $name" [list $x $y]
  dict set eco_kind_of "$change $name" $kind
  dict set eco_spare_of "$change $name" [$inst getName]
  dict set eco_owner [$inst getName] "$change $name"
  set patch [lindex $eco_patches [lsearch -index 1 $eco_patches $change]]
  dict set eco_gate_clock "$change $name" [dict get $patch gates $name clock]
}

# Nets: a gate's output with its readers and sinks, and a tap with its readers.
set eco_nets [dict create]
set eco_nets_of [dict create]
foreach patch $eco_patches {
  set change [dict get $patch change]
  set gates [dict get $patch gates]
  foreach name [dict get $patch order] {
    set kind [dict get $gates $name kind]
    dict set eco_nets "$change $name" [dict create kind $kind readers {} fixed {} reach [dict get $eco_reach $kind]]
    dict lappend eco_nets_of "$change $name" "$change $name"
  }
  dict for {name net} [dict get $eco_tap_nets $change] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [eco_centre [$iterm getInst]]
    }
    set reach [dict get $eco_reach tap]
    if {[dict exists $patch reach $name]} {
      set reach [dict get $patch reach $name]
    }
    dict set eco_nets "$change tap:$name" [dict create kind tap readers {} fixed $pins reach $reach]
  }
  foreach name [dict get $patch order] {
    foreach signal [dict values [dict get $gates $name inputs]] {
      if {$signal eq "low"} {
        continue
      }
      set key [expr {[dict exists $gates $signal] ? "$change $signal" : "$change tap:$signal"}]
      dict with eco_nets $key {
        lappend readers "$change $name"
      }
      dict lappend eco_nets_of "$change $name" $key
    }
  }
  foreach drive [dict get $patch drives] {
    lassign $drive label signal spec iterm
    dict with eco_nets "$change $signal" {
      lappend fixed [eco_centre [$iterm getInst]]
    }
  }
}

proc eco_net_length {key} {
  global eco_nets eco_place
  set net [dict get $eco_nets $key]
  if {[dict get $net kind] eq "tap"} {
    set length 0.0
    foreach reader [dict get $net readers] {
      lassign [dict get $eco_place $reader] x y
      set best {}
      foreach pin [dict get $net fixed] {
        lassign $pin pin_x pin_y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
        }
      }
      set length [expr {$length + $best}]
    }
    return $length
  }
  set points [list [dict get $eco_place [lindex $key 0]\ [lindex $key 1]]]
  foreach reader [dict get $net readers] {
    lappend points [dict get $eco_place $reader]
  }
  lappend points {*}[dict get $net fixed]
  return [eco_tree_length $points]
}

proc eco_net_cost {key} {
  global eco_nets
  set length [eco_net_length $key]
  set reach [dict get $eco_nets $key reach]
  return [expr {$length + 100.0 * max(0.0, $length - $reach)}]
}

proc eco_cost_of {gates} {
  global eco_nets_of
  set keys {}
  foreach gate $gates {
    lappend keys {*}[dict get $eco_nets_of $gate]
  }
  set cost 0.0
  foreach key [lsort -unique $keys] {
    set cost [expr {$cost + [eco_net_cost $key]}]
  }
  return $cost
}

# Candidate spares of each kind, free or taken by a gate, by name.
proc eco_group {name} {
  regexp {^spare_([0-9]+)_} $name -> group
  return $group
}
set eco_spare_sites [dict create]
set eco_candidates [dict create]
foreach kind [dict keys $eco_kinds] {
  set list {}
  foreach spare [dict get $eco_free $kind] {
    lassign $spare inst x y port
    dict set eco_spare_sites [$inst getName] [list $inst $x $y $port]
    lappend list [$inst getName]
  }
  foreach entry $eco_map {
    lassign $entry change name entry_kind inst x y
    if {$entry_kind eq $kind} {
      dict set eco_spare_sites [$inst getName] [list $inst $x $y [dict get $eco_gate_clock "$change $name"]]
      lappend list [$inst getName]
    }
  }
  dict set eco_candidates $kind $list
}

# Annealing from the greedy choice: a gate moves to a free spare of its kind or swaps with the
# gate on it. The seed is ECO_SEED, 1 unless set, so that a run repeats.
set eco_seed [expr {[info exists ::env(ECO_SEED)] ? $::env(ECO_SEED) : 1}]
expr {srand($eco_seed)}
puts "eco: annealing seed $eco_seed"
proc eco_total_cost {} {
  global eco_nets
  set cost 0.0
  foreach key [dict keys $eco_nets] {
    set cost [expr {$cost + [eco_net_cost $key]}]
  }
  return $cost
}
proc eco_apply {gate site} {
  global eco_place eco_spare_of eco_owner eco_spare_sites
  set old_site [dict get $eco_spare_of $gate]
  set other [expr {[dict exists $eco_owner $site] ? [dict get $eco_owner $site] : {}}]
  dict set eco_place $gate [lrange [dict get $eco_spare_sites $site] 1 2]
  dict set eco_spare_of $gate $site
  dict set eco_owner $site $gate
  if {$other ne {}} {
    dict set eco_place $other [lrange [dict get $eco_spare_sites $old_site] 1 2]
    dict set eco_spare_of $other $old_site
    dict set eco_owner $old_site $other
  } else {
    dict unset eco_owner $old_site
  }
  return $other
}
set eco_gates [dict keys $eco_place]
set eco_cost [eco_total_cost]
set eco_best_cost $eco_cost
set eco_best [dict create place $eco_place spare_of $eco_spare_of owner $eco_owner]
set steps 150000
set temperature 400.0
set cooling [expr {pow(0.5 / $temperature, 1.0 / $steps)}]
for {set step 0} {$step < $steps} {incr step} {
  set temperature [expr {$temperature * $cooling}]
  set gate [lindex $eco_gates [expr {int(rand() * [llength $eco_gates])}]]
  set kind [dict get $eco_kind_of $gate]
  set sites [dict get $eco_candidates $kind]
  set site [lindex $sites [expr {int(rand() * [llength $sites])}]]
  lassign [dict get $eco_place $gate] gate_x gate_y
  lassign [lrange [dict get $eco_spare_sites $site] 1 3] x y port
  if {abs($x - $gate_x) + abs($y - $gate_y) > 300.0 || $site eq [dict get $eco_spare_of $gate]} {
    continue
  }
  if {$kind eq "flop" && $port ne [dict get $eco_gate_clock $gate]} {
    continue
  }
  set other [expr {[dict exists $eco_owner $site] ? [dict get $eco_owner $site] : {}}]
  set affected [list $gate]
  if {$other ne {}} {
    lappend affected $other
  }
  set before [eco_cost_of $affected]
  set old_site [dict get $eco_spare_of $gate]
  eco_apply $gate $site
  set delta [expr {[eco_cost_of $affected] - $before}]
  if {$delta <= 0 || rand() < exp(-$delta / $temperature)} {
    set eco_cost [expr {$eco_cost + $delta}]
    if {$eco_cost < $eco_best_cost - 0.001} {
      set eco_best_cost $eco_cost
      set eco_best [dict create place $eco_place spare_of $eco_spare_of owner $eco_owner]
    }
  } else {
    eco_apply $gate $old_site
  }
}
set eco_place [dict get $eco_best place]
set eco_spare_of [dict get $eco_best spare_of]
set eco_owner [dict get $eco_best owner]
set pass $steps

set eco_long_nets 0
set eco_net_lengths {}
foreach key [lsort [dict keys $eco_nets]] {
  set length [eco_net_length $key]
  set reach [dict get $eco_nets $key reach]
  lappend eco_net_lengths [list $key [dict get $eco_nets $key kind] $length $reach]
  if {$length > $reach} {
    incr eco_long_nets
    puts [format "eco: net %s (%s) is estimated at %.0f um, beyond the reach of %.0f um" $key [dict get $eco_nets $key kind] $length $reach]
  }
}
puts [format "eco: spare choice annealed in %d steps to a cost of %.0f, %d nets beyond their driver's reach" $steps $eco_best_cost $eco_long_nets]

# The map follows the improved choice.
set eco_map [lmap entry $eco_map {
  lassign $entry change name kind
  set inst [lindex [dict get $eco_spare_sites [dict get $eco_spare_of "$change $name"]] 0]
  lassign [eco_centre $inst] x y
  list $change $name $kind $inst $x $y [eco_net_length "$change $name"]
}]

set file [open $eco_map_file w]
puts $file "# Generated by flow/eco_spares.tcl: change, gate, kind, spare instance, its centre in um, and the estimated length of its output net in um."
foreach entry $eco_map {
  lassign $entry change name kind inst x y distance
  puts $file [format "%s %s %s %s %.2f %.2f %.2f" $change $name $kind [$inst getName] $x $y $distance]
}
close $file
puts "eco: [llength $eco_map] gates mapped onto spares, map in $eco_map_file"
